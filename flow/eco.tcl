# ----------------------------------------------------------------------------
# eco.tcl
# Slew and capacitance repair on the final database
# ----------------------------------------------------------------------------

# Runs after the finish stage, through ORFS's run target with
# FLOW_VARIANT=eco (Makefile, target eco). It reads the base variant's
# 6_final.odb and writes this variant's 6_1_fill.odb and .sdc, from which
# do-6_report and do-gds build 6_final.odb and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir eco_nets.tcl]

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

proc eco_session {script log} {
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                    [file join $::flow_dir $script] > $log 2>@1} message options]} {
        set status [dict get $options -errorcode]
        if {[lindex $status 0] ne "CHILDSTATUS"} {
            utl::error FLW 994 "$script did not run: $message"
        }
        return [lindex $status 2]
    }
    return 0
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
source [file join $::flow_dir global_route_setup.tcl]
global_route -start_incremental

# ----------------------------------------------------------------------------
# core_clk skew
# ----------------------------------------------------------------------------

# The project's clock report holds the core_clk skew to 0.6 ns at the slow
# corner, over every flop and SRAM clock pin. On the first pass of this
# stage on route_12 the split below took load off the read column of
# banks 3 and 7, and their SRAM read clocks (clk1) came to 3.374 ns
# against a latest pin of 4.008 ns (0.634 ns). A smaller driver made them
# no later (clkbuf_2 3.360 ns, its parent's load falling with it), so sinks
# more than 0.56 ns before the latest get a buffer of their own, which adds
# about 0.2 ns (clkbuf_4 on bank 3's clk1: 3.582 ns). Nets of the trunk
# are left alone.
set skew_target 0.56
set sinks {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend sinks [list $pin $arrival]
    }
}
if {[llength $sinks] == 0} {
    utl::error FLW 815 "No core_clk register clock pin has an arrival"
}
set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
set early [dict create]
foreach sink $sinks {
    lassign $sink pin arrival
    if {$arrival < $latest - $skew_target} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set delayed 0
dict for {name pins} $early {
    if {$name in $::trunk_names} {
        utl::warn FLW 814 "Early core_clk sinks on the trunk net $name are left alone"
        continue
    }
    set cell [expr {[llength $pins] <= 4 ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_8"}]
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name eco_skew -net_name eco_skew_net]
    utl::info FLW 813 [format "%d core_clk sinks of %s, earliest %.3f ns against the latest %.3f ns, behind %s" \
        [llength $pins] $name $earliest $latest [get_full_name $buffer]]
    incr delayed
}
utl::info FLW 812 [format "core_clk latest sink %.3f ns; %d nets with sinks more than %.2f ns before it given a buffer" $latest $delayed $skew_target]

# ----------------------------------------------------------------------------
# Clock leaves over the typical slew target
# ----------------------------------------------------------------------------

# The sign-off holds register clock pins to 150 ps at the typical corner.
# On eco_12c 14 pins lay over it: u_apb/reg_wdata[16], 486 um from the
# driver of its three-flop leaf (446 ps), and the eleven capture flops of
# bank 3, spread over 530 um behind a driver whose own input ramped 238 ps
# (166 ps). A net with a pin over the target gets a copy of its driver, fed
# from the same parent net, for the loads on its far side, split where the
# larger of the two spans is smallest. Where the driver's own input ramps
# over 200 ps, the parent net is split the same way. A capture driver of
# the SRAM read roots is held with its trunk net, so its far loads go behind
# a clkbuf_8 placed beside it, which takes the far wire off the driver: on
# rel_19 the tree step's runs of equal count left 10 and 11 capture flops of
# banks 0, 3 and 7 over 456 to 593 um, the driver between two groups, at up
# to 166 ps (run record R17). The next pass measures again.
set ::env(ECO_CLOCK_SLEW) 0.135
set ::env(ECO_CLOCK_PINS) $::eco_dir/6_0_eco_clock_pins_$pass.txt
set ::env(ECO_INPUT) $input
set ::env(ECO_SPEF) $::eco_dir/eco_typical.spef
set code [eco_session eco_clock_check.tcl $::env(LOG_DIR)/6_0_eco_clock_check_$pass.log]
if {$code != 0} {
    utl::error FLW 811 "The clock slew check failed (exit $code), see 6_0_eco_clock_check_$pass.log"
}
set channel [open $::env(ECO_CLOCK_PINS)]
set clock_ramps [dict create]
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
        utl::error FLW 810 "Unparsed line in 6_0_eco_clock_pins_$pass.txt: $line"
    }
    dict set clock_ramps [lindex $line 0] [lindex $line 3]
}
close $channel

proc split_clock_net {net} {
    upvar #0 block block
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        utl::warn FLW 809 "Clock net [$net getName] has no driving cell and is not split"
        return ""
    }
    set driver [$output getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs $pin
        }
    }
    set parent [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    # A leaf whose driver hangs on a trunk net (the SRAM capture drivers on
    # the read roots) cannot gain a copy of its driver without changing the
    # trunk net; its far loads go behind a buffer fed from the leaf itself
    set behind [expr {$parent ne "NULL" && [$parent getName] in $::trunk_names
                      && [$net getName] ni $::trunk_names && ![$net isDoNotTouch]}]
    if {$parent eq "NULL" || (!$behind && ([$driver isDoNotTouch] || [$net getName] in $::trunk_names || [$parent getName] in $::trunk_names))} {
        utl::warn FLW 809 "Clock net [$net getName] ([[$driver getMaster] getName]) is not split"
        return ""
    }
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            odb::dbInst_destroy $inst
            continue
        }
        set box [$inst getBBox]
        lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] < 2} {
        utl::warn FLW 809 "Clock net [$net getName] has [llength $loads] load and is not split"
        return ""
    }
    set spans {}
    foreach axis {1 2} {
        set values [lmap load $loads {lindex $load $axis}]
        lappend spans [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    set axis [expr {[lindex $spans 0] >= [lindex $spans 1] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set count [llength $loads]
    set best ""
    for {set k 1} {$k < $count} {incr k} {
        set low [expr {[lindex $loads [expr {$k - 1}] $axis] - [lindex $loads 0 $axis]}]
        set high [expr {[lindex $loads end $axis] - [lindex $loads $k $axis]}]
        if {$best eq "" || max($low, $high) < [lindex $best 1]} {
            set best [list $k [expr {max($low, $high)}]]
        }
    }
    set groups [list [lrange $loads 0 [expr {[lindex $best 0] - 1}]] [lrange $loads [lindex $best 0] end]]
    lassign [$driver getLocation] driver_x driver_y
    set far ""
    set far_distance -1
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far_distance} {
            set far [list $group $x $y]
            set far_distance $distance
        }
    }
    lassign $far group x y

    set number 1
    while {[$block findInst eco_clock_copy_$number] ne "NULL" || [$block findNet eco_clock_net_$number] ne "NULL"} {
        incr number
    }
    if {$behind} {
        # Beside the driver, so that the far wire leaves the driver's net
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
        set feed $net
        set x $driver_x
        set y $driver_y
    } else {
        set master [$driver getMaster]
        set feed $parent
    }
    set copy [odb::dbInst_create $block $master eco_clock_copy_$number]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block eco_clock_net_$number]
    $copy_net setSigType CLOCK
    foreach pin [$copy getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $copy_net
        }
    }
    foreach load $group {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $copy_net
    }
    utl::info FLW 808 [format "Clock net %s: %d of %d loads moved to %s (%s) at (%.1f, %.1f) um, fed from %s" \
        [$net getName] [llength $group] $count [$copy getName] [$master getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$feed getName]]
    return [expr {$behind ? "-" : $parent}]
}

set clock_splits 0
set split_parents {}
dict for {name ramp} $clock_ramps {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 807 "The clock check names $name, which the database does not hold"
    }
    set parent [split_clock_net $net]
    if {$parent eq ""} {
        continue
    }
    incr clock_splits
    if {$ramp > 0.2 && $parent ne "-" && $parent ni $split_parents} {
        lappend split_parents $parent
    }
}
foreach parent $split_parents {
    if {[split_clock_net $parent] ne ""} {
        incr clock_splits
    }
}
utl::info FLW 806 "[dict size $clock_ramps] clock nets with a register pin over $::env(ECO_CLOCK_SLEW) ns at the typical corner, $clock_splits nets split"
eco_step "clock leaf split"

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
# eco_route.tcl give each the diodes that its own route needs. A net whose
# only load is a macro pin gets its buffer just outside the macro edge
# nearest the pin: on rel_19 the halfway point to the macro's origin lay
# inside bank 2's SRAM, the buffer was legalized on the macro's far side,
# and its 430 um of met4 over the macro into din0[29] broke the antenna
# rule by a side-area ratio of 10,900 against 3,500, which diodes
# (about 170 of ratio each) could not mend.
set split_cell sky130_fd_sc_hd__buf_8
set diodes_removed 0
foreach name $still_over {
    set net [$block findNet $name]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    set loads 0
    set macro_pins {}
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
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins $pin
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
    if {$loads == 1 && [llength $macro_pins] == 1} {
        set pin [lindex $macro_pins 0]
        lassign [beside_macro_pin [$pin getInst] [[$pin getMTerm] getName] \
                     [[ord::get_db] findMaster $split_cell]] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
    }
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
    mark_for_route [list $net]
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

# Every round routes in a session of its own (eco_route.tcl), which holds
# every wire but those of the nets in ECO_FREE. A round that ends with
# violations or antenna nets writes its routed database, and the next round
# starts from it in eco_edit.tcl, which frees only the nets that the round
# named (and those near them) or places diodes on them. On route_12 (eco_12)
# every round routed all of the stage's nets afresh from the unrouted
# database, so the antenna check named other nets each time (6, 2, 2, 1 and
# 2 in five rounds) and the sixth ended with 12 violations.
# DRT-1231 (a pin without access point) writes nothing: the next round
# starts again from the same database with the pin's neighbourhood freed.
set ::env(ECO_FREE)     $::eco_dir/6_0_eco_free.txt
set ::env(ECO_OUTPUT)   $::eco_dir/6_1_fill.odb
set ::env(ECO_ROUTED)   $::eco_dir/6_0_eco_routed.odb
set ::env(ECO_PINS)     $::eco_dir/6_0_eco_pins.txt
set ::env(ECO_NETS)     $::eco_dir/6_0_eco_nets.txt
set ::env(ECO_ANTENNAS) $::eco_dir/6_0_eco_antennas.txt
set ::env(ECO_ACCESS)   $::eco_dir/6_0_eco_access.txt
file delete -force $::env(ECO_ACCESS)
# Held nets within this many um of a violation marker are freed in the next
# round, times the round's number (eco_route.tcl)
if {![info exists ::env(ECO_REACH)]} {
    set ::env(ECO_REACH) 4.0
}

set channel [open $::env(ECO_FREE) w]
puts $channel [join [lsort -unique [dict keys $changed_nets]] \n]
close $channel
set input $::eco_dir/6_0_eco_unrouted.odb
write_db $input

set rounds 8
set edit ""
for {set round 0} {$round <= $rounds} {incr round} {
    set ::env(ECO_ROUND) $round
    if {$edit ne ""} {
        set ::env(ECO_INPUT)  $input
        set ::env(ECO_EDIT)   $edit
        set ::env(ECO_PREPARED) $::eco_dir/6_0_eco_prepared_$round.odb
        set code [eco_session eco_edit.tcl $::env(LOG_DIR)/6_0_eco_edit_${::eco_pass}_$round.log]
        if {$code != 0} {
            utl::error FLW 805 "ECO edit before round $round failed (exit $code), see 6_0_eco_edit_${::eco_pass}_$round.log"
        }
        if {[string match "*6_0_eco_routed_*" $input] || [string match "*6_0_eco_prepared_*" $input]} {
            file delete $input
        }
        set input $::env(ECO_PREPARED)
        eco_step "edit, round $round"
    }

    set ::env(ECO_INPUT) $input
    file delete -force $::env(ECO_PINS) $::env(ECO_NETS) $::env(ECO_ANTENNAS) $::env(ECO_OUTPUT) $::env(ECO_ROUTED)
    set code [eco_session eco_route.tcl $::env(LOG_DIR)/6_0_eco_route_${::eco_pass}_$round.log]
    eco_step "detailed route, round $round"
    if {$code == 0} {
        break
    }
    if {$code ni {2 3 4} || $round == $rounds} {
        utl::error FLW 995 "ECO route round $round failed (exit $code), see 6_0_eco_route_${::eco_pass}_$round.log"
    }
    if {$code == 2} {
        set channel [open $::env(ECO_PINS)]
        set pins [string trim [read $channel]]
        close $channel
        set channel [open $::env(ECO_ACCESS) a]
        puts $channel $pins
        close $channel
    }
    switch $code {
        2 { set edit [list access $::env(ECO_PINS)] }
        3 { set edit [list violations $::env(ECO_NETS)] }
        4 { set edit [list antennas $::env(ECO_ANTENNAS)] }
    }
    # Routed rounds hand on a database in which every net is routed
    if {$code != 2} {
        set input $::eco_dir/6_0_eco_routed_$round.odb
        file rename -force $::env(ECO_ROUTED) $input
        set channel [open $::env(ECO_FREE) w]
        close $channel
    }
}

# ============================================================================
# Result
# ============================================================================

file copy -force $::eco_dir/5_route.sdc $::eco_dir/6_1_fill.sdc
utl::info FLW 986 "ECO: 6_1_fill.odb written after [expr {$round + 1}] routing rounds"
eco_step "result"
