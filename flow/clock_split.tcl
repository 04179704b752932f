# ----------------------------------------------------------------------------
# clock_split.tcl
# Splits clock leaf nets whose register pins ramp slowly
# ----------------------------------------------------------------------------

# The sign-off holds register clock pins to 150 ps at the typical corner.
# On route_6 the 216 pins over it hung on leaf nets of 10 to 32 registers
# that met the slow corner's 1.0 ns with room. Every one of them read at
# least 0.178 ns at the slow corner on the placement's parasitics after the
# tree step, and no pin under 0.16 ns there ended over 0.076 ns at the
# typical corner after routing. A net whose slowest register pin is over
# the limit below gets parallel copies of its driver, each taking one run
# of the loads along the net's longer side, so that no level is added.
set split_limit 0.15
set split_parts_max 4
set input_limit 0.45

set block [ord::get_db_block]
set site_dbu [ord::microns_to_dbu 0.46]
set row_dbu  [ord::microns_to_dbu 2.72]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_slew {pin} {
    set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set worst 0.0
    foreach vertex [$sta_pin vertices] {
        if {$vertex eq "NULL"} {
            continue
        }
        foreach edge {rise fall} {
            set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $edge max]])}]
        }
    }
    return $worst
}

proc pin_xy {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_cell {inst} {
    return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s50)_[0-9]+$} [[$inst getMaster] getName]]
}

# Nets below a net whose loads hold no tree buffer
proc leaf_nets_below {net} {
    set leaves {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || ![tree_cell [$pin getInst]]} {
            continue
        }
        set output [[$pin getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set below [$output getNet]
        set inner 0
        foreach load [$below getITerms] {
            if {[$load isInputSignal] && [tree_cell [$load getInst]] && [[$load getInst] findITerm X] ne "NULL" &&
                [[[$load getInst] findITerm X] getNet] ne "NULL"} {
                set inner 1
            }
        }
        if {$inner} {
            lappend leaves {*}[leaf_nets_below $below]
        } else {
            lappend leaves $below
        }
    }
    return $leaves
}

# Up to five rounds, since a run of loads can still be long after the
# first split (APB flops spread along the north edge, single flops on upper
# tree levels)
set split_nets 0
set split_cells 0
set moved_registers 0
for {set round 1} {$round <= 5} {incr round} {
    # Candidate nets
    set candidates {}
    set moves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set driver ""
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[$pin isInputSignal]} {
                lappend loads $pin
            }
        }
        if {$driver eq "" || ![regexp {__clkbuf_(8|16)$} [[$driver getMaster] getName]] || [llength $loads] < 2} {
            continue
        }
        set worst 0.0
        set slow {}
        set inner 0
        foreach pin $loads {
            set master [[$pin getInst] getMaster]
            if {[tree_cell [$pin getInst]]} {
                if {[[$pin getInst] findITerm X] ne "NULL" && [[[$pin getInst] findITerm X] getNet] ne "NULL"} {
                    set inner 1
                }
                continue
            }
            if {[$master isBlock]} {
                continue
            }
            set slew [pin_slew $pin]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $split_limit} {
                lappend slow $pin
            }
        }
        if {$worst <= $split_limit} {
            continue
        }

        # A register on an upper level of a tree moves to the nearest leaf
        # net below it. Copies of an upper-level driver would load the levels
        # above, which on the first try made the whole window tree 0.2 ns
        # later.
        if {$inner} {
            set leaves [leaf_nets_below $net]
            foreach pin $slow {
                lassign [pin_xy $pin] x y
                set nearest ""
                set best 0
                foreach leaf $leaves {
                    foreach load [$leaf getITerms] {
                        if {[$load isOutputSignal]} {
                            lassign [pin_xy $load] lx ly
                            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                            if {$nearest eq "" || $distance < $best} {
                                set nearest $leaf
                                set best $distance
                            }
                        }
                    }
                }
                if {$nearest ne ""} {
                    $pin disconnect
                    $pin connect $nearest
                    incr moved_registers
                    utl::info FLW 962 [format "Round %d, register pin %s/%s moved from %s to leaf net %s" \
                        $round [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName] [$nearest getName]]
                }
            }
            lappend moves $net
            continue
        }
        lappend candidates [list $net $driver $loads $worst]
    }

    # Driver copies. Each copy hangs on the driver's input net, whose wire
    # then reaches every copy: on place_11h, copies of copies on the apb_clk
    # and window trees left 55 clock pins over the 1.0 ns limit, up to
    # 1.38 ns, at the copies' inputs (run record R11). A driver whose input
    # already ramps over the limit below is not copied.
    foreach candidate $candidates {
        lassign $candidate net driver loads worst
        set input_slew [pin_slew [$driver findITerm A]]
        if {$input_slew > $input_limit} {
            utl::info FLW 926 [format "Round %d, clock net %s: driver input at %.3f ns, not split" $round [$net getName] $input_slew]
            continue
        }
        set parts [expr {min($split_parts_max, int(ceil($worst / $split_limit)))}]
        set parts [expr {max(2, min($parts, [llength $loads]))}]

        set xs {}
        set ys {}
        foreach pin $loads {
            lassign [pin_xy $pin] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set ordered [lsort -integer -index 1 [lmap pin $loads {list $pin [lindex [pin_xy $pin] $axis]}]]

        set input_net [[$driver findITerm A] getNet]
        set master [$driver getMaster]
        set size [expr {double([llength $ordered]) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {int(round($part * $size))}]
            set last [expr {int(round(($part + 1) * $size)) - 1}]
            set group [lmap item [lrange $ordered $first $last] {lindex $item 0}]

            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign [pin_xy $pin] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {($sum_x / [llength $group]) / $site_dbu * $site_dbu}]
            set y [expr {($sum_y / [llength $group]) / $row_dbu * $row_dbu}]

            if {$part == 0} {
                $driver setLocation $x $y
                continue
            }
            set name "[$driver getName]_split${round}_$part"
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block "[$net getName]_split${round}_$part"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input_net
            [$copy findITerm X] connect $copy_net
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            foreach pin $group {
                $pin disconnect
                $pin connect $copy_net
            }
            incr split_cells
        }
        incr split_nets
        utl::info FLW 960 [format "Round %d, clock net %s: %d loads, slowest register pin %.3f ns, %d drivers" \
            $round [$net getName] [llength $loads] $worst $parts]
    }
    if {[llength $candidates] == 0 && [llength $moves] == 0} {
        break
    }
    estimate_parasitics -placement
}
global_connect
estimate_parasitics -placement
utl::info FLW 961 "$split_nets clock nets split, $split_cells driver copies, $moved_registers register pins moved to leaf nets"
