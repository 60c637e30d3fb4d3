Runs
====

Setup and hold slack are at the slow corner (hold also at the fast one after the tree), in the functional mode unless a note states otherwise. Cells exclude macros, taps and fill.

Area is the standard-cell area in um2, rounded to the whole um2. Like Cells, it leaves out the twelve fakeram7_64x256 macros, the tap and end-cap cells (TAPCELL_ASAP7_75t_L) and the fill and decap cells. Synthesis rows give the synthesized netlist's cell area. Sign-off rows give sign-off's placement figure ``cell_area_um2``, which leaves out fill, decap and taps. Placement, clock-tree and route rows give OpenROAD's design area (``report_design_area``) at the end of the stage, before fill, less the macros and the taps. That design area counts every instance: on the outline of runs 18 and later the floorplan's design area is 26,298 um2, which is the 7,476.4 um2 of cells, 148.7 um2 of taps and 18,673.2 um2 of macros that ``make check-util`` lists for the same floorplan. The macros take 18,673.2 um2, 12 times the 33.25 by 46.8 um of the macro's LEF; sign-off's ``macro_area_um2`` gives the same figure. A tap cell is 0.108 by 0.27 um in the cell library's LEF. The floorplan put in 5,174, 5,159 or 5,099 taps and end caps (150.9, 150.4 or 148.7 um2), as its log (TAP-0004 and TAP-0005) or the placer's fixed instances less the 12 macros give them. Each such row's note gives the design area and the tap count. OpenROAD prints the design area to the whole um2, so these rows are within 1 um2. A flow row whose own logs give no area gives the figure that a later check or sign-off run read on the database that the row wrote; its note names that run. ``none`` means that the run made no area or that no report of its area remains; the row's note says which.

The Notes column gives the numbers of the notes under the table that apply to the row. Notes 1 to 4 apply to a class of rows. A new row takes those that apply to it and a note of its own, numbered after the last.

====  ========  ============  ==========  =========  ========  ========  =====  ==========  ========  ==========  ==================
Run   Commit    Stage         WNS         TNS        Hold      Overflow  DRC    Cells       Area      Notes       Record
====  ========  ============  ==========  =========  ========  ========  =====  ==========  ========  ==========  ==================
01    0d13966   synthesis     none        none       none      none      none   49,980      7,061     5           01-first-synthesis
02    02a5c45   placement     -286.9 ps   -102.7 ns  +0.3 ps   none      none   48,103      none      1, 6        02-first-placement
03    eeabefe   placement     +0.6 ps     0          +0.5 ps   none      none   47,917      8,662     1, 7        02-first-placement
04    d97ef54   placement     +1.6 ps     0          +0.3 ps   none      none   50,576      9,390     1, 8        03-placement-repair-stall
05    d97ef54   clock tree    -42.9 ps    -68.9 ps   +2.7 ps   none      none   59,957      10,644    9           04-first-full-pass
06    d97ef54   global route  -35.0 ps    -143 ps    -16.2 ps  0         none   none        none      10          04-first-full-pass
07    d97ef54   detail route  none        none       none      0         0      none        10,764    11          04-first-full-pass
08    d97ef54   sign-off      -92.4 ps    -1.33 ns   -24.8 ps  0         open   61,128      10,764    3           05-first-signoff
09    none      ECO attempts  none        none       none      stalled   none   none        none      12          06-eco-rounds
10    4edbca8   ECO round 1   -315.4 ps   -5.90 ns   -70.1 ps  0         0      64,376      none      2, 13       06-eco-rounds
11    none      ECO round 2   none        none       none      0         stop   none        none      14          06-eco-rounds
12    4f2288d   ECO round 2   -116.5 ps   -0.92 ns   -16.3 ps  0         0      65,795      11,200    2, 15       06-eco-rounds
13    4f2288d   sign-off      -116.5 ps   -0.84 ns   -16.3 ps  0         pass   65,795      11,200    3           07-second-signoff
14    311dfe4   sign-off      -116.5 ps   -0.84 ns   -16.3 ps  0         pass   65,795      none      3, 16       07-second-signoff
15    none      bench         none        none       none      none      none   none        none      17          08-page-reader-and-outline
16    3f330c8   bench         none        none       none      none      none   50,668      7,012     18          08-page-reader-and-outline
17    dd89da5   clock tree    -25.0 ps    -45.2 ps   +3.4 ps   none      none   none        none      19          08-page-reader-and-outline
18    085c3ad   clock tree    +1.9 ps     0          +4.7 ps   none      none   60,315      10,297    20          08-page-reader-and-outline
19    085c3ad   global route  -163.6 ps   -16.6 ns   -34.0 ps  0         none   none        none      21          08-page-reader-and-outline
20    085c3ad   global route  -89.2 ps    -670 ps    -0.7 ps   0         none   none        none      21          08-page-reader-and-outline
21    231dd02   detail route  +3.7 ps     0          -0.7 ps   0         0      68,804      11,164    22          08-page-reader-and-outline
22    231dd02   sign-off      -24.2 ps    -0.06 ns   -23.0 ps  0         pass   68,804      11,164    3, 23       08-page-reader-and-outline
23    f7869cb   sign-off      -24.2 ps    -0.06 ns   -23.0 ps  0         pass   68,804      11,164    3, 23       08-page-reader-and-outline
24    3c1daff   ECO           -10.2 ps    -12.5 ps   -1.6 ps   0         stop   none        none      24          08-page-reader-and-outline
25    4d51611   detail route  -9.8 ps     -9.8 ps    -15.8 ps  0         0      none        10,295    25          09-closure
26    39d134b   ECO           none        none       -4.7 ps   0         0      63,822      10,381    2, 26       09-closure
27    39d134b   sign-off      -8.6 ps     -0.18 ns   -4.7 ps   0         pass   63,822      10,381    3, 27       09-closure
28    39d134b   sign-off      -8.6 ps     -0.18 ns   -4.7 ps   0         pass   63,822      10,381    3, 27       09-closure
29    none      placement     none        none       none      none      none   none        none      1, 4, 28    09-closure
30    none      placement     none        none       none      none      none   none        none      1, 4, 28    09-closure
31    none      placement     none        none       none      none      none   none        none      1, 4, 28    09-closure
32    1243480   placement     +74.0 ps    0          -3.7 ps   none      none   52,297      8,830     1, 4, 29    09-closure
33    none      clock tree    -225.3 ps   -7.56 ns   -84.2 ps  none      none   none        none      4, 30       09-closure
34    none      global route  -43.6 ps    none       -89.4 ps  0         none   none        none      4, 31       09-closure
35    none      global route  -21.0 ps    none       -22.3 ps  0         none   none        none      4, 31       09-closure
36    none      global route  -9.96 ps    -9.96 ps   -13.4 ps  0         none   none        none      4, 31       09-closure
37    none      global route  -9.93 ps    -9.93 ps   -16.2 ps  0         none   none        10,257    4, 31       09-closure
38    c74a93f   placement     +74.0 ps    0          +0.5 ps   none      none   52,329      8,833     1, 4, 32    09-closure
39    bf28ad1   global route  +12.5 ps    0          -26.2 ps  0         0      none        10,321    33          10-eco-parasitics
40    none      ECO trial     none        none       none      none      none   none        none      34          10-eco-parasitics
41    none      ECO trial     +39.6 ps    0          +5.0 ps   none      none   none        none      34          10-eco-parasitics
42    none      ECO trial     +52.6 ps    0          none      none      none   none        none      34          10-eco-parasitics
43    5b70255   ECO           none        none       -3.6 ps   0         0      64,026      10,404    2, 35       10-eco-parasitics
44    5b70255   sign-off      +31.4 ps    0          -3.6 ps   0         pass   64,026      10,404    3, 35       10-eco-parasitics
45    none      hold trial    +52.0 ps    0          +5.0 ps   none      none   none        none      36          10-eco-parasitics
46    f891f01   hold stage    +52.0 ps    0          +5.0 ps   none      none   64,026      10,404    37          10-eco-parasitics
47    f891f01   sign-off      +31.4 ps    0          +5.0 ps   none      stop   64,026      none      3, 38       10-eco-parasitics
48    f891f01   sign-off      +31.4 ps    0          +5.0 ps   0         pass   64,026      10,404    3, 39       10-eco-parasitics
49    6c283eb   release       +31.4 ps    0          +5.0 ps   0         pass   64,026      10,404    3, 40       10-eco-parasitics
50    c203896   views         none        none       none      none      none   none        none      41          11-models-and-clean-run
51    c203896   make signoff  +31.4 ps    0          +5.0 ps   0         pass   64,026      10,404    3, 42       11-models-and-clean-run
52    bc6d10f   release       +31.4 ps    0          +5.0 ps   0         pass   64,026      10,404    3, 43       11-models-and-clean-run
53    none      port ECO      +19.4 ps    0          +5.0 ps   none      none   none        none      44          12-port-eco
54    none      port ECO      +45.9 ps    0          +5.0 ps   none      stop   none        none      45          12-port-eco
55    4eb384d   port ECO      none        none       +0.8 ps   0         0      64,075      10,414    2, 46       12-port-eco
56    4eb384d   sign-off      +32.3 ps    0          +0.8 ps   0         pass   64,075      10,414    3, 47       12-port-eco
57    36e1446   sign-off      +32.3 ps    0          +0.8 ps   0         pass   64,075      10,414    3, 48       12-port-eco
58    7e3df66   make signoff  +31.4 ps    0          +5.0 ps   0         pass   64,026      10,404    3, 49       12-port-eco
59    8dbbd73   sign-off      +32.3 ps    0          +0.8 ps   0         pass   64,075      10,414    3, 50       12-port-eco
60    ad4d51e   make signoff  +32.3 ps    0          +0.8 ps   0         pass   64,075      10,414    3, 52       12-port-eco
61    dfa835e   faults        none        none       none      none      none   none        none      51          12-port-eco
62    ad4d51e   faults        none        none       none      none      none   none        none      53          12-port-eco
63    none      ECO trial     +51.8 ps    0          +5.0 ps   0         stop   none        none      54          13-functional-eco
64    none      ECO trial     none        none       none      none      none   none        none      55          13-functional-eco
65    none      ECO trial     +51.8 ps    0          +5.0 ps   0         stop   none        none      56          13-functional-eco
66    none      detail route  none        none       none      0         stop   none        none      57          13-functional-eco
67    none      detail route  none        none       none      0         stop   none        none      57          13-functional-eco
68    none      detail route  none        none       none      0         stop   none        none      57          13-functional-eco
69    f7d842c   detail route  +51.8 ps    0          +5.0 ps   0         3,741  none        none      58          13-functional-eco
70    none      detail route  +51.8 ps    0          +5.0 ps   0         stop   none        none      59          13-functional-eco
71    f7d842c   bench         none        none       none      none      none   51,419      7,084     60          13-functional-eco
72    13477ec   detail route  +831.7 ps   0          -5.0 ps   0         0      64,363      10,467    61          13-functional-eco
73    b30c544   sign-off      none        none       none      none      none   none        none      62          13-functional-eco
74    none      sign-off      none        none       none      none      none   none        none      62          13-functional-eco
75    none      detail route  +47.7 ps    0          -4.3 ps   0         stop   none        none      63          13-functional-eco
76    none      detail route  +47.7 ps    0          +5.0 ps   0         0      64,443      10,477    64          13-functional-eco
77    none      sign-off      none        none       none      none      none   none        none      65          13-functional-eco
78    564ac59   ECO           none        none       none      none      none   none        none      66          13-functional-eco
79    dc179ec   detail route  +51.8 ps    0          +5.0 ps   0         stop   none        none      67          13-functional-eco
80    none      detail route  +47.1 ps    0          +5.0 ps   0         0      64,457      10,478    68          13-functional-eco
81    dc179ec   sign-off      +29.6 ps    0          +5.0 ps   0         fail   64,457      10,478    3, 69       13-functional-eco
82    880dfc7   ECO           none        none       none      none      none   none        none      70          13-functional-eco
83    none      detail route  none        none       none      0         stop   none        none      71          13-functional-eco
84    none      faults        none        none       none      none      none   none        none      72          13-functional-eco
85    04ac760   detail route  none        none       none      0         stop   none        none      73          13-functional-eco
86    04ac760   detail route  none        none       none      0         stop   none        none      74          13-functional-eco
87    none      checks        none        none       none      none      fail   none        none      75          13-functional-eco
88    none      equivalence   none        none       none      none      none   none        none      76          13-functional-eco
89    e73f2e0   equivalence   none        none       none      none      none   none        none      77          13-functional-eco
90    none      detail route  none        none       none      0         stop   none        none      78          13-functional-eco
91    none      detail route  none        none       none      0         stop   none        none      79          13-functional-eco
92    none      detail route  none        none       none      0         stop   none        none      80          13-functional-eco
93    none      detail route  none        none       none      0         stop   none        none      81          13-functional-eco
94    none      detail route  none        none       none      0         0      none        none      82          13-functional-eco
95    6e1aa3a   ECO           none        none       none      none      none   none        none      83          13-functional-eco
96    db4a1ec   equivalence   none        none       none      none      none   none        none      84          13-functional-eco
97    7eade50   detail route  none        none       none      0         stop   none        none      85          13-functional-eco
98    7abfe4f   bench         none        none       none      none      none   none        none      86          14-status-idle
====  ========  ============  ==========  =========  ========  ========  =====  ==========  ========  ==========  ==================

Notes
-----

1. Placement row: the figures use ideal clocks and placement parasitics.

2. ECO row: the figures are those of the round's own extraction after its detailed route.

3. Sign-off row: Hold is the worst hold of either mode, and Area is sign-off's own placement figure.

4. Runs 29 to 38 are trials on a copy of the checkout that decided the changes of runs 25 and later. They are numbered after run 28 because they were recorded after it.

5. Run 01. Area: the standard-cell area of the synthesized netlist in the record First synthesis of the full design (25,734 um2 with the macros, less 18,673 um2 for them). That record counts the twelve macros in this row's 49,980 cells.

6. Run 02. No area: the run's logs are gone, and its record gives none.

7. Run 03. Area: design area 27,486 um2 at the end of placement, less the macros and 5,174 taps.

8. Run 04. Area: design area 28,214 um2 at the end of placement, less the macros and 5,159 taps.

9. Run 05. Area: design area 29,468 um2 at the end of the tree stage's shift session, less the macros and 5,159 taps.

10. Run 06. No area: the route stage of commit d97ef54 reports none, and no check read the design at global route. Run 07 gives the routed design's area.

11. Run 07. Area: sign-off run 08's figure on this run's finished database. The route stage of commit d97ef54 reports no area.

12. Run 09 stands for the three incremental-route attempts; their script variants were not committed. No area: none of the attempts finished.

13. Run 10. No area: the round's logs are gone, and its record gives 54.29% utilization but no area.

14. Run 11 is the first run of the second round, which the detailed router stopped with DRT-1231; its script variant was not committed. No area: the round reports none, and the run's logs are gone.

15. Run 12. Area: sign-off run 13's figure on this round's database. The round reports no area.

16. Run 14. No area: its sign-off report is gone, and its record gives none. It judged the same database as run 13.

17. Run 15 is a variant of the page reader that was not committed. No area: its logs are gone, and its record gives none.

18. Run 16. Cells and Area are those of the synthesis of commit 3f330c8. Area: the synthesized cell area, 7,012.12 um2, in the record Page reader change, new outline and the second full pass, section Channel registers and a split output register.

19. Run 17. No area: its logs are gone, and its record gives none.

20. Run 18. Area: design area 29,119 um2 at the end of the tree stage's shift session, less the macros and 5,099 taps.

21. Runs 19 and 20 were stopped in the route stage after global route. No area: the route stage of their commit reports none.

22. Run 21 gives the slack at global route and went on to detailed route and the finish stage. Area: ``make check-util`` on its finished database read 11,164.5 um2, and sign-off runs 22 and 23 read 11,164 um2. The record Closure: hold, slew, clock sinks, placement and the ECO round (section Placement) rounds it to 11,165 um2. The route stage of commit 231dd02 reports no area.

23. Runs 22 and 23 judged run 21's database.

24. Run 24 gives the slack that the ECO round read on the views' parasitics before its repair; it was stopped in detailed routing. No area: the round reports none.

25. From run 25 on, every run uses 8 threads, make's default. Run 25 gives the slack at the end of the route stage's global route, before detailed routing. Area: design area 29,117 um2 at the same point, less the macros and 5,099 taps. Its record gives the 29,117 um2 as cell area; it includes the macros and taps.

26. Run 26 gives the hold that the ECO round's shift session read on its own extraction; the round reports in the shift mode, in which setup is met. Area: ``make check-util`` on the round's database (10,380.6 um2), the figure that sign-off runs 27 and 28 read too. The round reports no area.

27. Runs 27 and 28 judged run 26's database with the configuration of the commit that records them, run 27 with ``--record`` and a pending list without the electrical row.

28. Runs 29 to 31 are the timing-driven placements that stalled (29, 30, stopped by hand) or skipped the design (31, GPL-0156). No area: 29 and 30 were stopped before the stage's reports, and the logs of all three are gone.

29. Run 32 is the two-pass placement that was committed. Area: design area 27,652 um2 at the end of placement, less the macros and 5,099 taps.

30. Run 33 is the tree built again on run 18's placement with and without ``-balance_levels`` (the same tree, no repair). No area: its logs are gone, and its record gives none.

31. Runs 34 to 37 are the route stage stopped at global route: 34 with hold repair on the live global route (stopped in the repair; the slack is before it), 35 with hold repair on the written-out parasitics and an incremental route after it (crashed in the legalizer; the slack is after the hold repair on those parasitics), 36 with a new global route after legalization, 37 with two repair passes (its slew misses and the scan_en tree cut at a delay cell led to commit 4d51611). Area of run 37: design area 29,079 um2 at the end of the stage's global route, less the macros and 5,099 taps. No area for runs 34 to 36: 34 and 35 stopped before the stage reports one, and the logs of all three are gone.

32. Run 38 is the placement with the scan port buffers. Area: design area 27,655 um2 at the end of placement, less the macros and 5,099 taps.

33. Run 39 is ``make signoff`` from placement with the scan port buffers. It gives the slack at the end of the route stage's global route, and its ECO round was stopped in the shift session's detailed route, so that a change could join it. Area: design area 29,143 um2 at the same point, less the macros and 5,099 taps.

34. Runs 40 to 42 are trials of the ECO round's functional session on a copy of the checkout: 40 and 41 on run 26's finish database (40 stopped with EST-0104, 41 gives the slack in the session's own view after its setup repair), 42 on run 39's (hold in the session's own view). No area: the session reports none.

35. Run 43 is the ECO round on run 39's finish database, with the round's own extraction in the shift mode, and run 44 judged it with ``--record`` before the views were updated (rebuilt failed). Area of run 43: run 44's figure on the round's database. The round reports no area.

36. Run 45 is a trial of the hold stage on a copy of run 43's database. No area: the trial reports none.

37. Run 46 is the hold stage, whose row gives its own view in the functional mode. Area: ``make check-util`` on its database (10,404.3 um2), the figure that sign-off run 48 read too. The stage reports no area.

38. Run 47 judged run 46's database with the slack row of run 44 still in the pending list, and was stopped once its slack check had failed only that row, under which nothing failed any more. No area: it was stopped before sign-off printed its figures, and run 48 wrote its report over run 47's.

39. Run 48 repeated run 47 with an empty pending list and ``--record``, with the configuration of the commit that records it.

40. Run 49 is ``signoff run --release`` on commit 6c283eb, release 1.0.

41. Run 50 is the timing models written again by ``flow/views.tcl`` of commit c203896 from run 46's database, with ``scripts/check_liberty.tcl`` on them and on the release 1.0 models, run by hand with the make target's settings. No area: these steps report none.

42. Run 51 is ``make signoff`` from a clean checkout, moved from commit 236d11d to c203896 before any stage that the change reads; its row gives its sign-off run.

43. Run 52 is ``signoff run --release`` on commit bc6d10f, release 1.1, in the project's checkout on run 51's build folder.

44. Run 53 is the port ECO's functional session on run 51's database with the ECO round's setup margin of 10 ps. Its row gives the session's own view after the port cells were moved, where setup repair found nothing under its margin. Its shift session was stopped by hand in global route. No area: the session reports none.

45. Run 54 is the port ECO with a setup margin of 45 ps; its row gives the functional session's own view after repair. The shift session's placement check stopped it before the route (DPL-0033), since the moved cells had not been legalized. No area: the session reports none.

46. Run 55 is the port ECO stage of commit 4eb384d on run 51's database, in the project's checkout; its row gives the stage's own extraction in the shift mode after its detailed route. Area: sign-off run 56's figure on its database.

47. Run 56 is the sign-off part of ``make signoff`` on run 55's database: the hand-off views, sign-off of the base design (``signoff/obb.toml``, SIGNOFF PASS, 28 passed) and of the port ECO (``signoff/obb_ports.toml``, SIGNOFF PASS, 30 passed) side by side with ``--record``, and the own checks. Its row gives the port ECO's sign-off. The drop maps failed in it and ran by hand after it.

48. Run 57 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` on commit 36e1446 in the project's checkout, on the build folder of runs 51 and 55, where every stage was up to date, so that only the sign-off part ran: the base design's sign-off beside the hand-off views, then the port ECO's sign-off beside the own checks, then the drop maps. Both sign-off runs passed the release bars (``signoff/obb_ports.toml``: 31 passed, lock, record and the frozen goals included; ``signoff/obb.toml``: 29 passed), with the figures of run 56. It is not a clean checkout, so it is not release 1.2. Its row gives the port ECO's sign-off.

49. Run 58 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` from a clean checkout of commit 7e3df66, with an empty build folder and HOME and the lock beside it, started as the run of release 1.2. Every stage ran, to the hold stage in 2 h 40 min and the port ECO in 52 min, and each stage's DEF, the final SPEF and the hand-off views equal those of runs 51 and 55 and the committed views. The base design's sign-off passed the release bars (``signoff/obb.toml``: 29 passed, lock and record included), and the row gives it. The hand-off's GDS copy then failed on a missing folder, so the port ECO's sign-off, the own checks and the drop maps did not run, and make ended with an error. It is not release 1.2.

50. Run 59 is the same ``make signoff`` in run 58's checkout and build folder after it had ended, moved to commit 8dbbd73, which fixes the GDS copy. Run 58's hand-off folder was moved aside, so the hand-off started from an empty folder. Only the sign-off part ran, in 41 min. Both sign-off runs passed the release bars (``signoff/obb_ports.toml``: 31 passed; ``signoff/obb.toml``: 29 passed), every own check passed, and the hand-off views and the drop maps came out unchanged. Its row gives the port ECO's sign-off. The checkout was moved between commits, so it is not release 1.2 either.

51. Run 61 is ``make faults`` on run 55's database (the build folder of runs 51 and 55 to 57) after the fix of its M7 case, which until then crashed in its fault script before the check ran. All nine cases failed their checks, each with a line of the check's own. It reads no timing, routing or area, so the row gives none. Run 62, just before it, found the crash. Both ran beside the first stages of run 60.

52. Run 60 is release 1.2: ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` from a clean checkout of commit ad4d51e, with an empty build folder and HOME and the lock beside it, not moved between commits, from 19:47 to 00:15 UTC. Both sign-off runs passed the release bars and every own check passed (record, section Release 1.2). Its row gives the port ECO's sign-off, the final design's.

53. Run 62 is ``make faults`` at commit ad4d51e on run 55's database, before run 61. It reported all nine cases as failing their checks, but the M7 case's log held no line of the check: its fault script had crashed. The row gives no figures, as run 61's. It is numbered after run 61 because it was recorded after it.

54. Run 63 is ``make eco-func`` on run 55's database (the build folder of runs 51 and 55 to 62) in the working tree before commit f7d842c. Its patch rewired the 32 read-data registers; its row gives the functional session's own view after repair. The shift session stopped at the placement check before the route (DPL-0033, a blocked-layers check over 11,556 cells), since the held clock wires were made special before the check. ``scripts/eco_verify.py``, run later on its functional session's database, failed on ``apb_slverr``. No area: no placement report of its own.

55. Run 64 is the same stage with the wires held after the placement check, stopped by hand in its functional session when run 63's database failed the patch check. No figures.

56. Run 65 is ``make eco-func`` with the patch that enumerates ``apb_addr`` (33 registers rewired); ``scripts/eco_verify.py`` passed on its functional session's database. The shift session's detailed route stopped in its set-up on the held clock nets' old guides (DRT-0218). The row gives the functional session's own view after repair. No area: no report of its own.

57. Runs 66, 67 and 68 are the shift session of run 65's functional database run again with the guides of held nets cleared: 1,604 clock nets held, then 1,142, then none, each with ``net20987`` routed under a non-default rule of three times the spacing. The kernel killed each for memory in the detailed route's first pass, at 47.8, 48.3 and 49.0 GB. No figures but the global route's.

58. Run 69 is the shift session of commit f7d842c's stage (nothing held, no rule) on run 65's functional database, from 02:44 to 04:36 UTC. Its detailed route stopped once on DRT-1231, routed again around that pin and ended after 64 passes with 3,741 markers, so the stage wrote ``10_func_failed.odb`` and no extraction; the row gives the functional session's own view. No area: no report of its own.

59. Run 70 is ``make eco-func`` from 04:40 UTC with the new cells legalized with six free sites on each side, in the working tree after commit f7d842c. Its detailed route stopped at 05:12, late in its first pass, on the same pin as run 69's (DRT-1231 on ``u_front.packed_data[85]$_DFF_P_/SE``, a cell, net and neighbourhood that the ECO did not change); the second route in the same session was stopped by hand at 05:17. The row gives the functional session's own view after repair. No area: no report of its own.

60. Run 71 is ``signoff run signoff/obb_func.toml --only lock,design,bench,coverage,mutants -j 2`` at commit f7d842c, on the patched RTL: every check passed, 12 bench runs, 0.9846 data beats a cycle (1,792 in 1,820 cycles), lines 100% (883) and branches 100% (454), mutants 30 of 30 and 20 of 20. Cells and area are the patched synthesis's (``make eco-synth``), macros left out.

61. Run 72 is the shift session of commit 13477ec's stage, run by hand on run 70's functional database with the wires around run 70's DRT-1231 pin removed before the route, from 05:17 to 06:32 UTC: 0 markers after six passes. Its row gives the stage's own extraction in the shift mode (hold at FF on a framer scan path); functional-mode timing on that extraction was not reported. Cells and area are ``make check-vt`` and ``make check-util`` on its database (the utilization check's cell area). ``make route-diff`` fails on it with 175 clock nets re-routed.

62. Runs 73 and 74 are ``signoff run signoff/obb_func.toml --only frozen,goals -j 2`` on run 72's database, at commit b30c544 and then in its working tree with ``[frozen] except`` naming the 96 new registers (committed after it). Run 73 failed ``clock_tree`` on those 96 registers alone; run 74 passed ``frozen`` and the four ECO goals (544 cells added, 256 removed, 0 moved, 1,714 nets routed again). Both failed ``goals`` on the two locked goals, whose figures only a run of the bench and the placement check gives. No timing, DRC or area figure.

63. Run 75 is ``make eco-func THREADS=8`` in the working tree before commit 564ac59, the first run of the stage that routes with every other wire held, from 09:33 to 11:48 UTC. Its first round routed in three attempts (94, 2 and 0 markers); the row gives the first round's own extraction after that route (setup at SS, hold at FF: -4.25 ps on a new status snapshot path, and read-data inputs up to 387 ps of slew). Its second round stopped after three attempts with 5 markers. Its functional session of round 1 wrote its database under a cell's name, and the rest of the round read a database left in the folder by an earlier trial by hand, so it is not a product of the recipe. No area.

64. Run 76 is run 75's second round continued by hand: a fourth route attempt (0 markers in 8 min) and the recipe's last steps, which wrote ``10_func.odb``. The row gives the stage's own extraction (setup at SS, hold at FF); cells and area are ``make check-vt`` and ``make check-util`` on its database. ``make route-diff`` passed on it (0 clock nets, 82 unchanged signal nets routed again). Its patch has the false match of runs/13-functional-eco.rst, "Finding the patch", and its second round's cells and fillers joined no supply net.

65. Run 77 is ``signoff run signoff/obb_func.toml -j 4`` on run 76's database, in the working tree before commit 564ac59. It failed ``grid`` (275,924 supply pins on no net) and ``equiv`` (``page_wait_count[25]`` and ``[31]``), and was stopped by hand after 21 minutes, when a make of an own check started to rebuild the stage's database under it. No figures.

66. Run 78 is ``make eco-func`` at commit 564ac59 in a separate build folder with copies of the stage's inputs. It stopped at the check after round 1's functional session, whose database had been written under a cell's name (``eco_func_42944_func.odb``), which showed the fault of run 75. No figures.

67. Run 79 is ``make eco-func THREADS=8`` at commit dc179ec, from 15:32 UTC. Round 1's route ended with 87 markers in its first attempt (21 min) and with 1 in its second (16 min), a short on M2 between the changed net ``eco_func_net_189`` and the held clock net ``clknet_leaf_28_u_front.u_compactor.ranked_clk``; since clock nets are never freed, the route named no net to free, and make stopped at 16:17. The row gives round 1's functional session's own view after repair (setup at SS, hold at FF). No area.

68. Run 80 is run 79 continued by hand from round 1's second route attempt with the route step's freeing near markers that name no held signal net (in the working tree after commit dc179ec; commit 880dfc7 holds it) and the recipe's commands, from 16:29 to 17:41 UTC. Round 1 ended with no marker in its third attempt, round 2 in its third. The row gives the final database's own extraction (setup at SS, hold at FF); cells and area are ``make check-vt`` and ``make check-util`` on it. ``make route-diff`` passed (0 clock nets but the 24 allowed leaves, 115 unchanged signal nets). Sign-off (run 81) found shorts in it that the router had not reported.

69. Run 81 is ``make signoff-run-obb_func SIGNOFF_JOBS=8`` on run 80's database, in the working tree after commit dc179ec with run 80's hand-off views in ``views/``, from 18:00 to 18:43 UTC. ``SIGNOFF FAIL obb_func (not signed off): 26 passed; failed: equiv, routing, drc, lvs, record``: 70 shorts in LVS, 470 markers of the routing check and 109 DRC markers, all against wires that the ECO's route held or the new registers' pins, and 115 registers undecided in ``equiv``. The row gives sign-off's figures; the DRC column its verdict.

70. Run 82 is ``make eco-func THREADS=8`` at commit 880dfc7, in a separate build folder with copies of the stage's inputs, from 18:32 UTC. Its first round routed with no marker and no short in the shorts check (runs/13-functional-eco.rst); it had not ended when this row was written, so the row gives no figures.

71. Run 83 is the set of route trials by hand on run 70's functional database, with every other wire held, before run 75: without the router's patches held, 80 to 100 markers after the first passes, stopped; with them, three attempts of 94, 8 and 5 markers (23.7 and 19.6 min for the first two, peaks 14.4 and 19.1 GB). It is numbered after the others because it was recorded after them. No figures but the markers.

72. Run 84 is ``make faults THREADS=4`` in the working tree after commit fee0d4f (with the target ``def-shorts-fault`` added), on run 80's database and hand-off, from 18:54 to 19:07 UTC. Each of its 12 fault cases failed its check with a line of the check's own, the three new ones among them: ``route-diff-fault`` (``FAIL route-diff: 236 clock nets rerouted, over the bound of 0``), ``check-release-db-fault`` (the copy of ``9_ports.def`` with one coordinate moved) and ``def-shorts-fault`` (``FAIL def-shorts: 1 pairs of nets touch``). It reads no timing, routing or area.

73. Run 85 is ``make eco-func THREADS=8`` at commit 04ac760 in a separate build folder with copies of the stage's inputs, from 21:05 UTC, with ``scripts/drc_markers.py`` of commit 28fdff6 copied into its tree at 22:04, before its first use. Round 1 routed in eight attempts (router markers 46, 0, 10, 0, 1, 0, 2, 0); the router's checker on the spliced DEF found 208, 103, 57 and 49 new markers after the clean ones, and make stopped at 23:26 with the round not clean. No database, so no figures.

74. Run 86 is ``flow/eco_route_loop.sh`` of commit 04ac760 run by hand on run 82's round 2, four threads, from 21:06 UTC: 11 then 0 router markers, 50 new checker markers, then 16 and 7 router markers with keep-out boxes on every layer (11 shorts, 6 of them against boxes on M2 beside pins); stopped after four attempts. No figures.

75. Run 87 is the set of checks by hand with ``drt::check_drc`` on run 82's DEFs, in the box of run 81's markers: the spliced DEF of round 2 had 551 markers with the DEF's grid of 0.57 um and 263 with a grid of 3 um, release 1.2's DEF 282 and 25, the scratch DEF with every other net special none. The set also holds the trial of a route with guides only for the nets to route, which was stopped at the start of its detailed route. The DRC column gives the spliced DEF's markers.

76. Run 88 is three ABC runs by hand on the miter that run 81's ``equiv`` check left (``&fraig -x -C 2000000``, ``iprove``, ``&sat -C 20000000``), each stopped by a 40-minute time-out without a result. No figures.

77. Run 89 is ``scripts/anf_equiv.py`` of commit e73f2e0 on run 80's database dump against the patched synthesis: ``PASS anf-equiv: 128 registers, 128 equal, 0 differ, 0 undecided; 512 cut variables, largest next state 73 monomials``; with one input of the cell that drives ``staged_term[0]`` moved, ``FAIL anf-equiv: 128 registers, 127 equal, 1 differ``.

78. Run 90 is a route trial by hand on run 85's first round (1,077 nets to route) with every held net's wiring FIXED (66,105 nets) and guides from a session with the held nets special, 8 threads, from 02:39 UTC: its first pass stopped at nine tenths after 21 minutes, at 38.6 GB, on DRT-1231 at ``u_front.packed_data[85]$_DFF_P_/SE``.

79. Run 91 is run 90 again with the nets of the cells within 2 um of that pin's cell freed (1,202 nets to route), from 03:16 UTC: 6,715 markers after a first pass of 21 minutes, peak 38.7 GB; stopped in its second pass, which was as slow.

80. Run 92 is run 91 with only the held wiring within two global-route cells of a guide FIXED and the held nets' other lines left out (23,296 nets, 400,445 lines), from 03:54 UTC: 6,732 markers after a first pass of 15 minutes, peak about 30 GB; stopped in its second pass, which was as slow.

81. Run 93 routes the 68 nets of run 85's last 49 new checker markers again from run 85's last spliced DEF, with the held lines within 0.228 um of their guides FIXED and the held nets' other lines left out, from 04:20 UTC: it stopped after its second pass on DRT-0206 (``net3254``, a held net whose pins the lines left out had joined), 15 minutes, 19.1 GB.

82. Run 94 is run 93 with the whole wiring FIXED of the 7,999 held nets with a line within 0.228 um of a guide, the other held nets special, from 04:42 UTC: 0 router markers after 8 passes in 43.5 minutes, peak 26.4 GB, no FIXED net changed; spliced into run 85's DEF, the shorts check passed and the router's checker (3 um grid, whole die) found 2 new markers (corner spacings on M4 between a routed and a FIXED net), against 49 before. The DRC column gives the router's markers.

83. Run 95 is ``make eco-func THREADS=12`` at commit 6e1aa3a in a separate build folder with copies of the stage's inputs, from 05:37 UTC, with ``flow/eco_route.tcl`` of commit 4d92376 copied into its tree at 06:18, before its first route with FIXED wiring, and the round's copy of the stage's keep-out boxes made by hand at the same time (``10_func_r1_keepout_stage.txt``, the two M6 strips). Round 1: attempts 1 and 2 with every other wire special (47 router markers, 43 held nets freed, then 0; 31 and 18 min); the checker then found 223 new markers (194 nets to route again); attempt 3, the first with FIXED wiring, stopped on DRT-1231 at ``u_front.packed_data[85]$_DFF_P_/SE`` after 12 minutes; attempt 4 (319 nets, the 125 around that pin freed too; 17,604 held nets FIXED) ended with 0 router markers in 27 min and 3 new checker markers; attempt 5 (the 3 nets and again the 125 around the pin) with 0 router markers and no new checker marker, which closed round 1 at 07:43. Round 2's first two attempts ended with 13 and then 0 router markers, its check found 43 new markers, its first FIXED attempt (37 nets) ended with 1 router marker, and its next (38 nets) was running when this was written, at 08:32; the run was stopped with the session, so it wrote no database.

84. Run 96 is ``signoff run signoff/obb_func.toml --only equiv -j 2`` (signoff 1.6d) on run 80's database at commit db4a1ec, from 05:41 UTC, trying the pending item again: ``OPEN equiv 5 of 6 items passed``, the same 115 ``staged_term`` registers undecided, listed as open under the pending row's 'tool:' reason; ``SIGNOFF PARTIAL``.

85. Run 97 is ``make ports THREADS=8`` from an empty build folder on a new machine (15 cores of an Intel Xeon at 2.00 GHz), started at 20:16 UTC at commit 2970338 with the shift SDC's new comment in the tree before the clock-tree stage, so that its inputs are those of commit 7eade50, to rebuild release 1.2 and hold it to its digests (``make check-release-db``). The clock-tree stage had stamped the old comment, so it was removed and run again (20:37 to 20:43). Commit 3ce710e changed that comment once more, after the run. Global route: no overflow, 57,572 nets, 892,438 um. It was ended by hand at 23:39 UTC in the fourth pass of the base design's detailed route, which could not reach the port ECO within the session: passes of 51 min (beside a CI run), 62 min and 30 min, peak 37.0 GB. No database of the route stage came of it.

86. Run 98 is ``signoff run signoff/obb.toml`` (signoff 1.6d) on the bench of commit 7abfe4f, from 16:22 UTC on a machine of the kind of run 97 (15 cores of an Intel Xeon at 2.00 GHz, with an empty build folder, so possibly not the same one): ``--only lock,design,bench,coverage,mutants -j 8`` on the RTL as it is (every stage passed; 100% of lines and branches, mutants 30 of 30 and 20 of 20 caught, 0.9846 data beats a cycle), ``--only design,bench -j 6`` on a copy in which ``idle <= pages_free`` in ``rtl/obb_back.v`` was replaced by an empty statement (9 of the 12 runs failed, each on the STATUS.IDLE check; status, registers and reset_both passed), and ``signoff run signoff/obb_func.toml --only lock,design,bench -j 8`` on the patched design (every stage passed).
