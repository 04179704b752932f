# ----------------------------------------------------------------------------
# eco_clock_check.tcl
# Register clock pins over the typical slew target
# ----------------------------------------------------------------------------

# eco.tcl runs this in a session of its own, with the typical corner alone
# loaded, since the multi-corner session of the stage reports a pin's slew
# at its slowest corner only. Writes "net pin slew driver-input-slew" lines to ECO_CLOCK_PINS.

foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set target $::env(ECO_CLOCK_SLEW)
set lines {}
set count 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
    if {[string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        utl::error FLW 818 "No slew for [get_full_name $pin]: '$slew'"
    }
    incr count
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} {
        set net [get_nets -of_objects $pin]
        # Slew at the input of the net's driver, where it has one
        set ramp -1
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} {
            set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            if {[llength $inputs] == 1} {
                set ramp [get_property $inputs slew_max]
            }
        }
        lappend lines [format "%s %s %.4f %.4f" [get_full_name $net] [get_full_name $pin] $slew $ramp]
    }
}
if {$count == 0} {
    utl::error FLW 817 "No register clock pin found"
}
set channel [open $::env(ECO_CLOCK_PINS) w]
puts -nonewline $channel [join $lines \n]
close $channel
utl::info FLW 816 [format "Typical corner: %d of %d register clock pins over %.3f ns, worst %.3f ns" \
    [llength $lines] $count $target $worst]
