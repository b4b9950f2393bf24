# ============================================================================
# path_report.tcl
# Setup slack by unit and failing path families
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

proc env_or {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $fallback
}

set_thread_count [env_or PATH_REPORT_THREADS 4]

set layout_dir [env_or LAYOUT_DIR build/layout]
set stage      $::env(PATH_REPORT_STAGE)
set out_dir    $::env(PATH_REPORT_OUT)
set sdc_file   [env_or PATH_REPORT_SDC constraints/func.sdc]
set limit      [env_or PATH_REPORT_LIMIT 0.0]
set top_paths  [env_or PATH_REPORT_PATHS 100000]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Slow corner alone
# ----------------------------------------------------------------------------

# With both corners loaded, early arrivals come from the fast corner, so the
# skew of a setup path would mix them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
if {![file exists $layout_dir/$stage.odb]} { stage_fail "no database $layout_dir/$stage.odb" }
read_db $layout_dir/$stage.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The stage database carries a built tree unless it is from placement.
if {![string match 2_* $stage]} { set ::clock_tree_built 1 }
read_constraints $sdc_file
source $platform/setRC.tcl

set spef [env_or PATH_REPORT_SPEF ""]
if {$spef ne ""} {
    read_spef $spef
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Flat names keep the RTL hierarchy with dots. The unit is the first level
# below the top, and a register loses its bit index and cell suffix.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} { return top }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2} { append unit .[lindex $parts 1] }
    regsub -all {\[[0-9]+\]} $unit {} unit
    return $unit
}

proc register_of {pin_name} {
    set name [join [lrange [split $pin_name /] 0 end-1] /]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Clock pin of the register or macro that owns a data pin, empty at a port
proc clock_pin_of {pin_name} {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$cell eq ""} { return "" }
    foreach name {CLK A_CLK} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} { return $pin }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Every endpoint's worst setup path at the slow corner
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count $top_paths \
              -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { stage_fail "no setup path found" }

set bins {-0.6 -0.4 -0.3 -0.2 -0.1 0.0 0.1 0.2 0.4 0.7 1.0 2.0}
set histogram [dict create]
set families  [dict create]
set endpoint_count 0

foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set end_pin [get_full_name [get_property $end endpoint]]
    set unit [unit_of $end_pin]
    set bin [llength $bins]
    for {set index 0} {$index < [llength $bins]} {incr index} {
        if {$slack < [lindex $bins $index]} { set bin $index; break }
    }
    dict incr histogram "$unit $bin"
    dict lappend histogram_units $unit 1
    incr endpoint_count

    if {$slack >= $limit} continue

    # cell and wire delay along the data path from the launch clock pin
    set start_pin  [get_full_name [get_property $end startpoint]]
    set launch_pin [clock_pin_of $start_pin]
    set capture_pin [clock_pin_of $end_pin]
    set launch_arrival [expr {$launch_pin eq "" ? 0.0 : [get_property $launch_pin arrival_max_rise]}]
    set capture_arrival [expr {$capture_pin eq "" ? 0.0 : [get_property $capture_pin arrival_min_rise]}]
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set previous ""
    foreach point [get_property $end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            if {$launch_pin ne ""} { set cell_delay [expr {$arrival - $launch_arrival}] }
        } elseif {[get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $arrival - $previous}]
            incr depth
        } else {
            set wire_delay [expr {$wire_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set skew [expr {$launch_pin eq "" || $capture_pin eq "" ? 0.0 : $capture_arrival - $launch_arrival}]

    set key "[register_of $start_pin] [register_of $end_pin]"
    if {![dict exists $families $key]} {
        dict set families $key [list 0 $slack $depth $cell_delay $wire_delay $skew $start_pin $end_pin]
    }
    set entry [dict get $families $key]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    dict set families $key $entry
}

# ----------------------------------------------------------------------------
# Histogram by unit
# ----------------------------------------------------------------------------

set source "Written by scripts/path_report.tcl from $layout_dir/$stage.odb, [expr {$spef eq "" ? "estimated wires" : "parasitics $spef"}], $sdc_file"

set file [open $out_dir/histogram.txt w]
puts $file $source
puts $file "Setup slack of every endpoint at the slow corner, by unit (stage $stage, $endpoint_count endpoints)"
set header [format "%-26s" unit]
foreach edge $bins {
    append header [format " %7s" "<$edge"]
}
append header [format " %7s %7s" ">=[lindex $bins end]" total]
puts $file $header
foreach unit [lsort [dict keys $histogram_units]] {
    set line [format "%-26s" $unit]
    set total 0
    for {set index 0} {$index <= [llength $bins]} {incr index} {
        set count [expr {[dict exists $histogram "$unit $index"] ? [dict get $histogram "$unit $index"] : 0}]
        append line [format " %7d" $count]
        incr total $count
    }
    append line [format " %7d" $total]
    puts $file $line
}
close $file

# ----------------------------------------------------------------------------
# Families below the limit
# ----------------------------------------------------------------------------

set rows {}
dict for {key entry} $families { lappend rows [concat $entry [list $key]] }
set rows [lsort -real -index 1 $rows]

set file [open $out_dir/families.txt w]
puts $file $source
puts $file "Path families with setup slack below $limit ns at the slow corner (stage $stage)"
puts $file "Each family is one start register and one end register, bits merged. The figures are those of its worst path."
puts $file [format "%6s %8s %5s %7s %7s %7s  %s" ends slack depth cell wire skew "start -> end (worst path)"]
foreach row $rows {
    lassign $row count slack depth cell wire skew start_pin end_pin key
    puts $file [format "%6d %8.3f %5d %7.3f %7.3f %7.3f  %s -> %s" $count $slack $depth $cell $wire $skew $start_pin $end_pin]
}
close $file
puts "path_report: $endpoint_count endpoints, [llength $rows] families below $limit ns, written to $out_dir"
