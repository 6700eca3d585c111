// Epoch table

module ptu_epoch_table
  import ptu_pkg::*;
#(
  parameter  int EPOCHS = 64,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [CLIENTS-1:0]               client_enable,

  // epoch events
  input  logic                             fence_valid,
  input  logic [TAG_W-1:0]                 fence_tag,
  input  logic                             fence_inv_all,
  input  logic                             fence_cmd_error,
  input  logic                             wdone_fire,
  input  logic [TAG_W-1:0]                 wdone_tag,
  input  logic                             wdone_error,
  input  logic                             bcast_valid,
  input  logic [TAG_W-1:0]                 bcast_tag,
  input  logic                             bcast_eoe,
  input  logic                             retire_valid,
  input  logic [TAG_W-1:0]                 retire_tag,

  // bank ports
  input  logic [BANKS-1:0][SLOT_W-1:0]     read_slot,
  output logic [BANKS-1:0][COUNT_W-1:0]    read_sent,
  output logic [BANKS-1:0]                 read_closed,
  input  logic [BANKS-1:0]                 done_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0]     done_slot,

  // completion
  output logic [EPOCHS-1:0]                epoch_complete,
  output logic [EPOCHS*STATUS_W-1:0]       epoch_status
);

  logic [SLOT_W-1:0] fence_slot;
  logic [SLOT_W-1:0] wdone_slot;
  logic [SLOT_W-1:0] bcast_slot;
  logic [SLOT_W-1:0] retire_slot;

  assign fence_slot = fence_tag[SLOT_W-1:0];
  assign wdone_slot = wdone_tag[SLOT_W-1:0];
  assign bcast_slot = bcast_tag[SLOT_W-1:0];
  assign retire_slot = retire_tag[SLOT_W-1:0];

  // open state from the client mask
  logic [BANKS-1:0]    bank_idle;
  logic [STATUS_W-1:0] open_status;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_idle[b] = ~|client_enable[b*BANK_CLIENTS +: BANK_CLIENTS];
    end
  end

  always_comb begin
    open_status = '0;
    open_status[ST_INV_ALL] = fence_inv_all;
    open_status[ST_CMD_ERROR] = fence_cmd_error;
    open_status[ST_PARTIAL] = ~&client_enable;
  end

  // per-slot state
  logic [EPOCHS-1:0][COUNT_W-1:0] slot_sent;
  logic [EPOCHS-1:0]              slot_closed;
  logic [COUNT_W-1:0]             sent_next;

  assign sent_next = slot_sent[bcast_slot] + 1'b1;

  for (genvar s = 0; s < EPOCHS; s++) begin : g_slot
    logic                open_hit;
    logic                bcast_hit;
    logic                error_hit;
    logic                retire_hit;
    logic                slot_clk;
    logic                allocated;
    logic [COUNT_W-1:0]  sent;
    logic                closed;
    logic [STATUS_W-1:0] status;
    logic [BANKS-1:0]    done;

    assign open_hit = fence_valid && fence_slot == SLOT_W'(s);
    assign bcast_hit = bcast_valid && bcast_slot == SLOT_W'(s);
    assign error_hit = wdone_fire && wdone_error && wdone_slot == SLOT_W'(s);
    assign retire_hit = retire_valid && retire_slot == SLOT_W'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated <= 1'b0;
      end else if (open_hit) begin
        allocated <= 1'b1;
      end else if (retire_hit) begin
        allocated <= 1'b0;
      end
    end

    // sent count, closed flag and status change only on events of their own slot
    ptu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (open_hit || bcast_hit || error_hit),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (open_hit) begin
        sent <= '0;
        closed <= 1'b0;
        status <= open_status;
      end else begin
        if (bcast_hit) begin
          sent <= sent_next;
          closed <= closed || bcast_eoe;
        end
        if (error_hit) begin
          status[ST_WRITE_ERROR] <= 1'b1;
        end
      end
    end

    // done bits
    always_ff @(posedge clk) begin
      for (int b = 0; b < BANKS; b++) begin
        if (open_hit) begin
          done[b] <= bank_idle[b];
        end else if (done_valid[b] && done_slot[b] == SLOT_W'(s)) begin
          done[b] <= 1'b1;
        end
      end
    end

    assign slot_sent[s] = sent;
    assign slot_closed[s] = closed;
    assign epoch_complete[s] = allocated && closed && &done;
    assign epoch_status[s*STATUS_W +: STATUS_W] = status;
  end

  // bank reads
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_sent[b] = slot_sent[read_slot[b]];
      read_closed[b] = slot_closed[read_slot[b]];
    end
  end

endmodule
