.. ============================================================================
.. csu_top_route_22.rst : the top with the monitor's hole on release 1.1's slice
.. ============================================================================

Run csu_top_route_22: the top of release 1.1
============================================

The top was laid out again on the slice of run csu_slice_route_20 (try e),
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

  port strip inputs, slowest at SS  135.7 ps
  port strip outputs, slowest at SS 47.9 ps
  port strip inputs, fastest at FF  9.8 ps
  port strip outputs, fastest at FF 11.8 ps
  port strip slice output slew, slowest 22.9 ps at u_slice0/issue_pc[24]
  port strip call   in SS  135.7  out SS   23.9  in FF    9.8  out FF   11.8 ps
  port strip ret    in SS  103.9  out SS   46.8  in FF   14.0  out FF   21.1 ps
  port strip issue  in SS   71.3  out SS   47.9  in FF   29.8  out FF   20.4 ps
  port strip frame  in SS   61.5  out SS   47.5  in FF   14.1  out FF   20.6 ps

The first reading gave 40.4 ps as the slowest input strip: the report
followed only the strip buffer's own nets and so left out every input
whose net to the slice pin carries hold cells, as it had in release 1.0.
It now follows them to the pin (commit c80e8c1). Without hold cells an
input strip is at most 40.4 ps.

================================  ======================  ==================
Figure                            Run csu_top_route_10    This run
================================  ======================  ==================
Input strip, slowest at SS        40.3 ps (padded strips  135.7 ps (40.4 ps
                                  left out)               unpadded, budget
                                                          42 ps)
Output strip, slowest at SS       93.7 ps                 47.9 ps (budget 50)
Slice output slew at the strip    up to 290 ps            22.9 ps
Cells in the strips               2,916 buffers, 731      2,916 buffers, 767
                                  hold cells              hold cells
Stage setup SS / hold FF          \-                      +15.3 / +9.9 ps
================================  ======================  ==================

Slices' clock lead
------------------

The delay chain is set on placement estimates at the tree, 10 ps ahead of
the top's registers at SS (``SLICE_CLOCK_LEAD_SS``). The stage reports read:

.. code-block:: text

  4_cts:   delay chain of 2 buffers, the last BUFx6f_ASAP7_75t_L, 34.6 ps a stage at SS
           slow: ... slice registers 474.5 ps, offset -9.6 ps
           fast: ... slice registers 307.2 ps, offset +6.7 ps
  6_final: slice clocks slow: top registers 423.5 ps, ... slice registers 436.6 ps, offset +13.1 ps
           slice clocks fast: top registers 257.5 ps, ... slice registers 278.1 ps, offset +20.6 ps

Routing put the slices 22.7 ps later at SS and 13.9 ps later at FF than the
estimate, as in run csu_top_route_08 (25.5 ps at SS). One stage of the
chain is 34.6 ps at SS, and the last buffer's size moves the lead by a few
ps. The lead is left as set: the slices' lateness at SS helps the call
inputs, whose allowance (26 ps) then covers 18.2 ps of need, while the
outputs need 44.4 ps against their 37 ps and keep over 150 ps of slack
across both levels.

Hold cells on the strips
------------------------

The top's hold repair times the slices through their views, which ask more
hold at the input pins than the flat check finds, and put 767 hold cells on the strip nets
(690 BUFx2 and 77 BUFx4, all RVT). With the call inputs' minimum at -24 ps
in the slice (run csu_slice_route_20, try d) it had padded none, and the
flat check read +50 ps of hold at FF on the call inputs, but that slice
missed its utilization. At -8 ps the slice meets it and the strip cells
come back (try e).

Flat timing
-----------

``make flat-timing`` on this top and its slice passed every item at SS, TT
and FF. The worst setup is the call input ``call_data_q3[42]`` into the
allocator's free count at SS, +0.4 ps, as in release 1.0 (+0.2 ps); on the
top of try d, without strip hold cells, the same kind of path read +38.7 ps
and call_ready's decode +31.4 ps. The worst hold is +11.2 ps at FF on
call_ready's decode.

Not checked here
----------------

The figures above are the layout tool's and the flat check's; sign-off's
are in the sign-off records of release 1.1.
