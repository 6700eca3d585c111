// PTU testbench definitions

package ptu_tb_pkg;

  localparam int CLIENTS = 24;
  localparam logic [23:0] ALL_CLIENTS = 24'hFF_FFFF;

  // register addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CLIENT_MASK = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR_STATUS = 12'h00C;
  localparam logic [11:0] REG_PTE_COUNT = 12'h010;
  localparam logic [11:0] REG_INV_COUNT = 12'h014;
  localparam logic [11:0] REG_CPL_COUNT = 12'h018;

  // command kinds
  localparam logic [1:0] KIND_PTE = 2'b00;
  localparam logic [1:0] KIND_RANGE = 2'b01;
  localparam logic [1:0] KIND_FENCE = 2'b10;
  localparam logic [1:0] KIND_INVALID = 2'b11;

  bit failed = 0;

  // report a failed check and stop
  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s", reason);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic logic [127:0] pte_beat(logic [6:0] tag, logic [51:0] address, logic [63:0] value);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = KIND_PTE;
    beat[119:113] = tag;
    beat[112:64] = address[51:3];
    beat[63:0] = value;
    return beat;
  endfunction

  function automatic logic [127:0] range_beat(logic [6:0] tag, logic [40:0] page, logic [15:0] count_m1);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = KIND_RANGE;
    beat[119:113] = tag;
    beat[56:41] = count_m1;
    beat[40:0] = page;
    return beat;
  endfunction

  function automatic logic [127:0] fence_beat(logic [6:0] tag, logic [20:0] fence_id);
    logic [127:0] beat;
    beat = '0;
    beat[127:126] = KIND_FENCE;
    beat[119:113] = tag;
    beat[20:0] = fence_id;
    return beat;
  endfunction

  function automatic logic [79:0] message(logic [40:0] page, logic [23:0] count_m1, logic [6:0] tag,
                                          bit end_of_epoch, bit invalidate_all, bit marker, int number);
    logic [79:0] word;
    word = '0;
    word[40:0] = page;
    word[64:41] = count_m1;
    word[71:65] = tag;
    word[72] = end_of_epoch;
    word[73] = invalidate_all;
    word[74] = marker;
    word[79:75] = 5'(number);
    return word;
  endfunction

  function automatic logic [31:0] completion(logic [20:0] fence_id, logic [6:0] tag, bit invalidate_all,
                                             bit write_error, bit command_error, bit partial);
    return {partial, command_error, write_error, invalidate_all, tag, fence_id};
  endfunction

  function automatic string message_text(logic [79:0] word);
    return $sformatf("{page %h count-1 %h tag %0d eoe %0d all %0d marker %0d number %0d}",
                     word[40:0], word[64:41], word[71:65], word[72], word[73], word[74], word[79:75]);
  endfunction

  function automatic string completion_text(logic [31:0] word);
    return $sformatf("{fence %h tag %0d all %0d werr %0d cerr %0d partial %0d}",
                     word[20:0], word[27:21], word[28], word[29], word[30], word[31]);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

endpackage
