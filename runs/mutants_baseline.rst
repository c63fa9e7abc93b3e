.. ============================================================================
.. mutants_baseline.rst     mutant check stopped by its unmutated netlist
.. ============================================================================

=============================================
Run record: mutant check on the RTL netlist
=============================================

1 Result
========

The mutant check of the sign-off command was run alone on the RTL of the
testbench commit, with the first version of the bench (``--only mutants``,
4 cores). It stopped after 48 s, before any mutant was simulated, because
the bench did not pass on the command's unmutated netlist.

::

    ERROR mutants      0 of 1 items passed, 48 s
            error run: with no mutant on, run test=status of lieksa_iqd_tb does
            not pass on the RTL as Yosys reads it: BENCH FAIL: 1 errors, first:
            s_axi_rdata 00000000, expected 00000008

Three of the eleven runs failed there (``test=status``, ``test=commit`` and
``test=random +seed=1``), and every error was a register read-back with
wrong low bits, for example ``FROZEN`` read as ``0x120`` after a write of
``0x123``, or ``FLAG`` read as ``0xab280020`` for ``0xab280021``. The other
eight runs passed, and all eleven pass on the RTL in the bench check. No
mutant table was written, so no mutant has been judged.

2 Reduction
===========

The command reads the RTL with Yosys, flattens it, and writes the mutant
netlist after a ``pmuxtree`` step that turns every parallel case into a tree
of two-input multiplexers. Each variant below was built with the
testbench and run as ``test=status`` in Verilator with the command's options.

======================================================== ===========
Netlist                                                  test=status
======================================================== ===========
RTL                                                      pass
command's read and flatten script, written as Verilog    pass
the same, with ``pmuxtree``                              fail, as above
the same, with ``pmuxtree``, built with ``-fno-dfg``     fail, other registers
command's mutant netlist, no mutant selected             fail, as above
======================================================== ===========

In the failing netlist the staging register holds the written value
(``frozen_diff`` = 8), and the wrong bit comes from the read multiplexer.
There, an OR of three address compares was seen at 0 while one of its
compares was 1, four cycles after the address had settled. A short directed
bench of the same netlist (writes of the whole parameter set, then reads of
every register) reads every value right.

3 Cause and fix
===============

The first reading blamed the simulator's build of the netlist, because a
gate of the failing netlist held a value that was not the function of its
inputs, and the wrong bits moved with the simulator's optimisation flags.
The gate simulation check (``--only gatesim``) then failed every run from
every start on the synthesized and the final netlist, where every register
read returned ``0x49514401``, the value at address 0.

The common cause was the bench. Its class drove the block's inputs through
a virtual interface, and in a flat netlist the simulator did not always
re-evaluate the gates that read an input written that way, so the read
multiplexer kept an old address. The RTL hides this, since there the
address is read inside the process that samples it. The bench top now hands
every input to the block from a module process at each falling ``clk``
edge, a quarter period after the class drives it and half a period before
the block samples it. With that change the failing netlist passes
``test=status``.

======================================================== ========== =========
Netlist                                                  Old bench  New bench
======================================================== ========== =========
the command's read script with ``pmuxtree``              fail       pass
======================================================== ========== =========

4 Testbench changes and local mutants
=====================================

Two control points of the commit path were mutated by hand in a copy of the
RTL and run through all eleven runs. Neither was caught, so ``test=commit``
gained a case that places a start of frame from three edges before to three
edges after a ``COMMIT`` write. The table gives the outcome before and after
that case.

=========================================================== ========== ==========
Mutant                                                      Before     After
=========================================================== ========== ==========
``iqd_regs``: ``COMMIT_TAKEN`` clears ``COMMIT_PENDING``    survives   caught
within two edges of a commit write
``iqd_shadow``: the pending set being taken is not excluded survives   caught
from the copy at the same edge
``iqd_report_queue``: a word sees the occupancy after the   survives   survives
oldest word leaves
=========================================================== ========== ==========

The report queue mutant needs a summary word to arrive in the exact cycle
in which the full queue passes a word, which the bench cannot place from the
ports. It stays unchecked.

5 Survivors after the boundary probes
=====================================

With thresholds set from the model's own tile figures, the check caught 28
of 30 mutants over all modules and 17 of 20 in control logic (runs 13 and
14). The five survivors are listed below as weaknesses of the bench. The
bench cases added for the reset parity and the three stalled frames (runs 16
and 17) left the counts and the survivors as they were; the last survivor is
numbered 108 in those runs, for the same mutant.

====== ===================================================== ====================================================
Number Mutant                                                Why no run fails
====== ===================================================== ====================================================
1      ``iqd_cluster`` touch_column, one compare bit         a run starting at column 13 takes a new label and
                                                             merges at column 14, giving the same records (the
                                                             entry is always free: see Section 6)
10     ``iqd_report_queue`` bypass held off                  every word leaves one cycle later; no report
                                                             latency is specified at the ports
94     ``iqd_tile_accum`` pipeline gate enable stuck at 1    only power changes: idle sets add zero
106    ``iqd_report_queue`` entry gate enable without reset  only power changes: entries need no reset
107    ``iqd_classifier`` last tile not waiting for the      clustering always finishes a marker long before
       clustering                                            the next row's last tile
====== ===================================================== ====================================================

6 A fault outside the draw: the touch search found nothing
==========================================================

The check draws its mutants from single bits. A one-line fault outside
that draw, the assignment of the found column removed from ``lowest_from``
in ``iqd_cluster.sv``, passed every bench run of release 1.5. With it,
every run of tiles takes a free table entry and merges the region above it
at the first tile that touches it. While an entry is free this gives the
same records; the bench never had all eight entries open when a run that
continues a region began.

``test=regions`` now ends with a frame on camera 6 that keeps all eight
entries open for three rows in a row, twice: eight one-tile columns in rows
6 to 9 (joined in pairs in row 10) and eight more in rows 12 to 15, the last
at column 15. The frame's words are checked against the model, and its
region words are counted (13, with camera 6's older region in rows 0 to 3).
The fault was put into a copy of the RTL, with the RTL's assertions removed
as the mutant check removes them, and the run failed at the report port:

::

    ERROR cycle 81566: report word 601110480000a620 (region cam 6 frame 1
      index 1 class 1 tiles 9 merged 0 x 0-2 y 6-10), model 601110580000a620
      (region cam 6 frame 1 index 1 class 1 tiles 11 merged 0 x 0-2 y 6-10)

Without the fault the run passes, and the eleven runs take 25.6 s of
simulation. The mutant check on the RTL with this bench (``--only
coverage,mutants``, 4 cores, 421 s) caught 28 of 30 and 17 of 20, with the
five survivors of Section 5.

Survivor 1 inverts bit 1 of the column in the compare for column 14 alone,
so at column 13 the search skips column 14. Only a run that starts at
column 13 and first touches the row above at column 14 sees it: it takes a
free entry and merges at column 14. No new frame reaches a missing entry
there. The run starting at column 13 needs column 12 empty, so at most six
runs lie in columns 0 to 11, each holding one entry once its merges are
done, and the region above columns 14 and 15 holds one more: at most seven
of the eight entries are open when the run begins, and the extra one is
always free. Close order, indexes and records do not depend on the label,
so no output can show this mutant.

