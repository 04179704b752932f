# ----------------------------------------------------------------------------
# post_cts.tcl
# Port budgets from the built tree, then timing repair
# ----------------------------------------------------------------------------

# The SRAM subtree's roots join the window gate below the tree step's root
set block [ord::get_db_block]
set gate_net [[[$block findInst u_gate_win/u_cell] findITerm GCLK] getNet]
foreach inst [$block getInsts] {
    if {[string match "clock_sram_root_*" [$inst getName]]} {
        [$inst findITerm A] connect $gate_net
    }
}

source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] clock_repeat.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_scan.tcl]

# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again before any repair
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper

source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
place_synchronizers
check_placement -verbose
estimate_parasitics -placement
