===============================
Region extractor specification
===============================

The region extractor finds defects in die-to-die difference images. It takes
128x128 patches of signed 8-bit pixels, marks the pixels that pass a bright or
a dark threshold, finds the 8-connected regions they form, and sends one
feature record per region (area, first moments, bounding box, intensity sum and
peak). It is built for IHP SG13G2 at 100 MHz, and the chip carries two of them,
one per half of the inspection sensor.

The block has two levels. The partition ``tile_labeler`` labels one 64x64
quarter of a patch (a tile) and is placed four times. The top
``region_extractor`` splits each patch into tiles, joins labels across the
tile borders in a union-find table, folds the tile features into per-defect
records and sends them east. Everything runs on ``clk`` except the APB slave,
which runs on ``pclk``. The ports, record formats and registers are given in
the region extractor interface specification.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - core clock ``clk``
     - 100 MHz (10 ns)
   * - APB clock ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
   * - sustained rate
     - one patch every 2,560 cycles with at most 64 labels per tile
   * - labels per tile
     - 1 to 255, 8 bits
   * - defect records per patch
     - up to 64
   * - placed cells (estimate)
     - 14,000 per partition, 16,000 at the top, 72,000 in all
   * - SRAM macros
     - four per partition and four at the top, 20 in all

Conventions
===========

A pixel is addressed as (row, column), and x is the column and y the row.
Coordinates in a tile run from 0 to 63 and in a patch from 0 to 127. Cycles
are ``clk`` cycles. A pixel is foreground when it is above ``thr_hi`` or below
``thr_lo``, both compared as signed 8-bit values, and its magnitude is its
absolute value (0 to 128, so -128 has magnitude 128). Background pixels add
nothing to any feature.

Patch format and tiles
======================

A patch is 2,048 beats of 64 bits in raster order, 16 beats per row. Beat *b*
carries row *b*/16 and columns 8(*b* mod 16) to 8(*b* mod 16)+7, with the
lowest column in the lowest byte. ``pix_last`` is high on beat 2,047 only.

Tile *t* (0 NW, 1 NE, 2 SW, 3 SE) holds rows 64(*t*/2) to 64(*t*/2)+63 and
columns 64(*t* mod 2) to 64(*t* mod 2)+63. Inside the tile the word address is
*w* = row x 8 + column/8, so a tile is 512 words. The patch stream alternates
between the two tiles of a half in bursts of eight words, which means that the
north tiles are full after beat 1,023 and the south tiles after beat 2,047.
For example, beat 24 is row 1, columns 64 to 71, and goes to NE as word 8.

Blocks and connectivity
=======================

The labeler works on 2x2 blocks. Block (*r*, *c*), with *r* and *c* from 0 to
31, holds the pixels a = (2r, 2c), b = (2r, 2c+1), c = (2r+1, 2c) and
d = (2r+1, 2c+1). A block is foreground when any of its pixels is. Two blocks
are joined only where foreground pixels touch as 8-neighbours, so a block
needs its own four bits, the foreground bits of pixel row 2r-1 (the line
buffer, 64 bits) and the right-hand pixels of the block to its left.

.. list-table:: Join rules (lb is the line buffer, L.b and L.d the left block's right column)
   :header-rows: 1
   :widths: 25 45 30

   * - neighbour
     - joined when
     - exists for
   * - U, block (r-1, c)
     - (a or b) and (lb[2c] or lb[2c+1])
     - r > 0
   * - UL, block (r-1, c-1)
     - a and lb[2c-1]
     - r > 0, c > 0
   * - UR, block (r-1, c+1)
     - b and lb[2c+2]
     - r > 0, c < 31
   * - L, block (r, c-1)
     - (a or c) and (L.b or L.d)
     - c > 0

Schedule
========

The table gives the steady state in cycles from the first beat of patch N,
with one patch every 2,560 cycles. The rows up to the south tiles' labeling
follow from one beat a cycle and two cycles a block. The later rows are the
block's own figures from ``make bench-schedule``, which paces the workload
case (48 to 64 labels a tile) at 2,560 cycles with ``rec_ready`` high, at
UF_QUEUE_DEPTH 4 and 16, and takes the cycle of each step from patch 2 on.
Every figure in the table is an estimate, and no testbench compares it. The
bound that the testbenches compare is the interval itself: the ``workload``
run fails when two trailers from the third patch on are more than 2,560
cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - cycles
     - work
   * - 0 to 1,024
     - north tiles filled
   * - 1,024 to 2,048
     - south tiles filled
   * - 1,024 to 3,100
     - north tiles labeled (1,024 blocks at two cycles each), merges into
       parent bank N mod 2, the first of them at 1,124 to 2,188
   * - 2,048 to 4,130
     - south tiles labeled, merges into the same bank
   * - until 4,140 to 4,400
     - last seam pairs and queued merges applied, and flatten starts
   * - until 4,600 to 5,070
     - flatten, in which every used label gets its root's defect index
   * - until 5,440 to 5,900
     - the four tiles flush their records, the reducer folds them into the
       record table and clears each looked-up parent entry
   * - 5,460 to 5,930
     - records sent, three beats each, from 20 cycles after the last flush
       beat, then the trailer
   * - 6,144
     - the north tiles of patch N+2 start merging into the same bank

With more labels the later rows move out. In the dense case (about 100
labels a tile) the flush runs to 6,190 to 6,600, and the trailer's last beat
is taken at 6,320 to 6,750.

A tile is flushed while the same partition labels the next tile, which is why
the feature table is shared by two tiles through the circular label
allocator. The parent banks set the limit. Each bank serves every other
patch and is busy from the first merges at cycle 1,024 to the last clear, at
5,900 at most in the workload case, so the two banks taking turns could
accept a patch every (5,900 - 1,024) / 2 = 2,440 cycles. The sustained
interval of 2,560 cycles therefore has (2,560 - 2,440) / 2,560 = 5% of
margin. In the dense case the last clear comes at up to 6,605, after the
merges of patch N+2 have started at 6,144, and the bank's one port then
serves the clears and the new merges in turn. The labeler is not the
limit. It needs 2,048 cycles a tile for its blocks and loses up to 128 more to
flush reads when every block is foreground (64 records, two cycles each).

The schedule is also budgeted in port cycles. A merge may cost at most 2.5
parent-bank cycles on average. The budget comes from the comb pattern (two
combs a tile, 64 labels and 62 merges), in which NW and NE each send a merge
every two cycles in lockstep while the seam unit adds its own. The queues
then fill and the tiles stall, and at 4 port cycles a merge the north tiles
overran the 2,560-cycle interval at a queue depth of 4 (design review, R10).
A merge on two roots, or on labels whose roots are cached, costs one read and
one write, and only the rest pay for find steps.

Partition: tile_labeler
=======================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - ``tl_fill``
     - writes ``px`` words into the fill bank at one per cycle, latches that
       bank's threshold pair with the tile's first word and checks
       ``px_last`` on word 511
   * - ``tl_pixbuf``
     - the two pixel banks (ping-pong by tile), the read path and the
       read-back port
   * - ``tl_thresh``
     - foreground bits, magnitudes and partial block features
   * - ``tl_label``
     - block labeling, the line buffer and the circular label allocator
   * - ``tl_feat``
     - the feature table and its read-modify-write pipeline
   * - ``tl_eqq``
     - union-find request queue of ``UF_QUEUE_DEPTH`` entries
   * - ``tl_edge``
     - edge entries for the seam unit
   * - ``tl_flush``
     - the flush stream
   * - ``tl_ctrl``
     - tile sequencing and status

Every partition input goes to a flip-flop and every output comes from one, so
the top budgets only the wire between.

Pixel buffer
------------

Each tile is held in one of two 512x64 banks (``u_pix_bank0`` and
``u_pix_bank1``, RM_IHPSG13_1P_512x64_c2_bm_bist). Tile parity 0 is filled
into bank 0 and parity 1 into bank 1. The fill bank is only written and the
label bank only read, so fill and labeling never meet on one port. The
arrangement follows the dual-bank local memory of the LEAP thesis (a
loop-pipelined coarse-grained reconfigurable architecture, chapter 2, the
dual memory bank), which is otherwise background to this design.

A pixel read takes three cycles from the address register to the block
register. The stages are the address register, the SRAM, the DOUT register
behind a 2:1 bank multiplexer with a registered select, and the block
register. Up to four cycles are allowed. The memo Pixel buffer rebank
maps the withdrawn 1024x64 macro to these banks.

Each pixel bank has its own threshold pair, written with the bank's first fill
word and selected with the label bank's registered select. We need two pairs
because the fill of the next tile overlaps the labeling of the current one by
about 540 cycles.

The read-back port reads one word of either bank for the APB debug window. It
shares the address and DOUT registers with the labeler, so a request is
accepted only in a cycle with no labeling read and no fill write to its bank,
and the word reaches a block register of its own with the latency of the pixel
read. The partition testbench measures the read latency on this port.

Labeling
--------

Blocks are scanned in raster order, one every two cycles. A background block
has label 0. A foreground block that joins no neighbour gets a new label. A
block that joins one or more labels takes the numerically smallest and sends a
merge pair for every other distinct label it joins: (min, mid) and then
(min, max) for three, (min, max) for two. At most three distinct labels can
meet in one block, for example above-left, above-right and left with the
column between them empty. In the same cycle every line-buffer entry, and the
saved left and upper-left labels, holding one of the larger labels is
rewritten to the smallest. After that rewrite two different labels in the line
buffer always belong to different sets, so a tile sends at most one merge
fewer than it has labels (63 at the sustained density).

Each block on the tile border also sends one edge entry per side it touches,
128 entries a tile including background blocks.

Label allocation and release
----------------------------

Labels are 8 bits, 1 to 255, allocated circularly (the label after 255 is 1).
A tile's labels therefore form the range first to first+count-1, possibly
wrapped, and the next tile of the same partition starts after it. The first
tile after reset starts at label 1.

A label returns to the allocator only when the top has folded its record and
cleared its parent entry, which the reducer signals per tile with
``fl_release``. A label is allocated only while fewer than 255 are
outstanding, and labeling stalls otherwise (``st_alloc_wait``). This keeps a
recycled label out of a parent bank that still holds its old link, whatever
the record channel is doing.

A tile that already holds 255 labels allocates no more. Every new component
then takes the tile's last label, and the tile is a cluster tile, which is
reported with its end marker and turns the whole patch into one cluster
record.

Feature table
-------------

``u_feat_lo`` and ``u_feat_hi`` (RM_IHPSG13_1P_256x64_c2_bm_bist) form 256
records of 128 bits, addressed by label, in tile coordinates. The record
layout is given in the interface specification. Each block's foreground
pixels are added to the block's label.

The update is a four-cycle read-modify-write: read at cycle 0, DOUT
registered at cycle 1, added at cycle 2 and written at cycle 3. Reads and
writes use alternate cycles, so one block every two cycles fits, and the two
updates in flight are forwarded to a read of the same label. A new label
writes its first record without a read. Flush reads take the read slots that
labeling leaves free and stall labeling when there are none.

Flush
-----

When the top asks for a tile (``fl_req``), the partition streams that tile's
records in allocation order, one label per beat, with the last one marked. A
tile with no labels sends a single empty beat.

Top: region_extractor
=====================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - ``rx_pix_in``
     - west-edge input registers, framing check, patch number, tile
       routing, a skid FIFO so that ``pix_ready`` comes from a register,
       and the pipelined pixel bus along the spine
   * - ``rx_apb``
     - APB slave on ``pclk`` with identification, control, thresholds,
       counters and the read-back window
   * - ``rx_cdc``, ``rx_rst``
     - synchronizer wrappers and handshakes, and the reset synchronizers
   * - ``rx_seam``
     - edge stores and pairing of the four seams and the centre corner
   * - ``rx_union_find``
     - receive queues for the four merge channels and the seam unit, the
       crossbar and the two bank engines
   * - ``rx_uf_xbar``
     - five request ports (four tiles and the seam unit) to two bank
       engines by patch parity, round robin
   * - ``rx_uf_bank`` (two)
     - engine and 1024x16 parent bank: merge, flatten, lookup, clear, and a
       sweep of every entry after reset
   * - ``rx_reducer``
     - patch sequencing, flush requests, folding into the record table
   * - ``rx_rec_out``
     - record beats, the trailer and the two-entry output stage

Input and framing
-----------------

``rx_pix_in`` counts beats 0 to 2,047 per patch and drives ``px_last`` on
each tile's own 512th word. It also restores framing. After an early
``pix_last`` it pads the rest of the patch with zero pixels while
``pix_ready`` is low (up to three beats of the next patch already wait in the
skid FIFO), and when beat 2,047 arrives without ``pix_last`` it
ends the patch there and discards beats up to and including the next
``pix_last``. The trailer flags such a patch as short or long, and the
framing counter counts it once. The pin register takes the core's threshold
pair with every beat and the skid FIFO carries it beside the beat, so a patch
gets the pair in force when its first beat was accepted at the pins, however
long that beat waits. The pair of beat 0 travels with the pixel bus and is
latched by every tile with its first word.

Seams
-----

A label's global index is {tile, label}, 10 bits. The seam unit stores both
sides of every seam, 32 entries each because tiles stall independently, and
tests each arriving entry against the other side's stored entries at indices
r-1, r and r+1 with the border pixels. Every pixel-touching pair is then
tested when its later member arrives. Storing one side is not enough, because
on the vertical seams the two sides alternate entry by entry and the
diagonals would be missed. At the centre the diagonal pairs NW-SE and NE-SW
are checked too. Repeated pairs are dropped.

Union-find
----------

There are two parent banks (``u_uf_bank0`` and ``u_uf_bank1``,
RM_IHPSG13_1P_1024x16_c2_bm_bist), one per patch parity, each with its own
engine. An entry is {parent[9:0], defect[5:0]} addressed by global index.
After reset both banks are swept to {index, 0}, one entry a cycle in each
bank.

Every link points the larger root at the smaller, so every parent is below its
child and a defect's root is its smallest global index. The bank's DOUT is
registered before any logic, so one find step takes two cycles. The engine
keeps two merges in flight and a small cache of recent roots, kept coherent
with every link, so that a merge whose labels are roots or cached costs one
read and one write. Compressed parents are written in free cycles.

The crossbar serves its five ports round robin. After a port's end marker
for a bank, that port is held for the bank until its flatten has finished.
Flatten starts when all five end markers are in and every earlier merge has
been applied. It visits the used labels in numeric order of the global
index, so a wrapped tile range is walked as two runs (1 upward to the end,
then first to 255). A root gets the next defect index and every other label
copies its parent's index, which is already final because the parent is
smaller. Indices saturate at 63, and the patch is then an overflow patch.

The engine serves merges of patch N+2 while patch N is still being reduced in
the same bank, because their labels are disjoint, and a flush never waits for
labeling. No patch therefore waits on a later one.

Records
-------

The reducer handles patches in order. When a bank has flattened, it sends
``fl_req`` to all four tiles and folds every flushed record into the record
table. The fold looks up the label's defect index, which also writes the
parent entry back to {itself, 0}, and adds the record to that defect with the
tile's offset (64 times the tile's column or row, and that times the area for
the sums). The bank is then clean for the patch after next without a sweep.
Once all of a tile's records are folded, the tile gets ``fl_release``.

``u_rec_lo`` and ``u_rec_hi`` (RM_IHPSG13_1P_64x64_c2_bm_bist) form 64
records of 128 bits in patch coordinates. Defect index *k* is the rank of its
root in increasing global-index order. More than 64 roots fold the rest into
record 63 and set the overflow flag. A cluster patch folds everything into
record 0 with the cluster flag. Records are sent in index order, three beats
each, and every patch ends with a three-beat trailer, so every patch gives at
least its trailer. A patch with no foreground sends only the trailer.

The output stage holds two beats. Its next states are computed ahead for
both values of ``rec_ready``, which drives no other logic and reaches only the
selects of the stage's load multiplexers through a buffer tree.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - func
     - shift
     - drives
   * - ``clk``
     - 10 ns
     - 40 ns
     - all core logic and the four partitions
   * - ``pclk``
     - 20 ns
     - 40 ns
     - the APB slave and its halves of the crossings

Every crossing between ``clk`` and ``pclk`` goes through a wrapper: two
flip-flops for a single bit, or held data with a toggle handshake for a
word, whose toggles pass three flip-flops. A crossing is constrained by
``set_max_delay 10 -ignore_clock_latency`` and ``set_false_path -hold``,
never by clock groups.

``rst_n`` and ``prst_n`` are active low. Each is asserted asynchronously in
its own domain and released through one synchronizer in ``rx_rst``, which is
bypassed to the raw pin in ``test_mode``. The partitions take the top's
synchronized ``rst_n``. Outside test mode each pin must stay low for at
least four ``pclk`` cycles (80 ns).

Either reset also clears the toggles and synchronizers of every crossing on
both sides, so that a reset of one domain alone never leaves a toggle pair out
of step. The other domain's reset must not clear a running flip-flop between
two clock edges, so it reaches each domain in two steps. A two-flop chain that
the pin clears at once holds a short pulse, and a second synchronizer reads
that chain, so the crossing reset is asserted and released at a clock edge of
the domain it resets, two or three cycles after the pin. The toggles pass
three flip-flops, so the reset always arrives before a toggle that the far
side's reset has cleared, and that toggle is never taken as a request. Held
words (the configuration copy, requests and responses) are reset only with
their own domain, so an APB reset leaves the core's thresholds as they were
until the resend after the reset delivers the reset values. ``core_active``
(STATUS[0] inverted) is the APB side's crossing reset, so STATUS[0] rises two
or three ``pclk`` cycles after ``rst_n`` falls and falls four or five after it
rises.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - All core logic and the partitions are reset. Patches in flight are
       lost, the counters clear, the patch number restarts at 0 and the
       labels at 1. The APB registers keep their values. ``pix_ready`` stays
       low until the union-find sweep and a full fetch of the configuration
       have finished. APB accesses to core resources end with PSLVERR while
       the core is in reset, or when the reset hits them while pending.
   * - ``prst_n`` alone
     - The APB registers and the snapshot registers are reset and PREADY is
       low during the reset. The core keeps running. Its configuration copy
       keeps its value until the resend after the reset, and the reset
       values apply from the first patch whose beat 0 is accepted after the
       resend has reached the core.

Clock trees
-----------

The partition's tree runs from its ``clk`` pin to 2,509 registers, 60 clock
gates and four SRAMs. Leaves drive at most eight sinks (the kit's fanout
limit), every buffer is sg13g2_buf_16, and the root is buffered every
100 um. Across the 1,363 um core that gives five or six buffer stages ahead
of a register, and a sixth and seventh behind each clock gate, so the
insertion delay is about 2.1 ns at the slow corner and 0.9 ns at the fast
one. The tree builder balances the gated branches only roughly against the
free ones, and that is most of the skew. A leaf that stood away from its
loads added 0.25 ns more, so the tree stage moves such leaves to their
loads and splits leaves whose loads lie in two groups (``flow/clock_leaves.tcl``).
The SRAMs hang 0.4 ns ahead of the registers at their pins on purpose
(hold on their data pins, time for the read), and are not counted in the
skew.

.. list-table:: Partition clock tree, sign-off parasitics of the clean run of a3db455 (``make clock-tree``)
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - register arrival (ns)
     - mean (ns)
     - skew (ns)
   * - slow
     - 1.805 to 2.484
     - 2.068
     - 0.679
   * - fast
     - 0.782 to 1.175
     - 0.906
     - 0.394

Skew is part of every path's slack, so it needs no bound of its own where
setup and hold pass. It does cost both: hold at the fast corner is held by
708 delay cells, and the slow corner's 0.68 ns is seven times the
partition's setup margin. The own check is meant to bound the skew at
about what the trees give, so that a tree that gets worse is caught. The
clean run of 2e4ef69 measured, on sign-off's parasitics (``make
clock-tree``):

.. list-table:: Clock trees, clean run of 2e4ef69
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock, level
     - slow (ns)
     - fast (ns)
     - skew slow / fast (ns)
   * - clk, partition
     - 1.804 to 2.485
     - 0.782 to 1.181
     - 0.681 / 0.400
   * - clk, top's own registers
     - 3.655 to 4.516
     - 1.602 to 2.059
     - 0.861 / 0.457
   * - pclk, top
     - 3.728 to 3.945
     - 1.617 to 1.719
     - 0.217 / 0.102
   * - clk, flat (18,844 registers)
     - 3.044 to 4.516
     - 1.335 to 2.059
     - 1.472 / 0.725

Flat, the partitions' registers arrive 0.66 to 0.74 ns before the top's
mean at the slow corner and 0.28 to 0.34 ns at the fast one (2e4ef69), and
0.57 to 0.81 and 0.23 to 0.40 ns in the clean run of 3fad7ad, where the
tree stage had balanced the two within 0.1 ns on its estimate: the top's
tree, as routed, is about 0.5 ns slower than the tree stage planned (README,
Open items). The bounds that ``make clock-tree`` sets on skew are derived
below (Skew bounds).

The flat figures follow from the levels. A copy's registers are clocked at
the arrival at its ``clk`` pin in the top plus their arrival from the
partition's own ``clk`` port, so the flat spread is the union of the top's
own range and, for each copy, that pin arrival plus the partition's range.
``make clock-tree`` composes these figures from the top's and the
partition's sessions and requires the flat ones to agree within 0.1 ns,
so that a timing view whose clock latency is not the partition's tree is
caught. The partition's session reads its constraints as its timing views
are written, without the clock port's driving cell. On the clean run of
3fad7ad each copy's flat arrivals lie 0.025 to 0.045 ns after the
composition at the slow corner and 0.004 to 0.017 ns at the fast one; flat
skew is 1.555 ns against 1.580 ns composed (slow) and 0.792 against
0.796 ns (fast). With the driving cell left in the partition's session the
composition came out 0.16 to 0.18 ns late at the slow corner, which is the
driver's own delay.

At the top the partitions' registers are clocked at the arrival at their
``clk`` pin plus the insertion delay of the partition's Liberty view. The
top's clock line to the four pins is a chain of buffers at most 400 um
apart, and the tree stage adds delay cells at the root of whichever side is
early until the mean arrival at the top's own registers is within 0.3 ns of
the partitions' mean at the slow corner. Flat across the hierarchy the
spread is therefore the top's own skew and the partitions' skew around two
means at most 0.3 ns apart on the tree stage's estimate. The top's clock
nets are routed on Metal4 and Metal5, and the tree stage estimates their
wires with those layers' resistance (2e4ef69); as measured above, the routed
tree does not keep that estimate.

Skew bounds
^^^^^^^^^^^

Each bound follows from the tree's structure and is set a little above what
that structure gives, so that a tree that gets worse fails ``make
clock-tree`` (the check first held loose bounds of 1.5 ns within a level
and 2.5 ns flat). Stage delays are those of the
partition's tree: 2.1 ns over five or six sg13g2_buf_16 stages and the pin's
wire is about 0.35 ns a stage at the slow corner, 0.15 ns at the fast one.

* Partition, 0.8 ns. The gated branches carry the clock gate and one more
  leaf stage than the free ones, and the tree builder balances them only
  roughly, so the spread is about those two stages, 0.7 ns at the slow
  corner; 0.1 ns is left for the wire of a leaf. Measured 0.676 to 0.681 ns
  (slow) and 0.394 to 0.400 ns (fast) in the clean runs of 2e4ef69, 4acb01b
  and 3fad7ad. The same bound holds for each partition copy in the flat
  design, whose tree is the partition's own.
* The top's own registers, 1.0 ns. The tree stage leaves the same two-stage
  residue (0.533 ns at the slow corner on its estimate in the 3fad7ad run),
  and the routed tree adds the detours of clock nets round the partitions,
  which the tree stage does not see: 0.32 to 0.38 ns between the tree stage
  and sign-off in the 4acb01b and 3fad7ad runs. Measured 0.861 ns (2e4ef69),
  0.908 ns (3fad7ad) and 0.860 ns (b077fee) at the slow corner; ``pclk``
  0.19 to 0.21 ns.
* Flat, 1.7 ns. The flat spread runs from the earliest partition register
  to the latest top register: the partition's early half-spread (about
  0.3 ns below its mean), the offset between the partitions' mean and the
  top's (at most 0.3 ns as the tree stage plans the balance), and the top's
  late half-spread (about 0.5 ns). As planned that is 1.1 ns. As routed the
  offset is 0.57 to 0.81 ns at the slow corner (3fad7ad), which gives the
  measured 1.472 ns (2e4ef69), 1.555 ns (3fad7ad) and 1.519 ns
  (b077fee); the bound allows an
  offset of up to 0.9 ns. The flat figure therefore misses the planned
  1.1 ns by about 0.45 ns.

Skew costs timing only where it lies across a path. The offset between
the partitions' registers and the top's is where it costs hold: a path out
of a partition is launched up to 0.8 ns before its top register captures
(slow corner), and the flat hold miss of the 3fad7ad run was such a path.
The top's closure passes give paths out of a partition 0.08 ns of hold
margin at every corner for that reason (from b077fee; flat hold +0.080 ns
at the slow corner and +0.015 ns at the fast one in its clean run); bringing the offset
itself down needs the top's tree balanced on routed parasitics, which is
not built (README, Open items).

Test
====

The design has full scan with muxed-D flip-flops (sg13g2_sdfrbpq_1) and runs
shift at 25 MHz on every chain. There are eleven chains. Each partition has
two (chains 0 and 1 in NW, 2 and 3 in NE, 4 and 5 in SW, 6 and 7 in SE), wired
straight from the top's scan ports. The top's own ``clk`` logic has chains 8
and 9 and its ``pclk`` logic chain 10. Chains are ordered by placement,
never mix ``clk`` and ``pclk`` flip-flops, and never end on the first stage of
a synchronizer.

Clock gates are sg13g2_slgcp_1, inserted by the synthesis script for register
groups that share an enable. Their test enable (SCE) is driven by ``scan_en``,
so every gated clock runs during shift.

Floorplan
=========

The first plan had a 1,300 x 1,100 um partition with 80 um SRAM channels, a
450 um spine, parent banks with their pins south and record halves 208.72 um
apart. The top's own cells came out at about 0.81 mm\ :sup:`2` instead of
0.29, so the spine grew and the partition was made wider and lower to keep
the top near-square. Global-route overflow then widened the port band, made
the centre channels and the record bands keep-outs, stood the record halves
120 um from the east partitions and moved the parent banks 200 um west. The
trial figures and the reasons are in Trial figures and the corrected plan
and in the run records. The subsections below describe what
``flow/tile_floorplan.tcl`` and ``flow/top_floorplan.tcl`` build at RTL
freeze. Locations are in um and sit on the site (0.48 um) and row (3.78 um)
grid.

Partition
---------

The partition die is 1,372.80 x 1,005.48 um. Its core is 1,363.20 x 997.92 um
from (4.80, 3.78), ten sites and one row inside the die. The partition is used
in orientation R0 with its ports on the south edge, which faces the spine. The
macros form a column on the west side, and the logic column on the east side
faces the centre channel of the top.

.. list-table:: Partition macros (sizes from the kit LEFs)
   :header-rows: 1
   :widths: 30 30 20 20

   * - instance
     - macro
     - size (um)
     - orientation
   * - ``u_pix_bank0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - R0, pins south
   * - ``u_pix_bank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - MX, pins north
   * - ``u_feat_lo``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - R0, pins south
   * - ``u_feat_hi``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - MX, pins north

The kit places all signal pins of these macros on one long edge, and their
obstructions block Metal1 to Metal4. The pixel banks face each other pins
inward across the pixel channel. Below them, the feature tables do the same
across the feature channel. The script sets both channels to 90 um, and the
row grid makes them 88.38 and 89.12 um. A partial blockage holds each channel
to 30% density. That leaves room for the register rows at the SRAM pins
(address, write data and DOUT), and keeps the adders, forwarding, labeler and
bank multiplexers in the logic column at the channels' east ends. A 5.2 ns
feature read can reach them there (see Timing budgets). Each macro has a
10 um halo with no rows and no placement.

.. list-table:: Macro column, north to south
   :header-rows: 1
   :widths: 50 30 20

   * - item
     - y (um)
     - height (um)
   * - core margin
     - 1,001.70 to 1,005.48
     - 3.78
   * - halo and spare row space
     - 981.36 to 1,001.70
     - 20.34
   * - ``u_pix_bank0``, R0
     - 790.02 to 981.36
     - 191.34
   * - pixel channel
     - 701.64 to 790.02
     - 88.38
   * - ``u_pix_bank1``, MX
     - 510.30 to 701.64
     - 191.34
   * - halo between the pairs
     - 500.56 to 510.30
     - 9.74
   * - ``u_feat_lo``, R0
     - 381.78 to 500.56
     - 118.78
   * - feature channel
     - 292.66 to 381.78
     - 89.12
   * - ``u_feat_hi``, MX
     - 173.88 to 292.66
     - 118.78
   * - halo
     - 163.88 to 173.88
     - 10.00
   * - port band
     - 3.78 to 163.88
     - 160.10
   * - core margin
     - 0 to 3.78
     - 3.78
   * - total
     -
     - 1,005.48

The script sizes the column as 160 + 2 x 191.34 + 2 x 118.78 + 2 x 90 +
3 x 10 = 990.24 um, and the outline is never lower than that plus two rows
(997.80 um). Across, the column runs from x 14.88 (the core edge and a halo,
on the site grid) to 799.36, and its halo ends at 809.36. The logic column is
therefore 1,368.00 - 809.36 = 558.64 um wide over the full core height. The
channels are 784.48 x 88.38 = 69,332 um\ :sup:`2` and
784.48 x 89.12 = 69,913 um\ :sup:`2`.

The port band under the column carries the pixel and read-back wires east to
the logic column. At 113 um its Metal3 and Metal5 tracks overflowed where it
meets the logic column (run record tile_labeler: routing), so it is 160 um.
The pins stand on the south edge in groups, with each group's length of edge in
proportion to its pin count. From west to east, the groups are pixel,
read-back, control, merge, edge and flush, in the order of their users at
the top.

The outline comes from the synthesized area at 52% utilization and a width
of 1.37 times the height. The cells are 226,649 um\ :sup:`2` and the macros
2 x 150,102 + 2 x 93,181 = 486,566 um\ :sup:`2`, so the area is
713,215 / 0.52 = 1,371,567 um\ :sup:`2`. The height is
sqrt(1,371,567 / 1.37) = 1,000.57 um (above the column's 997.80 um), rounded
up to an even number of rows, which gives 1,005.48 um. The width is
1,371,567 / 1,000.57 = 1,370.78 um, rounded up to 4.8 um steps, which gives
1,372.80 um. At the floorplan the core is 52.4% used (the script prints 51.7%
against the die). The cells fill 28% of the 0.805 mm\ :sup:`2` outside the
macros and their halos. With the 335,980 um\ :sup:`2` of cells of the final
partition (run table, e5a3e20), those figures are 60.5% and 42%.

Top
---

The four partitions sit around a horizontal spine that runs from the west
edge to the east edge. NW is placed at R0 at (20.16, 1,723.68) and NE at MY
at (1,422.72, 1,723.68) above the spine. SW is placed at MX at (20.16, 18.90)
and SE at R180 at (1,422.72, 18.90) below it. Every partition's port edge
therefore faces the spine, and its logic column faces the centre channel.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 40 60

   * - item
     - derivation
   * - margins
     - 42 sites = 20.16 um east and west, 5 rows = 18.90 um north and south
   * - width
     - 2 x 1,372.80 + 29.76 + 2 x 20.16 = 2,815.68 um (core 2,775.36 um
       from x 20.16)
   * - height
     - 2 x 1,005.48 + 699.30 + 2 x 18.90 = 2,748.06 um (core 2,710.26 um
       from y 18.90)
   * - area
     - 7.738 mm\ :sup:`2`, aspect 1.025
   * - centre channels (north and south)
     - 62 sites = 29.76 um wide (x 1,392.96 to 1,422.72), 1,005.48 um long
   * - spine
     - 185 rows = 699.30 um (y 1,024.38 to 1,723.68),
       2,775.36 x 699.30 = 1.941 mm\ :sup:`2`

The channels carry only wires: the APB wires from the north edge in the
north channel and the scan wires from the south edge in the south one. Each
is a hard placement blockage except for 120 um at the die edge (y 2,609.16
to 2,729.16 and y 18.90 to 138.90). That end holds the port buffers of the
APB or scan pins, and in the north the delay cells at the ``pclk`` root.
Cells that global placement had put in the channels pushed the top's wires
over the partitions (run record region_extractor: global route overflow in
the channels). The ends were first 40 um, but the clock-tree stage could not
legalize two port buffers and two ``pclk`` delay cells in them. Rows stop
2 um short of every partition and SRAM, and the SRAMs' 10 um halos are
placement blockages.

The spine holds ``rx_pix_in`` with the pixel and ``clk`` pins at the west
edge, then the seam unit, the crossbar, and the parent banks with their
engines west of the centre. The reducer, both record halves and
``rx_rec_out`` with the ``rec_*`` pins are at the east edge. The pixel bus
has a register stage about every millimetre of the spine.

The parent banks (RM_IHPSG13_1P_1024x16_c2_bm_bist, 236.8 x 336.46 um with
pins south at R0) are turned to face each other across the engines.
``u_uf_bank0`` is placed at R90 with its pins east (x 771.36 to 1,107.82), and
``u_uf_bank1`` at R270 with its pins west (x 1,308.00 to 1,644.46). Both span
y 1,254.96 to 1,491.76, which leaves 230.58 um of spine south of them and
231.92 um north. The engine gap is 200.18 um (180.18 um between the halos). The
pair is centred 200 um west of the die centre (x 1,407.84). When the pair was
centred, bank 1 left 157 um to the record table, and the flush data of all
four partitions overflowed global routing there on its way east.

The record halves (RM_IHPSG13_1P_64x64_c2_bm_bist, 784.48 x 64.36 um) run
from x 2,001.12 to 2,785.60, so their halo reaches the east core edge.
``u_rec_hi`` is placed at MX with its pins north (y 1,145.34 to 1,209.70), and
``u_rec_lo`` at R0 with its pins south (y 1,538.46 to 1,602.82). They face
each other 328.76 um apart, and the reducer stands between them. Each half
stands 120 um from its east partition (120.96 um south and 120.86 um north
on the row grid). The east partitions' pixel and read-back pins lie over the
halves. The blockages and Metal5 stripes of the halves leave those wires only
the band between each half and its partition. Both bands are hard placement
keep-outs from x 1,991.12 to 2,795.52 (804.40 um), and they hold wires only.
Bands of 40 um overflowed along their length. Bands of 120 um that were open
to placement drew union-find and reducer cells, whose wires crossed the
halves upright.

The spine is sized from the top's own cells A: A x 1.25 (placement padding
and repair buffers) must fill at most 60% of the free area. Up to the RTL
freeze the height was taken as (A x 1.25 / 0.60 + M - C) / 2,775.36, in
whole rows and no less than 450 um. M is the SRAMs with their 10 um halos,
2 x 356.46 x 256.8 + 2 x 804.48 x 84.36 = 318,810 um\ :sup:`2`. C is the
channels, 2 x 29.76 x 1,005.48 = 59,846 um\ :sup:`2`. The frozen 185 rows
match A = 802,250 to 807,286 um\ :sup:`2`. The floorplan script now holds
the 185 rows and prints the fill. The top of b961aef has A = 815,088
um\ :sup:`2`, 60.6% by the rule, which would have given 187 rows. The rule assumes
1,940,809 - 318,810 + 59,846 = 1.68 mm\ :sup:`2` of placeable area, but the
channels are blocked except their ends, and it leaves out the record bands
and the 2 um keep-outs along the partitions. The table gives the placeable
area that is actually built.

.. list-table:: Placeable spine
   :header-rows: 1
   :widths: 70 30

   * - item
     - area (um\ :sup:`2`)
   * - spine, 2,775.36 x 699.30
     - 1,940,809
   * - SRAMs with their halos (M)
     - -318,810
   * - record bands outside the halos, 804.40 x (110.96 + 110.86)
     - -178,432
   * - 2 um keep-outs along the partitions outside the bands,
       2 x 2 x (2 x 1,374.80 - 804.40)
     - -7,781
   * - channel ends outside the keep-outs, 2 x 120 x (29.76 - 2 x 2)
     - +6,182
   * - placeable spine
     - 1,441,969 (1.44 mm\ :sup:`2`)

The top's cells therefore fill about 56% of the placeable spine, or 70%
with the 1.25 allowance, not 60%. Holding 60% would need a spine of about
785 um. The spine is not resized, because the outline is frozen and
placement and global routing passed (d60ab5c placed at +0.580 ns, and global
routing had no overflow after the bank move). The spine density is watched
as hold and repair cells are added. The top macros themselves are
2 x 79,674 + 2 x 50,489 = 260,326 um\ :sup:`2`.

Layers and power
----------------

The partition routes signals on Metal2 to TopMetal1, has its rails on Metal1
and straps on TopMetal1, and brings its supply pins out on TopMetal1. Metal5
straps run only over the SRAM column, where they cross the SRAMs to reach
their Metal4 supply pins.
The top routes signals on Metal2 to TopMetal1 and uses TopMetal2 for power
only, which joins the partitions' TopMetal1 pins.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The partition may drop 1.5% from its TopMetal1 pins to any
cell, and the top 1.5% from its own supply pins to the partition pins and to
its own cells.

Timing budgets
==============

The budgets are for the slow corner (1.08 V, 125 C) at 10 ns, with 0.3 ns of
setup uncertainty and 5% derate. SRAM DOUT times are the planned figures at
the slow corner. The time left is 10 - 0.3 - 1.05 x DOUT, before the setup of
the capturing flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - 1024x16 parent bank DOUT, 7.1 ns
     - 2.2 ns left, so DOUT goes straight into a register
   * - 512x64 pixel bank DOUT, 6.4 ns
     - 3.0 ns left for the 2:1 bank multiplexer and the wire to the DOUT
       register
   * - 256x64 feature and 64x64 record DOUT, 5.2 ns
     - 4.2 ns left, enough for the wire from the channel to the logic column
   * - pixel read
     - 3 cycles from address register to block register (4 allowed)
   * - feature read-modify-write
     - 4 cycles with forwarding, one block every two cycles
   * - parent find step
     - 2 cycles
   * - merge
     - 2.5 parent-bank cycles on average
   * - ``pix_*`` inputs
     - 4.5 ns outside, into registers at the west edge
   * - ``pix_ready``, ``rec_valid``, ``rec_data``, ``rec_last``
     - from registers
   * - ``rec_ready``
     - 3.5 ns inside (3.2 ns after uncertainty), through a buffer tree of
       fanout 8 at most to the output stage's load selects (about 1.9 ns
       estimated)
   * - APB
     - 8 ns in and 8 ns out of the 20 ns period, and no path from an input to
       an output
   * - partition ports
     - register to register, the top budgets only the wire
   * - crossings
     - 10 ns maximum delay

Sizing parameter
================

``UF_QUEUE_DEPTH`` is the number of entries in each tile's union-find request
queue. It is a constant in ``rx_pkg`` because the hardened partition takes no
parameter override. The plan is 8, and 4 to 16 are accepted. The patch rate
must hold at a depth of 4, and ``make bench-depths`` runs the workload and
comb cases at 4, 8 and 16. The depth moves the partition by only about 400
cells, so it is set at trial synthesis within 4 to 16 to come nearest to the
planned size, and no logic is added to reach a size.

.. list-table:: Cell estimates
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - placed cells
     - SRAM area
   * - ``tile_labeler``
     - 14,000 (about 7,000 logic cells before buffering)
     - 0.487 mm\ :sup:`2`
   * - ``region_extractor``, own logic
     - 16,000
     - 0.260 mm\ :sup:`2`
   * - whole block
     - 72,000
     - 2.207 mm\ :sup:`2`

Counted from the units without ABC's buffers, a partition may land nearer
8,000 to 9,000 placed cells. Trial synthesis counts the cells per module, and
if the design is still off after the depth is set, the planned size and the
outline are corrected.

Trial figures and the corrected plan
====================================

The first synthesis and placement of both levels put the partition close to
its estimate and the top far above it, so the plan above is corrected here.
These figures come from the placement runs listed in the run table of the
repository and are not final.

.. list-table:: Trial figures
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan
     - trial
   * - partition, synthesized cells (without ABC's buffers)
     - about 7,000 logic cells
     - 9,007 (8,114)
   * - partition, placed cells at UF_QUEUE_DEPTH 16
     - 14,000
     - 12,797
   * - top own logic, synthesized cells (without ABC's buffers)
     - 16,000 placed
     - 29,852 (26,847)
   * - top own flip-flops
     - not estimated
     - 9,192, of which the seam stores and FIFOs hold about 3,400
   * - partition outline
     - 1,300 x 1,100 um
     - 1,372.80 x 1,005.48 um
   * - spine height
     - 450 um
     - 703.08 um
   * - top outline
     - 2,630 x 2,650 um
     - 2,815.68 x 2,751.84 um

.. list-table:: Partition synthesis by queue depth
   :header-rows: 1
   :widths: 25 25 25 25

   * - UF_QUEUE_DEPTH
     - cells
     - without ABC's buffers
     - ``tl_eqq`` cells
   * - 4
     - 7,951
     - 7,211
     - 354
   * - 8
     - 8,347
     - 7,547
     - 750
   * - 16
     - 9,007
     - 8,114
     - 1,410

UF_QUEUE_DEPTH is set to 16. At depth 8 the partition placed 11,894 cells,
and the queue adds about 940 cells from 8 to 16, so 16 comes nearest to the
planned 14,000. The patch interval measured by the top testbench
(``make bench-depths``, workload case) is 2,368, 2,336 and 2,288 cycles at
depths 4, 8 and 16, and 2,424, 2,392 and 2,352 on the comb case.

The top's own cells need about 0.81 mm\ :sup:`2` after scan replacement, so
the spine is sized from that area at 60% and grew to 703 um. With the plan's
1,300 x 1,100 um partition the top would then be 0.89 as wide as it is tall,
so the partition keeps its 52% utilization but is made wider and lower (width
1.37 times the height), which brings the top to an aspect of 1.02. The band
under the partition's SRAM column is 160 um, because at 113 um the pixel and
read-back wires overflowed where it meets the logic column. The 30 um
channels between the partitions are placement keep-outs except 120 um at the
die edge for the port buffers, because cells placed there pushed the top's
wires over the partitions. The ends were first 40 um. They were widened to
120 um because the clock-tree stage could not legalize two port buffers and
two ``pclk`` delay cells in 40 um.

Placed cells by kind
--------------------

The plan estimated 14,000 placed cells for the partition and 16,000 for the
top. The partition synthesizes to 8,114 cells without ABC's buffers, and
its final database holds 14,848 placed cells without fill and decap. The
table gives them by kind, as ``make cell-breakdown`` (``flow/cell_breakdown.tcl``)
sorts them: a cell of the synthesized netlist keeps its name, and every
other cell is named by the step that inserted it.

.. list-table:: Partition placed cells, clean run of a3db455
   :header-rows: 1
   :widths: 40 20 40

   * - kind
     - cells
     - comes from
   * - logic
     - 5,526
     - synthesis
   * - flip-flops
     - 2,509
     - synthesis, all scan flip-flops after scan replacement
   * - clock gates
     - 60
     - synthesis
   * - clock tree
     - 985
     - tree stage, with 15 split leaves
   * - clock balance delay cells
     - 60
     - tree builder
   * - hold delay cells
     - 708
     - hold repair of the tree and route stages, 2 from the closure round
   * - repair buffers
     - 3,724
     - electrical and setup repair, port buffers
   * - tie cells
     - 1,084
     - one beside each tied pin, 853 of them at the SRAMs' parked pins
   * - antenna diodes
     - 188
     - antenna repair on the global routes
   * - decap
     - 15,371
     - route stage, 40% of the free sites (not counted above)

The top's breakdown comes from the same target on its final database. At
the first sign-off the top placed 46,792 cells against 28,786 synthesized;
of the difference, the flow since a3db455 no longer adds the ECO rounds'
repeaters and sizing buffers round the crossbar (its request registers sit
on their drivers) or the input-port step's delay gates (the flow's hold
margin on inputs replaces them), while the partition-edge diodes (1,311 in the clean run)
stay.

RTL freeze
==========

The RTL was frozen at b696bd9, which fixed the reset crossings found by the
second review of the plan. Every later RTL change needs a reason from a
report, a review or a failing test, and is named in the run table with that
reason. One has followed: b961aef, in ``rx_pix_in``, takes a patch's
threshold pair at the edge that accepted its beat 0, with the top testbench
run ``thresh_boundary`` failing before it.

The outlines are fixed with it. The partition is sized at 52% utilization of
its synthesized cells and SRAMs (52.4% at the floorplan), and the top keeps
the channels at 29.76 um.

.. list-table:: Fixed outlines
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - die (um)
     - core (um)
     - notes
   * - ``tile_labeler``
     - 1,372.80 x 1,005.48
     - 1,363.20 x 997.92, from (4.80, 3.78)
     - R0, ports on the south edge
   * - ``region_extractor``
     - 2,815.68 x 2,748.06
     - 2,775.36 x 2,710.26, from (20.16, 18.90)
     - aspect 1.02, spine 699.30 um, channels 29.76 um

The floorplan inside these outlines may still change. Since the trial
placement the record halves of the top stand 120 um from the east partitions
with the bands between them kept for wires, and the parent banks sit 200 um
west of the centre, both to clear global-route overflow (see the route
records in the repository). The union-find crossbar's 40 request registers
are placed on their D drivers, the crossbar's ``a22oi_1`` multiplexers,
before legalization. Placed freely they went beside engine 0 on the far
side of bank 0, up to 418 um from their drivers, and a wider gap between
the banks that would hold the engines overflowed global routing (design
review, Review of the union-find floorplan change).
