// ----------------------------------------------------------------------------
// win_stream.sv
// Sequential stream reader on port 1
// ----------------------------------------------------------------------------

module win_stream (
  input  logic             clk_root,
  input  logic             clk,
  input  logic             rst_n,

  // Request
  input  logic             strm_start,
  input  logic [23:0]      strm_base,
  input  logic [9:0]       strm_len,
  input  logic             strm_sub,

  // Writer state
  input  logic [23:0]      head,
  input  logic [12:0]      stored,
  input  logic             acc,
  input  logic             acc_q,
  input  logic [2:0]       slot,
  input  logic             epoch_start,

  // Subtract data
  input  logic             regen_valid,
  input  logic             regen_ready,
  output logic             sub_open,
  output logic             sub_clear,

  // Port 1
  output logic             rd_active,
  output logic             rd_en,
  output logic [11:0]      rd_addr,
  input  logic [7:0][31:0] capture,

  // Read pipeline
  output logic             r1_sub,
  output logic [11:0]      r1_addr,
  output logic             r2_sub,
  output logic             r2_ok,
  output logic             r2_last,
  output logic             r2_ovw,
  output logic [11:0]      r2_addr,
  output logic [31:0]      r2_data,

  // Read-only output
  output logic             strm_valid,
  output logic [31:0]      strm_data,
  output logic             strm_last,
  output logic             busy
);

  // ==========================================================================
  // Request capture on the root clock
  // ==========================================================================

  // The window clock may be stopped when a request comes, so the request is
  // held here for two cycles while clk_req opens the gate.
  logic        pend1_q;
  logic        pend2_q;
  logic [23:0] base_q;
  logic [9:0]  len_q;
  logic        sub_q;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      pend1_q <= 1'b0;
      pend2_q <= 1'b0;
    end else begin
      pend1_q <= strm_start;
      pend2_q <= pend1_q;
    end
  end

  always_ff @(posedge clk_root) begin
    if (strm_start) begin
      base_q <= strm_base;
      len_q  <= strm_len;
      sub_q  <= strm_sub;
    end
  end

  // ==========================================================================
  // Write-back floor
  // ==========================================================================

  // A subtract never changes a sample below H-2307, H the head of the running
  // epoch, so the previous epoch's residual is final once it is read. The
  // floor is loaded when the sequencer starts the epoch, not at its tick,
  // because a tick held behind the previous epoch's rounds would move the
  // floor under them. The number of leading samples to drop is set up while
  // the request waits.
  logic [23:0] floor_q;
  logic [23:0] below_q;
  logic [9:0]  drop_start;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n)
      floor_q <= 24'hfff6fd;
    else if (epoch_start)
      floor_q <= {head[23:11] - 13'd2, 11'd1789};
  end

  always_ff @(posedge clk_root) begin
    if (pend1_q)
      below_q <= floor_q - base_q;
  end

  always_comb begin
    if (below_q[23] || !sub_q)
      drop_start = 10'd0;
    else if (below_q[22:10] != '0)
      drop_start = 10'h3ff;
    else
      drop_start = below_q[9:0];
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  logic        wait_q;
  logic        read_q;
  logic [11:0] index_q;
  logic [9:0]  remain_q;
  logic        valid;
  logic        overwritten;
  logic        go;
  logic        last;
  logic [9:0]  drop_q;

  // A subtract read starts once the first regen word is in and the start
  // slot keeps every write-back (three cycles after its read) out of the
  // writer's slot for that bank.
  assign go   = (regen_ready || regen_valid) && ((slot + 3'd4) != base_q[2:0]);
  assign last = (remain_q == 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= 1'b0;
      read_q <= 1'b0;
    end else if (pend2_q) begin
      wait_q <= sub_q && !go;
      read_q <= !sub_q || go;
    end else if (wait_q) begin
      wait_q <= !go;
      read_q <= go;
    end else if (read_q && last) begin
      read_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pend2_q) begin
      index_q  <= base_q[11:0];
      remain_q <= len_q;
      drop_q   <= drop_start;
    end else if (read_q) begin
      index_q  <= index_q + 12'd1;
      remain_q <= remain_q - 10'd1;
      if (drop_q != 10'd0)
        drop_q <= drop_q - 10'd1;
    end
  end

  win_age u_age (
    .clk         (clk),
    .load        (pend2_q),
    .head        (head),
    .base        (base_q),
    .acc_q       (acc_q),
    .step        (read_q),
    .stored      (stored),
    .valid       (valid),
    .overwritten (overwritten)
  );

  assign rd_active = read_q;
  assign rd_en     = read_q && valid;
  assign rd_addr   = index_q;
  assign sub_open  = (pend2_q && sub_q) || wait_q || (read_q && sub_q);
  assign sub_clear = pend2_q;

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Stage 1 is the macro access, stage 2 holds the captured word. The
  // overwrite flags follow each subtracted sample until its write-back.
  logic        r1_valid_q;
  logic        r1_ok_q;
  logic        r1_last_q;
  logic        r1_sub_q;
  logic        r1_ovw_q;
  logic [11:0] r1_addr_q;
  logic        r2_valid_q;
  logic        r2_ok_q;
  logic        r2_last_q;
  logic        r2_sub_q;
  logic        r2_ovw_q;
  logic [11:0] r2_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= read_q;
      r2_valid_q <= r1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    r1_ok_q   <= valid && (drop_q == 10'd0);
    r1_last_q <= last;
    r1_sub_q  <= sub_q;
    r1_ovw_q  <= acc && (head[11:0] == index_q);
    r1_addr_q <= index_q;
    r2_ok_q   <= r1_ok_q;
    r2_last_q <= r1_last_q;
    r2_sub_q  <= r1_sub_q;
    r2_ovw_q  <= r1_ovw_q || (acc && (head[11:0] == r1_addr_q));
    r2_addr_q <= r1_addr_q;
  end

  assign r1_sub  = r1_valid_q && r1_sub_q;
  assign r1_addr = r1_addr_q;
  assign r2_sub  = r2_valid_q && r2_sub_q;
  assign r2_ok   = r2_ok_q;
  assign r2_last = r2_last_q;
  assign r2_ovw  = r2_ovw_q;
  assign r2_addr = r2_addr_q;

  // Zero below position 0 and outside the stored window
  assign r2_data = r2_ok_q ? capture[r2_addr_q[2:0]] : 32'h0;

  // ==========================================================================
  // Read-only output
  // ==========================================================================

  logic        out_valid_q;
  logic        out_last_q;
  logic [31:0] out_data_q;
  logic        out_load;

  assign out_load = r2_valid_q && !r2_sub_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else begin
      out_valid_q <= out_load;
      out_last_q  <= out_load && r2_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load)
      out_data_q <= r2_data;
  end

  assign strm_valid = out_valid_q;
  assign strm_data  = out_data_q;
  assign strm_last  = out_last_q;
  assign busy       = pend1_q || pend2_q || wait_q || read_q || r1_valid_q || r2_valid_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  stream_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_q && overwritten))
    else $error("stream reads a sample that counts as overwritten");

endmodule
