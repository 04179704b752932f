# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set placed  [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]

set utilization  0.45
set freeze_area  3001391.0
set max_growth   0.01
set aspect       1.5
set keepout      5.0
set column_gap   80.0
set central_gap  200.0
set band_depth   640.0
set grid_pitch   6.9
set south_window {0.2 0.45}
set north_window {6.0 6.6}
set tap_row      14.0
set max_placed   0.60

set failures 0
proc verdict {ok name text} {
    upvar #0 failures failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $text]
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc area_of {block macros_too} {
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && !$macros_too} {
            continue
        }
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

# ============================================================================
# Outline and utilization
# ============================================================================

read_db $placed
set block [ord::get_db_block]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $results/1_synth.odb
set synth_area [area_of [[$synth_db getChip] getBlock] 1]

set core  [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]

verdict [expr {abs($core_width / $core_height - $aspect) < 0.01}] outline \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
# The outline was sized for 45% of the netlist at RTL freeze. The repairs
# allowed after the freeze may add cells, up to one point of the core.
verdict [expr {abs($freeze_area / $core_area - $utilization) < 0.005}] utilization \
    [format "netlist at RTL freeze %.0f um2 over the core, %.2f%%" $freeze_area [expr {100 * $freeze_area / $core_area}]]
verdict [expr {$synth_area / $core_area <= $utilization + $max_growth}] synthesized \
    [format "synthesized cells and macros %.0f um2 over the core, %.2f%%, at most %.0f%%" \
        $synth_area [expr {100 * $synth_area / $core_area}] [expr {100 * ($utilization + $max_growth)}]]
set placed_area [area_of $block 1]
verdict [expr {$placed_area / $core_area <= $max_placed}] placed \
    [format "placed cells and macros %.1f%% of the core, at most %.0f%%" [expr {100 * $placed_area / $core_area}] [expr {100 * $max_placed}]]

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {gen_bank\\?\[(\d+)} [$inst getName] -> index
        dict set macros $index $inst
    }
}
verdict [expr {[dict size $macros] == 8}] macros "[dict size $macros] window banks"

set problems {}
for {set index 0} {$index < 8} {incr index} {
    if {![dict exists $macros $index]} {
        continue
    }
    set inst [dict get $macros $index]
    set box  [$inst getBBox]
    set want [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
        lappend problems "bank $index is [$inst getOrient], not $want"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend problems "bank $index is not fixed"
    }
    # The pin edge (top in the south row, bottom in the north row) against
    # the 6.9 um gcell lines of global routing
    if {$index < 4} {
        set edge [um [$box yMax]]
        set window $south_window
    } else {
        set edge [um [$box yMin]]
        set window $north_window
    }
    set off [expr {$edge - floor($edge / $grid_pitch + 1e-9) * $grid_pitch}]
    if {$off < [lindex $window 0] - 0.01 || $off > [lindex $window 1] + 0.01} {
        lappend problems [format "bank %d pin edge %.2f um is %.2f um above a gcell line, outside %s" $index $edge $off $window]
    }
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap != 0 && [um $gap] < $tap_row} {
            lappend problems [format "bank %d leaves a %.2f um strip to the core edge" $index [um $gap]]
        }
    }
    if {$index % 4 != 3 && [dict exists $macros [expr {$index + 1}]]} {
        set next [[dict get $macros [expr {$index + 1}]] getBBox]
        set gap  [um [expr {[$next xMin] - [$box xMax]}]]
        set planned [expr {$index % 4 == 1 ? $central_gap : $column_gap}]
        if {$gap < $planned || $gap > $planned + 0.5 || [$next yMin] != [$box yMin]} {
            lappend problems [format "banks %d and %d stand %.2f um apart" $index [expr {$index + 1}] $gap]
        }
    }
}
if {[dict size $macros] == 8} {
    set south [[dict get $macros 0] getBBox]
    set north [[dict get $macros 4] getBBox]
    set channel [um [expr {[$north yMin] - [$south yMax]}]]
    if {$channel < 100.0 || $channel > 100.0 + $grid_pitch} {
        lappend problems [format "read channel %.2f um" $channel]
    }
    if {[um [expr {[$south yMin] - [$core yMin]}]] < $band_depth} {
        lappend problems "logic band under $band_depth um"
    }
}
verdict [expr {[llength $problems] == 0}] macro_rows [expr {[llength $problems] ? [join $problems "; "] : "two rows of four, R0 south and MX north"}]

# ============================================================================
# Keep-outs
# ============================================================================

set margin  [ord::microns_to_dbu [expr {$keepout - 0.01}]]
set intruders {}
dict for {index macro} $macros {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
            [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
            lappend intruders [$inst getName]
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keepouts \
    "[llength $intruders] cells within $keepout um of a macro [lrange $intruders 0 4]"

# ============================================================================
# Pins
# ============================================================================

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

# Edge of a port and its position along that edge
proc pin_place {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return [list none 0]
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} { return [list south $x] }
    if {[$box yMax] >= [$die yMax]} { return [list north $x] }
    if {[$box xMin] <= [$die xMin]} { return [list west $y] }
    return [list east $y]
}

set south [concat [bus smp_data 32] smp_valid smp_ready [bus res_data 32] res_valid res_ready \
    core_clk core_rst_n [bus rpt_data 64] rpt_valid rpt_ready]
set north [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
    [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
set west  [concat scan_clk scan_mode scan_en [bus scan_in 8] [bus scan_out 8]]

set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {edge names} [list south $south north $north west $west] {
    set wrong {}
    set last -1
    set sum 0
    foreach name $names {
        lassign [pin_place $block $name] side position
        if {$side ne $edge} {
            lappend wrong "$name on $side"
        } elseif {$position <= $last} {
            lappend wrong "$name out of order"
        }
        set last $position
        incr sum $position
    }
    verdict [expr {[llength $wrong] == 0}] pins_$edge \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "[llength $names] pins in order"}]
}
set clock_offset [um [expr {abs([lindex [pin_place $block core_clk] 1] - $centre)}]]
verdict [expr {$clock_offset < 11.0}] clock_entry [format "core_clk %.2f um from the middle of the south edge" $clock_offset]
set apb_middle [expr {([lindex [pin_place $block apb_clk] 1] + [lindex [pin_place $block apb_pslverr] 1]) / 2}]
verdict [expr {abs([um [expr {$apb_middle - $centre}]]) < 11.0}] apb_centre \
    [format "APB group centred within %.2f um" [um [expr {abs($apb_middle - $centre)}]]]
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set extra [expr {$signals - [llength $south] - [llength $north] - [llength $west]}]
verdict [expr {$extra == 0}] ports "$signals signal ports, $extra not in the pin order"

# ============================================================================
# Scan chains
# ============================================================================

proc clock_root {pin} {
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[string match "u_core_mux/*" $name]} { return core_clk }
        if {[string match "u_apb_mux/*" $name]}  { return apb_clk }
        set pin [$driver findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$driver findITerm A]
        }
        if {$pin eq "NULL"} {
            return ""
        }
    }
}

# Scan input pins and ports reached from a net, through buffers
proc scan_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        if {$name eq "SCD"} {
            lappend found $inst
        } elseif {[string match "*buf*" [[$inst getMaster] getName]] || [string match "*dly*" [[$inst getMaster] getName]]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

set lengths {}
set stitched 0
set chain_problems {}
for {set index 0} {$index < 8} {incr index} {
    set tree [expr {$index < 7 ? "core_clk" : "apb_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_problems "chain $index splits or stops after [expr {$last eq "" ? "its input" : [$last getName]}]"
            break
        }
        set next [lindex $loads 0]
        if {$next eq "scan_out\[$index\]"} {
            break
        }
        if {[string match "scan_*" $next]} {
            lappend chain_problems "chain $index ends on $next"
            break
        }
        if {$last ne "" && [string match "*stage1_q*" [$last getName]]} {
            set d_net [[$next findITerm D] getNet]
            if {$d_net ne [[$last findITerm Q] getNet]} {
                lappend chain_problems "[$last getName] is not followed by its second stage"
            }
        }
        if {[clock_root [$next findITerm CLK]] ne $tree} {
            lappend chain_problems "[$next getName] in chain $index is not on the $tree tree"
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$last ne "" && [string match "*stage1_q*" [$last getName]]} {
        lappend chain_problems "chain $index ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr stitched $length
}
set core_lengths [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 2} {
    lappend chain_problems "core_clk chains differ by $spread flops"
}
if {$stitched != $scan_flops} {
    lappend chain_problems "[expr {$scan_flops - $stitched}] of $scan_flops scan flops outside the chains"
}
verdict [expr {[llength $chain_problems] == 0}] scan_chains \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 5] "; "] : "lengths $lengths, $scan_flops flops"}]

# ============================================================================
# Synchronizers
# ============================================================================

# Each synchronizer's stages stand side by side, since the net between them
# may not be buffered
set sync_far {}
set sync_count 0
foreach inst [$block getInsts] {
    set output [$inst findITerm Q]
    if {![string match "*stage1_q*" [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach pin [[$output getNet] getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "D"} {
            continue
        }
        incr sync_count
        set first  [$inst getBBox]
        set second [[$pin getInst] getBBox]
        set distance [expr {abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])}]
        if {$distance > [ord::microns_to_dbu 30.0]} {
            lappend sync_far [format "%s %.0f um" [$inst getName] [ord::dbu_to_microns $distance]]
        }
    }
}
verdict [expr {$sync_count > 0 && [llength $sync_far] == 0}] synchronizers \
    "$sync_count synchronizers, stages more than 30 um apart: [expr {[llength $sync_far] ? [join $sync_far {, }] : {none}}]"

# ============================================================================
# Routing layers
# ============================================================================

set settings [open flow/config.mk]
set text [read $settings]
close $settings
set layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $text -> value
    lappend layers $value
}
verdict [expr {$layers eq {met1 met4}}] signal_layers "signals on [join $layers { to }]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
                set layer [[$wire getTechLayer] getName]
                if {$layer ni $supply_layers} {
                    lappend supply_layers $layer
                }
            }
        }
    }
}
verdict [expr {[lsort $supply_layers] eq {met1 met4 met5}}] supply_layers \
    "grid on [join [lsort $supply_layers] {, }] (met1 for the rails, via fill aside)"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
