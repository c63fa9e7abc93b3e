# ------------------------------------------------------------------------------
# setup.tcl     laypnr settings for every stage
# ------------------------------------------------------------------------------

# Steps and reports aim at what sign-off will read, on top of the SDC's
# derates. Sign-off times extracted wires without crosstalk, so the aim takes
# none (-coupling 1). With the default the aim put up to 200 ps of crosstalk
# on single flops beside the accumulator macros, and repair turned 69% of the
# cells into SLVT chasing it.
set_signoff_aim -coupling 1

set_effort normal
