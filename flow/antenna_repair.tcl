# ----------------------------------------------------------------------------
# antenna_repair.tcl
# Antenna diodes after global routing
# ----------------------------------------------------------------------------

# The synchronizer nets stay dont_touch through placement, tree and timing
# repair, so that no buffer enters them. A diode changes no logic, so they
# are released for the antenna repairs after global and detailed routing
# (the repair stopped on one with ODB-0373), and held again for the repair
# that follows the diodes here.
set block [ord::get_db_block]
set released {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend released [$net getName]
    }
}
utl::info FLW 970 "Released [llength $released] dont_touch nets for antenna diodes: [join $released {, }]"

# The clock tree's root, group and SRAM root nets have their wide routes
# from the first global route, and lose the trunk's rule for the repairs'
# incremental routes: on rel_13 the router stopped on one of them with
# GRT-0183 (heap underflow) after the diodes. The rule comes back before
# detailed routing. The trunk nets keep it, as they did on route_12.
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getName] ni {core_root clock_apb_entry_net}} {
        $net setNonDefaultRule NULL
        lappend ruled_nets [list $net $rule]
    }
}
utl::info FLW 824 "Trunk rule taken off [llength $ruled_nets] clock nets for the repairs"

# Each repair round ends with an incremental global route. Should a few
# gcells still overflow, that route goes on rather than stopping (GRT-0232),
# with three rounds of rip-up, and the detailed router clears the rest.
grt::set_allow_congestion 1
grt::set_congestion_iterations 3

# A margin of 30% on the ratio leaves room for the detailed router's detours
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# ============================================================================
# Repair with the diodes in place
# ============================================================================

# The diodes come after the step's repair and load their nets with their own
# wires, since the placer puts them beside the gate where room is left: on
# route_7, a 490 um net to one mux input carried 33 diodes and 187 fF of
# wire, and 74 diode pins ended over the slow corner's 1.0 ns. So the nets
# are repaired again with the diodes in place, at the margins of
# global_route_setup.tcl. The synchronizer nets are held again meanwhile.
foreach name $released {
    [$block findNet $name] setDoNotTouch 1
}
# The repair reads the placement's parasitics. From the global routes it
# stopped on nets that the diodes leave marked invalid (EST-0104,
# inconsistent parasitics state, in a trial of the global routing step), and
# on a copy of route_7's database, whose routes came from a guide file
# written before the diodes, on a net whose routes reached one of its two
# pins (RSZ-0074). The
# placement's wires read lower than the extracted ones (u_regen/net18672,
# with 33 diodes: 119 fF against 187 fF), which the 50% margin covers. The
# incremental route starts first, so that it routes every net that the
# repair makes or changes, and only those: a full route of the copy moved
# enough wires for 1,231 new antenna violations.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# repair_design passes over nets whose driver is constant in the timing
# graph. Hierarchical synthesis leaves logic behind constant module ports
# (tie cells in u_ctl/u_epoch drive gates in u_corr), and the sign-off holds
# those nets to the slew limit too: on route_7, u_corr/_2348_/X (and4b_1)
# reached 1.79 ns. Each such net over the margin is repaired on its own.
set slew_target [expr {1.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set constant_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {$driver_pin eq "NULL" || [sta::pin_sim_logic_value $driver_pin] eq "X"} {
        continue
    }
    if {[string match "*conb_1" [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set worst 0.0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {$sta_pin eq "NULL"} {
            continue
        }
        foreach vertex [$sta_pin vertices] {
            if {$vertex eq "NULL"} {
                continue
            }
            foreach edge {rise fall} {
                set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $edge max]])}]
            }
        }
    }
    if {$worst > $slew_target} {
        lappend constant_nets [list [$net getName] $worst]
    }
}
foreach item $constant_nets {
    lassign $item name worst
    utl::info FLW 971 [format "Constant net %s: %.3f ns at the slowest load, repaired on its own" $name $worst]
    rsz::repair_net_cmd [get_nets $name] 0 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
}

source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
global_route -end_incremental

# Diodes for the nets that the repair changed
foreach name $released {
    [$block findNet $name] setDoNotTouch 0
}
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
foreach item $ruled_nets {
    lassign $item net rule
    $net setNonDefaultRule $rule
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -digits 3
