.. ============================================================================
.. interface.rst     LIEKSA-IQD ports, registers and report words
.. ============================================================================

===================================
LIEKSA-IQD interface specification
===================================

1 Ports
=======

The block has four interfaces and the scan ports. Widths not shown are one
bit. The pixel and report ports are timed on ``clk``, and the AXI4-Lite
ports and ``irq`` on ``axi_clk``.

================= ========= ====== ======= ==================================================
Port              Direction Width  Edge    Function
================= ========= ====== ======= ==================================================
``clk``           in        1      west    core clock, 1.4 GHz
``rst_n``         in        1      west    core reset, active low, synchronous to ``clk``
``pix_valid``     in        1      west    a pixel group is offered
``pix_ready``     out       1      west    the block takes the group
``pix_data``      in        32     west    four 8-bit luma pixels, lane 0 in bits 7:0, leftmost
``pix_sof``       in        1      west    first group of a frame
``pix_eol``       in        1      west    last group of a line
``pix_eof``       in        1      west    last group of a frame
``pix_cam``       in        3      west    camera of the frame
``rpt_valid``     out       1      east    a report word is offered
``rpt_ready``     in        1      east    the safety monitor takes the word
``rpt_data``      out       64     east    report word
``axi_clk``       in        1      east    AXI4-Lite clock, ``clk`` divided by two
``axi_rst_n``     in        1      east    register block reset, active low, synchronous to ``axi_clk``
``s_axi_awvalid`` in        1      east    write address valid
``s_axi_awready`` out       1      east    write address ready
``s_axi_awaddr``  in        12     east    write byte address
``s_axi_wvalid``  in        1      east    write data valid
``s_axi_wready``  out       1      east    write data ready
``s_axi_wdata``   in        32     east    write data
``s_axi_wstrb``   in        4      east    write byte enables
``s_axi_bvalid``  out       1      east    write response valid
``s_axi_bready``  in        1      east    write response ready
``s_axi_bresp``   out       2      east    write response
``s_axi_arvalid`` in        1      east    read address valid
``s_axi_arready`` out       1      east    read address ready
``s_axi_araddr``  in        12     east    read byte address
``s_axi_rvalid``  out       1      east    read data valid
``s_axi_rready``  in        1      east    read data ready
``s_axi_rdata``   out       32     east    read data
``s_axi_rresp``   out       2      east    read response
``irq``           out       1      east    interrupt, level, active high
``scan_en``       in        1      west    scan enable; also the clock gates' test enable
``scan_in``       in        16     west    scan chain inputs
``scan_out``      out       16     east    scan chain outputs
================= ========= ====== ======= ==================================================

The top module takes one parameter, ``ORIENTATIONS`` (default 4, legal 2 to
6). An illegal value stops elaboration.

2 Pixel stream
==============

2.1 Transfers
-------------

A group is transferred at a rising ``clk`` edge at which ``pix_valid`` and
``pix_ready`` are both 1. ``pix_data``, ``pix_sof``, ``pix_eol``,
``pix_eof`` and ``pix_cam`` are sampled at that edge. The source may offer a
group in any cycle and may leave gaps. Once out of reset and out of its
clearing sweep, the block holds ``pix_ready`` at 1 in every cycle, so every
offered group is taken in the cycle in which it is offered.

2.2 Frames
----------

A frame is ``H`` lines of ``W/4`` groups, taken from the active parameter
set of the block specification, Section 7. The first group carries
``pix_sof``, the last group of every line carries ``pix_eol``, and the last
group of the frame carries ``pix_eol`` and ``pix_eof``. ``pix_cam`` holds the
frame's camera on every group. Frames of any cameras may follow each other
in any order with no gap. The outcome of each malformed frame is given in
the block specification, Section 6.3.

3 Report stream
===============

3.1 Transfers
-------------

A word is transferred at a rising ``clk`` edge at which ``rpt_valid`` and
``rpt_ready`` are both 1. Once ``rpt_valid`` is 1 it stays 1, and
``rpt_data`` stays unchanged, until the word is taken. Words leave in the
order in which they were queued. The block never waits for ``rpt_ready``
upstream of its report queue.

3.2 Region word
---------------

Bit 63 of a region word is 0. The fields are these.

======= ====== ===============================================================
Bits    Name   Content
======= ====== ===============================================================
63      TYPE   0
62:60   CAM    camera of the frame
59:52   FRAME  frame number of the frame (Section 6.2 of the block specification)
51:48   INDEX  region index in the frame, 0 to 15, in order of sending
47:44   CLASS  OR of the class sets of the region's tiles; bit 44 blockage,
               45 blur, 46 fog, 47 frozen
43:35   TILES  number of tiles in the region, 1 to 256
34      MERGED 1 when the record holds more than one region (index 15 only)
33:16   --     0
15:12   Y1     last tile row of the bounding box
11:8    Y0     first tile row of the bounding box
7:4     X1     last tile column of the bounding box
3:0     X0     first tile column of the bounding box
======= ====== ===============================================================

3.3 Summary word
----------------

Every frame ends with one summary word, bit 63 of which is 1.

======= ========= ============================================================
Bits    Name      Content
======= ========= ============================================================
63      TYPE      1
62:60   CAM       camera of the frame
59:52   FRAME     frame number of the frame
51:47   SENT      region words produced for the frame, 0 to 16
46:39   FOUND     regions found, saturating at 255
38:30   FLAGGED   flagged tiles of the frame, 0 to 256
29      OVERFLOW  more than 16 regions were found
28      ERROR     the frame was malformed
27      LOSS      a word of the frame was dropped at the report queue
26:0    --        0
======= ========= ============================================================

``SENT`` counts the region words that clustering produced, whether or not the
report queue kept them.

4 Register block
================

4.1 Transfers
-------------

The register block is an AXI4-Lite slave on ``axi_clk`` with a 12-bit byte
address. It takes one write and one read at a time. The write address and
write data may arrive in either order or together. Each 32-bit register sits
at a word-aligned address, and the two low address bits are ignored.
``s_axi_wstrb`` selects the bytes that a write changes. An address that the
table below does not list reads 0, ignores writes and answers ``SLVERR``
(2'b10). Every listed address answers ``OKAY``.

Out of reset, ``s_axi_awready`` is 1 while the block holds no write address
and no write response waits, ``s_axi_wready`` is 1 while it holds no write
data and no write response waits, and ``s_axi_arready`` is 1 while no read
response waits. A response is offered in the cycle after the edge that
completes the request, and held until it is taken.

When a read and a write are accepted at the same edge, the read returns the
value from before the write. When a core event sets a status bit in the same
``axi_clk`` cycle as a write of 1 clears it, the bit stays set.

4.2 Register map
----------------

The registers are these. Staging registers (S) take effect through
``COMMIT`` only, as the block specification, Section 7, describes. Every
field reads back as written, with unused bits reading 0.

====== ============== ===== ======================================================== ============
Offset Name           Type  Fields                                                   Reset
====== ============== ===== ======================================================== ============
0x000  ID             RO    31:0 block identifier                                    0x49514401
0x004  BUILD          RO    3:0 ORIENTATIONS                                         ORIENTATIONS
0x008  STATUS         W1C   6:0 sticky events, see 4.3; 16 CORE_READY (RO);          0
                            17 COMMIT_PENDING (RO)
0x00C  IRQ_ENABLE     RW    6:0 one enable for each event bit                        0
0x010  COMMIT         WO    0 write 1 (byte 0 enabled) to commit; reads 0           0
0x020  GEOMETRY       S     6:0 W in units of 64 pixels; 23:16 H in units of 16      0x0087_003C
                            lines
0x024  CLASS_ENABLE   S     3:0 enable of each class                                 0xF
0x028  THUMB          S     3:0 THUMB_SHIFT                                          11
0x02C  NOISE          S     7:0 NOISE_GRAD; 15:8 NOISE_VAR; 23:16 CLIP_LOW;          0xF708_0410
                            31:24 CLIP_HIGH
0x030  CLIP_RATIO     S     7:0 CLIP_RATIO                                           128
0x034  BLOCK          S     7:0 BLOCK_LUMA; 31:16 BLOCK_ENERGY                       0x0004_0018
0x038  BLUR           S     7:0 BLUR_RATIO; 31:16 BLUR_MIN                           0x0008_0004
0x03C  FOG            S     7:0 FOG_LUMA; 31:16 FOG_ENERGY                           0x0006_0060
0x040  FROZEN         S     11:0 FROZEN_DIFF                                         8
0x044  PERSIST        S     2:0 PERSIST_SHIFT                                        2
0x048  FLAG           S     15:0 FLAG_ON; 31:16 FLAG_OFF                             0x4E20_9C40
====== ============== ===== ======================================================== ============

The reset values of the staging registers are also the values of all three
shadow sets after the core reset. They give 3840 x 2160 frames.

4.3 Status events
-----------------

Each event sets its sticky bit of ``STATUS``, which a write of 1 clears.
``irq`` is 1 while any sticky bit is 1 whose ``IRQ_ENABLE`` bit is 1, and
follows ``STATUS`` and ``IRQ_ENABLE`` with one ``axi_clk`` cycle of delay.

===== ============= ===============================================================
Bit   Name          Raised when
===== ============= ===============================================================
0     FRAME_DONE    a summary word is produced
1     FRAME_ERROR   a summary word with ERROR is produced
2     REGION        a region word is produced
3     OVERFLOW      a summary word with OVERFLOW is produced
4     LOSS          a report word is dropped, or an aborted frame gets no summary
5     COMMIT_TAKEN  a start of frame makes a committed set active
6     STRAY         a group arrives with no frame in progress and no ``pix_sof``
===== ============= ===============================================================

``CORE_READY`` reads 1 when the core is out of reset and its clearing sweep
is done. ``COMMIT_PENDING`` reads 1 from the write of ``COMMIT`` until a start
of frame takes the committed set. A ``COMMIT`` written while the core is in
reset is ignored, and a read accepted at the second ``axi_clk`` edge after
the edge that accepts that write, or later, shows ``COMMIT_PENDING`` at 0.
The bit also reads 0 after the core reset, which discards a pending commit,
and after the register block's reset, which does not, so the core may still
take a commit that the bit no longer shows. Events that the core raises while
the register block is in reset are lost.

5 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
register, memory or queue entry.

===================================================== ==========================================================
Case                                                  Outcome
===================================================== ==========================================================
AXI4-Lite read and write of one register, same edge   the read returns the old value
status event and write-one-to-clear, same cycle       the bit stays set
two events of one kind within two ``clk`` cycles      counted as one event
commit and start of frame                             the start of frame takes the commit when accepted at the
                                                      second ``clk`` edge after the commit's write or later;
                                                      earlier it keeps the previous set
second commit before a start of frame                 overwrites the pending set; the last one is taken
commit while the last tile row of a frame is          goes to the third set; neither set in use changes
classified
staging write after a commit's response               never changes the committed set
accumulation and classifier on the accumulator macros accumulation first; the classifier waits for a free cycle
report queue full                                     newest word dropped; LOSS and the summary record it
word queued in the cycle the oldest word leaves       sees the occupancy from before that cycle
frames aborted faster than clustering closes them     beyond two waiting, an aborted frame gets no summary;
                                                      LOSS records it
``pix_sof`` while a frame is in progress              the frame is aborted and the new one starts
commit copied as a start of frame cuts a frame short  with no other set free, goes to the set of the frame
                                                      cut short; the next start of frame takes it
===================================================== ==========================================================

6 Resets
========

What each reset does alone, its minimum length and the port behaviour around
it are given in the block specification, Section 8.2. A source must hold its
valid inputs low while the reset behind the port is low. After ``rst_n``
rises the first group can be accepted at the 260th ``clk`` edge that samples
``rst_n`` high. After ``axi_rst_n`` rises an AXI4-Lite request can be accepted
in the first cycle.
