// Carry-skip incrementer

module ptu_increment #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  input  logic             increment,
  output logic [WIDTH-1:0] sum
);

  localparam int BLOCK = 4;
  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;
  localparam int PADDED = BLOCKS * BLOCK;

  logic [PADDED-1:0] padded;
  logic [BLOCKS-1:0] block_propagate;
  logic [BLOCKS-1:0] block_carry;
  logic [PADDED-1:0] carry;

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = value;
  end

  // An increment generates no carry, so a bit propagates where it is set and a
  // block propagates where all of its bits are set. The block-carry recurrence
  // BC(h+1) = BP(h) BC(h) is written out for every block, so that each block
  // carry is one AND of the increment and the lower block propagate signals
  // (Rechnerarithmetik, Thema: Ripple-Carry- und Carry-Skip-Addierer, sections
  // Rekurrenzen im Carry-Skip-Addierer and Gestaltung der Carry-Skip-Logik (2)).
  always_comb begin
    for (int h = 0; h < BLOCKS; h++) begin
      block_propagate[h] = &padded[h*BLOCK +: BLOCK];
    end
  end

  // carry into each block
  always_comb begin
    for (int h = 0; h < BLOCKS; h++) begin
      block_carry[h] = increment;
      for (int k = 0; k < h; k++) begin
        block_carry[h] = block_carry[h] & block_propagate[k];
      end
    end
  end

  // carry into each bit of a block
  always_comb begin
    for (int h = 0; h < BLOCKS; h++) begin
      for (int i = 0; i < BLOCK; i++) begin
        carry[h*BLOCK+i] = block_carry[h];
        for (int k = 0; k < i; k++) begin
          carry[h*BLOCK+i] = carry[h*BLOCK+i] & padded[h*BLOCK+k];
        end
      end
    end
  end

  assign sum = value ^ carry[WIDTH-1:0];

endmodule
