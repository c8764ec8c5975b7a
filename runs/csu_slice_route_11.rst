.. ============================================================================
.. csu_slice_route_11.rst : slice at the 54% outline, wider supply pins
.. ============================================================================

Run csu_slice_route_11: the slice at its 54% outline
====================================================

The slice's limits now hold its outline to 25,030 to 25,500 um2, a 3:2
outline at 54% of the frozen RTL's routed cells, taps and macros. The
slice of run signoff_csu_slice_10 filled 55.0% of a 24,915 um2 die and
missed. This run lays the frozen netlist out again (commit 40aa581) in the
outline of the specification's section 6.1, with three other changes:

* The die is 194.508 x 129.87 um (core 3,582 sites by 477 rows).
* The M6 supply pins are 0.544 um wide instead of 0.288 um, for the top's
  drop (run csu_top_grid_06).
* The views are written without the port load (see below).

The synthesized netlist was rebuilt by make from the frozen RTL and came
out byte for byte the same as that of run signoff_csu_slice_10.

Flow
----

The flow ran through to GDS without a setting changed. Global routing met
more congestion than run 08 did, since the wider pins take 22% of M6
instead of 12%. Detailed routing still ended clean:

.. code-block:: text

  M6      349520   152025   43.50%   3 / 0 / 1221
  Total  2502574  1172446   46.85%  10 / 7 / 5858
  Tightest area (108.3, 49.0) (110.6, 51.3) um: 129% of what detailed
  routing can fill; 10.2% of the die is above 100%.
  (run 08: 4,347 edges over, 7.3% of the die above 100%)
  5_route_drc.rpt: 0 violations

Closure stage
-------------

The closure stage (``make slice-fix``) failed on its first try (11a). The
routed slice already met the port register limit, its worst register
44.0 ps from the mean against 62.5 ps, but the stage lifts late clock
leaves until no register is within its margin of the limit, 20 ps then.
It moved nine leaf buffers onto the nets above them, and after rerouting
114 registers were over the limit, the worst 146.5 ps:

.. code-block:: text

  fix before: port registers at slow: mean 259.7 ps, worst 44.0 ps ..., 0 over 62.5 ps
  fix clock pass 2: port registers at slow: mean 259.9 ps, worst 67.8 ps ..., 21 over 62.5 ps
  fix after: port registers at slow: mean 261.3 ps, worst 146.5 ps ..., 114 over 62.5 ps
  [ERROR FLW-0195] closure fixes leave misses: slew or capacitance, port register clock arrival

The margin is now 10 ps (commit 40aa581), and the second try (11b) lifted
no leaf and passed:

.. code-block:: text

  fix after: setup SS 12.7 ps, hold SS 10.4 ps, hold FF 8.5 ps
  fix after: slew violations 0, capacitance violations 0
  fix after: port registers at slow: mean 259.7 ps, worst 44.0 ps ..., 0 over 62.5 ps

The stage's repair on extracted wires took setup from +25.1 ps to +12.7 ps
(the stage's own extraction), the cost of the two input buffers it puts
back and of rerouting.

Views
-----

Run signoff_csu_top_05 read 363 ps of slew at 24 slice ``frame_data``
outputs against 320 ps, where the slice's own check passed at its 10 fF
port load. The slice's views were written with ``set_load 10`` on every
output, which the timing model folds into each output pin's capacitance
and into the first index of its tables. The top then added its own load
on top of that pin capacitance, and read the slew 10 fF further up the
table. The view's constraints now leave out the load as they leave out
the driver.

==================================  ==========  =========
``frame_data[159]`` in the SS view  Run 09      Run 11
==================================  ==========  =========
Pin capacitance                     26.7 fF     15.3 fF
==================================  ==========  =========

The top's slew check passes with the new views (run csu_top_route_07).

Figures
-------

=========================  ==================  ======================
Figure                     Runs 09 and 10      Run 11 (after closure)
=========================  ==================  ======================
Die                        193.05 x 129.06 um  194.508 x 129.87 um
Utilization                55.0%               53.7%
Cells (area)               47,051 (6,507 um2)  47,245 (6,421 um2)
Setup SS (own extraction)  +26.9 ps            +12.7 ps
Hold SS / FF               +10.7 / +8.7 ps     +10.4 / +8.5 ps
SLVT share                 \-                  8.8%
=========================  ==================  ======================

Sign-off of this layout is the record of run signoff_csu_slice_12.
