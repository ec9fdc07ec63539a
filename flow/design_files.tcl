# ============================================================================
# design_files.tcl  Prints one key of a design description
# ============================================================================
# usage: tclsh flow/design_files.tcl DESIGN.json KEY [SUBKEY]
package require json

lassign $argv design_file key subkey
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

if {![dict exists $design $key]} {
    puts stderr "design_files.tcl: $design_file has no key $key"
    exit 2
}
set value [dict get $design $key]
if {$subkey ne ""} {
    set value [dict get $value $subkey]
}
puts [join $value " "]
