# ============================================================================
# equiv.mk  Equivalence of each level's last netlist with its RTL
# ============================================================================

EQUIV_TOP_NETLIST ?= $(BUILD)/lbp_top/final/lbp_top.v
EQUIV_WORK        ?= $(BUILD)/equiv/lbp_top

.PHONY: equiv equiv-stripe equiv-top equiv-top-bad equiv-stripe-eco equiv-top-eco

equiv: equiv-stripe equiv-top

equiv-stripe:
	tools/equiv.sh stripe_pipeline $(BUILD)/stripe_pipeline/final/stripe_pipeline.v \
	    $(BUILD)/stripe_pipeline/synth/stages $(BUILD)/equiv/stripe_pipeline "$(LIB_SLOW)" $(STRIPE_FILES)

# The banks are compared at their pins and the partitions, proved on their
# own, are black boxes. The top's scan_out comes from u_stripe3 in both
# designs, so it stays in the proof.
equiv-top:
	EQUIV_BOXES=stripe_pipeline EQUIV_REMOVE_PORTS= \
	tools/equiv.sh lbp_top $(EQUIV_TOP_NETLIST) \
	    $(BUILD)/lbp_top/synth/stages $(EQUIV_WORK) "$(LIB_SLOW) $(SRAM_SLOW)" $(TOP_FILES)

# One gate of a copy of the top netlist changed, which the proof must reject
equiv-top-bad:
	env BUILD=$(BUILD) NETLIST=$(EQUIV_TOP_NETLIST) tests/equiv_top_bad.sh

# The ECO partition against the patched RTL, and the top with the patched
# sources, whose partitions stay black boxes
equiv-stripe-eco:
	tools/equiv.sh stripe_pipeline $(STRIPE_ECO)/final/stripe_pipeline.v \
	    $(STRIPE_ECO)/synth/stages $(BUILD)/equiv/stripe_pipeline_eco "$(LIB_SLOW)" $(ECO_STRIPE_FILES)

equiv-top-eco:
	EQUIV_BOXES=stripe_pipeline EQUIV_REMOVE_PORTS= \
	tools/equiv.sh lbp_top $(EQUIV_TOP_NETLIST) \
	    $(BUILD)/lbp_top/synth/stages $(BUILD)/equiv/lbp_top_eco "$(LIB_SLOW) $(SRAM_SLOW)" $(ECO_TOP_FILES)

# Release 1.6: the spare bases against release 1.5's RTL, the metal-only ECO
# against the patched RTL. The spare cells read only ties and the scan path,
# so with scan_en held low the proof drops them.
.PHONY: equiv-stripe-spare equiv-top-spare equiv-stripe-meco equiv-top-meco

equiv-stripe-spare:
	tools/equiv.sh stripe_pipeline $(STRIPE_SPARE)/final/stripe_pipeline.v \
	    $(STRIPE_ECO)/synth/stages $(BUILD)/equiv/stripe_pipeline_spare "$(LIB_SLOW)" $(ECO_STRIPE_FILES)

equiv-stripe-meco:
	tools/equiv.sh stripe_pipeline $(STRIPE_MECO)/final/stripe_pipeline.v \
	    $(STRIPE_MECO)/synth/stages $(BUILD)/equiv/stripe_pipeline_meco "$(LIB_SLOW)" $(MECO_STRIPE_FILES)

equiv-top-spare:
	EQUIV_BOXES=stripe_pipeline EQUIV_REMOVE_PORTS= \
	tools/equiv.sh lbp_top $(TOP_SPARE)/final/lbp_top.v \
	    $(BUILD)/lbp_top/synth/stages $(BUILD)/equiv/lbp_top_spare "$(LIB_SLOW) $(SRAM_SLOW)" $(ECO_TOP_FILES)

equiv-top-meco:
	EQUIV_BOXES=stripe_pipeline EQUIV_REMOVE_PORTS= \
	tools/equiv.sh lbp_top $(TOP_SPARE)/final/lbp_top.v \
	    $(BUILD)/lbp_top/synth/stages $(BUILD)/equiv/lbp_top_meco "$(LIB_SLOW) $(SRAM_SLOW)" \
	    $(addprefix $(MECO_SRC)/,$(TOP_FILES))
