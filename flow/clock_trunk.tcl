# ----------------------------------------------------------------------------
# clock_trunk.tcl
# core_clk trunk, SRAM subtree and trees, apb_clk entry
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] cell_padding.tcl]
source [file join [file dirname [info script]] clock_place.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set bottom [ord::dbu_to_microns [$core yMin]]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Creates a fixed clock buffer at (x, y) fed by net input, and gives its
# new output net
proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    place_fixed $inst $x $y
    return $output
}

proc move_load {pin net} {
    $pin disconnect
    $pin connect $net
}

# ============================================================================
# Root mux at the entry
# ============================================================================

# The floorplan puts the mux at the pin; a database placed before that rule
# gets it moved here
set root_mux [$block findInst u_core_mux/u_cell]
set pin_box  [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x  [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
if {[$root_mux getPlacementStatus] ne "FIRM"} {
    $root_mux setPlacementStatus PLACED
    $root_mux setLocation 0 0
    $root_mux setPlacementStatus UNPLACED
    place_fixed $root_mux $entry_x [expr {$bottom + 4.0}]
}
set root_net [[$root_mux findITerm X] getNet]

# ============================================================================
# Trunk
# ============================================================================

# The root mux (upsized at the floorplan) drives the trunk north to the
# hub, where the four gates sit
set corr_box [[$block findInst u_gate_corr/u_cell] getBBox]
set hub_x [ord::dbu_to_microns [$corr_box xMin]]
set hub_y [ord::dbu_to_microns [$corr_box yMin]]

set hub_net $root_net

# ============================================================================
# Ungated branch
# ============================================================================

# Everything on the hub net but the four gates and the branch's own
# driver moves to the ungated branch
set free_net [trunk_buffer clock_branch_free_drive [expr {$hub_x + 24.0}] $hub_y $hub_net]
foreach pin [$hub_net getITerms] {
    set inst_name [[$pin getInst] getName]
    if {![$pin isInputSignal]} {
        continue
    }
    if {[string match "u_gate_*/u_cell" $inst_name] || $inst_name eq "clock_branch_free_drive"} {
        continue
    }
    move_load $pin $free_net
}

# ============================================================================
# apb_clk entry
# ============================================================================

# The apb_clk root mux sits at its pin on the north edge, and the tree's
# root buffer at the middle of the APB strip's flops. Driven by the mux
# alone, that wire reached a slew of 1.33 ns at the slow corner (clock
# report of run cts_3, limit 1.0 ns); a buffer beside the mux drives it.
set apb_mux     [$block findInst u_apb_mux/u_cell]
set apb_mux_net [[$apb_mux findITerm X] getNet]
set apb_loads {}
foreach pin [$apb_mux_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend apb_loads $pin
    }
}
set apb_box [$apb_mux getBBox]
set apb_net [trunk_buffer clock_apb_entry [ord::dbu_to_microns [$apb_box xMin]] \
    [expr {[ord::dbu_to_microns [$apb_box yMin]] - 4.0}] $apb_mux_net]
foreach pin $apb_loads {
    move_load $pin $apb_net
}

# ============================================================================
# Window SRAM clocks
# ============================================================================

# The 16 SRAM clock pins get a subtree of their own below the window gate,
# built here and joined to the gate once the tree step has run. Each macro
# has a driver beside clk0 and a driver for clk1 that also clocks the
# bank's capture registers, since their data leave after that clock's edge.
set ::row_height 2.72
set ::site_width 0.46
proc sram_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    set x [expr {round($x / $::site_width) * $::site_width}]
    set y [expr {round($y / $::row_height) * $::row_height}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}
proc pin_center {pin} {
    set box [$pin getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc drive {driver loads} {
    set net [[$driver findITerm X] getNet]
    foreach load $loads {
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        $load connect $net
    }
}
proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [pin_center $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set win_gate   [$block findInst u_gate_win/u_cell]
set gate_box   [$win_gate getBBox]
set gate_x     [ord::dbu_to_microns [$gate_box xMin]]
set gate_y     [ord::dbu_to_microns [$gate_box yMin]]

set captures [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_win/gen_bank\\\[(\d)\\\]\.capture_q} [$inst getName] -> bank]} {
        dict lappend captures $bank [$inst findITerm CLK]
    }
}

# Middle of the south macro row
set row_low 1e6
set row_high 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        set row_low [expr {min($row_low, [ord::dbu_to_microns [$box yMin]])}]
        set row_high [expr {max($row_high, [ord::dbu_to_microns [$box yMax]])}]
    }
}
set row_middle [expr {($row_low + $row_high) / 2.0}]

# Drivers at the macros
set columns [dict create]
set writes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {gen_bank\\\[(\d)\\\]} [$inst getName] -> bank]} {
        continue
    }
    set pin [$inst findITerm clk1]
    lassign [pin_center $pin] x y
    set driver [sram_buffer clock_sram${bank}_read sky130_fd_sc_hd__clkbuf_8 $x [expr {$y < $gate_y ? $y + 6.0 : $y - 8.0}]]
    drive $driver [list $pin]
    set reads [list [$driver findITerm A]]

    # Capture registers in runs of at most 12 along x, each run with a
    # driver. On route_6 one driver for 16 to 32 of them ramped over the
    # sign-off's 150 ps at the typical corner.
    set flops [lsort -real -index 1 [lmap flop [dict get $captures $bank] {list $flop [lindex [pin_center $flop] 0]}]]
    set runs [expr {int(ceil([llength $flops] / 12.0))}]
    set size [expr {double([llength $flops]) / $runs}]
    set groups {}
    for {set run 0} {$run < $runs} {incr run} {
        set first [expr {int(round($run * $size))}]
        set last [expr {int(round(($run + 1) * $size)) - 1}]
        lappend groups [lmap item [lrange $flops $first $last] {lindex $item 0}]
    }
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        set driver [sram_buffer clock_sram${bank}_capture$index sky130_fd_sc_hd__clkbuf_16 $x $y]
        drive $driver $group
        lappend reads [$driver findITerm A]
        incr index
    }

    set pin [$inst findITerm clk0]
    lassign [pin_center $pin] x y
    set driver [sram_buffer clock_sram${bank}_write sky130_fd_sc_hd__clkbuf_8 [expr {$x - 8.0}] $y]
    drive $driver [list $pin]
    set column [format %.0f [ord::dbu_to_microns [[$inst getBBox] xMin]]]
    dict lappend writes $column [$driver findITerm A]
    dict lappend columns $column {*}$reads
}

# Roots beside the gate: one for the read and capture drivers of each
# column of macros, whose read ports face each other across the channel,
# and one for the write drivers on each side. The write ports lie at the
# far edges of the macros, up to 2,900 um of wire from the hub, so each
# column's two write drivers hang on a driver beside the column at the
# height of the south row's middle. The former drivers for each column of
# read drivers put a stage of 0.73 ns more on the read paths, and a capture
# register of bank 3 was the block's latest pin (3.68 ns at the tree step
# of route_12's flow). Roots that drove the write drivers directly passed
# on a slew of 1.24 ns, and a read root for each side of the gate 1.02 ns
# (trials on route_12's placement, run record R14).
set roots {}
set write_west {}
set write_east {}
dict for {column pins} $columns {
    lappend roots [list clock_sram_root_read$column $pins]
    set driver [sram_buffer clock_sram_write_column$column sky130_fd_sc_hd__clkbuf_16 [expr {$column - 8.0}] $row_middle]
    drive $driver [dict get $writes $column]
    if {$column < $gate_x} {
        lappend write_west [$driver findITerm A]
    } else {
        lappend write_east [$driver findITerm A]
    }
}
lappend roots [list clock_sram_root_write_west $write_west] [list clock_sram_root_write_east $write_east]

# Roots beside the gate, joined to it after the tree step
set offset 8.0
foreach root $roots {
    lassign $root name pins
    set driver [sram_buffer $name sky130_fd_sc_hd__clkbuf_16 [expr {$gate_x + $offset}] [expr {$gate_y + $::row_height}]]
    drive $driver $pins
    set offset [expr {$offset + 8.0}]
}

# ============================================================================
# Sink groups
# ============================================================================

# The window registers stand along the read channel and in the strip and
# gaps under the south macros, over most of the core's width, and a few
# beside the ports in the band, so on route_8 a level buffer of one window
# tree over all of them stood in the band at y = 239 um and drove 1,270 um
# of wire up to a repeater in the channel, which fed the latest pin of the
# block (run record R08). A tree of clock_tree.tcl over them put up to
# 770 um between a leaf's sinks. The sinks of the window and of the
# ungated branch are therefore split into groups, and each group gets a
# tree of its own. A sink's row is the band, the strip up to the top of the
# south macros or the read channel above it, and its column is the nearest
# gap of the south macro row.
set ::band_top 1e6
set ::channel_bottom 1e6
set south_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        set ::band_top [expr {min($::band_top, [ord::dbu_to_microns [$box yMin]] - 100.0)}]
        set ::channel_bottom [expr {min($::channel_bottom, [ord::dbu_to_microns [$box yMax]])}]
        lappend south_macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
}
set ::gap_middles {}
set south_macros [lsort -real -index 0 $south_macros]
for {set index 1} {$index < [llength $south_macros]} {incr index} {
    lappend ::gap_middles [expr {([lindex $south_macros $index-1 1] + [lindex $south_macros $index 0]) / 2.0}]
}

# Index of the gap of the south macro row nearest to x
proc gap_column {x} {
    set column 0
    set distance 1e9
    for {set index 0} {$index < [llength $::gap_middles]} {incr index} {
        if {abs($x - [lindex $::gap_middles $index]) < $distance} {
            set column $index
            set distance [expr {abs($x - [lindex $::gap_middles $index])}]
        }
    }
    return $column
}

proc sink_group {pin} {
    lassign [pin_center $pin] x y
    if {$y > $::channel_bottom} {
        set row channel
    } elseif {$y > $::band_top} {
        set row strip
    } else {
        set row band
    }
    return ${row}_[gap_column $x]
}

proc split_sinks {net prefix} {
    set groups [dict create]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            dict lappend groups [sink_group $pin] $pin
        }
    }
    # A group of a few sinks joins the group whose centre is nearest, since
    # balancing would pad its own tree to the others with a chain of buffers
    set small {}
    dict for {group pins} $groups {
        if {[llength $pins] < 8} {
            lappend small $group
        }
    }
    if {[llength $small] < [dict size $groups]} {
        foreach group $small {
            lassign [centroid [dict get $groups $group]] x y
            set nearest ""
            dict for {other pins} $groups {
                if {$other in $small} {
                    continue
                }
                lassign [centroid $pins] other_x other_y
                set distance [expr {hypot($x - $other_x, $y - $other_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $other
                    set nearest_distance $distance
                }
            }
            dict lappend groups $nearest {*}[dict get $groups $group]
            dict unset groups $group
        }
    }

    # The group drivers stand fixed beside the net's driver, so that the
    # regional gate drives no long wire. Groups whose centre lies above the
    # foot of the south macros, in the gap or the channel of another macro
    # column than the hub's, are the exception. On rel_13 each of them hung
    # on a driver at the hub over about 1,700 um of wire through the central
    # gap and along the read channel, where the global route took
    # clock_free_channel_0_net over 3,300 um of guides to 0.62 pF and
    # 0.95 ns of slew, and its group's pin was the latest of the block
    # (3.454 ns). With a driver for each such group at the foot of its gap,
    # four group nets shared the west gap with the write clock of the macro
    # column and the route took one of them round the core's west edge
    # (trial col1, run record R14). The groups of such a column therefore
    # join into one, whose driver stands at the foot of the column's gap,
    # below the south macros, fed by a column driver beside the net's
    # driver: the long wire runs through the band, and one net a branch
    # goes up the gap.
    lassign [pin_center [$net getFirstOutput]] source_x source_y
    set home [gap_column $source_x]
    set far [dict create]
    dict for {group pins} $groups {
        lassign [split $group _] row column
        lassign [centroid $pins] x y
        if {$y > $::band_top + 100.0 && $column != $home} {
            dict lappend far $column {*}$pins
            dict unset groups $group
        }
    }
    set offset 8.0
    set nets {}
    dict for {group pins} $groups {
        set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${prefix}_$group]
        set output [odb::dbNet_create [ord::get_db_block] ${prefix}_${group}_net]
        $output setSigType CLOCK
        [$driver findITerm X] connect $output
        place_fixed $driver [expr {$source_x + $offset}] [expr {$source_y - 2 * $::row_height}]
        set offset [expr {$offset + 8.0}]
        lassign [centroid $pins] x y
        drive $driver $pins
        [$driver findITerm A] connect $net
        lappend nets [[$driver findITerm X] getNet]
        utl::info FLW 928 [format "%s: %d sinks at (%.0f, %.0f)" ${prefix}_$group [llength $pins] $x $y]
    }
    dict for {column pins} $far {
        set column_driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${prefix}_column_$column]
        set column_net [odb::dbNet_create [ord::get_db_block] ${prefix}_column_${column}_net]
        $column_net setSigType CLOCK
        [$column_driver findITerm X] connect $column_net
        [$column_driver findITerm A] connect $net
        place_fixed $column_driver [expr {$source_x + $offset}] [expr {$source_y - 2 * $::row_height}]
        set offset [expr {$offset + 8.0}]
        set foot_x [expr {[lindex $::gap_middles $column] - 4.0}]
        set foot_y [expr {$::band_top + 100.0 - 4 * $::row_height}]
        set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${prefix}_gap_$column]
        set output [odb::dbNet_create [ord::get_db_block] ${prefix}_gap_${column}_net]
        $output setSigType CLOCK
        [$driver findITerm X] connect $output
        place_fixed $driver $foot_x $foot_y
        drive $driver $pins
        [$driver findITerm A] connect $column_net
        lappend nets $output
        lassign [centroid $pins] x y
        utl::info FLW 825 [format "%s_gap_%d: %d sinks at (%.0f, %.0f), driven from the foot of the gap at (%.0f, %.0f) through %s_column_%d" \
            $prefix $column [llength $pins] $x $y $foot_x $foot_y $prefix $column]
    }
    return $nets
}

set win_net [[$win_gate findITerm GCLK] getNet]
set group_nets [concat [split_sinks $win_net clock_win] [split_sinks $free_net clock_free]]

# ============================================================================
# scan_clk to the root muxes
# ============================================================================

# scan_clk is no clock in the functional constraints that the flow reads,
# so placement buffered its wires to the two root muxes with small buffers.
# They become clock buffers, so that in the shift mode the long way north
# to the apb_clk mux keeps its slew.
set scan_buffers 0
foreach mux {u_core_mux/u_cell u_apb_mux/u_cell} {
    set pin [[$block findInst $mux] findITerm A1]
    for {set step 0} {$step < 20} {incr step} {
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            break
        }
        $net setSigType CLOCK
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
            break
        }
        if {![string match "*clkbuf_16" [[$driver getMaster] getName]]} {
            $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
            incr scan_buffers
        }
        set pin [$driver findITerm A]
    }
}
utl::info FLW 939 "$scan_buffers buffers on the scan_clk wires made clock buffers"

# Placement put the buffers of scan_clk's way north to the apb_clk mux on a
# straight line at x = 1,185 um, across a south and a north macro. On
# rel_13's global routes their nets went round the macros over 2,400 and
# 1,650 um of guides (0.29 and 0.28 pF) for hops of 520 um, and the apb_clk
# tree's flops took scan_clk 0.76 ns after the reference pin of the shift
# constraints at the fast corner, where the tree step's estimate had the
# two trees' means within 0.1 ns (run record R14). Those buffers, from the
# mux back to the buffer where the way to the core_clk mux branches off,
# now stand fixed at equal steps along a way through the gap of the macro
# rows nearest to the mux.
set apb_chain {}
set pin [[$block findInst u_apb_mux/u_cell] findITerm A1]
for {set step 0} {$step < 20} {incr step} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        break
    }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq "" || $loads != 1 || ![regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} {
        break
    }
    lappend apb_chain $driver
    set pin [$driver findITerm A]
}
set branch_net [$pin getNet]
set branch_driver [$branch_net getFirstOutput]
if {[llength $apb_chain] == 0 || $branch_driver eq "NULL"} {
    utl::error FLW 826 "No buffers on scan_clk's way to the apb_clk mux"
}
lassign [pin_center $branch_driver] from_x from_y
lassign [pin_center [[$block findInst u_apb_mux/u_cell] findITerm A1]] to_x to_y
set north_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set north_top [expr {max($north_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
}
set way_x [lindex $::gap_middles [gap_column $to_x]]
set way_y [expr {$north_top + 20.0}]
set legs [list [list $from_x $from_y] [list $way_x $from_y] [list $way_x $way_y] [list $to_x $way_y] [list $to_x $to_y]]
set length 0.0
for {set index 1} {$index < [llength $legs]} {incr index} {
    lassign [lindex $legs $index-1] x0 y0
    lassign [lindex $legs $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
# The chain was collected from the mux back, so its last buffer is the
# first along the way
set count [llength $apb_chain]
for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $apb_chain end-$index]
    set along [expr {$length * ($index + 1) / ($count + 1)}]
    for {set leg 1} {$leg < [llength $legs]} {incr leg} {
        lassign [lindex $legs $leg-1] x0 y0
        lassign [lindex $legs $leg] x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$along <= $span || $leg == [llength $legs] - 1} {
            set fraction [expr {$span > 0 ? min(1.0, $along / $span) : 0.0}]
            set x [expr {$x0 + ($x1 - $x0) * $fraction}]
            set y [expr {$y0 + ($y1 - $y0) * $fraction}]
            break
        }
        set along [expr {$along - $span}]
    }
    $inst setPlacementStatus PLACED
    place_fixed $inst $x $y
}
utl::info FLW 827 [format "%d scan_clk buffers to the apb_clk mux along %.0f um through the gap at x = %.0f um" $count $length $way_x]

# ============================================================================
# Wires and protection
# ============================================================================

# The trunk nets route at double width and spacing
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set trunk_nets [list $root_net $apb_net]
foreach net $trunk_nets {
    $net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
foreach net $trunk_nets {
    utl::info FLW 936 [format "Trunk net %s, %d pins" [$net getName] [llength [$net getITerms]]]
}
utl::info FLW 937 [format "Ungated branch %d sinks" [expr {[llength [$free_net getITerms]] - 1}]]

# ============================================================================
# Trees below the gates
# ============================================================================

# The core_clk trees are built here (clock_tree.tcl), and the tree step
# builds only the apb_clk tree
foreach net $group_nets {
    build_tree $net [string map {clock_ clock_tree_} [string range [$net getName] 0 end-4]]
}
foreach name {corr est ctl} {
    build_tree [[[$block findInst "u_gate_$name/u_cell"] findITerm GCLK] getNet] clock_tree_$name
}
# The roots, the group drivers and the SRAM subtree's upper nets run up to
# 2,400 um, through the central gap of the south macro row where they go
# north. At the minimum width the global routes of rel_12's tree step took
# the read root of the west macro column over 4,600 um of guides to 1.38 ns
# of slew, and the window's latest pin to 3.86 ns; with the trunk's rule
# 0.95 ns and 3.27 ns (run record R14).
set long_nets 0
foreach net [$block getNets] {
    if {[regexp {^(clock_tree_.*_root_[0-9]+|clock_sram_root_.*|clock_sram_write_column[0-9]+|clock_win_[a-z]+_[0-9]+|clock_free_[a-z]+_[0-9]+)_net$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr long_nets
    }
}
utl::info FLW 820 "Trunk rule on $long_nets root and group nets"

set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -clk_nets [list [$apb_net getName]]]
utl::info FLW 938 "Clock tree step on [$apb_net getName]"
