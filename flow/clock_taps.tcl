# ----------------------------------------------------------------------------
# clock_taps.tcl
# Root mux, regional gates and enable flops at their taps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set bottom [ord::dbu_to_microns [$core yMin]]

source [file join [file dirname [info script]] clock_place.tcl]

# ============================================================================
# Taps
# ============================================================================

# The correlator's gate sits at the hub above the clock pin, about 125 um
# east of its region's middle (regions.tcl), and the estimator and control
# gates in the middle of their own regions, so that each gate drives its
# tree's root over a short wire. The window gate stands in the south row's
# central gap, halfway up the macros, where the window registers' tree has
# its root; the SRAM subtree runs from there to the read channel.
set south_bottom [ord::microns_to_dbu 1e6]
set south_top    0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        set south_bottom [expr {min($south_bottom, [$box yMin])}]
        set south_top    [expr {max($south_top, [$box yMax])}]
    }
}
set south_middle [ord::dbu_to_microns [expr {($south_bottom + $south_top) / 2}]]
set hub_y [expr {$bottom + 320.0}]

# Middle of a unit region of regions.tcl, um
proc region_middle {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} {
        utl::error FLW 929 "No region $name"
    }
    set box [lindex [$region getBoundaries] 0]
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set taps [dict create \
    u_gate_corr [list $middle                    $hub_y] \
    u_gate_est  [list [region_middle estimation] $hub_y] \
    u_gate_ctl  [list [region_middle control]    $hub_y] \
    u_gate_win  [list $middle                    $south_middle]]

# ============================================================================
# Regional gates and their enable flops
# ============================================================================

dict for {name tap} $taps {
    set gate ""
    foreach inst [$block getInsts] {
        if {[string match "$name/*" [$inst getName]] && [string match "*dlclkp*" [[$inst getMaster] getName]]} {
            set gate $inst
        }
    }
    if {$gate eq ""} {
        utl::error FLW 932 "No clock gate in $name"
    }
    set enable ""
    foreach pin [[[$gate findITerm GATE] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set enable [$pin getInst]
        }
    }
    if {$enable eq "" || ![string match "*df*" [[$enable getMaster] getName]]} {
        utl::error FLW 933 "The enable of [$gate getName] leaves no flop"
    }

    lassign $tap x y
    place_fixed $gate $x $y
    place_fixed $enable [expr {$x - 15.0}] $y
    utl::info FLW 934 [format "%s at (%.1f, %.1f), enable %s beside it" [$gate getName] $x $y [$enable getName]]
}

# ============================================================================
# Root muxes
# ============================================================================

# Each root mux sits at its clock's pin, so that the trunk starts there.
# core_clk's mux drives the trunk to the hub itself: a clock buffer behind
# a mux2_2 added a stage of 0.39 ns at the slow corner for 0.17 ns saved.
[$block findInst u_core_mux/u_cell] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
foreach {port mux} {core_clk u_core_mux/u_cell apb_clk u_apb_mux/u_cell} {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {[$pin_box yMin] <= [$core yMin]} {
        set pin_y [expr {$bottom + 4.0}]
    } else {
        set pin_y [expr {[ord::dbu_to_microns [$core yMax]] - 4.0}]
    }
    place_fixed [$block findInst $mux] $pin_x $pin_y
    utl::info FLW 935 [format "%s at (%.1f, %.1f) beside %s" $mux $pin_x $pin_y $port]
}
