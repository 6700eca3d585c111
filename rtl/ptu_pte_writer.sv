// PTU PTE writer

module ptu_pte_writer
  import ptu_pkg::*;
#(
  parameter int EPOCHS = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // batch buffer
  input  logic                hand_valid,
  input  logic                hand_half,
  input  logic [8:0]          hand_count,
  output logic                half_done,
  output logic                buf_rd_en,
  output logic                buf_rd_half,
  output logic [7:0]          buf_rd_addr,
  input  logic [CMD_W-1:0]    buf_rd_data,

  // fence allocation
  input  logic                fence_valid,
  input  logic [TAG_W-1:0]    fence_tag,
  input  logic [COUNT_W-1:0]  fence_pte_count,
  input  logic                fence_inv_all,

  // writes done
  output logic                wdone_valid,
  input  logic                wdone_ready,
  output logic [TAG_W-1:0]    wdone_tag,
  output logic                wdone_inv_all,
  output logic                wdone_error,

  // AXI4 write
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [PA_W-1:0]     axi_awaddr,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [255:0]        axi_wdata,
  output logic [31:0]         axi_wstrb,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  input  logic [1:0]          axi_bresp,

  // events
  output logic                pte_written,
  output logic                err_write
);

  localparam int SLOT_W = $clog2(EPOCHS);
  localparam int ADDR_W = PA_W - 5;
  localparam int LINE_W = 4 + 64;

  // halves held, the one being read and the one handed next
  logic       cur_valid;
  logic       cur_half;
  logic [7:0] cur_addr;
  logic [7:0] cur_end;
  logic       next_valid;
  logic       next_half;
  logic [7:0] next_end;
  logic [7:0] hand_end;

  assign hand_end = 8'(hand_count - 9'd1);

  // A half handed to an idle writer is read in the cycle it arrives, so
  // back-to-back halves of one entry each leave no gap.
  logic       read_valid;
  logic       read_half;
  logic [7:0] read_addr;
  logic [7:0] read_end;
  logic       read_final;

  assign read_valid = cur_valid | hand_valid;
  assign read_half = cur_valid ? cur_half : hand_half;
  assign read_addr = cur_valid ? cur_addr : 8'd0;
  assign read_end = cur_valid ? cur_end : hand_end;
  assign read_final = read_addr == read_end;

  // pipeline after the read
  logic                sram_valid;
  logic                data_valid;
  logic [PA_W-4:0]     data_pa;
  logic [63:0]         data_pte;
  logic [1:0]          aw_occupancy;
  logic [1:0]          w_occupancy;
  logic [6:0]          outstanding;

  // Issue a read only when it fits behind every entry already in flight,
  // counted without this cycle's ready inputs. The registered data can wait
  // for room, the SRAM output cannot.
  logic [2:0] pipe_count;
  logic       aw_room;
  logic       w_room;
  logic       issue;

  assign pipe_count = {2'b00, sram_valid} + {2'b00, data_valid};
  assign aw_room = ({1'b0, aw_occupancy} + pipe_count) <= 3'd3;
  assign w_room = ({1'b0, w_occupancy} + pipe_count) <= 3'd3;
  assign issue = read_valid & aw_room & w_room & (outstanding != 7'(MAX_OUTSTANDING));

  assign buf_rd_en = issue;
  assign buf_rd_half = read_half;
  assign buf_rd_addr = read_addr;
  assign half_done = issue & read_final;

  // track held halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (issue & read_final) begin
        cur_valid <= next_valid | (hand_valid & cur_valid);
        next_valid <= 1'b0;
      end else begin
        cur_valid <= read_valid;
        if (hand_valid & cur_valid) begin
          next_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue & read_final) begin
      cur_half <= next_valid ? next_half : hand_half;
      cur_addr <= 8'd0;
      cur_end <= next_valid ? next_end : hand_end;
    end else begin
      cur_half <= read_half;
      cur_addr <= read_addr + {7'd0, issue};
      cur_end <= read_end;
    end
    if (hand_valid & cur_valid) begin
      next_half <= hand_half;
      next_end <= hand_end;
    end
  end

  // register the SRAM output
  logic push;
  logic data_clk;

  assign push = data_valid & (aw_occupancy != 2'd3) & (w_occupancy != 2'd3);

  ptu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sram_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_pa <= buf_rd_data[CMD_PA_LSB +: PA_W - 3];
    data_pte <= buf_rd_data[CMD_PTE_LSB +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sram_valid <= issue;
      data_valid <= sram_valid | (data_valid & !push);
    end
  end

  // AW and W output registers
  logic [3:0]        data_lane;
  logic [ADDR_W-1:0] aw_line;
  logic [LINE_W-1:0] w_line;

  assign data_lane = 4'b0001 << data_pa[1:0];

  ptu_output_skid #(.WIDTH(ADDR_W)) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (push),
    .in_data   (data_pa[PA_W-4:2]),
    .occupancy (aw_occupancy),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  (aw_line)
  );

  ptu_output_skid #(.WIDTH(LINE_W)) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (push),
    .in_data   ({data_lane, data_pte}),
    .occupancy (w_occupancy),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  (w_line)
  );

  assign axi_awaddr = {aw_line, 5'd0};
  assign axi_wdata = {4{w_line[63:0]}};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      axi_wstrb[8 * lane +: 8] = {8{w_line[64 + lane]}};
    end
  end

  // B response register and skid entry
  logic bresp_valid;
  logic bresp_error;
  logic bskid_valid;
  logic bskid_error;
  logic bhead_valid;
  logic bhead_error;
  logic bproc;
  logic [1:0] bqueued;

  assign bhead_valid = bskid_valid | bresp_valid;
  assign bhead_error = bskid_valid ? bskid_error : bresp_error;
  assign bqueued = {1'b0, bresp_valid} + {1'b0, bskid_valid} + {1'b0, axi_bready} - {1'b0, bproc};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      bresp_valid <= 1'b0;
      bskid_valid <= 1'b0;
      pte_written <= 1'b0;
      err_write <= 1'b0;
    end else begin
      axi_bready <= bqueued <= 2'd1;
      pte_written <= axi_bvalid & axi_bready;
      err_write <= axi_bvalid & axi_bready & (axi_bresp != 2'b00);
      if (axi_bready) begin
        bresp_valid <= axi_bvalid;
      end else if (!(bskid_valid & !bproc)) begin
        bresp_valid <= 1'b0;
      end
      if (bskid_valid) begin
        bskid_valid <= !bproc | bresp_valid;
      end else begin
        bskid_valid <= bresp_valid & !bproc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bready) begin
      bresp_error <= axi_bresp != 2'b00;
    end
    if ((bskid_valid & bproc) | (!bskid_valid & !bproc)) begin
      bskid_error <= bresp_error;
    end
  end

  // writes without a B response, counted from the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 7'(issue) - 7'(pte_written);
    end
  end

  // fence queue, indexed by slot
  logic [COUNT_W-1:0] slot_count [EPOCHS];
  logic [EPOCHS-1:0]  slot_inv_all;
  logic [EPOCHS-1:0]  slot_error;

  always_ff @(posedge clk) begin
    if (fence_valid) begin
      slot_count[fence_tag[SLOT_W-1:0]] <= fence_pte_count;
      slot_inv_all[fence_tag[SLOT_W-1:0]] <= fence_inv_all;
    end
  end

  // Epochs are closed in order by the walk tag. An epoch is closed when the
  // B count has reached its PTE count, taken as the 16-bit two's-complement
  // difference, whose sign is its MSB (Digitale Signalverarbeitung auf FPGAs,
  // FIX: Fixpointsysteme im Zeitbereich, Teil 1: Binäre Zahlendarstellung
  // und Arithmetik, slide "Zweierkomplement für Wortlänge W = 5").
  logic [TAG_W-1:0]   alloc_tag;
  logic [TAG_W-1:0]   walk_tag;
  logic [TAG_W-1:0]   walk_tag_next;
  logic [COUNT_W-1:0] walk_count;
  logic [COUNT_W-1:0] walk_diff;
  logic [COUNT_W-1:0] bcount;
  logic               walk_valid;
  logic               walk_reached;
  logic               walk_last;
  logic               close;
  logic               error_acc;

  assign walk_valid = walk_tag != alloc_tag;
  assign walk_diff = bcount - walk_count;
  assign walk_reached = walk_valid & !walk_diff[COUNT_W-1];
  assign walk_last = walk_valid & (walk_diff == '1);
  assign walk_tag_next = walk_tag + 1'b1;

  // A B response waits while the walk closes an epoch that is already
  // reached, because it belongs to a later epoch that the walk has not found.
  assign bproc = bhead_valid & !walk_reached;
  assign close = walk_reached | (bproc & walk_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_tag <= '0;
      walk_tag <= '0;
      bcount <= '0;
      error_acc <= 1'b0;
    end else begin
      alloc_tag <= alloc_tag + TAG_W'(fence_valid);
      bcount <= bcount + COUNT_W'(bproc);
      if (close) begin
        walk_tag <= walk_tag_next;
        error_acc <= 1'b0;
      end else begin
        error_acc <= error_acc | (bproc & bhead_error);
      end
    end
  end

  // Load the next epoch's PTE count with the step, from the queue when it is
  // allocated already or from the fence arriving in this cycle.
  always_ff @(posedge clk) begin
    if (close) begin
      if (walk_tag_next != alloc_tag) begin
        walk_count <= slot_count[walk_tag_next[SLOT_W-1:0]];
      end else begin
        walk_count <= fence_pte_count;
      end
    end else if (!walk_valid) begin
      walk_count <= fence_pte_count;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      slot_error[walk_tag[SLOT_W-1:0]] <= error_acc | (bproc & bhead_error);
    end
  end

  // writes done register
  logic [TAG_W-1:0] done_tag;
  logic             done_load;

  assign done_load = (!wdone_valid | wdone_ready) & (done_tag != walk_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdone_valid <= 1'b0;
      done_tag <= '0;
    end else begin
      if (done_load) begin
        wdone_valid <= 1'b1;
        done_tag <= done_tag + 1'b1;
      end else if (wdone_ready) begin
        wdone_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_load) begin
      wdone_tag <= done_tag;
      wdone_inv_all <= slot_inv_all[done_tag[SLOT_W-1:0]];
      wdone_error <= slot_error[done_tag[SLOT_W-1:0]];
    end
  end

endmodule
