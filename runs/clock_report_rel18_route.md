# bolan_rrx per-region clock report

The figures below were measured on build/flow/results/sky130hd/bolan_rrx/base/6_final.odb.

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

The database is routed and shows a built clock tree, with 1264 buffers on the core_clk tree. The structure of the trees is the same in both modes and at both corners, and is listed below.

| Figure                                                                        | Measured                                                                                                                                                  | Limit           | Result |
| ----------------------------------------------------------------------------- | --------------------------------------------------------------------------------------------------------------------------------------------------------- | --------------- | ------ |
| core_clk flops behind a regional gate                                         | 96.3% (13562 of 14076)                                                                                                                                    | at least 85.0%  | PASS   |
| Register and macro clock pins on neither tree                                 | 0 pins                                                                                                                                                    | at most 0 pins  | PASS   |
| Antenna diodes on the clock trees                                             | 66 pins                                                                                                                                                   |                 | info   |
| Other loads on the clock trees                                                | 0 pins                                                                                                                                                    | at most 0 pins  | PASS   |
| Balancing buffers in the trees                                                | 79 cells (38 below clock_branch_free_drive, 2 below u_gate_ctl/u_cell, 8 below u_gate_corr/u_cell, 28 below u_gate_win/u_cell, 3 below u_gate_est/u_cell) |                 | info   |
| Enable depth of the correlator gate, cells from flop Q to GATE                | 0 cells (from u_gate_corr/en_q$_DFF_PN0_)                                                                                                                 | at most 3 cells | PASS   |
| Enable depth of the window gate, cells from flop Q to GATE                    | 0 cells (from u_gate_win/en_q$_DFF_PN0_)                                                                                                                  | at most 3 cells | PASS   |
| Enable depth of the estimator and regenerator gate, cells from flop Q to GATE | 0 cells (from u_gate_est/en_q$_DFF_PN0_)                                                                                                                  | at most 3 cells | PASS   |
| Enable depth of the control gate, cells from flop Q to GATE                   | 0 cells (from u_gate_ctl/en_q$_DFF_PN0_)                                                                                                                  | at most 3 cells | PASS   |

The clock nets' length in um by layer, from the routed wires, is listed below. Level nets drive only clock buffers and gates, and leaf nets drive flops or macro pins.

| Region                    | Nets  | li1  | met1  | met2  | met3  | met4  | met5 | Total |
| ------------------------- | ----- | ---- | ----- | ----- | ----- | ----- | ---- | ----- |
| correlator                | level | 1530 | 476   | 1721  | 12226 | 8746  | 0    | 24698 |
| correlator                | leaf  | 4291 | 33581 | 23577 | 621   | 22    | 0    | 62093 |
| window                    | level | 2414 | 569   | 1782  | 10317 | 10558 | 0    | 25641 |
| window                    | leaf  | 1516 | 6517  | 4105  | 673   | 55    | 0    | 12866 |
| estimator and regenerator | level | 1058 | 141   | 669   | 9002  | 4670  | 0    | 15541 |
| estimator and regenerator | leaf  | 2558 | 14537 | 10380 | 870   | 16    | 0    | 28361 |
| control                   | level | 164  | 105   | 303   | 4009  | 1352  | 0    | 5933  |
| control                   | leaf  | 1183 | 5879  | 3884  | 69    | 0     | 0    | 11014 |
| ungated core_clk          | level | 1047 | 261   | 444   | 4888  | 3274  | 0    | 9914  |
| ungated core_clk          | leaf  | 1272 | 4016  | 3356  | 878   | 86    | 0    | 9608  |
| apb_clk tree              | level | 1070 | 168   | 866   | 2000  | 2278  | 0    | 6382  |
| apb_clk tree              | leaf  | 1615 | 3436  | 2609  | 1047  | 464   | 0    | 9172  |

## 2 func mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were extracted by OpenRCX with rules.openrcx.sky130A.max.calibre.

The figures for the func mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                  | Limit           | Result |
| -------------------------------------------------------------------- | ----------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 15582 clock input pins                      | 1.400 ns (at u_apb/apb_prdata[5]$_SDFF_PN0_/CLK; 10 pins over)                            | at most 1.0 ns  | MISS   |
| core_clk root, port to core_clk root mux output                      | 0.541 ns                                                                                  |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.551 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.553 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.553 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.551 ns                                                                                  | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 14092 flop and macro clock pins | 3.318 ns (at u_apb/rdata_hold_q[9]$_DFFE_PP_/CLK)                                         | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.472 ns (u_win/u_writer/wr_addr[7]$_DFFE_PP_/CLK to u_apb/rdata_hold_q[9]$_DFFE_PP_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 3.661 ns (from the apb_clk port, at u_apb/apb_prdata[5]$_SDFF_PN0_/CLK)                   |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 1.134 ns (u_apb/reg_addr[11]$_DFFE_PP_/CLK to u_apb/apb_prdata[5]$_SDFF_PN0_/CLK)         | at most 0.8 ns  | MISS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 1.133 ns                                                                                  |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 2.369 ns                                                                                  |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -1.532 ns                                                                                 |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 2.037 ns                                                                                  |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 7.948 ns (from u_gate_corr/en_q$_DFF_PN0_/Q)                                              | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 8.007 ns (from u_gate_win/en_q$_DFF_PN0_/Q)                                               | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 8.006 ns (from u_gate_est/en_q$_DFF_PN0_/Q)                                               | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 8.009 ns (from u_gate_ctl/en_q$_DFF_PN0_/Q)                                               | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 8028  | 0          | 2.894 | 3.035 | 3.273 | 0.379 |
| window                    | u_gate_win  | 903   | 16         | 2.898 | 3.068 | 3.234 | 0.336 |
| estimator and regenerator | u_gate_est  | 3324  | 0          | 2.897 | 3.061 | 3.213 | 0.316 |
| control                   | u_gate_ctl  | 1307  | 0          | 3.007 | 3.100 | 3.204 | 0.197 |
| ungated core_clk          | -           | 514   | 0          | 2.847 | 3.093 | 3.318 | 0.472 |
| apb_clk tree              | -           | 87    | 0          | 2.527 | 2.677 | 3.661 | 1.134 |

## 3 shift mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were read from work/slow.spef.

The figures for the shift mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                  | Limit          | Result |
| -------------------------------------------------------------------- | ----------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 15582 clock input pins                      | 1.400 ns (at u_apb/apb_prdata[5]$_SDFF_PN0_/CLK; 10 pins over)                            | at most 1.0 ns | MISS   |
| scan_clk root, port to core_clk root mux output                      | 3.852 ns                                                                                  |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 3.862 ns (from the scan_clk port, the limit is set for core_clk)                          |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 3.864 ns (from the scan_clk port, the limit is set for core_clk)                          |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 3.864 ns (from the scan_clk port, the limit is set for core_clk)                          |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 3.862 ns (from the scan_clk port, the limit is set for core_clk)                          |                | info   |
| core_clk tree insertion delay, largest of 14092 sinks                | 6.629 ns (from the scan_clk port, at u_apb/rdata_hold_q[9]$_DFFE_PP_/CLK)                 |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.472 ns (u_win/u_writer/wr_addr[7]$_DFFE_PP_/CLK to u_apb/rdata_hold_q[9]$_DFFE_PP_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 7.290 ns (from the scan_clk port, at u_apb/apb_prdata[5]$_SDFF_PN0_/CLK)                  |                | info   |
| apb_clk tree skew (scan_clk)                                         | 1.134 ns (u_apb/reg_addr[11]$_DFFE_PP_/CLK to u_apb/apb_prdata[5]$_SDFF_PN0_/CLK)         | at most 0.8 ns | MISS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 2.369 ns                                                                                  |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | -2.223 ns                                                                                 |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                          |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                          |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                          |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                          |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 8028  | 0          | 6.205 | 6.346 | 6.584 | 0.379 |
| window                    | u_gate_win  | 903   | 16         | 6.209 | 6.379 | 6.545 | 0.336 |
| estimator and regenerator | u_gate_est  | 3324  | 0          | 6.208 | 6.372 | 6.524 | 0.316 |
| control                   | u_gate_ctl  | 1307  | 0          | 6.318 | 6.411 | 6.515 | 0.197 |
| ungated core_clk          | -           | 514   | 0          | 6.158 | 6.404 | 6.629 | 0.472 |
| apb_clk tree              | -           | 87    | 0          | 6.156 | 6.307 | 7.290 | 1.134 |

## 4 func mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were extracted by OpenRCX with rules.openrcx.sky130A.min.calibre.

The figures for the func mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                     | Limit           | Result |
| -------------------------------------------------------------------- | -------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 15582 clock input pins                      | 0.655 ns (at u_apb/apb_prdata[5]$_SDFF_PN0_/CLK; 0 pins over)                                | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.199 ns                                                                                     |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.205 ns                                                                                     | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.207 ns                                                                                     | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.206 ns                                                                                     | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.205 ns                                                                                     | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 14092 flop and macro clock pins | 1.214 ns (at u_apb/rdata_hold_q[9]$_DFFE_PP_/CLK)                                            | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.190 ns (u_win/u_residual/remain_q[2]$_DFF_PN0_/CLK to u_apb/rdata_hold_q[9]$_DFFE_PP_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 1.418 ns (from the apb_clk port, at u_apb/apb_prdata[5]$_SDFF_PN0_/CLK)                      |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.503 ns (u_apb/reg_addr[11]$_DFFE_PP_/CLK to u_apb/apb_prdata[5]$_SDFF_PN0_/CLK)            | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.494 ns                                                                                     |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 0.855 ns                                                                                     |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.653 ns                                                                                    |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 0.735 ns                                                                                     |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 10.500 ns (from u_gate_corr/en_q$_DFF_PN0_/Q)                                                | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 10.518 ns (from u_gate_win/en_q$_DFF_PN0_/Q)                                                 | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 10.517 ns (from u_gate_est/en_q$_DFF_PN0_/Q)                                                 | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 10.518 ns (from u_gate_ctl/en_q$_DFF_PN0_/Q)                                                 | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 8028  | 0          | 1.026 | 1.075 | 1.152 | 0.126 |
| window                    | u_gate_win  | 903   | 16         | 1.024 | 1.086 | 1.139 | 0.115 |
| estimator and regenerator | u_gate_est  | 3324  | 0          | 1.030 | 1.090 | 1.142 | 0.112 |
| control                   | u_gate_ctl  | 1307  | 0          | 1.078 | 1.111 | 1.146 | 0.068 |
| ungated core_clk          | -           | 514   | 0          | 1.030 | 1.129 | 1.214 | 0.184 |
| apb_clk tree              | -           | 87    | 0          | 0.915 | 0.979 | 1.418 | 0.503 |

## 5 shift mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were read from work/fast.spef.

The figures for the shift mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                     | Limit          | Result |
| -------------------------------------------------------------------- | -------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 15582 clock input pins                      | 0.655 ns (at u_apb/apb_prdata[5]$_SDFF_PN0_/CLK; 0 pins over)                                | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 1.361 ns                                                                                     |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 1.367 ns (from the scan_clk port, the limit is set for core_clk)                             |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.368 ns (from the scan_clk port, the limit is set for core_clk)                             |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.368 ns (from the scan_clk port, the limit is set for core_clk)                             |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.367 ns (from the scan_clk port, the limit is set for core_clk)                             |                | info   |
| core_clk tree insertion delay, largest of 14092 sinks                | 2.376 ns (from the scan_clk port, at u_apb/rdata_hold_q[9]$_DFFE_PP_/CLK)                    |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.190 ns (u_win/u_residual/remain_q[2]$_DFF_PN0_/CLK to u_apb/rdata_hold_q[9]$_DFFE_PP_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.710 ns (from the scan_clk port, at u_apb/apb_prdata[5]$_SDFF_PN0_/CLK)                     |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.503 ns (u_apb/reg_addr[11]$_DFFE_PP_/CLK to u_apb/apb_prdata[5]$_SDFF_PN0_/CLK)            | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 0.855 ns                                                                                     |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | -0.899 ns                                                                                    |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                             |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                             |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                             |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                             |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 8028  | 0          | 2.188 | 2.237 | 2.313 | 0.126 |
| window                    | u_gate_win  | 903   | 16         | 2.186 | 2.248 | 2.301 | 0.115 |
| estimator and regenerator | u_gate_est  | 3324  | 0          | 2.192 | 2.252 | 2.304 | 0.112 |
| control                   | u_gate_ctl  | 1307  | 0          | 2.240 | 2.273 | 2.308 | 0.068 |
| ungated core_clk          | -           | 514   | 0          | 2.192 | 2.291 | 2.376 | 0.184 |
| apb_clk tree              | -           | 87    | 0          | 2.207 | 2.271 | 2.710 | 0.503 |

## 6 Items over their limits or not measured

- miss func slow: Largest clock slew, over 15582 clock input pins
- miss func slow: apb_clk tree skew (apb_clk)
- miss shift slow: Largest clock slew, over 15582 clock input pins
- miss shift slow: apb_clk tree skew (scan_clk)

The sessions took slow func 175 s, slow shift 81 s, fast func 171 s, fast shift 76 s.

Verdict: MISS (over the limits 4)
