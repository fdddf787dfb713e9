.. ------------------------------------------------------------------
.. 005_shifter_paths.rst
.. Shifter paths of the routed block per block row
.. ------------------------------------------------------------------

=====================================
Run 005: Shifter Paths per Block Row
=====================================

1. Run
======

``make shifter-report`` read run 004's routed layout (``6_final.def``), the
slow-corner libraries, the SS parasitics written by ``make views`` and the
functional constraints with propagated clocks. For each block row it timed
every path of loop cycle A (syndrome registers through the forward rotator
to the lanes' candidate registers) and of loop cycle C (the lanes' delta
registers through the backward rotator and the scaling into the syndrome
registers), 192 endpoint registers a row and direction. The full table is
written to ``build/reports/shifter_paths.tsv``.

2. Results
==========

The table below gives the worst path into each endpoint register, summed
per row and direction. Wire delay is the sum of the net delays along the
path. Wire length is the routed length of the nets on the path, whole nets
with their branches to other loads, so it overstates the path's own
segments.

===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========
Row  Direction  Paths  Worst slack  Worst wire  Mean wire   Longest     Mean        Worst lane
                       (ps)         delay (ps)  delay (ps)  wire (um)   wire (um)
===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========
0    A          192    +149.7       33.2        15.0        171.5       118.5       11
0    C          192    +126.3       37.4        18.9        191.4       152.3       25
1    A          192    +134.9       20.0        12.2        151.7       115.8       5
1    C          192    +114.4       34.3        23.2        210.7       174.0       27
2    A          192    +265.5       21.8        12.1        167.5       107.8       28
2    C          192    +101.8       38.0        19.4        195.1       160.4       21
===  =========  =====  ===========  ==========  ==========  ==========  ==========  ==========

3. Reading
==========

Cycle C binds in every row. It carries the backward rotation, the scaling
of the delta and of the kept value and the addition, while cycle A is a
plain rotation since the registers hold the scaled syndromes (specification
section 4.2). The worst shifter path keeps 101.8 ps of the 1,000 ps period
at the slow corner, against 51.9 ps for the block's worst path, so the
shifters do not limit the clock. The slacks here come from the project's own
timing session and were not compared path by path with sign-off's.
