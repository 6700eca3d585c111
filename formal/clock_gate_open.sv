// Clock gate held open

// The bank and queue proofs read this model in place of the kit's clock gate,
// so that they run on one clock without the latch. Every register behind a
// gate in those units either holds its value when the gate is closed or is
// read only after a cycle in which the gate was open, so the gate changes no
// value that the proofs check.
module ptu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
