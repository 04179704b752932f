# ----------------------------------------------------------------------------
# handoff_readback.tcl
# Hand-off views read back against flat timing
# ----------------------------------------------------------------------------

# Environment: CORNER, STEP (constraints, flat or views), IN (the hand-off
# folder), WORK and SRAM_LIB. constraints and flat also take ODB, and
# constraints takes MODE. The flat step leaves its figures in WORK for the
# views step, which never sees the database.
set corner $::env(CORNER)
set step   $::env(STEP)
set in     $::env(IN)
set work   $::env(WORK)
set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set libraries [dict create \
    slow sky130_fd_sc_hd__ss_100C_1v60.lib \
    typ  sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $libraries $corner] || $step ni {constraints flat views}} {
    puts stderr "handoff_readback: unknown corner $corner or step $step"
    exit 2
}
file mkdir $work

# Ports whose Liberty arcs are compared, with their clocks
set inputs [dict create \
    smp_valid      core_clk \
    smp_data\[0\]  core_clk \
    smp_data\[31\] core_clk \
    res_ready      core_clk \
    rpt_ready      core_clk \
    scan_in\[0\]   core_clk \
    apb_psel       apb_clk \
    apb_paddr\[2\] apb_clk \
    apb_pwdata\[31\] apb_clk]
set outputs [dict create \
    smp_ready      core_clk \
    res_valid      core_clk \
    res_data\[31\] core_clk \
    rpt_valid      core_clk \
    rpt_data\[63\] core_clk \
    apb_pready     apb_clk \
    apb_prdata\[0\] apb_clk]

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# The models were written with an ideal clock at the clock ports, and their
# data arcs hold the SDC's buf_4 driver (handoff.tcl). Each step reads the
# written constraints to match: the views step drops every driver, the flat
# step those of the clock ports.
proc read_constraints {file keep_data_drivers} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} [string map [list KEEP $keep_data_drivers] {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        set kept {}
        foreach port [lindex $args end] {
            if {KEEP && [get_full_name $port] ni $clock_ports} {
                lappend kept $port
            }
        }
        if {[llength $kept]} {
            sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
        }
    }]
    read_sdc $file
}

# Setup, hold and clock-to-output at the named ports in Liberty's terms:
# no derate, no uncertainty, each named port at zero delay and no load
# beyond the block's own
proc port_figures {} {
    unset_timing_derate
    set_clock_uncertainty 0 [all_clocks]
    dict for {port clock} $::inputs {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    dict for {port clock} $::outputs {
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load 0 [get_ports $port]
    }

    set figures {}
    dict for {port clock} $::inputs {
        set period [get_property [get_clocks $clock] period]
        set late  [get_property [get_ports $port] slack_max]
        set early [get_property [get_ports $port] slack_min]
        dict set figures "$port setup"  [expr {$period - $late}]
        dict set figures "$port hold"   [expr {-$early}]
    }
    dict for {port clock} $::outputs {
        set period [get_property [get_clocks $clock] period]
        set late [get_property [get_ports $port] slack_max]
        dict set figures "$port clock_to_output" [expr {$period - $late}]
    }
    return $figures
}

# ============================================================================
# Flat timing of the final database
# ============================================================================

if {$step in {constraints flat}} {
    read_db $::env(ODB)
    read_liberty $kit/lib/[dict get $libraries $corner]
    read_liberty $::env(SRAM_LIB)
    read_spef $in/bolan_rrx.$corner.spef
}

# Written constraints against the project's, port by port
if {$step eq "constraints"} {
    set mode $::env(MODE)
    read_sdc $in/bolan_rrx.$mode.$corner.sdc

    set reference $in/readback/ports.$mode.$corner.txt
    if {![file readable $reference]} {
        fail "no port slacks from the constraint session ($reference)"
    } else {
        set file [open $reference]
        set compared 0
        set worst 0.0
        set worst_port ""
        foreach line [split [string trim [read $file]] \n] {
            if {[llength $line] != 3} {
                fail "unread line in $reference: $line"
                continue
            }
            lassign $line port late early
            set written [list [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
            foreach expected [list $late $early] actual $written {
                if {$expected eq "INF" || $actual eq "INF"} {
                    if {$expected ne $actual} {
                        fail "$port slack $actual with the written constraints, $expected with the project's"
                    }
                    continue
                }
                set difference [expr {abs($actual - $expected)}]
                if {$difference > $worst} {
                    set worst $difference
                    set worst_port $port
                }
                if {$difference > 0.001} {
                    fail "$port slack $actual with the written constraints, $expected with the project's"
                }
            }
            incr compared
        }
        close $file
        puts [format "constraints %s %s: %d ports, largest slack difference %.4f ns %s" \
            $mode $corner $compared $worst $worst_port]
    }
}

if {$step eq "flat"} {
    read_constraints $in/bolan_rrx.func.$corner.sdc 1
    set record [open $work/flat.$corner.txt w]
    dict for {key value} [port_figures] {
        puts $record [format "%-28s %.4f" $key $value]
    }
    close $record
}

# ============================================================================
# Views with the kit's own views
# ============================================================================

if {$step eq "views"} {
    read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit/lef/sky130_fd_sc_hd.lef
    read_lef $in/bolan_rrx.lef

    # Abstract against the pin table of the database
    set master ""
    foreach library [[ord::get_db] getLibs] {
        if {[set found [$library findMaster bolan_rrx]] ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        fail "bolan_rrx.lef holds no macro bolan_rrx"
        exit 1
    }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]

    set lef_pins [dict create]
    set supplies [dict create]
    foreach mterm [$master getMTerms] {
        set layers {}
        set box ""
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend layers [[$shape getTechLayer] getName]
                set box $shape
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] $layers
            continue
        }
        set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
        set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
        dict set lef_pins [$mterm getName] [list $layers $x $y]
    }

    set table $in/bolan_rrx.pins.csv
    if {![file readable $table]} {
        fail "no pin table ($table)"
    } else {
        set file [open $table]
        while {[gets $file line] >= 0 && [string match "#*" $line]} {}
        set listed 0
        while {[gets $file line] >= 0} {
            lassign [split $line ,] name direction side layer x y order
            incr listed
            if {![dict exists $lef_pins $name]} {
                fail "pin $name of the database is missing from the LEF"
                continue
            }
            lassign [dict get $lef_pins $name] layers lef_x lef_y
            set edge_distance [dict create \
                south $lef_y north [expr {$height - $lef_y}] \
                west $lef_x east [expr {$width - $lef_x}]]
            if {$layers ne [list $layer]} {
                fail "pin $name on $layers in the LEF, $layer in the database"
            }
            if {abs($lef_x - $x) > 0.005 || abs($lef_y - $y) > 0.005} {
                fail "pin $name at $lef_x $lef_y in the LEF, $x $y in the database"
            }
            if {![dict exists $edge_distance $side] || [dict get $edge_distance $side] > 2.0} {
                fail "pin $name is not on the $side edge of the LEF outline"
            }
        }
        close $file
        if {$listed != [dict size $lef_pins]} {
            fail "LEF has [dict size $lef_pins] signal pins, the database $listed"
        }
    }
    foreach supply {VPWR VGND} {
        if {![dict exists $supplies $supply] || [dict get $supplies $supply] ne "met5"} {
            fail "supply pin $supply is not on met5 alone"
        }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        lappend obstructed [[$box getTechLayer] getName]
    }
    set obstructed [lsort -unique $obstructed]
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $obstructed} {
            fail "no obstruction on $layer"
        }
    }
    foreach layer $obstructed {
        if {$layer ni {li1 met1 met2 met3 met4}} {
            fail "obstruction on $layer"
        }
    }
    puts [format "lef: %.2f x %.2f um, %d signal pins, supplies %s, obstructions on %s" \
        $width $height [dict size $lef_pins] [dict keys $supplies] $obstructed]

    # Liberty in a chip-level netlist of one instance
    read_liberty $kit/lib/[dict get $libraries $corner]
    read_liberty $::env(SRAM_LIB)
    read_liberty $in/bolan_rrx.$corner.lib

    set buses [dict create]
    set singles [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
            set top [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
            dict set buses $base [list $direction $top]
        } else {
            dict set singles [$mterm getName] $direction
        }
    }
    set netlist [open $work/chip.v w]
    puts $netlist "module chip ([join [concat [dict keys $buses] [dict keys $singles]] {, }]);"
    dict for {name entry} $buses {
        lassign $entry direction top
        puts $netlist "  $direction \[$top:0\] $name;"
    }
    dict for {name direction} $singles {
        puts $netlist "  $direction $name;"
    }
    set connections {}
    foreach name [concat [dict keys $buses] [dict keys $singles]] {
        lappend connections ".$name\($name\)"
    }
    puts $netlist "  bolan_rrx u_block ([join $connections {, }]);"
    puts $netlist "endmodule"
    close $netlist
    read_verilog $work/chip.v
    link_design chip

    set model [get_property [get_cells u_block] liberty_cell]
    if {$model eq "" || [get_name [get_property $model library]] ne "bolan_rrx_$corner"} {
        fail "u_block is not bound to the Liberty model bolan_rrx_$corner"
        exit 1
    }

    read_constraints $in/bolan_rrx.func.$corner.sdc 0
    set figures [port_figures]

    # ========================================================================
    # Comparison
    # ========================================================================

    set reference $work/flat.$corner.txt
    if {![file readable $reference]} {
        fail "no flat figures ($reference)"
        set flat {}
    } else {
        set file [open $reference]
        set flat [dict create]
        foreach line [split [string trim [read $file]] \n] {
            dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
        }
        close $file
    }

    puts [format "\n%-28s %10s %10s %9s  %s" "$corner corner" "Liberty" "flat" "diff ps" "verdict"]
    dict for {key value} $figures {
        if {![dict exists $flat $key]} {
            fail "$key has no flat figure"
            continue
        }
        set expected [dict get $flat $key]
        if {![string is double -strict $value] || ![string is double -strict $expected]} {
            fail "$key is not timed (Liberty $value, flat $expected)"
            continue
        }
        set difference [expr {$value - $expected}]
        set allowed [expr {max(0.005, 0.01 * abs($expected))}]
        set verdict [expr {abs($difference) <= $allowed ? "agrees" : "DISAGREES"}]
        puts [format "%-28s %10.4f %10.4f %9.1f  %s" $key $value $expected [expr {$difference * 1000}] $verdict]
        if {$verdict ne "agrees"} {
            fail "$key: Liberty $value ns, flat $expected ns"
        }
    }

    # Insertion delay that the model states for the chip's tree
    set file [open $in/bolan_rrx.$corner.lib]
    set text [read $file]
    close $file
    foreach clock {core_clk apb_clk} {
        if {![regexp "pin\\(\"$clock\"\\)(.*?)\n    \}" $text -> body]} {
            fail "$clock has no pin in the Liberty"
            continue
        }
        set values [regexp -all -inline {values\("([0-9.]+)"\)} $body]
        if {[llength $values] != 8} {
            fail "$clock has no min and max clock tree path"
            continue
        }
        lassign [lmap {match value} $values {set value}] min_rise min_fall max_rise max_fall
        puts [format "insertion %s %s: %.3f to %.3f ns (rise), %.3f to %.3f ns (fall)" \
            $clock $corner $min_rise $max_rise $min_fall $max_fall]
    }
}

if {[llength $failures]} {
    puts "handoff_readback: $step $corner FAIL, [llength $failures] disagreements"
    exit 1
}
puts "handoff_readback: $step $corner pass"
