// Carry-save reduction of operands to OUTPUTS vectors, modulo 2^WIDTH.
// Each level compresses the operands three at a time from the front and moves
// its leftovers to the front of the next, so an operand placed last skips the
// first level. The single bits of ones go into the free low bits of the
// compressors' carries, first compressor first, which is how the callers
// complete their one's-complement negations at no cost in depth. The tree has
// COUNT - OUTPUTS compressors, and ONES must not exceed that.
module jmd_search_csa #(
  parameter int COUNT = 4,
  parameter int WIDTH = 23,
  parameter int ONES = 1,
  parameter int OUTPUTS = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]   operands,
  input  logic [ONES-1:0]               ones,
  output logic [OUTPUTS-1:0][WIDTH-1:0] vectors
);

  localparam int SLOTS = COUNT < 3 ? 3 : COUNT;

  always_comb begin
    logic [WIDTH-1:0] level [SLOTS];
    logic [WIDTH-1:0] next [SLOTS];
    int count;
    int groups;
    int rest;
    int used;

    for (int i = 0; i < SLOTS; i++) begin
      level[i] = i < COUNT ? operands[i] : '0;
    end

    count = COUNT;
    used = 0;

    for (int step = 0; step < SLOTS; step++) begin
      groups = count > OUTPUTS ? count / 3 : 0;
      rest = count - 3 * groups;

      for (int i = 0; i < SLOTS; i++) begin
        next[i] = '0;
      end

      for (int i = 0; i < 2; i++) begin
        if (i < rest) begin
          next[i] = level[3 * groups + i];
        end
      end

      for (int i = 0; i < SLOTS / 3; i++) begin
        if (i < groups) begin
          next[rest + 2 * i] = level[3 * i] ^ level[3 * i + 1] ^ level[3 * i + 2];
          next[rest + 2 * i + 1] = {(level[3 * i][WIDTH-2:0] & level[3 * i + 1][WIDTH-2:0])
                                    | (level[3 * i][WIDTH-2:0] & level[3 * i + 2][WIDTH-2:0])
                                    | (level[3 * i + 1][WIDTH-2:0] & level[3 * i + 2][WIDTH-2:0]),
                                    used + i < ONES ? ones[used + i] : 1'b0};
        end
      end

      if (groups > 0) begin
        count = rest + 2 * groups;
        used = used + groups;

        for (int i = 0; i < SLOTS; i++) begin
          level[i] = next[i];
        end
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      vectors[i] = level[i];
    end
  end

endmodule
