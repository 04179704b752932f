# ----------------------------------------------------------------------------
# clock_balance.tcl
# Pads early core_clk branches, subtrees and leaves
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set ::balance_count 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_balance_(\d+)$} [$inst getName] -> index]} {
        set ::balance_count [expr {max($::balance_count, $index)}]
    }
}

# Clock pins below a net, through the tree's buffers
proc branch_sinks {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set master [[$pin getInst] getMaster]

        set tree_cell [regexp {__(clkbuf|clkdlybuf4s50|clkinv|buf|inv)_[0-9]+$} [$master getName]]
        if {!$tree_cell} {
            lappend sinks $pin
            continue
        }

        # Dummy loads of the tree builder drive nothing
        set output [[$pin getInst] findITerm Y]
        if {$output eq "NULL"} {
            set output [[$pin getInst] findITerm X]
        }
        if {[$output getNet] ne "NULL"} {
            lappend sinks {*}[branch_sinks [$output getNet]]
        }
    }
    return $sinks
}

proc pin_arrival {pin} {
    set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    foreach vertex [$sta_pin vertices] {
        if {$vertex eq "NULL"} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            return [expr {[$path arrival] * 1e9}]
        }
    }
    utl::error FLW 950 "No clock arrival at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc branch_figures {net} {
    sta::redirect_string_begin
    report_wns
    sta::redirect_string_end
    set values {}
    foreach pin [branch_sinks $net] {
        lappend values [pin_arrival $pin]
    }
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# Puts one delay cell between the branch's root net and all its loads
proc pad_branch {net master} {
    set block [ord::get_db_block]
    set loads {}
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        } else {
            set driver [$pin getInst]
        }
    }
    set name "clock_balance_[incr ::balance_count]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach pin $loads {
        $pin disconnect
        $pin connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output

    # Beside its loads, so that the stronger driver above keeps the long wire
    set x 0
    set y 0
    foreach pin $loads {
        set box [[$pin getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMax]
    }
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
}

# Removes the delay cell last put at the root of a branch
proc unpad_branch {net} {
    set block [ord::get_db_block]
    set last [$block findInst "clock_balance_$::balance_count"]
    set output [[$last findITerm X] getNet]
    foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect $net
        }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    incr ::balance_count -1
    estimate_parasitics -placement
}

# Puts one clock buffer between a net and one of its loads
proc pad_load {net pin master} {
    set block [ord::get_db_block]
    set name "clock_balance_[incr ::balance_count]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $pin disconnect
    $pin connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set box [[$pin getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMax]
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}

# Each subtree of a branch root whose earliest pin lies more than the window
# ahead of the latest pin of the whole tree gets clock buffers at its top,
# as long as its own latest pin stays at or below that latest pin. Padding
# the subtrees' mean insertion to the latest subtree's mean, as before, put
# the late pins of a wide subtree past the latest pin (run record R14).
proc sink_range {sinks} {
    sta::redirect_string_begin
    report_wns
    sta::redirect_string_end
    set values [lsort -real [lmap pin $sinks {pin_arrival $pin}]]
    return [list [lindex $values 0] [lindex $values end]]
}

proc balance_subtrees {net latest window} {
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set output [[$pin getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {__clkbuf_[0-9]+$} [[[$pin getInst] getMaster] getName]]} {
            set sinks [branch_sinks [$output getNet]]
        } else {
            set sinks [list $pin]
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set top $pin
        set added 0
        for {set step 0} {$step < 12} {incr step} {
            lassign [sink_range $sinks] earliest last
            if {$earliest >= $latest - $window - 0.05} {
                break
            }
            set previous $top
            set top [pad_load $net $top sky130_fd_sc_hd__clkbuf_2]
            incr added
            estimate_parasitics -placement
            if {[lindex [sink_range $sinks] 1] > $latest} {
                unpad_branch $net
                set top $previous
                incr added -1
                break
            }
        }
        lassign [sink_range $sinks] earliest last
        utl::info FLW 954 [format "Subtree of %d sinks: %d buffers, insertion %.3f to %.3f ns against %.3f ns" \
            [llength $sinks] $added $earliest $last $latest]
    }
}

# Nets of the tree below a net that drive clock pins, with those pins
proc leaf_nets {net} {
    set leaves {}
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {[$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_nets [$output getNet]]
            }
        } else {
            lappend sinks $pin
        }
    }
    if {[llength $sinks] > 0} {
        lappend leaves [list $net $sinks]
    }
    return $leaves
}

# Leaf nets whose latest clock pin is early against the latest pin of the
# whole tree get clock buffers in front of their driver, so that the early
# side of the spread comes up to the late side
proc balance_leaves {roots window latest} {
    set leaves {}
    foreach net $roots {
        lappend leaves {*}[leaf_nets $net]
    }
    # A clkbuf_2 in front of a leaf driver adds 0.25 to 0.35 ns; the count
    # takes the low figure against the early pin and the high one against
    # the leaf's own latest pin, and the latest pin of the tree is taken
    # once, so that no round raises the target of the next
    set step 0.25
    set margin 0.35
    for {set round 0} {$round < 3} {incr round} {
        sta::redirect_string_begin
        report_wns
        sta::redirect_string_end
        set tree_latest 0.0
        set figures {}
        foreach leaf $leaves {
            lassign $leaf net sinks
            set values {}
            foreach pin $sinks {
                lappend values [pin_arrival $pin]
            }
            set values [lsort -real $values]
            lappend figures [list $net [lindex $values 0] [lindex $values end]]
            set tree_latest [expr {max($tree_latest, [lindex $values end])}]
        }
        set padded 0
        foreach figure $figures {
            lassign $figure net earliest leaf_latest
            set missing [expr {$latest - $window - $earliest}]
            set count [expr {int(floor($missing / $step + 0.5))}]
            set count [expr {min($count, int(floor(($latest - $leaf_latest) / $margin)))}]
            if {$count <= 0} {
                continue
            }
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || ![string match "*clkbuf*" [[$driver getMaster] getName]]} {
                continue
            }
            set top [$driver findITerm A]
            for {set index 0} {$index < $count} {incr index} {
                set top [pad_load [$top getNet] $top sky130_fd_sc_hd__clkbuf_2]
            }
            incr padded $count
        }
        estimate_parasitics -placement
        utl::info FLW 956 [format "Leaf round %d: latest pin %.3f ns against %.3f ns, %d buffers added" $round $tree_latest $latest $padded]
        if {$padded == 0} {
            break
        }
    }
}

# ============================================================================
# Branch roots
# ============================================================================

set roots [dict create free [$block findNet clock_branch_free_drive_net]]
foreach name {corr win est ctl} {
    dict set roots $name [[[$block findInst "u_gate_$name/u_cell"] findITerm GCLK] getNet]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns

# The latest pin of the whole tree is the target, and no step may move it.
# The skew limit is 0.6 ns, and the spread grew by up to 0.2 ns from the
# tree step to extraction on route_8, so every pin is brought to within
# 0.35 ns of it (specification, section 7.2). A branch or subtree short of
# that by less than 0.05 ns gets no cell of 0.17 ns or more, which on
# rel_12 put the control branch's latest pin 0.17 ns higher for 0.015 ns.
set window 0.35
set figures [dict create]
set latest 0.0
dict for {name net} $roots {
    dict set figures $name [branch_figures $net]
    set latest [expr {max($latest, [lindex [dict get $figures $name] 3])}]
    utl::info FLW 951 [format "Branch %-5s %5d sinks, insertion %.3f / %.3f / %.3f ns" $name {*}[dict get $figures $name]]
}
utl::info FLW 952 [format "Latest pin %.3f ns, window %.2f ns" $latest $window]

# ============================================================================
# Padding
# ============================================================================

# Whole branches first, with small clock buffers of about 0.3 ns each at the
# slow corner; the kit's delay cells took 0.9 to 1.5 ns, too coarse for the
# skew limit
dict for {name net} $roots {
    for {set step 0} {$step < 12} {incr step} {
        lassign [branch_figures $net] count earliest mean last
        if {$earliest >= $latest - $window - 0.05} {
            break
        }
        pad_branch $net sky130_fd_sc_hd__clkbuf_2
        estimate_parasitics -placement
        set after [branch_figures $net]
        utl::info FLW 955 [format "Branch %-5s %.3f to %.3f ns, %.3f to %.3f ns with one more buffer" $name $earliest $last [lindex $after 1] [lindex $after 3]]
        if {[lindex $after 3] > $latest} {
            unpad_branch $net
            break
        }
    }
}

# Then the subtrees below each branch root
dict for {name net} $roots {
    balance_subtrees $net $latest $window
    dict set figures $name [branch_figures $net]
    utl::info FLW 953 [format "Branch %-5s %5d sinks, insertion %.3f / %.3f / %.3f ns after padding" $name {*}[dict get $figures $name]]
}

# ============================================================================
# Leaves
# ============================================================================

# Last the leaf nets, against the same latest pin
balance_leaves [dict values $roots] $window $latest
global_connect
