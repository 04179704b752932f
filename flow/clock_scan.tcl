# ----------------------------------------------------------------------------
# clock_scan.tcl
# Delays scan_clk to the core_clk root to match the apb_clk tree
# ----------------------------------------------------------------------------

# In the shift mode scan_clk drives both trees, and the shift constraints
# time the scan and APB inputs from its mean arrival over both. scan_clk
# reaches the apb_clk root over about 2,000 um of buffered wire, so the
# apb_clk tree's flops take it after that mean, by up to 0.41 ns on eco_9
# (run record R06), and by about 0.7 ns more once the core_clk trees lost
# two stages (run record R14). Clock buffers ahead of the core_clk root's
# scan input bring the mean arrival of the core_clk tree to that of the
# apb_clk tree, so that hold at scan_in[7] and the APB inputs keeps the
# margin the flow repairs to.
set block [ord::get_db_block]
create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

# Register and macro clock pins below a net, through buffers and gates
proc scan_tree_sinks {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set output ""
        foreach name {X GCLK} {
            set candidate [[$pin getInst] findITerm $name]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set output $candidate
            }
        }
        if {$output eq ""} {
            if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {CLK clk0 clk1}} {
                lappend sinks $pin
            }
        } else {
            lappend sinks {*}[scan_tree_sinks [$output getNet]]
        }
    }
    return $sinks
}

proc scan_pin_arrival {inst_name pin_name} {
    set sta_pin [sta::find_pin $inst_name/$pin_name]
    foreach vertex [$sta_pin vertices] {
        if {$vertex eq "NULL"} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            return [expr {[$path arrival] * 1e9}]
        }
    }
    utl::error FLW 821 "No arrival at $inst_name/$pin_name"
}

# Mean arrival of scan_clk at a tree's sinks: its own path to the root
# mux's scan input, then the tree's mean delay below the mux's clock input
proc scan_mean_arrival {mux sinks} {
    sta::redirect_string_begin
    report_wns
    sta::redirect_string_end
    set total 0.0
    foreach pin $sinks {
        set total [expr {$total + [scan_pin_arrival [[$pin getInst] getName] [[$pin getMTerm] getName]]}]
    }
    set below [expr {$total / [llength $sinks] - [scan_pin_arrival $mux A0]}]
    return [expr {[scan_pin_arrival $mux A1] + $below}]
}

set core_sinks [scan_tree_sinks [[[$block findInst u_core_mux/u_cell] findITerm X] getNet]]
set apb_sinks  [scan_tree_sinks [[[$block findInst u_apb_mux/u_cell] findITerm X] getNet]]

estimate_parasitics -placement
set apb_mean [scan_mean_arrival u_apb_mux/u_cell $apb_sinks]
set added 0
for {set step 0} {$step < 12} {incr step} {
    set core_mean [scan_mean_arrival u_core_mux/u_cell $core_sinks]
    utl::info FLW 822 [format "scan_clk mean arrival %.3f ns on the core_clk tree (%d sinks), %.3f ns on the apb_clk tree (%d sinks), %d buffers" \
        $core_mean [llength $core_sinks] $apb_mean [llength $apb_sinks] $added]
    if {$apb_mean - $core_mean < 0.1} {
        break
    }

    # One clkbuf_2 at the mux's scan input, about 0.2 ns at the slow corner
    set pin [[$block findInst u_core_mux/u_cell] findITerm A1]
    set net [$pin getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] clock_scan_delay_$added]
    set output [odb::dbNet_create $block clock_scan_delay_${added}_net]
    $output setSigType CLOCK
    $pin disconnect
    $pin connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set box [[$pin getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMax]
    $inst setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
}
if {$apb_mean - $core_mean >= 0.1} {
    utl::error FLW 823 [format "scan_clk reaches the core_clk tree %.3f ns before the apb_clk tree after %d buffers" [expr {$apb_mean - $core_mean}] $added]
}

delete_clock [get_clocks scan_probe]
