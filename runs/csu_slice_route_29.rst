.. ============================================================================
.. csu_slice_route_29.rst : the slice laid out again with spare cells
.. ============================================================================

Run csu_slice_route_29: the slice with spare cells, and revision 2 on it
=========================================================================

Release 1.1's slice held no spare cell, so a change after the masks would
have needed every layer again. This run adds clusters of spares after the
first global placement (CSU Specification, section 7.3), lays the slice
out again, closes it with the closure stage that now reads its constraints
after extraction, and runs revision 2's ECO stage on it. The RTL, the
netlist and the constraints are those of release 1.1.

Spare placement, four tries
---------------------------

Each try was judged on the placed slice by the floorplan and scan target
check, whose spare items are new in this run.

============  ================================  ======  =======  ========  =========
Try           Change                            Cells   Reach    In a      Result
                                                        um       blockage
============  ================================  ======  =======  ========  =========
a             focus on unit cones, a sparse     720     37.7     32        stopped
              cluster per tile, 3 um margin
b             6 um margin, covering rule,       900     36.5     0         stopped
              moved out after legalization
c             clusters in the centre guide      900     25.4     0         stopped
              join its group
d             focus on the units' registers,    968     25.6     0         kept
              XNOR2 in the sparse set
============  ================================  ======  =======  ========  =========

In try a the legalizer spread two clusters up to 10 um into the soft
blockages that keep room for hold cells at the SRAM pins. In try b three
clusters whose tiles lay in the centre guide were pushed 22 um out of it,
because the legalizer keeps non-members out of a guide, and the cells of
``u_stack`` there lay up to 36.5 um from a cluster. A review of try c found
that its refusal clusters followed the flags' input cones rather than the
flags, 26.6 to 34.4 um away, and that the check's need item counted
clusters near any register of ``u_intake`` (Design Review, rows R44 and
R45). Try d centres the focus clusters on the units' registers, and the
check counts the need near the centres of each unit's register groups.

.. code-block:: text

  [INFO FLW-0302] spare focus alloc: 135 registers, 4 clusters
  [INFO FLW-0302] spare focus intake: 1463 registers, 4 clusters
  [INFO FLW-0302] spare focus refuse: 12 registers, 4 clusters
  [INFO FLW-0303] spares: 50 clusters (12 focus), 918 gates, 50 flops, 50 ties
  [INFO FLW-0133] scan chains stitched, lengths 1874 1874 1874 1871
  [INFO FLW-0307] 0 spares moved out of blockages and kept-free areas

On the routed slice:

.. code-block:: text

  PASS  utilization            53.9% (cells 6479 um2, macros 6947 um2; target 54%, 53.5 to 54.5)
  PASS  scan_chains            lengths 1874 1874 1874 1871, 7493 of 7493 scan flops on a chain, broken:
  PASS  spare_kinds            50 clusters, 968 cells, ties, pins and kinds: 0 faults
  PASS  spare_clusters         focus clusters alloc 4, intake 4, refuse 4; wrong:
  PASS  spare_reach            farthest logic cell 25.6 um from a cluster's centre (at most 30 um)
  PASS  spare_need             spares within 30 um of the focus registers' 12 group centres cover revision 2's change by kind; short:
  PASS  spare_keepout          0 spares in a blockage, port strip, hole or corridor

The check was seen to fail on the placed DEF with one spare's master
changed from NAND2x1 to NOR2x1:

.. code-block:: text

  FAIL  spare_kinds            50 clusters, 968 cells, ties, pins and kinds: 3 faults {spare_alloc0_nand2x1_1 is NOR2x1_ASAP7_75t_L} {cluster alloc0 has 3 NAND2x1, not 4} {cluster alloc0 has 4 NOR2x1, not 3}

The spares take 122.7 um2 with their ties, and the routed slice fills
53.9% of its core as before, because the flow placed fewer repair cells.

Closure stage
-------------

With the closure stage of release 1.1, which reads its constraints before
extraction, the stage ended at -13.2 ps of setup (a clock-gating check into
``u_stack.g_top[8]``'s gate) and stopped. With the shared engine, which
reads them after the first extraction (run csu_slice_engine_30), it
passed:

.. code-block:: text

  fix before: setup SS 31.9 ps, setup FF 206.4 ps, hold SS 21.1 ps, hold FF 7.5 ps, call_ready feedthrough SS -27.5 ps
  fix after: setup SS 6.6 ps, setup FF 191.8 ps, hold SS 21.1 ps, hold FF 8.4 ps, call_ready feedthrough SS -27.5 ps

The stage puts back the input buffers on ``rec_req_ready`` and ``scan_en``
that repair had taken off, which costs the 25 ps between the two lines.

Sign-off
--------

``signoff run signoff/csu_slice.toml -j 4 --record`` on the layout:

.. code-block:: text

  SIGNOFF PASS csu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  =================  ==================
Figure                 Release 1.1        This run
=====================  =================  ==================
Setup at SS            +12.1 ps           +7.1 ps
Hold at FF             +6.3 ps            +6.6 ps
Static drop            0.29% / 0.40%      0.45% (worst rail)
Cells placed           44,843             44,518
Utilization            53.9%              53.9%
Power                  41.0 mW            41.0 mW
=====================  =================  ==================

The equivalence tool (``make eq-placed``) paired no register with the
spare flops in the netlist and stopped undecided (exit 2). Its copy of the
netlist now drops the spares and closes each spare flop's place in its
chain, and it then proved the placed slice equal to the RTL. Sign-off's
own equivalence and RTL checks read the layout with its spares and passed.

Revision 2's ECO stage on this slice
------------------------------------

The stage first stopped on slew: one joined base net, driven by an
INVxp33, took three new loads beside its driver to 461 ps.

.. code-block:: text

  eco routed: slew violations 11, capacitance violations 0
  reserve_eco_86/C1                     320.00  461.14 -141.14 (VIOLATED)
  [ERROR FLW-0286] frame reserve ECO leaves misses: slew or capacitance

The stage now opens the base drivers of joined nets, and their nets, to a
second repair, which buffered that net. It then passed:

.. code-block:: text

  eco after: setup SS 5.8 ps, setup FF 191.2 ps, hold SS 21.0 ps, hold FF 8.4 ps, call_ready feedthrough SS -27.6 ps
  eco after: changed registers 12, worst setup 17.1 ps, worst hold 79.0 ps
  eco cells: 138 added, 17 removed, 34 resized, 0 moved
  eco base cells: 0 resized, 0 moved, 229 fillers and decaps given way

Every spare was left as it was.

Not checked here
----------------

The picture of the spares (``runs/csu_slice_route_29_spares.png``) shows
the clusters alone over the macros. The four refusal clusters stand close
together in the centre guide, because the 12 flags do.
