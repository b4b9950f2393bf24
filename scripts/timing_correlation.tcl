# ============================================================================
# timing_correlation.tcl
# Slow-corner setup paths of one database, for comparison
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
set ::stage_input $::env(CORRELATION_STAGE)
set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count $::env(CORRELATION_THREADS)

set out   $::env(CORRELATION_OUT)
set count $::env(CORRELATION_COUNT)
file mkdir $out

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set source $::env(CORRELATION_PARASITICS)
# flow: the routed stages' own extraction, as flow/setup.tcl and
# flow/lib.tcl set it up. Any other value is a SPEF file of the slow corner.
if {$source eq "flow"} {
    read_signoff_extraction_rules
    extract_timing_parasitics
} else {
    if {![file exists $source]} { stage_fail "no parasitics file $source" }
    read_spef -corner slow $source
}

# ----------------------------------------------------------------------------
# Endpoints and paths
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

set channel [open $out/endpoints.tsv w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    puts $channel [format "%s\t%s\t%.6f" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] $slack]
}
close $channel

# The endpoints to compare are named by a file, or are the worst of this run.
if {[info exists ::env(CORRELATION_ENDPOINTS)] && $::env(CORRELATION_ENDPOINTS) ne ""} {
    set channel [open $::env(CORRELATION_ENDPOINTS)]
    set names [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
} else {
    set names [lmap path [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack] { get_full_name [get_property $path endpoint] }]
    set names [lrange $names 0 [expr {$count - 1}]]
}

file delete $out/paths.rpt
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { stage_fail "no pin or port $name" }
    report_checks -path_delay max -scenes slow -to $pin -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 4 >> $out/paths.rpt
}
puts "correlation: [llength $names] paths written to $out"
