# ============================================================================
# flat_timing.tcl  Flat timing of the top with its partitions expanded
# ============================================================================
# Environment of a session (sta): ROLE=session, ANALYSIS (flat or views),
# MODE, CORNER, OUT_DIR, TOP_NETLIST, STRIPE_NETLIST, FLAT_SPEF_<corner>,
# TOP_SPEF_<corner>, STRIPE_SPEF_<corner>, STRIPE_VIEW_<corner>,
# LIBS_<corner>, SDC, INSTANCES.
# Environment of the summary (tclsh): ROLE=summary, MODES, CORNERS, OUT_DIR,
# REPORT, PENDING.

set script_dir [file dirname [file normalize [info script]]]

proc environment {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc readable {name path} {
    if {![file readable $path]} {
        error "$name $path is not readable"
    }
    return $path
}

# ============================================================================
# Session: one analysis, mode and corner
# ============================================================================
proc session {} {
    set out_dir  [environment OUT_DIR]
    set analysis [environment ANALYSIS]
    set mode     [environment MODE]
    set corner   [environment CORNER]
    set name     ${analysis}_${mode}_${corner}
    file mkdir $out_dir
    set ::result_file [file join $out_dir $name.result]
    set ::result {}
    set ::floating {}
    file delete $::result_file

    if {[catch {session_body $analysis $mode $corner [file join $out_dir $name]} message]} {
        puts "flat_timing: $name: $message"
        dict set ::result error $message
        write_result
        exit 1
    }
    dict set ::result complete 1
    write_result
    exit 0
}

proc write_result {} {
    set out [open $::result_file w]
    dict for {key value} $::result {
        puts $out [list $key $value]
    }
    close $out
}

# {unannotated drivers} {partially annotated drivers} of the design. An
# output pin on no net or on a net with no load, such as an unused spare
# gate's, drives nothing and has no parasitics to annotate, so it is counted
# apart in ::floating.
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    set partial {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
            set net [get_nets -quiet -of_objects [get_pins $driver]]
            if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net]] <= 1
                                        && [llength [get_ports -quiet -of_objects $net]] == 0)} {
                dict set ::floating $driver 1
                continue
            }
            lappend $section $driver
        } elseif {[regexp {^  \S} $line] || [string trim $line] eq ""} {
            continue
        } else {
            error "unparsed line of report_parasitic_annotation: $line"
        }
    }
    list $unannotated $partial
}

# read_spef with its warnings made errors, since a warning means a net or
# pin of the SPEF that the design lacks. The redirection runs its body in a
# frame of its own and returns an error message as its result, so the
# command is built as a list and only a result of 1 passes.
proc read_parasitics {path} {
    set status [with_output_to_variable text [list read_spef $path]]
    set messages [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
    if {[llength $messages] > 0} {
        error "read_spef $path: [llength $messages] warnings or errors, the first: [lindex $messages 0]"
    }
    if {$status ne "1"} {
        error "read_spef $path failed: $status"
    }
}

proc count_under {drivers prefix} {
    set count 0
    foreach driver $drivers {
        if {[string match $prefix/* $driver]} {
            incr count
        }
    }
    return $count
}

# Slack, start and end of the worst path of one side, optionally through pins
proc worst_path {side through {from {}}} {
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $through] > 0} {
        lappend options -through $through
    }
    if {[llength $from] > 0} {
        lappend options -from $from
    }
    set worst ""
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        return [list none - -]
    }
    lset worst 0 [format %.3f [lindex $worst 0]]
    return $worst
}

proc session_body {analysis mode corner stem} {
    set instances [environment INSTANCES]
    if {$analysis ni {flat views}} {
        error "ANALYSIS must be flat or views, not '$analysis'"
    }
    set top_spef    [environment TOP_SPEF_$corner]
    set stripe_spef [environment STRIPE_SPEF_$corner]
    set spef [expr {$analysis eq "flat" ? [environment FLAT_SPEF_$corner] : $top_spef}]
    dict set ::result spef        $spef
    dict set ::result top_spef    $top_spef
    dict set ::result stripe_spef $stripe_spef

    # ------------------------------------------------------------------------
    # Libraries and netlists
    # ------------------------------------------------------------------------
    foreach lib [environment LIBS_$corner] {
        read_liberty [readable "Liberty" $lib]
    }
    read_verilog [readable TOP_NETLIST [environment TOP_NETLIST]]
    if {$analysis eq "flat"} {
        read_verilog [readable STRIPE_NETLIST [environment STRIPE_NETLIST]]
    } else {
        read_liberty [readable STRIPE_VIEW_$corner [environment STRIPE_VIEW_$corner]]
    }
    link_design lbp_top

    # Each partition instance must be there, and in flat timing hold cells of
    # its own
    foreach instance $instances {
        if {[llength [get_cells -quiet $instance]] != 1} {
            error "no instance $instance in the top netlist"
        }
        set inside [llength [get_cells -quiet $instance/*]]
        if {$analysis eq "flat" && $inside == 0} {
            error "$instance was not expanded to the partition's netlist"
        }
        dict set ::result cells_$instance $inside
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # In flat timing the SPEF is the join of both levels, in which every net
    # across a partition pin is one network under the top's net name.
    set drivers [lindex [unannotated_drivers] 0]
    dict set ::result drivers [llength $drivers]
    read_parasitics [readable SPEF $spef]

    # ------------------------------------------------------------------------
    # Constraints, with the clock propagated as at sign-off
    # ------------------------------------------------------------------------
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc [readable SDC [environment SDC]]
    # The SDC's set_load on the ports is timed only after the SPEF is read
    # again.
    read_parasitics $spef

    # Annotation, inside each instance and at the top
    lassign [unannotated_drivers] unannotated partial
    set inside_unannotated 0
    set inside_partial 0
    foreach instance $instances {
        set missing [expr {[count_under $unannotated $instance] + [count_under $partial $instance]}]
        dict set ::result annotated_$instance [expr {[count_under $drivers $instance] - $missing}]
        incr inside_unannotated [count_under $unannotated $instance]
        incr inside_partial     [count_under $partial $instance]
    }
    dict set ::result floating_outputs [dict size $::floating]
    dict set ::result unannotated_inside $inside_unannotated
    dict set ::result partial_inside     $inside_partial
    dict set ::result unannotated_top    [expr {[llength $unannotated] - $inside_unannotated}]
    dict set ::result partial_top        [expr {[llength $partial] - $inside_partial}]
    set listing [open $stem.unannotated w]
    puts $listing [join [lrange [concat $unannotated $partial] 0 199] \n]
    close $listing

    # ------------------------------------------------------------------------
    # Slack, and the worst paths across a partition boundary
    # ------------------------------------------------------------------------
    dict set ::result setup [format %.3f [worst_slack -max]]
    dict set ::result hold  [format %.3f [worst_slack -min]]
    dict set ::result setup_path [worst_path max {}]
    dict set ::result hold_path  [worst_path min {}]

    set boundary [get_pins [lmap instance $instances { string cat $instance /* }]]
    dict set ::result boundary_pins [llength $boundary]
    dict set ::result crossing_setup [worst_path max $boundary]
    dict set ::result crossing_hold  [worst_path min $boundary]

    # In shift, scan_en is free: its switch between shift and capture must
    # reach every scan flip-flop and clock gate within its port budget
    if {$mode eq "shift"} {
        set scan_en [get_ports scan_en]
        dict set ::result scan_en_setup [worst_path max {} $scan_en]
        dict set ::result scan_en_hold  [worst_path min {} $scan_en]
        report_checks -path_delay max -from $scan_en -digits 3 -fields {slew cap fanout} > $stem.scan_en.rpt
        report_checks -path_delay min -from $scan_en -digits 3 -fields {slew cap fanout} >> $stem.scan_en.rpt
    }

    report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $stem.setup.rpt
    report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $stem.hold.rpt
    report_checks -path_delay max -through $boundary -digits 3 -fields {slew cap fanout} > $stem.crossing.rpt
    report_checks -path_delay min -through $boundary -digits 3 -fields {slew cap fanout} >> $stem.crossing.rpt
    report_checks -path_delay max -through $boundary -group_path_count 10 -format end -digits 3 >> $stem.crossing.rpt
    report_checks -path_delay min -through $boundary -group_path_count 10 -format end -digits 3 >> $stem.crossing.rpt
}

# ============================================================================
# Summary of every session
# ============================================================================
proc read_result {path} {
    set result {}
    if {![file readable $path]} {
        return $result
    }
    set in [open $path]
    foreach line [split [read $in] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {[catch {llength $line} length] || $length != 2} {
            close $in
            error "unparsed line in $path: $line"
        }
        dict set result {*}$line
    }
    close $in
    return $result
}

# Figure of one session's item, or the reason that it has none
proc session_state {result} {
    if {[dict size $result] == 0} {
        return not_run
    }
    if {[dict exists $result error]} {
        detail "  [dict get $result error]"
        return error
    }
    if {![dict exists $result complete]} {
        return incomplete
    }
    return ""
}

proc summary {} {
    set out_dir [environment OUT_DIR]
    file mkdir [file dirname $::report]

    set sources {}
    foreach mode [environment MODES] {
        foreach corner [environment CORNERS] {
            set flat  [read_result [file join $out_dir flat_${mode}_${corner}.result]]
            set views [read_result [file join $out_dir views_${mode}_${corner}.result]]
            set tag ${mode}_${corner}
            detail "$mode, $corner corner"
            set state [session_state $flat]
            if {[dict exists $flat top_spef]} {
                dict lappend sources top:[dict get $flat top_spef] $corner
                dict lappend sources stripe:[dict get $flat stripe_spef] $corner
            }

            # Annotation
            item flat_timing_annotation_$tag "every driver of the flat design fully annotated by the joined SPEF" {
                if {$state ne ""} {
                    return [list 0 $state]
                }
                set empty {}
                dict for {key value} $flat {
                    if {[string match annotated_* $key]} {
                        if {$value == 0} {
                            lappend empty [string range $key 10 end]
                        }
                    }
                }
                set missing [expr {[dict get $flat unannotated_inside] + [dict get $flat partial_inside] \
                    + [dict get $flat unannotated_top] + [dict get $flat partial_top]}]
                detail "  [dict get $flat spef], joined from [dict get $flat top_spef] and [dict get $flat stripe_spef]"
                detail "  [join [lmap instance [lsort [dict keys $flat annotated_*]] { string cat [string range $instance 10 end] " " [dict get $flat $instance] }] {, }] drivers fully annotated"
                detail "  unannotated drivers: [dict get $flat unannotated_inside] inside the partitions, [dict get $flat unannotated_top] at the top; partly annotated: [dict get $flat partial_inside] inside, [dict get $flat partial_top] at the top, of [dict get $flat drivers]"
                detail "  output pins with no load, left out as driving nothing: [dict get $flat floating_outputs]"
                if {[llength $empty] > 0} {
                    detail "  no driver annotated in [join $empty {, }]"
                }
                list [expr {$missing == 0 && [llength $empty] == 0}] $missing/[dict get $flat drivers]
            }

            # Slack
            foreach side {setup hold} {
                item flat_timing_${side}_$tag "worst $side slack at least 0 ns" {
                    if {$state ne ""} {
                        return [list 0 $state]
                    }
                    set slack [dict get $flat $side]
                    lassign [dict get $flat ${side}_path] path_slack start end
                    detail "  worst $side $slack ns, $start to $end"
                    list [expr {$slack >= 0}] $slack
                }
            }

            # The switch of scan_en, timed in shift alone
            if {$mode eq "shift"} {
                foreach side {setup hold} {
                    item flat_timing_scan_en_${side}_$tag "paths from scan_en timed, worst $side slack at least 0 ns" {
                        if {$state ne ""} {
                            return [list 0 $state]
                        }
                        if {![dict exists $flat scan_en_$side]} {
                            return [list 0 not_reported]
                        }
                        lassign [dict get $flat scan_en_$side] slack start end
                        if {$slack eq "none"} {
                            detail "  no $side path from scan_en: its switch is not timed"
                            return [list 0 untimed]
                        }
                        detail "  worst $side from scan_en $slack ns, to $end"
                        list [expr {$slack >= 0}] $slack
                    }
                }
            }

            # Paths across a boundary, against the top's view-based timing
            item flat_timing_views_$tag "reported: flat against view-based timing of the same top" {
                if {$state ne ""} {
                    return [list 0 $state]
                }
                set views_state [session_state $views]
                if {$views_state ne ""} {
                    return [list 0 views_$views_state]
                }
                detail [format "  %-26s %10s %10s %10s" "" flat views difference]
                foreach key {setup hold crossing_setup crossing_hold} {
                    set flat_slack  [lindex [dict get $flat $key] 0]
                    set views_slack [lindex [dict get $views $key] 0]
                    set difference -
                    if {[string is double -strict $flat_slack] && [string is double -strict $views_slack]} {
                        set difference [format %+.3f [expr {$flat_slack - $views_slack}]]
                    }
                    detail [format "  %-26s %10s %10s %10s" "worst [string map {_ " "} $key]" $flat_slack $views_slack $difference]
                }
                foreach key {crossing_setup crossing_hold} {
                    lassign [dict get $flat $key] slack start end
                    detail "  flat [string map {_ " "} $key]: $start to $end"
                    lassign [dict get $views $key] slack start end
                    detail "  views [string map {_ " "} $key]: $start to $end"
                }
                set difference [expr {[dict get $flat setup] - [dict get $views setup]}]
                list 1 [format %+.3f $difference]
            }
        }
    }

    # Each corner's own extraction at both levels
    item flat_timing_parasitics "each corner timed with its own extraction of both levels" {
        set timed {}
        set shared {}
        dict for {source corners} $sources {
            set corners [lsort -unique $corners]
            detail "[string map {: " parasitics: "} $source] at [join $corners {, }]"
            lappend timed {*}$corners
            if {[llength $corners] > 1} {
                lappend shared $source
            }
        }
        if {[llength [lsort -unique $timed]] != [llength [environment CORNERS]]} {
            return [list 0 not_run]
        }
        if {[llength $shared] > 0} {
            detail "one SPEF read at several corners: [join $shared {, }]"
            return [list 0 shared]
        }
        list 1 per_corner
    }
    finish
}

# ============================================================================
# Role
# ============================================================================
if {[catch {environment ROLE} role]} {
    puts "flat_timing: $role"
    exit 1
}
switch -- $role {
    session { session }
    summary {
        if {[catch {environment REPORT} report]} {
            puts "flat_timing: $report"
            exit 1
        }
        source [file join $script_dir results.tcl]
        summary
    }
    default {
        puts "flat_timing: ROLE must be session or summary, not '$role'"
        exit 1
    }
}
