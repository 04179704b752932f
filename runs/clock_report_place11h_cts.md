# bolan_rrx per-region clock report

The figures below were measured on the tree step database of place_11h (4_cts.odb).

Insertion delay is the late arrival of the clock's rising edge at a sink's
clock pin, counted from the clock's port, with the constraints' derates.
Skew is the largest minus the smallest insertion delay over every flop
clock pin and SRAM clock pin (clk0, clk1) of one tree. Pair skew is the
largest launch minus capture latency between registers with a timed
path, after reconvergence pessimism removal and without uncertainty.
Enable depth counts every cell between the enable flop's Q and the
gate's GATE pin, buffers and inverters included. The shift mode drives
both trees from scan_clk, so its gate arrival and insertion delay are
given without a limit. The SRAM has a typical view only, so its clock
pin load is the typical one at both corners.

## 1 Tree structure

The database is not routed and shows a built clock tree, with 4636 buffers on the core_clk tree. The structure of the trees is the same in both modes and at both corners, and is listed below.

| Figure                                                                        | Measured                                                                                                                                                           | Limit           | Result |
| ----------------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------------------------------------------------------------------ | --------------- | ------ |
| core_clk flops behind a regional gate                                         | 96.1% (12726 of 13240)                                                                                                                                             | at least 85.0%  | PASS   |
| Register and macro clock pins on neither tree                                 | 0 pins                                                                                                                                                             | at most 0 pins  | PASS   |
| Antenna diodes on the clock trees                                             | 0 pins                                                                                                                                                             |                 | info   |
| Other loads on the clock trees                                                | 0 pins                                                                                                                                                             | at most 0 pins  | PASS   |
| Balancing buffers in the trees                                                | 2251 cells (66 below clock_branch_free_drive, 456 below u_gate_win/u_cell, 943 below u_gate_corr/u_cell, 567 below u_gate_est/u_cell, 219 below u_gate_ctl/u_cell) |                 | info   |
| Enable depth of the correlator gate, cells from flop Q to GATE                | 0 cells (from u_gate_corr/en_q$_DFF_PN1_)                                                                                                                          | at most 3 cells | PASS   |
| Enable depth of the window gate, cells from flop Q to GATE                    | 0 cells (from u_gate_win/en_q$_DFF_PN1_)                                                                                                                           | at most 3 cells | PASS   |
| Enable depth of the estimator and regenerator gate, cells from flop Q to GATE | 0 cells (from u_gate_est/en_q$_DFF_PN1_)                                                                                                                           | at most 3 cells | PASS   |
| Enable depth of the control gate, cells from flop Q to GATE                   | 0 cells (from u_gate_ctl/en_q$_DFF_PN1_)                                                                                                                           | at most 3 cells | PASS   |

## 2 func mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from placement with the platform's wire RC, because the database is not routed.

The figures for the func mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                 | Limit           | Result |
| -------------------------------------------------------------------- | ---------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 18088 clock input pins                      | 1.377 ns (at clkbuf_3_5_0_clock_apb_entry_net_split1_1/A; 55 pins over)                  | at most 1.0 ns  | MISS   |
| core_clk root, port to core_clk root mux output                      | 0.556 ns                                                                                 |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.563 ns                                                                                 | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.046 ns                                                                                 | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.189 ns                                                                                 | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.229 ns                                                                                 | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 4.314 ns (at u_regen/u_product_i/sum_q[8]$_DFF_P_/CLK)                                   | at most 3.5 ns  | MISS   |
| core_clk tree skew (core_clk)                                        | 0.254 ns (u_est/strm_base[20]$_DFF_PN0_/CLK to u_regen/u_product_i/sum_q[8]$_DFF_P_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 3.427 ns (from the apb_clk port, at u_apb_rst/stage1_q$_DFF_PN0_/CLK)                    |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.555 ns (u_apb/reg_wdata[3]$_DFFE_PP_/CLK to u_apb_rst/stage1_q$_DFF_PN0_/CLK)          | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.686 ns                                                                                 |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 3.631 ns                                                                                 |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.943 ns                                                                                |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 3.176 ns                                                                                 |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 7.044 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                             | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 7.331 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                              | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 7.692 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                              | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 7.564 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                              | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 4.062 | 4.169 | 4.265 | 0.203 |
| window                    | u_gate_win  | 903   | 16         | 4.063 | 4.183 | 4.288 | 0.225 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 4.061 | 4.185 | 4.314 | 0.254 |
| control                   | u_gate_ctl  | 1188  | 0          | 4.106 | 4.156 | 4.218 | 0.112 |
| ungated core_clk          | -           | 514   | 0          | 4.100 | 4.199 | 4.308 | 0.208 |
| apb_clk tree              | -           | 87    | 0          | 2.872 | 3.212 | 3.427 | 0.555 |

## 3 shift mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from placement with the platform's wire RC, because the database is not routed.

The figures for the shift mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                 | Limit          | Result |
| -------------------------------------------------------------------- | ---------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 18088 clock input pins                      | 1.377 ns (at clkbuf_3_5_0_clock_apb_entry_net_split1_1/A; 55 pins over)                  | at most 1.0 ns | MISS   |
| scan_clk root, port to core_clk root mux output                      | 2.606 ns                                                                                 |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 2.612 ns (from the scan_clk port, the limit is set for core_clk)                         |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 3.096 ns (from the scan_clk port, the limit is set for core_clk)                         |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 3.238 ns (from the scan_clk port, the limit is set for core_clk)                         |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 3.279 ns (from the scan_clk port, the limit is set for core_clk)                         |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 6.364 ns (from the scan_clk port, at u_regen/u_product_i/sum_q[8]$_DFF_P_/CLK)           |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.254 ns (u_est/strm_base[20]$_DFF_PN0_/CLK to u_regen/u_product_i/sum_q[8]$_DFF_P_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 6.920 ns (from the scan_clk port, at u_apb_rst/stage1_q$_DFF_PN0_/CLK)                   |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.555 ns (u_apb/reg_wdata[3]$_DFFE_PP_/CLK to u_apb_rst/stage1_q$_DFF_PN0_/CLK)          | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 3.631 ns                                                                                 |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 2.786 ns                                                                                 |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                         |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                         |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                         |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                         |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 6.112 | 6.218 | 6.315 | 0.203 |
| window                    | u_gate_win  | 903   | 16         | 6.112 | 6.232 | 6.337 | 0.225 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 6.110 | 6.234 | 6.364 | 0.254 |
| control                   | u_gate_ctl  | 1188  | 0          | 6.156 | 6.206 | 6.268 | 0.112 |
| ungated core_clk          | -           | 514   | 0          | 6.149 | 6.249 | 6.357 | 0.208 |
| apb_clk tree              | -           | 87    | 0          | 6.365 | 6.706 | 6.920 | 0.555 |

## 4 func mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from placement with the platform's wire RC, because the database is not routed.

The figures for the func mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                            | Limit           | Result |
| -------------------------------------------------------------------- | --------------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 18088 clock input pins                      | 0.727 ns (at clkbuf_3_5_0_clock_apb_entry_net_split1_1/A; 0 pins over)                              | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.220 ns                                                                                            |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.227 ns                                                                                            | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.415 ns                                                                                            | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.490 ns                                                                                            | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.513 ns                                                                                            | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 1.670 ns (at u_regen/u_product_i/sum_q[8]$_DFF_P_/CLK)                                              | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.128 ns (u_win/u_residual/reserved_q[1]$_DFF_PN0_/CLK to u_regen/u_product_i/sum_q[8]$_DFF_P_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 1.333 ns (from the apb_clk port, at u_apb_rst/stage1_q$_DFF_PN0_/CLK)                               |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.223 ns (u_apb/reg_wdata[3]$_DFFE_PP_/CLK to u_apb_rst/stage1_q$_DFF_PN0_/CLK)                     | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.270 ns                                                                                            |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 1.397 ns                                                                                            |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.360 ns                                                                                           |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 1.221 ns                                                                                            |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 10.015 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                       | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 10.143 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                        | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 10.302 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                        | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 10.204 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                        | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 1.559 | 1.599 | 1.636 | 0.077 |
| window                    | u_gate_win  | 903   | 16         | 1.542 | 1.593 | 1.638 | 0.096 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 1.576 | 1.617 | 1.670 | 0.094 |
| control                   | u_gate_ctl  | 1188  | 0          | 1.566 | 1.587 | 1.612 | 0.045 |
| ungated core_clk          | -           | 514   | 0          | 1.576 | 1.619 | 1.657 | 0.081 |
| apb_clk tree              | -           | 87    | 0          | 1.110 | 1.249 | 1.333 | 0.223 |

## 5 shift mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from placement with the platform's wire RC, because the database is not routed.

The figures for the shift mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                            | Limit          | Result |
| -------------------------------------------------------------------- | --------------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 18088 clock input pins                      | 0.727 ns (at clkbuf_3_5_0_clock_apb_entry_net_split1_1/A; 0 pins over)                              | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 1.034 ns                                                                                            |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 1.040 ns (from the scan_clk port, the limit is set for core_clk)                                    |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.228 ns (from the scan_clk port, the limit is set for core_clk)                                    |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.304 ns (from the scan_clk port, the limit is set for core_clk)                                    |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.326 ns (from the scan_clk port, the limit is set for core_clk)                                    |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 2.483 ns (from the scan_clk port, at u_regen/u_product_i/sum_q[8]$_DFF_P_/CLK)                      |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.128 ns (u_win/u_residual/reserved_q[1]$_DFF_PN0_/CLK to u_regen/u_product_i/sum_q[8]$_DFF_P_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.707 ns (from the scan_clk port, at u_apb_rst/stage1_q$_DFF_PN0_/CLK)                              |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.223 ns (u_apb/reg_wdata[3]$_DFFE_PP_/CLK to u_apb_rst/stage1_q$_DFF_PN0_/CLK)                     | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 1.397 ns                                                                                            |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 1.066 ns                                                                                            |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                    |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                    |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                    |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                    |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 2.372 | 2.412 | 2.449 | 0.077 |
| window                    | u_gate_win  | 903   | 16         | 2.356 | 2.406 | 2.452 | 0.096 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 2.389 | 2.431 | 2.483 | 0.094 |
| control                   | u_gate_ctl  | 1188  | 0          | 2.380 | 2.400 | 2.425 | 0.045 |
| ungated core_clk          | -           | 514   | 0          | 2.389 | 2.432 | 2.470 | 0.081 |
| apb_clk tree              | -           | 87    | 0          | 2.484 | 2.623 | 2.707 | 0.223 |

## 6 Items over their limits or not measured

- miss func slow: Largest clock slew, over 18088 clock input pins
- miss func slow: core_clk insertion delay, largest of 13256 flop and macro clock pins
- miss shift slow: Largest clock slew, over 18088 clock input pins

The sessions took slow func 25 s, slow shift 25 s, fast func 25 s, fast shift 22 s.

Verdict: MISS (over the limits 3)
