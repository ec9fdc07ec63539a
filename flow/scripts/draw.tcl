# ============================================================================
# draw.tcl  Picture of a placed level
# ============================================================================
# Environment: TECH_LEF, CELL_LEF, LEFS, DEF_IN, IMAGE

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF_IN)

# The supply nets would hide the cells
save_image -resolution 1.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
