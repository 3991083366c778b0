// Input stream: beat order, write queue and the write side of both buffers.
module input_stream
  import wgrad_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   job_start,
  input  logic [4:0]             k_last,
  input  logic [9:0]             rows_last,
  input  logic [9:0]             strips_last,
  input  logic                   pass_issued,

  input  logic [255:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  input  logic                   next_row_read,
  input  logic                   next_halo_read,
  input  logic [2:0]             next_halo_macro,
  input  logic                   row_read,
  input  logic                   halo_read,
  input  logic [6:0]             read_address,
  input  logic                   act_read,
  input  logic [7:0]             act_read_address,

  output logic [TILES-1:0]       row_ce,
  output logic [TILES-1:0]       row_we,
  output logic [TILES-1:0][7:0]  row_addr,
  output logic [TILES-1:0][127:0] row_wd,
  output logic                   act_ce,
  output logic                   act_we,
  output logic [7:0]             act_addr,
  output logic [255:0]           act_wd,

  input  logic                   act_hold_next,
  output logic                   act_write_next,
  output logic                   act_word_written,
  output logic                   row_written,
  output logic                   tlast_error
);

  localparam int ACT_ROW_BEATS = 4 * CHANNELS;
  localparam int ACT_WORDS = 16 * CHANNELS;

  // STREAM POSITION
  logic       stream_on;
  logic       tready_q;
  logic       pos_act;
  logic [4:0] act_beat;
  logic [7:0] act_address;
  logic [2:0] dy_beat;
  logic [4:0] dy_k;
  logic [1:0] dy_slot;
  logic       dy_second;
  logic [9:0] seg_y;
  logic [9:0] seg_n;
  logic [2:0] act_gap;
  logic [2:0] dy_gap;
  logic [2:0] dy_rows;

  logic accept;
  logic seg_first;
  logic seg_last_row;
  logic seg_last_strip;
  logic has_rows;
  logic act_row_end;
  logic dy_group_end;
  logic dy_row_end;
  logic second_due;
  logic seg_end;
  logic expect_last;
  logic halo_beat;

  assign accept = s_axis_tvalid & tready_q;
  assign s_axis_tready = tready_q;

  assign seg_first = seg_y == '0;
  assign seg_last_row = seg_y == rows_last;
  assign seg_last_strip = seg_n == strips_last;
  assign has_rows = seg_first | !seg_last_row;
  assign act_row_end = act_beat == 5'(ACT_ROW_BEATS - 1);
  assign dy_group_end = dy_beat == 3'd4;
  assign dy_row_end = dy_group_end & (dy_k == k_last);
  assign second_due = seg_first & !dy_second & (rows_last != '0);
  assign seg_end = pos_act ? (act_row_end & !has_rows) : (dy_row_end & !second_due);
  assign expect_last = seg_end & seg_last_row & seg_last_strip;
  assign halo_beat = !pos_act & dy_group_end;

  always_ff @(posedge clk) begin
    if (!rst_n | job_start) begin
      pos_act <= 1'b1;
      act_beat <= '0;
      act_address <= '0;
      dy_beat <= '0;
      dy_k <= '0;
      dy_slot <= '0;
      dy_second <= 1'b0;
      seg_y <= '0;
      seg_n <= '0;
    end else if (accept) begin
      if (pos_act) begin
        act_beat <= act_row_end ? 5'd0 : act_beat + 5'd1;
        act_address <= (act_address == 8'(ACT_WORDS - 1)) ? 8'd0 : act_address + 8'd1;
        if (act_row_end & has_rows) begin
          pos_act <= 1'b0;
        end
      end else begin
        dy_beat <= dy_group_end ? 3'd0 : dy_beat + 3'd1;
        if (dy_group_end) begin
          dy_k <= dy_row_end ? 5'd0 : dy_k + 5'd1;
        end
        if (dy_row_end) begin
          dy_slot <= dy_slot + 2'd1;
          dy_second <= second_due;
          pos_act <= !second_due;
        end
      end
      if (seg_end) begin
        if (seg_last_row) begin
          seg_y <= '0;
          seg_n <= seg_n + 10'd1;
        end else begin
          seg_y <= seg_y + 10'd1;
        end
      end
    end
  end

  // WRITE PERMISSION
  // Activation row a may be written once passes 0..a-4 are issued, output-gradient
  // row q once q < 4 or passes 0..q-3 are issued. The gaps count rows of the stream
  // ahead of the issued passes.
  logic       act_done;
  logic       dy_done;
  logic [2:0] act_gap_next;
  logic [2:0] dy_gap_next;
  logic [2:0] dy_rows_next;
  logic       pos_act_next;
  logic       permit_next;

  assign act_done = accept & pos_act & act_row_end;
  assign dy_done = accept & !pos_act & dy_row_end;
  assign act_gap_next = act_gap + {2'd0, act_done} - {2'd0, pass_issued};
  assign dy_gap_next = dy_gap + {2'd0, dy_done} - {2'd0, pass_issued};
  assign dy_rows_next = dy_rows[2] ? dy_rows : dy_rows + {2'd0, dy_done};
  assign pos_act_next = pos_act ? !(act_done & has_rows) : (dy_done & !second_due);
  assign permit_next = pos_act_next ? (act_gap_next <= 3'd3) : ((dy_gap_next <= 3'd2) | !dy_rows_next[2]);

  always_ff @(posedge clk) begin
    if (!rst_n | job_start) begin
      act_gap <= '0;
      dy_gap <= '0;
      dy_rows <= '0;
    end else begin
      act_gap <= act_gap_next;
      dy_gap <= dy_gap_next;
      dy_rows <= dy_rows_next;
    end
  end

  // INPUT REGISTER
  logic         in_valid;
  logic         in_act;
  logic [255:0] in_data;
  logic [7:0]   in_address;
  logic [7:0]   in_mask;
  logic         in_clk;
  logic [7:0]   beat_mask;

  assign beat_mask = halo_beat ? (8'd1 << dy_k[2:0]) : (8'd3 << {dy_beat[1:0], 1'b0});

  // WRITE QUEUE
  // Output-gradient beats pass from the input register into a queue of two, and the
  // macros are written from its head and tail only. A beat may wait there through a
  // row read and a halo read on its macros while the stream keeps one beat a cycle.
  logic         head_valid;
  logic [255:0] head_data;
  logic [7:0]   head_address;
  logic [7:0]   head_mask;
  logic         head_clk;
  logic         tail_valid;
  logic [255:0] tail_data;
  logic [7:0]   tail_address;
  logic [7:0]   tail_mask;
  logic         tail_clk;

  // PORT ARBITRATION
  // Reads go first. The tail may write while the head waits, since no two beats share a
  // macro address. Each cycle's decision is formed a cycle early from the announced reads
  // and registered once for the write side and once beside each macro, so that no select
  // crosses the floorplan.
  logic             head_go;
  logic             tail_go;
  logic             head_keep;
  logic             tail_keep;
  logic             in_dy;
  logic             in_stuck;
  logic             head_from_tail;
  logic             head_load;
  logic             tail_load;
  logic             act_write;
  logic [TILES-1:0] read_select;
  logic [TILES-1:0] head_select;
  logic [TILES-1:0] write_select;

  assign head_keep = head_valid & !head_go;
  assign tail_keep = tail_valid & !tail_go;
  assign in_dy = in_valid & !in_act;
  assign in_stuck = in_dy & head_keep & tail_keep;
  assign head_from_tail = !head_keep & tail_keep;
  assign head_load = !head_keep & (tail_keep | in_dy);
  assign tail_load = in_dy & !in_stuck & (head_keep | tail_keep);

  always_comb begin
    for (int m = 0; m < TILES; m++) begin
      row_ce[m] = read_select[m] | write_select[m];
      row_we[m] = write_select[m];
      if (read_select[m]) begin
        row_addr[m] = {!row_read, read_address};
      end else begin
        row_addr[m] = head_select[m] ? head_address : tail_address;
      end
      row_wd[m] = head_select[m] ? head_data[(m % 2) * 128 +: 128] : tail_data[(m % 2) * 128 +: 128];
    end
  end

  assign act_write = in_valid & in_act;
  assign act_ce = act_write | act_read;
  assign act_we = act_write;
  assign act_addr = act_write ? in_address : act_read_address;
  assign act_wd = in_data;

  assign act_write_next = accept & pos_act;
  assign act_word_written = act_write;

  // A row counts as written once its last beat is taken, so that a pass start does not
  // wait on the write ports. The pass reads the row's last channel 9(K - 1) + 3 cycles
  // after its start at the earliest, long after the queue has drained.
  assign row_written = dy_done;

  // NEXT DECISION
  // The queue's next state and writes do not depend on accept, which comes late from the
  // port; only ready does.
  logic             head_valid_next;
  logic             tail_valid_next;
  logic [7:0]       head_mask_next;
  logic [7:0]       tail_mask_next;
  logic [7:0]       next_busy_mask;
  logic             head_go_next;
  logic             tail_go_next;
  logic [TILES-1:0] head_write_next;
  logic [TILES-1:0] tail_write_next;
  logic             in_valid_next;
  logic             in_dy_next;
  logic             in_free_next;
  logic             tready_next;

  assign head_valid_next = head_keep | tail_keep | in_dy;
  assign tail_valid_next = (head_keep & tail_keep) | tail_load;
  assign head_mask_next = head_keep ? head_mask : (tail_keep ? tail_mask : in_mask);
  assign tail_mask_next = tail_load ? in_mask : tail_mask;
  assign next_busy_mask = next_row_read ? 8'hFF : (next_halo_read ? (8'd1 << next_halo_macro) : 8'h00);
  assign head_go_next = head_valid_next & ((head_mask_next & next_busy_mask) == 8'h00);
  assign tail_go_next = tail_valid_next & ((tail_mask_next & next_busy_mask) == 8'h00)
                      & (!head_go_next | ((tail_mask_next & head_mask_next) == 8'h00));
  assign head_write_next = head_go_next ? head_mask_next : 8'h00;
  assign tail_write_next = tail_go_next ? tail_mask_next : 8'h00;

  // READY
  // The beat in the input register during the next cycle must be able to leave it: it
  // stays only when the queue is full and neither entry writes.
  assign in_valid_next = accept | in_stuck;
  assign in_dy_next = (accept & !pos_act) | in_stuck;
  assign in_free_next = !in_dy_next | !tail_valid_next | head_go_next | tail_go_next;
  assign tready_next = !job_start & stream_on & !(accept & expect_last) & permit_next & in_free_next
                     & !(pos_act_next & act_hold_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_on <= 1'b0;
      tready_q <= 1'b0;
      in_valid <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      if (job_start) begin
        stream_on <= 1'b1;
      end else if (accept & expect_last) begin
        stream_on <= 1'b0;
      end
      tready_q <= tready_next;
      in_valid <= in_valid_next;
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      tlast_error <= accept & (s_axis_tlast != expect_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_go <= 1'b0;
      tail_go <= 1'b0;
      read_select <= '0;
      head_select <= '0;
      write_select <= '0;
    end else begin
      head_go <= head_go_next;
      tail_go <= tail_go_next;
      read_select <= next_busy_mask;
      head_select <= head_write_next;
      write_select <= head_write_next | tail_write_next;
    end
  end

  clock_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  // The halo values of a beat 4 are copied to the upper half too, so that an odd
  // macro takes them in its bits [31:0].
  always_ff @(posedge in_clk) begin
    in_act <= pos_act;
    in_data[127:0] <= s_axis_tdata[127:0];
    in_data[159:128] <= halo_beat ? s_axis_tdata[31:0] : s_axis_tdata[159:128];
    in_data[255:160] <= s_axis_tdata[255:160];
    in_address <= pos_act ? act_address : {halo_beat, dy_k, dy_slot};
    in_mask <= beat_mask;
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_tail) begin
      head_data <= tail_data;
      head_address <= tail_address;
      head_mask <= tail_mask;
    end else begin
      head_data <= in_data;
      head_address <= in_address;
      head_mask <= in_mask;
    end
  end

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
    tail_address <= in_address;
    tail_mask <= in_mask;
  end

  // CHECKS
  logic [7:0] read_row_address;

  assign read_row_address = {!row_read, read_address};

  a_input_register_free: assert property (@(posedge clk) disable iff (!rst_n) !(accept & in_stuck));
  a_queue_packed: assert property (@(posedge clk) disable iff (!rst_n) !tail_valid | head_valid);
  a_activation_port: assert property (@(posedge clk) disable iff (!rst_n) !(act_write & act_read));
  a_read_select: assert property (@(posedge clk) disable iff (!rst_n)
    read_select == (row_read ? 8'hFF : (halo_read ? 8'(8'd1 << read_address[4:2]) : 8'h00)));
  a_row_port: assert property (@(posedge clk) disable iff (!rst_n) (read_select & write_select) == 8'h00);
  a_head_before_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(head_valid & ((head_mask & read_select) != 8'h00) & (head_address == read_row_address)));
  a_tail_before_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(tail_valid & ((tail_mask & read_select) != 8'h00) & (tail_address == read_row_address)));
  a_input_before_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_dy & ((in_mask & read_select) != 8'h00) & (in_address == read_row_address)));

endmodule
