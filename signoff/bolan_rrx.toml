# ----------------------------------------------------------------------------
# bolan_rrx.toml
# Sign-off configuration of the bolan_rrx level
# ----------------------------------------------------------------------------

include = "signoff/bolan_rrx.limits.toml"
design  = "design.json"

# 78,000 cells: every tool gets three times its usual time
patience = 3

# The flow's work folder; the Makefile's own is build/flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/sky130hd/bolan_rrx/base/1_2_yosys.v"
# The repair on the final database (make eco) writes the final results
odb   = "$flow/results/sky130hd/bolan_rrx/eco/6_final.odb"
gds   = "$flow/results/sky130hd/bolan_rrx/eco/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Window SRAM
# ============================================================================

# The flow's copy of the LEF gives every input pin an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "The SRAM's Liberty limits these pins to 0.04 ns, the last point of its own tables, which no kit cell drives; they are held to the SDC's 1.0 ns instead, over which the macro's setup and hold tables are flat."

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops become scan flops at the floorplan and the eight chains are strung by location after global placement."

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain."

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "In scan mode each reset bypasses its synchronizer so that the tester controls it, and it is held inactive while shifting."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb*req_q", "u_apb*ack_q", "u_core_rst*stage2_q"]
reason = "The bridge's request and acknowledge of its four-phase handshake, and the core domain's reset state, each pass a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_apb*reg_write", "u_apb*reg_addr", "u_apb*reg_wdata"]
reason = "The APB side holds the access while its request is high, and the core side reads it only once the synchronized request has risen."

[[crossing]]
scheme = "qualified"
from   = ["u_apb*rdata_hold_q", "u_apb*err_hold_q"]
reason = "The core side holds the read data and error while its acknowledge is high, and the APB side takes them only once the synchronized acknowledge has risen."

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers sit at word addresses, so address bits 1:0 are ignored (bolan_rrx interface, section 6.1)."

# ============================================================================
# Testbench
# ============================================================================

# The top-level testbench with the regenerator's end-of-burst timing checks
# bound into the units (specification, section 4.3) and a check that every
# regional clock gate stays closed during a core reset (section 6.3). The
# design's own bench may not reach inside the design, so these checks run
# with coverage, and are absent from the mutant runs, which read the design
# flattened.
[[extra_bench]]
top       = "bolan_rrx_tb"
files     = ["tb/bolan_rrx_port_checks.sv", "tb/bolan_rrx_tb.sv", "tb/regen_timing_checks.sv", "tb/gate_reset_checks.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=workload",
  "+test=timing_sweep",
  "+test=doppler",
  "+test=boundary",
  "+test=residual_paced",
  "+test=sidelobe",
  "+test=detection",
  "+test=reset_core",
  "+test=backpressure",
  "+test=apb_errors"
]

# ============================================================================
# Release views
# ============================================================================

# Written by make handoff and copied by make release-views
[[rebuilt]]
committed = "release/bolan_rrx.lef"
built     = "build/handoff/bolan_rrx.lef"

[[rebuilt]]
committed = "release/bolan_rrx.*.lib"
built     = "build/handoff/bolan_rrx.*.lib"

[[rebuilt]]
committed = "release/bolan_rrx.pins.csv"
built     = "build/handoff/bolan_rrx.pins.csv"
