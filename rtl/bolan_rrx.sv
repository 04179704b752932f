// ----------------------------------------------------------------------------
// bolan_rrx.sv
// Burst ranging receiver top level
// ----------------------------------------------------------------------------

module bolan_rrx #(
  parameter int LANES = 64
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_root;
  logic apb_root;
  logic corr_clk;
  logic win_clk;
  logic est_clk;
  logic ctl_clk;
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  logic corr_clk_req;
  logic win_clk_req;
  logic est_clk_req;
  logic ctl_clk_req;
  logic win_own_clk_req;

  clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (core_root)
  );

  clock_mux u_apb_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (apb_root)
  );

  reset_sync u_core_rst (
    .clk       (core_root),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_apb_rst (
    .clk       (apb_root),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Regional gates
  clock_gate u_gate_corr (
    .clk     (core_root),
    .rst_n   (core_rst_sync_n),
    .en_next (corr_clk_req),
    .test_en (scan_en),
    .gclk    (corr_clk)
  );

  clock_gate u_gate_win (
    .clk     (core_root),
    .rst_n   (core_rst_sync_n),
    .en_next (win_clk_req | win_own_clk_req),
    .test_en (scan_en),
    .gclk    (win_clk)
  );

  clock_gate u_gate_est (
    .clk     (core_root),
    .rst_n   (core_rst_sync_n),
    .en_next (est_clk_req),
    .test_en (scan_en),
    .gclk    (est_clk)
  );

  clock_gate u_gate_ctl (
    .clk     (core_root),
    .rst_n   (core_rst_sync_n),
    .en_next (ctl_clk_req),
    .test_en (scan_en),
    .gclk    (ctl_clk)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'h00;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Signature and thresholds
  logic [255:0]      sig;
  logic [15:0]       thr_scale;
  logic [31:0]       thr_floor;

  // Window stream, OR of the requesting units
  logic              corr_strm_start;
  logic [23:0]       corr_strm_base;
  logic [9:0]        corr_strm_len;
  logic              corr_strm_sub;
  logic              est_strm_start;
  logic [23:0]       est_strm_base;
  logic [9:0]        est_strm_len;
  logic              est_strm_sub;
  logic              regen_strm_start;
  logic [23:0]       regen_strm_base;
  logic [9:0]        regen_strm_len;
  logic              regen_strm_sub;
  logic              strm_start;
  logic [23:0]       strm_base;
  logic [9:0]        strm_len;
  logic              strm_sub;
  logic              strm_valid;
  logic [31:0]       strm_data;
  logic              strm_last;
  logic              regen_valid;
  logic [31:0]       regen_data;
  logic              sub_done;

  // Window status and residual control
  logic [23:0]       head;
  logic              epoch_tick;
  logic              epoch_start;
  logic              res_start;
  logic [23:0]       res_base;
  logic [11:0]       res_len;
  logic              res_sent;
  logic              res_skip;

  // Correlator pass
  logic              pass_start;
  logic [23:0]       pass_t0;
  logic [8:0]        pass_skip_below;
  logic [7:0]        skip_valid;
  logic [7:0][11:0]  skip_index;
  logic [7:0][29:0]  skip_floor;
  logic              pass_done;
  logic              det;
  logic [23:0]       peak_t;
  logic [31:0]       peak_power;
  logic              peak_prefix;
  logic              corr_busy;

  // Estimate
  logic              est_start;
  logic [23:0]       est_peak;
  logic              est_prefix;
  logic              est_done;
  logic [23:0]       est_t_floor;
  logic [4:0]        est_frac;
  logic [15:0]       est_dop;
  logic [15:0]       est_amp_i;
  logic [15:0]       est_amp_q;
  logic              est_busy;

  // Regeneration
  logic              regen_start;
  logic              regen_done;
  logic              regen_busy;

  // Register requests from the bridge
  logic              reg_req;
  logic              reg_write;
  logic [11:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              reg_err;

  // Each unit drives zeros while it does not request a stream
  assign strm_start = corr_strm_start | est_strm_start | regen_strm_start;
  assign strm_base  = corr_strm_base  | est_strm_base  | regen_strm_base;
  assign strm_len   = corr_strm_len   | est_strm_len   | regen_strm_len;
  assign strm_sub   = corr_strm_sub   | est_strm_sub   | regen_strm_sub;

  // ==========================================================================
  // Units
  // ==========================================================================

  window u_win (
    .clk_root    (core_root),
    .clk         (win_clk),
    .rst_n       (core_rst_sync_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .strm_start  (strm_start),
    .strm_base   (strm_base),
    .strm_len    (strm_len),
    .strm_sub    (strm_sub),
    .strm_valid  (strm_valid),
    .strm_data   (strm_data),
    .strm_last   (strm_last),
    .strm_busy   (),
    .regen_valid (regen_valid),
    .regen_data  (regen_data),
    .sub_done    (sub_done),
    .head        (head),
    .epoch_tick  (epoch_tick),
    .epoch_start (epoch_start),
    .res_start   (res_start),
    .res_base    (res_base),
    .res_len     (res_len),
    .res_sent    (res_sent),
    .res_skip    (res_skip),
    .clk_req     (win_own_clk_req)
  );

  correlator #(
    .LANES (LANES)
  ) u_corr (
    .clk             (corr_clk),
    .rst_n           (core_rst_sync_n),
    .pass_start      (pass_start),
    .pass_t0         (pass_t0),
    .pass_skip_below (pass_skip_below),
    .sig             (sig),
    .thr_scale       (thr_scale),
    .thr_floor       (thr_floor),
    .skip_valid      (skip_valid),
    .skip_index      (skip_index),
    .skip_floor      (skip_floor),
    .strm_start      (corr_strm_start),
    .strm_base       (corr_strm_base),
    .strm_len        (corr_strm_len),
    .strm_sub        (corr_strm_sub),
    .strm_valid      (strm_valid),
    .strm_data       (strm_data),
    .strm_last       (strm_last),
    .pass_done       (pass_done),
    .det             (det),
    .peak_t          (peak_t),
    .peak_power     (peak_power),
    .peak_prefix     (peak_prefix),
    .busy            (corr_busy)
  );

  // NCO shared by the estimator and the regenerator
  logic        est_nco_load;
  logic [23:0] est_nco_phase0;
  logic [23:0] est_nco_inc;
  logic        est_nco_step;
  logic [15:0] nco_cos;
  logic [15:0] nco_sin;
  logic        nco_valid;

  estimator u_est (
    .clk         (est_clk),
    .rst_n       (core_rst_sync_n),
    .est_start   (est_start),
    .est_peak    (est_peak),
    .est_prefix  (est_prefix),
    .sig         (sig),
    .strm_start  (est_strm_start),
    .strm_base   (est_strm_base),
    .strm_len    (est_strm_len),
    .strm_sub    (est_strm_sub),
    .strm_valid  (strm_valid),
    .strm_data   (strm_data),
    .strm_last   (strm_last),
    .est_done    (est_done),
    .est_t_floor (est_t_floor),
    .est_frac    (est_frac),
    .est_dop     (est_dop),
    .est_amp_i   (est_amp_i),
    .est_amp_q   (est_amp_q),
    .busy        (est_busy),
    .nco_load    (est_nco_load),
    .nco_phase0  (est_nco_phase0),
    .nco_inc     (est_nco_inc),
    .nco_step    (est_nco_step),
    .nco_cos     (nco_cos),
    .nco_sin     (nco_sin),
    .nco_valid   (nco_valid)
  );

  // The estimate is held after est_done, so the regenerator takes it directly
  regenerator u_regen (
    .clk            (est_clk),
    .rst_n          (core_rst_sync_n),
    .regen_start    (regen_start),
    .t_floor        (est_t_floor),
    .frac           (est_frac),
    .dop            (est_dop),
    .amp_i          (est_amp_i),
    .amp_q          (est_amp_q),
    .sig            (sig),
    .strm_start     (regen_strm_start),
    .strm_base      (regen_strm_base),
    .strm_len       (regen_strm_len),
    .strm_sub       (regen_strm_sub),
    .regen_valid    (regen_valid),
    .regen_data     (regen_data),
    .sub_done       (sub_done),
    .regen_done     (regen_done),
    .busy           (regen_busy),
    .est_nco_load   (est_nco_load),
    .est_nco_phase0 (est_nco_phase0),
    .est_nco_inc    (est_nco_inc),
    .est_nco_step   (est_nco_step),
    .nco_cos        (nco_cos),
    .nco_sin        (nco_sin),
    .nco_valid      (nco_valid)
  );

  control #(
    .LANES (LANES)
  ) u_ctl (
    .clk_root        (core_root),
    .clk             (ctl_clk),
    .rst_n           (core_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .head            (head),
    .epoch_tick      (epoch_tick),
    .epoch_start     (epoch_start),
    .res_start       (res_start),
    .res_base        (res_base),
    .res_len         (res_len),
    .res_sent        (res_sent),
    .res_skip        (res_skip),
    .sig             (sig),
    .thr_scale       (thr_scale),
    .thr_floor       (thr_floor),
    .pass_start      (pass_start),
    .pass_t0         (pass_t0),
    .pass_skip_below (pass_skip_below),
    .skip_valid      (skip_valid),
    .skip_index      (skip_index),
    .skip_floor      (skip_floor),
    .pass_done       (pass_done),
    .det             (det),
    .peak_t          (peak_t),
    .peak_power     (peak_power),
    .peak_prefix     (peak_prefix),
    .corr_busy       (corr_busy),
    .est_start       (est_start),
    .est_peak        (est_peak),
    .est_prefix      (est_prefix),
    .est_done        (est_done),
    .est_t_floor     (est_t_floor),
    .est_frac        (est_frac),
    .est_dop         (est_dop),
    .est_amp_i       (est_amp_i),
    .est_amp_q       (est_amp_q),
    .est_busy        (est_busy),
    .regen_start     (regen_start),
    .regen_done      (regen_done),
    .regen_busy      (regen_busy),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data),
    .corr_clk_req    (corr_clk_req),
    .win_clk_req     (win_clk_req),
    .est_clk_req     (est_clk_req),
    .ctl_clk_req     (ctl_clk_req)
  );

  apb_bridge u_apb (
    .apb_clk     (apb_root),
    .apb_rst_n   (apb_rst_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_root),
    .core_rst_n  (core_rst_sync_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err)
  );

endmodule
