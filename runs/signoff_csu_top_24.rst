.. ============================================================================
.. signoff_csu_top_24.rst : the top of release 1.1 signed off without --release
.. ============================================================================

Run signoff_csu_top_24: the base top of release 1.1
===================================================

The release run (run signoff_clean_23) stopped when both slices failed
their static drop, before the tops' release runs. The base top was then
signed off without ``--release`` in the same clone, on the layouts of that
run (``signoff run signoff/csu_top.toml -j 6``), to read the top's own
checks with the monitor's hole and corridor in place.

.. code-block:: text

  PASS  slack        36 of 36 items passed, 180 s
  PASS  ir           2 of 2 items passed, 1360 s
  PASS  lvs          7 of 7 items passed, 1529 s
  PASS  drc          3 of 3 items passed, 5533 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail csu_slice: build/signoff/csu_slice/report.json says FAIL
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL csu_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

=====================  ======================  ========================
Figure                 Run signoff_csu_top_11  This run
                       (release 1.0)
=====================  ======================  ========================
Setup SS               +8.6 ps                 +18.2 ps
Hold FF                +4.7 ps                 +13.2 ps
Static drop VDD / VSS  1.14% / 1.13%           1.14% / 1.13%
=====================  ======================  ========================

The worst setup is the strip's net from ``call_data_q3[42]`` into slice 3,
and the worst hold the strip's net into ``call_data[65]`` of slice 3 at
FF. Revision 2's top was not signed off in this session.

The targets check on the same layouts then passed every item but one: the
top's final DEF has no top wire in the hole or the corridor, and its LEF
leaves both open with the M8 pins over the hole, but the DEF carries no
routing obstruction over them, which ``keepout_wires`` also asks for. The
obstructions are made at the floorplan and were present in run
csu_top_keepout_18's routed layout; where the final stage drops them was
not found in this session. The drop of slice and top adds to 2.143%
against 3%.
