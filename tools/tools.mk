# SYNTHESIS
# tools/synth.tcl reads its inputs from the environment and writes NETLIST and AREA_REPORT.
SYNTHESIS_THREADS ?= 4
SYNTHESIZE = THREADS=$(SYNTHESIS_THREADS) gatesyn tools/synth.tcl
SYNTHESIS_SUMMARY = grep -h FLOW-040

# LAYOUT
LAYOUT_THREADS ?= 4
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# PICTURES
# The layout tool draws nothing and its .odb is unreadable to OpenROAD, so the viewer reads the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
