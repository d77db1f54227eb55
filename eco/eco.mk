# ECO REVISION
# The extended-temperature grade is made from the routed base database in BUILD_DIR and written
# to its own folder beside it. Its stages keep the hashes of their inputs, as the base stages do.
ECO_DIR = $(BUILD_DIR)/eco
ECO_CONSTRAINTS = $(wildcard constraints/eco/*.sdc)
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT = build/signoff-eco
ECO_PARASITICS = $(ECO_DIR)/base-signoff/parasitics

.PHONY: eco eco-parasitics eco-gds eco-equivalence eco-simulation eco-check-hold-buffers eco-check-clocks \
    eco-check-constraints eco-early eco-signoff

eco: $(ECO_DIR)/eco.odb
eco-parasitics: $(ECO_PARASITICS)/slow_1p08V_125C.spef
eco-gds: $(ECO_DIR)/eco.gds

# BASE PARASITICS
# The repairs time the base layout with sign-off's own extraction, whose corners differ from the
# flow's by 12% of capacitance. Only the extraction is run here.
$(ECO_PARASITICS)/slow_1p08V_125C.spef: $(BUILD_DIR)/final.def
	mkdir -p $(ECO_DIR)
	signoff run $(ECO_CONFIG) -D build=$(BUILD_DIR) -D layout=final --only parasitics \
	    --out $(ECO_DIR)/base-signoff > $(ECO_DIR)/base-signoff.log 2>&1 || { tail -20 $(ECO_DIR)/base-signoff.log; false; }
	test -s $@

# STAGE INPUTS
ECO_INPUTS_eco = $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(ECO_PARASITICS)/slow_1p08V_125C.spef \
    eco/eco.tcl flow/common.tcl $(CONSTRAINTS) $(ECO_CONSTRAINTS)
ECO_SETTINGS_eco = $(SETTINGS_final)
ECO_INPUTS_gds = $(ECO_DIR)/eco.def flow/stream.py
ECO_SETTINGS_gds = $(SETTINGS_gds)

$(ECO_DIR)/eco.sum: $(ECO_INPUTS_eco)
$(ECO_DIR)/gds.sum: $(ECO_INPUTS_gds)

$(ECO_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS_$*); echo '$(ECO_SETTINGS_$*)'; } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# ECO LAYOUT
$(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco.v &: $(ECO_DIR)/eco.sum
	ECO_DIR=$(ECO_DIR) ECO_PARASITICS=$(ECO_PARASITICS) $(LAYOUT) -log $(ECO_DIR)/eco.log eco/eco.tcl

# GDS
# The base stream script reads final.def in BUILD_DIR, so it runs in a folder of its own in which
# final.def is the ECO's DEF.
$(ECO_DIR)/eco.gds: $(ECO_DIR)/gds.sum
	mkdir -p $(ECO_DIR)/stream
	ln -sf ../eco.def $(ECO_DIR)/stream/final.def
	BUILD_DIR=$(ECO_DIR)/stream $(STREAM) > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; false; }
	mv $(ECO_DIR)/stream/final.gds $@

# EQUIVALENCE
# The base recipe proves the ECO netlist equal to the unchanged RTL. The netlist is already up to
# date when the inner call starts, so that call does not look at its inputs again.
eco-equivalence: $(ECO_DIR)/eco.v
	$(MAKE) -o $(ECO_DIR)/eco.v equivalence EQUIVALENCE_NETLIST=$(ECO_DIR)/eco.v \
	    EQUIVALENCE_DIR=$(realpath $(ECO_DIR))/equivalence

# GATE-LEVEL RUNS
# The scan shift and four-state reset runs of the base, on the ECO netlist.
eco-simulation: $(ECO_DIR)/eco.v
	$(MAKE) -o $(ECO_DIR)/eco.v scan-shift four-state NETLIST=$(ECO_DIR)/eco.v SIMULATION_DIR=$(ECO_DIR)/simulation

# CHECKS
# Sign-off cannot tighten the limits that the locked file sets, so the ECO's hold uncertainty and
# transition limit are checked in its constraints by a script of the project's own.
eco-check-hold-buffers: $(ECO_DIR)/eco.def
	CHECK_DEF=$< $(ROUTED_CHECK) checks/hold_buffers.tcl

# The clock trees are frozen, but the ECO's cells and wires load and couple to them: the routed
# clock check of the base, on the ECO layout and its extraction.
eco-check-clocks: $(ECO_DIR)/eco.def
	$(call clock_check,$<,$(ECO_DIR)/eco.spef)

eco-check-constraints: $(ECO_DIR)/eco.def
	for constraints in $(ECO_CONSTRAINTS); do \
	    CHECK_DEF=$< CHECK_SDC=$$constraints $(ROUTED_CHECK) checks/eco_constraints.tcl || exit 1; \
	done

# EARLY SIGN-OFF
# The ECO keeps the base's placement, so its own constraints are judged on the base's placed DEF.
eco-early: $(BUILD_DIR)/dplace.def
	signoff run $(ECO_CONFIG) -D build=$(BUILD_DIR) --early $< --out $(SIGNOFF_OUT)/early-eco

eco-signoff: $(ECO_DIR)/eco.def $(ECO_DIR)/eco.gds eco-equivalence eco-simulation eco-check-hold-buffers \
    eco-check-clocks eco-check-constraints
	signoff run $(ECO_CONFIG) -D build=$(BUILD_DIR) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)
