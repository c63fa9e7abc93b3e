.. ============================================================================
.. integration.rst     LIEKSA-IQD notes for chip integration
.. ============================================================================

============================
LIEKSA-IQD integration notes
============================

1 The block at the chip level
=============================

LIEKSA-IQD is one hard block, placed beside the ISP's luma output and taking
the stream of all eight cameras. It has no analog parts, one supply pair
(VDD and VSS at 0.63 V to 0.77 V) and two clocks from one root. The block's
views are built by ``make views`` and listed in Section 6.

2 Clocks
========

The chip's clock controller gives ``clk`` at 1.4 GHz and ``axi_clk`` at
700 MHz, divided from ``clk`` with its rising edges on every second rising
edge of ``clk``. The two clocks must stay phase aligned at the block's ports,
because the crossings between them are timed as synchronous paths with no
synchronizer. The block's constraints declare both clocks at their ports.
The chip's constraints must give the same relation, and the chip's trees
must deliver the two clocks to the ports with the insertion difference that
the block's timing views assume (both ideal at the ports).

In scan shift both clock ports run at 100 MHz from the tester.

3 Resets
========

``rst_n`` and ``axi_rst_n`` are active low and synchronous to their own
clock. They may be driven together or apart. The core reset must last at
least 2 ``clk`` cycles and the register block's at least 2 ``axi_clk``
cycles. After the core reset the block sweeps its classifier memories for
256 cycles with ``pix_ready`` low. Software sees the end of the sweep as
``STATUS.CORE_READY``.

4 Interfaces
============

The port budgets that the block's constraints assume are these. Every input
is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with
10 fF.

================= ======= ============== ===============
Ports             Clock   Input delay    Output delay
================= ======= ============== ===============
``pix_*``         clk     290 ps         320 ps
``rpt_*``         clk     290 ps         320 ps
``s_axi_*``       axi_clk 780 ps         710 ps
``axi_rst_n``     axi_clk 780 ps
``irq``           axi_clk                710 ps
other ports       clk     290 ps         320 ps
================= ======= ============== ===============

The pixel ports lie at the middle of the west edge. The report, AXI4-Lite,
interrupt and ``scan_out`` ports lie on the east edge.

5 Software sequence
===================

After reset, software writes the geometry and the thresholds into the
staging registers, writes 1 to ``COMMIT``, and waits until
``STATUS.COMMIT_PENDING`` reads 0, which happens at the next start of frame.
The committed set then holds for every frame until the next commit. A
commit may be written at any time. The report stream needs no software. An
interrupt on ``FRAME_ERROR``, ``OVERFLOW`` or ``LOSS`` tells software that
reports were incomplete.

6 Hand-off views
================

``make views`` builds the views below from the final layout into
``build/flow/views``. Each timing view is written in a session of its own,
from constraints without the driving cells, so that the slow corner's
delays never reach the fast view.

======================= =====================================================
View                    Content
======================= =====================================================
``lieksa_iqd.gds``      layout, standard cells merged, SRAMs as references
``lieksa_iqd.lef``      abstract with pins and obstructions
``lieksa_iqd_slow.lib`` timing view at SS, 0.63 V, 100 C
``lieksa_iqd_fast.lib`` timing view at FF
``lieksa_iqd.v``        final netlist
``lieksa_iqd.spef``     extracted parasitics
``lieksa_iqd_*.sdc``    constraints of the functional and shift modes
======================= =====================================================

The SRAM views of the kit are typical only, so every timing figure through
a macro is an estimate.
