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
        > $::env(LOG_DIR)/6_0_eco_extract.log 2>@1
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

load_design ../base/6_final.odb ../base/6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
eco_step "read and remove fillers"

# ============================================================================
# Parasitics
# ============================================================================

eco_extract [file join $base_dir 6_final.odb]
eco_step "extraction"
eco_slack "Before the repair"
report_check_types -max_slew -max_capacitance -violators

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
set trunk_wires [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    lappend trunk_nets $net
    lappend ::trunk_names [$net getName]
    dict set trunk_wires [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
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

# Sign-off holds slew to 1.0 ns on the extracted wires; a margin of 20%
# leaves room for the few nets that the detailed router lengthens
repair_design -slew_margin 20 -cap_margin 20
eco_step "repair_design"
eco_slack "After repair_design"

# repair_design sizes a changed net on wire-load estimates (EST-0027), so a
# driver can stay too weak for its extracted wire. The driver of every pin
# still over the limit is stepped up within its cell family, one size a
# pass, and timed again on the same extracted net.
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(.+)_([0-9]+)$} [$master getName] -> family size]} {
            dict lappend sizes $family $size
        }
    }
}
for {set pass 1} {$pass <= 4} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    set unmatched 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> path]} {
            continue
        }
        set inst [$block findInst [string range $path 0 [expr {[string last / $path] - 1}]]]
        if {$inst eq "NULL"} {
            incr unmatched
            continue
        }
        set pin [$inst findITerm [string range $path [expr {[string last / $path] + 1}] end]]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    set upsized 0
    dict for {name inst} $drivers {
        if {[$inst isDoNotTouch] || ![regexp {^(.+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set larger [lsort -integer [lmap candidate [dict get $sizes $family] {
            expr {$candidate > $size ? $candidate : [continue]}
        }]]
        if {$larger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster ${family}_[lindex $larger 0]]
            incr upsized
        }
    }
    utl::info FLW 988 "Upsizing pass $pass: [dict size $drivers] drivers of slow pins, $upsized upsized, $unmatched pins not found"
    if {$upsized == 0} {
        break
    }
}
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
set destroyed [destroy_wires [dict values $changed_nets]]
utl::info FLW 983 "ECO: $new_cells new, $resized resized, $moved moved and $removed removed cells; wires of $destroyed nets destroyed"

grt::set_allow_congestion 1
global_route -end_incremental -allow_congestion
eco_step "incremental global route"

# ============================================================================
# Detailed routing
# ============================================================================

# The trunk's wires as they were, for eco_route.tcl to compare
set channel [open $::eco_dir/6_0_eco_trunk.txt w]
dict for {name signature} $trunk_wires {
    puts $channel "$name $signature"
}
close $channel

set ::env(ECO_INPUT)  $::eco_dir/6_0_eco_unrouted.odb
set ::env(ECO_OUTPUT) $::eco_dir/6_1_fill.odb
set ::env(ECO_PINS)   $::eco_dir/6_0_eco_pins.txt
set ::env(ECO_TRUNK)  $::eco_dir/6_0_eco_trunk.txt
set reach [ord::microns_to_dbu 6.0]

# Every round routes in a session of its own (eco_route.tcl). DRT-1231 names
# a pin that the router cannot reach inside its guide: the wires of its net
# and of the signal nets of every cell within 6 um are destroyed here, the
# net is routed globally again, and the next round starts from that
# database. A database with a pin still unreached is never written.
set rounds 3
for {set round 0} {$round <= $rounds} {incr round} {
    write_db $::env(ECO_INPUT)
    file delete -force $::env(ECO_PINS) $::env(ECO_OUTPUT)
    set code 0
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                    [file join [file dirname [info script]] eco_route.tcl] \
                    > $::env(LOG_DIR)/6_0_eco_route_$round.log 2>@1} message options]} {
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
    if {$code != 2 || $round == $rounds} {
        utl::error FLW 995 "ECO route round $round failed (exit $code), see 6_0_eco_route_$round.log"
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
