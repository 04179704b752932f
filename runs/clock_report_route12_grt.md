# bolan_rrx per-region clock report

The figures below were measured on /var/cache/bolan_rrx/r12/build/flow/results/sky130hd/bolan_rrx/base/5_1_grt.odb.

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
| Antenna diodes on the clock trees                                             | 32 pins                                                                                                                        |                 | info   |
| Other loads on the clock trees                                                | 0 pins                                                                                                                         | at most 0 pins  | PASS   |
| Balancing buffers in the trees                                                | 46 cells (10 below clock_branch_free_drive, 33 below u_gate_win/u_cell, 1 below u_gate_corr/u_cell, 2 below u_gate_ctl/u_cell) |                 | info   |
| Enable depth of the correlator gate, cells from flop Q to GATE                | 0 cells (from u_gate_corr/en_q$_DFF_PN1_)                                                                                      | at most 3 cells | PASS   |
| Enable depth of the window gate, cells from flop Q to GATE                    | 0 cells (from u_gate_win/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |
| Enable depth of the estimator and regenerator gate, cells from flop Q to GATE | 0 cells (from u_gate_est/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |
| Enable depth of the control gate, cells from flop Q to GATE                   | 0 cells (from u_gate_ctl/en_q$_DFF_PN1_)                                                                                       | at most 3 cells | PASS   |

The clock nets' length in um by layer, from the global route's guides (the longer side of each guide box), is listed below. Level nets drive only clock buffers and gates, and leaf nets drive flops or macro pins.

| Region                    | Nets  | li1   | met1   | met2  | met3  | met4  | met5 | Total  |
| ------------------------- | ----- | ----- | ------ | ----- | ----- | ----- | ---- | ------ |
| correlator                | level | 5382  | 5410   | 5582  | 25606 | 16367 | 0    | 58346  |
| correlator                | leaf  | 51295 | 115485 | 47672 | 2705  | 28    | 0    | 217184 |
| window                    | level | 1421  | 2988   | 2601  | 13089 | 9598  | 0    | 29698  |
| window                    | leaf  | 6590  | 20541  | 8887  | 1946  | 131   | 0    | 38095  |
| estimator and regenerator | level | 2636  | 2705   | 2801  | 12517 | 8791  | 0    | 29449  |
| estimator and regenerator | leaf  | 20596 | 43001  | 22418 | 2256  | 55    | 0    | 88327  |
| control                   | level | 918   | 918    | 904   | 4085  | 2546  | 0    | 9370   |
| control                   | leaf  | 8252  | 15766  | 10598 | 228   | 0     | 0    | 34845  |
| ungated core_clk          | level | 973   | 1939   | 1898  | 10805 | 7486  | 0    | 23101  |
| ungated core_clk          | leaf  | 3809  | 10522  | 7307  | 759   | 0     | 0    | 22397  |
| apb_clk tree              | level | 221   | 221    | 221   | 1911  | 3271  | 0    | 5844   |
| apb_clk tree              | leaf  | 787   | 4450   | 2781  | 179   | 0     | 0    | 8197   |

## 2 func mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the func mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                  | Limit           | Result |
| -------------------------------------------------------------------- | ----------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 15794 clock input pins                      | 0.773 ns (at clock_sram_column47/A; 0 pins over)                                          | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.523 ns                                                                                  |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.528 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.948 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.130 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.171 ns                                                                                  | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 3.976 ns (at u_win/u_stream/base_q[3]$_DFFE_PP_/CLK)                                      | at most 3.5 ns  | MISS   |
| core_clk tree skew (core_clk)                                        | 0.612 ns (u_win/gen_bank[1].u_bank/u_sram/clk1 to u_win/u_stream/base_q[3]$_DFFE_PP_/CLK) | at most 0.6 ns  | MISS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.737 ns (from the apb_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                    |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.377 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)           | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.377 ns                                                                                  |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 3.177 ns                                                                                  |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.770 ns                                                                                 |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 2.773 ns                                                                                  |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 7.477 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                              | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 7.876 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                               | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 7.917 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                               | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 8.025 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                               | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 3.588 | 3.692 | 3.836 | 0.248 |
| window                    | u_gate_win  | 903   | 16         | 3.364 | 3.546 | 3.719 | 0.355 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 3.505 | 3.566 | 3.632 | 0.127 |
| control                   | u_gate_ctl  | 1188  | 0          | 3.601 | 3.688 | 3.744 | 0.143 |
| ungated core_clk          | -           | 514   | 0          | 3.523 | 3.655 | 3.976 | 0.453 |
| apb_clk tree              | -           | 87    | 0          | 2.360 | 2.444 | 2.737 | 0.377 |

## 3 shift mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the shift mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                              | Limit          | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 15794 clock input pins                      | 0.754 ns (at clock_sram_column47/A; 0 pins over)                                      | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 2.513 ns                                                                              |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 2.517 ns (from the scan_clk port, the limit is set for core_clk)                      |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 2.938 ns (from the scan_clk port, the limit is set for core_clk)                      |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 3.120 ns (from the scan_clk port, the limit is set for core_clk)                      |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 3.161 ns (from the scan_clk port, the limit is set for core_clk)                      |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 5.958 ns (from the scan_clk port, at u_win/u_stream/sub_q$_DFFE_PP_/CLK)              |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.613 ns (u_win/gen_bank[1].u_bank/u_sram/clk1 to u_win/u_stream/sub_q$_DFFE_PP_/CLK) | at most 0.6 ns | MISS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 6.667 ns (from the scan_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)               |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.377 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)       | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 3.178 ns                                                                              |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 2.394 ns                                                                              |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                      |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                      |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                      |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                      |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 5.574 | 5.677 | 5.822 | 0.249 |
| window                    | u_gate_win  | 903   | 16         | 5.345 | 5.533 | 5.708 | 0.363 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 5.499 | 5.559 | 5.621 | 0.122 |
| control                   | u_gate_ctl  | 1188  | 0          | 5.591 | 5.678 | 5.737 | 0.146 |
| ungated core_clk          | -           | 514   | 0          | 5.513 | 5.638 | 5.958 | 0.446 |
| apb_clk tree              | -           | 87    | 0          | 6.290 | 6.374 | 6.667 | 0.377 |

## 4 func mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the func mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                  | Limit           | Result |
| -------------------------------------------------------------------- | ----------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 15794 clock input pins                      | 0.543 ns (at clock_sram_column47/A; 0 pins over)                                          | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.206 ns                                                                                  |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.211 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.373 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.466 ns                                                                                  | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.488 ns                                                                                  | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 1.515 ns (at u_win/u_stream/base_q[3]$_DFFE_PP_/CLK)                                      | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.238 ns (u_win/gen_bank[1].u_bank/u_sram/clk1 to u_win/u_stream/base_q[3]$_DFFE_PP_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 1.161 ns (from the apb_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                    |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.250 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)           | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.244 ns                                                                                  |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 1.233 ns                                                                                  |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.396 ns                                                                                 |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 1.075 ns                                                                                  |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 10.175 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                             | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 10.341 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                              | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 10.403 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                              | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 10.385 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                              | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 1.387 | 1.432 | 1.491 | 0.104 |
| window                    | u_gate_win  | 903   | 16         | 1.277 | 1.367 | 1.458 | 0.181 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 1.370 | 1.393 | 1.421 | 0.051 |
| control                   | u_gate_ctl  | 1188  | 0          | 1.384 | 1.420 | 1.447 | 0.062 |
| ungated core_clk          | -           | 514   | 0          | 1.360 | 1.416 | 1.515 | 0.154 |
| apb_clk tree              | -           | 87    | 0          | 0.910 | 0.960 | 1.161 | 0.250 |

## 5 shift mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the shift mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                  | Limit          | Result |
| -------------------------------------------------------------------- | ----------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 15794 clock input pins                      | 0.453 ns (at clock_sram_column47/A; 0 pins over)                                          | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 0.995 ns                                                                                  |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.999 ns (from the scan_clk port, the limit is set for core_clk)                          |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.161 ns (from the scan_clk port, the limit is set for core_clk)                          |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.254 ns (from the scan_clk port, the limit is set for core_clk)                          |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.276 ns (from the scan_clk port, the limit is set for core_clk)                          |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 2.284 ns (from the scan_clk port, at u_win/u_stream/base_q[3]$_DFFE_PP_/CLK)              |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.220 ns (u_win/gen_bank[1].u_bank/u_sram/clk1 to u_win/u_stream/base_q[3]$_DFFE_PP_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.639 ns (from the scan_clk port, at u_apb/reg_wdata[16]$_DFFE_PP_/CLK)                   |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.239 ns (u_apb/reg_addr[6]$_DFFE_PP_/CLK to u_apb/reg_wdata[16]$_DFFE_PP_/CLK)           | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 1.232 ns                                                                                  |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 0.924 ns                                                                                  |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                          |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                          |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                          |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                          |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 2.176 | 2.220 | 2.279 | 0.103 |
| window                    | u_gate_win  | 903   | 16         | 2.064 | 2.155 | 2.242 | 0.178 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 2.158 | 2.184 | 2.217 | 0.058 |
| control                   | u_gate_ctl  | 1188  | 0          | 2.172 | 2.208 | 2.233 | 0.060 |
| ungated core_clk          | -           | 514   | 0          | 2.149 | 2.203 | 2.284 | 0.135 |
| apb_clk tree              | -           | 87    | 0          | 2.401 | 2.447 | 2.639 | 0.239 |

## 6 Items over their limits or not measured

- miss func slow: core_clk insertion delay, largest of 13256 flop and macro clock pins
- miss func slow: core_clk tree skew (core_clk)
- miss shift slow: core_clk tree skew (scan_clk)

The sessions took slow func 122 s, slow shift 107 s, fast func 124 s, fast shift 115 s.

Verdict: MISS (over the limits 3)
