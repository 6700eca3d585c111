// Acknowledgment bank

module ptu_ack_bank
  import ptu_pkg::*;
#(
  parameter  int EPOCHS = 64,
  localparam int SLOT_W = $clog2(EPOCHS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [BANK_CLIENTS-1:0]            client_enable,
  input  logic [BANK_CLIENTS-1:0]            ack_valid,
  input  logic [BANK_CLIENTS-1:0][TAG_W-1:0] ack_tag,
  output logic [BANK_CLIENTS-1:0]            ack_taken,
  output logic [SLOT_W-1:0]                  read_slot,
  input  logic [COUNT_W-1:0]                 read_sent,
  input  logic                               read_closed,
  output logic                               done_valid,
  output logic [SLOT_W-1:0]                  done_slot,
  output logic                               cleared
);

  localparam int WORD_W = 64;
  localparam int ADDR_W = 6;
  localparam int COUNTS_W = BANK_CLIENTS * COUNT_W;

  // client queues
  logic [BANK_CLIENTS-1:0]            push;
  logic [BANK_CLIENTS-1:0]            head_valid;
  logic [BANK_CLIENTS-1:0][TAG_W-1:0] head_tag;
  logic [BANK_CLIENTS-1:0]            take;

  // Arrivals wait for the bank clear, so nothing captured in reset reaches a queue.
  assign push = ack_valid & client_enable & {BANK_CLIENTS{cleared}};

  for (genvar i = 0; i < BANK_CLIENTS; i++) begin : g_queue
    ptu_ack_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[i]),
      .push_tag   (ack_tag[i]),
      .take       (take[i]),
      .head_valid (head_valid[i]),
      .head_tag   (head_tag[i])
    );
  end

  // Epochs in flight span at most 64 tags, so the sign of a 7-bit tag difference orders
  // any two of them without the oldest tag. This holds for EPOCHS up to 64.
  function automatic logic precedes(input logic [TAG_W-1:0] first, input logic [TAG_W-1:0] second);
    logic [TAG_W-1:0] difference;
    difference = first - second;
    return difference[TAG_W-1];
  endfunction

  // A0: take every head of the oldest epoch
  always_comb begin
    for (int i = 0; i < BANK_CLIENTS; i++) begin
      take[i] = head_valid[i];
      for (int j = 0; j < BANK_CLIENTS; j++) begin
        if (j != i && head_valid[j] && precedes(head_tag[j], head_tag[i])) begin
          take[i] = 1'b0;
        end
      end
    end
  end

  assign ack_taken = take;

  // Taken heads share one tag, so an OR of the masked slots selects it.
  logic [BANK_CLIENTS-1:0][SLOT_W-1:0] head_slot;
  logic [SLOT_W-1:0]                   chosen_slot;

  for (genvar i = 0; i < BANK_CLIENTS; i++) begin : g_slot
    assign head_slot[i] = head_tag[i][SLOT_W-1:0];
  end

  always_comb begin
    chosen_slot = '0;
    for (int i = 0; i < BANK_CLIENTS; i++) begin
      chosen_slot = chosen_slot | (head_slot[i] & {SLOT_W{take[i]}});
    end
  end

  // A0 to A1
  logic [BANK_CLIENTS-1:0] a1_take;
  logic [SLOT_W-1:0]       a1_slot;
  logic                    a1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_take <= '0;
    end else begin
      a1_take <= take;
    end
  end

  always_ff @(posedge clk) begin
    a1_slot <= chosen_slot;
  end

  assign a1_valid = |a1_take;

  // count memory
  logic [ADDR_W-1:0] clear_address;
  logic              memory_we;
  logic [ADDR_W-1:0] memory_waddr;
  logic [WORD_W-1:0] memory_wdata;
  logic [WORD_W-1:0] memory_rdata;
  logic [BANK_CLIENTS-1:0][COUNT_W-1:0] write_counts;
  logic [BANK_CLIENTS-1:0]              a2_take;
  logic [SLOT_W-1:0]                    a2_slot;
  logic                                 a2_valid;

  assign memory_we = a2_valid || !cleared;
  assign memory_waddr = cleared ? ADDR_W'(a2_slot) : clear_address;
  assign memory_wdata = {{(WORD_W - COUNTS_W){1'b0}}, write_counts};

  ptu_regfile_64x64 u_counts (
    .clk   (clk),
    .we    (memory_we),
    .waddr (memory_waddr),
    .wmask ({{(WORD_W - COUNTS_W){1'b0}}, {COUNTS_W{1'b1}}}),
    .wdata (memory_wdata),
    .re    (|take),
    .raddr (ADDR_W'(chosen_slot)),
    .rdata (memory_rdata)
  );

  // bank clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      cleared <= 1'b0;
    end else if (!cleared) begin
      clear_address <= clear_address + 1'b1;
      cleared <= &clear_address;
    end
  end

  // last write, for forwarding
  logic                                 written_valid;
  logic [SLOT_W-1:0]                    written_slot;
  logic [BANK_CLIENTS-1:0][COUNT_W-1:0] written_counts;
  logic                                 written_clk;

  // A1: the read missed the write at its own edge, so take that word from the write register
  logic [BANK_CLIENTS-1:0][COUNT_W-1:0] read_counts;
  logic                                 a1_forward;

  assign read_slot = a1_slot;
  assign read_counts = (written_valid && written_slot == a1_slot) ? written_counts : memory_rdata[COUNTS_W-1:0];
  assign a1_forward = a2_valid && a2_slot == a1_slot;

  // A1 to A2
  logic                                 a2_clk;
  logic [BANK_CLIENTS-1:0][COUNT_W-1:0] a2_counts;
  logic [COUNT_W-1:0]                   a2_sent;
  logic [COUNT_W-1:0]                   a2_sent_less;
  logic                                 a2_closed;
  logic                                 a2_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_take <= '0;
    end else begin
      a2_take <= a1_take;
    end
  end

  ptu_clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (a1_valid),
    .test_enable (scan_en),
    .gclk        (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_slot <= a1_slot;
    a2_forward <= a1_forward;
    a2_counts <= read_counts;
    a2_sent <= read_sent;
    a2_sent_less <= read_sent - 1'b1;
    a2_closed <= read_closed;
  end

  assign a2_valid = |a2_take;

  // A2: add, compare and write back
  // Compare the count before the add with the sent count less one where it is
  // incremented, so the add and the compare run side by side in the update loop.
  logic [BANK_CLIENTS-1:0][COUNT_W-1:0] base_counts;
  logic [BANK_CLIENTS-1:0][COUNT_W-1:0] next_counts;
  logic [BANK_CLIENTS-1:0]              reached;

  always_comb begin
    for (int i = 0; i < BANK_CLIENTS; i++) begin
      base_counts[i] = a2_forward ? written_counts[i] : a2_counts[i];
      reached[i] = a2_take[i] ? base_counts[i] == a2_sent_less : base_counts[i] == a2_sent;
    end
  end

  // increment each client's count
  for (genvar i = 0; i < BANK_CLIENTS; i++) begin : g_increment
    ptu_increment #(.WIDTH(COUNT_W)) u_increment (
      .value     (base_counts[i]),
      .increment (a2_take[i]),
      .sum       (next_counts[i])
    );
  end

  assign done_valid = a2_valid && a2_closed && &(reached | ~client_enable);
  assign done_slot = a2_slot;
  assign write_counts = (a2_valid && !done_valid) ? next_counts : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= a2_valid;
    end
  end

  ptu_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (a2_valid),
    .test_enable (scan_en),
    .gclk        (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_slot <= a2_slot;
    written_counts <= write_counts;
  end

endmodule
