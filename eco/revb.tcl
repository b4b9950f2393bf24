# ============================================================================
# revb.tcl
# Revision B metal-only change on spare cells
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
set ::stage_input 6_final
set ::clock_tree_built 1
source flow/setup.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set out_dir [env_or REVB_DIR build/revb]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Named nets
# ----------------------------------------------------------------------------

proc named_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { stage_fail "net $name is missing" }
    return $net
}

proc named_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stage_fail "instance $name is missing" }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    stage_fail "net [$net getName] has no driver"
}

for {set bit 12} {$bit < 24} {incr bit} { set cand($bit) [named_net "u_cancel.cand_mag\[$bit\]"] }
for {set bit 19} {$bit < 24} {incr bit} { set first($bit) [named_net "u_cancel.first_mag\[$bit\]"] }
set stop_term    [named_net u_cancel.stop_term]
set sat_event    [named_net u_accum.sat_event]
set period_start [named_net u_frame_ctrl.period_start]
set status_spare [named_net u_regs.status_spare]
set status_tie   [named_inst u_regs.u_status_spare_tie]
set status_gate  [named_inst u_regs.u_status_spare_gate]

set stop_driver [driver_of $stop_term]
set stop_loads  [load_pins $stop_term]
if {[llength $stop_loads] == 0} { stage_fail "u_cancel/stop_term has no loads" }
if {[[$status_tie findITerm L_LO] getNet] ne $status_spare} { stage_fail "u_status_spare_tie no longer drives status_spare" }
if {[[$status_gate findITerm A] getNet] ne $status_spare} { stage_fail "u_status_spare_gate/A is not on status_spare" }
puts "revb: stop_term drives [llength $stop_loads] loads: [lmap pin $stop_loads { format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName] }]"

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every signal input but the clock is on a spare tie
# and no output is connected.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match "$::spares(prefix)*_tie*" [$net getName]]} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set free_spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^$::spares(prefix)(\\d+)_" $name -> cluster]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $::spares(tie)} continue
    if {[spare_is_free $inst]} { dict lappend free_spares $master $inst }
}
dict for {master insts} $free_spares { puts [format "revb: %-18s %4d free" $master [llength $insts]] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc median_point {points} {
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set middle [expr {[llength $points] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}

# Takes the free spare of a master nearest to a point and records it.
set used {}
proc take_spare {master point change function} {
    if {![dict exists $::free_spares $master] || ![llength [dict get $::free_spares $master]]} {
        stage_fail "no free $master left for change $change"
    }
    set best ""
    foreach inst [dict get $::free_spares $master] {
        set gap [distance [centre $inst] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    dict set ::free_spares $master [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
    regexp "^$::spares(prefix)(\\d+)_" [$best getName] -> cluster
    lappend ::used [list [$best getName] $master $cluster $change $function]
    return $best
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Spare gates are dont_touch, and odb refuses to reconnect them until the
# flag is cleared. It is set again once the change is made.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stage_fail "[$inst getName] has no pin $pin" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
        touch $net
    }
    $inst setDoNotTouch $kept
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { stage_fail "net $name exists already" }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { stage_fail "net $name would share an instance's name" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Change a: stop below 1/128 of the first path
# ----------------------------------------------------------------------------

# cand_mag[23:12] < first_mag[23:19] holds when cand_mag[23:17] is 0 and
# cand_mag[16:12] < first_mag[23:19]. The 5-bit compare runs from bit 0 up,
# each bit taking its own value of cand_mag where the two differ.
set points [list [centre [$stop_driver getInst]]]
foreach bit [array names cand] { lappend points [centre [[driver_of $cand($bit)] getInst]] }
foreach bit [array names first] { lappend points [centre [[driver_of $first($bit)] getInst]] }
set anchor_a [median_point $points]
puts "revb: change a anchored at [lmap v $anchor_a { expr {$v / double($dbu)} }] um"

set low_inv [take_spare sg13g2_inv_1 $anchor_a a "cand_mag\[12\] inverted"]
set low_net [new_net u_cancel.revb_cand_low_n]
attach $low_inv A $cand(12)
attach $low_inv Y $low_net

set ge_gate [take_spare sg13g2_nand2_1 $anchor_a a "bit 0 of cand_mag >= first_mag"]
set ge_net [new_net u_cancel.revb_ge0]
attach $ge_gate A $low_net
attach $ge_gate B $first(19)
attach $ge_gate Y $ge_net

for {set bit 1} {$bit < 5} {incr bit} {
    set cand_bit $cand([expr {12 + $bit}])
    set first_bit $first([expr {19 + $bit}])
    set xor [take_spare sg13g2_xor2_1 $anchor_a a "bit $bit differs"]
    set differ [new_net u_cancel.revb_differ$bit]
    attach $xor A $cand_bit
    attach $xor B $first_bit
    attach $xor X $differ
    set mux [take_spare sg13g2_mux2_1 $anchor_a a "bits 0 to $bit of cand_mag >= first_mag"]
    set ge_next [new_net u_cancel.revb_ge$bit]
    attach $mux S $differ
    attach $mux A0 $ge_net
    attach $mux A1 $cand_bit
    attach $mux X $ge_next
    set ge_net $ge_next
}

set high_nor [take_spare sg13g2_nor4_1 $anchor_a a "cand_mag\[23:20\] zero"]
set high_zero [new_net u_cancel.revb_high_zero]
foreach pin {A B C D} bit {23 22 21 20} { attach $high_nor $pin $cand($bit) }
attach $high_nor Y $high_zero

set mid_nor [take_spare sg13g2_nor4_1 $anchor_a a "cand_mag\[19:17\] zero and below"]
set below [new_net u_cancel.revb_below]
foreach pin {A B C} bit {19 18 17} { attach $mid_nor $pin $cand($bit) }
attach $mid_nor D $ge_net
attach $mid_nor Y $below

set join [take_spare sg13g2_a21oi_1 $anchor_a a "stop, inverted"]
set stop_n [new_net u_cancel.revb_stop_n]
attach $join A1 $high_zero
attach $join A2 $below
attach $join B1 $stop_term
attach $join Y $stop_n

# Every load of the old stop term moves to the joined stop.
set stop_inv [take_spare sg13g2_inv_1 $anchor_a a "stop to the loads of stop_term"]
set stop [new_net u_cancel.stop]
attach $stop_inv A $stop_n
attach $stop_inv Y $stop
foreach pin $stop_loads { attach [$pin getInst] [[$pin getMTerm] getName] $stop }

# ----------------------------------------------------------------------------
# Change b: sticky saturation flag in STATUS bit 2
# ----------------------------------------------------------------------------

set anchor_b [median_point [list [centre [[driver_of $sat_event] getInst]] \
                                 [centre [[driver_of $period_start] getInst]] \
                                 [centre $status_gate]]]
puts "revb: change b anchored at [lmap v $anchor_b { expr {$v / double($dbu)} }] um"

# The flag must load in every cycle, so the flop is taken from the spares
# that already hang on ungated clk leaves (those near accum), and from the
# others, which a gated leaf clocks, only when none is left.
set all_flops [dict get $free_spares $::spares(flop)]
set ungated [ungated_leaves clk]
set leaf_flops [lmap inst $all_flops { if {[dict exists $ungated [[$inst findITerm CLK] getNet]]} { set inst } else continue }]
puts "revb: [llength $leaf_flops] free spare flops on ungated clk leaves"
if {[llength $leaf_flops]} { dict set free_spares $::spares(flop) $leaf_flops }
set flop [take_spare $::spares(flop) $anchor_b b "saturation flag, STATUS bit 2"]
dict set free_spares $::spares(flop) [lsearch -all -inline -not -exact $all_flops $flop]
set flop_point [centre $flop]

# next = ~period_start & (flag | sat_event). The second NOR is a NOR4 of the
# same cluster with two inputs left on their tie.
set hold_nor [take_spare sg13g2_nor2_1 $flop_point b "flag or sat_event, inverted"]
set hold [new_net u_regs.revb_flag_hold_n]
attach $hold_nor A $status_spare
attach $hold_nor B $sat_event
attach $hold_nor Y $hold

set next_nor [take_spare sg13g2_nor4_1 $flop_point b "flag next state, clear by period_start"]
set next [new_net u_regs.revb_flag_next]
attach $next_nor A $period_start
attach $next_nor B $hold
attach $next_nor Y $next

attach $status_tie L_LO NULL
attach $flop Q $status_spare
attach $flop D $next

# ----------------------------------------------------------------------------
# Flag flop: clock leaf, reset and scan enable
# ----------------------------------------------------------------------------

# Nearest ungated clk leaf that keeps the fanout limit with the flop on it
set clock_pin [$flop findITerm CLK]
set clock_now [$clock_pin getNet]
set leaf ""
dict for {net loads} [ungated_leaves clk] {
    if {$net eq $clock_now} { incr loads -1 }
    if {$loads > $::clock(leaf_sinks)} continue
    set gap [distance $flop_point [centre [[driver_of $net] getInst]]]
    if {$leaf eq "" || $gap < $leaf_gap} {
        set leaf $net
        set leaf_gap $gap
        set leaf_loads $loads
    }
}
if {$leaf eq ""} { stage_fail "no ungated clk leaf with room for [$flop getName]" }
puts [format "revb: clock leaf %s, %d sinks before the flop, driver %.1f um away" \
    [$leaf getName] $leaf_loads [expr {$leaf_gap / double($dbu)}]]
if {$leaf ne $clock_now} {
    puts "revb: [$flop getName] moves from [$clock_now getName]"
    attach $flop CLK $leaf
}

# Root of a buffer and inverter tree, and whether a net carries it inverted
set tree_roots {}
proc tree_root {net} {
    set start [$net getName]
    if {[dict exists $::tree_roots $start]} { return [dict get $::tree_roots $start] }
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} break
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
    dict set ::tree_roots $start [list [$net getName] $inverted]
    return [list [$net getName] $inverted]
}

# Nets on a pin of the flip-flops that carry the given root, uninverted, with
# room for one more load
proc tree_leaves {pin root} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$::spares(prefix)*" [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [load_pins $net]] >= $::clock(leaf_fanout)} continue
        if {[tree_root $net] eq $root} { dict set found [$net getName] $net }
    }
    return [dict values $found]
}

proc nearest_net {nets point} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set gap [distance $point [centre [$iterm getInst]]]
            if {$best eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    return $best
}

# Flops without a reset have RESET_B on a tied-high tree, so the flag takes
# its reset from the tree of sat_event's own flip-flop, which the core reset
# clears.
set reset_pin  [[[driver_of $sat_event] getInst] findITerm RESET_B]
set reset_root [tree_root [$reset_pin getNet]]
set enable_root [list scan_en 0]
puts "revb: core reset root [lindex $reset_root 0], scan enable root [lindex $enable_root 0]"
set reset_net [nearest_net [tree_leaves RESET_B $reset_root] $flop_point]
set enable_net [nearest_net [tree_leaves SCE $enable_root] $flop_point]
if {$reset_net eq "" || $enable_net eq ""} { stage_fail "no core reset or scan enable net with room near [$flop getName]" }
attach $flop RESET_B $reset_net
attach $flop SCE $enable_net
puts "revb: flag reset on [$reset_net getName], scan enable on [$enable_net getName]"

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# Nets of the clk tree, from the port through buffers, inverters and gates
proc clock_tree_nets {port} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        dict set nets $net 1
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $nets
}
set clk_nets [clock_tree_nets clk]

# Repair may have sized scan flops up, so every drive strength counts.
proc is_scan_flop {inst} {
    string match "[regsub {_\d+$} $::scan(cell) {}]_*" [[$inst getMaster] getName]
}

# The flop joins the chain behind its nearest clk scan neighbour whose output
# feeds the next scan input directly.
set neighbour ""
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [string match "$::spares(prefix)*" [$inst getName]]} continue
    if {![dict exists $clk_nets [[$inst findITerm CLK] getNet]]} continue
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} continue
    set scan_loads [lmap iterm [load_pins $q_net] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} { set iterm } else continue
    }]
    if {[llength $scan_loads] != 1} continue
    set successor [[lindex $scan_loads 0] getInst]
    if {![dict exists $clk_nets [[$successor findITerm CLK] getNet]]} continue
    set gap [distance $flop_point [centre $inst]]
    if {$neighbour eq "" || $gap < $neighbour_gap} {
        set neighbour $inst
        set neighbour_gap $gap
        set neighbour_next $successor
    }
}
if {$neighbour eq ""} { stage_fail "no scan neighbour for [$flop getName]" }
attach $flop SCD [[$neighbour findITerm Q] getNet]
attach $neighbour_next SCD $status_spare
puts [format "revb: chain link %s -> %s -> %s, neighbour %.1f um away" [$neighbour getName] [$flop getName] \
    [$neighbour_next getName] [expr {$neighbour_gap / double($dbu)}]]

# ----------------------------------------------------------------------------
# Checks of the new connections
# ----------------------------------------------------------------------------

set faults 0
foreach net [dict values $touched] {
    set drivers [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]
    set loads [llength [load_pins $net]]
    if {$loads && $drivers + [llength [$net getBTerms]] != 1} {
        puts "ERROR: net [$net getName] has $drivers drivers for $loads loads"
        incr faults
    }
    if {$loads > $::clock(leaf_fanout)} {
        puts "ERROR: net [$net getName] drives $loads pins"
        incr faults
    }
}
if {[llength [load_pins $stop_term]] != 1} {
    puts "ERROR: stop_term still drives [llength [load_pins $stop_term]] pins"
    incr faults
}
foreach record $used {
    set inst [$block findInst [lindex $record 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr faults
        }
    }
}
if {$faults} { stage_fail "$faults faults in the new connections" }

# ----------------------------------------------------------------------------
# Scan chains after the insertion
# ----------------------------------------------------------------------------

# From a net, through buffers and inverters only, to the scan inputs and scan
# outputs that it reaches
proc chain_targets {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

set ring_nets [clock_tree_nets ring_clk]
set report [open $out_dir/scan_chains.log w]
set chain_flops 0
set flop_on_chain 0
set lengths {}
set clocks {}
for {set chain 0} {$chain < [llength $::scan(chains)]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { stage_fail "no port scan_in\[$chain\]" }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        set targets [chain_targets $net]
        if {[llength $targets] != 1} { stage_fail "chain $chain splits or ends after $length flops: $targets" }
        set target [lindex $targets 0]
        if {[string match scan_out* $target]} break
        incr length
        set last $target
        if {$target eq $flop} { set flop_on_chain 1 }
        set net [[$target findITerm Q] getNet]
        if {$length > 100000} { stage_fail "chain $chain does not end" }
    }
    if {$target ne "scan_out\[$chain\]"} { stage_fail "chain $chain ends at $target" }
    set clock_net [[$last findITerm CLK] getNet]
    set clock_name [expr {[dict exists $clk_nets $clock_net] ? "clk" : [dict exists $ring_nets $clock_net] ? "ring_clk" : "?"}]
    if {$clock_name ne [lindex $::scan(chains) $chain]} { stage_fail "chain $chain ends on $clock_name" }
    set line "scan: chain $chain on $clock_name, $length flops, ends at [$last getName]"
    puts $line
    puts $report $line
    incr chain_flops $length
    lappend lengths $length
    lappend clocks "\"$clock_name\""
}
close $report

# The shift testbench of the routed netlist reads the lengths traced here.
# scripts/scan_chain_lengths.py refuses them, because it leaves the spare
# flops out of its count.
file mkdir $out_dir/sim
set include [open $out_dir/sim/scan_chains.svh w]
puts $include "// Generated by eco/revb.tcl from the chains of $out_dir/6_final.odb, do not edit"
puts $include "localparam int    CHAIN_LENGTH \[[llength $lengths]\] = '{[join $lengths {, }]};"
puts $include "localparam string CHAIN_CLOCK  \[[llength $clocks]\] = '{[join $clocks {, }]};"
close $include
if {!$flop_on_chain} { stage_fail "[$flop getName] is on no chain" }
puts "revb: $chain_flops flops on [llength $::scan(chains)] chains"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the touched nets lose their wires. The router keeps the others where
# it can, but may still move a neighbour to clear a violation.
set destroyed 0
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "revb: [dict size $touched] nets touched, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $out_dir/revb.congestion.rpt
detailed_route
check_route_violations $out_dir/revb.drc.rpt

check_antennas -report_file $out_dir/revb.antenna.rpt
if {[ant::antenna_violation_count]} { stage_fail "antenna violations, see $out_dir/revb.antenna.rpt" }

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

check_supplies
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $::route(fill_cells) $out_dir/6_final.v

set map [open $out_dir/spares_used.tsv w]
puts $map "instance\ttype\tcluster\tchange\tfunction"
foreach record $used { puts $map [join $record \t] }
close $map
puts "revb: [llength $used] spare cells used, listed in $out_dir/spares_used.tsv"
foreach record $used { puts "  [join $record {  }]" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_signoff_extraction_rules
extract_timing_parasitics
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -through [get_nets u_cancel.stop] -fields {slew capacitance} > $out_dir/revb.stop_slow.rpt
report_checks -path_delay max -scenes slow -to [get_pins [$flop getName]/D] -fields {slew capacitance} > $out_dir/revb.flag_slow.rpt
report_checks -path_delay min -scenes fast -to [get_pins [$flop getName]/D] > $out_dir/revb.flag_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 > $out_dir/revb.setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $out_dir/revb.hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out_dir/revb.limits.rpt
