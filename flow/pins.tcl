# ============================================================================
# pins.tcl
# Block pins in the order of doc/pin_order.rst
# ============================================================================

# Rows of the order file: edge, group, pin, direction
proc read_pin_order {file} {
    set channel [open $file]
    set order {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s+(south|west|east)\s+(\S+)\s+(\S+)\s+(input|output)\s*$} $line -> edge group pin direction]} {
            lappend order [list $edge $group $pin $direction]
        }
    }
    close $channel
    return $order
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set core  [$block getCoreArea]

suppress_message PPL 70

set pin_order [read_pin_order $::pins(order_file)]

# Every port once, and no other name
set listed [lmap row $pin_order { lindex $row 2 }]
set ports  [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
foreach port $ports {
    if {[llength [lsearch -all -exact $listed $port]] != 1} { stage_fail "port $port is listed [llength [lsearch -all -exact $listed $port]] times in $::pins(order_file)" }
}
foreach pin $listed {
    if {$pin ni $ports} { stage_fail "$::pins(order_file) names $pin, which is no port" }
}

# ----------------------------------------------------------------------------
# Group centres
# ----------------------------------------------------------------------------

# The south groups centre under the west and east macro columns and on the
# middle of the edge, and the ring pins on the height of the south band.
set west_column {}
set east_column {}
set band_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    if {$west_column eq "" || $x1 < [lindex $west_column 0]} { set west_column [list $x1 $x2] }
    if {$east_column eq "" || $x2 > [lindex $east_column 1]} { set east_column [list $x1 $x2] }
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
}
set band_middle [expr {([$core yMin] / double($dbu) + $band_top) / 2}]

set centre [dict create \
    south,west   [expr {[tcl::mathop::+ {*}$west_column] / 2}] \
    south,centre [expr {$die_x2 / 2}] \
    south,east   [expr {[tcl::mathop::+ {*}$east_column] / 2}] \
    west,ring    $band_middle \
    east,ring    $band_middle]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set groups {}
foreach row $pin_order {
    lassign $row edge group pin
    dict lappend groups $edge,$group $pin
}

dict for {key members} $groups {
    lassign [split $key ,] edge group
    if {![dict exists $centre $key]} { stage_fail "no position rule for the $group group on the $edge edge" }
    if {$edge eq "south"} {
        set pitch $::pins(south_pitch)
        set layer $::pins(vertical_layer)
    } else {
        set pitch $::pins(side_pitch)
        set layer $::pins(horizontal_layer)
    }
    set start [expr {[dict get $centre $key] - $pitch * ([llength $members] - 1) / 2.0}]
    set start [expr {round($start / $pitch) * $pitch}]
    foreach pin $members {
        switch $edge {
            south { set location [list $start 0] }
            west  { set location [list 0 $start] }
            east  { set location [list $die_x2 $start] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}
puts "pins: [llength $pin_order] placed from $::pins(order_file)"
