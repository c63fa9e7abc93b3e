.. ============================================================================
.. memory_map.rst     LIEKSA-IQD memory map of the rebanked arrays
.. ============================================================================

========================
LIEKSA-IQD memory map
========================

1 Macros
========

The block holds 43 single-port SRAM macros of two shapes. The withdrawn
256x128 shape appears nowhere. The kit set-up removes its views from the
run-time platform, and the line store, thumbnails and histories are banked
on 256x64 instead.

=================== ===== ========= ============== =========================================
Shape               Count Words     Size (um)      Groups
=================== ===== ========= ============== =========================================
``fakeram_256x64``  40    256 x 64  16.72 x 42.0   line store 8, thumbnails 16, histories 16
``fakeram7_64x256`` 3     64 x 256  33.25 x 46.8   tile accumulators
=================== ===== ========= ============== =========================================

Every macro stands behind a wrapper, ``iqd_sram_256x64`` or
``iqd_sram_64x256``, whose macro instance is ``u_macro``. The instance paths
below are those of the RTL. Synthesis flattens them with the same names.

2 Line store
============

The line store holds the four lines before the one that arrives, in four
slots of two banks. Line ``y`` lives in slot ``y mod 4``.

============================================ ======== ==============
Instance                                     Macro    Content
============================================ ======== ==============
``u_datapath.u_line_store.g_bank[K].u_sram`` K = 2s+b slot s, bank b
============================================ ======== ==============

Columns ``8k`` to ``8k+7`` of a line lie in bank ``k mod 2`` at address
``k >> 1``. Column ``8k+j`` is in bits ``8j+7:8j``. The 256 addresses of two
banks hold 4,096 columns.

3 Tile accumulators
===================

The three 64x256 macros hold one 768-bit word for each tile column of each
of the two tile-row buffers, at address ``{0, buffer, tx}``. Macro ``P``
holds word bits ``256P+255`` to ``256P``.

======================================== =========
Instance                                 Word bits
======================================== =========
``u_tile_accum.g_part[0].u_sram``        255:0
``u_tile_accum.g_part[1].u_sram``        511:256
``u_tile_accum.g_part[2].u_sram``        767:512
======================================== =========

The word is packed from bit 0 upwards as below, ``N`` being
``ORIENTATIONS``. The bits above ``440 + 54*N`` are written as 0.

============ ============================ =====
Field        Bits                         Width
============ ============================ =====
NPIX         15:0                         16
NLG          31:16                        16
CHI          47:32                        16
CLO          63:48                        16
SLG          87:64                        24
QLG          119:88                       32
T[k]         120+20k+19 : 120+20k         20
EH[o]        440+54o+26 : 440+54o         27
EM[o]        440+54o+53 : 440+54o+27      27
============ ============================ =====

The word holds 548 bits at ``N`` = 2, 656 at 4 and 764 at 6. An elaboration
check stops any ``N`` whose word exceeds 768 bits.

4 Thumbnail references
======================

Each camera has a 128-bit reference for each of its 256 tiles, at address
``{ty, tx}``. Camera ``c`` uses macro ``2c`` for bits 63:0 and macro
``2c+1`` for bits 127:64. Cell ``k`` of the 4 x 4 thumbnail (``k = 4*sr + sc``)
is in bits ``8k+7:8k``.

========================================= ================================
Instance                                  Content
========================================= ================================
``u_classifier.g_thumb[2c].u_sram``       cells 0 to 7 of camera c
``u_classifier.g_thumb[2c+1].u_sram``     cells 8 to 15 of camera c
========================================= ================================

5 Histories
===========

Each camera has a 128-bit history for each tile, at address ``{ty, tx}``,
banked as the references.

========================================= =============================
Instance                                  Content
========================================= =============================
``u_classifier.g_hist[2c].u_sram``        bits 63:0 of camera c
``u_classifier.g_hist[2c+1].u_sram``      bits 127:64 of camera c
========================================= =============================

=========== ==================================================================
Bits        Content
=========== ==================================================================
16j+15:16j  persistence score of class j (0 blockage, 1 blur, 2 fog, 3 frozen)
64+j        flag of class j
68          thumbnail reference valid
127:69      0
=========== ==================================================================

The clearing sweep after the core reset writes 0 to every address of the
thumbnail and history macros.

6 Clocks of the macros
======================

Each group's macro clock comes from its own clock gate, which opens in the
cycles in which the group is accessed and while the core is in reset. The
line store is accessed in most cycles of a line, the accumulators in the
read-modify-write cycles and the classifier's reads, and the thumbnail and
history macros only during tile updates and the sweep.
