# ============================================================================
# short_line.mk  The short line run on release 1.6's RTL
# ============================================================================

.PHONY: short-line-bad

# Release 1.6's sources: the patches before the short line's
SHORT_LINE_OLD_SRC     := $(BUILD)/src_release_16
SHORT_LINE_OLD_PATCHES := $(filter-out eco/short_line_%,$(PATCHES))

# +test=short_line must pass on the sources and fail on release 1.6's RTL
short-line-bad: sources
	flow/stage.sh $(SHORT_LINE_OLD_SRC).stamp $(wildcard rtl/*.sv model/*.sv tb/*.sv) \
	    $(SHORT_LINE_OLD_PATCHES) flow/eco/sources.sh -- \
	    flow/eco/sources.sh $(SHORT_LINE_OLD_SRC) $(SHORT_LINE_OLD_PATCHES)
	env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_GATES="$(SIM_GATES)" \
	    tests/eco/short_line_bad.sh $(SRC) $(SHORT_LINE_OLD_SRC)
