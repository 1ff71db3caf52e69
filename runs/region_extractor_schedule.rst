=========================
Schedule of the top (RTL)
=========================

``make bench-schedule`` on the RTL of b961aef, the RTL of its clean run (the
commit that adds the target changes the testbench and adds the probe, and no
RTL): the top testbench on the ``workload`` case (14 patches, 48 to 64
labels a tile) and the ``dense`` case (5 patches, about 100 labels a tile),
patches offered every 2,560 cycles, ``rec_ready`` high, Verilator, RTL with
the kit's SRAM models. Figures are cycles after each patch's first beat was
accepted, from patch 2 on. Every run ended with ``BENCH PASS``. The
specification's schedule (Schedule) takes its rows from these figures.

::

   build/bench/depth4/schedule/workload.events: patches 2 to 13, cycles after the patch's first beat
     first_merge    1124 to   2188  first merge into the patch's bank
     flat_start     4140 to   4394  flatten starts (last merges and seam pairs in)
     flat_end       4605 to   5065  flatten ends
     flush_start    4608 to   5068  flush requested
     flush_end      5444 to   5890  last flush beat of the four tiles
     last_clear     5448 to   5894  last lookup, which clears its parent entry
     rec_first      5464 to   5910  first record beat taken
     rec_last       5530 to   5924  trailer's last beat taken
   build/bench/depth4/schedule/dense.events: patches 2 to 4, cycles after the patch's first beat
     first_merge    1268 to   2001  first merge into the patch's bank
     flat_start     4206 to   4381  flatten starts (last merges and seam pairs in)
     flat_end       5007 to   5217  flatten ends
     flush_start    5010 to   5220  flush requested
     flush_end      6230 to   6601  last flush beat of the four tiles
     last_clear     6234 to   6605  last lookup, which clears its parent entry
     rec_first      6250 to   6621  first record beat taken
     rec_last       6366 to   6743  trailer's last beat taken
   build/bench/depth16/schedule/workload.events: patches 2 to 13, cycles after the patch's first beat
     first_merge    1124 to   2104  first merge into the patch's bank
     flat_start     4142 to   4287  flatten starts (last merges and seam pairs in)
     flat_end       4601 to   4957  flatten ends
     flush_start    4604 to   4960  flush requested
     flush_end      5446 to   5762  last flush beat of the four tiles
     last_clear     5450 to   5766  last lookup, which clears its parent entry
     rec_first      5466 to   5782  first record beat taken
     rec_last       5528 to   5793  trailer's last beat taken
   build/bench/depth16/schedule/dense.events: patches 2 to 4, cycles after the patch's first beat
     first_merge    1268 to   1895  first merge into the patch's bank
     flat_start     4168 to   4251  flatten starts (last merges and seam pairs in)
     flat_end       4976 to   5087  flatten ends
     flush_start    4979 to   5090  flush requested
     flush_end      6188 to   6479  last flush beat of the four tiles
     last_clear     6192 to   6490  last lookup, which clears its parent entry
     rec_first      6208 to   6507  first record beat taken
     rec_last       6324 to   6629  trailer's last beat taken
   exit 0

The latency does not grow from patch to patch at either depth. The last
clear of the ``dense`` case comes after cycle 6,144, at which the next patch
on the same bank starts merging, so its clears and those merges share the
bank's port. Nothing here is compared with a bound. The ``workload`` run of
``make bench-top`` and ``make bench-depths`` compares the interval.
