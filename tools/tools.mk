# ============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and proof tools
# ============================================================================

SYNTH      := gatesyn tools/synth.tcl
PNR        := laypnr -exit
PNR_DRAW   := openroad -exit -no_init
SIM_LINT   := verilator --lint-only -Wall -Wno-fatal
EQUIV      := eqcheck
SIGNOFF    := signoff

# Version lines for tools/README.rst
TOOL_VERSIONS := gatesyn --version; laypnr -version; poppy --version; eqcheck --version; verilator --version; openroad -version; klayout -v
