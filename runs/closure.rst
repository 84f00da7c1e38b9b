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
grt_c    as l1, 100 iterations     stopped at iteration 55
=======  ========================  ==========  ===========  ==========

More room on the vertical layers alone (grt_a) did not help, so the
horizontal demand set the overflow. The flow takes the adjustments of
grt_b (commit 2cb9b20), under which met1 carries 36% of its capacity
against 41% before, and run l1 went on from its tree with them.

What failed or did not run
--------------------------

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
