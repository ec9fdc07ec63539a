# ============================================================================
# eco.mk  Release 1.5 functional ECO on the routed levels
# ============================================================================

ECO_SRC          := $(BUILD)/eco/src
ECO_PATCHES      := eco/model.patch eco/rtl.patch eco/tb.patch
ECO_INPUTS       := $(wildcard rtl/*.sv model/*.sv tb/*.sv) $(ECO_PATCHES) flow/eco/sources.sh
ECO_STRIPE_FILES := $(addprefix $(ECO_SRC)/,$(STRIPE_FILES))
ECO_TOP_FILES    := $(addprefix $(ECO_SRC)/,$(TOP_FILES))
STRIPE_ECO       := $(BUILD)/stripe_pipeline_eco
TOP_ECO          := $(BUILD)/lbp_top_eco

# Registers whose next state the change alters: the round stage's result bit 0
STRIPE_ECO_REGISTERS := u_round.result[0]$$_DFF_PN0_

.PHONY: eco-sources synth-stripe-eco route-stripe-eco final-stripe-eco views-stripe-eco \
        final-top-eco eco

eco: final-stripe-eco views-stripe-eco final-top-eco

# ----------------------------------------------------------------------------
# Patched copy of the RTL, model and testbench
# ----------------------------------------------------------------------------
eco-sources:
	flow/stage.sh $(ECO_SRC).stamp $(ECO_INPUTS) -- \
	    flow/eco/sources.sh $(ECO_SRC) $(ECO_PATCHES)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the base's settings
# ----------------------------------------------------------------------------
synth-stripe-eco: eco-sources
	flow/stage.sh $(STRIPE_ECO)/synth/synth.stamp \
	    $(ECO_STRIPE_FILES) constraints/stripe_pipeline.sdc tools/synth.tcl -- \
	    env TOP=stripe_pipeline OUT_DIR=$(STRIPE_ECO)/synth THREADS=$(THREADS) \
	    RTL_FILES="$(ECO_STRIPE_FILES)" BLACKBOXES="" LIBS="$(LIB_SLOW)" \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF)" DONT_USE="$(DONT_USE)" \
	    SDC=constraints/stripe_pipeline.sdc SDC_DIR=/opt/signoff SIGNOFF_MODE=func \
	    $(SYNTH)

# ----------------------------------------------------------------------------
# ECO on the partition's routed database: new cones, placement in free
# sites, incremental global route, detailed route, antennas and fill
# ----------------------------------------------------------------------------
route-stripe-eco: route-stripe synth-stripe-eco
	flow/stage.sh $(STRIPE_ECO)/cone/cone.stamp $(STRIPE_ECO)/synth/synth.v flow/eco/cone.py -- \
	    python3 flow/eco/cone.py $(STRIPE_ECO)/synth/synth.v $(STRIPE_ECO)/cone/cone.tcl \
	    '$(STRIPE_ECO_REGISTERS)'
	flow/stage.sh $(STRIPE_ECO)/route/route.stamp \
	    $(STRIPE_BUILD)/route/stripe_pipeline.odb $(STRIPE_ECO)/cone/cone.tcl $(STRIPE_SHARED) \
	    flow/eco/eco.tcl flow/scripts/reports.tcl $(STRIPE_HOOKS) -- \
	    $(STRIPE_ENV) $(STRIPE_CORNERS) DB_IN=$(STRIPE_BUILD)/route/stripe_pipeline.odb \
	    CONE_TCL=$(STRIPE_ECO)/cone/cone.tcl OUT_DIR=$(STRIPE_ECO)/route \
	    $(PNR) flow/eco/eco.tcl

STRIPE_ECO_FINAL  = $(STRIPE_ECO)/final
STRIPE_ECO_ROUTED = $(addprefix $(STRIPE_ECO)/route/stripe_pipeline.,def v spef)

final-stripe-eco: route-stripe-eco
	flow/stage.sh $(STRIPE_ECO_FINAL)/copy.stamp $(STRIPE_ECO_ROUTED) -- \
	    install -D -m 644 -t $(STRIPE_ECO_FINAL) $(STRIPE_ECO_ROUTED)
	flow/stage.sh $(STRIPE_ECO_FINAL)/gds.stamp \
	    $(STRIPE_ECO_FINAL)/stripe_pipeline.def flow/scripts/stream_gds.py -- \
	    env DEF_IN=$(STRIPE_ECO_FINAL)/stripe_pipeline.def GDS_OUT=$(STRIPE_ECO_FINAL)/stripe_pipeline.gds \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_GDS=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    LAYER_TECH=$(STRIPE_PLATFORM)/sg13g2.lyt LAYER_MAP=$(STRIPE_PLATFORM)/sg13g2.map \
	    $(STRIPE_PYTHON) flow/scripts/stream_gds.py
	flow/stage.sh $(STRIPE_ECO_FINAL)/image.stamp \
	    $(STRIPE_ECO_FINAL)/stripe_pipeline.def flow/scripts/draw.tcl -- \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    DEF_IN=$(STRIPE_ECO_FINAL)/stripe_pipeline.def IMAGE=$(STRIPE_ECO_FINAL)/stripe_pipeline_route.png \
	    $(PNR_DRAW) flow/scripts/draw.tcl
	flow/stage.sh $(STRIPE_ECO_FINAL)/window.stamp \
	    $(STRIPE_ECO_FINAL)/stripe_pipeline.def $(STRIPE_ECO)/route/eco.rpt flow/eco/draw_window.tcl -- \
	    env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	    DEF_IN=$(STRIPE_ECO_FINAL)/stripe_pipeline.def ECO_REPORT=$(STRIPE_ECO)/route/eco.rpt MARGIN=20 \
	    IMAGE=$(STRIPE_ECO_FINAL)/stripe_pipeline_eco_window.png \
	    $(PNR_DRAW_GUI) flow/eco/draw_window.tcl

# ----------------------------------------------------------------------------
# Views of the ECO partition, a session a corner. The abstract must equal the
# base's, since the top's database does not change.
# ----------------------------------------------------------------------------
views-stripe-eco: route-stripe-eco views-stripe
	$(MAKE) write-views-stripe STRIPE_ROUTED_DIR=$(STRIPE_ECO)/route STRIPE_BUILD=$(STRIPE_ECO)
	cmp $(STRIPE_BUILD)/views/stripe_pipeline.lef $(STRIPE_ECO)/views/stripe_pipeline.lef

# ----------------------------------------------------------------------------
# The top with the ECO partition: the base's routed database, with its GDS
# merged with the ECO partition's. release-views-top writes its timing views
# with the partition's new ones.
# ----------------------------------------------------------------------------
TOP_ECO_STRIPE_LEF = $(STRIPE_ECO)/views/stripe_pipeline.lef
TOP_ECO_STRIPE_GDS = $(STRIPE_ECO_FINAL)/stripe_pipeline.gds

final-top-eco: final-top final-stripe-eco views-stripe-eco
	flow/stage.sh $(TOP_ECO)/final/gds.stamp \
	    $(TOP_FINAL)/lbp_top.def $(TOP_ECO_STRIPE_LEF) $(TOP_ECO_STRIPE_GDS) flow/scripts/stream_gds.py -- \
	    env DEF_IN=$(TOP_FINAL)/lbp_top.def GDS_OUT=$(TOP_ECO)/final/lbp_top.gds \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_GDS=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    LEFS="$(SRAM_LEF) $(abspath $(TOP_ECO_STRIPE_LEF))" GDS="$(SRAM_GDS) $(TOP_ECO_STRIPE_GDS)" \
	    LAYER_TECH=$(TOP_PLATFORM)/sg13g2.lyt LAYER_MAP=$(TOP_PLATFORM)/sg13g2.map \
	    $(TOP_PYTHON) flow/scripts/stream_gds.py

# ----------------------------------------------------------------------------
# The project's own checks on the ECO layouts
# ----------------------------------------------------------------------------
.PHONY: checks-stripe-eco paths-stripe-eco checks-top-eco flat-timing-eco base-unchanged

STRIPE_ECO_CHECKS = STRIPE_ROUTED_DEF=$(STRIPE_ECO_FINAL)/stripe_pipeline.def \
    STRIPE_VIEW_LEF=$(STRIPE_ECO)/views/stripe_pipeline.lef STRIPE_CHECK_DIR=$(STRIPE_ECO)/checks \
    STRIPE_SIGNOFF_DIR=$(BUILD)/signoff/stripe_pipeline_eco \
    SCAN_STRIPE_NETLIST=$(STRIPE_ECO_FINAL)/stripe_pipeline.v \
    RESET_STRIPE_NETLIST=$(STRIPE_ECO_FINAL)/stripe_pipeline.v

TOP_ECO_CHECKS = $(STRIPE_ECO_CHECKS) TOP_CHECK_DIR=$(TOP_ECO)/checks \
    TOP_CHECK_STRIPE_VIEWS=$(STRIPE_ECO)/views TOP_SIGNOFF_DIR=$(BUILD)/signoff/lbp_top_eco

checks-stripe-eco:
	$(MAKE) compliance-stripe targets-stripe scan-shift-stripe reset-x-stripe-netlist $(STRIPE_ECO_CHECKS)
	$(MAKE) paths-stripe-eco

# Setup and hold of the paths into the changed registers, on the sign-off
# run's parasitics
paths-stripe-eco:
	mkdir -p $(STRIPE_ECO)/checks
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) DEF_IN=$(STRIPE_ECO_FINAL)/stripe_pipeline.def \
	    SDC=constraints/stripe_pipeline.sdc SIGNOFF_MODE=func LIBS_slow="$(LIB_SLOW)" LIBS_fast="$(LIB_FAST)" \
	    SPEF_slow=$(BUILD)/signoff/stripe_pipeline_eco/parasitics/slow_1p08V_125C.spef \
	    SPEF_fast=$(BUILD)/signoff/stripe_pipeline_eco/parasitics/fast_1p32V_m40C.spef \
	    REGISTERS='$(STRIPE_ECO_REGISTERS)' REPORT=$(STRIPE_ECO)/checks/eco_paths.rpt \
	    $(CHECK_TOOL) flow/eco/paths.tcl > $(STRIPE_ECO)/checks/eco_paths.log 2>&1
	grep -E '^Startpoint|slack' $(STRIPE_ECO)/checks/eco_paths.rpt

checks-top-eco:
	$(MAKE) compliance-top targets-top scan-shift-top reset-x-top-netlist $(TOP_ECO_CHECKS)

# Flat timing with the ECO partition's netlist and parasitics in all four
# instances
flat-timing-eco:
	$(MAKE) flat-timing FLAT_STRIPE_NETLIST=$(STRIPE_ECO_FINAL)/stripe_pipeline.v \
	    FLAT_STRIPE_VIEWS=$(STRIPE_ECO)/views STRIPE_SIGNOFF_DIR=$(BUILD)/signoff/stripe_pipeline_eco \
	    TOP_SIGNOFF_DIR=$(BUILD)/signoff/lbp_top_eco \
	    FLAT_OUT=$(TOP_ECO)/checks/flat_timing FLAT_REPORT=$(TOP_ECO)/checks/flat_timing.txt

# The base's routed DEFs against release 1.4's, whose SHA-256 sums its
# manifests give (run record 018)
RELEASE_14_DEF_SHA_stripe_pipeline := 46bececb1dd2d50ef22dab7e971619ea397bbf39fc80284f598539b4de313d91
RELEASE_14_DEF_SHA_lbp_top         := 7005b979b1112adb1a75c5884d56c171090b01abac35cd4ec4217be251f8beeb

base-unchanged:
	@for level in stripe_pipeline lbp_top; do \
	    case $$level in \
	        stripe_pipeline) want=$(RELEASE_14_DEF_SHA_stripe_pipeline) ;; \
	        lbp_top) want=$(RELEASE_14_DEF_SHA_lbp_top) ;; \
	    esac; \
	    have=$$(sha256sum $(BUILD)/$$level/final/$$level.def | cut -d' ' -f1); \
	    if [ "$$have" = "$$want" ]; then echo "base-unchanged: $$level.def equals release 1.4's ($$have)"; \
	    else echo "base-unchanged: $$level.def is $$have, release 1.4's is $$want"; exit 1; fi; \
	done

# The rounding run of the patched testbench, which release 1.4's RTL must fail
.PHONY: rounding-bad

rounding-bad: eco-sources
	env BUILD=$(BUILD) PDK_ROOT=$(PDK_ROOT) SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_GATES="$(SIM_GATES)" \
	    tests/eco/rounding_bad.sh $(ECO_SRC)

# ----------------------------------------------------------------------------
# Continuous integration of this release's ECO
# ----------------------------------------------------------------------------
# The rounding ECO of release 1.5 on the routed partition through its
# detailed route, then the sign-off command's layout, timing and frozen
# checks on it and its equivalence with the patched RTL, and the testbench
# on the patched RTL against the patched model
.PHONY: ci-eco ci-eco-sources ci-flow-stripe-eco ci-layout-stripe-eco ci-equiv-stripe-eco ci-function-eco

ci-eco: ci-flow-stripe-eco ci-layout-stripe-eco ci-equiv-stripe-eco ci-function-eco

ci-eco-sources:
	$(CI_START)
	$(MAKE) eco-sources
	$(CI_END)

ci-flow-stripe-eco: ci-flow-stripe ci-eco-sources
	$(CI_START)
	$(MAKE) final-stripe-eco views-stripe-eco
	$(CI_END)

ci-layout-stripe-eco: ci-flow-stripe-eco
	$(CI_START)
	$(SIGNOFF) run signoff/stripe_pipeline_eco.toml --only $(LAYOUT_CHECKS),frozen -j $(CI_LAYOUT_CORES) \
	    --out $(CI_OUT)/stripe_eco_layout
	$(CI_END)

ci-equiv-stripe-eco: ci-flow-stripe-eco
	$(CI_START)
	$(MAKE) equiv-stripe-eco
	$(CI_END)

ci-function-eco: ci-eco-sources
	$(CI_START)
	$(SIGNOFF) run signoff/stripe_pipeline_eco.toml --only design,bench -j 3 --out $(CI_OUT)/stripe_eco_function
	$(MAKE) rounding-bad
	$(CI_END)
