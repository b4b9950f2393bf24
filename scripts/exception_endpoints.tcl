# ============================================================================
# exception_endpoints.tcl
# Endpoints and clocks covered by each timing exception
# ============================================================================

proc fail {message} {
    puts stderr "ERROR: $message"
    exit 1
}

# The timer locates a warning by reading each calling line as a list, which
# {*} in that line breaks, so calls into it that can warn go through here.
proc run {command arguments} {
    uplevel 1 [linsert $arguments 0 $command]
}

proc env_or {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $fallback
}

set sdc_file [env_or SDC ""]
set report   [env_or REPORT ""]
set netlist  [env_or NETLIST build/layout/6_final.v]
set top      [env_or TOP sfn_echo]
if {$sdc_file eq "" || $report eq ""} { fail "SDC and REPORT must be set" }
foreach file [list $sdc_file $netlist] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set sdc_path [file normalize $sdc_file]
set mode     [file rootname [file tail $sdc_file]]

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

# Slow corner, the main corner of sign-off
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/${sram}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set path_commands  {set_false_path set_multicycle_path set_max_delay set_min_delay}
set other_commands {
    set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc
    set_sense set_clock_sense set_disable_inferred_clock_gating set_min_pulse_width
    set_max_time_borrow unset_path_exceptions unset_case_analysis
}
set exceptions {}

# Line number and text of the SDC command behind the current call
proc sdc_line {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || ![dict exists $frame file]} continue
        if {[file normalize [dict get $frame file]] ne $::sdc_path} continue
        return [list [dict get $frame line] [regsub -all {\s+} [string map {"\\\n" " "} [dict get $frame cmd]] " "]]
    }
    return [list 0 ""]
}

# Path exceptions are recorded and held back, so that each one is counted on
# paths that the false paths and multicycles have not yet cut or moved.
foreach command [concat $path_commands set_case_analysis $other_commands] {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND {*}[sdc_line] $args]
        if {"COMMAND" ni $::path_commands} { run ::sdc_COMMAND $args }
    }]
}

# Object queries are checked pattern by pattern while the SDC is read, so
# that one name in a list that matches nothing stops the count. The timer
# only warns.
set queries {get_ports get_pins get_cells get_nets get_clocks}
set unmatched {}
foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} { lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} { lappend options $word
            } else { set patterns $word }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [run ::sdc_QUERY [concat $options [list $pattern]]]]} { lappend ::unmatched "QUERY $pattern" }
            }
        }
        run ::sdc_QUERY $args
    }]
}

set ::clock_tree_built 1
source $sdc_file

foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
}
if {[llength $unmatched]} { fail "$sdc_file: [join [lsort -unique $unmatched] {, }] matches nothing" }

foreach exception $exceptions {
    lassign $exception command line
    if {$command in $other_commands} { fail "$command at $sdc_file:$line is not analysed here" }
}

# Bounds only add checks, so they are applied before anything is counted.
foreach exception $exceptions {
    lassign $exception command line text arguments
    if {$command in {set_max_delay set_min_delay}} { run ::sdc_$command $arguments }
}

# ----------------------------------------------------------------------------
# Path queries
# ----------------------------------------------------------------------------

set every_path 100000000

proc clock_name {clock} {
    if {$clock in {NULL ""}} { return none }
    return [get_name $clock]
}

# {endpoint {launch>capture {check ...} ...} ...} of the worst path to each
# endpoint, once for each path group
proc path_ends {filter sides} {
    set found {}
    if {$sides eq {max min}} { set sides min_max }
    foreach side $sides {
        set query [concat $filter [list -path_delay $side -group_path_count $::every_path]]
        if {[catch {run find_timing_paths $query} ends]} {
            fail "find_timing_paths $filter -path_delay $side: $ends"
        }
        foreach end $ends {
            set launch  [clock_name [get_property $end startpoint_clock]]
            set capture [clock_name [get_property $end endpoint_clock]]
            set pin     [get_full_name [$end pin]]
            set checks  {}
            if {[dict exists $found $pin $launch>$capture]} { set checks [dict get $found $pin $launch>$capture] }
            dict set found $pin $launch>$capture [lsort -unique [concat $checks [list [$end check_role]]]]
        }
    }
    return $found
}

proc merge_ends {into ends} {
    dict for {pin pairs} $ends {
        dict for {pair checks} $pairs {
            if {[dict exists $into $pin $pair]} { set checks [lsort -unique [concat $checks [dict get $into $pin $pair]]] }
            dict set into $pin $pair $checks
        }
    }
    return $into
}

# Endpoints whose paths were launched and captured by the same clock
proc same_clock_ends {ends clock} {
    dict filter $ends script {pin pairs} { dict exists $pairs $clock>$clock }
}

# {launch>capture endpoints ...}
proc pair_counts {ends} {
    set counts {}
    dict for {pin pairs} $ends {
        foreach pair [dict keys $pairs] { dict incr counts $pair }
    }
    return $counts
}

# An object list as {kind objects}: clocks, or pins with instances and ports
proc object_parts {objects} {
    sta::parse_clk_inst_port_pin_arg $objects clocks instances pins
    set parts {}
    if {[llength $clocks]} { lappend parts [list clocks $clocks] }
    if {[llength $instances] || [llength $pins]} { lappend parts [list pins [concat $instances $pins]] }
    return $parts
}

# Register clock pins and cells of a clock, and of every clock ("")
proc registers {clock} {
    if {![info exists ::registers($clock)]} {
        set options [expr {$clock eq "" ? {} : [list -clock $clock]}]
        set found {}
        set pins  [run all_registers [concat $options -clock_pins]]
        set cells [run all_registers [concat $options -cells]]
        foreach object [concat $pins $cells] {
            dict set found $object 1
        }
        set ::registers($clock) $found
    }
    return $::registers($clock)
}

# -from lists that hold the startpoints of a clock among the objects given,
# or among all of them. The timer matches a -from clock together with
# -through only at the startpoint, so the clock is given by its registers,
# with the inputs added.
proc launch_froms {clock option objects} {
    if {$objects eq "all"} {
        set own [dict keys [registers $clock]]
        set rest [all_inputs]
    } else {
        set own {}
        set rest {}
        foreach object $objects {
            if {[dict exists [registers $clock] $object]} { lappend own $object
            } elseif {![dict exists [registers ""] $object]} { lappend rest $object }
        }
    }
    set froms {}
    foreach part [list $own $rest] { if {[llength $part]} { lappend froms [list $option $part] } }
    return $froms
}

# ----------------------------------------------------------------------------
# Path exceptions
# ----------------------------------------------------------------------------

# {from {option kind objects} throughs {{option objects} ...} to {...} sides {...}}
proc parse_exception {command arguments where} {
    set from {}
    set to {}
    set throughs {}
    set setup 0
    set hold 0
    set edge ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> rise_fall point]} {
            set objects [lindex $arguments [incr index]]
            set parts [object_parts $objects]
            if {![llength $parts]} { fail "$where: $word matches nothing" }
            switch $point {
                from    { set from [list $word $parts] }
                to      { set to [list $word $parts] }
                through { lappend throughs [list $word [concat {*}[lmap part $parts { lindex $part 1 }]]] }
            }
        } elseif {$word eq "-setup"} { set setup 1
        } elseif {$word eq "-hold"}  { set hold 1
        } elseif {$word eq "-rise"}  { set edge _rise
        } elseif {$word eq "-fall"}  { set edge _fall
        } elseif {$word eq "-comment"} { incr index }
    }
    switch $command {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        default {
            set sides [expr {$setup && !$hold ? "max" : $hold && !$setup ? "min" : "max min"}]
        }
    }
    dict create from $from throughs $throughs to $to sides [lmap side $sides { string cat $side $edge }]
}

# Filters for find_timing_paths, one for each pair of from and to parts,
# because a list that mixes clocks and pins is not matched as one.
# With a clock, only paths launched and captured by it are kept.
proc filters {exception {clock ""}} {
    set throughs {}
    foreach through [dict get $exception throughs] { lappend throughs {*}$through }
    set froms {}
    lassign [dict get $exception from] option parts
    if {![llength $parts]} { set parts [list [list none {}]] }
    foreach part $parts {
        lassign $part kind objects
        if {$clock eq ""} {
            lappend froms [expr {$kind eq "none" ? {} : [list $option $objects]}]
        } elseif {$kind eq "clocks" && ![llength $throughs]} {
            if {$clock in $objects} { lappend froms [list $option $clock] }
        } elseif {$kind eq "clocks"} {
            if {$clock in $objects} { set froms [concat $froms [launch_froms $clock $option all]] }
        } elseif {$kind eq "pins"} {
            set froms [concat $froms [launch_froms $clock $option $objects]]
        } else {
            set froms [concat $froms [launch_froms $clock -from all]]
        }
    }
    set tos {}
    lassign [dict get $exception to] option parts
    if {![llength $parts]} { set parts [list [list none {}]] }
    foreach part $parts {
        lassign $part kind objects
        if {$kind eq "clocks"} {
            if {$clock eq ""} { lappend tos [list $option $objects]
            } elseif {$clock in $objects} { lappend tos [list $option $clock] }
        } elseif {$kind eq "pins"} {
            lappend tos [list $option $objects]
        } elseif {$clock eq ""} {
            lappend tos {}
        } else {
            lappend tos [list -to $clock]
        }
    }
    set found {}
    foreach from $froms {
        foreach to $tos { lappend found [concat $from $throughs $to] }
    }
    return $found
}

proc exception_ends {exception sides {clock ""}} {
    set ends {}
    foreach filter [filters $exception $clock] { set ends [merge_ends $ends [path_ends $filter $sides]] }
    if {$clock ne ""} { set ends [same_clock_ends $ends [clock_name $clock]] }
    return $ends
}

set results {}
set failures {}
set notes {}
set excepted {}
foreach exception $exceptions {
    lassign $exception command line text arguments
    if {$command ni $path_commands} continue
    set where "$sdc_file:$line"
    set parsed [parse_exception $command $arguments $where]
    set sides  [dict get $parsed sides]

    set matched [exception_ends $parsed {max min}]
    set own     [exception_ends $parsed $sides]
    set same {}
    foreach clock [all_clocks] {
        set ends [exception_ends $parsed $sides $clock]
        set name [clock_name $clock]
        dict for {pin pairs} $ends {
            if {![dict exists $own $pin]} { fail "$where: $pin is found for $name alone" }
            dict set same $name $pin [dict get $pairs $name>$name]
        }
    }

    foreach pin [dict keys $own] { dict set excepted $pin 1 }
    if {![dict size $matched]} { lappend failures "$where: $command matches no timed path" }

    # Selecting paths is enough to pass, so a line that changes no check is
    # only noted.
    if {[dict size $matched] && ![dict size $own]} {
        set checks [join [lmap side $sides { expr {[string match max* $side] ? "setup" : "hold"} }] " or "]
        lappend notes "$where: $command selects [dict size $matched] endpoints but none with a $checks check, so it cuts or bounds nothing"
    }
    dict set results $line [list $command [join $sides /] [dict size $matched] [dict size $own] [pair_counts $own] $same $text]
}

foreach exception $exceptions {
    lassign $exception command line text arguments
    if {$command in {set_false_path set_multicycle_path}} { run ::sdc_$command $arguments }
}

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

proc constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

proc disabled_edges {} {
    set edges {}
    foreach edge [sta::disabled_edges] { dict set edges $edge 1 }
    return $edges
}

proc check_role {edge} { regexp {setup|hold|recovery|removal} [$edge role] }

# Whether another edge between the same two pins still carries paths
proc open_sibling {edge disabled} {
    foreach vertex [[$edge from_pin] vertices] {
        set iterator [$vertex out_edge_iterator]
        set open 0
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {$other ne $edge && [$other to_pin] eq [$edge to_pin] && ![dict exists $disabled $other]} { set open 1 }
        }
        $iterator finish
        if {$open} { return 1 }
    }
    return 0
}

# A constant covers the paths that lifting it brings back: through its own
# pins, through the arcs it blocks, and into the checks it turns off. Arcs
# inside its own constant cone carry only paths from its pins.
proc constant_ends {arguments applied where} {
    set objects [lindex $arguments end]
    set in_cone {}
    dict for {edge one} $applied {
        dict set in_cone $edge [constant [expr {[check_role $edge] ? [$edge to_pin] : [$edge from_pin]}]]
    }

    ::sdc_unset_case_analysis $objects
    set lifted [disabled_edges]
    set checks {}
    set arcs {}
    dict for {edge one} $applied {
        if {[dict exists $lifted $edge] || [dict get $in_cone $edge] || [$edge role] in {width period}} continue
        if {[open_sibling $edge $applied]} continue
        if {[check_role $edge]} { dict set checks [$edge to_pin] 1 } else { dict set arcs [list [$edge from_pin] [$edge to_pin]] 1 }
    }

    set own {}
    set same {}
    foreach clock [concat [list ""] [all_clocks]] {
        set froms [expr {$clock eq "" ? [list {}] : [launch_froms $clock -from all]}]
        set filters {}
        foreach from $froms {
            lappend filters [concat $from [list -through $objects]]
            if {[dict size $checks]} { lappend filters [concat $from [list -to [dict keys $checks]]] }
            foreach arc [dict keys $arcs] { lappend filters [concat $from [list -through [lindex $arc 0] -through [lindex $arc 1]]] }
        }
        set ends {}
        foreach filter $filters { set ends [merge_ends $ends [path_ends $filter {max min}]] }
        if {$clock eq ""} {
            set own $ends
            continue
        }
        set name [clock_name $clock]
        dict for {pin pairs} [same_clock_ends $ends $name] {
            if {![dict exists $own $pin]} { fail "$where: $pin is found for $name alone" }
            dict set same $name $pin [dict get $pairs $name>$name]
        }
    }
    run ::sdc_set_case_analysis $arguments
    list $own $same [dict keys $checks] [dict keys $arcs]
}

# A constant's blocked arcs and checks are logged, and its same-clock
# endpoints reported, only where there are no more than this many.
set constant_list_limit 10

set applied [disabled_edges]
foreach exception $exceptions {
    lassign $exception command line text arguments
    if {$command ne "set_case_analysis"} continue
    lassign [constant_ends $arguments $applied $sdc_file:$line] own same checks arcs
    puts "$sdc_file:$line: [llength $checks] checks and [llength $arcs] arcs turned off"
    if {[llength $checks] + [llength $arcs] <= $constant_list_limit} {
        foreach pin $checks { puts "    check at [get_full_name $pin]" }
        foreach arc $arcs { puts "    arc [get_full_name [lindex $arc 0]] -> [get_full_name [lindex $arc 1]]" }
    }
    dict set results $line [list $command const - [dict size $own] [pair_counts $own] $same $text]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc timed_count {side} {
    set pins {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $::every_path] { dict set pins [$end pin] 1 }
    dict size $pins
}

proc pair_text {counts} {
    if {![dict size $counts]} { return - }
    join [lmap {pair count} $counts { string cat $pair " " $count }] ", "
}

set digest [string range [lindex [exec sha256sum $netlist] 0] 0 11]
set lines {}
lappend lines "Written by scripts/exception_endpoints.tcl from $netlist (sha256 $digest...), mode $mode ($sdc_file)"
lappend lines "Timed endpoints: [timed_count max] setup, [timed_count min] hold"
lappend lines ""
lappend lines [format "%-5s %-19s %-6s %6s %6s  %-44s %s" Line Exception Side Filter Own "Launch>capture (endpoints)" "Same clock"]
set filter_sum 0
set own_sum 0
set path_count 0
set constant_count 0
set same_lines {}
foreach line [lsort -integer [dict keys $results]] {
    lassign [dict get $results $line] command side matched own pairs same text
    set same_sizes [dict map {clock pins} $same { dict size $pins }]
    set same_text  [pair_text $same_sizes]
    if {$same_text eq "-"} { set same_text none }
    lappend lines [format "%-5s %-19s %-6s %6s %6s  %-44s %s" $line $command $side $matched $own [pair_text $pairs] $same_text]
    set same_count [tcl::mathop::+ 0 {*}[dict values $same_sizes]]
    if {$command ni $path_commands} {
        incr constant_count
        if {$same_count > $constant_list_limit} continue
    } else {
        incr filter_sum $matched
        incr own_sum $own
        incr path_count
    }
    dict for {clock pins} $same {
        dict for {pin checks} $pins { lappend same_lines [format "%-5s %-9s %-52s %s" $line $clock $pin [join $checks /]] }
    }
}
lappend lines ""
lappend lines "Exceptions: [expr {$constant_count + $path_count}] SDC lines, $constant_count case analysis and $path_count path exceptions"
lappend lines "Path exception endpoints: $filter_sum by filter, $own_sum on their own side, [dict size $excepted] distinct"

lappend lines ""
if {[llength $same_lines]} {
    lappend lines "Same-clock endpoints of path exceptions, and of constants with $constant_list_limit or fewer:"
    lappend lines [format "%-5s %-9s %-52s %s" Line Clock Endpoint Check]
    lappend lines {*}$same_lines
} else {
    lappend lines "Same-clock endpoints of path exceptions, and of constants with $constant_list_limit or fewer: none"
}

lappend lines ""
foreach line [lsort -integer [dict keys $results]] { lappend lines [format "%-5s %s" $line [lindex [dict get $results $line] end]] }
if {[llength $notes]} { lappend lines "" }
foreach note $notes { lappend lines "NOTE $note" }
foreach failure $failures { lappend lines "FAIL $failure" }

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} { exit 1 }
