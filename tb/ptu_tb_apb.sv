// APB master model

module ptu_tb_apb
  import ptu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int TIMEOUT = 400;

  int last_cycles = 0;

  initial begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
  end

  // The setup phase is driven at once, so a call between edges is sampled at the next edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit lost);
    int cycles;
    cycles = 0;
    lost = 1'b0;
    error = 1'b0;
    read_data = '0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;

    // wait for the answer, or give up on a reset
    forever begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) begin
        lost = 1'b1;
        break;
      end
      cycles++;
      if (cycles > 1 && apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (cycles > TIMEOUT) begin
        fail($sformatf("APB access to %h not answered in %0d APB cycles", address, TIMEOUT));
      end
      apb_penable <= 1'b1;
    end

    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    last_cycles = cycles;
  endtask

endmodule
