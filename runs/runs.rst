==================
Glaslyn-PRF runs
==================

Each run of the flow that decided something is listed below, newest last.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 32 ps of
setup uncertainty, and hold at the fast corner, from the flow's own reports.
Area is standard-cell area without fill or taps. A dash means the stage was
not reached. Each run has a record of its own in this folder. Rows R19 to
R28 are the 1,067 MHz speed grade, at 937.5 ps with 10 ps of hold
uncertainty, and its tree and global route rows use the stage's own wire
estimate of the clock nets and global routing parasitics respectively.

====  ==========================  ============  ========  =========  =========  ========  ======  ===========  =================
Run   Change                      Stage         WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC     Cells        Area (um2)
====  ==========================  ============  ========  =========  =========  ========  ======  ===========  =================
R01   first synthesis, sizes      synthesis     --        --         --         --        --      see record   see record
R02   trial, HELD_STAGES 2        placement     -57.4     -4,559     -6.1       --        --      61,360       7,776
R03   HELD_STAGES 1               placement     -66.6     -4,095     -5.7       --        --      54,964       6,892
R03   pins moved, setup repair    placement     -3.8      -14.5      -4.7       --        --      54,591       6,855
R04   outline for 48%             placement     -1.1      -3.8       -4.6       --        --      54,369       6,864
R05   trial tree and routing      global route  -46.0     -46.0      -42.7      0         --      61,713       see record
R05   (same) detailed routing     stopped       --        --         --         --        9,639   --           --
R06   clock tree study            study         --        --         --         --        --      --           --
R07   macro tracks, free scan_en  placement     -660.4    -214,173   -8.4       --        --      54,612       6,923
R08   first full pass             global route  -90.9     -578.6     +8.6       0         --      64,445       7,892
R08   (same) detailed routing     stopped       --        --         --         --        53,694  --           --
R09   shorter clock tree          global route  -28.3     -37.0      +7.5       0         --      61,840       7,496
R09   (same) detailed routing     stopped       --        --         --         --        11,892  --           --
R10   R09 routed 2 iterations     sign-off      -16.5     -67.6      -18.6      0         23,047  58,880       7,432
R11   upright macros, outline     global route  -19.4     -99.0      -7.5       0         --      61,034       7,575
R12   384 cancel bits (try)       placement     -98.2     -5,163     --         --        --      see record   see record
R12   upright full pass           global route  -22.6     -175.3     +6.8       0         --      66,237       7,954
R12   (same) routed, sign-off     sign-off      -35.2     -284.8     -13.3      0         0       63,239       7,867
R13   gate clones, split, grid    global route  -4.9      -13.1      +10.0      0         --      64,072       7,776
R13   (same) routed, sign-off     sign-off      -13.3     -70.2      -2.9       0         0       64,072       7,689
R13   repair stage, routed        stopped       +0.25     --         +2.73      --        3,138   64,546       see record
R13   every net again, 85 open    sign-off      -19.9     -64.0      +2.0       0         0       64,586       7,744
R13   closing round, 82 open      stopped       --        --         --         --        0       --           see record
R14   R13's flow, new machine     routed        -13.3     -70.2      -2.9       0         0       64,072       see record
R14   closing round, trim         sign-off      +5.2      0          +5.0       0         0       see record   7,700.5
R15   ECO round, first try        stopped       +5.2 est  --         -2.3 SS    --        18      see record   see record
R15   ECO round, routed           routed        -8.15     -8.15      -0.38      --        0       see record   see record
R15   ECO closing round, trim     routed        +5.02     0          +4.95      --        0       see record   see record
R16   clean checkout, R14's flow  routed        -13.3     -70.2      -2.9       0         0       64,072       see record
R17   clean checkout, sign-off    sign-off      +5.20     0          +5.00      0         0       64,072       7,700.5
R17   (same) ECO revision         sign-off      +5.03     0          +4.58      --        0       see record   see record
R18   ECO close, long-net split   sign-off      +5.03     0          +4.58      --        0       see record   see record
R19   grade 937.5 ps, base RTL    placement     -80.2     -5,801     -30.6      --        --      58,535       7,390
R19   (same)                      tree          -78.0     -4,264     -0.1       --        --      63,338       7,927
R20   grade, arbiter change       placement     -28.0     -230       -20.6      --        --      59,190       7,472
R20   (same)                      tree          -52.8     -3,245     +5.6       --        --      64,472       8,042
R20   (same)                      global route  -119.8    -16,141    -25.4      0         --      see record   see record
R21   LVT tree, routed for R      tree          -41.1     -301       +10.0      --        --      64,478       8,044
R21   (same)                      global route  -45.7     -998       -5.3       0         --      see record   see record
R22   issue gates, macros late    tree          -16.1     -162       +6.1       --        --      see record   see record
R22   (same)                      global route  -41.1     -1,318     -2.6       0         --      see record   see record
R22   (same) route stage repair   global route  -5.4      -11.2      +10.0      0         --      see record   see record
R22   (same) detailed routing     routed        -40.1     -3,506     --         0         0       see record   see record
R23   closing round on R22        sign-off      -22.2     -82.2      +2.9       0         0       68,686       8,426 (sign-off)
R24   second closing round        routed        -23.2     -151.3     +1.1       --        0       see record   see record
R24   (same) registers' Vt        sign-off      -12.5     -46.1      +1.1       --        0       68,709       8,430 (sign-off)
R25   third closing round         sign-off      -13.0     -26.1      +5.0       --        0       68,715       8,430 (sign-off)
R26   balance, 4th closing round  sign-off      -1.3      -1.3       +5.0       --        0       68,721       8,431 (sign-off)
R27   balance with macro clocks   sign-off      +1.87     0          +5.0       --        0       68,721       8,431 (sign-off)
R28   clean checkout, partial     routed        +2.73     0          +5.17      --        0       see record   see record
R29   mended RTL, first pass      sign-off      -39.9     -40.6      -2.5       0         0       62,302       7,839 (sign-off)
R30   wide tree nets split        sign-off      -21.2     -23.1      +3.5       0         0       61,664       7,798 (sign-off)
R31   clock session on R30        stopped       -25.3     -72.2      --         --        --      see record   see record
R32   tree out of the macro row   global route  -0.43     record     --         0         --      see record   see record
R32   (same) closing round        sign-off      -10.7     -10.7      +1.7       0         0       see record   7,782 (sign-off)
R33   three delay buffers a cell  sign-off      -10.3     -10.3      +2.7       0         0       60,732       7,783 (sign-off)
R34   registers SLVT, nets split  routed        +2.62     0          +2.08      --        0       see record   see record
R35   long nets split first       sign-off      +2.49     0          +2.0       0         0       60,740       7,782 (sign-off)
R36   ECO on R35's base           sign-off      +2.05     0          +5.1       --        0       61,515       7,859 (sign-off)
R37   release 1.2, base (R35)     sign-off      +2.49     0          +2.0       --        0       60,740       7,782 (sign-off)
R37   (same) ECO revision (R36)   sign-off      +2.05     0          +5.1       --        0       61,515       7,859 (sign-off)
====  ==========================  ============  ========  =========  =========  ========  ======  ===========  =================
