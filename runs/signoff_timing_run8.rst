.. ============================================================================
.. signoff_timing_run8.rst     port buffers and the margins of repair
.. ============================================================================

===================================================
Run record: port buffers and the margins of repair
===================================================

1 Results
=========

Run 8 put a buffer on every port in placement and timed shift with the scan
flops held (by pin) in the clock tree's repair too. Sign-off's timing and
electrical checks on its final layout gave:

::

    FAIL  electrical   12 of 13 items passed, 226 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: rpt_ready, s_axi_araddr[4], s_axi_araddr[5]
    FAIL  slack        35 of 36 items passed, 227 s
            fail setup/func/SS: -0.094057 ns (at least 0), u_classifier.thumb_pair_2[6][0]$_DFF_P_/QN to
            u_classifier.thumb_quad_3[3][21]$_DFF_P_/D; 1066 of 29645 endpoints miss, by 57.18 ns in all
    figures: period_ns=0.714 setup_slack_ns=-0.094057 hold_slack_ns=0.000611

The table compares the flow's final figures with sign-off's for runs 7 and 8
(functional mode; setup at SS, hold at FF).

=====  ===================  ===================  ==============  ==============
Run    Flow setup WNS, TNS  Sign-off WNS, TNS    Flow hold       Sign-off hold
=====  ===================  ===================  ==============  ==============
7      -13.7 ps, -3.1 ns    -43.6 ps, -22.8 ns   4.8 ps          4.4 ps
8      -76.2 ps, -41.6 ns   -94.1 ps, -57.2 ns   0.4 ps          0.6 ps
=====  ===================  ===================  ==============  ==============

2 Causes
========

Three ports still met logic directly. Timing repair had taken their buffers
out again, which it may do to any buffer that it did not place itself.

The worst path is a ripple sum of some twenty majority gates in the
classifier. Synthesis builds each sum just fast enough for its own estimate
of the layout, and the routed layout is 20 to 90 ps slower than that.

The flow's timing reads setup 20 to 30 ps better than sign-off's on the same
layout, which repair then leaves unmended. Hold agrees within 1 ps.

The pixel path into the shadow sets (546 endpoints, -42.9 ns of the TNS) is
unchanged from run 7 and waits for the RTL change given there. The port
buffer added on ``pix_valid`` costs it another 20 ps.

3 Fixes
=======

Run 9 holds the nets between the ports and their buffers, so that repair
keeps the buffers. Synthesis takes a late derate 5% over the SDC's, so that
it builds the sums for the time that layout will take. Repair aims 25 ps past
the clock, and keeps 5 ps of hold margin.
