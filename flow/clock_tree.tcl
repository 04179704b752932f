# ----------------------------------------------------------------------------
# clock_tree.tcl
# Three-stage core_clk trees below the gates and groups
# ----------------------------------------------------------------------------

# The tree builder lays a binary H-tree over each net's sink clusters and
# buffers every second or third branching level, so the correlator had five
# clkbuf_16 stages below its gate, two of them with a fanout of 2 to 4, at
# 0.41 to 0.59 ns each at the slow corner. A stage's delay there is about
# 0.3 ns plus 1.1 ns per pF, so fewer stages with a larger fanout are
# faster. Each tree is built here with at most three stages: leaf drivers
# at the centres of sink clusters, level drivers at the centres of groups
# of leaves, and root drivers beside a gate, each for one part of the
# level drivers (specification, section 7.2).
set ::tree_leaf_size  14
set ::tree_level_size 12
set ::tree_root_size  6
set ::tree_master     sky130_fd_sc_hd__clkbuf_16

# Splits items {x y payload} into count parts of equal size, halving along
# the longer side of their bounding box
proc tree_partition {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set first_count [expr {$count / 2}]
    set split [expr {int(round([llength $items] * double($first_count) / $count))}]
    set split [expr {max(1, min([llength $items] - 1, $split))}]
    return [concat [tree_partition [lrange $sorted 0 $split-1] $first_count] \
                   [tree_partition [lrange $sorted $split end] [expr {$count - $first_count}]]]
}

proc tree_centre {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A clock buffer whose output drives the pins of items; placed at (x, y)
# for the detailed placer to legalize, or fixed there
proc tree_buffer {name items x y fixed} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $items {
        set pin [lindex $item 2]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
    if {$fixed} {
        place_fixed $inst $x $y
    } else {
        set x [expr {round($x / $::site_width) * $::site_width}]
        set y [expr {round($y / $::row_height) * $::row_height}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
    }
    return $inst
}

# One level: the items split into parts of at most size, each part with a
# buffer at its centre; gives the buffers' inputs as new items
proc tree_level {items size prefix} {
    set parts [tree_partition $items [expr {int(ceil([llength $items] / double($size)))}]]
    set index 0
    set inputs {}
    foreach part $parts {
        lassign [tree_centre $part] x y
        set inst [tree_buffer ${prefix}_$index $part $x $y 0]
        lappend inputs [list $x $y [$inst findITerm A]]
        incr index
    }
    return $inputs
}

# Builds the tree of one net. A gate gets root drivers beside it, since its
# own drive is weak; a buffer at the top of a group drives the level or leaf
# drivers itself when there are few.
proc build_tree {net prefix} {
    set driver [$net getFirstOutput]
    set gate [string match "*sdlclkp*" [[[$driver getInst] getMaster] getName]]
    set items {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lassign [pin_center $pin] x y
            lappend items [list $x $y $pin]
        }
    }
    set sinks [llength $items]
    set items [tree_level $items $::tree_leaf_size ${prefix}_leaf]
    set leaves [llength $items]
    if {[llength $items] > ($gate ? $::tree_root_size : $::tree_level_size)} {
        set items [tree_level $items $::tree_level_size ${prefix}_level]
    }
    set levels [llength $items]
    set roots 0
    if {$gate} {
        lassign [pin_center $driver] source_x source_y
        set parts [tree_partition $items [expr {int(ceil([llength $items] / double($::tree_root_size)))}]]
        set offset 8.0
        set tops {}
        foreach part $parts {
            set inst [tree_buffer ${prefix}_root_$roots $part [expr {$source_x + $offset}] [expr {$source_y - 2 * $::row_height}] 1]
            lappend tops [list 0 0 [$inst findITerm A]]
            set offset [expr {$offset + 8.0}]
            incr roots
        }
        set items $tops
    }
    foreach item $items {
        [lindex $item 2] connect $net
    }
    utl::info FLW 819 [format "%s: %d sinks, %d leaf, %d level and %d root drivers" \
        [$net getName] $sinks $leaves [expr {$levels == $leaves ? 0 : $levels}] $roots]
}
