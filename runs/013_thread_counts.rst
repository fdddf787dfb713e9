.. ------------------------------------------------------------------
.. 013_thread_counts.rst
.. The recorded layout rebuilt at other thread counts
.. ------------------------------------------------------------------

==========================================
Run 013: Layout at Four and Eight Threads
==========================================

1. Run
======

The layout of the release commit ``5952b4b`` was rebuilt from synthesis to
GDS twice more, each in a build folder of its own, with the thread count
given on the command line::

    make final FLOW_WORK=/var/cache/dulnain-fec/flow_t8 THREADS=8
    make final FLOW_WORK=/var/cache/dulnain-fec/flow_t4 THREADS=4

Every stage of both logs ran with its count (``NUM_CORES=8`` and
``NUM_CORES=4``). The builds took 3 min 52 s and 5 min 1 s.

2. Result
=========

The routed DEFs of both builds equal the recorded layout of runs 011 and
012 byte for byte.

=======  ====================================
Threads  MD5 of ``6_final.def``
=======  ====================================
4        ``5604edf4335a85c4fbfa0f55a2b619aa``
8        ``5604edf4335a85c4fbfa0f55a2b619aa``
12       ``5604edf4335a85c4fbfa0f55a2b619aa``
=======  ====================================

The Makefile keeps the count pinned at twelve. Sign-off was not run on
these two builds, since their layout is the one that runs 011 and 012
signed off. Counts other than four, eight and twelve were not tried.
