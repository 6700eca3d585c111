// PTU top level

module ptu
  import ptu_pkg::*;
#(
  parameter int EPOCHS = 32
) (
  // clocks, resets and scan
  input  logic          clk_core,
  input  logic          clk_apb,
  input  logic          rst_core_n,
  input  logic          rst_apb_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // command link
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [127:0]  cmd_data,

  // completion link
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [31:0]   cpl_data,

  // AXI4 write
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [51:0]   axi_awaddr,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // clients 0 to 11, north edge
  output logic [11:0]   tlbn_inv_valid,
  output logic [959:0]  tlbn_inv_data,
  input  logic [11:0]   tlbn_inv_credit,
  input  logic [11:0]   tlbn_ack_valid,
  input  logic [83:0]   tlbn_ack_epoch,

  // clients 12 to 23, south edge
  output logic [11:0]   tlbs_inv_valid,
  output logic [959:0]  tlbs_inv_data,
  input  logic [11:0]   tlbs_inv_credit,
  input  logic [11:0]   tlbs_ack_valid,
  input  logic [83:0]   tlbs_ack_epoch
);

  localparam int SLOT_W = $clog2(EPOCHS);

  // Scan chains are stitched in the layout flow, so the RTL ties the outputs low.
  assign scan_out = '0;

  // resets
  logic rst_core_sync_n;
  logic rst_apb_sync_n;

  ptu_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  ptu_reset_sync u_rst_apb_sync (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  // configuration in the core domain
  logic                 engine_enable;
  logic [CLIENTS-1:0]   client_enable;
  logic                 cfg_hold;
  logic                 epoch_busy;
  logic [SLOT_W:0]      epochs_in_flight;
  logic                 clear_done;

  // fence allocation
  logic                 fence_valid;
  logic [TAG_W-1:0]     fence_tag;
  logic [FENCE_ID_W-1:0] fence_id;
  logic [COUNT_W-1:0]   fence_pte_count;
  logic                 fence_inv_all;
  logic                 fence_cmd_error;

  // batch buffer read port and half handover
  logic                 buf_rd_en;
  logic                 buf_rd_half;
  logic [7:0]           buf_rd_addr;
  logic [CMD_W-1:0]     buf_rd_data;
  logic                 hand_valid;
  logic                 hand_half;
  logic [8:0]           hand_count;
  logic                 half_done;

  // range list
  logic                 rl_we;
  logic [6:0]           rl_waddr;
  logic [63:0]          rl_wdata;
  logic                 rl_re;
  logic [6:0]           rl_raddr;
  logic [63:0]          rl_rdata;
  logic [7:0]           rl_wr_ptr;
  logic [7:0]           rl_rd_ptr;

  // epoch writes done, in epoch order
  logic                 wdone_valid;
  logic                 wdone_ready;
  logic [TAG_W-1:0]     wdone_tag;
  logic                 wdone_inv_all;
  logic                 wdone_error;

  // coalesced messages
  logic                 msg_valid;
  logic                 msg_ready;
  logic [MSG_W-1:0]     msg_data;

  // broadcast events and window returns
  logic                 bcast_valid;
  logic [TAG_W-1:0]     bcast_tag;
  logic                 bcast_eoe;
  logic [CLIENTS-1:0]   ack_taken;

  // completion and retirement
  logic [EPOCHS-1:0]    epoch_complete;
  logic [EPOCHS*STATUS_W-1:0] epoch_status;
  logic                 retire_valid;
  logic [TAG_W-1:0]     retire_tag;

  // events for the counters and error status
  logic                 pte_written;
  logic                 err_write;
  logic                 err_cmd;
  logic                 err_overflow;

  // handshake outputs before the reset gate
  logic                 cmd_ready_q;
  logic                 cpl_valid_q;
  logic                 axi_awvalid_q;
  logic                 axi_wvalid_q;
  logic                 axi_bready_q;
  logic [11:0]          tlbn_inv_valid_q;
  logic [11:0]          tlbs_inv_valid_q;
  logic                 apb_pready_q;

  // Handshake outputs drop as soon as their domain's reset asserts, before any clock edge.
  assign cmd_ready      = cmd_ready_q & rst_core_sync_n;
  assign cpl_valid      = cpl_valid_q & rst_core_sync_n;
  assign axi_awvalid    = axi_awvalid_q & rst_core_sync_n;
  assign axi_wvalid     = axi_wvalid_q & rst_core_sync_n;
  assign axi_bready     = axi_bready_q & rst_core_sync_n;
  assign tlbn_inv_valid = tlbn_inv_valid_q & {12{rst_core_sync_n}};
  assign tlbs_inv_valid = tlbs_inv_valid_q & {12{rst_core_sync_n}};
  assign apb_pready     = apb_pready_q & rst_apb_sync_n;

  // The gate releases while the flops behind it still hold their reset value,
  // so its release edge never reaches a port. The SDC drops that path.
  handshake_low_at_release : assert property (@(posedge clk_core)
    $rose(rst_core_sync_n) |-> !(cmd_ready_q || cpl_valid_q || axi_awvalid_q || axi_wvalid_q || axi_bready_q
                                 || (|tlbn_inv_valid_q) || (|tlbs_inv_valid_q)));

  // batch intake
  ptu_intake #(.EPOCHS(EPOCHS)) u_intake (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready_q),
    .cmd_data         (cmd_data),
    .engine_enable    (engine_enable),
    .cfg_hold         (cfg_hold),
    .clear_done       (clear_done),
    .epoch_busy       (epoch_busy),
    .epochs_in_flight (epochs_in_flight),
    .retire_valid     (retire_valid),
    .fence_valid      (fence_valid),
    .fence_tag        (fence_tag),
    .fence_id         (fence_id),
    .fence_pte_count  (fence_pte_count),
    .fence_inv_all    (fence_inv_all),
    .fence_cmd_error  (fence_cmd_error),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_half      (buf_rd_half),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .hand_valid       (hand_valid),
    .hand_half        (hand_half),
    .hand_count       (hand_count),
    .half_done        (half_done),
    .rl_we            (rl_we),
    .rl_waddr         (rl_waddr),
    .rl_wdata         (rl_wdata),
    .rl_wr_ptr        (rl_wr_ptr),
    .rl_rd_ptr        (rl_rd_ptr),
    .err_cmd          (err_cmd),
    .err_overflow     (err_overflow)
  );

  // range list, written by the intake and read by the coalescer
  ptu_regfile_128x64 u_range_list (
    .clk   (clk_core),
    .we    (rl_we),
    .waddr (rl_waddr),
    .wmask ({64{1'b1}}),
    .wdata (rl_wdata),
    .re    (rl_re),
    .raddr (rl_raddr),
    .rdata (rl_rdata)
  );

  // PTE writer
  ptu_pte_writer #(.EPOCHS(EPOCHS)) u_pte_writer (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .hand_valid      (hand_valid),
    .hand_half       (hand_half),
    .hand_count      (hand_count),
    .half_done       (half_done),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_half     (buf_rd_half),
    .buf_rd_addr     (buf_rd_addr),
    .buf_rd_data     (buf_rd_data),
    .fence_valid     (fence_valid),
    .fence_tag       (fence_tag),
    .fence_pte_count (fence_pte_count),
    .fence_inv_all   (fence_inv_all),
    .wdone_valid     (wdone_valid),
    .wdone_ready     (wdone_ready),
    .wdone_tag       (wdone_tag),
    .wdone_inv_all   (wdone_inv_all),
    .wdone_error     (wdone_error),
    .axi_awvalid     (axi_awvalid_q),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid_q),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready_q),
    .axi_bresp       (axi_bresp),
    .pte_written     (pte_written),
    .err_write       (err_write)
  );

  // range coalescer
  ptu_coalescer u_coalescer (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .wdone_valid   (wdone_valid),
    .wdone_ready   (wdone_ready),
    .wdone_tag     (wdone_tag),
    .wdone_inv_all (wdone_inv_all),
    .rl_re         (rl_re),
    .rl_raddr      (rl_raddr),
    .rl_rdata      (rl_rdata),
    .rl_rd_ptr     (rl_rd_ptr),
    .rl_wr_ptr     (rl_wr_ptr),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_data      (msg_data)
  );

  // broadcaster and port queues
  ptu_broadcaster u_broadcaster (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .client_enable   (client_enable),
    .msg_valid       (msg_valid),
    .msg_ready       (msg_ready),
    .msg_data        (msg_data),
    .bcast_valid     (bcast_valid),
    .bcast_tag       (bcast_tag),
    .bcast_eoe       (bcast_eoe),
    .ack_taken       (ack_taken),
    .tlbn_inv_valid  (tlbn_inv_valid_q),
    .tlbn_inv_data   (tlbn_inv_data),
    .tlbn_inv_credit (tlbn_inv_credit),
    .tlbs_inv_valid  (tlbs_inv_valid_q),
    .tlbs_inv_data   (tlbs_inv_data),
    .tlbs_inv_credit (tlbs_inv_credit)
  );

  // acknowledgment scoreboard and epoch table
  ptu_scoreboard #(.EPOCHS(EPOCHS)) u_scoreboard (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .client_enable   (client_enable),
    .tlbn_ack_valid  (tlbn_ack_valid),
    .tlbn_ack_epoch  (tlbn_ack_epoch),
    .tlbs_ack_valid  (tlbs_ack_valid),
    .tlbs_ack_epoch  (tlbs_ack_epoch),
    .ack_taken       (ack_taken),
    .fence_valid     (fence_valid),
    .fence_tag       (fence_tag),
    .fence_inv_all   (fence_inv_all),
    .fence_cmd_error (fence_cmd_error),
    .wdone_fire      (wdone_valid & wdone_ready),
    .wdone_tag       (wdone_tag),
    .wdone_error     (wdone_error),
    .bcast_valid     (bcast_valid),
    .bcast_tag       (bcast_tag),
    .bcast_eoe       (bcast_eoe),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .epoch_complete  (epoch_complete),
    .epoch_status    (epoch_status),
    .clear_done      (clear_done)
  );

  // fence retirer
  ptu_fence_retirer #(.EPOCHS(EPOCHS)) u_fence_retirer (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .fence_valid    (fence_valid),
    .fence_tag      (fence_tag),
    .fence_id       (fence_id),
    .epoch_complete (epoch_complete),
    .epoch_status   (epoch_status),
    .cpl_valid      (cpl_valid_q),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .retire_valid   (retire_valid),
    .retire_tag     (retire_tag)
  );

  // APB registers and their crossings
  ptu_apb_regs #(.EPOCHS(EPOCHS)) u_apb_regs (
    .clk_apb          (clk_apb),
    .rst_apb_n        (rst_apb_sync_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready_q),
    .apb_pslverr      (apb_pslverr),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .engine_enable    (engine_enable),
    .client_enable    (client_enable),
    .cfg_hold         (cfg_hold),
    .epoch_busy       (epoch_busy),
    .epochs_in_flight (epochs_in_flight),
    .clear_done       (clear_done),
    .event_pte        (pte_written),
    .event_inv        (bcast_valid),
    .event_cpl        (retire_valid),
    .err_write        (err_write),
    .err_cmd          (err_cmd),
    .err_overflow     (err_overflow)
  );

endmodule
