Runs
====

Every run that decided something is listed here, with its record. Up to run 05, slack comes
from the flow's own stage report at the slow corner (1.08 V, 125 C), with 5% derates and the
specification's uncertainty. Before the clock tree the clocks are ideal, so hold is shown only as
a guide. From run 06 on, the figures are sign-off's, the worst over both modes and all three
corners with extracted parasitics. Overflow is that of the last global route (the detailed
router cleared the top's few overflowing gcell edges) and counts overflowing gcell edges.

=== ======= ======== ================== ========= ======== =========== ======== ===== ============
Run Commit  Level    Stage reached      WNS (ns)  TNS (ns) Hold (ns)   Overflow DRC   Area (um2)
=== ======= ======== ================== ========= ======== =========== ======== ===== ============
01  0993486 pdc_quad detailed placement 0 (+1.06) 0        -0.48 ideal  --       --    620,359
01  0993486 pdc_top  detailed placement 0 (+1.14) 0        -0.56 ideal  --       --    5,232,631
02  483982c pdc_quad placement gate     --        --       --          --       --    --
03  6af990d pdc_quad detailed placement 0 (+1.20) 0        -0.51 ideal  --       --    743,655
03  6af990d pdc_top  detailed placement 0 (+1.16) 0        -0.61 ideal  --       --    5,983,440
04  landing bench    workload run       --        --       --          --       --    --
05  ee72ed1 pdc_top  global route       --        --       --          217,439  --    6,737,348
06  48d89fd pdc_quad sign-off PASS      +1.368    0        +0.029      0        0     1,257,800
07  48d89fd pdc_top  sign-off, 5 fail   +1.089    0        -0.064      14       0     6,998,500
08  22545ac pdc_quad sign-off PASS      +1.368    0        +0.116      0        0     1,257,800
09  22545ac pdc_top  sign-off, 2 fail   +1.052    0        +0.125      19       0     6,998,500
10  86206a9 pdc_top  sign-off OPEN      +0.918    0        +0.124      19       0     6,998,485
11  b6366e0 bench    workload, 12 seeds --        --       --          --       --    --
12  86206a9 flat top flat timing        +1.071    0        -0.133      --       --    --
13  a5fd1f3 pdc_top  sign-off, timing   +0.883    0        +0.101      --       --    --
14  3f78448 flat top flat timing        +1.163    0        +0.056      --       --    --
15  49f0083 bench    workload, 12 seeds --        --       --          --       --    --
16  4c419af pdc_quad sign-off PASS      +1.424    0        +0.111      1        0     1,257,800
16  4c419af pdc_top  sign-off PASS      +0.942    0        +0.066      4        0     6,998,486
17  a225841 pdc_quad sign-off PASS      +1.193    0        +0.118      1        0     1,388,125
17  a225841 pdc_top  sign-off PASS      +0.695    0        +0.088      4        0     7,616,741
18  c434319 pdc_quad sign-off PASS      +1.193    0        +0.118      1        0     1,388,125
18  c434319 pdc_top  sign-off PASS      +0.695    0        +0.088      4        0     7,616,741
19  63b9bfa pdc_quad release, PASS      +1.193    0        +0.118      1        0     1,388,125
19  63b9bfa pdc_top  release, PASS      +0.695    0        +0.088      4        0     7,616,741
20  e08dc45 pdc_quad sign-off PASS      +1.317    0        +0.135      12       0     1,385,303
20  e08dc45 pdc_top  sign-off PASS      +0.790    0        +0.104      1        0     7,616,741
21  9c1a392 pdc_quad release, PASS      +1.317    0        +0.135      12       0     1,385,303
21  9c1a392 pdc_top  release, PASS      +0.790    0        +0.104      1        0     7,616,741
22  9f86688 pdc_quad ECO B, PASS        +1.317    0        +0.135      --       0     1,385,303
22  9f86688 pdc_top  ECO B, PASS        +0.790    0        +0.104      --       0     7,616,741
23  e316422 pdc_quad release B, PASS    +1.317    0        +0.135      --       0     1,385,303
23  e316422 pdc_top  release B, PASS    +0.790    0        +0.104      --       0     7,616,741
24  4733987 pdc_quad g140 sign-off PASS +0.013    0        +0.139      --       0     1,385,303
24  4733987 pdc_top  g140 sign-off PASS +0.036    0        +0.032      --       0     7,616,741
25  d592b28 pdc_quad release 1.3, g140  +0.013    0        +0.139      --       0     1,385,303
25  d592b28 pdc_top  release 1.3, g140  +0.036    0        +0.032      --       0     7,616,741
26  fce2007 pdc_quad lp sign-off PASS   +1.080    0        +0.132      2        0     1,385,303
26  fce2007 pdc_top  lp sign-off PASS   +0.605    0        +0.122      46       0     7,616,741
27  9aae835 pdc_quad release 1.4, lp    +1.080    0        +0.132      2        0     1,385,303
27  9aae835 pdc_top  release 1.4, lp    +0.605    0        +0.122      46       0     7,616,741
28  c60368e pdc_quad compact sign-off   +1.240    0        +0.138      0        0     1,060,074
28  c60368e pdc_top  compact sign-off   +0.214    0        +0.119      0        0     6,078,206
29  ddb704c pdc_quad release 1.5, part  +1.240    0        +0.138      0        0     1,060,074
30  e1057dd pdc_quad A sign-off PASS    +1.407    0        +0.128      7        0     1,385,303
30  e1057dd pdc_top  A sign-off PASS    +0.445    0        +0.122      1        0     7,616,741
30  e1057dd pdc_quad B sign-off PASS    +1.361    0        +0.137      1        0     1,385,303
30  e1057dd pdc_top  B sign-off PASS    +0.353    0        +0.122      3        0     7,616,741
30  e1057dd pdc_quad g140 sign-off PASS +0.073    0        +0.134      12       0     1,385,303
30  e1057dd pdc_top  g140 sign-off PASS +0.046    0        +0.175      7        0     7,616,741
30  e1057dd pdc_quad lp sign-off PASS   +1.236    0        +0.139      22       0     1,385,303
30  e1057dd pdc_top  lp sign-off PASS   +0.720    0        +0.120      40       0     7,616,741
30  e1057dd pdc_quad compact sign-off   +1.198    0        +0.136      2        0     1,060,074
30  e1057dd pdc_top  compact sign-off   +0.505    0        +0.122      2        0     6,078,206
31  223552f pdc_quad A sign-off PASS    +1.407    0        +0.128      7        0     1,385,303
31  223552f pdc_top  A sign-off PASS    +0.445    0        +0.122      1        0     7,616,741
31  223552f pdc_quad B sign-off PASS    +1.361    0        +0.137      1        0     1,385,303
31  223552f pdc_top  B sign-off PASS    +0.353    0        +0.122      3        0     7,616,741
31  223552f pdc_quad g140 sign-off PASS +0.073    0        +0.134      12       0     1,385,303
31  223552f pdc_top  g140 sign-off PASS +0.046    0        +0.180      7        0     7,616,741
31  223552f pdc_quad lp sign-off PASS   +1.236    0        +0.139      22       0     1,385,303
31  223552f pdc_top  lp sign-off PASS   +0.720    0        +0.120      40       0     7,616,741
31  223552f pdc_quad compact sign-off   +1.198    0        +0.136      2        0     1,060,074
31  223552f pdc_top  compact sign-off   +0.505    0        +0.122      2        0     6,078,206
32  a90ea57 pdc_quad A clean, PASS    +1.407    0        +0.128      7        0     1,385,303
32  a90ea57 pdc_top  A clean, PASS    +0.445    0        +0.122      1        0     7,616,741
32  a90ea57 pdc_quad B clean, PASS    +1.361    0        +0.137      1        0     1,385,303
32  a90ea57 pdc_top  B clean, PASS    +0.353    0        +0.122      3        0     7,616,741
32  a90ea57 pdc_quad g140 clean, PASS +0.073    0        +0.134      12       0     1,385,303
32  a90ea57 pdc_top  g140 clean, PASS +0.046    0        +0.180      7        0     7,616,741
32  a90ea57 pdc_quad lp clean, PASS   +1.236    0        +0.139      22       0     1,385,303
32  a90ea57 pdc_top  lp clean, PASS   +0.720    0        +0.120      40       0     7,616,741
32  a90ea57 pdc_quad compact clean    +1.198    0        +0.136      2        0     1,060,074
32  a90ea57 pdc_top  compact clean    +0.505    0        +0.122      2        0     6,078,206
=== ======= ======== ================== ========= ======== =========== ======== ===== ============

The worst slack is given in parentheses where no endpoint fails. Run 22 routed only the ECO's
nets, in a session with every other net held, so it has no overflow figure of its own. Run 31 signed
off nine of run 30's layouts again, and the grade's top with its scan clock trim, which routes ten
nets again after the last global route; the overflow given is that route's, as in run 30. Run 32
built and signed off the same ten layouts from a clean checkout ("clean"). Areas are the core
area of the placed design, macros included.

Records
-------

.. toctree::

   run01_first_placement
   run02_placement_gate
   run03_three_lanes
   run04_coder_capacity
   run05_top_congestion
   run06_partition_signoff
   run07_top_first_signoff
   run08_partition_eco
   run09_top_eco
   run10_top_open
   run11_coder_capacity_seeds
   run12_flat_timing
   run13_shift_views
   run14_scan_clock
   run15_coder_capacity_fix
   run16_signoff_pass
   run17_outline
   run18_release
   run19_release_1_0
   run20_release_1_1_layout
   run21_release_1_1
   run22_revision_b
   run23_release_1_2
   run24_g140_layout
   run25_release_1_3
   run26_lp_layout
   run27_release_1_4
   run28_compact_layout
   run29_release_1_5
   run30_capture_repair
   run31_scan_trim
   run32_clean_checkout
