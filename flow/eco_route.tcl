# ----------------------------------------------------------------------------
# eco_route.tcl
# Detailed routing, antenna repair and fill of the ECO
# ----------------------------------------------------------------------------

# eco.tcl runs this in a session of its own for every routing round. In the
# session of a failed detailed_route, or after pin_access, the next
# detailed_route took every net as unrouted and began a full route (route_6
# ECO, 70,000 violations after the first iteration).

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]

# ============================================================================
# Detailed routing
# ============================================================================

# DRT-1231 goes back to eco.tcl with the pins it names, one a line
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set text [utl::teeStringEnd]
if {$failed} {
    set pins [lsort -unique [lmap {line path} [regexp -all -inline -- {Pin (\S+) does not have access point} $text] {set path}]]
    if {$pins eq ""} {
        puts "ECO route failed: $message"
        exit 1
    }
    set channel [open $::env(ECO_PINS) w]
    puts $channel [join $pins \n]
    close $channel
    exit 2
}

# ============================================================================
# Antennas
# ============================================================================

# Rerouted long nets can break the antenna rule again. Each round adds
# diodes and routes their nets again, in this session, as the flow's own
# route stage does after a clean detailed route.
source [file join [file dirname [info script]] cell_padding.tcl]
set antenna_rounds 0
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
while {$antenna_nets > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
}

# ============================================================================
# Exit state
# ============================================================================

set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]
utl::info FLW 985 "ECO: $violations routing violations, $antenna_nets antenna nets after $antenna_rounds antenna rounds, routed $routed"

# Trunk wires against their state before the stage (eco.tcl)
set channel [open $::env(ECO_TRUNK)]
set changed 0
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name length count
    set wire [[$block findNet $name] getWire]
    set now [expr {$wire eq "NULL" ? {0 0} : [list [$wire length] [$wire count]]}]
    utl::info FLW 989 "Trunk net $name: wire length and entries $length $count before, $now after"
    if {[lindex $now 0] == 0} {
        incr changed
    }
}
close $channel

if {$violations > 0 || $antenna_nets > 0 || !$routed || $changed > 0} {
    puts "ECO route not clean"
    exit 1
}

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
