// M-algorithm search over the four passes of a burst.
// A step is issued every 4 cycles, round robin over the passes, and its parents
// go through the datapath a group of M/4 per cycle: each group's table entries
// are looked up and summed as it is read, its children are expanded and sorted
// into one list, then a shared merge unit keeps the best M of the four lists in
// three pipelined merges. Every stage holds at most two compare-exchange levels.
// The normalised survivors reach the survivor bank 16 cycles after the step's
// first read, as the same pass reads them for its next step, and go to the
// path stack in the cycle after.
module jmd_search
  import jmd_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode,

  input  logic            mfq_valid,
  input  logic            mfq_buf,
  input  logic [1:0]      mfq_slot,
  output logic            mfq_take,

  output logic            srch_mf_rd,
  output logic            srch_mf_buf,
  output logic [7:0]      srch_mf_addr,
  input  logic [127:0]    srch_mf_data,
  output logic            srch_z_release,

  output logic            srch_tap_req,
  output logic [5:0]      srch_tap_addr,
  input  logic            srch_tap_gnt,
  input  logic [255:0]    tap_rdata,
  output logic            srch_slot_free,
  output logic [1:0]      srch_free_slot,

  output logic            ps_we,
  output logic [7:0]      ps_addr,
  output logic [PS_W-1:0] ps_wdata,

  output logic            handoff_valid,
  input  logic            handoff_ready,
  output logic [7:0]      handoff_tag,
  output logic [3:0]      handoff_shift,
  output logic [6:0]      handoff_clip,
  output logic            handoff_odd
);

  // parents per group, padded to LISTS in the sort
  localparam int GROUP = (M + 3) / 4;
  localparam int LOCAL_W = PTR_W - 2;
  localparam int LISTS = 1 << LOCAL_W;
  localparam int LENGTH = 4 * LISTS;
  localparam int LIST_W = 21 + LOCAL_W;
  localparam int KEY_W = LIST_W + 2;
  localparam logic [7:0] LAST_STEP = 8'd247;

  // step phase
  logic [1:0] phase;
  logic       strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign strobe = phase == 2'd3;

  // burst control
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } burst_state_t;

  burst_state_t burst_state;
  logic         burst_odd;
  logic         burst_buf;
  logic [1:0]   burst_slot;
  logic [7:0]   step_index;
  logic [2:0]   request_count;
  logic         capture_pending;
  logic [1:0]   capture_word;
  logic         tap_word_pending;
  logic         loaded;
  logic         start;
  logic         finish_done;
  logic         issue_active;
  logic         issue_load;

  assign issue_load = strobe && burst_state == RUN;

  assign start = burst_state == IDLE && mfq_valid && handoff_ready && !handoff_valid && !finish_done;
  assign loaded = request_count == 3'd4 && !capture_pending && !tap_word_pending;

  // Word 11 lands no sooner than the end of the previous burst's last issue
  // window. A step takes the correlations into its issue bank and its first
  // cycle, and only forward steps look up the tail sets later, while the old
  // burst's last step is backward, so a new burst's words never reach it.
  assign srch_tap_req = burst_state == LOAD && request_count != 3'd4;
  assign srch_tap_addr = {burst_slot, 4'd10 + 4'(request_count)};
  assign srch_free_slot = burst_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_state <= IDLE;
      burst_odd <= 1'b1;
      burst_buf <= 1'b0;
      burst_slot <= '0;
      step_index <= '0;
      request_count <= '0;
      capture_pending <= 1'b0;
      capture_word <= '0;
      mfq_take <= 1'b0;
      srch_slot_free <= 1'b0;
      srch_z_release <= 1'b0;
    end else begin
      mfq_take <= 1'b0;
      srch_slot_free <= 1'b0;
      srch_z_release <= 1'b0;
      capture_pending <= srch_tap_req && srch_tap_gnt;

      if (srch_tap_req && srch_tap_gnt) begin
        request_count <= request_count + 3'd1;
        capture_word <= request_count[1:0];
      end

      if (capture_pending && capture_word == 2'd3) begin
        srch_slot_free <= 1'b1;
      end

      case (burst_state)
        IDLE: begin
          if (start) begin
            burst_state <= LOAD;
            mfq_take <= 1'b1;
            burst_buf <= mfq_buf;
            burst_slot <= mfq_slot;
            burst_odd <= !burst_odd;
            request_count <= '0;
          end
        end

        // enter RUN at a step's first cycle, so the step's reads come next
        LOAD: begin
          if (loaded && phase == 2'd3) begin
            burst_state <= RUN;
          end
        end

        default: begin
          if (strobe) begin
            step_index <= step_index + 8'd1;
            if (step_index == LAST_STEP) begin
              burst_state <= IDLE;
              step_index <= '0;
              srch_z_release <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Tap words are registered as they are read, and the burst tables build
  // from the register in the next cycle: the tap RAM's clock to output leaves
  // too little of the cycle for the butterflies behind it.
  logic         tap_word_clk;
  logic [1:0]   tap_word_index;
  logic [255:0] tap_word;

  jmd_clk_gate u_tap_word_gate (
    .clk        (clk),
    .enable     (capture_pending),
    .test_enable(test_mode),
    .gated_clk  (tap_word_clk)
  );

  always_ff @(posedge tap_word_clk) begin
    tap_word <= tap_rdata;
    tap_word_index <= capture_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_word_pending <= 1'b0;
    end else begin
      tap_word_pending <= capture_pending;
    end
  end

  // burst word: tag, training, soft-bit scaling
  logic             burst_clk;
  logic [7:0]       burst_tag;
  logic [3:0]       burst_shift;
  logic [6:0]       burst_clip;
  logic [25:0][1:0] training;

  jmd_clk_gate u_burst_gate (
    .clk        (clk),
    .enable     (tap_word_pending && tap_word_index == 2'd0),
    .test_enable(test_mode),
    .gated_clk  (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_tag <= tap_word[7:0];
    for (int i = 0; i < 26; i++) begin
      training[i] <= {tap_word[34+i], tap_word[8+i]};
    end
    burst_shift <= tap_word[63:60];
    burst_clip <= tap_word[70:64];
  end

  // Correlations by lag, captured as the first level of the butterfly below:
  // p = r00 + r11, q = r01 + r10, m = r00 - r11 and n = r01 - r10. Word 11
  // holds the lag correlations in four blocks of r00, r01, r10 and r11, and
  // words 12 and 13 hold the tail correlations of lags 1 to 3 the same way.
  logic                  table_clk;
  logic                  cross_clk;
  logic                  tail_clk;
  logic [3:0][3:0][16:0] table_partial;
  logic [15:0]           table_cross;
  logic [3:0][15:0]      tail_cross;
  logic                  table_load;
  logic [3:0][3:0][16:0] partial;

  assign table_load = tap_word_pending && tap_word_index != 2'd0;

  for (genvar l = 0; l < 4; l++) begin : g_partial
    logic signed [15:0] r00;
    logic signed [15:0] r01;
    logic signed [15:0] r10;
    logic signed [15:0] r11;

    assign r00 = tap_word[16*l +: 16];
    assign r01 = tap_word[64 + 16*l +: 16];
    assign r10 = tap_word[128 + 16*l +: 16];
    assign r11 = tap_word[192 + 16*l +: 16];

    assign partial[l][0] = 17'(r00) + 17'(r11);
    assign partial[l][1] = 17'(r01) + 17'(r10);
    assign partial[l][2] = 17'(r00) - 17'(r11);
    assign partial[l][3] = 17'(r01) - 17'(r10);
  end

  jmd_clk_gate u_table_gate (
    .clk        (clk),
    .enable     (tap_word_pending && tap_word_index == 2'd1),
    .test_enable(test_mode),
    .gated_clk  (table_clk)
  );

  jmd_clk_gate u_cross_gate (
    .clk        (clk),
    .enable     (tap_word_pending && tap_word_index == 2'd2),
    .test_enable(test_mode),
    .gated_clk  (cross_clk)
  );

  jmd_clk_gate u_tail_gate (
    .clk        (clk),
    .enable     (tap_word_pending && tap_word_index == 2'd3),
    .test_enable(test_mode),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge table_clk) begin
    table_partial <= partial;
  end

  // Butterfly of a block: the entry of a pair of codes is p + q where both
  // have equal symbols, p - q where both have opposite ones, m - n where only
  // the second has opposite ones and m + n where only the first has, signed
  // by the product of their first symbols.
  function automatic logic [1:0][1:0][17:0] butterfly(input logic [3:0][16:0] block);
    logic signed [16:0] p;
    logic signed [16:0] q;
    logic signed [16:0] m;
    logic signed [16:0] n;

    p = block[0];
    q = block[1];
    m = block[2];
    n = block[3];
    butterfly[0][0] = 18'(p) + 18'(q);
    butterfly[0][1] = 18'(m) - 18'(n);
    butterfly[1][0] = 18'(m) + 18'(n);
    butterfly[1][1] = 18'(p) - 18'(q);
  endfunction

  // Tail correlation sets, by (d, l): 0 = (2, 1), 1 = (1, 1), 2 = (0, 1),
  // 3 = (1, 2), 4 = (0, 2) and 5 = (0, 3). Word 12 holds sets 4 and 5 in the
  // first two places of its blocks, r01[0] and the tails of r01[0] in the
  // others; word 13 holds sets 0 to 3.
  logic [5:0][1:0][1:0][17:0] tail_set;
  logic [5:4][1:0][1:0][17:0] tail_set_high;
  logic [3:0][1:0][1:0][17:0] tail_set_low;

  always_ff @(posedge cross_clk) begin
    table_cross <= tap_word[47:32];
    tail_cross <= {tap_word[175:160], tap_word[127:112], tap_word[111:96], tap_word[63:48]};
    tail_set_high[4] <= butterfly(partial[0]);
    tail_set_high[5] <= butterfly(partial[1]);
  end

  always_ff @(posedge tail_clk) begin
    for (int set = 0; set < 4; set++) begin
      tail_set_low[set] <= butterfly(partial[set]);
    end
  end

  assign tail_set = {tail_set_high, tail_set_low};

  // entries of the lag correlations
  logic [3:0][1:0][1:0][17:0] lag_table;

  for (genvar l = 0; l < 4; l++) begin : g_butterfly
    assign lag_table[l] = butterfly(table_partial[l]);
  end

  // next step of the round robin
  function automatic logic known_position(input int position);
    return position <= 2 || (position >= 61 && position <= 86) || position >= 145;
  endfunction

  function automatic logic [3:0] lag_mask(input int position, input logic backward);
    for (int l = 1; l <= 4; l++) begin
      int partner;

      partner = backward ? position + l : position - l;
      lag_mask[l-1] = partner >= 0 && partner <= 147
                      && (!known_position(position) || !known_position(partner));
    end
  endfunction

  logic [1:0] next_pass;
  logic [5:0] next_step;
  logic [7:0] next_position;
  logic       next_valid;
  logic       next_known;
  logic       next_backward;
  logic [4:0] next_training;
  logic [1:0] next_pair;
  logic [7:0] next_state;

  assign next_pass = step_index[1:0];
  assign next_step = step_index[7:2];
  assign next_valid = !(next_pass[0] == 1'b0 && next_step == 6'd61);
  assign next_known = next_step >= 6'd58;
  assign next_backward = next_pass == 2'd0 || next_pass == 2'd3;
  assign next_training = 5'(next_position - 8'd61);
  assign next_pair = (next_pass[0] && next_known) ? training[next_training] : 2'd0;

  function automatic logic [7:0] position_of(input logic [1:0] pass, input logic [5:0] step);
    case (pass)
      2'd0: return 8'd60 - 8'(step);
      2'd1: return 8'd3 + 8'(step);
      2'd2: return 8'd87 + 8'(step);
      default: return 8'd144 - 8'(step);
    endcase
  endfunction

  assign next_position = position_of(next_pass, next_step);

  // a pass starts from the known pairs before its first position, newest in bits 1:0
  always_comb begin
    case (next_pass)
      2'd0: next_state = {training[3], training[2], training[1], training[0]};
      2'd2: next_state = {training[22], training[23], training[24], training[25]};
      default: next_state = 8'h00;
    endcase
  end

  // Deferred cost masks of a forward step at a position: a pair of the state's
  // pairs counts while the older lies within the burst and the two are not
  // both known, and a single pair while it is unknown.
  localparam int NEWER [6] = '{0, 0, 0, 1, 1, 2};
  localparam int OLDER [6] = '{1, 2, 3, 2, 3, 3};

  function automatic logic [5:0] pair_mask(input int position);
    for (int p = 0; p < 6; p++) begin
      int newer;
      int older;

      newer = position - 1 - NEWER[p];
      older = position - 1 - OLDER[p];
      pair_mask[p] = older >= 0 && (!known_position(newer) || !known_position(older));
    end
  endfunction

  function automatic logic [3:0] single_mask(input int position);
    for (int k = 0; k < 4; k++) begin
      single_mask[k] = !known_position(position - 1 - k);
    end
  endfunction

  logic next_forward;
  logic next_last;
  logic next_deferred;

  assign next_forward = !next_backward;
  assign next_last = next_pass == 2'd1 ? next_step == 6'd61 : next_step == 6'd60;
  assign next_deferred = next_forward && !next_last;

  // The next step decoded once a window, for the table builds of its last
  // cycle, so that the decode stays out of their paths.
  logic       decode_clk;
  logic       decoded_backward;
  logic       decoded_last;
  logic       decoded_deferred;
  logic       decoded_odd;
  logic [3:0] decoded_mask;
  logic [3:0] decoded_single_mask;
  logic [5:0] decoded_pair_mask;

  logic       decode_enable;

  assign decode_enable = phase == 2'd0;

  jmd_clk_gate u_decode_gate (
    .clk        (clk),
    .enable     (decode_enable),
    .test_enable(test_mode),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decoded_backward <= next_backward;
    decoded_last <= next_last;
    decoded_deferred <= next_deferred;
    decoded_odd <= next_position[0];
    decoded_mask <= lag_mask(int'(next_position), next_backward);
    decoded_single_mask <= next_forward ? single_mask(int'(next_position)) : 4'b0;
    decoded_pair_mask <= next_forward ? pair_mask(int'(next_position)) : 6'b0;
  end

  // Reads from the matched-filter buffer, each taken in the cycle after it:
  // a forward step's symbol word n in the first cycle of the window before
  // its issue, its word n - 1 in the second and z of an unknown position in
  // the third. The first read is asked for in the last cycle of the window
  // before, so its address comes from the step after the one then waiting.
  logic [7:0] following_index;
  logic       following_forward;
  logic       buffer_read;
  logic [7:0] buffer_address;

  assign following_index = step_index + 8'd1;
  assign following_forward = following_index[1:0] == 2'd1
                             || (following_index[1:0] == 2'd2 && following_index[7:2] != 6'd61);
  assign buffer_read = burst_state == RUN && next_valid;

  always_comb begin
    case (phase)
      2'd3: buffer_address = position_of(following_index[1:0], following_index[7:2]);
      2'd0: buffer_address = next_position - 8'd1;
      default: buffer_address = 8'(SYMBOLS) + {1'b0, next_position[7:1]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      srch_mf_rd <= 1'b0;
      srch_mf_addr <= '0;
    end else begin
      case (phase)
        2'd3: srch_mf_rd <= burst_state == RUN && following_forward;
        2'd0: srch_mf_rd <= buffer_read && next_forward;
        2'd1: srch_mf_rd <= buffer_read && !next_known;
        default: srch_mf_rd <= 1'b0;
      endcase
      srch_mf_addr <= buffer_address;
    end
  end

  assign srch_mf_buf = burst_buf;

  // Symbol words n and n - 1 of a forward step. Word n holds t^d[n - d] of
  // both users, and so word n - 1 the tails of the four pairs a parent holds.
  // Word n stays until the step's first cycle, which takes its t^0.
  logic         symbol_clk;
  logic         parent_symbol_clk;
  logic [127:0] symbol_word;
  logic [127:0] parent_symbol_word;

  jmd_clk_gate u_symbol_gate (
    .clk        (clk),
    .enable     (phase == 2'd1 && buffer_read && next_forward),
    .test_enable(test_mode),
    .gated_clk  (symbol_clk)
  );

  jmd_clk_gate u_parent_symbol_gate (
    .clk        (clk),
    .enable     (phase == 2'd2 && buffer_read && next_forward),
    .test_enable(test_mode),
    .gated_clk  (parent_symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol_word <= srch_mf_data;
  end

  always_ff @(posedge parent_symbol_clk) begin
    parent_symbol_word <= srch_mf_data;
  end

  function automatic logic signed [15:0] tail_of(input logic [127:0] word, input int user, input int d);
    return word[64 * user + 16 * d +: 16];
  endfunction

  // Single entries of the parent's deferred cost, by the place k of the pair
  // in the state and its code: the tails of the pair's position less those the
  // children keep, t^k - t^(k+1) and q01^k[0] - q01^(k+1)[0], except on a
  // pass's last step, where the children keep none.
  logic [3:0][3:0][18:0] single_next;

  for (genvar k = 0; k < 4; k++) begin : g_single
    logic signed [16:0] kept0;
    logic signed [16:0] kept1;
    logic signed [16:0] kept_cross;
    logic signed [18:0] released0;
    logic signed [18:0] released1;
    logic signed [18:0] released_cross;

    if (k < 3) begin : g_kept
      assign kept0 = decoded_last ? '0 : 17'(tail_of(symbol_word, 0, k + 1));
      assign kept1 = decoded_last ? '0 : 17'(tail_of(symbol_word, 1, k + 1));
      assign kept_cross = decoded_last ? '0 : 17'(signed'(tail_cross[k + 1]));
    end else begin : g_last
      assign kept0 = '0;
      assign kept1 = '0;
      assign kept_cross = '0;
    end

    assign released0 = 19'(17'(tail_of(parent_symbol_word, 0, k)) - kept0);
    assign released1 = 19'(17'(tail_of(parent_symbol_word, 1, k)) - kept1);
    assign released_cross = 19'(17'(signed'(tail_cross[k])) - kept_cross);

    assign single_next[k][0] = decoded_single_mask[k] ? released_cross - released0 - released1 : '0;
    assign single_next[k][1] = decoded_single_mask[k] ? released0 - released1 - released_cross : '0;
    assign single_next[k][2] = decoded_single_mask[k] ? released1 - released0 - released_cross : '0;
    assign single_next[k][3] = decoded_single_mask[k] ? released0 + released1 + released_cross : '0;
  end

  // Interference entries by lag, family and partner parity. Forward steps
  // other than a pass's last take the tail correlations of the new pair off
  // lags 1 to 3, which moves the children's deferred cost on their new pair
  // into the increment.
  localparam int NEW_PAIR_SET [3] = '{2, 4, 5};

  logic [3:0][1:0][1:0][18:0] interference_next;

  for (genvar l = 0; l < 4; l++) begin : g_interference
    for (genvar family = 0; family < 2; family++) begin : g_family
      for (genvar parity = 0; parity < 2; parity++) begin : g_parity
        logic signed [17:0] entry;
        logic signed [17:0] deferred;

        assign entry = decoded_backward ? lag_table[l][parity][family] : lag_table[l][family][parity];

        if (l < 3) begin : g_tail
          assign deferred = decoded_deferred ? tail_set[NEW_PAIR_SET[l]][family][parity] : '0;
        end else begin : g_none
          assign deferred = '0;
        end

        assign interference_next[l][family][parity] = decoded_mask[l] ? 19'(entry) - 19'(deferred) : '0;
      end
    end
  end

  // issue bank, read by the step's four groups
  logic                       issue_clk;
  logic [7:0]                 issue_index;
  logic                       issue_odd;
  logic                       issue_first;
  logic                       issue_known;
  logic [1:0]                 issue_pair;
  logic                       issue_deferred;
  logic [31:0]                issue_z;
  logic [7:0]                 issue_state;
  logic [3:0][1:0][1:0][18:0] issue_interference;
  logic [3:0][3:0][18:0]      issue_single;
  logic [5:0]                 issue_pair_mask;
  logic [2:0]                 issue_remove_mask;

  jmd_clk_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue_load),
    .test_enable(test_mode),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_index <= '0;
      issue_odd <= 1'b0;
    end else if (strobe) begin
      issue_active <= burst_state == RUN && next_valid;
      issue_index <= step_index;
      issue_odd <= burst_odd;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_first <= next_step == 6'd0;
    issue_known <= next_known;
    issue_pair <= next_pair;
    issue_deferred <= decoded_deferred;
    issue_z <= decoded_odd ? srch_mf_data[63:32] : srch_mf_data[31:0];
    issue_state <= next_state;
    issue_interference <= interference_next;
    issue_single <= single_next;
    issue_pair_mask <= decoded_pair_mask;
    issue_remove_mask <= decoded_deferred ? {decoded_pair_mask[3], decoded_pair_mask[1], decoded_pair_mask[0]} : 3'b0;
  end

  // step context, loaded at each strobe
  logic       stage1_active;
  logic       stage2_active;
  logic       stage3_active;
  logic       stage4_active;
  logic [7:0] stage1_index;
  logic [7:0] stage2_index;
  logic [7:0] stage3_index;
  logic [7:0] stage4_index;
  logic       stage1_odd;
  logic       stage2_odd;
  logic       stage3_odd;
  logic       stage4_odd;
  logic       stage1_first;
  logic       stage2_first;
  logic       stage3_first;
  logic [5:0] stage1_start;
  logic [5:0] stage2_start;
  logic [5:0] stage3_start;
  logic       context_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_active <= 1'b0;
      stage2_active <= 1'b0;
      stage3_active <= 1'b0;
      stage4_active <= 1'b0;
      stage1_index <= '0;
      stage2_index <= '0;
      stage3_index <= '0;
      stage4_index <= '0;
      stage1_odd <= 1'b0;
      stage2_odd <= 1'b0;
      stage3_odd <= 1'b0;
      stage4_odd <= 1'b0;
    end else if (strobe) begin
      stage1_active <= issue_active;
      stage2_active <= stage1_active;
      stage3_active <= stage2_active;
      stage4_active <= stage3_active;
      stage1_index <= issue_index;
      stage2_index <= stage1_index;
      stage3_index <= stage2_index;
      stage4_index <= stage3_index;
      stage1_odd <= issue_odd;
      stage2_odd <= stage1_odd;
      stage3_odd <= stage2_odd;
      stage4_odd <= stage3_odd;
    end
  end

  jmd_clk_gate u_context_gate (
    .clk        (clk),
    .enable     (strobe && (issue_active || stage1_active || stage2_active)),
    .test_enable(test_mode),
    .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk) begin
    stage1_first <= issue_first;
    stage2_first <= stage1_first;
    stage3_first <= stage2_first;
    stage1_start <= issue_state[5:0];
    stage2_start <= stage1_start;
    stage3_start <= stage2_start;
  end

  // group valids along the expansion and the group sort
  logic [6:1] group_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
    end else begin
      group_valid <= {group_valid[5:1], issue_active};
    end
  end

  // survivor bank: metrics, parents and valids of the last normalised pass,
  // with the histories and offsets of all four passes in rings
  logic                      survivor_clk;
  logic                      survivor_load;
  logic [M-1:0]              head_valid;
  logic [M-1:0][15:0]        head_metric;
  logic [M-1:0][PTR_W-1:0]   head_parent;
  logic [M-1:0][7:0]         head_state;
  logic [3:1][M-1:0][5:0]    ring_history;
  logic [3:0][OFFSET_W-1:0]  ring_offset;

  // read of one group, or a pass's start
  localparam int PADDED = 4 * GROUP;

  logic [PADDED-1:0]         padded_valid;
  logic [PADDED-1:0][15:0]   padded_metric;
  logic [PADDED-1:0][7:0]    padded_state;
  logic [GROUP-1:0]          read_valid;
  logic [GROUP-1:0][15:0]    read_metric;
  logic [GROUP-1:0][7:0]     read_state;

  for (genvar j = 0; j < PADDED; j++) begin : g_padded
    if (j < M) begin : g_slot
      assign padded_valid[j] = head_valid[j];
      assign padded_metric[j] = head_metric[j];
      assign padded_state[j] = head_state[j];
    end else begin : g_pad
      assign padded_valid[j] = 1'b0;
      assign padded_metric[j] = '0;
      assign padded_state[j] = '0;
    end
  end

  // The other slots start from state 0, so nothing left from before the
  // pass's first step reaches the sort as an unknown.
  //
  // The read's selects are registered from the next cycle's phase and
  // issue_first, one-hot, so that the group's states start from registers on
  // their way into the table lookups. Each parent of the group has its own
  // selects, and its state has its own from its metric and valid, so that no
  // select drives more than a few gates. The next value of issue_first follows
  // its clock gate, which test mode opens.
  logic [1:0] phase_next;
  logic       first_next;

  assign phase_next = rst ? 2'd0 : phase + 2'd1;
  assign first_next = (issue_load || test_mode) ? next_step == 6'd0 : issue_first;

  for (genvar i = 0; i < GROUP; i++) begin : g_read
    logic [3:0]  state_select;
    logic [3:0]  data_select;
    logic        start_select;
    logic        stored_valid;
    logic [15:0] stored_metric;
    logic [7:0]  stored_state;

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        state_select[k] <= !first_next && phase_next == 2'(k);
        data_select[k] <= !first_next && phase_next == 2'(k);
      end
      start_select <= first_next && phase_next == 2'd0;
    end

    always_comb begin
      stored_valid = 1'b0;
      stored_metric = '0;
      stored_state = '0;
      for (int k = 0; k < 4; k++) begin
        stored_valid |= data_select[k] && padded_valid[k*GROUP + i];
        stored_metric |= data_select[k] ? padded_metric[k*GROUP + i] : 16'd0;
        stored_state |= state_select[k] ? padded_state[k*GROUP + i] : 8'd0;
      end
    end

    if (i == 0) begin : g_start
      assign read_valid[i] = start_select || stored_valid;
      assign read_state[i] = (start_select ? issue_state : 8'h00) | stored_state;
    end else begin : g_other
      assign read_valid[i] = stored_valid;
      assign read_state[i] = stored_state;
    end

    assign read_metric[i] = stored_metric;
  end

  // table lookups of the group
  logic [GROUP-1:0][1:0][1:0][INC_W-1:0] read_interference;
  logic [GROUP-1:0][2:0][INC_W-1:0]      read_deferred;

  jmd_search_lookup #(
    .PARENTS(GROUP)
  ) u_lookup (
    .state           (read_state),
    .interference    (issue_interference),
    .single          (issue_single),
    .pair            (tail_set),
    .pair_mask       (issue_pair_mask),
    .remove_mask     (issue_remove_mask),
    .interference_sum(read_interference),
    .deferred_sum    (read_deferred)
  );

  logic                                  parent_clk;
  logic [GROUP-1:0]                      parent_valid;
  logic [GROUP-1:0][15:0]                parent_metric;
  logic [GROUP-1:0][1:0][1:0][INC_W-1:0] parent_interference;
  logic [GROUP-1:0][2:0][INC_W-1:0]      parent_deferred;

  jmd_clk_gate u_parent_gate (
    .clk        (clk),
    .enable     (issue_active),
    .test_enable(test_mode),
    .gated_clk  (parent_clk)
  );

  always_ff @(posedge parent_clk) begin
    parent_valid <= read_valid;
    parent_metric <= read_metric;
    parent_interference <= read_interference;
    parent_deferred <= read_deferred;
  end

  // Each pair's share of its increment that does not depend on the parent, from
  // z and r01[0]. A forward step other than a pass's last takes off their
  // tails at d = 0, the children's deferred cost on their new pair alone.
  // Known steps score the interference alone.
  logic             step_clk;
  logic [3:0][19:0] base;
  logic             known;
  logic [1:0]       known_pair;

  jmd_clk_gate u_step_gate (
    .clk        (clk),
    .enable     (issue_active && phase == 2'd0),
    .test_enable(test_mode),
    .gated_clk  (step_clk)
  );

  logic signed [19:0] z0;
  logic signed [19:0] z1;
  logic signed [19:0] correlation;
  logic [3:0][19:0]   base_next;

  assign z0 = 20'(signed'(issue_z[15:0])) - (issue_deferred ? 20'(tail_of(symbol_word, 0, 0)) : 20'd0);
  assign z1 = 20'(signed'(issue_z[31:16])) - (issue_deferred ? 20'(tail_of(symbol_word, 1, 0)) : 20'd0);
  assign correlation = 20'(signed'(table_cross)) - (issue_deferred ? 20'(signed'(tail_cross[0])) : 20'd0);

  assign base_next[0] = issue_known ? '0 : correlation - z0 - z1;
  assign base_next[1] = issue_known ? '0 : z0 - z1 - correlation;
  assign base_next[2] = issue_known ? '0 : z1 - z0 - correlation;
  assign base_next[3] = issue_known ? '0 : correlation + z0 + z1;

  always_ff @(posedge step_clk) begin
    base <= base_next;
    known <= issue_known;
    known_pair <= issue_pair;
  end

  // expansion
  logic [GROUP-1:0][3:0][20:0] presorted;

  jmd_search_expand #(
    .PARENTS(GROUP)
  ) u_expand (
    .clk             (clk),
    .test_mode       (test_mode),
    .sum_load        (group_valid[1]),
    .child_load      (group_valid[2]),
    .parent_valid    (parent_valid),
    .parent_metric   (parent_metric),
    .interference_sum(parent_interference),
    .deferred_sum    (parent_deferred),
    .base            (base),
    .known           (known),
    .known_pair      (known_pair),
    .keys            (presorted)
  );

  // Group sort in four cycles, with the parent's place in the group as the
  // middle of the key and missing parents invalid. An odd group's last cycle
  // also cleans its list against the even group's, which is still in the list
  // register, so the merge unit starts from one bitonic list of the two.
  logic [LENGTH-1:0][LIST_W-1:0] sort_in;

  for (genvar i = 0; i < LISTS; i++) begin : g_sort_in
    for (genvar c = 0; c < 4; c++) begin : g_child
      if (i < GROUP) begin : g_parent
        assign sort_in[4*i + c] = {presorted[i][c][20:2], LOCAL_W'(i), presorted[i][c][1:0]};
      end else begin : g_missing
        assign sort_in[4*i + c] = '1;
      end
    end
  end

  logic [LENGTH-1:0][LIST_W-1:0] sort1_next;
  logic [LENGTH-1:0][LIST_W-1:0] sort2_next;
  logic [LENGTH-1:0][LIST_W-1:0] sort3_next;
  logic [LENGTH-1:0][LIST_W-1:0] sort4_next;
  logic [LENGTH-1:0][LIST_W-1:0] sort1_keys;
  logic [LENGTH-1:0][LIST_W-1:0] sort2_keys;
  logic [LENGTH-1:0][LIST_W-1:0] sort3_keys;
  logic                          sort1_clk;
  logic                          sort2_clk;
  logic                          sort3_clk;

  jmd_search_network #(
    .SIZE (LENGTH),
    .WIDTH(LIST_W),
    .FIRST(0),
    .LAST (1)
  ) u_sort1 (
    .keys_in (sort_in),
    .keys_out(sort1_next)
  );

  jmd_clk_gate u_sort1_gate (
    .clk        (clk),
    .enable     (group_valid[3]),
    .test_enable(test_mode),
    .gated_clk  (sort1_clk)
  );

  always_ff @(posedge sort1_clk) begin
    sort1_keys <= sort1_next;
  end

  jmd_search_network #(
    .SIZE (LENGTH),
    .WIDTH(LIST_W),
    .FIRST(2),
    .LAST (3)
  ) u_sort2 (
    .keys_in (sort1_keys),
    .keys_out(sort2_next)
  );

  jmd_clk_gate u_sort2_gate (
    .clk        (clk),
    .enable     (group_valid[4]),
    .test_enable(test_mode),
    .gated_clk  (sort2_clk)
  );

  always_ff @(posedge sort2_clk) begin
    sort2_keys <= sort2_next;
  end

  jmd_search_network #(
    .SIZE (LENGTH),
    .WIDTH(LIST_W),
    .FIRST(4),
    .LAST (5)
  ) u_sort3 (
    .keys_in (sort2_keys),
    .keys_out(sort3_next)
  );

  jmd_clk_gate u_sort3_gate (
    .clk        (clk),
    .enable     (group_valid[5]),
    .test_enable(test_mode),
    .gated_clk  (sort3_clk)
  );

  always_ff @(posedge sort3_clk) begin
    sort3_keys <= sort3_next;
  end

  jmd_search_network #(
    .SIZE (LENGTH),
    .WIDTH(LIST_W),
    .FIRST(6),
    .LAST (6)
  ) u_sort4 (
    .keys_in (sort3_keys),
    .keys_out(sort4_next)
  );

  // Group g finishes its sort in phase g + 2. The group number goes above the
  // place in the group, and its selects are registered to keep the phase
  // decode out of the path.
  logic list_odd;
  logic list_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_odd <= 1'b0;
      list_upper <= 1'b0;
    end else begin
      list_odd <= !phase[0];
      list_upper <= phase == 2'd3 || phase == 2'd0;
    end
  end

  logic [LENGTH-1:0][KEY_W-1:0] even_keys;
  logic [LENGTH-1:0][KEY_W-1:0] odd_keys;
  logic [LENGTH-1:0][KEY_W-1:0] pair_keys;
  logic [LENGTH-1:0][KEY_W-1:0] list_next;
  logic [LENGTH-1:0][KEY_W-1:0] list_keys;
  logic                         list_clk;

  for (genvar e = 0; e < LENGTH; e++) begin : g_group
    assign even_keys[e] = {sort4_next[e][LIST_W-1 -: 19], list_upper, 1'b0, sort4_next[e][LOCAL_W+1:0]};
    assign odd_keys[e] = {sort4_next[e][LIST_W-1 -: 19], list_upper, 1'b1, sort4_next[e][LOCAL_W+1:0]};
  end

  jmd_search_merge #(
    .LENGTH (LENGTH),
    .WIDTH  (KEY_W),
    .COMPARE(19)
  ) u_pair_clean (
    .first  (list_keys),
    .second (odd_keys),
    .cleaned(pair_keys)
  );

  assign list_next = list_odd ? pair_keys : even_keys;

  jmd_clk_gate u_list_gate (
    .clk        (clk),
    .enable     (group_valid[6]),
    .test_enable(test_mode),
    .gated_clk  (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_keys <= list_next;
  end

  // Merge schedule of the step issued before cycle T, whose groups 1 and 3
  // leave the sort cleaned against groups 0 and 2 at T + 8 and T + 10: the
  // merge unit sorts them at T + 8 and 9 and at T + 10 and 11. The first
  // result waits in the pair hold, the final clean runs at T + 12, and the
  // final sort at T + 13 and 14, in the phase that the next step leaves free.
  logic merge_load;
  logic merged_load;
  logic pair_hold_load;
  logic final_load;

  assign merge_load = (!phase[0] && stage2_active) || (phase == 2'd1 && stage3_active);
  assign merged_load = (phase[0] && stage2_active) || (phase == 2'd2 && stage3_active);
  assign pair_hold_load = phase == 2'd2 && stage2_active;
  assign final_load = phase == 2'd0 && stage3_active;

  // registered, to keep the phase decode and its fanout out of the merge path
  logic final_merge;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_merge <= 1'b0;
    end else begin
      final_merge <= phase == 2'd0;
    end
  end

  logic [LENGTH-1:0][KEY_W-1:0] merge_in;
  logic [LENGTH-1:0][KEY_W-1:0] merge_next;
  logic [LENGTH-1:0][KEY_W-1:0] merge_keys;
  logic [LENGTH-1:0][KEY_W-1:0] merged_next;
  logic [LENGTH-1:0][KEY_W-1:0] merged_keys;
  logic [LENGTH-1:0][KEY_W-1:0] pair_hold;
  logic [LENGTH-1:0][KEY_W-1:0] final_next;
  logic [LENGTH-1:0][KEY_W-1:0] final_keys;
  logic [18:0]                  best_next;
  logic [18:0]                  best;
  logic                         merge_clk;
  logic                         merged_clk;
  logic                         pair_hold_clk;
  logic                         final_clk;

  assign merge_in = final_merge ? final_keys : list_keys;

  jmd_search_bitonic #(
    .SIZE (LENGTH),
    .WIDTH(KEY_W),
    .FIRST(0),
    .LAST (1)
  ) u_merge_first (
    .sequence_in (merge_in),
    .sequence_out(merge_next)
  );

  jmd_clk_gate u_merge_gate (
    .clk        (clk),
    .enable     (merge_load),
    .test_enable(test_mode),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_keys <= merge_next;
  end

  jmd_search_bitonic #(
    .SIZE (LENGTH),
    .WIDTH(KEY_W),
    .FIRST(2),
    .LAST (3)
  ) u_merge_second (
    .sequence_in (merge_keys),
    .sequence_out(merged_next)
  );

  jmd_clk_gate u_merged_gate (
    .clk        (clk),
    .enable     (merged_load),
    .test_enable(test_mode),
    .gated_clk  (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_keys <= merged_next;
  end

  jmd_clk_gate u_pair_hold_gate (
    .clk        (clk),
    .enable     (pair_hold_load),
    .test_enable(test_mode),
    .gated_clk  (pair_hold_clk)
  );

  always_ff @(posedge pair_hold_clk) begin
    pair_hold <= merged_keys;
  end

  // final clean of groups 0 and 1 against 2 and 3, with the best child of the
  // step taken from the two list heads for the normalisation
  jmd_search_merge #(
    .LENGTH (LENGTH),
    .WIDTH  (KEY_W),
    .COMPARE(19)
  ) u_final_clean (
    .first  (pair_hold),
    .second (merged_keys),
    .cleaned(final_next)
  );

  assign best_next = pair_hold[0][KEY_W-1 -: 19] > merged_keys[0][KEY_W-1 -: 19]
                   ? merged_keys[0][KEY_W-1 -: 19] : pair_hold[0][KEY_W-1 -: 19];

  jmd_clk_gate u_final_gate (
    .clk        (clk),
    .enable     (final_load),
    .test_enable(test_mode),
    .gated_clk  (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_keys <= final_next;
    best <= best_next;
  end

  // normalisation at T + 15, against the pass's states and offset of the last step
  logic [M-1:0][KEY_W-1:0]   best_keys;
  logic [M-1:0][5:0]         history;
  logic [M-1:0]              survivor_valid;
  logic [M-1:0][15:0]        survivor_metric;
  logic [M-1:0][PTR_W-1:0]   survivor_parent;
  logic [M-1:0][7:0]         survivor_state;
  logic [OFFSET_W-1:0]       survivor_offset;
  logic [M-1:0][5:0]         head_history;

  for (genvar j = 0; j < M; j++) begin : g_history
    assign best_keys[j] = merged_keys[j];

    if (j == 0) begin : g_start
      assign history[j] = stage3_first ? stage3_start : ring_history[3][j];
    end else begin : g_other
      assign history[j] = ring_history[3][j];
    end
  end

  jmd_search_normalise #(
    .SLOTS  (M),
    .GROUP  (GROUP),
    .LOCAL_W(LOCAL_W),
    .WIDTH  (KEY_W)
  ) u_normalise (
    .sorted     (best_keys),
    .history    (history),
    .best       (best),
    .offset     (stage3_first ? '0 : ring_offset[3]),
    .valid      (survivor_valid),
    .metric     (survivor_metric),
    .parent     (survivor_parent),
    .state      (survivor_state),
    .offset_next(survivor_offset)
  );

  for (genvar j = 0; j < M; j++) begin : g_head_history
    assign head_history[j] = head_state[j][5:0];
  end

  // The rings turn at every strobe while a step is in flight, so the entry of
  // the pass being normalised is always the oldest.
  assign survivor_load = strobe && (issue_active || stage1_active || stage2_active || stage3_active);

  jmd_clk_gate u_survivor_gate (
    .clk        (clk),
    .enable     (survivor_load),
    .test_enable(test_mode),
    .gated_clk  (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    head_valid <= survivor_valid;
    head_metric <= survivor_metric;
    head_parent <= survivor_parent;
    head_state <= survivor_state;
    ring_history[1] <= head_history;
    ring_history[3:2] <= ring_history[2:1];
    ring_offset <= {ring_offset[2:0], survivor_offset};
  end

  // path-stack word, written in the first cycle of the next step
  assign ps_we = stage4_active && phase == 2'd0;
  assign ps_addr = stage4_odd ? ~stage4_index : stage4_index;

  for (genvar j = 0; j < M; j++) begin : g_word
    assign ps_wdata[j*ENTRY_W +: ENTRY_W] = {head_metric[j], head_state[j][1:0], head_parent[j]};
  end

  assign ps_wdata[PS_W-OFFSET_W-1:M*ENTRY_W] = '0;
  assign ps_wdata[PS_W-1 -: OFFSET_W] = ring_offset[0];

  // hand-off after the burst's last word
  logic [7:0] finish_tag;
  logic [3:0] finish_shift;
  logic [6:0] finish_clip;
  logic       finish_odd;

  always_ff @(posedge clk) begin
    if (burst_state == RUN && strobe && step_index == LAST_STEP) begin
      finish_tag <= burst_tag;
      finish_shift <= burst_shift;
      finish_clip <= burst_clip;
      finish_odd <= burst_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_done <= 1'b0;
      handoff_valid <= 1'b0;
      handoff_tag <= '0;
      handoff_shift <= '0;
      handoff_clip <= '0;
      handoff_odd <= 1'b0;
    end else begin
      if (ps_we && stage4_index == LAST_STEP) begin
        finish_done <= 1'b1;
      end

      if (handoff_valid && handoff_ready) begin
        handoff_valid <= 1'b0;
      end else if (!handoff_valid && finish_done) begin
        handoff_valid <= 1'b1;
        handoff_tag <= finish_tag;
        handoff_shift <= finish_shift;
        handoff_clip <= finish_clip;
        handoff_odd <= finish_odd;
        finish_done <= 1'b0;
      end
    end
  end

  // checks
  // The bank's step record serves only the assertions, so synthesis drops it with them.
  logic       head_active;
  logic [7:0] head_index;
  logic       head_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_active <= 1'b0;
      head_index <= '0;
      head_odd <= 1'b0;
    end else if (survivor_load) begin
      head_active <= stage3_active;
      head_index <= stage3_index;
      head_odd <= stage3_odd;
    end
  end

  // Checks wait for a reset. The mark is loaded only by reset, so a random or
  // all-ones start does not enable them, and synthesis drops it with the checks.
  localparam logic [7:0] RESET_MARK = 8'hA5;

  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= RESET_MARK;
    end
  end

  // The constraints give the paths from the decoded registers to the issue
  // bank three cycles: the decode gate's enable is low at the two edges
  // before each issue load.
  logic [1:0] decode_enables;

  always_ff @(posedge clk) begin
    decode_enables <= {decode_enables[0], decode_enable || test_mode};
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_mark == RESET_MARK) begin
      assert (!issue_load || decode_enables == 2'b00)
        else $error("search: decoded registers loaded within two cycles of the issue load of step %0d", step_index);
      assert (M >= 5 && M <= 16)
        else $error("search: the group sort and merge schedule hold only M from 5 to 16, not %0d", M);
      assert (!table_load || !(issue_load || (issue_active && (phase == 2'd0 || issue_pair_mask != '0))))
        else $error("search: correlations changed before step %0d sampled them", issue_index);
      assert (!issue_active || issue_first
              || (head_active && head_index + 8'd4 == issue_index && head_odd == issue_odd))
        else $error("search: survivors of step %0d not in the bank when step %0d reads them", issue_index - 8'd4, issue_index);
      assert (!(survivor_load && stage3_active) || survivor_valid[0])
        else $error("search: step %0d kept no survivor", stage3_index);
    end
  end

  // The registered read selects read as the phase and issue_first decode,
  // once issue_first has been loaded after the reset.
  logic issue_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_seen <= 1'b0;
    end else if (issue_load) begin
      issue_seen <= 1'b1;
    end
  end

  for (genvar i = 0; i < GROUP; i++) begin : g_read_check
    always_ff @(posedge clk) begin
      if (!rst && reset_mark == RESET_MARK && issue_seen) begin
        for (int k = 0; k < 4; k++) begin
          assert (g_read[i].state_select[k] == (!issue_first && phase == 2'(k))
                  && g_read[i].data_select[k] == g_read[i].state_select[k])
            else $error("search: read select %0d of parent %0d differs from the decode", k, i);
        end
        assert (g_read[i].start_select == (issue_first && phase == 2'd0))
          else $error("search: start select of parent %0d differs from the decode", i);
      end
    end
  end

endmodule
