// Row of 4:2 compressors reducing four addends to a sum row and a carry row.
module compressor_4to2 #(
  parameter int WIDTH = 31
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH:0] chain;
  logic [WIDTH-1:0] partial;

  assign chain[0] = carry_in;

  // The chain output depends on in0 to in2 only, so no carry ripples along the row.
  for (genvar j = 0; j < WIDTH; j++) begin : g_column
    assign partial[j] = in0[j] ^ in1[j] ^ in2[j] ^ in3[j];
    assign chain[j+1] = in0[j] & in1[j] | in0[j] & in2[j] | in1[j] & in2[j];
    assign sum[j] = partial[j] ^ chain[j];
    assign carry[j] = partial[j] ? chain[j] : in3[j];
  end

endmodule
