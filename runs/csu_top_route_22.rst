.. ============================================================================
.. csu_top_route_22.rst : the top with the monitor's hole on release 1.1's slice
.. ============================================================================

Run csu_top_route_22: the top of release 1.1
============================================

The top was laid out again on the slice of run csu_slice_route_20 (try d),
with the monitor's hole and corridor of run csu_top_keepout_18 and the
rows west of the hole ending a site earlier (review row R32). The top's
RTL, constraints and grid are otherwise those of run csu_top_route_10.

Port strips
-----------

The stage report of the routed top gives the strip's delay by channel. The
slice's outputs now reach the strip through a BUFx4 under each pin, and the
call inputs take their hold delay inside the slice, so the strips hold only
their 2,916 port buffers (731 hold cells in run csu_top_route_10).

.. code-block:: text

  port strip inputs, slowest at SS  40.6 ps
  port strip outputs, slowest at SS 48.1 ps
  port strip inputs, fastest at FF  9.8 ps
  port strip outputs, fastest at FF 11.8 ps
  port strip slice output slew, slowest 23.2 ps at u_slice1/frame_data[228]
  port strip call   in SS   40.6  out SS   24.0  in FF    9.8  out FF   11.8 ps
  port strip ret    in SS   33.1  out SS   46.6  in FF   14.0  out FF   21.0 ps
  port strip issue  in SS   35.5  out SS   47.9  in FF   15.7  out FF   20.4 ps
  port strip frame  in SS   32.1  out SS   48.1  in FF   14.1  out FF   20.5 ps

================================  ======================  ==================
Figure                            Run csu_top_route_10    This run
================================  ======================  ==================
Input strip, slowest at SS        40.3 ps                 40.6 ps (budget 42)
Output strip, slowest at SS       93.7 ps                 48.1 ps (budget 50)
Slice output slew at the strip    up to 290 ps            23.2 ps
Cells in the strips               2,916 buffers, 731      2,916 buffers
                                  hold cells
Stage setup SS / hold FF          \-                      +35.4 / +13.8 ps
================================  ======================  ==================

Slices' clock lead
------------------

The delay chain is set on placement estimates at the tree, 10 ps ahead of
the top's registers at SS (``SLICE_CLOCK_LEAD_SS``). The stage reports read:

.. code-block:: text

  4_cts:   slow: ... slice registers 473.5 ps, offset -10.3 ps
           fast: ... slice registers 306.1 ps, offset +5.4 ps
  6_final: slice clocks slow: top registers 424.3 ps, ... slice registers 434.6 ps, offset +10.3 ps
           slice clocks fast: top registers 257.7 ps, ... slice registers 276.2 ps, offset +18.5 ps

Routing put the slices 20.6 ps later at SS and 13.1 ps later at FF than the
estimate, as in run csu_top_route_08 (25.5 ps at SS). One stage of the
chain is 34.1 ps at SS, and the last buffer's size moves the lead by a few
ps. The lead is left as set: the slices' lateness at SS helps the call
inputs, whose allowance (26 ps) then covers 21.0 ps of need, while the
outputs need 41.6 ps against their 37 ps and keep 166 ps or more of slack
across both levels. At FF the lateness asks 4.5 ps more hold of the call
inputs than the -24 ps minimum allows, which the slice's hold margins
cover: the flat check reads hold at FF +11.1 ps at worst.

Flat timing
-----------

``make flat-timing`` on this top and its slice passed every item at SS, TT
and FF. The worst setup is call_ready's decode at SS, +31.4 ps, and the
worst call input into a register +38.7 ps (``call_data_q0[36]`` into the
intake's mask register). The path into the free count, +0.2 ps in release
1.0, is no longer among the worst. The worst hold is +11.1 ps at FF on
call_ready's decode.

Not checked here
----------------

The figures above are the layout tool's and the flat check's; sign-off's
are in the sign-off records of release 1.1.
