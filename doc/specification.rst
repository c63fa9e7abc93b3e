.. ============================================================================
.. specification.rst     LIEKSA-IQD block specification
.. ============================================================================

==============================
LIEKSA-IQD block specification
==============================

1 Design
========

LIEKSA-IQD is the image-quality self-diagnosis engine of the camera
processor. It watches the luma output of the ISP for lens blockage, blur, fog
and frozen video, and reports the affected regions of every frame to the
safety monitor. One instance serves all eight cameras. Frames arrive whole,
one camera at a time, as a stream of four 8-bit pixels per cycle. Each frame
is cut into a grid of 16 x 16 tiles. Every tile is measured, classified
against thresholds that software programs over AXI4-Lite, filtered over time
per camera, and the flagged tiles of a frame are merged into at most 16
regions that leave the block as 64-bit report words.

The block is implemented flat, as one level named ``lieksa_iqd``, on ASAP7.
The ports, registers and report words are specified in the LIEKSA-IQD
interface specification, and the arrays in the LIEKSA-IQD memory map. This
document gives the function, the pipeline, the memories, the floorplan and
the clocking.

The main figures are these.

=============================== ================================================
Item                            Value
=============================== ================================================
Core clock ``clk``              1.4 GHz (714 ps) at SS, 0.63 V, 100 C
AXI4-Lite clock ``axi_clk``     700 MHz, ``clk`` divided by two
Throughput                      one group of four pixels per cycle
Line length                     512 to 4,096 pixels, multiple of 64
Frame height                    64 to 2,304 lines, multiple of 16
Tile grid                       16 x 16 tiles per frame
Cameras                         8 (3-bit tag)
Reports per frame               at most 16 regions and one summary
Tile update                     8 cycles, bound 10
Orientations (``ORIENTATIONS``) 4, legal 2 to 6
SRAM macros                     40 x ``fakeram_256x64``, 3 x ``fakeram7_64x256``
=============================== ================================================

Eight 8 MP cameras at 30 frames/s give 2.0 Gpixel/s, or 498 M groups/s,
which is 36% of the group rate at 1.4 GHz. ISP bursts at twice that rate
take 71%. The block never stalls the stream once it is out of reset.

2 Frame geometry
================

2.1 Pixels and groups
---------------------

A frame is ``W`` pixels wide and ``H`` lines high. Pixel ``p(x, y)`` has
column ``x`` (0 at the left) and line ``y`` (0 at the top). Each accepted
group holds four pixels of one line, so group ``g`` of line ``y`` holds
columns ``4g`` to ``4g+3``, lane ``i`` being column ``4g+i``. Lines hold
``W/4`` groups.

``W`` and ``H`` come from the geometry register of the active parameter set
(Section 7), in units of 64 pixels and 16 lines. The legal ranges are
``W`` = 512 to 4,096 and ``H`` = 64 to 2,304. A committed value outside its
range is replaced by the nearer limit.

2.2 Tiles and sub-blocks
------------------------

A tile is ``TW = W/16`` pixels wide (32 to 256) and ``TH = H/16`` lines high
(4 to 144). Tile ``(tx, ty)`` holds the columns ``tx*TW`` to
``(tx+1)*TW-1`` and the lines ``ty*TH`` to ``(ty+1)*TH-1``.

Each tile is further cut into 4 x 4 sub-blocks for its thumbnail. The
sub-block column is ``sc = (x - tx*TW) / QW`` with ``QW = TW/4``, which is
exact. The sub-block row is ``sr = min(3, (y - ty*TH) / QH)`` with
``QH = floor(TH/4)``, so that the last sub-block row takes the remainder of
up to three lines. Thumbnail cell ``k = 4*sr + sc``.

2.3 Window centres and the border mask
--------------------------------------

Every statistic is computed on 5 x 5 windows. The window centred at
``(xc, yc)`` holds ``p(xc+dx, yc+dy)`` for ``dx`` and ``dy`` from -2 to 2;
``dy`` grows downwards.

A centre is valid when ``2 <= xc <= W-3`` and ``2 <= yc <= H-3``. Only valid
centres contribute to any statistic of any tile, the thumbnail included. A
centre belongs to the tile and sub-block that contain the pixel
``p(xc, yc)``. Because the two lines and columns at each frame edge are
masked, the last valid centre of a frame is complete when the last pixel of
the frame arrives. No frame needs drain cycles, and frames may follow each
other with no gap.

The pipeline processes the centres ``(4g+i-2, y-2)`` when group ``g`` of line
``y`` is accepted. A tile row is therefore complete when the last group of
line ``(ty+1)*TH+1`` is accepted, and the last tile row when the last group of
the frame is accepted.

3 Measurements
==============

3.1 Directional filter bank
---------------------------

For each valid centre the filter bank computes a high-band response (second
difference at distance 1) and a mid-band response (distance 2) in each of
``N = ORIENTATIONS`` orientations, smoothed across the orientation. Each
response is a steered combination of three basis responses, written below
with ``p(dx, dy)`` short for ``p(xc+dx, yc+dy)`` and the weights
``w(-1) = 1``, ``w(0) = 2``, ``w(1) = 1``.

High band::

    Hxx = sum over d in {-1,0,1} of w(d) * (2*p(0,d) - p(-1,d) - p(1,d))
    Hyy = sum over d in {-1,0,1} of w(d) * (2*p(d,0) - p(d,-1) - p(d,1))
    Hxy = 2 * (p(1,1) + p(-1,-1) - p(1,-1) - p(-1,1))

Mid band::

    Mxx = sum over d in {-1,0,1} of w(d) * (2*p(0,d) - p(-2,d) - p(2,d))
    Myy = sum over d in {-1,0,1} of w(d) * (2*p(d,0) - p(d,-2) - p(d,2))
    Mxy = 2 * (p(2,2) + p(-2,-2) - p(2,-2) - p(-2,2))

The response of orientation ``o`` is ``R = A*Xxx + C*Xyy - B*Xxy`` in each
band, with the integer coefficients of the table below. They are
``A = round(8 cos^2 t)``, ``B = round(8 sin t cos t)`` and
``C = round(8 sin^2 t)`` at ``t = o * 180 / N`` degrees, rounded half away
from zero.

=== =================================================
N   (A, B, C) for o = 0, 1, ... N-1
=== =================================================
2   (8,0,0) (0,0,8)
3   (8,0,0) (2,3,6) (2,-3,6)
4   (8,0,0) (4,4,4) (0,0,8) (4,-4,4)
5   (8,0,0) (5,4,3) (1,2,7) (1,-2,7) (5,-4,3)
6   (8,0,0) (6,3,2) (2,3,6) (0,0,8) (2,-3,6) (6,-3,2)
=== =================================================

The high-band taps are the nine offsets with ``|dx|, |dy| <= 1``. The
mid-band taps are ``(0, d)``, ``(d, 0)``, ``(+-2, d)`` and ``(d, +-2)`` for
``d`` in {-1, 0, 1}, and ``(+-2, +-2)``. Every tap of every kernel lies within the
5 x 5 window for every legal ``N``. ``A + C = 8`` and ``|B| <= 4`` for every
orientation, so ``|R| <= 8*2040 + 4*1020 = 20,400``.

The energy of a response is ``E = 65535`` when ``|R| >= 8192``, else
``E = (R*R) >> 10``, which is the square truncated to 16 bits. The tile
accumulators add ``e = E >> 5`` (0 to 2,047) for each band and orientation.

3.2 Noise and saturation
------------------------

For each valid centre with value ``c = p(0,0)`` the noise unit forms the
gradient ``G = |p(1,0) - p(-1,0)| + |p(0,1) - p(0,-1)|``. The centre is a
low-gradient pixel when ``G < NOISE_GRAD``. Low-gradient pixels add 1 to
``NLG``, ``c`` to ``SLG`` and ``c*c`` to ``QLG``. A centre with
``c >= CLIP_HIGH`` adds 1 to ``CHI``, and one with ``c <= CLIP_LOW`` adds 1 to
``CLO``.

3.3 Tile statistics
-------------------

The tile accumulators keep, for every tile of the tile row in progress, the
sums of Section 3.1 and 3.2 over its valid centres, the count ``NPIX`` of its
valid centres, and the 16 thumbnail sums ``T[k]`` of the centre values of
each sub-block. The field widths below hold every sum at the largest
geometry without overflow (a tile of 256 x 144 has 36,864 centres, and a
sub-block at most 64 x 38 = 2,432).

======== ======= =====================================================
Field    Bits    Sum over the tile's valid centres
======== ======= =====================================================
NPIX     16      1
NLG      16      1 for each low-gradient pixel
CHI      16      1 for each clipped-high pixel
CLO      16      1 for each clipped-low pixel
SLG      24      centre value of each low-gradient pixel
QLG      32      square of the centre value of each low-gradient pixel
T[k]     20      centre value, for sub-block k (0 to 15)
EH[o]    27      high-band ``e`` of orientation o
EM[o]    27      mid-band ``e`` of orientation o
======== ======= =====================================================

The word holds ``440 + 54*N`` bits (548 at N = 2, 656 at 4, 764 at 6) and
fits the 768 bits of three 64x256 macros at every legal ``N``. The memory
map gives the packing.

4 Classification
================

4.1 Tile update
---------------

When a tile row is complete, the classifier updates each of its 16 tiles in
order of ``tx``. The update reads the tile's accumulator word, the camera's
thumbnail reference and history at address ``{ty, tx}``, computes the class
flags, and writes the new history and reference back. It uses the camera,
frame number and parameter set of the tile row's own context (Section 6), not
those of the frame in progress.

4.2 Derived figures
-------------------

From the accumulator word the classifier forms ``EHS = sum of EH[o]`` and
``EMS = sum of EM[o]`` (30 bits), the luma sum ``S = sum of T[k]`` (24 bits),
the thumbnail cells ``t[k] = min(255, T[k] >> THUMB_SHIFT)``, the thumbnail
change ``D = sum of |t[k] - r[k]|`` against the reference cells ``r[k]``, and
the low-gradient variance term ``V = NLG*QLG - SLG*SLG`` (48 bits, never
negative). No division is made. Every ratio is a comparison of products.

4.3 Raw classes
---------------

The four raw class bits are these, each forced to 0 when its bit of
``CLASS_ENABLE`` is 0. ``n`` is ``NPIX``.

========= ===== =============================================================================================
Class     Bit   Raw condition
========= ===== =============================================================================================
blockage  0     (S < BLOCK_LUMA*n and EHS < BLOCK_ENERGY*n) or 256*CLO >= CLIP_RATIO*n
blur      1     EMS >= BLUR_MIN*n and 16*EHS < BLUR_RATIO*EMS
fog       2     (EMS < FOG_ENERGY*n and S >= FOG_LUMA*n and V < NOISE_VAR*NLG*NLG) or 256*CHI >= CLIP_RATIO*n
frozen    3     reference valid and D < FROZEN_DIFF
========= ===== =============================================================================================

With ``NLG = 0`` the variance test is false.

4.4 Persistence filter
----------------------

Each class of each tile of each camera keeps a 16-bit score ``s`` and a flag
``f`` in the history. With ``K = PERSIST_SHIFT`` (0 is taken as 1) and raw
bit ``b``, the update is::

    s' = s - (s >> K) + (b ? (65535 >> K) : 0)
    f' = f ? (s' >= FLAG_OFF) : (s' >= FLAG_ON)

The score never exceeds 65535. The new thumbnail ``t[k]`` becomes the
reference, and the reference is marked valid. A tile is flagged in the frame
when any ``f'`` is 1, and its class set is the four ``f'`` bits.

4.5 Clearing sweep
------------------

After the core reset the classifier writes zero to every address of its 32
macros, which takes 256 cycles. Every score, flag and reference starts at 0
and every reference as not valid. ``pix_ready`` is low during the sweep.

5 Region clustering and reports
===============================

5.1 Regions
-----------

A region is a set of flagged tiles of one frame that are joined through
horizontal and vertical neighbours (4-connected). Its record holds the
bounding box ``x0, x1, y0, y1`` in tiles, the OR of its tiles' class sets and
its tile count. Clustering receives the flagged tiles row by row. A region
closes when the next tile row has no flagged tile directly below one of its
tiles in the last row, or when the frame ends. A closed region can never be
joined again, so it is sent at once.

Regions that a row closes all have their last tile in the row before it,
and they are sent in ascending order of the leftmost column that they hold
there. At the end of a frame, the regions that the last row closes are sent
first, and then the regions still open, in ascending order of the leftmost
column that they hold in the last row.

5.2 The 16-region limit
-----------------------

At most 16 region words are sent for a frame, and every flagged tile lies in
a reported region. The first 15 regions to close are sent as they close, with
indexes 0 to 14. Every later region is merged into one record with index 15,
holding the union of the bounding boxes, the OR of the class sets and the sum
of the tile counts. That record is sent at the end of the frame, just ahead
of the summary word, and is marked merged when it holds more than one
region. The summary word carries an overflow flag when more than 16 regions
were found.

A row of 16 tiles holds at most 8 separate runs, so at most 8 regions are
open after any row. Clustering keeps a table of 8 open regions and the run
labels of the last row. A run takes the entry of the first region of the
last row that it touches, and a free entry only when it touches none; each
further region that it touches is merged into its entry, which frees the
other. So a row of 8 runs below 8 open regions, each run continuing one of
them, needs no free entry.

5.3 End of frame
----------------

A frame ends after its last tile row has been classified, or when the frame
is aborted (Section 6.3). Clustering then closes every open region, sends
the merged record if there is one, and sends the frame's summary word. The
summary counts the region words sent, the regions found (saturating at 255)
and the flagged tiles, and carries the error, overflow and loss flags.

5.4 Report queue
----------------

The report queue holds 34 words, two frames of 16 region words and a summary
each. Neither clustering nor the pixel stream ever waits for ``rpt_ready``.
A region word is queued only when at least two entries are free, so that one
entry stays for the summary. A summary word is queued when at least one entry
is free. A word that is not queued is dropped, the frame's summary records
the loss, and the sticky status bit ``LOSS`` is set. A dropped summary is
recorded by ``LOSS`` alone. A word that arrives in the cycle in which the
oldest word leaves sees the occupancy from before that cycle.

The loss flag of the summary word covers the words of its own frame only.
It is cleared whenever a summary word arrives, queued or dropped, so the
summary of the frame after a dropped one reads without the flag unless that
frame lost words of its own. The monitor finds a frame whose summary was
dropped from the frame numbers. Every frame of a camera takes the next
``FRAME`` value of that camera (Section 6.2), so a summary whose ``FRAME`` is
more than one past the last summary of its camera (modulo 256) shows that the
frames between lost their summaries, and ``STATUS.LOSS`` is set as well.
The counters start at 0 after the core reset, so a camera's first summary
after it with ``FRAME`` above 0 shows the same.

6 Contexts and frame handling
=============================

6.1 Tile-row buffers
--------------------

The accumulators keep two tile-row buffers. The accumulation side writes one
while the classifier reads the other, and the two swap when a tile row is
complete. Each buffer carries a context that is captured when its tile row
starts: camera, frame number, parameter set and error. The error bit is kept
up to date until the swap. The classifier and clustering take every tag and
threshold from the context of the buffer that they read, so the last tile
row of a frame is classified under its own frame although the next frame has
already started.

The classifier releases a buffer at most 148 cycles after the swap that
hands it over. The job reaches the classifier 5 cycles after the swap, the
16 updates take 8 cycles each, and the release follows in the next cycle.
Each update after the first waits at most one cycle for the accumulator
macros (Section 9.2). The last update also waits until clustering has
finished the tile row or frame before it, which takes at most 59 cycles
(Section 6.3) and ends during the 15 updates before, so it adds nothing.
The shortest tile row is the last one of a frame, which lasts
``(TH-2)*W/4 >= 2*128 = 256`` cycles (Section 2.3), so a buffer is always
free again before it is needed, and a job never waits behind the other
buffer's job. The abort jobs of earlier frames are done long before a
frame's first tile row completes, at least ``(TH+2)*W/4 >= 6*128 = 768``
cycles after its start of frame.

6.2 Frame number
----------------

Each camera has an 8-bit frame counter, cleared by the core reset. A frame
takes the counter of its camera at its start of frame, and the counter then
increments. Aborted frames count.

6.3 Malformed frames
--------------------

A frame starts at an accepted group with ``pix_sof`` and normally ends at its
``H*W/4``-th group, which must carry ``pix_eol`` and ``pix_eof``. The checks
below run on every accepted group of a frame in progress, the group that
carries ``pix_sof`` included.

==================================================================== ===============================================
Event                                                                Outcome
==================================================================== ===============================================
``pix_sof`` on any group of a frame in progress, its last included   frame aborted, and the group starts a new frame
``pix_eol`` on a group that is not the last of its line              frame aborted
last group of a line, the frame's last included, without ``pix_eol`` frame aborted
``pix_eof`` before the frame's last group                            frame aborted
``pix_cam`` differs from the frame's camera                          frame aborted
last group of the frame with ``pix_eol`` but without ``pix_eof``     frame ends normally, error flag set
group with no frame in progress and no ``pix_sof``                   group dropped, status ``STRAY``
==================================================================== ===============================================

An aborted frame's completed tile rows have been classified already. Its
partial tile row is discarded, and no history of it changes. The group at
which a frame is aborted adds nothing to that frame, so a tile row that this
group would complete stays partial and is discarded. Clustering receives an
end-of-frame event, ordered behind the last completed tile row, which closes
the open regions and sends a summary with the error flag set. Groups after
an abort are dropped without further events until the next ``pix_sof``.
After a frame that ended at its last group, and after the core reset, a group
without ``pix_sof`` is a stray group.

Clustering needs up to 59 cycles to close a frame, counted from the cycle in
which the frame's last tile, or its end-of-frame event, reaches it. At most
two end-of-frame events of aborted frames can wait for it. A frame aborted
while two are waiting gets no summary word. The status bit ``LOSS`` records
it and the frame numbers show it, but no later summary word carries ``LOSS``
for it. This can only happen when frames are aborted within a few groups of
each other, as with a stuck ``pix_sof``, and the block keeps running through
it. Which frames of such a burst keep their summary depends on the progress
of clustering and is free.

7 Parameter sets
================

Software writes thresholds and geometry into staging registers, which have
no effect until the commit register is written. The core keeps three shadow
sets. A commit copies the staging registers into the pending set, which is a
set that neither the active set, the frame in progress nor either tile-row
buffer's context uses. A further commit before the next start of frame
overwrites the same pending set. The first start of frame after the copy
makes the pending set the active one, and the frame and all its tile rows
use it. The status bit ``COMMIT_TAKEN`` is raised then, and
``COMMIT_PENDING`` reads 1 from the commit until that start of frame.

Three sets are needed because the last tile row of a frame is still
classified under its set after the next frame has taken another one. A
commit in that time must not overwrite either of them.

When no set is free, the copy takes a set that only frames cut short and
their open tile rows use. That happens when the copy meets a start of frame
that takes a pending set while a tile row of an earlier frame is still to
be classified, and the frame that the start cuts short holds the third set.
Such a set holds no tile row that will complete. The earlier row is released
within 11 + 148 = 159 cycles of its last group at the port (Section 6.1),
and a later frame completes its first tile row no sooner than
``(TH+2)*W/4 >= 768`` groups after its start, so every later frame on that
set was cut short inside its first tile row. Its groups still in the
pipeline may read the new values, but their tile row is discarded
(Section 6.3), and an end-of-frame event of an aborted frame reads no
threshold. A commit is therefore never dropped.

The copy is made at the second ``clk`` edge after the ``axi_clk`` edge that
accepts the commit's write. The frame takes its set one edge after the edge
that accepts its first group, so a start of frame accepted at the first
``clk`` edge after the commit's edge or earlier does not take the commit,
and one accepted at the second edge or later does, whichever set the copy
went to. A commit while the core is in reset is ignored. For a commit
accepted within two ``clk`` cycles of the core logic entering or leaving
reset, the order is free, and the commit is either taken or ignored. Once
its write is accepted, a commit acts whatever the register block's reset
does afterwards.

8 Clocks and resets
===================

8.1 Clocks
----------

``clk`` clocks the whole core. ``axi_clk`` clocks the register block. It is
``clk`` divided by two in the chip's clock controller, with rising edges on
every second rising edge of ``clk``, so both clocks enter as ports from one
root. The crossings between the two domains are synchronous timed paths with
no synchronizer, and each crossing event is seen exactly once.

* A core event bound for the register block is held for two ``clk`` cycles,
  so exactly one ``axi_clk`` edge samples it.
* A commit reaches the core as a toggle, which the core turns into a single
  pulse. While the register block is in reset the core follows the toggle
  without acting on it.
* A sticky status bit that is set and cleared in the same cycle stays set.

The chip may leave up to 40 ps of skew between the ``clk`` and ``axi_clk``
ports, in either direction, at SS and at FF. Block timing sees only the
trees inside the block, so the functional constraints time every crossing
with the specified uncertainty plus that allowance, 60 ps for setup and 48 ps
for hold in both directions.

8.2 Resets
----------

Both resets are active low and synchronous to their own clock. The table
below gives what each reset does alone and its minimum length.

=============== ================== ===============================================================
Reset           Minimum length     Effect
=============== ================== ===============================================================
``rst_n``       2 ``clk`` cycles   the whole core (stream, line store, buffers, classifier,
                                   clustering, report queue, frame counters), the shadow sets to
                                   the register reset values, then the clearing sweep
``axi_rst_n``   2 ``axi_clk``      the register block (staging registers, status, interrupt enable,
                cycles             AXI4-Lite handshake state); the core and its shadow sets keep
                                   running
=============== ================== ===============================================================

The core registers ``rst_n`` once for fan-out, so the core logic enters reset
one edge after the port and leaves it one edge after the port. Two cycles
cover that register and make sure that an ``axi_clk`` edge sees the core in
reset. The register block uses ``axi_rst_n`` as sampled.

No port accepts a transfer while the logic behind it is in reset.
``pix_ready`` and ``rpt_valid`` are 0 from the first ``clk`` edge that
samples ``rst_n`` low. The AXI4-Lite ready and valid outputs and ``irq`` are
0 from the first ``axi_clk`` edge that samples ``axi_rst_n`` low. As the
AXI4-Lite and stream rules require, a source keeps its valid inputs low
while the reset behind the port is low.

After the core reset ``pix_ready`` stays 0 for the register stage and the
sweep. Counting the first ``clk`` edge that samples ``rst_n`` high as edge 1,
``pix_ready`` is 0 after every edge up to edge 258 and is driven to 1 by edge
259, so the first group can be accepted at edge 260. After the register block's reset the AXI4-Lite ready outputs
are 1 from the first cycle after the edge that samples ``axi_rst_n`` high.

9 Pipeline
==========

9.1 Line store and window
-------------------------

The line store keeps the four previous lines in four slots of two banks
each, one ``fakeram_256x64`` macro per slot and bank. A macro word holds
eight pixels of one line. Columns ``8k`` to ``8k+7`` of the line in slot
``s`` lie in macro ``2s + (k mod 2)`` at address ``k >> 1``, so 256 addresses
of two banks hold 4,096 pixels. Every second cycle of a line the four slots
are read at once, giving one 256-bit word of four lines. The line that
arrives overwrites the slot of line ``y-4`` two groups behind the read of the
same columns, and always in the other bank, so that no macro is read and
written in one cycle. Read data, bank select included, is registered in the
cycle in which the macros drive it.

The window unit forms a 5 x 8 pixel window from the registered word, the
held previous group and the arriving group, and gives each lane its 5 x 5
window. Each orientation group takes its own registered copy of the window
one cycle later, because the read word fans out across the whole filter
bank.

9.2 Filter bank, noise and accumulation
---------------------------------------

The filter bank is pipelined for 714 ps: basis sums, steering, magnitude,
square and truncation each take their own register stage. Every pipeline
register that holds data without a reset is qualified by a valid bit that
is reset, so power-up contents never reach a sum.

Within a line, the four lanes' contributions are added into per-tile-column
partial sums in registers, one set for each of the two tile columns that a
group can touch. When the centres leave a tile column, its partial sums are
added into the tile's accumulator word by a read-modify-write of the three
64x256 macros at ``{buffer, tx}``. The first line of a tile row writes the
partial sums instead of adding them. A read-modify-write takes three cycles,
reading the macros in the first and writing them in the third. Tile columns
complete at least ``TW/4 - 1 >= 7`` groups apart, the last two of a line
being the closest, so no two cycles in which accumulation uses the macros
are adjacent.

9.3 Tile update
---------------

A tile update runs from the read of its accumulator word to the write-back of
its history word. The cycle plan below takes 8 cycles, counting both the
read and the write cycle, against a bound of 10.

===== ==============================================================================
Cycle Action
===== ==============================================================================
0     read issued to the three accumulator macros, and to the thumbnail pair and the
      history pair of the context's camera
1     read data selected and registered
2-6   derived figures, products, raw classes, persistence filter
7     history and new reference written; flags passed to clustering
===== ==============================================================================

The accumulator macros are shared with the read-modify-write of the
accumulation side, which has priority because the pixel stream never stalls.
The classifier issues its read only in a cycle that the accumulation side
leaves free, so the update itself never meets contention. Updates of one
buffer are made one after another, because an update writes the same
thumbnail and history pair that the next one reads.

10 Memories
===========

The arrays are built on the 256x64 shape, which replaces the withdrawn
256x128 shape. The memory map gives every macro, its address and bank select,
and the bit packing. The table below summarizes it.

=================== ======================= ===========================================
Group               Macros                  Word address
=================== ======================= ===========================================
line store          8 x ``fakeram_256x64``  column/16, bank bit 0 of column/8
thumbnail reference 16 x ``fakeram_256x64`` ``{ty, tx}``, pair 2c and 2c+1 for camera c
history             16 x ``fakeram_256x64`` ``{ty, tx}``, as the thumbnail reference
tile accumulators   3 x ``fakeram7_64x256`` ``{buffer, tx}``
=================== ======================= ===========================================

Each macro stands behind a wrapper (``iqd_sram_256x64``, ``iqd_sram_64x256``),
and each group's clock comes from a clock gate behind ``iqd_clock_gate``.
The kit set-up builds a run-time copy of the platform without any view of
the withdrawn shape.

11 Floorplan
============

11.1 Outline
------------

The outline is a rectangle of about 3:2 whose core gives 66% utilization,
counting standard cells, taps and macros. It was fixed at RTL freeze from
the synthesized netlist of the frozen RTL. The table gives the derivation
as the floorplan prints it for the netlist of layout run 36. At RTL freeze
the same derivation gave a core of 66,285.5 um2 and the outline below. The
scan flops, which the layout puts in place of plain flops, are larger, and
their growth is counted. The taps take one cell width in every 25 um of
row, which is 0.43% of the rows outside the macros.

============================================ ==================
Item                                         Value
============================================ ==================
standard cells, synthesized                  9,908.8 um2
growth of the scan flops                     961.9 um2
macros, 40 x 16.72 x 42.0 + 3 x 33.25 x 46.8 32,757.9 um2
core at 66%, taps included                   66,323.6 um2
core, 3:2, snapped to sites and rows, frozen  315.306 x 210.330 um
die, with a 2.16 um margin                   319.626 x 214.650 um
============================================ ==================

The clock trees, hold and setup repair and the port buffers add cells after
the floorplan. In layout run 36 the standard cells of 1.1 take 12,246.6
um2 without taps, and the routed design stands at 68.3% of the core.

11.2 Macro columns
------------------

The data flow runs west to east, and the macros stand in columns of four
(168 um high) in orientations R0 or MX (pins west) and MY or R180 (pins
east) only, because their pins all lie on one edge on M4. Each column faces
its pins to the logic that uses them, and two columns share a pin channel
where they face each other. Signals cross the macros on M5 to M7.

=========================== =========================================
Column, west to east        Pins face
=========================== =========================================
line store slots 0 and 1    east, into the window channel
window channel              line-store control, read register, window
line store slots 2 and 3    west, into the window channel
filter bank region          filter bank, noise, window copies
tile accumulators           east, into channel C0
C0                          accumulation read-modify-write
thumbnails, cameras 0 to 3  west and east, around channel C1
thumbnails, cameras 4 to 7  west and east
C2                          classifier
histories, cameras 0 to 3   west and east, around channel C3
histories, cameras 4 to 7   west and east
east channel                clustering, report queue, register block
=========================== =========================================

The filter bank and noise unit do not fit their column alone, so their
region extends into the strips above and below the macros from the second
line-store column to C0. The classifier, clustering, register block and
report queue use the strips near the east edge. The pixel pins sit at the
middle of the west edge and cross the first line-store column on M6. The
reports, AXI4-Lite and interrupt leave on the east edge.

Rows are cut 2 um from each macro, which leaves row segments shorter than
14 um in every pin channel. The floorplan script places a tap in each of
them, because the stock tap step leaves them bare and every cell must lie
within 30 um of a tap.

11.3 Compact derivative
-----------------------

The compact derivative (release 1.3) is release 1.1 in a die 10% smaller.
Its function, latencies, clocks, constraints, ports and macros are those of
1.1, and its outline was fixed before its first layout. The core is a whole
number of sites and rows at about 3:2, and its utilization follows from it.
The table gives the derivation as the floorplan prints it for the 1.1
sources synthesized at 714 ps.

============================================ ==================
Item                                         Value
============================================ ==================
standard cells, synthesized                  9,889.8 um2
growth of the scan flops                     961.9 um2
macros                                       32,757.9 um2
core, 5,534 sites x 738 rows                 298.836 x 199.260 um (1.500:1)
core area                                    59,546.1 um2
utilization at the floorplan                 73.2%
die, with a 2.16 um margin                   303.156 x 203.580 um
die area                                     61,716.5 um2 (1.1: 68,607.7 um2)
============================================ ==================

The macro columns, their order and their pin sides are those of Section
11.2. The die is 16.47 um narrower and 11.07 um lower than 1.1's. The
macro stacks keep their height, so the lost height falls on the strips
above and below them (14.19 um each, 19.73 um in 1.1), and the lost width on
the channels. The filter region keeps its width. The window channel held
its cells at 11.8% of its rows in 1.1 and gives the most, and C0 to C3 and
the east channel give the rest. C1 to C3 keep rows for the first level of
each group's bank select, since a trial floorplan without rows there (C1 to
C3 at 4.0 um) lost 324 ps of setup at placement on the classifier's
thumbnail-change paths.

============= ============ ============
Column        1.1 (um)     compact (um)
============= ============ ============
window        15.984       9.072
filter        55.512       55.512
C0            12.690       9.720
C1, C2, C3    7.020 each   5.940 each
east          7.020        3.672
macro columns 203.040      203.040
core width    315.306      298.836
============= ============ ============

The regions were budgeted from the cell area of each unit in 1.1's
placement before the first layout. A region is a column cut into the south
strip, the band of the macro stacks and the north strip, and its area is
that of its rows, so the 2 um row halos around the macros are counted out.
The table gives the rows of each region and the standard cells placed in
it in 1.1's final layout and in the derivative's final layout (layout run
29), as ``make compact-regions`` tables them.

============================== ======== ========= ======== ========= =========
Region                         1.1 rows 1.1 cells compact  compact   compact
                               (um2)    (density) rows     cells     density
============================== ======== ========= ======== ========= =========
window channel                 2,636    11.8%     1,088    388       35.7%
filter region, band and strips 11,073   59.1%     10,460   6,883     65.8%
strips of the line store       1,192    0.0%      824      177       21.5%
accumulator column             2,115    45.7%     1,754    937       53.4%
C0                             2,004    61.9%     1,274    812       63.7%
thumbnail and history strips   4,768    38.9%     3,296    2,138     64.9%
C1 to C3                       2,265    50.8%     1,395    743       53.3%
east channel                   1,114    6.7%      372      31        8.3%
whole core                     27,161   44.7%     20,460   12,109    59.2%
============================== ======== ========= ======== ========= =========

The filter region stays within 70%, and the strips over the thumbnail and
history columns, which 1.1 left light, take most of the loss. The placer
keeps about 45% of the classifier's cells in the filter region and its
south strip, near the accumulators that feed it (39% in 1.1). They were
not moved further east, since the filter region's density did not call
for it. With the macros, the routed standard cells stand at 75.3% of the core
(taps and fill left out).

12 Clock tree, power and scan
=============================

12.1 Clock trees
----------------

Each clock has its own tree from its port, and both trees are built to one
insertion target at SS and FF, because the crossings between them are timed
within one core period. Crossings into the register block start from core
registers placed near it. The SRAM clock pins come from per-group clock
gates, which the clock-tree step hangs on the tree so that their macros are
clocked about 60 ps ahead of the mean register arrival at SS, because the
macros need 50 ps of hold at every input and their read paths gain the same
margin. In layout run 36 the SRAM clock pins lead the mean register arrival
by 22 to 90 ps at SS (59 ps on average) and by 9 to 51 ps at FF (29 ps on
average), and hold into every macro is met at both corners.
In the compact derivative each SRAM clock buffer drives two macros of its
column rather than four, because in its narrower window channel the two
line-store buffers stood 3.8 um apart and drew the worst static drop of
its first layout. Register groups with a common enable are clock-gated.
Every gate's enable includes its domain's reset, and the registers that form
an enable run on the ungated clock, because a synchronous reset reaches
nothing behind a closed gate. The clock gates' test enable is ``scan_en``.

12.2 Read-cycle budget
----------------------

The read cycle is the tightest fixed-latency path. Its budget at SS is given
below. The SRAM view is typical only, so its delay carries a 10% derate.

======================================== ====
Item                                     ps
======================================== ====
period                                   714
setup uncertainty                        -20
SRAM clock to output (218 + 10%)         -240
flop setup and OCV on the clock paths    -60
earlier SRAM clock                       +60
left for bank select and wire            454
======================================== ====

12.3 Power grid
---------------

The grid uses the M1 rails, M2, and the macros' M4 pins, joined by straps up
to a mesh on M8 and M9. The block is fed at the M9 straps from the chip's
bumps, one VDD and one VSS bump every 50 um in each direction with a 16 um
pad, and the IR analysis takes as sources the points where the straps cross
under each pad. The VSS bumps stand half a pitch from the VDD bumps in both
directions. Static drop stays within 2% of the supply on each rail.

The straps are sized from the workload power. The workload draws 125.5 mW
at TT in 1.1 with the SRAM figure below, 1.83 W/mm2 over the die, and the line store,
eight macros accessed in most cycles, is the densest load. The table gives
the straps of each rail.

===== ============ ============ ================================
Layer Width (um)   Pitch (um)   Use
===== ============ ============ ================================
M5    0.120        5.4          joins the rails and SRAM pins
M6    0.288        5.4          shared with signals
M7    0.640        10.8         shared with signals, widest allowed
M8    2.000        7.2          mesh, the widest that M8 allows
M9    2.000        7.2          mesh, fed at the pads
===== ============ ============ ================================

With straps of 1.6 um at a 10.8 um pitch on M8 and M9, VSS dropped 2.74%
(run 11) beside the line store, where the nearest VSS pad is 20 um away. The straps
above put 96 VDD and 104 VSS feed points under the pads. In layout run 36
the worst drop of 1.1 is 1.91% on VSS and 1.42% on VDD.

The compact derivative draws 126.3 mW on the same workload over a die 10%
smaller, 2.05 W/mm2. It keeps M5 to M8 as in the 1.5 GHz grade (M7 at
5.4 um, M8 at 6.08 um) and sets its own M9 straps at 6.08 um, the pitch of
M8, which adds M9 crossings under each pad (160 VDD and 104 VSS feed
points). M8 and M9 take no strap wider than 2 um, and no straps are added
on M5 or M6 over the filter region, whose tracks its signals need. With the
grade's grid the first layout dropped 2.11% on VSS and 2.08% on VDD. The
layout of run 36 drops 1.82% on VSS and 1.27% on VDD, at a gated clock's
root buffer in the filter region and at an SRAM clock buffer.

Stepping B keeps the grid of 1.1 and draws 117.1 mW on the same workload
(layout run 36). Its worst drop is 1.40% on VSS and 1.79% on VDD, against
1.1's 1.91% and 1.42%.

Each SRAM is taken at 1.5 mW while it is accessed. The Liberty view gives
1.345 pJ for each rising and each falling clock edge at the macro's clock
pin, so a macro that is clocked in every cycle at 1.4 GHz draws
2 x 1.345 pJ x 1.4 GHz = 3.8 mW. The clock gate of each group stops the
macro clock in idle cycles, so a macro's power from the workload follows
its access rate, which is far below one access a cycle for the thumbnail
and history macros. The IR analysis therefore adds 1.5 mW to every SRAM on
top of the power that the workload's activity gives it, which takes each
macro at no less than the figure while it is accessed.

12.4 Scan
---------

Every register is a scan flop (ASAP7 ``SDFH``, inverting output) with a
synchronous reset. Sixteen chains are stitched by placement, from
``scan_in`` on the west edge to ``scan_out`` on the east edge, and no chain
mixes the two clock domains. In shift mode both clock ports run at 100 MHz
from the tester, and ``scan_en`` opens every clock gate.

Stepping B stitches its chains after the timing-driven placement and orders
each band one clock branch at a time, a branch being the net at the flops'
clock pins, with the branches from west to east by their mean place. Flops
on one branch share a subtree, so a chain crosses between branches 369
times instead of at nearly every flop, and the hold repair of shift mode
adds 437 buffers where 1.1 has 6,485. The spare flops of Section 12.6 are
stitched in with the others, and no chain starts or ends on one. The
chain lengths of the stepping are these.

=============================================== =========== ===============
Chains                                          Clock       Flops
=============================================== =========== ===============
0 and 7                                         ``clk``     867 each
1 to 6 and 8 to 14                              ``clk``     868 each
15                                              ``axi_clk`` 291
=============================================== =========== ===============

The chains hold 13,309 flops, the 13,195 registers and 114 spare flops.

12.5 Clock gating of stepping B
-------------------------------

Stepping B clocks each SRAM only in the cycles in which its chip enable is
high or its domain is in reset, and clocks the registers of clustering and
of the tile accumulator's partial sums only in the cycles in which they can
load. Each line-store macro has its own gate, enabled by its chip enable, so
an access clocks the four macros that are read and the one that is written
and leaves the other three unclocked. The thumbnail and history macros have
one gate for each camera's pair. In clustering every register but the state
and ``word_valid`` is clocked outside ``IDLE`` and on a row or frame marker,
and the registers that collect the next row's tiles only when a tile
arrives. Each of the two partial-sum sets, and each set of low-gradient
squares, is clocked only when it is taken or cleared while the pipeline
gate is open. The gates follow the rules of Section 12.1. Every register of
the stepping holds the same value as in release 1.1 in every cycle, and each
macro sees the same chip enable, write enable, address and write data.

A clock edge on which a macro's chip enable is low leaves the macro's
contents and its read data unchanged, so removing such edges changes no
result. The gates are listed below with the saving estimated from the
per-instance power of 1.1's final layout, the clock-pin power behind each
gate times the share of cycles in which it is closed.

.. list-table:: Clock gates of stepping B
   :header-rows: 1
   :widths: 30 22 36 12

   * - Gate and count
     - Behind the gate
     - Enable
     - Saving (mW)
   * - ``u_line_store.g_bank[i].u_macro_gate``, 8
     - one line-store macro each
     - ``write_here | read_here | ~rst_n``
     - 5.69
   * - ``u_classifier.g_camera[c].u_thumb_gate``, 8
     - thumbnail macros 2c and 2c+1
     - ``!rst_n || camera_enable[c]``
     - 0.47
   * - ``u_classifier.g_camera[c].u_hist_gate``, 8
     - history macros 2c and 2c+1
     - ``!rst_n || camera_enable[c]``
     - 0.47
   * - ``u_cluster.u_busy_gate``
     - 505 registers
     - ``!rst_n || state != IDLE || marker``
     - 0.83
   * - ``u_cluster.u_incoming_gate``
     - ``incoming``, 64 registers
     - ``!rst_n || (tile_valid && !tile_abort)``
     - 0.10
   * - ``u_tile_accum.g_set[p].u_gate``, 2
     - partial-sum set p, 260 registers each
     - ``!rst_n | (pipe_enable & (take_any[p] | set_clear[p]))``
     - 0.42
   * - ``u_tile_accum.g_square[p].u_gate``, 2
     - ``set_qlg[p]``
     - ``!rst_n | (pipe_enable & (square_any[p] | square_clear[p]))``
     - 0.04
   * - total
     -  
     -  
     - 8.0

The SRAM gates are hung on nets of the tree that lie ahead of every register
clock gate, at most two gates on a net, so that no macro clock passes through
a register group's gate. Sign-off's power check of the stepping's layout
gives its figures by unit and kind in the run record.

12.6 Spare cells of stepping B
------------------------------

Stepping B carries 114 clusters of spare cells for later metal-only
changes, 798 cells or 1% of the placed cells. Each cluster holds a tie-low
cell, a two-input NAND (``NAND2x1``) and NOR (``NOR2x1``), an inverter
(``INVx1``), a buffer (``BUFx2``), an AND-OR-invert (``AOI21x1``) and a scan
flop (``SDFHx1``), all of the LVT library. Every logic input is tied low at
the cluster and every output is open. The clusters are placed after the
timing-driven placement, first one within 18 um (x plus y) of every register
of the classifier, clustering, report queue and register block, then
spread over the other regions toward 1% of the cells. The worst of those
registers lies 16.6 um from its nearest cluster, and the place stage stops
if one lies farther than 25 um. The logic cells and ties are marked so that
no later step resizes, moves or removes them.

Each region's spare flops are clocked from a clock gate of their own
(``ICGx1``) on ``clk``, whose functional enable is the core reset (the
inverted output of ``core_rst_n``) and whose test enable is ``scan_en``.
The flops load their tied data input during reset and hold it after, and
they are stitched into the nearest core chain, so the shift simulation
passes through them. The flops and their gates are left free for the tree
builder and held from the end of the tree's repair on. The instances are
named ``spare_<region>_<n>_<kind>``. The floorplan check counts them by
region and holds each cluster to its cells, ties and open outputs.

13 Verification
===============

The reference model follows this document and predicts every report word
from the pixels, the register writes and the ``rpt_ready`` pattern. The
self-checking testbench compares every report word with it. The workload
run streams frames of several cameras back to back with ``pix_valid`` and
``rpt_ready`` held high, and prints two figures. ``groups_per_kcycle`` is
the number of groups accepted per 1,000 cycles over the measuring window,
at least 1,000. ``tile_update_cycles`` is the longest tile update seen,
from the accumulator read to the history write of one tile, counting both
cycles, taken from the SRAM models' record of accesses, at most 10.
