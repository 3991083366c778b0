// Count of the zeros above the leading one of a value, WIDTH when the value is zero.
module accum_leading_zeros #(
  parameter int WIDTH = 32,
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0] value,
  output logic [COUNT_WIDTH-1:0] count
);

  // A one placed below the value stops the count at WIDTH, so every node of the tree has a leading one in the end.
  localparam int LEAVES = 1 << COUNT_WIDTH;

  logic [LEAVES-1:0] padded;
  logic [COUNT_WIDTH:0][LEAVES-1:0] all_zero;
  logic [COUNT_WIDTH:0][LEAVES-1:0][COUNT_WIDTH-1:0] node_count;

  assign padded = LEAVES'({value, 1'b1}) << (LEAVES - WIDTH - 1);

  // COUNT TREE
  // Node n of level l covers bits [(n+1)*2^l-1 : n*2^l] of the padded value and counts the zeros from its top.
  always_comb begin
    all_zero = '0;
    node_count = '0;
    for (int n = 0; n < LEAVES; n++) begin
      all_zero[0][n] = ~padded[n];
    end
    for (int level = 1; level <= COUNT_WIDTH; level++) begin
      for (int n = 0; n < (LEAVES >> level); n++) begin
        all_zero[level][n] = all_zero[level-1][2*n+1] & all_zero[level-1][2*n];
        if (all_zero[level-1][2*n+1]) begin
          node_count[level][n] = node_count[level-1][2*n] | COUNT_WIDTH'(1 << (level - 1));
        end else begin
          node_count[level][n] = node_count[level-1][2*n+1];
        end
      end
    end
    count = node_count[COUNT_WIDTH][0];
  end

endmodule
