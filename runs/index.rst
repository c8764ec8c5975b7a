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

====================  ===========  =======  =========  ===========  ========  =====  ==========  ===========
Run                   Stage        WNS ps   TNS ps     Hold ps      Overflow  DRC    Cells um2   Utilization
====================  ===========  =======  =========  ===========  ========  =====  ==========  ===========
csu_slice_place_01    placement    -102.0   -5,404.7   -6.0 (SS)    \-        \-     7,982       70.0%
csu_slice_place_02    placement    -85.2    -1,985.5   -9.0 (FF)    \-        \-     5,664       51.3%
csu_slice_place_03    placement    +54.6    0          -9.4 (FF)    \-        \-     5,744       51.7%
csu_slice_route_04    route        +23.9    0          +6.8 (FF)    0         9      6,314       54.0%
csu_slice_route_05    final        \-       \-         \-           0         0      6,282       53.8%
csu_slice_route_06    final        +44.1    0          +8.9 (FF)    0         0      6,299       53.9%
csu_slice_route_07    final        +52.9    0          +11.7 (FF)   0         0      6,376       54.2%
csu_slice_route_08    final        +24.9    0          +7.6 (FF)    0         0      6,493       54.7%
csu_slice_fix_09      fix          +6.0     0          +2.9 (FF)    \-        0      6,507       55.0%
signoff_csu_slice_10  sign-off     +6.0     0          +2.9 (FF)    \-        0      6,507       55.0%
====================  ===========  =======  =========  ===========  ========  =====  ==========  ===========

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

====================  ===========  =======  =========  ===========  ========  =====  ==========  ===========
Run                   Stage        WNS ps   TNS ps     Hold ps      Overflow  DRC    Cells um2   Utilization
====================  ===========  =======  =========  ===========  ========  =====  ==========  ===========
csu_top_place_01      placement    +3.1     0          -26.5 (SS)   \-        \-     \-          76.9%
csu_top_place_02      placement    -215.1   -6,326.3   -7.8 (FF)    \-        \-     1,255       76.9%
csu_top_route_03      final        +17.2    0          +8.9         0         0      1,444       77.0%
csu_top_route_04      final        +40.3    0          +4.7 (FF)    0         0      1,433       77.0%
signoff_csu_top_05    sign-off     +43.1    0          +4.3 (FF)    0         0      1,395       77.0%
====================  ===========  =======  =========  ===========  ========  =====  ==========  ===========

The routed runs give sign-off's slack.
