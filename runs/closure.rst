Closure trials x1 to x5
=======================

The trials ran the placement, scan and clock tree stages on the netlist of
RTL freeze, with the changes that run f1 called for: the fitted wire model
in every estimating stage, repair that splits nets over 800 um, the
deskew held at even distances from the four lanes, the ``aclk`` side of
every crossing held with the register block and the ``pclk`` side with the
pixel output, and trunk repeaters on the planted clock wires. The trials
ran on the working tree that became commit a134e4c, each with the change
named below, and that commit holds the flow of x3. Trial x1
placed and built the trees. Trials x2 to x5 built the trees again on the
scan database of x1, one change at a time. Figures are clock arrivals at
ss on estimated wires with the SDC's derates (``reports/cts_clocks.rpt``).

Clock trees
-----------

In x1 the ``pclk`` mux (a mux2_2) drove the 600 um channel wire to the
pixel output directly, because the channel was too short for a repeater,
and took 1.6 to 1.9 ns::

    1.61    8.14 v u_clocks.u_mux_pclk.u_cell/X (sky130_fd_sc_hd__mux2_2)
    0.93    9.08 v pclk_north_west/X (sky130_fd_sc_hd__clkbuf_16)

A clkbuf_16 beside the mux now drives the channel (x2). The ``lclk`` taps
sat at the median of their sinks, and the wire out to them loaded the
spine. In x2 they sit on the spine and drive that wire themselves, which
changed little. The lane trees reached their entry clock gates three
builder levels down, so the gated registers set the lane's insertion. In
x3 one clkbuf_16 at the middle of the gates feeds them directly, taps hold
at most 500 registers, and the spine repeaters stand 1,100 um apart. With
700 um between repeaters (x4) the latest ``lclk`` register came 0.22 ns
later, since every repeater adds a stage of about 0.6 ns. Driving every
band of taps from its own clkbuf_16 at the root (x5) loaded each driver
with up to 2.2 mm of wire and was no better.

=======  ==========================  ==============  ==============  ==============  ==============
trial    change                      lclk (ns)       pclk (ns)       aclk (ns)       lanes (ns)
=======  ==========================  ==============  ==============  ==============  ==============
x1       as described above          3.418 - 4.022   3.813 - 4.643   2.463 - 2.627   2.681 - 2.948
x2       channel buffer, taps on     3.244 - 3.848   2.761 - 2.954   2.463 - 2.627   2.681 - 2.948
         the spine
x3       gates fed directly, 500     3.062 - 3.666   2.794 - 3.010   2.293 - 2.511   2.325 - 2.650
         per tap, 1,100 um
x4       as x3 at 700 um             3.282 - 3.886   2.761 - 2.955   2.496 - 2.623   2.325 - 2.650
x5       a driver for each band      3.253 - 3.857   2.982 - 3.193   2.355 - 2.494   2.325 - 2.650
=======  ==========================  ==============  ==============  ==============  ==============

The flow keeps x3. Its skew at ss is 0.604 ns on ``lclk``, 0.217 on
``pclk``, 0.217 on ``aclk`` and 0.163 to 0.289 on the lanes, all within
their limits, but its latest ``lclk`` register at 3.666 ns is over the
specification's 3.5 ns before any routing. The spread of the ``test_clk``
domain means in shift is 0.142 ns at ff. After the tree's repair, the
worst setup slack at ss is +0.140 ns on ``lclk``, +0.064 on ``aclk`` and
+0.465 on ``pclk``, and hold at ff is at least +0.100 ns.

Global routing
--------------

Global routing of the x1 trees held clock nets to met3 and met4. It ran
for 54 minutes and ended with congestion, where run r5 had taken one
minute without overflow::

    Total          2000951        927698           46.36%            15 / 10 / 5435
    [INFO GRT-0018] Total wirelength: 8248722 um

The x3 trees with clock nets on every layer did worse (overflow 7,786,
8,385,100 um, 49 minutes), so the cause is the placement, not the clock
layers. The half-perimeter of all nets is 3.70 m, and the overflow lies
in the eastern middle band (x 2,500 to 4,000 um), where 250 by 100 um bins
hold 35 to 47% cell area and up to 8,300 pins. Both runs were stopped
after the global route.

Placements after RTL freeze
---------------------------

Runs a1 and b1 (commit d12d012) placed a netlist with the function changes
after RTL freeze but without the tracker's redesign (36,877 cells after
scan replacement) in the frozen
outline, at the placement densities 0.55 and 0.40. A short global route of
five congestion iterations on each placed database, without the tree,
compares placements in about a minute:

=========================================  ==========  ==========  ========
placement                                  overflow    wire (m)    cells
=========================================  ==========  ==========  ========
w1, wire model alone (netlist of freeze)   169         3.81        38,948
x1, with the region changes (freeze)       5,041       5.18        40,388
a1, density 0.55                           5,602       5.17        40,923
b1, density 0.40                           13,722      5.97        41,578
p1, the deskew region left out             2,514       4.63        40,432
p3, every region change left out           194         3.83        39,751
=========================================  ==========  ==========  ========

Placements p1 and p3 ran on commit c22e8a9. Spreading the cells (b1)
only lengthens the wires. Placement p3, which
keeps the 800 um limit on nets and the netlist of a1 but leaves out every
region change, routes like w1, so the limit is not the cause. The deskew
region accounts for about half of the overflow (p1), and holding the
``aclk`` and ``pclk`` sides of the crossings in the register and pixel
regions for the rest. At placement, p3 has setup slack at ss of +0.404 ns
on ``lclk``, +0.952 on ``aclk`` and +1.754 on ``pclk``, and p1 +0.266,
+0.955 and +1.439. The region changes therefore need another form, such
as larger regions that leave room for the logic between the crossing
registers, before a layout with them can be routed.

Tree and global route on p3
---------------------------

The scan stage and the tree ran on p3 with the flow of commit c22e8a9 (run
p3t), and global routing with
clock nets on met3 and met4 then ended without overflow in 195 s, on
4,577,018 um of wire. Its antenna repair found 1,819 violations and
inserted 7,320 diodes and 490 jumpers, although no net is longer than
800 um, so the long nets were not the main cause of the diodes of run r6.

The chains hold 1,246 to 1,248 flops on this netlist and end 765 to 965 um
from their pins. On estimated wires at ss the tree gives:

=======  ==============  ========  =========================
clock    arrival (ns)    skew      trial x3, with regions
=======  ==============  ========  =========================
lclk     2.919 - 3.587   0.668     3.062 - 3.666
pclk     2.790 - 3.025   0.235     2.794 - 3.010
aclk     3.804 - 4.056   0.252     2.293 - 2.511
lanes    2.249 - 2.665   0.345     2.325 - 2.650
=======  ==============  ========  =========================

Without the ``aclk`` region the ``aclk`` registers spread over the die
again and the tree's latest register comes 1.5 ns later, over the 3.5 ns
of the specification, which is the fault the region was meant to remove.
Setup at ss after the tree's repair is positive on every clock (worst
+0.096 ns on ``lclk``, TNS 0), and hold at ff is at least +0.107 ns.

Trunk spacing (trials ts1500 and ts2000)
----------------------------------------

The scan database of p3 took the tree again with the trunk repeaters
1,500 and 2,000 um apart, with the flow of commit cd00e25 otherwise. Each
repeater is a stage of about 0.5 ns at ss, more than the wire between two
of them, so fewer stages give the earlier latest register. Figures are at
ss on estimated wires, from ``reports/cts_clocks.rpt``, and setup slack at
ss after the tree's repair:

=======  ==============  ==============  ==============  ==============
trial    lclk (ns)       pclk (ns)       aclk (ns)       worst setup
=======  ==============  ==============  ==============  ==============
p3t      2.919 - 3.587   2.790 - 3.025   3.804 - 4.056   +0.096 (lclk)
ts1500   2.547 - 3.206   2.894 - 3.116   3.461 - 3.730   +0.210 (lclk)
ts2000   2.690 - 3.350   2.710 - 2.939   3.188 - 3.437   +0.186 (lclk)
=======  ==============  ==============  ==============  ==============

Hold at ff stays at or above +0.103 ns in both. The flow takes 2,000 um
(commit 90cdec5), which puts every clock under 3.5 ns on estimated wires
without the crossing regions, and turns the regions off by default, since
their placement does not route. The lane trees do not use the trunks and
are unchanged.

Run l1
------

Run l1 is ``make signoff`` in a clean checkout from an empty build folder,
on the present RTL (37,770 cells after scan replacement) and the flow of
commit 2cb9b20, which holds the trunk spacing of 2,000 um, the regions off
by default, the repair stage's convergence rule and the ECO round's pass
limit. Placement took 1,263 s on 12 threads (40,844 placed cells, 46% of
the core, worst setup at ss -0.706 ns on ``lclk`` before the tree), scan
152 s (chains of 1,259 to 1,262 flops, six lockup latches, ends 760 to
1,019 um from their pins) and the tree 320 s. On estimated wires at ss:

=======  ==============  ========  ============================
clock    arrival (ns)    skew      setup at ss after repair
=======  ==============  ========  ============================
lclk     2.658 - 3.319   0.661     +0.063
pclk     2.756 - 2.996   0.240     +1.794
aclk     3.089 - 3.342   0.253     +0.249
lanes    2.380 - 2.665   0.168 -   +3.474 and more
                         0.207
=======  ==============  ========  ============================

Hold at ff after the tree is at least +0.102 ns in func and in shift.

Global routing with the former layer adjustments (0.70, 0.35, 0.10 and
0.10 of met1 to met4) ended after 50 iterations and ten minutes with 366
overflows (met1 5, met3 98, met4 263), and the stage stopped the run, as it
should. The listed congested edges lie at x 3,100 and x 3,770 between
y 0 and 540, the dense east of the middle band, where 250 by 100 um bins
hold 50 to 59% cell area and the tracker's redesign added its cells. Three
global routes of the same tree compared other adjustments:

=======  ========================  ==========  ===========  ==========
trial    met1, met2, met3, met4    overflow    wire (m)     time
=======  ========================  ==========  ===========  ==========
l1       0.70, 0.35, 0.10, 0.10    366         5.16         9 min 47 s
grt_a    0.70, 0.25, 0.10, 0.05    354         n/r          9 min 4 s
grt_b    0.60, 0.30, 0.05, 0.05    0           4.62         48 s
grt_c    as l1, 100 iterations     n/r         n/r          stopped
=======  ========================  ==========  ===========  ==========

Trial grt_c was stopped at its 55th iteration. More room on the vertical
layers alone (grt_a) did not help, so the
horizontal demand set the overflow. The flow takes the adjustments of
grt_b (commit 2cb9b20), under which met1 carries 36% of its capacity
against 41% before, and run l1 went on from its tree with them.

Routing of run l1
~~~~~~~~~~~~~~~~~

Global routing then took 178 s without overflow on 4,623,793 um, and its
antenna repair inserted 6,635 diodes. Detailed routing on twelve threads
ended its twelve passes without a marker (25,865 at the first pass, 451 at
the sixth), on 3,670,300 um and 424,487 vias. It left 120 nets over the
antenna ratio. The second antenna round repaired them and routed again,
from 8,307 markers down to 3 (two met1 spacing markers at x 3,770 to
3,791, one met1 short to vssd1 at (2609.28, 429.52)), and left 4 antenna
nets, one of them the clock net ``clock_leaf_clone_105_out``. The stage took
4,372 s. On met1 to met4 it laid 1,150,533, 947,183, 1,405,733 and
156,904 um.

The repair stage rerouted the 70 nets at those markers. Its detailed route
stopped on a pin without an access point (DRT-1231), and the second
attempt, after the net of that pin was rerouted, began at 45,135 markers
and ended its twelve passes at 18,540 with 70 antenna nets. The new
convergence rule then stopped the rounds and kept the routed database
itself (3 markers, 4 antenna nets). The stage took 3,572 s, nearly all of
it in that round. The same stop in run f1 also began its second attempt
at about 22,700 markers, so an aborted detailed route seems to leave the
routes of many nets behind it undone; why it does has not been found.

ECO of run l1
~~~~~~~~~~~~~

The ECO round read the finished layout with the parasitics extracted at
each corner. Before it, setup at ss was -0.355 ns (20 endpoints, worst
``u_tracker.fraction[6]``) and hold -0.003 ns, with 1,884 slew, load and
fanout violations over the three corners. It resized or added 395 cells
(144 buffers for slew and load, 10 hold buffers, 3 cells resized for setup)
and rerouted 654 nets in 1,276 s. Detailed routing went from 5,113
markers at its first pass to 10 (six met1 and met2 spacing markers, four
met1 shorts), and 12 nets are over the antenna ratio, against 3 and 4
before the round. On the estimated wires of the new nets it leaves setup at
-0.002 ns, hold at +0.033 ns and 541 slew, load and fanout violations.

::

    figure                                 before      after
    setup wns (ns)                         -0.355     -0.002
    setup tns (ns)                         -4.446     -0.002
    hold wns (ns)                          -0.003      0.033
    slew, load and fanout violations         1884        541

Sign-off of run l1
~~~~~~~~~~~~~~~~~~

The sign-off run read the final database of the func ECO round, with the
recording of ``runs/signoff.csv``, beside ``make handoff`` and the own
checks. Setup and hold in func pass at every corner, and so do port skew,
``constrained`` and ``exceptions``, whose pending rows it asked to remove.
The scan outputs are now timed in func against the clock that ends each
chain. The remaining misses and their causes:

- Hold in shift at tt, -0.011 ns from ``test_si[6]`` to
  ``u_tracker.pll_freq[10]_reg/SCD``, one endpoint. The ECO repaired hold
  in func alone. Its new shift round (commit f853876), run on l1's final
  database, took shift hold from -0.281 ns to +0.033 ns with two cells in
  about 25 minutes on three threads, and its reroute left 0 markers where
  the func round had left 10.
- Slew over the limit on 422 pins at ss, 235 at tt and 126 at ff, worst
  the write masks of SRAM slice 5 at 7.978 ns against the 0.1 ns set for
  those pins. Synthesis maps constants to one conb_1 a value, and that one
  cell drove the write masks of all seven SRAMs over the die together with
  63 other loads. Placement now gives each tie load its own cell after
  global placement (commit 2cfb5b8: 63 high and 19 low on this netlist,
  legalized on l1's placed database). Done at the floorplan first (commit
  a09cc3e), the unplaced ties failed the power grid's connectivity check
  in continuous integration.
- Clock-pin slew at tt of 249 ps against 150 on 87 of 10,089 pins, and in
  the own clock report ``lclk`` at 3.924 ns with 1.428 ns of skew and
  ``aclk`` at 4.420 ns with 0.812 ns, where the tree had given 3.319 and
  0.661, and 3.342 and 0.253, on estimated wires. Global routing read no
  SDC, so it found no clock net (``GRT-0019 Found 0 clock nets``) and the
  setting that keeps clock nets on met3 and met4 did nothing. With the SDC
  read (commit f3717ca) it finds 1,847 clock nets and routes l1's tree
  without overflow in 3 minutes (trial grt_clk). The lanes (2.668 to
  2.939 ns, skew at most 0.310) and ``pclk`` (3.314 ns, skew 0.437) meet
  their limits extracted.
- Grid, LVS, the scan shift simulation and the hand-off LEF check all fail
  on two probe cells, a probec_p_8 (``wire11884``) and a probe_p_8
  (``wire12852``), that the ECO's repair_design inserted as long-wire
  repeaters. The dont_use pattern ``probe_*`` missed probec_p_8, and
  probe_p_8 was taken although it matched. Their met3 to met5 shapes are
  cut off from the grid and short to it, and the scan walk does not pass
  them. The pattern is now ``probe*`` (commit 373491a), and the ECO swaps
  any probe cell for a buf_8 before legalization (commit 1a32a84, which
  swapped both on l1's final database).
- Routing: 10 markers after the ECO round and the short of ``_11893_`` to
  vssd1 left by detailed routing; LVS finds the same shorts.
- 12 nets over the antenna ratio, worst 3,390.5 against 400 on met3.
- The hand-off SDC check failed on warning 469, the SRAM stand-in's derate
  above 2, which it now accepts (commit c82945e). Six Liberty arcs of
  ``test_so`` in shift at ss differ from the timer by up to 11.8 ps.
- DRC: 8 markers of 236 KLayout rules, six m1.2 and one m2.2 at the ECO
  round's routing markers, and one npc.2 at (2638.18, 346.64), where a
  decap_12 abuts the west edge of an and2_0, the pair of design review row
  L5 that commit 825b614 removes.
- IR drop: no figure, because the grid is not in one piece at the probe
  cell.

The verdict::

    SIGNOFF FAIL edp_rx (not signed off): 18 passed; failed: grid, routing, ir,
    lvs, constrained, exceptions; open: antenna, drc, slack, clocks, electrical

It recorded ``runs/signoff.csv``: setup slack +0.031 ns, hold slack
-0.011 ns, cell area 555,244 um2, wire 3,644,120 um and 146.6 mW. The run
took about five hours of wall time from synthesis to the verdict, of which
detailed routing 73 minutes, the repair stage 60, the ECO round 21 and the
sign-off run 67.

Run l2, up to global routing
----------------------------

Run l2 is ``make route-global`` from an empty build folder in a clean
checkout of commit 32fad4a, which adds to l1's flow the fixes above:
and2_0 left out, a tie cell for each load, the probe cells kept out, the
ECO's shift round, and global routing with the SDC. It took 2,346 s on ten
threads. Synthesis has no and2_0, and placement inserted 63 high and 19 low
tie cells (40,986 placed cells, worst setup at ss -0.092 ns on ``lclk``
before the tree). Global routing found 1,869 clock nets, routed them on
met3 and met4 without overflow on 4,604,266 um and inserted 6,666
diodes. On estimated
wires at ss after the tree:

=======  ==============  ========  ============================
clock    arrival (ns)    skew      setup at ss after repair
=======  ==============  ========  ============================
lclk     2.714 - 3.389   0.675     +0.146
pclk     2.685 - 2.913   0.228     +1.836
aclk     3.331 - 3.659   0.328     +0.696
lanes    2.247 - 2.672   0.256 -   +3.444 and more
                         0.278
=======  ==============  ========  ============================

Hold at ff after the tree is at least +0.102 ns. The ``aclk`` tree comes
0.317 ns later than in l1 on the same flow of trees, over its 3.5 ns limit
already on estimated wires, so the placement of the ``aclk`` side of the
crossings still sets it. Detailed routing did not run in this session.

The lanes' aclk registers (trial ae1)
-------------------------------------

In l2 the ``aclk`` spine ran from the root at the east end across the die,
because each lane's ``aclk`` registers (41 of settings and status and six
of its reset synchronizers) lay in its lane region. The taps of lanes 0 to
2 stood at x 680 to 2,777 um, and the latest register came 3.659 ns after
the port at ss. Trial ae1 placed the netlist of l2 again with only those
188 registers moved into the register block (floorplan option
``LANE_ACLK_EAST``, commit a7845c7), on four threads. The ``aclk`` taps
then stand at x 3,226 to 3,875 um, the crossing data to the lanes carries
the distance under the SDC's 10 ns bound, and global routing ended
without overflow on 4,635,392 um with 6,586 diodes (588 s). On estimated
wires at ss after the tree:

=======  ==============  ==============  ========================
clock    l2 (ns)         ae1 (ns)        setup at ss, l2 and ae1
=======  ==============  ==============  ========================
lclk     2.714 - 3.389   2.881 - 3.293   +0.146, +0.035
pclk     2.685 - 2.913   2.842 - 3.140   +1.836, +1.305
aclk     3.331 - 3.659   2.644 - 2.841   +0.696, +1.039
lanes    2.247 - 2.672   2.303 - 2.659   +3.444, +3.346
=======  ==============  ==============  ========================

Skew at ss fell from 0.675 to 0.412 ns on ``lclk`` and from 0.328 to
0.197 ns on ``aclk``. Hold at ff after the tree is at least +0.101 ns, and
the spread of the ``test_clk`` domain means in shift is 0.097 ns at ss.
The option is on by default since commit 10b371a. It is the third attempt
at the ``aclk`` insertion after the crossing regions (p1, which did not
route) and the trunk spacing (ts2000).

The repair stage's reroute (trial rp1)
--------------------------------------

In l1 the repair stage's first round rerouted 70 nets, inserted 19 diodes
straight after the incremental global route, and the router's first pass
found 18,599 markers, most of them on some 15 nets. Trial rp1 ran the same
round on l1's ``route.odb`` without the diodes, on three threads: the
first pass found 862 markers and the round ended with none and 2 antenna
nets, against the 3 markers and 4 antenna nets of detailed routing. The diodes now go in only
after the router has run in the session (commit 8dfd4a8), as in the route
stage, whose round in the same session took 120 antenna nets to 4. The
ECO rounds had no antenna repair, and run l1's ECO left 12 antenna nets.
They now get the same round after their router (commit ce80689). Trial
eco1 ran the ECO's ``func`` round with it on l1's finished database and
extracted parasitics, on three threads: the router left no marker and 14
antenna nets, and the antenna round inserted 50 diodes and ended with 6
markers and 1 antenna net, against 10 and 12 in l1's own round.

Run l4
------

Run l4 is ``make signoff`` from an empty build folder in a clean checkout
of commit 10b371a, which adds to l2's flow the lanes' ``aclk`` registers in
the register block, the ECO's antenna round and the repair stage's late
diodes. Its stages up to global routing repeat trial ae1 exactly: placement
1,184 s on twelve threads (40,867 placed cells, 46% of the core, worst
setup at ss -0.329 ns on ``lclk`` before the tree), scan 190 s (chains of
1,259 to 1,262 flops, six lockup latches, ends 538 to 927 um from their
pins), the tree 351 s and global routing 420 s without overflow on
4,635,392 um with 6,586 diodes.

Detailed routing took 8,151 s, against 73 minutes in l1. Its twelve passes
ended with 112 nets over the antenna ratio, and the antenna round in the
same session left 123 markers and 4 antenna nets. After eight passes of
that round, 181 of 276 markers lay between x 3,700 and 3,900 um and y 300
and 500 um, the band west of the register block where the link status
handshake and the counters meet the read multiplexer of ``u_regs``. Cells
fill 43% of that area at placement, so the wires, not the cells, crowd it.

The repair stage's round then rerouted the 520 nets at those markers, and
the first pass began at 38,657 markers and the second at 17,726, without
early diodes. The stage was stopped, and the rounds are now off by default
(commit bdc3d13). The ECO's ``func`` round added or resized 373 cells and
rerouted 608 nets, and its passes went from 40,031 to 19,109 and 17,767
markers, where l1's began at 6,541 and eco1's at 6,472. It was stopped as
not converging. In l1's repair round, whose passes stalled the same way,
ten nets of 28 to 104 pins, driven by placement buffers and one
``load_slew`` buf_16, carried about 1,000 markers each, so a few rerouted
nets that cannot find room again in a crowded band account for most of
them. Which nets carry l4's markers was not read.

The final database of l4 is therefore its detailed route without the ECO's
repair (``ECO_REPAIR=0``), so that sign-off reads the routed trees,
timing, power and the rest of that layout.

Sign-off of run l4
------------------

The sign-off run read l4's final database in both modes at every corner.
Crossings pass with the lanes' ``aclk`` registers moved, and so do the
power grid, IR drop and the checks that passed in l1. The misses follow
from the stopped ECO and from the crowded band:

- Setup at ss -0.851 ns on 22 endpoints in the tracker
  (``u_tracker.fraction[0]`` to ``fraction[11]``) and -0.124 ns at the
  output ``pll_freq[6]``; hold at tt -0.092 ns and at ff -0.081 ns on up
  to 14 endpoints (``u_parser.px_data[63]`` to the scan input of
  ``u_packets.s2_word[105]``), in both modes. In l1, whose ECO ran, setup
  was +0.031 ns and func hold positive at every corner.
- Slew over on 1,564 pins at ss, worst the ``test_mode`` net at the clock
  mux ``u_clocks.u_mux_rclk0`` (7.552 ns against 1.5), and capacitance
  over on 235 pins, worst 435 fF against 198.7, all of which the ECO's
  repair_design would have buffered.
- 4 antenna nets, ratios 423 to 595 against 400.
- Routing: 43 met1 and 1 met2 spacing markers, 28 met1 and 1 met2 shorts
  and 12 net shorts, most of them near (3,770, 420) um and some near
  (2,740, 550) um; LVS finds 9 shorts at the same places.
- Clock-pin slew at tt of 196.1 ps on 36 of 10,089 pins (249.0 on 87 in
  l1), worst ``u_packets.memory_data_q[7]_reg/CLK``.

The own clock report on the extracted final database:

=======  ===================  ===================  ===================
clock    l1 insertion, skew   l4 insertion, skew   l4 on estimate
=======  ===================  ===================  ===================
lclk     3.924, 1.428         3.955, 1.082         3.293, 0.412
pclk     3.314, 0.437         3.559, 0.441         3.140, 0.298
aclk     4.420, 0.812         3.494, 0.361         2.841, 0.197
lanes    2.668 - 2.939        2.651 - 2.941        2.574 - 2.668
=======  ===================  ===================  ===================

The ``aclk`` tree now meets its limits, and the ``test_clk`` spread in
shift is 0.355 ns against 0.4 (0.684 in l1). Extraction still adds 0.42
to 0.66 ns to every planted tree over its estimate, with the clock nets
on met3 and met4, so the clock wire model that the tree stage uses is
too kind to those trees. ``lclk`` and ``pclk`` miss 3.5 ns by 0.455 and
0.059 ns. The scan shift simulation, the reset simulation, the Gray bus
report and the hand-off LEF, netlist and SDC checks pass. The Liberty
check fails on the same six ``test_so`` arcs in shift at ss as in l1, now
by up to 15.0 ps against 10.

DRC finds 40 markers of the KLayout rules (34 m1.2, 4 m1.1, 1 m1.7 and
1 m2.2), all at the routing markers, and no npc.2 now that and2_0 is kept
out. IR drop is 1.74% on ``vccd1`` and 1.48% on ``vssd1``, and the power
at the workload 145.83 mW. The verdict::

    SIGNOFF FAIL edp_rx (not signed off): 20 passed; failed: grid, ir; open:
    routing, antenna, drc, lvs, slack, clocks, electrical

Grid and IR drop failed only because their pending rows from l1 found
nothing to hold; the rows are removed. The run recorded
``runs/signoff.csv``: setup slack -0.851 ns, hold slack -0.092 ns, cell
area 553,590 um2, wire 3,671,600 um and 145.83 mW. The sign-off run took
57 minutes on ten jobs, most of it in KLayout DRC.

Run l5
------

Run l5 is ``make signoff`` in a clean clone of commit 8bd556d, whose flow
differs from l4's only in the stages after detailed routing: a router
that stops on a pin without an access point (DRT-1231) ends its session,
and a fresh session reroutes that pin's net from the start
(``flow/sessions.sh``), and the ECO buffers ``test_mode`` and
``test_se``. In l4 the ECO's first attempt had stood at 4,064 markers at
80% of its first pass, as l1's did, before the router stopped on such a
pin; the retry in the same session then began at 40,031 markers, because
the stopped router had left the database without most of its wires. The
stalls that l4 blamed on the crowded band came from that retry.

The build folder of l5 started as a copy of l4's, so every stage up to
detailed routing was taken as it stood, by the digests of its inputs,
which l5's commit leaves unchanged; the route stage's digest file, which
had been removed from l4's folder, was written again from the same inputs
by hand. The repair stage (no rounds) took 6 s, the finishing stage 27 s,
extraction 195 s and the ECO 9,203 s.

- ``func`` round, three sessions. The first stopped at 90% of its first
  pass on the reset pins of ``u_hs_attributes.dst_data[33]`` and
  ``u_tracker.u_count_sync.second_stage[8]``, the second in its third
  pass on that of ``u_tracker.reference[9]``; each fresh session
  rerouted those nets with the rest. The repair: repair_design found 370
  slew, 54 capacitance and 7 long-wire misses and resized 216 cells and
  added 146 buffers, setup repair resized 5 cells on 21 endpoints, and
  hold repair added 19 buffers. 386 cells were added or resized and 629
  nets rerouted. The router's passes went 6,731, 1,234, 888, 315, 253,
  219, 215, 195, 174, 172, 130, 71 and 59 markers; 12 nets broke the
  antenna rule, and the antenna round took them to 4 at 124 markers. On
  the parasitics of the layout before it, the round put setup at ss from
  -0.851 to +0.064 ns, hold from -0.092 to +0.034 ns and its count of
  slew, load and fanout misses from 1,799 to 445.
- ``shift`` round, one session: 2 hold buffers (hold -0.054 to +0.036 ns
  in shift) and 4 nets. Its router reworked the whole layout's markers:
  65, 65, 65, 55, 55, 30, 30, 14, 13, 13, 13 and 0; the antenna round took
  the 4 antenna nets to none, and its passes ended at 0 markers. The ECO
  ended clean.

The make was stopped after the GDS, as in l4, and the recording sign-off
run, the hand-off and the own checks ran side by side from the same build
by hand.

Sign-off of run l5
------------------

=========================  =====================  =====================
figure                     run l4                 run l5
=========================  =====================  =====================
routing markers            123                    0
antenna nets               4                      0
LVS                        9 shorts               clean
KLayout rules              40 markers             clean
setup at ss                -0.851 (22 endpoints)  -0.655 (14 endpoints)
hold, every corner         -0.092 at tt           met
slew over, ss              1,564 pins             331 pins
capacitance over, ss       235 pins               31 pins
clock-pin slew at tt       196.1 ps, 36 pins      190.2 ps, 36 pins
lclk insertion, skew       3.955, 1.082           3.915, 1.083
pclk insertion             3.559                  3.531
aclk insertion, skew       3.494, 0.361           3.467, 0.369
IR drop vccd1, vssd1       1.74%, 1.48%           1.74%, 1.48%
=========================  =====================  =====================

Routing, antennas, DRC and LVS are clean for the first time, and hold is met at
every corner in both modes. What remains:

- Setup at ss -0.655 ns on 14 endpoints, all ``u_tracker.fraction``: the
  path from ``u_tracker.ratio_gap[0]`` is a carry chain of 11.4 ns at ss,
  launched at 3.86 ns from the far tap of the ``lclk`` spine
  (``lclk_spine_tap_13``, 1.13 ns) and captured at 3.00 ns from a near
  one (``lclk_spine_tap_9``, 0.58 ns). The ECO's setup repair read the
  parasitics of the layout before it and expected +0.064 ns; it does not
  extract again and repeat.
- Slew over on 331 pins at ss, of which 123 are SRAM inputs held to
  0.1 ns (line-buffer ``addr1`` pins up to 0.239 ns) and 95 antenna
  diodes, worst ``place9280/A`` at 3.591 ns; capacitance over on 31 pins,
  worst ``max_length13096/X`` at 195.6 fF against 81.49. The ``test_mode``
  net, 7.552 ns in l4, is no longer among them.
- Clock-pin slew at tt 190.2 ps on 36 pins, worst
  ``u_packets.memory_data_q[7]_reg/CLK``, whose net from a level-2 buffer
  of the ``lclk`` tree also reaches two registers 440 um north, across
  the packet SRAM.
- The own clock report: ``lclk`` 3.915 ns with 1.083 ns of skew and
  ``pclk`` 3.531 ns against 3.5 (see Clock resistance below).
- The hand-off Liberty check: 6 of 408 arcs, the ``test_so`` rise arcs in
  shift at ss, 10.2 to 15.0 ps from the timer against 10.

The scan shift simulation, the reset simulation and the Gray bus report
pass, as do the hand-off LEF, netlist and SDC checks.

The first sign-off run, at 8bd556d, also failed routing, antenna, DRC and
LVS, only because their pending rows from l4 found nothing to hold. With
those rows removed, the recording run at commit a66d163 (the same flow
files) ended::

    SIGNOFF OPEN edp_rx (not signed off): 26 passed; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

It recorded ``runs/signoff.csv``: setup slack -0.655 ns, hold slack
+0.036 ns, cell area 555,920 um2, wire 3,657,500 um and 145.86 mW. The
sign-off runs took 58 and 55 minutes, most of it in KLayout DRC. The own
checks at a66d163 gave the same figures as at 8bd556d.

Clock resistance (trials c0 and c1)
-----------------------------------

Run l4's extracted final database holds 1,846 clock nets on 287 mm of
wire: 80 mm on met1, 75 mm on met2, 102 mm on met3 and 30 mm on met4,
although global routing keeps clock nets to met3 and met4 (the leaf nets
reach their pins on met1 and met2, and the planted spines leave their
guides there too). Their extracted resistance averages 1.83 ohm/um with
the vias, fitted per layer as 2.80, 2.44, 0.445 and 0.384 ohm/um on met1
to met4, while the tree stage estimated clock wires at 0.157 ohm/um. The
worst ``lclk`` path of l4 shows where the 0.66 ns of ``lclk`` go: the
east half of the spine is one net of 3,506 um (361 um on met1 and 466 um
on met2) from ``lclk_trunk_east`` (clkbuf_16) to 11 taps, extracted at
2,321 ohm and 0.693 pF against 0.58 pF estimated, and its far tap
``lclk_spine_tap_13`` takes 1.14 ns against 0.61 ns estimated, with a
slew of 1.05 ns at its input.

Commit 72e6b7c made the clock resistance a setting (``CLOCK_WIRE_R``,
default unchanged) for these trials; the setting was taken out again
afterwards, so that the flow of the closing run is the one that built
run l5. The own clock report on l4's final database with estimated
wires at three resistances, against extraction:

==========  ===============  ===============  ===============
ohm/um      lclk, skew       pclk, skew       aclk, skew
==========  ===============  ===============  ===============
0.45        3.554, 0.501     3.401, 0.319     3.071, 0.213
1.0         3.795, 0.744     3.579, 0.466     3.160, 0.240
1.83        4.255, 1.093     3.932, 0.782     3.357, 0.348
extracted   3.955, 1.082     3.559, 0.441     3.494, 0.361
==========  ===============  ===============  ===============

No single value fits every tree, since the trunks lie mostly on met3 and
met4 and the leaves on met1 and met2; 1.0 ohm/um comes within 0.34 ns of
each. Trials c0 and c1 built the tree again from l4's scan database
(commit 72e6b7c, three threads) with the clock wires at 1.0 ohm/um, c0
with the repeater spacing of 2,000 um and c1 with 800 um, and were read
by the own clock report on estimated wires at the same resistance:

=====  ============  ===============  ===============  ===============  ==========
trial  spacing (um)  lclk, skew       pclk, skew       aclk             lclk setup
=====  ============  ===============  ===============  ===============  ==========
l4     2,000         3.795, 0.744     3.579, 0.466     3.160            +0.035
c0     2,000         3.935, 0.394     3.564, 0.323     3.136            +0.036
c1     800           4.121, 0.349     3.673, 0.319     3.285            +0.087
=====  ============  ===============  ===============  ===============  ==========

The l4 row is l4's tree read at 1.0 ohm/um; setup is the tree stage's
worst ``lclk`` slack at ss. A tree built with the higher resistance
halves the ``lclk`` skew, but its insertion does not fall, and closer
repeaters add their own delay (c1), as on the old model in trials x3, x4,
ts1500 and ts2000. The spacing is therefore not what limits insertion.
What remains on the path is the clock multiplexer ``u_clocks.u_mux_lclk``
(a mux2_2, 0.41 ns at ss), one clkbuf_16 loading a 3.5 mm spine with
11 taps (0.83 ns, then 1.14 ns to the far tap), and three levels of the
tree builder below each tap (1.5 ns). The next change is to the spine's
load: each root driving fewer taps, at the taps' centre, on met3 and met4
only.

The register block's west edge (trial h1)
-----------------------------------------

Most of l4's routing markers lay in one 80 um tile at x 3,740 to 3,820 um
and y 380 to 460 um, at the west edge of the register block. Read from
l4's routed database, the tile holds 56 a222oi and 32 a22oi gates of the
read multiplexer of ``u_regs``, 249 antenna diodes and 281 decaps, and 237
nets with a pin there come from west of x 3,700 um: 105 driven by the
``aclk`` registers of ``u_hs_link_status``, 20 by those of
``u_hs_pixel_status`` (both placed near x 3,540 um, outside the block)
and 110 by placement buffers. Its global-route guides on met1 and met2
are twice those of the tiles around it (282 against about 140 on met1
in a 20 um tile). The cells fill 43% of the area, so the wires, not the
cells, crowd it, and the register block's east half at x 3,920 to
4,060 um is nearly empty.

Trial h1 (commit 72e6b7c, four threads, to global routing) held the 470
``aclk`` registers of the two status handshakes in the register block
(``STATUS_ACLK_EAST=1``) and widened the block by a box of 300 x 268 um
west of it above lane 3 (``REGISTERS_WEST_UM=300``), so that the long
wires would be the crossing data, one flop input each:

=====================================  ==================  ==================
figure                                 l4                  h1
=====================================  ==================  ==================
global route overflow                  0                   0
global route wire (um)                 4,635,392           4,720,759
antenna diodes                         6,586               7,195
20 um tiles with 200 or more guides    43 met1, 6 met2     71 met1, 16 met2
hottest tile, met1 guides              282 (3,780, 420)    284 (3,560, 60)
worst setup at ss, placement           -0.329 lclk         +0.252 lclk
worst setup at ss, tree                +0.035 lclk         +0.149 lclk
=====================================  ==================  ==================

The crowding moved to the new box's south-west corner beside lane 3
(x 3,500 to 3,620 um, y 40 to 280 um) and spread over more tiles, with
more diodes, although timing at the tree improved. The rule does not
relieve the band, and both settings (in ``flow/floorplan.tcl`` of commit
72e6b7c, off by default) were taken out again. What concentrates the wires is the
read multiplexer itself: every status bit of the link, the lanes and the
pixel side meets its 32 outputs in one place. A multiplexer per source
group, placed with its sources, with a registered stage before the
register block (an APB wait state), would bring 32 wires a group to the
block instead of every bit; that is an RTL change and was not made.

The Liberty check on run l5's hand-off
--------------------------------------

The six ``test_so`` rise arcs at ss that failed the hand-off Liberty
check in l5 were a fault of the check, not of the views. Each view gives
its output pins the capacitance of the block's own port net (0.0027 pF
on ``test_so[0]``, whose net is 2.74 fF of wire), and a timer that reads
the view adds it to the load on the net before it looks up the clock to
output table. The table is built for that total: the arrival at the port
without a load, plus the driver's delay at each index point less its
delay at the pin capacitance. The check loaded the port in the block
with the index point itself, so the block's driver saw the point plus
the wire while the view was read at the point alone. The gap is the pin
capacitance times the slope of the driver's table, largest for the rise
of the ``buf_2`` driving ``test_so[0]`` at ss (5.3 ns/pF, 14.4 ps), and
every clock to output arc showed it, 1.5 to 15.1 ps, the view always the
faster.

For ``test_so[0]`` at ss in shift, without derates and with 0.0183 pF
set on the port, the timer gives ``_26791_`` (buf_2) 0.718 ns at an
effective 0.0209 pF and the port 8.49931 ns; with no load the port is at
8.37281 ns after 0.592 ns in the buffer. The view's table at 0.0183 pF
holds 8.48434 ns, and the same view instantiated in a parent with
propagated clocks and 0.0183 pF on its output reads the table at 0.0210
pF and gives 8.49876 ns. The derates, the clock's slew at the port, the
uncertainty and the parasitic reduction are not involved: with the pin
capacitance counted, every clock to output arc agrees within 0.9 ps, and
the fall arcs had the same gap at the slope of their own table (9.3 ps
on ``test_so[0]``).

The check now loads each output with the index point less the view's pin
capacitance (commit 0b158ed, first made in 27e61a7), and the view's table
is still read at its own index points. On l5's hand-off, with the same
views, SPEF and database:

==============  ========  ==========  ===================  ===================
port            load, pF  view (ns)   timer before (ns)    timer after (ns)
==============  ========  ==========  ===================  ===================
``test_so[0]``  0.01830   8.48434     8.49931 (+15.0 ps)   8.48481 (+0.5 ps)
``test_so[3]``  0.01830   7.81305     7.82353 (+10.5 ps)   7.81343 (+0.4 ps)
``test_so[7]``  0.01830   7.93787     7.94811 (+10.2 ps)   7.93800 (+0.1 ps)
``test_so[0]``  0.06076   8.71106     8.72616 (+15.1 ps)   8.71196 (+0.9 ps)
``test_so[3]``  0.06076   8.03856     8.04912 (+10.6 ps)   8.03913 (+0.6 ps)
``test_so[7]``  0.06076   8.16336     8.17370 (+10.3 ps)   8.16370 (+0.3 ps)
==============  ========  ==========  ===================  ===================

The check passes on all 408 arcs, every clock to output arc within -0.02
to +0.90 ps of its view. What remains is the wire's resistance to the
external load, which the view does not model (0.9 ps on ``test_so[0]``
at 0.0608 pF). Its sessions ran one after another on one thread each, by
hand rather than through ``scripts/check_liberty.sh`` (which runs three
at once), and the slow view in place of the fast one still fails it on
``func ff apb_pwrite setup rise``. The views were not written again, and
no ``make`` target ran.

A parent that keeps ``test_clk`` ideal reads the view's clock to output
less its clock tree path (6.079 ns at ss in shift), because the view
carries the block's clock insertion as ``max_clock_tree_path``. The
parent must propagate the block's clocks.

What failed or did not run
--------------------------

- Run l5 did not place, build the tree or route: it took l4's databases
  up to detailed routing from a copy of l4's build folder, whose route
  stage digest file had been removed and was written again by hand from
  the same inputs. Its make was stopped after the GDS, and the hand-off
  (``HANDOFF_FROM=``), the own checks and the sign-off run ran by hand.
- Run l5's first sign-off run, at 8bd556d, failed routing, antenna, DRC
  and LVS only on their pending rows from l4, which found nothing to hold;
  the rows were removed, and the recording sign-off run and the own checks
  ran again at commit a66d163, whose flow files equal 8bd556d's.
- In l5's ``func`` round the antenna round took 12 antenna nets to 4 but
  the markers from 59 to 124; the ``shift`` round's router then cleared
  them. The ECO keeps the database after its antenna round whatever its
  count, and does not compare it with the one before.
- The ECO repairs on the parasitics of the layout before it and runs once:
  l5's ``func`` round expected setup at +0.064 ns, and sign-off on the
  extracted result found -0.655 ns.
- Trials c0, c1 and h1 ran from commit 72e6b7c, whose trial settings were
  taken out again (commit c621958); no trial reached detailed routing.
- The clock-pin slew at tt has had fewer than three attempts of its own.
- Run l3 (commit d09469b, the flow of l2) was stopped in detailed routing
  once trial ae1 had shown the ``aclk`` tree under its limit, and run l4
  took its place from an empty build folder.
- Run l4's repair stage and its ECO ``func`` round were stopped as not
  converging. The make of l4 then ran again with the repair rounds off
  (commit bdc3d13, pulled into the run's checkout) and with
  ``ECO_REPAIR=0``, so its final database has no post-route repair and its
  ECO rounds did not run. Commits after 10b371a that l4 took in changed
  only the repair stage and the records.
- Run l4's make was stopped after the GDS, and the recording sign-off run,
  the hand-off (``HANDOFF_FROM=``, from the final database as it stood)
  and the own checks ran side by side by hand. A first ``make handoff``
  without ``ROUTE_THREADS=12`` began to route again, because the thread
  count is part of the route stage's inputs, and was stopped before it
  wrote a database.
- Which nets carry l4's routing markers, and why the planted trees come
  out 0.42 to 0.66 ns later extracted than estimated, were not traced.
- Run l1's first ``make signoff`` stopped, as it should, at the global
  route's overflow of 366. The run went on from its tree once the layer
  adjustments had changed (commit 2cb9b20); synthesis ran again because its
  script had changed, wrote the same netlist, and every stage up to the
  tree was taken as it stood.
- Run l1's ``make signoff`` was stopped after the GDS, and the hand-off,
  the recording sign-off run and the own checks ran side by side from the
  same build by hand, to save an hour. The own checks ended with the clock
  report, the scan shift simulation and the hand-off checks failing.
- The first continuous-integration run with tie cells per load (commit
  a09cc3e) stopped at the power grid, because the unplaced ties failed its
  connectivity check. The ties now come after global placement.
- No full run has the flow changes made after run l1.

- Trials x1 to x5 placed the netlist of RTL freeze, not the netlist with
  the changes after it.
- No trial reached detailed routing, so no figure above is extracted.
- The first closing run (commit a134e4c) stopped in placement, because
  the setting of the longest net had been dropped from
  ``flow/common.tcl`` while its comment was edited.
- Runs a1 and b1 stopped at the place stage's own SDC gate, which the
  note STA-0469 (a derate above 2, from the SRAM stand-in) tripped after
  the database was written. The gate now lets that note pass. Neither
  run went on to the tree.
- The first placements p1 to p3 were lost, because ``flow/place.tcl`` was
  edited while they ran and the timer read a cut script.
- Runs a1, b1, p1, p3, p3t and the trials ts1500 and ts2000 read the
  netlist that synthesis had left in ``build/flow``, which came from the
  RTL of commit f1b41fc: the function changes after freeze without the
  tracker's redesign and its review fixes. Synthesis wrote there whatever
  the flow folder, and a run in another folder took that file as a stand-in
  without synthesising its own RTL. The netlist of the present RTL has
  37,770 cells after scan replacement, 893 more (run l1). Synthesis now
  writes to the folder of its run, and the netlist defaults to that
  folder's own.
