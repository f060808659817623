module search_csa_tree #(
  parameter int WIDTH = 25,
  parameter int ROWS  = 13
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // rows are summed modulo 2^WIDTH, so sum + carry equals the sum of the rows modulo 2^WIDTH

  function automatic int reduced(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count  = reduced(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  if (ROWS < 2) begin : gen_rows_check
    $error("search_csa_tree needs at least two rows");
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] level_rows [COUNT];

    if (level == 0) begin : gen_inputs
      for (genvar r = 0; r < COUNT; r++) begin : gen_row
        assign level_rows[r] = rows[r];
      end
    end else begin : gen_compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      // 3:2 counters on whole rows
      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a        = gen_level[level-1].level_rows[3*g];
        assign b        = gen_level[level-1].level_rows[3*g+1];
        assign c        = gen_level[level-1].level_rows[3*g+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign level_rows[2*g]   = a ^ b ^ c;
        assign level_rows[2*g+1] = {majority, 1'b0};
      end

      // leftover rows pass to the next level
      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : gen_pass
        assign level_rows[2*GROUPS+r] = gen_level[level-1].level_rows[3*GROUPS+r];
      end
    end
  end

  assign sum   = gen_level[LEVELS].level_rows[0];
  assign carry = gen_level[LEVELS].level_rows[1];

endmodule
