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
# Held wires
# ============================================================================

# The detailed router takes any net up again when it repairs a region: on
# route_7's ECO it left two of the trunk's non-default-rule nets open, in a
# trial on route_8 (eco_8b) it rerouted all five, and on eco_8 it rerouted
# nets that the stage had not touched through the congested u_regen region
# (u_est/strm_base[15], 85 um before and 1,103 um after). It never
# reroutes a net whose wire is of type FIXED, so every wire but those of
# the nets that eco.tcl lists as free is encoded again, shape for shape, as
# FIXED. The DEF of the nets is compared before and after, with the wire
# type set aside, and any difference stops the round. As special nets
# instead (trial eco_8c) the router routed clean and then stopped writing
# its result (DRT-0300, no preferred access point).

# The wire decoder's Tcl interface cannot return an area patch (RECT), so
# the patches are read from the design's DEF, in order, net by net
proc nets_def {} {
    set def $::env(RESULTS_DIR)/6_0_eco_held.def
    write_def $def
    set channel [open $def]
    set text [read $channel]
    close $channel
    file delete $def
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text $start]
    if {$start < 0 || $end < 0} {
        utl::error FLW 963 "The DEF holds no NETS section"
    }
    return [string range $text $start $end]
}

proc def_patches {nets_text} {
    set patches [dict create]
    set name ""
    foreach line [split $nets_text \n] {
        if {[regexp {^\s*- (\S+)} $line -> found]} {
            set name $found
        }
        foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) \)} $line] {
            dict lappend patches $name [list $x1 $y1 $x2 $y2]
        }
    }
    return $patches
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
}

set channel [open $::env(ECO_FREE)]
set free [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set free $name 1
}
close $channel

set nets_text [nets_def]
set patches [def_patches $nets_text]
set held_wires [dict create]
set held_rects 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $free $name] || [$net getWire] eq "NULL" || [$net isSpecial]} {
        continue
    }
    set rects {}
    foreach key [list $name [string map {\\ {}} $name]] {
        if {[dict exists $patches $key]} {
            set rects [dict get $patches $key]
            break
        }
    }
    fix_wire $net $rects
    incr held_rects [llength $rects]
    dict set held_wires $name [list [[$net getWire] length] [[$net getWire] count]]
}
utl::info FLW 966 "[dict size $held_wires] nets held as FIXED with $held_rects patches, [dict size $free] nets free to route"

# The DEF of the copies equals the original's but for the wire type (the
# original may be FIXED already, as after an earlier pass of the stage)
if {[string map {" FIXED " " ROUTED "} [nets_def]] ne [string map {" FIXED " " ROUTED "} $nets_text]} {
    utl::error FLW 960 "The DEF of the FIXED copies differs from the original's"
}
unset nets_text patches
# With every other wire held, a short against a held wire stays: on
# route_11 the violations fell from 3,573 to 105 in ten iterations and
# then no further (97 after 16, 125 after 20; the last ten iterations took
# 43 of the round's 51 minutes). Ten iterations are enough to find them.
# A later round frees hundreds of nets around the violations, and in the
# trial eco_12t they were still falling after ten (165, 149, 119), so it
# gets 25.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter [expr {$round == 0 ? 10 : 25}] -verbose 1]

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
# Violations against held wires
# ============================================================================

# The router cannot move a held wire, so a violation between a routed net
# and a held one can stay to the last iteration. Every net that a marker
# names goes back to eco.tcl, held or routed in this round, and the next
# round routes it again from this round's database. Freeing only those did
# not converge on route_11 (125, 30, 24 and 41 violations in four rounds,
# all in one 25 um patch of u_regen/u_product_i, each round naming other
# nets of the same patch), so every net with a wire within ECO_REACH um of
# a marker is freed too, the reach growing with the round: the router then
# has the patch's nets to move, as in a full route. Nets under a
# non-default rule (the trunk) stay held.

# Wire segments and vias of a net, as boxes in database units
proc wire_boxes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set boxes {}
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [lrange [$decoder getPoint] 0 1]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            if {$last eq ""} {
                set last $point
            }
            lassign $last x1 y1
            lassign $point x2 y2
            lappend boxes [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            set last $point
        }
    }
    return $boxes
}

proc boxes_meet {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

if {[drt::detailed_route_num_drvs] > 0} {
    set channel [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
    set text [read $channel]
    close $channel
    set blocking {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        foreach key [list $name [string map {\\ {}} $name]] {
            set net [$block findNet $key]
            if {$net ne "NULL"} {
                if {[$net getNonDefaultRule] eq "NULL"} {
                    lappend blocking [$net getName]
                }
                break
            }
        }
    }
    set blocking [lsort -unique $blocking]

    set reach [ord::microns_to_dbu [expr {$::env(ECO_REACH) * ($round + 1)}]]
    set markers {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\) - \(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\)} $text] {
        lappend markers [list [expr {[ord::microns_to_dbu $x1] - $reach}] [expr {[ord::microns_to_dbu $y1] - $reach}] \
                             [expr {[ord::microns_to_dbu $x2] + $reach}] [expr {[ord::microns_to_dbu $y2] + $reach}]]
    }
    if {[llength $markers] == 0} {
        utl::error FLW 904 "[drt::detailed_route_num_drvs] violations, but no marker box could be read from 6_0_eco_drc.rpt"
    }
    # One box round all markers bounds the search
    set all [lindex $markers 0]
    foreach box $markers {
        set all [list [expr {min([lindex $all 0], [lindex $box 0])}] [expr {min([lindex $all 1], [lindex $box 1])}] \
                      [expr {max([lindex $all 2], [lindex $box 2])}] [expr {max([lindex $all 3], [lindex $box 3])}]]
    }
    set near {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {$name in $blocking || [$net getWire] eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set found 0
        foreach segment [wire_boxes [$net getWire]] {
            if {![boxes_meet $segment $all]} {
                continue
            }
            foreach box $markers {
                if {[boxes_meet $segment $box]} {
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
        if {$found} {
            lappend near $name
        }
    }
    if {[llength $blocking] + [llength $near] > 0} {
        set channel [open $::env(ECO_NETS) w]
        foreach name $blocking {
            puts $channel "named $name"
        }
        foreach name $near {
            puts $channel "near $name"
        }
        close $channel
        utl::info FLW 927 "[drt::detailed_route_num_drvs] violations name [llength $blocking] nets; [llength $near] more nets lie within [ord::dbu_to_microns $reach] um of [llength $markers] markers"
        write_db $::env(ECO_ROUTED)
        exit 3
    }
}

# ============================================================================
# Antennas
# ============================================================================

# Rerouted long nets can break the antenna rule again. repair_antennas in
# this session took the wires of 104 held nets on route_12 and left them
# unrouted (FLW-0989), so the nets that break the rule go back to eco.tcl,
# which places a diode beside each of their listed pins for the next round.
set violations [drt::detailed_route_num_drvs]
set routed [design_is_routed]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
utl::info FLW 985 "ECO: $violations routing violations, $antenna_nets antenna nets, routed $routed"

# Held wires against their state before routing. Any change means that the
# router took a held net up again: on route_7 it then left two trunk nets
# open, with their lengths nonzero.
set changed 0
dict for {name signature} $held_wires {
    set wire [[$block findNet $name] getWire]
    set now [expr {$wire eq "NULL" ? {0 0} : [list [$wire length] [$wire count]]}]
    if {$now ne $signature} {
        utl::warn FLW 989 "Held net $name: wire length and entries $signature before routing, $now after"
        incr changed
    }
}
utl::info FLW 988 "$changed of [dict size $held_wires] held nets changed"

if {$violations > 0 || !$routed || $changed > 0} {
    puts "ECO route not clean"
    exit 1
}

if {$antenna_nets > 0} {
    set channel [open $::env(REPORTS_DIR)/6_0_eco_antennas.log]
    set net ""
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            if {$net eq ""} {
                utl::error FLW 907 "Antenna report: pin $pin before any net"
            }
            lappend pins "$net $pin"
        }
    }
    close $channel
    if {[llength $pins] == 0} {
        utl::error FLW 908 "check_antennas found $antenna_nets nets, but its report lists no pin"
    }
    set channel [open $::env(ECO_ANTENNAS) w]
    puts $channel [join [lsort -unique $pins] \n]
    close $channel
    write_db $::env(ECO_ROUTED)
    exit 4
}

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
