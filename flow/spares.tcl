# ============================================================================
# spares.tcl
# Spare cell clusters on a lattice
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Free rows
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# Partial blockages count as well, since the legalizer will not put a fixed
# cell under one.
set blockages {}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend blockages $corners
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend hard_blockages $corners }
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc master_width {name} { [[ord::get_db] findMaster $name] getWidth }

# Every second cluster has a flop. The ties are shared out so that none
# drives more than the fanout limit.
set flop_inputs {D SCD SCE RESET_B}
set tie_inputs [llength $flop_inputs]
set gate_width 0
foreach gate $::spares(gates) {
    foreach mterm [[$db findMaster $gate] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr tie_inputs }
    }
    incr gate_width [master_width $gate]
}
set tie_count [expr {int(ceil($tie_inputs / double($::spares(tie_fanout))))}]
set upper_width [expr {[master_width $::spares(flop)] + $tie_count * [master_width $::spares(tie)]}]
set cluster_width [expr {max($gate_width, $upper_width) + 2 * $site_width}]
set cluster_height [expr {2 * $row_height}]

# ----------------------------------------------------------------------------
# Legal spots
# ----------------------------------------------------------------------------

# A spot is the lower of two abutting rows, both long enough and clear of
# blockages and other clusters.
set row_by_y {}
foreach row $rows { dict lappend row_by_y [lindex $row 1] $row }

proc row_covers {y x1 x2} {
    if {![dict exists $::row_by_y $y]} { return "" }
    foreach row [dict get $::row_by_y $y] {
        lassign $row rx1 ry1 rx2 ry2 orient
        if {$rx1 <= $x1 && $x2 <= $rx2} { return $row }
    }
    return ""
}

set clusters {}
proc spot_free {x y} {
    set x [expr {$x - ($x - [lindex [lindex $::rows 0] 0]) % $::site_width}]
    set box [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
    if {[row_covers $y $x [lindex $box 2]] eq ""} { return "" }
    if {[row_covers [expr {$y + $::row_height}] $x [lindex $box 2]] eq ""} { return "" }
    foreach blockage $::blockages { if {[overlaps $box $blockage]} { return "" } }
    set spaced [list [expr {$x - 4 * $::site_width}] $y [expr {[lindex $box 2] + 4 * $::site_width}] [lindex $box 3]]
    foreach cluster $::clusters { if {[overlaps $spaced $cluster]} { return "" } }
    return $box
}

# Nearest free spot to a point: candidates on rows and every fourth site
# around it, tried nearest first.
proc nearest_spot {px py reach} {
    set px [expr {int($px)}]
    set py [expr {int($py)}]
    set reach [expr {int($reach)}]
    set y0 [lindex [lindex $::rows 0] 1]
    set row_first [expr {int(floor(($py - $reach - $y0) / $::row_height))}]
    set row_last  [expr {int(ceil(($py + $reach - $y0) / $::row_height))}]
    set step [expr {4 * $::site_width}]
    set candidates {}
    for {set r $row_first} {$r <= $row_last} {incr r} {
        set y [expr {$y0 + $r * $::row_height}]
        set dy [expr {$y + $::cluster_height / 2.0 - $py}]
        for {set x [expr {$px - $reach - $::cluster_width / 2}]} {$x <= $px + $reach} {incr x $step} {
            set distance [expr {($x + $::cluster_width / 2.0 - $px) ** 2 + $dy * $dy}]
            if {$distance < $reach * $reach} { lappend candidates [list $distance $x $y] }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set box [spot_free [lindex $candidate 1] [lindex $candidate 2]]
        if {$box ne ""} { return $box }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Lattice and coverage
# ----------------------------------------------------------------------------

# Planning uses a radius a little under the limit, since demand is sampled.
set radius [expr {($::spares(radius) - 3.0) * $dbu}]
set core [$block getCoreArea]

# Points and clusters are kept in square buckets, so that a search looks at
# the nine around a place only.
set bucket [expr {int($radius + $cluster_width)}]
proc bucket_of {x y} { return "[expr {int($x) / $::bucket}] [expr {int($y) / $::bucket}]" }
proc buckets_around {x y} {
    lassign [bucket_of $x $y] bx by
    set keys {}
    foreach dx {-1 0 1} { foreach dy {-1 0 1} { lappend keys "[expr {$bx + $dx}] [expr {$by + $dy}]" } }
    return $keys
}

# Demand: points on every row at 8 um steps and at the row ends, off hard
# blockages
set demand {}
foreach row $rows {
    lassign $row x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    set crossing [lmap blockage $hard_blockages {
        if {[lindex $blockage 1] <= $y && $y < [lindex $blockage 3]} { set blockage } else continue
    }]
    set points {}
    for {set x $x1} {$x < $x2} {incr x [expr {8 * $dbu}]} { lappend points $x }
    foreach x [concat $points [expr {$x2 - 1}]] {
        set inside 0
        foreach blockage $crossing {
            if {[lindex $blockage 0] <= $x && $x < [lindex $blockage 2]} { set inside 1; break }
        }
        if {!$inside} { dict lappend demand [bucket_of $x $y] [list $x $y] }
    }
}

# Distance from a point to the nearest edge of a cluster
proc reaches {box px py} {
    lassign $box x1 y1 x2 y2
    set dx [expr {max($x1 - $px, 0, $px - $x2)}]
    set dy [expr {max($y1 - $py, 0, $py - $y2)}]
    expr {$dx * $dx + $dy * $dy <= $::radius ** 2}
}

proc box_centre {box} {
    lassign $box x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# Demand points within reach of a box, from a bucketed set
proc points_reached {box points} {
    set found {}
    foreach key [buckets_around {*}[box_centre $box]] {
        if {![dict exists $points $key]} continue
        foreach point [dict get $points $key] {
            if {[reaches $box {*}$point]} { lappend found $point }
        }
    }
    return $found
}

# Hexagonal lattice: points sqrt(3) r apart in a row, rows 1.5 r apart,
# each widened by half a cluster since the reach counts from its edge
set pitch_x [expr {sqrt(3.0) * $radius + $cluster_width / 2}]
set pitch_y [expr {1.5 * $radius + $cluster_height / 2}]
set lattice_row 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch_y}]} {
    set shift [expr {($lattice_row % 2) * $pitch_x / 2}]
    for {set x [expr {[$core xMin] + $pitch_x / 2 + $shift}]} {$x < [$core xMax]} {set x [expr {$x + $pitch_x}]} {
        set box [nearest_spot $x $y [expr {$radius / 2}]]
        if {$box ne ""} { lappend clusters $box }
    }
    incr lattice_row
}
set lattice_count [llength $clusters]

# Fill in where the lattice fell on macros and halos: around the first point
# left uncovered, the free spot that covers most of the others is taken.
set uncovered $demand
proc take_cluster {box} {
    lappend ::clusters $box
    foreach key [buckets_around {*}[box_centre $box]] {
        if {![dict exists $::uncovered $key]} continue
        set left [lmap point [dict get $::uncovered $key] { if {[reaches $box {*}$point]} continue; set point }]
        if {[llength $left]} { dict set ::uncovered $key $left } else { dict unset ::uncovered $key }
    }
}
set lattice $clusters
set clusters {}
foreach box $lattice { take_cluster $box }

set step [expr {int(12 * $dbu)}]
while {[dict size $uncovered]} {
    lassign [lindex [dict values $uncovered] 0 0] px py
    set best ""
    set best_count 0
    for {set dy [expr {-int($radius)}]} {$dy <= $radius} {incr dy $step} {
        for {set dx [expr {-int($radius)}]} {$dx <= $radius} {incr dx $step} {
            if {$dx * $dx + $dy * $dy > $radius ** 2} continue
            set box [nearest_spot [expr {$px + $dx}] [expr {$py + $dy}] [expr {4 * $dbu}]]
            if {$box eq "" || ![reaches $box $px $py]} continue
            set count [llength [points_reached $box $uncovered]]
            if {$count > $best_count} {
                set best $box
                set best_count $count
            }
        }
    }
    if {$best eq ""} { stage_fail "no spot for a spare cluster near [lmap v [list $px $py] { expr {$v / double($dbu)} }]" }
    take_cluster $best
}
set filled [expr {[llength $clusters] - $lattice_count}]

# Clusters whose every demand point another cluster also covers are dropped,
# last placed first, to stay near the area share.
set cover_count {}
set cluster_points {}
foreach box $clusters {
    set points [points_reached $box $demand]
    foreach point $points { dict incr cover_count $point }
    lappend cluster_points $points
}
set kept_clusters {}
for {set k [expr {[llength $clusters] - 1}]} {$k >= 0} {incr k -1} {
    set points [lindex $cluster_points $k]
    set needed 0
    foreach point $points { if {[dict get $cover_count $point] < 2} { set needed 1; break } }
    if {$needed} {
        lappend kept_clusters [lindex $clusters $k]
    } else {
        foreach point $points { dict incr cover_count $point -1 }
    }
}
set clusters [lreverse $kept_clusters]
puts "spares: [llength $clusters] clusters, $lattice_count on the lattice and $filled filled in before pruning"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
proc add_spare {name master x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    # The tool refuses FIXED here. LOCKED holds the cell just the same and is
    # written to DEF as FIXED.
    $inst setPlacementStatus LOCKED
    return $inst
}

set index 0
set kept {}
foreach box $clusters {
    lassign $box x1 y1
    set lower_orient [lindex [row_covers $y1 $x1 $x1] 4]
    set upper_orient [lindex [row_covers [expr {$y1 + $row_height}] $x1 $x1] 4]
    set prefix "$::spares(prefix)${index}_"
    set inputs {}
    set x [expr {$x1 + $site_width}]
    foreach gate $::spares(gates) {
        set inst [add_spare $prefix[string map {sg13g2_ ""} $gate] $gate $x $y1 $lower_orient]
        lappend kept $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        incr x [master_width $gate]
    }
    set x [expr {$x1 + $site_width}]
    set y2 [expr {$y1 + $row_height}]
    if {$index % 2 == 0} {
        set flop [add_spare ${prefix}flop $::spares(flop) $x $y2 $upper_orient]
        [$flop findITerm CLK] connect $clock_net
        foreach pin $flop_inputs { lappend inputs [$flop findITerm $pin] }
        incr x [master_width $::spares(flop)]
    }
    for {set tie 0} {[llength $inputs]} {incr tie} {
        set inst [add_spare ${prefix}tie$tie $::spares(tie) $x $y2 $upper_orient]
        lappend kept $inst
        # Netlist readers refuse a net named as an instance.
        set net [odb::dbNet_create $block ${prefix}tie${tie}_low]
        [$inst findITerm L_LO] connect $net
        foreach iterm [lrange $inputs 0 [expr {$::spares(tie_fanout) - 1}]] { $iterm connect $net }
        set inputs [lrange $inputs $::spares(tie_fanout) end]
        incr x [master_width $::spares(tie)]
    }
    incr index
}

# A kept flop would stop the clock tree builder, so only gates and ties are.
foreach inst $kept { $inst setDoNotTouch 1 }

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match "$::spares(prefix)*" [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "spares: %.0f um2 in %d clusters" $spare_area [llength $clusters]]
connect_supplies
