.. ============================================================================
.. checks_scan_sim.rst : first runs of the scan shift simulation
.. ============================================================================

=====================================
Scan shift simulation: first runs
=====================================

The scan shift check simulates a routed netlist in ``shift`` mode
(``scan_en`` at 1, both resets inactive, both clocks at 10 ns) and pushes a
pattern through every chain. The chain lengths and the polarity of each
chain are first traced in the netlist from every ``scan_out`` back to its
``scan_in``. SDFH has only QN, so every stage inverts, and repair may add
inverters on the stitch. The testbench then loads each chain with its own
pseudo-random pattern for the longest length and unloads one full load,
comparing every bit. A chain that fails is matched against every chain
input at every delay and polarity, so that a break, a swap, a wrong length
and a lost inversion are told apart.

1. Slice, run csu_slice_route_07
================================

The check was run on the slice's final netlist:

::

  make -f tools/checks.mk scan-sim-slice

The trace found the four chains below. Every one of the 7,429 scan flops is
on exactly one chain, and the lengths match the floorplan check.

=====  ======  ===========  =============
Chain  Flops   Inversions   Polarity
=====  ======  ===========  =============
0      1,858   1,862        non-inverting
1      1,858   1,880        non-inverting
2      1,858   1,860        non-inverting
3      1,855   1,861        inverting
=====  ======  ===========  =============

The simulation passed, with every bit of a full load unloaded as loaded on
each chain:

::

  PASS  scan_chain_0         1858 flops, non-inverting, 1858 bits unloaded as loaded
  PASS  scan_chain_1         1858 flops, non-inverting, 1858 bits unloaded as loaded
  PASS  scan_chain_2         1858 flops, non-inverting, 1858 bits unloaded as loaded
  PASS  scan_chain_3         1855 flops,     inverting, 1855 bits unloaded as loaded
  SCAN PASS: 4 chains, 3717 shift cycles

Built without C++ optimization, the netlist took four minutes to build for
the simulator, and the 3,717 shift cycles a little over a minute. A second
pass run with the simulator's default optimization gave the same result,
after a build of ten minutes and a shift of 20 s.

2. Race in the cell models
==========================

The first simulation, on the netlist of run csu_slice_route_06 as exported
by sign-off, failed on every chain:

::

  FAIL  scan_chain_0         1858 flops, non-inverting: 964 of 1858 bits wrong, first at bit 1;
        its output follows scan_in[0] after 928 cycles, not inverted

Each chain behaved as about half its length. The clock tree's buffers take
no time in the simulator, and the platform's flop models change their
output in the same time step as the clock edge, so a flop on a deeper
branch of the tree sampled its neighbour's new value. A two-flop case with
one and three buffers on the clock showed the same. The run-time copies of
the models now give every flop and latch output 10 ps, so that every flop
samples before any output moves. The clock gates keep no delay on their
output.

The table below compares the two runs.

==========================  =====================  =====================
Figure                      Models as shipped      10 ps on flop outputs
==========================  =====================  =====================
Netlist                     run 06                 run 07
Chains passed               0 of 4                 4 of 4
Delay seen on chain 0       928 cycles             1,858 cycles
==========================  =====================  =====================

3. Seen to fail
===============

The check was run with the test enable of index buffer 0's clock gate tied
low in a copy of the netlist
(``tests/faults/scan_gate_test_enable_low.sed``):

::

  make -f tools/checks.mk scan-sim-slice SCAN_FAULT=tests/faults/scan_gate_test_enable_low.sed

The trace still passed, since the stitch is untouched, and the simulation
failed on all four chains. The 555 flops behind that gate lie on all four
chains (481, 35, 13 and 26 of them), and they stopped shifting:

::

  FAIL  scan_chain_0         1858 flops, non-inverting: 935 of 1858 bits wrong, first at bit 1;
        its output follows no scan input
  SCAN FAIL: 4 of 4 chains

4. Top
======

The check was first run on the top's final netlist from the first pass of
run csu_top_route_03, with the slice netlist of run csu_slice_route_07
beside it:

::

  make -f tools/checks.mk scan-sim-top

The trace passed. It found all 20 chains from their own scan inputs, with
the slice chains 0 to 15 as in section 1 and the top's own as below, and
every one of the 30,885 scan flops on exactly one chain.

=====  ======  ===========  =============
Chain  Flops   Inversions   Polarity
=====  ======  ===========  =============
16     362     362          non-inverting
17     362     362          non-inverting
18     360     360          non-inverting
19     85      85           inverting
=====  ======  ===========  =============

The simulator refused the netlist, so the check failed:

::

  %Error: netlist_1.v:32087:8: Found definition of 'clk_u_slice2' as a CELL but expected a variable

The top's netlist names six clock buffers exactly as the nets they drive
(``clk_u_slice0`` to ``clk_u_slice3``, ``clk_delay_0`` and
``clk_delay_1``). A Verilog module has one name space for nets and
instances, so any simulator that keeps to the language will refuse it, the
gate-level simulation of sign-off included. The top's flow must give those
nets other names. The check stays failed until it does.

To see the chains meanwhile, the run was repeated on a copy of the
netlist with those six nets renamed (a sed script kept in the build folder
only, given as ``SCAN_FAULT``). The netlist then built, in 17 minutes on
three cores, and the testbench stopped at once with no length for chain 0.
With 20 chains the simulator checked ``length[chain]`` before the plusarg
had been written into it. The testbench now reads each plusarg into a
plain variable first.

The third run was made the same way on the top of run csu_top_route_04,
which still has the six clashing names, with the slice of the run that
followed csu_slice_route_07 beside it. The trace found 30,941 scan flops (four slices of 7,443 and the top's 1,169), every
one on exactly one chain. The netlist built in 21 minutes, and the
simulation failed on all 20 chains, the top's own included:

::

  FAIL  scan_chain_0         1861 flops,     inverting: 924 of 1861 bits wrong, first at bit 3;
        its output follows no scan input
  FAIL  scan_chain_19        85 flops,     inverting: 44 of 85 bits wrong, first at bit 0;
        its output follows no scan input
  SCAN FAIL: 20 of 20 chains

About half the bits are wrong on every chain, as from a chain that does
not shift or shifts other data. The slice's latest netlist, with the same
chain lengths, passed alone afterwards (``make -f tools/checks.mk
scan-sim-slice``, all four chains unloaded as loaded). Chain 19 runs on
``reg_clk`` through no slice, and its first flop's clock and ``scan_en``
trace in the netlist through buffers alone to their ports. The fault is therefore
at the top or in the way the testbench drives it, and it is not yet
found. The next step is a waveform of chain 19 alone. Until then the
top's chains are not shown to shift.

5. Not run
==========

* The capture cycle. Only shifting is checked, so a flop whose functional
  input is broken still passes.
* Timing. The simulation has no delays but the 10 ps above, so hold on the
  chains is left to sign-off's ``shift`` mode.
* Both levels were rebuilt while the checks ran. The check must be run
  again on the layouts that are signed off.
