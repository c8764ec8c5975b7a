.. ============================================================================
.. csu_slice_place_19.rst : output buffers, call input buffers and a call guide
.. ============================================================================

Run csu_slice_place_19: output buffers under the pins and a call guide
======================================================================

Release 1.1 changes the slice's port budgets so that they count the top's
port strip (CSU Specification, section 9.3). Three layout changes went with
them, judged at placement and global routing before the slice was routed
again (commits 6c64f39 to e49805d):

* each scheduler output's port buffer placed under its pin as a BUFx4,
* the call inputs' port buffers that drive more than 4 fF made BUFx4f,
* a placement guide holding the free count (and, in one trial, the call
  counter) under the call pins.

Why
---

A placement of the old scripts showed the output port buffers where the
placer had left them, beside their drivers: 313 BUFx3, 102 BUFx2 and 16
BUFx4, up to 143 um from their pins, with slews of up to 326 ps at the pin
at SS (10 fF load). The call path into the free count started on a BUFx2
port buffer that drove 9.6 fF in 35 ps, and crossed the slice from the
header's decode at (75, 128) um to the free count at (149, 43) um through
five inverter stages of 170 ps:

.. code-block:: text

  input302/Y (BUFx2_ASAP7_75t_SL)      35.2   551.3   (75.3, 128.8)
  _36442_/Y (AND2x4_ASAP7_75t_SL)      26.7   689.1   (84.6, 125.8)
  rebuffer3066 .. rebuffer3065         166.8  855.9   down to (146.0, 42.4)
  u_alloc.free_count_q[6]/D                   1089.1  (149.0, 43.2)

Trials to global routing
------------------------

Each trial ran the flow to global routing on the same synthesized netlist,
8 or 5 threads. Overflow is the final congestion report's total.

=====  ===========================================  ===========  ==========  ==============
Trial  Change against the old scripts               HPWL (um)    Overflow    Global route
=====  ===========================================  ===========  ==========  ==============
e3     none (scripts of commit 38287bd)             572,566      5,858       passed
e4     output and call input buffers                580,505      5,255       passed
e1     as e4, with the repair of the new long nets  580,505      5,738       passed
e5     as e1, with a guide for the free count       641,694      \-          not run to end
\-     as e1, with a guide for free count and       640,385      10,976      failed
       call counter (39 registers)                                           (GRT-0116)
=====  ===========================================  ===========  ==========  ==============

A region of 7 or 39 registers raised the placed wire length by about 10%,
and global routing failed on congestion at the stack macros (tightest
156% near (107.2, 54.7) um). The guide is not used. Without it the free
count path read 47.5 ps at global routing under the new budgets (e4),
against 40.8 ps for the old scripts' placement under the same budgets
(e3), because of the sized call input buffer.

The output buffers moved the long wire from the buffer's output to its
input, where repair drives it: the nets of the 432 outputs and their
buffers' inputs went from 41,075 to 32,366 um of half-perimeter.

Not checked here
----------------

Timing in these trials is the flow's estimate on placement and global
routing parasitics; the routed figures are in the records of the slice's
route and sign-off runs.
