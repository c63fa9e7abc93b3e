.. ============================================================================
.. router_crosstalk.rst     crosstalk in the router's timing estimate
.. ============================================================================

=============================================
Run record: crosstalk in the timing estimate
=============================================

1 Failure
=========

Run 4 took a new RTL through clock tree synthesis and came out far worse than
run 3: setup WNS -574 ps and TNS -2,692 ns at SS, hold -163 ps at FF, and 69%
of the cells in SLVT against the limit of 35%. Timing repair had swapped and
upsized 72,777 cells. The worst paths ended at the accumulator macros, and
each began with a flop whose clock-to-output read five times its table value:

::

    CLK ^ -> QN v   Table value = 49.66   (delay calculation)
       5.03   25.88  249.00  688.27 v u_tile_accum.word_q[64]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)

2 Cause
=======

The router's estimate of sign-off timing adds crosstalk to late edges by
default, from the nets beside each wire whose timing windows overlap.
Sign-off times the extracted wires without crosstalk. The same database was
timed under each setting of the estimate, with the results below (SS setup,
FF hold).

===========================  ==========  =========  ==========  =========
Estimate                     Flop delay  Setup WNS  Setup TNS   Hold WNS
===========================  ==========  =========  ==========  =========
default, with crosstalk      249.0 ps    -501.1 ps  -1,602 ns   -137.5 ps
without crosstalk            49.0 ps     -61.2 ps   -20.7 ns    -103.4 ps
plain tables                 52.1 ps     -81.5 ps   -31.7 ns    -103.4 ps
===========================  ==========  =========  ==========  =========

Stacked-input delay and the late-data share changed little. Crosstalk alone
made the difference, and repair had spent the run chasing it.

3 Fix
=====

The estimate now takes no crosstalk, a setting of the router's own that
stands with the tool settings, and keeps its other factors. Run 5 repeats the
flow from the floorplan with it.
