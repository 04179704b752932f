# ----------------------------------------------------------------------------
# clock_repeat.tcl
# Repeaters on clock tree nets whose loads lie far from their driver
# ----------------------------------------------------------------------------

# The tree builder places each level's buffers at the branch points of its
# H-tree. Where a branch point falls on an SRAM, legalization moves the
# buffer to the central channel, up to 1,000 um from the loads it drives.
# On route_7, clkbuf_3_5_0_win_clk stood at x = 1,721 um and drove twelve
# leaf buffers at x = 2,415 to 2,720 um over 2,642 um of routed wire: its
# loads saw 1.69 ns of slew at the slow corner after routing (0.58 ns on
# the placement's parasitics), the window tree's worst, and
# clknet_3_7_0_win_clk's saw 1.32 ns. Where a net of at least four loads
# has three or more further than the limit below from its driver, those far
# loads get a copy of the driver beside their centre. The tree builder's
# dummy loads stay on the driver.
# The driver then sees one input at the end of its wire.
set repeat_distance_um 500

set block [ord::get_db_block]
set repeat_limit [ord::microns_to_dbu $repeat_distance_um]
set repeat_count 0

proc repeat_tree_cell {inst} {
    return [regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc repeat_pin_xy {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set repeat_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    # The SRAM subtree is laid out by clock_trunk.tcl. The apb_clk tree's
    # level nets reach 740 to 790 um, but their loads stayed at 0.85 ns on
    # route_7, and a repeater there made the leaf inputs no faster on the
    # placement's parasitics (trial cts_8b)
    if {[string match clock_sram_* [$net getName]] || [string match *clock_apb_entry* [$net getName]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        } elseif {[$pin isInputSignal]} {
            set inst [$pin getInst]
            # Dummy loads of the tree builder drive nothing and stay
            if {[repeat_tree_cell $inst]} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} {
                    set output [$inst findITerm Y]
                }
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
            }
            lappend loads $pin
        }
    }
    # Only the tree builder's level buffers with several loads: a net with
    # one or two far loads is a wire, which a repeater at its end would
    # only lengthen
    if {$driver eq "" || [llength $loads] < 4 || ![string match "clkbuf_*" [[$driver getInst] getName]] ||
        ![regexp {__clkbuf_(8|16)$} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    # Far loads only: loads near the driver stay on it, since a repeater
    # among the far ones would lead them there and back (on trial cts_8b,
    # clkbuf_leaf_40 of the free branch, 190 um from its driver, was so led
    # 900 um out and back)
    lassign [repeat_pin_xy $driver] dx dy
    set far {}
    foreach pin $loads {
        lassign [repeat_pin_xy $pin] x y
        if {abs($x - $dx) + abs($y - $dy) > $repeat_limit} {
            lappend far $pin
        }
    }
    if {[llength $far] < 3} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $far {
        lassign [repeat_pin_xy $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $far]}]
    set cy [expr {$sum_y / [llength $far]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    lappend repeat_nets [list $net $driver $far $cx $cy $distance]
}

foreach item $repeat_nets {
    lassign $item net driver loads cx cy distance
    # The repeater stands at the load nearest the centre, which lies on
    # legal rows, not over a macro
    set best ""
    set best_distance 0
    foreach pin $loads {
        lassign [repeat_pin_xy $pin] x y
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $d < $best_distance} {
            set best $pin
            set best_distance $d
        }
    }
    lassign [[$best getInst] getLocation] x y
    set master [[$driver getInst] getMaster]
    set name "[[$driver getInst] getName]_repeat"
    set repeater [odb::dbInst_create $block $master $name]
    set repeat_net [odb::dbNet_create $block "[$net getName]_repeat"]
    $repeat_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeat_net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    foreach pin $loads {
        $pin disconnect
        $pin connect $repeat_net
    }
    incr repeat_count
    utl::info FLW 964 [format "Clock net %s: %d far loads centred %.0f um from driver %s, repeater %s at (%.0f, %.0f)" \
        [$net getName] [llength $loads] [ord::dbu_to_microns $distance] [[$driver getInst] getName] $name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_connect
estimate_parasitics -placement
utl::info FLW 965 "$repeat_count clock repeaters on nets whose loads lie over $repeat_distance_um um from their driver"
