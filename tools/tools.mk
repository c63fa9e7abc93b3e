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

# The last routed netlist of stepping B, after its ECO stage, against its
# patched RTL. Its spare cells are not in the RTL, and the proof drops them:
# the tied gates drive nothing, and with scan_en low the spare flops reach
# only scan inputs and the scan outputs, which are off both designs.
.PHONY: lowpower-equivalence
lowpower-equivalence: $(LOWPOWER)/eco.odb $(LOWPOWER)/design.json
	$(call equivalence_proof,$(LOWPOWER)/eco.odb,$(LOWPOWER)/equivalence,$(LOWPOWER_RTL),$(LOWPOWER)/synth)

# ------------------------------------------------------------------------------
# Stepping B against release 1.1
# ------------------------------------------------------------------------------

# scripts/release_proof.py runs the steps. Its references keep the scan
# outputs, which both RTLs tie low, and eqcheck reads only the sequential
# library, which holds the clock gate.
RELEASE_DIR       = $(LOWPOWER)/proof_release
RELEASE_SELFTEST  = $(RELEASE_DIR)/selftest
RELEASE_CELLS     = $(KIT)/lib/asap7sc7p5t_SEQ_LVT_SS_*.lib
RELEASE_REFERENCE = $(GATESYN) ref --names verilog
RELEASE_OPTIONS   = --top $(TOP) --threads 4 --gate ICGx2_ASAP7_75t_L --macro fakeram_256x64 \
                    --macro fakeram7_64x256 --constants scan_en=0

# $(call release_side,DESIGN_JSON,FOLDER) writes the netlists of one design.
release_side = $(PYTHON) scripts/release_proof.py side $(RELEASE_OPTIONS) --design $(1) --out $(2) \
               --reference-command '$(RELEASE_REFERENCE)' --cell-library $(RELEASE_CELLS) \
               --macro-library $(KIT)/lib/fakeram_256x64.lib $(KIT)/lib/fakeram7_64x256.lib

# $(call release_compare,RELEASE_FOLDER,STEPPING_FOLDER,PROOF_FOLDER)
release_compare = $(PYTHON) scripts/release_proof.py compare $(RELEASE_OPTIONS) --reference $(1) \
                  --stepping $(2) --out $(3) --equivalence-command '$(EQUIVALENCE)' \
                  --job tools/release.job --claims tools/eq_claims.py --cell-library $(RELEASE_CELLS)

.PHONY: lowpower-proof-release lowpower-proof-release-selftest
lowpower-proof-release: $(ECO1)/design.json $(LOWPOWER)/design.json $(KIT)/MANIFEST
	$(call release_side,$(ECO1)/design.json,$(RELEASE_DIR)/release_1_1)
	$(call release_side,$(LOWPOWER)/design.json,$(RELEASE_DIR)/stepping)
	$(call release_compare,$(RELEASE_DIR)/release_1_1,$(RELEASE_DIR)/stepping,$(RELEASE_DIR)/proof)

# $(call release_case,CASE,EXPECTATIONS) applies tests/cases/CASE.patch to the
# 1.1 sources, runs the proof and holds its verdict to the expectations.
define release_case
	rm -rf $(RELEASE_SELFTEST)/$(1) && mkdir -p $(RELEASE_SELFTEST)/$(1)
	cp -r $(ECO1_TREE) $(RELEASE_SELFTEST)/$(1)/tree
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(RELEASE_SELFTEST)/$(1)/tree \
	    < tests/cases/$(1).patch
	$(PYTHON) scripts/eco_design.py --copy $(RELEASE_SELFTEST)/$(1)/tree --out $(RELEASE_SELFTEST)/$(1)/design.json
	$(call release_side,$(RELEASE_SELFTEST)/$(1)/design.json,$(RELEASE_SELFTEST)/$(1)/stepping)
	$(call release_compare,$(RELEASE_SELFTEST)/release_1_1,$(RELEASE_SELFTEST)/$(1)/stepping,$(RELEASE_SELFTEST)/$(1)/proof) \
	    > $(RELEASE_SELFTEST)/$(1)/proof.log 2>&1 || true
	$(PYTHON) scripts/release_proof.py expect --verdict $(RELEASE_SELFTEST)/$(1)/proof/verdict.txt $(2)
endef

# Each case is a power patch of 1.1 with one deliberate fault, and the proof
# must fail in that fault's part alone. The probe must find the two boxes of
# one type with one request apart, and the hold check must refuse a model
# that reads with its chip enable low.
lowpower-proof-release-selftest: $(ECO1)/design.json $(KIT)/MANIFEST
	$(call release_side,$(ECO1)/design.json,$(RELEASE_SELFTEST)/release_1_1)
	$(call release_case,lowpower_gate_wrong_enable,--fail 'clock-enables:g_bank[1].u_sram.u_macro: stepping clock off' \
	    --pass figures --pass registers-forward --pass registers-backward --pass macro-models)
	$(call release_case,lowpower_register_not_held,--fail registers-forward:u_cluster.word --fail registers-backward \
	    --pass figures --pass clock-enables --pass macro-models)
	$(PYTHON) scripts/release_proof.py probe --release tests/cases/box_read_release.sv \
	    --stepping tests/cases/box_read_stepping.sv --top box_read --differs-at mixed \
	    --out $(RELEASE_SELFTEST)/box_read --reference-command '$(RELEASE_REFERENCE)' \
	    --equivalence-command '$(EQUIVALENCE)' --job tools/release.job --claims tools/eq_claims.py \
	    --cell-library $(RELEASE_CELLS)
	@status=0; $(PYTHON) scripts/release_proof.py model --model tests/cases/fakeram_256x64_read_without_ce.sv \
	    --macro fakeram_256x64 --bench tb/macros/iqd_sram_trace_pkg.sv --out $(RELEASE_SELFTEST)/model \
	    > $(RELEASE_SELFTEST)/model.log 2>&1 || status=$$?; \
	    test $$status -eq 1 && grep -q 'ce_in low can change a register' $(RELEASE_SELFTEST)/model.log \
	    || { echo "selftest: the hold check gave $$status on a model that reads with ce low"; exit 1; }
	@echo "selftest: the release proof failed on every bad input, each in its own part"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIMULATOR = $(POPPY) sim
