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
.PHONY: check-selftest-clock-reference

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

# The functional mean register arrivals are held to those of the clock reports
# in CLOCK_REFERENCE_DIR, within CLOCK_TOLERANCE ps. Left empty, nothing is
# compared.
CLOCK_REFERENCE_DIR ?=
CLOCK_TOLERANCE     ?= 10

# $(call clock_report,MODE,CORNER,SDC,REPORT,LOG[,REFERENCE])
clock_report = CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(3) CLOCK_DEF=$(CLOCK_DEF) \
               CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(4) CLOCK_REFERENCE=$(6) CLOCK_TOLERANCE=$(CLOCK_TOLERANCE) \
               $(OPENROAD) -no_init -threads 4 -exit scripts/clock_report.tcl > $(5) 2>&1

check-clocks:
	$(call require,$(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_SDC_FUNC) $(CLOCK_SDC_SHIFT),clock_report)
	$(call require,$(if $(CLOCK_REFERENCE_DIR),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REFERENCE_DIR)/clock_func_$(corner).txt)),clock_report)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        sdc=$$([ $$mode = func ] && echo $(CLOCK_SDC_FUNC) || echo $(CLOCK_SDC_SHIFT)); \
	        reference=$$([ $$mode = func ] && [ -n "$(CLOCK_REFERENCE_DIR)" ] && echo $(CLOCK_REFERENCE_DIR)/clock_func_$$corner.txt || true); \
	        report=$(CHECKS_DIR)/clock_$${mode}_$$corner.txt; \
	        rm -f $$report; \
	        status=0; $(call clock_report,$$mode,$$corner,$$sdc,$$report,$${report%.txt}.log,$$reference) || status=$$?; \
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

# The layout's own functional SS report, with the mean arrival of clk put 5 ps
# past the tolerance, must fail the comparison. A missing reference must too.
check-selftest-clock-reference:
	$(call require,$(CLOCK_DEF) $(CLOCK_SPEF) $(CLOCK_SDC_FUNC) $(CHECKS_DIR)/clock_func_SS.txt,clock_report)
	@mkdir -p $(CHECKS_DIR)/selftest/clocks
	awk -v tolerance=$(CLOCK_TOLERANCE) '/^clock +sinks / {table = 1; print; next} /^$$/ {table = 0} \
	    table && $$1 == "clk" {$$4 = sprintf("%.1f", $$4 + tolerance + 5)} {print}' \
	    $(CHECKS_DIR)/clock_func_SS.txt > $(CHECKS_DIR)/selftest/clocks/reference_late.txt
	@for case in reference_late:'FAIL, the mean register arrival of clk,' \
	            reference_missing:'CLOCK_REFERENCE $(CHECKS_DIR)/selftest/clocks/reference_missing.txt cannot be read'; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    report=$(CHECKS_DIR)/selftest/clocks/$$name.report; \
	    rm -f $$report; \
	    status=0; $(call clock_report,func,SS,$(CLOCK_SDC_FUNC),$$report,$${report%.report}.log,$(CHECKS_DIR)/selftest/clocks/$$name.txt) || status=$$?; \
	    grep -hF "$$expected" $${report%.report}.log | head -n 1 || true; \
	    if [ $$status -eq 0 ] || ! grep -qF "$$expected" $${report%.report}.log; then \
	        echo "selftest: clock report did not fail on $$name, see $${report%.report}.log"; exit 1; \
	    fi; \
	done
	@echo "selftest: clock report failed on a reference past the tolerance and on a missing reference"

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

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR       ?= $(CHECKS_FLOW)/views
VIEWS_INTERFACE ?= doc/interface.rst
VIEWS_FILES     := lieksa_iqd.lef lieksa_iqd_slow.lib lieksa_iqd_fast.lib lieksa_iqd_func.sdc

# The mean clock arrivals come from the functional clock reports of check-clocks.
VIEWS_CLOCK_REPORTS ?= $(CHECKS_DIR)
VIEWS_CLOCK_FILES   := clock_func_SS.txt clock_func_FF.txt

# Views that replace another release's are held to its LEF pin for pin, and to
# the clock periods of the constraints that they were written from. Either
# left empty is not checked.
VIEWS_REFERENCE_LEF ?=
VIEWS_SOURCE_SDC    ?=

# $(call check_views,VIEW_FOLDER,INTERFACE,CLOCK_REPORT_FOLDER,WORK_FOLDER[,REFERENCE_LEF,SOURCE_SDC])
# leaves its log in the work folder.
check_views = mkdir -p $(4) && VIEWS_DIR=$(1) VIEWS_INTERFACE=$(2) VIEWS_CLOCK_REPORTS=$(3) VIEWS_WORK=$(4) \
              VIEWS_REFERENCE_LEF=$(5) VIEWS_SOURCE_SDC=$(6) \
              timeout 600 $(OPENROAD) -no_init -threads 1 -exit scripts/check_views.tcl > $(4)/check_views.log 2>&1

# The banner of the timer is left out of the printed log.
show_views = awk '/^Outline/ {show = 1} show || /^check_views:/' $(1)

.PHONY: check-views check-selftest-views

check-views:
	$(call require,$(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_INTERFACE) \
	    $(addprefix $(VIEWS_CLOCK_REPORTS)/,$(VIEWS_CLOCK_FILES)) $(VIEWS_REFERENCE_LEF) $(VIEWS_SOURCE_SDC),check_views)
	@status=0; $(call check_views,$(VIEWS_DIR),$(VIEWS_INTERFACE),$(VIEWS_CLOCK_REPORTS),$(CHECKS_DIR)/views,$(VIEWS_REFERENCE_LEF),$(VIEWS_SOURCE_SDC)) || status=$$?; \
	    $(call show_views,$(CHECKS_DIR)/views/check_views.log); \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CHECKS_DIR)/views/check_views.log)" != "check_views: PASS" ]; then \
	        echo "check_views: failed (status $$status), see $(CHECKS_DIR)/views/check_views.log"; exit 1; \
	    fi

# Each case copies the views, breaks one thing and names the message that the
# check must give. The unbroken copy must not give it.
VIEWS_SELFTEST := $(CHECKS_DIR)/selftest/views
VIEWS_CASES    := pin_moved pin_missing clock_attribute setup_raised hold_raised related_clock output_late \
                  output_early missing_file bad_table bad_clock_report stale_clock_report \
                  pin_shifted strap_moved reference_missing period_changed

# Every case is held to a reference LEF and to source constraints. Where none
# are given, the views' own LEF and the functional SDC of the clock report
# stand in.
VIEWS_CASE_LEF = $(or $(VIEWS_REFERENCE_LEF),$(VIEWS_DIR)/lieksa_iqd.lef)
VIEWS_CASE_SDC = $(or $(VIEWS_SOURCE_SDC),$(CLOCK_SDC_FUNC))

check-selftest-views:
	$(call require,$(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_INTERFACE) \
	    $(addprefix $(VIEWS_CLOCK_REPORTS)/,$(VIEWS_CLOCK_FILES)) $(VIEWS_CASE_LEF) $(VIEWS_CASE_SDC),check_views)
	rm -rf $(VIEWS_SELFTEST)
	@for case in base $(VIEWS_CASES); do \
	    mkdir -p $(VIEWS_SELFTEST)/$$case/views; \
	    cp -p $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_SELFTEST)/$$case/views/; \
	    cp $(VIEWS_INTERFACE) $(VIEWS_SELFTEST)/$$case/interface.rst; \
	done

	cd $(VIEWS_SELFTEST)/pin_moved && awk \
	    '/^  SIZE / {width = $$2} /^  PIN pix_valid$$/ {pin = 1} /^  END pix_valid$$/ {pin = 0} \
	     pin && $$1 == "RECT" {$$2 = width - ($$4 - $$2); $$4 = width; $$0 = "        " $$0} {print}' \
	    views/lieksa_iqd.lef > moved.lef && mv moved.lef views/lieksa_iqd.lef
	echo 'port pix_valid lies on the east edge of the LEF, expected west' > $(VIEWS_SELFTEST)/pin_moved/expected

	cd $(VIEWS_SELFTEST)/pin_missing && sed -i '/^  PIN irq$$/,/^  END irq$$/d' views/lieksa_iqd.lef
	echo 'port irq is missing from the LEF' > $(VIEWS_SELFTEST)/pin_missing/expected

	cd $(VIEWS_SELFTEST)/clock_attribute && sed -i '/^    pin("clk") {/,/^    }/{/^ *clock : true;/d}' views/lieksa_iqd_slow.lib
	echo 'clk is not a clock in the slow Liberty' > $(VIEWS_SELFTEST)/clock_attribute/expected

	cd $(VIEWS_SELFTEST)/setup_raised && awk \
	    '/^    pin\(/ {pin = /"pix_valid"/} pin && /timing_type : setup_rising/ {setup = 1} /^      }/ {setup = 0} \
	     setup && /^ (values\(|")/ {gsub(/-?[0-9]+(\.[0-9]+)?/, "500")} {print}' \
	    views/lieksa_iqd_slow.lib > raised.lib && mv raised.lib views/lieksa_iqd_slow.lib
	echo 'pix_valid setup 500.0 ps at slow is above' > $(VIEWS_SELFTEST)/setup_raised/expected

	cd $(VIEWS_SELFTEST)/hold_raised && awk \
	    '/^    pin\(/ {pin = /"pix_valid"/} pin && /timing_type : hold_rising/ {hold = 1} /^      }/ {hold = 0} \
	     hold && /^ (values\(|")/ {gsub(/-?[0-9]+(\.[0-9]+)?/, "400")} {print}' \
	    views/lieksa_iqd_fast.lib > raised.lib && mv raised.lib views/lieksa_iqd_fast.lib
	echo 'pix_valid hold 400.0 ps at fast is above' > $(VIEWS_SELFTEST)/hold_raised/expected

	cd $(VIEWS_SELFTEST)/output_early && awk \
	    '/^    pin\(/ {pin = /"irq"/} pin && /cell_(rise|fall)\(/ {delay = 1} /^        }/ {delay = 0} \
	     delay && /^ (values\(|")/ {gsub(/-?[0-9]+(\.[0-9]+)?/, "100")} {print}' \
	    views/lieksa_iqd_fast.lib > early.lib && mv early.lib views/lieksa_iqd_fast.lib
	echo 'irq shortest clock-to-output 100.0 ps at fast is below' > $(VIEWS_SELFTEST)/output_early/expected

	cd $(VIEWS_SELFTEST)/output_late && awk \
	    '/^    pin\(/ {pin = /"irq"/} pin && /cell_(rise|fall)\(/ {delay = 1} /^        }/ {delay = 0} \
	     delay && /^ (values\(|")/ {gsub(/-?[0-9]+(\.[0-9]+)?/, "1200")} {print}' \
	    views/lieksa_iqd_slow.lib > late.lib && mv late.lib views/lieksa_iqd_slow.lib
	echo 'irq clock-to-output 1200.0 ps at slow is above' > $(VIEWS_SELFTEST)/output_late/expected

	cd $(VIEWS_SELFTEST)/related_clock && awk \
	    '/^    pin\(/ {pin = /"pix_valid"/} pin && /related_pin : "clk"/ {sub(/"clk"/, "\"axi_clk\"")} {print}' \
	    views/lieksa_iqd_slow.lib > related.lib && mv related.lib views/lieksa_iqd_slow.lib
	echo 'u_block/pix_valid is timed on axi_clk at slow, expected clk' > $(VIEWS_SELFTEST)/related_clock/expected

	rm $(VIEWS_SELFTEST)/missing_file/views/lieksa_iqd_fast.lib
	echo 'missing file $(VIEWS_SELFTEST)/missing_file/views/lieksa_iqd_fast.lib' > $(VIEWS_SELFTEST)/missing_file/expected

	sed -i 's/^``irq``\( *\)out\( *\)1 /``irq``\1out\2one /' $(VIEWS_SELFTEST)/bad_table/interface.rst
	echo 'cannot parse the port table line' > $(VIEWS_SELFTEST)/bad_table/expected

	cd $(VIEWS_SELFTEST)/pin_shifted && awk \
	    '/^  PIN pix_valid$$/ {pin = 1} /^  END pix_valid$$/ {pin = 0} \
	     pin && $$1 == "RECT" {$$3 += 0.288; $$5 += 0.288; $$0 = "        " $$0} {print}' \
	    views/lieksa_iqd.lef > shifted.lef && mv shifted.lef views/lieksa_iqd.lef
	echo 'pin pix_valid differs from the reference LEF' > $(VIEWS_SELFTEST)/pin_shifted/expected

	cd $(VIEWS_SELFTEST)/strap_moved && awk \
	    '/^  PIN VDD$$/ {pin = 1} /^  END VDD$$/ {pin = 0} \
	     pin && $$1 == "RECT" && !moved {$$2 -= 0.5; $$4 -= 0.5; $$0 = "        " $$0; moved = 1} {print}' \
	    views/lieksa_iqd.lef > moved.lef && mv moved.lef views/lieksa_iqd.lef
	echo 'supply pin VDD differs from the reference LEF' > $(VIEWS_SELFTEST)/strap_moved/expected

	echo '$(VIEWS_SELFTEST)/reference_missing/reference.lef' > $(VIEWS_SELFTEST)/reference_missing/reference
	echo 'missing file $(VIEWS_SELFTEST)/reference_missing/reference.lef' > $(VIEWS_SELFTEST)/reference_missing/expected

	sed -i 's/^\(create_clock -name clk -period \)[0-9.]*/\1700.0000/' $(VIEWS_SELFTEST)/period_changed/views/lieksa_iqd_func.sdc
	echo 'gives clk a period of 700.0000 ps' > $(VIEWS_SELFTEST)/period_changed/expected

	@for case in base $(VIEWS_CASES); do cp $(addprefix $(VIEWS_CLOCK_REPORTS)/,$(VIEWS_CLOCK_FILES)) $(VIEWS_SELFTEST)/$$case/; done
	sed -i '/^clock  *sinks/{n;/^clk /d}' $(VIEWS_SELFTEST)/bad_clock_report/clock_func_SS.txt
	echo 'no mean arrival of clk in' > $(VIEWS_SELFTEST)/bad_clock_report/expected
	touch -d '2000-01-01' $(VIEWS_SELFTEST)/stale_clock_report/clock_func_FF.txt
	echo 'stale_clock_report/clock_func_FF.txt is older than' > $(VIEWS_SELFTEST)/stale_clock_report/expected

	@$(call check_views,$(VIEWS_SELFTEST)/base/views,$(VIEWS_SELFTEST)/base/interface.rst,$(VIEWS_SELFTEST)/base,$(VIEWS_SELFTEST)/base,$(VIEWS_CASE_LEF),$(VIEWS_CASE_SDC)) || true
	@grep -q '^check_views: ' $(VIEWS_SELFTEST)/base/check_views.log || \
	    { echo "selftest: check_views gave no verdict on the unbroken views, see $(VIEWS_SELFTEST)/base/check_views.log"; exit 1; }
	@failed=0; \
	for case in $(VIEWS_CASES); do \
	    folder=$(VIEWS_SELFTEST)/$$case; expected=$$(cat $$folder/expected); \
	    reference=$$(cat $$folder/reference 2>/dev/null || echo $(VIEWS_CASE_LEF)); \
	    status=0; $(call check_views,$$folder/views,$$folder/interface.rst,$$folder,$$folder,$$reference,$(VIEWS_CASE_SDC)) || status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -qF "$$expected" $$folder/check_views.log; then \
	        echo "selftest: check_views did not fail on $$case (status $$status), see $$folder/check_views.log"; failed=1; \
	    elif grep -qF "$$expected" $(VIEWS_SELFTEST)/base/check_views.log; then \
	        echo "selftest: the unbroken views too give '$$expected'"; failed=1; \
	    else \
	        echo "selftest: check_views failed on $$case: $$expected"; \
	    fi; \
	done; \
	exit $$failed
	@echo "selftest: check_views failed on every broken copy of the views"
