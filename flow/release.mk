# ============================================================================
# release.mk  Hand-off set of each level and its datasheet tables
# ============================================================================

# The signed-off build and its sign-off runs. Both may lie in another build
# folder, which is only read: everything written goes to $(BUILD).
RELEASE_FROM    ?= $(BUILD)
RELEASE_SIGNOFF ?= $(RELEASE_FROM)/signoff
RELEASE_OUT     := $(BUILD)/release
RELEASE_MODES   := func shift

# Corner names of the views and of the sign-off run's parasitics
RELEASE_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

RELEASE_ENV = env RELEASE_OUT=$(RELEASE_OUT) CORNERS="$(RELEASE_CORNERS)" MODES="$(RELEASE_MODES)" \
    TOOL_NAMES="$(TOOL_NAMES)" VERSIONS_COMMAND="$(TOOL_STEP_VERSIONS)"

.PHONY: release release-views release-views-stripe release-views-top release-checks release-collect readme-image

# ----------------------------------------------------------------------------
# Whole release: views, netlists and constraints, the checks whose figures
# the datasheet gives, then the hand-off folders, manifests and tables
# ----------------------------------------------------------------------------
release: rules
	$(MAKE) release-views
	$(MAKE) release-checks
	$(MAKE) release-collect

# ----------------------------------------------------------------------------
# Views, netlists and mode constraints from each routed database
# ----------------------------------------------------------------------------
release-views: release-views-stripe release-views-top

# Netlists with and without supplies and physical cells:
# $(call handoff_netlists,LEVEL,ROUTED_DIR,BUILD_DIR)
handoff_netlists = flow/stage.sh $(BUILD)/$(3)/handoff/netlists.stamp $(2)/$(1).odb flow/scripts/handoff.tcl -- \
    env THREADS=$(THREADS) DB_IN=$(2)/$(1).odb \
    VIEW_VERILOG=$(BUILD)/$(3)/handoff/$(1).v VIEW_PG_VERILOG=$(BUILD)/$(3)/handoff/$(1).pg.v \
    $(PNR) flow/scripts/handoff.tcl

# One mode's constraints, read on the routed parasitics at the slow corner:
# $(call handoff_sdc,LEVEL,ROUTED_DIR,LIBS,MODE,BUILD_DIR)
handoff_sdc = flow/stage.sh $(BUILD)/$(5)/handoff/$(4).stamp $(2)/$(1).odb $(2)/$(1).spef \
    constraints/$(1).sdc $(3) flow/scripts/handoff.tcl -- \
    env THREADS=$(THREADS) DB_IN=$(2)/$(1).odb SPEF=$(2)/$(1).spef LIBS="$(3)" \
    SDC=constraints/$(1).sdc SIGNOFF_MODE=$(4) VIEW_SDC=$(BUILD)/$(5)/handoff/$(1)_$(4).sdc \
    $(PNR) flow/scripts/handoff.tcl

# The build folders of the layouts handed off: each level's own flow. A
# hand-off made on another layout names its folders here; the top's routed
# database (BASE) and its GDS and views (DIR) may come from two folders.
RELEASE_STRIPE_DIR    := stripe_pipeline
RELEASE_TOP_DIR       := lbp_top
RELEASE_STRIPE_BASE   := stripe_pipeline
RELEASE_TOP_BASE      := lbp_top
RELEASE_STRIPE_ROUTED := $(RELEASE_FROM)/$(RELEASE_STRIPE_DIR)/route
RELEASE_TOP_ROUTED    := $(RELEASE_FROM)/$(RELEASE_TOP_BASE)/route
RELEASE_STRIPE_VIEWS  := $(BUILD)/$(RELEASE_STRIPE_DIR)/views
RELEASE_TOP_LIBS       = $(LIB_SLOW) $(SRAM_SLOW) $(RELEASE_STRIPE_VIEWS)/stripe_pipeline_slow.lib

release-views-stripe:
	$(MAKE) write-views-stripe STRIPE_ROUTED_DIR=$(RELEASE_STRIPE_ROUTED) STRIPE_BUILD=$(BUILD)/$(RELEASE_STRIPE_DIR)
	$(call handoff_netlists,stripe_pipeline,$(RELEASE_STRIPE_ROUTED),$(RELEASE_STRIPE_DIR))
	$(call handoff_sdc,stripe_pipeline,$(RELEASE_STRIPE_ROUTED),$(LIB_SLOW),func,$(RELEASE_STRIPE_DIR))
	$(call handoff_sdc,stripe_pipeline,$(RELEASE_STRIPE_ROUTED),$(LIB_SLOW),shift,$(RELEASE_STRIPE_DIR))
	$(RELEASE_ENV) PHASE=views LEVEL=stripe_pipeline VIEWS=$(RELEASE_STRIPE_VIEWS) \
	    HANDOFF=$(BUILD)/$(RELEASE_STRIPE_DIR)/handoff tclsh flow/release/collect.tcl

release-views-top: release-views-stripe
	$(MAKE) write-views-top TOP_ROUTED_DIR=$(RELEASE_TOP_ROUTED) TOP_BUILD=$(BUILD)/$(RELEASE_TOP_DIR) \
	    TOP_STRIPE_LEF=$(RELEASE_STRIPE_VIEWS)/stripe_pipeline.lef \
	    TOP_STRIPE_LIB=$(RELEASE_STRIPE_VIEWS)/stripe_pipeline_slow.lib \
	    TOP_STRIPE_TYP=$(RELEASE_STRIPE_VIEWS)/stripe_pipeline_typ.lib \
	    TOP_STRIPE_FAST=$(RELEASE_STRIPE_VIEWS)/stripe_pipeline_fast.lib
	$(call handoff_netlists,lbp_top,$(RELEASE_TOP_ROUTED),$(RELEASE_TOP_DIR))
	$(call handoff_sdc,lbp_top,$(RELEASE_TOP_ROUTED),$(RELEASE_TOP_LIBS),func,$(RELEASE_TOP_DIR))
	$(call handoff_sdc,lbp_top,$(RELEASE_TOP_ROUTED),$(RELEASE_TOP_LIBS),shift,$(RELEASE_TOP_DIR))
	$(RELEASE_ENV) PHASE=views LEVEL=lbp_top VIEWS=$(BUILD)/$(RELEASE_TOP_DIR)/views \
	    HANDOFF=$(BUILD)/$(RELEASE_TOP_DIR)/handoff tclsh flow/release/collect.tcl

# ----------------------------------------------------------------------------
# Compliance reports of the routed databases, scan chains of the placed
# ones, and the targets that give the clock and electromigration figures
# ----------------------------------------------------------------------------
release-checks:
	$(MAKE) compliance-stripe compliance-top \
	    STRIPE_ROUTED_DEF=$(RELEASE_FROM)/$(RELEASE_STRIPE_DIR)/final/stripe_pipeline.def \
	    TOP_ROUTED_DEF=$(RELEASE_FROM)/$(RELEASE_TOP_BASE)/final/lbp_top.def \
	    STRIPE_VIEW_LEF=$(RELEASE_STRIPE_VIEWS)/stripe_pipeline.lef \
	    STRIPE_CHECK_DIR=$(BUILD)/$(RELEASE_STRIPE_DIR)/checks TOP_CHECK_DIR=$(BUILD)/$(RELEASE_TOP_DIR)/checks
	$(MAKE) check-floorplan-stripe check-floorplan-top \
	    STRIPE_PLACED_DEF=$(RELEASE_FROM)/$(RELEASE_STRIPE_BASE)/place/stripe_pipeline.def \
	    TOP_PLACED_DEF=$(RELEASE_FROM)/$(RELEASE_TOP_BASE)/place/lbp_top.def
	$(MAKE) targets-stripe targets-top \
	    STRIPE_ROUTED_DEF=$(RELEASE_FROM)/$(RELEASE_STRIPE_DIR)/final/stripe_pipeline.def \
	    TOP_ROUTED_DEF=$(RELEASE_FROM)/$(RELEASE_TOP_BASE)/final/lbp_top.def \
	    STRIPE_VIEW_LEF=$(RELEASE_STRIPE_VIEWS)/stripe_pipeline.lef TOP_CHECK_STRIPE_VIEWS=$(RELEASE_STRIPE_VIEWS) \
	    STRIPE_CHECK_DIR=$(BUILD)/$(RELEASE_STRIPE_DIR)/checks TOP_CHECK_DIR=$(BUILD)/$(RELEASE_TOP_DIR)/checks \
	    STRIPE_SIGNOFF_DIR=$(RELEASE_SIGNOFF)/$(RELEASE_STRIPE_DIR) TOP_SIGNOFF_DIR=$(RELEASE_SIGNOFF)/$(RELEASE_TOP_DIR)

# ----------------------------------------------------------------------------
# Hand-off folders, manifests, committed copies and datasheet tables
# ----------------------------------------------------------------------------
# Each level's sign-off run must have read this build's DEF, GDS and
# netlist, and the top's run the partition's views and GDS handed off here.
release-collect:
	$(RELEASE_ENV) LEVEL=stripe_pipeline ROUTED=$(RELEASE_FROM)/$(RELEASE_STRIPE_DIR) \
	    RUN_DIR=$(RELEASE_STRIPE_DIR) SIGNOFF_RUN=$(RELEASE_SIGNOFF)/$(RELEASE_STRIPE_DIR) \
	    VIEWS=$(RELEASE_STRIPE_VIEWS) HANDOFF=$(BUILD)/$(RELEASE_STRIPE_DIR)/handoff \
	    CHECKS=$(BUILD)/$(RELEASE_STRIPE_DIR)/checks RUN_INPUTS="" \
	    tclsh flow/release/collect.tcl
	$(RELEASE_ENV) LEVEL=lbp_top ROUTED=$(RELEASE_FROM)/$(RELEASE_TOP_BASE) RUN_DIR=$(RELEASE_TOP_BASE) GDS_ROUTED=$(RELEASE_FROM)/$(RELEASE_TOP_DIR) \
	    GDS_RUN_DIR=$(RELEASE_TOP_DIR) SIGNOFF_RUN=$(RELEASE_SIGNOFF)/$(RELEASE_TOP_DIR) \
	    VIEWS=$(BUILD)/$(RELEASE_TOP_DIR)/views HANDOFF=$(BUILD)/$(RELEASE_TOP_DIR)/handoff \
	    CHECKS=$(BUILD)/$(RELEASE_TOP_DIR)/checks \
	    RUN_INPUTS="build/$(RELEASE_STRIPE_DIR)/final/stripe_pipeline.gds=$(RELEASE_FROM)/$(RELEASE_STRIPE_DIR)/final/stripe_pipeline.gds \
	    $(foreach view,stripe_pipeline.lef stripe_pipeline_slow.lib stripe_pipeline_typ.lib stripe_pipeline_fast.lib,build/$(RELEASE_STRIPE_DIR)/views/$(view)=$(RELEASE_STRIPE_VIEWS)/$(view))" \
	    tclsh flow/release/collect.tcl
	env DEF=$(RELEASE_FROM)/$(RELEASE_TOP_BASE)/final/lbp_top.def OUT=doc/integration/pins.rst \
	    tclsh flow/release/pin_map.tcl
	env RELEASE_OUT=$(RELEASE_OUT) SIGNOFF=$(RELEASE_SIGNOFF) BUILD=$(BUILD) ROUTED=$(RELEASE_FROM) \
	    RUNS="lbp_top=$(RELEASE_TOP_DIR) stripe_pipeline=$(RELEASE_STRIPE_DIR)" \
	    DEF_DIRS="lbp_top=$(RELEASE_TOP_BASE) stripe_pipeline=$(RELEASE_STRIPE_DIR)" \
	    DEF=$(RELEASE_FROM)/$(RELEASE_TOP_BASE)/final/lbp_top.def RULES_TCL=$(BUILD)/rules/rules.tcl \
	    PENDING=signoff/pending OUT_DIR=doc/integration \
	    tclsh flow/release/datasheet.tcl

# ----------------------------------------------------------------------------
# README picture: the routed top's picture at 1,200 pixels wide
# ----------------------------------------------------------------------------
# A palette of 256 colours without dithering keeps the file near 260 kB. The
# date chunks are left out so that the same picture gives the same file.
README_IMAGE_FULL := doc/images/lbp_top_route.png
README_IMAGE      := doc/images/lbp_top_route_small.png
IMAGE_CONVERT     ?= convert

readme-image: $(README_IMAGE)

$(README_IMAGE): $(README_IMAGE_FULL)
	$(IMAGE_CONVERT) $< -resize 1200x +dither -colors 256 \
	    -set comment 'Generated by make readme-image from $<' \
	    -define png:exclude-chunk=date,time $@
