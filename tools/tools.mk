SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL    := laypnr
EQUIV_TOOL     := eqcheck

# SYNTHESIS
# Run with SYNTH_* in the environment.
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# LAYOUT
# Run a stage script of flow/ with OpenROAD's command set at a pinned thread count.
LAYOUT = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit

# EQUIVALENCE
# tools/equiv.sh DIR REFERENCE NETLIST TOP CLOCKS LIBS [SCAN_OUTPUTS]; EQUIV_STAGES names the
# netlist's synthesis stages where they do not lie beside the reference
EQUIVALENCE = sh tools/equiv.sh

# UNIT EQUIVALENCE
# The equivalence checker leaves a retimed pipeline undecided, so Yosys proves one unit's RTL against
# a reference RTL: tools/equiv_units.sh DIR REFERENCE_TOP REFERENCE_FILE TOP FILE SHARED_FILES
# UNMATCHED DEPTH CYCLES
UNIT_EQUIV_TOOL := yosys
EQUIV_UNITS     = sh tools/equiv_units.sh
