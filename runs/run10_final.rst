.. ============================================================================
.. run10_final.rst     first layout that meets sign-off timing
.. ============================================================================

================================================
Run record: a layout that meets timing (run 10)
================================================

1 Changes
=========

Run 10 took the RTL in which the ingest registers the start of frame before
it reaches the shadow sets, with every change of runs 8 and 9: a buffer held
on each port, a synthesis derate 5% over the SDC's, repair 25 ps past the
clock with 5 ps of hold margin, and SRAM gates hung on clock nets alone.

2 Results
=========

The flow's figures by stage are below (setup at SS, hold at FF, functional
mode).

==========  =========  ========  ========  ===========  ==========
Stage       WNS (ps)   TNS (ns)  Hold      SLVT share   Area (um2)
==========  =========  ========  ========  ===========  ==========
place       9.3        0.0       -9.4                   11,470
cts         29.7       0.0       5.0                    12,327
route       32.7       0.0       6.9       12.1%        12,539
final       32.6       0.0       2.7       12.1%        12,539
==========  =========  ========  ========  ===========  ==========

The routed layout has no router violation, open net, unconstrained endpoint,
unmatched constraint, illegal macro or loose supply pin, and its netlist is
proved equal to the RTL. A shift simulation of the final netlist passed
through all 16 chains. Sign-off's timing, electrical and clock checks on the
final layout passed:

::

    PASS  electrical   13 of 13 items passed, 229 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 551 s
    figures: period_ns=0.714 setup_slack_ns=0.005596 hold_slack_ns=0.006731

The worst slacks that sign-off read are these.

==========  ==========  ==========  ==========
Mode        Corner      Setup (ps)  Hold (ps)
==========  ==========  ==========  ==========
func        SS          5.6         21.1
func        TT          141.0       11.6
func        FF          191.1       6.7
shift       SS          7480.8      21.1
shift       FF          7694.4      6.7
==========  ==========  ==========  ==========

Sign-off read setup 27 ps worse than the flow, which the margin of repair
covered. The SRAM groups led the register mean by 38 to 92 ps at SS and 13 to
52 ps at FF after extraction, and the axi_clk registers stood 22 ps (SS) and
12 ps (FF) after those of clk.

3 Not checked
=============

Sign-off's placement, routing, grid, IR drop, DRC and LVS checks were not run
on this layout; on the run 8 layout they passed, but for the drop, which
waited for a passing workload on the final netlist.
