// Clock gate

module ptu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic latched;

  // The synthesis flow maps this module to the kit's ICG cell, so keep the
  // ports as they are.
  always_latch begin
    if (!clk) begin
      latched = enable | test_enable;
    end
  end

  assign gclk = clk & latched;

endmodule
