// PTU top-level testbench

module ptu_tb;
  import ptu_tb_pkg::*;

  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 3.1416;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 80;
  localparam int LATENCY_LIMIT = 8;
  localparam int EPOCH_LIMIT = 32;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  real core_period = 1.111;

  // design ports
  logic          cmd_valid;
  logic          cmd_ready;
  logic [127:0]  cmd_data;
  logic          cpl_valid;
  logic          cpl_ready = 1'b1;
  logic [31:0]   cpl_data;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [51:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [15:0]   scan_out;
  logic [11:0]   tlbn_inv_valid;
  logic [959:0]  tlbn_inv_data;
  logic [11:0]   tlbs_inv_valid;
  logic [959:0]  tlbs_inv_data;

  // client buses, client c at bit c
  wire [23:0]   inv_valid = {tlbs_inv_valid, tlbn_inv_valid};
  wire [1919:0] inv_data = {tlbs_inv_data, tlbn_inv_data};
  wire [23:0]   inv_credit;
  wire [23:0]   ack_valid;
  wire [167:0]  ack_epoch;

  // client settings
  int client_buffers [CLIENTS];
  int client_consume_min [CLIENTS];
  int client_consume_max [CLIENTS];
  int client_ack_min [CLIENTS];
  int client_ack_max [CLIENTS];
  int client_ack_gap [CLIENTS];
  logic [23:0] client_hold = '0;
  logic [23:0] client_rogue = '0;
  logic [23:0] client_ack_hold = '0;

  int cpl_ready_pct = 100;
  int watchdog_cycles = 200000;
  int batch_number = 0;
  int ptes_pushed = 0;
  string test_name;

  ptu dut (
    .clk_core        (clk_core),
    .clk_apb         (clk_apb),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .tlbn_inv_valid  (tlbn_inv_valid),
    .tlbn_inv_data   (tlbn_inv_data),
    .tlbn_inv_credit (inv_credit[11:0]),
    .tlbn_ack_valid  (ack_valid[11:0]),
    .tlbn_ack_epoch  (ack_epoch[83:0]),
    .tlbs_inv_valid  (tlbs_inv_valid),
    .tlbs_inv_data   (tlbs_inv_data),
    .tlbs_inv_credit (inv_credit[23:12]),
    .tlbs_ack_valid  (ack_valid[23:12]),
    .tlbs_ack_epoch  (ack_epoch[167:84])
  );

  // link partners

  ptu_tb_cmd u_cmd (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data)
  );

  ptu_tb_axi u_axi (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  ptu_tb_apb u_apb (
    .clk         (clk_apb),
    .rst_n       (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    ptu_tb_client #(.INDEX(c)) u_client (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .hold        (client_hold[c]),
      .buffers     (client_buffers[c]),
      .consume_min (client_consume_min[c]),
      .consume_max (client_consume_max[c]),
      .ack_min     (client_ack_min[c]),
      .ack_max     (client_ack_max[c]),
      .rogue       (client_rogue[c]),
      .ack_hold    (client_ack_hold[c]),
      .ack_gap     (client_ack_gap[c]),
      .inv_valid   (inv_valid[c]),
      .inv_data    (inv_data[80*c +: 80]),
      .inv_credit  (inv_credit[c]),
      .ack_valid   (ack_valid[c]),
      .ack_epoch   (ack_epoch[7*c +: 7])
    );
  end

  ptu_tb_scoreboard u_sb (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .inv_valid   (inv_valid),
    .inv_data    (inv_data),
    .ack_valid   (ack_valid),
    .ack_epoch   (ack_epoch),
    .rogue       (client_rogue)
  );

  // clocks

  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    high = real'(int'(core_period * 500.0)) / 1000.0;
    low = core_period - high;
    forever begin
      #(low);
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  // The APB clock starts at an odd phase so that its edges drift against the core clock.
  initial begin
    #(APB_PHASE);
    forever begin
      clk_apb = 1'b1;
      #(APB_PERIOD / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) begin
    cpl_ready <= random_range(0, 99) < cpl_ready_pct;
  end

  // handshake outputs as a reset asserts, before any clock edge

  always @(negedge rst_core_n) begin
    #(0.02);
    if (cmd_ready || cpl_valid || axi_awvalid || axi_wvalid || axi_bready || tlbn_inv_valid != 0 || tlbs_inv_valid != 0) begin
      fail("a core handshake output is still high just after rst_core_n asserted");
    end
  end

  always @(negedge rst_apb_n) begin
    #(0.02);
    if (apb_pready) begin
      fail("apb_pready is still high just after rst_apb_n asserted");
    end
  end

  always @(posedge clk_apb) begin
    if (!rst_apb_n && apb_pready) begin
      fail("apb_pready is high during the APB reset");
    end
  end

  always @(posedge clk_core) begin
    if (u_sb.cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s ran past %0d cycles (%s)", test_name, watchdog_cycles, u_sb.pending_text()));
    end
  end

  // reporting

  function automatic void say(string text);
    $display("[%0d] %s", u_sb.cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // link partner settings

  function automatic void set_clients(int buffers, int consume_min, int consume_max, int ack_min, int ack_max);
    for (int c = 0; c < CLIENTS; c++) begin
      client_buffers[c] = buffers;
      client_consume_min[c] = consume_min;
      client_consume_max[c] = consume_max;
      client_ack_min[c] = ack_min;
      client_ack_max[c] = ack_max;
      client_ack_gap[c] = 1;
    end
  endfunction

  function automatic void set_axi(int aw_ready_pct, int w_ready_pct, int b_latency_min, int b_latency_max);
    u_axi.aw_ready_pct = aw_ready_pct;
    u_axi.w_ready_pct = w_ready_pct;
    u_axi.b_latency_min = b_latency_min;
    u_axi.b_latency_max = b_latency_max;
  endfunction

  function automatic void set_defaults();
    set_clients(8, 1, 2, 2, 4);
    set_axi(100, 100, 12, 20);
    u_axi.error_per_mille = 0;
    u_cmd.valid_pct = 100;
    cpl_ready_pct = 100;
  endfunction

  // batches

  longint plan_page [$];
  int plan_count [$];

  function automatic logic [51:0] random_address();
    return {20'($urandom), $urandom} & ~52'h7;
  endfunction

  function automatic logic [63:0] random_value();
    return {$urandom, $urandom};
  endfunction

  function automatic void plan_range(longint page, int count_m1);
    plan_page.push_back(page);
    plan_count.push_back(count_m1);
  endfunction

  // Ranges 2048 pages apart never overlap or abut, so each becomes its own message.
  function automatic void plan_scattered(int count);
    longint base;
    base = longint'({8'($urandom), $urandom}) & 40'hFF_FFF0_0000;
    for (int i = 0; i < count; i++) begin
      plan_range(base + 2048 * i + random_range(0, 100), random_range(0, 999));
    end
  endfunction

  // Ranges in a small window overlap, abut, nest or just miss the open range.
  function automatic void plan_overlapping(int count);
    longint base;
    longint first;
    longint last;
    int size;
    base = longint'({8'($urandom), $urandom}) & 40'hFF_FFFF_0000;
    first = base + random_range(0, 4000);
    last = first + random_range(0, 200);
    plan_range(first, int'(last - first));
    for (int i = 1; i < count; i++) begin
      size = random_range(0, 9) == 0 ? 65535 : random_range(0, 300);
      case (random_range(0, 7))
        0: first = last + 1;
        1: first = first - size - 1;
        2: first = last + 2;
        3: first = first + random_range(0, 20);
        4: first = first - random_range(0, 20);
        5: first = base + random_range(0, 8000);
        6: first = last - random_range(0, 10);
        default: first = first - size - 2;
      endcase
      if (first < base) begin
        first = base;
      end
      last = first + size;
      plan_range(first, size);
    end
  endfunction

  // plan ranges that join or just miss an open range at base from below
  function automatic void plan_below(longint base);
    plan_range(base, 5);
    plan_range(base - 10, 9);
    plan_range(base + 20, 3);
    plan_range(base - 40, 61);
    plan_range(base + 30, 0);
    plan_range(base - 1, 30);
    plan_range(base - 100, 97);
  endfunction

  function automatic void push_pte(logic [6:0] tag);
    u_cmd.push(pte_beat(tag, random_address(), random_value()));
    ptes_pushed++;
  endfunction

  function automatic void push_fence(logic [6:0] tag);
    u_cmd.push(fence_beat(tag, 21'($urandom)));
    batch_number++;
  endfunction

  // push one batch of PTEs and the planned ranges, mixed or ranges last, and its fence
  function automatic void push_batch(int ptes, bit mixed = 1'b1);
    logic [6:0] tag;
    int pte;
    int range;
    tag = 7'(batch_number);
    pte = 0;
    range = 0;
    while (pte < ptes || range < plan_page.size()) begin
      if (range >= plan_page.size() || (pte < ptes && (!mixed || random_range(0, ptes + plan_page.size()) < ptes))) begin
        u_cmd.push(pte_beat(tag, random_address(), random_value()));
        pte++;
      end else begin
        u_cmd.push(range_beat(tag, 41'(plan_page[range]), 16'(plan_count[range])));
        range++;
      end
    end
    push_fence(tag);
    ptes_pushed += ptes;
    plan_page.delete();
    plan_count.delete();
  endfunction

  function automatic void push_random_batch(int max_ptes, int max_ranges);
    if (random_range(0, 1) == 0) begin
      plan_scattered(random_range(0, max_ranges));
    end else begin
      plan_overlapping(random_range(1, max_ranges));
    end
    push_batch(random_range(0, max_ptes));
  endfunction

  task automatic wait_queue_below(int beats, int limit = 30000);
    int start;
    start = u_sb.cycle;
    while (u_cmd.queued() >= beats) begin
      @(posedge clk_core);
      if (u_sb.cycle - start > limit) begin
        fail($sformatf("%s: command link stalled for %0d cycles (%s)", test_name, limit, u_sb.pending_text()));
      end
    end
  endtask

  task automatic wait_idle(int limit = 30000);
    int start;
    start = u_sb.cycle;
    while (u_cmd.queued() != 0 || cmd_valid || !u_sb.idle()) begin
      @(posedge clk_core);
      if (u_sb.cycle - start > limit) begin
        fail($sformatf("%s: not idle %0d cycles after the last batch (%s)", test_name, limit, u_sb.pending_text()));
      end
    end
  endtask

  // registers

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data, output bit error);
    bit lost;
    u_apb.access(write, address, value, data, error, lost);
    if (lost) begin
      fail($sformatf("APB access to %h abandoned without an APB reset", address));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    reg_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("%s: read of %h answered with apb_pslverr", what, address));
    end
    if (data != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic expect_refusal(bit write, logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit error;
    reg_access(write, address, value, data, error);
    if (!error) begin
      fail($sformatf("%s of %h was not refused with apb_pslverr", write ? "write" : "read", address));
    end
  endtask

  // CTRL and CLIENT_MASK writes, with the outcome judged by the scoreboard
  task automatic cfg_write(logic [11:0] address, logic [31:0] value, output bit accepted);
    logic [31:0] data;
    bit error;
    u_sb.cfg_begin(address == REG_CLIENT_MASK, address == REG_CLIENT_MASK ? value[23:0] : {23'd0, value[0]});
    reg_access(1'b1, address, value, data, error);
    u_sb.cfg_end(!error);
    accepted = !error;
  endtask

  task automatic cfg_write_idle(logic [11:0] address, logic [31:0] value);
    bit accepted;
    cfg_write(address, value, accepted);
    if (!accepted) begin
      fail($sformatf("write of %h to %h refused with the engine idle", value, address));
    end
  endtask

  // Clients that the new mask enables are held in reset across the write, as software must do.
  task automatic set_mask(logic [23:0] value);
    logic [23:0] woken;
    wait_idle();
    woken = value & ~u_sb.mask;
    client_hold = client_hold | woken;
    wait_cycles(2);
    cfg_write_idle(REG_CLIENT_MASK, {8'd0, value});
    client_hold = client_hold & ~woken;
    say($sformatf("CLIENT_MASK is %h", value));
  endtask

  task automatic check_registers();
    wait_idle();
    expect_read(REG_CTRL, {31'd0, u_sb.enable}, "CTRL");
    expect_read(REG_CLIENT_MASK, {8'd0, u_sb.mask}, "CLIENT_MASK");
    expect_read(REG_STATUS, 32'h100, "STATUS when idle");
    expect_read(REG_ERR_STATUS, {29'd0, u_sb.err_overflow, u_sb.err_cmd, u_sb.err_write}, "ERR_STATUS");
    expect_read(REG_PTE_COUNT, u_sb.b_count, "PTE_COUNT");
    expect_read(REG_INV_COUNT, u_sb.messages_total(), "INV_COUNT");
    expect_read(REG_CPL_COUNT, u_sb.retired, "CPL_COUNT");
  endtask

  // Counters read during traffic must lie between the counts before and after the access.
  task automatic check_counters_live();
    logic [31:0] data;
    bit error;
    int low;
    int high;

    low = u_sb.b_count;
    reg_access(1'b0, REG_PTE_COUNT, 32'd0, data, error);
    high = u_sb.b_count;
    if (error || int'(data) < low || int'(data) > high) begin
      fail($sformatf("PTE_COUNT reads %0d during traffic, expected %0d to %0d", data, low, high));
    end

    low = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (u_sb.client_messages[c] > low) begin
        low = u_sb.client_messages[c];
      end
    end
    reg_access(1'b0, REG_INV_COUNT, 32'd0, data, error);
    high = u_sb.messages_total();
    if (error || int'(data) < low || int'(data) > high) begin
      fail($sformatf("INV_COUNT reads %0d during traffic, expected %0d to %0d", data, low, high));
    end

    low = u_sb.retired;
    reg_access(1'b0, REG_CPL_COUNT, 32'd0, data, error);
    high = u_sb.retired;
    if (error || int'(data) < low || int'(data) > high) begin
      fail($sformatf("CPL_COUNT reads %0d during traffic, expected %0d to %0d", data, low, high));
    end

    reg_access(1'b0, REG_STATUS, 32'd0, data, error);
    if (error || data[31:9] != 0 || data[7] != 0 || !data[8] || data[6:0] > EPOCH_LIMIT) begin
      fail($sformatf("STATUS reads %h during traffic", data));
    end
  endtask

  // resets

  function automatic real random_fraction();
    return real'(random_range(50, 950)) / 1000.0;
  endfunction

  // Assert at a random phase and release exactly the given number of periods later.
  task automatic pulse_core_reset(int length);
    @(posedge clk_core);
    #(random_fraction() * core_period);
    rst_core_n = 1'b0;
    batch_number = 0;
    ptes_pushed = 0;
    client_hold = '0;
    client_rogue = '0;
    client_ack_hold = '0;
    #(length * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int length);
    rst_apb_n = 1'b0;
    #(length * APB_PERIOD);
    rst_apb_n = 1'b1;
  endtask

  // Enable the engine after a core reset and check that the link opens within the bank clear.
  task automatic bring_up();
    int deadline;
    wait (rst_core_n);
    wait_cycles(3);
    if (cmd_ready) begin
      fail("cmd_ready is high before CTRL.ENABLE was set");
    end
    cfg_write_idle(REG_CTRL, 32'd1);
    deadline = u_sb.cycle > u_sb.release_cycle + CLEAR_CYCLES + 3 ? u_sb.cycle + 2 : u_sb.release_cycle + CLEAR_CYCLES + 3;
    while (!cmd_ready) begin
      @(posedge clk_core);
      if (u_sb.cycle > deadline) begin
        fail($sformatf("cmd_ready still low %0d cycles after the core reset release, with CTRL.ENABLE set",
                       u_sb.cycle - u_sb.release_cycle));
      end
    end
    say($sformatf("engine ready %0d cycles after the core reset release", u_sb.cycle - u_sb.release_cycle));
  endtask

  task automatic power_up();
    #(0.1);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    #(30 * core_period);
    rst_apb_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    bring_up();
  endtask

  // sustained workload
  task automatic test_workload();
    int first;
    int last;
    real rate;

    set_clients(8, 1, 2, 2, 5);
    set_axi(100, 100, 16, 32);
    say("workload phase 1: 4 batches of 1000 PTEs");
    first = ptes_pushed;
    for (int i = 0; i < 4; i++) begin
      push_batch(1000);
    end
    last = ptes_pushed - 1;
    wait_idle();
    rate = u_sb.write_rate(first, last);
    say($sformatf("phase 1 window: writes %0d to %0d, cycles %0d to %0d", first, last, u_sb.aw_cycle[first], u_sb.aw_cycle[last]));
    $display("FIGURE pte_writes_per_cycle %0.3f", rate);

    say("workload phase 2: 30 batches of 110 ranges that do not merge");
    first = u_sb.messages_total();
    for (int i = 0; i < 30; i++) begin
      plan_scattered(110);
      push_batch(0);
    end
    wait_idle();
    last = u_sb.messages_total() - 1;
    rate = u_sb.message_rate(first, last);
    say($sformatf("phase 2 window: messages %0d to %0d, cycles %0d to %0d", first, last, u_sb.message_seen[first], u_sb.message_seen[last]));
    $display("FIGURE invalidations_per_cycle %0.3f", rate);
  endtask

  // acknowledgment to completion latency, one epoch at a time
  task automatic test_latency();
    int latency;

    for (int i = 0; i < 48; i++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        latency = i % 4 == 0 ? 3 : random_range(1, 14);
        client_ack_min[c] = latency;
        client_ack_max[c] = latency;
      end
      plan_scattered(random_range(0, 4));
      push_batch(random_range(0, 3));
      wait_idle();
      if (i % 12 == 11) begin
        say($sformatf("latency: %0d epochs, worst %0d cycles", i + 1, u_sb.latency_worst));
      end
    end
    if (u_sb.latency_samples == 0) begin
      fail("latency: no completion was measured");
    end
    $display("FIGURE ack_to_completion_cycles %0d", u_sb.latency_worst);
    if (u_sb.latency_worst > LATENCY_LIMIT) begin
      fail($sformatf("latency: cpl_valid rose %0d cycles after the last acknowledgment, limit %0d",
                     u_sb.latency_worst, LATENCY_LIMIT));
    end
  endtask

  // batch sizes around the batch-buffer half
  task automatic test_batch_sizes();
    int sizes [5] = '{1, 255, 256, 257, 300};
    int first;
    int last;
    real rate;

    for (int s = 0; s < 5; s++) begin
      first = ptes_pushed;
      for (int i = 0; i < (sizes[s] == 1 ? 40 : 6); i++) begin
        push_batch(sizes[s]);
      end
      last = ptes_pushed - 1;
      wait_idle();
      rate = u_sb.write_rate(first, last);
      say($sformatf("batches of %0d PTEs: writes %0d to %0d, cycles %0d to %0d",
                    sizes[s], first, last, u_sb.aw_cycle[first], u_sb.aw_cycle[last]));
      $display("FIGURE batch%0d_pte_writes_per_cycle %0.3f", sizes[s], rate);
      if (sizes[s] > 1 && rate < 0.99) begin
        fail($sformatf("batches of %0d PTEs give %0.3f writes per cycle, below 0.99", sizes[s], rate));
      end
    end

    say("batch sizes mixed back to back");
    for (int i = 0; i < 10; i++) begin
      push_batch(sizes[random_range(0, 4)]);
    end
    wait_idle();
  endtask

  // range merging
  task automatic test_ranges();
    longint base;

    say("ranges: chains, gaps and the open-range rule");
    base = 64'h100_0000;

    // abut upwards, then one page apart
    for (int i = 0; i < 10; i++) begin
      plan_range(base + 100 * i, 99);
    end
    plan_range(base + 1001, 5);
    push_batch(0);

    // abut downwards and nest
    plan_range(base + 5000, 9);
    plan_range(base + 4990, 9);
    plan_range(base + 4980, 9);
    plan_range(base + 4985, 2);
    plan_range(base + 4960, 18);
    push_batch(0);

    // compare with the open range only
    plan_range(base, 9);
    plan_range(base + 100, 9);
    plan_range(base + 5, 1);
    plan_range(base + 111, 0);
    plan_range(base + 110, 0);
    push_batch(0);

    // largest ranges side by side
    for (int i = 0; i < 8; i++) begin
      plan_range(base + 65536 * i, 65535);
    end
    push_batch(0);

    // exactly 128 ranges, no overflow
    plan_overlapping(128);
    push_batch(0);

    // epoch without ranges
    push_batch(0);
    push_batch(2);
    wait_idle();

    say("ranges: ranges that meet at every power of two");
    for (int k = 6; k <= 40; k++) begin
      base = 64'd1 << k;
      plan_range(base - 10, 9);
      plan_range(base, 5);
      plan_range(base + 7, 0);
      plan_range(base - 30, 3);
      plan_range(base - 26, 0);
      plan_range(base + 9, 3);
      push_batch(0);
      wait_queue_below(100);
    end
    wait_idle();

    say("ranges: ranges that abut or overlap a power of two from below, with bit 39 clear and set");
    for (int k = 8; k <= 40; k++) begin
      plan_below(longint'(1) << k);
      push_batch(0);
      if (k < 39) begin
        plan_below((longint'(1) << 39) + (longint'(1) << k));
        push_batch(0);
      end
      wait_queue_below(100);
    end
    plan_below(longint'(1) << 39);
    plan_below((longint'(1) << 41) - 64);
    push_batch(0);
    wait_idle();

    say("ranges: 60 random range-only batches");
    for (int i = 0; i < 60; i++) begin
      if (i % 3 == 0) begin
        plan_scattered(random_range(1, 30));
      end else begin
        plan_overlapping(random_range(1, 60));
      end
      push_batch(random_range(0, 4) == 0 ? random_range(1, 5) : 0);
      wait_queue_below(200);
    end
    wait_idle();
  endtask

  // random readiness on the completion link and the AXI channels
  task automatic test_readies();
    int aw_pct [5] = '{50, 30, 90, 60, 100};
    int w_pct [5] = '{50, 80, 20, 60, 35};
    int cpl_pct [5] = '{50, 20, 90, 40, 15};
    int b_max [5] = '{40, 10, 60, 1, 25};

    for (int s = 0; s < 5; s++) begin
      say($sformatf("readies: awready %0d%%, wready %0d%%, cpl_ready %0d%%, B latency 1 to %0d",
                    aw_pct[s], w_pct[s], cpl_pct[s], b_max[s]));
      set_axi(aw_pct[s], w_pct[s], 1, b_max[s]);
      cpl_ready_pct = cpl_pct[s];
      for (int i = 0; i < 14; i++) begin
        push_random_batch(60, 5);
      end
      wait_idle();
    end

    say("readies: slow consumers, so messages wait for credits at every client");
    set_axi(100, 100, 1, 20);
    cpl_ready_pct = 100;
    for (int c = 0; c < CLIENTS; c++) begin
      client_consume_min[c] = random_range(3, 20);
      client_consume_max[c] = client_consume_min[c] + random_range(0, 25);
    end
    for (int i = 0; i < 6; i++) begin
      plan_scattered(30);
      push_batch(2);
    end
    wait_idle();
    set_clients(8, 1, 2, 2, 4);

    say("readies: epochs of one message, one slow acknowledging client per bank");
    for (int b = 0; b < 8; b++) begin
      client_ack_min[3 * b] = 1;
      client_ack_max[3 * b] = 1;
      client_ack_min[3 * b + 1] = 40;
      client_ack_max[3 * b + 1] = 40;
      client_ack_min[3 * b + 2] = 1;
      client_ack_max[3 * b + 2] = 25;
    end
    for (int i = 0; i < 80; i++) begin
      push_batch(0);
    end
    wait_idle();
    set_clients(8, 1, 2, 2, 4);

    // A late client keeps an older head in its bank, so the runs of its neighbours grow at
    // their tails and the tail passes every run index of their queues.
    for (int pass = 0; pass < 4; pass++) begin
      int late;
      int lag;
      late = pass < 2 ? 0 : pass - 1;
      lag = pass == 0 ? 5 : pass == 1 ? 10 : 7;
      say($sformatf("readies: epochs of two to four messages, client %0d of each bank acknowledging %0d cycles late",
                    late, lag));
      for (int b = 0; b < 8; b++) begin
        client_ack_min[3 * b + late] = lag;
        client_ack_max[3 * b + late] = lag;
        client_ack_min[3 * b + (late + 1) % 3] = 1;
        client_ack_max[3 * b + (late + 1) % 3] = 1;
        client_ack_min[3 * b + (late + 2) % 3] = 1;
        client_ack_max[3 * b + (late + 2) % 3] = 3;
      end
      for (int i = 0; i < 40; i++) begin
        plan_scattered(random_range(2, 4));
        push_batch(0);
      end
      wait_idle();
    end
    set_clients(8, 1, 2, 2, 4);

    protocol_cases();

    say("readies: cpl_ready held low, then high");
    set_axi(100, 100, 1, 30);
    cpl_ready_pct = 0;
    for (int i = 0; i < 10; i++) begin
      push_random_batch(8, 3);
    end
    wait_cycles(400);
    cpl_ready_pct = 100;
    wait_idle();
  endtask

  // client masks, disabled banks, reset clients and stray credits
  task automatic test_mask();
    int bank;
    int client;
    int received;
    logic [23:0] without;

    bank = random_range(0, 7);
    say($sformatf("mask: bank %0d disabled", bank));
    set_mask(ALL_CLIENTS & ~(24'h7 << (3 * bank)));
    for (int i = 0; i < 12; i++) begin
      push_random_batch(20, 6);
    end
    wait_idle();
    set_mask(ALL_CLIENTS);

    client = random_range(0, CLIENTS - 1);
    say($sformatf("mask: client %0d disabled, held in reset and enabled again in mid-traffic", client));
    without = ALL_CLIENTS & ~(24'h1 << client);
    for (int i = 0; i < 6; i++) begin
      push_random_batch(20, 6);
    end
    set_mask(without);
    client_hold[client] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      push_random_batch(20, 6);
    end
    wait_idle();
    received = u_sb.client_messages[client];
    cfg_write_idle(REG_CLIENT_MASK, {8'd0, ALL_CLIENTS});
    for (int i = 0; i < 6; i++) begin
      push_random_batch(20, 6);
    end
    wait_cycles(150);
    say($sformatf("mask: client %0d released", client));
    client_hold[client] = 1'b0;
    wait_idle();
    if (u_sb.client_messages[client] == received) begin
      fail($sformatf("mask: client %0d received nothing after it was enabled again", client));
    end

    say("mask: every client disabled, 200 PTEs and a fence");
    set_mask(24'd0);
    set_axi(50, 70, 60, 90);
    push_batch(200);
    plan_scattered(3);
    push_batch(10);
    wait_idle();
    set_axi(100, 100, 12, 20);
    set_mask(ALL_CLIENTS);

    client = random_range(0, CLIENTS - 1);
    say($sformatf("mask: client %0d pulses credits and acknowledgments while disabled", client));
    set_mask(ALL_CLIENTS & ~(24'h1 << client));
    client_rogue[client] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      push_random_batch(10, 8);
    end
    wait_idle();
    client_rogue[client] = 1'b0;
    wait_cycles(4);
    client_consume_min[client] = 150;
    client_consume_max[client] = 150;
    set_mask(ALL_CLIENTS);
    say($sformatf("mask: client %0d enabled with 8 fresh credits and slow buffers", client));
    for (int i = 0; i < 3; i++) begin
      plan_scattered(20);
      push_batch(2);
    end
    wait_idle();
    client_consume_min[client] = 1;
    client_consume_max[client] = 2;
  endtask

  // newly enabled clients stay in reset until the write has its answer
  task automatic random_cfg_write(bit with_ctrl);
    bit accepted;
    logic [23:0] value;
    logic [23:0] woken;

    if (with_ctrl && random_range(0, 3) == 0) begin
      value = {23'd0, random_range(0, 2) != 0};
      cfg_write(REG_CTRL, {8'd0, value}, accepted);
      say($sformatf("config: CTRL %0d %s", value[0], accepted ? "applied" : "refused"));
    end else begin
      case (random_range(0, 4))
        0: value = ALL_CLIENTS;
        1: value = ALL_CLIENTS & ~(24'h7 << (3 * random_range(0, 7)));
        2: value = 24'($urandom) | 24'($urandom);
        3: value = random_range(0, 5) == 0 ? 24'd0 : ALL_CLIENTS & ~(24'h1 << random_range(0, 23));
        default: value = 24'($urandom);
      endcase
      woken = value & ~u_sb.mask;
      client_hold = client_hold | woken;
      wait_cycles(2);
      cfg_write(REG_CLIENT_MASK, {8'd0, value}, accepted);
      client_hold = client_hold & ~woken;
      say($sformatf("config: CLIENT_MASK %h %s", value, accepted ? "applied" : "refused"));
    end
  endtask

  // configuration writes racing fences
  task automatic test_config();
    bit accepted;
    int writes;
    logic [23:0] previous;

    say("config: mask write with an epoch in flight");
    set_axi(100, 100, 200, 200);
    push_batch(150);
    while (u_sb.epochs == 0 || u_cmd.queued() != 0) begin
      @(posedge clk_core);
    end
    previous = u_sb.mask;
    cfg_write(REG_CLIENT_MASK, {8'd0, ALL_CLIENTS & ~24'h10}, accepted);
    if (accepted) begin
      fail("config: CLIENT_MASK write accepted with an epoch in flight");
    end
    cfg_write(REG_CTRL, 32'd0, accepted);
    if (accepted) begin
      fail("config: CTRL write accepted with an epoch in flight");
    end
    expect_read(REG_CLIENT_MASK, {8'd0, previous}, "CLIENT_MASK after a refused write");
    expect_read(REG_CTRL, 32'd1, "CTRL after a refused write");
    wait_idle();
    set_axi(100, 100, 4, 30);

    say("config: mask write while idle");
    cfg_write_idle(REG_CLIENT_MASK, {8'd0, ALL_CLIENTS & ~24'h800});
    expect_read(REG_CLIENT_MASK, {8'd0, ALL_CLIENTS & ~24'h800}, "CLIENT_MASK after an applied write");

    say("config: fences arriving during mask writes");
    for (int i = 0; i < 16; i++) begin
      int delay;
      delay = i * 8;
      wait_idle();
      fork
        random_cfg_write(1'b0);
        begin
          wait_cycles(delay);
          plan_scattered(random_range(0, 3));
          push_batch(random_range(0, 4));
        end
      join
    end
    wait_idle();

    say("config: writes at random cycles under traffic");
    writes = 0;
    fork
      begin
        for (int i = 0; i < 90; i++) begin
          wait_cycles(random_range(0, 120));
          plan_scattered(random_range(0, 4));
          push_batch(random_range(0, 12));
        end
      end
      begin
        while (writes < 30) begin
          wait_cycles(random_range(0, 200));
          random_cfg_write(1'b1);
          writes++;
        end
      end
    join
    while (!u_sb.enable) begin
      cfg_write(REG_CTRL, 32'd1, accepted);
    end
    wait_idle();
    say($sformatf("config: %0d fences arrived during mask writes, %0d took the new mask and %0d the old",
                  u_sb.raced_new + u_sb.raced_old, u_sb.raced_new, u_sb.raced_old));
    if (u_sb.raced_new + u_sb.raced_old == 0) begin
      fail("config: no fence arrived during a mask write");
    end
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    bit lost;
    int length;
    logic [23:0] shown;

    for (int round = 0; round < 3; round++) begin
      set_mask(ALL_CLIENTS & ~(24'h1 << random_range(0, 23)) & ~(24'h1 << random_range(0, 23)));
      u_cmd.push(range_beat(7'(batch_number + 1), 41'd5, 16'd0));
      push_batch(3);
      set_axi(70, 80, 1, 40);
      cpl_ready_pct = 70;
      for (int i = 0; i < 30; i++) begin
        push_random_batch(40, 6);
      end
      wait_cycles(random_range(50, 900));

      say($sformatf("core reset %0d in mid-traffic, %0d epochs in flight", round, u_sb.in_flight()));
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          wait (!rst_core_n);
          #(2.0);
          reg_access(1'b0, REG_CTRL, 32'd0, data, error);
          if (error || data != 0) begin
            fail($sformatf("CTRL read made during the core reset gives %h, error %0d", data, error));
          end
        end
      join
      set_defaults();

      // offer a beat before the engine is ready, so it is taken in the first ready cycle
      push_batch(2);
      expect_read(REG_CLIENT_MASK, {8'd0, ALL_CLIENTS}, "CLIENT_MASK after the core reset");
      expect_read(REG_ERR_STATUS, 32'd0, "ERR_STATUS after the core reset");
      expect_read(REG_PTE_COUNT, 32'd0, "PTE_COUNT after the core reset");
      expect_read(REG_INV_COUNT, 32'd0, "INV_COUNT after the core reset");
      expect_read(REG_CPL_COUNT, 32'd0, "CPL_COUNT after the core reset");
      wait_cycles(CLEAR_CYCLES);
      expect_read(REG_STATUS, 32'h100, "STATUS after the bank clear");
      expect_read(REG_CTRL, 32'd0, "CTRL after the core reset");
      if (!cmd_valid) begin
        fail("core reset: the first beat is not waiting on the link");
      end
      bring_up();
      wait_cycles(1);
      if (u_sb.batch_beats == 0 && u_sb.epochs == 0) begin
        fail("core reset: the waiting beat was not taken in the first ready cycle");
      end
      for (int i = 0; i < 8; i++) begin
        push_random_batch(30, 6);
      end
      wait_idle();
      check_registers();
    end

    // sweep the core reset over the cycles of a CLIENT_MASK read
    u_apb.access(1'b0, REG_CLIENT_MASK, 32'd0, data, error, lost);
    length = u_apb.last_cycles;
    say($sformatf("core reset swept over the %0d APB cycles of a CLIENT_MASK read", length));
    for (int offset = 0; offset <= length; offset++) begin
      shown = ALL_CLIENTS & ~(24'h1 << random_range(0, 23));
      set_mask(shown);
      @(posedge clk_apb);
      fork
        u_apb.access(1'b0, REG_CLIENT_MASK, 32'd0, data, error, lost);
        begin
          repeat (offset) @(posedge clk_apb);
          #(random_fraction() * APB_PERIOD);
          rst_core_n = 1'b0;
          batch_number = 0;
          ptes_pushed = 0;
          #(CORE_RESET_CYCLES * core_period);
          rst_core_n = 1'b1;
        end
      join
      if (error || lost || (data != {8'd0, shown} && data != {8'd0, ALL_CLIENTS})) begin
        fail($sformatf("CLIENT_MASK read across a core reset gives %h, expected %h or the reset value", data, shown));
      end
      say($sformatf("core reset in APB cycle %0d of the read, which gives %h", offset, data));
      bring_up();
      plan_scattered(2);
      push_batch(2);
      wait_idle();
    end

    // A write still pending at the reset is applied to the reset registers afterwards.
    say($sformatf("core reset swept over the %0d APB cycles of a CLIENT_MASK write", length));
    for (int offset = 0; offset <= length; offset++) begin
      shown = ALL_CLIENTS & ~(24'h1 << random_range(0, 23));
      wait_idle();
      @(posedge clk_apb);
      fork
        u_apb.access(1'b1, REG_CLIENT_MASK, {8'd0, shown}, data, error, lost);
        begin
          repeat (offset) @(posedge clk_apb);
          #(random_fraction() * APB_PERIOD);
          rst_core_n = 1'b0;
          batch_number = 0;
          ptes_pushed = 0;
          #(CORE_RESET_CYCLES * core_period);
          rst_core_n = 1'b1;
        end
      join
      if (error || lost) begin
        fail($sformatf("CLIENT_MASK write across a core reset answered with error %0d, lost %0d", error, lost));
      end
      u_apb.access(1'b0, REG_CLIENT_MASK, 32'd0, data, error, lost);
      if (error || lost || (data != {8'd0, shown} && data != {8'd0, ALL_CLIENTS})) begin
        fail($sformatf("CLIENT_MASK after a write across a core reset reads %h, expected %h or the reset value", data, shown));
      end
      say($sformatf("core reset in APB cycle %0d of the write, CLIENT_MASK then reads %h", offset, data));
      u_sb.adopt_mask(data[23:0]);
      bring_up();
      plan_scattered(2);
      push_batch(2);
      wait_idle();
    end
  endtask

  // APB write of CLIENT_MASK hit by an APB reset after the given number of APB cycles
  task automatic apb_reset_during_write(int offset, logic [23:0] value);
    logic [31:0] data;
    bit error;
    bit lost;
    logic [23:0] woken;

    woken = value & ~u_sb.mask;
    client_hold = client_hold | woken;
    wait_cycles(2);
    @(posedge clk_apb);
    u_sb.cfg_begin(1'b1, value);
    fork
      u_apb.access(1'b1, REG_CLIENT_MASK, {8'd0, value}, data, error, lost);
      begin
        repeat (offset) @(posedge clk_apb);
        #(random_fraction() * APB_PERIOD);
        pulse_apb_reset(APB_RESET_CYCLES);
      end
    join
    u_apb.access(1'b0, REG_CLIENT_MASK, 32'd0, data, error, lost);
    if (error || lost) begin
      fail("the read in the first APB cycle after the APB reset was not answered");
    end
    u_sb.cfg_lost(data[23:0]);
    client_hold = client_hold & ~woken;
    if (data[31:24] != 0) begin
      fail($sformatf("CLIENT_MASK reads %h", data));
    end
  endtask

  // APB reset alone, swept over an access, and both resets together
  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    bit lost;
    int length;
    logic [23:0] masks [2];

    masks[0] = ALL_CLIENTS & ~24'h20;
    masks[1] = ALL_CLIENTS & ~24'h20 & ~24'h4000;
    set_mask(masks[0]);

    for (int round = 0; round < 3; round++) begin
      say($sformatf("APB reset %0d in mid-traffic", round));
      for (int i = 0; i < 20; i++) begin
        push_random_batch(30, 6);
      end
      fork
        begin
          wait_cycles(random_range(20, 300));
          @(posedge clk_apb);
          #(random_fraction() * APB_PERIOD);
          pulse_apb_reset(APB_RESET_CYCLES);
        end
        begin
          lost = 1'b0;
          while (!lost) begin
            u_apb.access(1'b0, REG_STATUS, 32'd0, data, error, lost);
          end
        end
      join
      u_apb.access(1'b0, REG_CLIENT_MASK, 32'd0, data, error, lost);
      if (error || lost || data != {8'd0, u_sb.mask}) begin
        fail($sformatf("CLIENT_MASK read in the first APB cycle after the APB reset gives %h, expected %h", data, u_sb.mask));
      end
      expect_read(REG_CTRL, 32'd1, "CTRL after the APB reset");
      check_counters_live();
      wait_idle();
    end

    // measure one crossing, then sweep the reset over every cycle of it
    u_apb.access(1'b1, REG_CLIENT_MASK, {8'd0, masks[0]}, data, error, lost);
    length = u_apb.last_cycles;
    say($sformatf("APB reset swept over the %0d cycles of a CLIENT_MASK write", length));
    for (int offset = 0; offset <= length; offset++) begin
      apb_reset_during_write(offset, masks[(offset + 1) % 2]);
      plan_scattered(2);
      push_batch(1);
      wait_idle();
    end

    say("APB reset swept over a STATUS read");
    for (int offset = 0; offset <= length; offset++) begin
      @(posedge clk_apb);
      fork
        u_apb.access(1'b0, REG_STATUS, 32'd0, data, error, lost);
        begin
          repeat (offset) @(posedge clk_apb);
          #(random_fraction() * APB_PERIOD);
          pulse_apb_reset(APB_RESET_CYCLES);
        end
      join
      u_apb.access(1'b0, REG_STATUS, 32'd0, data, error, lost);
      if (error || lost || data != 32'h100) begin
        fail($sformatf("STATUS read in the first APB cycle after the APB reset gives %h", data));
      end
    end
    check_registers();

    say("both resets together at their minimum lengths");
    for (int i = 0; i < 20; i++) begin
      push_random_batch(30, 6);
    end
    wait_cycles(random_range(50, 400));
    @(posedge clk_core);
    #(random_fraction() * core_period);
    fork
      begin
        rst_core_n = 1'b0;
        batch_number = 0;
        ptes_pushed = 0;
        client_hold = '0;
        #(CORE_RESET_CYCLES * core_period);
        rst_core_n = 1'b1;
      end
      pulse_apb_reset(APB_RESET_CYCLES);
    join_any
    wait (rst_apb_n && rst_core_n);
    u_apb.access(1'b0, REG_CLIENT_MASK, 32'd0, data, error, lost);
    if (error || lost || data != {8'd0, ALL_CLIENTS}) begin
      fail($sformatf("CLIENT_MASK after both resets gives %h", data));
    end
    bring_up();
    for (int i = 0; i < 8; i++) begin
      push_random_batch(30, 6);
    end
    wait_idle();
  endtask

  // refill both batch-buffer halves and reuse every fence slot
  task automatic test_reuse();
    logic [31:0] data;
    bit error;

    say("reuse: 140 batches with both halves refilled");
    for (int i = 0; i < 140; i++) begin
      push_random_batch(random_range(0, 9) == 0 ? 300 : 40, 3);
      wait_queue_below(600);
      if (i % 35 == 34) begin
        say($sformatf("reuse: %0d batches pushed, %0d retired", i + 1, u_sb.retired));
      end
    end
    wait_idle();

    say($sformatf("reuse: 70 fences with cpl_ready low, at most %0d in flight", EPOCH_LIMIT));
    cpl_ready_pct = 0;
    for (int i = 0; i < 70; i++) begin
      plan_range(longint'(i) * 4, 1);
      push_batch(1);
    end
    wait_cycles(600);
    if (u_sb.in_flight() < EPOCH_LIMIT || u_sb.in_flight() > EPOCH_LIMIT + 2) begin
      fail($sformatf("reuse: %0d fences taken and not completed with cpl_ready low, expected %0d", u_sb.in_flight(), EPOCH_LIMIT));
    end
    reg_access(1'b0, REG_STATUS, 32'd0, data, error);
    if (error || data != 32'h100 + EPOCH_LIMIT) begin
      fail($sformatf("reuse: STATUS reads %h with %0d epochs in flight", data, EPOCH_LIMIT));
    end
    cpl_ready_pct = 100;
    wait_idle();

    say("reuse: every slot busy while completions trickle out");
    cpl_ready_pct = 8;
    for (int i = 0; i < 100; i++) begin
      plan_range(longint'(i) * 8, 2);
      push_batch(i % 3);
    end
    wait_idle();
    cpl_ready_pct = 100;
    say($sformatf("reuse: %0d fences retired", u_sb.retired));
  endtask

  // write errors, command errors, range list overflow and register refusals
  task automatic test_errors();
    logic [6:0] tag;
    logic [127:0] beat;

    say("errors: write error responses");
    for (int i = 0; i < 6; i++) begin
      int size;
      size = random_range(1, 30);
      if (i % 2 == 1) begin
        u_axi.inject_error(ptes_pushed + (i == 1 ? 0 : i == 3 ? size - 1 : random_range(0, size - 1)));
      end
      push_batch(size);
    end
    wait_idle();
    expect_read(REG_ERR_STATUS, 32'h1, "ERR_STATUS after write errors");
    reg_write_expect_ok(REG_ERR_STATUS, 32'h1);
    u_sb.clear_errors(3'b001);
    expect_read(REG_ERR_STATUS, 32'h0, "ERR_STATUS after clearing WRITE");

    say("errors: command errors");

    // PTE with the next batch's tag
    tag = 7'(batch_number);
    push_pte(tag + 7'd1);
    push_batch(2);

    // range with a reserved bit above the tag
    tag = 7'(batch_number);
    beat = range_beat(tag, 41'h1000, 16'd3);
    beat[121] = 1'b1;
    u_cmd.push(beat);
    push_batch(0);

    // range with a reserved bit below the tag
    tag = 7'(batch_number);
    beat = range_beat(tag, 41'h2000, 16'd3);
    beat[90] = 1'b1;
    u_cmd.push(beat);
    push_batch(1);

    // PTE with a reserved bit
    tag = 7'(batch_number);
    beat = pte_beat(tag, random_address(), random_value());
    beat[125] = 1'b1;
    u_cmd.push(beat);
    ptes_pushed++;
    push_batch(0);

    // invalid beat between two PTEs
    tag = 7'(batch_number);
    push_pte(tag);
    u_cmd.push({KIND_INVALID, 126'($urandom)});
    push_pte(tag);
    push_fence(tag);

    // fence with a reserved bit
    tag = 7'(batch_number);
    beat = fence_beat(tag, 21'h1ABCD);
    beat[60] = 1'b1;
    push_pte(tag);
    u_cmd.push(beat);
    batch_number++;

    // fence of an empty batch with a wrong tag
    tag = 7'(batch_number);
    u_cmd.push(fence_beat(tag ^ 7'h40, 21'h0F00D));
    batch_number++;
    push_batch(3);
    wait_idle();
    expect_read(REG_ERR_STATUS, 32'h2, "ERR_STATUS after command errors");

    say("errors: range list overflow");
    plan_scattered(129);
    push_batch(4);
    plan_overlapping(128);
    push_batch(0);
    plan_scattered(100);
    for (int i = 0; i < 100; i++) begin
      plan_range(longint'(i) * 3, 0);
    end
    push_batch(5);
    plan_scattered(20);
    push_batch(2);
    wait_idle();
    expect_read(REG_ERR_STATUS, 32'h6, "ERR_STATUS after an overflow");

    say("errors: error responses at random");
    u_axi.error_per_mille = 30;
    for (int i = 0; i < 20; i++) begin
      push_random_batch(30, 4);
    end
    wait_idle();
    u_axi.error_per_mille = 0;
    expect_read(REG_ERR_STATUS, {29'd0, u_sb.err_overflow, u_sb.err_cmd, u_sb.err_write}, "ERR_STATUS");
    reg_write_expect_ok(REG_ERR_STATUS, 32'h2);
    u_sb.clear_errors(3'b010);
    expect_read(REG_ERR_STATUS, {29'd0, u_sb.err_overflow, 1'b0, u_sb.err_write}, "ERR_STATUS after clearing CMD");
    reg_write_expect_ok(REG_ERR_STATUS, 32'h0);
    expect_read(REG_ERR_STATUS, {29'd0, u_sb.err_overflow, 1'b0, u_sb.err_write}, "ERR_STATUS after writing zero");
    reg_write_expect_ok(REG_ERR_STATUS, 32'hFFFF_FFFF);
    u_sb.clear_errors(3'b111);

    say("errors: register refusals");
    expect_refusal(1'b0, 12'h001, 32'd0);
    expect_refusal(1'b0, 12'h006, 32'd0);
    expect_refusal(1'b0, 12'h01C, 32'd0);
    expect_refusal(1'b0, 12'hFFC, 32'd0);
    expect_refusal(1'b1, 12'h005, 32'd0);
    expect_refusal(1'b1, 12'h102, 32'd0);
    expect_refusal(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    expect_refusal(1'b1, REG_PTE_COUNT, 32'h1234);
    expect_refusal(1'b1, REG_INV_COUNT, 32'h1234);
    expect_refusal(1'b1, REG_CPL_COUNT, 32'h1234);
    check_registers();
    cfg_write_idle(REG_CLIENT_MASK, 32'hFFFF_FFFF);
    expect_read(REG_CLIENT_MASK, {8'd0, ALL_CLIENTS}, "CLIENT_MASK after writing all ones");
    cfg_write_idle(REG_CTRL, 32'hFFFF_FFFF);
    expect_read(REG_CTRL, 32'd1, "CTRL after writing all ones");
    plan_scattered(3);
    push_batch(3);
  endtask

  task automatic reg_write_expect_ok(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit error;
    reg_access(1'b1, address, value, data, error);
    if (error) begin
      fail($sformatf("write of %h to %h refused", value, address));
    end
  endtask

  task automatic wait_messages(int baseline [CLIENTS], int count);
    int start;
    start = u_sb.cycle;
    for (int c = 0; c < CLIENTS; c++) begin
      while (u_sb.mask[c] && u_sb.client_messages[c] < baseline[c] + count) begin
        @(posedge clk_core);
        if (u_sb.cycle - start > 5000) begin
          fail($sformatf("%s: client %0d did not receive %0d messages (%s)", test_name, c, count, u_sb.pending_text()));
        end
      end
    end
  endtask

  // Acknowledgment spacings that the protocol models found to break a bank. One client
  // of every bank answers an epoch of two or three messages at a fixed spacing, while
  // the other two hold theirs back, so the bank sees that client alone.
  task automatic protocol_cases();
    int saved_min [CLIENTS];
    int saved_max [CLIENTS];
    int baseline [CLIENTS];
    logic [23:0] testers;

    saved_min = client_ack_min;
    saved_max = client_ack_max;
    for (int c = 0; c < CLIENTS; c++) begin
      client_ack_min[c] = 1;
      client_ack_max[c] = 1;
    end

    for (int position = 0; position < 3; position++) begin
      testers = 24'h249249 << position;
      for (int count = 2; count <= 3; count++) begin
        for (int gap = 1; gap <= 3; gap++) begin
          say($sformatf("%s: client %0d of each bank acknowledges %0d messages at a spacing of %0d, bank otherwise idle",
                        test_name, position, count, gap));
          wait_idle();

          // hold every acknowledgment until the epoch has reached all clients
          baseline = u_sb.client_messages;
          client_ack_hold = ALL_CLIENTS;
          for (int c = 0; c < CLIENTS; c++) begin
            client_ack_gap[c] = testers[c] ? gap : 1;
          end
          plan_scattered(count);
          push_batch(0);
          wait_messages(baseline, count);
          wait_cycles(3);

          // release the chosen clients first, the others once their updates are done
          client_ack_hold = ~testers;
          wait_cycles(count * gap + 12);
          client_ack_hold = '0;
          wait_idle();
        end
      end
    end

    for (int c = 0; c < CLIENTS; c++) begin
      client_ack_gap[c] = 1;
    end
    client_ack_min = saved_min;
    client_ack_max = saved_max;
  endtask

  // a random mix of everything
  task automatic test_random();
    bit accepted;
    int batches;

    for (int c = 0; c < CLIENTS; c++) begin
      client_buffers[c] = random_range(1, 16);
      client_consume_min[c] = random_range(1, 3);
      client_consume_max[c] = client_consume_min[c] + random_range(0, 20);
      client_ack_min[c] = random_range(1, 4);
      client_ack_max[c] = client_ack_min[c] + random_range(0, 24);
    end
    pulse_core_reset(CORE_RESET_CYCLES + random_range(0, 20));
    bring_up();
    protocol_cases();

    for (int step = 0; step < 40; step++) begin
      case (random_range(0, 12))
        0, 1, 2: begin
          say("random: traffic");
          set_axi(random_range(30, 100), random_range(30, 100), 1, random_range(1, 50));
          cpl_ready_pct = random_range(20, 100);
          u_cmd.valid_pct = random_range(30, 100);
          batches = random_range(3, 15);
          for (int i = 0; i < batches; i++) begin
            push_random_batch(random_range(0, 1) == 0 ? 300 : 30, 10);
          end
        end
        3: begin
          say("random: client mask change");
          set_mask(random_range(0, 2) == 0 ? ALL_CLIENTS : 24'($urandom) | 24'($urandom));
        end
        4: begin
          say("random: configuration write under traffic");
          for (int i = 0; i < 4; i++) begin
            push_random_batch(10, 3);
          end
          random_cfg_write(1'b1);
          while (!u_sb.enable) begin
            cfg_write(REG_CTRL, 32'd1, accepted);
          end
        end
        5: begin
          say("random: error responses and command errors");
          u_axi.error_per_mille = 50;
          for (int i = 0; i < 5; i++) begin
            push_random_batch(20, 3);
          end
          u_cmd.push({KIND_INVALID, 126'($urandom)});
          push_batch(2);
          wait_idle();
          u_axi.error_per_mille = 0;
        end
        6: begin
          say("random: range list overflow");
          plan_scattered(random_range(129, 160));
          push_batch(random_range(0, 5));
        end
        7: begin
          say("random: completions stalled");
          cpl_ready_pct = 0;
          for (int i = 0; i < 10; i++) begin
            push_random_batch(5, 2);
          end
          wait_cycles(random_range(100, 600));
          cpl_ready_pct = 100;
        end
        8: begin
          say("random: registers during traffic");
          for (int i = 0; i < 6; i++) begin
            push_random_batch(40, 4);
          end
          check_counters_live();
        end
        9: begin
          say("random: client latencies changed");
          for (int c = 0; c < CLIENTS; c++) begin
            client_consume_max[c] = client_consume_min[c] + random_range(0, 30);
            client_ack_max[c] = client_ack_min[c] + random_range(0, 30);
          end
        end
        10: begin
          say("random: APB reset under traffic");
          for (int i = 0; i < 6; i++) begin
            push_random_batch(20, 4);
          end
          wait_cycles(random_range(0, 200));
          #(random_fraction() * APB_PERIOD);
          pulse_apb_reset(APB_RESET_CYCLES + random_range(0, 3));
          expect_read(REG_CLIENT_MASK, {8'd0, u_sb.mask}, "CLIENT_MASK after an APB reset");
        end
        11: begin
          protocol_cases();
        end
        default: begin
          say("random: core reset under traffic");
          for (int i = 0; i < 8; i++) begin
            push_random_batch(30, 6);
          end
          wait_cycles(random_range(0, 500));
          pulse_core_reset(CORE_RESET_CYCLES + random_range(0, 10));
          bring_up();
        end
      endcase
      wait_queue_below(400);
    end
    u_cmd.valid_pct = 100;
    cpl_ready_pct = 100;
    set_axi(100, 100, 1, 20);
    wait_idle();
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    set_defaults();
    say($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period));
    power_up();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "batch_sizes": test_batch_sizes();
      "ranges": test_ranges();
      "readies": test_readies();
      "mask": test_mask();
      "config": test_config();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reuse": test_reuse();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    check_registers();
    say($sformatf("%s: %0d epochs, %0d PTE writes, %0d messages", test_name, u_sb.retired, u_sb.b_count, u_sb.messages_total()));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
