# ============================================================================
# markers.mk  The marker run on release 1.5's RTL
# ============================================================================

.PHONY: markers-bad

# Release 1.6's marker run, which release 1.5's RTL must fail
markers-bad: meco-sources eco-sources
	env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_GATES="$(SIM_GATES)" \
	    tests/eco/markers_bad.sh $(MECO_SRC) $(ECO_SRC)
