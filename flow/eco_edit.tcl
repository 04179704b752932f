# ----------------------------------------------------------------------------
# eco_edit.tcl
# Nets freed and diodes placed between ECO routing rounds
# ----------------------------------------------------------------------------

# eco.tcl runs this between two routing rounds, in a session of its own,
# on the database that the last round wrote (or read, after DRT-1231).
# ECO_EDIT names what that round left: pins without access, nets named by
# or near violations, or pins over the antenna rule. The nets that this
# session frees are added to ECO_FREE, and every other wire stays as the
# last round routed it.

set flow_dir [file dirname [info script]]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source [file join $flow_dir eco_nets.tcl]
set ::trunk_names [trunk_nets]

set channel [open $::env(ECO_FREE)]
set free [lsort -unique [split [string trim [read $channel]] \n]]
close $channel

lassign $::env(ECO_EDIT) kind file
set channel [open $file]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[llength $lines] == 0} {
    utl::error FLW 801 "$file lists nothing to edit"
}

source [file join $flow_dir global_route_setup.tcl]
set round $::env(ECO_ROUND)
set nets [dict create]

switch $kind {
    access {
        # ====================================================================
        # Pins without access
        # ====================================================================

        # The pins join the pass's list (ECO_ACCESS), which the closure
        # below serves
        global_route -start_incremental
        utl::info FLW 997 "Access round $round: [join $lines {, }]"
    }

    violations {
        # ====================================================================
        # Nets named by violations, and those near them
        # ====================================================================

        set named {}
        foreach line $lines {
            if {![regexp {^(named|near) (\S+)$} $line -> which name]} {
                utl::error FLW 903 "Unreadable line in $file: $line"
            }
            set net [find_net $name]
            if {$net eq "NULL" || [$net getName] in $::trunk_names} {
                utl::error FLW 998 "The violations name $name, which cannot be freed"
            }
            dict set nets [$net getName] $net
            if {$which eq "named"} {
                lappend named [$net getName]
            }
        }
        utl::info FLW 999 "Violation round $round: [llength $named] nets named by violations ([join $named {, }]) and [expr {[dict size $nets] - [llength $named]}] near them"
        global_route -start_incremental
    }

    antennas {
        # ====================================================================
        # Antenna diodes
        # ====================================================================

        # A diode beside each listed pin, legalized with every other cell
        # locked; its net and the nets with wires over the diode are routed
        # again. A macro pin's diode goes just outside the macro edge
        # nearest the pin: placed at the macro's origin, on rel_19 the
        # diodes of an SRAM data pin landed 290 um from it, each round's
        # wire to them added to the met4 side area, and the same pin broke
        # the rule in four rounds in a row.
        set last 0
        foreach inst [$block getInsts] {
            if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
                set last [expr {max($last, $number)}]
            }
        }
        set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
        set diodes {}
        foreach line $lines {
            lassign $line name path
            set net [find_net $name]
            set inst [find_inst [string range $path 0 [expr {[string last / $path] - 1}]]]
            if {$net eq "NULL" || $inst eq "NULL" || [$net getName] in $::trunk_names} {
                utl::error FLW 909 "The antenna check names $name at $path, which cannot be repaired here"
            }
            set diode [odb::dbInst_create $block $diode_master ANTENNA_[incr last]]
            set location [$inst getLocation]
            if {[[$inst getMaster] isBlock]} {
                set location [beside_macro_pin $inst [string range $path [expr {[string last / $path] + 1}] end] $diode_master]
            }
            $diode setLocation {*}$location
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend diodes $diode
            dict set nets [$net getName] $net
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement

        global_route -start_incremental
        set exclude [dict create]
        foreach name $free {
            dict set exclude $name 1
        }
        foreach net [nets_over $diodes $exclude] {
            if {[$net getName] ni $::trunk_names} {
                dict set nets [$net getName] $net
            }
        }
        utl::info FLW 915 "Antenna round $round: [llength $diodes] diodes, [dict size $nets] nets routed again: [join [dict keys $nets] {, }]"
    }

    default {
        utl::error FLW 800 "Unknown ECO edit $kind"
    }
}

# ============================================================================
# Pins without access
# ============================================================================

# A pin that DRT-1231 named once in this pass can fail again in a later
# round while the wires beside it are held: on route_12,
# u_regen/strm_base[5]/RESET_B failed in round 0, routed in round 1 with its
# neighbours free, and failed again in round 2, when neither its net nor
# its neighbours were free. In every later round of the pass the signal
# nets of every cell within 6 um of such a pin are freed.
set reach [ord::microns_to_dbu 6.0]
set access_lines {}
if {[file exists $::env(ECO_ACCESS)]} {
    set channel [open $::env(ECO_ACCESS)]
    set access_lines [split [string trim [read $channel]] \n]
    close $channel
}
set pin_terms {}
foreach path $access_lines {
    set inst [find_inst [string range $path 0 [expr {[string last / $path] - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 996 "DRT-1231 named $path, which the database does not hold"
    }
    set pin [$inst findITerm [string range $path [expr {[string last / $path] + 1}] end]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 996 "DRT-1231 named $path, which has no net here"
    }
    lappend pin_terms $pin
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] + $reach < [$box xMin] || [$near xMin] - $reach > [$box xMax] ||
            [$near yMax] + $reach < [$box yMin] || [$near yMin] - $reach > [$box yMax]} {
            continue
        }
        foreach other_pin [$other getITerms] {
            set net [$other_pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $::trunk_names} {
                dict set nets [$net getName] $net
            }
        }
    }
}
utl::info FLW 803 "Neighbours of [llength $pin_terms] pins named by DRT-1231 in this pass freed"

set count [destroy_wires [dict values $nets]]
dict for {name net} $nets {
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $net
    }
}
foreach pin $pin_terms {
    set net [$pin getNet]
    $pin disconnect
    $pin connect $net
}
global_route -end_incremental -allow_congestion
utl::info FLW 802 "Wires of $count nets destroyed"

# ============================================================================
# Result
# ============================================================================

set free [lsort -unique [concat $free [dict keys $nets]]]
set channel [open $::env(ECO_FREE) w]
puts $channel [join $free \n]
close $channel
utl::info FLW 804 "[llength $free] nets free to route in round $round"
write_db $::env(ECO_PREPARED)
