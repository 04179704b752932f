# ----------------------------------------------------------------------------
# regions.tcl
# Unit regions in the logic band
# ----------------------------------------------------------------------------

# The correlator holds two thirds of the flops and must stand around the
# clock hub, or its tree below the gate outgrows the insertion limit. Left
# free, the placer spreads it over the strip north of the macros, and the
# estimator and regenerator follow it there once the correlator is fenced.
# Each unit is therefore fenced into its part of the band: the correlator in
# the middle, the estimator and regenerator east of it, control west of it.
# Clock and repair buffers added later join no group and may stand outside.
# The regions are inclusive and stop 100 um under the south macro row, so
# the window's write and interface registers can still stand beside the
# write pins and the ports.
#
# The correlator and the estimator and regenerator regions are sized for one
# density of their units' cell area, and control takes the rest of the band
# on the west. With the correlator 1,600 um wide around the middle and the
# other two 783 um each, the estimator and regenerator stood at 57% and
# control at 16%, and the routers detoured through u_regen's crowded region
# (run record R09). At 48% the correlator's middle lies about 125 um west of
# the clock pin. Sized for equal density of all three, it lay 380 um west,
# and every region's clock came 0.2 to 0.3 ns later at the tree step (run
# record R11).
set density 0.48
set keepout 100.0

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band_top [expr {$band_top - [ord::microns_to_dbu $keepout]}]

# Cell area of each unit's instances, um2
proc unit_area {block patterns} {
    set area 0.0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
                break
            }
        }
    }
    return $area
}
set correlator_area [unit_area $block {u_corr/*}]
set estimation_area [unit_area $block {u_est/* u_regen/*}]
set band_height [expr {[ord::dbu_to_microns [expr {$band_top - [$core yMin]}]]}]
set east_edge [expr {[$core xMax] - [ord::microns_to_dbu [expr {$estimation_area / $density / $band_height}]]}]
set west_edge [expr {$east_edge - [ord::microns_to_dbu [expr {$correlator_area / $density / $band_height}]]}]
if {$west_edge <= [$core xMin]} {
    utl::error FLW 924 "The correlator and estimator regions do not fit the band at a density of $density"
}

proc fence_units {block name x_min x_max y_min y_max patterns} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    utl::info FLW 960 [format "Region %s %.0f x %.0f um holds %d cells" $name \
        [ord::dbu_to_microns [expr {$x_max - $x_min}]] \
        [ord::dbu_to_microns [expr {$y_max - $y_min}]] $members]
}

fence_units $block correlator $west_edge $east_edge [$core yMin] $band_top {u_corr/*}
fence_units $block estimation $east_edge [$core xMax] [$core yMin] $band_top {u_est/* u_regen/*}
fence_units $block control [$core xMin] $west_edge [$core yMin] $band_top {u_ctl/*}
