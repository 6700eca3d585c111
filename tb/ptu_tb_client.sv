// Translation-cache client model

module ptu_tb_client
  import ptu_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  int          buffers,
  input  int          consume_min,
  input  int          consume_max,
  input  int          ack_min,
  input  int          ack_max,
  input  logic        rogue,
  input  logic        ack_hold,
  input  int          ack_gap,
  input  logic        inv_valid,
  input  logic [79:0] inv_data,
  output logic        inv_credit,
  output logic        ack_valid,
  output logic [6:0]  ack_epoch
);

  int now = 0;
  int age = 0;
  int granted = 0;
  int received = 0;
  int credits_due = 0;
  bit credit_is_grant = 1'b0;
  int last_ack = -1000;
  int consume_at [$];
  int ack_at [$];
  logic [6:0] ack_tag [$];

  function automatic void clear();
    age = 0;
    granted = 0;
    received = 0;
    credits_due = buffers;
    last_ack = -1000;
    consume_at.delete();
    ack_at.delete();
    ack_tag.delete();
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || hold) begin
      if (rst_n && inv_valid) begin
        fail($sformatf("client %0d: message while the client is held in reset", INDEX));
      end
      clear();
      inv_credit <= 1'b0;
      credit_is_grant <= 1'b0;
      ack_valid <= 1'b0;
      ack_epoch <= '0;
    end else begin
      now++;
      if (age < 3) begin
        age++;
      end

      // take a message into a buffer
      if (inv_valid) begin
        if (granted - received <= 0) begin
          fail($sformatf("client %0d: message with no credit (%0d granted, %0d received)", INDEX, granted, received));
        end
        received++;
        consume_at.push_back(now + random_range(consume_min, consume_max) - 1);
        ack_at.push_back(now + random_range(ack_min, ack_max) - 1);
        ack_tag.push_back(inv_data[71:65]);
      end

      // count the credit that the engine sees at this edge
      if (inv_credit && credit_is_grant) begin
        granted++;
      end

      // free a buffer
      if (consume_at.size() > 0 && consume_at[0] <= now) begin
        void'(consume_at.pop_front());
        credits_due++;
      end

      // Rogue pulses come from a disabled client and are never counted as grants.
      if (rogue) begin
        inv_credit <= !inv_credit;
        credit_is_grant <= 1'b0;
      end else if (age >= 3 && credits_due > 0) begin
        inv_credit <= 1'b1;
        credit_is_grant <= 1'b1;
        credits_due--;
      end else begin
        inv_credit <= 1'b0;
        credit_is_grant <= 1'b0;
      end

      // Acknowledge in arrival order. A held acknowledgment waits, so the bench can
      // release a group at a chosen spacing.
      if (rogue) begin
        ack_valid <= random_range(0, 3) == 0;
        ack_epoch <= 7'($urandom);
      end else if (age >= 3 && !ack_hold && now - last_ack >= ack_gap && ack_at.size() > 0 && ack_at[0] <= now) begin
        ack_valid <= 1'b1;
        ack_epoch <= ack_tag[0];
        last_ack = now;
        void'(ack_at.pop_front());
        void'(ack_tag.pop_front());
      end else begin
        ack_valid <= 1'b0;
      end
    end
  end

endmodule
