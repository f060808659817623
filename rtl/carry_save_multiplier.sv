module carry_save_multiplier #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int WIDTH   = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // The signed product stays in carry-save form. Sum plus carry equals it
  // modulo 2^WIDTH, sign extended, so that several products can share the
  // carry-propagate adder of the next stage.

  localparam int ROWS = B_WIDTH + 1;

  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = ROWS;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Baugh-Wooley constant for the inverted sign terms
  localparam logic [63:0] CORRECTION_FULL = (64'd1 << (A_WIDTH - 1)) + (64'd1 << (B_WIDTH - 1))
                                          - (64'd1 << (A_WIDTH + B_WIDTH - 1));
  localparam logic [WIDTH-1:0] CORRECTION = CORRECTION_FULL[WIDTH-1:0];

  logic [WIDTH-1:0] products [ROWS];

  // partial products
  for (genvar j = 0; j < B_WIDTH; j++) begin : gen_row
    localparam logic [A_WIDTH-1:0] INVERT = (j == B_WIDTH - 1) ? {1'b0, {(A_WIDTH-1){1'b1}}}
                                                               : {1'b1, {(A_WIDTH-1){1'b0}}};
    logic [A_WIDTH-1:0] terms;

    assign terms = (a & {A_WIDTH{b[j]}}) ^ INVERT;
    assign products[j] = WIDTH'(terms) << j;
  end

  assign products[B_WIDTH] = CORRECTION;

  // 3:2 reduction
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int IN_ROWS  = rows_after(level);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int OUT_ROWS = IN_ROWS - GROUPS;

    logic [WIDTH-1:0] in_rows  [IN_ROWS];
    logic [WIDTH-1:0] out_rows [OUT_ROWS];

    if (level == 0) begin : gen_first
      assign in_rows = products;
    end else begin : gen_next
      assign in_rows = gen_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = in_rows[3*group];
      assign y = in_rows[3*group+1];
      assign z = in_rows[3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign out_rows[2*group] = x ^ y ^ z;
      assign out_rows[2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : gen_pass
      assign out_rows[row-GROUPS] = in_rows[row];
    end
  end

  assign sum = gen_level[LEVELS-1].out_rows[0];
  assign carry = gen_level[LEVELS-1].out_rows[1];

endmodule
