// PTU gate-level reset testbench

`timescale 1ns/1ps

module ptu_reset_tb;

  localparam int RESET_APB_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 20;

  `include "ptu_gate_ports.svh"

  // Hold the inputs known, resets asserted, scan off and the AXI slave ready
  initial begin
    clk_core = 1'b0;
    clk_apb = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cpl_ready = 1'b1;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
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

  // Run the core clock at 1.111 ns with unequal halves because 1 ps is the resolution
  always begin
    #0.556 clk_core = 1'b1;
    #0.555 clk_core = 1'b0;
  end

  always #5 clk_apb = ~clk_apb;

  // print every output on one line per sample
  task automatic show(input string label);
    $display("sample %s %0t cmd_ready %b", label, $time, cmd_ready);
    $display("sample %s %0t cpl_valid %b", label, $time, cpl_valid);
    $display("sample %s %0t axi_awvalid %b", label, $time, axi_awvalid);
    $display("sample %s %0t axi_wvalid %b", label, $time, axi_wvalid);
    $display("sample %s %0t axi_bready %b", label, $time, axi_bready);
    $display("sample %s %0t tlbn_inv_valid %b", label, $time, tlbn_inv_valid);
    $display("sample %s %0t tlbs_inv_valid %b", label, $time, tlbs_inv_valid);
    $display("sample %s %0t apb_pready %b", label, $time, apb_pready);
    $display("sample %s %0t apb_pslverr %b", label, $time, apb_pslverr);
    $display("sample %s %0t scan_out %b", label, $time, scan_out);
    $display("sample %s %0t cpl_data %b", label, $time, cpl_data);
    $display("sample %s %0t axi_awaddr %b", label, $time, axi_awaddr);
    $display("sample %s %0t axi_wdata %b", label, $time, axi_wdata);
    $display("sample %s %0t axi_wstrb %b", label, $time, axi_wstrb);
    $display("sample %s %0t apb_prdata %b", label, $time, apb_prdata);
    $display("sample %s %0t tlbn_inv_data %b", label, $time, tlbn_inv_data);
    $display("sample %s %0t tlbs_inv_data %b", label, $time, tlbs_inv_data);
  endtask

  // Hold both resets, release them together and run on
  initial begin
    $display("reset: both resets asserted for %0d APB cycles", RESET_APB_CYCLES);
    repeat (RESET_APB_CYCLES) @(posedge clk_apb);
    @(negedge clk_core);
    show("in_reset");

    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    $display("reset: released at %0t", $time);

    for (int cycle = 1; cycle <= RUN_CORE_CYCLES; cycle++) begin
      @(negedge clk_core);
      show($sformatf("cycle_%0d", cycle));
    end

    // Wait for the APB synchronizer to release before the last sample
    repeat (3) @(posedge clk_apb);
    @(negedge clk_core);
    show("apb_released");

    $display("reset: done at %0t", $time);
    $finish;
  end

endmodule
