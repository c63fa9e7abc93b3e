# ------------------------------------------------------------------------------
# lowpower.mk     stepping B of the 1.4 GHz block, in its own folder
# ------------------------------------------------------------------------------
#
# Stepping B is a new implementation of the 1.1 sources with a power patch:
# eco/lowpower.patch is applied to a copy of ECO 1's patched copy, which is
# synthesized at the 1.4 GHz clocks and placed, clocked and routed again on the
# floorplan of 1.0 in build/lowpower. The stage scripts are those of the other
# layouts; FLOW_STEPPING=b selects the stepping's settings, which stand beside
# the settings they replace in flow/settings.tcl.

LOWPOWER         ?= $(BUILD)/lowpower
LOWPOWER_TREE    := $(LOWPOWER)/tree
LOWPOWER_STAMPS  := $(LOWPOWER)/stamps
LOWPOWER_REPORTS := $(LOWPOWER)/reports
LOWPOWER_PATCH   := eco/lowpower.patch
LOWPOWER_CFG     := signoff/$(TOP)_lowpower.toml
# Its layout repeats exactly only at this count.
LOWPOWER_THREADS ?= 7

# Its RTL, read when a recipe runs, since the copy is made by make
LOWPOWER_RTL = $$($(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOWPOWER)/design.json)

LOWPOWER_ENV = FLOW_ROOT=$(ROOT) KIT_DIR=$(ROOT)/$(KIT) FLOW_DIR=$(ROOT)/$(LOWPOWER) \
               SYNTH_NETLIST=$(ROOT)/$(LOWPOWER)/synth/$(TOP).v SDC_FUNC=$(ROOT)/$(SDC_FUNC) \
               SDC_SHIFT=$(ROOT)/$(SDC_SHIFT) FLOW_THREADS=$(LOWPOWER_THREADS) FLOW_STEPPING=b

LOWPOWER_COMMON = flow/settings.tcl flow/setup.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) \
                  $(wildcard tools/hooks/*.tcl) tools/tools.mk $(KIT)/MANIFEST

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

.PHONY: lowpower-tree lowpower-synth

lowpower-tree: $(LOWPOWER)/design.json

# The copy starts from ECO 1's, so the stepping carries ECO 1 exactly. A patch
# that does not apply exactly stops the build.
$(LOWPOWER_STAMPS)/tree.hash: $(ECO1)/design.json $(ECO1_COPIED) $(ECO1_PATCH) $(LOWPOWER_PATCH) \
                              scripts/eco_design.py FORCE
	$(call content_stamp,patch -p1 lowpower)

$(LOWPOWER)/design.json: $(LOWPOWER_STAMPS)/tree.hash
	rm -rf $(LOWPOWER_TREE) && mkdir -p $(LOWPOWER)
	cp -r $(ECO1_TREE) $(LOWPOWER_TREE)
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(LOWPOWER_TREE) < $(LOWPOWER_PATCH)
	$(PYTHON) scripts/eco_design.py --copy $(LOWPOWER_TREE) --out $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

lowpower-synth: $(LOWPOWER)/synth/$(TOP).v

# The copy's RTL is the committed RTL with both patches, so those stand for it
# here and a change in the documents of the copy does not synthesize again.
$(LOWPOWER_STAMPS)/synth.hash: $(LOWPOWER)/design.json $(wildcard rtl/*.sv) $(ECO1_PATCH) $(LOWPOWER_PATCH) \
                               $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(call synthesis_in,$(LOWPOWER)/synth) lowpower $(LOWPOWER_THREADS))

$(LOWPOWER)/synth/$(TOP).v: $(LOWPOWER_STAMPS)/synth.hash
	rm -rf $(LOWPOWER)/synth && mkdir -p $(LOWPOWER)/synth
	KIT_DIR=$(ROOT)/$(KIT) SYNTH_DIR=$(ROOT)/$(LOWPOWER)/synth SDC_FILE=$(ROOT)/$(SDC_FUNC) \
	RTL_FILES="$(LOWPOWER_RTL)" TOP=$(TOP) SYNTH_THREADS=$(LOWPOWER_THREADS) \
	    $(call synthesis_in,$(LOWPOWER)/synth) > $(LOWPOWER)/synth/synth.log 2>&1 \
	    || { tail -20 $(LOWPOWER)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(LOWPOWER)/synth/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

.PHONY: lowpower-floorplan lowpower-place lowpower-cts lowpower-route lowpower-eco lowpower-final \
        lowpower-views

lowpower-floorplan: $(LOWPOWER)/floorplan.odb
lowpower-place:     $(LOWPOWER)/place.odb
lowpower-cts:       $(LOWPOWER)/cts.odb
lowpower-route:     $(LOWPOWER)/route.odb
lowpower-eco:       $(LOWPOWER)/eco.odb

$(LOWPOWER_STAMPS)/floorplan.hash: $(LOWPOWER)/synth/$(TOP).v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
                                   flow/pins_release_1_1.tcl $(LOWPOWER_COMMON) FORCE
	$(call content_stamp,$(ROUTER) floorplan lowpower $(LOWPOWER_THREADS))
$(LOWPOWER_STAMPS)/place.hash: $(LOWPOWER)/floorplan.odb flow/place.tcl flow/scan.tcl flow/spare.tcl \
                               $(LOWPOWER_COMMON) FORCE
	$(call content_stamp,$(ROUTER) place lowpower $(LOWPOWER_THREADS))
$(LOWPOWER_STAMPS)/cts.hash: $(LOWPOWER)/place.odb flow/cts.tcl flow/spare.tcl $(LOWPOWER_COMMON) FORCE
	$(call content_stamp,$(ROUTER) cts lowpower $(LOWPOWER_THREADS))
$(LOWPOWER_STAMPS)/route.hash: $(LOWPOWER)/cts.odb flow/route.tcl $(LOWPOWER_COMMON) FORCE
	$(call content_stamp,$(ROUTER) route lowpower $(LOWPOWER_THREADS))
$(LOWPOWER_STAMPS)/eco.hash: $(LOWPOWER)/route.odb flow/eco.tcl $(LOWPOWER_COMMON) FORCE
	$(call content_stamp,$(ROUTER) eco lowpower $(LOWPOWER_THREADS))
$(LOWPOWER_STAMPS)/final.hash: $(LOWPOWER)/eco.odb flow/final.tcl $(LOWPOWER_COMMON) FORCE
	$(call content_stamp,$(ROUTER) final lowpower $(LOWPOWER_THREADS))

$(LOWPOWER)/%.odb: $(LOWPOWER_STAMPS)/%.hash
	@mkdir -p $(LOWPOWER_REPORTS)
	$(LOWPOWER_ENV) $(ROUTER) flow/$*.tcl > $(LOWPOWER)/$*.log 2>&1 || { tail -30 $(LOWPOWER)/$*.log; exit 1; }
	@grep '^flow: ' $(LOWPOWER)/$*.log | grep -v '^flow: [a-z_]* *\(setup\|hold\)_wns_' || true
	@test -f $@

$(LOWPOWER)/%.def: $(LOWPOWER)/%.odb
	@test -f $@

# ------------------------------------------------------------------------------
# Final layout and hand-off views
# ------------------------------------------------------------------------------

lowpower-final: $(LOWPOWER)/final/$(TOP).gds

$(LOWPOWER)/final/$(TOP).def: $(LOWPOWER)/final.odb
	@test -f $@

$(LOWPOWER_STAMPS)/gds.hash: $(LOWPOWER)/final/$(TOP).def scripts/merge_gds.py $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(KLAYOUT) merge)

$(LOWPOWER)/final/$(TOP).gds: $(LOWPOWER_STAMPS)/gds.hash
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd kit=$(KIT) -rd def=$(LOWPOWER)/final/$(TOP).def -rd out=$@ \
	    > $(LOWPOWER)/merge_gds.log 2>&1 || { tail -20 $(LOWPOWER)/merge_gds.log; exit 1; }
	@tail -1 $(LOWPOWER)/merge_gds.log

# The hand-off views of the stepping, one session a corner and a mode, with
# the list of its spare cells
lowpower-views: $(LOWPOWER)/final/$(TOP).gds
	rm -rf $(LOWPOWER)/views && mkdir -p $(LOWPOWER)/views
	$(LOWPOWER_ENV) VIEW_CORNER=slow $(ROUTER) flow/views.tcl > $(LOWPOWER)/views_slow.log 2>&1
	$(LOWPOWER_ENV) VIEW_CORNER=fast $(ROUTER) flow/views.tcl > $(LOWPOWER)/views_fast.log 2>&1
	$(LOWPOWER_ENV) VIEW_MODE=func $(ROUTER) flow/views.tcl > $(LOWPOWER)/views_func.log 2>&1
	$(LOWPOWER_ENV) VIEW_MODE=shift $(ROUTER) flow/views.tcl > $(LOWPOWER)/views_shift.log 2>&1
	cp $(LOWPOWER)/final/$(TOP).gds $(LOWPOWER)/final/$(TOP).v $(LOWPOWER)/final/$(TOP).spef $(LOWPOWER)/views/
	@ls -l $(LOWPOWER)/views

# ------------------------------------------------------------------------------
# Sign-off runs of the stepping
# ------------------------------------------------------------------------------

.PHONY: lowpower-function lowpower-check-route lowpower-early lowpower-signoff-run

# The function checks of the stepping's configuration, on the locked bench
lowpower-function: $(LOWPOWER)/design.json
	$(SIGNOFF) run $(LOWPOWER_CFG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci_function_lowpower

# The routed layout, before and after the ECO stage, is held to zero or to the
# stepping's rows in tb/pending.
lowpower-check-route: $(LOWPOWER)/eco.odb
	$(PYTHON) scripts/check_route.py --figures $(LOWPOWER_REPORTS)/route.figures --pending tb/pending --name $(TOP)_lowpower
	$(PYTHON) scripts/check_route.py --figures $(LOWPOWER_REPORTS)/eco.figures --pending tb/pending --name $(TOP)_lowpower

lowpower-early: $(LOWPOWER)/place.def $(LOWPOWER)/design.json
	$(SIGNOFF) run $(LOWPOWER_CFG) -j $(SIGNOFF_THREADS) --out $(LOWPOWER)/signoff_early --early $(LOWPOWER)/place.def

lowpower-signoff-run: $(LOWPOWER)/design.json
	$(SIGNOFF) run $(LOWPOWER_CFG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# ------------------------------------------------------------------------------
# Project checks of the stepping's layout
# ------------------------------------------------------------------------------

# The stepping replaces release 1.1, so its views are held to the LEF of 1.1
# and its insertion delays to the clock reports of 1.1, within 5 ps.
LOWPOWER_CHECKS_DIR ?= $(LOWPOWER)/checks
LOWPOWER_CHECKS      = CHECKS_FLOW=$(LOWPOWER) CHECKS_DIR=$(LOWPOWER_CHECKS_DIR) \
                       VIEWS_INTERFACE=$(LOWPOWER_TREE)/doc/interface.rst \
                       VIEWS_REFERENCE_LEF=$(ECO1)/views/$(TOP).lef CLOCK_REFERENCE_DIR=$(ECO1)/checks \
                       CLOCK_TOLERANCE=5

LOWPOWER_LAYOUT_CHECKS := lowpower-check-scan lowpower-check-clocks lowpower-check-views lowpower-check-vt \
                          lowpower-check-xcheck-netlist
.PHONY: $(LOWPOWER_LAYOUT_CHECKS)
$(LOWPOWER_LAYOUT_CHECKS): lowpower-check-%:
	$(MAKE) --no-print-directory $(LOWPOWER_CHECKS) check-$*

# These read the layout as it stands and never build it, because the
# stepping's stages are run on their own.
.PHONY: lowpower-check-floorplan lowpower-check-withdrawn lowpower-checks

lowpower-check-floorplan:
	$(call require,$(LOWPOWER)/floorplan_plan.txt $(LOWPOWER)/floorplan.def $(LOWPOWER)/place.def,check_floorplan)
	FLOW_STEPPING=b $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --plan $(LOWPOWER)/floorplan_plan.txt --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	    $(addprefix --lef ,$(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef $(KIT)/lef/fakeram*.lef)) \
	    --floorplan $(LOWPOWER)/floorplan.def --placed $(LOWPOWER)/place.def \
	    --selftest tests/cases/floorplan_faults.txt

lowpower-check-withdrawn:
	$(call require,$(KIT)/MANIFEST $(LOWPOWER)/synth/$(TOP).v $(LOWPOWER)/route.def \
	    $(LOWPOWER)/final/$(TOP).def $(LOWPOWER)/final/$(TOP).gds,check_withdrawn)
	$(PYTHON) scripts/check_withdrawn.py --kit $(KIT) --netlist $(LOWPOWER)/synth/$(TOP).v \
	    --def $(LOWPOWER)/route.def --def $(LOWPOWER)/final/$(TOP).def --gds $(LOWPOWER)/final/$(TOP).gds

# The views check reads the clock reports, so the clocks come first.
lowpower-checks:
	$(PYTHON) scripts/run_steps.py lowpower-check-floorplan lowpower-check-withdrawn lowpower-check-vt \
	    lowpower-check-scan lowpower-check-clocks lowpower-check-views lowpower-check-xcheck-netlist

# ------------------------------------------------------------------------------
# Worst paths by class, against 1.1
# ------------------------------------------------------------------------------

LOWPOWER_PATHS      := $(LOWPOWER)/paths
LOWPOWER_PARASITICS ?= $(BUILD)/signoff/$(TOP)_lowpower/parasitics

.PHONY: lowpower-paths
lowpower-paths:
	@mkdir -p $(LOWPOWER_PATHS)
	for corner in SS FF; do \
	    $(call path_classes,$$corner,$(SDC_FUNC),$(LOWPOWER)/final/$(TOP).def,$(LOWPOWER_PARASITICS)/$$corner.spef,$(LOWPOWER_PATHS)/lowpower_$$corner.txt); \
	    $(call path_classes,$$corner,$(SDC_FUNC),$(ECO1)/final/$(TOP).def,$(ECO1_PARASITICS)/$$corner.spef,$(LOWPOWER_PATHS)/release_1_1_$$corner.txt); \
	    $(PYTHON) scripts/path_classes.py $(LOWPOWER_PATHS)/lowpower_$$corner.txt $(LOWPOWER_PATHS)/release_1_1_$$corner.txt \
	        --names stepping_B 1.1 | tee $(LOWPOWER_PATHS)/compare_$$corner.txt; \
	done
