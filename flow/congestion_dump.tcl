# ============================================================================
# congestion_dump.tcl
# Global route usage and capacity per routing tile
# ============================================================================

# The clock tree database is routed as route.tcl routes it. Nothing is
# saved, so the stage folder is only read.
source flow/settings.tcl
source flow/lib.tcl
set ::stage_input 3_cts
set ::clock_tree_built 1
source flow/setup.tcl

if {![info exists ::env(CONGESTION_DIR)]} { stage_fail "CONGESTION_DIR is not set" }
set out_dir   [file normalize $::env(CONGESTION_DIR)]
set stage_dir [file normalize $::layout_dir]
if {$out_dir eq $stage_dir || [string match $stage_dir/* $out_dir]} {
    stage_fail "CONGESTION_DIR must lie outside the stage folder $stage_dir"
}
file mkdir $out_dir

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

lassign [split $::routing(signal_layers) -] low_name high_name
set low    [[$tech findLayer $low_name] getRoutingLevel]
set high   [[$tech findLayer $high_name] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} { lappend layers $layer }
}

# ----------------------------------------------------------------------------
# Blocked tracks
# ----------------------------------------------------------------------------

# The tile grid counts tracks under macros and straps, and those that the
# layer adjustments hold back, as used. A route without signal nets measures
# them, so that they can be taken off usage and capacity later.
set hidden {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net setSpecial
    lappend hidden $net
}
global_route

set grid [$block getGCellGrid]
if {$grid eq "NULL"} { stage_fail "global routing left no tile grid" }
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]
foreach layer $layers {
    for {set ix 0} {$ix < $columns} {incr ix} {
        for {set iy 0} {$iy < $rows} {incr iy} {
            set blocked($layer,$ix,$iy) [$grid getUsage $layer $ix $iy]
        }
    }
}
foreach net $hidden { $net clearSpecial }

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $out_dir/congestion.rpt

set grid [$block getGCellGrid]
set xs   [$grid getGridX]
set ys   [$grid getGridY]
if {[llength $xs] != $columns || [llength $ys] != $rows} {
    stage_fail "the tile grid changed between the two routes"
}
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# ----------------------------------------------------------------------------
# Tile table
# ----------------------------------------------------------------------------

set header {x_min y_min x_max y_max}
foreach layer $layers {
    set name [$layer getName]
    lappend header ${name}_usage ${name}_capacity ${name}_blocked
}

set table [open $out_dir/tiles.tsv w]
puts $table [join $header \t]
set routed_tiles 0
for {set ix 0} {$ix < $columns} {incr ix} {
    for {set iy 0} {$iy < $rows} {incr iy} {
        set row {}
        foreach corner [list [lindex $xs $ix] [lindex $ys $iy] [lindex $xs $ix+1] [lindex $ys $iy+1]] {
            lappend row [format %.2f [expr {double($corner) / $dbu}]]
        }
        set routed 0
        foreach layer $layers {
            set usage [$grid getUsage $layer $ix $iy]
            lappend row $usage [$grid getCapacity $layer $ix $iy] $blocked($layer,$ix,$iy)
            if {$usage > $blocked($layer,$ix,$iy)} { set routed 1 }
        }
        incr routed_tiles $routed
        puts $table [join $row \t]
    }
}
close $table

# A grid that holds no route reads as blocked tracks alone, which would draw
# an empty map that looks like a clean one.
puts "tiles: [expr {$columns * $rows}] ($columns x $rows), $routed_tiles carry wires,\
      layers [lmap layer $layers {$layer getName}]"
if {$routed_tiles == 0} { stage_fail "no tile carries a wire, the grid holds no route" }
puts "wrote $out_dir/tiles.tsv"
