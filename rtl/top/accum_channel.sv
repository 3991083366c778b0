// Reduction and FP32 accumulation of one input channel, with its half-word and odd-entry registers.
module accum_channel
  import wgrad_pkg::*;
#(
  parameter bit LATE = 1'b0  // reads and writes the banks one cycle after the other channels
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [TILES-1:0][PSUM_WIDTH-1:0] partial_sum,
  input  logic [ENTRY_STAGES:0] stage_valid,     // bit 0 at the inputs, bit k for the registers of stage k
  input  logic [ENTRY_STAGES:0] stage_first,     // first pass of the job
  input  logic [ENTRY_STAGES:0] stage_odd,       // second entry of a bank word
  input  logic [ENTRY_STAGES:0] stage_unpaired,  // entry 9K - 1 when 9K is odd
  input  logic [63:0] read_word,                 // bank word read for this channel, in the cycle after its read
  output logic [31:0] result,                    // new entry value, to be registered by the caller
  output logic [31:0] low_half,
  output logic [31:0] accumulator
);

  localparam int ADD_STAGE = ROUNDED_STAGE + int'(LATE);
  localparam int SUM_STAGE = ADD_STAGE + ADD_STAGES;

  // TILE SUM
  logic [31:0] rounded;
  logic [31:0] addend;

  reduce_channel u_reduce (
    .clk,
    .scan_en,
    .partial_sum,
    .stage_valid(stage_valid[ROUNDED_STAGE-1:0]),
    .rounded
  );

  if (LATE) begin : g_late
    logic late_clk;
    logic [31:0] rounded_late;

    clock_gate u_late_gate (.clk, .enable(stage_valid[ROUNDED_STAGE]), .scan_en, .gated_clk(late_clk));

    always_ff @(posedge late_clk) begin
      rounded_late <= rounded;
    end

    assign addend = rounded_late;
  end else begin : g_on_time
    assign addend = rounded;
  end

  // STORED ENTRY
  // The word is read for the first entry of a pair, and its upper half is kept for the second entry, which may
  // come after idle cycles. In the first pass the sum is taken against -0, which returns every rounded tile sum
  // unchanged, -0 included.
  localparam int SELECT_STAGE = ADD_STAGE - 1;

  logic upper_clk;
  logic augend_clk;
  logic word_read;
  logic [31:0] upper_half;
  logic [31:0] augend_next;
  logic [31:0] augend;

  assign word_read = stage_valid[SELECT_STAGE] & ~stage_odd[SELECT_STAGE] & ~stage_first[SELECT_STAGE]
                   & ~stage_unpaired[SELECT_STAGE];

  always_comb begin
    if (stage_first[SELECT_STAGE]) begin
      augend_next = 32'h8000_0000;
    end else if (stage_unpaired[SELECT_STAGE]) begin
      augend_next = accumulator;
    end else if (stage_odd[SELECT_STAGE]) begin
      augend_next = upper_half;
    end else begin
      augend_next = read_word[31:0];
    end
  end

  clock_gate u_upper_gate (.clk, .enable(word_read), .scan_en, .gated_clk(upper_clk));

  always_ff @(posedge upper_clk) begin
    upper_half <= read_word[63:32];
  end

  clock_gate u_augend_gate (.clk, .enable(stage_valid[SELECT_STAGE]), .scan_en, .gated_clk(augend_clk));

  always_ff @(posedge augend_clk) begin
    augend <= augend_next;
  end

  // ADDITION
  fp32_adder u_add (
    .clk,
    .scan_en,
    .stage_valid(stage_valid[ADD_STAGE +: ADD_STAGES]),
    .augend,
    .addend,
    .sum(result)
  );

  // HALF WORD AND ODD ENTRY
  logic low_clk;
  logic accumulator_clk;

  clock_gate u_low_gate (
    .clk,
    .enable(stage_valid[SUM_STAGE] & ~stage_odd[SUM_STAGE] & ~stage_unpaired[SUM_STAGE]),
    .scan_en,
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= result;
  end

  clock_gate u_accumulator_gate (
    .clk,
    .enable(stage_valid[SUM_STAGE] & stage_unpaired[SUM_STAGE]),
    .scan_en,
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= result;
  end

endmodule
