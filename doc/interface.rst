========================================
Region extractor interface specification
========================================

This document gives what is seen at the ports and registers of both levels,
fully enough to verify from. A transfer on any valid/ready pair happens on a
rising edge of its clock at which both valid and ready are high. All ports of
both levels are synchronous to ``clk`` except the APB ports, ``pclk`` and the
resets.

Top ports
=========

.. list-table:: ``region_extractor``
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asserted asynchronously
   * - ``pix_valid``
     - in
     - 1
     - west
     - a pixel beat is offered
   * - ``pix_ready``
     - out
     - 1
     - west
     - the block takes the beat, from a register
   * - ``pix_data``
     - in
     - 64
     - west
     - eight pixels, lowest column in the lowest byte
   * - ``pix_last``
     - in
     - 1
     - west
     - last beat of a patch (beat 2,047)
   * - ``rec_valid``
     - out
     - 1
     - east
     - a record or trailer beat is offered
   * - ``rec_ready``
     - in
     - 1
     - east
     - the receiver takes the beat
   * - ``rec_data``
     - out
     - 64
     - east
     - record or trailer beat
   * - ``rec_last``
     - out
     - 1
     - east
     - last beat of a patch's output (trailer beat 2)
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock
   * - ``prst_n``
     - in
     - 1
     - north
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``
     - in
     - 1
     - north
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - north
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - north
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - read data
   * - ``apb_pready``
     - out
     - 1
     - north
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - transfer failed
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 11
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 11
     - south
     - chain outputs

Chains 0 to 7 are the partitions' (NW 0 and 1, NE 2 and 3, SW 4 and 5, SE 6
and 7), chains 8 and 9 the top's ``clk`` logic and chain 10 its ``pclk``
logic. In the RTL the chain outputs are tied to 0, because chains are stitched
after placement.

Partition ports
===============

Every ``tile_labeler`` input goes to a flip-flop and every output comes from
one. The ports are on the edge that faces the spine. The partition has no
parameters.

.. list-table:: ``tile_labeler``
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs (0 in the RTL)
   * - ``px_valid``
     - in
     - 1
     - a tile word is offered in this cycle, no ready
   * - ``px_data``
     - in
     - 64
     - tile word, words 0 to 511 in order
   * - ``px_last``
     - in
     - 1
     - high on word 511 only
   * - ``px_ready``
     - out
     - 1
     - a pixel bank is free, and the partition will take the next whole tile
       at any rate
   * - ``cfg_thr_hi``
     - in
     - 8
     - signed upper threshold, latched with the tile's first word
   * - ``cfg_thr_lo``
     - in
     - 8
     - signed lower threshold, latched with the tile's first word
   * - ``eq_valid``
     - out
     - 1
     - union-find request beat
   * - ``eq_ready``
     - in
     - 1
     - permission to send (channel rule)
   * - ``eq_end``
     - out
     - 1
     - 0 for a merge pair, 1 for the end-of-tile marker
   * - ``eq_cluster``
     - out
     - 1
     - with ``eq_end``, the tile is a cluster tile
   * - ``eq_bank``
     - out
     - 1
     - tile parity, which is the patch parity
   * - ``eq_a``
     - out
     - 8
     - smaller label of a merge, or first label of the tile in an end marker
   * - ``eq_b``
     - out
     - 8
     - larger label of a merge, or label count of the tile (0 to 255) in an
       end marker
   * - ``edge_valid``
     - out
     - 1
     - edge entry beat
   * - ``edge_ready``
     - in
     - 1
     - permission to send (channel rule)
   * - ``edge_bank``
     - out
     - 1
     - tile parity
   * - ``edge_last``
     - out
     - 1
     - last entry of the tile
   * - ``edge_side``
     - out
     - 2
     - 0 north (row 0), 1 south (row 63), 2 west (column 0), 3 east
       (column 63)
   * - ``edge_index``
     - out
     - 5
     - block column on north and south, block row on west and east
   * - ``edge_label``
     - out
     - 8
     - label of the block, 0 for background
   * - ``edge_pix``
     - out
     - 2
     - foreground bits of the block's two pixels on that side, bit 0 the
       lower column (north, south) or lower row (west, east)
   * - ``st_busy``
     - out
     - 1
     - the labeler holds a tile
   * - ``st_alloc_wait``
     - out
     - 1
     - labeling waits for a released label
   * - ``st_frame_err``
     - out
     - 1
     - one-cycle pulse, ``px_last`` was not exactly on word 511
   * - ``fl_req``
     - in
     - 1
     - one-cycle pulse, flush the labeled tile of parity ``fl_bank``
   * - ``fl_bank``
     - in
     - 1
     - tile parity to flush
   * - ``fl_release``
     - in
     - 1
     - one-cycle pulse, the labels of the oldest flushed and unreleased tile
       return to the allocator
   * - ``fl_valid``
     - out
     - 1
     - record beat
   * - ``fl_ready``
     - in
     - 1
     - permission to send (channel rule)
   * - ``fl_last``
     - out
     - 1
     - last record of the tile
   * - ``fl_label``
     - out
     - 8
     - label of the record
   * - ``fl_data``
     - out
     - 128
     - feature record
   * - ``rb_req``
     - in
     - 1
     - one-cycle pulse, read-back request
   * - ``rb_bank``
     - in
     - 1
     - pixel bank
   * - ``rb_addr``
     - in
     - 9
     - word address
   * - ``rb_ready``
     - out
     - 1
     - one-cycle pulse, the request is accepted
   * - ``rb_valid``
     - out
     - 1
     - one-cycle pulse, exactly 3 cycles after ``rb_ready``
   * - ``rb_data``
     - out
     - 64
     - the word read

The partition has 105 input and 250 output pins.

Pixel streams
=============

A patch is 2,048 beats on ``pix_*`` in the raster order given in the
specification, and the beats may come at any rate. ``pix_ready`` is low:

* during a core reset and until the union-find sweep and the first
  configuration fetch after it have finished
* while ``rx_pix_in`` pads a short patch
* before beat 0 of a patch until NW and NE both report ``px_ready`` and the
  patch queue has room, and before beat 1,024 until SW and SE do

Three beats sit in a skid FIFO behind the pins, and the conditions above hold
the beat at its head, so up to three beats are taken after they apply: the
next patch's first beats after an early ``pix_last``, beats 0 to 2 before the
north tiles' check and beats 1,024 to 1,026 before the south tiles'.
``pix_ready`` therefore falls at beat 3 or 1,027. At full rate it is low for
about four cycles at beat 3 of every patch, while the patch queue is checked
after the previous patch's last beat. No beat is lost or reordered, and a
patch is labeled with the thresholds of the edge that accepted its beat 0 at
the pins (Where requests meet).

A tile reaches its partition as 512 words on ``px_*`` with no back-pressure.
The top starts a tile only while the partition's ``px_ready`` is high, which
means that a bank is free for the whole tile. ``px_ready`` is sampled only
before a tile's first word. A word with ``px_last`` anywhere but on word 511,
or word 511 without it, pulses ``st_frame_err``.

Partition channels
==================

The ``eq``, ``edge`` and ``fl`` channels run from the partition to the top
under one rule. A beat is transferred in every cycle in which valid is high at
the port. The sender registers ready and may raise valid in cycle *n* only if
ready was high at the port in cycle *n* - 2. After the receiver lowers ready in
cycle *n*, it can therefore still receive beats in cycles *n* and *n* + 1, and
it must have room for them. The top's receivers keep ready high only while at
least four entries are free.

Between beats every field of a channel, and ``rb_data`` between read-backs,
holds the value of the last beat.

Merge channel
-------------

A tile sends its merge pairs in block order, at most two per block, with
``eq_a`` < ``eq_b``, and then exactly one end marker. A block that joins three
labels min < mid < max sends (min, mid) and then (min, max).

.. list-table:: ``eq`` beat
   :header-rows: 1
   :widths: 20 40 40

   * - field
     - merge (``eq_end`` = 0)
     - end marker (``eq_end`` = 1)
   * - ``eq_a``
     - smaller label
     - first label of the tile
   * - ``eq_b``
     - larger label
     - label count, 0 to 255
   * - ``eq_cluster``
     - 0
     - 1 for a cluster tile
   * - ``eq_bank``
     - tile parity
     - tile parity

Tile parity is 0 for a partition's first tile after reset and then
alternates.

Edge channel
------------

Every tile sends 128 edge entries, one per side for each border block,
background blocks included with label 0 and ``edge_pix`` 00. Entries come in
block raster order, and a corner block sends its sides in the order north,
south, west, east. ``edge_last`` is on the last entry, the east side of block
(31, 31). For example, block (0, 0) sends north index 0 and then west index 0.

Flush channel
-------------

After ``fl_req`` the partition sends the records of the tile of parity
``fl_bank`` in allocation order (first, first+1 and so on, wrapping from 255 to
1), with ``fl_last`` on the last one. A tile with no labels sends one beat with
``fl_label`` = 0, ``fl_last`` = 1 and ``fl_data`` = 0.

.. list-table:: Feature record, ``fl_data`` (tile coordinates)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [12:0]
     - area
     - foreground pixels
   * - [30:13]
     - sum_x
     - sum of the pixels' columns
   * - [48:31]
     - sum_y
     - sum of the pixels' rows
   * - [54:49]
     - xmin
     - smallest column
   * - [60:55]
     - xmax
     - largest column
   * - [66:61]
     - ymin
     - smallest row
   * - [72:67]
     - ymax
     - largest row
   * - [92:73]
     - sum_mag
     - sum of the magnitudes
   * - [100:93]
     - peak
     - largest magnitude
   * - [127:101]
     - zero
     -

Read-back
---------

The top pulses ``rb_req`` with a bank and a word address, and sends the next
request only after ``rb_valid``. The partition holds the request until a cycle
with no labeling read and no fill write to that bank, and pulses
``rb_ready`` in the cycle in which its address register holds the request.
``rb_valid`` and the word follow exactly 3 cycles after ``rb_ready``. The
word is the bank's content at acceptance, so a word already written by the
fill is read new and one not yet written is read old.

Record channel
==============

``rec_valid``, ``rec_data`` and ``rec_last`` come from registers and stay
unchanged from the cycle ``rec_valid`` rises until the beat is taken. Every
patch sends its records in index order, three beats each, and then a three-beat
trailer whose last beat carries ``rec_last``. A patch with no foreground sends
the trailer alone. ``patch`` is the number of the patch since the core reset,
0 for the first, 16 bits wrapping.

.. list-table:: Record beat 0
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:62]
     - 01
   * - [61:56]
     - record index, 0 to 63
   * - [55:40]
     - patch
   * - [39:37]
     - zero
   * - [36:15]
     - sum_mag
   * - [14:0]
     - area

.. list-table:: Record beat 1
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:43]
     - sum_y
   * - [42:22]
     - sum_x
   * - [21:14]
     - peak
   * - [13:0]
     - zero

.. list-table:: Record beat 2
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:28]
     - zero
   * - [27:21]
     - ymax
   * - [20:14]
     - ymin
   * - [13:7]
     - xmax
   * - [6:0]
     - xmin

Record fields are in patch coordinates, where x is the tile column plus 64(*t*
mod 2) and y the tile row plus 64(*t*/2). A defect is a set of labels joined
by local merges and seam pairs. Its root is its smallest global index {tile,
label}, and its record index is the rank of its root among the patch's roots
in increasing order. With more than 64 roots, those of rank 63 and above all
go to record 63, so record 63 then holds their sums and the union of their
boxes, and the patch is an overflow patch. If any tile of the patch is a
cluster tile, the whole patch goes into record 0 with the cluster flag and a
count of 1, and the overflow flag is not set.

.. list-table:: Trailer beat 0
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:62]
     - 11
   * - [61:56]
     - zero
   * - [55:40]
     - patch
   * - [39:20]
     - zero
   * - [19:16]
     - flags: [16] cluster, [17] overflow, [18] short patch, [19] long patch
   * - [15:7]
     - zero
   * - [6:0]
     - count of records sent for the patch, 0 to 64

Trailer beat 1 holds the sum of the areas of the records sent in [14:0], with
zero above it. Trailer beat 2 is zero and carries ``rec_last``.

Framing
-------

Beats are counted from 0 to 2,047 in every patch. An early ``pix_last`` on
beat *k* < 2,047 ends the patch's input. The block pads beats *k* + 1 to 2,047
with zero pixels and flags the patch short. Up to three beats of the next
patch are taken into the skid FIFO right after the early ``pix_last``, and
``pix_ready`` then stays low until the padding is done.
If beat 2,047 comes without ``pix_last``, the patch ends there and is flagged
long, and the beats that follow, up to and including the next ``pix_last``,
are accepted and discarded. Each short or long patch adds one to
CNT_FRAMING. Zero pixels are background for any ``thr_hi`` >= 0 and
``thr_lo`` <= 0.

APB registers
=============

The APB slave follows the AMBA APB protocol with PREADY and PSLVERR on ``pclk``.
Registers are 32 bits at word addresses, and ``apb_paddr[1:0]`` is ignored.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers, so no
path runs from an APB input to an APB output. PREADY may be low for wait
states. A write to a read-only register is ignored without an error, and a
read of SNAP returns 0. Bits that the table does not list read 0, and writes
to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 0x52580001
     - identification
   * - 0x004
     - SNAP
     - WO
     - none
     - any write copies every counter and SNAP_STATUS into the snapshot
       registers, with PREADY low until the copy is done
   * - 0x008
     - THRESH
     - RW
     - 0x0000E818
     - [7:0] ``thr_hi``, [15:8] ``thr_lo``, both signed (24 and -24 at
       reset)
   * - 0x00C
     - STATUS
     - RO
     - live
     - [0] core in reset, as seen on ``pclk``. [1] a threshold pair is on its
       way to the core: a THRESH write, the resend after an APB reset or the
       fetch after a core reset
   * - 0x010
     - CNT_PATCHES
     - RO
     - 0
     - snapshot of patches accepted
   * - 0x014
     - CNT_RECORDS
     - RO
     - 0
     - snapshot of records sent, trailers not counted
   * - 0x018
     - CNT_CLUSTER
     - RO
     - 0
     - snapshot of cluster patches
   * - 0x01C
     - CNT_OVERFLOW
     - RO
     - 0
     - snapshot of overflow patches
   * - 0x020
     - CNT_FRAMING
     - RO
     - 0
     - snapshot of short and long patches
   * - 0x024
     - CNT_STALL
     - RO
     - 0
     - snapshot of cycles with ``pix_valid`` high and ``pix_ready`` low
   * - 0x028
     - SNAP_STATUS
     - RO
     - 0
     - snapshot of [3:0] tile busy, [7:4] tile waiting for a label, [11:8]
       tile framing error seen since the core reset, with bit *t* of each
       field for tile *t* (0 NW, 1 NE, 2 SW, 3 SE)
   * - 0x030
     - RB_ADDR
     - RW
     - 0
     - [8:0] word address, [9] bank, [11:10] tile
   * - 0x034
     - RB_DATA_LO
     - RO
     - none
     - a read launches a read-back of RB_ADDR, holds PREADY low until the word
       returns, returns bits [31:0] and keeps [63:32] in RB_DATA_HI
   * - 0x038
     - RB_DATA_HI
     - RO
     - 0
     - bits [63:32] of the last read-back. After an RB_DATA_LO read that ends
       with PSLVERR, RB_DATA_HI is undefined until the next read-back
       completes
   * - other
     -
     -
     -
     - a read returns 0 with PSLVERR, a write is ignored with PSLVERR

The counters are 32-bit core counters that wrap, are cleared by the core reset
and never by a snapshot. A patch (CNT_PATCHES) and a framing error
(CNT_FRAMING) are counted when the patch's beat 2,047, received or padded,
leaves the input stage, a record (CNT_RECORDS) when its last beat enters the
two-beat output stage, and a cluster or overflow patch when its trailer's
first beat does. SNAP and RB_DATA_LO are the core resources. The other
registers live on ``pclk`` and are served whatever the core is doing.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - merges from several ports on one root
     - The order is free. The crossbar serves the ports round robin, and
       whatever the order, every set ends with its smallest global index as
       its root, so the defect indices and the records are the same.
   * - repeated seam pairs
     - The seam unit drops a pair it has already sent. A repeat would not
       change the result either.
   * - two blocks updating one feature record in flight
     - The later update is forwarded the earlier one's result, so the record
       is exact.
   * - flush reads against labeling on the feature table
     - Flush reads take the read slots that labeling leaves free. When there
       are none, labeling stalls. No record is read stale.
   * - read-back against fill writes and labeling reads
     - A read-back is accepted only in a cycle with no labeling read and no
       fill write to its bank, and ``rb_valid`` follows exactly 3 cycles after
       ``rb_ready``. Fill and labeling are never delayed by a read-back.
   * - label allocation against release
     - A new label is allocated only while fewer than 255 are outstanding.
       Otherwise labeling waits (``st_alloc_wait``) until ``fl_release``.
   * - THRESH writes against the patch boundary
     - The thresholds in the core's copy when the first beat of a patch is
       accepted at the pins apply to all four tiles of that patch, however
       long the beat then waits in the skid FIFO. A write that reaches
       the core later applies from the next patch. STATUS[1] is 0 once a write
       has reached the core.
   * - a snapshot against counter increments
     - An increment in the cycle of the snapshot is in that snapshot or in the
       next one, never lost.
   * - record channel back-pressure
     - With ``rec_ready`` low everything upstream stalls in turn: the output
       stage, the reducer and its flushes, then labeling once no labels are
       released and the union-find ports are held, and then ``pix_ready``
       falls. Nothing is dropped and the order is kept.
   * - APB access to a core resource during a core reset
     - A SNAP write or an RB_DATA_LO read ends with PSLVERR (read data 0) if
       STATUS[0] is 1 at the access, or if a core reset starts while it is
       pending. A SNAP read and an RB_DATA_LO write never do.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset.
``pix_ready``, ``rec_valid`` and every partition output valid are low during
a core reset, and ``apb_pready`` is low during an APB reset, so an APB
transfer started then waits and completes after it. A transfer in progress
when ``prst_n`` falls also waits, and completes after the release on the reset
registers. Each reset is released
through a synchronizer, so the block reacts a few cycles after the pin rises. Outside test mode each
reset pin must stay low for at least four ``pclk`` cycles (80 ns), so that both
domains see it.

After ``rst_n`` rises, ``pix_ready`` stays low until the sweep and the
configuration fetch are done, and the first patch is number 0 with labels
from 1. STATUS[0] falls a few ``pclk`` cycles after ``rst_n`` rises. An access
to a core resource that starts before STATUS[0] has fallen ends with PSLVERR,
and one that starts after it completes normally, however soon.

After ``prst_n`` rises, the APB registers hold their reset values and the
first access completes normally. The APB slave leaves reset at the second
rising edge of ``pclk`` after ``prst_n`` rises, so a register read that
waits across the release sees PREADY high at the fourth edge. The resend of
the reset thresholds follows the THRESH rule of Where requests meet.
