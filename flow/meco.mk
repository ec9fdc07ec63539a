# ============================================================================
# meco.mk  Release 1.6: spare-cell bases and the metal-only ECO
# ============================================================================

# Release 1.6's patches stack on release 1.5's
MECO_SRC         := $(BUILD)/meco/src
MECO_PATCHES     := $(ECO_PATCHES) eco/markers_model.patch eco/markers_rtl.patch eco/markers_tb.patch
MECO_INPUTS      := $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(MECO_PATCHES) flow/eco/sources.sh

.PHONY: meco-sources

# ----------------------------------------------------------------------------
# Patched copy of the RTL, model and testbench
# ----------------------------------------------------------------------------
meco-sources:
	flow/stage.sh $(MECO_SRC).stamp $(MECO_INPUTS) -- \
	    flow/eco/sources.sh $(MECO_SRC) $(MECO_PATCHES)

# ----------------------------------------------------------------------------
# Bases with spare cells: release 1.5's function on release 1.4's floorplans.
# The top's RTL is the same in every release, so its netlist is a copy of
# the base's.
# ----------------------------------------------------------------------------
STRIPE_SPARE := $(BUILD)/stripe_pipeline_spare
TOP_SPARE    := $(BUILD)/lbp_top_spare

SPARE_STRIPE_VARS = STRIPE_BUILD=$(STRIPE_SPARE) STRIPE_NETLIST=$(STRIPE_ECO)/synth/synth.v \
    STRIPE_SYNTH=synth-stripe-eco STRIPE_SPARES=flow/spares/stripe_pipeline.tcl
SPARE_TOP_VARS = TOP_BUILD=$(TOP_SPARE) TOP_NETLIST=$(TOP_SPARE)/synth/synth.v TOP_SPARES=flow/spares/lbp_top.tcl \
    TOP_STRIPE_LEF=$(STRIPE_SPARE)/views/stripe_pipeline.lef \
    TOP_STRIPE_LIB=$(STRIPE_SPARE)/views/stripe_pipeline_slow.lib \
    TOP_STRIPE_FAST=$(STRIPE_SPARE)/views/stripe_pipeline_fast.lib \
    TOP_STRIPE_TYP=$(STRIPE_SPARE)/views/stripe_pipeline_typ.lib \
    TOP_STRIPE_GDS=$(STRIPE_SPARE)/final/stripe_pipeline.gds

.PHONY: spare-stripe spare-top spare

spare: spare-stripe spare-top

spare-stripe:
	$(MAKE) final-stripe views-stripe $(SPARE_STRIPE_VARS)
	flow/stage.sh $(STRIPE_SPARE)/final/spares_image.stamp \
	    $(STRIPE_SPARE)/final/stripe_pipeline.def flow/meco/draw_spares.tcl -- \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    DEF_IN=$(STRIPE_SPARE)/final/stripe_pipeline.def IMAGE=$(STRIPE_SPARE)/final/stripe_pipeline_spares.png \
	    $(PNR_DRAW_GUI) flow/meco/draw_spares.tcl

spare-top: spare-stripe synth-top
	flow/stage.sh $(TOP_SPARE)/synth/copy.stamp $(BUILD)/lbp_top/synth/synth.v -- \
	    install -D -m 644 -t $(TOP_SPARE)/synth $(BUILD)/lbp_top/synth/synth.v
	$(MAKE) final-top $(SPARE_STRIPE_VARS) $(SPARE_TOP_VARS)
	flow/stage.sh $(TOP_SPARE)/final/spares_image.stamp \
	    $(TOP_SPARE)/final/lbp_top.def flow/meco/draw_spares.tcl -- \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    LEFS="$(SRAM_LEF) $(STRIPE_SPARE)/views/stripe_pipeline.lef" \
	    DEF_IN=$(TOP_SPARE)/final/lbp_top.def IMAGE=$(TOP_SPARE)/final/lbp_top_spares.png \
	    $(PNR_DRAW_GUI) flow/meco/draw_spares.tcl

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, for the equivalence of the ECO layout
# ----------------------------------------------------------------------------
STRIPE_MECO      := $(BUILD)/stripe_pipeline_meco
TOP_MECO         := $(BUILD)/lbp_top_meco
MECO_STRIPE_FILES := $(addprefix $(MECO_SRC)/,$(STRIPE_FILES))

.PHONY: synth-stripe-meco cone-stripe-meco route-stripe-meco final-stripe-meco views-stripe-meco \
        final-top-meco meco

meco: final-stripe-meco views-stripe-meco final-top-meco

synth-stripe-meco: meco-sources
	flow/stage.sh $(STRIPE_MECO)/synth/synth.stamp \
	    $(MECO_STRIPE_FILES) constraints/stripe_pipeline.sdc tools/synth.tcl -- \
	    env TOP=stripe_pipeline OUT_DIR=$(STRIPE_MECO)/synth THREADS=$(THREADS) \
	    RTL_FILES="$(MECO_STRIPE_FILES)" BLACKBOXES="" LIBS="$(LIB_SLOW)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF)" DONT_USE="$(DONT_USE)" \
	    SDC=constraints/stripe_pipeline.sdc SDC_DIR=/opt/signoff SIGNOFF_MODE=func \
	    $(SYNTH)

# ----------------------------------------------------------------------------
# The new cone, mapped onto the spare cell types alone: the round stage's
# result bit 0 from the clamped result (eco/markers_cone.sv)
# ----------------------------------------------------------------------------
MECO_CONE        := eco/markers_cone.sv
MECO_REGISTER    := u_round.result[%d]$$_DFF_PN0_
MECO_REACH_UM    := 100
SPARE_DONT_USE    = $(shell tclsh flow/spares/dont_use.tcl flow/spares/stripe_pipeline.tcl $(LIB_SLOW))

cone-stripe-meco:
	mkdir -p $(STRIPE_MECO)/cone
	test -f $(STRIPE_MECO)/cone/none.sdc || : > $(STRIPE_MECO)/cone/none.sdc
	flow/stage.sh $(STRIPE_MECO)/cone/synth.stamp $(MECO_CONE) flow/spares/stripe_pipeline.tcl tools/synth.tcl -- \
	    env TOP=round_marker OUT_DIR=$(STRIPE_MECO)/cone THREADS=1 \
	    RTL_FILES="$(MECO_CONE)" BLACKBOXES="" LIBS="$(LIB_SLOW)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF)" DONT_USE="$(SPARE_DONT_USE)" \
	    SDC=$(STRIPE_MECO)/cone/none.sdc SDC_DIR=/opt/signoff \
	    $(SYNTH)
	flow/stage.sh $(STRIPE_MECO)/cone/gates.stamp $(STRIPE_MECO)/cone/synth.v flow/meco/gates.py -- \
	    python3 flow/meco/gates.py $(STRIPE_MECO)/cone/synth.v $(STRIPE_MECO)/cone/gates.tcl

# ----------------------------------------------------------------------------
# Metal-only ECO on the spare base's routed database
# ----------------------------------------------------------------------------
route-stripe-meco: spare-stripe synth-stripe-meco cone-stripe-meco
	flow/stage.sh $(STRIPE_MECO)/route/route.stamp \
	    $(STRIPE_SPARE)/route/stripe_pipeline.odb $(STRIPE_MECO)/cone/gates.tcl $(STRIPE_SHARED) \
	    flow/meco/meco.tcl flow/scripts/reports.tcl $(STRIPE_HOOKS) -- \
	    $(STRIPE_ENV) $(STRIPE_CORNERS) DB_IN=$(STRIPE_SPARE)/route/stripe_pipeline.odb \
	    GATES_TCL=$(STRIPE_MECO)/cone/gates.tcl REGISTER='$(MECO_REGISTER)' REACH_UM=$(MECO_REACH_UM) \
	    OUT_DIR=$(STRIPE_MECO)/route \
	    $(PNR) flow/meco/meco.tcl

STRIPE_MECO_FINAL  = $(STRIPE_MECO)/final
STRIPE_MECO_ROUTED = $(addprefix $(STRIPE_MECO)/route/stripe_pipeline.,def v spef)

final-stripe-meco: route-stripe-meco
	flow/stage.sh $(STRIPE_MECO_FINAL)/copy.stamp $(STRIPE_MECO_ROUTED) -- \
	    install -D -m 644 -t $(STRIPE_MECO_FINAL) $(STRIPE_MECO_ROUTED)
	flow/stage.sh $(STRIPE_MECO_FINAL)/gds.stamp \
	    $(STRIPE_MECO_FINAL)/stripe_pipeline.def flow/scripts/stream_gds.py -- \
	    env DEF_IN=$(STRIPE_MECO_FINAL)/stripe_pipeline.def GDS_OUT=$(STRIPE_MECO_FINAL)/stripe_pipeline.gds \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_GDS=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    LAYER_TECH=$(STRIPE_PLATFORM)/sg13g2.lyt LAYER_MAP=$(STRIPE_PLATFORM)/sg13g2.map \
	    $(STRIPE_PYTHON) flow/scripts/stream_gds.py
	flow/stage.sh $(STRIPE_MECO_FINAL)/image.stamp \
	    $(STRIPE_MECO_FINAL)/stripe_pipeline.def flow/scripts/draw.tcl -- \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    DEF_IN=$(STRIPE_MECO_FINAL)/stripe_pipeline.def IMAGE=$(STRIPE_MECO_FINAL)/stripe_pipeline_route.png \
	    $(PNR_DRAW) flow/scripts/draw.tcl
	flow/stage.sh $(STRIPE_MECO_FINAL)/window.stamp \
	    $(STRIPE_MECO_FINAL)/stripe_pipeline.def $(STRIPE_MECO)/route/meco.rpt flow/meco/draw_spares.tcl -- \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    DEF_IN=$(STRIPE_MECO_FINAL)/stripe_pipeline.def MECO_REPORT=$(STRIPE_MECO)/route/meco.rpt \
	    IMAGE=$(STRIPE_MECO_FINAL)/stripe_pipeline_meco_window.png \
	    $(PNR_DRAW_GUI) flow/meco/draw_spares.tcl

# ----------------------------------------------------------------------------
# Views of the ECO partition, a session a corner. The abstract must equal the
# spare base's, since the top's database does not change.
# ----------------------------------------------------------------------------
views-stripe-meco: route-stripe-meco
	$(MAKE) write-views-stripe STRIPE_ROUTED_DIR=$(STRIPE_MECO)/route STRIPE_BUILD=$(STRIPE_MECO)
	cmp $(STRIPE_SPARE)/views/stripe_pipeline.lef $(STRIPE_MECO)/views/stripe_pipeline.lef

# ----------------------------------------------------------------------------
# The top with the ECO partition: the spare base's routed database, with its
# GDS merged with the ECO partition's
# ----------------------------------------------------------------------------
final-top-meco: spare-top final-stripe-meco views-stripe-meco
	flow/stage.sh $(TOP_MECO)/final/gds.stamp \
	    $(TOP_SPARE)/final/lbp_top.def $(STRIPE_MECO)/views/stripe_pipeline.lef \
	    $(STRIPE_MECO_FINAL)/stripe_pipeline.gds flow/scripts/stream_gds.py -- \
	    env DEF_IN=$(TOP_SPARE)/final/lbp_top.def GDS_OUT=$(TOP_MECO)/final/lbp_top.gds \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_GDS=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    LEFS="$(SRAM_LEF) $(abspath $(STRIPE_MECO)/views/stripe_pipeline.lef)" \
	    GDS="$(SRAM_GDS) $(STRIPE_MECO_FINAL)/stripe_pipeline.gds" \
	    LAYER_TECH=$(TOP_PLATFORM)/sg13g2.lyt LAYER_MAP=$(TOP_PLATFORM)/sg13g2.map \
	    $(TOP_PYTHON) flow/scripts/stream_gds.py

# ----------------------------------------------------------------------------
# Spare cells of the routed layouts against the plans: complete clusters,
# unused spares tied, no tie left on a used one
# ----------------------------------------------------------------------------
.PHONY: spares-stripe spares-top spares-stripe-meco spares-bad

SPARE_CHECK_ENV = env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)

spares-stripe:
	mkdir -p $(STRIPE_SPARE)/checks
	$(SPARE_CHECK_ENV) DEF_IN=$(STRIPE_SPARE)/final/stripe_pipeline.def SPARE_PLAN=flow/spares/stripe_pipeline.tcl \
	    REPORT=$(STRIPE_SPARE)/checks/spares.rpt USED=0 \
	    $(CHECK_TOOL) flow/checks/spares.tcl

spares-top:
	mkdir -p $(TOP_SPARE)/checks
	$(SPARE_CHECK_ENV) DEF_IN=$(TOP_SPARE)/final/lbp_top.def SPARE_PLAN=flow/spares/lbp_top.tcl \
	    LEFS="$(SRAM_LEF) $(STRIPE_SPARE)/views/stripe_pipeline.lef" REPORT=$(TOP_SPARE)/checks/spares.rpt USED=0 \
	    $(CHECK_TOOL) flow/checks/spares.tcl

spares-stripe-meco:
	mkdir -p $(STRIPE_MECO)/checks
	$(SPARE_CHECK_ENV) DEF_IN=$(STRIPE_MECO_FINAL)/stripe_pipeline.def SPARE_PLAN=flow/spares/stripe_pipeline.tcl \
	    REPORT=$(STRIPE_MECO)/checks/spares.rpt \
	    USED=$$(( $$(grep -c '^    {{' $(STRIPE_MECO)/cone/gates.tcl) + $$(sed -n 's/^spare diodes taken: //p' $(STRIPE_MECO)/route/meco.rpt) )) \
	    $(CHECK_TOOL) flow/checks/spares.tcl

# The check on a copy of the ECO layout in which one input of a used spare
# is moved back to its cluster's tie net
spares-bad:
	env BUILD=$(BUILD) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CHECK_TOOL="$(CHECK_TOOL)" \
	    tests/spares/tied_bad.sh $(STRIPE_MECO_FINAL)/stripe_pipeline.def $(STRIPE_MECO)/route/meco.rpt

# ----------------------------------------------------------------------------
# The project's own checks on the spare bases and the ECO layouts
# ----------------------------------------------------------------------------
.PHONY: checks-stripe-spare checks-top-spare checks-stripe-meco checks-top-meco paths-stripe-meco \
        flat-timing-spare flat-timing-meco

stripe_check_vars = STRIPE_ROUTED_DEF=$(1)/final/stripe_pipeline.def STRIPE_PLACED_DEF=$(STRIPE_SPARE)/place/stripe_pipeline.def \
    STRIPE_VIEW_LEF=$(1)/views/stripe_pipeline.lef STRIPE_CHECK_DIR=$(1)/checks \
    STRIPE_SIGNOFF_DIR=$(BUILD)/signoff/$(notdir $(1)) \
    SCAN_STRIPE_NETLIST=$(1)/final/stripe_pipeline.v SCAN_STRIPE_CHAINS=$(STRIPE_SPARE)/place/scan_chains.txt \
    RESET_STRIPE_NETLIST=$(1)/final/stripe_pipeline.v

top_check_vars = $(call stripe_check_vars,$(1)) TOP_ROUTED_DEF=$(TOP_SPARE)/final/lbp_top.def \
    TOP_PLACED_DEF=$(TOP_SPARE)/place/lbp_top.def TOP_CHECK_DIR=$(2)/checks \
    TOP_CHECK_STRIPE_VIEWS=$(1)/views TOP_SIGNOFF_DIR=$(BUILD)/signoff/$(notdir $(2)) \
    SCAN_TOP_NETLIST=$(TOP_SPARE)/final/lbp_top.v SCAN_TOP_CHAINS=$(TOP_SPARE)/place/scan_chains.txt \
    RESET_TOP_NETLIST=$(TOP_SPARE)/final/lbp_top.v

checks-stripe-spare:
	$(MAKE) check-floorplan-stripe compliance-stripe targets-stripe scan-shift-stripe reset-x-stripe-netlist \
	    $(call stripe_check_vars,$(STRIPE_SPARE))
	$(MAKE) spares-stripe

checks-top-spare:
	$(MAKE) check-floorplan-top compliance-top targets-top scan-shift-top reset-x-top-netlist \
	    $(call top_check_vars,$(STRIPE_SPARE),$(TOP_SPARE))
	$(MAKE) spares-top

checks-stripe-meco:
	$(MAKE) compliance-stripe targets-stripe scan-shift-stripe reset-x-stripe-netlist \
	    $(call stripe_check_vars,$(STRIPE_MECO))
	$(MAKE) spares-stripe-meco spares-bad paths-stripe-meco

checks-top-meco:
	$(MAKE) compliance-top targets-top scan-shift-top reset-x-top-netlist \
	    $(call top_check_vars,$(STRIPE_MECO),$(TOP_MECO))
	$(MAKE) top-meco-unchanged top-meco-unchanged-bad

# Setup and hold of the paths into the twelve result registers before and
# after the ECO, on each sign-off run's parasitics
paths-stripe-meco:
	mkdir -p $(STRIPE_MECO)/checks
	for layout in $(STRIPE_SPARE) $(STRIPE_MECO); do \
	    run=$(BUILD)/signoff/$$(basename $$layout); \
	    env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) DEF_IN=$$layout/final/stripe_pipeline.def \
	        SDC=constraints/stripe_pipeline.sdc SIGNOFF_MODE=func LIBS_slow="$(LIB_SLOW)" LIBS_fast="$(LIB_FAST)" \
	        SPEF_slow=$$run/parasitics/slow_1p08V_125C.spef SPEF_fast=$$run/parasitics/fast_1p32V_m40C.spef \
	        REGISTERS='$(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,$(subst %d,$(bit),$(MECO_REGISTER)))' REPORT=$(STRIPE_MECO)/checks/paths_$$(basename $$layout).rpt \
	        $(CHECK_TOOL) flow/eco/paths.tcl > $(STRIPE_MECO)/checks/paths_$$(basename $$layout).log 2>&1 || exit 1; \
	    echo "paths into u_round.result of $$(basename $$layout):"; \
	    grep -E 'slack' $(STRIPE_MECO)/checks/paths_$$(basename $$layout).rpt; \
	done

# Flat timing with the partition's netlist and parasitics in all four
# instances
flat-timing-spare:
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP_SPARE)/final/lbp_top.v \
	    FLAT_STRIPE_NETLIST=$(STRIPE_SPARE)/final/stripe_pipeline.v FLAT_STRIPE_VIEWS=$(STRIPE_SPARE)/views \
	    STRIPE_SIGNOFF_DIR=$(BUILD)/signoff/stripe_pipeline_spare TOP_SIGNOFF_DIR=$(BUILD)/signoff/lbp_top_spare \
	    FLAT_OUT=$(TOP_SPARE)/checks/flat_timing FLAT_REPORT=$(TOP_SPARE)/checks/flat_timing.txt

flat-timing-meco:
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP_SPARE)/final/lbp_top.v \
	    FLAT_STRIPE_NETLIST=$(STRIPE_MECO)/final/stripe_pipeline.v FLAT_STRIPE_VIEWS=$(STRIPE_MECO)/views \
	    STRIPE_SIGNOFF_DIR=$(BUILD)/signoff/stripe_pipeline_meco TOP_SIGNOFF_DIR=$(BUILD)/signoff/lbp_top_meco \
	    FLAT_OUT=$(TOP_MECO)/checks/flat_timing FLAT_REPORT=$(TOP_MECO)/checks/flat_timing.txt

# The top's routed DEF as both release 1.6 sign-off runs of the top read it
.PHONY: top-meco-unchanged top-meco-unchanged-bad

top-meco-unchanged:
	python3 flow/checks/same_def.py build/lbp_top_spare/final/lbp_top.def $(TOP_SPARE)/final/lbp_top.def \
	    $(BUILD)/signoff/lbp_top_spare/report.json $(BUILD)/signoff/lbp_top_meco/report.json

# Against the partition's run, which read no top DEF, it must fail
top-meco-unchanged-bad:
	python3 flow/checks/same_def.py build/lbp_top_spare/final/lbp_top.def $(TOP_SPARE)/final/lbp_top.def \
	    $(BUILD)/signoff/stripe_pipeline_spare/report.json > $(TOP_MECO)/same_def_bad.log 2>&1; \
	status=$$?; cat $(TOP_MECO)/same_def_bad.log; \
	test $$status -ne 0 && grep -q 'FAIL: .* did not read' $(TOP_MECO)/same_def_bad.log

# ----------------------------------------------------------------------------
# Continuous integration of this release's ECO
# ----------------------------------------------------------------------------
# Release 1.6: both spare bases through detailed route with the sign-off
# command's layout and timing checks, the metal-only ECO with its frozen
# check, spare check and equivalence, and the testbench on the patched RTL
# against the patched model. Release 1.5's parts above stay runnable alone.
.PHONY: ci-meco ci-meco-sources ci-flow-spare ci-layout-stripe-spare ci-layout-top-spare \
        ci-flow-meco ci-layout-stripe-meco ci-equiv-meco ci-function-meco

ci-meco: ci-flow-spare ci-layout-stripe-spare ci-layout-top-spare ci-flow-meco ci-layout-stripe-meco \
         ci-equiv-meco ci-function-meco

ci-meco-sources: ci-eco-sources
	$(CI_START)
	$(MAKE) meco-sources
	$(CI_END)

ci-flow-spare: ci-eco-sources ci-synth-top
	$(CI_START)
	$(MAKE) spare
	$(MAKE) spares-stripe spares-top
	$(CI_END)

ci-layout-stripe-spare: ci-flow-spare
	$(CI_START)
	$(SIGNOFF) run signoff/stripe_pipeline_spare.toml --only $(LAYOUT_CHECKS) -j $(CI_LAYOUT_CORES) \
	    --out $(CI_OUT)/stripe_spare_layout
	$(CI_END)

ci-layout-top-spare: ci-flow-spare
	$(CI_START)
	$(SIGNOFF) run signoff/lbp_top_spare.toml --only $(LAYOUT_CHECKS) -j $(CI_LAYOUT_CORES) \
	    --out $(CI_OUT)/top_spare_layout
	$(CI_END)

ci-flow-meco: ci-flow-spare ci-meco-sources
	$(CI_START)
	$(MAKE) meco
	$(MAKE) spares-stripe-meco spares-bad
	$(CI_END)

ci-layout-stripe-meco: ci-flow-meco
	$(CI_START)
	$(SIGNOFF) run signoff/stripe_pipeline_meco.toml --only $(LAYOUT_CHECKS),frozen -j $(CI_LAYOUT_CORES) \
	    --out $(CI_OUT)/stripe_meco_layout
	$(CI_END)

ci-equiv-meco: ci-flow-meco
	$(CI_START)
	$(MAKE) equiv-stripe-meco
	$(CI_END)

ci-function-meco: ci-meco-sources
	$(CI_START)
	$(SIGNOFF) run signoff/stripe_pipeline_meco.toml --only design,bench -j 3 --out $(CI_OUT)/stripe_meco_function
	$(MAKE) markers-bad
	$(CI_END)
