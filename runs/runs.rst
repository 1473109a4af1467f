Layout runs
===========

The table lists the layout runs that decided something, with the stage
that each reached. Slack is at SS in the functional mode; hold is the
worst over all corners. Flow figures are the layout tool's estimates,
sign-off figures come from extracted parasitics. Area is the standard-cell
area without fillers, taps and macros.

=====  ==========  ========  ==============  =========  ======  ========  =========  =====  ==========
Run    Date        Commit    Stage           WNS (ps)   TNS     Hold      Overflow   DRC    Area (um2)
=====  ==========  ========  ==============  =========  ======  ========  =========  =====  ==========
1      2026-12-25  616ce28   placement       -7.7       -7.7    n/a       n/a        n/a    12,868
2      2026-12-25  616ce28   global route    +25.0      0       +20.0     174        n/a    14,321
3      2026-12-25  6d5e344   clock tree      +23.7      0       +6.6      n/a        n/a    13,600
4      2026-12-25  6d5e344   global route    +16.2      0       met       0          n/a    13,709
5      2026-12-25  6d5e344   final (flow)    +26.6      0       met       0          0      13,709
6      2026-12-25  b037d54   sign-off        +35.6      0       +6.2      0          0      13,709
7      2026-12-25  71d606d   sign-off        +35.6      0       +6.2      0          0      13,709
8      2026-12-25  1029993   sign-off        +43.9      0       +7.2      0          0      13,637
9      2026-12-25  fbdcf64   ECO sign-off    +20.6      0       +5.6      0          0      13,637
10     2026-12-26  e50b9d1   sign-off        +42.6      0       +12.2     0          0      13,863
11     2026-12-26  e50b9d1   ECO sign-off    +19.4      0       +12.2     0          0      13,863
12     2026-12-26  e8f3395   release         +42.6      0       +12.2     0          0      13,863
13     2026-12-26  e8f3395   ECO release     +19.4      0       +12.2     0          0      13,863
14     2026-12-26  3f4faf3   sign-off        +42.6      0       +12.2     0          0      13,863
15     2026-12-26  3f4faf3   ECO sign-off    +19.4      0       +12.2     0          0      13,863
16     2026-12-26  1543682   final (flow)    +30.1      0       +12.5     0          0      13,863
17     2026-12-26  3f02064+  power trial     n/a        n/a     n/a       n/a        n/a    n/a
18     2026-12-26  3f02064+  power trial     n/a        n/a     n/a       n/a        n/a    n/a
19     2026-12-26  d1c9804   power trial     n/a        n/a     n/a       n/a        n/a    n/a
20     2026-12-26  d1c9804+  timing trial    +19.8      0       +12.6     n/a        n/a    n/a
21     2026-12-26  c132b01+  timing trial    +39.4      0       +12.6     n/a        n/a    n/a
22     2026-12-26  c132b01+  timing trial    +51.4      0       +11.7     n/a        n/a    n/a
23     2026-12-26  c132b01+  timing trial    +55.7      0       +10.8     n/a        n/a    n/a
24     2026-12-26  6a655b2   timing, power   +37.7      0       +12.8     0          0      13,540
25     2026-12-26  63d4b0e   timing trial    +56.9      0       +12.3     n/a        n/a    n/a
26     2026-12-26  21d0b1d   timing trial    +54.6      0       +12.5     n/a        n/a    n/a
27     2026-12-26  7cfa608   timing trial    +70.3      0       +14.6     n/a        n/a    n/a
28     2026-12-26  866d390   sign-off        +70.3      0       +14.6     0          0      12,796
29     2026-12-26  866d390   ECO sign-off    +20.6      0       +14.6     0          0      12,796
30     2026-12-26  866d390   release         +70.3      0       +14.6     0          0      12,796
31     2026-12-26  866d390   ECO release     +20.6      0       +14.6     0          0      12,796
32     2026-12-26  8004b6c+  clock trial     +42.1      0       +14.3     0          n/a    n/a
33     2026-12-26  8004b6c+  clock trial     +31.4      0       +14.6     0          n/a    n/a
34     2026-12-26  8004b6c+  clock trial     +65.7      0       +12.2     0          n/a    n/a
35     2026-12-26  3534b55   clock trial     +86.0      0       +15.0     0          n/a    n/a
36     2026-12-26  3534b55+  clock trial     +68.5      0       +13.4     0          n/a    n/a
37     2026-12-26  3534b55+  clock trial     +75.1      0       +8.3      0          n/a    n/a
38     2026-12-26  3534b55+  clock trial     +84.1      0       +13.9     0          n/a    n/a
39     2026-12-26  ce8cece   clock trial     +85.4      0       +15.2     0          n/a    n/a
40     2026-12-26  48d4821   sign-off        +93.5      0       +16.1     0          0      12,593
41     2026-12-26  48d4821   ECO sign-off    +20.9      0       +16.1     0          0      12,593
42     2026-12-26  48d4821   release         +93.5      0       +16.1     0          0      12,593
43     2026-12-26  48d4821   ECO release     +20.9      0       +16.1     0          0      12,593
44     2026-12-26  3a91c46+  spare trial     +89.0      0       +9.6      0          n/a    12,725
45     2026-12-26  8a1f3f1   hold trial      +89.0      0       +15.4     0          0      12,725
46     2026-12-26  28438cd   metal trial     n/a        n/a     n/a       0          0      12,725
47     2026-12-26  fc01bdf   sign-off        +89.0      0       +15.4     0          0      12,725
48     2026-12-26  4331d8a   sign-off        +89.0      0       +15.4     0          0      12,725
49     2026-12-26  4331d8a   ECO sign-off    +20.3      0       +15.4     0          0      12,725
50     2026-12-26  4331d8a   metal sign-off  +20.3      0       +15.4     0          0      12,725
51     2026-12-26  4331d8a   release         +89.0      0       +15.4     0          0      12,725
52     2026-12-26  4331d8a   ECO release     +20.3      0       +15.4     0          0      12,725
53     2026-12-26  4331d8a   metal release   +20.3      0       +15.4     0          0      12,725
54     2026-12-26  6c8a2c0+  clock trial     +87.0      0       +13.9     0          n/a    n/a
55     2026-12-26  6c8a2c0+  clock trial     +84.1      0       +15.8     0          n/a    n/a
56     2026-12-26  6c8a2c0+  clock trial     +92.1      0       +15.5     0          n/a    n/a
57     2026-12-26  6c8a2c0+  clock trial     n/a        n/a     n/a       0          n/a    n/a
58     2026-12-26  6c8a2c0+  clock trial     n/a        n/a     n/a       0          n/a    n/a
59     2026-12-26  8ec8b70   sign-off        +84.1      0       +15.8     0          0      12,664
60     2026-12-27  8ec8b70   ECO sign-off    +20.5      0       +15.8     0          0      12,664
61     2026-12-27  8ec8b70   metal sign-off  +20.5      0       +15.8     0          0      12,664
62     2026-12-27  8ec8b70   release         +84.1      0       +15.8     0          0      12,664
63     2026-12-27  8ec8b70   ECO release     +20.5      0       +15.8     0          0      12,664
64     2026-12-27  8ec8b70   metal release   +20.5      0       +15.8     0          0      12,664
65     2026-12-27  246bd6a+  clock trial     n/a        n/a     n/a       0          n/a    n/a
66     2026-12-27  246bd6a+  clock trial     n/a        n/a     n/a       0          n/a    n/a
67     2026-12-27  246bd6a+  clock trial     n/a        n/a     n/a       0          n/a    n/a
68     2026-12-27  246bd6a+  clock trial     n/a        n/a     n/a       0          n/a    n/a
69     2026-12-27  246bd6a+  clock trial     n/a        n/a     n/a       0          n/a    n/a
70     2026-12-27  246bd6a+  clock trial     n/a        n/a     n/a       0          n/a    n/a
71     2026-12-27  246bd6a+  clock trial     +80.5      0       n/a       0          0      n/a
72     2026-12-27  7d34adf   clock trial     +91.3      0       +11.7     0          0      n/a
73     2026-12-27  78beaa4   sign-off        +91.3      0       +11.7     0          0      12,617
74     2026-12-27  78beaa4   ECO sign-off    +20.4      0       +11.7     0          0      12,617
75     2026-12-27  4f08ef9   metal sign-off  +20.4      0       +11.7     0          0      12,617
76     2026-12-27  4f08ef9   release         +91.3      0       +11.7     0          0      12,617
77     2026-12-27  4f08ef9   ECO release     +20.4      0       +11.7     0          0      12,617
78     2026-12-27  4f08ef9   metal release   +20.4      0       +11.7     0          0      12,617
79     2026-12-27  5adf56f   sign-off        +91.3      0       +11.7     0          0      12,617
80     2026-12-27  5adf56f   ECO sign-off    +20.4      0       +11.7     0          0      12,617
81     2026-12-27  5adf56f   metal sign-off  +20.4      0       +11.7     0          0      12,617
82     2026-12-27  5adf56f   release         +91.3      0       +11.7     0          0      12,617
83     2026-12-27  5adf56f   ECO release     +20.4      0       +11.7     0          0      12,617
84     2026-12-27  5adf56f   metal release   +20.4      0       +11.7     0          0      12,617
=====  ==========  ========  ==============  =========  ======  ========  =========  =====  ==========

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
Run 16 is the flow to the final DEF with every signal pin drawn from the pin
plan and fixed. It gave the final DEF of release 1.0 except that the pins are
fixed rather than placed (run record "Signal pins fixed at release 1.0").
Runs 17 to 27 are the trials of the power recovery, each the frozen level to
the final DEF with sign-off's power, slack, clock or gate-level groups alone.
A commit marked + is that commit with the change under trial, which was
committed after it. Runs 17 and 18 put up to 24 and 48 bits behind one clock
gate, run 19 reordered the scan chains by clock leaf, and runs 20 and 21 did
both, the first with the reorder fault that failed the gate-level bench. Runs
22 and 23 repaired hold only below an 18 ps margin, the second with a 25 ps
setup margin. Run 24 added the SRAM clock gates (run record "SRAM clock
gates"). Runs 25 to 27 are the committed flow with the 20 ps hold margin,
before and after the 48-bit gates were committed, and with the SRAM clock
gates (run record "Power recovery of release 1.1").
Runs 28 and 29 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``866d390``, release 1.1. Both levels passed every check,
the project's own checks passed, and the run wrote both levels' figures to
the figure record (run records "Power recovery of release 1.1" and "ECO
record, release 1.1").
Runs 30 and 31 are the release runs of both levels on the build of runs 28
and 29, which held every figure to the record and passed with nothing open
(run record "Release 1.1").
Runs 32 to 39 are the trials of the clock structure of release 1.2, each the
frozen level from the placed layout to the final DEF, followed by the clock
report and the path report on the clock report's own extraction, which reads
setup about 24 ps below sign-off's (release 1.1's layout: +45.8 against
+70.0 ps). Run 32 built the tree from LVT cells, run 33 hung the SRAM gates
on tree nets by hold slack, run 34 fed them through buffers of their own with
a 55 ps setup margin, and run 35 added the BUFx24 root and the 100 um stages.
Runs 36 to 38 merged the SRAM feeds, with BUFx16f roots from run 37 on, and
run 39 gave the SRAM gates one branch of their own (run record "Clock
structure of release 1.2").
Runs 40 and 41 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``48d4821``, release 1.2. Both levels passed every check,
the project's own checks passed, and the run wrote both levels' figures to
the figure record (run records "Clock structure of release 1.2" and "ECO
record, release 1.2"). Runs 42 and 43 are the release runs of both levels on
that build (run record "Release 1.2").
Run 44 is the frozen level with the spare cells of release 1.3, from the
placed layout to the final DEF, judged by sign-off's structure, placement
and slack checks alone: hold at FF read 9.6 ps on a scan hop into a gated
branch. Run 45 added the hold repair after routing (run record "Release
1.3", section 2). Run 46 is the metal-only change on run 44's layout, judged
by sign-off's frozen, structure and equivalence checks, which passed with 15
nets rerouted and no cell added or moved.
Run 47 is a ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``fc01bdf``. The frozen level passed, but the clock hook self-test
missed its message: with the spares, the SRAM branch of its fault stopped one
level below the top of the tree. The run was stopped during the Vt level's
sign-off. Its Vt layout served a check of the metal level, whose change,
bench, coverage, mutants, gate-level and RTL checks passed.
Runs 48 to 50 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``4331d8a``, release 1.3: the frozen level, the Vt
recovery ECO and the metal-only ECO, each of which passed every check, and
the project's own checks, which passed (run records "Release 1.3" and "ECO
record, release 1.3"). Runs 51 to 53 are the release runs of the three
levels on that build.
Runs 54 to 58 are the routed trials of the fixed clock trunk (run record
"Clock trunk of release 1.4"), each from the placed database to the final
layout of the frozen level. Runs 54 to 56 were judged by sign-off's power
and timing groups and runs 55 to 58 by the clock report: run 54 with the
builder sizing for the data paths, run 55 without, run 56 with the SRAM
branch straight on the trunk's root net, run 57 run 54's plan again for the
clock report, and run 58 run 55's plan on release 1.2's placement.
Runs 59 to 61 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``8ec8b70``, release 1.4: the frozen level, the Vt
recovery ECO and the metal-only ECO, each of which passed every check, and
the project's own checks, which passed (run record "Release 1.4"). Runs 62
to 64 are the release runs of the three levels on that build.
Runs 65 to 72 are the routed trials of release 1.5's clock tree (run record
"Clock closure of release 1.5"), each from the netlist to the final layout of
the frozen level, read by the clock report. Runs 65 to 68 tried the wire
estimate of the extraction rules with three SRAM branches and the first leaf
correction, run 69 a wider rule on the trunk's nets, runs 70 and 71 the slew
sizing, the estimate at global routing and the correction's second pass, and
run 72 the scripts of commit ``7d34adf``, also read by sign-off's power and
timing groups (flow figures for run 71, sign-off's for run 72).
Runs 73 and 74 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``78beaa4``, release 1.5: the frozen level and the Vt
recovery ECO, each of which passed every check, and the project's own
checks, which passed. The run stopped at the metal-only ECO's script, and
run 75 is the rest of it on the same build after commit ``4f08ef9`` (run
record "Release 1.5"). Runs 76 to 78 are the release runs of the three
levels on that build.
Runs 79 to 81 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``5adf56f``, which built and signed off all three levels
of release 1.5 and passed the project's own checks, and runs 82 to 84 are
the release runs of that build (run record "Release 1.5 from one commit").
Every figure and database equals that of runs 73 to 78. A first release
run of the Vt level beside run 82 was stopped by the machine's memory limit
and reached no verdict.
