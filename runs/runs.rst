.. ------------------------------------------------------------------
.. runs.rst
.. Table of the runs of fec_decoder
.. ------------------------------------------------------------------

==================
Runs of the Block
==================

The table below lists every run that decided something. Grade 1g0 is the
1.0 GHz build, 1g2 the 1.2 GHz grade, eco a metal-only ECO on the
1.0 GHz build and cmp the compact derivative. Slacks are the worst of all modes
and corners that the run timed, in ps. Area is the
standard-cell area without fill, in um2. A record of each run stands beside
this table under its number.

===  =====  =======  ==================  ======  =======  =====  ========  ===  =====  ======================================
Run  Grade  Commit   Stage reached       WNS     TNS      Hold   Overflow  DRC  Area   Outcome
===  =====  =======  ==================  ======  =======  =====  ========  ===  =====  ======================================
001  1g0    3145f60  Synthesis           +4      0        .      .         .    5,879  45,776 cells, outline computed
002  1g0    ca5fd46  GDS, sign-off       +48.1   0        -33.9  0         0    7,083  SIGNOFF FAIL, 17 checks passed
003  1g0    e608472  GDS, sign-off       +51.9   0        +9.7   0         0    7,102  SIGNOFF FAIL on record only
004  1g0    e608472  GDS, sign-off       +51.9   0        +9.7   0         0    7,102  SIGNOFF PASS, figures recorded
005  1g0    e608472  Shifter report      +101.8  0        .      .         .    7,102  Cycle C binds, 101.8 ps left
006  1g0    da7769f  Clean make signoff  +51.9   0        +9.7   0         0    7,102  SIGNOFF PASS, 29 checks, record met
007  1g0    75bbd32  GDS, sign-off       +115.9  0        +5.4   0         0    7,220  Band fenced, SIGNOFF PASS, recorded
008  1g0    62ccfe5  Clean make signoff  +115.9  0        +5.4   0         0    7,220  SIGNOFF PASS, 29 checks, record met
010  1g0    645654e  GDS, sign-off       +115.9  0        +5.4   0         0    7,220  Outline fixed, same layout, PASS
011  1g0    1586e5c  GDS, sign-off       +72.7   0        +9.1   0         0    7,228  Scan input margin, PASS, recorded
012  1g0    5952b4b  Clean make signoff  +72.7   0        +9.1   0         0    7,228  Release 1.0, PASS, 29 checks
013  1g0    5952b4b  GDS, other threads  .       .        .      .         .    7,228  4 and 8 threads, DEF equals 011
014  1g2    cf8bfa6  Sign-off timing     -94.0   -35,855  +9.1   .         .    7,228  1.0 layout at 0.8333 ns, 1,019 misses
015  1g2    29bf9ce  Global placement    .       .        .      .         .    6,185  Loop at least +22.7 ps, band
016  1g2    29bf9ce  GDS, sign-off       +27.3   0        +7.8   0         0    .      Slack passes, scan_en slew fails
017  1g2    80a3bbe  ECO, sign-off       +29.3   0        +7.8   0         0    7,382  SIGNOFF FAIL, power workload not found
018  1g2    80a3bbe  ECO, sign-off       +29.3   0        +7.8   0         0    7,382  SIGNOFF PASS, 28 checks, recorded
019  1g0    98fd002  Clean make signoff  +72.7   0        +9.1   0         0    7,228  Release 1.1, PASS, DEF equals 011
020  1g2    98fd002  Clean make signoff  +29.3   0        +7.8   0         0    7,382  Release 1.1, PASS, DEF equals 018
021  1g0    78c43a2  GDS, sign-off       +83.8   0        +9.0   0         0    7,364  Spares, FAIL on 13 bench runs only
022  1g2    c6a8d15  ECO, sign-off       +22.7   0        +9.2   0         0    7,443  Spares, SIGNOFF PASS, recorded
023  eco    c6a8d15  ECO, sign-off       +83.8   0        +9.0   0         0    7,364  metal1 PASS, frozen, recorded
024  1g0    7da8431  Clean make signoff  +83.8   0        +9.0   0         0    7,364  Release 1.2, base and ECO PASS
025  1g2    7da8431  Clean make signoff  +22.7   0        +9.2   0         0    7,443  Release 1.2, PASS, DEF equals 022
026  cmp    e84db45  GDS                 +45.3   0        .      5         0    7,395  Three floorplans, third routes clean
027  cmp    e84db45  GDS, sign-off       +59.3   0        +8.3   5         0    7,395  Derivative, SIGNOFF PASS, recorded
028  1g0    1ed2b68  Clean make signoff  +83.8   0        +9.0   0         0    7,364  Release 1.3, base and ECO PASS
029  1g2    1ed2b68  Clean make signoff  +22.7   0        +9.2   0         0    7,443  Release 1.3, PASS, DEF equals 022
030  cmp    1ed2b68  Clean make signoff  +59.3   0        +8.3   5         0    7,395  Release 1.3, PASS, DEF equals 027
031  1g0    6cc1647  RTL simulation      .       .        .      .         .    .      Buffer reuse timeline, sink hold 612
===  =====  =======  ==================  ======  =======  =====  ========  ===  =====  ======================================
