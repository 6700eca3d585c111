// AXI4 write slave model

module ptu_tb_axi
  import ptu_tb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_awvalid,
  output logic       axi_awready,
  input  logic       axi_wvalid,
  output logic       axi_wready,
  output logic       axi_bvalid,
  input  logic       axi_bready,
  output logic [1:0] axi_bresp
);

  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int b_latency_min = 8;
  int b_latency_max = 8;
  int error_per_mille = 0;
  bit error_at [int];

  int now = 0;
  int writes = 0;
  int aw_times [$];
  int w_times [$];
  int b_due [$];
  bit b_error [$];

  function automatic void inject_error(int write_index);
    error_at[write_index] = 1'b1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now = 0;
      writes = 0;
      aw_times.delete();
      w_times.delete();
      b_due.delete();
      b_error.delete();
      error_at.delete();
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
    end else begin
      now++;

      // collect address and data
      if (axi_awvalid && axi_awready) begin
        aw_times.push_back(now);
      end
      if (axi_wvalid && axi_wready) begin
        w_times.push_back(now);
      end

      // schedule the response of each complete write
      while (aw_times.size() > 0 && w_times.size() > 0) begin
        int last;
        last = aw_times[0] > w_times[0] ? aw_times[0] : w_times[0];
        void'(aw_times.pop_front());
        void'(w_times.pop_front());
        b_due.push_back(last + random_range(b_latency_min, b_latency_max) - 1);
        b_error.push_back(error_at.exists(writes) || random_range(0, 999) < error_per_mille);
        writes++;
      end

      // return responses in write order
      if (!axi_bvalid || axi_bready) begin
        if (b_due.size() > 0 && b_due[0] <= now) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= b_error[0] ? 2'b10 : 2'b00;
          void'(b_due.pop_front());
          void'(b_error.pop_front());
        end else begin
          axi_bvalid <= 1'b0;
          axi_bresp <= 2'b00;
        end
      end

      axi_awready <= random_range(0, 99) < aw_ready_pct;
      axi_wready <= random_range(0, 99) < w_ready_pct;
    end
  end

endmodule
