// ----------------------------------------------------------------------------
// corr_scale.sv
// Three-stage product of threshold scale and window power
// ----------------------------------------------------------------------------

module corr_scale #(
  parameter int FACTOR = 16,
  parameter int WIDTH  = 32
) (
  input  logic                    clk,
  input  logic [FACTOR-1:0]       factor,
  input  logic [WIDTH-1:0]        value,
  output logic [FACTOR+WIDTH-1:0] product
);

  localparam int PW   = FACTOR + WIDTH;
  localparam int ROWS = FACTOR;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int SPLIT  = LEVELS / 2;
  localparam int MIDDLE = rows_after(SPLIT);

  typedef logic [PW-1:0] rows_t [ROWS];

  // One carry-save level
  function automatic rows_t compress(rows_t rows, int level);
    rows_t next;
    int    count;
    count = rows_after(level);
    for (int row = 0; row < ROWS; row++) begin
      next[row] = '0;
    end
    for (int group = 0; group < count / 3; group++) begin
      next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      next[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2]) | (rows[3*group+1] & rows[3*group+2])) << 1;
    end
    for (int row = 3 * (count / 3); row < count; row++) begin
      next[row-count/3] = rows[row];
    end
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Partial products and upper tree levels
  // --------------------------------------------------------------------------

  rows_t upper [SPLIT+1];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      upper[0][row] = factor[row] ? PW'(value) << row : '0;
    end
    for (int level = 0; level < SPLIT; level++) begin
      upper[level+1] = compress(upper[level], level);
    end
  end

  logic [PW-1:0] middle_row [MIDDLE];

  always_ff @(posedge clk) begin
    for (int row = 0; row < MIDDLE; row++) begin
      middle_row[row] <= upper[SPLIT][row];
    end
  end

  // --------------------------------------------------------------------------
  // Lower tree levels
  // --------------------------------------------------------------------------

  rows_t lower [LEVELS-SPLIT+1];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      lower[0][row] = row < MIDDLE ? middle_row[row] : '0;
    end
    for (int level = SPLIT; level < LEVELS; level++) begin
      lower[level-SPLIT+1] = compress(lower[level-SPLIT], level);
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline and final add
  // --------------------------------------------------------------------------

  logic [PW-1:0] sum_row;
  logic [PW-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= lower[LEVELS-SPLIT][0];
    carry_row <= lower[LEVELS-SPLIT][1];
  end

  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
