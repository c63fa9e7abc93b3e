.. ============================================================================
.. eco1.rst     functional ECO 1, the loss flag (run 18)
.. ============================================================================

=================================================
Run record: functional ECO 1, the loss flag (run 18)
=================================================

1 Change
========

In release 1.0 the report queue's loss flag is cleared by every summary
word, queued or dropped. When a full queue drops a summary, the next summary
that reaches the monitor therefore reads ``LOSS`` = 0, and no summary word
says that a summary was lost (second review, case S6). Release 1.1 changes
the flag's next state alone::

    1.0   frame_lost <= word_summary ? 1'b0    : frame_lost || !accept;
    1.1   frame_lost <= word_summary ? !accept : frame_lost || !accept;

A dropped word of either kind now sets the flag, and only a queued summary
clears it, so the next summary that is queued carries ``LOSS`` = 1 whatever
its camera. The register that holds the flag carries the new rule through
its next-state logic, and no register was added. ``STATUS.LOSS`` and the
loss event are unchanged. The interface specification gives the 1.1 rule in
the summary word's ``LOSS`` row and in the drop rows of the table in
Section 5, and keeps the 1.0 rule as that release's. The block
specification, Section 5.4, and the reference model follow it.

The RTL, model, bench and specification changes are ``eco/eco1.patch``.
``make eco1-tree`` applies it to a copy of the committed sources in
``build/eco1/tree``, and ``make eco1-synth`` synthesizes the patched RTL. The
1.0 sources, constraints, scripts and layout are untouched. Rebuilt after
the change to the make files, the 1.0 final database and DEF were byte for
byte those of the release run of 1.0 (run 17). The release run of 1.1
(run 19) rebuilt the 1.0 GDS too, which equals run 17's but for the dates
in its library and structure headers.

2 Test
======

The new bench run ``test=loss_next`` holds ``rpt_ready`` low while two
frames of 16 regions fill the 34-word queue, so that the summary of a third
frame with no regions is the only word dropped, with the flag clear before
the drop. After the release, the next summary, of another camera (camera 4
after camera 3), must carry ``LOSS`` = 1, and the next summary of the
dropped camera ``LOSS`` = 0. A second round drops a camera 7 summary, takes
one word during the stall, and checks that the camera 0 summary that takes
the freed entry carries ``LOSS`` = 1 and the next camera 7 summary 0. Each
round also checks that exactly one word was dropped, that ``STATUS.LOSS`` is
set, and that every word equals the model's. ``test=backpressure`` now
expects ``LOSS`` = 1 on the third camera's next frame when a summary was
dropped.

Run on the 1.0 RTL with the patched bench and model (a design description
with the ``rtl/`` files of the main tree, ``signoff run`` with
``--only design,bench``), the run fails::

    ERROR cycle 34648: report word c008080d40000000 (summary cam 4 frame 0 sent 16 found 16 flagged 53 ovf 0 err 0 loss 0), model c008080d48000000 (summary cam 4 frame 0 sent 16 found 16 flagged 53 ovf 0 err 0 loss 1)
    ERROR cycle 42879: summary dropped before the release, next summary: summary cam 4 frame 0 sent 16 found 16 flagged 53 ovf 0 err 0 loss 0, expected loss 1
    ERROR cycle 78139: report word 8000000000000000 (summary cam 0 frame 0 sent 0 found 0 flagged 0 ovf 0 err 0 loss 0), model 8000000008000000 (summary cam 0 frame 0 sent 0 found 0 flagged 0 ovf 0 err 0 loss 1)
    ERROR cycle 78240: summary dropped within the stall, next summary: summary cam 0 frame 0 sent 0 found 0 flagged 0 ovf 0 err 0 loss 0, expected loss 1
    BENCH FAIL: 4 errors, first: report word c008080d40000000 (summary cam 4 frame 0 ...

``test=status`` and ``test=backpressure`` fail there as well. On the patched
RTL all 12 runs end in ``BENCH PASS`` (13.8 s of simulation together). The
sign-off configuration of the ECO repeats the demonstration in every whole
run: its fault ``tests/cases/eco1_loss_rule_1_0.patch`` plants the 1.0 rule
in the patched copy, and the faults check requires ``run/test=loss_next`` to
go from pass to fail (``PASS faults 1 of 1``).

Coverage of the patched RTL is 100% of lines and branches, and 28 of 30
mutants and 17 of 20 in control logic are caught, with the survivors of
1.0. The draw holds no mutant of the ``frame_lost`` line. Eight mutants of
that line were therefore tried by hand on copies of the RTL: ``test=loss_next``
catches seven (the 1.0 rule, a constant 1, ``accept``,
``frame_lost && !accept``, a flag never cleared, ``frame_lost || accept``
and ``!accept`` alone), and ``test=backpressure`` the eighth, in which a
dropped region word no longer sets the flag.

3 ECO stage
===========

``eco/eco1.tcl`` runs on the 1.0 final database (``build/flow/final.odb``)
and writes ``build/eco1``. It was run as ``make eco1`` at commit
``3722aa1``. ``scripts/eco_cone.py`` takes the fan-in cone of
``u_report_queue.frame_lost``'s D input from the patched netlist, back to
register outputs and ports. The cone has 22 cells, 12 of them inverters and
buffers on register outputs and 10 gates. The script maps each cone net onto
the layout. A register output is found by the register's name, and an
inverter or buffer on it becomes the nearest copy of the same polarity that
timing repair left within 15 um of the flop (the core reset is read from
``net9538``, 3.8 um away, instead of its register 249 um away). A gate whose
family and input nets equal those of a layout cell becomes that cell's
output, and any other gate a new cell. The old D net is then swept back to
the first cells that still drive something.

Five gates matched layout cells (``_096765_``, ``_096766_``, ``_100817_``,
``_077738_``, ``remap9723``, the queue's occupancy compare), so the change
is the table below.

=========== ============================= =========================================
Change      Cells                         Masters
=========== ============================= =========================================
added       ``eco1__092514_``             OA211x2
added       ``eco1__081926_``             INVx1
added       ``eco1__092515_``             OA222x2
added       ``eco1__104693_``             AO21x1
added       ``eco1__104694_``             AO33x2
removed     ``_101792_``, ``_101793_``    OA211x2, AO332x1 (the old cone's last two gates)
resized     none
moved       none
=========== ============================= =========================================

Twenty fillers within 1 um of the flop were taken out, every other cell
was locked, and legalisation placed the five cells within 1.1 um of the
flop. Thirteen fillers went back unchanged and the gaps were filled with 9
new ones. The 20 nets with a changed pin lost their wires and were routed
again by the incremental global router and the detailed router, which left
no violation; the DEFs differ in those 20 nets and the 2 deleted ones only.
The stage took 24 s and gave the same DEF in two runs.

4 Sign-off
==========

``signoff run signoff/lieksa_iqd_eco1.toml --record`` on that build passed
every check but ``faults``, whose first entry named the bench run by its
plusarg instead of its item name and so matched no item. With the item name,
``--only bench,faults`` passed (``PASS faults 1 of 1``). The frozen check
read the 1.0 final DEF as its start::

    PASS  frozen       7 of 7 items passed
          ports, pins, pin_order, outline, clock_tree, placement: 0 changes
          note: placement: frozen.except allows 2 changes
    figures: cells_added 5, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 22

Sign-off counts the 2 deleted nets among the 22 rerouted ones, and does not
count fillers. The goals hold cells added to the 10 gates of the patched
cone, cells removed to the 2 gates of the old cone's fanout-free part,
resizes and moves to 0, and nets routed again to the 22 nets on a pin of an
added or removed cell. ``equiv`` proved the netlist equal to the patched
netlist register by register, and ``rtl`` to the patched RTL (1,520 of
43,498 points in the classifier rest on random cycles, as in 1.0). The
project's proof (``make eco1-equivalence``) gave ``EQUIVALENT`` against the
patched RTL.

The table compares the ECO with the release run of 1.0 (run 17). Slacks are
sign-off's, drop and power come from its ``ir`` and ``power`` checks, and
the crossings from ``scripts/crossing_report.tcl`` on sign-off's parasitics.

==================================== ================ ================
Figure                               1.0 (run 17)     1.1 (run 18)
==================================== ================ ================
setup, func SS / TT / FF (ps)        +9.4 / +130.8 /  +9.4 / +130.7 /
                                     +184.6           +184.5
hold, func SS / TT / FF (ps)         +29.1 / +16.3 /  +29.1 / +16.3 /
                                     +8.9             +8.9
setup, shift SS / TT / FF (ns)       +7.461 / +7.611  +7.461 / +7.611
                                     / +7.692         / +7.692
hold, shift SS / TT / FF (ps)        +29.1 / +16.3 /  +29.1 / +16.3 /
                                     +8.9             +8.9
``frame_lost`` D, setup SS (ps)      +205.1           +242.8
``frame_lost`` D, hold SS / FF (ps)  +84.1 / +37.7    +88.7 / +36.0
static drop VDD / VSS                1.33% / 1.78%    1.33% / 1.78%
power at TT (mW)                     125.477          125.477
crossing setup SS, clk to axi_clk    +274.5           +274.5
crossing setup SS, axi_clk to clk    +206.6           +206.6
crossing hold FF, clk to axi_clk     +43.9            +43.9
crossing hold FF, axi_clk to clk     +22.2            +22.2
port groups, setup SS (ps)           rpt_ready +29.9  rpt_ready +30.1
port groups, hold FF (ps)            rpt_* +60.7,     rpt_* +60.8,
                                     pix_* +18.7      pix_* +18.6
cell area (um2)                      12,142.6         12,142.9
wire length (um)                     652,351          652,371
==================================== ================ ================

Every other port group is equal to the tenth of a ps. The rerouted
``rpt_valid`` copy (``net176``) and reset copy (``net9538``) move the
``rpt_ready`` and ``rpt_*`` groups by 0.1 to 0.2 ps.

5 Project checks
================

The project's checks of the final layout passed on the ECO layout:
floorplan, withdrawn shape, routed figures, SLVT share, scan shift (16
chains, 2,645 bits), clock report at SS and FF in both modes, view check
(equal to 1.0's but for 0.2 ps at ``rpt_ready`` and 0.1 ps at ``rst_n``)
and the four-state netlist run. The scan chains are those of 1.0.

6 Not covered
=============

* The cone's gate matching and the search for buffered copies go by the
  kit's cell names (families, and the ``BUF`` and ``INV`` prefixes), not by
  Liberty functions. The proofs hold the result.
* The stage patches one register and fills one window around it. A larger
  cone would start every new cell at the flop and rely on legalisation.
* The bench case drops summaries only. A dropped summary of a frame that
  also lost region words, and the next summary of the same camera, rest on
  ``test=backpressure``. A drop at the very edge of a stall's release, and
  a dropped summary followed by aborted frames that get no summary, are not
  reached.
* The fault demonstration, the mutants and the coverage run on the patched
  copy only. CI runs the ECO stage, its route figures and its proof, and
  leaves the ECO's GDS, views, layout checks and whole sign-off run to
  ``make signoff``.
