# ============================================================================
# scan_swap.tcl  Every flip-flop replaced by its scan twin
# ============================================================================
# Level variables: scan_enable_port (the net that drives every SCE pin)

set scan_block [ord::get_db_block]
set scan_enable_net [[$scan_block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------------
# Scan twin of each flip-flop master
# ----------------------------------------------------------------------------
# sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1 and so on. A master whose twin is
# missing from the libraries stops the run, since it would leave a flop
# outside the chains.
set scan_twins {}
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $scan_twins $name]} {
        continue
    }
    if {![regexp {^(sg13g2_)(df\w+)$} $name -> prefix rest]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${prefix}s$rest]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: $name has no scan twin ${prefix}s$rest"
    }
    dict set scan_twins $name $twin
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The instance is rebuilt under its own name, because the twin has two more
# pins and odb swaps only masters with equal pins. SCD stays open until the
# chains are stitched after global placement.
set scan_swapped 0
foreach inst [$scan_block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
        continue
    }
    set inst_name   [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $scan_block [dict get $scan_twins $name] $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    incr scan_swapped
}

set scan_left 0
foreach inst [$scan_block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        incr scan_left
    }
}
if {$scan_left > 0} {
    error "scan_swap.tcl: $scan_left flip-flops are left without scan"
}
puts "scan_swap: $scan_swapped flip-flops swapped to scan twins"
