# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of bolan_rrx
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 12.121 [get_ports core_clk]
create_clock -name apb_clk  -period 25.000 [get_ports apb_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the root muxes pass core_clk and apb_clk
set_case_analysis 0 [get_ports scan_mode]

if {![info exists ::env(SCAN_EN_FREE)]} {
    # Functional mode: scan flops take D. The flow leaves scan_en free so
    # that hold repair also covers the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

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
# Core clock interfaces
# ============================================================================

set core_outside [at_mean_arrival core_clk]

# Samples from the channelizer
set_input_delay  {*}$core_outside -max 4.8 [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core_outside -max 4.8 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# Residual to the demodulator
set_input_delay  {*}$core_outside -max 4.8 [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4.8 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data[*]}]

# Reports to the gateway controller
set_input_delay  {*}$core_outside -max 6.6 [get_ports rpt_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 6.6 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# Scan chains 0 to 6 and the enable, at 40% of the period
set_input_delay  {*}$core_outside -max 4.85 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_outside -min 0.0  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]

if {[info exists ::env(SCAN_EN_FREE)]} {
    # The flow leaves scan_en free only so that hold repair covers the
    # shift paths. Its setup belongs to the shift mode, at the scan_clk
    # period, so the flow does not repair it against core_clk.
    set_false_path -setup -from [get_ports scan_en]
}
set_output_delay {*}$core_outside -max 4.85 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ============================================================================
# APB clock interfaces
# ============================================================================

set apb_outside [at_mean_arrival apb_clk]

# APB3 slave
set_input_delay  {*}$apb_outside -max 12.5 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_outside -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 12.5 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chain 7 runs on the apb_clk tree
set_input_delay  {*}$apb_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside -min 0.0  [get_ports {scan_in[7]}]

if {[info exists ::env(SCAN_EN_FREE)]} {
    # The flow never reads the shift mode, where these inputs count from the
    # mean scan_clk arrival of both trees and the apb_clk tree's flops take
    # scan_clk later (hold -0.234 ns from scan_in[7], run record R05). The
    # flow's hold repair gives them 0.4 ns more.
    set_input_delay {*}$apb_outside -min -0.4 [get_ports {scan_in[7] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
}
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0  [get_ports {scan_out[7]}]

# ============================================================================
# Resets
# ============================================================================

# Both resets are asserted asynchronously and released through a two-stage
# synchronizer in their own domain. The port delay to those stages is bounded
# to half a core_clk period, and the hold check is dropped.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# ============================================================================
# Crossings between apb_clk and core_clk
# ============================================================================

# The clocks are asynchronous. The bridge holds its address, data and
# direction under a four-phase handshake whose request and acknowledge pass
# two-stage synchronizers, so every crossing path is bounded to one core_clk
# period and has no hold check.
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
