// Epoch table sent-count bound

// This proof covers the surviving mutant in rtl/ptu_epoch_table.sv line 110,
// where bit 13 of the value loaded after 'if (open_hit) begin' is stuck at 0 in
// u_scoreboard.u_epoch_table.g_slot[12].sent. The mutant differs only when slot
// 12 loads a sent count of 8192 or more, and every sent count stays at most 128.
module epoch_table_bounds
  import ptu_pkg::*;
#(
  parameter  int EPOCHS = 32,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [CLIENTS-1:0]           client_enable,
  input  logic                         fence_valid,
  input  logic [TAG_W-1:0]             fence_tag,
  input  logic                         fence_inv_all,
  input  logic                         fence_cmd_error,
  input  logic                         wdone_fire,
  input  logic [TAG_W-1:0]             wdone_tag,
  input  logic                         wdone_error,
  input  logic                         bcast_valid,
  input  logic [TAG_W-1:0]             bcast_tag,
  input  logic                         bcast_eoe,
  input  logic                         retire_valid,
  input  logic [TAG_W-1:0]             retire_tag,
  input  logic [BANKS-1:0][SLOT_W-1:0] read_slot,
  input  logic [BANKS-1:0]             done_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0] done_slot
);

  localparam int MESSAGES_MAX = 128;

  logic [BANKS-1:0][COUNT_W-1:0] read_sent;
  logic [BANKS-1:0]              read_closed;
  logic [EPOCHS-1:0]             epoch_complete;
  logic [EPOCHS*STATUS_W-1:0]    epoch_status;

  ptu_epoch_table #(.EPOCHS(EPOCHS)) u_table (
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

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // messages of each slot since its last open
  logic [SLOT_W-1:0]  bcast_slot;
  logic [EPOCHS-1:0]  opened;

  assign bcast_slot = bcast_tag[SLOT_W-1:0];

  for (genvar s = 0; s < EPOCHS; s++) begin : g_slot
    logic open_hit;
    logic bcast_hit;
    logic [7:0] messages;

    assign open_hit = fence_valid && fence_tag[SLOT_W-1:0] == SLOT_W'(s);
    assign bcast_hit = bcast_valid && bcast_slot == SLOT_W'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        opened[s] <= 1'b0;
        messages <= '0;
      end else if (open_hit) begin
        opened[s] <= 1'b1;
        messages <= '0;
      end else if (bcast_hit) begin
        messages <= messages + 8'd1;
      end
    end

    // The coalescer sends at most 128 messages an epoch, and only after the fence has opened the slot.
    message_limit : assume property (@(posedge clk) disable iff (!rst_n)
      !bcast_hit || (opened[s] && messages < 8'(MESSAGES_MAX)));

    // count every broadcast
    sent_counts_messages : assert property (@(posedge clk) disable iff (!rst_n)
      !opened[s] || u_table.g_slot[s].sent == COUNT_W'(messages));

    sent_bound : assert property (@(posedge clk) disable iff (!rst_n)
      !opened[s] || u_table.g_slot[s].sent <= COUNT_W'(MESSAGES_MAX));
  end

  // check the survivor's bit in slot 12
  slot_12_bit_13_clear : assert property (@(posedge clk) disable iff (!rst_n)
    !opened[12] || !u_table.g_slot[12].sent[13]);

  // check what the banks read
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    read_sent_bound : assert property (@(posedge clk) disable iff (!rst_n)
      !opened[read_slot[b]] || read_sent[b] <= COUNT_W'(MESSAGES_MAX));
  end

endmodule
