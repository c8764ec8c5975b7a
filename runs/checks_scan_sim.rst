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

About half the bits were wrong on every chain, as from a chain that does
not shift. The slice's latest netlist, with the same chain lengths, passed
alone afterwards (``make -f tools/checks.mk scan-sim-slice``).

5. Cause of the top's failures
==============================

Chain 19 runs on ``reg_clk`` and passes through no slice, so it was
simulated first, on the top's final netlist of 19:50 with each slice
replaced by a module that has its ports and nothing else. The testbench
printed the state of all 85 flops of the chain, in chain order, 4 ns after
every rising edge. Each line was the one before it shifted by one flop and
inverted, and ``scan_out[19]`` followed ``scan_in[19]`` after 85 cycles,
inverted, as the trace says. ``scan_en`` was 1, both resets were 1 and
``reg_clk`` reached every flop of the chain. The chain therefore shifts
correctly, and the testbench still reported it failed:

::

  FAIL  scan_chain_19        85 flops,     inverting: 44 of 85 bits wrong, first at bit 0;
        its output follows no scan input

The error counts of chains 16 to 19 (178, 197, 170 and 44) were the same
as in the run on the earlier netlist, which points at the testbench. It
kept the bits of each chain in a queue of its own, in an unpacked array of
20 queues. A print of the queue sizes showed 20 entries in the queue of
chain 19 after the first cycle, where there should be one. In a case of
ten lines, 20 queues given three entries each read back 41 to 60 entries.
With 4, 8 and 16 queues the sizes were right, and with 5, 12 and 20 they
were wrong. The simulator (Verilator 5.046) thus files pushes into an
unpacked array of queues under the wrong index when the array size is not
a power of two, which is why the slice's 4 chains passed and the top's 20
did not.

The testbench now keeps one queue of 20-bit words, one word a cycle, for
the bits loaded and another for the bits unloaded. Fixed arrays and
queues of packed words read back correctly in the same case. Before the
results it checks that both queues hold one word for every shift cycle, and
it fails otherwise. That check was seen to fail once, in a copy of the
testbench that pushed one extra word in the first cycle:

::

  SCAN FAIL: 3723 shift cycles recorded as 3724 loaded and 3723 unloaded

The diagnosis of a failing chain now also compares with ``!==``, so that an
unknown output no longer matches every input. With the new testbench, the
top with its slices left empty passed chains 16 to 19 and failed chains 0
to 15, whose outputs have no driver there:

::

  FAIL  scan_chain_0         1861 flops,     inverting: 923 of 1861 bits wrong, first at bit 0;
        its output follows no scan input
  PASS  scan_chain_19        85 flops,     inverting, 85 bits unloaded as loaded
  SCAN FAIL: 16 of 20 chains

6. Name clash in the top's netlist
==================================

The top's final netlist of 19:50 has the six clock buffers of section 4
renamed, but the four bank clock buffers added beside the record banks
(``clk_bank_0`` to ``clk_bank_3``, a BUFx8 each) still carry the names of
the nets they drive. The top's clock-tree hook creates both the net and the
instance as ``clk_bank_$bank``. The simulator refuses the netlist:

::

  %Error: netlist_1.v:32146:20: Unsupported in C: Instance has the same name as variable: 'clk_bank_0'
  %Error: netlist_1.v:44384:10: Found definition of 'clk_bank_0' as a CELL but expected a variable

The chain trace now reports such a clash itself, before the simulator is
built. On the current netlist it prints:

::

  FAIL  name_space           csu_top has a net and an instance named clk_bank_0

and the same for banks 1 to 3. The layout must give those four nets other
names. Until it does, ``make -f tools/checks.mk scan-sim-top`` fails.

7. Results
==========

Both levels were run with the new testbench on the final netlists of
19:50 (top) and 18:44 (slice, run csu_slice_fix_09). The slice passed on
its own netlist:

::

  make -f tools/checks.mk scan-sim-slice

  PASS  scan_chain_0         1861 flops,     inverting, 1861 bits unloaded as loaded
  PASS  scan_chain_3         1860 flops, non-inverting, 1860 bits unloaded as loaded
  SCAN PASS: 4 chains, 3723 shift cycles

The top fails on its own netlist, at the build (section 6):

::

  make -f tools/checks.mk scan-sim-top

  FAIL  build                 see .../checks/scan/csu_top/build.log

On a copy of the top's netlist with the four bank clock nets renamed
(``clk_bank_0_net`` to ``clk_bank_3_net``, by a sed script kept in the
build folder only), all 20 chains passed:

::

  make -f tools/checks.mk scan-sim-top SCAN_FAULT=build/checks/scan/top_bank_rename.sed

  PASS  scan_chain_0         1861 flops,     inverting, 1861 bits unloaded as loaded
  PASS  scan_chain_16        362 flops, non-inverting, 362 bits unloaded as loaded
  PASS  scan_chain_19        85 flops,     inverting, 85 bits unloaded as loaded
  SCAN PASS: 20 chains, 3723 shift cycles

The trace found 30,941 scan flops, every one on exactly one chain. The build
took 20 minutes on three cores and the shift 8, while the slice's check ran
beside it on the same cores.

The table below compares the top's runs before and after the fix.

===========================  ======================  ======================
Figure                       Old testbench           New testbench
===========================  ======================  ======================
Top netlist                  run csu_top_route_04,   final of 19:50, bank
                             six nets renamed        nets renamed
Chains passed                0 of 20                 20 of 20
Chain 19, bits wrong         44 of 85                0 of 85
Slice alone                  4 of 4                  4 of 4
===========================  ======================  ======================

The check of the top stays failed until the layout renames the bank clock
nets, because the netlist that sign-off reads is the one the simulator
refuses.

8. Final top
============

The top's flow now names the bank clock buffers apart from their nets
(commit 27b9961). On the final top of run signoff_csu_top_05 the check
passed on the netlist itself, with no rename:

::

  make -f tools/checks.mk scan-sim-top
  PASS  scan_chain_19        85 flops,     inverting, 85 bits unloaded as loaded
  SCAN PASS: 20 chains, 3723 shift cycles

9. Not run
==========

* The capture cycle. Only shifting is checked, so a flop whose functional
  input is broken still passes.
* Timing. The simulation has no delays but the 10 ps above, so hold on the
  chains is left to sign-off's ``shift`` mode.
* The slice's fault case of section 3 was not repeated with the new
  testbench.
