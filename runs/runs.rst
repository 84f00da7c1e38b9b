Runs
====

Every run that decided something, newest last. Slacks are worst setup at
ss 1.60 V 100 C with the specified uncertainty and 5% derates. Before the
clock tree, clocks are ideal and hold is not judged. Area is the design
area that OpenROAD reports, macros included. Cells are placed standard
cells without taps.

=======  ========  ===============  ========  =======  =====  ========  =====  ==========  ======  ======== ================
run      commit    stage reached    WNS (ns)  TNS      hold   overflow  DRC    area (um2)  cells   time     record
=======  ========  ===============  ========  =======  =====  ========  =====  ==========  ======  ======== ================
s1       c466132   synthesis        n/a       n/a      n/a    n/a       n/a    n/a         35,384  49 s     Synthesis run s1
p1       78cfe38   placement        -1.865    n/r      n/a    n/a       n/a    2,412,005   37,082  n/r      Placement run p1
p2       97d2668   placement        0.193     0.00     n/a    n/a       n/a    n/r         37,043  262 s    Placement run p1
p3       cf28d64   placement (TD)   1.093     0.00     n/a    n/a       n/a    2,405,220   35,911  815 s    Placement run p1
c2       88d6b5d   placement (CI)   -2.497    n/r      n/a    n/a       n/a    2,413,381   37,281  277 s    Placement run p4
p4       7e1dc59   placement (TD)   0.475     0.00     n/a    n/a       n/a    2,413,169   37,199  1,257 s  Placement run p4
t1       cf28d64   clock tree       0.992     0.00     0.101  n/a       n/a    n/r         n/r     448 s    Clock tree run t1
r1       cf28d64   detailed route   n/r       n/r      n/r    0         1,719  n/r         n/r     >70 min  Routing run r1
t2       e4287d2   clock tree       0.387     0.00     0.101  n/a       n/a    n/r         n/r     579 s    Clock tree run t1
c3       5a0ebf3   placement (CI)   0.484     n/r      n/a    n/a       n/a    2,418,921   38,018  464 s    (continuous integration)
r2       3f78d22   global route     n/r       n/r      n/r    97        n/a    n/r         n/r     755 s    Routing run r1
c4       c403280   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     422 s    (continuous integration)
p5       cd4ee76   placement (TD)   0.665     0.00     n/a    n/a       n/a    2,412,877   37,141  1,221 s  Routing run r1
t3       cd4ee76   clock tree       0.422     0.00     0.100  n/a       n/a    n/r         n/r     488 s    Clock tree run t1
r3       cd4ee76   global route     n/r       n/r      n/r    19        n/a    n/r         n/r     1,598 s  Routing run r1
r4a      fc32442   global route     +1.027    0.00     0.103  0         n/a    2,411,217   37,014  n/r      Routing run r4
r4b      fc32442   placement        failed    n/a      n/a    n/a       n/a    n/a         n/a     n/r      Routing run r4
r4c      fc32442   placement        failed    n/a      n/a    n/a       n/a    n/a         n/a     n/r      Routing run r4
p6       3fa61e8   placement (TD)   1.346     0.00     n/a    n/a       n/a    2,410,305   36,817  1,176 s  Routing run r4
t4       3fa61e8   clock tree       1.253     0.00     0.103  n/a       n/a    n/r         n/r     336 s    Routing run r5
r5       3fa61e8   global route     n/r       n/r      n/r    0         n/a    n/r         n/r     196 s    Routing run r5
r6       b0fd9b1   detailed route   n/r       n/r      n/r    0         8      n/r         n/r     >60 min  Routing run r6
r7       2540aec   detailed route   n/r       n/r      n/r    0         44     n/r         n/r     86 min   Routing run r7
r8       01cb4c8   detailed route   n/r       n/r      n/r    0         39     n/r         n/r     4,601 s  Routing run r8
c5       603bab6   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     966 s    (continuous integration)
q1       80d5f7d   route repair     n/r       n/r      n/r    0         21     n/r         n/r     97 min   Repair stage on r8
f1       80d5f7d   sign-off (GDS)   -2.625    -154.1   -0.07  0         1      503,300     38,818  3,967 s  Run f1
f2       4a3c841   sign-off         n/r       n/r      n/r    n/a       n/r    n/r         n/r     stopped  Run f1 (crossings)
f3       78ac2a7   sign-off (GDS)   -2.625    -154.1   -0.07  0         1      503,301     n/r     ~54 min  Run f1 (recording)
w1       9c581e1   placement (TD)   0.647     0.00     n/a    n/a       n/a    2,429,165   38,948  ~25 min  Trial w1
c6       bf87c31   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     860 s    (continuous integration)
c7       c22e8a9   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,684 s  (continuous integration)
k1       e6e4b8e   scan             n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,318 s  Scan run k1
x1       a134e4c   global route     -1.057    n/r      n/a    5,435     n/a    2,455,292   40,388  1,553 s  Trials x1 to x5
x3       a134e4c   global route     +0.064    n/r      0.100  7,786     n/a    n/r         n/r     633 s    Trials x1 to x5
a1       d12d012   placement (TD)   -0.516    n/r      n/a    5,602*    n/a    2,465,465   40,923  ~22 min  Trials x1 to x5
b1       d12d012   placement (TD)   -0.203    n/r      n/a    13,722*   n/a    2,475,818   41,578  ~22 min  Trials x1 to x5
p1       c22e8a9   placement (TD)   +0.266    n/r      n/a    2,514*    n/a    2,458,574   40,432  1,247 s  Trials x1 to x5
p3       c22e8a9   placement (TD)   +0.404    n/r      n/a    194*      n/a    2,447,024   39,751  1,054 s  Trials x1 to x5
p3t      c22e8a9   global route     +0.096    0.00     0.107  0         n/a    n/r         n/r     691 s    Trials x1 to x5
ts1500   cd00e25   clock tree       +0.210    0.00     0.102  n/a       n/a    n/r         n/r     ~8 min   Trunk spacing
ts2000   cd00e25   clock tree       +0.186    0.00     0.103  n/a       n/a    n/r         n/r     ~8 min   Trunk spacing
c8       e21e59c   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,977 s  (continuous integration)
grt_b    2cb9b20   global route     n/r       n/r      n/r    0         n/a    n/r         n/r     48 s     Run l1
l1       2cb9b20   sign-off (GDS)   +0.031    0.00     -0.01  0         8      555,244     40,844  ~5 h     Run l1
grt_clk  f3717ca   global route     n/r       n/r      n/r    0         n/a    n/r         n/r     3 min    Run l1
c10      2cfb5b8   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,842 s  (continuous integration)
c11      65ab5b5   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,764 s  (continuous integration)
l2       32fad4a   global route     +0.146    n/r      0.102  0         n/a    2,456,938   40,986  2,346 s  Run l2
l3       d09469b   detailed route   n/r       n/r      n/r    0         n/a    n/r         40,986  n/r      (stopped for l4)
ae1      a7845c7   global route     +0.035    0.00     0.101  0         n/a    n/r         n/r     ~48 min  The lanes' aclk registers (trial ae1)
rp1      8dfd4a8   repair round     n/a       n/a      n/a    n/a       0      n/a         n/a     ~25 min  The repair stage's reroute (trial rp1)
eco1     ce80689   ECO round        -0.002    -0.002   0.033  n/a       6      n/a         n/a     ~90 min  The repair stage's reroute (trial rp1)
c12      10b371a   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,891 s  (continuous integration)
l4       10b371a   sign-off (GDS)   -0.851    -9.443   -0.09  0         40     553,590     40,867  ~5.7 h   Run l4
c13      4dd7443   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     2,139 s  (continuous integration)
c0       72e6b7c   clock tree       +0.036    0.00     0.100  n/a       n/a    n/r         n/r     ~17 min  Clock resistance (trials c0 and c1)
c1       72e6b7c   clock tree       +0.087    0.00     0.102  n/a       n/a    n/r         n/r     ~17 min  Clock resistance (trials c0 and c1)
h1       72e6b7c   global route     +0.149    0.00     0.102  0         n/a    2,455,695   40,776  ~47 min  The register block's west edge (trial h1)
c14      ebec02f   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,755 s  (continuous integration)
l5       8bd556d   sign-off (GDS)   -0.655    -5.000   0.036  0         0      555,920     40,867  ~3.9 h   Run l5
c15      a66d163   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,824 s  (continuous integration)
ht1      12d4a8e   clock tree       n/r       n/r      n/r    n/a       n/a    n/r         n/r     ~10 min  Clock trees at the fitted resistance (trials ht1, ht2, ll1, ll2)
ht2      12d4a8e   clock tree       n/r       n/r      n/r    n/a       n/a    n/r         n/r     ~10 min  Clock trees at the fitted resistance (trials ht1, ht2, ll1, ll2)
ll1      30ba426   clock tree       n/r       n/r      n/r    n/a       n/a    n/r         n/r     ~10 min  Clock trees at the fitted resistance (trials ht1, ht2, ll1, ll2)
ll2      30ba426   clock tree       n/r       n/r      n/r    n/a       n/a    n/r         n/r     ~10 min  Clock trees at the fitted resistance (trials ht1, ht2, ll1, ll2)
l6       12d4a8e   sign-off (GDS)   -0.411    -2.005   0.036  0         0      556,989     40,867  1,059 s  Run l6
l7       6da729a   ECO (timing)     -0.198    -0.734   met    n/a       27     n/r         n/r     11,637 s The ECO's estimate of changed nets (run l7)
l9       d67331d   extraction       n/r       n/r      n/r    0         331    2,507,895   43,393  ~3.4 h   Clock trees at the fitted resistance (trials ht1, ht2, ll1, ll2)
l10      cc40a4a   sign-off (GDS)   -0.352    -1.501   0.086  0         124    n/r         n/r     15,229 s Run l10
l11      75ffd11   sign-off (GDS)   +0.145    0.00     0.072  0         0      2,525,254   44,363  n/r      Run l11, the layout of the mended RTL
l12a     e2ec644   sign-off (part)  +0.131    0.00     0.072  n/a       n/r    n/r         n/r     2,175 s  Run l12, the second ECO round again
l12      d5eb62b   sign-off (GDS)   +0.129    0.00     0.072  n/a       0      n/r         n/r     3,435 s  Sign-off of run l12 (release 1.2)
l13      31caae5   ECO (second)     +0.131    0.00     0.073  n/a       0      n/r         n/r     7,182 s  Run l13
l13s     48631c1   sign-off (GDS)   +0.131    0.00     0.073  n/a       0      578,826     n/r     1,799 s  Sign-off of run l13 (release 1.3)
l14      a1c4b4e   ECO (first)      +0.027    0.00     0.030  0         57     n/r         41,851  n/r      Run l14
l15      48305d1   ECO (first)      +0.065    0.00     0.030  0         192    n/r         41,770  n/r      Run l15
ts1000   cc6c2a1   clock tree       n/r       n/r      n/r    n/a       n/a    n/r         n/r     229 s    Trial ts1000
l16      c3ddd50   detailed route   n/r       n/r      n/r    0         279    n/r         41,770  3,145 s  Run l16
tp1      ccef815   clock tree       +0.061    0.00     0.100  n/a       n/a    n/r         n/r     305 s    Trials tp1 and tp2
tp2      ccef815   clock tree       +0.212    0.00     0.101  n/a       n/a    n/r         n/r     242 s    Trials tp1 and tp2
tf1      ccef815   clock tree       +0.078    0.00     0.101  n/a       n/a    n/r         n/r     480 s    Trial tf1 and run l17
l17      e041055   detailed route   n/r       n/r      n/r    0         133    n/r         41,770  n/r      Trial tf1 and run l17
l16e     c3ddd50   ECO (second)     +0.057    n/r      0.050  n/a       0      n/r         n/r     8,777 s  Run l16's ECO rounds and its sign-off
l16s     ccef815   sign-off (part)  +0.022    n/r      0.045  n/a       n/r    580,480     n/r     n/r      Run l16's ECO rounds and its sign-off
c25      e2ec644   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,110 s  (continuous integration)
l18      87e3641   ECO (patch)      -0.099    -0.185   0.034  0         0      n/r         n/r     3,725 s  Run l18's second round, patch round and closing round
l18c     9814760   ECO (closing)    +0.128    0.00     0.034  0         0      n/r         n/r     382 s    Run l18's second round, patch round and closing round
l18s1    9814760   sign-off (GDS)   +0.128    0.00     0.034  0         0      579,820     n/r     1,890 s  Run l18's sign-off and the clock closing
l18c2    7c85a30   ECO (closing)    +0.105    0.00     0.034  0         0      n/r         n/r     527 s    Run l18's sign-off and the clock closing
l18s2    7c85a30   sign-off (part)  n/r       n/r      n/r    0         n/r    n/r         n/r     stopped  Run l18's sign-off and the clock closing
l18c3    81cb3d7   ECO (closing)    +0.105    0.00     0.034  0         0      n/r         n/r     539 s    Sign-off of run l18 (release 1.4)
l18s     81cb3d7   sign-off (GDS)   +0.087    0.00     0.034  0         0      580,046     41,770  ~1,900 s Sign-off of run l18 (release 1.4)
l19a     76d3137   global route     n/r       n/r      n/r    58        n/a    2,471,944   41,800  n/r      Run l19
l19b     b29baa9   global route     +0.044    0.00     0.101  63        n/a    2,470,132   41,741  n/r      Run l19
g1       b29baa9   global route     n/r       n/r      n/r    29        n/a    n/r         41,741  n/r      Run l19
g2       b29baa9   global route     n/r       n/r      n/r    0         n/a    n/r         41,741  124 s    Run l19
l19      7811cc8   detailed route   n/r       n/r      n/r    0         689    2,523,204   41,741  11,865 s Run l19
pd1      7811cc8   global route     n/r       n/r      n/r    0         n/a    n/r         n/r     n/r      Run l19
d50      7811cc8   clock tree       +0.036    0.00     0.101  n/a       n/a    n/r         41,794  n/r      Run l19
pl1      2c04fa7   global route     +0.254    0.00     0.101  0         n/a    2,471,682   41,910  n/r      Trials pl1 to pl3
pl2      2c04fa7   global route     +0.142    0.00     0.101  0         n/a    2,473,280   41,928  n/r      Trials pl1 to pl3
pl3      cf26cd4   global route     +0.094    0.00     0.100  0         n/a    2,473,492   41,974  n/r      Trials pl1 to pl3
l20a     cf26cd4   detailed route   n/r       n/r      n/r    0         n/r    2,473,492   41,974  stopped  Run l20
l20      8d521b5   ECO (closing)    n/r       n/r      n/r    0         0      n/r         41,974  8,920 s  Run l20
l20s1    8d521b5   sign-off (GDS)   +0.188    0.00     0.034  0         0      567,967     41,974  n/r      Sign-off of run l20
l20c2    1a92002   ECO (closing)    +0.186    n/r      0.036  0         0      n/r         41,974  680 s    Sign-off of run l20
l20s2    1a92002   sign-off (GDS)   n/r       n/r      n/r    0         n/r    n/r         41,974  cut off  Sign-off of run l20
l21      1a92002   ECO (closing)    +0.186    0.00     0.036  0         0      n/r         41,974  15,737 s Run l21
l21s     1a92002   sign-off (GDS)   +0.188    0.00     0.036  0         0      567,971     41,974  4,010 s  Sign-off of run l21
pl4      1a92002   global route     +0.060    0.00     0.100  0         n/a    2,480,891   42,496  n/r      Trials pl4 to pl6
pl5      1a92002   global route     +0.095    0.00     0.101  0         n/a    2,490,744   43,717  n/r      Trials pl4 to pl6
pl6      3af4f4f   global route     +0.038    0.00     0.100  0         n/a    2,475,004   42,068  n/r      Trials pl4 to pl6
l22      3af4f4f   ECO (first)      +0.029    n/r      n/r    0         3      2,475,004   42,068  stopped  Run l22
l23      8378738   ECO (closing)    +0.007    0.00     0.069  0         0      2,475,004   42,068  9,024 s  Run l23
l23s     1ce9c76   sign-off (GDS)   -0.212    -0.21    0.069  0         0      579,160     42,068  1,822 s  Sign-off of run l23
l23f     f9ad7d0   ECO (final)      +0.172    0.00     0.069  0         0      n/r         42,068  421 s    Final ECO round on run l23 (run l23f)
l23fs    f9ad7d0   sign-off (part)  +0.149    0.00     0.069  n/a       n/a    n/r         42,068  422 s    Final ECO round on run l23 (run l23f)
l24      c627f81   ECO (final)      +0.139    0.00     0.079  0         n/r    2,475,004   42,068  8,594 s  Run l24
l24s     c627f81   sign-off (GDS)   +0.056    0.00     0.062  0         0      579,110     42,068  2,053 s  Sign-off of run l24
a25      9c88ae6   detailed route   n/r       n/r      n/r    0         5      n/r         n/r     4,564 s  Antenna ratios without the diode's gate area (runs a25 and l25)
l25      1d4b097   ECO (final)      +0.158    0.00     0.082  0         0      n/r         42,068  20,890 s Antenna ratios without the diode's gate area (runs a25 and l25)
l25s     e2e0bd6   sign-off (GDS)   +0.158    0.00     0.054  0         0      591,582     42,068  3,700 s  Sign-off of run l25
c42      e2e0bd6   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     3,226 s  (continuous integration)
c41      c627f81   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,877 s  (continuous integration)
c40      8378738   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     2,204 s  (continuous integration)
c39      1a92002   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     4,107 s  (continuous integration)
c38      8d521b5   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     2,634 s  (continuous integration)
c37      71866c7   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     2,021 s  (continuous integration)
c36      ea0878a   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,339 s  (continuous integration)
c35      8d4c1d7   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,305 s  (continuous integration)
c34      7c85a30   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,300 s  (continuous integration)
c33      a0bd52f   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,238 s  (continuous integration)
c32      a0e904f   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,542 s  (continuous integration)
c31      98b2426   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,493 s  (continuous integration)
c30      933edf6   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,817 s  (continuous integration)
c29      d31ada8   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,312 s  (continuous integration)
c28      617d69e   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,334 s  (continuous integration)
c27      238803b   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,179 s  (continuous integration)
c26      31caae5   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,264 s  (continuous integration)
c24      1c1b49c   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,043 s  (continuous integration)
c23      4684986   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,285 s  (continuous integration)
c22      8271de2   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,677 s  (continuous integration)
c21      c1c0939   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,384 s  (continuous integration)
c20      2084bab   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,804 s  (continuous integration)
c19      0b79454   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     1,963 s  (continuous integration)
c18      1f4676c   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     2,158 s  (continuous integration)
c17      cd5c97a   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     2,069 s  (continuous integration)
c16      e71a017   placement (CI)   n/r       n/r      n/a    n/a       n/a    n/r         n/r     2,294 s  (continuous integration)
=======  ========  ===============  ========  =======  =====  ========  =====  ==========  ======  ======== ================

n/a: not applicable at that stage. n/r: not recorded by that run. Run
l11's slack and hold are the sign-off run's, and its DRC column counts the
sign-off deck's markers. Runs l12a and l12 are the second ECO round of
l11's build again (l12a the second of three starts, stopped by its
sign-off's open nets; the first stopped in its shift session); their
l12a's slack and hold are from a sign-off run of some checks, l12's from
its recording sign-off run at daf1b94 (release 1.2); their time is the
round's. Run l13's slack and hold are from a sign-off run of the
electrical and slack checks only, and its DRC column counts the router's
markers. Run l13s is the recording sign-off run on l13's final database
(release 1.3), whose DRC column counts the sign-off deck's markers and
whose area is the sign-off cell area. Run l16e is run l16's second
ECO round, with the round's own estimate of slack and hold; run l16s is
the recording sign-off run on l16's final database, which had not ended
(DRC running) when its machine was shut down, with the slack, hold and
cell area it had written. Run l18's row is its eco stage, the second
ECO round and the patch round, with the slack and hold of sign-off's slack
check alone on the patched layout; run l18c is its closing round, with
the same check's figures on its result. Run l18s1 is the recording
sign-off run on that result, failed on ``clocks`` only, whose DRC column
counts the sign-off deck's markers; run l18c2 is the closing round again
with the clock closing, with its own estimate, and l18c3 the closing
round at 81cb3d7, which sizes only the leaf buffers; run l18s is the
recording sign-off run on its result (release 1.4), whose DRC column
counts the sign-off deck's markers and whose area is the sign-off cell
area. TD:
timing-driven global placement with repair, the others plain global
placement as in continuous integration. Runs p1 and p2 used the RTL and
netlist of their day, p3 the same RTL as p2. Run c2 is a whole
continuous-integration run in a clean clone. Run q1 counts the router's
markers in its DRC column, run f1 the sign-off deck's; f1's cells are
the logic cells and macros of the final database, without taps, antenna
diodes, decaps and fill, and its area is the sign-off cell area. An
overflow marked * comes from a short global route of five congestion
iterations on the placed database, without the clock tree.

Continuous integration
----------------------

Run c41 (commit c627f81, with the final ECO round, the scan stage's
segment ends and the shift balance's new padding cells, none of which
continuous integration runs, and the make file that holds the new stage),
in a clean clone inside the project's folder with an empty home at low
priority beside run l24's first ECO round, passed in 1,877 s: synthesis
39 s, floorplan 20 s, power grid 11 s, plain placement 737 s, the early
sign-off check 223 s, the floorplan check 7 s and the own tests 118 s (35
of 35), with the sign-off checks at 1,872 s beside the flow.

Run c40 (commit 8378738, the SRAM pin repair of the ECO rounds), in a
clean clone inside the project's folder with an empty home at low
priority beside run l23's tree, routing and ECO rounds, passed in 2,204
s: synthesis 29 s, floorplan 11 s, power grid 12 s, plain placement
1,089 s, the early sign-off check 211 s, the floorplan check 7 s and the
own tests 99 s (35 of 35), with the sign-off checks at 2,203 s beside the
flow; the lock check passed.

Run c39 (commit 1a92002, the flow of run l21), in a clean clone inside
the project's folder with an empty home at low priority beside run l21 and
trials pl4 to pl6, passed in 4,107 s: synthesis 63 s, floorplan 27 s,
power grid 19 s, plain placement 657 s, the early sign-off check 335 s,
the floorplan check 12 s and the own tests 205 s (35 of 35), with the
sign-off checks at 4,107 s beside the flow; the lock check passed. The
bench note read "the runs took 76 s in all; over 40 s makes gatesim and
mutants slow", on a machine that the layout runs kept busy.

Run c38 (commit 8d521b5, with the second placement pass and the scan
stage's don't-use list), in a clean clone with an empty home at low
priority beside run l20's detailed routing and ECO rounds, passed in
2,634 s: synthesis 91 s, floorplan 47 s, power grid 16 s, plain placement
403 s, the early sign-off check 165 s, the floorplan check 8 s and the own
tests 192 s (35 of 35), with the sign-off checks at 2,631 s beside the
flow. Its clone lay outside the project's checkout folder, so the lock
check reported nothing to compare (N/A). The bench note read "the runs
took 47 s in all; over 40 s makes gatesim and mutants slow". A first
attempt of it, started without the machine's environment (no PDK_ROOT),
stopped in its SRAM views stage and was ended.

Run c37 (commit 71866c7, with the line buffer's frame end fix, the new
bench case, the soft blockage and the global-route layer settings of run
l19), in a clean clone with an empty home at low priority beside run l19's
detailed routing, passed in 2,021 s: synthesis 30 s, floorplan 9 s, power
grid 10 s, plain placement 404 s, the early sign-off check 236 s, the
floorplan check 7 s and the own tests 129 s (35 of 35), with the sign-off
checks at 2,017 s beside the flow. Run c36 (commit ea0878a, with the margin repair in one procedure), in a
clean clone with an empty home on an otherwise idle machine, passed in
1,339 s: synthesis 34 s, floorplan 11 s, power grid 12 s, plain placement
264 s, the early sign-off check 115 s, the floorplan check 5 s and the own
tests 78 s (35 of 35), with the sign-off checks at 1,335 s beside the
flow. Run c35 (commit 8d4c1d7, the flow of release 1.4), in a clean clone
with
an empty home at low priority beside the recording sign-off run of run
l18, passed in 1,305 s: synthesis 44 s, floorplan 9 s, power grid 10 s,
plain placement 289 s, the early sign-off check 115 s, the floorplan check
5 s and the own tests 83 s (35 of 35), with the sign-off checks at 1,301 s
beside the flow. Run c34 (commit 7c85a30, with the first form of the clock
closing), in a
clean clone with an empty home at low priority beside the second sign-off
run of run l18, passed in 1,300 s: synthesis 29 s, floorplan 8 s, power
grid 8 s, plain placement 254 s, the early sign-off check 116 s, the
floorplan check 5 s and the own tests 84 s (35 of 35), with the sign-off
checks at 1,295 s beside the flow. Run c33 (commit a0bd52f, with the ECO's
closing round and the records of run l18's rounds), in a clean clone with
an empty home at low priority beside the first sign-off run of run l18,
passed in 1,238 s: synthesis 30 s, floorplan 9 s, power grid 10 s, plain
placement 236 s, the early sign-off check 112 s, the floorplan check 6 s
and the own tests 79 s (35 of 35), with the sign-off checks at 1,235 s
beside the flow. Run c32 (commit a0e904f, with the ECO's patch round and
the records of run l16's ECO rounds), in a clean clone with an empty home
at low priority beside the placement, tree, global route and detailed
route of run l18, passed in 1,542 s: synthesis 25 s, floorplan 9 s, power
grid 11 s, plain placement 270 s, the early sign-off check 132 s, the
floorplan check 7 s and the own tests 102 s (35 of 35), with the sign-off
checks at 1,541 s beside the flow. Run c31 (commit 98b2426, with the tap
put-back of the clock tree and the records of trial tf1 and run l17), in a
clean clone with an empty home at low priority beside the second ECO round
of run l16 and the first of run l17, passed in 1,493 s: synthesis 55 s,
floorplan 12 s, power grid 14 s, plain placement 324 s, the early sign-off
check 146 s, the floorplan check 5 s and the own tests 79 s (35 of 35),
with the sign-off checks at 1,486 s beside the flow. Run c30 (commit
933edf6, with the elastic-buffer cases at depth 8 and the records of
trials tp1 and tp2), in a clean clone with an empty home at low priority
beside the first ECO round of run l16, passed in 1,817 s: synthesis 35 s,
floorplan 9 s, power grid 12 s, plain placement 414 s, the early sign-off
check 139 s, the floorplan check 4 s and the own tests 77 s (35 of 35),
with the sign-off checks at 1,816 s beside the flow. Run c29 (commit
d31ada8, with trunk repeaters every 1,000 um and the records of runs l15
and l16), in a clean clone with an empty home at low priority beside the
tree and detailed route of run l16, passed in 1,312 s: synthesis 34 s,
floorplan 11 s, power grid 13 s, plain placement 388 s, the early sign-off
check 102 s, the floorplan check 5 s and the own tests 74 s, with the
sign-off checks at 1,310 s beside the flow. Run c28 (commit 617d69e, with
the registered lap check and the tests of design review rows S15 and S16),
in a clean clone with an empty home at low priority beside the detailed
route of run l15, passed in 1,334 s: synthesis 32 s, floorplan 9 s, power
grid 10 s, plain placement 251 s, the early sign-off check 95 s, the
floorplan check 4 s and the own tests 72 s (33 of 33), with the sign-off
checks at 1,329 s beside the flow. Run c27 (commit 238803b, the first form
of both mends with the one-line frames of ``+test=resets_together``), in a
clean clone with an empty home at low priority beside the ECO rounds of
run l14, passed in 1,179 s: synthesis 21 s, floorplan 8 s, power grid 8 s,
plain placement 222 s, the early sign-off check 90 s, the floorplan check
5 s and the own tests 50 s, with the sign-off checks at 1,175 s beside the
flow. Run c26 (commit 31caae5, with the SRAM read data repair of the
second ECO round), in a clean clone with an empty home at low priority
beside the second ECO round of run l13, passed in 1,264 s: synthesis 26 s,
floorplan 8 s, power grid 10 s, plain placement 247 s, the early sign-off
check 95 s, the floorplan check 6 s and the own tests 67 s, with the
sign-off checks at 1,260 s beside the flow. Run c25 (commit e2ec644, with
the own tests on 210-symbol lines and the held-lane overflow rule), in a
clean clone with an empty home at low priority beside the second ECO round
of run l12, passed in 1,110 s: synthesis 23 s, floorplan 9 s, power grid
10 s, plain placement 212 s, the early sign-off check 97 s, the floorplan
check 4 s and the own tests 49 s, with the sign-off checks at 1,106 s
beside the flow. Run c24 (commit 1c1b49c, with the floorplan check that
reads routed databases and the records of run l11's sign-off), in a clean
clone with an empty home on an otherwise idle machine, passed in 1,043 s,
with the sign-off checks at 1,039 s beside the flow. Run c23 (commit
4684986, with the scan fix, the shift balance of the second ECO round and
the records of run l11), in a clean clone with an empty home at low
priority beside the first ECO round of run l11, passed in 1,285 s:
synthesis 28 s, floorplan 9 s, power grid 11 s, plain placement 275 s, the
early sign-off check 100 s, the floorplan check 6 s and the own tests 75
s, with the sign-off checks at 1,284 s beside the flow. Run c22 (commit
8271de2, the mended RTL with the bench step that catches the line buffer's
surviving mutant), in a clean clone with an empty home at low priority
beside the detailed route of run l11, passed in 1,677 s: synthesis 47 s,
floorplan 22 s, power grid 16 s, plain placement 363 s, the early sign-off
check 125 s, the floorplan check 7 s and the own tests 86 s, with the
sign-off checks at 1,676 s beside the flow (mutants 30 of 30 and 20 of
20). Run c21 (commit c1c0939, the mended RTL before that step), in a clean
clone with an empty home at low priority beside the tree and detailed
route of run l11, passed in 1,384 s: synthesis 35 s, floorplan 9 s, power
grid 12 s, plain placement 306 s, the early sign-off check 148 s, the
floorplan check 6 s and the own tests 93 s, with the sign-off checks at
1,384 s beside the flow. Run c20 (commit 2084bab, with the pending row for
clock-pin slew removed), in a clean clone with an empty home at low
priority beside the DRC of run l10's sign-off, passed in 1,804 s. Run c19
(commit 0b79454, with the electrical repair's connectivity check), in a
clean clone with an empty home at low priority beside the sign-off run and
own checks of run l10, passed in 1,963 s. Run c18 (commit 1f4676c, with
the electrical repair in the ECO), in a clean clone with an empty home at
low priority beside the first ECO round of run l10, passed in 2,158 s:
synthesis 63 s, floorplan 20 s, power grid 25 s, plain placement 741 s,
the early sign-off check 222 s, the floorplan check 12 s and the own tests
75 s, with the sign-off checks at 2,154 s beside the flow. Run c17 (commit
cd5c97a, the flow after release 1.1), in a clean clone with an empty home
at low priority beside the detailed route of run l9, passed in 2,069 s:
synthesis 63 s, floorplan 19 s, power grid 24 s, plain placement 469 s,
the early sign-off check 224 s, the floorplan check 11 s and the own tests
66 s, with the sign-off checks at 2,063 s beside the flow. Run c16 (commit
e71a017), in a clean clone with an empty home at low priority beside the
ECO of run l7 and the detailed route of run l9, passed in 2,294 s. Run c15
(commit a66d163), in a clean clone with an empty home beside the recording
sign-off run of l5, passed in 1,824 s: synthesis 67 s, floorplan 19 s,
power grid 26 s, plain placement 538 s, the early sign-off check 251 s,
the floorplan check 11 s and the own tests 67 s, with the sign-off checks
at 1,820 s beside the flow. Run c14 (commit ebec02f), in a clean clone
with an empty home beside the ECO of run l5, passed in 1,755 s: synthesis
45 s, floorplan 12 s, power grid 19 s, plain placement 675 s, the early
sign-off check 221 s, the floorplan check 11 s and the own tests 72 s,
with the sign-off checks at 1,755 s beside the flow. Run c13 (commit
4dd7443), in a clean clone with an empty home on an otherwise idle
machine, passed in 2,139 s. Run c12 (commit 10b371a), in a clean clone
with an empty home at low priority beside the placement of run l4, passed
in 1,891 s. Run c11 (commit 65ab5b5), in a clean clone with an empty home
beside the placement of run l2, passed in 1,764 s. Run c10 (commit
2cfb5b8), in a clean clone with an empty home, ran at low priority beside
the hand-off, sign-off and own checks of run l1 and took 1,842 s in all:
synthesis 56 s, floorplan 18 s, power grid 20 s, plain placement 483 s,
the early sign-off check 219 s, the floorplan check 9 s and the own tests
62 s, with the sign-off checks at 1,842 s beside the flow. Run c9 (commit
a09cc3e) stopped at the power grid, whose connectivity check failed on the
unplaced tie cells of that commit's floorplan. Run c8 (commit e21e59c), in
a clean clone with an empty home, ran at low priority beside the detailed
route of run l1 on twelve threads and took 1,977 s in all: synthesis 64 s,
floorplan 18 s, power grid 18 s, plain placement 760 s, the early sign-off
check 296 s, the floorplan check 8 s and the own tests 78 s, with the
sign-off checks lock, design, bench, coverage and mutants at 1,973 s
beside the flow. Run c7 (commit c22e8a9), in a clean clone with an empty
home on a machine busy with two placements of four threads each, took
1,684 s in all: plain placement 569 s, the early sign-off check 249 s, the
floorplan check 8 s and the own tests 60 s, with the sign-off checks lock,
design, bench, coverage and mutants at 1,683 s beside the flow, over the
20 minutes aimed at. Run c6 (commit bf87c31, the first with the fitted
wire model), in a clean clone with an empty home on a machine busy with a
sign-off run, took 860 s in all: synthesis 50 s, floorplan 12 s, power
grid 18 s, plain placement 432 s, the early sign-off check 263 s, the
floorplan check 10 s and the own tests 75 s, with the sign-off checks at
721 s beside the flow. Run c5 (commit 603bab6), in a clean clone with an
empty home on a machine busy with a detailed route, took 966 s in all:
synthesis 74 s, floorplan 20 s, power grid 28 s, plain placement 507 s,
the early sign-off check 247 s, the floorplan check 9 s and the own tests
81 s, with the sign-off checks at 920 s beside the flow. Run c4 (commit
c403280), with coverage added to the sign-off checks, took 913 s in all
and the checks 855 s beside the flow, on a machine busy with a placement
run. Run c3, on a machine busy with a routing run, took 1,042 s in all
with the sign-off checks at 605 s and the bench at 18.3 s of simulation.
Run c2 took 720 s of wall time on the flow: synthesis 45 s, floorplan 6 s,
power grid 17 s, plain placement 277 s, the early sign-off check 290 s, the
floorplan check 12 s and the own tests 73 s. The sign-off checks lock,
design, bench and mutants ran beside the flow and took 442 s. That is
within the 20 minutes aimed at, so ``rx_lane`` stays unhardened.
