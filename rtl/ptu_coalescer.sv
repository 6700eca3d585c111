// Range coalescer

module ptu_coalescer
  import ptu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // writes done, one transfer per epoch
  input  logic             wdone_valid,
  output logic             wdone_ready,
  input  logic [TAG_W-1:0] wdone_tag,
  input  logic             wdone_inv_all,

  // range list
  output logic             rl_re,
  output logic [6:0]       rl_raddr,
  input  logic [63:0]      rl_rdata,
  output logic [7:0]       rl_rd_ptr,
  input  logic [7:0]       rl_wr_ptr,

  // messages
  output logic             msg_valid,
  input  logic             msg_ready,
  output logic [MSG_W-1:0] msg_data
);

  // A range near the top of the page space can end past bit 40, so page
  // bounds carry one extra bit and the merge rule stays exact.
  localparam int BOUND_W = PAGE_W + 1;

  // Four reads can be ahead of the merge stage, which covers the loop from a
  // consumed word to the next read reaching the head register.
  localparam int DEPTH = 3;
  localparam int READS_AHEAD = 4;

  // Three epochs are queued so that the epoch after a single-message epoch is
  // already known when that message is sent.
  localparam int EPOCH_SLOTS = 3;

  // epoch queue, current first
  logic [EPOCH_SLOTS-1:0] epoch_valid;
  logic [TAG_W-1:0]       epoch_tag [EPOCH_SLOTS];
  logic [EPOCH_SLOTS-1:0] epoch_all;
  logic                   current_valid;
  logic [TAG_W-1:0]       current_tag;
  logic                   current_all;
  logic                   next_valid;
  logic [TAG_W-1:0]       next_tag;
  logic                   next_all;

  // read-ahead state
  logic [7:0]          read_ptr;
  logic [7:0]          fetch_ptr;
  logic [7:0]          write_ptr_q;
  logic                read_pending;
  logic [63:0]         fifo_word [DEPTH];
  logic [1:0]          fifo_count;
  logic [1:0]          fifo_head;
  logic [1:0]          fifo_tail;

  // head register, the next word in list order
  logic                head_valid;
  logic [TAG_W-1:0]    head_tag;
  logic [PAGE_W-1:0]   head_first;
  logic [BOUND_W-1:0]  head_next;

  // open range
  logic                open_valid;
  logic [PAGE_W-1:0]   open_first;
  logic [BOUND_W-1:0]  open_next;
  logic [MSG_SEQ_W-1:0] number;

  // output register
  logic                msg_valid_q;
  logic [MSG_W-1:0]    msg_data_q;

  assign current_valid = epoch_valid[0];
  assign current_tag = epoch_tag[0];
  assign current_all = epoch_all[0];
  assign next_valid = epoch_valid[1];
  assign next_tag = epoch_tag[1];
  assign next_all = epoch_all[1];

  assign msg_valid = msg_valid_q;
  assign msg_data = msg_data_q;
  assign rl_rd_ptr = read_ptr;

  // Restart the read-ahead when the intake moves its pointer back on a range
  // list overflow, because words already read past that point are stale.
  logic [7:0] write_step;
  logic       flush;

  assign write_step = write_ptr_q + 8'd1;
  assign flush = (rl_wr_ptr != write_ptr_q) & (rl_wr_ptr != write_step);

  // read ahead
  logic [2:0] reads_out;
  logic       issue;

  assign reads_out = {2'b00, read_pending} + {1'b0, fifo_count} + {2'b00, head_valid};
  assign issue = (reads_out < 3'(READS_AHEAD)) & (fetch_ptr != rl_wr_ptr);
  assign rl_re = issue;
  assign rl_raddr = fetch_ptr[6:0];

  // extend the oldest buffered word for the head register
  logic [63:0]        fifo_out;
  logic [PAGE_W-1:0]  word_page;
  logic [COUNT_W-1:0] word_count;
  logic [BOUND_W-1:0] word_next;

  assign fifo_out = fifo_word[fifo_head];
  assign word_page = fifo_out[RL_PAGE_LSB +: PAGE_W];
  assign word_count = fifo_out[RL_COUNT_LSB +: COUNT_W];
  assign word_next = BOUND_W'(word_page) + BOUND_W'(word_count) + BOUND_W'(1);

  // Compare the head range with the open range, held as first page and the
  // page after the last. An epoch has at most 128 ranges of at most 2^16
  // pages, so a merged range never spans more than 2^23 pages and the 2^24
  // limit of the message needs no check.
  logic touch_right;
  logic touch_left;
  logic open_first_le;
  logic head_next_le;

  ptu_less_equal #(.WIDTH(BOUND_W)) u_touch_right (
    .a      (BOUND_W'(head_first)),
    .b      (open_next),
    .a_le_b (touch_right)
  );

  ptu_less_equal #(.WIDTH(BOUND_W)) u_touch_left (
    .a      (BOUND_W'(open_first)),
    .b      (head_next),
    .a_le_b (touch_left)
  );

  ptu_less_equal #(.WIDTH(BOUND_W)) u_first_order (
    .a      (BOUND_W'(open_first)),
    .b      (BOUND_W'(head_first)),
    .a_le_b (open_first_le)
  );

  ptu_less_equal #(.WIDTH(BOUND_W)) u_next_order (
    .a      (head_next),
    .b      (open_next),
    .a_le_b (head_next_le)
  );

  logic mergeable;

  assign mergeable = touch_right & touch_left;

  // merge decision
  logic out_free;
  logic head_match;
  logic head_switch;
  logic epoch_over;
  logic emit;
  logic pop;
  logic consume;
  logic open_load;
  logic open_merge;

  assign out_free = !msg_valid_q | msg_ready;
  assign head_match = head_valid & (head_tag == current_tag);
  assign head_switch = next_valid & !next_all & head_valid & (head_tag == next_tag);
  assign epoch_over = head_valid ? (head_tag != current_tag) : (read_ptr == rl_wr_ptr);

  always_comb begin
    emit = 1'b0;
    pop = 1'b0;
    open_load = 1'b0;
    open_merge = 1'b0;
    if (current_valid) begin
      if (current_all | epoch_over) begin
        emit = out_free;
        pop = out_free;
        open_load = out_free & head_switch;
      end else if (head_match) begin
        if (!open_valid) begin
          open_load = 1'b1;
        end else if (mergeable) begin
          open_merge = 1'b1;
        end else begin
          emit = out_free;
          open_load = out_free;
        end
      end
    end
  end

  assign consume = open_load | open_merge;

  // build the message
  logic [MSG_COUNT_W-1:0] open_count;
  logic [MSG_W-1:0]       message;

  assign open_count = open_next[MSG_COUNT_W-1:0] + ~open_first[MSG_COUNT_W-1:0];

  always_comb begin
    message = '0;
    message[MSG_SEQ_LSB +: MSG_SEQ_W] = number;
    message[MSG_TAG_LSB +: TAG_W] = current_tag;
    message[MSG_EOE_BIT] = pop;
    if (current_all) begin
      message[MSG_ALL_BIT] = 1'b1;
    end else if (!open_valid) begin
      message[MSG_MARKER_BIT] = 1'b1;
    end else begin
      message[MSG_PAGE_LSB +: PAGE_W] = open_first;
      message[MSG_COUNT_LSB +: MSG_COUNT_W] = open_count;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
    end else begin
      msg_valid_q <= emit | (msg_valid_q & !msg_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      msg_data_q <= message;
    end
  end

  // epoch queue, shifted on each finished epoch
  logic                   wdone_take;
  logic [EPOCH_SLOTS-1:0] shifted_valid;
  logic [EPOCH_SLOTS-1:0] push_slot;

  assign wdone_ready = !epoch_valid[EPOCH_SLOTS-1];
  assign wdone_take = wdone_valid & wdone_ready;
  assign shifted_valid = pop ? (epoch_valid >> 1) : epoch_valid;
  assign push_slot = {EPOCH_SLOTS{wdone_take}} & ~shifted_valid & {shifted_valid[EPOCH_SLOTS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_valid <= '0;
    end else begin
      epoch_valid <= shifted_valid | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EPOCH_SLOTS; i++) begin
      if (push_slot[i]) begin
        epoch_tag[i] <= wdone_tag;
        epoch_all[i] <= wdone_inv_all;
      end else if (pop && i < EPOCH_SLOTS - 1) begin
        epoch_tag[i] <= epoch_tag[i+1];
        epoch_all[i] <= epoch_all[i+1];
      end
    end
  end

  // message number within the epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number <= '0;
    end else if (pop) begin
      number <= '0;
    end else if (emit) begin
      number <= number + MSG_SEQ_W'(1);
    end
  end

  // open range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (open_load) begin
      open_valid <= 1'b1;
    end else if (pop) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_load) begin
      open_first <= head_first;
      open_next <= head_next;
    end else if (open_merge) begin
      if (!open_first_le) begin
        open_first <= head_first;
      end
      if (!head_next_le) begin
        open_next <= head_next;
      end
    end
  end

  // list pointers
  logic [7:0] read_ptr_next;

  assign read_ptr_next = read_ptr + {7'd0, consume};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      fetch_ptr <= '0;
      write_ptr_q <= '0;
      read_pending <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      write_ptr_q <= rl_wr_ptr;
      read_pending <= issue & !flush;
      if (flush) begin
        fetch_ptr <= read_ptr_next;
      end else if (issue) begin
        fetch_ptr <= fetch_ptr + 8'd1;
      end
    end
  end

  // read data buffer
  logic head_load;
  logic fifo_pop;

  assign head_load = consume | !head_valid;
  assign fifo_pop = head_load & (fifo_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
    end else if (flush) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      fifo_count <= fifo_count + {1'b0, read_pending} - {1'b0, fifo_pop};
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 2'(DEPTH - 1)) ? 2'd0 : fifo_head + 2'd1;
      end
      if (read_pending) begin
        fifo_tail <= (fifo_tail == 2'(DEPTH - 1)) ? 2'd0 : fifo_tail + 2'd1;
      end
    end
  end

  // Capture the register file output directly, because it arrives late in
  // the cycle and leaves no room for logic in front of the flops.
  for (genvar i = 0; i < DEPTH; i++) begin : buffer
    always_ff @(posedge clk) begin
      if (read_pending & (fifo_tail == 2'(i))) begin
        fifo_word[i] <= rl_rdata;
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= fifo_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head_tag <= fifo_out[RL_TAG_LSB +: TAG_W];
      head_first <= word_page;
      head_next <= word_next;
    end
  end

endmodule
