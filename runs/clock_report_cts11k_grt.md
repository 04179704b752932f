# bolan_rrx per-region clock report

The figures below were measured on the tree step database of cts_11k (4_cts.odb).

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

The database is not routed and shows a built clock tree, with 2354 buffers on the core_clk tree. The structure of the trees is the same in both modes and at both corners, and is listed below.

| Figure                                                                        | Measured                                                                                                                       | Limit           | Result |
| ----------------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------------------------------ | --------------- | ------ |
| core_clk flops behind a regional gate                                         | 96.1% (12726 of 13240)                                                                                                         | at least 85.0%  | PASS   |
| Register and macro clock pins on neither tree                                 | 0 pins                                                                                                                         | at most 0 pins  | PASS   |
| Antenna diodes on the clock trees                                             | 0 pins                                                                                                                         |                 | info   |
| Other loads on the clock trees                                                | 0 pins                                                                                                                         | at most 0 pins  | PASS   |
| Balancing buffers in the trees                                                | 46 cells (10 below clock_branch_free_drive, 33 below u_gate_win/u_cell, 1 below u_gate_corr/u_cell, 2 below u_gate_ctl/u_cell) |                 | info   |
| Enable depth of the correlator gate, cells from flop Q to GATE                | 0 cells (from u_gate_corr/en_q$_DFF_PN1_)                                                                                      | at most 3 cells | PASS   |
| Enable depth of the window gate, cells from flop Q to GATE                    | 0 cells (from u_gate_win/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |
| Enable depth of the estimator and regenerator gate, cells from flop Q to GATE | 0 cells (from u_gate_est/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |
| Enable depth of the control gate, cells from flop Q to GATE                   | 0 cells (from u_gate_ctl/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |

## 2 func mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the func mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                                     | Limit           | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------------ | --------------- | ------ |
| Largest clock slew, over 15743 clock input pins                      | 0.720 ns (at clock_sram_column47/A; 0 pins over)                                                             | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.519 ns                                                                                                     |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.523 ns                                                                                                     | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.941 ns                                                                                                     | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.129 ns                                                                                                     | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.159 ns                                                                                                     | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 3.819 ns (at u_corr/gen_unit[1].u_energy/u_power/power[17]$_DFF_P_/CLK)                                      | at most 3.5 ns  | MISS   |
| core_clk tree skew (core_clk)                                        | 0.448 ns (u_win/gen_bank[1].u_bank/u_sram/clk1 to u_corr/gen_unit[1].u_energy/u_power/power[17]$_DFF_P_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.772 ns (from the apb_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                                       |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.384 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                              | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.384 ns                                                                                                     |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 3.162 ns                                                                                                     |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.782 ns                                                                                                    |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 2.760 ns                                                                                                     |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 7.491 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                                 | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 7.893 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                                  | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 8.179 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                                  | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 8.077 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                                  | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 3.575 | 3.674 | 3.819 | 0.243 |
| window                    | u_gate_win  | 903   | 16         | 3.371 | 3.550 | 3.727 | 0.356 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 3.477 | 3.563 | 3.611 | 0.134 |
| control                   | u_gate_ctl  | 1188  | 0          | 3.577 | 3.663 | 3.721 | 0.144 |
| ungated core_clk          | -           | 514   | 0          | 3.501 | 3.613 | 3.699 | 0.199 |
| apb_clk tree              | -           | 87    | 0          | 2.388 | 2.454 | 2.772 | 0.384 |

## 3 shift mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the shift mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                                     | Limit          | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------------ | -------------- | ------ |
| Largest clock slew, over 15743 clock input pins                      | 0.719 ns (at clock_sram_column47/A; 0 pins over)                                                             | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 2.519 ns                                                                                                     |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 2.523 ns (from the scan_clk port, the limit is set for core_clk)                                             |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 2.940 ns (from the scan_clk port, the limit is set for core_clk)                                             |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 3.128 ns (from the scan_clk port, the limit is set for core_clk)                                             |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 3.158 ns (from the scan_clk port, the limit is set for core_clk)                                             |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 5.814 ns (from the scan_clk port, at u_corr/gen_unit[1].u_energy/u_power/power[17]$_DFF_P_/CLK)              |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.441 ns (u_win/gen_bank[5].u_bank/u_sram/clk1 to u_corr/gen_unit[1].u_energy/u_power/power[17]$_DFF_P_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 6.892 ns (from the scan_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                                      |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.382 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                              | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 3.158 ns                                                                                                     |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 2.375 ns                                                                                                     |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                             |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                             |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                             |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                             |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 5.571 | 5.670 | 5.814 | 0.243 |
| window                    | u_gate_win  | 903   | 16         | 5.373 | 5.554 | 5.745 | 0.372 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 5.471 | 5.561 | 5.610 | 0.139 |
| control                   | u_gate_ctl  | 1188  | 0          | 5.576 | 5.662 | 5.723 | 0.147 |
| ungated core_clk          | -           | 514   | 0          | 5.496 | 5.603 | 5.693 | 0.197 |
| apb_clk tree              | -           | 87    | 0          | 6.510 | 6.589 | 6.892 | 0.382 |

## 4 func mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the func mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                                | Limit           | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 15743 clock input pins                      | 0.411 ns (at clock_sram_column47/A; 0 pins over)                                                        | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.205 ns                                                                                                |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.209 ns                                                                                                | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.370 ns                                                                                                | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.467 ns                                                                                                | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.483 ns                                                                                                | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 1.485 ns (at u_corr/gen_unit[1].u_energy/line[24][25]$_DFF_P_/CLK)                                      | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.207 ns (u_win/gen_bank[1].u_bank/u_sram/clk1 to u_corr/gen_unit[1].u_energy/line[24][25]$_DFF_P_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 1.154 ns (from the apb_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                                  |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.240 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                         | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.232 ns                                                                                                |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 1.225 ns                                                                                                |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.387 ns                                                                                               |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 1.069 ns                                                                                                |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 10.183 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                           | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 10.350 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                            | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 10.463 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                            | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 10.387 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                            | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 1.384 | 1.428 | 1.485 | 0.101 |
| window                    | u_gate_win  | 903   | 16         | 1.278 | 1.373 | 1.468 | 0.190 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 1.355 | 1.392 | 1.411 | 0.056 |
| control                   | u_gate_ctl  | 1188  | 0          | 1.375 | 1.412 | 1.438 | 0.063 |
| ungated core_clk          | -           | 514   | 0          | 1.351 | 1.407 | 1.441 | 0.090 |
| apb_clk tree              | -           | 87    | 0          | 0.914 | 0.958 | 1.154 | 0.240 |

## 5 shift mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the shift mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                                | Limit          | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 15743 clock input pins                      | 0.400 ns (at clock_sram_column47/A; 0 pins over)                                                        | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 0.997 ns                                                                                                |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 1.001 ns (from the scan_clk port, the limit is set for core_clk)                                        |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.163 ns (from the scan_clk port, the limit is set for core_clk)                                        |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.259 ns (from the scan_clk port, the limit is set for core_clk)                                        |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.275 ns (from the scan_clk port, the limit is set for core_clk)                                        |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 2.279 ns (from the scan_clk port, at u_corr/gen_unit[1].u_energy/line[24][25]$_DFF_P_/CLK)              |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.218 ns (u_win/gen_bank[6].u_bank/u_sram/clk0 to u_corr/gen_unit[1].u_energy/line[24][25]$_DFF_P_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.774 ns (from the scan_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                                 |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.244 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                         | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 1.229 ns                                                                                                |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 0.921 ns                                                                                                |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                        |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                        |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                        |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                        |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 2.177 | 2.221 | 2.279 | 0.102 |
| window                    | u_gate_win  | 903   | 16         | 2.061 | 2.168 | 2.257 | 0.196 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 2.151 | 2.185 | 2.204 | 0.054 |
| control                   | u_gate_ctl  | 1188  | 0          | 2.168 | 2.204 | 2.230 | 0.062 |
| ungated core_clk          | -           | 514   | 0          | 2.148 | 2.204 | 2.239 | 0.092 |
| apb_clk tree              | -           | 87    | 0          | 2.531 | 2.569 | 2.774 | 0.244 |

## 6 Items over their limits or not measured

- miss func slow: core_clk insertion delay, largest of 13256 flop and macro clock pins

The sessions took slow func 94 s, slow shift 90 s, fast func 91 s, fast shift 95 s.

Verdict: MISS (over the limits 1)
