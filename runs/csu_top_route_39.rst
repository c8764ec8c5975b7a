.. ============================================================================
.. csu_top_route_39.rst : the top on the register port's second reset synchronizer
.. ============================================================================

Run csu_top_route_39: the top laid out on the mended register port
===================================================================

The register port's core side now holds its request low while a copy of
``reg_rst_n`` synchronized on ``clk`` is low (Design Review, row R56). The
top's netlist gained that synchronizer and changed in all three revisions,
so the top was laid out again from its netlist. The slice and its revisions
were laid out again in the same work build and came out byte for byte the
same (slice DEF compared).

Delay chain
-----------

The first layout, with the tree step's chain options of release 1.3,
stopped at global route:

.. code-block:: text

  [INFO FLW-0309] delay chain of 2, stages BUFx16f_ASAP7_75t_L, last BUFx16f_ASAP7_75t_L: offset -10.2 ps at SS, +0.6 ps at FF
  [INFO FLW-0309] delay chain of 2, stages BUFx10_ASAP7_75t_L, last BUFx10_ASAP7_75t_L: offset -20.3 ps at SS, -3.2 ps at FF
  [INFO FLW-0260] fast: top registers 292.6 ps, slice pins 159.7/154.1/159.4/154.3 ps, slice registers 292.3 ps, offset -0.3 ps
  [INFO RSZ-0032] Inserted 1067 hold buffers.
  Total          5926197        530156            8.95%            13 /  3 / 1010
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The top's register tree came out about 4 ps later at both corners than in
release 1.3 (the same chain read -14.5 / -3.0 ps there). Two equal stages
step some 10 ps at SS from one size to the next, so no try inside the SS
window (a lead of 7 to 20 ps) put the slices' registers ahead of the top's
at FF, and the tree's hold repair padded the strips with 1,067 cells.

Fix: chains of two or more stages are now tried with each of the seven
sizes ahead of each last buffer (``flow/csu_top/post_cts.tcl``, Design
Review, row R57). BUFx8 then BUFx16f was taken:

.. code-block:: text

  [INFO FLW-0259] delay chain of 2 buffers, stages BUFx8_ASAP7_75t_L, the last BUFx16f_ASAP7_75t_L, 49.6 ps a stage at SS
  [INFO FLW-0260] slow: top registers 471.7 ps, slice pins 231.6/224.8/231.3/225.1 ps, slice registers 451.7 ps, offset -20.0 ps
  [INFO FLW-0260] fast: top registers 296.4 ps, slice pins 159.2/153.5/159.0/153.7 ps, slice registers 291.7 ps, offset -4.7 ps
  [INFO RSZ-0032] Inserted 808 hold buffers.
  [INFO GRT-9010] 41 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

Scan-enable slew
----------------

Sign-off of that layout failed its electrical check on the fill buffer's
scan-enable pins:

.. code-block:: text

  fail slew/func/SS: 39 pins over; worst u_fill.data_q[0][76]$_DFFE_PP_/SE 0.3395 ns (at most 0.32)

A BUFx2 drove 38 scan-enable pins and two buffers (34 to 44 fF). The layout
reads the ``func`` mode, which holds ``scan_en`` at 0 by case analysis, so
the layout tool's timer carried no slew on that net (0 ps at the BUFx2's
output) and its repairs never judged it. The top's repair on routed wires
now drops the case on ``scan_en`` before it runs (row R58). Its design
repair then resized the driver, and the worst scan-enable slew in the
layout tool is 112 ps. The tree and placement are unchanged, since only the
routing stage ran again.

Result
------

Figures of the layout tool's stage report (routed rows extracted) and of
the work build's sign-off runs without DRC and simulation checks
(``--only`` with the checks that give the recorded figures):

======================  ==============  ==============  ==============
Figure                  Release 1.3     First try       This run
======================  ==============  ==============  ==============
Chain                   2 x BUFx16f     2 x BUFx16f     BUFx8, BUFx16f
Offset at the tree      -15.7 / -4.0    -11.3 / -0.3    -20.0 / -4.7
SS / FF (ps)
Offset after routing    +7.2 / +11.2    \-              -3.5 / +5.7
SS / FF (ps)
Hold cells (tree)       838             1,067           808
Global route            clean           GRT-0232        clean
Setup SS, layout tool   +18.0 ps        \-              +17.2 ps
Hold FF, layout tool    +2.7 ps         \-              +7.7 ps
Sign-off setup SS       +68.9 ps        \-              +67.7 ps
Sign-off hold FF        +6.8 ps         \-              +12.7 ps
Wire length             281,437 um      \-              272,409 um
======================  ==============  ==============  ==============

Routing moved the slices 16.5 ps later at SS and 10.4 ps at FF, less than
the 23 ps that the chain's window assumes, so after routing the slices'
registers are clocked 3.5 ps ahead of the top's at SS. Flat timing across
both levels (``make flat-timing``) passed at all three corners on the
layout before the scan-enable fix (worst setup +12.2 ps on
``call_ready``'s feedthrough of slice 0), and on the final layout in the
release run (+11.7 ps in slice 3, run signoff_clean_40).

Excepted endpoints
------------------

Sign-off counts an endpoint under an exception once for each exception and
mode that covers it. Release 1.3 counted 750 against release 1.2's 748, and
this top counts 752:

* Release 1.3 moved ``u_bus_reset_sync.meta``'s input from the
  ``reg_rst_n`` pin to ``u_reg_reset_sync.stable``, a ``reg_clk`` flop. In
  ``func`` the endpoint moved from the pin's ``set_max_delay`` and
  ``set_false_path -hold`` (constraints, lines 181 and 182) to the
  ``reg_clk`` to ``clk`` pair (lines 171 and 172), no change in count. In
  ``shift`` the pin is held at 1 by case analysis, so the endpoint was not
  timed before; it is now a ``reg_clk`` to ``clk`` endpoint under lines
  171 and 172, which adds two. Both exceptions may cover it: it is the
  first stage of a two-flop synchronizer between asynchronous clocks, and
  in ``shift`` the flop takes its scan input, not this one.
* This top adds ``u_bus_pin_sync.meta``, which samples the ``reg_rst_n``
  pin on ``clk``. In ``func`` lines 181 and 182 cover it, which adds two;
  in ``shift`` the pin is constant. The pin is asynchronous and the flop
  is a synchronizer's first stage, as for the other two reset pins'
  synchronizers.

Sign-off's exceptions check reads, for this top in ``func``, 153, 153, 34,
34, 3 and 3 endpoints under the six exceptions, and in ``shift`` 153, 153,
33, 33, 0 and 0.
