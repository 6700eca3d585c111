// Carry-skip magnitude compare

module ptu_less_equal #(
  parameter int WIDTH = 42
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             a_le_b
);

  localparam int BLOCK = 4;
  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;
  localparam int GROUP = 4;
  localparam int GROUPS = (BLOCKS + GROUP - 1) / GROUP;
  localparam int PADDED = BLOCKS * BLOCK;
  localparam int PADDED_BLOCKS = GROUPS * GROUP;

  // a <= b exactly when b + ~a + 1 carries out of the top bit, which is the
  // two's-complement difference b - a read as non-negative (Digitale
  // Signalverarbeitung auf FPGAs, FIX Teil 1, Zweierkomplement).
  logic [PADDED-1:0] bit_generate;
  logic [PADDED-1:0] bit_propagate;

  always_comb begin
    bit_generate = '0;
    bit_propagate = '1;
    bit_generate[WIDTH-1:0] = b & ~a;
    bit_propagate[WIDTH-1:0] = b | ~a;
  end

  // Block carries and block propagate signals follow the carry-skip
  // recurrence BC(h+1) = C(h+1) + BP(h) BC(h), applied at two levels as in the
  // two-level carry-skip adder (Rechnerarithmetik, Thema: Ripple-Carry- und
  // Carry-Skip-Addierer, sections Rekurrenzen im Carry-Skip-Addierer and
  // Modul eines zweistufigen Carry-Skip-Addierers). Only the final carry is
  // needed, so no sum bits are formed.
  logic [PADDED_BLOCKS-1:0] block_carry;
  logic [PADDED_BLOCKS-1:0] block_propagate;

  always_comb begin
    block_carry = '0;
    block_propagate = '1;
    for (int h = 0; h < BLOCKS; h++) begin
      for (int i = 0; i < BLOCK; i++) begin
        block_carry[h] = bit_generate[h*BLOCK+i] | (bit_propagate[h*BLOCK+i] & block_carry[h]);
        block_propagate[h] = block_propagate[h] & bit_propagate[h*BLOCK+i];
      end
    end
  end

  // group carries over four blocks
  logic [GROUPS-1:0] group_carry;
  logic [GROUPS-1:0] group_propagate;

  always_comb begin
    group_carry = '0;
    group_propagate = '1;
    for (int g = 0; g < GROUPS; g++) begin
      for (int h = 0; h < GROUP; h++) begin
        group_carry[g] = block_carry[g*GROUP+h] | (block_propagate[g*GROUP+h] & group_carry[g]);
        group_propagate[g] = group_propagate[g] & block_propagate[g*GROUP+h];
      end
    end
  end

  // skip across groups with carry in 1
  always_comb begin
    a_le_b = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      a_le_b = group_carry[g] | (group_propagate[g] & a_le_b);
    end
  end

endmodule
