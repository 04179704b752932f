// ----------------------------------------------------------------------------
// regfile.sv
// APB register file on the control gate
// ----------------------------------------------------------------------------

module regfile #(
  parameter int          LANES       = 64,
  parameter logic [31:0] FLOOR_RESET = 32'h0000_1000
) (
  input  logic         clk_root,
  input  logic         clk,
  input  logic         rst_n,

  // Requests from the bridge
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  // Status and counts
  input  logic         rounds_busy,
  input  logic         reader_busy,
  input  logic [3:0]   queue_count,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  skip_count,
  input  logic [17:0]  pass_cycles,
  input  logic [17:0]  epoch_cycles,
  input  logic [15:0]  epoch_count,

  // Flag events
  input  logic         dropped,
  input  logic         skip_event,
  input  logic         deadline_miss,

  // Settings
  output logic         ctrl_enable,
  output logic [2:0]   round_limit,
  output logic [15:0]  thr_scale,
  output logic [31:0]  thr_floor,
  output logic [255:0] sig,
  output logic         clear_drop,
  output logic         clear_skip,
  output logic         ctl_clk_req
);

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // An access opens the control gate for two edges. The first registers the
  // decode and the read data, and the second lands the write, which keeps
  // the address decode apart from the fanout of the write enables.
  logic access_go;
  logic decode;
  logic commit;

  assign access_go = reg_req & ~reg_ack & ~decode & ~commit;
  assign ctl_clk_req = access_go | decode;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      decode  <= 1'b0;
      commit  <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      decode <= access_go;
      commit <= decode;
      if (commit) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  localparam logic [9:0] A_ID           = 10'h000;
  localparam logic [9:0] A_CTRL         = 10'h001;
  localparam logic [9:0] A_STATUS       = 10'h002;
  localparam logic [9:0] A_FLAGS        = 10'h003;
  localparam logic [9:0] A_ROUND_LIMIT  = 10'h004;
  localparam logic [9:0] A_THR_SCALE    = 10'h005;
  localparam logic [9:0] A_THR_FLOOR    = 10'h006;
  localparam logic [9:0] A_DROP_COUNT   = 10'h007;
  localparam logic [9:0] A_SKIP_COUNT   = 10'h008;
  localparam logic [9:0] A_PASS_CYCLES  = 10'h009;
  localparam logic [9:0] A_EPOCH_CYCLES = 10'h00A;
  localparam logic [9:0] A_EPOCH_COUNT  = 10'h00B;

  logic [9:0]  word;
  logic        hit_sig;
  logic        mapped;
  logic        read_only;
  logic        limit_bad;
  logic        refused;
  logic        accepted;
  logic [31:0] read_value;
  logic [2:0]  flags;

  assign word      = reg_addr[11:2];
  assign hit_sig   = word[9:3] == 7'h02;
  assign mapped    = (word <= A_EPOCH_COUNT) | hit_sig;
  assign read_only = (word == A_ID) | (word == A_STATUS) | (word == A_PASS_CYCLES)
                   | (word == A_EPOCH_CYCLES) | (word == A_EPOCH_COUNT);
  assign limit_bad = (word == A_ROUND_LIMIT) & ((reg_wdata[2:0] == 3'd0) | (reg_wdata[2:0] > 3'd4));

  // A signature write while rounds run is refused, so no round sees part of
  // a change.
  assign refused  = ~mapped | (reg_write & (read_only | limit_bad | (hit_sig & rounds_busy)));
  assign accepted = reg_write & ~refused;

  always_comb begin
    read_value = 32'h0;
    case (word)
      A_ID:           read_value = {16'h4252, 8'h00, 8'(LANES)};
      A_CTRL:         read_value = {31'h0, ctrl_enable};
      A_STATUS:       read_value = {24'h0, queue_count, 1'b0, queue_count != 4'd0, reader_busy, rounds_busy};
      A_FLAGS:        read_value = {29'h0, flags};
      A_ROUND_LIMIT:  read_value = {29'h0, round_limit};
      A_THR_SCALE:    read_value = {16'h0, thr_scale};
      A_THR_FLOOR:    read_value = thr_floor;
      A_DROP_COUNT:   read_value = {16'h0, drop_count};
      A_SKIP_COUNT:   read_value = {16'h0, skip_count};
      A_PASS_CYCLES:  read_value = {14'h0, pass_cycles};
      A_EPOCH_CYCLES: read_value = {14'h0, epoch_cycles};
      A_EPOCH_COUNT:  read_value = {16'h0, epoch_count};
      default: begin
        if (hit_sig) begin
          read_value = sig[32*word[2:0] +: 32];
        end
      end
    endcase
  end

  // Registered decode and result
  logic       write_ctrl;
  logic       write_limit;
  logic       write_scale;
  logic       write_floor;
  logic       write_flags;
  logic       write_drop;
  logic       write_skip;
  logic [7:0] write_sig;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_err     <= 1'b0;
      write_ctrl  <= 1'b0;
      write_limit <= 1'b0;
      write_scale <= 1'b0;
      write_floor <= 1'b0;
      write_flags <= 1'b0;
      write_drop  <= 1'b0;
      write_skip  <= 1'b0;
      write_sig   <= '0;
    end else if (decode) begin
      reg_err     <= refused;
      write_ctrl  <= accepted & (word == A_CTRL);
      write_limit <= accepted & (word == A_ROUND_LIMIT);
      write_scale <= accepted & (word == A_THR_SCALE);
      write_floor <= accepted & (word == A_THR_FLOOR);
      write_flags <= accepted & (word == A_FLAGS);
      write_drop  <= accepted & (word == A_DROP_COUNT);
      write_skip  <= accepted & (word == A_SKIP_COUNT);
      for (int index = 0; index < 8; index++) begin
        write_sig[index] <= accepted & hit_sig & (word[2:0] == 3'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      reg_rdata <= (refused | reg_write) ? 32'h0 : read_value;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Fields with a nonzero reset value are held XOR that value, so every flop
  // here resets to zero. The control gate is closed during a core reset, and
  // these flops take their reset values from the asynchronous reset alone.
  localparam logic [2:0]  LIMIT_RESET = 3'd4;
  localparam logic [15:0] SCALE_RESET = 16'h0040;

  logic [2:0]  limit_held;
  logic [15:0] scale_held;
  logic [31:0] floor_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      limit_held  <= '0;
      scale_held  <= '0;
      floor_held  <= '0;
      sig         <= '0;
    end else if (commit) begin
      if (write_ctrl) begin
        ctrl_enable <= reg_wdata[0];
      end
      if (write_limit) begin
        limit_held <= reg_wdata[2:0] ^ LIMIT_RESET;
      end
      if (write_scale) begin
        scale_held <= reg_wdata[15:0] ^ SCALE_RESET;
      end
      if (write_floor) begin
        floor_held <= reg_wdata ^ FLOOR_RESET;
      end
      for (int index = 0; index < 8; index++) begin
        if (write_sig[index]) begin
          sig[32*index +: 32] <= reg_wdata;
        end
      end
    end
  end

  assign round_limit = limit_held ^ LIMIT_RESET;
  assign thr_scale   = scale_held ^ SCALE_RESET;
  assign thr_floor   = floor_held ^ FLOOR_RESET;

  assign clear_drop = commit & write_drop;
  assign clear_skip = commit & write_skip;

  // Flags, an event wins over a clear in the same cycle
  logic [2:0] flag_clear;
  logic [2:0] flag_set;

  assign flag_clear = (commit & write_flags) ? reg_wdata[2:0] : 3'b000;
  assign flag_set   = {deadline_miss, skip_event, dropped};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

endmodule
