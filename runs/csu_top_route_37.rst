.. ============================================================================
.. csu_top_route_37.rst : the top laid out again on the mended register port
.. ============================================================================

Run csu_top_route_37: the top on the mended register port
=========================================================

The register port's core side now takes its reset from the ``reg_clk``
side's synchronized reset (commit 911753d), so the top's netlist changed by
one connection, 5,678 cells against 5,675 for release 1.2's RTL. The slice
is unchanged. The top was laid out again from the release 1.2 scripts, and
release 1.2's top was rebuilt beside it from commit 0731ce8 on the same
slice to compare. Each layout takes about five minutes on six threads.

Cause
-----

The new top stopped at global route after the stage's design repair:

.. code-block:: text

  Total          5926217        512538            8.65%            13 /  2 / 1326
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Every overflowing gcell lay on the south port strip under slice 3, around
(329.5 to 335.2, 1.1 to 2.3) um, on the nets of ``call_data_q3``. The tree's
hold repair had put 1,037 hold cells on the strips, against 718 in the
rebuilt release 1.2 top, because the delay chain ahead of the top's register
tree left the slices' registers 0.6 ps ahead of the top's at FF against 6.1
ps there. The top's own tree came out 5 ps earlier at FF (291.2 against
296.3 ps at its registers) for the same SS arrival, and of the chains tried
none inside the SS window (a lead of 7 to 20 ps) was earlier at FF than
0.4 ps after the top:

.. code-block:: text

  [INFO FLW-0309] delay chain of 1, last BUFx5_ASAP7_75t_L: offset -19.1 ps at SS, +0.4 ps at FF
  [INFO FLW-0309] delay chain of 1, last BUFx8_ASAP7_75t_L: offset -11.8 ps at SS, +2.2 ps at FF
  [INFO FLW-0309] delay chain of 2, last BUFx16f_ASAP7_75t_L: offset -27.3 ps at SS, -9.2 ps at FF

Fix
---

Every chain of two or more stages had BUFx4 ahead of its last buffer, and
a weak buffer slows far more at SS than at FF, so a longer chain could not
reach the window. The tree step now also tries each such chain with every
stage of the last's size (``flow/csu_top/post_cts.tcl``). Two BUFx16f
stages gave a lead of 14.5 ps at SS and 3.0 ps at FF, and were taken:

.. code-block:: text

  [INFO FLW-0309] delay chain of 2, stages BUFx16f_ASAP7_75t_L, last BUFx16f_ASAP7_75t_L: offset -14.5 ps at SS, -3.0 ps at FF
  [INFO FLW-0260] fast: top registers 295.2 ps, slice pins 157.9/154.3/157.2/153.9 ps, slice registers 291.2 ps, offset -4.0 ps
  [INFO RSZ-0032] Inserted 838 hold buffers.
  Total          5926200        476388            8.04%             1 /  0 /  1

The layout then routed with no violation. Figures of the stage report at
each step (the layout tool's timer; the routed rows extracted):

==========================  ========  ============  ==========  ============  =========  ========
Layout                      Stage     Offset        Hold cells  Overflow      Setup SS   Hold FF
                                      SS / FF ps    (tree)      (tracks)
==========================  ========  ============  ==========  ============  =========  ========
release 1.2's RTL, rebuilt  final     +1.1 / +6.7   718         446 / \-      +19.4 ps   +7.9 ps
new RTL, old chain options  tree      -20.0 / -0.4  1,037       125 / 1,326   +11.0 ps   +2.3 ps
new RTL, new chain options  glob. rt. -15.5 / -3.7  838         1 / 8         +11.4 ps   +10.6 ps
new RTL, new chain options  final     +7.2 / +11.2  838         \-            +18.0 ps   +2.7 ps
==========================  ========  ============  ==========  ============  =========  ========

The overflow is that of global routing's first route and, after the
stage's design repair, of its incremental route: the old chain options
ended with 1,326 and stopped (GRT-0232), the new ones left 8 before the
last reroute passes and ended without an error, and the rebuilt release
1.2 top's second figure was not read. The routed layout of the new options
has no detailed routing violation.

The offsets of the final rows are after routing, which moves the slices
later, as section 9.2 of the CSU Specification gives. The thinnest hold
after routing is on the call and return strips (+2.7 and +2.9 ps at FF in
this timer), against +7.9 ps on the call strip of the rebuilt release 1.2
top. Sign-off's figures for this layout are in the README and in run
record signoff_clean_38.
