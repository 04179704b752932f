# ----------------------------------------------------------------------------
# global_route_setup.tcl
# Padding and layer capacity before global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] cell_padding.tcl]

# Capacity left to the global router on each layer. met1 and met2 carry the
# pin access of dense logic, so they keep the most in reserve; the
# adjustments are set here rather than at the floorplan because the placer
# reads them too and would spread the cells.
# met1 keeps 0.35: at 0.45 the repaired netlist's route ended with 22
# overflows at the mouths of the macro gaps and in the read channel, where
# the horizontal layers had 12 to 18 tracks a gcell, and the router took the
# trunk rule off three clock nets there. At 0.35 the same database routed
# with none and kept every rule (run record R16).
# met3 keeps none: with 0.10 on met3 and met4, 86 tracks overflowed by one
# in the read channel beside the central gap, 78 of them on met3, and with
# 0.0 on met3 and 0.05 on met4 none did, on the same database (run record
# R05).
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.05

# ============================================================================
# Congestion
# ============================================================================

# The flow's incremental routes after repair leave out -allow_congestion,
# which the first route gets from GLOBAL_ROUTE_ARGS, and stop on the last
# few overflowing gcells at the macro read pins (GRT-0232). Every end of an
# incremental route here allows it too, and the detailed router clears it.
if {[info commands flow_global_route] eq ""} {
    rename global_route flow_global_route
    proc global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        flow_global_route {*}$args
    }
}

# ============================================================================
# Repair margins
# ============================================================================

# The antenna diodes come after this step's repair, and sign-off reads the
# extracted wires. With margins of 30% at a larger block the diodes broke
# the slew limit and with 50% they did not.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN)  50
