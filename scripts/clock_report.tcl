# ----------------------------------------------------------------------------
# clock_report.tcl
# Clock arrival, insertion, skew and gating by region
# ----------------------------------------------------------------------------

foreach variable {ODB MODE CORNER PART SRAM_LIB} {
    if {![info exists ::env($variable)]} {
        puts "clock_report: $variable is not set"
        exit 2
    }
}

set database $::env(ODB)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set part     $::env(PART)
set repo     [file normalize [file join [file dirname [info script]] ..]]

set misses {}
set errors {}
set rows   {}

# One figure against its limit (sense max or min), or info without a limit
proc judge {figure value limit sense unit {detail ""}} {
    upvar #0 rows rows misses misses
    set shown [expr {$unit eq "%" ? [format "%.1f%%" $value] : ($unit eq "ns" ? [format "%.3f ns" $value] : "$value $unit")}]
    if {$detail ne ""} {
        append shown " ($detail)"
    }
    if {$sense eq "info"} {
        lappend rows [list $figure $shown "" info]
        return
    }
    set ok [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
    set bound [expr {$sense eq "max" ? "at most" : "at least"}]
    lappend rows [list $figure $shown "$bound $limit[expr {$unit eq "%" ? "%" : " $unit"}]" [expr {$ok ? "PASS" : "MISS"}]]
    if {!$ok} {
        lappend misses $figure
    }
}

proc unmeasured {figure reason} {
    upvar #0 rows rows errors errors
    lappend rows [list $figure "not measured: $reason" "" ERROR]
    lappend errors $figure
}

proc not_applicable {figure reason} {
    upvar #0 rows rows
    lappend rows [list $figure $reason "" n/a]
}

# Markdown table with padded columns
proc write_table {channel header lines} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach line $lines {
        set index 0
        foreach cell $line {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    foreach line [concat [list $header] [list {}] $lines] {
        set cells {}
        set index 0
        foreach width $widths {
            if {$line eq {}} {
                lappend cells [string repeat - $width]
            } else {
                lappend cells [format "%-*s" $width [lindex $line $index]]
            }
            incr index
        }
        puts $channel "| [join $cells { | }] |"
    }
    puts $channel ""
}

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc statistics {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high [expr {$high - $low}]]
}

# Sinks, gates and buffers below one root pin, each sink with the region of
# the last regional gate that its clock passed
proc trace_tree {root registers gates} {
    set sinks {}
    set found_gates {}
    set buffers 0
    set others {}
    set drivers {}
    set kinds {}
    set queue [list [list $root ungated 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item driver region inversions
        set net [$driver net]
        if {$net eq "NULL"} {
            continue
        }

        # Dummy loads that balance the tree drive nets without a load
        set loads 0
        set sink_count [llength $sinks]
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_load]} {
                continue
            }
            incr loads
            if {[$pin is_top_level_port]} {
                lappend others [get_full_name $pin]
                continue
            }
            set inst [$pin instance]
            set name [get_full_name $inst]
            set cell [$inst liberty_cell]
            set port [$pin port_name]
            set master [[sta::sta_to_db_inst $inst] getMaster]
            set wrapper [file dirname $name]

            if {[$master isBlock] && $port in {clk0 clk1}} {
                lappend sinks [list $pin macro $region $inversions]
            } elseif {[string match "sky130_fd_sc_hd__diode_*" [$master getName]] && $port eq "DIODE"} {
                # Antenna diodes of the routing step load the net but take no clock
                upvar #0 clock_diodes clock_diodes
                lappend clock_diodes $name
            } elseif {[dict exists $gates $wrapper] && [file tail $name] eq "u_cell" && $port eq "CLK"} {
                dict set found_gates $wrapper [list $pin $region]
                lappend queue [list [$inst find_pin GCLK] $wrapper $inversions]
            } elseif {[dict exists $registers [get_full_name $pin]]} {
                lappend sinks [list $pin flop $region $inversions]
            } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                incr buffers
                set outputs [$inst pin_iterator]
                while {[$outputs has_next]} {
                    set output [$outputs next]
                    if {[$output is_driver]} {
                        lappend queue [list $output $region [expr {$inversions + [$cell is_inverter]}]]
                    }
                }
                $outputs finish
            } else {
                lappend others [get_full_name $pin]
            }
        }
        $pins finish
        if {$loads} {
            lappend drivers $driver
            lappend kinds [list $region [expr {[llength $sinks] > $sink_count ? "leaf" : "level"}]]
        }
    }
    return [list $sinks $found_gates $buffers $others $drivers $kinds]
}

# Drivers from a root mux input back through buffers to the port
proc root_path {pin} {
    set drivers {}
    while {$pin ne ""} {
        set net [$pin net]
        set pin ""
        if {$net eq "NULL"} {
            break
        }
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_driver]} {
                lappend drivers $other
                set cell [expr {[$other is_top_level_port] ? "NULL" : [[$other instance] liberty_cell]}]
                if {$cell ne "NULL" && [$cell is_buffer]} {
                    set pin [[$other instance] find_pin A]
                }
            }
        }
        $pins finish
    }
    return $drivers
}

# Longest chain of cells from a register or port to a pin, with the
# registers and ports where the chains start
proc enable_cone {pin registers depth} {
    if {$depth > 10} {
        return [list $depth {}]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        return [list $depth {}]
    }
    set driver ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver]} {
            set driver $other
        }
    }
    $pins finish
    if {$driver eq ""} {
        return [list $depth {}]
    }
    if {[$driver is_top_level_port]} {
        return [list $depth [list "port [get_full_name $driver]"]]
    }
    set inst [$driver instance]
    if {[dict exists $registers [get_full_name $inst]]} {
        return [list $depth [list [get_full_name $inst]]]
    }
    set longest $depth
    set starts {}
    set inputs [$inst pin_iterator]
    while {[$inputs has_next]} {
        set input [$inputs next]
        if {[$input is_load] && ![$input is_pwr_gnd]} {
            lassign [enable_cone $input $registers [expr {$depth + 1}]] reached from
            set longest [expr {max($longest, $reached)}]
            lappend starts {*}$from
        }
    }
    $inputs finish
    return [list $longest [lsort -unique $starts]]
}

set status [catch {

    # ========================================================================
    # Limits
    # ========================================================================

    # A variable can tighten a limit for a trial, never relax it
    set limits [dict create]
    foreach {name limit sense variable} {
        gate_arrival  1.5  max GATE_ARRIVAL_NS
        insertion     3.5  max INSERTION_NS
        core_skew     0.6  max CORE_SKEW_NS
        apb_skew      0.8  max APB_SKEW_NS
        gated_share  85.0  min GATED_SHARE_PCT
        enable_slack  0.0  min ENABLE_SLACK_NS
        enable_depth  3    max ENABLE_DEPTH
    } {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            set given $::env($variable)
            if {![string is double -strict $given] || ($sense eq "max" ? $given > $limit : $given < $limit)} {
                error "$variable = $given would relax the limit of $limit"
            }
            set limit $given
        }
        dict set limits $name $limit
    }

    set regions [dict create \
        u_gate_corr correlator \
        u_gate_win  window \
        u_gate_est  "estimator and regenerator" \
        u_gate_ctl  control]

    # ========================================================================
    # Libraries and database
    # ========================================================================

    set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set corners [dict create \
        slow [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib  max "ss 100 C 1.60 V, max RC"] \
        fast [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib  min "ff -40 C 1.95 V, min RC"]]
    if {![dict exists $corners $corner]} {
        error "CORNER must be slow or fast, not $corner"
    }
    lassign [dict get $corners $corner] cell_lib rc_side corner_text
    set sram_lib $::env(SRAM_LIB)
    set sdc [file join $repo constraints $mode.sdc]
    foreach file [list $database $cell_lib $sram_lib $sdc] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    read_liberty $cell_lib
    read_liberty $sram_lib
    read_db $database
    set block [ord::get_db_block]

    # ========================================================================
    # Clock trees
    # ========================================================================

    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }
    set register_cells [dict create]
    foreach inst [all_registers -cells] {
        dict set register_cells [get_full_name $inst] 1
    }

    set trees [dict create]
    foreach {tree root} {core u_core_mux/u_cell/X apb u_apb_mux/u_cell/X} {
        set root_pin [get_pins -quiet $root]
        if {$root_pin eq ""} {
            error "no root mux output $root"
        }
        dict set trees $tree [list $root_pin {*}[trace_tree $root_pin $registers $regions]]
    }
    lassign [dict get $trees core] core_root core_sinks core_gates core_buffers core_others core_drivers core_kinds
    lassign [dict get $trees apb]  apb_root  apb_sinks  apb_gates  apb_buffers  apb_others  apb_drivers  apb_kinds

    set clock_drivers [concat $core_drivers $apb_drivers]
    foreach mux {u_core_mux u_apb_mux} {
        foreach input {A0 A1} {
            lappend clock_drivers {*}[root_path [get_pins $mux/u_cell/$input]]
        }
    }

    # A built tree has buffers between the root mux and its sinks
    set ::clock_tree_built [expr {$core_buffers > 0}]
    set stage [expr {$::clock_tree_built ? "a built clock tree, with $core_buffers buffers on the core_clk tree" : "no clock tree, since no buffer stands below the core_clk root mux"}]

    # ========================================================================
    # Constraints and parasitics
    # ========================================================================

    read_sdc $sdc
    set_propagated_clock [all_clocks]

    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }

    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        if {![file readable $::env(SPEF)]} {
            error "cannot read $::env(SPEF)"
        }
        read_spef $::env(SPEF)
        set parasitics "were read from $::env(SPEF)"
    } elseif {$routed} {
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_side.calibre
        if {![file readable $rules]} {
            error "cannot read $rules"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        set spef_out [expr {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne "" ? $::env(SPEF_OUT) : "$part.spef"}]
        write_spef $spef_out
        read_spef $spef_out
        set parasitics "were extracted by OpenRCX with [file tail $rules]"
    } elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE) eq "1"} {
        # The router's guides cannot be read back for an estimate
        # (GRT-0008), so the session routes globally itself, with the
        # flow's layer capacities
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        source [file join $repo flow global_route_setup.tcl]
        global_route -allow_congestion
        estimate_parasitics -global_routing
        set parasitics "were estimated from a global route of this session with the platform's wire RC"
    } else {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement
        set parasitics "were estimated from placement with the platform's wire RC, because the database is not routed"
    }

    # A SPEF that leaves out a clock net would make its delays look short
    with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated [dict create]
    set sections 0
    set expected 0
    set listed 0
    foreach line [split [string trim $text] \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr sections
            incr expected $count
        } elseif {$sections && [string match " *" $line]} {
            dict set unannotated [string map {\\ ""} [string trim $line]] 1
            incr listed
        } else {
            error "report_parasitic_annotation: unread line '$line'"
        }
    }
    if {$sections != 2 || $listed != $expected} {
        error "report_parasitic_annotation: $listed drivers listed of $expected in $sections sections"
    }
    set bare {}
    foreach pin $clock_drivers {
        set name [string map {\\ ""} [get_full_name $pin]]
        if {[dict exists $unannotated $name]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] clock nets have no parasitics, among them those of [join [lrange $bare 0 2] {, }]"
    }

    # ========================================================================
    # Arrival at every sink
    # ========================================================================

    # Sinks reached through an odd number of inverters would need the
    # falling edge, which this report does not measure
    set arrivals [dict create]
    set extremes [dict create]
    foreach tree {core apb} {
        foreach sink [set ${tree}_sinks] {
            lassign $sink pin kind region inversions
            if {$inversions % 2} {
                error "[get_full_name $pin] sees an inverted clock"
            }
            set arrival [late_arrival $pin]
            dict lappend arrivals $tree $arrival
            dict lappend arrivals $tree,$region $arrival
            dict incr arrivals $tree,$region,$kind
            if {![dict exists $extremes $tree,low] || $arrival < [lindex [dict get $extremes $tree,low] 0]} {
                dict set extremes $tree,low [list $arrival [get_full_name $pin]]
            }
            if {![dict exists $extremes $tree,high] || $arrival > [lindex [dict get $extremes $tree,high] 0]} {
                dict set extremes $tree,high [list $arrival [get_full_name $pin]]
            }
        }
    }

    # ========================================================================
    # Clock slew
    # ========================================================================

    # The SDC's one set_max_transition on the design binds every pin, the
    # clock paths' too. Its slew is measured at every input pin on either
    # tree: the sinks, the regional gates and the tree's buffers and muxes.
    set slew_limits {}
    set channel [open $sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_max_transition\M} $line]} {
            if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]\s*$} $line -> value]} {
                close $channel
                error "unread line in $sdc: $line"
            }
            lappend slew_limits $value
        }
    }
    close $channel
    if {[llength $slew_limits] != 1} {
        error "$sdc sets [llength $slew_limits] design slew limits, not one"
    }
    set slew_limit [lindex $slew_limits 0]
    if {[info exists ::env(CLOCK_SLEW_NS)] && $::env(CLOCK_SLEW_NS) ne ""} {
        if {![string is double -strict $::env(CLOCK_SLEW_NS)] || $::env(CLOCK_SLEW_NS) > $slew_limit} {
            error "CLOCK_SLEW_NS = $::env(CLOCK_SLEW_NS) would relax the limit of $slew_limit"
        }
        set slew_limit $::env(CLOCK_SLEW_NS)
    }
    set slew_pins [dict create]
    foreach tree {core apb} {
        foreach sink [set ${tree}_sinks] {
            dict set slew_pins [get_full_name [lindex $sink 0]] [lindex $sink 0]
        }
    }
    foreach driver $clock_drivers {
        set net [$driver net]
        if {$net eq "NULL"} {
            continue
        }
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_load] && ![$other is_top_level_port]} {
                dict set slew_pins [get_full_name $other] $other
            }
        }
        $pins finish
    }
    set worst_slew -1.0
    set worst_slew_pin ""
    set over_slew 0
    dict for {name pin} $slew_pins {
        set value -1.0
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {![string is double -strict $slew] || abs($slew) > 1e6} {
                error "no $property at $name"
            }
            set value [expr {max($value, $slew)}]
        }
        if {$value > $slew_limit} {
            incr over_slew
        }
        if {$value > $worst_slew} {
            set worst_slew $value
            set worst_slew_pin $name
        }
    }
    if {[dict size $slew_pins] == 0} {
        unmeasured "Clock slew" "no clock pin was found"
    } else {
        judge "Largest clock slew, over [dict size $slew_pins] clock input pins" $worst_slew $slew_limit max ns \
            "at $worst_slew_pin; $over_slew pins over"
    }

    set clock_of [expr {$mode eq "func" ? {core core_clk apb apb_clk} : {core scan_clk apb scan_clk}}]
    set source "from the [dict get $clock_of core] port"

    # ========================================================================
    # Root and regional gates
    # ========================================================================

    judge "[dict get $clock_of core] root, port to core_clk root mux output" [late_arrival $core_root] "" info ns

    dict for {wrapper region} $regions {
        set figure "Arrival at the $region gate ($wrapper CLK)"
        if {![dict exists $core_gates $wrapper]} {
            unmeasured $figure "the gate is not on the core_clk tree"
            continue
        }
        lassign [dict get $core_gates $wrapper] pin above
        set value [late_arrival $pin]
        set detail [expr {$above eq "ungated" ? "" : "behind $above"}]
        if {$mode eq "func"} {
            judge $figure $value [dict get $limits gate_arrival] max ns $detail
        } else {
            judge $figure $value "" info ns "$source, the limit is set for core_clk"
        }
    }

    # ========================================================================
    # Insertion delay and skew
    # ========================================================================

    foreach {tree limit_name} {core core_skew apb apb_skew} {
        set clock [dict get $clock_of $tree]
        set tree_name [expr {$tree eq "core" ? "core_clk" : "apb_clk"}]
        if {![dict exists $arrivals $tree]} {
            unmeasured "$tree_name tree insertion delay" "no sink found"
            unmeasured "$tree_name tree skew" "no sink found"
            continue
        }
        lassign [statistics [dict get $arrivals $tree]] low mean high spread
        set sink_count [llength [dict get $arrivals $tree]]
        set earliest [lindex [dict get $extremes $tree,low] 1]
        set latest   [lindex [dict get $extremes $tree,high] 1]
        if {$tree eq "core" && $mode eq "func"} {
            judge "core_clk insertion delay, largest of $sink_count flop and macro clock pins" $high [dict get $limits insertion] max ns "at $latest"
        } else {
            judge "$tree_name tree insertion delay, largest of $sink_count sinks" $high "" info ns "from the $clock port, at $latest"
        }
        judge "$tree_name tree skew ($clock)" $spread [dict get $limits $limit_name] max ns "$earliest to $latest"
    }

    # Pairs with a path, from OpenSTA less its uncertainty
    foreach check {setup hold} {
        with_output_to_variable text [list report_clock_skew -$check -digits 4]
        set clock ""
        set uncertainty 0.0
        set read_any 0
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq "" || [string match {-*-} $line] || [string match {\[WARNING*} $line]} {
                continue
            } elseif {[regexp {^Clock (\S+)$} $line -> clock]} {
                set uncertainty 0.0
            } elseif {[regexp {^(-?[0-9.]+) clock uncertainty$} $line -> uncertainty]} {
            } elseif {[regexp {^-?[0-9.]+ (source|target) latency \S+ [v^]$} $line]} {
            } elseif {[regexp {^-?[0-9.]+ CRPR$} $line]} {
            } elseif {[regexp "^(-?\[0-9.\]+) $check skew\$" $line -> skew]} {
                judge "$clock worst $check pair skew, launch minus capture after CRPR" [expr {$skew - $uncertainty}] "" info ns
                set read_any 1
            } else {
                error "report_clock_skew: unread line '$line'"
            }
        }
        if {!$read_any} {
            unmeasured "Worst $check pair skew" "report_clock_skew gave no figure"
        }
    }

    # ========================================================================
    # Enable paths
    # ========================================================================

    dict for {wrapper region} $regions {
        set figure "Enable slack at the $region gate ($wrapper GATE)"
        set gate_pin [get_pins -quiet $wrapper/u_cell/GATE]
        set test_pin [get_pins -quiet $wrapper/u_cell/SCE]
        if {$gate_pin eq "" || $test_pin eq ""} {
            unmeasured $figure "no $wrapper/u_cell"
            continue
        }
        if {[sta::pin_sim_logic_value $test_pin] eq "1"} {
            not_applicable $figure "not timed, SCE is held at 1 and the gate is open"
            continue
        }
        set ends [find_timing_paths -to $gate_pin -path_delay max]
        if {![llength $ends]} {
            unmeasured $figure "no timed path to GATE"
            continue
        }
        set end [lindex $ends 0]
        judge $figure [get_property $end slack] [dict get $limits enable_slack] min ns \
            "from [get_full_name [get_property $end startpoint]]"
    }

    # ========================================================================
    # Regions
    # ========================================================================

    set region_lines {}
    foreach {tree region name gate} [list \
        core u_gate_corr correlator                  u_gate_corr \
        core u_gate_win  window                      u_gate_win \
        core u_gate_est  "estimator and regenerator" u_gate_est \
        core u_gate_ctl  control                     u_gate_ctl \
        core ungated     "ungated core_clk"          - \
        apb  ungated     "apb_clk tree"              -] {
        set key $tree,$region
        if {![dict exists $arrivals $key]} {
            lappend region_lines [list $name $gate 0 0 - - - -]
            continue
        }
        lassign [statistics [dict get $arrivals $key]] low mean high spread
        set flops  [expr {[dict exists $arrivals $key,flop]  ? [dict get $arrivals $key,flop]  : 0}]
        set macros [expr {[dict exists $arrivals $key,macro] ? [dict get $arrivals $key,macro] : 0}]
        lappend region_lines [list $name $gate $flops $macros \
            [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f $spread]]
    }

    # ========================================================================
    # Structure
    # ========================================================================

    set structure_rows {}
    if {[info exists ::env(STRUCTURE)] && $::env(STRUCTURE) eq "1"} {
        set timing_rows $rows
        set rows {}

        set core_flops 0
        set gated_flops 0
        foreach sink $core_sinks {
            lassign $sink pin kind region
            if {$kind eq "flop"} {
                incr core_flops
                if {$region ne "ungated"} {
                    incr gated_flops
                }
            }
        }
        if {$core_flops == 0} {
            unmeasured "core_clk flops behind a regional gate" "no flop on the core_clk tree"
        } else {
            judge "core_clk flops behind a regional gate" [expr {100.0 * $gated_flops / $core_flops}] \
                [dict get $limits gated_share] min % "$gated_flops of $core_flops"
        }

        # Every register and macro clock pin must be on one of the two trees,
        # or the share above leaves some out
        set on_trees [dict create]
        foreach sink [concat $core_sinks $apb_sinks] {
            set pin [lindex $sink 0]
            dict set on_trees [get_full_name $pin] 1
            if {[lindex $sink 1] eq "macro"} {
                set iterm [sta::sta_to_db_pin $pin]
                dict set on_trees "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
            }
        }
        set outside {}
        foreach pin [dict keys $registers] {
            if {![dict exists $on_trees $pin]} {
                lappend outside $pin
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                foreach port {clk0 clk1} {
                    if {![dict exists $on_trees "[$inst getName]/$port"]} {
                        lappend outside "[$inst getName]/$port"
                    }
                }
            }
        }
        judge "Register and macro clock pins on neither tree" [llength $outside] 0 max pins [join [lrange $outside 0 2] ", "]

        set strays [concat $core_others $apb_others]
        set diodes [expr {[info exists ::clock_diodes] ? [llength [lsort -unique $::clock_diodes]] : 0}]
        judge "Antenna diodes on the clock trees" $diodes "" info pins
        judge "Other loads on the clock trees" [llength $strays] 0 max pins [join [lrange $strays 0 2] ", "]

        # Delay buffers that the flow put in to balance the trees, by the
        # gate or branch driver above them
        set balance [dict create]
        foreach inst [$block getInsts] {
            if {![string match "clock_balance_*" [$inst getName]]} {
                continue
            }
            set above [$inst findITerm A]
            set owner ""
            for {set step 0} {$step < 40 && $owner eq ""} {incr step} {
                set net [$above getNet]
                if {$net eq "NULL"} {
                    break
                }
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq ""} {
                    break
                }
                set name [$driver getName]
                if {[string match "u_gate_*/u_cell" $name] || [string match "clock_branch_free_drive" $name] || [string match "u_*_mux/u_cell" $name]} {
                    set owner $name
                } else {
                    set above [$driver findITerm A]
                    if {$above eq "NULL"} {
                        break
                    }
                }
            }
            dict incr balance [expr {$owner eq "" ? "unknown" : $owner}]
        }
        set listed {}
        dict for {owner count} $balance {
            lappend listed "$count below $owner"
        }
        judge "Balancing buffers in the trees" [tcl::mathop::+ 0 {*}[dict values $balance]] "" info cells [join $listed ", "]

        dict for {wrapper region} $regions {
            set figure "Enable depth of the $region gate, cells from flop Q to GATE"
            set gate_pin [get_pins -quiet $wrapper/u_cell/GATE]
            if {$gate_pin eq ""} {
                unmeasured $figure "no $wrapper/u_cell"
                continue
            }
            lassign [enable_cone $gate_pin $register_cells 0] depth starts
            judge $figure $depth [dict get $limits enable_depth] max cells "from [join $starts {, }]"
            if {[llength $starts] != 1 || ![string match "$wrapper/*en_q*" [lindex $starts 0]]} {
                lappend misses "$wrapper enable source"
                lset rows end 3 MISS
            }
        }

        # Wire length by layer of each region's level and leaf nets, from
        # the routed wires or from the guides of a global route
        set layer_names {}
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING"} {
                lappend layer_names [$layer getName]
            }
        }
        set lengths [dict create]
        set source ""
        foreach tree {core apb} {
            foreach driver [set ${tree}_drivers] kind [set ${tree}_kinds] {
                lassign $kind region level
                set name [expr {$tree eq "apb" ? "apb_clk tree" : ($region eq "ungated" ? "ungated core_clk" : [dict get $regions $region])}]
                set key [list $name $level]
                set net [sta::sta_to_db_net [$driver net]]
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    set source wires
                    set decoder [odb::dbWireDecoder]
                    $decoder begin $wire
                    set layer ""
                    set last {}
                    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
                            set layer [expr {$op == $odb::dbWireDecoder_PATH ? [[$decoder getLayer] getName] : ""}]
                            set last {}
                        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                            set layer [[$decoder getLayer] getName]
                        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                            if {$last ne "" && $layer ne ""} {
                                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                                dict set lengths $key $layer [expr {([dict exists $lengths $key $layer] ? [dict get $lengths $key $layer] : 0) + $length}]
                            }
                            set last $point
                        }
                    }
                } else {
                    foreach guide [$net getGuides] {
                        set source guides
                        set box [$guide getBox]
                        set layer [[$guide getLayer] getName]
                        set length [expr {max([$box dx], [$box dy])}]
                        dict set lengths $key $layer [expr {([dict exists $lengths $key $layer] ? [dict get $lengths $key $layer] : 0) + $length}]
                    }
                }
            }
        }
        set wire_lines {}
        foreach name [list correlator window "estimator and regenerator" control "ungated core_clk" "apb_clk tree"] {
            foreach level {level leaf} {
                set key [list $name $level]
                set line [list $name $level]
                set total 0
                foreach layer $layer_names {
                    set length [expr {[dict exists $lengths $key $layer] ? [ord::dbu_to_microns [dict get $lengths $key $layer]] : 0}]
                    lappend line [format %.0f $length]
                    set total [expr {$total + $length}]
                }
                if {$total > 0} {
                    lappend wire_lines [list {*}$line [format %.0f $total]]
                }
            }
        }

        set structure_rows $rows
        set rows $timing_rows
    }

    # ========================================================================
    # Report part
    # ========================================================================

    set channel [open $part.md w]
    puts $channel "## $mode mode, $corner corner ($corner_text)\n"
    puts $channel "The parasitics $parasitics.\n"
    puts $channel "The figures for the $mode mode at the $corner corner are listed below.\n"
    write_table $channel {Figure Measured Limit Result} $rows
    puts $channel "Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.\n"
    write_table $channel {Region Gate Flops "Macro pins" Min Mean Max Skew} $region_lines
    close $channel

    if {[llength $structure_rows]} {
        set channel [open $part.structure.md w]
        puts $channel "## Tree structure\n"
        puts $channel "The database is [expr {$routed ? "routed" : "not routed"}] and shows $stage. The structure of the trees is the same in both modes and at both corners, and is listed below.\n"
        write_table $channel {Figure Measured Limit Result} $structure_rows
        if {$source eq ""} {
            puts $channel "The database holds neither wires nor route guides for the clock nets, so their wire length by layer is not listed.\n"
        } else {
            puts $channel "The clock nets' length in um by layer, from the [expr {$source eq "wires" ? "routed wires" : "global route's guides (the longer side of each guide box)"}], is listed below. Level nets drive only clock buffers and gates, and leaf nets drive flops or macro pins.\n"
            write_table $channel [list Region Nets {*}$layer_names Total] $wire_lines
        }
        close $channel
    }

} message]

# ============================================================================
# Status
# ============================================================================

set channel [open $part.status w]
if {$status} {
    puts "clock_report: $message"
    puts $channel "error $mode $corner: $message"
    close $channel
    exit 2
}
foreach figure $misses {
    puts $channel "miss $mode $corner: $figure"
}
foreach figure $errors {
    puts $channel "error $mode $corner: $figure"
}
close $channel
puts "clock_report: $mode $corner, [llength $misses] missed, [llength $errors] not measured"
exit [expr {[llength $errors] ? 2 : ([llength $misses] ? 1 : 0)}]
