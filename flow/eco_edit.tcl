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

# Diodes that each pin of the antenna report needs: for every violated
# ratio, the diffusion area at which the layer's PWL rule in the technology
# LEF allows 110% of the ratio found, less the area that the rule's present
# allowance implies, in diodes of the given cell (its ANTENNADIFFAREA in
# the cell LEF). A ratio beyond the rule's last point gets the diodes of
# that point, and a warning.
proc lef_pwl_rules {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set rules [dict create]
    set layer ""
    foreach line [split $text \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*(ANTENNADIFFSIDEAREARATIO|ANTENNADIFFAREARATIO)\s+PWL\s+\((.*)\)\s*;} $line -> kind points]} {
            set pairs {}
            foreach {-> d r} [regexp -all -inline {\(\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s*\)} $points] {
                lappend pairs [list $d $r]
            }
            if {[llength $pairs] < 2} {
                utl::error FLW 794 "Unparsed PWL rule of $layer in $file: $line"
            }
            dict set rules $layer $kind $pairs
        }
    }
    return $rules
}

# Diffusion area at which a PWL rule allows the ratio, or "" beyond it
proc pwl_area {pairs ratio} {
    if {$ratio <= [lindex $pairs 0 1]} {
        return 0.0
    }
    for {set i 1} {$i < [llength $pairs]} {incr i} {
        lassign [lindex $pairs [expr {$i - 1}]] d0 r0
        lassign [lindex $pairs $i] d1 r1
        if {$ratio <= $r1 && $r1 > $r0} {
            return [expr {$d0 + ($ratio - $r0) / ($r1 - $r0) * ($d1 - $d0)}]
        }
    }
    return ""
}

proc antenna_diode_counts {report diode_cell} {
    set rules [lef_pwl_rules $::env(TECH_LEF)]
    set channel [open $::env(SC_LEF)]
    set text [read $channel]
    close $channel
    set start [string first "MACRO $diode_cell\n" $text]
    set end [string first "END $diode_cell" $text $start]
    if {$start < 0 || $end < 0
        || ![regexp {ANTENNADIFFAREA\s+([0-9.]+)} [string range $text $start $end] -> diode_area]
        || $diode_area <= 0} {
        utl::error FLW 793 "No ANTENNADIFFAREA of $diode_cell in $::env(SC_LEF)"
    }
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set counts [dict create]
    set pin ""
    set layer ""
    set found ""
    foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
            continue
        }
        if {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> -> found]} {
            continue
        }
        if {![regexp {Required ratio:\s+([0-9.]+)\s+\(([A-Za-z ]+)\)\s+\(VIOLATED\)} $line -> allowed kind]} {
            continue
        }
        if {$pin eq "" || $layer eq "" || $found eq ""} {
            utl::error FLW 792 "Antenna report line before its pin, layer or ratio: $line"
        }
        set rule [expr {$kind eq "Side area" ? "ANTENNADIFFSIDEAREARATIO" : "ANTENNADIFFAREARATIO"}]
        set count 1
        if {$kind in {"Side area" "Gate area"} && [dict exists $rules $layer $rule]} {
            set pairs [dict get $rules $layer $rule]
            set present [pwl_area $pairs $allowed]
            set needed [pwl_area $pairs [expr {1.1 * $found}]]
            if {$needed eq ""} {
                set needed [lindex $pairs end 0]
                utl::warn FLW 791 "$pin: $layer $kind ratio $found is beyond the rule's last point; [format %.2f $needed] um2 of diffusion placed"
            }
            if {$present ne ""} {
                set count [expr {max(1, int(ceil(($needed - $present) / $diode_area)))}]
            }
        }
        if {![dict exists $counts $pin] || [dict get $counts $pin] < $count} {
            dict set counts $pin $count
        }
    }
    return $counts
}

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

        # Diodes beside each listed pin, legalized with every other cell
        # locked; its net and the nets with wires over the diodes are routed
        # again. A pin gets as many diodes as its worst violated ratio needs
        # by the kit's PWL rule, with a 10% margin (antenna_diode_counts):
        # with one diode a round, on rel_19 u_regen/_2838_/A3 went from
        # round 3 to round 5 with its met3 side-area ratio at 6,593
        # against 3,296 allowed with four diodes, when each diode raises
        # the allowed ratio by about 174. A macro pin's diode goes just outside the macro edge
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
        set counts [antenna_diode_counts $::env(REPORTS_DIR)/6_0_eco_antennas.log [$diode_master getName]]
        set places {}
        foreach line $lines {
            lassign $line name path
            set count [expr {[dict exists $counts $path] ? [dict get $counts $path] : 1}]
            if {$count > 1} {
                utl::info FLW 795 "$path: $count diodes"
            }
            lappend places {*}[lrepeat $count [list $name $path]]
        }
        set diodes {}
        foreach place $places {
            lassign $place name path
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
