// AXI4-Lite register file of the engine, on axil_clk.
module engine_registers
  import wgrad_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_reset,

  input  logic [7:0]  awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [7:0]  araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output logic        irq,

  output logic        start_event,
  output logic [4:0]  command_k,
  output logic [9:0]  command_rows,
  output logic [9:0]  command_strips,
  input  logic        done_event,
  input  logic        tlast_event,
  input  logic        draining,
  input  logic [31:0] taps_count,
  input  logic [31:0] active_count
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CAPS = 8'h04;
  localparam logic [7:0] ADDR_CTRL = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDR_K = 8'h14;
  localparam logic [7:0] ADDR_ROWS = 8'h18;
  localparam logic [7:0] ADDR_STRIPS = 8'h1C;
  localparam logic [7:0] ADDR_TAPS = 8'h20;
  localparam logic [7:0] ADDR_ACTIVE = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h5747_0100;
  localparam logic [31:0] CAPS_VALUE = {10'd0, 5'(K_MAX), 5'(K_MIN), 8'(TILES * LANES), 4'(CHANNELS)};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [4:0]  cfg_k;
  logic [9:0]  cfg_rows;
  logic [9:0]  cfg_strips;

  logic        aw_full;
  logic [7:0]  aw_address;
  logic        w_full;
  logic [9:0]  w_data;
  logic [1:0]  w_strb;
  logic        ar_full;
  logic [7:0]  ar_address;

  logic        write_fire;
  logic        read_fire;

  logic        busy;
  logic        done;
  logic        tlast_error;
  logic [1:0]  irq_enable;
  logic [31:0] taps_reg;
  logic [31:0] active_reg;

  // CHANNEL REGISTERS
  assign awready = !aw_full;
  assign wready = !w_full;
  assign arready = !ar_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (awvalid & !aw_full) begin
        aw_full <= 1'b1;
      end else if (write_fire) begin
        aw_full <= 1'b0;
      end
      if (wvalid & !w_full) begin
        w_full <= 1'b1;
      end else if (write_fire) begin
        w_full <= 1'b0;
      end
      if (arvalid & !ar_full) begin
        ar_full <= 1'b1;
      end else if (read_fire) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (awvalid & !aw_full) begin
      aw_address <= awaddr;
    end
    if (wvalid & !w_full) begin
      w_data <= wdata[9:0];
      w_strb <= wstrb[1:0];
    end
    if (arvalid & !ar_full) begin
      ar_address <= araddr;
    end
  end

  // A read waits while a whole write is pending, so that it returns the written value.
  assign write_fire = aw_full & w_full & !bvalid;
  assign read_fire = ar_full & !rvalid & !(aw_full & w_full);

  // WRITE DECODE
  logic select_ctrl;
  logic select_status;
  logic select_irq_enable;
  logic select_k;
  logic select_rows;
  logic select_strips;
  logic write_known;
  logic config_valid;
  logic start_request;
  logic start_refused;
  logic config_refused;
  logic write_error;

  assign select_ctrl = aw_address == ADDR_CTRL;
  assign select_status = aw_address == ADDR_STATUS;
  assign select_irq_enable = aw_address == ADDR_IRQ_ENABLE;
  assign select_k = aw_address == ADDR_K;
  assign select_rows = aw_address == ADDR_ROWS;
  assign select_strips = aw_address == ADDR_STRIPS;
  assign write_known = select_ctrl | select_status | select_irq_enable | select_k | select_rows | select_strips
                     | (aw_address == ADDR_ID) | (aw_address == ADDR_CAPS)
                     | (aw_address == ADDR_TAPS) | (aw_address == ADDR_ACTIVE);

  assign config_valid = (cfg_k >= 5'(K_MIN)) & (cfg_k <= 5'(K_MAX)) & (cfg_rows != '0) & (cfg_strips != '0);
  assign start_request = select_ctrl & w_data[0];
  assign start_refused = busy | core_reset | !config_valid;
  assign config_refused = (select_k | select_rows | select_strips) & busy;
  assign write_error = !write_known | (start_request & start_refused) | config_refused;
  assign start_event = write_fire & start_request & !start_refused;

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
    end else if (write_fire) begin
      bvalid <= 1'b1;
    end else if (bready) begin
      bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bresp <= RESP_OKAY;
    end else if (write_fire) begin
      bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // CONFIGURATION
  logic config_enable;
  logic config_clk;

  assign config_enable = write_fire | !rst_n;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      irq_enable <= 2'b00;
      cfg_k <= 5'(K_MIN);
      cfg_rows <= 10'd1;
      cfg_strips <= 10'd1;
    end else begin
      if (select_irq_enable & w_strb[0]) begin
        irq_enable <= w_data[1:0];
      end
      if (select_k & !busy & w_strb[0]) begin
        cfg_k <= w_data[4:0];
      end
      if (select_rows & !busy & w_strb[0]) begin
        cfg_rows[7:0] <= w_data[7:0];
      end
      if (select_rows & !busy & w_strb[1]) begin
        cfg_rows[9:8] <= w_data[9:8];
      end
      if (select_strips & !busy & w_strb[0]) begin
        cfg_strips[7:0] <= w_data[7:0];
      end
      if (select_strips & !busy & w_strb[1]) begin
        cfg_strips[9:8] <= w_data[9:8];
      end
    end
  end

  // START COMMAND
  // The command has no reset and loads only with an accepted start, so that it stays
  // stable until the core has taken or dropped the request, through a register reset too.
  always_ff @(posedge config_clk) begin
    if (start_event) begin
      command_k <= cfg_k;
      command_rows <= cfg_rows;
      command_strips <= cfg_strips;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      if (core_reset | done_event) begin
        busy <= 1'b0;
      end else if (start_event) begin
        busy <= 1'b1;
      end
      if (done_event) begin
        done <= 1'b1;
      end else if (write_fire & select_status & w_data[1]) begin
        done <= 1'b0;
      end
      if (tlast_event) begin
        tlast_error <= 1'b1;
      end else if (write_fire & select_status & w_data[2]) begin
        tlast_error <= 1'b0;
      end
    end
  end

  assign irq = (done & irq_enable[0]) | (tlast_error & irq_enable[1]);

  // PERFORMANCE COPY
  logic counts_enable;
  logic counts_clk;

  assign counts_enable = done_event | !rst_n;

  clock_gate u_counts_gate (
    .clk       (clk),
    .enable    (counts_enable),
    .scan_en   (scan_en),
    .gated_clk (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (!rst_n) begin
      taps_reg <= '0;
      active_reg <= '0;
    end else begin
      taps_reg <= taps_count;
      active_reg <= active_count;
    end
  end

  // READ
  logic [31:0] read_data;
  logic        read_known;

  always_comb begin
    read_data = '0;
    read_known = 1'b1;
    case (ar_address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CAPS: read_data = CAPS_VALUE;
      ADDR_CTRL: read_data = '0;
      ADDR_STATUS: read_data = {27'd0, draining, core_reset, tlast_error, done, busy};
      ADDR_IRQ_ENABLE: read_data = {30'd0, irq_enable};
      ADDR_K: read_data = {27'd0, cfg_k};
      ADDR_ROWS: read_data = {22'd0, cfg_rows};
      ADDR_STRIPS: read_data = {22'd0, cfg_strips};
      ADDR_TAPS: read_data = taps_reg;
      ADDR_ACTIVE: read_data = active_reg;
      default: read_known = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else if (read_fire) begin
      rvalid <= 1'b1;
    end else if (rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      rdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rresp <= RESP_OKAY;
    end else if (read_fire) begin
      rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
