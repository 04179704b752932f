# ----------------------------------------------------------------------------
# legalize.tcl
# Fence release and padding before detailed placement
# ----------------------------------------------------------------------------

# The detailed placer crashes (SIGSEGV in PlacementDRC::checkPadding) on an
# exclusive region with cell padding. Global placement and repair have put
# the correlator's cells in its fence by now, so the fence is released and
# legalization moves them 2 um on average.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] cell_padding.tcl]

# ============================================================================
# Synchronizers
# ============================================================================

# The net between a synchronizer's two stages stays unbuffered, so the first
# stage is put beside the second before every legalization. The crossing
# into the first stage is bounded by the constraints' max delay instead.
foreach inst [$block getInsts] {
    set output [$inst findITerm Q]
    if {![string match "*stage1_q*" [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set second ""
    foreach pin [[$output getNet] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "D"} {
            set second [$pin getInst]
        }
    }
    if {$second eq "" || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set box [$second getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

# The detailed placer can still move a first stage away from its second in
# a crowded row: at ten threads, with the regions of regions.tcl, it left
# u_apb/u_req_sync/stage1_q 37 um away. After legalization such a stage goes
# to the free site nearest the second stage.
proc place_synchronizers {} {
    source [file join $::flow_dir clock_place.tcl]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm Q]
        if {![string match "*stage1_q*" [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach pin [[$output getNet] getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "D"} {
                continue
            }
            set box [[$pin getInst] getBBox]
            set first [$inst getBBox]
            if {abs([$first xMin] - [$box xMax]) + abs([$first yMin] - [$box yMin]) <= [ord::microns_to_dbu 10.0]} {
                continue
            }
            $inst setPlacementStatus UNPLACED
            place_fixed $inst [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    utl::info FLW 925 "$moved synchronizer first stages put beside their second stage"
}
set ::flow_dir [file dirname [info script]]
