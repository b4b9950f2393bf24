# ============================================================================
# final.tcl
# Fill, final checks and the routed views
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
set ::stage_input 5_route
set ::clock_tree_built 1
source flow/setup.tcl

set reports $::layout_dir/6_final
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Gaps left by the repair after routing get fill too. Decap cells break
# Metal1 spacing (M1.b), so none may be in the rows.
filler_placement $::route(fill_cells)
connect_supplies

set decaps [lmap inst [$block getInsts] {
    if {[string match *decap* [[$inst getMaster] getName]]} { $inst getName } else continue
}]
if {[llength $decaps]} { stage_fail "[llength $decaps] decap cells, first [lindex $decaps 0]" }

file delete $reports.check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $reports.check_placement.rpt} message]} {
    stage_fail "illegal placement ($message), see $reports.check_placement.rpt"
}
check_route_violations $reports.drc.rpt

check_antennas -report_file $reports.antenna.rpt
if {[ant::antenna_violation_count]} { stage_fail "antenna violations, see $reports.antenna.rpt" }

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Every spare cell must stand where global placement put it, with the same
# master, and with its inputs still on the spare ties.
set def_orient {N R0 S R180 FN MY FS MX}
set channel [open $::layout_dir/2_1_global_place.def]
set placed_spares {}
while {[gets $channel line] >= 0} {
    if {[regexp "^\\s+- ($::spares(prefix)\\S+) (\\S+) \\+ (?:FIXED|PLACED) \\( (\\d+) (\\d+) \\) (\\S+) ;" $line -> name master x y orient]} {
        dict set placed_spares $name [list $master $x $y [dict get $def_orient $orient]]
    }
}
close $channel
if {![dict size $placed_spares]} { stage_fail "no spare cells in 2_1_global_place.def" }

set spare_faults {}
dict for {name record} $placed_spares {
    lassign $record master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend spare_faults "$name is gone"; continue }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $record} { lappend spare_faults "$name is $now, was $record" }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend spare_faults "$name is [$inst getPlacementStatus]" }
    if {$master eq $::spares(flop)} continue
    if {![$inst isDoNotTouch]} { lappend spare_faults "$name lost dont_touch" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match "$::spares(prefix)*_tie*" [$net getName]]} {
            lappend spare_faults "$name/[[$iterm getMTerm] getName] is off its tie"
        }
    }
}
set extra [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$::spares(prefix)*" $name] && ![dict exists $placed_spares $name]} { set name } else continue
}]
if {[llength $extra]} { lappend spare_faults "[llength $extra] spare cells not made by global placement" }
foreach fault [lrange $spare_faults 0 9] { puts "ERROR: $fault" }
if {[llength $spare_faults]} { stage_fail "[llength $spare_faults] spare cells moved or changed" }
puts "spares: [dict size $placed_spares] cells where global placement put them"

# ----------------------------------------------------------------------------
# Clock tree limits
# ----------------------------------------------------------------------------

# Nets of a clock, from its port down through buffers, inverters and gates
proc clock_nets {port} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $nets
}

set fanout_faults 0
foreach port {clk ring_clk} {
    set widest 0
    foreach net [clock_nets $port] {
        set loads [llength [load_pins $net]]
        set widest [expr {max($widest, $loads)}]
        if {$loads > $::clock(leaf_fanout)} {
            puts "ERROR: clock net [$net getName] drives $loads pins"
            incr fanout_faults
        }
    }
    puts "clock $port: widest net drives $widest pins"
}
set leaves [ungated_leaves clk]
foreach flop [spare_flops_near $::spares(leaf_module)] {
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $leaves $net] || [dict get $leaves $net] > $::clock(leaf_sinks)} {
        puts "ERROR: [$flop getName] is on [$net getName], no ungated clk leaf of at most $::clock(leaf_sinks) sinks"
        incr fanout_faults
    }
}
puts "spares: flops near $::spares(leaf_module) on ungated clk leaves of at most $::clock(leaf_sinks) sinks"
if {$fanout_faults} { stage_fail "$fanout_faults clock nets or spare flop leaves over their limits" }

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the views are
# written before the reports extract, and the constraints are checked after it.
# Netlist readers refuse an instance and a net of the same name.
set clashes [lmap inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst getName } else continue
}]
if {[llength $clashes]} { stage_fail "[llength $clashes] instances share their name with a net, first [lindex $clashes 0]" }

check_macros
check_supplies
save_stage 6_final
write_verilog -remove_cells $::route(fill_cells) $::layout_dir/6_final.v

# ----------------------------------------------------------------------------
# Clock arrival and slew
# ----------------------------------------------------------------------------

read_signoff_extraction_rules
extract_timing_parasitics
check_constraints $reports.check_setup.rpt

# Only the slow and fast corners are loaded. Clock pin slew is held to the
# typical limit at the slow corner, which has the slower edges.
set slowest 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
}
puts [format "clock pin slew: at most %.0f ps (%s)" [expr {$slowest * 1000}] $slowest_pin]
if {$slowest > $::clock(max_pin_slew)} { stage_fail "clock pin slew over [expr {$::clock(max_pin_slew) * 1000}] ps" }

# Registers at the ports are held to their clock's mean arrival, as the port
# budgets count from it.
set port_registers {}
foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in $::clock(unbudgeted_ports)} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} { dict set port_registers [get_full_name $clock_pin] 1 }
    }
}
foreach port [get_ports * -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        dict set port_registers [get_full_name $pin] 1
    }
}

set channel [open $reports.clocks.rpt w]
set arrival_faults 0
foreach clock_name {clk ring_clk} {
    set period [get_property [get_clocks $clock_name] period]
    set window [expr {max($::clock(port_window) * $period, $::clock(port_window_min))}]
    dict for {scene arrivals} [::clock_arrival::sinks $clock_name] {
        set times [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set worst_pin ""
        dict for {pin time} $arrivals {
            set name [get_full_name $pin]
            if {![dict exists $port_registers $name]} continue
            if {abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_pin $name
            }
        }
        set line [format "%-8s %-5s registers %5d  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, port registers within %.3f ns (limit %.3f, %s)" \
            $clock_name $scene [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst $window $worst_pin]
        puts $line
        puts $channel $line
        if {$worst > $window} { incr arrival_faults }
    }
}
close $channel
report_clock_skew -digits 3 >> $reports.clocks.rpt
report_clock_latency -digits 3 >> $reports.clocks.rpt
if {$arrival_faults} { stage_fail "port registers too far from the mean clock arrival, see $reports.clocks.rpt" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 > $reports.setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports.hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.limits.rpt
