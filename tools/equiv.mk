# ============================================================================
# equiv.mk  Equivalence of each level's last netlist with its RTL
# ============================================================================

.PHONY: equiv-stripe

equiv-stripe:
	tools/equiv.sh stripe_pipeline $(BUILD)/stripe_pipeline/final/stripe_pipeline.v \
	    $(BUILD)/stripe_pipeline/synth/stages $(BUILD)/equiv/stripe_pipeline $(LIB_SLOW) $(STRIPE_FILES)
