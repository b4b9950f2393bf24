# ============================================================================
# lib.tcl
# Shared steps of the layout stages
# ============================================================================

proc stage_fail {message} {
    puts "ERROR: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Object queries are wrapped while the SDC is read, so that a pattern which
# matches nothing stops the stage. The tool itself only warns.
proc read_constraints {file} {
    set ::unmatched_queries {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::unwrapped_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::unwrapped_QUERY {*}$args]]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched_queries "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unwrapped_$query ::$query
    }
    if {$status} { stage_fail "reading $file: $message" }
    foreach query $::unmatched_queries { puts "ERROR: constraint matches nothing: $query" }
    if {[llength $::unmatched_queries]} { stage_fail "[llength $::unmatched_queries] constraints match nothing" }
}

# Pins that match one of the exempt patterns (such as SCD before the chains
# are stitched) are listed but do not fail the stage.
proc check_constraints {report {exempt {}}} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set failing 0
    set exempted 0
    foreach line $lines {
        if {[regexp {^Warning:} $line]} {
            set heading $line
        } elseif {[regexp {^\s+(\S+)} $line -> pin]} {
            set excused 0
            foreach pattern $exempt { if {[string match $pattern $pin]} { set excused 1 } }
            if {$excused} { incr exempted } else { puts "ERROR: $heading $pin"; incr failing }
        } elseif {[string trim $line] ne ""} {
            puts "ERROR: unparsed check_setup line: $line"
            incr failing
        }
    }
    if {$failing} { stage_fail "check_setup: $failing pins or ports fail, see $report" }
    puts "check_setup: clean ($exempted exempt pins)"
}

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} { stage_fail "macro $name is not fixed" }
        if {[$inst getOrient] ni {R0 MX}} { stage_fail "macro $name has orientation [$inst getOrient]" }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x1 y1 x2 y2
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            stage_fail "macro $name lies outside the core"
        }
        foreach {other ox1 oy1 ox2 oy2} $boxes {
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { stage_fail "macros $name and $other overlap" }
        }
        lappend boxes $name {*}$corners
    }
    puts "macros: [expr {[llength $boxes] / 5}] fixed, R0/MX, inside the core, no overlap"
}

proc check_supplies {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} { stage_fail "supply $net: $message" }
    }
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { stage_fail "$open supply pins are unconnected" }
    puts "supplies: VDD and VSS connected"
}

# ----------------------------------------------------------------------------
# Clock leaves of spare flops
# ----------------------------------------------------------------------------

proc load_pins {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Leaf nets of a clock port that no clock gate lies on, and that drive only
# flip-flops: {net loads}. Nets into clock gates or macros are no leaves.
proc ungated_leaves {port} {
    set leaves {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 1
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                set leaf 0
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[$master isBlock] || [regexp {gcp_} [$master getName]]} {
                set leaf 0
            }
        }
        if {$leaf} { dict set leaves $net [llength [load_pins $net]] }
    }
    return $leaves
}

# Spare flops within the spare radius of a register of the module
proc spare_flops_near {module} {
    set block [ord::get_db_block]
    set reach [expr {$::spares(radius) * [$block getDbUnitsPerMicron]}]
    set anchors [lmap inst [$block getInsts] {
        if {[string match $module.* [$inst getName]]} { $inst getLocation } else continue
    }]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match "$::spares(prefix)*_flop" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        foreach anchor $anchors {
            if {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]) <= $reach} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The router's own check, read from its report, which stays empty when clean
proc check_route_violations {report} {
    file delete $report
    report_route_violations $report
    set text ""
    if {[file exists $report]} {
        set channel [open $report]
        set text [read $channel]
        close $channel
    }
    set violations [regexp -all -line {^\s*violation type} $text]
    puts "router violations: $violations"
    if {$violations || [string trim $text] ne ""} { stage_fail "routing violations, see $report" }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

proc save_stage {name} {
    write_db  $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells added after the grid (scan buffers, spares, repair) need this again.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# ----------------------------------------------------------------------------
# Extraction corners
# ----------------------------------------------------------------------------

# Writes a copy of the extraction rules with every capacitance scaled by
# factor. Resistance tables (RESOVER) and the last column of the others stay.
proc scaled_extraction_rules {source factor target} {
    set input [open $source]
    set output [open $target w]
    set kind ""
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            puts $output $line
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 4 && $kind ne "RESOVER" && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    if {$scaled == 0} { stage_fail "no capacitance found in $source" }
    return $target
}

# Rules and engine of the routed stages' extraction, the sign-off's slow
# corner as settings.tcl gives it
proc read_signoff_extraction_rules {} {
    select_signoff_extraction_engine
    set rules [scaled_extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
        $::extraction(capacitance) $::layout_dir/extraction_slow.rules]
    read_extraction_rules $rules
    return $rules
}
