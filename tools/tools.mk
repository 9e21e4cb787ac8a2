# Tool invocations

SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr
VIEWER_TOOL    := openroad
EXTRACT_TOOL   := openroad

# synthesis: tools/synth.tcl reads the SYNTH_* variables
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_SUMMARY   = python3 tools/synth_summary.py

# the router and placer take OpenROAD Tcl
LAYOUT_RUN      = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# the top's ECO stage and the lane's extract stage extract routed metal with OpenROAD itself
EXTRACT_RUN     = $(EXTRACT_TOOL) -exit -no_splash -threads $(THREADS)

# pictures come from OpenROAD itself
VIEWER_RUN      = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -exit -no_splash -threads $(THREADS)

# equivalence of a layout netlist with the RTL: tools/equiv.sh reads the EQ_* variables
EQUIV_RUN       = tools/equiv.sh
