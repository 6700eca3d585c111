// Acknowledgment queue

module ptu_ack_queue
  import ptu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [TAG_W-1:0] push_tag,
  input  logic             take,
  output logic             head_valid,
  output logic [TAG_W-1:0] head_tag
);

  localparam int INDEX_W = $clog2(ACK_RUNS);
  localparam int LENGTH_W = $clog2(WINDOW);

  // Run lengths are held minus one, so four bits cover a run of the whole window.
  logic [TAG_W-1:0]    run_tag [ACK_RUNS];
  logic [LENGTH_W-1:0] run_length [ACK_RUNS];
  logic [TAG_W-1:0]    tail_tag;
  logic [LENGTH_W-1:0] tail_length;
  logic [INDEX_W:0]    read_ptr;
  logic [INDEX_W:0]    write_ptr;
  logic [LENGTH_W-1:0] head_used;
  logic                storage_clk;

  logic [INDEX_W-1:0]  read_index;
  logic [INDEX_W-1:0]  write_index;
  logic [INDEX_W-1:0]  tail_index;
  logic                head_last;
  logic                head_done;
  logic [INDEX_W:0]    run_count;
  logic                single_run;
  logic                tail_fits;
  logic                extend;
  logic                open_run;

  assign read_index = read_ptr[INDEX_W-1:0];
  assign write_index = write_ptr[INDEX_W-1:0];
  assign tail_index = write_index - 1'b1;

  // head run
  assign head_valid = read_ptr != write_ptr;
  assign head_tag = run_tag[read_index];
  assign head_last = head_used == run_length[read_index];
  assign head_done = take && head_last;
  assign run_count = write_ptr - read_ptr;
  assign single_run = run_count == 1;

  // A run holds at most 16 acknowledgments, counting those of the head already taken,
  // so a long epoch spans several runs. A tail run that ends in this cycle cannot grow
  // either, and in both cases the arrival opens a new run.
  assign tail_fits = head_valid && push_tag == tail_tag && !(&tail_length);
  assign extend = push && tail_fits && !(head_done && single_run);
  assign open_run = push && !extend;

  // clock the run storage only on arrivals
  ptu_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (storage_clk)
  );

  // Write the entry past the tail on every arrival, and grow the tail entry on every
  // tag match. The entry past the tail is free, and a matching tail that ends in this
  // cycle is dead, so only the write pointer and the tail length wait for the take.
  always_ff @(posedge storage_clk) begin
    for (int i = 0; i < ACK_RUNS; i++) begin
      if (push && write_index == INDEX_W'(i)) begin
        run_tag[i] <= push_tag;
        run_length[i] <= '0;
      end
      if (push && tail_fits && tail_index == INDEX_W'(i)) begin
        run_length[i] <= tail_length + 1'b1;
      end
    end
    if (push) begin
      tail_tag <= push_tag;
    end
    if (open_run) begin
      tail_length <= '0;
    end else if (extend) begin
      tail_length <= tail_length + 1'b1;
    end
  end

  // pointers and head progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      head_used <= '0;
    end else begin
      if (open_run) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (head_done) begin
        read_ptr <= read_ptr + 1'b1;
        head_used <= '0;
      end else if (take) begin
        head_used <= head_used + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  logic full;

  assign full = (write_ptr ^ read_ptr) == {1'b1, {INDEX_W{1'b0}}};

  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
  take_empty: assert property (@(posedge clk) disable iff (!rst_n) !(take && !head_valid));
`endif

endmodule
