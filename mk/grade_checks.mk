# ------------------------------------------------------------------------------
# grade_checks.mk     project checks of the 1.5 GHz grade's layout
# ------------------------------------------------------------------------------

# The grade replaces release 1.1, so its views are held to the LEF of 1.1 and
# its functional insertion delays to the clock reports of 1.1. Its view budgets
# count from its own clock periods.
GRADE_CHECKS_DIR ?= $(GRADE)/checks
# The ECO stage trims each tree to within 2 ps of 1.1's insertion on its own
# extraction, and the check allows 5 ps against the project's clock report.
GRADE_CHECKS      = CHECKS_FLOW=$(GRADE) CHECKS_DIR=$(GRADE_CHECKS_DIR) VIEWS_INTERFACE=$(ECO1_TREE)/doc/interface.rst \
                    CLOCK_SDC_FUNC=$(GRADE_SDC) VIEWS_SOURCE_SDC=$(GRADE_SDC) \
                    VIEWS_REFERENCE_LEF=$(ECO1)/views/$(TOP).lef CLOCK_REFERENCE_DIR=$(ECO1)/checks \
                    CLOCK_TOLERANCE=5

# ------------------------------------------------------------------------------
# Checks of the final layout
# ------------------------------------------------------------------------------

GRADE_LAYOUT_CHECKS := grade-check-scan grade-check-clocks grade-check-views grade-check-vt \
                       grade-check-xcheck-netlist grade-check-selftest-views grade-check-selftest-scan \
                       grade-check-selftest-clocks grade-check-selftest-clock-reference
.PHONY: $(GRADE_LAYOUT_CHECKS)
$(GRADE_LAYOUT_CHECKS): grade-check-%:
	$(MAKE) --no-print-directory $(GRADE_CHECKS) check-$*

# ------------------------------------------------------------------------------
# Floorplan and withdrawn cells
# ------------------------------------------------------------------------------

# These read the layout as it stands and never build it, because the grade's
# stages are run on their own.
.PHONY: grade-check-floorplan grade-check-withdrawn

grade-check-floorplan:
	$(call require,$(GRADE)/floorplan_plan.txt $(GRADE)/floorplan.def $(GRADE)/place.def,check_floorplan)
	FLOW_GRADE=1g5 $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --plan $(GRADE)/floorplan_plan.txt --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	    $(addprefix --lef ,$(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef $(KIT)/lef/fakeram*.lef)) \
	    --floorplan $(GRADE)/floorplan.def --placed $(GRADE)/place.def

grade-check-withdrawn:
	$(call require,$(KIT)/MANIFEST $(GRADE)/synth/$(TOP).v $(GRADE)/route.def \
	    $(GRADE)/final/$(TOP).def $(GRADE)/final/$(TOP).gds,check_withdrawn)
	$(PYTHON) scripts/check_withdrawn.py --kit $(KIT) --netlist $(GRADE)/synth/$(TOP).v \
	    --def $(GRADE)/route.def --def $(GRADE)/final/$(TOP).def --gds $(GRADE)/final/$(TOP).gds

# ------------------------------------------------------------------------------
# All of them
# ------------------------------------------------------------------------------

# The views check reads the clock reports, so the clocks come first.
.PHONY: grade-checks
grade-checks:
	$(PYTHON) scripts/run_steps.py grade-check-floorplan grade-check-withdrawn grade-check-vt grade-check-scan \
	    grade-check-clocks grade-check-views grade-check-xcheck-netlist grade-check-selftest-views \
	    grade-check-selftest-scan grade-check-selftest-clocks grade-check-selftest-clock-reference
