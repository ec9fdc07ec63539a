# ============================================================================
# lbp_top.mk  Layout targets of the top level
# ============================================================================

TOP_BUILD       := $(BUILD)/lbp_top
TOP_NETLIST     := $(TOP_BUILD)/synth/synth.v
TOP_SDC         := constraints/lbp_top.sdc
TOP_STRIPE_LEF  := $(BUILD)/stripe_pipeline/views/stripe_pipeline.lef
TOP_STRIPE_LIB  := $(BUILD)/stripe_pipeline/views/stripe_pipeline_slow.lib
TOP_COMMON      := flow/scripts/load.tcl flow/lbp_top/settings.tcl $(BUILD)/rules/rules.tcl $(TOP_SDC)
TOP_FLOORPLAN   := flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                   $(addprefix flow/lbp_top/,floorplan.tcl die.tcl banks.tcl partitions.tcl pins.tcl pdn.tcl)
TOP_REPORT      := flow/lbp_top/report.tcl flow/lbp_top/regions.tcl

# The partition is timed by its own view, so paths into it count in the
# placement and its reports.
TOP_ENV = env LEVEL_SETTINGS=flow/lbp_top/settings.tcl DESIGN=lbp_top \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LEFS="$(SRAM_LEF) $(TOP_STRIPE_LEF)" \
    LIBS="$(LIB_SLOW) $(SRAM_SLOW) $(TOP_STRIPE_LIB)" SDC=$(TOP_SDC) \
    RULES_TCL=$(BUILD)/rules/rules.tcl DONT_USE="$(DONT_USE)" THREADS=$(THREADS) SIGNOFF_MODE=func

TOP_DRAW = env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    LEFS="$(SRAM_LEF) $(TOP_STRIPE_LEF)"

.PHONY: floorplan-top place-top groute-top

$(TOP_STRIPE_LEF) $(TOP_STRIPE_LIB):
	$(MAKE) views-stripe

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
# Placement: capture registers, port nets and ties, global placement and
# scan chains, repair and detailed placement, then setup repair, reports and
# the static drop of the grid
# ----------------------------------------------------------------------------
place-top: floorplan-top
	flow/stage.sh $(TOP_BUILD)/place/preplace.stamp \
	    $(TOP_BUILD)/floorplan/lbp_top.odb $(TOP_COMMON) flow/lbp_top/preplace.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/floorplan/lbp_top.odb OUT_DIR=$(TOP_BUILD)/place \
	    $(PNR) flow/lbp_top/preplace.tcl
	flow/stage.sh $(TOP_BUILD)/place/global.stamp \
	    $(TOP_BUILD)/place/preplace.odb $(TOP_COMMON) \
	    flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/place/preplace.odb OUT_DIR=$(TOP_BUILD)/place \
	    $(PNR) flow/scripts/global_place.tcl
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
# Global route of the placed top: overflow, congestion and routing cuts
# ----------------------------------------------------------------------------
groute-top: place-top
	flow/stage.sh $(TOP_BUILD)/groute/groute.stamp \
	    $(TOP_BUILD)/place/lbp_top.odb $(TOP_COMMON) flow/lbp_top/groute.tcl -- \
	    $(TOP_ENV) DB_IN=$(TOP_BUILD)/place/lbp_top.odb OUT_DIR=$(TOP_BUILD)/groute \
	    $(PNR) flow/lbp_top/groute.tcl
