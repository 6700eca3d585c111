// Incrementer bound for the surviving carry mutant

// This proof covers the surviving mutant in rtl/ptu_increment.sv line 53,
// where 'carry[h*BLOCK+i] & padded[h*BLOCK+k]' is stuck at 1 in the carry into
// bit 14 of u_scoreboard.g_bank[2].u_bank.g_increment[1].u_increment.carry. The
// mutant sets carry bit 14 to value bit 13 alone, so it agrees with the design
// for every value with bit 13 clear, which holds for every count below 8192.
module increment_bounds (
  input  logic [15:0] value,
  input  logic        increment
);

  logic [15:0] sum;

  ptu_increment #(.WIDTH(16)) u_increment (
    .value     (value),
    .increment (increment),
    .sum       (sum)
  );

  // check the sum
  always_comb begin
    assert (sum == value + 16'(increment));
  end

  // check the carry that the mutant changes
  always_comb begin
    if (value < 16'd8192) begin
      assert (u_increment.carry[14] == value[13]);
    end
  end

endmodule
