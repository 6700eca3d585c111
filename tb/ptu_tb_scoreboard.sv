// PTU testbench scoreboard

module ptu_tb_scoreboard
  import ptu_tb_pkg::*;
(
  input logic          clk,
  input logic          rst_n,
  input logic          cmd_valid,
  input logic          cmd_ready,
  input logic [127:0]  cmd_data,
  input logic          cpl_valid,
  input logic          cpl_ready,
  input logic [31:0]   cpl_data,
  input logic          axi_awvalid,
  input logic          axi_awready,
  input logic [51:0]   axi_awaddr,
  input logic          axi_wvalid,
  input logic          axi_wready,
  input logic [255:0]  axi_wdata,
  input logic [31:0]   axi_wstrb,
  input logic          axi_bvalid,
  input logic          axi_bready,
  input logic [1:0]    axi_bresp,
  input logic [23:0]   inv_valid,
  input logic [1919:0] inv_data,
  input logic [23:0]   ack_valid,
  input logic [167:0]  ack_epoch,
  input logic [23:0]   rogue
);

  localparam int MAX_EPOCHS = 4096;
  localparam int MAX_CHANGES = 1024;
  localparam int RING = 64;
  localparam int WINDOW_LIMIT = 16;
  localparam int WRITE_LIMIT = 64;

  // mask choice of an epoch fenced during a mask write
  localparam int UNKNOWN = 0;
  localparam int OLD = 1;
  localparam int NEW = 2;

  // whether an epoch goes to a client
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;

  // outcome of a configuration write
  localparam int OPEN = 0;
  localparam int ACCEPTED = 1;
  localparam int REFUSED = 2;

  int cycle = 0;
  int release_cycle = 0;
  logic [23:0] rogue_before = '0;
  bit in_reset = 1'b1;

  // configuration in use
  logic [23:0] mask;
  bit enable;
  bit err_write;
  bit err_cmd;
  bit err_overflow;

  // batch being received
  int batch_beats;
  int batch_ranges;
  bit batch_overflow;
  bit batch_cmd_error;
  longint range_first [$];
  longint range_last [$];

  // PTE writes
  logic [51:0] pte_address [$];
  logic [63:0] pte_value [$];
  int pte_epoch [$];
  int aw_cycle [$];
  int aw_count;
  int w_count;
  int b_count;
  int b_errors;

  // epochs, by serial number since the core reset
  int epochs;
  int retired;
  logic [20:0] epoch_fence [MAX_EPOCHS];
  int epoch_first_message [MAX_EPOCHS];
  int epoch_messages [MAX_EPOCHS];
  int epoch_write_end [MAX_EPOCHS];
  int epoch_cpl_cycle [MAX_EPOCHS];
  bit epoch_inv_all [MAX_EPOCHS];
  bit epoch_cmd_error [MAX_EPOCHS];
  bit epoch_write_error [MAX_EPOCHS];
  logic [23:0] epoch_mask [MAX_EPOCHS];
  logic [23:0] epoch_mask_new [MAX_EPOCHS];
  int epoch_change [MAX_EPOCHS];
  int epoch_choice [MAX_EPOCHS];
  int epoch_received [MAX_EPOCHS][CLIENTS];
  int epoch_acked [MAX_EPOCHS][CLIENTS];
  int epoch_acked_cycle [MAX_EPOCHS][CLIENTS];

  // expected messages, in epoch order
  logic [79:0] expected_message [$];
  int message_seen [$];

  // per client: next epoch and position, and messages awaiting acknowledgment
  int client_epoch [CLIENTS];
  int client_position [CLIENTS];
  int ring [CLIENTS][RING];
  int ring_head [CLIENTS];
  int ring_count [CLIENTS];
  int client_messages [CLIENTS];

  // completion link
  bit cpl_held;
  logic [31:0] cpl_last;
  int cpl_first_cycle;
  int latency_worst;
  int latency_samples;

  // AXI channel stability
  bit aw_held;
  logic [51:0] aw_last;
  bit w_held;
  logic [255:0] w_last_data;
  logic [31:0] w_last_strb;

  // configuration writes
  bit change_open;
  int changes;
  int change_current;
  bit change_is_mask;
  logic [23:0] change_value;
  int change_min_flight;
  int change_max_flight;
  int change_fences;
  int change_first [MAX_CHANGES];
  int change_last [MAX_CHANGES];
  int change_state [MAX_CHANGES];
  int change_end [MAX_CHANGES];
  int raced_new = 0;
  int raced_old = 0;

  function automatic void clear();
    mask = ALL_CLIENTS;
    enable = 1'b0;
    err_write = 1'b0;
    err_cmd = 1'b0;
    err_overflow = 1'b0;
    batch_beats = 0;
    batch_ranges = 0;
    batch_overflow = 1'b0;
    batch_cmd_error = 1'b0;
    range_first.delete();
    range_last.delete();
    pte_address.delete();
    pte_value.delete();
    pte_epoch.delete();
    aw_cycle.delete();
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    b_errors = 0;
    epochs = 0;
    retired = 0;
    epoch_write_error[0] = 1'b0;
    expected_message.delete();
    message_seen.delete();
    for (int c = 0; c < CLIENTS; c++) begin
      client_epoch[c] = 0;
      client_position[c] = 0;
      ring_head[c] = 0;
      ring_count[c] = 0;
      client_messages[c] = 0;
    end
    cpl_held = 1'b0;
    cpl_first_cycle = -1;
    aw_held = 1'b0;
    w_held = 1'b0;
    change_open = 1'b0;
    changes = 0;
  endfunction

  initial begin
    clear();
    latency_worst = -1;
    latency_samples = 0;
  end

  // drop every expectation as the core reset asserts
  always @(negedge rst_n) begin
    clear();
  end

  function automatic int in_flight();
    return epochs - retired;
  endfunction

  function automatic int messages_total();
    return expected_message.size();
  endfunction

  function automatic bit idle();
    if (retired != epochs || batch_beats != 0) begin
      return 1'b0;
    end
    if (aw_count != pte_address.size() || w_count != pte_address.size() || b_count != pte_address.size()) begin
      return 1'b0;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      if (ring_count[c] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string pending_text();
    string text;
    text = $sformatf("epochs %0d retired %0d, writes %0d aw %0d w %0d b %0d, batch beats %0d, unacknowledged",
                     epochs, retired, pte_address.size(), aw_count, w_count, b_count, batch_beats);
    for (int c = 0; c < CLIENTS; c++) begin
      if (ring_count[c] != 0) begin
        text = {text, $sformatf(" c%0d:%0d", c, ring_count[c])};
      end
    end
    if (retired < epochs) begin
      text = {text, $sformatf(", oldest epoch %0d has %0d messages, acked", retired, epoch_messages[retired])};
      for (int c = 0; c < CLIENTS; c++) begin
        text = {text, $sformatf(" %0d", epoch_acked[retired][c])};
      end
    end
    return text;
  endfunction

  function automatic real write_rate(int first, int last);
    return real'(last - first + 1) / real'(aw_cycle[last] - aw_cycle[first] + 1);
  endfunction

  function automatic real message_rate(int first, int last);
    return real'(last - first + 1) / real'(message_seen[last] - message_seen[first] + 1);
  endfunction

  // Only a write that was pending across a core reset changes the mask without a change window.
  function automatic void adopt_mask(logic [23:0] shown);
    if (epochs != 0 || change_open) begin
      fail("bench: mask adopted with traffic since the core reset");
      return;
    end
    mask = shown;
  endfunction

  // sticky error bits after a write of ones to ERR_STATUS
  function automatic void clear_errors(logic [2:0] bits);
    if (bits[0]) begin
      err_write = 1'b0;
    end
    if (bits[1]) begin
      err_cmd = 1'b0;
    end
    if (bits[2]) begin
      err_overflow = 1'b0;
    end
  endfunction

  // mask choices

  function automatic logic [23:0] mask_of(int e);
    return epoch_choice[e] == NEW ? epoch_mask_new[e] : epoch_mask[e];
  endfunction

  function automatic int includes(int e, int c);
    logic [23:0] used;
    if (epoch_choice[e] != UNKNOWN) begin
      used = mask_of(e);
      return used[c] ? YES : NO;
    end
    if (epoch_mask[e][c] && epoch_mask_new[e][c]) begin
      return YES;
    end
    if (!epoch_mask[e][c] && !epoch_mask_new[e][c]) begin
      return NO;
    end
    return MAYBE;
  endfunction

  function automatic void check_retired_before(int e, int w);
    if (epoch_cpl_cycle[e] < 0 || epoch_cpl_cycle[e] > change_end[w]) begin
      fail($sformatf("a configuration write was applied while epoch %0d was in flight", e));
    end
  endfunction

  // Epochs fenced during one mask write take the old mask up to a point and the new one after it.
  function automatic void resolve(int e, int choice, string reason);
    int w;
    w = epoch_change[e];
    if (epoch_choice[e] == choice) begin
      return;
    end
    if (epoch_choice[e] != UNKNOWN) begin
      fail($sformatf("epoch %0d: %s contradicts the mask already seen", e, reason));
      return;
    end
    if (choice == NEW) begin
      if (change_state[w] == REFUSED) begin
        fail($sformatf("epoch %0d: %s, but that CLIENT_MASK write was refused", e, reason));
        return;
      end
      for (int k = e; k <= change_last[w]; k++) begin
        if (epoch_choice[k] == OLD) begin
          fail($sformatf("epoch %0d uses the old mask after epoch %0d used the new one", k, e));
          return;
        end
        if (epoch_choice[k] == UNKNOWN) begin
          raced_new++;
        end
        epoch_choice[k] = NEW;
      end
    end else begin
      for (int k = change_first[w]; k <= e; k++) begin
        if (epoch_choice[k] == NEW) begin
          fail($sformatf("epoch %0d uses the old mask after epoch %0d used the new one", e, k));
          return;
        end
        if (epoch_choice[k] == UNKNOWN) begin
          raced_old++;
        end
        epoch_choice[k] = OLD;
        if (change_state[w] == ACCEPTED) begin
          check_retired_before(k, w);
        end
      end
    end
  endfunction

  function automatic bit fits(int e, logic [23:0] candidate);
    for (int c = 0; c < CLIENTS; c++) begin
      if (candidate[c] && epoch_acked[e][c] != epoch_messages[e]) begin
        return 1'b0;
      end
      if (!candidate[c] && epoch_received[e][c] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // configuration writes, called around each APB write of CTRL or CLIENT_MASK

  function automatic void cfg_begin(bit is_mask, logic [23:0] value);
    if (changes >= MAX_CHANGES) begin
      fail("bench: too many configuration writes since the core reset");
      return;
    end
    change_current = changes;
    changes++;
    change_open = 1'b1;
    change_is_mask = is_mask;
    change_value = value;
    change_first[change_current] = epochs;
    change_last[change_current] = epochs - 1;
    change_state[change_current] = OPEN;
    change_min_flight = in_flight();
    change_max_flight = in_flight();
    change_fences = 0;
  endfunction

  function automatic void cfg_end(bit accepted, bit answered = 1'b1);
    int w;
    if (!change_open) begin
      return;
    end
    w = change_current;
    change_open = 1'b0;
    change_end[w] = cycle;
    if (accepted) begin
      if (change_min_flight > 0) begin
        fail($sformatf("a write of %s was accepted with an epoch in flight for the whole access",
                       change_is_mask ? "CLIENT_MASK" : "CTRL"));
        return;
      end
      if (retired < change_first[w]) begin
        fail($sformatf("a write of %s was accepted before epoch %0d retired", change_is_mask ? "CLIENT_MASK" : "CTRL", retired));
        return;
      end
      change_state[w] = ACCEPTED;
      for (int k = change_first[w]; k <= change_last[w]; k++) begin
        if (epoch_choice[k] == OLD && epoch_change[k] == w) begin
          check_retired_before(k, w);
        end
      end
      if (change_is_mask) begin
        mask = change_value;
      end else begin
        enable = change_value[0];
      end
    end else begin
      if (answered && change_max_flight == 0 && change_fences == 0) begin
        fail($sformatf("a write of %s was refused with no epoch in flight", change_is_mask ? "CLIENT_MASK" : "CTRL"));
        return;
      end
      change_state[w] = REFUSED;
      for (int k = change_first[w]; k <= change_last[w]; k++) begin
        if (epoch_change[k] == w) begin
          resolve(k, OLD, "the write was refused");
        end
      end
    end
  endfunction

  // An APB reset abandoned the write, so the register read after it decides.
  function automatic void cfg_lost(logic [23:0] shown);
    logic [23:0] previous;
    int w;
    if (!change_open) begin
      return;
    end
    w = change_current;
    previous = change_is_mask ? mask : {23'd0, enable};
    if (shown == change_value) begin
      change_open = 1'b0;
      change_end[w] = cycle;
      change_state[w] = ACCEPTED;
      if (change_is_mask) begin
        mask = change_value;
      end else begin
        enable = change_value[0];
      end
    end else if (shown == previous) begin
      cfg_end(1'b0, 1'b0);
    end else begin
      fail($sformatf("after an abandoned write the register shows %h, neither %h nor %h", shown, previous, change_value));
    end
  endfunction

  // command link

  function automatic void emit_messages(int e);
    logic [6:0] tag;
    longint open_first;
    longint open_last;
    int n;
    tag = 7'(e);
    n = 0;
    epoch_first_message[e] = expected_message.size();
    if (batch_overflow) begin
      expected_message.push_back(message(41'd0, 24'd0, tag, 1'b1, 1'b1, 1'b0, 0));
      n = 1;
    end else if (range_first.size() == 0) begin
      expected_message.push_back(message(41'd0, 24'd0, tag, 1'b1, 1'b0, 1'b1, 0));
      n = 1;
    end else begin
      open_first = range_first[0];
      open_last = range_last[0];
      for (int i = 1; i < range_first.size(); i++) begin
        longint low;
        longint high;
        low = range_first[i] < open_first ? range_first[i] : open_first;
        high = range_last[i] > open_last ? range_last[i] : open_last;
        if (range_first[i] <= open_last + 1 && range_last[i] + 1 >= open_first) begin
          open_first = low;
          open_last = high;
        end else begin
          expected_message.push_back(message(41'(open_first), 24'(open_last - open_first), tag, 1'b0, 1'b0, 1'b0, n));
          n++;
          open_first = range_first[i];
          open_last = range_last[i];
        end
      end
      expected_message.push_back(message(41'(open_first), 24'(open_last - open_first), tag, 1'b1, 1'b0, 1'b0, n));
      n++;
    end
    epoch_messages[e] = n;
    for (int i = 0; i < n; i++) begin
      message_seen.push_back(-1);
    end
  endfunction

  function automatic void take_fence(logic [20:0] fence_id);
    int e;
    e = epochs;
    if (e >= MAX_EPOCHS - 1) begin
      fail("bench: too many epochs since the core reset");
      return;
    end
    epoch_fence[e] = fence_id;
    epoch_write_end[e] = pte_address.size();
    epoch_cpl_cycle[e] = -1;
    epoch_inv_all[e] = batch_overflow;
    epoch_cmd_error[e] = batch_cmd_error;
    epoch_write_error[e + 1] = 1'b0;
    epoch_mask[e] = mask;
    epoch_mask_new[e] = mask;
    epoch_change[e] = -1;
    epoch_choice[e] = OLD;
    if (change_open && change_is_mask && change_value != mask) begin
      epoch_mask_new[e] = change_value;
      epoch_change[e] = change_current;
      epoch_choice[e] = UNKNOWN;
      change_last[change_current] = e;
      if (e > change_first[change_current] && epoch_choice[e - 1] == NEW) begin
        epoch_choice[e] = NEW;
        raced_new++;
      end
    end
    if (change_open) begin
      change_fences++;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      epoch_received[e][c] = 0;
      epoch_acked[e][c] = 0;
      epoch_acked_cycle[e][c] = -1;
    end
    emit_messages(e);
    epochs++;
    batch_beats = 0;
    batch_ranges = 0;
    batch_overflow = 1'b0;
    batch_cmd_error = 1'b0;
    range_first.delete();
    range_last.delete();
  endfunction

  function automatic void take_beat(logic [127:0] beat);
    logic [1:0] kind;
    bit wrong;
    kind = beat[127:126];
    wrong = beat[119:113] != 7'(epochs) || beat[125:120] != 0;
    batch_beats++;
    case (kind)
      KIND_PTE: begin
        pte_address.push_back({beat[112:64], 3'b000});
        pte_value.push_back(beat[63:0]);
        pte_epoch.push_back(epochs);
      end
      KIND_RANGE: begin
        wrong = wrong || beat[112:57] != 0;
        batch_ranges++;
        if (batch_ranges == 129) begin
          batch_overflow = 1'b1;
          err_overflow = 1'b1;
          range_first.delete();
          range_last.delete();
        end else if (!batch_overflow) begin
          range_first.push_back(longint'(beat[40:0]));
          range_last.push_back(longint'(beat[40:0]) + longint'(beat[56:41]));
        end
      end
      KIND_FENCE: begin
        wrong = wrong || beat[112:21] != 0;
      end
      default: begin
        wrong = 1'b1;
      end
    endcase
    if (wrong) begin
      batch_cmd_error = 1'b1;
      err_cmd = 1'b1;
    end
    if (kind == KIND_FENCE) begin
      take_fence(beat[20:0]);
    end
  endfunction

  // completion link

  function automatic void judge_completion(int e);
    logic [23:0] used;
    logic [31:0] expected;
    int last;
    if (epoch_choice[e] == UNKNOWN) begin
      bit old_fits;
      bit new_fits;
      old_fits = fits(e, epoch_mask[e]);
      new_fits = fits(e, epoch_mask_new[e]);
      if (old_fits == new_fits) begin
        fail($sformatf("completion of epoch %0d fits neither the old nor the new CLIENT_MASK (%s)", e, pending_text()));
        return;
      end
      resolve(e, old_fits ? OLD : NEW, "its completion");
    end
    used = mask_of(e);
    if (b_count < epoch_write_end[e]) begin
      fail($sformatf("completion of epoch %0d before its writes had B responses (%0d of %0d)", e, b_count, epoch_write_end[e]));
      return;
    end
    last = -1;
    for (int c = 0; c < CLIENTS; c++) begin
      if (used[c]) begin
        if (epoch_acked[e][c] != epoch_messages[e]) begin
          fail($sformatf("completion of epoch %0d before client %0d acknowledged its %0d messages (%0d)",
                         e, c, epoch_messages[e], epoch_acked[e][c]));
          return;
        end
        if (epoch_acked_cycle[e][c] > last) begin
          last = epoch_acked_cycle[e][c];
        end
      end
    end
    expected = completion(epoch_fence[e], 7'(e), epoch_inv_all[e], epoch_write_error[e], epoch_cmd_error[e], used != ALL_CLIENTS);
    if (cpl_data != expected) begin
      fail($sformatf("completion %s, expected %s for epoch %0d", completion_text(cpl_data), completion_text(expected), e));
      return;
    end
    if (last >= 0) begin
      if (cycle - last > latency_worst) begin
        latency_worst = cycle - last;
      end
      latency_samples++;
    end
  endfunction

  function automatic void watch_completion();
    if (cpl_held && !cpl_valid) begin
      fail("cpl_valid fell before cpl_ready");
      return;
    end
    if (cpl_held && cpl_data != cpl_last) begin
      fail($sformatf("cpl_data changed from %h to %h while waiting for cpl_ready", cpl_last, cpl_data));
      return;
    end
    cpl_held = cpl_valid && !cpl_ready;
    cpl_last = cpl_data;
    if (!cpl_valid) begin
      return;
    end
    if (retired >= epochs) begin
      fail($sformatf("completion %s with no epoch in flight", completion_text(cpl_data)));
      return;
    end
    if (cpl_first_cycle < 0) begin
      cpl_first_cycle = cycle;
      judge_completion(retired);
    end
    if (cpl_ready) begin
      epoch_cpl_cycle[retired] = cycle;
      retired++;
      cpl_first_cycle = -1;
    end
  endfunction

  // client ports

  function automatic void take_message(int c, logic [79:0] word);
    int e;
    int position;
    int found;
    int index;
    e = client_epoch[c];
    position = client_position[c];
    found = NO;
    if (position == 0) begin
      while (1) begin
        if (e >= epochs) begin
          fail($sformatf("client %0d: message %s belongs to no epoch sent to it", c, message_text(word)));
          return;
        end
        found = includes(e, c);
        if (found != NO && word[71:65] == 7'(e)) begin
          break;
        end
        if (found == YES) begin
          fail($sformatf("client %0d: epoch %0d was skipped, got %s", c, e, message_text(word)));
          return;
        end
        if (found == MAYBE) begin
          resolve(e, epoch_mask[e][c] ? NEW : OLD, $sformatf("client %0d got none of its messages", c));
        end
        e++;
      end
      if (found == MAYBE) begin
        resolve(e, epoch_mask[e][c] ? OLD : NEW, $sformatf("client %0d got its messages", c));
      end
      client_epoch[c] = e;
    end
    index = epoch_first_message[e] + position;
    if (word != expected_message[index]) begin
      fail($sformatf("client %0d: message %s, expected %s", c, message_text(word), message_text(expected_message[index])));
      return;
    end
    if (b_count < epoch_write_end[e]) begin
      fail($sformatf("client %0d: message of epoch %0d before its writes had B responses (%0d of %0d)",
                     c, e, b_count, epoch_write_end[e]));
      return;
    end
    if (message_seen[index] < 0) begin
      message_seen[index] = cycle;
    end
    epoch_received[e][c]++;
    client_messages[c]++;
    ring[c][(ring_head[c] + ring_count[c]) % RING] = e;
    ring_count[c]++;
    if (ring_count[c] > WINDOW_LIMIT) begin
      fail($sformatf("client %0d has %0d messages without acknowledgment", c, ring_count[c]));
      return;
    end
    position++;
    if (position == epoch_messages[e]) begin
      client_epoch[c] = e + 1;
      client_position[c] = 0;
    end else begin
      client_position[c] = position;
    end
  endfunction

  function automatic void take_ack(int c, logic [6:0] tag);
    int e;
    if (ring_count[c] == 0) begin
      fail($sformatf("bench: client %0d acknowledged with no message outstanding", c));
      return;
    end
    e = ring[c][ring_head[c]];
    ring_head[c] = (ring_head[c] + 1) % RING;
    ring_count[c]--;
    if (tag != 7'(e)) begin
      fail($sformatf("bench: client %0d acknowledged tag %0d for epoch %0d", c, tag, e));
      return;
    end
    epoch_acked[e][c]++;
    if (epoch_acked[e][c] == epoch_messages[e]) begin
      epoch_acked_cycle[e][c] = cycle;
    end
  endfunction

  // AXI write channels

  function automatic void watch_axi();
    logic [51:0] address;
    if (aw_held && (!axi_awvalid || axi_awaddr != aw_last)) begin
      fail("axi_awvalid or axi_awaddr changed before axi_awready");
      return;
    end
    if (w_held && (!axi_wvalid || axi_wdata != w_last_data || axi_wstrb != w_last_strb)) begin
      fail("axi_wvalid, axi_wdata or axi_wstrb changed before axi_wready");
      return;
    end
    aw_held = axi_awvalid && !axi_awready;
    aw_last = axi_awaddr;
    w_held = axi_wvalid && !axi_wready;
    w_last_data = axi_wdata;
    w_last_strb = axi_wstrb;

    // responses answer writes completed at earlier edges
    if (axi_bvalid && axi_bready) begin
      if (b_count >= aw_count || b_count >= w_count) begin
        fail("B response for a write not yet issued");
        return;
      end
      if (axi_bresp != 2'b00) begin
        epoch_write_error[pte_epoch[b_count]] = 1'b1;
        err_write = 1'b1;
        b_errors++;
      end
      b_count++;
    end

    if (axi_awvalid && axi_awready) begin
      if (aw_count >= pte_address.size()) begin
        fail($sformatf("AXI write to %h with no PTE left to write", axi_awaddr));
        return;
      end
      address = pte_address[aw_count];
      if (axi_awaddr != {address[51:5], 5'd0}) begin
        fail($sformatf("write %0d: axi_awaddr %h, expected %h", aw_count, axi_awaddr, {address[51:5], 5'd0}));
        return;
      end
      if (aw_count - b_count >= WRITE_LIMIT) begin
        fail($sformatf("more than %0d writes without a B response", WRITE_LIMIT));
        return;
      end
      aw_cycle.push_back(cycle);
      aw_count++;
    end

    if (axi_wvalid && axi_wready) begin
      if (w_count >= pte_address.size()) begin
        fail("AXI write data with no PTE left to write");
        return;
      end
      address = pte_address[w_count];
      if (axi_wdata != {4{pte_value[w_count]}} || axi_wstrb != (32'hFF << (8 * address[4:3]))) begin
        fail($sformatf("write %0d: axi_wstrb %h axi_wdata %h, expected %h and four copies of %h",
                       w_count, axi_wstrb, axi_wdata, 32'hFF << (8 * address[4:3]), pte_value[w_count]));
        return;
      end
      if (w_count - b_count >= WRITE_LIMIT) begin
        fail($sformatf("more than %0d write data beats without a B response", WRITE_LIMIT));
        return;
      end
      w_count++;
    end
  endfunction

  // The order below gives every check the state from before this edge's own events.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      in_reset = 1'b1;
      if (cmd_ready || cpl_valid || axi_awvalid || axi_wvalid || axi_bready || inv_valid != 0) begin
        fail("a core handshake output is high during the core reset");
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
      end

      watch_completion();

      for (int c = 0; c < CLIENTS; c++) begin
        if (inv_valid[c]) begin
          take_message(c, inv_data[80*c +: 80]);
        end
      end

      watch_axi();

      // A stray acknowledgment driven in the last rogue cycle arrives one edge later.
      for (int c = 0; c < CLIENTS; c++) begin
        if (ack_valid[c] && !rogue[c] && !rogue_before[c]) begin
          take_ack(c, ack_epoch[7*c +: 7]);
        end
      end
      rogue_before = rogue;

      if (cmd_ready && !enable && !(change_open && !change_is_mask)) begin
        fail("cmd_ready is high while CTRL.ENABLE is 0");
      end
      if (cmd_valid && cmd_ready) begin
        take_beat(cmd_data);
      end

      if (change_open) begin
        if (in_flight() < change_min_flight) begin
          change_min_flight = in_flight();
        end
        if (in_flight() > change_max_flight) begin
          change_max_flight = in_flight();
        end
      end
    end
  end

endmodule
