# bolan_rrx per-region clock report

The figures below were measured on eco_12c's final database (build/flow/results/sky130hd/bolan_rrx/eco/6_final.odb of route_12).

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

The database is routed and shows a built clock tree, with 2354 buffers on the core_clk tree. The structure of the trees is the same in both modes and at both corners, and is listed below.

| Figure                                                                        | Measured                                                                                                                       | Limit           | Result |
| ----------------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------------------------------ | --------------- | ------ |
| core_clk flops behind a regional gate                                         | 96.1% (12726 of 13240)                                                                                                         | at least 85.0%  | PASS   |
| Register and macro clock pins on neither tree                                 | 0 pins                                                                                                                         | at most 0 pins  | PASS   |
| Antenna diodes on the clock trees                                             | 35 pins                                                                                                                        |                 | info   |
| Other loads on the clock trees                                                | 0 pins                                                                                                                         | at most 0 pins  | PASS   |
| Balancing buffers in the trees                                                | 46 cells (10 below clock_branch_free_drive, 33 below u_gate_win/u_cell, 1 below u_gate_corr/u_cell, 2 below u_gate_ctl/u_cell) |                 | info   |
| Enable depth of the correlator gate, cells from flop Q to GATE                | 0 cells (from u_gate_corr/en_q$_DFF_PN1_)                                                                                      | at most 3 cells | PASS   |
| Enable depth of the window gate, cells from flop Q to GATE                    | 0 cells (from u_gate_win/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |
| Enable depth of the estimator and regenerator gate, cells from flop Q to GATE | 0 cells (from u_gate_est/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |
| Enable depth of the control gate, cells from flop Q to GATE                   | 0 cells (from u_gate_ctl/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |

The clock nets' length in um by layer, from the routed wires, is listed below. Level nets drive only clock buffers and gates, and leaf nets drive flops or macro pins.

| Region                    | Nets  | li1  | met1  | met2  | met3  | met4 | met5 | Total |
| ------------------------- | ----- | ---- | ----- | ----- | ----- | ---- | ---- | ----- |
| correlator                | level | 2331 | 560   | 2033  | 11122 | 8035 | 0    | 24081 |
| correlator                | leaf  | 5836 | 36658 | 19764 | 944   | 3    | 0    | 63206 |
| window                    | level | 703  | 738   | 859   | 9572  | 7230 | 0    | 19102 |
| window                    | leaf  | 1869 | 8530  | 3860  | 1280  | 41   | 0    | 15581 |
| estimator and regenerator | level | 343  | 319   | 1092  | 5427  | 4050 | 0    | 11232 |
| estimator and regenerator | leaf  | 2597 | 14161 | 9047  | 1033  | 61   | 0    | 26899 |
| control                   | level | 729  | 59    | 288   | 1598  | 1331 | 0    | 4005  |
| control                   | leaf  | 789  | 4919  | 3923  | 59    | 0    | 0    | 9689  |
| ungated core_clk          | level | 10   | 204   | 461   | 8247  | 5886 | 0    | 14808 |
| ungated core_clk          | leaf  | 1586 | 3999  | 3403  | 730   | 245  | 0    | 9963  |
| apb_clk tree              | level | 1    | 1     | 49    | 1106  | 2259 | 0    | 3417  |
| apb_clk tree              | leaf  | 363  | 2524  | 1845  | 95    | 28   | 0    | 4854  |

## 2 func mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were extracted by OpenRCX with rules.openrcx.sky130A.max.calibre.

The figures for the func mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                                | Limit           | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 15798 clock input pins                      | 0.843 ns (at u_apb_mux/place23490/A; 0 pins over)                                                       | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.540 ns                                                                                                |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.550 ns                                                                                                | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.011 ns                                                                                                | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.202 ns                                                                                                | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.234 ns                                                                                                | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 4.007 ns (at u_corr/gen_unit[1].u_energy/line[24][15]$_DFF_P_/CLK)                                      | at most 3.5 ns  | MISS   |
| core_clk tree skew (core_clk)                                        | 0.607 ns (u_win/gen_bank[7].u_bank/u_sram/clk1 to u_corr/gen_unit[1].u_energy/line[24][15]$_DFF_P_/CLK) | at most 0.6 ns  | MISS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.828 ns (from the apb_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                                  |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.493 ns (u_apb/apb_prdata[27]$_SDFF_PN0_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                     | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.453 ns                                                                                                |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 3.237 ns                                                                                                |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.842 ns                                                                                               |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 2.823 ns                                                                                                |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 7.416 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                            | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 7.881 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                             | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 8.078 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                             | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 8.172 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                             | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 3.764 | 3.884 | 4.007 | 0.243 |
| window                    | u_gate_win  | 903   | 16         | 3.400 | 3.672 | 3.961 | 0.561 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 3.677 | 3.747 | 3.817 | 0.140 |
| control                   | u_gate_ctl  | 1188  | 0          | 3.610 | 3.720 | 3.804 | 0.194 |
| ungated core_clk          | -           | 514   | 0          | 3.571 | 3.699 | 3.875 | 0.304 |
| apb_clk tree              | -           | 87    | 0          | 2.335 | 2.420 | 2.828 | 0.493 |

## 3 shift mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were read from /var/cache/bolan_rrx/exp/ckslew/clock_report/slow.spef.

The figures for the shift mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                                | Limit          | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 15798 clock input pins                      | 0.843 ns (at u_apb_mux/place23490/A; 0 pins over)                                                       | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 2.503 ns                                                                                                |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 2.513 ns (from the scan_clk port, the limit is set for core_clk)                                        |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 2.974 ns (from the scan_clk port, the limit is set for core_clk)                                        |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 3.165 ns (from the scan_clk port, the limit is set for core_clk)                                        |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 3.197 ns (from the scan_clk port, the limit is set for core_clk)                                        |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 5.970 ns (from the scan_clk port, at u_corr/gen_unit[1].u_energy/line[24][15]$_DFF_P_/CLK)              |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.607 ns (u_win/gen_bank[7].u_bank/u_sram/clk1 to u_corr/gen_unit[1].u_energy/line[24][15]$_DFF_P_/CLK) | at most 0.6 ns | MISS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 6.776 ns (from the scan_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                                 |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.493 ns (u_apb/apb_prdata[27]$_SDFF_PN0_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                     | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 3.237 ns                                                                                                |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 2.449 ns                                                                                                |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                        |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                        |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                        |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                        |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 5.727 | 5.847 | 5.970 | 0.243 |
| window                    | u_gate_win  | 903   | 16         | 5.364 | 5.635 | 5.924 | 0.561 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 5.640 | 5.710 | 5.780 | 0.140 |
| control                   | u_gate_ctl  | 1188  | 0          | 5.573 | 5.683 | 5.767 | 0.194 |
| ungated core_clk          | -           | 514   | 0          | 5.534 | 5.662 | 5.838 | 0.304 |
| apb_clk tree              | -           | 87    | 0          | 6.283 | 6.367 | 6.776 | 0.493 |

## 4 func mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were extracted by OpenRCX with rules.openrcx.sky130A.min.calibre.

The figures for the func mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                               | Limit           | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------ | --------------- | ------ |
| Largest clock slew, over 15798 clock input pins                      | 0.366 ns (at clock_sram_column47/A; 0 pins over)                                                       | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.200 ns                                                                                               |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.205 ns                                                                                               | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.368 ns                                                                                               | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.448 ns                                                                                               | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.464 ns                                                                                               | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 1.441 ns (at u_corr/gen_unit[1].u_energy/line[29][2]$_DFF_P_/CLK)                                      | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.230 ns (u_win/gen_bank[7].u_bank/u_sram/clk1 to u_corr/gen_unit[1].u_energy/line[29][2]$_DFF_P_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 1.082 ns (from the apb_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                                 |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.221 ns (u_apb/apb_prdata[27]$_SDFF_PN0_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                    | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.208 ns                                                                                               |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 1.182 ns                                                                                               |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.352 ns                                                                                              |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 1.030 ns                                                                                               |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 10.232 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                          | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 10.402 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                           | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 10.483 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                           | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 10.486 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                           | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 1.346 | 1.392 | 1.441 | 0.095 |
| window                    | u_gate_win  | 903   | 16         | 1.211 | 1.320 | 1.430 | 0.220 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 1.318 | 1.345 | 1.366 | 0.048 |
| control                   | u_gate_ctl  | 1188  | 0          | 1.294 | 1.333 | 1.362 | 0.068 |
| ungated core_clk          | -           | 514   | 0          | 1.306 | 1.349 | 1.401 | 0.095 |
| apb_clk tree              | -           | 87    | 0          | 0.862 | 0.896 | 1.082 | 0.221 |

## 5 shift mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were read from /var/cache/bolan_rrx/exp/ckslew/clock_report/fast.spef.

The figures for the shift mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                               | Limit          | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------ | -------------- | ------ |
| Largest clock slew, over 15798 clock input pins                      | 0.366 ns (at clock_sram_column47/A; 0 pins over)                                                       | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 0.903 ns                                                                                               |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.909 ns (from the scan_clk port, the limit is set for core_clk)                                       |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.071 ns (from the scan_clk port, the limit is set for core_clk)                                       |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.152 ns (from the scan_clk port, the limit is set for core_clk)                                       |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.168 ns (from the scan_clk port, the limit is set for core_clk)                                       |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 2.145 ns (from the scan_clk port, at u_corr/gen_unit[1].u_energy/line[29][2]$_DFF_P_/CLK)              |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.230 ns (u_win/gen_bank[7].u_bank/u_sram/clk1 to u_corr/gen_unit[1].u_energy/line[29][2]$_DFF_P_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.450 ns (from the scan_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                                |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.221 ns (u_apb/apb_prdata[27]$_SDFF_PN0_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                    | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 1.182 ns                                                                                               |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 0.896 ns                                                                                               |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                       |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                       |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                       |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                       |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 2.050 | 2.096 | 2.145 | 0.095 |
| window                    | u_gate_win  | 903   | 16         | 1.914 | 2.024 | 2.134 | 0.220 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 2.021 | 2.049 | 2.069 | 0.048 |
| control                   | u_gate_ctl  | 1188  | 0          | 1.997 | 2.037 | 2.066 | 0.068 |
| ungated core_clk          | -           | 514   | 0          | 2.010 | 2.053 | 2.105 | 0.095 |
| apb_clk tree              | -           | 87    | 0          | 2.229 | 2.264 | 2.450 | 0.221 |

## 6 Items over their limits or not measured

- miss func slow: core_clk insertion delay, largest of 13256 flop and macro clock pins
- miss func slow: core_clk tree skew (core_clk)
- miss shift slow: core_clk tree skew (scan_clk)

The sessions took slow func 80 s, slow shift 42 s, fast func 74 s, fast shift 41 s.

Verdict: MISS (over the limits 3)
