// PTU fence retirer

module ptu_fence_retirer
  import ptu_pkg::*;
#(
  parameter int EPOCHS = 64
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // fence allocation
  input  logic                        fence_valid,
  input  logic [TAG_W-1:0]            fence_tag,
  input  logic [FENCE_ID_W-1:0]       fence_id,

  // epoch completion
  input  logic [EPOCHS-1:0]           epoch_complete,
  input  logic [EPOCHS*STATUS_W-1:0]  epoch_status,

  // completion link
  output logic                        cpl_valid,
  input  logic                        cpl_ready,
  output logic [CPL_W-1:0]            cpl_data,

  // retirement
  output logic                        retire_valid,
  output logic [TAG_W-1:0]            retire_tag
);

  localparam int SLOT_W = $clog2(EPOCHS);

  // epoch tags: next allocated, next fetched, next completed
  logic [TAG_W-1:0] alloc_tag;
  logic [TAG_W-1:0] fetch_tag;
  logic [TAG_W-1:0] load_tag;

  // fence IDs read ahead, oldest first
  logic [FENCE_ID_W-1:0] id_entry_0;
  logic [FENCE_ID_W-1:0] id_entry_1;
  logic [1:0]            id_count;
  logic                  id_head;
  logic                  id_tail;
  logic                  read_pending;

  // Read the fence ID of every allocated epoch in order, at most two ahead.
  // A fence write takes the port first and the read waits a cycle.
  logic read_issue;

  assign read_issue = !fence_valid & (fetch_tag != alloc_tag) & (({1'b0, id_count} + {2'b00, read_pending}) <= 3'd1);

  logic [5:0]            mem_addr;
  logic [FENCE_ID_W-1:0] mem_rdata;

  assign mem_addr = fence_valid ? 6'(fence_tag[SLOT_W-1:0]) : 6'(fetch_tag[SLOT_W-1:0]);

  ptu_sram_64x21 u_fence_mem (
    .clk   (clk),
    .ce    (fence_valid | read_issue),
    .we    (fence_valid),
    .addr  (mem_addr),
    .wdata (fence_id),
    .rdata (mem_rdata)
  );

  // The read data goes straight to the completion register when no older ID
  // is waiting.
  logic                  id_avail;
  logic [FENCE_ID_W-1:0] id_next;

  assign id_avail = (id_count != 2'd0) | read_pending;
  assign id_next = (id_count == 2'd0) ? mem_rdata : (id_head ? id_entry_1 : id_entry_0);

  // completion register
  logic [SLOT_W-1:0]   load_slot;
  logic [STATUS_W-1:0] load_status;
  logic                load;

  assign load_slot = load_tag[SLOT_W-1:0];
  assign load_status = epoch_status[STATUS_W * load_slot +: STATUS_W];
  assign load = (!cpl_valid | cpl_ready) & id_avail & epoch_complete[load_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      load_tag <= '0;
    end else begin
      if (load) begin
        cpl_valid <= 1'b1;
        load_tag <= load_tag + 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cpl_data <= {load_status, load_tag, id_next};
    end
  end

  // ID queue
  logic id_push;
  logic id_pop;

  assign id_push = read_pending & !(load & (id_count == 2'd0));
  assign id_pop = load & (id_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_tag <= '0;
      fetch_tag <= '0;
      id_count <= 2'd0;
      id_head <= 1'b0;
      id_tail <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      alloc_tag <= alloc_tag + TAG_W'(fence_valid);
      fetch_tag <= fetch_tag + TAG_W'(read_issue);
      read_pending <= read_issue;
      id_count <= id_count + {1'b0, id_push} - {1'b0, id_pop};
      id_head <= id_head ^ id_pop;
      id_tail <= id_tail ^ id_push;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending & !id_tail) begin
      id_entry_0 <= mem_rdata;
    end
    if (read_pending & id_tail) begin
      id_entry_1 <= mem_rdata;
    end
  end

  // Register the retirement, so that cpl_ready reaches only the completion
  // register and not the slot counters across the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid & cpl_ready) begin
      retire_tag <= cpl_data[CPL_TAG_LSB +: TAG_W];
    end
  end

endmodule
