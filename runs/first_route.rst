.. ============================================================================
.. first_route.rst     first routed layouts of the full design
.. ============================================================================

===================================
Run record: first routed layouts
===================================

1 Router violations at the macro columns
========================================

Run 2 routed with 16 violations, all of one kind: M4 spacing between the
obstructions of two macros of back-to-back columns (T1 and T2, T3 and T4, H1
and H2, H3 and H4), one for each macro pair.

::

    violation type: Metal Spacing
        srcs: inst:u_classifier.g_thumb\[0\].u_sram.u_macro inst:u_classifier.g_thumb\[4\].u_sram.u_macro
        bbox = (171.9160, 21.7440) - (171.9560, 63.7440) on Layer M4

Each column was its macro's width rounded up to the site, 16.74 um for a
16.72 um macro. A column with pins west holds its macros at its west edge and
one with pins east at its east edge, so two such columns left 40 nm between
their macros. Each macro column is now 0.216 um wider than its macros, which
leaves 0.47 um between back-to-back macros. An earlier trial on a smaller
netlist also showed violations where stacked macros abutted, between the
lowest pins of one macro and the obstruction of the macro below, so the
macros of a column now stand 0.96 um apart. Run 3 routed with no violation.

2 Clock tree
============

The register tree of clk reached 396 to 409 ps of latency in run 2 with LVT
buffers, and 307 to 327 ps in run 3 with SLVT buffers. The axi_clk tree is
delayed at its root to the mean register latency of clk (at SS 353 against
359 ps in run 3), which holds the crossings between the domains within a core
period.

The SRAM clock pins are taken off their gates before the tree is built and
put back with one buffer at each column. Each gate is then moved up the tree
so that its SRAMs lead the register mean by 60 ps at SS. Run 3 reached 51 to
111 ps at SS for six of the ten groups and 23 ps for four of them, whose
gates stand too far from their columns for the wanted tap, and 0 to 68 ps at
FF. Hold repair pads the rest.

3 Port paths
============

In runs 2 and 3 every one of the worst setup paths started at the pixel
input ``pix_valid`` and ended at the shadow register sets, about 20 gates
deep:

::

    Startpoint: pix_valid (input port clocked by clk)
    Endpoint: u_shadow.g_set[0].values[174]$_DFFE_PP_
    ...
                               -273.11   slack (VIOLATED)

These paths, like the rest, carried the crosstalk that the router's estimate
added (see the record on crosstalk). Run 5, timed without it, has none of
them among its worst paths, which are inner paths of the classifier, the
accumulators and the filter bank at -8 to -1 ps after detailed routing.

4 Not checked
=============

Runs 2 and 3 stopped after detailed routing. Sign-off's timing with its own
extraction, the power grid's drop and the decks were not run on them.
