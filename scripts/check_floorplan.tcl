# ============================================================================
# check_floorplan.tcl
# Holds a placed layout to the floorplan and scan targets
# ============================================================================

source flow/settings.tcl
source tools/layout_commands.tcl

set layout $::env(CHECK_LAYOUT)
set misses 0

proc result {name ok figure} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figure]
    if {!$ok} { incr ::misses }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
    read_lef $sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
    read_def $layout
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }

set core [$block getCoreArea]
set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]

set macros {}
set cells {}
set spare_cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match "$::spares(prefix)*" [$inst getName]]} { lappend spare_cells $inst } else { lappend cells $inst }
    }
}
if {[llength $macros] != 16 || [llength $cells] == 0} { result layout 0 "[llength $macros] macros, [llength $cells] cells" }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core exactly as frozen, to the database unit
set die [$block getDieArea]
lassign $::floorplan(die) die_width die_height
lassign $::floorplan(core_margin) margin_x margin_y
set frozen [lmap value [list 0 0 $die_width $die_height $margin_x $margin_y \
                            [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] {
    expr {round($value * $dbu)}
}]
set found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result outline [expr {$found eq $frozen}] \
    [format "die %.2f x %.2f um, core %.2f x %.2f um (frozen die %.2f x %.2f um)" \
        [um [$die xMax]] [um [$die yMax]] $core_width $core_height $die_width $die_height]

set aspect [expr {$core_width / $core_height}]
result aspect [expr {$aspect >= $::floorplan(aspect_min) && $aspect <= $::floorplan(aspect_max)}] \
    [format "%.3f (%.1f x %.1f um core, long edge south)" $aspect $core_width $core_height]

# The start at 52% grows by spares, scan buffers and repair.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set ok [expr {$utilization >= $::floorplan(utilization) - 0.02 && $utilization <= $::floorplan(utilization) + 0.08}]
result utilization $ok [format "%.1f %% of the core (outline sized for %.0f %%)" \
    [expr {100 * $utilization}] [expr {100 * $::floorplan(utilization)}]]

# ----------------------------------------------------------------------------
# Macro rows, corridor, spine and channels
# ----------------------------------------------------------------------------

# Rows by the north edge of their macros (within a row height), north first
set rows {}
foreach inst [lsort -command {apply {{a b} { expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]} }}} $macros] {
    set top [um [[$inst getBBox] yMax]]
    set row_top [lindex [dict keys $rows] end]
    if {$row_top eq "" || $row_top - $top > 4.0} { set row_top $top }
    dict lappend rows $row_top $inst
}
set row_tops [dict keys $rows]
set row_boxes {}
foreach top $row_tops {
    set x1 1e9
    set x2 0
    set y1 1e9
    foreach inst [dict get $rows $top] {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [um [$box xMin]])}]
        set x2 [expr {max($x2, [um [$box xMax]])}]
        set y1 [expr {min($y1, [um [$box yMin]])}]
    }
    lappend row_boxes [list $x1 $y1 $x2 $top]
}

set expected_rows [llength $::floorplan(rows)]
result macro_rows [expr {[llength $row_tops] == $expected_rows}] "[llength $row_tops] rows of macros (expected $expected_rows)"

set wrong {}
foreach top $row_tops row $::floorplan(rows) {
    if {$row eq "" || $top eq ""} break
    foreach inst [dict get $rows $top] {
        if {[$inst getOrient] ne [lindex $row 0] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] in a row of [lindex $row 0]"
        }
    }
}
result orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong "; "] : "macros R0 or MX as their rows, fixed"}]

set west_edge [tcl::mathfunc::min {*}[lmap box $row_boxes { lindex $box 0 }]]
set corridor [expr {$west_edge - [um [$core xMin]]}]
result corridor [expr {$corridor >= $::floorplan(corridor) - 0.5}] [format "%.1f um west of the macros" $corridor]

# Spine: widest free column between macros
set spans [lsort -real -index 0 [lmap inst $macros { list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]] }]]
set spine 0.0
set reach [lindex [lindex $spans 0] 1]
foreach span $spans {
    set spine [expr {max($spine, [lindex $span 0] - $reach)}]
    set reach [expr {max($reach, [lindex $span 1])}]
}
result spine [expr {$spine >= $::floorplan(spine) - 0.5}] [format "%.1f um" $spine]

set gaps {}
foreach upper [lrange $row_boxes 0 end-1] lower [lrange $row_boxes 1 end] {
    lappend gaps [expr {[lindex $upper 1] - [lindex $lower 3]}]
}
set channel_a [lindex $gaps 0]
set channel_b [lindex $gaps 2]
set band [expr {[lindex [lindex $row_boxes end] 1] - [um [$core yMin]]}]
result channel_a [expr {$channel_a >= $::floorplan(channel_a) - 0.5}] [format "%.1f um" $channel_a]
result channel_b [expr {$channel_b >= $::floorplan(channel_b) - 0.5}] [format "%.1f um" $channel_b]
result south_band [expr {$band >= $::floorplan(south_band) - 0.5}] [format "%.1f um" $band]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Halo on every side, the pin halo on the pin edge (south for R0, north for MX)
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {$::floorplan(halo) * $dbu - 1}]
    set pin [expr {$::floorplan(pin_halo) * $dbu - 1}]
    set south [expr {[$inst getOrient] eq "R0" ? $pin : $halo}]
    set north [expr {[$inst getOrient] eq "MX" ? $pin : $halo}]
    set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $south}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $north}]]
    foreach cell [concat $cells $spare_cells] {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [lindex $keep 2] && [lindex $keep 0] < [$cell_box xMax] &&
            [$cell_box yMin] < [lindex $keep 3] && [lindex $keep 1] < [$cell_box yMax]} {
            if {[incr intruders] <= 3} { puts "      [$cell getName] at [um [$cell_box xMin]] [um [$cell_box yMin]] near [$inst getName]" }
        }
    }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside macro halos ($::floorplan(halo) um, $::floorplan(pin_halo) um at the pins)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set channel [open $::pins(order_file)]
set order {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(south|west|east)\s+(\S+)\s+(\S+)\s+(input|output)\s*$} $line -> edge group pin]} {
        dict lappend order $edge $pin
    }
}
close $channel

set placed {}
set wrong_side {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { lappend wrong_side "[$bterm getName] unplaced"; continue }
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $::routing(top_signal)] getRoutingLevel]} {
        lappend high_pins "[$bterm getName] $layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} { set edge south; set along $x } \
    elseif {[$box xMin] <= [$die xMin]} { set edge west; set along $y } \
    elseif {[$box xMax] >= [$die xMax]} { set edge east; set along $y } \
    else { set edge north; set along $x }
    dict lappend placed $edge [list $along [$bterm getName]]
}
foreach edge {south west east north} {
    set found [expr {[dict exists $placed $edge] ? [lmap item [lsort -integer -index 0 [dict get $placed $edge]] { lindex $item 1 }] : {}}]
    set wanted [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
    if {$found ne $wanted} {
        set first [lindex [lmap a $found b $wanted { if {$a ne $b} { list $a $b } else continue }] 0]
        lappend wrong_side "$edge edge differs first at $first (found, listed)"
    }
}
set clock_x [lindex [lsearch -inline -index 1 [dict get $placed south] clk] 0]
set clock_offset [expr {abs([um $clock_x] - [um [$die xMax]] / 2)}]
result pin_order [expr {[llength $wrong_side] == 0}] \
    [expr {[llength $wrong_side] ? [join $wrong_side "; "] : "[llength [concat {*}[dict values $order]]] ports on their edges in the order of $::pins(order_file)"}]
result clock_pin [expr {$clock_offset <= 0.05 * [um [$die xMax]]}] [format "clk %.1f um from the middle of the south edge" $clock_offset]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [wire_layers $wire] { dict set signal_layers $layer 1 }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            dict set supply_layers [[$shape getTechLayer] getName] 1
        }
    }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { dict set supply_pins [[$box getTechLayer] getName] 1 } }
}
# Layers by routing level, to compare with the top signal and supply layers
set tech [[ord::get_db] getTech]
proc level {name} { [$::tech findLayer $name] getRoutingLevel }
set signal_top [level $::routing(top_signal)]
set supply_top [level $::routing(top_supply)]
set high [lmap layer [dict keys $signal_layers] { if {[level $layer] > $signal_top} { set layer } else continue }]
result signal_layers [expr {[llength $high] == 0 && [llength $high_pins] == 0}] \
    "wires on {[lsort [dict keys $signal_layers]]}, pins above $::routing(top_signal): [llength $high_pins]"
set above [lmap layer [dict keys $supply_layers] { if {[level $layer] > $supply_top} { set layer } else continue }]
result grid_layers [expr {[llength $above] == 0 && $::routing(top_supply) in [dict keys $supply_layers] && "Metal5" in [dict keys $supply_layers]}] \
    "grid on {[lsort [dict keys $supply_layers]]}"
result supply_pins [expr {[lsort [dict keys $supply_pins]] eq $::routing(top_supply)}] "supply pins on {[dict keys $supply_pins]}"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Clock port of a clock pin, back through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Next scan element from a net: the SCD pin or scan_out port it feeds, through
# buffers and inverter pairs that repair may have put in.
proc next_scan {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [[$inst findITerm X] getNet] $inverted
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}

proc source_inst {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [expr {[llength [$net getBTerms]] ? "port" : ""}] }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# First stage of a synchronizer: samples another clock's flop, or has a tied D
# and a reset straight from a port.
proc first_stage {inst} {
    set source [source_inst [[$inst findITerm D] getNet]]
    if {$source in {"" port}} { return 0 }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return [expr {[source_inst [[$inst findITerm RESET_B] getNet]] eq "port"}]
    }
    if {[$source findITerm CLK] eq "NULL"} { return 0 }
    expr {[clock_port [[$source findITerm CLK] getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]}
}

set scan_flops 0
foreach cell $cells { if {[regexp {^sg13g2_sdfrbpq_} [[$cell getMaster] getName]]} { incr scan_flops } }
set plain 0
foreach cell $cells { if {[[$cell getMaster] getName] in $::scan(plain_cells)} { incr plain } }

set chain_clocks {}
set stitched 0
set chain_faults {}
for {set chain 0} {$chain < [llength $::scan(chains)]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] missing"; continue }
    set net [$port getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
        set found [next_scan $net]
        if {[llength $found] != 1} { lappend chain_faults "chain $chain forks or stops after $length flops ([llength $found] next)"; break }
        lassign [lindex $found 0] next inverted
        if {$inverted} { lappend chain_faults "chain $chain inverts after $length flops" }
        if {$next eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $next]} { lappend chain_faults "chain $chain ends at $next"; break }
        set last $next
        dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
        set net [[$last findITerm Q] getNet]
        incr length
        if {$length > 100000} { lappend chain_faults "chain $chain loops"; break }
    }
    incr stitched $length
    if {[dict size $clocks] != 1} { lappend chain_faults "chain $chain on clocks {[dict keys $clocks]}" }
    lappend chain_clocks [lindex [dict keys $clocks] 0]
    if {$last ne "" && [first_stage $last]} { lappend chain_faults "chain $chain ends on the first stage [$last getName]" }
    puts [format "      chain %d: %5d flops on %s, last %s" $chain $length [dict keys $clocks] [expr {$last eq "" ? "-" : [$last getName]}]]
}
if {$chain_clocks ne $::scan(chains)} { lappend chain_faults "chain clocks {$chain_clocks}, wanted {$::scan(chains)}" }
if {$stitched != $scan_flops || $plain} { lappend chain_faults "$stitched of $scan_flops scan flops stitched, $plain plain flops left" }
result scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "[llength $::scan(chains)] chains, $stitched flops, none ends on a first stage"}]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

set clusters {}
set spare_area 0.0
set tie_area 0.0
foreach inst $spare_cells {
    regexp "^$::spares(prefix)(\\d+)_" [$inst getName] -> index
    set box [$inst getBBox]
    if {[dict exists $clusters $index]} {
        lassign [dict get $clusters $index] x1 y1 x2 y2
        dict set clusters $index [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                       [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set clusters $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $::spares(tie)} { set tie_area [expr {$tie_area + $area}] } else { set spare_area [expr {$spare_area + $area}] }
}

# Reach counts from a cell's centre to the nearest edge of a cluster. Clusters
# are kept in buckets of the radius by their centre.
set radius [expr {$::spares(radius) * $dbu}]
set buckets {}
dict for {index box} $clusters {
    lassign $box x1 y1 x2 y2
    dict lappend buckets "[expr {int(($x1 + $x2) / 2 / $radius)}],[expr {int(($y1 + $y2) / 2 / $radius)}]" $box
}
set farthest 0.0
set uncovered 0
foreach cell $cells {
    set cell_box [$cell getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
    set bx [expr {int($x / $radius)}]
    set by [expr {int($y / $radius)}]
    set nearest 1e18
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $buckets $key]} continue
            foreach box [dict get $buckets $key] {
                lassign $box x1 y1 x2 y2
                set nearest [expr {min($nearest, hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2)))}]
            }
        }
    }
    if {$nearest > $radius && [incr uncovered] <= 3} { puts [format "      %s at %.1f %.1f is %.1f um from a cluster" [$cell getName] [um $x] [um $y] [um $nearest]] }
    set farthest [expr {max($farthest, $nearest)}]
}
result spare_reach [expr {$uncovered == 0 && [dict size $clusters] > 0}] \
    [format "%d clusters, farthest cell %.1f um from one, %d beyond %.0f um" [dict size $clusters] [um $farthest] $uncovered $::spares(radius)]
set share [expr {$spare_area / $cell_area}]
result spare_share [expr {$share >= $::spares(share_min) && $share <= $::spares(share_max)}] \
    [format "%.2f %% of %.0f um2 cell area in spare gates and flops (ties %.2f %% more)" [expr {100 * $share}] $cell_area [expr {100 * $tie_area / $cell_area}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [expr {$misses ? "check_floorplan: $misses misses" : "check_floorplan: all targets met"}]
exit [expr {$misses ? 1 : 0}]
