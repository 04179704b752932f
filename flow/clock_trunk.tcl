# ----------------------------------------------------------------------------
# clock_trunk.tcl
# core_clk trunk and branches from the entry to the gates, apb_clk entry
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] cell_padding.tcl]
source [file join [file dirname [info script]] clock_place.tcl]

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

proc gate_clock_pin {name} {
    return [[[ord::get_db_block] findInst "$name/u_cell"] findITerm CLK]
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

# A buffer beside the root mux drives the trunk north to the hub, where the
# correlator's gate and the branch drivers sit
set corr_box [[$block findInst u_gate_corr/u_cell] getBBox]
set hub_x [ord::dbu_to_microns [$corr_box xMin]]
set hub_y [ord::dbu_to_microns [$corr_box yMin]]

set root_loads {}
foreach pin [$root_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend root_loads $pin
    }
}

set hub_net [trunk_buffer clock_trunk_entry $entry_x [expr {$bottom + 8.0}] $root_net]
foreach pin $root_loads {
    move_load $pin $hub_net
}

# ============================================================================
# Branches
# ============================================================================

# One driver at the hub for each far gate; the window branch runs north
# through the central gap of the south macro row
foreach name {u_gate_est u_gate_ctl u_gate_win} {
    set branch [string map {u_gate_ clock_branch_} $name]
    set drive_net [trunk_buffer ${branch}_drive [expr {$hub_x + 12.0}] $hub_y $hub_net]
    move_load [gate_clock_pin $name] $drive_net
}

# ============================================================================
# Ungated branch
# ============================================================================

# Everything on the hub net but the correlator's gate and the branch
# drivers moves to the ungated branch, whose tree the clock tree step builds
set free_net [trunk_buffer clock_branch_free_drive [expr {$hub_x + 24.0}] $hub_y $hub_net]
foreach pin [$hub_net getITerms] {
    set inst_name [[$pin getInst] getName]
    if {![$pin isInputSignal]} {
        continue
    }
    if {$inst_name eq "u_gate_corr/u_cell" || [string match "clock_branch_*" $inst_name]} {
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
# Wires and protection
# ============================================================================

# The trunk and branch nets route at double width and spacing
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set trunk_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match "clock_trunk_*_net" $name] || [string match "clock_branch_*_net" $name]} {
        if {$name ne "clock_branch_free_drive_net"} {
            lappend trunk_nets $net
        }
    }
}
lappend trunk_nets $root_net $apb_net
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

# The tree step builds trees only on the nets listed, so the trunk above
# the gates stays as placed here
set tree_nets [list [$free_net getName] [$apb_net getName]]
foreach name {u_gate_corr u_gate_win u_gate_est u_gate_ctl} {
    lappend tree_nets [[[[$block findInst "$name/u_cell"] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -clk_nets $tree_nets]
utl::info FLW 938 "Clock trees on $tree_nets"
