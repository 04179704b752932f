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

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the func mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                         | Limit           | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------ | --------------- | ------ |
| Largest clock slew, over 18088 clock input pins                      | 1.328 ns (at clkbuf_3_5_0_clock_apb_entry_net_split1_1/A; 55 pins over)                          | at most 1.0 ns  | MISS   |
| core_clk root, port to core_clk root mux output                      | 0.519 ns                                                                                         |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.523 ns                                                                                         | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.941 ns                                                                                         | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.129 ns                                                                                         | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.158 ns                                                                                         | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 4.399 ns (at u_win/u_stream/base_q[3]$_DFFE_PP_/CLK)                                             | at most 3.5 ns  | MISS   |
| core_clk tree skew (core_clk)                                        | 0.442 ns (u_win/gen_bank[4].capture_q[14]$_DFF_P_/CLK to u_win/u_stream/base_q[3]$_DFFE_PP_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 3.258 ns (from the apb_clk port, at u_apb_rst/stage1_q$_DFF_PN0_/CLK)                            |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.545 ns (u_apb/reg_wdata[18]$_DFFE_PP_/CLK to u_apb_rst/stage1_q$_DFF_PN0_/CLK)                 | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.671 ns                                                                                         |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 3.560 ns                                                                                         |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.910 ns                                                                                        |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 3.120 ns                                                                                         |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 7.103 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                     | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 7.304 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                      | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 7.478 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                      | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 7.497 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                      | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 3.990 | 4.109 | 4.222 | 0.231 |
| window                    | u_gate_win  | 903   | 16         | 3.957 | 4.154 | 4.389 | 0.432 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 3.962 | 4.086 | 4.222 | 0.260 |
| control                   | u_gate_ctl  | 1188  | 0          | 4.059 | 4.123 | 4.183 | 0.124 |
| ungated core_clk          | -           | 514   | 0          | 4.009 | 4.182 | 4.399 | 0.390 |
| apb_clk tree              | -           | 87    | 0          | 2.713 | 3.047 | 3.258 | 0.545 |

## 3 shift mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the shift mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                         | Limit          | Result |
| -------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------ | -------------- | ------ |
| Largest clock slew, over 18088 clock input pins                      | 1.328 ns (at clkbuf_3_5_0_clock_apb_entry_net_split1_1/A; 55 pins over)                          | at most 1.0 ns | MISS   |
| scan_clk root, port to core_clk root mux output                      | 2.511 ns                                                                                         |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 2.515 ns (from the scan_clk port, the limit is set for core_clk)                                 |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 2.933 ns (from the scan_clk port, the limit is set for core_clk)                                 |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 3.121 ns (from the scan_clk port, the limit is set for core_clk)                                 |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 3.150 ns (from the scan_clk port, the limit is set for core_clk)                                 |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 6.516 ns (from the scan_clk port, at u_win/u_stream/base_q[3]$_DFFE_PP_/CLK)                     |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.565 ns (u_win/gen_bank[4].capture_q[14]$_DFF_P_/CLK to u_win/u_stream/base_q[3]$_DFFE_PP_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 7.525 ns (from the scan_clk port, at u_apb_rst/stage1_q$_DFF_PN0_/CLK)                           |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.589 ns (u_apb/reg_wdata[18]$_DFFE_PP_/CLK to u_apb_rst/stage1_q$_DFF_PN0_/CLK)                 | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 3.568 ns                                                                                         |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 2.747 ns                                                                                         |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                 |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                 |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                 |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                 |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 5.982 | 6.100 | 6.213 | 0.231 |
| window                    | u_gate_win  | 903   | 16         | 5.951 | 6.126 | 6.296 | 0.345 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 5.956 | 6.077 | 6.216 | 0.260 |
| control                   | u_gate_ctl  | 1188  | 0          | 6.051 | 6.117 | 6.185 | 0.135 |
| ungated core_clk          | -           | 514   | 0          | 6.019 | 6.186 | 6.516 | 0.497 |
| apb_clk tree              | -           | 87    | 0          | 6.936 | 7.323 | 7.525 | 0.589 |

## 4 func mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the func mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                        | Limit           | Result |
| -------------------------------------------------------------------- | ----------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 18088 clock input pins                      | 0.703 ns (at clkbuf_3_5_0_clock_apb_entry_net_split1_1/A; 0 pins over)                          | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.205 ns                                                                                        |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.209 ns                                                                                        | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.370 ns                                                                                        | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.467 ns                                                                                        | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.482 ns                                                                                        | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 1.688 ns (at u_win/u_stream/base_q[3]$_DFFE_PP_/CLK)                                            | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.200 ns (u_win/u_residual/beyond_hold_q$_DFF_P_/CLK to u_win/u_stream/base_q[3]$_DFFE_PP_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 1.262 ns (from the apb_clk port, at u_apb_rst/stage1_q$_DFF_PN0_/CLK)                           |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.221 ns (u_apb/reg_wdata[3]$_DFFE_PP_/CLK to u_apb_rst/stage1_q$_DFF_PN0_/CLK)                 | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.266 ns                                                                                        |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 1.372 ns                                                                                        |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.346 ns                                                                                       |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 1.202 ns                                                                                        |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 10.041 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                   | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 10.132 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                    | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 10.214 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                    | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 10.165 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                    | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 1.536 | 1.582 | 1.621 | 0.085 |
| window                    | u_gate_win  | 903   | 16         | 1.487 | 1.583 | 1.670 | 0.183 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 1.536 | 1.579 | 1.635 | 0.099 |
| control                   | u_gate_ctl  | 1188  | 0          | 1.546 | 1.574 | 1.602 | 0.056 |
| ungated core_clk          | -           | 514   | 0          | 1.542 | 1.620 | 1.688 | 0.146 |
| apb_clk tree              | -           | 87    | 0          | 1.041 | 1.179 | 1.262 | 0.221 |

## 5 shift mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were estimated from a global route of this session with the platform's wire RC.

The figures for the shift mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                        | Limit          | Result |
| -------------------------------------------------------------------- | ----------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 18088 clock input pins                      | 0.704 ns (at clkbuf_3_5_0_clock_apb_entry_net_split1_1/A; 0 pins over)                          | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 0.994 ns                                                                                        |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.998 ns (from the scan_clk port, the limit is set for core_clk)                                |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.160 ns (from the scan_clk port, the limit is set for core_clk)                                |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.256 ns (from the scan_clk port, the limit is set for core_clk)                                |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.272 ns (from the scan_clk port, the limit is set for core_clk)                                |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 2.523 ns (from the scan_clk port, at u_win/u_stream/base_q[3]$_DFFE_PP_/CLK)                    |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.245 ns (u_win/u_residual/beyond_hold_q$_DFF_P_/CLK to u_win/u_stream/base_q[3]$_DFFE_PP_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.951 ns (from the scan_clk port, at u_apb_rst/stage1_q$_DFF_PN0_/CLK)                          |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.220 ns (u_apb/reg_wdata[3]$_DFFE_PP_/CLK to u_apb_rst/stage1_q$_DFF_PN0_/CLK)                 | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 1.372 ns                                                                                        |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 1.051 ns                                                                                        |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 2.325 | 2.371 | 2.410 | 0.084 |
| window                    | u_gate_win  | 903   | 16         | 2.278 | 2.369 | 2.445 | 0.167 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 2.325 | 2.369 | 2.424 | 0.099 |
| control                   | u_gate_ctl  | 1188  | 0          | 2.336 | 2.364 | 2.390 | 0.054 |
| ungated core_clk          | -           | 514   | 0          | 2.327 | 2.412 | 2.523 | 0.196 |
| apb_clk tree              | -           | 87    | 0          | 2.732 | 2.870 | 2.951 | 0.220 |

## 6 Items over their limits or not measured

- miss func slow: Largest clock slew, over 18088 clock input pins
- miss func slow: core_clk insertion delay, largest of 13256 flop and macro clock pins
- miss shift slow: Largest clock slew, over 18088 clock input pins

The sessions took slow func 127 s, slow shift 103 s, fast func 121 s, fast shift 100 s.

Verdict: MISS (over the limits 3)
