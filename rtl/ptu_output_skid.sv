// Output register with skid buffer

module ptu_output_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [1:0]       occupancy,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;
  logic [1:0]       count;
  logic             read_ptr;
  logic             write_ptr;

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign occupancy = count + {1'b0, out_valid_q};

  // The ready input drives the load enable itself. A registered copy would
  // let a held beat be taken twice.
  logic load;
  logic from_skid;
  logic take;
  logic store;
  logic unstore;

  assign load = !out_valid_q | out_ready;
  assign from_skid = count != 2'd0;
  assign take = load & (from_skid | in_valid);
  assign store = in_valid & !(load & !from_skid);
  assign unstore = load & from_skid;

  // output register
  logic out_clk;

  ptu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= from_skid ? (read_ptr ? entry_1 : entry_0) : in_data;
  end

  // Write every incoming beat into the free entry, and advance the write
  // pointer only when the beat did not go straight to the output register.
  // This keeps the ready input off the entry enables.
  logic entry_0_clk;
  logic entry_1_clk;

  ptu_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      (in_valid & !write_ptr),
    .test_enable (scan_en),
    .gclk        (entry_0_clk)
  );

  ptu_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      (in_valid & write_ptr),
    .test_enable (scan_en),
    .gclk        (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= in_data;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= in_data;
  end

  // pointers and valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      count <= 2'd0;
      read_ptr <= 1'b0;
      write_ptr <= 1'b0;
    end else begin
      if (load) begin
        out_valid_q <= from_skid | in_valid;
      end
      count <= count + {1'b0, store} - {1'b0, unstore};
      read_ptr <= read_ptr ^ unstore;
      write_ptr <= write_ptr ^ store;
    end
  end

endmodule
