// Acknowledgment queue count keeping

// The bank count bounds of ack_bank.sby rest on this queue proof, which covers
// the same two surviving mutants: rtl/ptu_increment.sv line 53 in
// u_scoreboard.g_bank[2].u_bank.g_increment[1].u_increment.carry and
// rtl/ptu_ack_bank.sv line 180 in u_scoreboard.g_bank[4].u_bank.a2_sent_less[9].
// The queue never overflows and never hands out more acknowledgments of a slot
// than it took in.
module ack_queue_bounds
  import ptu_pkg::*;
#(
  parameter int SLOT_W = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [SLOT_W-1:0] slot,
  input  logic              push,
  input  logic [TAG_W-1:0]  push_tag,
  input  logic              take
);

  logic             head_valid;
  logic [TAG_W-1:0] head_tag;

  ptu_ack_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_tag   (push_tag),
    .take       (take),
    .head_valid (head_valid),
    .head_tag   (head_tag)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // One slot, chosen freely and then held, stands for every slot.
  logic [SLOT_W-1:0] slot_held;

  always_ff @(posedge clk) begin
    slot_held <= slot;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (slot == slot_held);
    end
  end

  // acknowledgments held in all and of the chosen slot
  logic [4:0] held;
  logic [4:0] held_slot;
  logic       push_hit;
  logic       take_hit;

  assign push_hit = push && push_tag[SLOT_W-1:0] == slot;
  assign take_hit = take && head_tag[SLOT_W-1:0] == slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_slot <= '0;
    end else begin
      held <= held + 5'(push) - 5'(take);
      held_slot <= held_slot + 5'(push_hit) - 5'(take_hit);
    end
  end

  // The bank takes only a valid head.
  take_valid_head : assume property (@(posedge clk) disable iff (!rst_n)
    !take || head_valid);

  // The broadcaster keeps at most 16 messages a client whose acknowledgments the bank has not taken.
  window_limit : assume property (@(posedge clk) disable iff (!rst_n)
    !push || held < 5'(WINDOW));

  // acknowledgments in the runs, all and of the chosen slot
  localparam int INDEX_W = $clog2(ACK_RUNS);

  logic [INDEX_W:0]   run_count;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] tail_index;
  logic [8:0]         run_total;
  logic [8:0]         run_total_slot;
  logic [INDEX_W-1:0] offset;
  logic [3:0]         head_length;
  logic [TAG_W-1:0]   tail_run_tag;
  logic [3:0]         tail_run_length;

  assign run_count = u_queue.write_ptr - u_queue.read_ptr;
  assign read_index = u_queue.read_ptr[INDEX_W-1:0];
  assign tail_index = u_queue.write_ptr[INDEX_W-1:0] - 1'b1;

  always_comb begin
    run_total = '0;
    run_total_slot = '0;
    offset = '0;
    head_length = '0;
    tail_run_tag = '0;
    tail_run_length = '0;
    for (int k = 0; k < ACK_RUNS; k++) begin
      offset = INDEX_W'(k) - read_index;
      if (INDEX_W'(k) == read_index) begin
        head_length = u_queue.run_length[k];
      end
      if (INDEX_W'(k) == tail_index) begin
        tail_run_tag = u_queue.run_tag[k];
        tail_run_length = u_queue.run_length[k];
      end
      if ({1'b0, offset} < run_count) begin
        run_total = run_total + 9'(u_queue.run_length[k]) + 9'd1;
        if (u_queue.run_tag[k][SLOT_W-1:0] == slot) begin
          run_total_slot = run_total_slot + 9'(u_queue.run_length[k]) + 9'd1;
        end
      end
    end
  end

  // check the run structure
  run_count_bound : assert property (@(posedge clk) disable iff (!rst_n)
    run_count <= 5'(ACK_RUNS) && run_count <= held);

  head_used_bound : assert property (@(posedge clk) disable iff (!rst_n)
    head_valid ? u_queue.head_used <= head_length : u_queue.head_used == '0);

  tail_current : assert property (@(posedge clk) disable iff (!rst_n)
    !head_valid || (u_queue.tail_tag == tail_run_tag && u_queue.tail_length == tail_run_length));

  runs_hold_count : assert property (@(posedge clk) disable iff (!rst_n)
    run_total == 9'(held) + 9'(u_queue.head_used));

  runs_hold_slot_count : assert property (@(posedge clk) disable iff (!rst_n)
    run_total_slot == 9'(held_slot) + (head_tag[SLOT_W-1:0] == slot && head_valid ? 9'(u_queue.head_used) : 9'd0));

  // check what the bank proof assumes
  take_was_pushed : assert property (@(posedge clk) disable iff (!rst_n)
    !take_hit || held_slot != '0);

  held_slot_bound : assert property (@(posedge clk) disable iff (!rst_n)
    held_slot <= held && held <= 5'(WINDOW));

endmodule
