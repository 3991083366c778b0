// Cross-tile reduction, FP32 accumulation into the gradient banks, and the drain of the gradient stream.
module wgrad_accumulate
  import wgrad_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic job_start,
  input  logic [4:0] job_k,
  input  logic [19:0] job_passes,
  input  logic [TILES*TILE_PSUM_WIDTH-1:0] tile_ps_data,
  input  logic tile_ps_valid,
  output logic [127:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,
  output logic draining,
  output logic job_finished
);

  // JOB SETTINGS
  logic [ENTRY_INDEX_WIDTH-1:0] last_entry;
  logic odd_entries;

  always_ff @(posedge clk) begin
    if (job_start) begin
      last_entry <= {job_k, 3'b000} + ENTRY_INDEX_WIDTH'(job_k) - ENTRY_INDEX_WIDTH'(1);
      odd_entries <= job_k[0];
    end
  end

  // ENTRY AND PASS COUNTERS
  logic running;
  logic first_pass;
  logic [ENTRY_INDEX_WIDTH-1:0] entry;
  logic [19:0] passes_left;
  logic entry_valid;
  logic pass_end;
  logic last_pass;

  assign entry_valid = tile_ps_valid & running;
  assign pass_end = entry == last_entry;
  assign last_pass = passes_left == 20'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_pass <= 1'b0;
      entry <= '0;
      passes_left <= '0;
    end else if (job_start) begin
      running <= 1'b1;
      first_pass <= 1'b1;
      entry <= '0;
      passes_left <= job_passes;
    end else if (entry_valid) begin
      if (pass_end) begin
        entry <= '0;
        first_pass <= 1'b0;
        passes_left <= passes_left - 20'd1;
        running <= ~last_pass;
      end else begin
        entry <= entry + ENTRY_INDEX_WIDTH'(1);
      end
    end
  end

  // ENTRY PIPELINE
  // Index 0 describes the tile sums at the inputs and index k the entry in the registers of stage k.
  logic [ENTRY_STAGES:1] valid_q;
  logic [ENTRY_STAGES:1] first_q;
  logic [ENTRY_STAGES:1] unpaired_q;
  logic [ENTRY_STAGES:1] final_q;
  logic [ENTRY_STAGES:1][ENTRY_INDEX_WIDTH-1:0] index_q;
  logic [ENTRY_STAGES:0] stage_valid;
  logic [ENTRY_STAGES:0] stage_first;
  logic [ENTRY_STAGES:0] stage_unpaired;
  logic [ENTRY_STAGES:0] stage_final;
  logic [ENTRY_STAGES:0] stage_odd;
  logic [ENTRY_STAGES:0][ENTRY_INDEX_WIDTH-1:0] stage_index;

  always_comb begin
    stage_valid = {valid_q, entry_valid};
    stage_first = {first_q, first_pass};
    stage_unpaired = {unpaired_q, odd_entries & pass_end};
    stage_final = {final_q, last_pass & pass_end};
    stage_index = {index_q, entry};
    for (int k = 0; k <= ENTRY_STAGES; k++) begin
      stage_odd[k] = stage_index[k][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid[ENTRY_STAGES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    first_q <= stage_first[ENTRY_STAGES-1:0];
    unpaired_q <= stage_unpaired[ENTRY_STAGES-1:0];
    final_q <= stage_final[ENTRY_STAGES-1:0];
    index_q <= stage_index[ENTRY_STAGES-1:0];
  end

  // CHANNELS
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [CHANNELS-1:0][63:0] channel_read_word;
  logic [CHANNELS-1:0][31:0] channel_result;
  logic [CHANNELS-1:0][31:0] channel_low_half;
  logic [CHANNELS-1:0][31:0] channel_accumulator;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam bit LATE = c == SHARED_CHANNEL;
    localparam int DATA_STAGE = ROUNDED_STAGE - 1 + int'(LATE);

    logic [TILES-1:0][PSUM_WIDTH-1:0] partial_sum;
    logic [1:0] data_bank;

    for (genvar j = 0; j < TILES; j++) begin : g_tile
      assign partial_sum[j] = tile_ps_data[j*TILE_PSUM_WIDTH + c*PSUM_WIDTH +: PSUM_WIDTH];
    end

    assign data_bank = 2'(c) + stage_index[DATA_STAGE][2:1];
    assign channel_read_word[c] = bank_read_data[data_bank];

    accum_channel #(
      .LATE(LATE)
    ) u_channel (
      .clk,
      .scan_en,
      .partial_sum,
      .stage_valid,
      .stage_first,
      .stage_odd,
      .stage_unpaired,
      .read_word(channel_read_word[c]),
      .result(channel_result[c]),
      .low_half(channel_low_half[c]),
      .accumulator(channel_accumulator[c])
    );
  end

  // BANK REQUESTS
  // Word w of channel c is in bank (c + w) mod 4 at row 25c + w/4, and entry i is half i mod 2 of word i/2. The
  // shared channel reads and writes one stage later than the others, in a cycle that holds no other request.
  logic [BANKS-1:0] drain_read_enable;
  logic [BANKS-1:0][6:0] drain_read_address;
  logic [BANKS-1:0] read_enable_next;
  logic [BANKS-1:0][6:0] read_address_next;
  logic [BANKS-1:0] write_enable_next;
  logic [BANKS-1:0][6:0] write_address_next;
  logic [BANKS-1:0][63:0] write_data_next;

  always_comb begin
    read_enable_next = drain_read_enable;
    read_address_next = drain_read_address;
    write_enable_next = '0;
    write_address_next = '0;
    write_data_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      int read_stage;
      int write_stage;
      logic reads;
      logic writes;
      logic [1:0] read_bank;
      logic [1:0] write_bank;
      logic [6:0] read_row;
      logic [6:0] write_row;
      read_stage = READ_STAGE + int'(c == SHARED_CHANNEL);
      write_stage = RESULT_STAGE + int'(c == SHARED_CHANNEL);
      reads = stage_valid[read_stage] & ~stage_odd[read_stage] & ~stage_first[read_stage]
            & ~stage_unpaired[read_stage];
      writes = stage_valid[write_stage] & stage_odd[write_stage];
      read_bank = 2'(c) + stage_index[read_stage][2:1];
      write_bank = 2'(c) + stage_index[write_stage][2:1];
      read_row = 7'(BANK_ROWS_PER_CHANNEL * c) + 7'(stage_index[read_stage][7:3]);
      write_row = 7'(BANK_ROWS_PER_CHANNEL * c) + 7'(stage_index[write_stage][7:3]);
      for (int b = 0; b < BANKS; b++) begin
        if (reads && read_bank == 2'(b)) begin
          read_enable_next[b] = 1'b1;
          read_address_next[b] = read_row;
        end
        if (writes && write_bank == 2'(b)) begin
          write_enable_next[b] = 1'b1;
          write_address_next[b] = write_row;
          write_data_next[b] = {channel_result[c], channel_low_half[c]};
        end
      end
    end
  end

  // BANK PORTS
  logic [BANKS-1:0] read_enable_q;
  logic [BANKS-1:0][6:0] read_address_q;
  logic [BANKS-1:0] write_enable_q;
  logic [BANKS-1:0][6:0] write_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= '0;
      write_enable_q <= '0;
    end else begin
      read_enable_q <= read_enable_next;
      write_enable_q <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address_next;
    write_address_q <= write_address_next;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write_clk;
    logic [63:0] write_data_q;

    clock_gate u_write_gate (.clk, .enable(write_enable_next[b]), .scan_en, .gated_clk(write_clk));

    always_ff @(posedge write_clk) begin
      write_data_q <= write_data_next[b];
    end

    gradient_bank u_bank (
      .clk,
      .read_enable(read_enable_q[b]),
      .read_address(read_address_q[b]),
      .read_data(bank_read_data[b]),
      .write_enable(write_enable_q[b]),
      .write_address(write_address_q[b]),
      .write_data(write_data_q)
    );
  end

  // DRAIN
  // The drain starts once the last entry has passed the shared channel's write stage, so its first read comes
  // after every write-back of the job.
  logic [5:0] last_beat;

  assign last_beat = 6'(last_entry >> 2);

  accum_drain u_drain (
    .clk,
    .rst_n,
    .scan_en,
    .start(stage_valid[ENTRY_STAGES] & stage_final[ENTRY_STAGES]),
    .last_beat,
    .tail_entries(last_entry[1:0] + 2'd1),
    .read_data(bank_read_data),
    .accumulator(channel_accumulator),
    .read_enable(drain_read_enable),
    .read_address(drain_read_address),
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tlast,
    .m_axis_tready,
    .draining,
    .job_finished
  );

  // PENDING WRITE-BACKS
  // A record of the rows read for an update and not yet written back; a read of such a row would miss the update.
`ifndef SYNTHESIS
  logic [BANKS-1:0] update_read_q;
  logic [BANKS-1:0][127:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_read_q <= '0;
    end else begin
      update_read_q <= read_enable_next & ~drain_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_enable_q[b]) begin
          pending[b][write_address_q[b]] <= 1'b0;
        end
        if (update_read_q[b]) begin
          pending[b][read_address_q[b]] <= 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pending_check
    assert property (@(posedge clk) disable iff (!rst_n) read_enable_q[b] |-> !pending[b][read_address_q[b]])
      else $error("bank %0d row %0d read while its write-back is pending", b, read_address_q[b]);
  end
`endif

endmodule
