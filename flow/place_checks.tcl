# ----------------------------------------------------------------------------
# place_checks.tcl
# Placed design checked for constraints, macros and supplies
# ----------------------------------------------------------------------------

# ============================================================================
# Unconstrained endpoints
# ============================================================================

with_output_to_variable report {
    check_setup -unconstrained_endpoints -verbose
}
if {[regexp -nocase {unconstrained endpoint} $report]} {
    puts $report
    utl::error FLW 950 "The placed design has unconstrained endpoints"
}

# ============================================================================
# Legal placement
# ============================================================================

place_synchronizers
check_placement -verbose

# ============================================================================
# Supplies
# ============================================================================

# Cells added since the grid was built get their supplies here, and then
# every cell, tap and macro must reach the grid
global_connect
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
