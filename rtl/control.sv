// ----------------------------------------------------------------------------
// control.sv
// Sequencer, registers, counters and report queue
// ----------------------------------------------------------------------------

module control #(
  parameter int LANES = 64
) (
  input  logic             clk_root,
  input  logic             clk,
  input  logic             rst_n,

  // Register requests from the bridge
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,

  // Window
  input  logic [23:0]      head,
  input  logic             epoch_tick,
  output logic             epoch_start,
  output logic             res_start,
  output logic [23:0]      res_base,
  output logic [11:0]      res_len,
  input  logic             res_sent,
  input  logic             res_skip,

  // Settings shared by the units
  output logic [255:0]     sig,
  output logic [15:0]      thr_scale,
  output logic [31:0]      thr_floor,

  // Correlator
  output logic             pass_start,
  output logic [23:0]      pass_t0,
  output logic [8:0]       pass_skip_below,
  output logic [7:0]       skip_valid,
  output logic [7:0][11:0] skip_index,
  output logic [7:0][29:0] skip_floor,
  input  logic             pass_done,
  input  logic             det,
  input  logic [23:0]      peak_t,
  input  logic [31:0]      peak_power,
  input  logic             peak_prefix,
  input  logic             corr_busy,

  // Estimator
  output logic             est_start,
  output logic [23:0]      est_peak,
  output logic             est_prefix,
  input  logic             est_done,
  input  logic [23:0]      est_t_floor,
  input  logic [4:0]       est_frac,
  input  logic [15:0]      est_dop,
  input  logic [15:0]      est_amp_i,
  input  logic [15:0]      est_amp_q,
  input  logic             est_busy,

  // Regenerator
  output logic             regen_start,
  input  logic             regen_done,
  input  logic             regen_busy,

  // Reports
  output logic             rpt_valid,
  input  logic             rpt_ready,
  output logic [63:0]      rpt_data,

  // Regional clock requests
  output logic             corr_clk_req,
  output logic             win_clk_req,
  output logic             est_clk_req,
  output logic             ctl_clk_req
);

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic        res_end;
  logic        reader_busy;
  logic        ctrl_enable;
  logic [2:0]  round_limit;
  logic [15:0] reg_thr_scale;
  logic [31:0] reg_thr_floor;
  logic        epoch_enable;
  logic [2:0]  epoch_limit;
  logic        handled;
  logic [63:0] report;
  logic        epoch_go;
  logic        step_setup;
  logic        step_pass_end;
  logic        step_decide1;
  logic        step_decide2;
  logic        step_decide3;
  logic        step_commit;
  logic [1:0]  round;
  logic        deadline_miss;
  logic        rounds_busy;
  logic [2:0]  reads_authorized;
  logic [2:0]  reads_done;
  logic        seq_clk_req;
  logic        reg_clk_req;
  logic        count_clk_req;
  logic        dropped;
  logic [3:0]  queue_count;
  logic        skip_event;
  logic        clear_drop;
  logic        clear_skip;
  logic [15:0] drop_count;
  logic [15:0] skip_count;
  logic [17:0] pass_cycles;
  logic [17:0] epoch_cycles;
  logic [15:0] epoch_count;

  assign est_peak    = peak_t;
  assign est_prefix  = peak_prefix;
  assign epoch_start = step_setup;
  assign ctl_clk_req = seq_clk_req | reg_clk_req | count_clk_req;

  // ==========================================================================
  // Units
  // ==========================================================================

  sequencer #(
    .LANES (LANES)
  ) u_seq (
    .clk              (clk_root),
    .rst_n            (rst_n),
    .epoch_tick       (epoch_tick),
    .res_start        (res_start),
    .res_base         (res_base),
    .res_len          (res_len),
    .res_sent         (res_sent),
    .res_end          (res_end),
    .reader_busy      (reader_busy),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .det              (det),
    .corr_busy        (corr_busy),
    .est_start        (est_start),
    .est_done         (est_done),
    .est_busy         (est_busy),
    .regen_start      (regen_start),
    .regen_done       (regen_done),
    .regen_busy       (regen_busy),
    .ctrl_enable      (ctrl_enable),
    .epoch_enable     (epoch_enable),
    .epoch_limit      (epoch_limit),
    .handled          (handled),
    .epoch_go         (epoch_go),
    .step_setup       (step_setup),
    .step_pass_end    (step_pass_end),
    .step_decide1     (step_decide1),
    .step_decide2     (step_decide2),
    .step_decide3     (step_decide3),
    .step_commit      (step_commit),
    .round            (round),
    .deadline_miss    (deadline_miss),
    .rounds_busy      (rounds_busy),
    .reads_authorized (reads_authorized),
    .reads_done       (reads_done),
    .corr_clk_req     (corr_clk_req),
    .win_clk_req      (win_clk_req),
    .est_clk_req      (est_clk_req),
    .ctl_clk_req      (seq_clk_req)
  );

  ctl_epoch u_epoch (
    .clk             (clk),
    .rst_n           (rst_n),
    .step_setup      (step_setup),
    .step_decide1    (step_decide1),
    .step_decide2    (step_decide2),
    .step_decide3    (step_decide3),
    .step_commit     (step_commit),
    .round           (round),
    .head_block      (head[23:11]),
    .ctrl_enable     (ctrl_enable),
    .round_limit     (round_limit),
    .reg_thr_scale   (reg_thr_scale),
    .reg_thr_floor   (reg_thr_floor),
    .peak_t          (peak_t),
    .peak_power     (peak_power),
    .est_t_floor     (est_t_floor),
    .est_frac        (est_frac),
    .est_dop         (est_dop),
    .est_amp_i       (est_amp_i),
    .est_amp_q       (est_amp_q),
    .epoch_enable    (epoch_enable),
    .epoch_limit     (epoch_limit),
    .thr_scale       (thr_scale),
    .thr_floor       (thr_floor),
    .pass_t0         (pass_t0),
    .pass_skip_below (pass_skip_below),
    .skip_valid      (skip_valid),
    .skip_index      (skip_index),
    .skip_floor      (skip_floor),
    .handled         (handled),
    .report          (report)
  );

  regfile #(
    .LANES (LANES)
  ) u_regs (
    .clk_root      (clk_root),
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .rounds_busy   (rounds_busy),
    .reader_busy   (reader_busy),
    .queue_count   (queue_count),
    .drop_count    (drop_count),
    .skip_count    (skip_count),
    .pass_cycles   (pass_cycles),
    .epoch_cycles  (epoch_cycles),
    .epoch_count   (epoch_count),
    .dropped       (dropped),
    .skip_event    (skip_event),
    .deadline_miss (deadline_miss),
    .ctrl_enable   (ctrl_enable),
    .round_limit   (round_limit),
    .thr_scale     (reg_thr_scale),
    .thr_floor     (reg_thr_floor),
    .sig           (sig),
    .clear_drop    (clear_drop),
    .clear_skip    (clear_skip),
    .ctl_clk_req   (reg_clk_req)
  );

  ctl_counters u_counts (
    .clk_root         (clk_root),
    .clk              (clk),
    .rst_n            (rst_n),
    .epoch_go         (epoch_go),
    .step_setup       (step_setup),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .step_pass_end    (step_pass_end),
    .res_skip         (res_skip),
    .res_end          (res_end),
    .dropped          (dropped),
    .reads_authorized (reads_authorized),
    .reads_done       (reads_done),
    .clear_drop       (clear_drop),
    .clear_skip       (clear_skip),
    .skip_event       (skip_event),
    .ctl_clk_req      (count_clk_req),
    .drop_count       (drop_count),
    .skip_count       (skip_count),
    .pass_cycles      (pass_cycles),
    .epoch_cycles     (epoch_cycles),
    .epoch_count      (epoch_count)
  );

  report_queue u_queue (
    .clk_root  (clk_root),
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (step_commit & handled),
    .push_data (report),
    .dropped   (dropped),
    .count     (queue_count),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data)
  );

endmodule
