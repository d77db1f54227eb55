# UNIT EQUIVALENCE
# One unit of the RTL against the same unit at an earlier commit, for changes that must keep
# every output of the unit, cycle by cycle, from any power-up. UNIT names the module, BASELINE
# the commit before the change, and UNIT_SOURCES the folder whose rtl/ is the candidate, as in
# make unit-equivalence UNIT=contour_chainer BASELINE=1234abc.
#
# eqcheck reads only the golden side at word level, so the candidate RTL is first synthesized
# at the lowest effort with every register kept. The first proof takes that netlist against the
# earlier RTL (the change), the second against the candidate RTL (the synthesis). Macros are
# black boxes on both sides, so the unit's SRAM pins are compared like its ports.
UNIT ?= edge_extractor
BASELINE ?= HEAD
UNIT_SOURCES ?= .
UNIT_CLOCKS ?= clk
UNIT_CONSTANTS ?= {scan_en: 0}
UNIT_RESET ?= {rst_n: 0}
UNIT_RESET_CYCLES ?= 2
UNIT_PROOF_SECONDS ?= 1200
UNIT_LIBERTY = $(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),--lib $(lib))

# unit_job,GOLDEN,NAME: the job file NAME.yaml of one proof against the netlist in/net.v
define unit_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/$(1).v', 'in/$(1).v.boxes']" \
	    "  - ['in/net.v', 'in/$(1).v.boxes']" \
	    "verilog_design1_top: '$(UNIT)'" \
	    "verilog_design2_top: '$(UNIT)'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(subst $() ,$(comma) ,$(foreach clock,$(UNIT_CLOCKS),'$(clock)'))]" \
	    "constants: $(UNIT_CONSTANTS)" \
	    "reset: $(UNIT_RESET)" \
	    "reset_cycles: $(UNIT_RESET_CYCLES)" \
	    "hints: ['in/stages']" \
	    "report_json: $(2).json" \
	    "log_file: $(2)_eqcheck.log" \
	    "threads: $(EQUIVALENCE_THREADS)" \
	    "budget_wall_s: $(UNIT_PROOF_SECONDS)" > $(2).yaml
endef

.PHONY: unit-equivalence
unit-equivalence:
	mkdir -p $(BUILD_DIR)/unit_proof
	set -e; dir=$$(realpath $(BUILD_DIR))/unit_proof/$(UNIT); rm -rf $$dir; mkdir -p $$dir/in $$dir/golden/rtl; \
	git rev-parse $(BASELINE) > $$dir/baseline.txt; \
	for file in $(RTL_FILES); do git show $(BASELINE):$$file > $$dir/golden/$$file; done; \
	gatesyn ref --top $(UNIT) $(UNIT_LIBERTY) --findings $$dir/in/golden_findings.txt -o $$dir/in/golden.v \
	    $(addprefix $$dir/golden/,$(RTL_FILES)) > $$dir/golden_ref.log 2>&1; \
	gatesyn ref --top $(UNIT) $(UNIT_LIBERTY) --findings $$dir/in/reference_findings.txt -o $$dir/in/reference.v \
	    $(addprefix $(abspath $(UNIT_SOURCES))/,$(RTL_FILES)) > $$dir/reference_ref.log 2>&1; \
	cmp $$dir/in/golden.v.boxes $$dir/in/reference.v.boxes; \
	gatesyn --top $(UNIT) $(UNIT_LIBERTY) --lef $(TECH_LEF) --threads $(EQUIVALENCE_THREADS) --effort 0 \
	    --registers keep --same-polarity --stages $$dir/in/stages -o $$dir/in/net.v \
	    $(addprefix $(abspath $(UNIT_SOURCES))/,$(RTL_FILES)) > $$dir/netlist.log 2>&1; \
	cd $$dir; \
	$(call unit_job,golden,change); \
	$(call unit_job,reference,synthesis); \
	for proof in change synthesis; do \
	    eqcheck --config $$proof.yaml > $$proof.log 2>&1 || { tail -3 $$proof.log; echo "$(UNIT): $$proof proof failed"; exit 1; }; \
	    echo "$(UNIT), $$proof: $$(grep -h -o 'Verdict: EQUIVALENT[^,]*' $$proof.log)"; \
	done
