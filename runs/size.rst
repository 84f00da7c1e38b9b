Synthesis run s1: cell count and elastic depth
==============================================

The first synthesis of the complete RTL, with ``ELASTIC_DEPTH`` at its
planned 16, gave 35,384 cells (commit c466132), of which 9,420 were
flip-flops. After scan replacement and timing-driven placement with repair,
run p3 placed 35,911 cells, not counting 43,832 tap cells.

Each elastic-buffer entry costs one clock gate, 36 flip-flops and its share
of the 16-to-1 read multiplexer, about 55 cells a lane. A step of two
entries therefore moves the four lanes by about 440 cells, so 14 entries
would place about 35,470 cells and 18 about 36,350. The planned 16 is
nearest to the 36,000 placed cells of the plan, and it stays. These two
neighbouring counts are estimates from the entry cost and were not
synthesized.

The synthesized count lies well inside the size bar of 72,000 in the
limits, because the logic count that sign-off judges leaves out buffers and
ties (33,111 cells in the synthesis of commit 3fb2024).

At RTL freeze (RTL of commit 7e1dc59), synthesis gives 36,361 cells and the
timing-driven placement p6 (commit 3fa61e8) places 36,817 cells without
taps, 2.3% over the plan's 36,000. ``ELASTIC_DEPTH`` stays at 16.
