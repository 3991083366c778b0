// Top level of the weight-gradient engine: buffers, sequencer, registers and the tile row.
module wgrad_engine
  import wgrad_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic [7:0]   s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  // Each reset is synchronized into both domains. The copy in the other domain clears
  // that domain's half of every crossing.
  logic core_rst_n;
  logic axil_rst_sync_n;
  logic core_reset_seen_n;
  logic axil_reset_seen_n;
  logic core_clear_n;
  logic axil_clear_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_axil_reset_sync (
    .clk        (axil_clk),
    .rst_n      (axil_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axil_rst_sync_n)
  );

  reset_sync u_core_reset_axil_sync (
    .clk        (axil_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_seen_n)
  );

  reset_sync u_axil_reset_core_sync (
    .clk        (clk),
    .rst_n      (axil_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (axil_reset_seen_n)
  );

  assign core_clear_n = core_rst_n & axil_reset_seen_n;
  assign axil_clear_n = axil_rst_sync_n & core_reset_seen_n;

  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_n;
  end

  // REGISTER FILE
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic        axil_arready;
  logic        axil_rvalid;
  logic        start_request;
  logic [4:0]  command_k;
  logic [9:0]  command_rows;
  logic [9:0]  command_strips;
  logic        done_report;
  logic        tlast_report;
  logic        draining_sync;
  logic [31:0] taps_count;
  logic [31:0] active_count;

  engine_registers u_registers (
    .clk            (axil_clk),
    .rst_n          (axil_rst_sync_n),
    .scan_en        (scan_en),
    .core_reset     (!core_reset_seen_n),
    .awaddr         (s_axil_awaddr),
    .awvalid        (s_axil_awvalid),
    .awready        (axil_awready),
    .wdata          (s_axil_wdata),
    .wstrb          (s_axil_wstrb),
    .wvalid         (s_axil_wvalid),
    .wready         (axil_wready),
    .bresp          (s_axil_bresp),
    .bvalid         (axil_bvalid),
    .bready         (s_axil_bready),
    .araddr         (s_axil_araddr),
    .arvalid        (s_axil_arvalid),
    .arready        (axil_arready),
    .rdata          (s_axil_rdata),
    .rresp          (s_axil_rresp),
    .rvalid         (axil_rvalid),
    .rready         (s_axil_rready),
    .irq            (irq),
    .start_event    (start_request),
    .command_k      (command_k),
    .command_rows   (command_rows),
    .command_strips (command_strips),
    .done_event     (done_report),
    .tlast_event    (tlast_report),
    .draining       (draining_sync),
    .taps_count     (taps_count),
    .active_count   (active_count)
  );

  // CROSSINGS
  // The start command and the performance counts cross as held data: each side keeps
  // them stable from its request until the other side has taken the event.
  logic start_event;
  logic start_ready;
  logic start_waiting;
  logic done_event;
  logic done_busy;
  logic done_waiting;
  logic tlast_error;
  logic draining;
  logic draining_core;

  handshake_crossing u_start_crossing (
    .src_clk     (axil_clk),
    .src_rst_n   (axil_clear_n),
    .src_event   (start_request),
    .src_busy    (),
    .dst_clk     (clk),
    .dst_rst_n   (core_clear_n),
    .dst_ready   (start_ready),
    .dst_event   (start_event),
    .dst_request (start_waiting)
  );

  handshake_crossing u_done_crossing (
    .src_clk     (clk),
    .src_rst_n   (core_clear_n),
    .src_event   (done_event),
    .src_busy    (done_busy),
    .dst_clk     (axil_clk),
    .dst_rst_n   (axil_clear_n),
    .dst_ready   (1'b1),
    .dst_event   (done_report),
    .dst_request (done_waiting)
  );

  handshake_crossing u_tlast_crossing (
    .src_clk     (clk),
    .src_rst_n   (core_clear_n),
    .src_event   (tlast_error),
    .src_busy    (),
    .dst_clk     (axil_clk),
    .dst_rst_n   (axil_clear_n),
    .dst_ready   (1'b1),
    .dst_event   (tlast_report),
    .dst_request ()
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      draining_core <= 1'b0;
    end else begin
      draining_core <= draining;
    end
  end

  sync_2flop u_draining_sync (
    .clk   (axil_clk),
    .rst_n (axil_clear_n),
    .d     (draining_core),
    .q     (draining_sync)
  );

  // JOB CONTROL
  logic        job_start;
  logic        job_running;
  logic [4:0]  job_k;
  logic [19:0] job_passes;
  logic [4:0]  k_last;
  logic [9:0]  rows_last;
  logic [9:0]  strips_last;
  logic        tap;
  logic        tap_last;
  logic        job_finished;

  job_control u_job_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .axil_reset_seen_n (axil_reset_seen_n),
    .start_event       (start_event),
    .start_ready       (start_ready),
    .command_k         (command_k),
    .command_rows      (command_rows),
    .command_strips    (command_strips),
    .done_busy         (done_busy),
    .done_event        (done_event),
    .job_start         (job_start),
    .job_running       (job_running),
    .job_k             (job_k),
    .job_passes        (job_passes),
    .k_last            (k_last),
    .rows_last         (rows_last),
    .strips_last       (strips_last),
    .tap               (tap),
    .tap_last          (tap_last),
    .job_finished      (job_finished),
    .taps_count        (taps_count),
    .active_count      (active_count)
  );

  // SEQUENCER
  logic       act_word_written;
  logic       act_hold_next;
  logic       row_written;
  logic       act_write_next;
  logic       pass_issued;
  logic       next_row_read;
  logic       next_halo_read;
  logic [2:0] next_halo_macro;
  logic       row_read;
  logic       halo_read;
  logic [6:0] read_address;
  logic       act_read;
  logic [7:0] act_read_address;
  logic       op_valid;
  logic       op_load_dy;
  logic       op_shift;
  logic       op_swap;
  logic       op_zero;
  logic       op_halo_first;
  logic       op_halo_second;
  logic [2:0] op_chan;
  logic [1:0] op_pair;

  sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .job_start        (job_start),
    .job_running      (job_running),
    .k_last           (k_last),
    .rows_last        (rows_last),
    .strips_last      (strips_last),
    .act_word_written (act_word_written),
    .row_written      (row_written),
    .act_write_next   (act_write_next),
    .act_hold_next    (act_hold_next),
    .pass_issued      (pass_issued),
    .tap              (tap),
    .tap_last         (tap_last),
    .next_row_read    (next_row_read),
    .next_halo_read   (next_halo_read),
    .next_halo_macro  (next_halo_macro),
    .row_read         (row_read),
    .halo_read        (halo_read),
    .read_address     (read_address),
    .act_read         (act_read),
    .act_read_address (act_read_address),
    .op_valid         (op_valid),
    .op_load_dy       (op_load_dy),
    .op_shift         (op_shift),
    .op_swap          (op_swap),
    .op_zero          (op_zero),
    .op_halo_first    (op_halo_first),
    .op_halo_second   (op_halo_second),
    .op_chan          (op_chan),
    .op_pair          (op_pair)
  );

  // INPUT STREAM AND BUFFERS
  logic                    stream_ready;
  logic [TILES-1:0]        row_ce;
  logic [TILES-1:0]        row_we;
  logic [TILES-1:0][7:0]   row_addr;
  logic [TILES-1:0][127:0] row_wd;
  logic [TILES-1:0][127:0] row_rd;
  logic                    act_ce;
  logic                    act_we;
  logic [7:0]              act_addr;
  logic [255:0]            act_wd;
  logic [255:0]            act_rd;

  input_stream u_input_stream (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .k_last           (k_last),
    .rows_last        (rows_last),
    .strips_last      (strips_last),
    .pass_issued      (pass_issued),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (stream_ready),
    .next_row_read    (next_row_read),
    .next_halo_read   (next_halo_read),
    .next_halo_macro  (next_halo_macro),
    .row_read         (row_read),
    .halo_read        (halo_read),
    .read_address     (read_address),
    .act_read         (act_read),
    .act_read_address (act_read_address),
    .row_ce           (row_ce),
    .row_we           (row_we),
    .row_addr         (row_addr),
    .row_wd           (row_wd),
    .act_ce           (act_ce),
    .act_we           (act_we),
    .act_addr         (act_addr),
    .act_wd           (act_wd),
    .act_write_next   (act_write_next),
    .act_hold_next    (act_hold_next),
    .act_word_written (act_word_written),
    .row_written      (row_written),
    .tlast_error      (tlast_error)
  );

  gradient_row_ram u_gradient_ram (
    .clk  (clk),
    .ce   (row_ce),
    .we   (row_we),
    .addr (row_addr),
    .wd   (row_wd),
    .rd   (row_rd)
  );

  activation_buffer_ram u_activation_ram (
    .clk  (clk),
    .ce   (act_ce),
    .we   (act_we),
    .addr (act_addr),
    .wd   (act_wd),
    .rd   (act_rd)
  );

  // FEEDERS
  logic [TILES-1:0][127:0] tile_op_data;
  logic [TILES-1:0][7:0]   tile_op_ctrl;
  logic [15:0]             halo_sh;

  feeder u_feeder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_load_dy     (op_load_dy),
    .op_shift       (op_shift),
    .op_swap        (op_swap),
    .op_zero        (op_zero),
    .op_halo_first  (op_halo_first),
    .op_halo_second (op_halo_second),
    .op_load_act    (act_read),
    .op_chan        (op_chan),
    .op_pair        (op_pair),
    .op_halo_macro  (read_address[4:2]),
    .row_rd         (row_rd),
    .act_rd         (act_rd),
    .tile_op_data   (tile_op_data),
    .tile_op_ctrl   (tile_op_ctrl),
    .halo_sh        (halo_sh)
  );

  // TILE ROW
  // Shift data and scan chains run east to west, from tile 7 to tile 0.
  logic [TILES-1:0][TILE_PSUM_WIDTH-1:0] tile_ps_data;
  logic [TILES-1:0]                      tile_ps_valid;
  logic [TILES:0][15:0]                  tile_shift;
  logic [TILES:0][3:0]                   tile_scan;

  assign tile_shift[TILES] = halo_sh;
  assign tile_scan[TILES] = scan_in[3:0];

  wgrad_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .op_data  (tile_op_data[0]),
    .op_ctrl  (tile_op_ctrl[0]),
    .ps_data  (tile_ps_data[0]),
    .ps_valid (tile_ps_valid[0]),
    .sh_in    (tile_shift[1]),
    .sh_out   (tile_shift[0]),
    .scan_in  (tile_scan[1]),
    .scan_out (tile_scan[0])
  );

  wgrad_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .op_data  (tile_op_data[1]),
    .op_ctrl  (tile_op_ctrl[1]),
    .ps_data  (tile_ps_data[1]),
    .ps_valid (tile_ps_valid[1]),
    .sh_in    (tile_shift[2]),
    .sh_out   (tile_shift[1]),
    .scan_in  (tile_scan[2]),
    .scan_out (tile_scan[1])
  );

  wgrad_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .op_data  (tile_op_data[2]),
    .op_ctrl  (tile_op_ctrl[2]),
    .ps_data  (tile_ps_data[2]),
    .ps_valid (tile_ps_valid[2]),
    .sh_in    (tile_shift[3]),
    .sh_out   (tile_shift[2]),
    .scan_in  (tile_scan[3]),
    .scan_out (tile_scan[2])
  );

  wgrad_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .op_data  (tile_op_data[3]),
    .op_ctrl  (tile_op_ctrl[3]),
    .ps_data  (tile_ps_data[3]),
    .ps_valid (tile_ps_valid[3]),
    .sh_in    (tile_shift[4]),
    .sh_out   (tile_shift[3]),
    .scan_in  (tile_scan[4]),
    .scan_out (tile_scan[3])
  );

  wgrad_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .op_data  (tile_op_data[4]),
    .op_ctrl  (tile_op_ctrl[4]),
    .ps_data  (tile_ps_data[4]),
    .ps_valid (tile_ps_valid[4]),
    .sh_in    (tile_shift[5]),
    .sh_out   (tile_shift[4]),
    .scan_in  (tile_scan[5]),
    .scan_out (tile_scan[4])
  );

  wgrad_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .op_data  (tile_op_data[5]),
    .op_ctrl  (tile_op_ctrl[5]),
    .ps_data  (tile_ps_data[5]),
    .ps_valid (tile_ps_valid[5]),
    .sh_in    (tile_shift[6]),
    .sh_out   (tile_shift[5]),
    .scan_in  (tile_scan[6]),
    .scan_out (tile_scan[5])
  );

  wgrad_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .op_data  (tile_op_data[6]),
    .op_ctrl  (tile_op_ctrl[6]),
    .ps_data  (tile_ps_data[6]),
    .ps_valid (tile_ps_valid[6]),
    .sh_in    (tile_shift[7]),
    .sh_out   (tile_shift[6]),
    .scan_in  (tile_scan[7]),
    .scan_out (tile_scan[6])
  );

  wgrad_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .scan_en  (scan_en),
    .op_data  (tile_op_data[7]),
    .op_ctrl  (tile_op_ctrl[7]),
    .ps_data  (tile_ps_data[7]),
    .ps_valid (tile_ps_valid[7]),
    .sh_in    (tile_shift[8]),
    .sh_out   (tile_shift[7]),
    .scan_in  (tile_scan[8]),
    .scan_out (tile_scan[7])
  );

  // The top's own chains 4 to 7 are stitched in the layout.
  assign scan_out = {4'd0, tile_scan[0]};

  // ACCUMULATION
  logic acc_tvalid;

  wgrad_accumulate u_accumulate (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .job_k         (job_k),
    .job_passes    (job_passes),
    .tile_ps_data  (tile_ps_data),
    .tile_ps_valid (tile_ps_valid[0]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (acc_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .draining      (draining),
    .job_finished  (job_finished)
  );

  // PORT HANDSHAKES
  // Ready and valid fall with the asynchronously asserted reset of their domain, so
  // that no transfer completes in the cycle in which a reset arrives.
  assign s_axis_tready = stream_ready & core_rst_n;
  assign m_axis_tvalid = acc_tvalid & core_rst_n;
  assign s_axil_awready = axil_awready & axil_rst_sync_n;
  assign s_axil_wready = axil_wready & axil_rst_sync_n;
  assign s_axil_bvalid = axil_bvalid & axil_rst_sync_n;
  assign s_axil_arready = axil_arready & axil_rst_sync_n;
  assign s_axil_rvalid = axil_rvalid & axil_rst_sync_n;

  // TILE LATENCY CHECK
  for (genvar j = 0; j < TILES; j++) begin : g_latency_check
    // Checked only once the tile's reset has been released for the whole latency. A reset shorter than the latency
    // cannot fall between the two samples, because the minimum reset is six clk periods.
    a_tile_latency: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      (tile_rst_n === 1'b1 && $past(tile_rst_n, TILE_LATENCY) === 1'b1)
        |-> tile_ps_valid[j] == $past(tile_op_ctrl[j][CTRL_VALID], TILE_LATENCY));
  end

  // START COMMAND CHECK
  // The command that crosses with a start must not change while the core's synchronizer shows the request untaken.
  // The core's reset gate is left out on purpose: it asserts through an asynchronous path that races a clk edge
  // shortly after an axil_clk edge, so only stable data makes the start safe at every phase.
  a_start_command_held: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    start_waiting |-> $stable({command_k, command_rows, command_strips}));

  // The performance counts cross the same way with the done event.
  a_done_counts_held: assert property (@(posedge axil_clk) disable iff (axil_rst_sync_n !== 1'b1)
    done_waiting |-> $stable({taps_count, active_count}));

endmodule
