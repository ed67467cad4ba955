// Table lookups of one group of parents, in the cycle the parents are read.
// For each parent it sums the interference entries of both pair families and
// the change of deferred cost from parent to child, in carry-save form of two
// and three vectors, so that the expansion only adds them. The change is the same for all four
// children: the parent's deferred cost less the part of the children's that
// does not depend on the new pair, a sum of entries that the state selects.
module jmd_search_lookup
  import jmd_pkg::*;
#(
  parameter int PARENTS = 3
) (
  input  logic [PARENTS-1:0][7:0]                 state,
  input  logic [3:0][1:0][1:0][18:0]              interference,
  input  logic [3:0][3:0][18:0]                   single,
  input  logic [5:0][1:0][1:0][17:0]              pair,
  input  logic [5:0]                              pair_mask,
  input  logic [2:0]                              remove_mask,
  output logic [PARENTS-1:0][1:0][1:0][INC_W-1:0] interference_sum,
  output logic [PARENTS-1:0][2:0][INC_W-1:0]      deferred_sum
);

  // Pairs of the parent's deferred cost by the places of their two pairs in
  // the state, with the correlation set each takes, then the three pairs of
  // the children's cost that do not involve the new pair, which are removed.
  localparam int PAIRS = 9;
  localparam int NEWER [PAIRS] = '{0, 0, 0, 1, 1, 2, 0, 0, 1};
  localparam int OLDER [PAIRS] = '{1, 2, 3, 2, 3, 3, 1, 2, 2};
  localparam int SET [PAIRS] = '{2, 4, 5, 1, 3, 0, 1, 3, 0};

  for (genvar j = 0; j < PARENTS; j++) begin : g_parent
    logic [3:0][1:0] code;

    for (genvar k = 0; k < 4; k++) begin : g_code
      assign code[k] = state[j][2*k +: 2];
    end

    // interference, negated where the partner's first symbol is +1
    for (genvar family = 0; family < 2; family++) begin : g_family
      logic [4:0][INC_W-1:0] terms;
      logic [3:0]            negated;

      for (genvar l = 0; l < 4; l++) begin : g_lag
        logic [18:0] entry;

        assign entry = interference[l][family][code[l][0] ^ code[l][1]];
        assign negated[l] = !code[l][0];
        assign terms[l] = negated[l] ? ~INC_W'(signed'(entry)) : INC_W'(signed'(entry));
      end

      assign terms[4] = INC_W'({negated[2] && negated[3], negated[2] ^ negated[3]});

      jmd_search_csa #(
        .COUNT(5),
        .WIDTH(INC_W),
        .ONES (2)
      ) u_sum (
        .operands(terms),
        .ones    (negated[1:0]),
        .vectors (interference_sum[j][family])
      );
    end

    // deferred cost change
    logic [4+PAIRS-1:0][INC_W-1:0] terms;
    logic [PAIRS-1:0]              negated;

    for (genvar k = 0; k < 4; k++) begin : g_single
      assign terms[k] = INC_W'(signed'(single[k][code[k]]));
    end

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      logic [1:0]  newer;
      logic [1:0]  older;
      logic        enable;
      logic [17:0] entry;

      assign newer = code[NEWER[p]];
      assign older = code[OLDER[p]];

      if (p < 6) begin : g_parent_pair
        assign enable = pair_mask[p];
        assign negated[p] = enable && newer[0] != older[0];
      end else begin : g_removed_pair
        assign enable = remove_mask[p - 6];
        assign negated[p] = enable && newer[0] == older[0];
      end

      assign entry = enable ? pair[SET[p]][newer[0] ^ newer[1]][older[0] ^ older[1]] : '0;
      assign terms[4 + p] = negated[p] ? ~INC_W'(signed'(entry)) : INC_W'(signed'(entry));
    end

    jmd_search_csa #(
      .COUNT(4 + PAIRS),
      .WIDTH(INC_W),
      .ONES   (PAIRS),
      .OUTPUTS(3)
    ) u_deferred (
      .operands(terms),
      .ones    (negated),
      .vectors (deferred_sum[j])
    );
  end

endmodule
