TOP = width_gap_checker
BUILD_DIR ?= build/$(TOP)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/flow.sdc
CONSTRAINTS = $(wildcard constraints/*.sdc)

# LIST_ENTRIES overrides the RTL's default when it is given, as in make synth LIST_ENTRIES=28.
LIST_ENTRIES ?=
PARAMETERS = $(if $(LIST_ENTRIES),LIST_ENTRIES=$(LIST_ENTRIES))

# KIT VIEWS
# Layouts use the LEF views of the IHP platform where it has them, since sign-off reads the DEF
# with those and their via rules differ from the kit's. Timing uses the kit's Liberty, because the
# platform's copy of the single-port SRAM limits A_DOUT to 6.4e-14 pF, which no load meets.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ifeq ($(wildcard $(KIT)/sg13g2_stdcell),)
$(error the IHP SG13G2 kit is not under PDK_ROOT ($(KIT)): set PDK_ROOT)
endif
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
platform_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(notdir $(1))) $(1))
TECH_LEF = $(call platform_lef,$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef)
CELL_LEF = $(call platform_lef,$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef)
MACRO_LEF = $(foreach macro,$(MACROS),$(call platform_lef,$(KIT)/sg13g2_sram/lef/$(macro).lef))
CELL_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBERTY = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TYPICAL_CELL_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYPICAL_MACRO_LIBERTY = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
FAST_CELL_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_MACRO_LIBERTY = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# The GDS takes the kit's own cell and SRAM layouts, which sign-off holds the cells to.
CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

export TOP BUILD_DIR SDC PARAMETERS RTL_FILES TECH_LEF CELL_LEF MACRO_LEF CELL_LIBERTY MACRO_LIBERTY PLATFORM_DIR
export FAST_CELL_LIBERTY FAST_MACRO_LIBERTY TYPICAL_CELL_LIBERTY TYPICAL_MACRO_LIBERTY CELL_GDS MACRO_GDS

comma = ,
include tools/tools.mk
include tools/clock_tree.mk
include tools/metal.mk
include tools/unit_equivalence.mk

PLACEMENT_STAGES = floorplan scan pdn place stitch dplace
ROUTING_STAGES = cts grt drt hold final
LAYOUT_STAGES = $(PLACEMENT_STAGES) $(ROUTING_STAGES)

.PHONY: all synth $(LAYOUT_STAGES) gds picture final-picture clean FORCE equivalence check-floorplan early function ci
.PHONY: check-hold-buffers check-clocks check-routed signoff-timing signoff-layout signoff-decks
.DELETE_ON_ERROR:

all: picture

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
stitch: $(BUILD_DIR)/stitch.odb
dplace: $(BUILD_DIR)/dplace.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
drt: $(BUILD_DIR)/drt.odb
hold: $(BUILD_DIR)/hold.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
picture: $(BUILD_DIR)/dplace.png
final-picture: $(BUILD_DIR)/final.png

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates. Its .sum file holds
# their hashes and the settings, and is rewritten only when these differ from the last run.
INPUTS_synth = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
SETTINGS_synth = $(PARAMETERS) $(SYNTHESIZE) $(CELL_LIBERTY) $(MACRO_LIBERTY) $(TECH_LEF)
INPUTS_floorplan = $(BUILD_DIR)/synth.v flow/floorplan.tcl
INPUTS_scan = $(BUILD_DIR)/floorplan.odb flow/scan.tcl
INPUTS_pdn = $(BUILD_DIR)/scan.odb flow/pdn.tcl
INPUTS_place = $(BUILD_DIR)/pdn.odb flow/place.tcl
INPUTS_stitch = $(BUILD_DIR)/place.odb flow/stitch.tcl
INPUTS_dplace = $(BUILD_DIR)/stitch.odb flow/dplace.tcl
INPUTS_cts = $(BUILD_DIR)/dplace.odb flow/cts.tcl
INPUTS_grt = $(BUILD_DIR)/cts.odb flow/grt.tcl
INPUTS_drt = $(BUILD_DIR)/grt.odb flow/drt.tcl
INPUTS_hold = $(BUILD_DIR)/drt.odb flow/hold.tcl
INPUTS_final = $(BUILD_DIR)/hold.odb flow/final.tcl
INPUTS_gds = $(BUILD_DIR)/final.def flow/stream.py
INPUTS_picture = $(BUILD_DIR)/dplace.def flow/picture.tcl
INPUTS_final_picture = $(BUILD_DIR)/final.def flow/picture.tcl
SETTINGS_gds = $(STREAM) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(MACRO_GDS)
SETTINGS_picture = $(PICTURE) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
SETTINGS_final_picture = $(SETTINGS_picture)
$(foreach stage,$(LAYOUT_STAGES),$(eval SETTINGS_$(stage) = $(LAYOUT) $$(TECH_LEF) $$(CELL_LEF) $$(MACRO_LEF) $$(CELL_LIBERTY) $$(MACRO_LIBERTY)))
$(foreach stage,$(ROUTING_STAGES),$(eval SETTINGS_$(stage) += $$(FAST_CELL_LIBERTY) $$(FAST_MACRO_LIBERTY)))
SETTINGS_cts += $(CLOCK_TREE_OPTIONS)
$(foreach stage,$(LAYOUT_STAGES),$(eval INPUTS_$(stage) += flow/common.tcl $$(CONSTRAINTS)))

$(foreach stage,synth $(LAYOUT_STAGES) gds picture final_picture,$(eval $(BUILD_DIR)/$(stage).sum: $$(INPUTS_$(stage))))

# The new sums go to a file named by the shell's process number, since two runs of make may check
# one build folder at once (the extra DRC runs, side by side).
$(BUILD_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(SETTINGS_$*)'; } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# SYNTHESIS
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sum
	NETLIST=$@ AREA_REPORT=$(BUILD_DIR)/synth_area.txt $(SYNTHESIZE) > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; false; }
	@$(SYNTHESIS_SUMMARY) $(BUILD_DIR)/synth.log

# LAYOUT
# Each stage runs flow/STAGE.tcl on the checkpoint of the stage before it.
$(BUILD_DIR)/%.odb $(BUILD_DIR)/%.def: $(BUILD_DIR)/%.sum
	$(LAYOUT) -log $(BUILD_DIR)/$*.log flow/$*.tcl

# The final stage also writes the netlist and the extracted parasitics.
$(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb ;

# GDS
# KLayout streams the final DEF and puts the kit's cell and SRAM layouts under it.
STREAM = klayout -zz -r flow/stream.py

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sum
	$(STREAM) > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; false; }

# PICTURES
# The viewer only warns when it cannot write the picture. The routed picture is drawn at 3.3 um
# a pixel, and doc/layout.png takes it down to 64 colours to stay small.
$(BUILD_DIR)/dplace.png: $(BUILD_DIR)/picture.sum
	rm -f $@
	PICTURE_STAGE=dplace $(PICTURE) -log $(BUILD_DIR)/picture.log flow/picture.tcl
	test -s $@

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final_picture.sum
	rm -f $@
	PICTURE_STAGE=final PICTURE_RESOLUTION=3.3 $(PICTURE) -log $(BUILD_DIR)/final_picture.log flow/picture.tcl
	test -s $@

doc/layout.png: $(BUILD_DIR)/final.png
	magick $< -colors 64 PNG8:$@

clean:
	rm -rf $(BUILD_DIR)

# CHECKS
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_OUT = build/signoff
FLOORPLAN_CHECK = openroad -no_splash -exit

check-floorplan: $(BUILD_DIR)/scan.def $(BUILD_DIR)/dplace.def
	CHECK_STAGE=start CHECK_DEF=$(BUILD_DIR)/scan.def FLOW_SETTINGS=flow/common.tcl $(FLOORPLAN_CHECK) checks/floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(BUILD_DIR)/dplace.def FLOW_SETTINGS=flow/common.tcl $(FLOORPLAN_CHECK) checks/floorplan.tcl

# Gate-level scan shift and four-state reset runs of the latest netlist, or of NETLIST.
include tools/simulation.mk

# Own checks of the routed layout: the hold buffers' share of the cell area, and the skew and
# insertion delay of each clock at each corner.
ROUTED_CHECK = openroad -no_splash -exit

check-hold-buffers: $(BUILD_DIR)/final.def
	CHECK_DEF=$< $(ROUTED_CHECK) checks/hold_buffers.tcl

# Both corners run, and the check fails after them if either failed. Arguments: DEF, SPEF.
clock_check = status=0; for corner in slow fast; do \
	    CHECK_DEF=$(1) CHECK_SPEF=$(2) CHECK_CORNER=$$corner $(ROUTED_CHECK) checks/clock_tree.tcl || status=1; \
	done; exit $$status

check-clocks: $(BUILD_DIR)/final.def
	$(call clock_check,$<,$(BUILD_DIR)/final.spef)

check-routed: check-hold-buffers check-clocks

# Sign-off of the routed layout, one group of checks at a time, each into its own folder. The
# configuration reads the layout from the default BUILD_DIR.
signoff-timing signoff-layout signoff-decks: signoff-%: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only $* --out $(SIGNOFF_OUT)/$*

# Constraints and taps on the placed design in every mode and corner.
early: $(BUILD_DIR)/dplace.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/dplace.def --out $(SIGNOFF_OUT)/early

# Lock, design description, testbench, coverage and mutants, from the sources alone.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# What every landing runs: the RTL checks, the flow through detailed placement, equivalence of
# the placed netlist, the early sign-off run of every level, the floorplan check and the gate-level
# scan shift and four-state reset runs. The base and the ECO are judged early on the placed DEF,
# the metal revision on the synthesis of its patched RTL. The RTL checks and both syntheses run
# side by side, since synthesis for area takes some 20 minutes. The gate-level runs take the placed
# netlist, so CI stops short of routing.
ci:
	$(MAKE) -j3 function dplace metal-synth
	$(MAKE) -j5 equivalence early eco-early metal-early check-floorplan
	$(MAKE) scan-shift four-state NETLIST=$(BUILD_DIR)/dplace.v

# SIGN-OFF
# Every level from this checkout to GDS, the base, the ECO revision and the metal revision, with
# the sign-off command and the project's own scripts on each. Run it as make -k -j2 signoff, so
# that two levels run side by side and every check reports. SIGNOFF_FLAGS=--record writes the
# figures to runs/.
.PHONY: signoff signoff-base
signoff: signoff-base eco-signoff metal-signoff

signoff-base: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds check-floorplan check-routed
	$(MAKE) scan-shift four-state NETLIST=$(BUILD_DIR)/final.v
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)

# The kit's extra DRC rule sets, which the whole runs leave out, on the base GDS or, with
# DRC_LAYOUT=eco/eco or metal/metal, on the ECO's or the metal revision's. They take hours, so the
# run stands apart.
DRC_LAYOUT ?= final
.PHONY: signoff-drc-extra
signoff-drc-extra: $(BUILD_DIR)/$(DRC_LAYOUT).def $(BUILD_DIR)/$(DRC_LAYOUT).gds
	signoff run signoff/$(TOP)_drc.toml -D build=$(BUILD_DIR) -D layout=$(DRC_LAYOUT) --only drc \
	    --out $(SIGNOFF_OUT)/drc-extra-$(notdir $(DRC_LAYOUT))

include eco/eco.mk
include eco/metal.mk

# Wire per micron in sign-off's extraction of the routed base, and how far each spare kind drives
# within the transition limit (Floorplan section of the specification).
.PHONY: spare-reach
spare-reach: $(BUILD_DIR)/final.def $(ECO_PARASITICS)/slow_1p08V_125C.spef
	python3 flow/spare_reach.py --def $< --spef $(ECO_PARASITICS)/slow_1p08V_125C.spef --liberty $(CELL_LIBERTY)

# HAND-OFF VIEWS
# Each revision from its own routed database: GDS, abstract LEF, Liberty at each corner, netlist,
# SPEF and the SDC of each mode, into views/base, views/eco and views/metal under the build folder.
VIEW_DIR = $(BUILD_DIR)/views
VIEW_SESSIONS = slow typical fast abstract func shift
.PHONY: views views-base views-eco views-metal

views: views-base views-eco views-metal

# write_views,NAME,DATABASE,SPEF,GDS,NETLIST,CONSTRAINTS
define write_views
	rm -rf $(VIEW_DIR)/$(1)
	mkdir -p $(VIEW_DIR)/$(1)
	for view in $(VIEW_SESSIONS); do \
	    VIEW=$$view VIEW_DIR=$(VIEW_DIR)/$(1) VIEW_DB=$(2) VIEW_SPEF=$(3) VIEW_CONSTRAINTS=$(6) \
	    $(LAYOUT) -log $(VIEW_DIR)/$(1)/$$view.log flow/views.tcl || exit 1; \
	done
	cp $(4) $(VIEW_DIR)/$(1)/$(TOP).gds
	cp $(5) $(VIEW_DIR)/$(1)/$(TOP).v
	cp $(3) $(VIEW_DIR)/$(1)/$(TOP).spef
	ls $(VIEW_DIR)/$(1)
endef

views-base: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	$(call write_views,base,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef,$(BUILD_DIR)/final.gds,$(BUILD_DIR)/final.v,constraints)

views-eco: $(ECO_DIR)/eco.gds $(ECO_DIR)/eco.odb
	$(call write_views,eco,$(ECO_DIR)/eco.odb,$(ECO_DIR)/eco.spef,$(ECO_DIR)/eco.gds,$(ECO_DIR)/eco.v,constraints/eco)

views-metal: $(METAL_DIR)/metal.gds $(METAL_DIR)/metal.odb
	$(call write_views,metal,$(METAL_DIR)/metal.odb,$(METAL_DIR)/metal.spef,$(METAL_DIR)/metal.gds,$(METAL_DIR)/metal.v,constraints)
