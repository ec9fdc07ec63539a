# ============================================================================
# boundary_partial.sed  Drivers at the partition pins only partly annotated
# ============================================================================
s/^partial_inside 0$/partial_inside 752/
s/^partial_top 0$/partial_top 554/
