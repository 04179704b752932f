// ----------------------------------------------------------------------------
// win_age.sv
// Age of a reader's next sample against the head
// ----------------------------------------------------------------------------

module win_age (
  input  logic        clk,
  input  logic        load,
  input  logic [23:0] head,
  input  logic [23:0] base,
  input  logic        acc_q,
  input  logic        step,
  input  logic [12:0] stored,
  output logic        valid,
  output logic        overwritten
);

  // lag_q is the previous cycle's head minus the sample index. The true age
  // is lag_q + acc_q, which keeps the sample port out of every path here.
  logic [23:0] lag_q;
  logic        grow;
  logic        shrink;
  logic        lag_small;
  logic        lag_le;
  logic        lag_lt;
  logic        lag_zero;
  logic        beyond_4096;
  logic        beyond_4095;

  assign grow   = acc_q && !step;
  assign shrink = step && !acc_q;

  always_ff @(posedge clk) begin
    if (load)
      lag_q <= head - base;
    else
      lag_q <= lag_q + {{23{shrink}}, grow | shrink};
  end

  // Compare with the stored count
  assign lag_small = (lag_q[23:13] == '0);
  assign lag_le    = lag_small && (lag_q[12:0] <= stored);
  assign lag_lt    = lag_small && (lag_q[12:0] < stored);
  assign lag_zero  = (lag_q == '0);

  // Valid when 1 <= age <= stored
  assign valid = acc_q ? lag_lt : (lag_le && !lag_zero);

  // Overwritten when 4096 < age < 2^23. A sample at or above the head is not
  // yet taken, and its age is zero or at least 2^23.
  assign beyond_4095 = !lag_q[23] && (lag_q[22:12] != '0) && (lag_q[22:0] != '1);
  assign beyond_4096 = !lag_q[23] && ((lag_q[22:13] != '0) || (lag_q[12] && (lag_q[11:0] != '0)));
  assign overwritten = acc_q ? beyond_4095 : beyond_4096;

endmodule
