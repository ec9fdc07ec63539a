# ============================================================================
# spares.mk  Spare cells of each level's routed layout against its plan
# ============================================================================
# Complete clusters, every input of an unused spare tied, no tie left on a
# used one (USED spares, none in a layout that no change has taken), and a
# picture of the clusters.

.PHONY: spares-stripe spares-top

SPARE_CHECK_ENV = env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)
SPARE_DRAW_ENV  = env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF)

spares-stripe:
	mkdir -p $(STRIPE_BUILD)/checks
	$(SPARE_CHECK_ENV) DEF_IN=$(STRIPE_BUILD)/final/stripe_pipeline.def SPARE_PLAN=$(STRIPE_SPARES) \
	    REPORT=$(STRIPE_BUILD)/checks/spares.rpt USED=0 \
	    $(CHECK_TOOL) flow/checks/spares.tcl
	flow/stage.sh $(STRIPE_BUILD)/final/spares_image.stamp \
	    $(STRIPE_BUILD)/final/stripe_pipeline.def flow/meco/draw_spares.tcl -- \
	    $(SPARE_DRAW_ENV) DEF_IN=$(STRIPE_BUILD)/final/stripe_pipeline.def \
	    IMAGE=$(STRIPE_BUILD)/final/stripe_pipeline_spares.png \
	    $(PNR_DRAW_GUI) flow/meco/draw_spares.tcl

spares-top:
	mkdir -p $(TOP_BUILD)/checks
	$(SPARE_CHECK_ENV) DEF_IN=$(TOP_BUILD)/final/lbp_top.def SPARE_PLAN=$(TOP_SPARES) \
	    LEFS="$(SRAM_LEF) $(TOP_STRIPE_LEF)" REPORT=$(TOP_BUILD)/checks/spares.rpt USED=0 \
	    $(CHECK_TOOL) flow/checks/spares.tcl
	flow/stage.sh $(TOP_BUILD)/final/spares_image.stamp \
	    $(TOP_BUILD)/final/lbp_top.def flow/meco/draw_spares.tcl -- \
	    $(SPARE_DRAW_ENV) LEFS="$(SRAM_LEF) $(TOP_STRIPE_LEF)" \
	    DEF_IN=$(TOP_BUILD)/final/lbp_top.def IMAGE=$(TOP_BUILD)/final/lbp_top_spares.png \
	    $(PNR_DRAW_GUI) flow/meco/draw_spares.tcl
