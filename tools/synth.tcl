# ============================================================================
# synth.tcl
# gatesyn synthesis of sfn_echo at the slow corner
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set sdc     $::env(SYNTH_SDC)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The first Liberty file sets the units, so the macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# Wires come from the LEF, not from the library's wire load model.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

# The platform's list, plus the scan flip-flops. Clock gates are placed by
# the RTL alone, and scan cells by the layout's scan swap.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# ============================================================================
# Design rules and registers
# ============================================================================

# Registers keep their names, values and polarity, so that equivalence and
# the sign-off RTL check pair them one to one. This also keeps the per-group
# copies of the correlator's chip sign and clear.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Design and constraints
# ============================================================================

read_rtl -top $top {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Metal-only ECO nets
# ============================================================================

# Revision B rewires spares onto these nets, so they must keep their names.
set eco_nets {
    u_cancel.stop_term         1
    u_cancel.cand_mag          24
    u_cancel.first_mag         24
    u_accum.sat_event          1
    u_frame_ctrl.period_start  1
    u_regs.status_spare        1
}

set eco_names {}
foreach {net width} $eco_nets {
    if {$width == 1} {
        lappend eco_names $net
        set pattern $net
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend eco_names "$net\[$bit\]"
        }
        set pattern "$net\[*\]"
    }
    set found [get_nets -quiet $pattern]
    if {[llength $found] != $width} {
        error "ECO net $net: [llength $found] of $width bits found in the RTL"
    }
    set_dont_touch $found
}

# ============================================================================
# Synthesis
# ============================================================================

# At 7.40 ns the default effort spends 18,000 um2 more than at 8.51 ns and
# breaks the starting utilization of the frozen outline. The highest effort
# meets the same clock estimate with the area of the 8.51 ns build.
synthesize -effort 4 -stages $out_dir/stages

# ============================================================================
# Reports
# ============================================================================

report_results                           > $out_dir/results.rpt
report_cell_usage -flat                  > $out_dir/cell_usage.rpt
report_checks -path_count 20 -format end > $out_dir/paths_end.rpt
report_checks -path_count 20             > $out_dir/paths.rpt
report_estimate -path_count 4            > $out_dir/estimate.rpt
report_check_types                       > $out_dir/design_rules.rpt

# cell counts by kind
set total       0
set buffers     0
set ties        0
set inverters   0
set flops       0
set latches     0
set macros      0
set cell_area   0.0
set macro_area  0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    incr total
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match sg13g2_*df* $master]} {
        incr flops
    } elseif {[string match sg13g2_dl\[hl\]* $master]} {
        incr latches
    }
}

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-36s %12d" "cells" $total]
puts $summary [format "%-36s %12d" "cells without buffers and ties" [expr {$total - $buffers - $ties}]]
puts $summary [format "%-36s %12d" "buffers" $buffers]
puts $summary [format "%-36s %12d" "tie cells" $ties]
puts $summary [format "%-36s %12d" "inverters" $inverters]
puts $summary [format "%-36s %12d" "flip-flops" $flops]
puts $summary [format "%-36s %12d" "latches" $latches]
puts $summary [format "%-36s %12d" "macros" $macros]
puts $summary [format "%-36s %12.1f" "standard cell area (um2)" $cell_area]
puts $summary [format "%-36s %12.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-36s %12.3f" "worst setup slack (ns)" [worst_slack -max]]
puts $summary [format "%-36s %12.3f" "total negative slack (ns)" [total_negative_slack -max]]
close $summary

write_register_record -flat $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# ============================================================================
# Checks on the netlist
# ============================================================================

# A constant net loses its name in synthesis, whatever keeps it, so the
# written netlist is searched rather than the design in memory.
set netlist [open $out_dir/$top.v]
set declared [dict create]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire \\(\S+) ;} $line -> name]} {
        dict set declared $name 1
    }
}
close $netlist

set missing {}
foreach name $eco_names {
    if {![dict exists $declared $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    file delete $out_dir/$top.v
    error "ECO nets missing from the netlist: $missing"
}

if {$macros != $::env(SYNTH_MACROS)} {
    file delete $out_dir/$top.v
    error "the netlist holds $macros macros, not $::env(SYNTH_MACROS)"
}
