// ----------------------------------------------------------------------------
// clock_gate.sv
// Regional clock gate with registered enable
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en_next,
  input  logic test_en,
  output logic gclk
);

  logic en_q;

  // Enable one cycle ahead, closed in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      en_q <= 1'b0;
    else
      en_q <= en_next;
  end

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (en_q),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
