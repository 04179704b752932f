# ----------------------------------------------------------------------------
# eco_nets.tcl
# Wire queries and edits shared by the ECO sessions
# ----------------------------------------------------------------------------

# ::trunk_names holds the nets under a non-default rule, which keep their
# wires (eco.tcl)

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getName] in $::trunk_names} {
            utl::error FLW 993 "The trunk net [$net getName] would lose its wires"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Held wires over a new or changed cell. On route_12 (eco_12) split buffers
# were placed under a clock leaf's met1 wire, the router reached their pins
# through that wire, and its own check did not report the shorts, which the
# sign-off's LVS found (6 shorts). The nets with a li1, met1 or met2 wire
# over such a cell are routed again with it.
proc wire_segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
            set last {}
            if {$op == $odb::dbWireDecoder_PATH} {
                set layer [[$decoder getLayer] getName]
            }
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last eq ""} {
                set last $point
            }
            lassign $last x1 y1
            lassign $point x2 y2
            lappend segments [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
            set last $point
        }
    }
    return $segments
}

proc nets_over {insts exclude} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu 0.5]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set found {}
    if {[llength $boxes] == 0} {
        return $found
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $exclude [$net getName]]} {
            continue
        }
        set hit 0
        foreach segment [wire_segments $wire] {
            lassign $segment layer x1 y1 x2 y2
            if {$layer ni {li1 met1 met2}} {
                continue
            }
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {$x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# Disconnecting and connecting a pin again marks its net for the
# incremental global route
proc mark_for_route {nets} {
    foreach net $nets {
        set pin [lindex [$net getITerms] 0]
        if {$pin ne ""} {
            $pin disconnect
            $pin connect $net
        }
    }
}

# Nets under a non-default rule
proc trunk_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Reports give a name with or without the database's escapes before
# brackets
proc name_forms {name} {
    set plain [string map {\\ {}} $name]
    return [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]]
}

proc find_net {name} {
    foreach form [name_forms $name] {
        set net [[ord::get_db_block] findNet $form]
        if {$net ne "NULL"} {
            break
        }
    }
    return $net
}

proc find_inst {name} {
    foreach form [name_forms $name] {
        set inst [[ord::get_db_block] findInst $form]
        if {$inst ne "NULL"} {
            break
        }
    }
    return $inst
}

# Lower-left corner for a cell of the given master just outside the edge
# of the macro inst that lies nearest its pin
proc beside_macro_pin {inst pin_name master} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 796 "The macro [$inst getName] has no pin $pin_name"
    }
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 1}]
    set width [$master getWidth]
    set height [$master getHeight]
    set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}
