# ------------------------------------------------------------------------------
# checks.mk     project checks beside sign-off
# ------------------------------------------------------------------------------

PYTHON      ?= python3
OPENROAD    ?= openroad
CHECKS_DIR  ?= build/checks
CHECKS_FLOW ?= build/flow

NETLIST ?= $(CHECKS_FLOW)/final/lieksa_iqd.v
CHAINS  ?= $(CHECKS_FLOW)/scan_chains.txt

CHECK_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CHECK_MACROS    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
MACRO_MODELS    := tb/macros/iqd_sram_trace_pkg.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv

.PHONY: check-xcheck-rtl check-xcheck-netlist check-scan check-clocks check-vt
.PHONY: check-selftest check-selftest-xcheck check-selftest-scan check-selftest-clocks check-selftest-vt

# A named input that is absent fails the check.
require = @for input in $(1); do test -f "$$input" || { echo "$(2): FAIL, missing input $$input"; exit 1; }; done

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models only the RVT flavour, so a copy is made for each flavour that
# the netlists use. The table primitives are kept in one copy alone, because a
# second definition is an error.
CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS_DIR)/cells/cells.f

$(CELL_MODELS): $(wildcard $(CELL_SOURCE)/*.v)
	@test -d "$(CELL_SOURCE)" || { echo "cells: FAIL, no cell models in '$(CELL_SOURCE)'"; exit 1; }
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	for flavour in L SL R; do \
	    for model in $(CELL_SOURCE)/asap7sc7p5t_*.v $(CELL_SOURCE)/empty.v; do \
	        copy=$(dir $@)$$(basename $$model .v)_$$flavour.v; \
	        if [ $$flavour = L ]; then drop=; else drop='/^primitive/,/^endprimitive/d'; fi; \
	        sed -e "$$drop" -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	        echo $$copy >> $@.new; \
	    done; \
	done
	mv $@.new $@

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

XCHECK_CASES := both core axi

# $(call xcheck_cases,FILE_LIST,LOG_FOLDER,CASES)
define xcheck_cases
	@failed=0; \
	for case in $(3); do \
	    status=0; $(call XCHECK_SIM,$(1),$$case,$(2)/$$case.log) || status=$$?; \
	    grep -h '^XCHECK' $(2)/$$case.log | head -n 24 || true; \
	    if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(2)/$$case.log; then \
	        echo "xcheck: case $$case failed (status $$status), see $(2)/$$case.log"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

check-xcheck-rtl: $(CELL_MODELS)
	$(call require,$(CHECK_RTL_FILES) $(MACRO_MODELS) tb/xcheck_tb.sv,xcheck)
	@test -n "$(CHECK_RTL_FILES)" || { echo "xcheck: FAIL, no RTL files in design.json"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xcheck/rtl
	@printf '%s\n' -f $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_RTL_FILES) tb/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/rtl.f
	$(call xcheck_cases,$(CHECKS_DIR)/xcheck/rtl.f,$(CHECKS_DIR)/xcheck/rtl,$(XCHECK_CASES))

check-xcheck-netlist: $(CELL_MODELS)
	$(call require,$(NETLIST) $(MACRO_MODELS) tb/xcheck_tb.sv,xcheck)
	@mkdir -p $(CHECKS_DIR)/xcheck/netlist
	@printf '%s\n' -f $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST) tb/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/netlist.f
	$(call xcheck_cases,$(CHECKS_DIR)/xcheck/netlist.f,$(CHECKS_DIR)/xcheck/netlist,$(XCHECK_CASES))

# The bad block leaves irq unreset: the cases that reset the register block
# must fail on irq alone, and the core case must pass.
check-selftest-xcheck:
	@mkdir -p $(CHECKS_DIR)/selftest/xcheck
	@printf '%s\n' tests/cases/xcheck_unreset_irq.sv tb/xcheck_tb.sv > $(CHECKS_DIR)/selftest/xcheck.f
	@for case in both axi; do \
	    log=$(CHECKS_DIR)/selftest/xcheck/$$case.log; \
	    status=0; $(call XCHECK_SIM,$(CHECKS_DIR)/selftest/xcheck.f,$$case,$$log) || status=$$?; \
	    grep -h '^XCHECK FAIL' $$log || true; \
	    if [ $$status -eq 0 ] || ! grep -q '^XCHECK: irq is' $$log || grep '^XCHECK: ' $$log | grep -qv '^XCHECK: \(irq is\|case\)'; then \
	        echo "selftest: xcheck did not fail on irq alone in case $$case, see $$log"; exit 1; \
	    fi; \
	done
	@status=0; $(call XCHECK_SIM,$(CHECKS_DIR)/selftest/xcheck.f,core,$(CHECKS_DIR)/selftest/xcheck/core.log) || status=$$?; \
	    test $$status -eq 0 || { echo "selftest: xcheck failed the core case, which resets no irq"; exit 1; }
	@echo "selftest: xcheck failed on the unreset irq flop"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) \
             --models $(CELL_MODELS) $(addprefix --source ,$(MACRO_MODELS)) --simulator "$(SCAN_SIM)"

check-scan: $(CELL_MODELS)
	$(call require,$(NETLIST) $(CHAINS),scan_shift)
	$(SCAN_SHIFT) --out $(CHECKS_DIR)/scan

check-selftest-scan: $(CELL_MODELS)
	$(call require,$(NETLIST) $(CHAINS),scan_shift)
	$(SCAN_SHIFT) --out $(CHECKS_DIR)/scan --self-test

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

CLOCK_MODES     := func shift
CLOCK_CORNERS   := SS FF
CLOCK_DEF       ?= $(CHECKS_FLOW)/final/lieksa_iqd.def
CLOCK_SPEF      ?= $(CHECKS_FLOW)/final/lieksa_iqd.spef
CLOCK_SDC_FUNC  ?= constraints/lieksa_iqd_func.sdc
CLOCK_SDC_SHIFT ?= constraints/lieksa_iqd_shift.sdc

# $(call clock_report,MODE,CORNER,SDC,REPORT,LOG)
clock_report = CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(3) CLOCK_DEF=$(CLOCK_DEF) \
               CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(4) \
               $(OPENROAD) -no_init -threads 4 -exit scripts/clock_report.tcl > $(5) 2>&1

check-clocks:
	$(call require,$(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_SDC_FUNC) $(CLOCK_SDC_SHIFT),clock_report)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        sdc=$$([ $$mode = func ] && echo $(CLOCK_SDC_FUNC) || echo $(CLOCK_SDC_SHIFT)); \
	        report=$(CHECKS_DIR)/clock_$${mode}_$$corner.txt; \
	        rm -f $$report; \
	        status=0; $(call clock_report,$$mode,$$corner,$$sdc,$$report,$${report%.txt}.log) || status=$$?; \
	        if [ -f $$report ]; then awk '/^SRAM clock pins$$/ {skip = 1} /^(Problems|clock_report:)/ {skip = 0} !skip' $$report; fi; \
	        if [ $$status -ne 0 ] || ! grep -q '^clock_report: PASS' $$report 2>/dev/null; then \
	            echo "clock_report: $$mode $$corner failed (status $$status), see $${report%.txt}.log"; \
	            failed=1; \
	        fi; \
	        echo; \
	    done; \
	done; \
	exit $$failed

# One copy of the functional SDC loses the clock axi_clk, the other limits the
# clock-path slew to 10 ps. The report must fail on each.
check-selftest-clocks:
	$(call require,$(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_SDC_FUNC),clock_report)
	@mkdir -p $(CHECKS_DIR)/selftest/clocks
	sed -e 's/-name axi_clk /-name tester_clk /' -e 's/at_mean_arrival axi_clk/at_mean_arrival tester_clk/' \
	    $(CLOCK_SDC_FUNC) > $(CHECKS_DIR)/selftest/clocks/no_axi_clk.sdc
	{ cat $(CLOCK_SDC_FUNC); echo 'set_max_transition 10 -clock_path [all_clocks]'; } \
	    > $(CHECKS_DIR)/selftest/clocks/slew_10ps.sdc
	@for case in no_axi_clk:'clock axi_clk is not defined' slew_10ps:'exceed the slew limit'; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    report=$(CHECKS_DIR)/selftest/clocks/$$name.txt; \
	    status=0; $(call clock_report,func,SS,$(CHECKS_DIR)/selftest/clocks/$$name.sdc,$$report,$${report%.txt}.log) || status=$$?; \
	    grep -h '^  FAIL' $$report 2>/dev/null | head -n 3 || true; \
	    if [ $$status -eq 0 ] || ! grep -q "$$expected" $$report 2>/dev/null; then \
	        echo "selftest: clock report did not fail on $$name, see $${report%.txt}.log"; exit 1; \
	    fi; \
	done
	@echo "selftest: clock report failed on the missing clock and on the slew limit"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

CHECK_VT = $(PYTHON) scripts/check_vt.py $(addprefix --macro ,$(CHECK_MACROS))

check-vt:
	$(call require,$(NETLIST),check_vt)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_VT) --report $(CHECKS_DIR)/vt.txt $(NETLIST)

check-selftest-vt:
	@mkdir -p $(CHECKS_DIR)/selftest
	@status=0; $(CHECK_VT) tests/cases/vt_slvt_heavy.v > $(CHECKS_DIR)/selftest/vt.log || status=$$?; \
	    cat $(CHECKS_DIR)/selftest/vt.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^check_vt: FAIL, SLVT share 40.0% exceeds' $(CHECKS_DIR)/selftest/vt.log; then \
	        echo "selftest: check_vt did not fail on the SLVT share of a netlist with 40% SLVT"; exit 1; \
	    fi
	@echo "selftest: check_vt failed on the SLVT-heavy netlist"

# ------------------------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------------------------

check-selftest: check-selftest-xcheck check-selftest-vt

# The scan and clock self-tests need the final layout, so make signoff runs them.
.PHONY: check-selftest-layout
check-selftest-layout: check-selftest-scan check-selftest-clocks
