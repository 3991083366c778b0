// Job control: configuration, pass count, completion and the performance counters.
module job_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axil_reset_seen_n,

  input  logic        start_event,
  output logic        start_ready,
  input  logic [4:0]  command_k,
  input  logic [9:0]  command_rows,
  input  logic [9:0]  command_strips,
  input  logic        done_busy,
  output logic        done_event,

  output logic        job_start,
  output logic        job_running,
  output logic [4:0]  job_k,
  output logic [19:0] job_passes,
  output logic [4:0]  k_last,
  output logic [9:0]  rows_last,
  output logic [9:0]  strips_last,

  input  logic        tap,
  input  logic        tap_last,
  input  logic        job_finished,
  output logic [31:0] taps_count,
  output logic [31:0] active_count
);

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_SETUP,
    JOB_RUN
  } job_state_t;

  job_state_t  state;
  logic [19:0] multiplicand;
  logic [9:0]  multiplier;
  logic        report;
  logic        active_on;

  assign start_ready = (state == JOB_IDLE) & !done_busy;
  assign job_start = (state == JOB_SETUP) & (multiplier == '0);
  assign job_running = state == JOB_RUN;
  assign done_event = job_running & job_finished & report;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= JOB_IDLE;
    end else begin
      case (state)
        JOB_IDLE: begin
          if (start_event) begin
            state <= JOB_SETUP;
          end
        end
        JOB_SETUP: begin
          if (multiplier == '0) begin
            state <= JOB_RUN;
          end
        end
        default: begin
          if (job_finished) begin
            state <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  // A job that started before a register reset runs to its end unreported.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report <= 1'b0;
    end else if (!axil_reset_seen_n) begin
      report <= 1'b0;
    end else if (start_event) begin
      report <= 1'b1;
    end
  end

  // CONFIGURATION AND PASS COUNT
  // The pass count S*H is formed by shift and add, one bit of S a cycle.
  always_ff @(posedge clk) begin
    if (start_event) begin
      job_k <= command_k;
      k_last <= command_k - 5'd1;
      rows_last <= command_rows - 10'd1;
      strips_last <= command_strips - 10'd1;
      multiplicand <= {10'd0, command_rows};
      multiplier <= command_strips;
      job_passes <= '0;
    end else if (state == JOB_SETUP) begin
      if (multiplier[0]) begin
        job_passes <= job_passes + multiplicand;
      end
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // PERFORMANCE COUNTERS
  // Each count is two halves with a registered carry between them, so that no
  // increment spans 32 bits in one cycle. The carry has settled long before the
  // counts are read at the end of the drain.
  logic taps_carry;
  logic active_carry;
  logic counter_enable;
  logic counter_clk;

  assign counter_enable = start_event | tap | active_on | taps_carry | active_carry;

  clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_enable),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (start_event) begin
      taps_count <= '0;
      active_count <= '0;
    end else begin
      if (tap) begin
        taps_count[15:0] <= taps_count[15:0] + 16'd1;
      end
      if (taps_carry) begin
        taps_count[31:16] <= taps_count[31:16] + 16'd1;
      end
      if (tap | active_on) begin
        active_count[15:0] <= active_count[15:0] + 16'd1;
      end
      if (active_carry) begin
        active_count[31:16] <= active_count[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | start_event) begin
      taps_carry <= 1'b0;
      active_carry <= 1'b0;
    end else begin
      taps_carry <= tap & (taps_count[15:0] == 16'hFFFF);
      active_carry <= (tap | active_on) & (active_count[15:0] == 16'hFFFF);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_on <= 1'b0;
    end else if (start_event | tap_last) begin
      active_on <= 1'b0;
    end else if (tap) begin
      active_on <= 1'b1;
    end
  end

endmodule
