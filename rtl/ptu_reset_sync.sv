// Reset synchronizer

module ptu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;

  // Assert asynchronously and release on the second edge. These are the only
  // flops of the block with an asynchronous clear.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Hand the reset port straight through in scan test
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule
