// Sequencer: passes, taps, shadow loads and the read stage of both buffers.
module sequencer
  import wgrad_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       job_start,
  input  logic       job_running,
  input  logic [4:0] k_last,
  input  logic [9:0] rows_last,
  input  logic [9:0] strips_last,

  input  logic       act_word_written,
  input  logic       row_written,
  input  logic       act_write_next,
  output logic       act_hold_next,
  output logic       pass_issued,
  output logic       tap,
  output logic       tap_last,

  output logic       next_row_read,
  output logic       next_halo_read,
  output logic [2:0] next_halo_macro,

  output logic       row_read,
  output logic       halo_read,
  output logic [6:0] read_address,
  output logic       act_read,
  output logic [7:0] act_read_address,
  output logic       op_valid,
  output logic       op_load_dy,
  output logic       op_shift,
  output logic       op_swap,
  output logic       op_zero,
  output logic       op_halo_first,
  output logic       op_halo_second,
  output logic [2:0] op_chan,
  output logic [1:0] op_pair
);

  localparam int ACT_WORDS = 16 * CHANNELS;

  typedef enum logic {
    SHADOW_LOADING,
    SHADOW_FULL
  } shadow_state_t;

  // ISSUE STAGE
  logic       issue_valid;
  logic       issue_swap;
  logic [1:0] issue_tap;
  logic [1:0] issue_row;
  logic [4:0] issue_k;
  logic       pass_first;
  logic       pass_last;
  logic       pass_final;
  logic [1:0] pass_slot;

  // NEXT PASS
  logic [9:0] next_y;
  logic [9:0] next_n;
  logic [1:0] next_slot;
  logic       passes_started;
  logic [2:0] row_credit;
  logic       row_arrived;

  // SHADOW LOADER
  shadow_state_t shadow_state;
  logic [6:0]    act_avail;      // activation words written and not yet loaded
  logic [4:0]    loads_left;
  logic [8:0]    taps_left;      // taps of the running pass after this cycle's
  logic          load_urgent;
  logic          load_row_ready;
  logic [6:0]    avail_written;
  logic [6:0]    avail_loaded;
  logic [2:0]    load_chan;
  logic [1:0]    load_pair;
  logic [7:0]    load_address;

  logic       issue_last;
  logic       sequencer_free;
  logic       next_first;
  logic       next_last_row;
  logic       next_last_strip;
  logic [2:0] rows_needed;
  logic       start_pass;
  logic       issue_zero;
  logic [1:0] issue_slot;
  logic       issue_load;
  logic       load_commit;
  logic       load_last;

  // PASS START
  assign issue_last = issue_valid & (issue_tap == 2'd2) & (issue_row == 2'd2) & (issue_k == k_last);
  assign sequencer_free = !issue_valid | issue_last;

  assign next_first = next_y == '0;
  assign next_last_row = next_y == rows_last;
  assign next_last_strip = next_n == strips_last;

  // Output-gradient rows that a pass needs beyond those of the passes before it.
  always_comb begin
    if (next_first) begin
      rows_needed = (rows_last == '0) ? 3'd1 : 3'd2;
    end else begin
      rows_needed = next_last_row ? 3'd0 : 3'd1;
    end
  end

  assign start_pass = sequencer_free & job_running & !passes_started
                    & (shadow_state == SHADOW_FULL) & (row_credit >= rows_needed);

  // TAP ORDER
  logic       issue_valid_next;
  logic [1:0] issue_tap_next;
  logic [1:0] issue_row_next;
  logic [4:0] issue_k_next;
  logic       pass_first_next;
  logic       pass_last_next;
  logic       issue_zero_next;

  assign issue_valid_next = start_pass | (issue_valid & !issue_last);

  always_comb begin
    issue_tap_next = issue_tap;
    issue_row_next = issue_row;
    issue_k_next = issue_k;
    pass_first_next = pass_first;
    pass_last_next = pass_last;
    if (start_pass) begin
      issue_tap_next = 2'd0;
      issue_row_next = 2'd0;
      issue_k_next = 5'd0;
      pass_first_next = next_first;
      pass_last_next = next_last_row;
    end else if (issue_valid) begin
      issue_tap_next = (issue_tap == 2'd2) ? 2'd0 : issue_tap + 2'd1;
      if (issue_tap == 2'd2) begin
        issue_row_next = (issue_row == 2'd2) ? 2'd0 : issue_row + 2'd1;
      end
      if ((issue_tap == 2'd2) & (issue_row == 2'd2)) begin
        issue_k_next = issue_k + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_swap <= 1'b0;
    end else begin
      issue_valid <= issue_valid_next;
      issue_swap <= start_pass;
    end
  end

  always_ff @(posedge clk) begin
    issue_tap <= issue_tap_next;
    issue_row <= issue_row_next;
    issue_k <= issue_k_next;
    pass_first <= pass_first_next;
    pass_last <= pass_last_next;
    if (start_pass) begin
      pass_final <= next_last_row & next_last_strip;
      pass_slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      next_y <= '0;
      next_n <= '0;
      next_slot <= 2'd0;
    end else if (start_pass) begin
      next_slot <= next_slot + 2'd1;
      if (next_last_row) begin
        next_y <= '0;
        next_n <= next_n + 10'd1;
      end else begin
        next_y <= next_y + 10'd1;
      end
    end
  end

  // Rows count as arrived a cycle after their last beat is taken, which keeps the stream
  // port out of the credit adders.
  always_ff @(posedge clk) begin
    if (!rst_n | job_start) begin
      row_arrived <= 1'b0;
    end else begin
      row_arrived <= row_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | job_start) begin
      passes_started <= 1'b0;
      row_credit <= 3'd0;
    end else begin
      if (start_pass & next_last_row & next_last_strip) begin
        passes_started <= 1'b1;
      end
      row_credit <= row_credit + {2'd0, row_arrived} - (start_pass ? rows_needed : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_issued <= 1'b0;
    end else begin
      pass_issued <= issue_last;
    end
  end

  assign tap = issue_valid;
  assign tap_last = issue_last & pass_final;

  // ROW DECODE
  // Row y+r-1 of the pass sits in slot (a+r-1) mod 4; rows outside the image load zeros.
  assign issue_zero = ((issue_row == 2'd0) & pass_first) | ((issue_row == 2'd2) & pass_last);
  assign issue_slot = pass_slot + issue_row - 2'd1;
  assign issue_load = issue_valid & (issue_tap == 2'd0);

  // The reads of the next cycle are decoded from the issue stage's next state, so that
  // the buffer ports see them straight from registers.
  assign issue_zero_next = ((issue_row_next == 2'd0) & pass_first_next)
                         | ((issue_row_next == 2'd2) & pass_last_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row_read <= 1'b0;
      next_halo_read <= 1'b0;
    end else begin
      next_row_read <= issue_valid_next & (issue_tap_next == 2'd0) & !issue_zero_next;
      next_halo_read <= issue_valid_next & (issue_tap_next == 2'd1) & !issue_zero_next;
    end
  end

  always_ff @(posedge clk) begin
    next_halo_macro <= issue_k_next[2:0];
  end

  // SHADOW LOADER
  // A load shares op_ctrl with the tap op issued a cycle after it, so it takes a cycle
  // before one without a row load. Each word is loaded once it is written. A load yields
  // the activation buffer to a stream write, except when the next pass's row is complete
  // and the loads left would not otherwise finish within the running pass: then the
  // stream holds its activation beats in the cycles that a load can take.
  assign load_commit = (shadow_state == SHADOW_LOADING) & (act_avail != 7'd0)
                     & !(issue_valid_next & (issue_tap_next == 2'd0)) & !act_write_next;
  assign load_last = (load_chan == 3'(CHANNELS - 1)) & (load_pair == 2'd3);

  assign load_row_ready = act_avail >= {2'd0, loads_left};
  assign load_urgent = !issue_valid | ({5'd0, loads_left} + {4'd0, loads_left, 1'b0} + 10'd4 >= {taps_left, 1'b0});
  assign act_hold_next = (shadow_state == SHADOW_LOADING) & (loads_left != 5'd0) & load_row_ready & load_urgent
                       & !(issue_valid & (issue_tap == 2'd1));

  // load_commit comes late from the stream port, so it only selects between two counts formed from registers.
  assign avail_written = act_avail + {6'd0, act_word_written};
  assign avail_loaded = avail_written - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_left <= '0;
    end else if (start_pass) begin
      taps_left <= {1'b0, k_last, 3'd0} + {4'd0, k_last} + 9'd8;
    end else if (issue_valid & (taps_left != '0)) begin
      taps_left <= taps_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | job_start) begin
      shadow_state <= SHADOW_LOADING;
      act_avail <= '0;
      loads_left <= 5'(4 * CHANNELS);
    end else begin
      if (shadow_state == SHADOW_LOADING) begin
        if (load_commit & load_last) begin
          shadow_state <= SHADOW_FULL;
        end
      end else if (start_pass) begin
        shadow_state <= SHADOW_LOADING;
      end
      if (start_pass) begin
        loads_left <= 5'(4 * CHANNELS);
      end else if (load_commit) begin
        loads_left <= loads_left - 5'd1;
      end
      act_avail <= load_commit ? avail_loaded : avail_written;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      load_chan <= 3'd0;
      load_pair <= 2'd0;
      load_address <= 8'd0;
    end else if (load_commit) begin
      load_pair <= load_pair + 2'd1;
      if (load_pair == 2'd3) begin
        load_chan <= load_last ? 3'd0 : load_chan + 3'd1;
      end
      load_address <= (load_address == 8'(ACT_WORDS - 1)) ? 8'd0 : load_address + 8'd1;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_load_dy <= 1'b0;
      op_shift <= 1'b0;
      op_swap <= 1'b0;
      op_halo_first <= 1'b0;
      op_halo_second <= 1'b0;
      row_read <= 1'b0;
      halo_read <= 1'b0;
      act_read <= 1'b0;
    end else begin
      op_valid <= issue_valid;
      op_load_dy <= issue_load;
      op_shift <= issue_valid & (issue_tap != 2'd0);
      op_swap <= issue_swap;
      op_halo_first <= issue_valid & (issue_tap == 2'd1);
      op_halo_second <= issue_valid & (issue_tap == 2'd2);
      row_read <= next_row_read;
      halo_read <= next_halo_read;
      act_read <= load_commit;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {issue_k, issue_slot};
    op_zero <= issue_zero;
    op_chan <= load_chan;
    op_pair <= load_pair;
    act_read_address <= load_address;
  end

endmodule
