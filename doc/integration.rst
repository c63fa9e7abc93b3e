.. ============================================================================
.. integration.rst     LIEKSA-IQD notes for chip integration
.. ============================================================================

============================
LIEKSA-IQD integration notes
============================

1 The block
===========

1.1 Outline
-----------

LIEKSA-IQD is one flat hard block on ASAP7 with one supply pair (VDD and VSS)
and two clocks from one root. It is placed beside the ISP's luma output. Its
outline was frozen at RTL freeze and is given below, with the origin at the
lower left corner of the die. Sections 1 to 6 describe the block of releases
1.0 to 1.2. The compact derivative of release 1.3 differs in its outline,
pin positions, supply pins and insertion, which Section 7.6 gives. Stepping
B keeps the outline, pins and supply pins of 1.1, and Section 7.7 gives
what it changes.

============== =====================================================
Item           Value
============== =====================================================
die            319.626 x 214.650 um, from (0, 0)
core           315.306 x 210.330 um, from (2.160, 2.160) to
               (317.466, 212.490) um
die area       68,607.7 um2
============== =====================================================

1.2 Pins
--------

Every signal pin lies on the west or the east edge, on M6, at the die
boundary. The north and south edges carry no pins. The pin groups of each
edge are these.

====== ======================================== ===========================================
Edge   Ports                                    Placement
====== ======================================== ===========================================
west   ``pix_*``                                within the 60 um band centred on the edge
                                                (77.3 to 137.3 um)
west   ``clk``, ``rst_n``, ``scan_en``          anywhere on the edge, 4 um or more from
                                                the corners
west   ``scan_in[15:0]``                        ``scan_in[k]`` at the middle of the k-th of
                                                16 equal bands of the core height
east   ``rpt_*``, ``s_axi_*``, ``axi_clk``,     anywhere on the edge, 4 um or more from
       ``axi_rst_n``, ``irq``                   the corners
east   ``scan_out[15:0]``                       ``scan_out[k]`` at the height of
                                                ``scan_in[k]``
====== ======================================== ===========================================

The LEF view gives the exact position of every pin. The chip reaches them
with M6 wires from outside the west and east edges.

1.3 Power pins and grid
-----------------------

The power pins are the block's M9 straps, VDD and VSS alternating, which run
north to south across the core height. The grid joins the M1 and M2 rails
and the SRAMs' M4 supply pins through straps on M5 to M7 to a mesh on M8 and
M9. Signals are routed on M1 to M7 only. The straps of each layer are these.

===== ============ ============ ===========================================
Layer Width (um)   Pitch (um)   Use
===== ============ ============ ===========================================
M1    0.018        0.54         rails along the rows
M2    0.018        0.54         rails along the rows
M5    0.120        5.4          joins the rails and the SRAM pins
M6    0.288        5.4          shared with signals
M7    0.640        10.8         shared with signals
M8    2.000        7.2          mesh, east to west
M9    2.000        7.2          mesh, north to south, power pins
===== ============ ============ ===========================================

1.4 Keep-outs
-------------

The block uses every layer from M1 to M9 over its outline, so the chip must
route nothing across it on those layers. The LEF obstructions follow the
block's own shapes and leave gaps between them. The chip must therefore
place a routing blockage over the whole outline on M1 to M9 rather than rely
on the obstructions. The supply reaches the block from above M9, through the
bumps of Section 5.

2 Clocks
========

``clk`` clocks the core and ``axi_clk`` the register block. The chip's clock
controller divides ``clk`` by two to give ``axi_clk``, with each rising edge
of ``axi_clk`` on every second rising edge of ``clk``. Both clocks come from
one root, and the crossings between the two domains are timed as synchronous
paths with no synchronizer. The chip's constraints must declare the same
relation. Each clock has its own tree inside the block, and both trees are
built to one insertion target. The clocks are listed below. The insertion
delay is the mean clock arrival at the block's registers, measured from the
port in the clock report of layout run 36.

=========== ===== ============ =========== ================ ================
Clock       Port  Period (ps)  Fall (ps)   Insertion at SS  Insertion at FF
=========== ===== ============ =========== ================ ================
``clk``     west  714          357         326.7 ps         204.0 ps
``axi_clk`` east  1428         714         345.1 ps         218.9 ps
=========== ===== ============ =========== ================ ================

The chip may leave a skew of at most 40 ps between the ``clk`` and
``axi_clk`` ports, at SS and at FF, with either clock ahead. The functional
constraints carry this skew as uncertainty between the two clocks in both
directions, on top of the uncertainty within each clock. The uncertainties
are these.

======= ===================== ========================================
Check   Within a clock (ps)   Between ``clk`` and ``axi_clk`` (ps)
======= ===================== ========================================
setup   20                    60
hold    8                     48
======= ===================== ========================================

In scan shift both clock ports run at 100 MHz from the tester, in phase
(Section 6).

3 Resets
========

``rst_n`` and ``axi_rst_n`` are active low and synchronous to their own
clock, so each clock must run while its reset is low. Each reset is
timed as an input of its clock (Section 4), which means that the chip must
release it synchronously. The two may be driven together or apart. The
table below gives the minimum length from the block specification, Section
8.2, and what each case resets.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 18 18 64

   * - Case
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 2 ``clk`` cycles
     - The whole core, and all three shadow sets to the register reset
       values, then the clearing sweep. The staging registers keep what
       software wrote, so the reset values stay in use until software writes
       ``COMMIT`` again. A pending commit is discarded, and the words in the
       report queue are lost.
   * - ``axi_rst_n`` alone
     - 2 ``axi_clk`` cycles
     - The register block (staging registers, ``STATUS``, ``IRQ_ENABLE`` and
       the AXI4-Lite handshake state). The core and its shadow sets keep
       running. A commit accepted before the reset still acts, although
       ``COMMIT_PENDING`` then reads 0. Events that the core raises during
       the reset are lost.
   * - both together
     - both of the above
     - The whole block. The two may be released in either order.
       ``STATUS.CORE_READY`` reads 0 until the sweep is done.

``pix_ready`` and ``rpt_valid`` are 0 from the first ``clk`` edge that
samples ``rst_n`` low. The AXI4-Lite ready and valid outputs and ``irq`` are
0 from the first ``axi_clk`` edge that samples ``axi_rst_n`` low. A source
must hold its valid inputs low while the reset behind the port is low.

After the core reset ``pix_ready`` stays 0 through the register stage and
the 256-cycle clearing sweep, and the first group can be accepted at the
260th ``clk`` edge that samples ``rst_n`` high. A commit written while the
core is in reset is ignored, and one accepted within two ``clk`` cycles of
the core leaving reset may be taken or ignored. Software should therefore
wait for ``STATUS.CORE_READY`` before it writes ``COMMIT``. After the
register block's reset the AXI4-Lite ready outputs are 1 from the first cycle
after the edge that samples ``axi_rst_n`` high.

4 Port budgets
==============

The functional constraints give the port budgets below. Each budget is the
part of the cycle that the chip may take outside the block. The minimum
delays are 0 ps for every port.

==================================== =========== =========== ============
Ports                                Clock       Input (ps)  Output (ps)
==================================== =========== =========== ============
``pix_*`` inputs                     ``clk``     290
``pix_ready``                        ``clk``                 320
``rpt_valid``, ``rpt_data``          ``clk``                 320
``rpt_ready``                        ``clk``     290
``s_axi_*`` inputs, ``axi_rst_n``    ``axi_clk`` 780
``s_axi_*`` outputs, ``irq``         ``axi_clk``             710
``rst_n``, ``scan_en``, ``scan_in``  ``clk``     290
``scan_out``                         ``clk``                 320
==================================== =========== =========== ============

The delays count from the mean clock arrival at the block's registers, not
from the clock port. Each constraint takes as its reference the clock pin of
the register whose arrival stands nearest the mean of its clock at every
corner. An input budget is thus the time from that edge to the arrival of
the data at the port, and an output budget is the time from the port to the
next such edge. A chip whose trees reach its own registers at the block's
mean arrival can read the budgets directly against its own edges. Because
the minimum delays are 0 ps, an input must stay stable until the reference
edge, and an output changes no earlier than that edge.

Every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as
loaded with 10 fF. The chip's drivers must be no weaker and its loads no
larger for the budgets to hold. ``scan_en`` is held at 0 in the functional
mode, so the chip must tie it low outside test.

In scan shift every port has 2,000 ps of input and output delay. The ports
of chain 15 (``scan_in[15]``, ``scan_out[15]``), the AXI4-Lite ports,
``axi_rst_n`` and ``irq`` are timed on ``axi_clk`` in shift, and every other
port on ``clk``. ``scan_en`` is timed in shift as one of these inputs, to the
SE pin of every scan flop and the test enable of every clock gate. When it
switches between the last shift edge and the capture edge, it must change
no earlier than a ``clk`` edge and settle within 2,000 ps after it.

5 Supply
========

5.1 Corners
-----------

The block is timed and analysed at the corners below. The SRAM views of the
kit are typical only and serve every corner.

====== ============ ================ ===========================================
Corner Supply (V)   Temperature (C)  Use
====== ============ ================ ===========================================
SS     0.63         100              setup, slow Liberty view
TT     0.70         25               power and static IR drop
FF     0.77         0                hold, fast Liberty view
====== ============ ================ ===========================================

5.2 Bump feed
-------------

The static IR-drop figure assumes that the chip feeds the block from bumps
above it, one VDD and one VSS bump every 50 um in each direction, each with a
16 um square pad. The VSS bumps stand half a pitch from the VDD bumps in both
directions. The analysis takes as sources the points where an M8 and an M9
strap of the rail cross under one of its pads. The bumps over the block are
counted below, with positions from the block's origin.

===== ========================= ========== ================ ==============
Rail  Bump centres (um)         Bumps      Pads per row     Feed points
===== ========================= ========== ================ ==============
VDD   (25 + 50i, 25 + 50j)      24         6, in 4 rows     96
VSS   (50 + 50i, 50 + 50j)      24         6, in 4 rows     104
===== ========================= ========== ================ ==============

Each SRAM is taken at 1.5 mW while it is accessed. The analysis adds that
figure to every macro on top of the power that the workload's activity gives
its Liberty view, so that a macro is never taken below it. The workload runs
one pixel group per cycle at 1.4 GHz. The static drop stays within 2% of the
supply on each rail.

5.3 What the chip must provide
------------------------------

The drop figure holds only if the chip provides the following.

* The block placed in R0 with its origin 25 um west and 25 um south of a VDD
  bump, so that all 48 pads stand where the plan puts them. Any other
  placement or orientation moves the pads against the straps, and the drop
  must be analysed again.
* A connection from every pad down to the M9 straps of its rail wherever
  they cross under the pad, and no other feed or load on the block's grid.
* The corner's supply voltage at the bumps. The drop in the package and in
  the chip's bump wiring is not counted and comes on top of the block's.
* Memories that draw no more than 1.5 mW a macro while accessed. The kit's
  SRAM views are typical only, and a different macro needs a new analysis.

Only static drop has been analysed. The block's decoupling is the DECAP
cells of its fill.

6 Scan
======

Every register is an ASAP7 ``SDFH`` scan flop. The flops are stitched by
placement into 16 chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge, and no chain mixes the two clocks. Chain 15
holds every ``axi_clk`` register and chains 0 to 14 the ``clk`` registers.
In shift ``scan_en`` is 1, which makes every flop take its scan input and
opens every clock gate, and both clock ports run at 100 MHz from the tester.
The lengths below come from the chain file of layout run 36.

=============================================== =========== ========== =====================
Chains                                          Clock       Flops      ``scan_out``
=============================================== =========== ========== =====================
0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13              ``clk``     860 each   true
3, 7, 11, 14                                    ``clk``     861 each   inverted
15                                              ``axi_clk`` 291        inverted
=============================================== =========== ========== =====================

The chains hold 13,195 flops in all. ``SDFH`` has only an inverting output
(``QN``), so each flop passes the complement of its state to the next, and
successive flops hold the shifted bit and its complement in turn. The inverters
that the layout adds on a chain come in pairs in this run, so a chain
delivers at ``scan_out`` the complement of the bit shifted in exactly when
its length is odd. The chain file lists the flops of each chain in order,
from ``scan_in`` to ``scan_out``, with the count of inverting cells.

7 Views
=======

7.1 Files
---------

``make views`` writes the hand-off views of the final layout into
``build/flow/views``. The files and their corners are these.

========================= ================================================ =====================
File                      Content                                          Corner
========================= ================================================ =====================
``lieksa_iqd.gds``        layout, standard cells merged, SRAMs as empty    none
                          cells for the chip to fill
``lieksa_iqd.lef``        abstract with pins and obstructions              none
``lieksa_iqd_slow.lib``   timing model, functional mode                    SS, 0.63 V, 100 C
``lieksa_iqd_fast.lib``   timing model, functional mode                    FF, 0.77 V, 0 C
``lieksa_iqd.v``          final netlist, scan chains included              none
``lieksa_iqd.spef``       extracted parasitics                             one extraction,
                                                                           used at SS and FF
``lieksa_iqd_func.sdc``   functional constraints                           SS and FF
``lieksa_iqd_shift.sdc``  scan shift constraints                           SS and FF
========================= ================================================ =====================

Each timing model is written in a session of its own, so that the slow
corner's delays never reach the fast model. The models are written from the
functional constraints without their driving cells, since a driving cell on
the clock port would otherwise be counted into every arc. No model is
written for TT or for the shift mode. The constraint files of the views are
written by the timer from the block's constraints once the tree is built, so
they hold plain numbers, and each port budget names the register clock pin
nearest the mean arrival at SS as its reference pin (Section 4). They read in
any timer without further scripts. The abstract marks ``clk`` and
``axi_clk`` as clock pins.

7.2 Estimates
-------------

The kit's SRAM views are typical only, at 0.70 V and 25 C, and both timing
corners use them with a 10% derate either way. Every figure that rests on
them is an estimate: the slack of every path that starts or ends at a macro,
the SRAM clock lead and hold margins, the read-cycle budget, the block's
power and the static IR drop.

7.3 View check
--------------

``scripts/check_views.tcl`` loads the LEF as a macro and both timing models
behind a one-instance wrapper, as a chip flow would, and holds each port
group to its budget. Every figure is counted from the clock edge at the
clock port, so each limit moves by the mean register clock arrival of its
clock at that corner. ``make signoff`` runs it on the views that it has just
written. For the views of 1.0 from layout run 36 it printed the table
below, in ps.

::

    Outline 319.626 x 214.650 um
    Pin layers by edge
      east    191 pins  M6
      west     59 pins  M6

    Figures from the clock edge at the clock port, with every input driven by BUFx4_ASAP7_75t_L
    and every output loaded with 10.0 fF. Mean is the mean register clock arrival.

    Inputs               Corner Clock    Budget   Mean  Limit     Setup (worst port)        Limit      Hold (worst port)       Result
    pix_* inputs         slow   clk         290  326.7   97.3      18.7 pix_valid           326.7     239.1 pix_eof            pass
    pix_* inputs         fast   clk         290  204.0  220.0     -15.6 pix_valid           204.0     152.4 pix_eof            pass
    rpt_ready            slow   clk         290  326.7   97.3      36.6 rpt_ready           326.7     213.7 rpt_ready          pass
    rpt_ready            fast   clk         290  204.0  220.0      -5.2 rpt_ready           204.0     148.8 rpt_ready          pass
    s_axi_* inputs       slow   axi_clk     780  345.1  302.9     141.8 s_axi_awaddr[6]     345.1     279.4 s_axi_wdata[30]    pass
    s_axi_* inputs       fast   axi_clk     780  218.9  429.1      44.6 s_axi_awaddr[6]     218.9     184.8 s_axi_wdata[14]    pass
    axi_rst_n            slow   axi_clk     780  345.1  302.9     106.8 axi_rst_n           345.1     237.1 axi_rst_n          pass
    axi_rst_n            fast   axi_clk     780  218.9  429.1      25.2 axi_rst_n           218.9     163.4 axi_rst_n          pass
    rst_n                slow   clk         290  326.7   97.3    -109.1 rst_n               326.7     211.3 rst_n              pass
    rst_n                fast   clk         290  204.0  220.0     -60.6 rst_n               204.0     132.6 rst_n              pass
    scan_en              slow   clk         290  326.7   97.3         - no arc              326.7         - no arc             no arc
    scan_en              fast   clk         290  204.0  220.0         - no arc              204.0         - no arc             no arc
    scan_in              slow   clk         290  326.7   97.3      -4.8 scan_in[15]         326.7     229.9 scan_in[14]        pass
    scan_in              fast   clk         290  204.0  220.0     -35.5 scan_in[15]         204.0     153.1 scan_in[14]        pass

    Outputs              Corner Clock    Budget   Mean  Limit   Longest (worst port)        Limit  Shortest (worst port)       Result
    pix_ready            slow   clk         320  326.7  720.7     534.2 pix_ready           326.7     520.6 pix_ready          pass
    pix_ready            fast   clk         320  204.0  598.0     350.4 pix_ready           204.0     338.9 pix_ready          pass
    rpt_valid/rpt_data   slow   clk         320  326.7  720.7     562.7 rpt_data[6]         326.7     433.9 rpt_data[50]       pass
    rpt_valid/rpt_data   fast   clk         320  204.0  598.0     337.9 rpt_data[27]        204.0     270.0 rpt_data[50]       pass
    s_axi_* outputs      slow   axi_clk     710  345.1 1063.1     590.1 s_axi_rdata[25]     345.1     479.1 s_axi_rresp[0]     pass
    s_axi_* outputs      fast   axi_clk     710  218.9  936.9     346.5 s_axi_rdata[25]     218.9     294.5 s_axi_rresp[0]     pass
    irq                  slow   axi_clk     710  345.1 1063.1     515.6 irq                 345.1     491.6 irq                pass
    irq                  fast   axi_clk     710  218.9  936.9     308.4 irq                 218.9     299.6 irq                pass
    scan_out             slow   clk         320  326.7  720.7     531.7 scan_out[4]         326.7     407.5 scan_out[1]        pass
    scan_out             fast   clk         320  204.0  598.0     320.6 scan_out[15]        204.0     253.4 scan_out[1]        pass

    check_views: PASS

7.4 Release 1.1
---------------

Release 1.1 changes the report queue's loss flag by a functional ECO on the
routed layout of 1.0 (10 cells added and 2 removed beside the flag's
register, 26 nets routed again). Its views come from ``make eco1-views`` in
``build/eco1/views`` and replace those of 1.0 one for one. The outline,
pins, pin layers, clock pins and port budgets are unchanged. The view check
of 1.1 prints the table above, but for the ``rpt_ready`` setup (36.5 and
-5.3 ps at slow and fast) and the ``rpt_valid``/``rpt_data`` rows (longest
562.8 ps at slow, shortest 434.0 and 270.1 ps at slow and fast), so no worst
port of a group moves by more than 0.1 ps. The LEF's obstructions differ
where the 26 nets run. A chip that integrated 1.0 must take the new GDS,
LEF, Liberty, netlist and SPEF together. The Liberty files were compared by
the view check's table only, not arc by arc.

7.5 The 1.5 GHz grade
---------------------

The grade is the same block at a 666 ps core clock, built from the 1.1
sources, and drops into the slot of 1.1. ``make grade-views`` writes its
views into ``build/grade/views``, with the same files as in Section 7.1. Its
function, latencies, ports, pin shapes, pin order, outline, supply pins (the
M9 straps), port budgets in picoseconds, uncertainties, clock-port skew
allowance, modes and scan chains are those of 1.1. Only the clocks and the
grid below M9 differ.

=========== ============ ============ ================ ================
Clock       Period (ps)  Fall (ps)    Insertion at SS  Insertion at FF
=========== ============ ============ ================ ================
``clk``     666          333          322.1 ps         204.0 ps
``axi_clk`` 1332         666          343.1 ps         217.1 ps
=========== ============ ============ ================ ================

Both trees are built to the insertion target of 1.1, so a chip balanced to
1.1 takes the grade without a change to its tree. The figures above are the
project's clock report on the grade's final layout (layout run 36), within
5 ps of 1.1's (Section 2). Sign-off's own extraction reads both trees within
2.4 ps of 1.1's at SS and FF.

The grade's M8 straps stand at a 6.08 um pitch and its M7 straps at 5.4 um
(1.1: 7.2 and 10.8 um), which adds M8 crossings under each bump pad. The
M9 straps, and so the supply pins and the bump plan, are 1.1's. The static
drop is 1.67% on VSS and 1.47% on VDD at 130.1 mW (TT), with each accessed
SRAM taken at 1.5 mW above its Liberty power at the grade's clock.

The view check of the grade holds its LEF to 1.1's pin for pin, signal and
supply pins, and its port groups to the budgets counted from the grade's
periods. Against the table of Section 7.3 the limits move by about 48 ps on
``clk`` and by 96 ps on ``axi_clk`` inputs and outputs. A chip that
integrated 1.1 takes the grade's GDS, LEF, Liberty, netlist, SPEF and
constraints together, and times the block at the grade's clocks.

7.6 The compact derivative
--------------------------

The compact derivative is release 1.1 in a smaller die, for a chip with
less room for the block. Its function, latencies, clocks, constraints, port
budgets, modes, scan chains and macros are those of 1.1. ``make
compact-views`` writes its views into ``build/compact/views``, with the same
files as in Section 7.1. Its outline is given below, with the origin at the
lower left corner of the die.

============== =====================================================
Item           Value
============== =====================================================
die            303.156 x 203.580 um, from (0, 0)
core           298.836 x 199.260 um, from (2.160, 2.160) to
               (300.996, 201.420) um
die area       61,716.5 um2 (1.1: 68,607.7 um2)
============== =====================================================

Its 250 signal pins are the ports of 1.1 on the same edges and in the same
order along each edge, on M6 at the die boundary. They were moved from the
final layout of 1.1 onto the smaller die by ``scripts/pin_placement.py``:
each edge's pins keep their order and are spaced in proportion to the core
height (0.9474), on the same M6 track grid and never closer than in 1.1
(0.128 um). The pixel group lies at 124.0 to 130.3 um on the west edge,
within the 60 um band centred on it (71.8 to 131.8 um). The scan ports keep
their bands, now of the smaller core. The LEF gives every pin.

The supply pins are the derivative's own M9 straps, 2 um wide at a 6.08 um
pitch, VDD and VSS alternating, north to south across the core height. The
grid below them is that of the 1.5 GHz grade (M7 at 5.4 um, M8 at 6.08 um,
2 um wide). The chip's bump plan is that of Section 5.2: one VDD bump at
(25 + 50 i, 25 + 50 j) um from the die's origin and one VSS bump half a
pitch away in both directions, with 16 um pads. That puts 160 VDD and 104
VSS feed points (crossings of M8 and M9 straps) under the pads. The
static drop is 1.82% on VSS and 1.27% on VDD at 126.3 mW (TT).

Both trees are built to one insertion at SS and FF, the derivative's own.
The figures below are the project's clock report on the final layout
(layout run 36), beside 1.1's.

=========== ================ ================ ================ ================
Clock       compact at SS    compact at FF    1.1 at SS        1.1 at FF
=========== ================ ================ ================ ================
``clk``     309.8 ps         198.6 ps         326.7 ps         204.0 ps
``axi_clk`` 310.2 ps         197.9 ps         345.1 ps         218.9 ps
=========== ================ ================ ================ ================

A chip that integrated 1.1 takes the derivative's GDS, LEF, Liberty,
netlist, SPEF and constraints together, places it in its own smaller slot
with the bumps above, and balances its tree to the figures above.

7.7 Stepping B
--------------

Stepping B is a new layout of release 1.1 with less power on the same
workload and a fabric of spare cells for later metal-only changes. It drops
into the slot of 1.1: its function, latencies, ports, pin shapes, pin order,
outline, supply pins (the M9 straps of 1.1), port budgets, clocks, modes and
constraints are those of 1.1. Its grid is 1.1's, so the bump plan of
Section 5.2 feeds it unchanged. ``make lowpower-views`` writes its views
into ``build/lowpower/views``, with the files of Section 7.1 and the list of
spare cells, ``lieksa_iqd.spares.txt``.

Both trees are built to the insertion target of 1.1 at SS and FF. The
figures below are the project's clock report on the final layout (layout
run 36), beside 1.1's.

=========== ================ ================ ================ ================
Clock       stepping at SS   stepping at FF   1.1 at SS        1.1 at FF
=========== ================ ================ ================ ================
``clk``     324.0 ps         205.5 ps         326.7 ps         204.0 ps
``axi_clk`` 348.1 ps         220.0 ps         345.1 ps         218.9 ps
=========== ================ ================ ================ ================

The stepping draws 117.1 mW on the workload at TT (1.1: 125.5 mW), with
each SRAM taken at 1.5 mW above its Liberty power. The static drop is
1.40% on VSS and 1.79% on VDD (1.1: 1.91% and 1.42%). Its scan chains keep
their ports and clocks, and their lengths are those of the block
specification, Section 12.4, with the spare flops included.

The spare list gives one line for each spare cell: instance, cell, place in
um from the die's origin, and floorplan region. A cluster holds a tie-low
cell and a ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AOI21x1`` and
``SDFHx1``, and its name ``spare_<region>_<n>_<kind>`` gives its region and
index. A metal-only change takes a spare gate in these steps.

1. Choose the nearest cluster with the cell needed, from the spare list.
2. Disconnect the inputs that the change needs from the cluster's tie net
   (``spare_<region>_<n>_low``) and connect them to the live nets, and
   connect the output to its loads. Inputs that the change does not use stay
   tied.
3. For a spare flop, connect ``D`` to its new data net and move ``CLK`` from
   the region's spare clock gate to a leaf net of the clock tree nearby.
   Its ``SI``, ``SE`` and ``QN`` stay in its chain, so the chain still shifts
   through it.
4. Route the changed nets again incrementally on the final database, extract,
   and time both modes at SS and FF, then write new GDS, netlist, SPEF and
   timing models.

A chip that integrated 1.1 takes the stepping's GDS, LEF, Liberty, netlist,
SPEF and constraints together. Its tree and its floorplan need no change.

8 Kit set-up
============

``scripts/kit_setup.sh`` builds the run-time copy of the ASAP7 platform that
every step reads, in ``build/kit/asap7`` unless a folder is given. It takes
the platform from ``$FLOW_HOME/platforms/asap7``, empties the folder first,
and copies the files below.

=============================== ==============================================
Files                           Content
=============================== ==============================================
technology LEF                  ``asap7_tech_1x_201209.lef``
cell LEF and GDS                LVT and SLVT libraries
cell Liberty                    AO, INVBUF, OA, SIMPLE and SEQ groups of both
                                libraries at SS, TT and FF, unpacked
SRAM views                      LEF, Liberty and model of ``fakeram_256x64``
                                and ``fakeram7_64x256``
extraction and wire values      extraction rules, wire RC, routing tracks
DRC and layer set-up            the DRC deck, and the layout technology with
                                the copy's LEF files named in full
manifest                        SHA-256 of every file of the copy
=============================== ==============================================

The withdrawn 256x128 shape is left out of the copy, since only the two
shapes in use are copied. The script then searches every file of the copy
for ``fakeram_256x128`` and ``fakeram7_256x128`` and stops with an error if
either name appears.

9 Memory map
============

The arrays are described in the LIEKSA-IQD memory map. The block holds 43
single-port SRAM macros, 40 of 256x64 and 3 of 64x256, each behind a wrapper
whose macro instance is ``u_macro``. Eight 256x64 macros form the line store,
two banks for each of four line slots. Sixteen hold the thumbnail references
and sixteen the classification histories, two macros a camera. The three
64x256 macros hold the 768-bit tile accumulator words of the two tile-row
buffers. The memory map gives the instance path, the addressing and the bit
packing of every group. The software registers are listed in the LIEKSA-IQD
interface specification, Section 4.2.
