.. ============================================================================
.. index.rst : table of the slice's layout runs
.. ============================================================================

=================
Slice layout runs
=================

Each run of the call slice's layout that decided something has a record in
this folder under its name. The table below gives the figures of the last
stage that each run reached. Setup is read at SS and hold at SS and FF,
with ideal clocks before the tree and propagated clocks after it. Cell area
counts standard cells, taps and end caps without fill, and utilization
counts cells, taps and macros over the core. Overflow is counted in tracks
over the real capacity of the gcell edges after global routing. Routed
runs give sign-off's slack where sign-off was run, else the stage report's.
A dash marks a figure that the stage does not give or that was not read.

============================  =========  ======  ========  ==========  ========  ===  =========  ===========
Run                           Stage      WNS ps  TNS ps    Hold ps     Overflow  DRC  Cells um2  Utilization
============================  =========  ======  ========  ==========  ========  ===  =========  ===========
csu_slice_place_01            placement  -102.0  -5,404.7  -6.0 (SS)   \-        \-   7,982      70.0%
csu_slice_place_02            placement  -85.2   -1,985.5  -9.0 (FF)   \-        \-   5,664      51.3%
csu_slice_place_03            placement  +54.6   0         -9.4 (FF)   \-        \-   5,744      51.7%
csu_slice_route_04            route      +23.9   0         +6.8 (FF)   0         9    6,314      54.0%
csu_slice_route_05            final      \-      \-        \-          0         0    6,282      53.8%
csu_slice_route_06            final      +44.1   0         +8.9 (FF)   0         0    6,299      53.9%
csu_slice_route_07            final      +52.9   0         +11.7 (FF)  0         0    6,376      54.2%
csu_slice_route_08            final      +24.9   0         +7.6 (FF)   0         0    6,493      54.7%
csu_slice_fix_09              fix        +6.0    0         +2.9 (FF)   \-        0    6,507      55.0%
signoff_csu_slice_10          sign-off   +6.0    0         +2.9 (FF)   \-        0    6,507      55.0%
csu_slice_route_11            final      +25.1   0         +8.5 (FF)   34        0    6,420      53.7%
csu_slice_fix_11              fix        +12.7   0         +8.5 (FF)   \-        0    6,421      53.7%
signoff_csu_slice_12          sign-off   +6.4    0         +7.6 (FF)   \-        0    6,357      53.7%
csu_slice_reserve_13          ECO        +9.8    0         +8.5 (FF)   \-        0    6,367      53.7%
signoff_csu_slice_reserve_13  sign-off   +3.4    0         +7.5 (FF)   \-        0    6,367      53.7%
csu_slice_reserve_15          ECO        +9.9    0         +8.6 (FF)   \-        0    6,367      53.7%
signoff_csu_slice_reserve_15  sign-off   +3.4    0         +7.7 (FF)   \-        0    6,367      53.7%
csu_slice_place_19            glob. rt.  \-      \-        \-          \-        \-   \-         \-
csu_slice_route_20 (d)        fix        +9.3    0         +8.5 (FF)   \-        0    6,881      55.5%
csu_slice_route_20 (e)        fix        +13.7   0         +9.0 (FF)   \-        0    6,483      53.9%
csu_slice_reserve_21 (d)      ECO        +2.3    0         +9.2 (FF)   \-        0    \-         53.9%
signoff_clean_23 (slice)      sign-off   +20.3   0         +7.7 (FF)   \-        0    6,419      53.9%
signoff_clean_23 (rev. 2)     sign-off   +20.2   0         +7.9 (FF)   \-        0    6,433      54.0%
csu_slice_route_25 (a)        fix        +9.9    0         +8.2 (FF)   \-        0    \-         \-
csu_slice_route_25 (a)        sign-off   -1.9    -1.9      +6.8 (FF)   \-        0    6,502      54.2%
csu_slice_route_25 (b)        fix        +21.3   0         +8.0 (FF)   \-        0    \-         \-
csu_slice_route_25 (b)        sign-off   +12.1   0         +6.3 (FF)   \-        0    6,405      53.9%
csu_slice_route_25 (ECO)      ECO        +13.3   0         +8.2 (FF)   \-        0    \-         \-
signoff_clean_27 (slice)      sign-off   +12.1   0         +6.3 (FF)   \-        0    6,405      53.9%
signoff_clean_27 (rev. 2)     sign-off   +13.7   0         +6.2 (FF)   \-        0    6,417      53.9%
csu_slice_route_29            fix        +6.6    0         +8.4 (FF)   \-        0    \-         \-
csu_slice_route_29            sign-off   +7.1    0         +6.6 (FF)   \-        0    6,415      53.9%
csu_slice_route_29 (ECO)      ECO        +5.8    0         +8.4 (FF)   \-        0    \-         \-
csu_slice_route_29 (rev. 2)   sign-off   +6.4    0         +6.8 (FF)   \-        0    \-         53.9%
csu_slice_reserve8_32         metal ECO  +6.1    0         +8.3 (FF)   \-        0    \-         \-
csu_slice_metal_33            metal ECO  \-      \-        \-          \-        0    \-         \-
csu_slice_reserve8_36 (g)     metal ECO  -30.5   \-        +8.2 (FF)   \-        0    \-         \-
csu_slice_reserve8_36 (h)     metal ECO  +3.8    0         +8.2 (FF)   \-        0    \-         \-
signoff_clean_35 (slice)      sign-off   +3.1    0         +4.3 (FF)   \-        0    6,498      \-
signoff_clean_35 (rev. 2)     sign-off   +3.1    0         +4.1 (FF)   \-        0    6,508      \-
signoff_clean_35 (rev. 3)     sign-off   +3.1    0         +4.1 (FF)   \-        0    6,508      \-
signoff_clean_38 (slice)      sign-off   +3.1    0         +4.3 (FF)   \-        0    6,498      \-
signoff_clean_38 (rev. 2)     sign-off   +3.1    0         +4.1 (FF)   \-        0    6,508      \-
signoff_clean_38 (rev. 3)     sign-off   +3.1    0         +4.1 (FF)   \-        0    6,508      \-
signoff_clean_40 (slice)      sign-off   +3.1    0         +4.3 (FF)   \-        0    6,498      \-
signoff_clean_40 (rev. 2)     sign-off   +3.1    0         +4.1 (FF)   \-        0    6,508      \-
signoff_clean_40 (rev. 3)     sign-off   +3.1    0         +4.1 (FF)   \-        0    6,508      \-
============================  =========  ======  ========  ==========  ========  ===  =========  ===========

Run csu_slice_route_08 repeated the flow of run 07 on the RTL with the
register bus registered at the slice's pins (commit 168b876). It has no
record of its own: its figures are those of its first full sign-off, whose
failures the record of run csu_slice_fix_09 and run signoff_csu_slice_10
give. Run signoff_csu_slice_10 signed off the layout of run
csu_slice_fix_09.     

===============
Top layout runs
===============

The table below gives the top's runs in the same way. The top's figures
rest on the slice's views and on the record banks' typical view. Cell area
counts standard cells and taps, and utilization counts cells, taps, slices
and banks over the core.

==========================  =========  ======  ========  ==========  ========  ===  =========  ===========
Run                         Stage      WNS ps  TNS ps    Hold ps     Overflow  DRC  Cells um2  Utilization
==========================  =========  ======  ========  ==========  ========  ===  =========  ===========
csu_top_place_01            placement  +3.1    0         -26.5 (SS)  \-        \-   \-         76.9%
csu_top_place_02            placement  -215.1  -6,326.3  -7.8 (FF)   \-        \-   1,255      76.9%
csu_top_route_03            final      +17.2   0         +8.9        0         0    1,444      77.0%
csu_top_route_04            final      +40.3   0         +4.7 (FF)   0         0    1,433      77.0%
signoff_csu_top_05          sign-off   +43.1   0         +4.3 (FF)   0         0    1,395      77.0%
csu_top_place_06            placement  -41.2   -117.3    +15.3 (FF)  \-        \-   1,573      76.1%
csu_top_route_07            final      +36.3   0         -9.1 (FF)   0         0    1,855      76.3%
csu_top_route_08            final      +8.6    0         +4.7 (FF)   0         0    1,927      76.3%
signoff_csu_top_09          sign-off   +8.6    0         +4.7 (FF)   \-        0    1,753      76.3%
csu_top_route_10            final      +8.6    0         +4.7 (FF)   0         0    1,939      76.3%
signoff_csu_top_11          sign-off   +8.6    0         +4.7 (FF)   \-        0    1,765      76.3%
signoff_csu_top_reserve_14  sign-off   +6.1    0         +4.5 (FF)   \-        0    1,765      76.3%
signoff_csu_top_reserve_16  sign-off   +9.5    0         +4.5 (FF)   \-        0    1,765      76.3%
csu_top_keepout_18          route      \-      \-        \-          \-        0    \-         \-
csu_top_route_22            final      +15.3   0         +9.9 (FF)   5         0    1,943      76.3%
csu_top_route_26            final      +10.4   0         +6.4 (FF)   \-        0    1,884      76.3%
csu_top_route_26 (record)   sign-off   +59.8   0         +9.3 (FF)   \-        \-   1,710      76.3%
signoff_clean_27 (top)      sign-off   +59.8   0         +9.3 (FF)   \-        0    1,710      76.3%
signoff_clean_27 (rev. 2)   sign-off   +59.8   0         +9.1 (FF)   \-        0    1,710      76.3%
signoff_csu_top_24          sign-off   +18.2   0         +13.2 (FF)  \-        0    1,769      76.3%
csu_top_route_31            final      +25.7   0         +5.7 (FF)   0         0    1,999      76.4%
csu_top_route_37            final      +18.0   0         +2.7 (FF)   1         0    2,010      76.4%
signoff_clean_38 (top)      sign-off   +68.9   0         +6.8 (FF)   \-        0    1,836      76.4%
signoff_clean_38 (rev. 2)   sign-off   +68.9   0         +6.8 (FF)   \-        0    1,836      76.4%
signoff_clean_38 (rev. 3)   sign-off   +68.9   0         +6.8 (FF)   \-        0    1,836      76.4%
csu_top_route_39            final      +17.2   0         +7.7 (FF)   46        0    1,995      76.4%
signoff_clean_40 (top)      sign-off   +67.7   0         +12.7 (FF)  \-        0    1,821      76.4%
signoff_clean_40 (rev. 2)   sign-off   +67.7   0         +12.5 (FF)  \-        0    1,821      76.4%
signoff_clean_40 (rev. 3)   sign-off   +67.7   0         +12.5 (FF)  \-        0    1,821      76.4%
==========================  =========  ======  ========  ==========  ========  ===  =========  ===========

The routed runs give sign-off's slack.
Cell area of the sign-off rows is sign-off's count, without taps; that of
the layout rows is the stage report's, with taps.

Run csu_top_grid_06 is an analysis of the grid on the layout of run
signoff_csu_top_05 and has no row. Runs csu_top_route_07 to route_10 laid
the top out with port strips and the new grid, runs csu_slice_reserve_13
and signoff_csu_slice_reserve_13 made and signed off revision 2's slice,
and run signoff_csu_top_reserve_14 signed off revision 2's top, which is
the layout of run csu_top_route_10 with the ECO slice merged in, but for
its misconfigured frozen table. Runs csu_slice_reserve_15,
signoff_csu_slice_reserve_15 and signoff_csu_top_reserve_16 made revision
2's slice again with its call paths sped up and released both of its
levels. Run signoff_clean_17 rebuilt and signed off both revisions from a
clean clone in one ``make signoff`` and has no row. Release 1.1's runs are
csu_slice_place_19 (trials of the output buffers and a call guide to global
routing), csu_slice_route_20 (the slice closed against the new budgets,
tries a to e, of which d and e have rows), csu_slice_reserve_21 (revision
2's ECO on it), csu_top_keepout_18 (the monitor's hole and corridor, on a
test abstract of the slice, with no timing worth a row) and
csu_top_route_22 (the top on the slice of try e). Release run
signoff_clean_23 failed both slices on the drop; runs csu_slice_route_25
(the slice's rail ends and input budgets, tries a and b, and revision 2's
ECO stage on try b) and csu_top_route_26 (the top on try b, and its record
run) followed, and the second release run, signoff_clean_27, signed all
four off (its own record). Run csu_top_drop_28 read the drop at the
monitor's hole on release 1.1's routed top and has no row. Release 1.2's
runs are csu_slice_route_29 (the slice with spare cells, its closure stage
and sign-off, and revision 2's ECO stage and sign-off on it),
csu_slice_engine_30 (the shared engine, on release 1.1's slice, no row),
csu_top_route_31 (the top with spares), csu_slice_reserve8_32 (revision 3
in metal), csu_slice_metal_33 (the metal route's test case) and
csu_slice_redrive_34 (the patch step driving a net in place, unrouted, no
row), signoff_clean_35 (release 1.2's release run, tries a to f; rows of
try f) and csu_slice_reserve8_36 (revision 3's refusal path on the new
base, tries a to h; rows of g and h, the finishing session's timing). The stage
figures of these rows are the layout tool's; the overflow of the slice's global
routing was not read in the tool's count used above.

Release 1.3's runs are csu_top_route_37 (the top on the mended register
port, with the delay chain's new choices; the slice and its revisions are
unchanged) and signoff_clean_38 (its release run, rows of the tops' runs
again after the make).

Release 1.4's runs are csu_top_route_39 (the top on the register port's
second reset synchronizer, with the delay chain's wider choice and the
scan-enable repair; the slice and its revisions are unchanged) and
signoff_clean_40 (its release run, one make from a clean clone).
