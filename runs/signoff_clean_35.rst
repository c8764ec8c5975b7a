.. ============================================================================
.. signoff_clean_35.rst : release 1.2's make signoff from a clean clone
.. ============================================================================

Run signoff_clean_35: release 1.2 from a clean clone
====================================================

Each try ran, in a fresh clone of main beside the project's lock, with an
empty ``build/`` folder:

.. code-block:: text

  make -k -j4 signoff SIGNOFF_FLAGS=--release

(``-k`` lets the levels that do not depend on a failed step go on; a
passing run is the same without it.) Tries a to c ran from about 06:00 and
d to f from 13:27 by the machine's clock, all on 22 December 2026. Records were renewed in runs of their own
(``signoff run ... --only ... --record``) on the layouts of the same try
and pulled into the clone before the release run's record check of that
configuration, as for release 1.1.

Tries
-----

=====  ========  ==================================================================
Try    Commit    Result
=====  ========  ==================================================================
a      0844242   slice: sign-off's slack check read -0.8 ps on ``call_ready``'s
                 feedthrough (synthesis had mapped the decode one gate deeper under
                 the new return budget); the top stopped in detailed placement on a
                 spare with no free site within 30 um (FLW-0306). Stopped.
b      0f1587f   slice: every check passed but the record (wire length 4.1% over);
                 the top stopped on FLW-0306 again
c      eb68aad   csu_slice SIGNOFF PASS (release, 29 checks); revision 2's slice
                 failed its record only (figures of the new base not yet
                 recorded); revision 3's finishing session stopped on an open tie
                 net (RCX-0577, ``spare_low_alloc2``), which the route's own
                 wiring check had not seen (Design Review, R52). The tops were not
                 signed off.
d      7972769   the route fixed (every pin of an unanchored group a port, the
                 spliced DEF's wiring checked): csu_slice PASS; revision 2's slice
                 failed its record only; revision 3's slice failed slack (-35.2 ps
                 at SS on the refusal path) and its record. Stopped to change the
                 patch step (run csu_slice_reserve8_36).
e      93f249e   csu_slice, csu_slice_reserve, csu_slice_reserve8 and
                 csu_top_reserve SIGNOFF PASS (release); csu_top_reserve8 failed
                 sign-off's min_period check on the slice's clock pin by 30.7 ps
                 (the slice's views carry the layout tool's timing, -30.5 ps on the
                 refusal path) and its record (no rows yet); csu_top's run was
                 killed by the machine's out-of-memory killer while record runs
                 went beside it
f      801638f   see below
=====  ========  ==================================================================

Try e's own checks of revision 2 passed: the targets check (drop of slice
and top together 1.438%), flat timing at SS, TT and FF, the four-state
reset check and the scan shift simulation of the slice (4 chains).

Try f
-----

Try f started at 16:55 by the machine's clock on commit 801638f, the patch
step of try h of run csu_slice_reserve8_36. At 17:38 a command meant to
stop try e's leftover steps matched try f's make as well and stopped it
during revision 3's route; the same clone was started again at 17:38 with
the same command, and its make redid the stages that had not finished.
The clone carries record and document commits pulled after 801638f; no
file that the build reads changed.
