// Client port queue

module ptu_port_queue
  import ptu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  // broadcast register
  input  logic             push_valid,
  input  logic [MSG_W-1:0] push_data,
  output logic             ready,

  // client port
  output logic             inv_valid,
  output logic [MSG_W-1:0] inv_data,
  input  logic             inv_credit
);

  logic                credit_q;
  logic [CREDIT_W-1:0] credits;
  logic [1:0]          count;
  logic                write_slot;
  logic                read_slot;
  logic [MSG_W-1:0]    entry_0;
  logic [MSG_W-1:0]    entry_1;
  logic                ready_q;
  logic                inv_valid_q;
  logic [MSG_W-1:0]    inv_data_q;

  assign ready = ready_q;
  assign inv_valid = inv_valid_q;
  assign inv_data = inv_data_q;

  // Send the oldest message while a credit is held. An arriving message goes
  // straight to the output register when no entry is waiting.
  logic arrive;
  logic have_credit;
  logic waiting;
  logic send;
  logic store;
  logic release_entry;

  assign arrive = push_valid & enable;
  assign have_credit = credits != '0;
  assign waiting = count != 2'd0;
  assign send = have_credit & (waiting | arrive);
  assign store = arrive & (waiting | !have_credit);
  assign release_entry = send & waiting;

  logic [1:0]          count_next;
  logic [CREDIT_W-1:0] credits_next;

  assign count_next = count + {1'b0, store} - {1'b0, release_entry};
  assign credits_next = credits + CREDIT_W'(credit_q) - CREDIT_W'(send);

  // The broadcaster sees ready a cycle late, so one message may already be in
  // the broadcast register when another is taken. Stay ready only if both fit
  // in the two entries, counting the send of the next cycle when a credit for
  // it is already held.
  logic [1:0] committed;
  logic       ready_next;

  assign committed = count_next + {1'b0, ready_q};
  assign ready_next = (committed <= 2'd1) | ((committed == 2'd2) & (credits_next != '0));

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      credit_q <= 1'b0;
      credits <= '0;
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      ready_q <= 1'b1;
      inv_valid_q <= 1'b0;
    end else begin
      credit_q <= inv_credit;
      credits <= credits_next;
      count <= count_next;
      write_slot <= write_slot ^ store;
      read_slot <= read_slot ^ release_entry;
      ready_q <= ready_next;
      inv_valid_q <= send;
    end
  end

  // entries
  logic entry_0_clock;
  logic entry_1_clock;

  ptu_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      (store & !write_slot),
    .test_enable (scan_en),
    .gclk        (entry_0_clock)
  );

  ptu_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      (store & write_slot),
    .test_enable (scan_en),
    .gclk        (entry_1_clock)
  );

  always_ff @(posedge entry_0_clock) begin
    entry_0 <= push_data;
  end

  always_ff @(posedge entry_1_clock) begin
    entry_1 <= push_data;
  end

  // output register
  logic output_clock;

  ptu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    inv_data_q <= !waiting ? push_data : (read_slot ? entry_1 : entry_0);
  end

endmodule
