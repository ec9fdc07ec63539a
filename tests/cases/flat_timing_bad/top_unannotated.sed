# ============================================================================
# top_unannotated.sed  Twelve top drivers left without parasitics
# ============================================================================
s/^unannotated_top 0$/unannotated_top 12/
