# ----------------------------------------------------------------------------
# eco.tcl
# Slew and capacitance repair on the final database
# ----------------------------------------------------------------------------

# Runs after the finish stage, through ORFS's run target with
# FLOW_VARIANT=eco (Makefile, target eco). It reads the base variant's
# 6_final.odb and writes this variant's 6_1_fill.odb and .sdc, from which
# do-6_report and do-gds build 6_final.odb and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl

set ::eco_dir   $::env(RESULTS_DIR)
set base_dir    [file join [file dirname $::env(RESULTS_DIR)] base]
set ::rules_of  [dict create slow max typical nom fast min]
set ::stage_start [clock seconds]
set ::step_start  $::stage_start

proc eco_step {label} {
    set now [clock seconds]
    utl::info FLW 990 [format "ECO step %-32s %5d s (stage %5d s)" $label \
        [expr {$now - $::step_start}] [expr {$now - $::stage_start}]]
    set ::step_start $now
}

proc eco_slack {label} {
    utl::info FLW 981 "$label:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    utl::info FLW 987 "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# OpenRCX runs in a session of its own: in this session it leaves wires
# that the detailed router then refuses (DRT-1010, a non-orthogonal wire)
proc eco_extract {database} {
    set script $::eco_dir/eco_extract.tcl
    set channel [open $script w]
    puts $channel "read_db {$database}"
    # Resistance of one cut, ohms, as the kit's nominal technology LEF and
    # the sign-off's extraction give them; the flow's platform LEF has none
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        puts $channel "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    foreach {corner side} $::rules_of {
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$side.calibre
        if {![file readable $rules]} {
            utl::error FLW 980 "Cannot read the extraction rules $rules"
        }
        puts $channel "define_process_corner -ext_model_index 0 X"
        puts $channel "extract_parasitics -ext_model_file {$rules}"
        puts $channel "write_spef {$::eco_dir/eco_$corner.spef}"
    }
    close $channel
    exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
        > $::env(LOG_DIR)/6_0_eco_extract_$::eco_pass.log 2>@1
    foreach corner [dict keys $::rules_of] {
        read_spef -corner $corner $::eco_dir/eco_$corner.spef
    }
}

# Connectivity of every signal and clock net, to find what the repairs
# changed
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set names {}
        foreach pin [$net getITerms] {
            lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# ============================================================================
# Inputs of the variant
# ============================================================================

# The report and GDS steps and the sign-off read these from the variant's
# own folder; the netlist and constraints are the base variant's
file mkdir $::eco_dir $::env(LOG_DIR) $::env(REPORTS_DIR) $::env(OBJECTS_DIR)
foreach name {1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 5_route.sdc clock_period.txt} {
    file copy -force [file join $base_dir $name] [file join $::eco_dir $name]
}

# Each pass of the stage is a session of its own (Makefile, target eco):
# the first reads the base variant's final database, every later one the
# result of the pass before it. The pass after the last one only measures.
set ::eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set pass $::eco_pass
set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 1}]
if {$pass == 1} {
    set input [file join $base_dir 6_final.odb]
    load_design ../base/6_final.odb ../base/6_final.sdc
} else {
    set input [file join $::eco_dir 6_0_eco_pass[expr {$pass - 1}].odb]
    load_design [file tail $input] 5_route.sdc
}
utl::info FLW 982 "ECO pass $pass of $passes on $input"
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
eco_step "read and remove fillers"

# ============================================================================
# Parasitics
# ============================================================================

# Slew and capacitance misses at each corner, from the sign-off's limits in
# the SDC; written to 6_0_eco_pass<N>.txt
proc eco_measure {pass} {
    set channel [open $::eco_dir/6_0_eco_pass$pass.txt w]
    set total 0
    foreach corner [dict keys $::rules_of] {
        set report $::eco_dir/6_0_eco_pass${pass}_$corner.rpt
        report_check_types -scenes $corner -max_slew -max_capacitance -violators -digits 3 > $report
        set counts [dict create slew 0 capacitance 0]
        set kind ""
        set file [open $report]
        foreach line [split [read $file] \n] {
            if {[regexp {^max slew} $line]} {
                set kind slew
            } elseif {[regexp {^max capacitance} $line]} {
                set kind capacitance
            } elseif {[string match "*VIOLATED*" $line]} {
                if {$kind eq ""} {
                    utl::error FLW 923 "Unparsed line in $report: $line"
                }
                dict incr counts $kind
            }
        }
        close $file
        puts $channel [format "%-8s %5d pins over slew %5d drivers over capacitance" $corner \
            [dict get $counts slew] [dict get $counts capacitance]]
        utl::info FLW 922 [format "ECO pass %d, %s corner: %d pins over slew, %d drivers over capacitance" \
            $pass $corner [dict get $counts slew] [dict get $counts capacitance]]
        incr total [expr {[dict get $counts slew] + [dict get $counts capacitance]}]
    }
    close $channel
    return $total
}

# A pass that changes nothing passes its input on as the variant's result
proc eco_settle {input reason} {
    file copy -force $input $::eco_dir/6_1_fill.odb
    file copy -force $::eco_dir/5_route.sdc $::eco_dir/6_1_fill.sdc
    set channel [open $::eco_dir/6_0_eco_settled w]
    puts $channel $reason
    close $channel
    utl::info FLW 921 "ECO settled: $reason"
    exit 0
}

eco_extract $input
eco_step "extraction"
eco_slack "Before the repair"
set misses [eco_measure $pass]
if {$pass > $passes} {
    eco_settle $input "$misses slew and capacitance misses left after $passes passes"
}

# ============================================================================
# Held nets
# ============================================================================

# What the repairs change is found by comparing every cell and net with
# these
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [net_pins $block]

# The synchronizer nets stay unbuffered (scan_replace.tcl)
set held {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Q]
    if {[string match "*stage1_q*" [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        [$output getNet] setDoNotTouch 1
        lappend held [$output getNet]
    }
}

# The trunk's nets keep their non-default rule only if they are never
# routed again (route_5 left the three branch nets open, run record R05).
# Their drivers and loads are held, and their wires never destroyed.
set ::trunk_names {}
set trunk_nets {}
set trunk_cells {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    lappend trunk_nets $net
    lappend ::trunk_names [$net getName]
    $net setDoNotTouch 1
    foreach pin [$net getITerms] {
        if {![[$pin getInst] isDoNotTouch]} {
            [$pin getInst] setDoNotTouch 1
            lappend trunk_cells [$pin getInst]
        }
    }
}
utl::info FLW 984 "[llength $held] synchronizer nets, [llength $trunk_nets] trunk nets and [llength $trunk_cells] of their cells held"

# ============================================================================
# Repairs
# ============================================================================

# The layer capacities of the flow's global route; the database keeps the
# floorplan's 0.2 on every layer
source [file join [file dirname [info script]] global_route_setup.tcl]
global_route -start_incremental

# The sign-off holds every pin to the SDC's 1.0 ns slew on the extracted
# wires. On route_8, 373 slow-corner pins lay over it on 23 nets, most of
# them repair buffers (buf_4 to buf_6) that lead a 500 um run to one mux
# input, with up to 46 antenna diodes and 2,100 um of wire on the net. Each
# such driver is stepped up its cell family until the net's slowest pin is
# under the target on the same extracted net; a trial on route_8's final
# database with the sign-off's parasitics found 3 of 76 nets still over
# 0.8 ns at the largest size, and none over 1.0 ns but two. A general
# repair_design (route_7's ECO) reads wire-load estimates for each net it
# changes (EST-0027), buffered and resized 10 times as many cells, and lost
# setup in u_regen/u_product_i. Clock nets and held cells are left alone.
set slew_limit  1.0
set slew_target [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

proc net_worst_slew {net} {
    set worst 0.0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || [[[$pin getInst] getMaster] isBlock]} {
            continue
        }
        set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {$sta_pin eq "NULL"} {
            continue
        }
        set slew [get_property $sta_pin slew_max]
        if {![string is double -strict $slew]} {
            utl::error FLW 979 "No slew for [[$pin getInst] getName]/[[$pin getMTerm] getName]: '$slew'"
        }
        set worst [expr {max($worst, $slew)}]
    }

    # Output ports: on route_12, rpt_valid and rpt_data[36] ran 1.3 to 1.6 mm
    # from their output buffers to the pins (1.15 and 1.23 ns)
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set slew [get_property [sta::find_pin [$bterm getName]] slew_max]
        if {![string is double -strict $slew]} {
            utl::error FLW 979 "No slew for port [$bterm getName]: '$slew'"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# Sizes of each family, without the platform's dont-use cells
proc usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(.+)_([0-9]+)$} [$master getName] -> family size] && [usable [$master getName]]} {
            dict lappend sizes $family $size
        }
    }
}

set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set worst [net_worst_slew $net]
    if {$worst > $slew_target} {
        lappend slow_nets [list $net $worst]
    }
}
utl::info FLW 978 "[llength $slow_nets] nets with a pin over [format %.2f $slew_target] ns"

# A larger driver must fit into the free sites beside it. On route_11 the
# repair upsized three nand2 gates of u_regen/u_product_i where no site was
# free, legalization put them 40 to 49 um away, and the held route of
# their nets then could not finish in that crowded patch (run record R12).
# A driver that does not fit keeps the largest size that does, and a net
# still over the limit is split below.
set row_cells [dict create]
set row_bottom ""
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_cells [$box yMin] [list [expr {[$box xMin] - 1}] [$box xMin] {}] [list [$box xMax] [expr {[$box xMax] + 1}] {}]
    set row_height [$box dy]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {$row_bottom + max(0, ([$box yMin] - $row_bottom + $row_height - 1) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $row_cells $y]} {
            dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
        }
    }
}
dict for {y cells} $row_cells {
    dict set row_cells $y [lsort -integer -index 0 $cells]
}

# Sites free on either side of a cell, up to its neighbours' present edges
proc free_beside {inst} {
    upvar #0 row_cells row_cells
    set box [$inst getBBox]
    set cells [dict get $row_cells [$box yMin]]
    set index [lsearch -exact -index 2 $cells $inst]
    set left [lindex $cells [expr {$index - 1}]]
    set right [lindex $cells [expr {$index + 1}]]
    set left_edge [expr {[lindex $left 2] eq "" ? [lindex $left 1] : [[[lindex $left 2] getBBox] xMax]}]
    set right_edge [expr {[lindex $right 2] eq "" ? [lindex $right 0] : [[[lindex $right 2] getBBox] xMin]}]
    return [expr {max(0, [$box xMin] - $left_edge) + max(0, $right_edge - [$box xMax])}]
}

set upsized 0
set crowded 0
set still_over {}
foreach entry $slow_nets {
    lassign $entry net before_slew
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    set now $before_slew
    if {![$inst isDoNotTouch] && [regexp {^(.+)_([0-9]+)$} $master -> family size]} {
        set larger [lsort -integer [lmap candidate [dict get $sizes $family] {
            expr {$candidate > $size ? $candidate : [continue]}
        }]]
        set room [expr {[free_beside $inst] + [[$inst getMaster] getWidth]}]
        foreach candidate $larger {
            set bigger [[ord::get_db] findMaster ${family}_$candidate]
            if {[$bigger getWidth] > $room} {
                incr crowded
                utl::info FLW 905 [format "%s: %s needs %.2f um, room for %.2f um" [$inst getName] \
                    [$bigger getName] [ord::dbu_to_microns [$bigger getWidth]] [ord::dbu_to_microns $room]]
                break
            }
            $inst swapMaster $bigger
            set now [net_worst_slew $net]
            if {$now < $slew_target} {
                break
            }
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr upsized
        }
    }
    utl::info FLW 977 [format "%-44s %-26s %.3f ns -> %-26s %.3f ns" [$net getName] \
        $master $before_slew [[$inst getMaster] getName] $now]
    if {$now > $slew_limit} {
        lappend still_over [$net getName]
    }
}
utl::info FLW 976 "$upsized drivers upsized, $crowded kept smaller for want of room; [llength $still_over] nets still over $slew_limit ns: [join $still_over {, }]"

# A net of the slow list that carries many antenna diodes is split as well:
# on route_8, u_regen/net19976 ran 533 um from driver to load over 2,104 um
# of wire with 46 diodes (run record R09), and a buffer halfway gives each
# half a short run that needs few diodes
set diode_limit 20
foreach entry $slow_nets {
    set net [lindex $entry 0]
    if {[$net getName] in $still_over} {
        continue
    }
    set diodes 0
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        }
    }
    if {$diodes >= $diode_limit} {
        lappend still_over [$net getName]
        utl::info FLW 920 "[$net getName]: $diodes antenna diodes, split"
    }
}

# A net still over the limit at its largest driver, or with many diodes,
# is split: its antenna
# diodes are removed and a buffer goes halfway between the driver and its
# loads. On route_8 the three such nets each led one mux4 input 530 to 650
# um away and carried 33 to 46 diodes, whose detours gave them 2,100 to
# 2,450 um of wire. Each half is routed afresh, and the routing rounds of
# eco_route.tcl give each the diodes that its own route needs.
set split_cell sky130_fd_sc_hd__buf_8
set diodes_removed 0
foreach name $still_over {
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy $inst
            incr diodes_removed
            continue
        }
        lassign [$inst getLocation] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr loads
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2}]
        set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {$loads == 0} {
        utl::error FLW 975 "The net $name has no load but diodes"
    }
    set x [ord::dbu_to_microns [expr {round(($driver_x + $load_x / $loads) / 2.0)}]]
    set y [ord::dbu_to_microns [expr {round(($driver_y + $load_y / $loads) / 2.0)}]]
    set buffer [insert_buffer -net $name -buffer_cell $split_cell -location [list $x $y] \
                    -buffer_name eco_split -net_name eco_split_net]
    utl::info FLW 974 [format "Net %s split by %s at (%.1f, %.1f) um" $name [get_full_name $buffer] $x $y]
}
utl::info FLW 973 "[llength $still_over] nets split, $diodes_removed antenna diodes removed"

eco_step "driver upsizing"
eco_slack "After driver upsizing"

# Setup and hold passed before the repair. Resizing can move them, so
# timing is repaired only where a margin is lost, to keep new cells few.
if {[sta::worst_slack -max] < 0.05} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    eco_step "repair_timing -setup"
}
if {[sta::worst_slack -min] < 0.02} {
    repair_timing -hold -hold_margin 0.05
    eco_step "repair_timing -hold"
}

foreach net $held {
    $net setDoNotTouch 0
}
foreach net $trunk_nets {
    $net setDoNotTouch 0
}
foreach inst $trunk_cells {
    $inst setDoNotTouch 0
}

# ============================================================================
# Legalization of new and resized cells only
# ============================================================================

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    # Tie cells stay free: their padding (cell_padding.tcl) may have to
    # move them away from a new neighbour
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        ![string match "*__conb_*" [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Moves of the new and resized cells, for the record
set far {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [string match "ANTENNA_*" $name]} {
        continue
    }
    lassign [lindex [dict get $before $name] 1] x y
    lassign [$inst getLocation] new_x new_y
    set moved [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    if {$moved > 10.0} {
        lappend far [format "%s %.1f um" $name $moved]
    }
}
utl::info FLW 906 "[llength $far] cells moved more than 10 um in legalization: [join $far {, }]"
eco_step "legalization"

# ============================================================================
# Nets to route again
# ============================================================================

set pins_after [net_pins $block]
set changed_nets [dict create]
set new_cells 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } else {
            incr moved
        }
    } else {
        incr new_cells
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
# A removed buffer changes the pins of nets whose cells all stayed
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed_nets $name [$block findNet $name]
    }
}

foreach net $held {
    set name [$net getName]
    if {[dict get $pins_before $name] ne [dict get $pins_after $name]} {
        utl::error FLW 991 "The repair changed the synchronizer net $name"
    }
}
foreach name $::trunk_names {
    if {[dict get $pins_before $name] ne [dict get $pins_after $name]} {
        utl::error FLW 992 "The repair changed the trunk net $name"
    }
    dict unset changed_nets $name
}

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
    upvar #0 block block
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

set placed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend placed_cells $inst
    }
}
set covering 0
foreach net [nets_over $placed_cells $changed_nets] {
    if {[$net getName] in $::trunk_names} {
        utl::warn FLW 916 "Trunk net [$net getName] runs over a new or changed cell and stays held"
        continue
    }
    dict set changed_nets [$net getName] $net
    set pin [lindex [$net getITerms] 0]
    if {$pin ne ""} {
        $pin disconnect
        $pin connect $net
    }
    incr covering
}
utl::info FLW 917 "$covering held nets with wires over [llength $placed_cells] new or changed cells routed again"

set destroyed [destroy_wires [dict values $changed_nets]]

# The antenna repair names its diodes ANTENNA_1, ANTENNA_2 and so on from the
# first number not in use, and takes every later number as free: after a
# gap, the next diode's name is taken and the repair stops with a
# segmentation fault (trial of this stage on route_8). The diodes with the
# highest numbers move into the gaps, so that the numbers run without one.
set diode_numbers {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
        lappend diode_numbers $number
    }
}
set diode_numbers [lsort -integer $diode_numbers]
set diode_count [llength $diode_numbers]
set gaps {}
set expected 1
foreach number $diode_numbers {
    for {} {$expected < $number} {incr expected} {
        lappend gaps $expected
    }
    set expected [expr {$number + 1}]
}
set renamed 0
foreach gap $gaps {
    set highest [lindex $diode_numbers end]
    if {$highest < $gap} {
        break
    }
    [$block findInst ANTENNA_$highest] rename ANTENNA_$gap
    set diode_numbers [lrange $diode_numbers 0 end-1]
    incr renamed
}
utl::info FLW 972 "$diode_count antenna diodes, $renamed renamed into [llength $gaps] gaps in their numbers"
utl::info FLW 983 "ECO: $new_cells new, $resized resized, $moved moved and $removed removed cells; wires of $destroyed nets destroyed"
if {$new_cells == 0 && $resized == 0 && $removed == 0} {
    eco_settle $input "pass $pass adds and changes no cell, $misses slew and capacitance misses"
}

grt::set_allow_congestion 1
global_route -end_incremental -allow_congestion
eco_step "incremental global route"

# ============================================================================
# Detailed routing
# ============================================================================

# The nets that the router may route; eco_route.tcl holds every other wire
set ::free_nets [dict keys $changed_nets]
proc write_free {} {
    set channel [open $::env(ECO_FREE) w]
    puts $channel [join [lsort -unique $::free_nets] \n]
    close $channel
}

set ::env(ECO_INPUT)  $::eco_dir/6_0_eco_unrouted.odb
set ::env(ECO_OUTPUT) $::eco_dir/6_1_fill.odb
set ::env(ECO_PINS)   $::eco_dir/6_0_eco_pins.txt
set ::env(ECO_FREE)   $::eco_dir/6_0_eco_free.txt
set ::env(ECO_NETS)   $::eco_dir/6_0_eco_nets.txt
set ::env(ECO_ANTENNAS) $::eco_dir/6_0_eco_antennas.txt
set reach [ord::microns_to_dbu 6.0]
# Held nets within this many um of a violation marker are freed in the next
# round, times the round's number (eco_route.tcl)
if {![info exists ::env(ECO_REACH)]} {
    set ::env(ECO_REACH) 4.0
}

# Every round routes in a session of its own (eco_route.tcl). DRT-1231 names
# a pin that the router cannot reach inside its guide: the wires of its net
# and of the signal nets of every cell within 6 um are destroyed here, the
# net is routed globally again, and the next round starts from that
# database. A database with a pin still unreached is never written.
set rounds 6
for {set round 0} {$round <= $rounds} {incr round} {
    write_free
    set ::env(ECO_ROUND) $round
    write_db $::env(ECO_INPUT)
    file delete -force $::env(ECO_PINS) $::env(ECO_NETS) $::env(ECO_ANTENNAS) $::env(ECO_OUTPUT)
    set code 0
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                    [file join [file dirname [info script]] eco_route.tcl] \
                    > $::env(LOG_DIR)/6_0_eco_route_${::eco_pass}_$round.log 2>@1} message options]} {
        set status [dict get $options -errorcode]
        if {[lindex $status 0] ne "CHILDSTATUS"} {
            utl::error FLW 994 "ECO route round $round did not run: $message"
        }
        set code [lindex $status 2]
    }
    eco_step "detailed route, round $round"
    if {$code == 0} {
        break
    }
    if {$code ni {2 3 4} || $round == $rounds} {
        utl::error FLW 995 "ECO route round $round failed (exit $code), see 6_0_eco_route_${::eco_pass}_$round.log"
    }

    # A diode beside each pin that the antenna check lists, legalized with
    # every other cell locked, and the nets routed again
    if {$code == 4} {
        set channel [open $::env(ECO_ANTENNAS)]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set last 0
        foreach inst [$block getInsts] {
            if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
                set last [expr {max($last, $number)}]
            }
        }
        set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
        set nets [dict create]
        set diodes {}
        foreach line $lines {
            lassign $line name path
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            set inst_name [string range $path 0 [expr {[string last / $path] - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$net eq "NULL" || $inst eq "NULL" || $name in $::trunk_names} {
                utl::error FLW 909 "The antenna check names $name at $path, which cannot be repaired here"
            }
            set diode [odb::dbInst_create $block $diode_master ANTENNA_[incr last]]
            $diode setLocation {*}[$inst getLocation]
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
        global_route -start_incremental
        set exclude [dict create]
        foreach name $::free_nets {
            dict set exclude $name 1
        }
        foreach net [nets_over $diodes $exclude] {
            if {[$net getName] ni $::trunk_names} {
                dict set nets [$net getName] $net
                set pin [lindex [$net getITerms] 0]
                if {$pin ne ""} {
                    $pin disconnect
                    $pin connect $net
                }
            }
        }
        set held_nets {}
        dict for {name net} $nets {
            if {$name ni $::free_nets} {
                lappend held_nets $net
            }
        }
        destroy_wires $held_nets
        lappend ::free_nets {*}[dict keys $nets]
        utl::info FLW 915 "Antenna round [expr {$round + 1}]: [llength $diodes] diodes, [dict size $nets] nets routed again: [join [dict keys $nets] {, }]"
        foreach diode $diodes {
            set pin [$diode findITerm DIODE]
            set net [$pin getNet]
            $pin disconnect
            $pin connect $net
        }
        global_route -end_incremental -allow_congestion
        continue
    }

    # Held nets that violations named, and those near the violations, are
    # freed and routed again
    if {$code == 3} {
        set channel [open $::env(ECO_NETS)]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set nets {}
        set names {}
        set named {}
        foreach line $lines {
            if {![regexp {^(named|near) (\S+)$} $line -> kind name]} {
                utl::error FLW 903 "Unreadable line in 6_0_eco_nets.txt: $line"
            }
            set net [$block findNet $name]
            if {$net eq "NULL" || $name in $::trunk_names} {
                utl::error FLW 998 "The violations name $name, which cannot be freed"
            }
            lappend nets $net
            lappend names $name
            if {$kind eq "named"} {
                lappend named $name
            }
        }
        set count [destroy_wires $nets]
        lappend ::free_nets {*}$names
        utl::info FLW 999 "Violation round [expr {$round + 1}]: wires of $count held nets destroyed, [llength $named] named by violations ([join $named {, }]) and [expr {[llength $names] - [llength $named]}] near them"
        global_route -start_incremental
        foreach net $nets {
            foreach pin [$net getITerms] {
                $pin disconnect
                $pin connect $net
            }
        }
        global_route -end_incremental -allow_congestion
        continue
    }

    set channel [open $::env(ECO_PINS)]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    set nets [dict create]
    set pin_terms {}
    foreach path $pins {
        set inst_name [string range $path 0 [expr {[string last / $path] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 996 "DRT-1231 names $path, which the database does not hold"
        }
        set pin [$inst findITerm [string range $path [expr {[string last / $path] + 1}] end]]
        lappend pin_terms $pin
        dict set nets [[$pin getNet] getName] [$pin getNet]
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
    set count [destroy_wires [dict values $nets]]
    lappend ::free_nets {*}[dict keys $nets]
    utl::info FLW 997 "Access round [expr {$round + 1}]: wires of $count nets destroyed around [join $pins {, }]"

    # Disconnecting and connecting again marks the net for the incremental
    # global route
    global_route -start_incremental
    foreach pin $pin_terms {
        set net [$pin getNet]
        $pin disconnect
        $pin connect $net
    }
    global_route -end_incremental -allow_congestion
}

# ============================================================================
# Result
# ============================================================================

file copy -force $::eco_dir/5_route.sdc $::eco_dir/6_1_fill.sdc
utl::info FLW 986 "ECO: 6_1_fill.odb written after [expr {$round + 1}] routing rounds"
eco_step "result"
