// Range list register file wrapper

module ptu_regfile_128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
