# ------------------------------------------------------------------------------
# tools.mk     command lines of the team's tools
# ------------------------------------------------------------------------------
#
# The Makefile names only the variables below; this file is the one place that
# names the programs and their options.

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck
POPPY    ?= poppy

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# SYNTHESIS runs tools/synth.tcl. Inputs come from the environment:
# KIT_DIR, SYNTH_DIR, SDC_FILE, RTL_FILES, TOP, SYNTH_THREADS.
# $(call synthesis_in,FOLDER) keeps the run record in another folder.
synthesis_in = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl
SYNTHESIS    = $(call synthesis_in,$(FLOW)/synth)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# ROUTER runs one flow/ stage script in a fresh session. FLOW_HOOKS names the
# folder of settings that only this router takes.
ROUTER = FLOW_HOOKS=$(abspath tools/hooks) $(LAYPNR) -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# EQ_REFERENCE writes the RTL as the proof's reference, without the scan
# outputs, which the RTL ties low and the chains drive.
EQ_REFERENCE = $(GATESYN) ref --names verilog --remove-port scan_out

# EQUIVALENCE runs a job file made from tools/eqcheck.job.
EQUIVALENCE = $(EQCHECK) --config

# $(call equivalence_proof,DATABASE,PROOF_FOLDER,RTL_FILES,SYNTH_FOLDER) proves
# the netlist of a layout database, without the scan outputs, equal to the RTL.
# eqcheck refuses paths through links and inputs in its working folder, so the
# proof runs in the real build folder with its inputs in in/.
define equivalence_proof
	mkdir -p $(2)
	proof=$$(readlink -f $(2)); kit=$$(readlink -f $(KIT)); \
	rm -rf $$proof/in && mkdir -p $$proof/in && \
	EQ_DATABASE=$(ROOT)/$(1) EQ_NETLIST=$$proof/in/netlist.v \
	    $(ROUTER) tools/eq_netlist.tcl > $$proof/netlist.log 2>&1 && \
	$(EQ_REFERENCE) --top $(TOP) --lib $$(ls $$kit/lib/asap7sc7p5t_SEQ_LVT_SS_*.lib) \
	    --lib $$kit/lib/fakeram_256x64.lib --lib $$kit/lib/fakeram7_64x256.lib \
	    --findings $$proof/reference.findings -o $$proof/in/reference.v $(3) \
	    > $$proof/reference.log 2>&1 && \
	cp -r $$(readlink -f $(4)/stages) $$proof/in/stages && \
	libs=$$(ls $$kit/lib/*_SS_*.lib $$kit/lib/fake*.lib | sed "s/.*/'&'/" | paste -sd, -) && \
	sed -e "s|@LIBERTY@|$$libs|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.job > $$proof/job.yaml && \
	cd $$proof && $(EQUIVALENCE) job.yaml
endef

# The last routed netlist of 1.0, after the ECO stage, against the RTL
.PHONY: equivalence eco1-equivalence grade-equivalence compact-equivalence
equivalence: $(FLOW)/eco.odb
	$(call equivalence_proof,$(FLOW)/eco.odb,$(FLOW)/equivalence,$(RTL_FILES),$(FLOW)/synth)

# The netlist of functional ECO 1 against the patched RTL
eco1-equivalence: $(ECO1)/final.odb
	$(call equivalence_proof,$(ECO1)/final.odb,$(ECO1)/equivalence,$(ECO1_RTL),$(ECO1)/synth)

# The last routed netlist of the 1.5 GHz grade, after its ECO stage, against
# the 1.1 sources that it implements
grade-equivalence: $(GRADE)/eco.odb $(GRADE)/design.json
	$(call equivalence_proof,$(GRADE)/eco.odb,$(GRADE)/equivalence,$(GRADE_RTL),$(GRADE)/synth)

# The last routed netlist of the compact derivative, after its ECO stage,
# against the 1.1 sources that it implements
compact-equivalence: $(COMPACT)/eco.odb $(ECO1)/design.json
	$(call equivalence_proof,$(COMPACT)/eco.odb,$(COMPACT)/equivalence,$(ECO1_RTL),$(ECO1)/synth)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIMULATOR = $(POPPY) sim
