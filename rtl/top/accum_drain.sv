// Drain of the gradient entries on the gradient stream, channel after channel, four entries a beat.
module accum_drain
  import wgrad_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,                                 // the job's last write-back is issued
  input  logic [5:0] last_beat,                       // beats of a channel less one
  input  logic [1:0] tail_entries,                    // entries of a channel modulo 4
  input  logic [BANKS-1:0][63:0] read_data,
  input  logic [CHANNELS-1:0][31:0] accumulator,
  output logic [BANKS-1:0] read_enable,               // registered by the bank ports
  output logic [BANKS-1:0][6:0] read_address,
  output logic [127:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,
  output logic draining,
  output logic job_finished
);

  // A beat is issued three cycles before it enters the queue, and a taken beat frees its entry for issue one cycle
  // later, so a queue of four beats, counted with the beats in flight, keeps the stream at one beat a cycle.
  localparam int DEPTH = 4;

  // BEAT ISSUE
  logic issue_done;
  logic [2:0] channel;
  logic [5:0] beat;
  logic channel_end;
  logic issue;
  logic [2:0] occupancy;
  logic [DEPTH-1:0] queue_valid;
  logic [1:0] flight_valid;

  assign channel_end = beat == last_beat;

  // The count is taken from registers alone, so that m_axis_tready reaches the queue's pointer and flags only.
  always_comb begin
    occupancy = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3])
              + 3'(flight_valid[0]) + 3'(flight_valid[1]);
    issue = draining & ~issue_done & (occupancy < 3'(DEPTH));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_done <= 1'b1;
      channel <= '0;
      beat <= '0;
    end else if (start) begin
      issue_done <= 1'b0;
      channel <= '0;
      beat <= '0;
    end else if (issue) begin
      if (channel_end) begin
        beat <= '0;
        channel <= channel + 3'd1;
        issue_done <= channel == 3'(CHANNELS - 1);
      end else begin
        beat <= beat + 6'd1;
      end
    end
  end

  // ENTRY SOURCES
  // Entries 4j to 4j + 3 are the words 2j and 2j + 1 of the channel. In the last beat of a channel the entries past
  // 9K are zero, and entry 9K - 1 comes from the accumulator register when 9K is odd.
  logic [3:0] from_bank;
  logic [3:0] from_accumulator;
  logic [1:0] first_bank;
  logic [6:0] row;
  logic final_beat;

  always_comb begin
    from_bank = 4'b1111;
    from_accumulator = 4'b0000;
    if (channel_end) begin
      case (tail_entries)
        2'd1: begin
          from_bank = 4'b0000;
          from_accumulator = 4'b0001;
        end
        2'd2: begin
          from_bank = 4'b0011;
        end
        2'd3: begin
          from_bank = 4'b0011;
          from_accumulator = 4'b0100;
        end
        default: begin
        end
      endcase
    end
    final_beat = channel_end & (channel == 3'(CHANNELS - 1));
    first_bank = channel[1:0] + {beat[0], 1'b0};
    row = 7'(BANK_ROWS_PER_CHANNEL * channel) + 7'(beat[5:1]);
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = issue & (from_bank[0] & first_bank == 2'(b) | from_bank[2] & first_bank + 2'd1 == 2'(b));
      read_address[b] = row;
    end
  end

  // READ PIPELINE
  // Stage 0 is the bank port's request register and stage 1 the cycle in which the read data is out.
  logic [1:0] flight_last;
  logic [1:0][2:0] flight_channel;
  logic [1:0][1:0] flight_bank;
  logic [1:0][3:0] flight_from_bank;
  logic [1:0][1:0] flight_from_accumulator;  // entries 2 and 0, the only ones that can be entry 9K - 1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_last <= {flight_last[0], final_beat};
    flight_channel <= {flight_channel[0], channel};
    flight_bank <= {flight_bank[0], first_bank};
    flight_from_bank <= {flight_from_bank[0], from_bank};
    flight_from_accumulator <= {flight_from_accumulator[0], from_accumulator[2], from_accumulator[0]};
  end

  // BEAT ASSEMBLY
  logic [127:0] bank_beat;
  logic [31:0] odd_entry;
  logic [127:0] beat_data;

  always_comb begin
    bank_beat[63:0] = read_data[flight_bank[1]];
    bank_beat[127:64] = read_data[flight_bank[1] + 2'd1];
    odd_entry = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (flight_channel[1] == 3'(c)) begin
        odd_entry = accumulator[c];
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (flight_from_bank[1][m]) begin
        beat_data[32*m +: 32] = bank_beat[32*m +: 32];
      end else if (m % 2 == 0 && flight_from_accumulator[1][m/2]) begin
        beat_data[32*m +: 32] = odd_entry;
      end else begin
        beat_data[32*m +: 32] = 32'd0;
      end
    end
  end

  // OUTPUT QUEUE
  // Beats are written at the write pointer and offered from the read pointer. An offered beat stays in its entry until
  // it is taken.
  logic push;
  logic pop;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [128:0] queue_entry [DEPTH];
  logic [128:0] head;

  assign push = flight_valid[1];
  assign pop = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (push && write_pointer == 2'(k)) begin
          queue_valid[k] <= 1'b1;
        end else if (pop && read_pointer == 2'(k)) begin
          queue_valid[k] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic entry_clk;
    logic [128:0] stored;

    clock_gate u_queue_gate (.clk, .enable(push & write_pointer == 2'(k)), .scan_en, .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      stored <= {flight_last[1], beat_data};
    end

    assign queue_entry[k] = stored;
  end

  assign head = queue_entry[read_pointer];
  assign m_axis_tdata = head[127:0];
  assign m_axis_tvalid = queue_valid[read_pointer];
  // The queue's entries have no reset, so the last flag is qualified by the valid: it is then known from reset on.
  assign m_axis_tlast = m_axis_tvalid & head[128];

  // CHECKS
  a_queue_entry_free: assert property (@(posedge clk) disable iff (!rst_n) !(push & queue_valid[write_pointer]));
  a_head_valid: assert property (@(posedge clk) disable iff (!rst_n) (queue_valid == '0) == !m_axis_tvalid);

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      job_finished <= 1'b0;
    end else begin
      job_finished <= pop & head[128];
      if (start) begin
        draining <= 1'b1;
      end else if (pop & head[128]) begin
        draining <= 1'b0;
      end
    end
  end

endmodule
