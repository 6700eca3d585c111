// Command processor model

module ptu_tb_cmd
  import ptu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data
);

  logic [127:0] beats [$];
  int valid_pct = 100;
  bit paused = 0;

  function automatic void push(logic [127:0] beat);
    beats.push_back(beat);
  endfunction

  function automatic int queued();
    return beats.size();
  endfunction

  // Once offered, a beat is held until it is taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats.delete();
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        void'(beats.pop_front());
      end

      if (cmd_valid && !cmd_ready) begin
        cmd_valid <= 1'b1;
      end else if (beats.size() > 0 && !paused && random_range(0, 99) < valid_pct) begin
        cmd_valid <= 1'b1;
        cmd_data <= beats[0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

endmodule
