.. ============================================================================
.. signoff_timing_run7.rst     sign-off timing of the first final layout
.. ============================================================================

===============================================
Run record: sign-off timing of the run 7 layout
===============================================

1 Results
=========

Run 7 was the first to reach the final stage. Sign-off's timing, electrical
and clock checks were run on its final DEF (``--only slack,electrical,clocks``)
and gave these lines:

::

    FAIL  electrical   12 of 13 items passed, 199 s
            fail port_buffers: 67 ports meet logic with no buffer or pad between: pix_valid, rpt_data[0], ...
    FAIL  slack        35 of 36 items passed, 200 s
            fail setup/func/SS: -0.043607 ns (at least 0), pix_valid to u_shadow.g_set[2].values[12]$_DFFE_PP_/D;
            847 of 29645 endpoints miss, by 22.77 ns in all
    PASS  clocks       16 of 16 items passed, 517 s
    figures: period_ns=0.714 setup_slack_ns=-0.043607 hold_slack_ns=0.0044

Hold passed at every corner and mode, and so did clock slew and the skew of
the port registers. The flow's own figures for the same layout were -13.7 ps
and -3.1 ns, so sign-off reads setup about 30 ps worse.

2 Failing endpoints
===================

The table groups the 847 endpoints that miss setup in the functional mode at
SS by their unit.

===================================  =========  ==========
Endpoints                            Count      TNS (ns)
===================================  =========  ==========
``u_shadow.g_set[*].values``         546        -18.74
``u_tile_accum.g_part[*]`` (SRAMs)   135        -2.19
``u_datapath.u_filter_bank``         128        -1.47
classifier and others                38         -0.37
===================================  =========  ==========

548 of the paths start at ``pix_valid``. It reaches the load enable of the
546 shadow bits through about 16 gates, after the 290 ps input budget, and
the shadow registers' clock arrives 48 ps before the mean register arrival
that the budget counts from:

::

                              0.2900    0.6676 ^ input external delay
     1    6.2584    0.0276    0.0123    0.6799 ^ pix_valid (in)
     ...
                                        1.0536   data arrival time
                    0.0274    0.0004    1.0434 ^ u_shadow.g_set[2].values[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                                       -0.0436   slack (VIOLATED)

3 Fixes
=======

The port buffers are a fault of the flow: placement now puts a buffer on
every input and output port, scan ports included. The shadow path belongs to
the RTL: ``pix_valid`` (and the tags that go with it) should be registered
before it selects or enables the shadow sets, which would take the port's
290 ps out of those paths. Run 8 carries the port buffers.

4 Not checked
=============

The run covered timing, electrical limits and clocks only. Placement,
routing, the grid, IR drop, DRC and LVS were not run by sign-off on this
layout.
