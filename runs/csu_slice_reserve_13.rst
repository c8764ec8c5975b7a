.. ============================================================================
.. csu_slice_reserve_13.rst : frame reserve ECO on the routed slice
.. ============================================================================

Run csu_slice_reserve_13: the frame reserve ECO on the routed slice
===================================================================

Revision 2 holds four frames back for nested calls (CSU Interface
Specification, section 9). Its RTL is the patch ``eco/frame_reserve_rtl.patch``
on the frozen RTL, synthesized by ``make reserve-synth`` (33,655 cells, no
flop added). The change was made by the scripted stage ``make
slice-reserve-eco`` on the base revision's handed-off slice of run
csu_slice_route_11, which sign-off passed in run signoff_csu_slice_12.

Stage
-----

The stage compared the routed slice with the patched netlist at every flop
input, macro input and output port, by simulation with the cells' Liberty
functions:

.. code-block:: text

  [INFO FLW-0202] 9173 points compared on 8 rounds of 2040 patterns, 12 changed
  [INFO FLW-0203] changed: u_stack.refuse_q[0]$_SDFF_PP0_/D ... refuse_q[11]
  [INFO FLW-0206] 88 cells added, 26 removed, 157 base nets joined
  eco routed: setup SS -249.6 ps, setup FF 108.1 ps, hold SS 10.4 ps, hold FF 8.6 ps
  eco repaired: setup SS 10.1 ps, setup FF 108.1 ps, hold SS 10.6 ps, hold FF 8.6 ps
  eco cells: 129 added, 26 removed, 30 resized, 0 moved

Exactly the 12 ``refuse_q`` flops changed, as the patch intends. Their new
input cones came from the patched netlist, their leaves were joined to the
base nets with the same function and the same leaves, and 41 buffers carry
base nets to new loads more than 25 um from their drivers. The 26 cells of
the old cones that were left without loads were removed. The new cells were
placed in the free rows nearest their loads, inside the centre guide where
they landed in it, with every other cell locked, and only the new cells were
repaired. Before that repair the change missed setup by 249.6 ps on the path
from the pop queue's head through the free decode into the gate that drives
``reserve_d`` to the 12 flops; sizing the 30 new cells closed it. 221
fillers and decaps gave way to the new cells and the rows were filled again.

Two earlier versions of the stage were refused before this run. One round
of uniform patterns missed the change of ``refuse_q[5]``, and a version
that joined nets by signature alone made three wrong joins, which the
stage's own function check refused; a later one failed sign-off's
equivalence proof on ``refuse_q[11]`` in a nearly all-zero state. The
patterns now mix densities, and a join needs the same leaves as well.

Figures
-------

=============================  ===============  ===============
Figure                         Base (run 11)    Revision 2
=============================  ===============  ===============
Cells added and moved          \-               129 (limit 250)
Cells removed / resized        \-               26 / 30 (new)
Setup SS (stage's own)         +12.7 ps         +9.8 ps
Hold SS / FF (stage's own)     +10.4 / +8.5 ps  +10.3 / +8.5 ps
Worst setup at ``refuse_q``    +46.7 ps         +17.3 ps
=============================  ===============  ===============

A partial sign-off of the ECO slice (frozen, equiv, placement, routing,
slack, electrical, clocks) passed all seven, with setup +3.4 ps at SS and
hold +7.5 ps at FF, and the frozen table's figures gave 129 cells added and
none moved. The whole sign-off is run signoff_csu_slice_reserve_13.

Open points: setup at SS lost 3 ps on an existing path
(``rec_req_ready`` to ``u_csr.err_count_q[9]``), whose cause was not
found; the new cones are twice the change's own logic because the depth
terms are copied rather than joined.
