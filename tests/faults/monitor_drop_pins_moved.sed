# deliberate test bug: the top LEF's M8 supply pin shapes over the monitor's hole are moved 100 um west, off the hole
/^ *RECT  254\.844 [0-9.]* 279\.844 / s/RECT  254\.844 \([0-9.]*\) 279\.844 /RECT  154.844 \1 179.844 /
