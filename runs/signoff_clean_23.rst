.. ============================================================================
.. signoff_clean_23.rst : release 1.1's make signoff from a clean clone
.. ============================================================================

Run signoff_clean_23: release 1.1 from a clean clone
====================================================

A fresh clone of commit c80e8c1, with an empty ``build/`` folder, ran

.. code-block:: text

  make -j4 signoff SIGNOFF_FLAGS=--release

from 14:39 by the machine's clock. The record of each level had been
renewed in a run of its own on the same layouts before the release runs
(runs/signoff.csv, commits d44cc8f, 997b29f and a5687a4), and those three
commits, which change ``runs/signoff.csv`` alone, were pulled into the
clone while it laid the slice out, before any of its sign-off runs
started.

The run synthesized both levels and revision 2's slice, laid out the slice
and its closure stage, the top on the slice's views, made revision 2's ECO
and merged revision 2's top. Its four layouts are byte for byte those of
the work cache from which the records and the flat check were read (DEF
compared). It then signed the slices off:

.. code-block:: text

  FAIL  ir           1 of 2 items passed, 2205 s
        fail drop/VSS: 0.99957 % (at most 0.8), 7 mV at clkbuf_leaf_11_clk (115.614, 58.86)
  PASS  drc          3 of 3 items passed, 2264 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL csu_slice (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults
  make: *** [Makefile:107: signoff-slice] Error 1

Revision 2's slice, whose base is the same layout, failed on the same
point (VSS 1.0047%, 7.03 mV at ``clkbuf_leaf_11_clk``) with its other 29
checks passing, the frozen table among them (168 cells added, 0 moved).

The make stopped there, so neither top was signed off as a release run and
the own checks did not run in it. Every other check of the slice passed,
setup +20.3 ps at SS and hold +7.7 ps at FF among them.

Cause
-----

The worst points of the VSS analysis lie on one row:

.. code-block:: text

  clkbuf_leaf_11_clk     VSS  M1  115.6140  58.8600  0.006997
  load_slew11262         VSS  M1  115.3170  58.8600  0.006980
  PHY_EDGE_ROW_216_4_Left_1038  115.1280  58.8600  0.006978
  clkbuf_leaf_5__08612_  VSS  M1  115.8840  58.8600  0.006836
  clkbuf_4_12__f_clk     VSS  M1  116.9640  58.8600  0.006120

That row starts at x = 115.128 um, beside the upper stack macro's east
edge (113.974 um plus its row halo). The slice's M5 straps stood every 5.4
um (x = 0.3 + 5.4 k), so the first strap that the row's rails met was at
x = 119.1 um, 4 um on, and the clock tree had put a cluster of leaf and
branch buffers on that stub. Release 1.0's layout had no cluster there
(0.37%).

Fix tried
---------

The slice's M5 straps were set every 2.7 um (commit 6bc5f3d), as the top's
M7 pairs are, so that no rail would run more than 2.7 um to a strap, and
the slice was laid out again in the work cache (run csu_slice_route_20,
try f). Global routing read 9,094 over capacity against 5,146, tightest at
the same cluster (137%), and detailed routing with the repair on routed
wires did not converge (113 violations after the main passes, then 46 to
137 over 30 minutes of repair rounds), so the run was stopped and the grid
change reverted (commit feab7a8). The miss stays open in
``signoff/pending``; keeping the clock tree's buffers off the rail stubs
beside the macros, or straps at the macros' sides only, are the next
steps.

On the same layouts, after the run: the base top's sign-off without
``--release`` passed 29 checks and failed only levels, because the slice's
run failed (run signoff_csu_top_24); flat timing passed every item at SS,
TT and FF; the scan shift simulation passed on the slice's 4 and the top's
20 chains; the channel table failed on four input rows; the targets check
failed only on the final DEF's missing obstructions over the keep-out.
Revision 2's top and ``make handoff`` were not run.
