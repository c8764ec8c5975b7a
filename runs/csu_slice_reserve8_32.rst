.. ============================================================================
.. csu_slice_reserve8_32.rst : revision 3 in metal on the slice with spares
.. ============================================================================

Run csu_slice_reserve8_32: revision 3, the eight-frame reserve, in metal only
=============================================================================

Revision 3 raises the reserve from four to eight frames (CSU
Specification, section 11.4). It was made on revision 2's routed slice of
run csu_slice_route_29 from spare cells alone and routed with every mask
from V3 up held (section 11.5): ``make slice-reserve8-eco``,
``slice-reserve8-route`` and ``slice-reserve8-finish``, then the top of
revision 3 (``make top-reserve8``), which is the base top merged with this
slice.

Patch
-----

The step compared the slice with revision 3's netlist (33,031 cells), found
the 12 ``refuse_q`` inputs changed, and chose to drive
``reserve_eco_net_5_Y`` (five loads) anew in place, from a cone of three
cells of the new netlist over eight base nets.

.. code-block:: text

  [INFO FLW-0342] patch input in_6 (_02861_) arrives at 125.2 ps
  [INFO FLW-0342] patch input in_7 (net3045) arrives at 772.3 ps
  [INFO FLW-0341] patch output buffered with a spare BUFx4 for 5 loads
  [INFO FLW-0340] patch of 6 gates taken whole from cluster alloc3, 93.7 um from the gates' places in all
  patch _05_     NAND3x1_ASAP7_75t_L    spare_alloc3_nand3x1_3       NAND3x1_ASAP7_75t_L      144.639    48.465     18.68
  patch _06_     INVx1_ASAP7_75t_L      spare_alloc3_invx1_3         INVx1_ASAP7_75t_L        145.665    47.385     16.64
  patch _07_     AOI21x1_ASAP7_75t_L    spare_alloc3_aoi21x1_1       AOI21x1_ASAP7_75t_L      146.016    46.845     13.37
  patch _08_     NAND3x1_ASAP7_75t_L    spare_alloc3_nand3x1_1       NAND3x1_ASAP7_75t_L      143.829    47.385     14.31
  patch _09_     NOR2x1_ASAP7_75t_L     spare_alloc3_nor2x1_1        NOR2x1_ASAP7_75t_L       144.612    47.385     13.72
  patch _out_buffer_ BUFx4_ASAP7_75t_L      spare_alloc3_bufx4_1         BUFx4_ASAP7_75t_L        146.421    46.845     16.99
  [INFO FLW-0281] function after the patch: 9173 points simulated, 0 differ from the new netlist

Route on held masks
-------------------

The first route (the router's earlier script) stopped on a touched net with
wiring above M3 (FLW-0405). Keeping that wiring and routing branches to
anchor pins stopped on pin access (DRT-0073), because each anchor's access
was taken by the old wire's own via. Anchoring each kept wire group on one
of its own M2 or M3 wires routed, and left four and then one minimum-area
marker on the tie net, from pads that the cut had left bare; those pads
and dangling vias are now cut as well.

.. code-block:: text

  metal_route: 45670 nets held with 1172444 shapes, 15 nets to route on M2-M3
  metal_route: 15 nets written, 41 statements cut, 193 added, 0 vias added, 21.6 s
  def_drc: 0 markers in .../route/M2-M3/routed.def, 1.4 s
  def_compare: 45680 nets before, 45685 after, 15 touched (15 changed), held M4,M5,M6,V3,V4,V5
  def_compare: layers changed by touched nets: M1 (15 nets) M2 (15 nets) M3 (15 nets) V1 (15 nets) V2 (15 nets)
  def_compare: PASS

The mask-by-mask XOR of the streamed GDS with revision 2's (``masks.log``,
carried by the hand-off):

.. code-block:: text

  Layer       Held   Polygons before     after  XOR polygons     XOR um2
  M1                         1112201   1112206             0      0.0000
  M2                          655144    655250           136      1.4128
  V1                         2067157   2067162            19      0.0062
  V2                          262210    262276            76      0.0246
  M3                          543336    543448           108      0.5956
  V3          yes             124780    124780             0      0.0000
  gds_layer_xor: PASS

Four masks change: V1, M2, V2 and M3. The router's M1 pieces lie inside
the cells' M1 pins, so the M1 mask is unchanged.

Timing
------

Each change below was judged on the routed slice in the finishing
session's own timing (``finish routed`` line) at SS.

======================================================  ===========
Patch                                                   Setup at SS
======================================================  ===========
Gates at the nearest spare of their kind, three         -145.9 ps
clusters up to 40 um apart, x1 NOR2 on 22.6 fF
Planned about the old driver, one cluster (alloc3)      -82.5 ps
Output through a spare BUFx2                            -30.1 ps
Output through a spare BUFx4 (buffers by size)          -13.0 ps
Mapped for speed from the inputs' arrivals (decode      +6.1 ps
enters at the AOI21)
======================================================  ===========

.. code-block:: text

  finish routed: setup SS 6.1 ps, setup FF 191.4 ps, hold SS 21.0 ps, hold FF 8.3 ps, call_ready feedthrough SS -27.6 ps
  finish routed: slew violations 0, capacitance violations 0

Hold at FF is as in revision 2 (8.3 against 8.4 ps), and ``call_ready``'s
feedthrough holds no cell of the patch.

The picture ``runs/csu_slice_reserve8_32_nets.png`` draws the 15 touched
nets alone (their kept and new wiring) with the six spares used.

Sign-off
--------

The first sign-off of the routed slice failed its parasitics check: six
gained nets extracted in two pieces, each spare pin apart from its net,
although the frozen check, LVS and equivalence passed. The router had
drawn each branch along the old wire that was its port, so the net held
that segment twice, and a branch could end inside an old segment. The
route's last step now splits segments at the joints, drops repeated wires
and orders the paths from the root (``scripts/def_junctions.py``); an own
extraction of the slice then found every touched net in one piece.

.. code-block:: text

  FAIL  parasitics   0 of 3 items passed, 1020 s
          fail SS: 6 of 45311 loaded nets have no or partial parasitics (unrouted or open?): _02861_, _02862_, _02865_, _02867_, net3045 and 1 more
  ...
  PASS  parasitics   3 of 3 items passed, 1137 s
  SIGNOFF PASS csu_slice_reserve8: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================  ============
Figure              Value
==================  ============
Frozen              11 of 11 items, 0 changes (base_layers, clock tree,
                    pins, their order, outline, V3 to M6)
Cells added         0
Cells moved         0
Cells removed       0
Cells resized       0
Nets rerouted       15
Setup at SS         +6.4 ps
Hold at FF          +6.8 ps
Static drop         0.45%
==================  ============

The channel table of revision 3 fails its ``ret/in`` row by 1.2 ps beyond
its tolerance, as revision 2's does (CSU Specification, section 12.3).
Revision 3's top was not signed off in this build.
