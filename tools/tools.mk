# INSTALLED PROGRAMS
# CI stops at once when a program that the flow calls is missing.
REQUIRED_PROGRAMS = signoff gatesyn laypnr poppy eqcheck openroad verilator klayout

.PHONY: check-tools
check-tools:
	@for program in $(REQUIRED_PROGRAMS); do \
	    command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	done
	@echo "programs found: $(REQUIRED_PROGRAMS)"

# SYNTHESIS
# tools/synth.tcl reads its inputs from the environment and writes NETLIST and AREA_REPORT.
SYNTHESIS_THREADS ?= 4
SYNTHESIZE = THREADS=$(SYNTHESIS_THREADS) gatesyn tools/synth.tcl
SYNTHESIS_SUMMARY = grep -h FLOW-040

# LAYOUT
LAYOUT_THREADS ?= 8
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# PICTURES
# The layout tool draws nothing and its .odb is unreadable to OpenROAD, so the viewer reads the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# EQUIVALENCE
# The placed netlist against the RTL, in functional mode. Scan outputs are taken off both sides,
# since the RTL ties them low and the chains drive them. The prover refuses paths through a link
# and inputs in its own folder, so it runs in the real build folder with its inputs one below.
EQUIVALENCE_NETLIST ?= $(BUILD_DIR)/dplace.v
EQUIVALENCE_DIR = $(realpath $(BUILD_DIR))/equivalence
EQUIVALENCE_THREADS ?= 4

equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1
	python3 -c "import sys; text = open(sys.argv[1]).read(); \
	    text = text.replace(',\n    scan_out);', ');', 1).replace(' output [8:0] scan_out;', ' wire [8:0] scan_out;', 1); \
	    open(sys.argv[2], 'w').write(text)" $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_pix', 'clk_rpt']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    "threads: $(EQUIVALENCE_THREADS)" \
	    "budget_wall_s: 1200" > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; false; }
	grep -h "Verdict: EQUIVALENT" $(EQUIVALENCE_DIR)/run.log

# UNIT SIZES
# Cells of each unit and list, from a synthesis that keeps their hierarchy, for the size record.
UNIT_REPORT = $(BUILD_DIR)/unit_sizes.txt

.PHONY: unit-sizes
unit-sizes: $(RTL_FILES) tools/unit_sizes.tcl
	mkdir -p $(BUILD_DIR)
	UNIT_REPORT=$(UNIT_REPORT) THREADS=$(SYNTHESIS_THREADS) gatesyn tools/unit_sizes.tcl > $(BUILD_DIR)/unit_sizes.log 2>&1 || { tail -20 $(BUILD_DIR)/unit_sizes.log; false; }
	python3 tools/unit_sizes.py $(UNIT_REPORT)
