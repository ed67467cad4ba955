// Expansion of one group of parents into sorted lists of four children.
// The parent's interference sums of both families and its change of deferred
// cost arrive in carry-save form from the lookups, so each child's increment is
// one small carry-save sum and one carry-propagate add. The next stage adds
// the parent metric and ranks the four children against each other at once.
module jmd_search_expand
  import jmd_pkg::*;
#(
  parameter int PARENTS = 4
) (
  input  logic                                    clk,
  input  logic                                    test_mode,
  input  logic                                    sum_load,
  input  logic                                    child_load,

  input  logic [PARENTS-1:0]                      parent_valid,
  input  logic [PARENTS-1:0][15:0]                parent_metric,
  input  logic [PARENTS-1:0][1:0][1:0][INC_W-1:0] interference_sum,
  input  logic [PARENTS-1:0][2:0][INC_W-1:0]      deferred_sum,

  input  logic [3:0][19:0]                        base,
  input  logic                                    known,
  input  logic [1:0]                              known_pair,

  output logic [PARENTS-1:0][3:0][20:0]           keys
);

  localparam logic [18:0] INVALID = '1;

  // Increments. Pairs 3 and 1 add their family's interference sum and pairs
  // 0 and 2 subtract it, as its complement with two ones in free carry bits.
  logic [PARENTS-1:0][3:0][INC_W-1:0] increment;
  logic [PARENTS-1:0][3:0]            child_valid;

  for (genvar j = 0; j < PARENTS; j++) begin : g_sum
    for (genvar c = 0; c < 4; c++) begin : g_pair
      localparam int FAMILY = (c == 1 || c == 2) ? 1 : 0;
      localparam bit MINUS = c == 0 || c == 2;

      logic [5:0][INC_W-1:0] terms;
      logic [1:0][INC_W-1:0] total;

      assign terms[0] = INC_W'(signed'(base[c]));
      assign terms[3:1] = deferred_sum[j];
      assign terms[4] = MINUS ? ~interference_sum[j][FAMILY][0] : interference_sum[j][FAMILY][0];
      assign terms[5] = MINUS ? ~interference_sum[j][FAMILY][1] : interference_sum[j][FAMILY][1];

      jmd_search_csa #(
        .COUNT(6),
        .WIDTH(INC_W),
        .ONES (2)
      ) u_csa (
        .operands(terms),
        .ones    ({MINUS, MINUS}),
        .vectors (total)
      );

      assign increment[j][c] = total[0] + total[1];
      assign child_valid[j][c] = parent_valid[j] && (!known || known_pair == 2'(c));
    end
  end

  logic                               sum_clk;
  logic [PARENTS-1:0][3:0][INC_W-1:0] sum_increment;
  logic [PARENTS-1:0][3:0]            sum_valid;
  logic [PARENTS-1:0][15:0]           sum_metric;

  jmd_clk_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_load),
    .test_enable(test_mode),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_increment <= increment;
    sum_valid <= child_valid;
    sum_metric <= parent_metric;
  end

  // children, ranked by clamped increment with invalid ones last
  logic [PARENTS-1:0][3:0][20:0] sorted;

  for (genvar j = 0; j < PARENTS; j++) begin : g_child
    logic [3:0][20:0] rank;
    logic [3:0][20:0] key;
    logic [3:0][3:0]  above;
    logic [3:0][1:0]  place;

    for (genvar c = 0; c < 4; c++) begin : g_pair
      logic [INC_W-1:0]   raw;
      logic               high;
      logic               low;
      logic [17:0]        clamped;
      logic signed [18:0] child;

      assign raw = sum_increment[j][c];
      assign high = !raw[INC_W-1] && raw[INC_W-2:17] != '0;
      assign low = raw[INC_W-1] && raw[INC_W-2:17] != '1;
      assign clamped = high ? 18'h1FFFF : low ? 18'h20000 : raw[17:0];

      assign child = signed'({3'b000, sum_metric[j]}) + 19'(signed'(clamped));
      assign rank[c] = {!sum_valid[j][c], !clamped[17], clamped[16:0], 2'(c)};
      assign key[c] = {sum_valid[j][c] ? {!child[18], child[17:0]} : INVALID, 2'(c)};
    end

    for (genvar a = 0; a < 4; a++) begin : g_row
      for (genvar b = 0; b < 4; b++) begin : g_column
        if (a < b) begin : g_compare
          jmd_search_greater #(
            .WIDTH(21)
          ) u_greater (
            .a      (rank[a]),
            .b      (rank[b]),
            .greater(above[a][b])
          );
        end else if (a > b) begin : g_mirror
          assign above[a][b] = !above[b][a];
        end else begin : g_self
          assign above[a][b] = 1'b0;
        end
      end

      assign place[a] = 2'(above[a][0]) + 2'(above[a][1]) + 2'(above[a][2]) + 2'(above[a][3]);
    end

    for (genvar k = 0; k < 4; k++) begin : g_place
      always_comb begin
        sorted[j][k] = '0;
        for (int c = 0; c < 4; c++) begin
          if (place[c] == 2'(k)) begin
            sorted[j][k] |= key[c];
          end
        end
      end
    end
  end

  logic child_clk;

  jmd_clk_gate u_child_gate (
    .clk        (clk),
    .enable     (child_load),
    .test_enable(test_mode),
    .gated_clk  (child_clk)
  );

  always_ff @(posedge child_clk) begin
    keys <= sorted;
  end

endmodule
