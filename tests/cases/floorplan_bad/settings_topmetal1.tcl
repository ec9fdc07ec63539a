# ============================================================================
# settings_topmetal1.tcl  Settings routing signals up to TopMetal1
# ============================================================================

set signal_layers    Metal2-TopMetal1
set clock_layers     Metal4-Metal5

set_routing_layers -signal $signal_layers -clock $clock_layers
