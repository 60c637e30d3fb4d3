Runs
====

Setup and hold slack are at the slow corner (hold also at the fast one after the tree), in the functional mode unless stated. Placement figures use ideal clocks and placement parasitics. Cells exclude macros, taps and fill. ECO rows give the figures of the round's own extraction after its detailed route; run 09 stands for the three incremental-route attempts, and run 11 for the first run of the second round, which the detailed router stopped with DRT-1231; neither script variant was committed.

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
====  ========  ============  ==========  =========  ========  ========  =====  ==========  ==================
