# ============================================================================
# congestion_tiles.tcl
# Fullest global route tiles and the nets through them
# ============================================================================

# The clock tree database is routed by congestion_dump.tcl, which leaves its
# tile grid, layers and blocked tracks in this interpreter. Nothing is saved.
if {![info exists ::env(TILES_REPORT)]} {
    puts "ERROR: TILES_REPORT is not set"
    exit 1
}
set report_file [file normalize $::env(TILES_REPORT)]
if {![info exists ::env(CONGESTION_DIR)]} { set ::env(CONGESTION_DIR) [file dirname $report_file] }
set cts_db [file join [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}] 3_cts.odb]
if {![file readable $cts_db]} {
    puts "ERROR: cannot read $cts_db"
    exit 1
}
source flow/congestion_dump.tcl

# ----------------------------------------------------------------------------
# Tile figures
# ----------------------------------------------------------------------------

# As picture_congestion.py rates a tile: wires over free tracks in each
# direction, where at least a quarter of the capacity is free, and the fuller
# direction. Of two equal directions the first in name order is kept.
set limit    [expr {[env_or TILES_LIMIT 110] / 100.0}]
set min_free 0.25

set by_direction {}
foreach layer $layers { dict lappend by_direction [string tolower [$layer getDirection]] $layer }

set rated 0
set hot {}
for {set ix 0} {$ix < $columns} {incr ix} {
    for {set iy 0} {$iy < $rows} {incr iy} {
        set best -1.0
        foreach direction [lsort [dict keys $by_direction]] {
            set wires 0.0
            set free 0.0
            set capacity 0.0
            foreach layer [dict get $by_direction $direction] {
                set usage [$grid getUsage $layer $ix $iy]
                set tracks [$grid getCapacity $layer $ix $iy]
                set wires    [expr {$wires + max($usage - $blocked($layer,$ix,$iy), 0)}]
                set free     [expr {$free + max($tracks - $blocked($layer,$ix,$iy), 0)}]
                set capacity [expr {$capacity + $tracks}]
            }
            if {$free == 0 || $free < $min_free * $capacity} continue
            set ratio [expr {$wires / $free}]
            if {$ratio > $best} { set best $ratio; set fuller [list $direction $wires $free] }
        }
        if {$best < 0} continue
        incr rated
        if {$best >= $limit} { dict set hot $ix,$iy [list $best {*}$fuller] }
    }
}
if {$rated == 0} { stage_fail "no tile has free tracks to rate" }

# ----------------------------------------------------------------------------
# Guides through the tiles
# ----------------------------------------------------------------------------

# A guide counts in a tile whose inside it overlaps, not one it only touches.
proc tile_span {edges low high last} {
    set first [lsearch -integer -sorted -bisect $edges $low]
    set final [lsearch -integer -sorted -bisect $edges [expr {$high - 1}]]
    list [expr {max($first, 0)}] [expr {min($final, $last)}]
}

set guides 0
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        incr guides
        set box [$guide getBox]
        lassign [tile_span $xs [$box xMin] [$box xMax] [expr {$columns - 1}]] x1 x2
        lassign [tile_span $ys [$box yMin] [$box yMax] [expr {$rows - 1}]] y1 y2
        for {set ix $x1} {$ix <= $x2} {incr ix} {
            for {set iy $y1} {$iy <= $y2} {incr iy} {
                if {[dict exists $hot $ix,$iy]} {
                    dict set crossing $ix,$iy [$net getName] [[$guide getLayer] getName] 1
                }
            }
        }
    }
}
if {$guides == 0} { stage_fail "global routing left no guides" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc micron {value} { format %.1f [expr {double($value) / $::dbu}] }

proc spot {box} {
    format "(%s, %s)" [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_pins {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [spot [$iterm getBBox]]"
        if {[$iterm isOutputSignal]} { lappend driver $pin } elseif {[$iterm isInputSignal]} { lappend loads $pin }
    }
    foreach bterm [$net getBTerms] {
        set pin "port [$bterm getName] [spot [$bterm getBBox]]"
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $pin } else { lappend driver $pin }
    }
    list $driver $loads
}

proc unit_of {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return top
}

# Synthesis flattens most logic into top-level cells, so a net whose pins
# name no unit is followed through those cells to the nearest named units.
# Nets of more than 32 pins (clocks, resets, scan enable) are not followed.
proc units_behind {net {stages 4} {fanout 32}} {
    set seen_nets [list [$net getName]]
    set seen_cells {}
    set frontier [lmap iterm [$net getITerms] { $iterm getInst }]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set found {}
        set following {}
        foreach inst $frontier {
            if {[$inst getName] in $seen_cells} continue
            lappend seen_cells [$inst getName]
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {[$other getName] in $seen_nets} continue
                lappend seen_nets [$other getName]
                set pins [$other getITerms]
                if {[llength $pins] > $fanout} continue
                if {[unit_of [$other getName]] ne "top"} { dict set found [unit_of [$other getName]] 1 }
                foreach pin $pins {
                    set unit [unit_of [[$pin getInst] getName]]
                    if {$unit eq "top"} { lappend following [$pin getInst] } else { dict set found $unit 1 }
                }
            }
        }
        if {[dict size $found]} { return "[lsort [dict keys $found]] ($stage)" }
        set frontier $following
    }
    return "none within $stages stages"
}

set tiles [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::hot $b] 0] > [lindex [dict get $::hot $a] 0] ? 1 : -1}
}}} [dict keys $hot]]

set exact [llength [lmap tile $tiles { if {[lindex [dict get $hot $tile] 0] == $limit} { set tile } else continue }]]
set rule [string repeat - 78]
set reached {}
set out [open $report_file w]
puts $out [string repeat = 78]
puts $out "Tiles at or over [format %.0f [expr {100 * $limit}]]% after global routing"
puts $out [string repeat = 78]
puts $out ""
puts $out "database   [file normalize $cts_db]"
puts $out "tiles      [llength $tiles] of $rated rated, $exact exactly at the limit"
puts $out "guides     $guides"
puts $out "figure     wires over free tracks in the fuller direction"
puts $out "layers     usage/capacity, blocked tracks in brackets"
puts $out "near       units reached through top-level cells (stages)"

foreach tile $tiles {
    lassign [split $tile ,] ix iy
    lassign [dict get $hot $tile] ratio direction wires free
    set centre [format "(%.1f, %.1f)" \
        [expr {([lindex $xs $ix] + [lindex $xs $ix+1]) / 2.0 / $dbu}] \
        [expr {([lindex $ys $iy] + [lindex $ys $iy+1]) / 2.0 / $dbu}]]
    set usages [lmap layer $layers {
        format "%s %.0f/%.0f (%.0f)" [$layer getName] [$grid getUsage $layer $ix $iy] \
            [$grid getCapacity $layer $ix $iy] $blocked($layer,$ix,$iy)
    }]
    set nets [expr {[dict exists $crossing $tile] ? [dict get $crossing $tile] : {}}]
    puts $out ""
    puts $out $rule
    puts $out [format "%s um  %.0f%%  %s %.0f/%.0f  tile %d %d" $centre [expr {100 * $ratio}] $direction $wires $free $ix $iy]
    puts $out $rule
    puts $out "layers  [join $usages {  }]"
    puts $out "nets    [dict size $nets]"
    foreach name [lsort -dictionary [dict keys $nets]] {
        lassign [net_pins [$block findNet $name]] driver loads
        puts $out ""
        puts $out "  $name  [lsort [dict keys [dict get $nets $name]]]"
        foreach pin $driver { puts $out "    from  $pin" }
        set label "to  "
        foreach pin [lsort -dictionary $loads] {
            puts $out "    $label  $pin"
            set label "    "
        }
        if {![dict exists $reached $name]} {
            set units [lsort -unique [lmap pin [concat $driver $loads] {
                if {[lindex $pin 0] eq "port"} continue
                unit_of [regsub {/[^/]*$} [lindex $pin 0] {}]
            }]]
            dict set reached $name [expr {$units in {top {}} ? [units_behind [$block findNet $name]] : ""}]
        }
        if {[dict get $reached $name] ne ""} { puts $out "    near  [dict get $reached $name]" }
    }
}
close $out

puts "tiles at or over [format %.0f [expr {100 * $limit}]]%: [llength $tiles], $guides guides read"
puts "wrote $report_file"
