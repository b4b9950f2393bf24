# ============================================================================
# clock.tcl
# Clock trees, SRAM clock advance and timing repair
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
set ::stage_input 2_place
source flow/setup.tcl

set reports $::layout_dir/3_cts

# ----------------------------------------------------------------------------
# Clock gates at the head of their groups
# ----------------------------------------------------------------------------

# The placer puts a gate near its enable's driver. Each gate moves to the
# centre of the registers and SRAM clock pins that it clocks, so that the
# tree below it starts in the middle of its group and only one net runs from
# the parent tree to it.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [load_pins $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} { stage_fail "no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
            set sum_x [expr {$sum_x + $pin_x}]
            set sum_y [expr {$sum_y + $pin_y}]
        } else {
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        incr sinks
    }
    if {$sinks == 0} { stage_fail "clock gate [$inst getName] clocks nothing" }
    lassign [$inst getLocation] old_x old_y
    set x [expr {round($sum_x / $sinks)}]
    set y [expr {round($sum_y / $sinks)}]
    $inst setLocation $x $y
    set distance [expr {hypot($x - $old_x, $y - $old_y) / [$block getDbUnitsPerMicron]}]
    puts [format "clock gate %-40s %5d sinks, moved %7.1f um" [$inst getName] $sinks $distance]
    incr moved_gates
}
puts "clock gates: $moved_gates placed at the centre of their groups"
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SRAMs need their clock about 0.5 ns ahead of the registers around them
# (input hold up to 1.38 ns at the slow corner). A pin latency of -0.5 ns is
# built into the tree as skew, and the tree then drops the latency setting.
# A profile bank's test clock A_BIST_CLK gets the same advance as its A_CLK,
# since the macro switches between the two while the self-test starts and
# ends.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend sram_clocks [get_pins [$inst getName]/A_CLK]
    set clock_net [[$inst findITerm A_CLK] getNet]
    if {[[$inst findITerm A_BIST_CLK] getNet] eq $clock_net} {
        lappend sram_clocks [get_pins [$inst getName]/A_BIST_CLK]
    }
}
puts "clock: [llength $sram_clocks] SRAM clock pins advanced"
set_clock_latency $::clock(sram_advance) $sram_clocks

# Spare flops away from the accumulate unit join the gated clk net of the
# nearest register before the tree is built, so that the free-running tree
# does not reach every second spare cluster. Such a flop then takes a clock
# only while that gate is open, and stands in its tree as one more register.
# A change that needs the flop in another domain moves its clock pin to a
# leaf of that domain, as the floorplan description gives.
set block [ord::get_db_block]
set clock_port_net [[$block findBTerm clk] getNet]
set gated_sinks {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock_port_net} continue
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [load_pins $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend gated_sinks [list {*}[[$iterm getInst] getLocation] $net]
    }
}
set near_spares [spare_flops_near $::spares(leaf_module)]
set distances {}
foreach inst [$block getInsts] {
    if {![string match "$::spares(prefix)*_flop" [$inst getName]] || $inst in $near_spares} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach sink $gated_sinks {
        lassign $sink sink_x sink_y net
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { stage_fail "no gated clk register for [$inst getName]" }
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $best
    lappend distances [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
}
puts [format "spares: %d flops on gated clk nets, nearest register %.1f um away on average and %.1f um at most, %d near %s free-running" \
    [llength $distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances] \
    [llength $near_spares] $::spares(leaf_module)]

# Liberty limits every net to a fanout of 8, clock leaves included. Leaves
# take one sink less, so that a metal-only change can hang a spare flop on
# the leaf beside it.
build_clock_tree $::clock(max_skew) \
    -sink_clustering_size $::clock(leaf_sinks) \
    -buf_list $::clock(buffers) \
    -root_buf [lindex $::clock(buffers) end]

# ----------------------------------------------------------------------------
# Spare flop leaves
# ----------------------------------------------------------------------------

# Spare flops near accum must sit on ungated clk leaves with room for one more
# sink, so that a metal-only change can hang a flop there within the fanout
# limit. A flop on a full leaf moves to the nearest leaf with room.
set leaves [ungated_leaves clk]
set moved 0
foreach flop [spare_flops_near $::spares(leaf_module)] {
    set pin [$flop findITerm CLK]
    set net [$pin getNet]
    if {[dict exists $leaves $net] && [dict get $leaves $net] <= $::clock(leaf_sinks)} continue
    lassign [$flop getLocation] x y
    set best ""
    dict for {leaf loads} $leaves {
        if {$loads >= $::clock(leaf_sinks)} continue
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] dx dy
            set distance [expr {hypot($x - $dx, $y - $dy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { stage_fail "no clk leaf with room for [$flop getName]" }
    $pin disconnect
    $pin connect $best
    if {[dict exists $leaves $net]} { dict incr leaves $net -1 }
    dict incr leaves $best
    incr moved
}
puts "spares: $moved flops near $::spares(leaf_module) moved to clk leaves with room"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the SDC
# reads from the built tree.
set ::clock_tree_built 1
read_constraints $::sdc_file
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports.skew_before_repair.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup
repair_timing -hold -hold_margin $::clock(hold_margin)
connect_supplies

detailed_placement
file delete $reports.check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $reports.check_placement.rpt} message]} {
    stage_fail "illegal placement ($message), see $reports.check_placement.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3 > $reports.skew.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} > $reports.setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports.hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.limits.rpt
foreach pin [lrange $sram_clocks 0 1] { report_arrival -scene slow $pin }

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints $reports.check_setup.rpt
save_stage 3_cts
write_verilog $::layout_dir/3_cts.v
