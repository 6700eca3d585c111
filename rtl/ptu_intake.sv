// PTU batch intake

module ptu_intake
  import ptu_pkg::*;
#(
  parameter int EPOCHS = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // command link
  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic [CMD_W-1:0]           cmd_data,

  // configuration
  input  logic                       engine_enable,
  input  logic                       cfg_hold,
  input  logic                       clear_done,
  output logic                       epoch_busy,
  output logic [$clog2(EPOCHS):0]    epochs_in_flight,
  input  logic                       retire_valid,

  // fence allocation
  output logic                       fence_valid,
  output logic [TAG_W-1:0]           fence_tag,
  output logic [FENCE_ID_W-1:0]      fence_id,
  output logic [COUNT_W-1:0]         fence_pte_count,
  output logic                       fence_inv_all,
  output logic                       fence_cmd_error,

  // batch buffer
  input  logic                       buf_rd_en,
  input  logic                       buf_rd_half,
  input  logic [7:0]                 buf_rd_addr,
  output logic [CMD_W-1:0]           buf_rd_data,
  output logic                       hand_valid,
  output logic                       hand_half,
  output logic [8:0]                 hand_count,
  input  logic                       half_done,

  // range list
  output logic                       rl_we,
  output logic [6:0]                 rl_waddr,
  output logic [63:0]                rl_wdata,
  output logic [7:0]                 rl_wr_ptr,
  input  logic [7:0]                 rl_rd_ptr,

  // error events
  output logic                       err_cmd,
  output logic                       err_overflow
);

  localparam int SLOT_W = $clog2(EPOCHS);
  localparam logic [SLOT_W:0] EPOCH_LIMIT = (SLOT_W + 1)'(EPOCHS);

  // edge register
  logic             edge_valid;
  logic [CMD_W-1:0] edge_data;

  // skid buffer
  logic [1:0]       skid_count;
  logic [CMD_W-1:0] skid_0;
  logic [CMD_W-1:0] skid_1;

  // head of the queue
  logic             head_valid;
  logic [CMD_W-1:0] head;

  assign head_valid = (skid_count != 2'd0) | edge_valid;
  assign head = (skid_count != 2'd0) ? skid_0 : edge_data;

  // batch state
  logic [TAG_W-1:0]   batch_tag;
  logic               batch_error;
  logic [COUNT_W-1:0] pte_total;

  // decode the head beat
  logic [1:0] kind;
  logic       is_pte;
  logic       is_range;
  logic       is_fence;
  logic       bad_reserved;
  logic       bad_beat;

  assign kind = head[CMD_KIND_LSB +: 2];
  assign is_pte = kind == KIND_PTE;
  assign is_range = kind == KIND_RANGE;
  assign is_fence = kind == KIND_FENCE;

  always_comb begin
    bad_reserved = |head[125:120];
    if (is_range) begin
      bad_reserved = bad_reserved | (|head[112:57]);
    end
    if (is_fence) begin
      bad_reserved = bad_reserved | (|head[112:21]);
    end
  end

  assign bad_beat = (kind == KIND_BAD) | bad_reserved | (head[CMD_TAG_LSB +: TAG_W] != batch_tag);

  // ping-pong halves
  logic       fill_half;
  logic [7:0] fill_count;
  logic [1:0] at_writer;

  // range list
  logic [7:0] batch_first;
  logic [7:0] batch_ranges;
  logic       overflowed;
  logic       list_full;
  logic       batch_full;

  assign list_full = (rl_wr_ptr[6:0] == rl_rd_ptr[6:0]) & (rl_wr_ptr[7] != rl_rd_ptr[7]);
  assign batch_full = batch_ranges[7];

  // take the head beat
  logic pte_room;
  logic range_room;
  logic fence_room;
  logic pop;
  logic pop_pte;
  logic pop_range;
  logic pop_fence;

  assign pte_room = !at_writer[fill_half];
  assign range_room = !list_full | batch_full | overflowed;
  assign fence_room = (epochs_in_flight != EPOCH_LIMIT) & !cfg_hold & clear_done;

  always_comb begin
    case (kind)
      KIND_PTE:   pop = head_valid & pte_room;
      KIND_RANGE: pop = head_valid & range_room;
      KIND_FENCE: pop = head_valid & fence_room;
      default:    pop = head_valid;
    endcase
  end

  assign pop_pte = pop & is_pte;
  assign pop_range = pop & is_range;
  assign pop_fence = pop & is_fence;

  // Keep cmd_ready high only while three more beats fit, counting the one
  // that may arrive at this edge, because a beat sent against the registered
  // ready reaches the queue two edges later.
  logic [2:0] queued;
  logic       ready_next;

  assign queued = {1'b0, skid_count} + {2'b00, edge_valid} + {2'b00, cmd_ready} - {2'b00, pop};
  assign ready_next = engine_enable & clear_done & (queued <= 3'd2);

  // command register and skid buffer
  logic edge_hold;

  assign edge_hold = (skid_count == 2'd2) & edge_valid & !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      edge_valid <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      cmd_ready <= ready_next;
      edge_valid <= cmd_ready ? cmd_valid : edge_hold;
      case (skid_count)
        2'd0:    skid_count <= {1'b0, edge_valid & !pop};
        2'd1:    skid_count <= pop ? {1'b0, edge_valid} : {edge_valid, !edge_valid};
        default: skid_count <= (pop & !edge_valid) ? 2'd1 : 2'd2;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      edge_data <= cmd_data;
    end
  end

  logic skid_0_load;
  logic skid_1_load;

  assign skid_0_load = (skid_count == 2'd2) ? pop : (edge_valid & ((skid_count == 2'd1) == pop));
  assign skid_1_load = edge_valid & (skid_count != 2'd0) & ((skid_count == 2'd2) == pop);

  always_ff @(posedge clk) begin
    if (skid_0_load) begin
      skid_0 <= (skid_count == 2'd2) ? skid_1 : edge_data;
    end
    if (skid_1_load) begin
      skid_1 <= edge_data;
    end
  end

  // half handover
  logic [8:0] fill_next;
  logic [1:0] released;
  logic       writer_idle;
  logic       hand_now;

  assign fill_next = {1'b0, fill_count} + {8'd0, pop_pte};
  assign released = half_done ? (buf_rd_half ? 2'b10 : 2'b01) : 2'b00;
  assign writer_idle = (at_writer & ~released) == 2'b00;
  assign hand_now = fill_next[8] | (writer_idle & (fill_next != 9'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      fill_count <= 8'd0;
      at_writer <= 2'b00;
      hand_valid <= 1'b0;
      hand_half <= 1'b0;
      hand_count <= 9'd0;
    end else begin
      hand_valid <= hand_now;
      if (hand_now) begin
        fill_half <= !fill_half;
        fill_count <= 8'd0;
        hand_half <= fill_half;
        hand_count <= fill_next;
      end else begin
        fill_count <= fill_next[7:0];
      end
      at_writer <= (at_writer & ~released) | (hand_now ? (fill_half ? 2'b10 : 2'b01) : 2'b00);
    end
  end

  // batch buffer halves
  logic             write_a;
  logic             write_b;
  logic [CMD_W-1:0] rdata_a;
  logic [CMD_W-1:0] rdata_b;
  logic             read_half_q;

  assign write_a = pop_pte & !fill_half;
  assign write_b = pop_pte & fill_half;

  ptu_sram_256x128 u_batch_a (
    .clk   (clk),
    .ce    (write_a | (buf_rd_en & !buf_rd_half)),
    .we    (write_a),
    .addr  (at_writer[0] ? buf_rd_addr : fill_count),
    .wdata (head),
    .rdata (rdata_a)
  );

  ptu_sram_256x128 u_batch_b (
    .clk   (clk),
    .ce    (write_b | (buf_rd_en & buf_rd_half)),
    .we    (write_b),
    .addr  (at_writer[1] ? buf_rd_addr : fill_count),
    .wdata (head),
    .rdata (rdata_b)
  );

  always_ff @(posedge clk) begin
    if (buf_rd_en) begin
      read_half_q <= buf_rd_half;
    end
  end

  assign buf_rd_data = read_half_q ? rdata_b : rdata_a;

  // range list writes
  logic range_write;
  logic range_overflow;

  assign range_write = pop_range & !batch_full & !overflowed;
  assign range_overflow = pop_range & batch_full & !overflowed;

  assign rl_we = range_write;
  assign rl_waddr = rl_wr_ptr[6:0];
  assign rl_wdata = {batch_tag, head[CMD_COUNT_LSB +: COUNT_W], head[CMD_PAGE_LSB +: PAGE_W]};

  // The overflow returns the write pointer to the batch's first word, which
  // drops every range of the batch already in the list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rl_wr_ptr <= 8'd0;
      batch_first <= 8'd0;
      batch_ranges <= 8'd0;
      overflowed <= 1'b0;
    end else begin
      if (range_overflow) begin
        rl_wr_ptr <= batch_first;
      end else if (range_write) begin
        rl_wr_ptr <= rl_wr_ptr + 8'd1;
      end
      if (pop_fence) begin
        batch_first <= rl_wr_ptr;
        batch_ranges <= 8'd0;
        overflowed <= 1'b0;
      end else begin
        batch_ranges <= batch_ranges + {7'd0, range_write};
        overflowed <= overflowed | range_overflow;
      end
    end
  end

  // batch tag, errors and PTE count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_tag <= '0;
      batch_error <= 1'b0;
      pte_total <= '0;
      err_cmd <= 1'b0;
      err_overflow <= 1'b0;
    end else begin
      err_cmd <= pop & bad_beat;
      err_overflow <= range_overflow;
      pte_total <= pte_total + COUNT_W'(pop_pte);
      if (pop_fence) begin
        batch_tag <= batch_tag + 1'b1;
        batch_error <= 1'b0;
      end else begin
        batch_error <= batch_error | (pop & bad_beat);
      end
    end
  end

  // fence allocation
  logic [SLOT_W:0] epochs_next;

  assign epochs_next = epochs_in_flight + (SLOT_W + 1)'(pop_fence) - (SLOT_W + 1)'(retire_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid <= 1'b0;
      epochs_in_flight <= '0;
      epoch_busy <= 1'b0;
    end else begin
      fence_valid <= pop_fence;
      epochs_in_flight <= epochs_next;
      epoch_busy <= epochs_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_fence) begin
      fence_tag <= batch_tag;
      fence_id <= head[CMD_FENCE_LSB +: FENCE_ID_W];
      fence_pte_count <= pte_total;
      fence_inv_all <= overflowed;
      fence_cmd_error <= batch_error | bad_beat;
    end
  end

endmodule
