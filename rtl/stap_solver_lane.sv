// Radix-4 Booth multiplier that stops at a carry-save pair. The multiplier
// arrives already encoded (booth_encode), one digit per row. Each row's sign
// bit is flipped so that every row is unsigned, which makes sum + carry the
// exact non-negative value a * b - booth_offset(A_WIDTH, B_WIDTH). The
// consumer can then shift or negate the pair and add the constant back.
module stap_solver_lane #(
  parameter int A_WIDTH = 25,
  parameter int B_WIDTH = 26
) (
  input  logic signed [A_WIDTH-1:0]       a,
  input  logic [3*(B_WIDTH/2)-1:0]        b_code,
  output logic [A_WIDTH+B_WIDTH:0]        sum,
  output logic [A_WIDTH+B_WIDTH:0]        carry
);

  localparam int GROUPS = B_WIDTH / 2;
  localparam int ROWS = GROUPS + 1;
  localparam int OUT_WIDTH = A_WIDTH + B_WIDTH + 1;

  // rows left after each level of 3:2 compression
  function automatic int rows_at(int depth);
    int count;
    count = ROWS;
    for (int l = 0; l < depth; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [A_WIDTH:0]     a_ext;
  logic [OUT_WIDTH-1:0] rows [ROWS];

  assign a_ext = {a[A_WIDTH-1], a};

  // partial product rows
  for (genvar g = 0; g < GROUPS; g++) begin : row
    logic             neg;
    logic             one;
    logic             two;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] bits;

    assign neg = b_code[3*g+2];
    assign one = b_code[3*g+1];
    assign two = b_code[3*g];
    assign magnitude = ({(A_WIDTH+1){one}} & a_ext) | ({(A_WIDTH+1){two}} & {a_ext[A_WIDTH-1:0], 1'b0});
    assign bits = magnitude ^ {(A_WIDTH+1){neg}};
    assign rows[g] = OUT_WIDTH'({!bits[A_WIDTH], bits[A_WIDTH-1:0]}) << (2 * g);
  end

  // the +1 of every negated row, one bit per row
  for (genvar g = 0; g < GROUPS; g++) begin : negation
    assign rows[GROUPS][2*g] = b_code[3*g+2];
    assign rows[GROUPS][2*g+1] = 1'b0;
  end
  assign rows[GROUPS][OUT_WIDTH-1:2*GROUPS] = '0;

  // Wallace reduction
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN_ROWS = rows_at(l);
    localparam int TRIPLES = IN_ROWS / 3;
    localparam int SPARE = IN_ROWS % 3;
    localparam int OUT_ROWS = 2 * TRIPLES + SPARE;

    logic [OUT_WIDTH-1:0] in_rows [IN_ROWS];
    logic [OUT_WIDTH-1:0] out_rows [OUT_ROWS];

    if (l == 0) begin : first
      assign in_rows = rows;
    end else begin : next
      assign in_rows = level[l-1].out_rows;
    end

    for (genvar t = 0; t < TRIPLES; t++) begin : csa
      logic [OUT_WIDTH-1:0] x;
      logic [OUT_WIDTH-1:0] y;
      logic [OUT_WIDTH-1:0] z;
      logic [OUT_WIDTH-2:0] majority;

      assign x = in_rows[3*t];
      assign y = in_rows[3*t+1];
      assign z = in_rows[3*t+2];
      assign majority = (x[OUT_WIDTH-2:0] & y[OUT_WIDTH-2:0]) | (x[OUT_WIDTH-2:0] & z[OUT_WIDTH-2:0])
                        | (y[OUT_WIDTH-2:0] & z[OUT_WIDTH-2:0]);
      assign out_rows[2*t] = x ^ y ^ z;
      assign out_rows[2*t+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < SPARE; r++) begin : spare
      assign out_rows[2*TRIPLES+r] = in_rows[3*TRIPLES+r];
    end
  end

  assign sum = level[LEVELS-1].out_rows[0];
  assign carry = level[LEVELS-1].out_rows[1];

endmodule
