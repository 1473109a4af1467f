Release 1.5 from one commit
===========================

Release 1.5 was first built in two parts. Runs 73 and 74 came from a clean
checkout of commit ``78beaa4``, and run 75, the metal-only level, was made
on that build after commit ``4f08ef9`` mended the estimate hook (run record
"Release 1.5"). That hook is an input of the tree and routing stages, so no
single commit had built all three levels and the hand-off views. Runs 79
to 84 rebuild the release from one commit, ``5adf56f``, which holds the
scripts of ``4f08ef9`` and differs from it in documents only.

1. Runs
-------

Runs 79 to 81 are one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of ``5adf56f``, with ``build/`` linked to an empty folder and no
stage made by hand. It built the frozen level, the Vt recovery ECO and the
metal-only ECO, signed off each level and ran the project's own checks,
and it ended with exit status 0 after 6,159 s (103 minutes, 8 threads per
layout step). Runs 82 to 84 are ``signoff run --release`` of each level on
that build, each with its own output folder. ``make handoff`` and
``make handoff-readback`` then ran on the metal level of the same build.

The sign-off lines of the record run follow.

::

    run 79, level sccc_dec
    PASS  electrical   13 of 13 items passed, 403 s
    PASS  slack        36 of 36 items passed, 432 s
    PASS  clocks       16 of 16 items passed, 1083 s
    PASS  mutants      2 of 2 items passed, 1193 s
    SIGNOFF PASS sccc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    run 80, level sccc_dec_vt
    PASS  frozen       22 of 22 items passed, 482 s
    PASS  power        4 of 4 items passed, 1132 s
    SIGNOFF PASS sccc_dec_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    run 81, level sccc_dec_metal
    PASS  frozen       4 of 4 items passed, 428 s
    PASS  equiv        6 of 6 items passed, 607 s
    SIGNOFF PASS sccc_dec_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, among them the clock report at SS, TT and FF in
both modes at each level, the leaf correction's and the clock hooks'
self-tests, the scan check, the spare report, the four-state run and the
metal level's assertion bench, power report and path check. The 24 FAIL
lines in the log are those of the self-tests' bad inputs, the same 24 as in
runs 73 to 75. The mutant check passed at every level, with the same 27 of
30 and 17 of 20 caught, and did not crash.

The release bars passed at all three levels with nothing open. The
verdicts and some lines of the reports follow.

::

    run 82, level sccc_dec (2,067 s)
    PASS  slack        36 of 36 items passed, 848 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    run 83, level sccc_dec_vt (1,659 s)
    PASS  frozen       22 of 22 items passed, 621 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

    run 84, level sccc_dec_metal (1,733 s)
    PASS  frozen       4 of 4 items passed, 489 s
    PASS  equiv        6 of 6 items passed, 681 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sccc_dec_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 82 ran partly beside a first release run of the Vt level (section 3),
which took it longer. The record check of each release run held the
level's figures to ``runs/signoff.csv`` and passed all 18 items.

2. Comparison with runs 73 to 78
--------------------------------

Every figure of runs 79 to 84 equals the figure of runs 73 to 78, and
every database and view of the build equals its first build's. The
following table gives what was compared and how.

==========================================  =======================================  ===========================
Compared                                    How                                      Result
==========================================  =======================================  ===========================
``runs/signoff.csv``, 48 figures            rewritten by ``--record``, then          unchanged
                                            ``git diff``
Sign-off results of each level, record and  every value of the six reports           same, except run times,
release runs                                (1,326 to 1,466 values each)             folders and the GDS hash
Netlists of synthesis and of each level     byte for byte                            same
Placed, tree and global-route databases     byte for byte                            same
Final DEF of each level                     byte for byte                            same
Sign-off SPEF of each level, SS, TT, FF     line for line, date line left out        same
GDS of each level and of the hand-off       record for record, dates left out        same
Metal-only patch and its mapped netlist     byte for byte                            same
Vt shares before and after the ECO          byte for byte                            same
Clock report, 3 levels x 2 modes x 3        every report line                        same
corners
Power report (groups, clock network, hold   byte for byte, Vt and metal levels       same
buffers, SRAM accesses)
Verdicts and result lines of sign-off and   724 lines of the logs, in any order      same
of every own check
Hand-off LEF, netlists, Liberty SS and FF,  byte for byte                            same
SDC of both modes
Hand-off SPEF at SS, TT and FF              byte for byte                            same, except the date line
Hand-off read-back                          every report line                        same, one miss as before
==========================================  =======================================  ===========================

Only run times, build folders and dates differ, and they are not design
figures. The RTL simulation of the bench took 7.6 s against 6.4 s, and the
sign-off reports name the new build folder. The GDS files differ in their
library and structure dates alone, so sign-off's hash of each GDS differs
while every other input hash is the same. The read-back gives the same
lines as in release 1.5, with the one miss on the lockup-latch path.

::

    shift SS setup  4457.19 ps, sign-off  4460.00 ps, difference -2.81 ps
    FAIL  shift SS setup: more than 2 ps from sign-off

The tree and routing stages ran on the content of ``tools/estimate.tcl`` as
changed by ``4f08ef9``, and their databases equal those of ``78beaa4``'s
build byte for byte. The change therefore alters that input's content and
not the stages' behaviour inside the flow, which sets the rules file
itself. Release 1.5's figures in the run records "Release 1.5" and "Clock
closure of release 1.5" therefore stand for this build unchanged, and the
README and the integration notes now name runs 79 to 81.

The landing checks (``bash .ci/run``, fresh clone, empty HOME) gave "11
passed, 0 failed" at ``60f82df``, the commit of these records, in 604 s.

3. Failed or unchecked
----------------------

- The first release run of the Vt level was started beside the frozen
  level's and was killed by the kernel for lack of memory after 11
  minutes (exit status 137, the machine's 47 GB in use), once both runs
  reached their timing and routing steps. It was run again alone as run
  83, and the metal level's after it.
- The hand-off read-back misses shift at SS by 2.8 ps, as in release 1.5.
- The comparison covers the files named above. Other logs, the placer's
  and router's reports and the layout pictures were not compared. The
  README's layout picture is that of run 75, whose DEF equals run 81's.
