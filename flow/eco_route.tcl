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

# ============================================================================
# Trunk wires held
# ============================================================================

# The detailed router takes any net up again when it repairs a region: on
# route_7's ECO it left two of the trunk's non-default-rule nets open, and
# in a trial on route_8 (eco_8b) it rerouted all five. It never reroutes a
# net whose wire is of type FIXED, so each trunk wire is encoded again,
# shape for shape, as FIXED. The copy is decoded once more and compared with
# the original, operation by operation, and any difference stops the round.
# As special nets instead (trial eco_8c) the router routed clean and then
# stopped writing its result (DRT-0300, no preferred access point).

# The wire decoder's Tcl interface cannot return an area patch (RECT), so
# the patches of these nets are read from the design's DEF, in order. The
# DEF's text of each net is also kept, to compare with the FIXED copy's.
proc trunk_def {names} {
    set def $::env(RESULTS_DIR)/6_0_eco_trunk.def
    write_def $def
    set channel [open $def]
    set text [read $channel]
    close $channel
    file delete $def
    set start [string first "\nNETS " $text]
    set nets [dict create]
    foreach name $names {
        set from [string first "\n    - $name " $text $start]
        if {$from < 0} {
            set from [string first "\n- $name " $text $start]
        }
        if {$from < 0} {
            utl::error FLW 963 "The DEF holds no net $name"
        }
        dict set nets $name [string range $text $from [string first " ;" $text $from]]
    }
    return $nets
}

proc def_rects {net_text} {
    set found {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) \)} $net_text] {
        lappend found [list $x1 $y1 $x2 $y2]
    }
    return $found
}

proc wire_ops {wire rects} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set rect 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH {
                lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
            } $odb::dbWireDecoder_RULE {
                lappend ops [list RULE [$decoder getRule]]
            } $odb::dbWireDecoder_POINT {
                lappend ops [list POINT {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list POINT_EXT {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list TECH_VIA [$decoder getTechVia]]
            } $odb::dbWireDecoder_VIA {
                lappend ops [list VIA [$decoder getVia]]
            } $odb::dbWireDecoder_RECT {
                if {$rect >= [llength $rects]} {
                    utl::error FLW 962 "Wire of net [[$wire getNet] getName]: more patches than the DEF holds"
                }
                lappend ops [list RECT {*}[lindex $rects $rect]]
                incr rect
            } $odb::dbWireDecoder_ITERM {
                lappend ops [list ITERM [$decoder getITerm]]
            } $odb::dbWireDecoder_BTERM {
                lappend ops [list BTERM [$decoder getBTerm]]
            } default {
                utl::error FLW 969 "Wire of net [[$wire getNet] getName]: operation $op is not handled"
            }
    }
    if {$rect != [llength $rects]} {
        utl::error FLW 961 "Wire of net [[$wire getNet] getName]: $rect patches, the DEF holds [llength $rects]"
    }
    return $ops
}

proc fix_wire {net rects} {
    set wire [$net getWire]
    set ops [wire_ops $wire $rects]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
        set op [lindex $ops $i]
        set rule ""
        if {[lindex $ops [expr {$i + 1}] 0] eq "RULE"} {
            set rule [lindex $ops [expr {$i + 1}] 1]
        }
        switch [lindex $op 0] {
            PATH {
                set layer [[ord::get_db_tech] findLayer [lindex $op 1]]
                if {$rule ne ""} {
                    $encoder newPath $layer FIXED $rule
                    incr i
                } else {
                    $encoder newPath $layer FIXED
                }
            }
            JUNCTION {
                if {$rule ne ""} {
                    $encoder newPath [lindex $op 1] FIXED $rule
                    incr i
                } else {
                    $encoder newPath [lindex $op 1] FIXED
                }
            }
            POINT     { $encoder addPoint [lindex $op 1] [lindex $op 2] }
            POINT_EXT { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
            TECH_VIA  { $encoder addTechVia [lindex $op 1] }
            VIA       { $encoder addVia [lindex $op 1] }
            RECT      { $encoder addRect {*}[lrange $op 1 4] }
            ITERM     { $encoder addITerm [lindex $op 1] }
            BTERM     { $encoder addBTerm [lindex $op 1] }
            RULE      { utl::error FLW 968 "Net [$net getName]: a rule without a path" }
        }
    }
    $encoder end
    set expected [lmap op $ops {
        expr {[lindex $op 0] in {PATH JUNCTION} ? [lreplace $op end end FIXED] : $op}
    }]
    if {[wire_ops [$net getWire] $rects] ne $expected} {
        utl::error FLW 967 "The FIXED copy of the wire of [$net getName] differs from the wire"
    }
}

set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        lappend trunk_nets $net
    }
}
set trunk_names [lmap net $trunk_nets {$net getName}]
set trunk_text [trunk_def $trunk_names]
set trunk_fixed [dict create]
foreach net $trunk_nets {
    set rects [def_rects [dict get $trunk_text [$net getName]]]
    fix_wire $net $rects
    dict set trunk_fixed [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
    utl::info FLW 966 "Trunk net [$net getName] held as FIXED, [llength $rects] patches"
}
# The DEF of the copies equals the original's but for the wire type (the
# original may be FIXED already, as after an earlier run of the stage)
dict for {name text} [trunk_def $trunk_names] {
    if {[string map {" FIXED " " ROUTED "} $text] ne [string map {" FIXED " " ROUTED "} [dict get $trunk_text $name]]} {
        utl::error FLW 960 "The DEF of the FIXED copy of $name differs from the original's"
    }
}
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
    utl::info FLW 989 "Trunk net $name: wire length and entries $length $count before the stage, [dict get $trunk_fixed $name] as FIXED, $now after routing"
    # Any change means that the router took the net up again: on route_7
    # it then left two of these nets open, with their lengths nonzero
    if {$length != [lindex $now 0] || $now ne [dict get $trunk_fixed $name]} {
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
