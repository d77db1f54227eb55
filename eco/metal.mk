# METAL REVISION
# The line-length flag as a metal-only change of the routed base in BUILD_DIR. The frozen sources
# stay as they are: the change's RTL, testbench, model and documents are a patch, applied here to a
# copy of them. The layout takes the base's spare cells and adds wires only.
METAL_DIR = $(BUILD_DIR)/metal
METAL_SOURCE = $(METAL_DIR)/source
METAL_PATCH = eco/line_length.patch
METAL_PARTS = beats lines marks causes
METAL_CONFIG = signoff/$(TOP)_metal.toml
METAL_SIGNOFF_OUT = build/signoff-metal
PATCHED_FILES = design.json $(shell find rtl tb model tests doc -type f -not -name '*.pyc' -not -name '*.png' | sort)
metal_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_SOURCE)/design.json)

.PHONY: metal metal-source metal-synth metal-gds metal-equivalence metal-simulation metal-check-hold-buffers metal-check-clocks \
    metal-nets metal-bench metal-early metal-signoff

metal: $(METAL_DIR)/metal.def
metal-source: $(METAL_SOURCE)/design.json
metal-gds: $(METAL_DIR)/metal.gds

# STAGE INPUTS
METAL_INPUTS_source = $(METAL_PATCH) $(PATCHED_FILES)
METAL_INPUTS_synth = $(METAL_DIR)/source.sum $(CONSTRAINTS) tools/synth.tcl
METAL_SETTINGS_synth = $(SETTINGS_synth)
METAL_INPUTS_spares = eco/line_length_spares.sv
METAL_SETTINGS_spares = $(SYNTHESIZE_SPARES)
METAL_INPUTS_metal = $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(foreach part,$(METAL_PARTS),$(METAL_DIR)/spares_$(part).v) \
    eco/metal.tcl eco/metal_route.tcl eco/metal_final.tcl eco/metal_nets.tcl eco/held_wires.py eco/base_drive.py \
    flow/spare_reach.py flow/common.tcl $(CONSTRAINTS)
METAL_SETTINGS_metal = $(SETTINGS_final)
METAL_INPUTS_gds = $(METAL_DIR)/metal.def flow/stream.py
METAL_SETTINGS_gds = $(SETTINGS_gds)

$(foreach stage,source synth spares metal gds,$(eval $(METAL_DIR)/$(stage).sum: $$(METAL_INPUTS_$(stage))))

$(METAL_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(METAL_INPUTS_$*); echo '$(METAL_SETTINGS_$*)'; } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# PATCHED SOURCES
$(METAL_SOURCE)/design.json: $(METAL_DIR)/source.sum
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r --parents $(PATCHED_FILES) $(METAL_SOURCE)
	patch -p1 -s -d $(METAL_SOURCE) < $(METAL_PATCH)
	python3 eco/point_design.py $(METAL_SOURCE)/design.json $(METAL_SOURCE)

# SYNTHESIS OF THE PATCHED RTL
# Equivalence takes this netlist as the change's synthesis.
$(METAL_DIR)/synth.v: $(METAL_DIR)/synth.sum $(METAL_SOURCE)/design.json
	RTL_FILES="$(metal_rtl)" NETLIST=$@ AREA_REPORT=$(METAL_DIR)/synth_area.txt $(SYNTHESIZE) \
	    > $(METAL_DIR)/synth.log 2>&1 || { tail -20 $(METAL_DIR)/synth.log; false; }
	@$(SYNTHESIS_SUMMARY) $(METAL_DIR)/synth.log

# THE CHANGE ON SPARE CELLS
$(METAL_DIR)/spares_%.v: $(METAL_DIR)/spares.sum
	$(SYNTHESIZE_SPARES) --top line_length_$* -o $@ eco/line_length_spares.sv > $(METAL_DIR)/spares_$*.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/spares_$*.log; false; }

# LAYOUT
# The change is placed on spares and its nets routed with every other net held, then spliced into
# the base's DEF and checked, extracted and timed.
$(METAL_DIR)/metal.def $(METAL_DIR)/metal.v $(METAL_DIR)/metal.odb $(METAL_DIR)/metal.spef &: $(METAL_DIR)/metal.sum
	$(route_metal_change)
	python3 eco/held_wires.py splice $(METAL_DIR)/metal_edit.def --routed $(METAL_DIR)/routed.def \
	    --changed $(METAL_DIR)/changed_nets.txt -o $(METAL_DIR)/metal.def
	METAL_DIR=$(METAL_DIR) $(LAYOUT) -log $(METAL_DIR)/final.log eco/metal_final.tcl

# GDS
$(METAL_DIR)/metal.gds: $(METAL_DIR)/gds.sum
	mkdir -p $(METAL_DIR)/stream
	ln -sf ../metal.def $(METAL_DIR)/stream/final.def
	BUILD_DIR=$(METAL_DIR)/stream $(STREAM) > $(METAL_DIR)/gds.log 2>&1 || { tail -20 $(METAL_DIR)/gds.log; false; }
	mv $(METAL_DIR)/stream/final.gds $@

# PICTURE
# The change's wires, coloured by layer, and the spare groups over the block's macros.
doc/metal_change.png: $(METAL_DIR)/metal.def eco/metal_picture.py
	klayout -zz -rd def=$< -rd changed=$(METAL_DIR)/changed_nets.txt -rd lefs="$(MACRO_LEF)" -rd out=$@ \
	    -r eco/metal_picture.py

# EQUIVALENCE
# The metal netlist against the patched RTL, as the base's is against the frozen RTL.
metal-equivalence: $(METAL_DIR)/metal.v $(METAL_SOURCE)/design.json
	$(MAKE) -o $(METAL_DIR)/metal.v equivalence EQUIVALENCE_NETLIST=$(METAL_DIR)/metal.v \
	    EQUIVALENCE_DIR=$(realpath $(METAL_DIR))/equivalence RTL_FILES="$(metal_rtl)"

# GATE-LEVEL RUNS
metal-simulation: $(METAL_DIR)/metal.v
	$(MAKE) -o $(METAL_DIR)/metal.v scan-shift four-state NETLIST=$(METAL_DIR)/metal.v SIMULATION_DIR=$(METAL_DIR)/simulation

metal-check-hold-buffers: $(METAL_DIR)/metal.def
	CHECK_DEF=$< $(ROUTED_CHECK) checks/hold_buffers.tcl

# The change's wires are routed beside held clock wires: the routed clock check of the base, on the
# metal layout and its extraction, shows what their load and coupling moved.
metal-check-clocks: $(METAL_DIR)/metal.def
	$(call clock_check,$<,$(METAL_DIR)/metal.spef)

# EARLY SIGN-OFF
# The metal revision is not placed before the routed base exists, so its constraints are judged
# on the synthesis of the patched RTL, where no taps are judged.
metal-synth: $(METAL_DIR)/synth.v

metal-early: $(METAL_DIR)/synth.v $(METAL_SOURCE)/design.json
	signoff run $(METAL_CONFIG) -D build=$(BUILD_DIR) -D source=$(METAL_SOURCE) --early $< --out $(SIGNOFF_OUT)/early-metal

# SIGN-OFF
# The patched sources are read from the copy, whose path the configuration takes as a variable.
metal-signoff: $(METAL_DIR)/metal.def $(METAL_DIR)/metal.gds $(METAL_DIR)/synth.v metal-equivalence metal-simulation \
    metal-check-hold-buffers metal-check-clocks
	signoff run $(METAL_CONFIG) -D build=$(BUILD_DIR) -D source=$(METAL_SOURCE) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT)

# NETS IN SIGN-OFF'S EXTRACTION
# The change's nets and the base nets that it reads, timed on sign-off's own extraction of a
# layout: the metal layout after make metal-signoff, or the base after a sign-off of its own.
NETS_LAYOUT ?= $(METAL_DIR)/metal.odb
NETS_SIGNOFF ?= $(METAL_SIGNOFF_OUT)
metal-nets:
	METAL_DIR=$(METAL_DIR) NETS_LAYOUT=$(NETS_LAYOUT) SPEF_SLOW=$(NETS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    SPEF_FAST=$(NETS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    $(LAYOUT) -log $(METAL_DIR)/nets_$(notdir $(basename $(NETS_LAYOUT))).log eco/metal_nets_signoff.tcl
