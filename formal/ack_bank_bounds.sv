// Acknowledgment bank count bounds

// This proof covers two surviving mutants, both in logic that every bank has.
// In rtl/ptu_increment.sv line 53, 'carry[h*BLOCK+i] & padded[h*BLOCK+k]' stuck
// at 1 in u_scoreboard.g_bank[2].u_bank.g_increment[1].u_increment.carry sets
// carry bit 14 from bit 13 of the count alone, so it shows only for a count of
// 8192 or more. In rtl/ptu_ack_bank.sv line 180,
// u_scoreboard.g_bank[4].u_bank.a2_sent_less[9] stuck at 0 shows only for a sent
// count above 512, or for a sent count of 0 met by a count of 65023 or more.
// The proof asserts that every count and every sent count that reaches A2 is
// at most 128 and that the sent count there is at least 1.
module ack_bank_bounds
  import ptu_pkg::*;
#(
  parameter  int EPOCHS = 32,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [SLOT_W-1:0]                  slot,
  input  logic                               scan_en,
  input  logic [BANK_CLIENTS-1:0]            client_enable,
  input  logic [BANK_CLIENTS-1:0]            ack_valid,
  input  logic [BANK_CLIENTS-1:0][TAG_W-1:0] ack_tag,
  input  logic                               open_valid,
  input  logic [TAG_W-1:0]                   open_tag,
  input  logic                               bcast_valid,
  input  logic                               bcast_eoe,
  input  logic [COUNT_W-1:0]                 other_sent,
  input  logic                               other_closed
);

  localparam int MESSAGES_MAX = 128;
  localparam int COUNTS_W = BANK_CLIENTS * COUNT_W;

  logic [BANK_CLIENTS-1:0] ack_taken;
  logic [SLOT_W-1:0]       read_slot;
  logic [COUNT_W-1:0]      read_sent;
  logic                    read_closed;
  logic                    done_valid;
  logic [SLOT_W-1:0]       done_slot;
  logic                    cleared;

  ptu_ack_bank #(.EPOCHS(EPOCHS)) u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .client_enable (client_enable),
    .ack_valid     (ack_valid),
    .ack_tag       (ack_tag),
    .ack_taken     (ack_taken),
    .read_slot     (read_slot),
    .read_sent     (read_sent),
    .read_closed   (read_closed),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .cleared       (cleared)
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

  // One slot, chosen freely and then held, stands for every slot.
  logic [SLOT_W-1:0] slot_held;

  always_ff @(posedge clk) begin
    slot_held <= slot;
  end

  // The mask changes only while the engine is idle, and is held here from the start.
  logic [BANK_CLIENTS-1:0] enable_held;

  always_ff @(posedge clk) begin
    enable_held <= client_enable;
  end

  always_comb begin
    if (started) begin
      assume (slot == slot_held);
      assume (client_enable == enable_held);
    end
  end

  // epoch of the chosen slot, as the epoch table keeps it
  logic                open_hit;
  logic                opened;
  logic [TAG_W-1:0]    epoch_tag;
  logic [7:0]          sent;
  logic                closed;
  logic                done;

  assign open_hit = open_valid && open_tag[SLOT_W-1:0] == slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
      sent <= '0;
      closed <= 1'b0;
      done <= 1'b0;
    end else if (open_hit) begin
      opened <= 1'b1;
      epoch_tag <= open_tag;
      sent <= '0;
      closed <= 1'b0;
      done <= ~|client_enable;
    end else begin
      if (bcast_valid) begin
        sent <= sent + 8'd1;
        closed <= bcast_eoe;
      end
      if (done_valid && done_slot == slot) begin
        done <= 1'b1;
      end
    end
  end

  assign read_sent = read_slot == slot ? COUNT_W'(sent) : other_sent;
  assign read_closed = read_slot == slot ? closed : other_closed;

  // The intake takes no fence during the bank clear, and the slot is free again only once its epoch completed.
  open_after_completion : assume property (@(posedge clk) disable iff (!rst_n)
    !open_hit || (cleared && (!opened || (closed && done))));

  // The coalescer sends at most 128 messages an epoch, the last with the end-of-epoch bit.
  message_limit : assume property (@(posedge clk) disable iff (!rst_n)
    !bcast_valid || (opened && !closed && sent < 8'(MESSAGES_MAX)));

  // acknowledgments and takes of the chosen slot per client
  logic [BANK_CLIENTS-1:0] push;
  logic [BANK_CLIENTS-1:0] push_hit;
  logic [BANK_CLIENTS-1:0] take_hit;
  logic [7:0]              acks  [BANK_CLIENTS];
  logic [7:0]              takes [BANK_CLIENTS];

  assign push = ack_valid & client_enable & {BANK_CLIENTS{cleared}};

  for (genvar c = 0; c < BANK_CLIENTS; c++) begin : g_client
    logic [COUNT_W-1:0] stored;
    logic [1:0]         in_flight;
    logic [7:0]         client_acks;
    logic [7:0]         client_takes;

    assign push_hit[c] = push[c] && ack_tag[c][SLOT_W-1:0] == slot;
    assign take_hit[c] = u_bank.take[c] && u_bank.head_tag[c][SLOT_W-1:0] == slot;

    always_ff @(posedge clk) begin
      if (!rst_n || open_hit) begin
        client_acks <= '0;
        client_takes <= '0;
      end else begin
        client_acks <= client_acks + 8'(push_hit[c]);
        client_takes <= client_takes + 8'(take_hit[c]);
      end
    end

    // A client acknowledges only messages that it has received, each once.
    client_acknowledges_sent : assume property (@(posedge clk) disable iff (!rst_n)
      !push_hit[c] || (opened && ack_tag[c] == epoch_tag && client_acks < sent));

    // The queue hands out no more acknowledgments of a slot than it took in, as the queue proof asserts.
    queue_keeps_count : assume property (@(posedge clk) disable iff (!rst_n)
      !take_hit[c] || client_takes < client_acks);

    // count held for the chosen slot and updates in flight
    assign stored = u_bank.u_counts.u_macro.mem[{1'b0, slot}][c*COUNT_W +: COUNT_W];
    assign in_flight = 2'(u_bank.a1_take[c] && u_bank.a1_slot == slot)
                     + 2'(u_bank.a2_take[c] && u_bank.a2_slot == slot);

    // check the ghost counts
    takes_follow_acks : assert property (@(posedge clk) disable iff (!rst_n)
      client_takes <= client_acks && client_acks <= sent);

    disabled_client_idle : assert property (@(posedge clk) disable iff (!rst_n)
      client_enable[c] || (!u_bank.head_valid[c] && !u_bank.a1_take[c] && !u_bank.a2_take[c] && client_acks == 0));

    // check the count against the takes
    count_follows_takes : assert property (@(posedge clk) disable iff (!rst_n)
      !(cleared && opened && !done && client_enable[c]) || stored + COUNT_W'(in_flight) == COUNT_W'(client_takes));

    disabled_count_zero : assert property (@(posedge clk) disable iff (!rst_n)
      !cleared || client_enable[c] || stored == '0);

    done_clean : assert property (@(posedge clk) disable iff (!rst_n)
      !(opened && done) || (stored == '0 && in_flight == 0 && client_takes == client_acks
                            && (!client_enable[c] || client_acks == sent)));

    unopened_clean : assert property (@(posedge clk) disable iff (!rst_n)
      !(cleared && !opened) || (stored == '0 && in_flight == 0 && client_acks == 0));

    assign acks[c] = client_acks;
    assign takes[c] = client_takes;
  end

  // check the bank clear
  logic [COUNTS_W-1:0] stored_word;

  assign stored_word = u_bank.u_counts.u_macro.mem[{1'b0, slot}][COUNTS_W-1:0];

  clear_idle : assert property (@(posedge clk) disable iff (!rst_n)
    cleared || (u_bank.head_valid == '0 && u_bank.a1_take == '0 && u_bank.a2_take == '0 && !u_bank.written_valid && !opened));

  clear_zeroes : assert property (@(posedge clk) disable iff (!rst_n)
    cleared || {1'b0, slot} >= u_bank.clear_address || stored_word == '0);

  // check the forwarding paths for the chosen slot
  written_current : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_bank.written_valid && u_bank.written_slot == slot) || u_bank.written_counts == stored_word);

  read_current : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_bank.a1_valid && u_bank.a1_slot == slot && !(u_bank.written_valid && u_bank.written_slot == slot))
    || u_bank.memory_rdata[COUNTS_W-1:0] == stored_word);

  a1_current : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_bank.a1_valid && u_bank.a1_slot == slot && !(u_bank.a2_valid && u_bank.a2_slot == slot))
    || u_bank.read_counts == stored_word);

  a2_forward_source : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_bank.a2_valid && u_bank.a2_forward) || (u_bank.written_valid && u_bank.written_slot == u_bank.a2_slot));

  a2_current : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_bank.a2_valid && u_bank.a2_slot == slot) || u_bank.base_counts == stored_word);

  // check the sent count at A2
  a2_sent_current : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_bank.a2_valid && u_bank.a2_slot == slot)
    || (u_bank.a2_sent <= COUNT_W'(sent) && (!u_bank.a2_closed || (closed && u_bank.a2_sent == COUNT_W'(sent)))));

  a2_sent_less_follows : assert property (@(posedge clk) disable iff (!rst_n)
    !u_bank.a2_valid || u_bank.a2_sent_less == u_bank.a2_sent - 1'b1);

  // check the bounds that hide the survivors
  a2_sent_bound : assert property (@(posedge clk) disable iff (!rst_n)
    !(u_bank.a2_valid && u_bank.a2_slot == slot)
    || (u_bank.a2_sent >= 1 && u_bank.a2_sent <= COUNT_W'(MESSAGES_MAX) && !u_bank.a2_sent_less[9]));

  for (genvar c = 0; c < BANK_CLIENTS; c++) begin : g_bound
    count_bound : assert property (@(posedge clk) disable iff (!rst_n)
      !(u_bank.a2_valid && u_bank.a2_slot == slot)
      || (u_bank.base_counts[c] <= COUNT_W'(MESSAGES_MAX) && !u_bank.base_counts[c][13]));
  end

endmodule
