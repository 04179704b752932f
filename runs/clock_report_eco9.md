# bolan_rrx per-region clock report

The figures below were measured on /var/cache/bolan_rrx/build10/flow/results/sky130hd/bolan_rrx/eco/6_final.odb.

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

The database is routed and shows a built clock tree, with 4368 buffers on the core_clk tree. The structure of the trees is the same in both modes and at both corners, and is listed below.

| Figure                                                                        | Measured                                                                                                                                                            | Limit           | Result |
| ----------------------------------------------------------------------------- | ------------------------------------------------------------------------------------------------------------------------------------------------------------------- | --------------- | ------ |
| core_clk flops behind a regional gate                                         | 96.1% (12726 of 13240)                                                                                                                                              | at least 85.0%  | PASS   |
| Register and macro clock pins on neither tree                                 | 0 pins                                                                                                                                                              | at most 0 pins  | PASS   |
| Antenna diodes on the clock trees                                             | 233 pins                                                                                                                                                            |                 | info   |
| Other loads on the clock trees                                                | 0 pins                                                                                                                                                              | at most 0 pins  | PASS   |
| Balancing buffers in the trees                                                | 2016 cells (227 below u_gate_win/u_cell, 125 below clock_branch_free_drive, 925 below u_gate_corr/u_cell, 171 below u_gate_ctl/u_cell, 568 below u_gate_est/u_cell) |                 | info   |
| Enable depth of the correlator gate, cells from flop Q to GATE                | 0 cells (from u_gate_corr/en_q$_DFF_PN1_)                                                                                                                           | at most 3 cells | PASS   |
| Enable depth of the window gate, cells from flop Q to GATE                    | 0 cells (from u_gate_win/en_q$_DFF_PN1_)                                                                                                                            | at most 3 cells | PASS   |
| Enable depth of the estimator and regenerator gate, cells from flop Q to GATE | 0 cells (from u_gate_est/en_q$_DFF_PN1_)                                                                                                                            | at most 3 cells | PASS   |
| Enable depth of the control gate, cells from flop Q to GATE                   | 0 cells (from u_gate_ctl/en_q$_DFF_PN1_)                                                                                                                            | at most 3 cells | PASS   |

## 2 func mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were extracted by OpenRCX with rules.openrcx.sky130A.max.calibre.

The figures for the func mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                            | Limit           | Result |
| -------------------------------------------------------------------- | --------------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 18059 clock input pins                      | 0.980 ns (at clock_sram_column47/A; 0 pins over)                                                    | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.530 ns                                                                                            |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.539 ns                                                                                            | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.009 ns                                                                                            | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.276 ns                                                                                            | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.259 ns                                                                                            | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 4.949 ns (at u_win/u_stream/strm_data[17]$_DFFE_PP_/CLK)                                            | at most 3.5 ns  | MISS   |
| core_clk tree skew (core_clk)                                        | 1.139 ns (u_ctl/u_queue/storage[6][57]$_DFFE_PP_/CLK to u_win/u_stream/strm_data[17]$_DFFE_PP_/CLK) | at most 0.6 ns  | MISS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.597 ns (from the apb_clk port, at u_apb/reg_wdata[11]$_DFFE_PP_/CLK)                              |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.799 ns (u_apb/apb_prdata[29]$_SDFF_PN0_/CLK to u_apb/reg_wdata[11]$_DFFE_PP_/CLK)                 | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.820 ns                                                                                            |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 3.695 ns                                                                                            |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.665 ns                                                                                           |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 3.239 ns                                                                                            |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 6.993 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                        | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 7.713 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                         | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 7.395 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                         | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 7.823 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                         | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 3.889 | 4.043 | 4.198 | 0.309 |
| window                    | u_gate_win  | 903   | 16         | 3.841 | 4.128 | 4.949 | 1.108 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 4.091 | 4.197 | 4.459 | 0.368 |
| control                   | u_gate_ctl  | 1188  | 0          | 3.809 | 3.933 | 4.077 | 0.267 |
| ungated core_clk          | -           | 514   | 0          | 3.900 | 4.056 | 4.563 | 0.664 |
| apb_clk tree              | -           | 87    | 0          | 1.797 | 2.252 | 2.597 | 0.799 |

## 3 shift mode, slow corner (ss 100 C 1.60 V, max RC)

The parasitics were read from /var/cache/bolan_rrx/build10/checks/clock_report/slow.spef.

The figures for the shift mode at the slow corner are listed below.

| Figure                                                               | Measured                                                                                            | Limit          | Result |
| -------------------------------------------------------------------- | --------------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 18059 clock input pins                      | 0.980 ns (at clock_sram_column47/A; 0 pins over)                                                    | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 2.442 ns                                                                                            |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 2.451 ns (from the scan_clk port, the limit is set for core_clk)                                    |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 2.921 ns (from the scan_clk port, the limit is set for core_clk)                                    |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 3.188 ns (from the scan_clk port, the limit is set for core_clk)                                    |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 3.171 ns (from the scan_clk port, the limit is set for core_clk)                                    |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 6.861 ns (from the scan_clk port, at u_win/u_stream/strm_data[17]$_DFFE_PP_/CLK)                    |                | info   |
| core_clk tree skew (scan_clk)                                        | 1.139 ns (u_ctl/u_queue/storage[6][57]$_DFFE_PP_/CLK to u_win/u_stream/strm_data[17]$_DFFE_PP_/CLK) | at most 0.6 ns | MISS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 6.394 ns (from the scan_clk port, at u_apb/reg_wdata[11]$_DFFE_PP_/CLK)                             |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.799 ns (u_apb/apb_prdata[29]$_SDFF_PN0_/CLK to u_apb/reg_wdata[11]$_DFFE_PP_/CLK)                 | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 3.695 ns                                                                                            |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 2.874 ns                                                                                            |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                    |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                    |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                    |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                    |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 5.801 | 5.955 | 6.110 | 0.309 |
| window                    | u_gate_win  | 903   | 16         | 5.753 | 6.041 | 6.861 | 1.108 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 6.003 | 6.109 | 6.371 | 0.368 |
| control                   | u_gate_ctl  | 1188  | 0          | 5.722 | 5.845 | 5.989 | 0.267 |
| ungated core_clk          | -           | 514   | 0          | 5.812 | 5.968 | 6.476 | 0.664 |
| apb_clk tree              | -           | 87    | 0          | 5.595 | 6.050 | 6.394 | 0.799 |

## 4 func mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were extracted by OpenRCX with rules.openrcx.sky130A.min.calibre.

The figures for the func mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                             | Limit           | Result |
| -------------------------------------------------------------------- | ---------------------------------------------------------------------------------------------------- | --------------- | ------ |
| Largest clock slew, over 18059 clock input pins                      | 0.454 ns (at clock_sram_column47/A; 0 pins over)                                                     | at most 1.0 ns  | PASS   |
| core_clk root, port to core_clk root mux output                      | 0.197 ns                                                                                             |                 | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.203 ns                                                                                             | at most 1.5 ns  | PASS   |
| Arrival at the window gate (u_gate_win CLK)                          | 0.371 ns                                                                                             | at most 1.5 ns  | PASS   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 0.498 ns                                                                                             | at most 1.5 ns  | PASS   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 0.489 ns                                                                                             | at most 1.5 ns  | PASS   |
| core_clk insertion delay, largest of 13256 flop and macro clock pins | 1.777 ns (at u_win/u_stream/strm_data[17]$_DFFE_PP_/CLK)                                             | at most 3.5 ns  | PASS   |
| core_clk tree skew (core_clk)                                        | 0.404 ns (u_win/gen_bank[7].capture_q[30]$_DFF_P_/CLK to u_win/u_stream/strm_data[17]$_DFFE_PP_/CLK) | at most 0.6 ns  | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 0.959 ns (from the apb_clk port, at u_apb/reg_wdata[11]$_DFFE_PP_/CLK)                               |                 | info   |
| apb_clk tree skew (apb_clk)                                          | 0.296 ns (u_apb/apb_prdata[29]$_SDFF_PN0_/CLK to u_apb/reg_wdata[11]$_DFFE_PP_/CLK)                  | at most 0.8 ns  | PASS   |
| apb_clk worst setup pair skew, launch minus capture after CRPR       | 0.301 ns                                                                                             |                 | info   |
| core_clk worst setup pair skew, launch minus capture after CRPR      | 1.335 ns                                                                                             |                 | info   |
| apb_clk worst hold pair skew, launch minus capture after CRPR        | -0.232 ns                                                                                            |                 | info   |
| core_clk worst hold pair skew, launch minus capture after CRPR       | 1.170 ns                                                                                             |                 | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | 10.086 ns (from u_gate_corr/en_q$_DFF_PN1_/Q)                                                        | at least 0.0 ns | PASS   |
| Enable slack at the window gate (u_gate_win GATE)                    | 10.348 ns (from u_gate_win/en_q$_DFF_PN1_/Q)                                                         | at least 0.0 ns | PASS   |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | 10.229 ns (from u_gate_est/en_q$_DFF_PN1_/Q)                                                         | at least 0.0 ns | PASS   |
| Enable slack at the control gate (u_gate_ctl GATE)                   | 10.352 ns (from u_gate_ctl/en_q$_DFF_PN1_/Q)                                                         | at least 0.0 ns | PASS   |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 1.403 | 1.455 | 1.501 | 0.098 |
| window                    | u_gate_win  | 903   | 16         | 1.373 | 1.480 | 1.777 | 0.404 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 1.472 | 1.511 | 1.592 | 0.120 |
| control                   | u_gate_ctl  | 1188  | 0          | 1.376 | 1.421 | 1.469 | 0.093 |
| ungated core_clk          | -           | 514   | 0          | 1.427 | 1.483 | 1.657 | 0.230 |
| apb_clk tree              | -           | 87    | 0          | 0.662 | 0.827 | 0.959 | 0.296 |

## 5 shift mode, fast corner (ff -40 C 1.95 V, min RC)

The parasitics were read from /var/cache/bolan_rrx/build10/checks/clock_report/fast.spef.

The figures for the shift mode at the fast corner are listed below.

| Figure                                                               | Measured                                                                                             | Limit          | Result |
| -------------------------------------------------------------------- | ---------------------------------------------------------------------------------------------------- | -------------- | ------ |
| Largest clock slew, over 18059 clock input pins                      | 0.454 ns (at clock_sram_column47/A; 0 pins over)                                                     | at most 1.0 ns | PASS   |
| scan_clk root, port to core_clk root mux output                      | 0.879 ns                                                                                             |                | info   |
| Arrival at the correlator gate (u_gate_corr CLK)                     | 0.885 ns (from the scan_clk port, the limit is set for core_clk)                                     |                | info   |
| Arrival at the window gate (u_gate_win CLK)                          | 1.053 ns (from the scan_clk port, the limit is set for core_clk)                                     |                | info   |
| Arrival at the estimator and regenerator gate (u_gate_est CLK)       | 1.180 ns (from the scan_clk port, the limit is set for core_clk)                                     |                | info   |
| Arrival at the control gate (u_gate_ctl CLK)                         | 1.171 ns (from the scan_clk port, the limit is set for core_clk)                                     |                | info   |
| core_clk tree insertion delay, largest of 13256 sinks                | 2.459 ns (from the scan_clk port, at u_win/u_stream/strm_data[17]$_DFFE_PP_/CLK)                     |                | info   |
| core_clk tree skew (scan_clk)                                        | 0.404 ns (u_win/gen_bank[7].capture_q[30]$_DFF_P_/CLK to u_win/u_stream/strm_data[17]$_DFFE_PP_/CLK) | at most 0.6 ns | PASS   |
| apb_clk tree insertion delay, largest of 87 sinks                    | 2.279 ns (from the scan_clk port, at u_apb/reg_wdata[11]$_DFFE_PP_/CLK)                              |                | info   |
| apb_clk tree skew (scan_clk)                                         | 0.296 ns (u_apb/apb_prdata[29]$_SDFF_PN0_/CLK to u_apb/reg_wdata[11]$_DFFE_PP_/CLK)                  | at most 0.8 ns | PASS   |
| scan_clk worst setup pair skew, launch minus capture after CRPR      | 1.335 ns                                                                                             |                | info   |
| scan_clk worst hold pair skew, launch minus capture after CRPR       | 1.040 ns                                                                                             |                | info   |
| Enable slack at the correlator gate (u_gate_corr GATE)               | not timed, SCE is held at 1 and the gate is open                                                     |                | n/a    |
| Enable slack at the window gate (u_gate_win GATE)                    | not timed, SCE is held at 1 and the gate is open                                                     |                | n/a    |
| Enable slack at the estimator and regenerator gate (u_gate_est GATE) | not timed, SCE is held at 1 and the gate is open                                                     |                | n/a    |
| Enable slack at the control gate (u_gate_ctl GATE)                   | not timed, SCE is held at 1 and the gate is open                                                     |                | n/a    |

Each region's sinks and their insertion delay in ns, from the port of the clock that drives its tree, are listed below.

| Region                    | Gate        | Flops | Macro pins | Min   | Mean  | Max   | Skew  |
| ------------------------- | ----------- | ----- | ---------- | ----- | ----- | ----- | ----- |
| correlator                | u_gate_corr | 7605  | 0          | 2.085 | 2.137 | 2.183 | 0.098 |
| window                    | u_gate_win  | 903   | 16         | 2.055 | 2.162 | 2.459 | 0.404 |
| estimator and regenerator | u_gate_est  | 3030  | 0          | 2.155 | 2.194 | 2.274 | 0.120 |
| control                   | u_gate_ctl  | 1188  | 0          | 2.058 | 2.103 | 2.151 | 0.093 |
| ungated core_clk          | -           | 514   | 0          | 2.109 | 2.165 | 2.339 | 0.230 |
| apb_clk tree              | -           | 87    | 0          | 1.983 | 2.147 | 2.279 | 0.296 |

## 6 Items over their limits or not measured

- miss func slow: core_clk insertion delay, largest of 13256 flop and macro clock pins
- miss func slow: core_clk tree skew (core_clk)
- miss shift slow: core_clk tree skew (scan_clk)

The sessions took slow func 109 s, slow shift 52 s, fast func 98 s, fast shift 49 s.

Verdict: MISS (over the limits 3)
