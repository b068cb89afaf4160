# Tool commands for the Makefile

# Synthesis runs the project's script; the layout steps run OpenROAD scripts in laypnr
SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit

# A new tool version redoes every step that it runs
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr -version 2>/dev/null)
