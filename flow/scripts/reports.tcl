# ============================================================================
# reports.tcl  Timing, clock and area reports of a stage
# ============================================================================

# Text that a report command prints
proc report_text {args} {
    with_output_to_variable text $args
    return $text
}

# Worst slack of one corner and side, from the worst path's report
proc corner_slack {corner side} {
    set text [report_text report_checks -path_delay $side -corner $corner -format end -digits 3]
    set slacks [lmap {match slack} [regexp -all -inline {(-?\d+\.\d+)\s+\(?(?:MET|VIOLATED)} $text] { set slack }]
    if {[llength $slacks] == 0} {
        return "none"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Reports into out_dir, and a summary table of both sides at every corner
proc stage_reports {out_dir corners} {
    report_checks -path_delay max -group_path_count 10 -digits 3 \
        -fields {slew cap fanout} > [file join $out_dir timing_setup.rpt]
    report_checks -path_delay min -group_path_count 10 -digits 3 \
        -fields {slew cap fanout} > [file join $out_dir timing_hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $out_dir electrical.rpt]
    report_clock_skew -digits 3                > [file join $out_dir clock.rpt]
    report_clock_skew -hold -digits 3          >> [file join $out_dir clock.rpt]
    report_clock_latency -digits 3             >> [file join $out_dir clock.rpt]
    report_design_area                         > [file join $out_dir area.rpt]

    set summary [open [file join $out_dir summary.rpt] w]
    puts $summary [format "%-8s %10s %10s" corner setup hold]
    foreach corner $corners {
        puts $summary [format "%-8s %10s %10s" $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
    }
    puts $summary ""
    puts $summary [report_text report_tns -max -digits 3]
    puts $summary [report_text report_tns -min -digits 3]
    foreach corner $corners {
        puts $summary "$corner:"
        puts $summary [report_text report_clock_latency -corner $corner -digits 3]
    }
    puts $summary [report_text report_design_area]
    close $summary
}
