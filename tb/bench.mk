# ------------------------------------------------------------------------------
# bench.mk     testbench build and runs
# ------------------------------------------------------------------------------

# The sign-off command builds the bench from design.json and runs every
# plusargs entry, which is what CI judges.
.PHONY: bench
bench:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only design,bench

# ------------------------------------------------------------------------------
# Local build for debugging one run
# ------------------------------------------------------------------------------

BENCH_DIR    := $(BUILD)/tb
BENCH_FILES   = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_MACROS  = $(filter tb/macros/%,$(BENCH_FILES))
BENCH_OWN     = $(filter-out tb/macros/%,$(BENCH_FILES))
TEST         ?= workload
PERIOD_NS    ?= 0.714

# The RTL instantiates the kit's clock gate, which has no simulation model in
# the kit at this threshold voltage; a behavioural one is written for the build.
$(BENCH_DIR)/icg_cell.sv:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
	  'module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

$(BENCH_DIR)/obj/lieksa_iqd_tb: $(BENCH_DIR)/icg_cell.sv $(RTL_FILES) $(BENCH_FILES)
	verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -j 4 --top-module lieksa_iqd_tb \
	  -Mdir $(BENCH_DIR)/obj -o lieksa_iqd_tb \
	  $(BENCH_MACROS) $(filter model/%,$(BENCH_OWN)) $(RTL_FILES) $(BENCH_DIR)/icg_cell.sv \
	  $(filter-out model/%,$(BENCH_OWN)) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

.PHONY: bench-local
bench-local: $(BENCH_DIR)/obj/lieksa_iqd_tb
	$(BENCH_DIR)/obj/lieksa_iqd_tb +test=$(TEST) $(ARGS) +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
	grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1 | grep -qx 'BENCH PASS'
