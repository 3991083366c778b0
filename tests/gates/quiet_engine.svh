// Engine under test with its inputs at quiet values, for the gate-level benches.
logic [7:0] scan_in = '0;
logic [7:0] scan_out;
logic [255:0] s_axis_tdata = '0;
logic s_axis_tvalid = 1'b0;
logic s_axis_tlast = 1'b0;
logic s_axis_tready;
logic [127:0] m_axis_tdata;
logic m_axis_tvalid;
logic m_axis_tlast;
logic m_axis_tready = 1'b0;
logic [7:0] s_axil_awaddr = '0;
logic [2:0] s_axil_awprot = '0;
logic s_axil_awvalid = 1'b0;
logic s_axil_awready;
logic [31:0] s_axil_wdata = '0;
logic [3:0] s_axil_wstrb = '0;
logic s_axil_wvalid = 1'b0;
logic s_axil_wready;
logic [1:0] s_axil_bresp;
logic s_axil_bvalid;
logic s_axil_bready = 1'b0;
logic [7:0] s_axil_araddr = '0;
logic [2:0] s_axil_arprot = '0;
logic s_axil_arvalid = 1'b0;
logic s_axil_arready;
logic [31:0] s_axil_rdata;
logic [1:0] s_axil_rresp;
logic s_axil_rvalid;
logic s_axil_rready = 1'b0;
logic irq;

wgrad_engine u_engine (
  .clk            (clk),
  .rst_n          (rst_n),
  .axil_clk       (axil_clk),
  .axil_rst_n     (axil_rst_n),
  .s_axis_tdata   (s_axis_tdata),
  .s_axis_tvalid  (s_axis_tvalid),
  .s_axis_tlast   (s_axis_tlast),
  .s_axis_tready  (s_axis_tready),
  .m_axis_tdata   (m_axis_tdata),
  .m_axis_tvalid  (m_axis_tvalid),
  .m_axis_tlast   (m_axis_tlast),
  .m_axis_tready  (m_axis_tready),
  .s_axil_awaddr  (s_axil_awaddr),
  .s_axil_awprot  (s_axil_awprot),
  .s_axil_awvalid (s_axil_awvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_wdata   (s_axil_wdata),
  .s_axil_wstrb   (s_axil_wstrb),
  .s_axil_wvalid  (s_axil_wvalid),
  .s_axil_wready  (s_axil_wready),
  .s_axil_bresp   (s_axil_bresp),
  .s_axil_bvalid  (s_axil_bvalid),
  .s_axil_bready  (s_axil_bready),
  .s_axil_araddr  (s_axil_araddr),
  .s_axil_arprot  (s_axil_arprot),
  .s_axil_arvalid (s_axil_arvalid),
  .s_axil_arready (s_axil_arready),
  .s_axil_rdata   (s_axil_rdata),
  .s_axil_rresp   (s_axil_rresp),
  .s_axil_rvalid  (s_axil_rvalid),
  .s_axil_rready  (s_axil_rready),
  .irq            (irq),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);
