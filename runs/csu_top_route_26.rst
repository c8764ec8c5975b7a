.. ============================================================================
.. csu_top_route_26.rst : the top on the slice of run csu_slice_route_25
.. ============================================================================

Run csu_top_route_26: the top on the slice with rail-end straps
===============================================================

The top was laid out on the views of the slice of run csu_slice_route_25,
try b, with the flow unchanged but for its hand-off DEF, which is now
written from the final database with the monitor keep-out's routing
obstructions (commits db77b62 and d5eb3c0):

.. code-block:: text

  [INFO FLW-0298] /var/cache/csu/build/layout/csu_top/final.def written with 8 routing obstructions
  [INFO FLW-0230] .../csu_top.lef open over the keep-out up to M8 and over the obstructions on M1, M2, M3, M4, M5, M6, M7

Run on a database with no routing obstruction (the slice's final layout),
the script stops with ``[ERROR FLW-0297] no routing obstruction in
.../final.odb`` and exit code 1, and writes no DEF.

The flow's own final DEF, which the GDS merge reads, still has none: the
flow's final report deletes routing obstructions before it writes it. On
run signoff_clean_23's database the rewritten DEF took the targets check's
keep-out item from fail to pass (``shapes in the keep-out on M1-M7: 0; in
the corridor on M6: 0; unobstructed: none``), and a sign-off of that top
with it (``--only`` placement, grid, parasitics, macros, routing, lvs)
passed every item run; its DRC was stopped unfinished, since the DRC
check compares the GDS with the database's wires, vias, pins and cells
only.

Stage report of the final layout (``make top-timing STAGE=6_final``):

.. code-block:: text

  setup SS: wns 10.4 tns 0.0
  hold SS:  worst 36.5
  hold FF:  worst 6.4
  cells 20782  area 1884 um2  macros 106661 um2  utilization 76.3%
  port strip call   in SS  102.3  out SS   24.1  in FF   10.0  out FF   11.8 ps
  port strip ret    in SS  103.6  out SS   47.2  in FF   14.0  out FF   21.1 ps
  port strip issue  in SS   32.9  out SS   48.2  in FF   14.5  out FF   20.4 ps
  port strip frame  in SS   33.1  out SS   47.8  in FF   14.6  out FF   20.7 ps
  slice clocks slow: top registers 400.7 ps, slice pins 188.1/185.6/188.6/188.3 ps, slice registers 414.2 ps, offset +13.6 ps
  slice clocks fast: top registers 248.4 ps, slice pins 125.7/123.1/126.2/125.5 ps, slice registers 263.1 ps, offset +14.6 ps

The top padded the call and return strips for hold again (up to 102.3 and
103.6 ps at SS), where on the slice of try a it had padded none (call
40.6 ps); the slice's input budgets keep the padded lateness for that
reason (Design Review, row R41). The clock lead measured after routing is
+13.6 ps at SS and +14.6 ps at FF.

Flat timing across both levels on this top and the slice of try b passed
at SS, TT and FF (worst setup +4.0 ps, the feedthrough of slice 3; worst
hold +19.6 ps at FF), and the channel table failed no row (run
csu_slice_route_25).

``runs/csu_top_route_26.png`` is the routed top.

At the tree (``make top-timing STAGE=4_cts``) the slices' registers stood
-12.0 ps (SS) and -2.0 ps (FF) against the top's; routing moved them 25.6
and 16.6 ps later.
