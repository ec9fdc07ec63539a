# ============================================================================
# results.tcl  Items, verdicts and the report of the own checks
# ============================================================================
# A failed item whose key is a row of the pending list prints as OPEN and
# does not fail the run. The report goes to the file named by ::report.

set results {}

proc record {key pass figure target} {
    lappend ::results [list $key $pass $figure $target]
}

proc detail {text} {
    puts "  $text"
}

# The body's last command, or its return, gives {pass figure}. An error in
# the body, such as a missing instance or an unparsed file, fails the item.
proc item {key target body} {
    set code [catch {uplevel 1 $body} outcome]
    if {$code == 1} {
        detail "$key: $outcome"
        record $key 0 error $target
        return
    }
    lassign $outcome pass figure
    record $key $pass $figure $target
}

proc environment {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
    return $::env($name)
}

proc finish {} {
    set listed {}
    if {[info exists ::env(PENDING)] && [file readable $::env(PENDING)]} {
        set in [open $::env(PENDING)]
        foreach line [split [read $in] \n] {
            set line [string trim $line]
            if {$line ne "" && ![string match #* $line]} {
                dict set listed [lindex [regexp -inline {^\S+} $line] 0] 1
            }
        }
        close $in
    }

    set lines {}
    lassign {0 0 0} passed failed open
    foreach result $::results {
        lassign $result key pass figure target
        if {$pass} {
            set verdict PASS
            incr passed
        } elseif {[dict exists $listed $key]} {
            set verdict OPEN
            incr open
        } else {
            set verdict FAIL
            incr failed
        }
        lappend lines "$verdict $key $figure $target"
    }
    lappend lines "$passed passed, [expr {$failed + $open}] failed"

    set report [open $::report w]
    foreach line $lines {
        puts $report $line
        puts $line
    }
    close $report
    if {$open > 0} {
        puts "$open of the failed items are listed in [file tail $::env(PENDING)]"
    }
    exit [expr {$failed > 0}]
}
