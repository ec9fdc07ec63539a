# ============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and proof tools
# ============================================================================

SYNTH      := gatesyn tools/synth.tcl
PNR        := laypnr -exit
PNR_DRAW   := openroad -exit -no_init
PNR_DRAW_GUI := openroad -gui -no_init
SIM_LINT   := verilator --lint-only -Wall -Wno-fatal
EQUIV      := eqcheck
SIGNOFF    := signoff

# Version lines for tools/README.rst
TOOL_VERSIONS := gatesyn --version; laypnr -version; poppy --version; eqcheck --version; verilator --version; openroad -version; klayout -v

# Version of each step's tool, by step, for the release manifest
TOOL_STEP_VERSIONS := tools/versions.sh

# Names that a handed-off text view must not keep in its first line
TOOL_NAMES := gatesyn laypnr poppy eqcheck
