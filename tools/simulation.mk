# GATE-LEVEL SIMULATION
# A layout netlist with the kit's cell and SRAM models, in four states from an unknown start.
# Specify blocks are off, since every path in the cell models is zero anyway.
NETLIST ?= $(BUILD_DIR)/$(lastword $(LAYOUT_STAGES)).v
SIMULATION_DIR ?= $(BUILD_DIR)/simulation
SIMULATION_THREADS ?= 3
SIMULATION_SECONDS ?= 300
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_MODELS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIMULATE_NETLIST = timeout $(SIMULATION_SECONDS) poppy sim --threads $(SIMULATION_THREADS) \
    --build-threads $(SIMULATION_THREADS) -nospecify -DFUNCTIONAL $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST)

.PHONY: scan-shift four-state

# SCAN SHIFT
# The chain lengths that the testbench must measure are traced in the netlist first.
SCAN_SHIFT_DIR = $(SIMULATION_DIR)/scan_shift

scan-shift: $(NETLIST) tests/scan_shift_tb.sv tests/scan_chains.py
	rm -rf $(SCAN_SHIFT_DIR)
	mkdir -p $(SCAN_SHIFT_DIR)
	python3 tests/scan_chains.py $(NETLIST) --cells $(CELL_MODELS) -o $(SCAN_SHIFT_DIR)/chains.f > $(SCAN_SHIFT_DIR)/chains.log
	$(SIMULATE_NETLIST) -f $(SCAN_SHIFT_DIR)/chains.f tests/scan_shift_tb.sv --top scan_shift_tb \
	    > $(SCAN_SHIFT_DIR)/run.log 2>&1 || { cat $(SCAN_SHIFT_DIR)/chains.log; tail -20 $(SCAN_SHIFT_DIR)/run.log; false; }
	grep -h "^chain" $(SCAN_SHIFT_DIR)/run.log
	grep -h "SCAN SHIFT PASSED" $(SCAN_SHIFT_DIR)/run.log

# FOUR-STATE RESET
FOUR_STATE_DIR = $(SIMULATION_DIR)/four_state

four-state: $(NETLIST) tests/four_state_tb.sv
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	$(SIMULATE_NETLIST) tests/four_state_tb.sv --top four_state_tb \
	    > $(FOUR_STATE_DIR)/run.log 2>&1 || { tail -20 $(FOUR_STATE_DIR)/run.log; false; }
	grep -h "FOUR-STATE RESET PASSED" -B1 $(FOUR_STATE_DIR)/run.log

# KNOWN MISSES
# The RTL testbench on the cases that the design is known to fail, each with its row in
# signoff/pending. The target fails while any of them fails, exits with an error or fails an
# assertion.
KNOWN_MISSES =
KNOWN_MISSES_DIR = $(SIMULATION_DIR)/known_misses

.PHONY: known-misses
known-misses: $(RTL_FILES) tb/width_gap_checker_tb.sv
	rm -rf $(KNOWN_MISSES_DIR)
	mkdir -p $(KNOWN_MISSES_DIR)
	$(if $(strip $(KNOWN_MISSES)),,@echo "no known misses")
	status=0; for test in $(KNOWN_MISSES); do \
	    timeout $(SIMULATION_SECONDS) poppy sim --threads 1 --build-threads $(SIMULATION_THREADS) \
	        --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) \
	        tb/width_gap_checker_tb.sv --top width_gap_checker_tb +test=$$test +period_ns=8.333 \
	        > $(KNOWN_MISSES_DIR)/$$test.log 2>&1; \
	    exit_code=$$?; \
	    result=$$(grep -h "^BENCH" $(KNOWN_MISSES_DIR)/$$test.log | tail -1); \
	    assertions=$$(grep -c "assertion failed" $(KNOWN_MISSES_DIR)/$$test.log); \
	    echo "$$test: $${result:-no result line}, exit $$exit_code, $$assertions failed assertions"; \
	    test "$$result" = "BENCH PASS" -a $$exit_code -eq 0 -a $$assertions -eq 0 || status=1; \
	done; exit $$status

# SWEEP TIME
# The sweep-time testbench on the RTL for every case in tests/cases/sweep_time, with the cycle
# trace of tests/sweep_trace.sv bound in. Each case's log goes to SWEEP_TIME_DIR, and the table
# of every timed band (bound, measured cycle, slack) to its table.txt; SWEEP_STRIPS=--strips adds
# each strip's passes beside their terms of the sweep estimate. The target fails when a run
# fails or a band is late.
SWEEP_TIME_DIR ?= $(SIMULATION_DIR)/sweep_time
SWEEP_TIME_CASES = $(sort $(basename $(notdir $(wildcard tests/cases/sweep_time/*.info))))
SWEEP_STRIPS ?=

.PHONY: sweep-time
sweep-time: $(RTL_FILES) tests/sweep_time_tb.sv tests/sweep_trace.sv tests/sweep_time_table.py
	rm -rf $(SWEEP_TIME_DIR)
	mkdir -p $(SWEEP_TIME_DIR)
	for name in $(SWEEP_TIME_CASES); do \
	    timeout $(SIMULATION_SECONDS) poppy sim --threads 1 --build-threads $(SIMULATION_THREADS) \
	        --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) \
	        tests/sweep_time_tb.sv tests/sweep_trace.sv --top sweep_time_tb +case=$$name \
	        +period_ns=8.333 > $(SWEEP_TIME_DIR)/$$name.log 2>&1; \
	    echo "$$name: $$(grep -h '^BENCH' $(SWEEP_TIME_DIR)/$$name.log | tail -1)"; \
	done
	python3 tests/sweep_time_table.py $(SWEEP_TIME_DIR) $(SWEEP_STRIPS) > $(SWEEP_TIME_DIR)/table.txt; \
	    status=$$?; cat $(SWEEP_TIME_DIR)/table.txt; exit $$status

# RANDOM START
# The RTL testbench from random register and memory values in the whole design, once a seed,
# through both resets into a case that fills the FIFO. The assertions are compiled in, and a run
# passes only with BENCH PASS, exit status 0 and no failed assertion in its log.
RANDOM_START_SEEDS ?= 1 2 3 4 11
RANDOM_START_TEST ?= overflow
RANDOM_START_DIR = $(SIMULATION_DIR)/random_start

.PHONY: random-start
random-start: $(RTL_FILES) tb/width_gap_checker_tb.sv
	rm -rf $(RANDOM_START_DIR)
	mkdir -p $(RANDOM_START_DIR)
	status=0; for seed in $(RANDOM_START_SEEDS); do \
	    log=$(RANDOM_START_DIR)/seed_$$seed.log; \
	    timeout $(SIMULATION_SECONDS) poppy sim --threads 1 --build-threads $(SIMULATION_THREADS) \
	        --timescale 1ns/1ps -nospecify -DFUNCTIONAL --two-state=random:$$seed --two-state-module $(TOP) \
	        $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tb/width_gap_checker_tb.sv --top width_gap_checker_tb \
	        +test=$(RANDOM_START_TEST) +period_ns=8.333 > $$log 2>&1; \
	    exit_code=$$?; \
	    result=$$(grep -h "^BENCH" $$log | tail -1); \
	    assertions=$$(grep -c "assertion failed" $$log); \
	    echo "seed $$seed: $${result:-no result line}, exit $$exit_code, $$assertions failed assertions"; \
	    test "$$result" = "BENCH PASS" -a $$exit_code -eq 0 -a $$assertions -eq 0 || status=1; \
	done; exit $$status
