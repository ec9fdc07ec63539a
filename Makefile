# ============================================================================
# Makefile  Build, test and sign-off of both levels
# ============================================================================

include tools/tools.mk

SHELL      := /bin/bash
PDK_ROOT   ?= /opt/pdk
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUILD      := build
THREADS    ?= 4

TECH_LEF   := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF   := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM       := RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_LEF   := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
SRAM_GDS   := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
LIB_SLOW   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_TYP    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_SLOW  := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST  := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
SRAM_TYP   := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib

# Cells that synthesis must not pick: the clock gates are placed by hand
# through lbp_clock_gate, and the two-input-drive flop has no scan twin.
DONT_USE   := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1

TOP_FILES    := $(shell tclsh flow/design_files.tcl designs/lbp_top.json files)
STRIPE_FILES := $(shell tclsh flow/design_files.tcl designs/stripe_pipeline.json files)

.PHONY: all sources rules synth synth-stripe synth-top ci ci-function ci-layout ci-checks signoff

all: synth

# ---------------------------------------------------------------------------
# Sources: the frozen RTL, model and testbench with the patches of releases
# 1.5 (rounding), 1.6 (marker codes) and 1.7 (short line as line K-2), applied
# in that order to a copy in build/src, which the design descriptions name
# ---------------------------------------------------------------------------
SRC     := $(BUILD)/src
PATCHES := eco/model.patch eco/rtl.patch eco/tb.patch \
           eco/markers_model.patch eco/markers_rtl.patch eco/markers_tb.patch \
           eco/short_line_rtl.patch $(wildcard eco/short_line_tb.patch)

sources:
	flow/stage.sh $(SRC).stamp $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(PATCHES) flow/eco/sources.sh -- \
	    flow/eco/sources.sh $(SRC) $(PATCHES)

# ---------------------------------------------------------------------------
# Product rules, generated from the kit's LEFs
# ---------------------------------------------------------------------------
rules:
	flow/stage.sh $(BUILD)/rules/rules.stamp \
	    flow/rules/product_rules.tcl $(TECH_LEF) $(CELL_LEF) -- \
	    env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) RULES_DIR=$(BUILD)/rules \
	    $(PNR) flow/rules/product_rules.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: synth-stripe synth-top

synth-stripe: sources
	flow/stage.sh $(BUILD)/stripe_pipeline/synth/synth.stamp \
	    $(STRIPE_FILES) constraints/stripe_pipeline.sdc tools/synth.tcl -- \
	    env TOP=stripe_pipeline OUT_DIR=$(BUILD)/stripe_pipeline/synth THREADS=$(THREADS) \
	    RTL_FILES="$(STRIPE_FILES)" BLACKBOXES="" LIBS="$(LIB_SLOW)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF)" DONT_USE="$(DONT_USE)" \
	    SDC=constraints/stripe_pipeline.sdc SDC_DIR=/opt/signoff SIGNOFF_MODE=func \
	    $(SYNTH)

synth-top: sources
	flow/stage.sh $(BUILD)/lbp_top/synth/synth.stamp \
	    $(TOP_FILES) constraints/lbp_top.sdc tools/synth.tcl -- \
	    env TOP=lbp_top OUT_DIR=$(BUILD)/lbp_top/synth THREADS=$(THREADS) \
	    RTL_FILES="$(TOP_FILES)" BLACKBOXES="stripe_pipeline" LIBS="$(LIB_SLOW) $(SRAM_SLOW)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LEF)" DONT_USE="$(DONT_USE)" \
	    SDC=constraints/lbp_top.sdc SDC_DIR=/opt/signoff SIGNOFF_MODE=func \
	    $(SYNTH)

# ---------------------------------------------------------------------------
# Layout of each level
# ---------------------------------------------------------------------------
-include flow/stripe_pipeline.mk
-include flow/lbp_top.mk
-include flow/checks/checks.mk
-include model/murphi/model.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
CI_OUT := $(BUILD)/ci

# The parts below run side by side under one make -j, each sign-off run and
# flow step on a fixed number of cores, about 15 in all for most of the run.
# A part starts once the layouts and sign-off folders that it reads are
# complete, and every sign-off run has an output folder of its own.
# With --keep-going every part that does not depend on a failed one still
# runs, and make then exits with an error. Each part prints its start and
# end time, and its output is printed in one piece when it ends.
CI_PARTS          := 10
CI_FUNCTION_CORES := 6
CI_LAYOUT_CORES   := $(THREADS)
CI_START           = @echo "ci: $@ started $$(date +%T)"
CI_END             = @echo "ci: $@ passed $$(date +%T)"

.PHONY: ci-sources ci-synth-top ci-flow-stripe ci-flow-top ci-early-stripe ci-early-top \
        ci-layout-stripe ci-layout-top ci-equiv-stripe ci-equiv-top \
        ci-checks-rtl ci-formal ci-checks-stripe ci-checks-top ci-targets-stripe ci-targets-top

ci:
	@echo "ci: started $$(date +%T)"
	$(MAKE) --keep-going --jobs=$(CI_PARTS) --output-sync=recurse ci-layout ci-checks ci-function
	@echo "ci: every part passed $$(date +%T)"

# The patched sources, which every part reads, written once before the
# parts that read them start
ci-sources:
	$(CI_START)
	$(MAKE) sources
	$(CI_END)

# Lock, design description, testbench, mutants and, since the RTL freeze,
# coverage of both levels, one level after the other beside the layout.
# Both levels run, and the part fails if either failed.
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

ci-function: ci-sources
	$(CI_START)
	$(SIGNOFF) run signoff/stripe_pipeline.toml --only $(FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/stripe_function; \
	stripe=$$?; \
	$(SIGNOFF) run signoff/lbp_top.toml --only $(FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_OUT)/top_function; \
	top=$$?; \
	test $$stripe -eq 0 && test $$top -eq 0
	$(CI_END)

# Both levels to GDS, each held to the sign-off command's early check on
# its placed layout and to its layout and timing checks on the routed one,
# then the equivalence of each level's last netlist with its RTL. The top's
# flow starts when the partition's views and GDS are written, beside the
# partition's sign-off runs.
LAYOUT_CHECKS := placement,macros,grid,routing,antenna,parasitics,slack,electrical,clocks,sdc,constrained,exceptions,power,ir

ci-layout: ci-flow-stripe ci-flow-top ci-early-stripe ci-layout-stripe ci-equiv-stripe \
           ci-early-top ci-layout-top ci-equiv-top

ci-flow-stripe: ci-sources
	$(CI_START)
	$(MAKE) final-stripe views-stripe
	$(CI_END)

ci-synth-top: ci-sources
	$(CI_START)
	$(MAKE) synth-top
	$(CI_END)

ci-flow-top: ci-flow-stripe ci-synth-top
	$(CI_START)
	$(MAKE) final-top
	$(CI_END)

ci-early-stripe: ci-flow-stripe
	$(CI_START)
	$(SIGNOFF) run signoff/stripe_pipeline.toml --early $(BUILD)/stripe_pipeline/place/stripe_pipeline.def \
	    -j $(CI_LAYOUT_CORES) --out $(CI_OUT)/stripe_early
	$(CI_END)

ci-layout-stripe: ci-flow-stripe
	$(CI_START)
	$(SIGNOFF) run signoff/stripe_pipeline.toml --only $(LAYOUT_CHECKS) -j $(CI_LAYOUT_CORES) --out $(CI_OUT)/stripe_layout
	$(CI_END)

ci-equiv-stripe: ci-flow-stripe
	$(CI_START)
	$(MAKE) equiv-stripe
	$(CI_END)

ci-early-top: ci-flow-top
	$(CI_START)
	$(SIGNOFF) run signoff/lbp_top.toml --early $(BUILD)/lbp_top/place/lbp_top.def \
	    -j $(CI_LAYOUT_CORES) --out $(CI_OUT)/top_early
	$(CI_END)

ci-layout-top: ci-flow-top
	$(CI_START)
	$(SIGNOFF) run signoff/lbp_top.toml --only $(LAYOUT_CHECKS) -j $(CI_LAYOUT_CORES) --out $(CI_OUT)/top_layout
	$(CI_END)

ci-equiv-top: ci-flow-top
	$(CI_START)
	$(MAKE) equiv-top
	$(CI_END)

# The project's own checks: those of the RTL and the test cases from the
# start, those of each layout once it is written, and each level's targets
# after its sign-off run, whose parasitics they read. A part runs its checks
# one at a time.
ci-checks: ci-checks-rtl ci-formal ci-checks-stripe ci-checks-top ci-targets-stripe ci-targets-top

ci-checks-rtl: ci-sources
	$(CI_START)
	PNR="$(PNR)" tests/rules_bad_input.sh
	$(MAKE) spef-join-bad
	$(MAKE) reset-x-rtl
	$(MAKE) grant-wait grant-wait-bad
	$(MAKE) short-line-bad
	$(CI_END)

ci-formal: ci-sources
	$(CI_START)
	$(MAKE) formal-mutants
	$(MAKE) formal-mutants-bad
	$(CI_END)

ci-checks-stripe: ci-flow-stripe
	$(CI_START)
	$(MAKE) check-floorplan-stripe
	$(MAKE) compliance-stripe
	$(MAKE) scan-shift-stripe
	$(MAKE) reset-x-stripe-netlist
	$(MAKE) spares-stripe
	$(CI_END)

ci-checks-top: ci-flow-top
	$(CI_START)
	$(MAKE) check-floorplan-top
	$(MAKE) compliance-top
	$(MAKE) scan-shift-top
	$(MAKE) reset-x-top-netlist
	$(MAKE) spares-top
	$(CI_END)

ci-targets-stripe: ci-layout-stripe
	$(CI_START)
	$(MAKE) targets-stripe STRIPE_SIGNOFF_DIR=$(CI_OUT)/stripe_layout
	$(CI_END)

ci-targets-top: ci-layout-top
	$(CI_START)
	$(MAKE) targets-top TOP_SIGNOFF_DIR=$(CI_OUT)/top_layout
	$(CI_END)

-include tools/equiv.mk
-include tools/sim.mk
-include tests/scan/scan.mk
-include tests/reset/reset.mk
-include tests/arbiter/arbiter.mk
-include tests/formal/formal.mk
-include flow/checks/compliance.mk
-include flow/release.mk
-include flow/spares.mk
-include tests/eco/short_line.mk

# ---------------------------------------------------------------------------
# Sign-off from a clean build: both levels from the patched sources to GDS
# and their views, the sign-off command on each level with the project's own
# scripts beside it, flat timing across the levels, then the hand-off set.
# The top's run follows the partition's whole run, whose results it reads.
# Every step runs, and the target fails if any step failed.
# ---------------------------------------------------------------------------
SIGNOFF_JOBS := 8

# One whole sign-off run of a configuration, by its name
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

.PHONY: checks-stripe checks-top

# The project's own scripts on each level's layout; the targets read the
# level's sign-off run
checks-stripe:
	$(MAKE) check-floorplan-stripe compliance-stripe scan-shift-stripe reset-x-stripe-netlist spares-stripe

checks-top:
	$(MAKE) check-floorplan-top compliance-top scan-shift-top reset-x-top-netlist spares-top

SIGNOFF_STEPS := \
    "$(MAKE) final-stripe views-stripe final-top" \
    "$(MAKE) release-views-stripe" \
    "$(MAKE) --jobs=4 --output-sync=recurse signoff-stripe_pipeline equiv-stripe checks-stripe short-line-bad" \
    "$(MAKE) targets-stripe" \
    "$(MAKE) release-views-top" \
    "$(MAKE) --jobs=4 --output-sync=recurse signoff-lbp_top equiv-top checks-top grant-wait" \
    "$(MAKE) targets-top" \
    "$(MAKE) flat-timing flat-timing-bad" \
    "$(MAKE) release"

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if ! $$step; then echo "=== FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "make signoff: $$failed steps failed"; \
	test $$failed -eq 0
