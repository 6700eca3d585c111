// PTU gate-level testbench ports

// clocks, resets and scan
logic          clk_core;
logic          clk_apb;
logic          rst_core_n;
logic          rst_apb_n;
logic          scan_en;
logic          test_mode;
logic [15:0]   scan_in;
wire  [15:0]   scan_out;

// command and completion links
logic          cmd_valid;
wire           cmd_ready;
logic [127:0]  cmd_data;
wire           cpl_valid;
logic          cpl_ready;
wire  [31:0]   cpl_data;

// AXI4 write
wire           axi_awvalid;
logic          axi_awready;
wire  [51:0]   axi_awaddr;
wire           axi_wvalid;
logic          axi_wready;
wire  [255:0]  axi_wdata;
wire  [31:0]   axi_wstrb;
logic          axi_bvalid;
wire           axi_bready;
logic [1:0]    axi_bresp;

// APB
logic          apb_psel;
logic          apb_penable;
logic          apb_pwrite;
logic [11:0]   apb_paddr;
logic [31:0]   apb_pwdata;
wire  [31:0]   apb_prdata;
wire           apb_pready;
wire           apb_pslverr;

// clients
wire  [11:0]   tlbn_inv_valid;
wire  [959:0]  tlbn_inv_data;
logic [11:0]   tlbn_inv_credit;
logic [11:0]   tlbn_ack_valid;
logic [83:0]   tlbn_ack_epoch;
wire  [11:0]   tlbs_inv_valid;
wire  [959:0]  tlbs_inv_data;
logic [11:0]   tlbs_inv_credit;
logic [11:0]   tlbs_ack_valid;
logic [83:0]   tlbs_ack_epoch;

ptu dut (
  .clk_core        (clk_core),
  .clk_apb         (clk_apb),
  .rst_core_n      (rst_core_n),
  .rst_apb_n       (rst_apb_n),
  .scan_en         (scan_en),
  .test_mode       (test_mode),
  .scan_in         (scan_in),
  .scan_out        (scan_out),
  .cmd_valid       (cmd_valid),
  .cmd_ready       (cmd_ready),
  .cmd_data        (cmd_data),
  .cpl_valid       (cpl_valid),
  .cpl_ready       (cpl_ready),
  .cpl_data        (cpl_data),
  .axi_awvalid     (axi_awvalid),
  .axi_awready     (axi_awready),
  .axi_awaddr      (axi_awaddr),
  .axi_wvalid      (axi_wvalid),
  .axi_wready      (axi_wready),
  .axi_wdata       (axi_wdata),
  .axi_wstrb       (axi_wstrb),
  .axi_bvalid      (axi_bvalid),
  .axi_bready      (axi_bready),
  .axi_bresp       (axi_bresp),
  .apb_psel        (apb_psel),
  .apb_penable     (apb_penable),
  .apb_pwrite      (apb_pwrite),
  .apb_paddr       (apb_paddr),
  .apb_pwdata      (apb_pwdata),
  .apb_prdata      (apb_prdata),
  .apb_pready      (apb_pready),
  .apb_pslverr     (apb_pslverr),
  .tlbn_inv_valid  (tlbn_inv_valid),
  .tlbn_inv_data   (tlbn_inv_data),
  .tlbn_inv_credit (tlbn_inv_credit),
  .tlbn_ack_valid  (tlbn_ack_valid),
  .tlbn_ack_epoch  (tlbn_ack_epoch),
  .tlbs_inv_valid  (tlbs_inv_valid),
  .tlbs_inv_data   (tlbs_inv_data),
  .tlbs_inv_credit (tlbs_inv_credit),
  .tlbs_ack_valid  (tlbs_ack_valid),
  .tlbs_ack_epoch  (tlbs_ack_epoch)
);
