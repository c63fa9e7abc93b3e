# ------------------------------------------------------------------------------
# compact.mk     the compact derivative of release 1.1, in its own folder
# ------------------------------------------------------------------------------
#
# The derivative is a new implementation of the 1.1 sources (the copy that
# ECO 1's patch makes) at the 1.4 GHz clocks, placed, clocked and routed on a
# smaller floorplan of its own in build/compact. The stage scripts are those
# of the other layouts; FLOW_DIE=compact selects the derivative's settings,
# which stand beside the settings they replace in flow/settings.tcl.
#
# Its netlist is the synthesis of the patched copy at 714 ps that ECO 1 makes
# for its proofs: the same RTL, constraints, script and thread count, so a
# second run would give the same file.

COMPACT         ?= $(BUILD)/compact
COMPACT_STAMPS  := $(COMPACT)/stamps
COMPACT_REPORTS := $(COMPACT)/reports
COMPACT_CFG     := signoff/$(TOP)_compact.toml
COMPACT_NETLIST := $(ECO1)/synth/$(TOP).v
# Its layout repeats exactly only at this count.
COMPACT_THREADS ?= 7

COMPACT_ENV = FLOW_ROOT=$(ROOT) KIT_DIR=$(ROOT)/$(KIT) FLOW_DIR=$(ROOT)/$(COMPACT) \
              SYNTH_NETLIST=$(ROOT)/$(COMPACT_NETLIST) SDC_FUNC=$(ROOT)/$(SDC_FUNC) \
              SDC_SHIFT=$(ROOT)/$(SDC_SHIFT) FLOW_THREADS=$(COMPACT_THREADS) FLOW_DIE=compact

COMPACT_COMMON = flow/settings.tcl flow/setup.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) \
                 $(wildcard tools/hooks/*.tcl) tools/tools.mk $(KIT)/MANIFEST

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

.PHONY: compact-floorplan compact-place compact-cts compact-route compact-eco compact-final compact-views

compact-floorplan: $(COMPACT)/floorplan.odb
compact-place:     $(COMPACT)/place.odb
compact-cts:       $(COMPACT)/cts.odb
compact-route:     $(COMPACT)/route.odb
compact-eco:       $(COMPACT)/eco.odb

$(COMPACT_STAMPS)/floorplan.hash: $(COMPACT_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
                                  flow/pins_compact.tcl $(COMPACT_COMMON) FORCE
	$(call content_stamp,$(ROUTER) floorplan compact $(COMPACT_THREADS))
$(COMPACT_STAMPS)/place.hash: $(COMPACT)/floorplan.odb flow/place.tcl flow/scan.tcl $(COMPACT_COMMON) FORCE
	$(call content_stamp,$(ROUTER) place compact $(COMPACT_THREADS))
$(COMPACT_STAMPS)/cts.hash: $(COMPACT)/place.odb flow/cts.tcl $(COMPACT_COMMON) FORCE
	$(call content_stamp,$(ROUTER) cts compact $(COMPACT_THREADS))
$(COMPACT_STAMPS)/route.hash: $(COMPACT)/cts.odb flow/route.tcl $(COMPACT_COMMON) FORCE
	$(call content_stamp,$(ROUTER) route compact $(COMPACT_THREADS))
$(COMPACT_STAMPS)/eco.hash: $(COMPACT)/route.odb flow/eco.tcl $(COMPACT_COMMON) FORCE
	$(call content_stamp,$(ROUTER) eco compact $(COMPACT_THREADS))
$(COMPACT_STAMPS)/final.hash: $(COMPACT)/eco.odb flow/final.tcl $(COMPACT_COMMON) FORCE
	$(call content_stamp,$(ROUTER) final compact $(COMPACT_THREADS))

$(COMPACT)/%.odb: $(COMPACT_STAMPS)/%.hash
	@mkdir -p $(COMPACT_REPORTS)
	$(COMPACT_ENV) $(ROUTER) flow/$*.tcl > $(COMPACT)/$*.log 2>&1 || { tail -30 $(COMPACT)/$*.log; exit 1; }
	@grep '^flow: ' $(COMPACT)/$*.log | grep -v '^flow: [a-z_]* *\(setup\|hold\)_wns_' || true
	@test -f $@

$(COMPACT)/%.def: $(COMPACT)/%.odb
	@test -f $@

# ------------------------------------------------------------------------------
# Final layout and hand-off views
# ------------------------------------------------------------------------------

compact-final: $(COMPACT)/final/$(TOP).gds

$(COMPACT)/final/$(TOP).def: $(COMPACT)/final.odb
	@test -f $@

$(COMPACT_STAMPS)/gds.hash: $(COMPACT)/final/$(TOP).def scripts/merge_gds.py $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(KLAYOUT) merge)

$(COMPACT)/final/$(TOP).gds: $(COMPACT_STAMPS)/gds.hash
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd kit=$(KIT) -rd def=$(COMPACT)/final/$(TOP).def -rd out=$@ \
	    > $(COMPACT)/merge_gds.log 2>&1 || { tail -20 $(COMPACT)/merge_gds.log; exit 1; }
	@tail -1 $(COMPACT)/merge_gds.log

# The hand-off views of the derivative, one session a corner and a mode
compact-views: $(COMPACT)/final/$(TOP).gds
	rm -rf $(COMPACT)/views && mkdir -p $(COMPACT)/views
	$(COMPACT_ENV) VIEW_CORNER=slow $(ROUTER) flow/views.tcl > $(COMPACT)/views_slow.log 2>&1
	$(COMPACT_ENV) VIEW_CORNER=fast $(ROUTER) flow/views.tcl > $(COMPACT)/views_fast.log 2>&1
	$(COMPACT_ENV) VIEW_MODE=func $(ROUTER) flow/views.tcl > $(COMPACT)/views_func.log 2>&1
	$(COMPACT_ENV) VIEW_MODE=shift $(ROUTER) flow/views.tcl > $(COMPACT)/views_shift.log 2>&1
	cp $(COMPACT)/final/$(TOP).gds $(COMPACT)/final/$(TOP).v $(COMPACT)/final/$(TOP).spef $(COMPACT)/views/
	@ls -l $(COMPACT)/views

# ------------------------------------------------------------------------------
# Sign-off runs of the derivative
# ------------------------------------------------------------------------------

.PHONY: compact-function compact-check-route compact-early compact-signoff-run compact-regions

# The function checks of the derivative's configuration. Its bench is that of
# 1.1, whose coverage and mutants ECO 1's function checks run.
compact-function: $(ECO1)/design.json
	$(SIGNOFF) run $(COMPACT_CFG) -j $(SIGNOFF_THREADS) --only lock,design,bench \
	    --out $(BUILD)/signoff/ci_function_compact

# The routed layout, before and after the ECO stage, is held to zero or to the
# derivative's rows in tb/pending.
compact-check-route: $(COMPACT)/eco.odb
	$(PYTHON) scripts/check_route.py --figures $(COMPACT_REPORTS)/route.figures --pending tb/pending --name $(TOP)_compact
	$(PYTHON) scripts/check_route.py --figures $(COMPACT_REPORTS)/eco.figures --pending tb/pending --name $(TOP)_compact

compact-early: $(COMPACT)/place.def $(ECO1)/design.json
	$(SIGNOFF) run $(COMPACT_CFG) -j $(SIGNOFF_THREADS) --out $(COMPACT)/signoff_early --early $(COMPACT)/place.def

compact-signoff-run: $(ECO1)/design.json
	$(SIGNOFF) run $(COMPACT_CFG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# Placed cell area by floorplan region and unit, of the derivative and of 1.1
compact-regions: $(COMPACT)/place.def
	$(PYTHON) scripts/region_density.py --plan $(COMPACT)/floorplan_plan.txt --def $(COMPACT)/place.def \
	    $(addprefix --lef ,$(wildcard $(KIT)/lef/*.lef)) --out $(COMPACT_REPORTS)/regions_place.txt
	@if [ -f $(COMPACT)/route.def ]; then \
	    $(PYTHON) scripts/region_density.py --plan $(COMPACT)/floorplan_plan.txt --def $(COMPACT)/route.def \
	        $(addprefix --lef ,$(wildcard $(KIT)/lef/*.lef)) --out $(COMPACT_REPORTS)/regions_route.txt > /dev/null; fi

# ------------------------------------------------------------------------------
# Project checks of the derivative's layout
# ------------------------------------------------------------------------------

# The derivative's pins and insertion are its own, so its views and clocks are
# held to its own budgets and tolerances, with no reference layout.
COMPACT_CHECKS_DIR ?= $(COMPACT)/checks
COMPACT_CHECKS      = CHECKS_FLOW=$(COMPACT) CHECKS_DIR=$(COMPACT_CHECKS_DIR) VIEWS_INTERFACE=$(ECO1_TREE)/doc/interface.rst

COMPACT_LAYOUT_CHECKS := compact-check-scan compact-check-clocks compact-check-views compact-check-vt \
                         compact-check-xcheck-netlist
.PHONY: $(COMPACT_LAYOUT_CHECKS)
$(COMPACT_LAYOUT_CHECKS): compact-check-%:
	$(MAKE) --no-print-directory $(COMPACT_CHECKS) check-$*

# These read the layout as it stands and never build it, because the
# derivative's stages are run on their own.
.PHONY: compact-check-floorplan compact-check-withdrawn compact-checks

compact-check-floorplan:
	$(call require,$(COMPACT)/floorplan_plan.txt $(COMPACT)/floorplan.def $(COMPACT)/place.def,check_floorplan)
	FLOW_DIE=compact $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --plan $(COMPACT)/floorplan_plan.txt --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	    $(addprefix --lef ,$(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef $(KIT)/lef/fakeram*.lef)) \
	    --floorplan $(COMPACT)/floorplan.def --placed $(COMPACT)/place.def

compact-check-withdrawn:
	$(call require,$(KIT)/MANIFEST $(COMPACT_NETLIST) $(COMPACT)/route.def \
	    $(COMPACT)/final/$(TOP).def $(COMPACT)/final/$(TOP).gds,check_withdrawn)
	$(PYTHON) scripts/check_withdrawn.py --kit $(KIT) --netlist $(COMPACT_NETLIST) \
	    --def $(COMPACT)/route.def --def $(COMPACT)/final/$(TOP).def --gds $(COMPACT)/final/$(TOP).gds

# The views check reads the clock reports, so the clocks come first.
compact-checks:
	$(PYTHON) scripts/run_steps.py compact-check-floorplan compact-check-withdrawn compact-check-vt \
	    compact-check-scan compact-check-clocks compact-check-views compact-check-xcheck-netlist

# ------------------------------------------------------------------------------
# Worst paths by class, against 1.1
# ------------------------------------------------------------------------------

# Reads the parasitics of the derivative's last whole sign-off run, or another
# extraction of its final layout named on the command line, and those of 1.1's.
COMPACT_PATHS      := $(COMPACT)/paths
COMPACT_PARASITICS ?= $(BUILD)/signoff/$(TOP)_compact/parasitics
COMPACT_SPEF_SS    ?= $(COMPACT_PARASITICS)/SS.spef
COMPACT_SPEF_FF    ?= $(COMPACT_PARASITICS)/FF.spef

.PHONY: compact-paths
compact-paths:
	@mkdir -p $(COMPACT_PATHS)
	for corner in SS FF; do \
	    spef=$(COMPACT_SPEF_SS); [ $$corner = FF ] && spef=$(COMPACT_SPEF_FF); \
	    $(call path_classes,$$corner,$(SDC_FUNC),$(COMPACT)/final/$(TOP).def,$$spef,$(COMPACT_PATHS)/compact_$$corner.txt); \
	    $(call path_classes,$$corner,$(SDC_FUNC),$(ECO1)/final/$(TOP).def,$(ECO1_PARASITICS)/$$corner.spef,$(COMPACT_PATHS)/release_1_1_$$corner.txt); \
	    $(PYTHON) scripts/path_classes.py $(COMPACT_PATHS)/compact_$$corner.txt $(COMPACT_PATHS)/release_1_1_$$corner.txt \
	        --names compact 1.1 | tee $(COMPACT_PATHS)/compare_$$corner.txt; \
	done
