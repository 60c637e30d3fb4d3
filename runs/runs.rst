Runs
====

Setup and hold slack are at the slow corner (hold also at the fast one after the tree), in the functional mode unless stated. Placement figures use ideal clocks and placement parasitics. Cells exclude macros, taps and fill. ECO rows give the figures of the round's own extraction after its detailed route; run 09 stands for the three incremental-route attempts, and run 11 for the first run of the second round, which the detailed router stopped with DRT-1231; neither script variant was committed. Run 15 is a variant of the page reader that was not committed. Runs 19 and 20 were stopped in the route stage after global route. Run 21 gives the slack at global route and went on to detailed route and the finish stage, and runs 22 and 23 judged its database. Sign-off rows give the worst hold of either mode. Run 24 gives the slack that the ECO round read on the views' parasitics before its repair; it was stopped in detailed routing. From run 25 on, every run uses 8 threads, make's default; run 25 gives the slack at the end of the route stage's global route, before detailed routing. Run 26 gives the hold that the ECO round's shift session read on its own extraction; the round reports in the shift mode, in which setup is met. Runs 27 and 28 judged run 26's database with the configuration of the commit that records them, run 27 with ``--record`` and a pending list without the electrical row. Runs 29 to 38 are trials on a copy of the checkout that decided the changes of runs 25 and later; they are numbered after run 28 because they were recorded after it. Runs 29 to 31 are the timing-driven placements that stalled (29, 30, stopped by hand) or skipped the design (31, GPL-0156); 32 is the two-pass placement that was committed. Run 33 is the tree built again on run 18's placement with and without ``-balance_levels`` (the same tree, no repair). Runs 34 to 37 are the route stage stopped at global route: 34 with hold repair on the live global route (stopped in the repair; the slack is before it), 35 with hold repair on the written-out parasitics and an incremental route after it (crashed in the legalizer; the slack is after the hold repair on those parasitics), 36 with a new global route after legalization, 37 with two repair passes (its slew misses and the scan_en tree cut at a delay cell led to commit 4d51611). Run 38 is the placement with the scan port buffers. Run 39 is ``make signoff`` from placement with the scan port buffers; it gives the slack at the end of the route stage's global route, and its ECO round was stopped in the shift session's detailed route, so that a change could join it. Runs 40 to 42 are trials of the ECO round's functional session on a copy of the checkout: 40 and 41 on run 26's finish database (40 stopped with EST-0104, 41 gives the slack in the session's own view after its setup repair), 42 on run 39's (hold in the session's own view). Run 43 is the ECO round on run 39's finish database, with the round's own extraction in the shift mode, and run 44 judged it with ``--record`` before the views were updated (rebuilt failed). Run 45 is a trial of the hold stage on a copy of run 43's database and run 46 the hold stage, whose row gives its own view in the functional mode. Run 47 judged run 46's database with the slack row of run 44 still in the pending list, and was stopped once its slack check had failed only that row, under which nothing failed any more. Run 48 repeated it with an empty pending list and ``--record``, with the configuration of the commit that records it. Run 49 is ``signoff run --release`` on commit 6c283eb, release 1.0. Run 50 is the timing models written again by ``flow/views.tcl`` of commit c203896 from run 46's database, with ``scripts/check_liberty.tcl`` on them and on the release 1.0 models, run by hand with the make target's settings. Run 51 is ``make signoff`` from a clean checkout, moved from commit 236d11d to c203896 before any stage that the change reads; its row gives its sign-off run. Run 52 is ``signoff run --release`` on commit bc6d10f, release 1.1, in the project's checkout on run 51's build folder.

====  ========  ============  ==========  =========  ========  ========  =====  ==========  ==================
Run   Commit    Stage         WNS         TNS        Hold      Overflow  DRC    Cells       Record
====  ========  ============  ==========  =========  ========  ========  =====  ==========  ==================
01    0d13966   synthesis     none        none       none      none      none   49,980      01-first-synthesis
02    02a5c45   placement     -286.9 ps   -102.7 ns  +0.3 ps   none      none   48,103      02-first-placement
03    eeabefe   placement     +0.6 ps     0          +0.5 ps   none      none   47,917      02-first-placement
04    d97ef54   placement     +1.6 ps     0          +0.3 ps   none      none   50,576      03-placement-repair-stall
05    d97ef54   clock tree    -42.9 ps    -68.9 ps   +2.7 ps   none      none   59,957      04-first-full-pass
06    d97ef54   global route  -35.0 ps    -143 ps    -16.2 ps  0         none   none        04-first-full-pass
07    d97ef54   detail route  none        none       none      0         0      none        04-first-full-pass
08    d97ef54   sign-off      -92.4 ps    -1.33 ns   -24.8 ps  0         open   61,128      05-first-signoff
09    none      ECO attempts  none        none       none      stalled   none   none        06-eco-rounds
10    4edbca8   ECO round 1   -315.4 ps   -5.90 ns   -70.1 ps  0         0      64,376      06-eco-rounds
11    none      ECO round 2   none        none       none      0         stop   none        06-eco-rounds
12    4f2288d   ECO round 2   -116.5 ps   -0.92 ns   -16.3 ps  0         0      65,795      06-eco-rounds
13    4f2288d   sign-off      -116.5 ps   -0.84 ns   -16.3 ps  0         pass   65,795      07-second-signoff
14    311dfe4   sign-off      -116.5 ps   -0.84 ns   -16.3 ps  0         pass   65,795      07-second-signoff
15    none      bench         none        none       none      none      none   none        08-page-reader-and-outline
16    3f330c8   bench         none        none       none      none      none   50,668      08-page-reader-and-outline
17    dd89da5   clock tree    -25.0 ps    -45.2 ps   +3.4 ps   none      none   none        08-page-reader-and-outline
18    085c3ad   clock tree    +1.9 ps     0          +4.7 ps   none      none   60,315      08-page-reader-and-outline
19    085c3ad   global route  -163.6 ps   -16.6 ns   -34.0 ps  0         none   none        08-page-reader-and-outline
20    085c3ad   global route  -89.2 ps    -670 ps    -0.7 ps   0         none   none        08-page-reader-and-outline
21    231dd02   detail route  +3.7 ps     0          -0.7 ps   0         0      68,804      08-page-reader-and-outline
22    231dd02   sign-off      -24.2 ps    -0.06 ns   -23.0 ps  0         pass   68,804      08-page-reader-and-outline
23    f7869cb   sign-off      -24.2 ps    -0.06 ns   -23.0 ps  0         pass   68,804      08-page-reader-and-outline
24    3c1daff   ECO           -10.2 ps    -12.5 ps   -1.6 ps   0         stop   none        08-page-reader-and-outline
25    4d51611   detail route  -9.8 ps     -9.8 ps    -15.8 ps  0         0      none        09-closure
26    39d134b   ECO           none        none       -4.7 ps   0         0      63,822      09-closure
27    39d134b   sign-off      -8.6 ps     -0.18 ns   -4.7 ps   0         pass   63,822      09-closure
28    39d134b   sign-off      -8.6 ps     -0.18 ns   -4.7 ps   0         pass   63,822      09-closure
29    none      placement     none        none       none      none      none   none        09-closure
30    none      placement     none        none       none      none      none   none        09-closure
31    none      placement     none        none       none      none      none   none        09-closure
32    1243480   placement     +74.0 ps    0          -3.7 ps   none      none   52,297      09-closure
33    none      clock tree    -225.3 ps   -7.56 ns   -84.2 ps  none      none   none        09-closure
34    none      global route  -43.6 ps    none       -89.4 ps  0         none   none        09-closure
35    none      global route  -21.0 ps    none       -22.3 ps  0         none   none        09-closure
36    none      global route  -9.96 ps    -9.96 ps   -13.4 ps  0         none   none        09-closure
37    none      global route  -9.93 ps    -9.93 ps   -16.2 ps  0         none   none        09-closure
38    c74a93f   placement     +74.0 ps    0          +0.5 ps   none      none   52,329      09-closure
39    bf28ad1   global route  +12.5 ps    0          -26.2 ps  0         0      none        10-eco-parasitics
40    none      ECO trial     none        none       none      none      none   none        10-eco-parasitics
41    none      ECO trial     +39.6 ps    0          +5.0 ps   none      none   none        10-eco-parasitics
42    none      ECO trial     +52.6 ps    0          none      none      none   none        10-eco-parasitics
43    5b70255   ECO           none        none       -3.6 ps   0         0      64,026      10-eco-parasitics
44    5b70255   sign-off      +31.4 ps    0          -3.6 ps   0         pass   64,026      10-eco-parasitics
45    none      hold trial    +52.0 ps    0          +5.0 ps   none      none   none        10-eco-parasitics
46    f891f01   hold stage    +52.0 ps    0          +5.0 ps   none      none   64,026      10-eco-parasitics
47    f891f01   sign-off      +31.4 ps    0          +5.0 ps   none      stop   64,026      10-eco-parasitics
48    f891f01   sign-off      +31.4 ps    0          +5.0 ps   0         pass   64,026      10-eco-parasitics
49    6c283eb   release       +31.4 ps    0          +5.0 ps   0         pass   64,026      10-eco-parasitics
50    c203896   views         none        none       none      none      none   none        11-models-and-clean-run
51    c203896   make signoff  +31.4 ps    0          +5.0 ps   0         pass   64,026      11-models-and-clean-run
52    bc6d10f   release       +31.4 ps    0          +5.0 ps   0         pass   64,026      11-models-and-clean-run
====  ========  ============  ==========  =========  ========  ========  =====  ==========  ==================
