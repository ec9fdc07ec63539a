# ============================================================================
# lbp_top.mk  Layout targets of the top level
# ============================================================================

TOP_BUILD       := $(BUILD)/lbp_top
TOP_NETLIST     := $(TOP_BUILD)/synth/synth.v
TOP_SDC         := constraints/lbp_top.sdc
TOP_STRIPE_LEF  := $(BUILD)/stripe_pipeline/views/stripe_pipeline.lef
TOP_STRIPE_LIB  := $(BUILD)/stripe_pipeline/views/stripe_pipeline_slow.lib
TOP_STRIPE_FAST := $(BUILD)/stripe_pipeline/views/stripe_pipeline_fast.lib
TOP_STRIPE_GDS  := $(BUILD)/stripe_pipeline/final/stripe_pipeline.gds
TOP_COMMON      := flow/scripts/load.tcl flow/lbp_top/settings.tcl $(BUILD)/rules/rules.tcl $(TOP_SDC)
TOP_FLOORPLAN   := flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                   $(addprefix flow/lbp_top/,floorplan.tcl die.tcl banks.tcl partitions.tcl pins.tcl pdn.tcl)
TOP_REPORT      := flow/lbp_top/report.tcl flow/lbp_top/regions.tcl

# Repair strings the smallest buffer along the long crossbar wires, eight to
# ten in a row between a partition or the spine and a bank, at 0.3 to 0.45 ns
# each in the slow corner. The top's repairs therefore start from buf_2. The
# sizing after the tree also left inv_1 driving up to 180 fF on the write
# lines' select trees, which setup repair then buffered again, so the top's
# inverters start from inv_2.
TOP_DONT_USE := $(DONT_USE) sg13g2_buf_1 sg13g2_inv_1

# The partition is timed by its own view, so paths into it count in the
# placement and its reports.
TOP_ENV = env LEVEL_SETTINGS=flow/lbp_top/settings.tcl DESIGN=lbp_top \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LEFS="$(SRAM_LEF) $(TOP_STRIPE_LEF)" \
    LIBS="$(LIB_SLOW) $(SRAM_SLOW) $(TOP_STRIPE_LIB)" SDC=$(TOP_SDC) \
    RULES_TCL=$(BUILD)/rules/rules.tcl DONT_USE="$(TOP_DONT_USE)" THREADS=$(THREADS) SIGNOFF_MODE=func

TOP_DRAW = env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    LEFS="$(SRAM_LEF) $(TOP_STRIPE_LEF)"

.PHONY: floorplan-top place-top groute-top cts-top route-top final-top

# The partition's stages are checked once on every use, so that a change of
# its inputs rebuilds its GDS and views before the top reads them.
.PHONY: stripe-current

stripe-current:
	$(MAKE) final-stripe views-stripe

$(TOP_STRIPE_LEF) $(TOP_STRIPE_LIB) $(TOP_STRIPE_FAST) $(TOP_STRIPE_GDS): stripe-current ;

# ----------------------------------------------------------------------------
# Floorplan: die, banks, partitions, pins, scan swap and power grid
# ----------------------------------------------------------------------------
floorplan-top: rules synth-top $(TOP_STRIPE_LEF) $(TOP_STRIPE_LIB)
	flow/stage.sh $(TOP_BUILD)/floorplan/floorplan.stamp \
	    $(TOP_NETLIST) $(TOP_STRIPE_LEF) $(TOP_STRIPE_LIB) $(TOP_COMMON) $(TOP_FLOORPLAN) -- \
	    $(TOP_ENV) NETLIST=$(TOP_NETLIST) OUT_DIR=$(TOP_BUILD)/floorplan \
	    $(PNR) flow/scripts/floorplan.tcl
	flow/stage.sh $(TOP_BUILD)/floorplan/report.stamp \
	    $(TOP_BUILD)/floorplan/lbp_top.odb $(TOP_COMMON) $(TOP_REPORT) -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/floorplan/lbp_top.odb OUT_DIR=$(TOP_BUILD)/floorplan \
	    $(PNR) flow/lbp_top/report.tcl
	flow/stage.sh $(TOP_BUILD)/floorplan/image.stamp \
	    $(TOP_BUILD)/floorplan/lbp_top.def flow/scripts/draw.tcl -- \
	    $(TOP_DRAW) DEF_IN=$(TOP_BUILD)/floorplan/lbp_top.def IMAGE=$(TOP_BUILD)/floorplan/lbp_top_floorplan.png \
	    $(PNR_DRAW) flow/scripts/draw.tcl

# ----------------------------------------------------------------------------
# Placement: capture registers, port nets and ties, global placement, spare
# cells by the level's plan, and scan chains, repair and detailed
# placement, then setup repair, reports and the static drop of the grid
# ----------------------------------------------------------------------------
TOP_SPARES := flow/spares/lbp_top.tcl

place-top: floorplan-top
	flow/stage.sh $(TOP_BUILD)/place/preplace.stamp \
	    $(TOP_BUILD)/floorplan/lbp_top.odb $(TOP_COMMON) flow/lbp_top/preplace.tcl \
	    flow/lbp_top/tier_groups.tcl flow/lbp_top/regions.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/floorplan/lbp_top.odb OUT_DIR=$(TOP_BUILD)/place \
	    $(PNR) flow/lbp_top/preplace.tcl
	flow/stage.sh $(TOP_BUILD)/place/global.stamp \
	    $(TOP_BUILD)/place/preplace.odb $(TOP_COMMON) \
	    flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl \
	    $(if $(TOP_SPARES),$(TOP_SPARES) flow/scripts/spares.tcl) -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/place/preplace.odb OUT_DIR=$(TOP_BUILD)/place \
	    $(if $(TOP_SPARES),SPARE_PLAN=$(TOP_SPARES)) $(PNR) flow/scripts/global_place.tcl
	flow/stage.sh $(TOP_BUILD)/place/detail.stamp \
	    $(TOP_BUILD)/place/global.odb $(TOP_COMMON) flow/scripts/detail_place.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/place/global.odb OUT_DIR=$(TOP_BUILD)/place \
	    sh -c '$(PNR) flow/scripts/detail_place.tcl && cp $(TOP_BUILD)/place/lbp_top.odb $(TOP_BUILD)/place/detail.odb'
	flow/stage.sh $(TOP_BUILD)/place/repair.stamp \
	    $(TOP_BUILD)/place/detail.odb $(TOP_COMMON) flow/scripts/reports.tcl flow/lbp_top/repair.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/place/detail.odb OUT_DIR=$(TOP_BUILD)/place \
	    $(PNR) flow/lbp_top/repair.tcl
	flow/stage.sh $(TOP_BUILD)/place/report.stamp \
	    $(TOP_BUILD)/place/lbp_top.odb $(TOP_COMMON) $(TOP_REPORT) -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/place/lbp_top.odb OUT_DIR=$(TOP_BUILD)/place \
	    $(PNR) flow/lbp_top/report.tcl
	flow/stage.sh $(TOP_BUILD)/place/ir.stamp \
	    $(TOP_BUILD)/place/lbp_top.odb $(TOP_COMMON) flow/lbp_top/ir.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/place/lbp_top.odb OUT_DIR=$(TOP_BUILD)/place \
	    $(PNR) flow/lbp_top/ir.tcl
	flow/stage.sh $(TOP_BUILD)/place/image.stamp \
	    $(TOP_BUILD)/place/lbp_top.def flow/scripts/draw.tcl -- \
	    $(TOP_DRAW) DEF_IN=$(TOP_BUILD)/place/lbp_top.def IMAGE=$(TOP_BUILD)/place/lbp_top_place.png \
	    $(PNR_DRAW) flow/scripts/draw.tcl

# ----------------------------------------------------------------------------
# Global route of the placed top: overflow, congestion and routing cuts, and
# the nets and north-south wiring across the cuts by class
# ----------------------------------------------------------------------------
groute-top: place-top
	flow/stage.sh $(TOP_BUILD)/groute/groute.stamp \
	    $(TOP_BUILD)/place/lbp_top.odb $(TOP_COMMON) flow/lbp_top/groute.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/place/lbp_top.odb OUT_DIR=$(TOP_BUILD)/groute \
	    $(PNR) flow/lbp_top/groute.tcl
	flow/stage.sh $(TOP_BUILD)/groute/cuts.stamp \
	    $(TOP_BUILD)/groute/lbp_top.odb $(TOP_COMMON) flow/lbp_top/regions.tcl flow/lbp_top/crossbar_cuts.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/groute/lbp_top.odb OUT_DIR=$(TOP_BUILD)/groute \
	    $(PNR) flow/lbp_top/crossbar_cuts.tcl

# The plan's estimate of the north-south wiring by class for its floorplan
# candidates (plan, section 8.5); it reads no build output.
.PHONY: cut-estimate

cut-estimate:
	python3 flow/lbp_top/cut_estimate.py

# ----------------------------------------------------------------------------
# Clock tree and routing: settings, corners and hooks
# ----------------------------------------------------------------------------
# The settings from the tree on stand in a file of their own, which reads
# the placement's settings, so that changing them reruns no placement.
TOP_LAYOUT_SETTINGS := flow/lbp_top/layout_settings.tcl
TOP_HOOKS           := tools/layout_hooks.tcl
TOP_LAYOUT_COMMON    = $(TOP_COMMON) $(TOP_LAYOUT_SETTINGS) $(TOP_HOOKS) \
                       $(TOP_STRIPE_LIB) $(TOP_STRIPE_FAST)

# Setup at the slow corner and hold at the fast one, each with the SRAM's
# and the partition's view of that corner
TOP_LAYOUT_ENV = $(TOP_ENV) LEVEL_SETTINGS=$(TOP_LAYOUT_SETTINGS) LAYOUT_HOOKS=$(TOP_HOOKS) \
    CORNERS="slow fast" \
    LIBS_SLOW="$(LIB_SLOW) $(SRAM_SLOW) $(TOP_STRIPE_LIB)" \
    LIBS_FAST="$(LIB_FAST) $(SRAM_FAST) $(TOP_STRIPE_FAST)"


# ----------------------------------------------------------------------------
# Clock tree: bank clock lead, tree, trunk rule, scan enable tree, setup and
# hold repair at both corners, then the tree by sink group, a session a corner
# ----------------------------------------------------------------------------
cts-top: place-top $(TOP_STRIPE_FAST)
	flow/stage.sh $(TOP_BUILD)/cts/cts.stamp \
	    $(TOP_BUILD)/place/lbp_top.odb $(TOP_LAYOUT_COMMON) \
	    flow/scripts/cts.tcl flow/scripts/reports.tcl flow/lbp_top/cts_hooks.tcl -- \
	    $(TOP_LAYOUT_ENV) LEVEL_HOOKS=flow/lbp_top/cts_hooks.tcl \
	    DB_IN=$(TOP_BUILD)/place/lbp_top.odb OUT_DIR=$(TOP_BUILD)/cts \
	    $(PNR) flow/scripts/cts.tcl
	flow/stage.sh $(TOP_BUILD)/cts/tree_slow.stamp \
	    $(TOP_BUILD)/cts/lbp_top.odb $(TOP_LAYOUT_COMMON) flow/lbp_top/clock_report.tcl -- \
	    $(TOP_ENV) LEVEL_SETTINGS=$(TOP_LAYOUT_SETTINGS) CORNER=slow STRIPE_LIB=$(TOP_STRIPE_LIB) \
	    DB_IN=$(TOP_BUILD)/cts/lbp_top.odb OUT_DIR=$(TOP_BUILD)/cts \
	    $(PNR) flow/lbp_top/clock_report.tcl
	flow/stage.sh $(TOP_BUILD)/cts/tree_fast.stamp \
	    $(TOP_BUILD)/cts/lbp_top.odb $(TOP_LAYOUT_COMMON) flow/lbp_top/clock_report.tcl -- \
	    $(TOP_ENV) LEVEL_SETTINGS=$(TOP_LAYOUT_SETTINGS) CORNER=fast STRIPE_LIB=$(TOP_STRIPE_FAST) \
	    LIBS="$(LIB_FAST) $(SRAM_FAST) $(TOP_STRIPE_FAST)" \
	    DB_IN=$(TOP_BUILD)/cts/lbp_top.odb OUT_DIR=$(TOP_BUILD)/cts \
	    $(PNR) flow/lbp_top/clock_report.tcl

# ----------------------------------------------------------------------------
# Routing: diodes at the partition edges, global route and repair, antennas,
# fill, detailed route, extraction
# ----------------------------------------------------------------------------
route-top: cts-top
	flow/stage.sh $(TOP_BUILD)/route/route.stamp \
	    $(TOP_BUILD)/cts/lbp_top.odb $(TOP_LAYOUT_COMMON) \
	    flow/scripts/route.tcl flow/scripts/trunk_access.tcl flow/scripts/reports.tcl \
	    flow/lbp_top/route_hooks.tcl -- \
	    $(TOP_LAYOUT_ENV) LEVEL_HOOKS=flow/lbp_top/route_hooks.tcl \
	    DB_IN=$(TOP_BUILD)/cts/lbp_top.odb OUT_DIR=$(TOP_BUILD)/route \
	    $(PNR) flow/scripts/route.tcl

# ----------------------------------------------------------------------------
# Final layout: DEF, netlist and parasitics, GDS merged with the SRAM's and
# the partition's, and picture
# ----------------------------------------------------------------------------
TOP_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TOP_PLATFORM  = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
TOP_FINAL     = $(TOP_BUILD)/final
TOP_ROUTED    = $(addprefix $(TOP_BUILD)/route/lbp_top.,def v spef)

# The partition's LEF is named in full: the DEF reader looks for a relative
# path beside the DEF, and a macro that it misses only warns.
final-top: route-top $(TOP_STRIPE_GDS)
	flow/stage.sh $(TOP_FINAL)/copy.stamp $(TOP_ROUTED) -- \
	    install -D -m 644 -t $(TOP_FINAL) $(TOP_ROUTED)
	flow/stage.sh $(TOP_FINAL)/gds.stamp \
	    $(TOP_FINAL)/lbp_top.def $(TOP_STRIPE_LEF) $(TOP_STRIPE_GDS) flow/scripts/stream_gds.py -- \
	    env DEF_IN=$(TOP_FINAL)/lbp_top.def GDS_OUT=$(TOP_FINAL)/lbp_top.gds \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) CELL_GDS=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    LEFS="$(SRAM_LEF) $(abspath $(TOP_STRIPE_LEF))" GDS="$(SRAM_GDS) $(TOP_STRIPE_GDS)" \
	    LAYER_TECH=$(TOP_PLATFORM)/sg13g2.lyt LAYER_MAP=$(TOP_PLATFORM)/sg13g2.map \
	    $(TOP_PYTHON) flow/scripts/stream_gds.py
	flow/stage.sh $(TOP_FINAL)/image.stamp \
	    $(TOP_FINAL)/lbp_top.def flow/scripts/draw.tcl -- \
	    $(TOP_DRAW) DEF_IN=$(TOP_FINAL)/lbp_top.def IMAGE=$(TOP_FINAL)/lbp_top_route.png \
	    $(PNR_DRAW) flow/scripts/draw.tcl

# ----------------------------------------------------------------------------
# Views of the routed top for the chip: abstract with the reserved Metal5
# tracks open, and Liberty at each corner from the routed parasitics, a
# session a corner, each with the banks' and the partition's view of that
# corner
# ----------------------------------------------------------------------------
# The routed top may be read from another build folder (the release does).
TOP_ROUTED_DIR  ?= $(TOP_BUILD)/route
TOP_STRIPE_TYP  := $(BUILD)/stripe_pipeline/views/stripe_pipeline_typ.lib
TOP_ROUTED_VIEWS = $(TOP_ENV) SDC_FOR_VIEWS=1 DB_IN=$(TOP_ROUTED_DIR)/lbp_top.odb \
    SPEF=$(TOP_ROUTED_DIR)/lbp_top.spef
TOP_VIEW_INPUTS  = $(TOP_ROUTED_DIR)/lbp_top.odb $(TOP_ROUTED_DIR)/lbp_top.spef \
    $(TOP_COMMON) flow/scripts/views.tcl

.PHONY: views-top write-views-top

views-top: route-top
	$(MAKE) write-views-top

write-views-top:
	flow/stage.sh $(TOP_BUILD)/views/lef.stamp $(TOP_VIEW_INPUTS) -- \
	    $(TOP_ROUTED_VIEWS) VIEW_OPEN_RESERVED_TRACKS=1 VIEW_LEF=$(TOP_BUILD)/views/lbp_top.lef \
	    $(PNR) flow/scripts/views.tcl
	flow/stage.sh $(TOP_BUILD)/views/slow.stamp $(TOP_VIEW_INPUTS) $(TOP_STRIPE_LIB) -- \
	    $(TOP_ROUTED_VIEWS) LIBS="$(LIB_SLOW) $(SRAM_SLOW) $(TOP_STRIPE_LIB)" \
	    VIEW_LIB=$(TOP_BUILD)/views/lbp_top_slow.lib \
	    $(PNR) flow/scripts/views.tcl
	flow/stage.sh $(TOP_BUILD)/views/typ.stamp $(TOP_VIEW_INPUTS) $(TOP_STRIPE_TYP) -- \
	    $(TOP_ROUTED_VIEWS) LIBS="$(LIB_TYP) $(SRAM_TYP) $(TOP_STRIPE_TYP)" \
	    VIEW_LIB=$(TOP_BUILD)/views/lbp_top_typ.lib \
	    $(PNR) flow/scripts/views.tcl
	flow/stage.sh $(TOP_BUILD)/views/fast.stamp $(TOP_VIEW_INPUTS) $(TOP_STRIPE_FAST) -- \
	    $(TOP_ROUTED_VIEWS) LIBS="$(LIB_FAST) $(SRAM_FAST) $(TOP_STRIPE_FAST)" \
	    VIEW_LIB=$(TOP_BUILD)/views/lbp_top_fast.lib \
	    $(PNR) flow/scripts/views.tcl

# ----------------------------------------------------------------------------
# Trial layouts of the run records: a patch from runs/trials applied to a
# copy of the checkout, taken to global route in a build folder of its own
# ----------------------------------------------------------------------------
TRIAL_DIR = $(BUILD)/trials/$(TRIAL)

.PHONY: trial-top

trial-top:
	@test -n "$(TRIAL)" || { echo "trial-top: TRIAL is not set"; exit 1; }
	@test -f runs/trials/$(TRIAL).patch || { echo "trial-top: no runs/trials/$(TRIAL).patch"; exit 1; }
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)/source $(TRIAL_DIR)/build
	git ls-files -z | xargs -0 cp --parents -t $(TRIAL_DIR)/source
	patch -p1 --quiet -d $(TRIAL_DIR)/source < runs/trials/$(TRIAL).patch
	ln -s ../build $(TRIAL_DIR)/source/build
	$(MAKE) -C $(TRIAL_DIR)/source groute-top THREADS=$(THREADS)
