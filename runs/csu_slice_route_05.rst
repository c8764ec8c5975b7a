.. ============================================================================
.. csu_slice_route_05.rst : slice routed clean, hold misread
.. ============================================================================

==================================================
Run csu_slice_route_05: clean route, hold misread
==================================================

This run repeated run csu_slice_route_04 from the floorplan with the upper
frame banks raised by 2.16 um, and went on to fill, the final report and
the GDS with ``make -f tools/pnr.mk slice-route slice-final``.

1. Results
==========

The tree had 318 buffers (295 leaves), latencies from 218.9 to 258.0 ps and
39.1 ps of skew on placement estimates. Repair after the tree added 3,472
hold buffers and global routing 1,746. Global routing left 2,426 tracks
over the adjusted capacity on 2,090 gcell edges, all with free tracks, and
7.6% of the die above 100% of what detailed routing fills with ease.
Detailed routing ended with no marker.

2. A fault of the stage report
==============================

The stage report (``slice-timing STAGE=5_route``) read hold misses of up
to 37.9 ps at FF at the frame banks' write data inputs, with setup at
+46.6 ps:

::

  u_frame_store.g_bank[0].u_bank.u_macro/wd_in[53]   146.69  108.81  -37.88

The report extracted the routed wires but did not pass the result on to
the timer, so the routed wires were timed with no load at all. The report
now reads the extracted values from a SPEF file. On run
csu_slice_route_06, which was routed again from the same global route, the
flow read +25.5 ps of setup and +10.2 ps of hold on extracted wires before
its own repair, and sign-off passed every slack item. Run 05's layout was
overwritten before it could be timed again, so its routed slack is not
known.

3. Change for the next run
==========================

A repair on extracted wires was added after detailed routing, with a hold
margin of 8 ps and a setup margin of 5 ps, which reroutes what it changes.
It was added on the false reading, but it is kept: on run 06 it padded
1,125 ends that met hold by less than the margin, for 0.1% of the area. The
hook that does this is kept with the router's settings, because it uses a
command of the router's own.
