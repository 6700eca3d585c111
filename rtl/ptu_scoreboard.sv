// Acknowledgment scoreboard

module ptu_scoreboard
  import ptu_pkg::*;
#(
  parameter int EPOCHS = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [CLIENTS-1:0]         client_enable,

  // client acknowledgments
  input  logic [11:0]                tlbn_ack_valid,
  input  logic [83:0]                tlbn_ack_epoch,
  input  logic [11:0]                tlbs_ack_valid,
  input  logic [83:0]                tlbs_ack_epoch,
  output logic [CLIENTS-1:0]         ack_taken,

  // epoch events
  input  logic                       fence_valid,
  input  logic [TAG_W-1:0]           fence_tag,
  input  logic                       fence_inv_all,
  input  logic                       fence_cmd_error,
  input  logic                       wdone_fire,
  input  logic [TAG_W-1:0]           wdone_tag,
  input  logic                       wdone_error,
  input  logic                       bcast_valid,
  input  logic [TAG_W-1:0]           bcast_tag,
  input  logic                       bcast_eoe,
  input  logic                       retire_valid,
  input  logic [TAG_W-1:0]           retire_tag,

  // completion
  output logic [EPOCHS-1:0]          epoch_complete,
  output logic [EPOCHS*STATUS_W-1:0] epoch_status,
  output logic                       clear_done
);

  localparam int SLOT_W = $clog2(EPOCHS);

  // Capture at the edge with no logic in front, for the 722 ps port budget. The valid
  // needs no reset, because a bank ignores arrivals until its clear has ended.
  logic [CLIENTS-1:0]            ack_valid_q;
  logic [CLIENTS-1:0][TAG_W-1:0] ack_tag_q;

  always_ff @(posedge clk) begin
    ack_valid_q <= {tlbs_ack_valid, tlbn_ack_valid};
    ack_tag_q <= {tlbs_ack_epoch, tlbn_ack_epoch};
  end

  // banks
  logic [BANKS-1:0][SLOT_W-1:0]  read_slot;
  logic [BANKS-1:0][COUNT_W-1:0] read_sent;
  logic [BANKS-1:0]              read_closed;
  logic [BANKS-1:0]              done_valid;
  logic [BANKS-1:0][SLOT_W-1:0]  done_slot;
  logic [BANKS-1:0]              bank_cleared;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ptu_ack_bank #(.EPOCHS(EPOCHS)) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .client_enable (client_enable[b*BANK_CLIENTS +: BANK_CLIENTS]),
      .ack_valid     (ack_valid_q[b*BANK_CLIENTS +: BANK_CLIENTS]),
      .ack_tag       (ack_tag_q[b*BANK_CLIENTS +: BANK_CLIENTS]),
      .ack_taken     (ack_taken[b*BANK_CLIENTS +: BANK_CLIENTS]),
      .read_slot     (read_slot[b]),
      .read_sent     (read_sent[b]),
      .read_closed   (read_closed[b]),
      .done_valid    (done_valid[b]),
      .done_slot     (done_slot[b]),
      .cleared       (bank_cleared[b])
    );
  end

  // epoch table
  ptu_epoch_table #(.EPOCHS(EPOCHS)) u_epoch_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .client_enable   (client_enable),
    .fence_valid     (fence_valid),
    .fence_tag       (fence_tag),
    .fence_inv_all   (fence_inv_all),
    .fence_cmd_error (fence_cmd_error),
    .wdone_fire      (wdone_fire),
    .wdone_tag       (wdone_tag),
    .wdone_error     (wdone_error),
    .bcast_valid     (bcast_valid),
    .bcast_tag       (bcast_tag),
    .bcast_eoe       (bcast_eoe),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .read_slot       (read_slot),
    .read_sent       (read_sent),
    .read_closed     (read_closed),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .epoch_complete  (epoch_complete),
    .epoch_status    (epoch_status)
  );

  // bank clear status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= &bank_cleared;
    end
  end

endmodule
