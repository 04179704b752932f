# ----------------------------------------------------------------------------
# clock_place.tcl
# Fixed placement of clock cells at given points
# ----------------------------------------------------------------------------

# Puts an instance on the free site nearest to (x, y), in the row that holds
# y or in one of the six rows above or below it, in that row's orientation,
# and fixes it there. Once the design is placed, the row at the hub can be
# full for 100 um either side (place_11g: the branch drivers stood 84 to
# 132 um from the hub, and the root multiplexer's load grew from 371 to
# 531 um of wire), so the rows around it are searched as well.
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set target_x [ord::microns_to_dbu $x]
    set target_y [ord::microns_to_dbu $y]

    set home ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x < [$box xMax]} {
            set home $candidate
            break
        }
    }
    if {$home eq ""} {
        utl::error FLW 930 "No row at ($x, $y) for [$inst getName]"
    }
    set row_height [[$home getBBox] dy]
    set home_y [[$home getBBox] yMin]

    set low  [expr {$home_y - 6 * $row_height}]
    set high [expr {$home_y + 7 * $row_height}]
    set taken [dict create]
    foreach other [$block getInsts] {
        if {![$other isPlaced]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMax] > $low && [$other_box yMin] < $high} {
            dict lappend taken [$other_box yMin] [list [$other_box xMin] [$other_box xMax] [$other_box yMax]]
        }
    }

    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $low || [$box yMin] >= $high || [$box xMin] > $target_x || $target_x >= [$box xMax]} {
            continue
        }
        set spans {}
        dict for {bottom items} $taken {
            foreach item $items {
                if {$bottom < [$box yMax] && [lindex $item 2] > [$box yMin]} {
                    lappend spans [lrange $item 0 1]
                }
            }
        }
        set start [expr {[$box xMin] + (($target_x - [$box xMin]) / $site_width) * $site_width}]
        for {set step 0} {$step < 1000} {incr step} {
            set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                continue
            }
            set free 1
            foreach span $spans {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set distance [expr {abs($left - $target_x) + abs([$box yMin] - $home_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $row $left]
                }
                break
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 931 "No free site near ($x, $y) for [$inst getName]"
    }
    lassign $best distance row left
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}
