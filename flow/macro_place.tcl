# ----------------------------------------------------------------------------
# macro_place.tcl
# Window SRAMs in two rows of four
# ----------------------------------------------------------------------------

set band_depth  640.0
# The central gap carries the read data bus south to the correlator, the
# window's clock branch and the write paths of the middle banks; at 60 um
# global routing overflowed there by about 230 tracks (run record R04)
set column_gap  80.0
set central_gap 200.0
set grid_pitch  6.9
set site_width  0.46
set met4_pitch  0.92

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]

# ============================================================================
# Banks by index
# ============================================================================

set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        utl::error FLW 910 "Macro [$inst getName] is no window bank"
    }
    dict set banks $index $inst
}
if {[dict size $banks] != 8} {
    utl::error FLW 911 "Found [dict size $banks] window banks, not 8"
}

set master       [[dict get $banks 0] getMaster]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# ============================================================================
# Rows and columns
# ============================================================================

# Columns are centred on the core, the first on the site grid. Their pitch
# is a whole number of met4 tracks, so that place_macro's snap of the pins
# to the tracks moves every column alike and keeps the gaps equal.
set side_pitch   [expr {ceil(($macro_width + $column_gap) / $met4_pitch) * $met4_pitch}]
set middle_pitch [expr {ceil(($macro_width + $central_gap) / $met4_pitch) * $met4_pitch}]
set rows_width   [expr {2 * $side_pitch + $middle_pitch + $macro_width}]
set first_x      [expr {$core_left + round(($core_width - $rows_width) / 2 / $site_width) * $site_width}]
set column_x     [list $first_x \
                       [expr {$first_x + $side_pitch}] \
                       [expr {$first_x + $side_pitch + $middle_pitch}] \
                       [expr {$first_x + 2 * $side_pitch + $middle_pitch}]]

# Global routing counts a met4 track as blocked across a whole 6.9 um gcell
# when the macro's obstruction enters that gcell at all. The obstruction
# ends 0.62 um inside the pin edge, and place_macro puts the pin centres
# (0.53 um inside that edge) on a 0.68 um grid. The south row's top edge
# therefore sits 0.2 to 0.45 um above a gcell line: its read pins then lie
# in a gcell that the macro does not block. With the top edge 1.35 um above
# the line, the pins' gcells kept one met4 track or none, and 84 read data
# nets overflowed there (run record R04). The north row faces its pins down;
# its bottom edge sits 6.0 to 6.6 um above a gcell line, which leaves the
# obstruction at most 0.5 um into the pins' gcell, as in the run that routed
# those pins cleanly, with a read channel of at least 100 um.
set pin_grid   0.68
set pin_inset  0.53
proc grid_offset_of {y pitch} {
    return [expr {$y - floor($y / $pitch + 1e-9) * $pitch}]
}
set k [expr {int(ceil(($core_bottom + $band_depth + $macro_height - $pin_inset) / $pin_grid))}]
while {1} {
    set south_top [expr {$k * $pin_grid + $pin_inset}]
    set offset    [grid_offset_of $south_top $grid_pitch]
    if {$offset >= 0.2 && $offset <= 0.45} {
        break
    }
    incr k
}
set south_y [expr {$south_top - $macro_height}]
set m [expr {int(ceil(($south_top + 100.0 + $pin_inset) / $pin_grid))}]
while {1} {
    set north_y [expr {$m * $pin_grid - $pin_inset}]
    set offset  [grid_offset_of $north_y $grid_pitch]
    if {$offset >= 6.0 && $offset <= 6.6} {
        break
    }
    incr m
}
set channel [expr {$north_y - $south_top}]

# ============================================================================
# Placement
# ============================================================================

# Banks 0 to 3 form the south row (R0, write ports south to the logic band),
# banks 4 to 7 the north row (MX, write ports north to the APB strip).
# place_macro moves a macro to put its pins on the routing grid; the rows
# above already have them there, and each pin edge is checked once placed.
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $column_x $column]
    foreach {index y orient} [list $column $south_y R0 [expr {$column + 4}] $north_y MX] {
        set inst [dict get $banks $index]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {$orient eq "R0"} {
            set edge   [ord::dbu_to_microns [$box yMax]]
            set window {0.2 0.45}
        } else {
            set edge   [ord::dbu_to_microns [$box yMin]]
            set window {6.0 6.6}
        }
        set offset [grid_offset_of $edge $grid_pitch]
        if {$offset < [lindex $window 0] - 0.005 || $offset > [lindex $window 1] + 0.005} {
            utl::error FLW 914 [format "%s pin edge %.2f um lies %.2f um above a gcell line, outside %s" \
                [$inst getName] $edge $offset $window]
        }
        utl::info FLW 912 [format "%s %s at (%.2f, %.2f), pin edge %.2f um, %.2f um above a gcell line" \
            [$inst getName] $orient [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $edge $offset]
    }
}

utl::info FLW 913 [format "Read channel %.2f um, columns %.2f and %.2f um apart" $channel \
    [expr {$side_pitch - $macro_width}] [expr {$middle_pitch - $macro_width}]]
