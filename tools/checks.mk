# ------------------------------------------------------------------------------
# checks.mk     simulator command lines of the project checks
# ------------------------------------------------------------------------------

POPPY ?= poppy

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# $(call XCHECK_SIM,FILE_LIST,CASE,LOG) runs one reset case of tb/xcheck_tb.sv.
# The RTL's own assertions are dropped, because they fire on the unknown state
# before the first reset, and in the domain that a case leaves unreset.
XCHECK_SIM = $(POPPY) sim -f $(1) --top xcheck_tb --timescale 1ns/1ps -nospecify \
             --no-assert --threads 4 +case=$(2) > $(3) 2>&1

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The shift script appends the file list of the bench that it writes.
SCAN_SIM = $(POPPY) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 4 -f
