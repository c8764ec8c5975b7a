.. ============================================================================
.. csu_top_route_07.rst : port strips and the new grid, runs 06 to 08
.. ============================================================================

Runs csu_top_place_06 to csu_top_route_08: port strips and the new grid
========================================================================

Run signoff_csu_top_05 left the top with four open items: the 2,916
scheduler ports met the slices' pins by abutment with no buffer and no wire
(``port_buffers`` and ``parasitics``), 24 slice outputs read 363 ps of slew,
and the static drop was 3.76% against the top's 2.2% share. These runs lay
the top out again on the slice of run csu_slice_route_11 with port strips
(CSU Specification, section 7.2) and the grid of run csu_top_grid_06.

Run csu_top_place_06
--------------------

The strip first came out at 2.43 um, which left the north strip with only
four whole rows, because the die was not a whole number of rows; the strip
hook stopped (``no north strip row under port_buffer_frame_data_q0_9_``).
At 2.52 um the die is 1,314 rows and each strip has five. The strip hook
placed all 2,916 buffers within 1.57 um of their pins. The strip's delay
at placement was 43.6 ps (inputs) and 93.8 ps (outputs) at SS, 14.0 and
20.0 ps at FF.

Run csu_top_route_07
--------------------

The flow ran through to GDS. A partial sign-off (placement, routing,
parasitics, slack, electrical, clocks, IR) passed the old open items:

.. code-block:: text

  PASS  parasitics   3 of 3 items passed
  fail pending/slew/func/SS: nothing fails under the pending row ... remove the row
  note: nothing fails under the pending row csu_top:electrical:port_buffers ...
  fail hold/func/FF: -0.009102 ns (at least 0), call_data_q2[191] to u_slice2/call_data[191];
       80 of 4619 endpoints miss, by 0.155 ns in all

Every port now has its buffer and a routed, extracted net, and the slew of
the slice outputs is within its limit with the new views. Hold at FF failed
on 80 slice call inputs. Both nets of each scheduler buffer were kept from
repair, so nothing could add delay between the buffer and the slice pin,
and the new slice asks 6 to 39 ps more hold at these pins than the old one
did. The flow's stage report read ``call_ready`` at -13.1 ps of setup where
sign-off read +36.3 ps (review finding R24).

The drop figures of this partial run (0.45% and 0.50%) are not valid: the
power check was left out, and the slices drew no power in the analysis.

Run csu_top_route_08
--------------------

Fixes: an input's net from its strip buffer to the slice pin is left to
hold repair, and the decode ports of ``call_ready`` take stronger buffers
(BUFx6f in, BUFx12f out). The flow ran through to GDS again.

=================================  =================  =================
Figure                             Run 07             Run 08
=================================  =================  =================
Setup SS (stage report)            -13.1 ps           +9.9 ps
Hold FF (stage report)             -12.8 ps           +3.6 ps
Hold FF (sign-off)                 -9.1 ps            +4.7 ps
Cells (area)                       20,240 (1,855)     21,320 (1,927 um2)
Strip delay SS, inputs / outputs   43.7 / 93.7 ps     43.6 / 93.7 ps
Strip delay FF, inputs / outputs   13.9 / 20.1 ps     10.1 / 12.0 ps
Slices' registers after top's      +21.5 / +22.1 ps   +5.5 / +13.9 ps
(SS / FF)
Buffers from their pins            1.57 um            2.11 um
=================================  =================  =================

Hold repair added 731 cells in the strips, 705 of them HB delay cells,
which the repair on routed wires takes although the settings' don't-use
list bars them (review finding R25). 483 of them stand in the die-edge
row (R23). Sign-off of this layout is run signoff_csu_top_09.

Not checked in these runs: the top's drop with the slices' power, which
needs the slice's own sign-off report (run signoff_csu_top_11).
