// ----------------------------------------------------------------------------
// corr_energy.sv
// Shared segment squaring and offset energy
// ----------------------------------------------------------------------------

module corr_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] tap_i,
  input  logic [20:0] tap_q,
  input  logic        tap_first,
  input  logic        tap_second,
  input  logic        tap_half,
  input  logic        tap_last,
  input  logic [27:0] first_threshold,
  input  logic [27:0] prefix_threshold,
  output logic        metric_valid,
  output logic [30:0] upper,
  output logic [10:0] lower,
  output logic        prefix_flag
);

  // --------------------------------------------------------------------------
  // Tap register
  // --------------------------------------------------------------------------

  logic [20:0] segment_i;
  logic [20:0] segment_q;

  always_ff @(posedge clk) begin
    segment_i <= tap_i;
    segment_q <= tap_q;
  end

  // --------------------------------------------------------------------------
  // Pending lane carries
  // --------------------------------------------------------------------------

  // Tap bits 20:18 are the lane carries into sum bits 17, 12 and 6, which
  // are bits 13, 8 and 2 of the tap value.

  logic [17:0] resolved_i;
  logic [17:0] resolved_q;

  always_ff @(posedge clk) begin
    resolved_i <= segment_i[17:0] + {4'd0, segment_i[20], 4'd0, segment_i[19], 5'd0, segment_i[18], 2'd0};
    resolved_q <= segment_q[17:0] + {4'd0, segment_q[20], 4'd0, segment_q[19], 5'd0, segment_q[18], 2'd0};
  end

  // --------------------------------------------------------------------------
  // Rounding and magnitude
  // --------------------------------------------------------------------------

  // Segment sums arrive as floor(sum/16). Halving and adding back the
  // dropped bit gives sum/32 rounded half up, within -32768 to 32768.

  logic [16:0] rounded_i;
  logic [16:0] rounded_q;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic        negative_i;
  logic        negative_q;

  assign rounded_i = resolved_i[17:1] + 17'(resolved_i[0]);
  assign rounded_q = resolved_q[17:1] + 17'(resolved_q[0]);

  always_ff @(posedge clk) begin
    magnitude_i <= rounded_i[15:0] ^ {16{rounded_i[16]}};
    magnitude_q <= rounded_q[15:0] ^ {16{rounded_q[16]}};
    negative_i <= rounded_i[16];
    negative_q <= rounded_q[16];
  end

  // --------------------------------------------------------------------------
  // Segment power
  // --------------------------------------------------------------------------

  logic [33:0] power;
  logic [28:0] segment_energy;

  corr_power #(
    .WIDTH (16)
  ) u_power (
    .clk   (clk),
    .mag_i (magnitude_i),
    .neg_i (negative_i),
    .mag_q (magnitude_q),
    .neg_q (negative_q),
    .power (power)
  );

  // Segment energy straight from the power register
  assign segment_energy = power[31:3];

  // --------------------------------------------------------------------------
  // Energy delay lines
  // --------------------------------------------------------------------------

  // The 32 registers form one loop, so each lane finds its own partial
  // energy back at the adder exactly when its next segment arrives. A lane's
  // sum of segments 0 to 3 leaves the loop one register after the adder,
  // and the loop then sums segments 4 to 7.
  // The first sum waits in a second loop for four turns, as six
  // significant bits and a shift (round_code), and comes out one stage
  // behind, at the loop's last register.

  logic [30:0] line [32];
  logic [30:0] line_base;
  logic [30:0] line_next;
  logic        half_due;
  logic [10:0] half_line [32];
  logic [5:0]  first_pipe;
  logic [5:0]  second_pipe;
  logic [5:0]  half_pipe;
  logic [6:0]  last_pipe;

  // Six significant bits of a sum and the shift that restores them
  function automatic logic [10:0] round_code(input logic [30:0] value);
    logic [4:0] shift;
    shift = '0;
    for (int bit_index = 6; bit_index < 31; bit_index++) begin
      if (value[bit_index]) begin
        shift = 5'(bit_index - 5);
      end
    end
    return {shift, 6'(value >> shift)};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= '0;
      second_pipe <= '0;
      half_pipe <= '0;
      last_pipe <= '0;
      half_due <= 1'b0;
    end else begin
      first_pipe <= {first_pipe[4:0], tap_first};
      second_pipe <= {second_pipe[4:0], tap_second};
      half_pipe <= {half_pipe[4:0], tap_half};
      last_pipe <= {last_pipe[5:0], tap_last};
      half_due <= half_pipe[5];
    end
  end

  assign line_base = first_pipe[5] ? '0 : line[31];
  assign line_next = line_base + 31'(segment_energy);

  always_ff @(posedge clk) begin
    line[0] <= line_next;
    line[1] <= half_due ? '0 : line[0];
    half_line[0] <= half_due ? round_code(line[0]) : half_line[31];
    for (int stage = 2; stage < 32; stage++) begin
      line[stage] <= line[stage-1];
    end
    for (int stage = 1; stage < 32; stage++) begin
      half_line[stage] <= half_line[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Segment flags
  // --------------------------------------------------------------------------

  // A lane's sum reaches line[4] five cycles after its segment is added:
  // after segment 0 it is E0, after segment 1 E0+E1. Both are tested there
  // against the threshold of their span, which the correlator forms for
  // that lane in that cycle (correlator.sv). The flag is set by the first
  // test, cleared by a failed second one, and read with the lane's metric,
  // at line[0], as the loop carries it.

  logic [4:0] first_tap;
  logic [4:0] second_tap;
  logic       tap_pass;
  logic       flag_line [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_tap <= '0;
      second_tap <= '0;
    end else begin
      first_tap <= {first_tap[3:0], first_pipe[5]};
      second_tap <= {second_tap[3:0], second_pipe[5]};
    end
  end

  assign tap_pass = line[4] > 31'(first_tap[4] ? first_threshold : prefix_threshold);

  always_ff @(posedge clk) begin
    flag_line[0] <= flag_line[31];
    for (int stage = 1; stage < 32; stage++) begin
      flag_line[stage] <= flag_line[stage-1];
    end
    if (first_tap[4]) begin
      flag_line[5] <= tap_pass;
    end else if (second_tap[4]) begin
      flag_line[5] <= flag_line[4] & tap_pass;
    end
  end

  assign metric_valid = last_pipe[6];
  assign upper = line[0];
  assign lower = half_line[31];
  assign prefix_flag = flag_line[0];

endmodule
