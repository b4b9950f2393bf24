# ============================================================================
# floorplan.tcl
# Outline, macro rows, scan cells, pins and grid
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rounds to a multiple of step, with a little slack for binary fractions.
proc snap {value step {direction floor}} {
    set slack [expr {$direction eq "ceil" ? -1e-6 : 1e-6}]
    expr {[::tcl::mathfunc::$direction [expr {$value / $step + $slack}]] * $step}
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Flip-flops count at the size of the scan cell that replaces them below.
set scan_master [[ord::get_db] findMaster $::scan(cell)]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $::scan(plain_cells)} {
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cell area %.0f um2 (flip-flops as scan cells), macro area %.0f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

proc find_macro {kind index} {
    set pattern [format [dict get $::floorplan(memories) $kind] $index]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { stage_fail "$kind $index: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}

# Slot contents, widths and row heights
set column_width {0.0 0.0 0.0}
set row_height {}
set placed 0
foreach row $::floorplan(rows) {
    set height 0.0
    set slots {}
    foreach slot [lrange $row 1 end] column {0 1 2} {
        set width 0.0
        set insts {}
        foreach {kind index} $slot {
            set inst [find_macro $kind $index]
            set master [$inst getMaster]
            if {$width > 0} { set width [expr {$width + $::floorplan(slot_gap)}] }
            set width  [expr {$width + [$master getWidth] / double($dbu)}]
            set height [expr {max($height, [$master getHeight] / double($dbu))}]
            lappend insts $inst
            incr placed
        }
        lset column_width $column [expr {max([lindex $column_width $column], $width)}]
        lappend slots $insts
    }
    lappend row_height $height
    lappend row_slots $slots
}
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$placed != $macro_count} { stage_fail "the rows hold $placed macros, the netlist $macro_count" }

# Gaps below rows 1 to 4, from north to south
set row_gap [list $::floorplan(channel_a) $::floorplan(back_gap) $::floorplan(channel_b) $::floorplan(back_gap)]

lassign $column_width west_1 west_2 east
set row_width [expr {$::floorplan(corridor) + $west_1 + $::floorplan(slot_gap) + $west_2 + $::floorplan(spine) + $east}]
set stack_height [expr {[tcl::mathop::+ {*}$row_height] + [tcl::mathop::+ {*}$row_gap] + $::floorplan(south_band)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site       [$scan_master getSite]
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_pitch  [expr {[$site getHeight] / double($dbu)}]

lassign $::floorplan(die) die_width die_height
lassign $::floorplan(core_margin) margin_x margin_y
set core_width  [snap [expr {$die_width  - 2 * $margin_x}] $site_width]
set core_height [snap [expr {$die_height - 2 * $margin_y}] $row_pitch]
if {abs($core_width + 2 * $margin_x - $die_width) > 0.001 || abs($core_height + 2 * $margin_y - $die_height) > 0.001} {
    stage_fail [format "die %.2f x %.2f um less its margins is no whole number of %.2f x %.2f um sites" \
        $die_width $die_height $site_width $row_pitch]
}

# Each row is snapped down onto the row grid below, which can cost up to a
# row pitch per row.
set stack_height [expr {$stack_height + [llength $::floorplan(rows)] * $row_pitch}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, macro rows need %.1f x %.1f um" \
    $die_width $die_height $core_width $core_height $row_width $stack_height]
if {$row_width > $core_width || $stack_height > $core_height} {
    stage_fail [format "the macro rows and channels need %.1f x %.1f um and do not fit the %.2f x %.2f um core" \
        $row_width $stack_height $core_width $core_height]
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.1f %% (%.0f um2 of cells and macros over %.0f um2 of core)" \
    [expr {100 * $utilization}] [expr {$cell_area + $macro_area}] [expr {$core_width * $core_height}]]
if {$utilization > $::floorplan(utilization_max)} {
    stage_fail [format "starting utilization %.2f %% exceeds the limit of %.1f %%" \
        [expr {100 * $utilization}] [expr {100 * $::floorplan(utilization_max)}]]
}

# The die is rebuilt from the snapped core, so that its edges and the core's
# fall on the same database units as the margins.
initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site [$site getName]

foreach {layer pitch} $::track_pitch {
    lassign $pitch x_pitch y_pitch x_offset y_offset
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}
align_routing_tracks
set_block_routing

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Macros stand at the top of R0 rows and at the bottom of MX rows, so that the
# back edges of rows 2 and 3, and of rows 4 and 5, face each other. Every row
# is snapped down, so channels never come out narrower than set.
set core_east  [expr {$margin_x + $core_width}]
set row_top    [expr {$margin_y + $core_height}]
set column_x   [list [expr {$margin_x + $::floorplan(corridor)}] \
                     [expr {$margin_x + $::floorplan(corridor) + $west_1 + $::floorplan(slot_gap)}]]
set ::macro_pin_side {}
foreach row $::floorplan(rows) slots $row_slots height $row_height gap [concat $row_gap 0] {
    set orient [lindex $row 0]
    set lowest $row_top
    foreach insts $slots column {0 1 2} {
        if {$column < 2} {
            set x [lindex $column_x $column]
        } else {
            set x $core_east
            foreach inst $insts { set x [expr {$x - [[$inst getMaster] getWidth] / double($dbu)}] }
            set x [expr {$x - $::floorplan(slot_gap) * ([llength $insts] - 1)}]
        }
        foreach inst $insts {
            set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
            set direction [expr {$column < 2 ? "ceil" : "floor"}]
            set place_x [expr {$margin_x + [snap [expr {$x - $margin_x}] $site_width $direction]}]
            set drop [expr {$orient eq "R0" ? [[$inst getMaster] getHeight] / double($dbu) : $height}]
            set place_y [expr {$margin_y + [snap [expr {$row_top - $drop - $margin_y}] $row_pitch floor]}]
            place_macro -macro_name [$inst getName] -location [list $place_x $place_y] -orientation $orient -exact
            dict set ::macro_pin_side [$inst getName] [expr {$orient eq "R0" ? "south" : "north"}]
            set lowest [expr {min($lowest, $place_y)}]
            set x [expr {$x + $width + $::floorplan(slot_gap)}]
        }
    }
    set row_top [expr {$lowest - $gap}]
}

# ----------------------------------------------------------------------------
# Halos and blockages
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $::floorplan(halo) -halo_width_y $::floorplan(halo) -row_min_width 10

# The pin edge keeps room for the router to reach the Metal2 pins, and a band
# beyond it at half density keeps the registers at the pins from crowding them.
set core_box [$block getCoreArea]
set core_x1  [expr {[$core_box xMin] / double($dbu)}]
set core_x2  [expr {[$core_box xMax] / double($dbu)}]
dict for {name side} $::macro_pin_side {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {max($core_x1, [$box xMin] / double($dbu) - $::floorplan(halo))}]
    set x2 [expr {min($core_x2, [$box xMax] / double($dbu) + $::floorplan(halo))}]
    if {$side eq "south"} {
        set edge [expr {[$box yMin] / double($dbu)}]
        set hard [list $x1 [expr {$edge - $::floorplan(pin_halo)}] $x2 $edge]
        set soft [list $x1 [expr {$edge - $::floorplan(pin_halo) - $::floorplan(pin_soft)}] $x2 [expr {$edge - $::floorplan(pin_halo)}]]
    } else {
        set edge [expr {[$box yMax] / double($dbu)}]
        set hard [list $x1 $edge $x2 [expr {$edge + $::floorplan(pin_halo)}]]
        set soft [list $x1 [expr {$edge + $::floorplan(pin_halo)}] $x2 [expr {$edge + $::floorplan(pin_halo) + $::floorplan(pin_soft)}]]
    }
    create_blockage -region $hard -inst $name
    create_blockage -region $soft -inst $name -max_density $::floorplan(pin_density)
}

# ----------------------------------------------------------------------------
# Scan cells, pins and grid
# ----------------------------------------------------------------------------

source flow/scan.tcl
scan_swap_flops

source flow/pins.tcl
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_macros
check_supplies -floorplanning
check_constraints $::layout_dir/1_floorplan.check_setup.rpt {*/SCD}
report_design_area
save_stage 1_floorplan
