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

# Every regional gate sits at the hub above the clock pin, about 125 um
# east of the correlator region's middle (regions.tcl), so that the root
# multiplexer drives the four gates and the ungated branch over one short
# trunk. Behind a branch buffer of 550 to 1,250 um, the window, estimator
# and control gates saw the clock 0.5 to 0.7 ns after the correlator's
# (clock report of eco_14); from the hub the roots of their trees drive the
# long wires instead (specification, section 7.1).
set hub_y [expr {$bottom + 320.0}]
set next_row [expr {$hub_y + 2 * 2.72}]
set taps [dict create \
    u_gate_corr [list $middle                  $hub_y] \
    u_gate_est  [list [expr {$middle + 30.0}]  $next_row] \
    u_gate_ctl  [list [expr {$middle - 45.0}]  $next_row] \
    u_gate_win  [list [expr {$middle + 60.0}]  $next_row]]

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
