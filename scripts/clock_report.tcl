# ============================================================================
# clock_report.tcl
# Clock tree insertion, skew and fanout at one corner
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl

proc env_or {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $fallback
}

set_thread_count [env_or CLOCK_REPORT_THREADS 2]

set out_dir  [env_or CLOCK_REPORT_OUT [env_or LAYOUT_DIR build/layout]]
set database [env_or CLOCK_REPORT_DB $out_dir/6_final.odb]
set corner   [env_or CLOCK_REPORT_CORNER slow]
set spef     [env_or CLOCK_REPORT_SPEF ""]
set clocks   [env_or CLOCK_REPORT_CLOCKS {clk ring_clk}]
set sdc_file [env_or CLOCK_REPORT_SDC constraints/func.sdc]

set report  $out_dir/clock_$corner.rpt
set summary $out_dir/clock_$corner.tsv
file mkdir $out_dir
file delete $report $summary

set faults {}
proc fault {message} {
    puts "ERROR: $message"
    lappend ::faults $message
}

# The database keeps the escapes of bus brackets, which the timer's names drop.
proc plain_name {name} { string map [list \\ ""] $name }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# Several corners in one session mix their latencies, so each run loads one.
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
    stage_fail "no corner '$corner', name one of [dict keys $corner_libs]"
}
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
read_liberty $platform/lib/$cell_lib.lib
foreach sram $srams { read_liberty $sram_dir/lib/${sram}_$sram_suffix.lib }

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

if {![file exists $database]} { stage_fail "no database $database" }
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams { read_lef $sram_dir/lef/$sram.lef }
    read_def $database
} else {
    read_db $database
}

set ::clock_tree_built 1
read_constraints $sdc_file
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Without a SPEF of the sign-off, the routed wires are extracted at nominal
# capacitance, which the sign-off scales up at slow and down at fast.
if {$spef ne ""} {
    if {![file exists $spef]} { stage_fail "no SPEF $spef" }
    set parasitics "SPEF $spef"
} else {
    set rules [env_or CLOCK_REPORT_RULES $platform/rcx_patterns.rules]
    extract_parasitics -ext_model_file $rules
    set spef $out_dir/clock_$corner.spef
    write_spef $spef
    set parasitics "extracted with [file tail $rules], nominal"
}
read_spef $spef

# Drivers that the parasitics leave out, fully or in part
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} { dict set unannotated [plain_name $driver] 1 }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Register clock pins as the timer sees them, SRAMs included
set register_pins {}
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] $pin }

# Kinds are kept by master, but asked of an instance, because the stock
# timer knows clock gates only as instances.
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    set name [$master getName]
    if {![info exists ::cell_kinds($name)]} {
        set cell [get_cells -quiet [$inst getName]]
        set ::cell_kinds($name) other
        if {$cell ne "" && [get_property $cell is_clock_gate]} {
            set ::cell_kinds($name) gate
        } elseif {$cell ne "" && [get_property $cell is_buffer]} {
            set ::cell_kinds($name) buffer
        }
    }
    return $::cell_kinds($name)
}

# Inverters are not followed, so that a flop behind one is missed and the
# comparison with the timer's clock pins below fails instead of reporting an
# arrival from the wrong edge.
proc walk_tree {port} {
    set tree [dict create nets {} leaf_nets {} buffers {} gates {} sinks {} others {}]
    set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] "" 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net group from_buffer
        dict lappend tree nets $net
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set name [plain_name [$inst getName]/[[$iterm getMTerm] getName]]
            set kind [cell_kind $inst]
            if {$kind in {buffer gate}} {
                dict lappend tree ${kind}s $inst
                set next [expr {$kind eq "gate" ? [$inst getName] : $group}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $next [expr {$kind eq "buffer"}]]
                    }
                }
            } elseif {[dict exists $::register_pins $name]} {
                dict set tree sinks $name [list $group $kind]
            } elseif {$kind eq "macro" && [[$iterm getMTerm] getName] eq "A_BIST_CLK"} {
                # the timer lists only A_CLK among a macro's clock pins
                dict set ::register_pins $name [get_pins [$inst getName]/A_BIST_CLK]
                dict set tree sinks $name [list $group $kind]
            } else {
                dict lappend tree others $name
            }
        }
        if {$from_buffer} { dict lappend tree leaf_nets [list $loads [$net getName]] }
    }
    return $tree
}

# Rising arrival from the port, midway between early and late, as the
# derates of the constraints widen both sides alike
proc arrival {pin origin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || max(abs($early), abs($late)) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0 - $origin}
}

proc stats {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

proc ns {value} { format %.3f $value }

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set advance_target [expr {-$::clock(sram_advance)}]
set figures [list corner $corner parasitics [lindex $parasitics 0] sram_advance_target_ns [ns $advance_target]]
set sections {}
set reached_srams {}

foreach clock_name $clocks {
    set timer_clock [get_clocks -quiet $clock_name]
    if {$timer_clock eq ""} { fault "$clock_name: no such clock in $sdc_file"; continue }
    if {![get_property $timer_clock is_propagated]} { fault "$clock_name: clock is not propagated"; continue }
    set ports [get_property $timer_clock sources]
    if {[llength $ports] != 1 || [$block findBTerm [get_full_name $ports]] eq "NULL"} {
        fault "$clock_name: source is not one port of the block"
        continue
    }
    set port [get_full_name $ports]
    set origin [expr {([get_property $ports arrival_min_rise] + [get_property $ports arrival_max_rise]) / 2.0}]
    set tree [walk_tree $port]

    # Same sinks as the timer
    set timed {}
    dict for {name pin} $register_pins {
        if {$clock_name in [lmap item [get_property $pin clocks] { get_full_name $item }]} { dict set timed $name 1 }
    }
    set missed [lmap name [dict keys $timed] { if {![dict exists $tree sinks $name]} { set name } else continue }]
    if {[llength $missed]} { fault "$clock_name: [llength $missed] timed clock pins off the tree, first [lindex $missed 0]" }
    set foreign [lmap name [dict keys [dict get $tree sinks]] { if {![dict exists $timed $name]} { set name } else continue }]
    if {[llength $foreign]} { fault "$clock_name: [llength $foreign] tree sinks with another clock, first [lindex $foreign 0]" }
    set others [dict get $tree others]
    if {[llength $others]} { fault "$clock_name: [llength $others] loads are no register, gate or buffer, first [lindex $others 0]" }

    # Wires
    set bare {}
    foreach net [dict get $tree nets] {
        set drivers [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { plain_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else continue
        }]
        if {![llength $drivers]} { set drivers [lmap bterm [$net getBTerms] { $bterm getName }] }
        foreach driver $drivers { if {[dict exists $unannotated $driver]} { lappend bare [$net getName] } }
    }
    if {[llength $bare]} { fault "$clock_name: [llength $bare] tree nets without parasitics, first [lindex $bare 0]" }

    # Arrivals by group
    set flops {}
    set sram_times {}
    set groups {}
    set blind {}
    dict for {name record} [dict get $tree sinks] {
        lassign $record group kind
        set time [arrival [dict get $register_pins $name] $origin]
        if {$time eq ""} { lappend blind $name; continue }
        if {$kind eq "macro"} {
            dict set sram_times $name $time
            dict set reached_srams $name 1
        } else {
            lappend flops $time
            dict lappend groups $group $time
        }
    }
    if {[llength $blind]} { fault "$clock_name: [llength $blind] sinks without a clock arrival, first [lindex $blind 0]" }
    if {![llength $flops]} { fault "$clock_name: no flip-flop sinks"; continue }
    if {![dict exists $groups ""]} { fault "$clock_name: no ungated flip-flops"; continue }

    set c $clock_name
    lassign [stats $flops] low high mean
    set ungated [dict get $groups ""]
    lassign [stats $ungated] ungated_low ungated_high
    lappend figures ${c}_flops [llength $flops] \
        ${c}_flop_insertion_min_ns [ns $low] ${c}_flop_insertion_max_ns [ns $high] ${c}_flop_insertion_mean_ns [ns $mean] \
        ${c}_flop_skew_ns [ns [expr {$high - $low}]] \
        ${c}_ungated_flops [llength $ungated] ${c}_ungated_skew_ns [ns [expr {$ungated_high - $ungated_low}]]
    set lines {}
    lappend lines [format "%-24s %6d   min %s  max %s  mean %s  skew %s" "flip-flops" \
        [llength $flops] [ns $low] [ns $high] [ns $mean] [ns [expr {$high - $low}]]]
    lappend lines [format "%-24s %6d   min %s  max %s              skew %s" "ungated flip-flops" \
        [llength $ungated] [ns $ungated_low] [ns $ungated_high] [ns [expr {$ungated_high - $ungated_low}]]]

    # Gate groups
    set gate_rows {}
    set widest_group 0.0
    set widest_gate ""
    set gate_names [lsort [lmap gate [dict get $tree gates] { $gate getName }]]
    foreach name $gate_names {
        if {![dict exists $groups $name]} { fault "$clock_name: gate $name drives no flip-flop"; continue }
        lassign [stats [dict get $groups $name]] group_low group_high
        set skew [expr {$group_high - $group_low}]
        if {$widest_gate eq "" || $skew > $widest_group} {
            set widest_group $skew
            set widest_gate $name
        }
        lappend gate_rows [format "  %-44s %6d   min %s  max %s  skew %s" $name \
            [llength [dict get $groups $name]] [ns $group_low] [ns $group_high] [ns $skew]]
    }
    set gate_count [llength $gate_names]
    lappend figures ${c}_gates $gate_count
    if {$widest_gate ne ""} {
        lappend figures ${c}_gate_skew_max_ns [ns $widest_group]
        lappend lines [format "%-24s %6d   largest group skew %s (%s)" "clock gates" $gate_count [ns $widest_group] $widest_gate]
    } else {
        lappend lines [format "%-24s %6d" "clock gates" $gate_count]
    }

    # SRAMs
    set sram_rows {}
    lappend figures ${c}_srams [dict size $sram_times]
    if {[dict size $sram_times]} {
        lassign [stats [dict values $sram_times]] sram_low sram_high sram_mean
        set advances [lmap time [dict values $sram_times] { expr {$mean - $time}}]
        lassign [stats $advances] advance_low advance_high advance_mean
        lappend figures ${c}_sram_insertion_min_ns [ns $sram_low] ${c}_sram_insertion_max_ns [ns $sram_high] \
            ${c}_sram_insertion_mean_ns [ns $sram_mean] \
            ${c}_sram_advance_min_ns [ns $advance_low] ${c}_sram_advance_max_ns [ns $advance_high] \
            ${c}_sram_advance_mean_ns [ns $advance_mean]
        lappend lines [format "%-24s %6d   min %s  max %s  mean %s" "SRAM clock pins" \
            [dict size $sram_times] [ns $sram_low] [ns $sram_high] [ns $sram_mean]]
        lappend lines [format "%-24s %6s   min %s  max %s  mean %s  target %s" "SRAM advance" "" \
            [ns $advance_low] [ns $advance_high] [ns $advance_mean] [ns $advance_target]]
        foreach name [lsort [dict keys $sram_times]] {
            set time [dict get $sram_times $name]
            lappend sram_rows [format "  %-44s %s   advance %s" $name [ns $time] [ns [expr {$mean - $time}]]]
        }

        # A macro switches between its two clock pins at the self-test's
        # start and end, and the timer reads A_DOUT from A_CLK alone, so the
        # test clock must arrive with A_CLK.
        set test_clock_window [env_or CLOCK_REPORT_TEST_WINDOW 0.05]
        set pin_pairs 0
        set pair_worst 0.0
        dict for {name time} $sram_times {
            if {![string match */A_BIST_CLK $name]} { continue }
            set clock_pin [string range $name 0 end-10]A_CLK
            if {![dict exists $sram_times $clock_pin]} { fault "$clock_name: $name is clocked but $clock_pin is not"; continue }
            set difference [expr {abs($time - [dict get $sram_times $clock_pin])}]
            incr pin_pairs
            if {$difference > $pair_worst} { set pair_worst $difference }
            if {$difference > $test_clock_window} {
                fault "$clock_name: $name arrives [ns $difference] ns from $clock_pin, more than [ns $test_clock_window] ns"
            }
        }
        lappend figures ${c}_sram_test_clock_pins $pin_pairs ${c}_sram_test_clock_difference_max_ns [ns $pair_worst]
        lappend lines [format "%-24s %6d   largest difference from A_CLK %s" "SRAM test clock pins" $pin_pairs [ns $pair_worst]]
    } else {
        lappend lines [format "%-24s %6d" "SRAM clock pins" 0]
    }

    # Buffers and leaves
    set buffer_count [llength [dict get $tree buffers]]
    set leaf_nets [lsort -integer -index 0 -decreasing [dict get $tree leaf_nets]]
    lappend figures ${c}_tree_buffers $buffer_count
    lappend lines [format "%-24s %6d" "tree buffers" $buffer_count]
    if {[llength $leaf_nets]} {
        lassign [lindex $leaf_nets 0] widest_fanout widest_net
        lappend figures ${c}_leaf_fanout_max $widest_fanout
        lappend lines [format "%-24s %6d   %s" "largest leaf fanout" $widest_fanout $widest_net]
    } else {
        fault "$clock_name: no net driven by a tree buffer"
    }

    lappend sections $clock_name $lines $gate_rows $sram_rows
}

set unclocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [plain_name [$inst getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $register_pins $name] && ![dict exists $reached_srams $name]} { lappend unclocked $name }
    }
}
if {[llength $unclocked]} { fault "[llength $unclocked] SRAM clock pins outside the reported trees, first [lindex $unclocked 0]" }

# ----------------------------------------------------------------------------
# Gate enables
# ----------------------------------------------------------------------------

# Setup and hold of each gate's enable at this corner, with the register that
# launches the worst path.
set enable_rows {}
set enable_worst {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    if {![regexp {gcp_} [[$inst getMaster] getName]]} continue
    set gate [plain_name [$inst getName]]
    set pin [get_pins -quiet $gate/GATE]
    if {$pin eq ""} { fault "$gate: no enable pin in the timing graph"; continue }
    set row [format "%-40s" $gate]
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
        if {$path eq ""} { fault "$gate: no $check path to its enable"; continue }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        append row [format "  %s %s" $check [ns $slack]]
        if {![dict exists $enable_worst $check] || $slack < [lindex [dict get $enable_worst $check] 0]} {
            dict set enable_worst $check [list $slack $gate $start]
        }
    }
    lappend enable_rows $row
}
foreach check {setup hold} {
    if {![dict exists $enable_worst $check]} { fault "no clock gate enable path for $check"; continue }
    lappend figures gate_enable_${check}_slack_ns [ns [lindex [dict get $enable_worst $check] 0]]
}

if {[llength $faults]} { stage_fail "[llength $faults] clock figures could not be measured" }

# ----------------------------------------------------------------------------
# Report and summary
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "Clock trees of [$block getName] at the $corner corner"
puts $channel [format "%-12s %s" database $database]
puts $channel [format "%-12s %s" liberty "$cell_lib.lib, SRAMs *_$sram_suffix.lib"]
puts $channel [format "%-12s %s" parasitics $parasitics]
puts $channel [format "%-12s %s" arrivals "ns from the clock port, rising edge, midway between early and late"]
foreach {clock_name lines gate_rows sram_rows} $sections {
    puts $channel ""
    puts $channel $clock_name
    foreach line $lines { puts $channel "  $line" }
    if {[llength $gate_rows]} {
        puts $channel ""
        puts $channel "  Clock gate groups"
        foreach row $gate_rows { puts $channel "  $row" }
    }
    if {[llength $sram_rows]} {
        puts $channel ""
        puts $channel "  SRAM clock pins"
        foreach row $sram_rows { puts $channel "  $row" }
    }
}
if {[llength $enable_rows]} {
    puts $channel ""
    puts $channel "Clock gate enables, slack in ns at this corner"
    foreach check {setup hold} {
        lassign [dict get $enable_worst $check] slack gate start
        puts $channel [format "  worst %-5s %s at %s, from %s" $check [ns $slack] $gate $start]
    }
    puts $channel ""
    foreach row $enable_rows { puts $channel "  $row" }
}
close $channel

set channel [open $summary w]
foreach {key value} $figures { puts $channel "$key\t$value" }
close $channel

set channel [open $report]
puts [read -nonewline $channel]
close $channel
puts "clock report: $report, $summary"
