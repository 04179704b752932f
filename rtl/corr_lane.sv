// ----------------------------------------------------------------------------
// corr_lane.sv
// One correlator lane with coherent segment sums
// ----------------------------------------------------------------------------

module corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        chip_sign_in,
  input  logic [3:0]  chip_mark_in,
  output logic        chip_sign,
  output logic [3:0]  chip_mark,
  output logic [20:0] tap_i,
  output logic [20:0] tap_q
);

  // chip_mark bit 0 marks a segment boundary, and bits 3:1 name it: 1 chip
  // zero, 2 first segment done, 5 second segment done, 3 fourth segment
  // done, 4 last segment done

  // --------------------------------------------------------------------------
  // Chip register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    chip_sign <= chip_sign_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_mark <= '0;
    end else begin
      chip_mark <= chip_mark_in;
    end
  end

  // --------------------------------------------------------------------------
  // Segment accumulators
  // --------------------------------------------------------------------------

  logic restart;
  logic tap_select;

  assign restart = chip_mark[0];
  assign tap_select = chip_mark[0] & (chip_mark[3:1] != 3'd1);

  corr_lane_sum u_sum_i (
    .clk        (clk),
    .restart    (restart),
    .negate     (chip_sign),
    .sample     (sample_i),
    .tap_select (tap_select),
    .tap        (tap_i)
  );

  corr_lane_sum u_sum_q (
    .clk        (clk),
    .restart    (restart),
    .negate     (chip_sign),
    .sample     (sample_q),
    .tap_select (tap_select),
    .tap        (tap_q)
  );

endmodule
