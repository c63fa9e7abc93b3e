# ------------------------------------------------------------------------------
# grade.mk     the 1.5 GHz grade of release 1.1, built in its own folder
# ------------------------------------------------------------------------------
#
# The grade is a new implementation of the 1.1 sources (the copy that ECO 1's
# patch makes) at a 666 ps core clock: synthesized at that period and placed,
# clocked and routed again on the floorplan of 1.0, in build/grade. The flow's
# stage scripts are the same; FLOW_GRADE=1g5 selects the grade's settings,
# which stand beside the settings they replace in flow/settings.tcl.
# Synthesis runs the same script with the grade's constraints.

GRADE         ?= $(BUILD)/grade
GRADE_STAMPS  := $(GRADE)/stamps
GRADE_REPORTS := $(GRADE)/reports
GRADE_CFG     := signoff/$(TOP)_1g5.toml
GRADE_SDC     := constraints/lieksa_iqd_1g5_func.sdc
# The grade runs beside the 1.0 flow in CI, on the cores that this leaves.
# Its layout repeats exactly only at this count.
GRADE_THREADS ?= 7

# The grade's clocks, in ns, for its design description
GRADE_CLOCKS  := clk=0.666 axi_clk=1.332

# Its RTL, read when a recipe runs, since the description is made by make
GRADE_RTL = $$($(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE)/design.json)

GRADE_ENV = FLOW_ROOT=$(ROOT) KIT_DIR=$(ROOT)/$(KIT) FLOW_DIR=$(ROOT)/$(GRADE) \
            SYNTH_NETLIST=$(ROOT)/$(GRADE)/synth/$(TOP).v SDC_FUNC=$(ROOT)/$(GRADE_SDC) \
            SDC_SHIFT=$(ROOT)/$(SDC_SHIFT) FLOW_THREADS=$(GRADE_THREADS) FLOW_GRADE=1g5

GRADE_COMMON = flow/settings.tcl flow/setup.tcl flow/report.tcl $(GRADE_SDC) $(SDC_SHIFT) \
               $(wildcard tools/hooks/*.tcl) tools/tools.mk $(KIT)/MANIFEST

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------

.PHONY: grade-design grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco \
        grade-final grade-views

grade-design: $(GRADE)/design.json

$(GRADE_STAMPS)/design.hash: $(ECO1)/design.json scripts/grade_design.py FORCE
	$(call content_stamp,$(GRADE_CLOCKS) $(GRADE_SDC))

$(GRADE)/design.json: $(GRADE_STAMPS)/design.hash
	$(PYTHON) scripts/grade_design.py --source $(ECO1)/design.json \
	    $(addprefix --clock ,$(GRADE_CLOCKS)) --sdc $(GRADE_SDC) --out $@

# ------------------------------------------------------------------------------
# Synthesis at the grade's period
# ------------------------------------------------------------------------------

grade-synth: $(GRADE)/synth/$(TOP).v

# The copy's RTL is the committed RTL with ECO 1's patch, so those stand for it
# here and a change in the documents of the copy does not synthesize again.
$(GRADE_STAMPS)/synth.hash: $(GRADE)/design.json $(wildcard rtl/*.sv) $(ECO1_PATCH) $(GRADE_SDC) tools/synth.tcl \
                            tools/tools.mk $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(call synthesis_in,$(GRADE)/synth) 1g5 $(GRADE_THREADS))

$(GRADE)/synth/$(TOP).v: $(GRADE_STAMPS)/synth.hash
	rm -rf $(GRADE)/synth && mkdir -p $(GRADE)/synth
	KIT_DIR=$(ROOT)/$(KIT) SYNTH_DIR=$(ROOT)/$(GRADE)/synth SDC_FILE=$(ROOT)/$(GRADE_SDC) \
	RTL_FILES="$(GRADE_RTL)" TOP=$(TOP) SYNTH_THREADS=$(GRADE_THREADS) \
	    $(call synthesis_in,$(GRADE)/synth) > $(GRADE)/synth/synth.log 2>&1 || { tail -20 $(GRADE)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(GRADE)/synth/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

grade-floorplan: $(GRADE)/floorplan.odb
grade-place:     $(GRADE)/place.odb
grade-cts:       $(GRADE)/cts.odb
grade-route:     $(GRADE)/route.odb
grade-eco:       $(GRADE)/eco.odb

$(GRADE_STAMPS)/floorplan.hash: $(GRADE)/synth/$(TOP).v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
                                flow/pins_release_1_1.tcl $(GRADE_COMMON) FORCE
	$(call content_stamp,$(ROUTER) floorplan 1g5 $(GRADE_THREADS))
$(GRADE_STAMPS)/place.hash: $(GRADE)/floorplan.odb flow/place.tcl flow/scan.tcl $(GRADE_COMMON) FORCE
	$(call content_stamp,$(ROUTER) place 1g5 $(GRADE_THREADS))
$(GRADE_STAMPS)/cts.hash: $(GRADE)/place.odb flow/cts.tcl $(GRADE_COMMON) FORCE
	$(call content_stamp,$(ROUTER) cts 1g5 $(GRADE_THREADS))
$(GRADE_STAMPS)/route.hash: $(GRADE)/cts.odb flow/route.tcl $(GRADE_COMMON) FORCE
	$(call content_stamp,$(ROUTER) route 1g5 $(GRADE_THREADS))
$(GRADE_STAMPS)/eco.hash: $(GRADE)/route.odb flow/eco.tcl $(GRADE_COMMON) FORCE
	$(call content_stamp,$(ROUTER) eco 1g5 $(GRADE_THREADS))
$(GRADE_STAMPS)/final.hash: $(GRADE)/eco.odb flow/final.tcl $(GRADE_COMMON) FORCE
	$(call content_stamp,$(ROUTER) final 1g5 $(GRADE_THREADS))

$(GRADE)/%.odb: $(GRADE_STAMPS)/%.hash
	@mkdir -p $(GRADE_REPORTS)
	$(GRADE_ENV) $(ROUTER) flow/$*.tcl > $(GRADE)/$*.log 2>&1 || { tail -30 $(GRADE)/$*.log; exit 1; }
	@grep '^flow: ' $(GRADE)/$*.log | grep -v '^flow: [a-z_]* *\(setup\|hold\)_wns_' || true
	@test -f $@

$(GRADE)/%.def: $(GRADE)/%.odb
	@test -f $@

# ------------------------------------------------------------------------------
# Final layout and hand-off views
# ------------------------------------------------------------------------------

grade-final: $(GRADE)/final/$(TOP).gds

$(GRADE)/final/$(TOP).def: $(GRADE)/final.odb
	@test -f $@

$(GRADE_STAMPS)/gds.hash: $(GRADE)/final/$(TOP).def scripts/merge_gds.py $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(KLAYOUT) merge)

$(GRADE)/final/$(TOP).gds: $(GRADE_STAMPS)/gds.hash
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd kit=$(KIT) -rd def=$(GRADE)/final/$(TOP).def -rd out=$@ \
	    > $(GRADE)/merge_gds.log 2>&1 || { tail -20 $(GRADE)/merge_gds.log; exit 1; }
	@tail -1 $(GRADE)/merge_gds.log

# The hand-off views of the grade, one session a corner and a mode
grade-views: $(GRADE)/final/$(TOP).gds
	rm -rf $(GRADE)/views && mkdir -p $(GRADE)/views
	$(GRADE_ENV) VIEW_CORNER=slow $(ROUTER) flow/views.tcl > $(GRADE)/views_slow.log 2>&1
	$(GRADE_ENV) VIEW_CORNER=fast $(ROUTER) flow/views.tcl > $(GRADE)/views_fast.log 2>&1
	$(GRADE_ENV) VIEW_MODE=func $(ROUTER) flow/views.tcl > $(GRADE)/views_func.log 2>&1
	$(GRADE_ENV) VIEW_MODE=shift $(ROUTER) flow/views.tcl > $(GRADE)/views_shift.log 2>&1
	cp $(GRADE)/final/$(TOP).gds $(GRADE)/final/$(TOP).v $(GRADE)/final/$(TOP).spef $(GRADE)/views/
	@ls -l $(GRADE)/views

# ------------------------------------------------------------------------------
# Checks of the grade
# ------------------------------------------------------------------------------

.PHONY: grade-function grade-check-route grade-early grade-signoff-run

# The function checks of sign-off at the grade's clock
grade-function: $(GRADE)/design.json
	$(SIGNOFF) run $(GRADE_CFG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci_function_1g5

# The routed layout of the grade, before and after the ECO stage, is held to
# zero or to the grade's rows in tb/pending.
grade-check-route: $(GRADE)/eco.odb
	$(PYTHON) scripts/check_route.py --figures $(GRADE_REPORTS)/route.figures --pending tb/pending --name $(TOP)_1g5
	$(PYTHON) scripts/check_route.py --figures $(GRADE_REPORTS)/eco.figures --pending tb/pending --name $(TOP)_1g5

grade-early: $(GRADE)/place.def $(GRADE)/design.json
	$(SIGNOFF) run $(GRADE_CFG) -j $(SIGNOFF_THREADS) --out $(GRADE)/signoff_early --early $(GRADE)/place.def

grade-signoff-run: $(GRADE)/design.json
	$(SIGNOFF) run $(GRADE_CFG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# ------------------------------------------------------------------------------
# Worst paths by class, against 1.1
# ------------------------------------------------------------------------------

# Reads the parasitics of the last whole sign-off run of each configuration.
GRADE_PATHS     := $(GRADE)/paths
GRADE_PARASITICS = $(BUILD)/signoff/$(TOP)_1g5/parasitics
ECO1_PARASITICS  = $(BUILD)/signoff/$(TOP)_eco1/parasitics

path_classes = CLASS_CORNER=$(1) CLASS_SDC=$(2) CLASS_DEF=$(3) CLASS_SPEF=$(4) CLASS_OUT=$(5) \
               $(OPENROAD) -no_init -threads 4 -exit scripts/path_classes.tcl > $(5).log 2>&1 \
               || { tail -5 $(5).log; exit 1; }

.PHONY: grade-paths
grade-paths:
	@mkdir -p $(GRADE_PATHS)
	for corner in SS FF; do \
	    $(call path_classes,$$corner,$(GRADE_SDC),$(GRADE)/final/$(TOP).def,$(GRADE_PARASITICS)/$$corner.spef,$(GRADE_PATHS)/grade_$$corner.txt); \
	    $(call path_classes,$$corner,$(SDC_FUNC),$(ECO1)/final/$(TOP).def,$(ECO1_PARASITICS)/$$corner.spef,$(GRADE_PATHS)/release_1_1_$$corner.txt); \
	    $(PYTHON) scripts/path_classes.py $(GRADE_PATHS)/grade_$$corner.txt $(GRADE_PATHS)/release_1_1_$$corner.txt \
	        --names 1.5GHz 1.1 | tee $(GRADE_PATHS)/compare_$$corner.txt; \
	done
