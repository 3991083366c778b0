// Product of one lane aligned to the channel's largest exponent, truncated and complemented by its sign.
module lane_align (
  input  logic [15:0] product,
  input  logic [8:0] exponent_sum,
  input  logic [8:0] maximum,
  input  logic carry_up,
  input  logic sign,
  output logic [26:0] aligned
);

  logic [8:0] distance;
  logic [27:0] shifted;
  logic [27:0] kept;
  logic [26:0] magnitude;

  // The raw product, one bit up, is shifted by E_max minus the exponent sum, with E_max = maximum + carry_up. This is
  // the normalized product shifted by E_max - E_i whether or not normalization doubled it.
  assign distance = maximum - exponent_sum;
  assign shifted = {product, 12'd0} >> distance[4:0];
  assign kept = |distance[8:5] ? 28'd0 : shifted;
  assign magnitude = carry_up ? kept[27:1] : kept[26:0];

  // ONES' COMPLEMENT
  assign aligned = magnitude ^ {27{sign}};

endmodule
