# ------------------------------------------------------------------
# eco1_places.tcl  New cells on the sites of filler and decap cells
# ------------------------------------------------------------------

# Each cell in insts takes the nearest run of filler and decap cells at
# least as wide as itself, from its target point in targets, widest
# cells first. The run's cells are taken out; what the new cell leaves
# of the run stays free until the refill. Returns the removed cells.
proc place_on_fill {insts targets} {
    set block [ord::get_db_block]
    set fill_masters {}
    foreach flavor [block_flavors] {
        foreach cell $::fill_cells { lappend fill_masters ${cell}_ASAP7_75t_$flavor }
    }
    set fill_rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_masters} continue
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    foreach y [dict keys $fill_rows] {
        dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
    }
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }

    set removed {}
    set by_width [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $insts]
    foreach inst $by_width {
        lassign [dict get $targets [$inst getName]] x y
        set width [[$inst getMaster] getWidth]
        set best {}
        set best_distance 0
        dict for {row_y cells} $fill_rows {
            set dy [expr {abs($row_y - $y)}]
            if {$best ne "" && $dy > $best_distance} continue
            for {set i 0} {$i < [llength $cells]} {incr i} {
                set distance [expr {$dy + abs([lindex $cells $i 0] + $width / 2 - $x)}]
                if {$best ne "" && $distance >= $best_distance} continue
                set run [fill_run $cells $i $width]
                if {![llength $run]} continue
                set best [list $row_y $run]
                set best_distance $distance
            }
        }
        if {$best eq ""} { fail "places: no free run for [$inst getName]" }
        lassign $best row_y run
        set cells [dict get $fill_rows $row_y]
        set x0 [lindex $cells [lindex $run 0] 0]
        foreach i $run {
            set fill [lindex $cells $i 2]
            dict set removed [$fill getName] [[$fill getMaster] getName]
            odb::dbInst_destroy $fill
            lset cells $i 2 ""
        }
        set taken_to [expr {$x0 + $width}]
        set last [lindex $run end]
        if {[lindex $cells $last 1] > $taken_to} {
            lset cells $last [list $taken_to [lindex $cells $last 1] ""]
        }
        dict set fill_rows $row_y $cells
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation $x0 $row_y
        $inst setPlacementStatus PLACED
    }
    return $removed
}

# Contiguous fill from position start of a row that covers width, as
# the indices of its cells, or nothing
proc fill_run {cells start width} {
    set run {}
    set x0 [lindex $cells $start 0]
    set reach $x0
    for {set i $start} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] xmin xmax inst
        if {$inst eq "" || $xmin != $reach} { return {} }
        lappend run $i
        set reach $xmax
        if {$reach - $x0 >= $width} { return $run }
    }
    return {}
}

# Every 1.0 instance locked around legalisation, so that it shows
# whether a new cell overlaps or sits off its sites
proc legalize_new {release_insts} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $release_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
