# ------------------------------------------------------------------------------
# eco1.mk     functional ECO 1 on the release 1.0 layout
# ------------------------------------------------------------------------------

ECO1        := $(BUILD)/eco1
ECO1_TREE   := $(ECO1)/tree
ECO1_STAMPS := $(ECO1)/stamps
ECO1_PATCH  := eco/eco1.patch
ECO1_CFG    := signoff/$(TOP)_eco1.toml

# The copy holds the sources that the patch may touch, as committed.
ECO1_COPIED := design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/macros/*.sv doc/*.rst)

# Its RTL, read when a recipe runs, since the copy is made by make
ECO1_RTL = $$($(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1)/design.json)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

.PHONY: eco1-tree eco1-synth eco1 eco1-final eco1-views

eco1-tree: $(ECO1)/design.json

$(ECO1_STAMPS)/tree.hash: $(ECO1_COPIED) $(ECO1_PATCH) scripts/eco_design.py FORCE
	$(call content_stamp,patch -p1)

# A patch that does not apply exactly stops the build.
$(ECO1)/design.json: $(ECO1_STAMPS)/tree.hash
	rm -rf $(ECO1_TREE) && mkdir -p $(ECO1_TREE)
	cp --parents $(ECO1_COPIED) $(ECO1_TREE)/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO1_TREE) < $(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py --copy $(ECO1_TREE) --out $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The patched RTL is synthesized only to give the new cone and the reference
# of the proofs. The layout is not synthesized, placed or routed again.
eco1-synth: $(ECO1)/synth/$(TOP).v

$(ECO1_STAMPS)/synth.hash: $(ECO1)/design.json $(ECO1_COPIED) $(ECO1_PATCH) $(SDC_FUNC) tools/synth.tcl \
                           tools/tools.mk $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(call synthesis_in,$(ECO1)/synth))

$(ECO1)/synth/$(TOP).v: $(ECO1_STAMPS)/synth.hash
	rm -rf $(ECO1)/synth && mkdir -p $(ECO1)/synth
	KIT_DIR=$(ROOT)/$(KIT) SYNTH_DIR=$(ROOT)/$(ECO1)/synth SDC_FILE=$(ROOT)/$(SDC_FUNC) \
	RTL_FILES="$(ECO1_RTL)" TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	    $(call synthesis_in,$(ECO1)/synth) > $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(ECO1)/synth/synth.log

# ------------------------------------------------------------------------------
# ECO stage on the final routed database of 1.0
# ------------------------------------------------------------------------------

ECO1_ENV = $(FLOW_ENV) FLOW_DIR=$(ROOT)/$(ECO1) ECO_START=$(ROOT)/$(FLOW)/final.odb \
           ECO_NETLIST=$(ROOT)/$(ECO1)/synth/$(TOP).v

eco1: $(ECO1)/final.odb

$(ECO1_STAMPS)/eco1.hash: $(FLOW)/final.odb $(ECO1)/synth/$(TOP).v eco/eco1.tcl scripts/eco_cone.py \
                          $(FLOW_COMMON) FORCE
	$(call content_stamp,$(ROUTER) eco1)

$(ECO1)/final.odb: $(ECO1_STAMPS)/eco1.hash
	@mkdir -p $(ECO1)/reports
	$(ECO1_ENV) $(ROUTER) eco/eco1.tcl > $(ECO1)/eco1.log 2>&1 || { tail -30 $(ECO1)/eco1.log; exit 1; }
	@grep '^eco1: ' $(ECO1)/eco1.log || true
	@test -f $@

$(ECO1)/final/$(TOP).def: $(ECO1)/final.odb
	@test -f $@

eco1-final: $(ECO1)/final/$(TOP).gds

$(ECO1_STAMPS)/gds.hash: $(ECO1)/final/$(TOP).def scripts/merge_gds.py $(KIT)/MANIFEST FORCE
	$(call content_stamp,$(KLAYOUT) merge)

$(ECO1)/final/$(TOP).gds: $(ECO1_STAMPS)/gds.hash
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd kit=$(KIT) -rd def=$(ECO1)/final/$(TOP).def -rd out=$@ \
	    > $(ECO1)/merge_gds.log 2>&1 || { tail -20 $(ECO1)/merge_gds.log; exit 1; }
	@tail -1 $(ECO1)/merge_gds.log

# The hand-off views of release 1.1
eco1-views: $(ECO1)/final/$(TOP).gds
	rm -rf $(ECO1)/views && mkdir -p $(ECO1)/views
	$(ECO1_ENV) VIEW_CORNER=slow $(ROUTER) flow/views.tcl > $(ECO1)/views_slow.log 2>&1
	$(ECO1_ENV) VIEW_CORNER=fast $(ROUTER) flow/views.tcl > $(ECO1)/views_fast.log 2>&1
	$(ECO1_ENV) VIEW_MODE=func $(ROUTER) flow/views.tcl > $(ECO1)/views_func.log 2>&1
	$(ECO1_ENV) VIEW_MODE=shift $(ROUTER) flow/views.tcl > $(ECO1)/views_shift.log 2>&1
	cp $(ECO1)/final/$(TOP).gds $(ECO1)/final/$(TOP).v $(ECO1)/final/$(TOP).spef $(ECO1)/views/
	@ls -l $(ECO1)/views

# ------------------------------------------------------------------------------
# Checks of the ECO layout
# ------------------------------------------------------------------------------

.PHONY: eco1-function eco1-check-route eco1-check-floorplan eco1-check-withdrawn eco1-test-on-1.0

ECO1_CHECKS = CHECKS_FLOW=$(ECO1) CHECKS_DIR=$(ECO1)/checks VIEWS_INTERFACE=$(ECO1_TREE)/doc/interface.rst

# The project's checks of the final layout, run on the ECO layout
ECO1_LAYOUT_CHECKS := eco1-check-scan eco1-check-clocks eco1-check-views eco1-check-vt eco1-check-xcheck-netlist
.PHONY: $(ECO1_LAYOUT_CHECKS)
$(ECO1_LAYOUT_CHECKS): eco1-check-%:
	$(MAKE) --no-print-directory $(ECO1_CHECKS) check-$*

eco1-check-route: $(ECO1)/final.odb
	$(PYTHON) scripts/check_route.py --figures $(ECO1)/reports/eco1.figures --pending tb/pending --name $(TOP)_eco1

# The ECO moves no cell, so its final layout is held to the floorplan of 1.0.
eco1-check-floorplan: $(FLOW)/floorplan.def $(ECO1)/final/$(TOP).def
	$(CHECK_FLOORPLAN) --floorplan $(FLOW)/floorplan.def --placed $(ECO1)/final/$(TOP).def

eco1-check-withdrawn: $(KIT)/MANIFEST $(ECO1)/synth/$(TOP).v $(ECO1)/final/$(TOP).gds
	$(PYTHON) scripts/check_withdrawn.py --kit $(KIT) --netlist $(ECO1)/synth/$(TOP).v \
	    --def $(ECO1)/final/$(TOP).def --gds $(ECO1)/final/$(TOP).gds

# The function checks of sign-off on the patched copy
eco1-function: $(ECO1)/design.json
	$(SIGNOFF) run $(ECO1_CFG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/ci_function_eco1

.PHONY: eco1-signoff-run
eco1-signoff-run: $(ECO1)/design.json
	$(SIGNOFF) run $(ECO1_CFG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
