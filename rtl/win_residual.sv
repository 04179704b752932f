// ----------------------------------------------------------------------------
// win_residual.sv
// Residual reader with hold-off and zero words
// ----------------------------------------------------------------------------

module win_residual (
  input  logic             clk_root,
  input  logic             clk,
  input  logic             rst_n,

  // Request from the sequencer
  input  logic             res_start,
  input  logic [23:0]      res_base,
  input  logic [11:0]      res_len,

  // Writer state
  input  logic [23:0]      head,
  input  logic [12:0]      stored,
  input  logic             acc_q,

  // Port 1 sharing and write-backs in flight
  input  logic             stream_active,
  input  logic [2:0]       stream_bank,
  input  logic [2:0]       flight_valid,
  input  logic [2:0][11:0] flight_addr,
  output logic             rd_en,
  output logic [11:0]      rd_addr,
  input  logic [7:0][31:0] capture,

  // Residual port
  output logic             res_valid,
  input  logic             res_ready,
  output logic [31:0]      res_data,
  output logic             res_sent,
  output logic             res_skip,
  output logic             busy
);

  // ==========================================================================
  // Carry-select adder
  // ==========================================================================

  function automatic logic [15:0] add16(input logic [15:0] a, input logic [15:0] b);
    logic [8:0] low;
    logic [7:0] high_0;
    logic [7:0] high_1;
    low    = {1'b0, a[7:0]} + {1'b0, b[7:0]};
    high_0 = a[15:8] + b[15:8];
    high_1 = a[15:8] + b[15:8] + 8'd1;
    return {low[8] ? high_1 : high_0, low[7:0]};
  endfunction

  function automatic logic [23:0] add24(input logic [23:0] a, input logic [23:0] b, input logic carry);
    logic [8:0] low;
    logic [8:0] middle_0;
    logic [8:0] middle_1;
    logic [7:0] high_0;
    logic [7:0] high_1;
    logic       middle_carry;
    low          = {1'b0, a[7:0]} + {1'b0, b[7:0]} + 9'(carry);
    middle_0     = {1'b0, a[15:8]} + {1'b0, b[15:8]};
    middle_1     = {1'b0, a[15:8]} + {1'b0, b[15:8]} + 9'd1;
    high_0       = a[23:16] + b[23:16];
    high_1       = a[23:16] + b[23:16] + 8'd1;
    middle_carry = low[8] ? middle_1[8] : middle_0[8];
    return {middle_carry ? high_1 : high_0, low[8] ? middle_1[7:0] : middle_0[7:0], low[7:0]};
  endfunction

  // ==========================================================================
  // Request capture on the root clock
  // ==========================================================================

  logic        pend1_q;
  logic        pend2_q;
  logic [23:0] base_q;
  logic [11:0] len_q;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      pend1_q <= 1'b0;
      pend2_q <= 1'b0;
    end else begin
      pend1_q <= res_start;
      pend2_q <= pend1_q;
    end
  end

  always_ff @(posedge clk_root) begin
    if (res_start) begin
      base_q <= res_base;
      len_q  <= res_len;
    end
  end

  // Taken while the request waits, for a run that is extended
  logic [15:0] len_less_q;

  always_ff @(posedge clk_root) begin
    if (pend1_q)
      len_less_q <= 16'(len_q) - 16'd1;
  end

  // ==========================================================================
  // Reader
  // ==========================================================================

  logic        active_q;
  logic [11:0] index_q;
  logic [15:0] remain_q;
  logic [11:0] index_next;
  logic [2:0]  reserved_q;
  logic        valid;
  logic        overwritten;
  logic        room;
  logic        conflict;
  logic        in_flight;
  logic        step;
  logic        start;
  logic        extend;
  logic        pop;
  logic [15:0] remain_hold;
  logic [15:0] remain_step;
  logic [15:0] remain_next;
  logic        active_next;

  // The stream keeps its bank, so the reader waits a cycle on a conflict. A
  // word whose write-back is still in flight is not read until it lands.
  assign room      = (reserved_q != 3'd4);
  assign conflict  = stream_active && (stream_bank == index_q[2:0]);
  assign in_flight = (flight_valid[0] && (flight_addr[0] == index_q))
                  || (flight_valid[1] && (flight_addr[1] == index_q))
                  || (flight_valid[2] && (flight_addr[2] == index_q));
  assign step      = active_q && room && (!valid || (!conflict && !in_flight));

  // A request that comes while the reader is busy continues the same run
  assign start      = pend2_q && !active_q;
  assign extend     = pend2_q && active_q;
  assign index_next = index_q + 12'd1;

  // Both counts are summed ahead of the step, which only selects one
  assign remain_hold = add16(remain_q, extend ? 16'(len_q) : 16'd0);
  assign remain_step = add16(remain_q, extend ? len_less_q : 16'hffff);

  always_comb begin
    if (start) begin
      remain_next = 16'(len_q);
      active_next = (len_q != 12'd0);
    end else if (step) begin
      remain_next = remain_step;
      active_next = (remain_step != 16'd0);
    end else begin
      remain_next = remain_hold;
      active_next = (remain_hold != 16'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      remain_q <= 16'd0;
    end else begin
      active_q <= active_next;
      remain_q <= remain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      index_q <= base_q[11:0];
    else if (step)
      index_q <= index_next;
  end

  // ==========================================================================
  // Sample age
  // ==========================================================================

  // lag_q is the previous cycle's head minus the sample index, and the true
  // age is lag_q + acc_q, which keeps the sample port out of these paths.
  // The valid and overwrite decisions are registered a cycle ahead for both
  // values that acc_q can take next, because the stored count moves with it.
  // Selecting them by acc_q in the decision cycle keeps the overwrite rule
  // exact.

  // fresh_q is taken on the root clock, because the window clock may not run
  // in the cycle before a start
  logic [23:0] fresh_q;

  always_ff @(posedge clk_root) begin
    if (pend1_q)
      fresh_q <= add24(head, ~base_q, 1'b1);
  end

  // Next lag is source + acc_q - back
  logic [23:0] lag_q;
  logic [23:0] source;
  logic [23:0] source_up;
  logic [23:0] source_down;
  logic        back;

  assign source      = start ? fresh_q : lag_q;
  assign back        = step && !start;
  assign source_up   = add24(source, 24'd0, 1'b1);
  assign source_down = add24(source, '1, 1'b0);

  always_ff @(posedge clk) begin
    if (acc_q && !back)
      lag_q <= source_up;
    else if (!acc_q && back)
      lag_q <= source_down;
    else
      lag_q <= source;
  end

  // Source against constants and the stored count
  logic [12:0] stored_up;
  logic        zero;
  logic        one;
  logic        ones;
  logic        ones_less;
  logic        high;
  logic        at_4095;
  logic        at_4096;
  logic        at_4097;
  logic        below;
  logic        equal;
  logic        equal_up;

  assign stored_up = stored + 13'd1;
  assign zero      = (source == 24'd0);
  assign one       = (source == 24'd1);
  assign ones      = (source == '1);
  assign ones_less = (source == 24'hfffffe);
  assign high      = (source[23:12] != '0);
  assign at_4095   = (source == 24'd4095);
  assign at_4096   = (source == 24'd4096);
  assign at_4097   = (source == 24'd4097);
  assign below     = (source[23:13] == '0) && (source[12:0] < stored);
  assign equal     = (source[23:13] == '0) && (source[12:0] == stored);
  assign equal_up  = (source[23:13] == '0) && (source[12:0] == stored_up);

  // Indexed by the next lag's offset from the source (-1, 0, +1):
  // lag <= stored, lag != 0, lag < 4096, lag > 4096, and 4096 <= lag < 2^24 - 1
  logic [2:0] covered;
  logic [2:0] nonzero;
  logic [2:0] under;
  logic [2:0] beyond;
  logic [2:0] beyond_less;

  assign covered[0]     = (below || equal || equal_up) && !zero;
  assign covered[1]     = below || equal;
  assign covered[2]     = below || ones;

  assign nonzero[0]     = !one;
  assign nonzero[1]     = !zero;
  assign nonzero[2]     = !ones;

  assign under[0]       = (!high || at_4096) && !zero;
  assign under[1]       = !high;
  assign under[2]       = (!high && !at_4095) || ones;

  assign beyond[0]      = (high && !at_4096 && !at_4097) || zero;
  assign beyond[1]      = high && !at_4096;
  assign beyond[2]      = high && !ones;

  assign beyond_less[0] = high && !at_4096;
  assign beyond_less[1] = high && !ones;
  assign beyond_less[2] = (high || at_4095) && !ones && !ones_less;

  // Decisions for the next cycle. With acc_q next, the age grows by one and
  // the stored count grows too unless it is full.
  logic [1:0] offset;
  logic       valid_hold_q;
  logic       valid_grow_q;
  logic       beyond_hold_q;
  logic       beyond_grow_q;

  assign offset = 2'(acc_q) + 2'(!back);

  always_ff @(posedge clk) begin
    valid_hold_q  <= covered[offset] && nonzero[offset];
    valid_grow_q  <= stored[12] ? under[offset] : covered[offset];
    beyond_hold_q <= beyond[offset];
    beyond_grow_q <= beyond_less[offset];
  end

  // Valid when 1 <= age <= stored, overwritten when age > 4096
  assign valid       = acc_q ? valid_grow_q : valid_hold_q;
  assign overwritten = acc_q ? beyond_grow_q : beyond_hold_q;

  assign rd_en   = step && valid;
  assign rd_addr = index_q;

  // ==========================================================================
  // Read pipeline and FIFO
  // ==========================================================================

  // reserved_q counts words in the pipeline and the FIFO, so a step always
  // finds a FIFO entry three cycles later.
  logic        q1_valid_q;
  logic        q1_ok_q;
  logic [2:0]  q1_bank_q;
  logic        q2_valid_q;
  logic        q2_ok_q;
  logic [2:0]  q2_bank_q;
  logic        skip_q;
  logic        fifo_empty;
  logic [31:0] fifo_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q1_valid_q <= 1'b0;
      q2_valid_q <= 1'b0;
      skip_q     <= 1'b0;
      reserved_q <= 3'd0;
    end else begin
      q1_valid_q <= step;
      q2_valid_q <= q1_valid_q;
      skip_q     <= step && overwritten;
      reserved_q <= reserved_q + 3'(step) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    q1_ok_q   <= valid;
    q1_bank_q <= index_q[2:0];
    q2_ok_q   <= q1_ok_q;
    q2_bank_q <= q1_bank_q;
  end

  win_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (q2_valid_q),
    .push_data (q2_ok_q ? capture[q2_bank_q] : 32'h0),
    .pop       (pop),
    .pop_data  (fifo_word),
    .empty     (fifo_empty),
    .full      ()
  );

  // ==========================================================================
  // Output register on the root clock
  // ==========================================================================

  // The FIFO holds a word only while clk_req has the window clock running,
  // so a pop here always meets a window clock edge.
  logic        out_valid_q;
  logic [31:0] out_data_q;

  assign pop = !fifo_empty && (!out_valid_q || res_ready);

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else if (!out_valid_q || res_ready)
      out_valid_q <= !fifo_empty;
  end

  always_ff @(posedge clk_root) begin
    if (pop)
      out_data_q <= fifo_word;
  end

  // Words taken at the port, registered for the sequencer's range count
  logic sent_q;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n)
      sent_q <= 1'b0;
    else
      sent_q <= out_valid_q && res_ready;
  end

  assign res_valid = out_valid_q;
  assign res_data  = out_data_q;
  assign res_sent  = sent_q;
  assign res_skip  = skip_q;
  assign busy      = pend1_q || pend2_q || active_q || (reserved_q != 3'd0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  residual_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    !(rd_en && overwritten))
    else $error("residual reads a sample that counts as overwritten");

  residual_gap: assert property (@(posedge clk) disable iff (!rst_n)
    !(extend && (base_q[11:0] != index_q + remain_q[11:0])))
    else $error("residual request does not continue the running one");

endmodule
