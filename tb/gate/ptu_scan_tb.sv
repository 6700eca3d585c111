// PTU gate-level scan shift testbench

`timescale 1ns/1ps

module ptu_scan_tb;

  localparam int RESET_CYCLES = 4;
  localparam int MAX_CYCLES = 65536;

  `include "ptu_gate_ports.svh"

  // Hold scan on and the functional inputs at zero
  initial begin
    clk_core = 1'b0;
    clk_apb = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cpl_ready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tlbn_inv_credit = '0;
    tlbn_ack_valid = '0;
    tlbn_ack_epoch = '0;
    tlbs_inv_credit = '0;
    tlbs_ack_valid = '0;
    tlbs_ack_epoch = '0;
  end

  // Run both clocks in phase at the 100 MHz shift rate
  always #5 clk_core = ~clk_core;
  always #5 clk_apb = ~clk_apb;

  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  string       pattern_file;
  string       output_file;
  int          output_handle;

  // Reset once, then shift the pattern and record scan_out
  // The output is sampled before the input changes at each falling edge, so
  // line n holds the chain state after n rising edges of the shift.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("output=%s", output_file)) begin
      $display("scan: missing +cycles, +pattern or +output");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan: %0d cycles is over the limit of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    output_handle = $fopen(output_file, "w");
    if (output_handle == 0) begin
      $display("scan: cannot open %s", output_file);
      $fatal(1);
    end

    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    $display("scan: reset released at %0t", $time);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      $fdisplay(output_handle, "%0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      if (cycle % 250 == 0) begin
        $display("scan: cycle %0d of %0d at %0t", cycle, cycles, $time);
        $fflush();
      end
    end
    @(negedge clk_core);
    $fdisplay(output_handle, "%0d %b", cycles, scan_out);

    $fclose(output_handle);
    $display("scan: done at %0t", $time);
    $finish;
  end

endmodule
