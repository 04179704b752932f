// ----------------------------------------------------------------------------
// window.sv
// Sample window in eight interleaved banks
// ----------------------------------------------------------------------------

module window (
  input  logic        clk_root,
  input  logic        clk,
  input  logic        rst_n,

  // Samples in
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,

  // Residual out
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  // Stream
  input  logic        strm_start,
  input  logic [23:0] strm_base,
  input  logic [9:0]  strm_len,
  input  logic        strm_sub,
  output logic        strm_valid,
  output logic [31:0] strm_data,
  output logic        strm_last,
  output logic        strm_busy,
  input  logic        regen_valid,
  input  logic [31:0] regen_data,
  output logic        sub_done,

  // Sequencer
  output logic [23:0] head,
  output logic        epoch_tick,
  input  logic        epoch_start,
  input  logic        res_start,
  input  logic [23:0] res_base,
  input  logic [11:0] res_len,
  output logic        res_sent,
  output logic        res_skip,
  output logic        clk_req
);

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic        acc;
  logic        acc_q;
  logic        full;
  logic        wr_go;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [2:0]  slot;
  logic [7:0]  slot_hot;
  logic [12:0] stored;

  win_writer u_writer (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .clk_req    (clk_req),
    .acc        (acc),
    .acc_q      (acc_q),
    .full       (full),
    .wr_go      (wr_go),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .slot       (slot),
    .slot_hot   (slot_hot),
    .head       (head),
    .stored     (stored),
    .epoch_tick (epoch_tick)
  );

  // ==========================================================================
  // Stream reader and subtract
  // ==========================================================================

  logic [7:0][31:0] capture;
  logic             stream_active;
  logic             stream_rd_en;
  logic [11:0]      stream_addr;
  logic             stream_busy;
  logic             sub_open;
  logic             sub_clear;
  logic             regen_ready;
  logic             r1_sub;
  logic [11:0]      r1_addr;
  logic             r2_sub;
  logic             r2_ok;
  logic             r2_last;
  logic             r2_ovw;
  logic [11:0]      r2_addr;
  logic [31:0]      r2_data;
  logic             wb_active;
  logic             wb_en;
  logic [11:0]      wb_addr;
  logic [31:0]      wb_data;

  win_stream u_stream (
    .clk_root    (clk_root),
    .clk         (clk),
    .rst_n       (rst_n),
    .strm_start  (strm_start),
    .strm_base   (strm_base),
    .strm_len    (strm_len),
    .strm_sub    (strm_sub),
    .head        (head),
    .stored      (stored),
    .acc         (acc),
    .acc_q       (acc_q),
    .slot        (slot),
    .epoch_start (epoch_start),
    .regen_valid (regen_valid),
    .regen_ready (regen_ready),
    .sub_open    (sub_open),
    .sub_clear   (sub_clear),
    .rd_active   (stream_active),
    .rd_en       (stream_rd_en),
    .rd_addr     (stream_addr),
    .capture     (capture),
    .r1_sub      (r1_sub),
    .r1_addr     (r1_addr),
    .r2_sub      (r2_sub),
    .r2_ok       (r2_ok),
    .r2_last     (r2_last),
    .r2_ovw      (r2_ovw),
    .r2_addr     (r2_addr),
    .r2_data     (r2_data),
    .strm_valid  (strm_valid),
    .strm_data   (strm_data),
    .strm_last   (strm_last),
    .busy        (stream_busy)
  );

  win_subtract u_subtract (
    .clk         (clk),
    .rst_n       (rst_n),
    .regen_valid (regen_valid),
    .regen_data  (regen_data),
    .sub_open    (sub_open),
    .sub_clear   (sub_clear),
    .regen_ready (regen_ready),
    .r2_sub      (r2_sub),
    .r2_ok       (r2_ok),
    .r2_last     (r2_last),
    .r2_ovw      (r2_ovw),
    .r2_addr     (r2_addr),
    .r2_data     (r2_data),
    .acc         (acc),
    .head_low    (head[11:0]),
    .wb_active   (wb_active),
    .wb_en       (wb_en),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data),
    .sub_done    (sub_done)
  );

  assign strm_busy = stream_busy || strm_valid || wb_active || sub_done;

  // ==========================================================================
  // Residual reader
  // ==========================================================================

  logic             residual_rd_en;
  logic [11:0]      residual_addr;
  logic             residual_busy;
  logic [2:0]       flight_valid;
  logic [2:0][11:0] flight_addr;

  // Subtracted words between their read and their write-back
  assign flight_valid = {wb_active, r2_sub, r1_sub};
  assign flight_addr  = {wb_addr, r2_addr, r1_addr};

  win_residual u_residual (
    .clk_root      (clk_root),
    .clk           (clk),
    .rst_n         (rst_n),
    .res_start     (res_start),
    .res_base      (res_base),
    .res_len       (res_len),
    .head          (head),
    .stored        (stored),
    .acc_q         (acc_q),
    .stream_active (stream_active),
    .stream_bank   (stream_addr[2:0]),
    .flight_valid  (flight_valid),
    .flight_addr   (flight_addr),
    .rd_en         (residual_rd_en),
    .rd_addr       (residual_addr),
    .capture       (capture),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_sent      (res_sent),
    .res_skip      (res_skip),
    .busy          (residual_busy)
  );

  // ==========================================================================
  // Window clock request
  // ==========================================================================

  // Every state that needs the next window clock edge asks one cycle ahead.
  // Pulse registers (strm_valid, sub_done, res_skip) need no term of their
  // own, since the stage before them already asked for the edge that clears them.
  assign clk_req = full || stream_busy || wb_active || residual_busy;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0] bank_wr_en;
  logic [7:0] bank_rd_en;
  logic [7:0][8:0] bank_wr_addr;
  logic [7:0][8:0] bank_rd_addr;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic        writer_slot;
    logic        stream_here;
    logic [31:0] bank_wr_data;
    logic [31:0] bank_rd_data;
    logic [31:0] capture_q;

    // Port 0, writer in its slot, write-back otherwise
    assign writer_slot     = slot_hot[b];
    assign bank_wr_en[b]   = writer_slot ? wr_go : (wb_en && (wb_addr[2:0] == 3'(b)));
    assign bank_wr_addr[b] = writer_slot ? wr_addr[11:3] : wb_addr[11:3];
    assign bank_wr_data    = writer_slot ? wr_data : wb_data;

    // Port 1, stream first, then the residual reader
    assign stream_here     = stream_active && (stream_addr[2:0] == 3'(b));
    assign bank_rd_en[b]   = stream_here ? stream_rd_en : (residual_rd_en && (residual_addr[2:0] == 3'(b)));
    assign bank_rd_addr[b] = stream_here ? stream_addr[11:3] : residual_addr[11:3];

    window_bank u_bank (
      .clk     (clk),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (bank_wr_addr[b]),
      .wr_data (bank_wr_data),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (bank_rd_addr[b]),
      .rd_data (bank_rd_data)
    );

    // Capture beside the read pins
    always_ff @(posedge clk) begin
      capture_q <= bank_rd_data;
    end

    assign capture[b] = capture_q;

    // ========================================================================
    // Hazard checks
    // ========================================================================

    read_write_meet: assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_rd_en[b] && bank_wr_en[b] && (bank_rd_addr[b] == bank_wr_addr[b])))
      else $error("read and write meet on one address of bank %0d", b);

    read_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_rd_en[b]
        && ((flight_valid[0] && (flight_addr[0] == {bank_rd_addr[b], 3'(b)}))
         || (flight_valid[1] && (flight_addr[1] == {bank_rd_addr[b], 3'(b)}))
         || (flight_valid[2] && (flight_addr[2] == {bank_rd_addr[b], 3'(b)})))))
      else $error("read of a word whose write-back is in flight, bank %0d", b);
  end

  // ==========================================================================
  // Unit checks
  // ==========================================================================

  writer_slot_taken: assert property (@(posedge clk) disable iff (!rst_n)
    !(wb_en && (wb_addr[2:0] == slot)))
    else $error("write-back in the writer's slot");

  stream_overlap: assert property (@(posedge clk_root) disable iff (!rst_n)
    !(strm_start && strm_busy))
    else $error("stream requested while another stream is active");

  regen_early: assert property (@(posedge clk_root) disable iff (!rst_n)
    !(regen_valid && !sub_open))
    else $error("regen word outside a subtract stream");

endmodule
