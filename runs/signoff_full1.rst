.. ============================================================================
.. signoff_full1.rst     first whole sign-off run of the routed block
.. ============================================================================

=========================================
Run record: first whole sign-off run
=========================================

1 What was run
==============

The whole sign-off command ran once (8 cores, 33 minutes) on the routed and
streamed layout of layout run 7 (``runs/README.rst``), whose netlist came
from the working tree of about commit ``c3e0d96``, and with the testbench of
commit ``7768c8f``. It
judged both modes at SS, TT and FF with its own extraction. 21 checks
passed, among them DRC, LVS, routing, grid, placement, macros, equivalence
with the RTL, crossings, clocks, constraints and coverage.

::

    SIGNOFF FAIL lieksa_iqd (not signed off): 21 passed; failed: mutants,
    gatesim, structure, power, ir, slack, electrical, record

The main figures of the run are these.

========================= ============= =====================================
Figure                    Value         Target
========================= ============= =====================================
setup slack, func SS      -94.1 ps      0 or more
hold slack, worst         +0.6 ps (FF)  0 or more
clock skew                38.8 ps       within 5% of the period at the ports
placed cells              78,748        about 84,000
synthesized cells         65,532        at most 168,000
utilization               68.0%         66% at the floorplan
core                      315.0 x 210.1 about 3:2
DRC / router violations   0 / 0         0
coverage, lines/branches  99.8% / 99.5% 90%
========================= ============= =====================================

2 Failures, causes and fixes
============================

**gatesim, power, ir, mutants.** Every netlist run of the bench failed at
its first register read, which returned the value of address 0, and the
mutant check stopped on its unmutated netlist with the same symptom. The
bench drove the block's inputs from a class through a virtual interface,
and in a flat netlist the simulator did not re-evaluate every gate that
read them. Power and IR drop could not run, because they need the workload
on the final netlist. The bench now hands the inputs over from a module
process (record ``mutants_baseline.rst``), and the netlist that failed
passes.

**slack.** 1,066 endpoints missed setup at SS, by 57 ns in all. Two groups
lead:

::

    -0.0941  u_classifier.thumb_pair_2[6][0] -> u_classifier.thumb_quad_3[3][21]
    -0.0931  pix_valid -> u_shadow.pending[0]

The first is a 21-bit add that synthesis built as a ripple chain of 22
majority gates (620 ps), trading the time it thought spare for area, which
the layout cannot restructure. The second ran from the pixel port through
the start-of-frame pulse into the load enables of the shadow sets. The
pulse now comes from the registered group (commit ``5a35e59``), and the
synthesis of the next run takes a setup margin.

**electrical.** Three input ports meet logic with no buffer:
``rpt_ready``, ``s_axi_araddr[4]`` and ``s_axi_araddr[5]``.

**structure.** The region and summary words both hold 0 in bits 26:16, so
``rpt_data[16]`` to ``rpt_data[26]`` are constant outputs, now listed with
that reason. The two response bits that were listed were not constant.

**record.** No figures had been recorded yet.

3 Not judged
============

Power and IR drop were not measured. The SRAM timing views are typical
only, so every path through a macro is an estimate.
