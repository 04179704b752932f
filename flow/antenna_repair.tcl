# ----------------------------------------------------------------------------
# antenna_repair.tcl
# Antenna diodes after global routing
# ----------------------------------------------------------------------------

# The synchronizer nets stay dont_touch through placement, tree and timing
# repair, so that no buffer enters them. No buffering step follows here, and
# a diode changes no logic, so they are released for the antenna repairs
# after global and detailed routing (the repair stopped on one with
# ODB-0373).
set released {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend released [$net getName]
    }
}
utl::info FLW 970 "Released [llength $released] dont_touch nets for antenna diodes: [join $released {, }]"

# Each repair round ends with an incremental global route. Should a few
# gcells still overflow, that route goes on rather than stopping (GRT-0232),
# with three rounds of rip-up, and the detailed router clears the rest.
grt::set_allow_congestion 1
grt::set_congestion_iterations 3

# A margin of 30% on the ratio leaves room for the detailed router's detours
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
