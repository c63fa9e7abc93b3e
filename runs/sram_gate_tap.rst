.. ============================================================================
.. sram_gate_tap.rst     an SRAM clock gate hung on a data net
.. ============================================================================

=============================================
Run record: an SRAM clock gate on a data net
=============================================

1 Failure
=========

Run 9 routed at -16.4 ps and TNS -4.9 ns in the flow's own timing, but the
equivalence proof of its routed netlist against the RTL failed:

::

    Found difference for PO: u_datapath.u_line_store.g_bank[0].u_sram.u_macro.clk (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The synthesized netlist and the placed one were proved equal to the RTL, and
the netlist after clock tree synthesis was not, so the fault lay in that
stage.

2 Cause
=======

The clock tree stage moves each SRAM clock gate to the tree net whose
arrival gives its SRAMs the wanted lead. It took as candidates all cells of
the tree's buffer types. From run 8 on, placement puts a buffer on every
port, of the same types, and in run 9 the line store's gate was moved onto
the output of the buffer of ``pix_valid``:

::

    cts: pass 2, u_datapath.u_line_store.u_macro_gate.u_icg hung on net40 (135.2 ps wanted at its input, 127.7 ps behind it)

The eight line-store SRAMs were then clocked by a data input. In run 8 the
choice happened to fall on tree nets, and its proof passed.

3 Fix
=====

Only buffers whose output lies in the clock network of clk are candidates
now, and the stage stops if it finds none. The tree stage was repeated on
the run 9 placement with the fix. Every gate was hung on a tree net, the
proof of the result passed, and the SRAM groups led the register mean by
54 to 118 ps at SS and 10 to 70 ps at FF after repair. Run 10 repeats the
whole flow with it.
