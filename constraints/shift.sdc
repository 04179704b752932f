# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of bolan_rrx
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: the root muxes pass scan_clk to both trees
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every scan flop takes its scan input and every gate is open
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and limits
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM limits its address and mask pins to 0.04 ns, which no cell meets.
# The flow reads a Liberty copy without that limit, and this one holds
# every net, the macro pins among them.
set_max_transition 1.0 [current_design]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its delay arcs carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Its setup (0.103 ns) and hold (-0.056 ns) checks are typical values too.
# The kit's dfxtp_1 needs 2.4 to 2.5 times its typical setup at ss 100C
# 1.60 V, and its negative typical hold reaches zero or above at ff -40C
# 1.95 V. The macro's clock pins therefore carry 0.155 ns more setup
# uncertainty (its setup taken at 2.5 times the typical) and 0.056 ns more
# hold uncertainty (its hold taken at zero) than the clocks.
set sram_cells [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "direction == input && name =~ clk*"]
set_clock_uncertainty -setup 0.505 $sram_clock_pins
set_clock_uncertainty -hold  0.106 $sram_clock_pins

# ============================================================================
# Scan clock interfaces
# ============================================================================

set scan_outside [at_mean_arrival scan_clk]

set timed_inputs [get_ports {scan_in[*] smp_valid smp_data[*] res_ready rpt_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set timed_outputs [all_outputs]

# Every data port at 40% of the shift period
set_input_delay  {*}$scan_outside -max 16.0 $timed_inputs
set_input_delay  {*}$scan_outside -min 0.0  $timed_inputs
set_output_delay {*}$scan_outside -max 16.0 $timed_outputs
set_output_delay {*}$scan_outside -min 0.0  $timed_outputs

# ============================================================================
# Resets
# ============================================================================

# In scan mode each reset bypasses its synchronizer and reaches every flop of
# its tree directly. It is held inactive while shifting, so the port delay is
# bounded to half the shift period and the hold check is dropped.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
