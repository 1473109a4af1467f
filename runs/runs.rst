Layout runs
===========

The table lists the layout runs that decided something, with the stage
that each reached. Slack is at SS in the functional mode; hold is the
worst over all corners. Flow figures are the layout tool's estimates,
sign-off figures come from extracted parasitics. Area is the standard-cell
area without fillers, taps and macros.

=====  ==========  =======  =============  =========  ======  ========  =========  =====  ==========
Run    Date        Commit   Stage          WNS (ps)   TNS     Hold      Overflow   DRC    Area (um2)
=====  ==========  =======  =============  =========  ======  ========  =========  =====  ==========
1      2026-12-25  616ce28  placement      -7.7       -7.7    n/a       n/a        n/a    12,868
2      2026-12-25  616ce28  global route   +25.0      0       +20.0     174        n/a    14,321
3      2026-12-25  6d5e344  clock tree     +23.7      0       +6.6      n/a        n/a    13,600
4      2026-12-25  6d5e344  global route   +16.2      0       met       0          n/a    13,709
5      2026-12-25  6d5e344  final (flow)   +26.6      0       met       0          0      13,709
6      2026-12-25  b037d54  sign-off       +35.6      0       +6.2      0          0      13,709
7      2026-12-25  71d606d  sign-off       +35.6      0       +6.2      0          0      13,709
8      2026-12-25  1029993  sign-off       +43.9      0       +7.2      0          0      13,637
9      2026-12-25  fbdcf64  ECO sign-off   +20.6      0       +5.6      0          0      13,637
10     2026-12-26  e50b9d1  sign-off       +42.6      0       +12.2     0          0      13,863
11     2026-12-26  e50b9d1  ECO sign-off   +19.4      0       +12.2     0          0      13,863
12     2026-12-26  e8f3395  release        +42.6      0       +12.2     0          0      13,863
13     2026-12-26  e8f3395  ECO release    +19.4      0       +12.2     0          0      13,863
14     2026-12-26  3f4faf3  sign-off       +42.6      0       +12.2     0          0      13,863
15     2026-12-26  3f4faf3  ECO sign-off   +19.4      0       +12.2     0          0      13,863
16     2026-12-26  6a655b2  timing, power  +37.7      0       +12.8     0          0      13,540
=====  ==========  =======  =============  =========  ======  ========  =========  =====  ==========

Runs 1 and 2 used the stock clock tree step and its repair. Runs 3 to 6
are described in the records of the clock tree and of the first sign-off.
Run 7 repeated the sign-off with the lockup latch allowed and wrote the
figure record (``runs/signoff.csv``). Only the crossings failed.
Run 8 is the sign-off of the frozen RTL, which passed every check.
Run 9 is the sign-off of the Vt recovery ECO on run 8's layout. It passed
every check, and its record gives the Vt shares and leakage. The views
handed to chip integration from the ECO's routed database, and their
read-back, are described in the record of the hand-off.
Runs 10 and 11 are one ``make signoff`` from a clean checkout, with the
outline fixed, the boundary stores read in range, hold repaired to 15 ps and
the SRAM clock buffers hung above single-leaf branches. Both passed every
check and wrote the figure record (run record "Closure from a clean
checkout"). The ECO record of release 1.0 gives run 11's Vt shares and
leakage.
Runs 12 and 13 are the release runs of both levels on the build of runs 10
and 11, which held every figure to the record and passed with nothing open
(run record "Release 1.0").
Runs 14 and 15 are a plain ``make signoff`` from a clean checkout of the
release, which gave the final DEF of runs 10 and 11 and held every figure
to the record.
Run 16 is the layout with a clock gate in front of each SRAM, judged by the
timing and power groups of the sign-off. Its DRC count is the router's,
since the deck was not run. Its record ("SRAM clock gates") also describes
a fault of the scan chain reorder that it found and fixed.
