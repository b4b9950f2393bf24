# ============================================================================
# scan.tcl
# Scan flip-flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Scan replacement crashes on IHP once the grid is built, so the flops are
# rebuilt by odb before it, with their names and nets and SCE on scan_en.
proc scan_swap_flops {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan(cell)]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} { stage_fail "no scan_en net" }

    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::scan(plain_cells)} continue
        set name [$inst getName]
        set inverted [$inst findITerm Q_N]
        if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} { stage_fail "$name uses Q_N, which $::scan(cell) lacks" }
        set nets {}
        foreach pin {D CLK RESET_B Q} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SCE] connect $enable
        $inst setDoNotTouch $dont_touch
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped to $::scan(cell)"
}

# ----------------------------------------------------------------------------
# Domains and synchronizers
# ----------------------------------------------------------------------------

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match "$::spares(prefix)*" [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Driver of a net, looking back through buffers and inverters: an instance,
# "port" or nothing.
proc net_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [expr {[llength [$net getBTerms]] ? "port" : ""}] }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $inputs] != 1 || ![regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Port that drives a net, looking back through buffers and inverters, or
# nothing.
proc net_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [net_source $net]
        if {$source in {"" port}} { return "" }
        set inputs [lmap iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# A first stage samples a flop of the other clock, or is a reset
# synchronizer's: D tied and the reset straight from a port, or D straight
# from a reset port where the reset is synchronized for assertion too.
proc synchronizer_first_stages {domain_of} {
    set first {}
    dict for {name domain} $domain_of {
        set inst [[ord::get_db_block] findInst $name]
        set data_net [[$inst findITerm D] getNet]
        set source [net_source $data_net]
        if {$source eq "port"} {
            if {[net_port $data_net] in $::scan(reset_ports)} { lappend first $name }
            continue
        }
        if {$source eq ""} continue
        set source_name [$source getName]
        if {[string match "sg13g2_tie*" [[$source getMaster] getName]]} {
            if {[net_source [[$inst findITerm RESET_B] getNet]] eq "port"} { lappend first $name }
        } elseif {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $domain} {
            lappend first $name
        }
    }
    return $first
}

proc flop_domains {} {
    set domain_of {}
    foreach clock [lsort -unique $::scan(chains)] {
        foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            dict set domain_of [$inst getName] $clock
        }
    }
    return $domain_of
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { stage_fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc has_live_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    set source [net_source [$iterm getNet]]
    if {$source eq "port"} { return 1 }
    if {$source eq ""} { return 0 }
    return [expr {![string match "*tie*" [[$source getMaster] getName]]}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

proc add_buffer {name master input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setDoNotTouch 1
    return $inst
}

# Flops are cut into vertical stripes, one a chain, and each stripe is walked
# up its west half and down its east half so that both ends lie to the south.
proc order_stripe {flops} {
    set points [lmap inst $flops { list $inst {*}[$inst getLocation] }]
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
    return [lmap point [concat $west $east] { lindex $point 0 }]
}

proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set domain_of [flop_domains]
    set first_stages [synchronizer_first_stages $domain_of]
    puts "scan: [llength $first_stages] synchronizer first stages: [lmap name $first_stages { set name }]"

    set by_domain {}
    foreach inst [scan_flops] {
        set name [$inst getName]
        if {![dict exists $domain_of $name]} { stage_fail "scan flop $name has no clock of a chain" }
        dict lappend by_domain [dict get $domain_of $name] $inst
    }

    # Chains of one clock share out its flops in stripes of equal count
    set chains_of {}
    set index 0
    foreach clock $::scan(chains) {
        dict lappend chains_of $clock $index
        incr index
    }
    dict for {clock chains} $chains_of {
        set flops [lsort -integer -index 1 [lmap inst [dict get $by_domain $clock] { list $inst [lindex [$inst getLocation] 0] }]]
        set flops [lmap flop $flops { lindex $flop 0 }]
        set count [llength $chains]
        set total [llength $flops]
        set part 0
        foreach chain $chains {
            set from [expr {$part * $total / $count}]
            incr part
            set to   [expr {$part * $total / $count - 1}]
            set order [order_stripe [lrange $flops $from $to]]

            # The scan output must come from a flop that is no first stage and
            # that the reset clears, so scan_out is known after reset.
            set last [expr {[llength $order] - 1}]
            for {set k $last} {$k >= 0 && ([[lindex $order $k] getName] in $first_stages || ![has_live_reset [lindex $order $k]])} {incr k -1} {}
            if {$k < 0} { stage_fail "chain $chain has no flop with a reset that may end it" }
            set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

            set input_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
            add_buffer scan_in_buffer_$chain sg13g2_buf_2 [port_net $block "scan_in\[$chain\]"] $input_net
            set previous $input_net
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                set previous [output_net $inst Q]
            }

            # The port loses its tie-off and takes a buffer from the last Q.
            set out_bterm [$block findBTerm "scan_out\[$chain\]"]
            set tie_net [$out_bterm getNet]
            if {$tie_net ne "NULL"} {
                $out_bterm disconnect
                set users [lmap iterm [$tie_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                if {[llength $users] == 0 && [llength [$tie_net getBTerms]] == 0} {
                    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                    odb::dbNet_destroy $tie_net
                }
            }
            set out_net [odb::dbNet_create $block "scan_out_${chain}_net"]
            $out_bterm connect $out_net
            add_buffer scan_out_buffer_$chain sg13g2_buf_2 $previous $out_net
            puts [format "scan: chain %d on %s, %d flops, ends at %s" $chain $clock [llength $order] [[lindex $order end] getName]]
        }
    }
}
