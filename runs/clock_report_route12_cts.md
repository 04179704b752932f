# bolan_rrx per-region clock report

The figures below were measured on /var/cache/bolan_rrx/r12/build/flow/results/sky130hd/bolan_rrx/base/4_cts.odb.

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

The database holds neither wires nor route guides for the clock nets, so their wire length by layer is not listed.

## 2 func mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from placement with the platform's wire RC, because the database is not routed.

The figures for the func mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                                                    | Limit           | Result |
| -------------------------------------------------------------------- | --------------------------------------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 15743 clock input pins                      | 0.603 ns (at clkbuf_3_5_0_clock_win_strip_1_net_split1_1/A; 0 pins over)                                                    | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.556 ns                                                                                                                    |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.563 ns                                                                                                                    | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.046 ns                                                                                                                    | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.189 ns                                                                                                                    | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.229 ns                                                                                                                    | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 3.920 ns (at u_corr/gen_unit[1].u_energy/u_power/middle_row[0][10]$_DFF_P_/CLK)                                             | at most 3.5 ns  | MISS   |
| core_clk tree skew (core_clk)                                        | 0.474 ns (u_win/u_residual/remain_q[11]$_DFF_PN0_/CLK to u_corr/gen_unit[1].u_energy/u_power/middle_row[0][10]$_DFF_P_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.726 ns (from the apb_clk port, at u_apb/apb_prdata[20]$_SDFF_PN0_/CLK)                                                    |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.187 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/apb_prdata[20]$_SDFF_PN0_/CLK)                                           | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.242 ns                                                                                                                    |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 3.274 ns                                                                                                                    |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.577 ns                                                                                                                   |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 2.854 ns                                                                                                                    |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 7.383 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                                                | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 7.889 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                                                 | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 8.228 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                                                 | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 8.112 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                                                 | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 3.671 | 3.773 | 3.920 | 0.250 |
| window                    | u_gate_win  | 903   | 16         | 3.446 | 3.625 | 3.737 | 0.291 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 3.594 | 3.690 | 3.739 | 0.145 |
| control                   | u_gate_ctl  | 1188  | 0          | 3.634 | 3.733 | 3.806 | 0.171 |
| ungated core_clk          | -           | 514   | 0          | 3.609 | 3.680 | 3.837 | 0.228 |
| apb_clk tree              | -           | 87    | 0          | 2.539 | 2.637 | 2.726 | 0.187 |

## 3 shift mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from placement with the platform's wire RC, because the database is not routed.

The figures for the shift mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                                                    | Limit          | Result |
| -------------------------------------------------------------------- | --------------------------------------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 15743 clock input pins                      | 0.603 ns (at clkbuf_3_5_0_clock_win_strip_1_net_split1_1/A; 0 pins over)                                                    | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 2.606 ns                                                                                                                    |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 2.612 ns (from the scan_clk port, the limit is set for core_clk)                                                            |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 3.096 ns (from the scan_clk port, the limit is set for core_clk)                                                            |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 3.238 ns (from the scan_clk port, the limit is set for core_clk)                                                            |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 3.279 ns (from the scan_clk port, the limit is set for core_clk)                                                            |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 5.970 ns (from the scan_clk port, at u_corr/gen_unit[1].u_energy/u_power/middle_row[0][10]$_DFF_P_/CLK)                     |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.474 ns (u_win/u_residual/remain_q[11]$_DFF_PN0_/CLK to u_corr/gen_unit[1].u_energy/u_power/middle_row[0][10]$_DFF_P_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 6.220 ns (from the scan_clk port, at u_apb/apb_prdata[20]$_SDFF_PN0_/CLK)                                                   |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.187 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/apb_prdata[20]$_SDFF_PN0_/CLK)                                           | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 3.274 ns                                                                                                                    |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 2.463 ns                                                                                                                    |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                                            |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                                            |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                                            |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                                            |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 5.720 | 5.822 | 5.970 | 0.250 |
| window                    | u_gate_win  | 903   | 16         | 5.496 | 5.675 | 5.787 | 0.291 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 5.644 | 5.739 | 5.789 | 0.145 |
| control                   | u_gate_ctl  | 1188  | 0          | 5.684 | 5.783 | 5.855 | 0.171 |
| ungated core_clk          | -           | 514   | 0          | 5.659 | 5.730 | 5.886 | 0.228 |
| apb_clk tree              | -           | 87    | 0          | 6.033 | 6.130 | 6.220 | 0.187 |

## 4 func mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from placement with the platform's wire RC, because the database is not routed.

The figures for the func mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                                             | Limit           | Result |
| -------------------------------------------------------------------- | -------------------------------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 15743 clock input pins                      | 0.315 ns (at clkbuf_3_5_0_clock_win_strip_1_net_split1_1/A; 0 pins over)                                             | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.220 ns                                                                                                             |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.227 ns                                                                                                             | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.415 ns                                                                                                             | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.490 ns                                                                                                             | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.513 ns                                                                                                             | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 1.521 ns (at u_corr/gen_unit[1].u_energy/u_power/middle_row[0][10]$_DFF_P_/CLK)                                      | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.210 ns (u_win/gen_bank[6].u_bank/u_sram/clk0 to u_corr/gen_unit[1].u_energy/u_power/middle_row[0][10]$_DFF_P_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 1.088 ns (from the apb_clk port, at u_apb/apb_prdata[24]$_SDFF_PN0_/CLK)                                             |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.096 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/apb_prdata[24]$_SDFF_PN0_/CLK)                                    | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.109 ns                                                                                                             |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 1.269 ns                                                                                                             |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.249 ns                                                                                                            |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 1.105 ns                                                                                                             |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 10.135 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                                        | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 10.346 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                                         | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 10.492 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                                         | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 10.402 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                                         | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 1.417 | 1.461 | 1.521 | 0.104 |
| window                    | u_gate_win  | 903   | 16         | 1.311 | 1.395 | 1.450 | 0.139 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 1.402 | 1.442 | 1.462 | 0.060 |
| control                   | u_gate_ctl  | 1188  | 0          | 1.400 | 1.440 | 1.469 | 0.069 |
| ungated core_clk          | -           | 514   | 0          | 1.393 | 1.433 | 1.495 | 0.102 |
| apb_clk tree              | -           | 87    | 0          | 0.991 | 1.041 | 1.088 | 0.096 |

## 5 shift mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from placement with the platform's wire RC, because the database is not routed.

The figures for the shift mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                                             | Limit          | Result |
| -------------------------------------------------------------------- | -------------------------------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 15743 clock input pins                      | 0.315 ns (at clkbuf_3_5_0_clock_win_strip_1_net_split1_1/A; 0 pins over)                                             | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 1.034 ns                                                                                                             |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 1.040 ns (from the scan_clk port, the limit is set for core_clk)                                                     |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.228 ns (from the scan_clk port, the limit is set for core_clk)                                                     |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.304 ns (from the scan_clk port, the limit is set for core_clk)                                                     |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.326 ns (from the scan_clk port, the limit is set for core_clk)                                                     |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 2.334 ns (from the scan_clk port, at u_corr/gen_unit[1].u_energy/u_power/middle_row[0][10]$_DFF_P_/CLK)              |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.210 ns (u_win/gen_bank[6].u_bank/u_sram/clk0 to u_corr/gen_unit[1].u_energy/u_power/middle_row[0][10]$_DFF_P_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.462 ns (from the scan_clk port, at u_apb/apb_prdata[24]$_SDFF_PN0_/CLK)                                            |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.096 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/apb_prdata[24]$_SDFF_PN0_/CLK)                                    | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 1.269 ns                                                                                                             |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 0.950 ns                                                                                                             |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                                     |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                                     |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                                     |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                                     |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 2.230 | 2.274 | 2.334 | 0.104 |
| window                    | u_gate_win  | 903   | 16         | 2.124 | 2.208 | 2.263 | 0.139 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 2.215 | 2.255 | 2.275 | 0.060 |
| control                   | u_gate_ctl  | 1188  | 0          | 2.213 | 2.253 | 2.282 | 0.069 |
| ungated core_clk          | -           | 514   | 0          | 2.206 | 2.246 | 2.309 | 0.102 |
| apb_clk tree              | -           | 87    | 0          | 2.366 | 2.416 | 2.462 | 0.096 |

## 6 Items over their limits or not measured

- miss func slow: core_clk insertion delay, largest of 13256 flop and macro clock pins

The sessions took slow func 18 s, slow shift 16 s, fast func 17 s, fast shift 16 s.

Verdict: MISS (over the limits 1)
