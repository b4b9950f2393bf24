# ============================================================================
# layout_commands.tcl
# laypnr commands that stock OpenROAD lacks
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

proc align_routing_tracks {} {
    align_tracks
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc global_placement_seeded {seed args} {
    global_placement {*}$args -random_seed $seed
}

# Returns 1 when the copy routes clean. The design itself is not changed.
proc estimate_routability {report} {
    check_routability -allow_congestion -report_file $report
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The skew bound covers the routing reserve too. Pin latencies set before the
# call are built into the tree as skew and then removed.
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -latency_as_skew
}

# ----------------------------------------------------------------------------
# Routing and extraction
# ----------------------------------------------------------------------------

proc read_extraction_rules {file} {
    set_extraction_rules_file $file
}

# The engine of this commit reads each net's capacitance within 0.3% of the
# sign-off's extraction on release 1.3's routed layout; the current one reads
# 3% more on short nets.
proc select_signoff_extraction_engine {} {
    set_extraction_version e6c046fa
}

proc extract_timing_parasitics {args} {
    extract_parasitics -for_timing {*}$args
}

# Setup, slew, load and hold repair on extracted wires, with the touched nets
# routed again. Every net is priced exactly, not only those near the worst
# slack. The trailing arguments go to repair_design.
proc repair_routed_paths {rules setup_margin hold_margin args} {
    repair_routed_timing -extract_args [list -ext_model_file $rules -exact] \
        -setup_margin $setup_margin -hold_margin $hold_margin -design_args $args
}

# Writes the router's violations to the report and routes nothing.
proc report_route_violations {report} {
    detailed_route -check_only -output_drc $report
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Layers of a routed wire, each via counted on its top layer
proc wire_layers {wire} {
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        dict set layers [$layer getName] 1
    }
    return [dict keys $layers]
}
