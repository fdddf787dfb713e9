.. ------------------------------------------------------------------
.. runs.rst
.. Table of the layout and sign-off runs of fec_decoder
.. ------------------------------------------------------------------

==================
Runs of the Block
==================

The table below lists every run that decided something. Slacks are the
worst of all modes and corners that the run timed, in ps. Area is the
standard-cell area without fill, in um2. A record of each run stands beside
this table under its number.

===  ===========  ==================  ======  ====  ======  ========  ====  =====  =================================
Run  Commit       Stage reached       WNS     TNS   Hold    Overflow  DRC   Area   Outcome
===  ===========  ==================  ======  ====  ======  ========  ====  =====  =================================
001  3145f60      Synthesis           +4      0     .       .         .     5,879  45,776 cells, outline computed
002  ca5fd46      GDS, sign-off       +48.1   0     -33.9   0         0     7,083  SIGNOFF FAIL, 17 checks passed
003  e608472      GDS, sign-off       +51.9   0     +9.7    0         0     7,102  SIGNOFF FAIL on record only
004  e608472      GDS, sign-off       +51.9   0     +9.7    0         0     7,102  SIGNOFF PASS, figures recorded
005  e608472      Shifter report      +101.8  0     .       .         .     7,102  Cycle C binds, 101.8 ps left
006  da7769f      Clean make signoff  +51.9   0     +9.7    0         0     7,102  SIGNOFF PASS, 29 checks, record met
007  75bbd32      GDS, sign-off       +115.9  0     +5.4    0         0     7,220  Band fenced, SIGNOFF PASS, recorded
008  62ccfe5      Clean make signoff  +115.9  0     +5.4    0         0     7,220  SIGNOFF PASS, 29 checks, record met
010  645654e      GDS, sign-off       +115.9  0     +5.4    0         0     7,220  Outline fixed, same layout, PASS
011  1586e5c      GDS, sign-off       +72.7   0     +9.1    0         0     7,228  Scan input margin, PASS, recorded
012  5952b4b      Clean make signoff  +72.7   0     +9.1    0         0     7,228  Release 1.0, PASS, 29 checks
013  5952b4b      GDS, other threads  .       .     .       .         .     7,228  4 and 8 threads, DEF equals 011
===  ===========  ==================  ======  ====  ======  ========  ====  =====  =================================
