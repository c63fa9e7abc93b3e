# ------------------------------------------------------------------------------
# Makefile     kit, synthesis, layout and checks of lieksa_iqd
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP         := lieksa_iqd
ROOT        := $(abspath .)
BUILD       := build
KIT         := $(BUILD)/kit/asap7
FLOW        := $(BUILD)/flow
STAMPS      := $(FLOW)/stamps
REPORTS     := $(FLOW)/reports
ECO1        := $(BUILD)/eco1
GRADE       := $(BUILD)/grade
COMPACT     := $(BUILD)/compact
LOWPOWER    := $(BUILD)/lowpower
DESIGN_JSON ?= design.json
THREADS     ?= 8
PYTHON      ?= python3
KLAYOUT     ?= klayout
SIGNOFF     ?= signoff

SDC_FUNC    := constraints/lieksa_iqd_func.sdc
SDC_SHIFT   := constraints/lieksa_iqd_shift.sdc
SIGNOFF_CFG := signoff/$(TOP).toml

include tools/tools.mk
include tools/checks.mk
.DEFAULT_GOAL := final

# RTL file list, as the design description gives it
RTL_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds a hash of the contents of a stage's inputs and of its command
# line. Its rule runs every time but rewrites the stamp only when the hash
# changes, so a stage is redone when an input's content changes, never for a
# new date alone.
define content_stamp
	@mkdir -p $(dir $@)
	@{ for input in $(filter-out FORCE,$^); do sha256sum "$$input"; done; \
	   printf '%s\n' $(call quote,$(1)); } | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm -f $@.$$PPID.new; else mv -f $@.$$PPID.new $@; echo "stamp: $(notdir $@) changed"; fi
endef
quote = '$(subst ','\'',$(1))'

.PHONY: FORCE
FORCE:

FLOW_ENV = FLOW_ROOT=$(ROOT) KIT_DIR=$(ROOT)/$(KIT) FLOW_DIR=$(ROOT)/$(FLOW) \
           SYNTH_NETLIST=$(ROOT)/$(FLOW)/synth/$(TOP).v SDC_FUNC=$(ROOT)/$(SDC_FUNC) \
           SDC_SHIFT=$(ROOT)/$(SDC_SHIFT) FLOW_THREADS=$(THREADS)

FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) \
              $(wildcard tools/hooks/*.tcl) tools/tools.mk $(KIT)/MANIFEST

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

.PHONY: kit
kit: $(KIT)/MANIFEST

$(STAMPS)/kit.hash: scripts/kit_setup.sh scripts/check_withdrawn.py FORCE
	$(call content_stamp,$(FLOW_HOME))

$(KIT)/MANIFEST: $(STAMPS)/kit.hash
	scripts/kit_setup.sh $(KIT)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(FLOW)/synth/$(TOP).v

$(STAMPS)/synth.hash: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(SYNTHESIS) $(RTL_FILES))

$(FLOW)/synth/$(TOP).v: $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	KIT_DIR=$(ROOT)/$(KIT) SYNTH_DIR=$(ROOT)/$(FLOW)/synth SDC_FILE=$(ROOT)/$(SDC_FUNC) \
	RTL_FILES="$(RTL_FILES)" TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	    $(SYNTHESIS) > $(FLOW)/synth/synth.log 2>&1 || { tail -20 $(FLOW)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(FLOW)/synth/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, with a
# DEF beside it for sign-off and the open tools.
.PHONY: floorplan place cts route eco
floorplan: $(FLOW)/floorplan.odb
place:     $(FLOW)/place.odb
cts:       $(FLOW)/cts.odb
route:     $(FLOW)/route.odb
eco:       $(FLOW)/eco.odb

$(STAMPS)/floorplan.hash: $(FLOW)/synth/$(TOP).v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(ROUTER) floorplan)
$(STAMPS)/place.hash: $(FLOW)/floorplan.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(ROUTER) place)
$(STAMPS)/cts.hash: $(FLOW)/place.odb flow/cts.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(ROUTER) cts)
$(STAMPS)/route.hash: $(FLOW)/cts.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(ROUTER) route)
$(STAMPS)/eco.hash: $(FLOW)/route.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(strip $(ROUTER) eco $(FLOW_SETUP_MARGIN) $(FLOW_HOLD_MARGIN)))
$(STAMPS)/final.hash: $(FLOW)/eco.odb flow/final.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,$(ROUTER) final)

$(FLOW)/%.odb: $(STAMPS)/%.hash
	@mkdir -p $(REPORTS)
	$(FLOW_ENV) $(ROUTER) flow/$*.tcl > $(FLOW)/$*.log 2>&1 || { tail -30 $(FLOW)/$*.log; exit 1; }
	@grep '^flow: ' $(FLOW)/$*.log | grep -v '^flow: [a-z_]* *\(setup\|hold\)_wns_' || true
	@test -f $@

$(FLOW)/%.def: $(FLOW)/%.odb
	@test -f $@

# ------------------------------------------------------------------------------
# Final layout and hand-off views
# ------------------------------------------------------------------------------

.PHONY: final views
final: $(FLOW)/final/$(TOP).gds

$(FLOW)/final/$(TOP).def: $(FLOW)/final.odb
	@test -f $@

$(STAMPS)/gds.hash: $(FLOW)/final/$(TOP).def scripts/merge_gds.py $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(KLAYOUT) merge)

$(FLOW)/final/$(TOP).gds: $(STAMPS)/gds.hash
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd kit=$(KIT) -rd def=$(FLOW)/final/$(TOP).def -rd out=$@ \
	    > $(FLOW)/merge_gds.log 2>&1 || { tail -20 $(FLOW)/merge_gds.log; exit 1; }
	@tail -1 $(FLOW)/merge_gds.log

views: $(FLOW)/final/$(TOP).gds
	rm -rf $(FLOW)/views && mkdir -p $(FLOW)/views
	$(FLOW_ENV) VIEW_CORNER=slow $(ROUTER) flow/views.tcl > $(FLOW)/views_slow.log 2>&1
	$(FLOW_ENV) VIEW_CORNER=fast $(ROUTER) flow/views.tcl > $(FLOW)/views_fast.log 2>&1
	$(FLOW_ENV) VIEW_MODE=func $(ROUTER) flow/views.tcl > $(FLOW)/views_func.log 2>&1
	$(FLOW_ENV) VIEW_MODE=shift $(ROUTER) flow/views.tcl > $(FLOW)/views_shift.log 2>&1
	cp $(FLOW)/final/$(TOP).gds $(FLOW)/final/$(TOP).v $(FLOW)/final/$(TOP).spef $(FLOW)/views/
	@ls -l $(FLOW)/views

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-floorplan check-withdrawn check-selftest early

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
                  --plan $(FLOW)/floorplan_plan.txt --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
                  $(addprefix --lef ,$(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef $(KIT)/lef/fakeram*.lef))

check-floorplan: $(FLOW)/floorplan.def $(FLOW)/place.def
	$(CHECK_FLOORPLAN) --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/place.def

# The kit, the netlist and the routed layout always, and the final layout and
# GDS where they have been built.
check-withdrawn: $(KIT)/MANIFEST $(FLOW)/synth/$(TOP).v $(FLOW)/route.def
	layouts="--def $(FLOW)/route.def"; \
	if test -f $(FLOW)/final/$(TOP).def; then layouts="$$layouts --def $(FLOW)/final/$(TOP).def"; fi; \
	if test -f $(FLOW)/final/$(TOP).gds; then layouts="$$layouts --gds $(FLOW)/final/$(TOP).gds"; fi; \
	$(PYTHON) scripts/check_withdrawn.py --kit $(KIT) --netlist $(FLOW)/synth/$(TOP).v $$layouts

# Each check must be seen to fail on a bad input.
check-selftest: $(FLOW)/floorplan.def $(FLOW)/place.def
	@status=0; $(PYTHON) scripts/check_route.py --figures tests/cases/route_figures_bad.txt \
	    --pending /dev/null || status=$$?; \
	    test $$status -eq 1 || { echo "selftest: check_route gave $$status on figures with violations"; exit 1; }
	@status=0; $(PYTHON) scripts/check_route.py --figures tests/cases/route_figures_bad.txt \
	    --pending tests/cases/pending_other_config.txt --name $(TOP) || status=$$?; \
	    test $$status -eq 1 || { echo "selftest: check_route gave $$status with another configuration's rows"; exit 1; }
	@status=0; $(PYTHON) scripts/check_withdrawn.py --netlist tests/cases/withdrawn_netlist.v || status=$$?; \
	    test $$status -eq 1 || { echo "selftest: check_withdrawn gave $$status on a netlist with the shape"; exit 1; }
	@status=0; $(PYTHON) scripts/check_withdrawn.py --netlist tests/cases/no_such_netlist.v || status=$$?; \
	    test $$status -eq 2 || { echo "selftest: check_withdrawn gave $$status on a missing file"; exit 1; }
	@status=0; $(PYTHON) scripts/macro_clock_paths.py tests/cases/macro_clocks_hung.v || status=$$?; \
	    test $$status -eq 1 || { echo "selftest: macro_clock_paths gave $$status on a gate hung below another"; exit 1; }
	$(CHECK_FLOORPLAN) --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/place.def \
	    --selftest tests/cases/floorplan_faults.txt
	@echo "selftest: every check failed on its bad input"

# Every SRAM macro of each final layout is clocked from clk through exactly one
# clock gate, its own, and through no register clock gate above it. The tree
# stage moves the SRAM gates onto tree nets, so this is read from the final
# netlists of all five layouts.
.PHONY: check-macro-clocks
check-macro-clocks:
	@for layout in $(FLOW) $(ECO1) $(GRADE) $(COMPACT) $(LOWPOWER); do \
	    mkdir -p $(BUILD)/checks/macro_clocks; \
	    report=$(BUILD)/checks/macro_clocks/$$(basename $$layout).txt; \
	    $(PYTHON) scripts/macro_clock_paths.py --macros 43 $$layout/final/$(TOP).v > $$report || \
	        { tail -3 $$report; echo "check-macro-clocks: FAIL in $$layout"; exit 1; }; \
	    echo "$$layout: $$(tail -1 $$report)"; \
	done

early: $(FLOW)/place.def
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(THREADS) --out $(FLOW)/signoff_early --early $(FLOW)/place.def

# The equivalence proof of the last netlist of the flow against the RTL is a
# rule of the tool include (target equivalence).

# ------------------------------------------------------------------------------
# CI and sign-off
# ------------------------------------------------------------------------------

.PHONY: ci signoff clean ci-function ci-flow ci-route ci-checks check-route

SIGNOFF_THREADS ?= 8

# The function checks of sign-off: lock, design, bench, coverage and mutants.
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci_function

ci-flow: kit synth eco

# The routed layout, before and after the ECO stage, holds no router
# violation, open net, unconstrained endpoint, unmatched constraint, illegal
# macro or loose supply, and no negative slack that tb/pending does not
# list.
check-route: $(FLOW)/eco.odb
	$(PYTHON) scripts/check_route.py --figures $(REPORTS)/route.figures --pending tb/pending
	$(PYTHON) scripts/check_route.py --figures $(REPORTS)/eco.figures --pending tb/pending

ci-route: check-route

ci-checks: check-floorplan check-withdrawn check-selftest check-xcheck-rtl

# CI adds the function checks of ECO 1, of the 1.5 GHz grade, of the compact
# derivative and of stepping B, the ECO stage of 1.1 with its proof, and the
# flows of the grade, the derivative and the stepping through their ECO stages
# beside the 1.0 flow, each with its route check, early sign-off and proof,
# the floorplan checks of the derivative and the stepping, and the stepping's
# proof against 1.1. It leaves out the GDS, the views and the whole sign-off
# runs. Steps joined by + run side by side, the function checks at 4 threads
# each.
ci:
	$(MAKE) --no-print-directory kit grade-design eco1-tree lowpower-tree
	SIGNOFF_THREADS=4 $(PYTHON) scripts/run_steps.py \
	    ci-function+eco1-function+grade-function+compact-function+lowpower-function \
	    ci-flow+grade-eco+compact-eco+lowpower-eco ci-route grade-check-route compact-check-route \
	    lowpower-check-route compact-check-floorplan lowpower-check-floorplan \
	    early+grade-early+compact-early+lowpower-early \
	    equivalence+grade-equivalence+compact-equivalence+lowpower-equivalence \
	    ci-checks+lowpower-proof-release+lowpower-proof-release-selftest eco1 eco1-check-route eco1-equivalence

# The whole sign-off runs of 1.0, ECO 1, the grade, the derivative and the
# stepping, after the project's own checks of each final layout. Every step
# runs, and the count of failed steps ends the target.
signoff: clean
	$(MAKE) final views
	$(MAKE) eco1-final eco1-views
	$(MAKE) grade-final grade-views
	$(MAKE) compact-final compact-views
	$(MAKE) lowpower-final lowpower-views
	$(PYTHON) scripts/layout_picture.py --def $(FLOW)/final/$(TOP).def --out $(BUILD)/layout.png
	$(PYTHON) scripts/layout_picture.py --def $(ECO1)/final/$(TOP).def --out $(ECO1)/layout.png
	$(PYTHON) scripts/layout_picture.py --def $(GRADE)/final/$(TOP).def --out $(GRADE)/layout.png
	$(PYTHON) scripts/layout_picture.py --def $(COMPACT)/final/$(TOP).def --out $(COMPACT)/layout.png
	$(PYTHON) scripts/layout_picture.py --def $(LOWPOWER)/final/$(TOP).def --out $(LOWPOWER)/layout.png
	$(PYTHON) scripts/run_steps.py check-floorplan check-withdrawn check-route check-vt check-scan \
	    check-clocks check-views check-xcheck-netlist check-selftest check-selftest-layout \
	    check-selftest-views signoff-run \
	    eco1-check-floorplan eco1-check-withdrawn eco1-check-route eco1-check-vt eco1-check-scan \
	    eco1-check-clocks eco1-check-views eco1-check-xcheck-netlist eco1-signoff-run \
	    grade-check-floorplan grade-check-withdrawn grade-check-route grade-check-vt grade-check-scan \
	    grade-check-clocks grade-check-views grade-check-xcheck-netlist grade-check-selftest-views \
	    grade-check-selftest-clock-reference grade-signoff-run \
	    compact-check-floorplan compact-check-withdrawn compact-check-route compact-check-vt compact-check-scan \
	    compact-check-clocks compact-check-views compact-check-xcheck-netlist compact-signoff-run \
	    lowpower-check-floorplan lowpower-check-withdrawn lowpower-check-route lowpower-check-vt \
	    lowpower-check-scan lowpower-check-clocks lowpower-check-views lowpower-check-xcheck-netlist \
	    lowpower-equivalence lowpower-proof-release lowpower-signoff-run

.PHONY: signoff-run
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

clean:
	rm -rf $(FLOW) $(ECO1) $(GRADE) $(COMPACT) $(LOWPOWER) $(BUILD)/kit

# ------------------------------------------------------------------------------
# Testbench and simulation
# ------------------------------------------------------------------------------

include tb/bench.mk
include mk/checks.mk
include mk/eco1.mk
include mk/grade.mk
include mk/grade_checks.mk
include mk/compact.mk
include mk/lowpower.mk
