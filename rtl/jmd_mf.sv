// Matched filter: pairs the oldest burst with the oldest tap record by tag,
// then computes the correlations and z on four MACs, one per user u and
// antenna a. Each group of products runs from tap 4 down to tap 0, so every
// partial sum is a tail of the correlation or of z, and each is scaled on its
// own by one scaler per user. Correlations go to words 11 to 13 of the tap
// slot, and z and the tails to a free matched-filter buffer.
module jmd_mf
  import jmd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         smp_valid,
  input  logic         smp_buf,
  input  logic [7:0]   smp_tag,
  output logic         smp_release,
  output logic         mf_smp_rd,
  output logic         mf_smp_buf,
  output logic [7:0]   mf_smp_addr,
  input  logic [63:0]  mf_smp_data,

  input  logic         tap_valid,
  input  logic [1:0]   tap_slot,
  input  logic [7:0]   tap_tag,
  output logic         tap_take,
  output logic         mf_slot_free,
  output logic [1:0]   mf_free_slot,
  output logic         mf_tap_req,
  output logic         mf_tap_we,
  output logic [5:0]   mf_tap_addr,
  output logic [255:0] mf_tap_wdata,
  input  logic         mf_tap_gnt,
  input  logic [255:0] tap_rdata,

  input  logic [7:0]   cfg_gain,
  input  logic [3:0]   cfg_shift,
  input  logic [6:0]   cfg_clip,

  output logic         mfq_valid,
  output logic         mfq_buf,
  output logic [1:0]   mfq_slot,
  input  logic         mfq_take,
  input  logic         srch_mf_rd,
  input  logic         srch_mf_buf,
  input  logic [7:0]   srch_mf_addr,
  output logic [127:0] srch_mf_data,
  input  logic         srch_z_release,

  output logic [1:0]   ram_ce,
  output logic [1:0]   ram_we,
  output logic [7:0]   ram_addr  [2],
  output logic [127:0] ram_wdata [2],
  input  logic [127:0] ram_rdata [2],

  output logic         ev_drop,
  output logic [1:0]   ev_saturations
);

  function automatic logic [26:0] majority(input logic [27:0] x, input logic [27:0] y, input logic [27:0] z);
    return (x[26:0] & y[26:0]) | (x[26:0] & z[26:0]) | (y[26:0] & z[26:0]);
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    DONE
  } state_t;

  state_t state;

  // pairing
  logic       both_valid;
  logic [7:0] tag_distance;
  logic       buffer_free;
  logic [1:0] buffers_used;
  logic       start;
  logic       drop_burst;
  logic       drop_record;

  assign both_valid = state == IDLE && smp_valid && tap_valid;
  assign tag_distance = tap_tag - smp_tag;
  assign buffer_free = buffers_used != 2'd2;

  assign start = both_valid && tag_distance == 8'd0 && buffer_free;
  assign drop_burst = both_valid && tag_distance != 8'd0 && !tag_distance[7];
  assign drop_record = both_valid && tag_distance[7];

  assign tap_take = start || drop_record;
  assign mf_slot_free = drop_record;
  assign mf_free_slot = tap_slot;
  assign ev_drop = drop_burst || drop_record;

  // burst settings, sampled at the start
  logic       settings_clk;
  logic [1:0] slot;
  logic [7:0] tag;
  logic [7:0] gain;
  logic [3:0] shift;
  logic [6:0] clip;

  jmd_clk_gate u_settings_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_mode),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    slot <= tap_slot;
    tag <= tap_tag;
    gain <= cfg_gain;
    shift <= cfg_shift;
    clip <= cfg_clip;
  end

  // tap port: beat reads, then the slot's burst words
  logic       reading;
  logic [3:0] read_beat;
  logic       load_valid;
  logic [3:0] load_beat;
  logic       writing;
  logic [1:0] write_word;
  logic       words_written;
  logic       start_writing;

  assign mf_tap_req = reading || writing;
  assign mf_tap_we = writing;
  assign mf_tap_addr = reading ? {slot, read_beat} : {slot, 4'(SLOT_BURST_WORD) + 4'(write_word)};

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      load_valid <= 1'b0;
      writing <= 1'b0;
      words_written <= 1'b0;
    end else begin
      load_valid <= reading && mf_tap_gnt;

      if (start) begin
        reading <= 1'b1;
        words_written <= 1'b0;
      end else if (reading && mf_tap_gnt && read_beat == 4'(TAP_BEATS - 1)) begin
        reading <= 1'b0;
      end

      if (start_writing) begin
        writing <= 1'b1;
      end else if (writing && mf_tap_gnt && write_word == 2'd3) begin
        writing <= 1'b0;
        words_written <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_beat <= 4'd0;
    end else if (reading && mf_tap_gnt) begin
      read_beat <= read_beat + 4'd1;
    end

    if (reading && mf_tap_gnt) begin
      load_beat <= read_beat;
    end

    if (start_writing) begin
      write_word <= 2'd0;
    end else if (writing && mf_tap_gnt) begin
      write_word <= write_word + 2'd1;
    end
  end

  // tap registers, tap i = 10u + 5a + k, two per beat
  logic signed [11:0] tap_i [20];
  logic signed [11:0] tap_q [20];
  logic [12:0]        training [4];

  for (genvar b = 0; b < TAP_BEATS; b++) begin : g_beat
    logic        beat_clk;
    logic [47:0] beat_word;

    jmd_clk_gate u_beat_gate (
      .clk        (clk),
      .enable     (load_valid && load_beat == 4'(b)),
      .test_enable(test_mode),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_word <= tap_rdata[47:0];
    end

    assign tap_i[2*b] = beat_word[11:0];
    assign tap_q[2*b] = beat_word[23:12];
    assign tap_i[2*b+1] = beat_word[35:24];
    assign tap_q[2*b+1] = beat_word[47:36];

    if (b >= 1 && b <= 4) begin : g_training
      logic [12:0] training_bits;

      always_ff @(posedge beat_clk) begin
        training_bits <= tap_rdata[60:48];
      end

      assign training[b-1] = training_bits;
    end
  end

  // Operation sequencer: the correlation groups, v = 0 at lags 1 to 4, then
  // v = 1, then r01[0] at lag 0, then one group per symbol. A group runs its
  // taps down from the last that has a partner.
  typedef struct packed {
    logic       z;
    logic       v;
    logic [2:0] lag;
    logic [2:0] k;
    logic [7:0] n;
  } operation_t;

  localparam operation_t FIRST_OPERATION = '{z: 1'b0, v: 1'b0, lag: 3'd1, k: 3'd3, n: 8'd0};

  function automatic operation_t next_operation(input operation_t now);
    next_operation = now;

    if (now.k != 3'd0) begin
      next_operation.k = now.k - 3'd1;
    end else if (now.z) begin
      next_operation.k = 3'd4;
      next_operation.n = now.n + 8'd1;
    end else if (now.lag == 3'd0) begin
      next_operation.z = 1'b1;
      next_operation.k = 3'd4;
    end else if (now.lag == 3'd4 && !now.v) begin
      next_operation.v = 1'b1;
      next_operation.lag = 3'd1;
      next_operation.k = 3'd3;
    end else if (now.lag == 3'd4) begin
      next_operation.lag = 3'd0;
      next_operation.k = 3'd4;
    end else begin
      next_operation.lag = now.lag + 3'd1;
      next_operation.k = 3'd3 - now.lag;
    end
  endfunction

  operation_t operation;
  logic       sequencing;
  logic       group_first;
  logic       load_done;

  assign load_done = load_valid && load_beat == 4'(TAP_BEATS - 1);
  assign group_first = operation.k == ((operation.z || operation.lag == 3'd0) ? 3'd4 : 3'd4 - operation.lag);

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencing <= 1'b0;
    end else if (load_done) begin
      sequencing <= 1'b1;
    end else if (sequencing && operation.z && operation.k == 3'd0 && operation.n == 8'(SYMBOLS - 1)) begin
      sequencing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      operation <= FIRST_OPERATION;
    end else if (sequencing) begin
      operation <= next_operation(operation);
    end
  end

  // sample reads
  assign mf_smp_rd = sequencing && operation.z;
  assign mf_smp_buf = smp_buf;
  assign mf_smp_addr = operation.n + 8'(operation.k);

  // operand stage control
  logic [2:0] operand_k;
  logic       operand_sample;
  logic       operand_v;
  logic [2:0] operand_partner_k;

  always_ff @(posedge clk) begin
    operand_k <= operation.k;
    operand_sample <= operation.z;
    operand_v <= operation.v;
    operand_partner_k <= operation.k + operation.lag;
  end

  // group and result markers along the MAC pipeline
  localparam int SCALE_LATENCY = 6;
  localparam int RESULT_DELAY = 5 + SCALE_LATENCY;

  logic [2:0]              first_pipe;
  logic [RESULT_DELAY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pipe <= 3'b0;
      valid_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[1:0], sequencing && group_first};
      valid_pipe <= {valid_pipe[RESULT_DELAY-2:0], sequencing};
    end
  end

  // MAC datapath clock
  logic mac_clk;

  jmd_clk_gate u_mac_gate (
    .clk        (clk),
    .enable     (state == RUN),
    .test_enable(test_mode),
    .gated_clk  (mac_clk)
  );

  // operands: MAC j = 2u + a
  logic signed [11:0] partner_i [2];
  logic signed [11:0] partner_q [2];
  logic [27:0]        total_sum [4];
  logic [27:0]        total_carry [4];

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    always_comb begin
      partner_i[a] = tap_i[10*operand_v + 5*a];
      partner_q[a] = tap_q[10*operand_v + 5*a];

      for (int k = 1; k < 5; k++) begin
        if (operand_partner_k == 3'(k)) begin
          partner_i[a] = tap_i[10*operand_v + 5*a + k];
          partner_q[a] = tap_q[10*operand_v + 5*a + k];
        end
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_mac
    localparam int U = j / 2;
    localparam int A = j % 2;

    logic signed [11:0] a_i;
    logic signed [11:0] a_q;
    logic signed [11:0] b_i;
    logic signed [11:0] b_q;

    always_comb begin
      a_i = tap_i[10*U + 5*A];
      a_q = tap_q[10*U + 5*A];

      for (int k = 1; k < 5; k++) begin
        if (operand_k == 3'(k)) begin
          a_i = tap_i[10*U + 5*A + k];
          a_q = tap_q[10*U + 5*A + k];
        end
      end
    end

    assign b_i = operand_sample ? mf_smp_data[24*A +: 12] : partner_i[A];
    assign b_q = operand_sample ? mf_smp_data[24*A + 12 +: 12] : partner_q[A];

    jmd_mf_mac u_mac (
      .clk        (mac_clk),
      .a_i        (a_i),
      .a_q        (a_q),
      .b_i        (b_i),
      .b_q        (b_q),
      .clear      (first_pipe[2]),
      .total_sum  (total_sum[j]),
      .total_carry(total_carry[j])
    );
  end

  // antenna sums in carry-save form, one pair per product
  logic        sum_clk;
  logic [27:0] user_sum [2];
  logic [27:0] user_carry [2];

  jmd_clk_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid_pipe[3]),
    .test_enable(test_mode),
    .gated_clk  (sum_clk)
  );

  for (genvar u = 0; u < 2; u++) begin : g_user
    logic [27:0] first_sum;
    logic [27:0] first_carry;
    logic [27:0] second_sum;
    logic [27:0] second_carry;
    logic [27:0] antenna_sum;
    logic [27:0] antenna_carry;

    assign first_sum = total_sum[2*u] ^ total_carry[2*u] ^ total_sum[2*u+1];
    assign first_carry = {majority(total_sum[2*u], total_carry[2*u], total_sum[2*u+1]), 1'b0};
    assign second_sum = first_sum ^ first_carry ^ total_carry[2*u+1];
    assign second_carry = {majority(first_sum, first_carry, total_carry[2*u+1]), 1'b0};

    always_ff @(posedge sum_clk) begin
      antenna_sum <= second_sum;
      antenna_carry <= second_carry;
    end

    assign user_sum[u] = antenna_sum;
    assign user_carry[u] = antenna_carry;
  end

  // scalers, one per user
  logic signed [1:0][15:0] scaled;
  logic [1:0]              saturated;

  for (genvar u = 0; u < 2; u++) begin : g_scale
    jmd_mf_scale u_scale (
      .clk        (mac_clk),
      .value_sum  (user_sum[u]),
      .value_carry(user_carry[u]),
      .gain       (gain),
      .scaled     (scaled[u]),
      .saturated  (saturated[u])
    );
  end

  // Results follow the operations in the same order. User 1's results at lag
  // 0, r11[0] and its tails, are not used and count no saturation.
  operation_t result;
  logic       result_valid;
  logic       result_q;
  logic       result_r;
  logic       result_used;

  assign result_valid = valid_pipe[RESULT_DELAY-1];
  assign result_q = !result.z && result.k != 3'd0;
  assign result_r = !result.z && result.k == 3'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      result <= FIRST_OPERATION;
    end else if (result_valid) begin
      result <= next_operation(result);
    end
  end

  assign result_used = result.z || result.lag != 3'd0;

  assign ev_saturations = 2'(result_valid && saturated[0]) + 2'(result_valid && saturated[1] && result_used);
  assign start_writing = result_valid && result_r && result.lag == 3'd0;

  // correlation words: lag correlations and the tails of lags 1 to 3 in shift
  // registers per user, r01[0] and the tails of r01[0] on their own
  logic [1:0][127:0] lag_words;
  logic [1:0][191:0] tail_words;
  logic [15:0]       r010;
  logic [63:0]       tail_cross;

  for (genvar u = 0; u < 2; u++) begin : g_lag_word
    logic         lag_clk;
    logic         tail_clk;
    logic [127:0] lag_word;
    logic [191:0] tail_word;

    jmd_clk_gate u_lag_gate (
      .clk        (clk),
      .enable     (result_valid && result_r && result.lag != 3'd0),
      .test_enable(test_mode),
      .gated_clk  (lag_clk)
    );

    jmd_clk_gate u_tail_gate (
      .clk        (clk),
      .enable     (result_valid && result_q && result.lag != 3'd0),
      .test_enable(test_mode),
      .gated_clk  (tail_clk)
    );

    always_ff @(posedge lag_clk) begin
      lag_word <= {scaled[u], lag_word[127:16]};
    end

    always_ff @(posedge tail_clk) begin
      tail_word <= {scaled[u], tail_word[191:16]};
    end

    assign lag_words[u] = lag_word;
    assign tail_words[u] = tail_word;
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_r && result.lag == 3'd0) begin
      r010 <= scaled[0];
    end

    if (result_valid && result_q && result.lag == 3'd0) begin
      tail_cross <= {scaled[0], tail_cross[63:16]};
    end
  end

  // Tail sets in the order they leave: (d, l) = (2, 1), (1, 1), (0, 1),
  // (1, 2), (0, 2), (0, 3), each for v = 0 and then v = 1. A word holds up
  // to four sets as r00, r01, r10 and r11 blocks, like word 11.
  function automatic logic [15:0] tail(input int u, input int v, input int set);
    return tail_words[u][16 * (6 * v + set) +: 16];
  endfunction

  always_comb begin
    mf_tap_wdata = '0;

    case (write_word)
      2'd0: begin
        mf_tap_wdata[7:0] = tag;
        mf_tap_wdata[20:8] = training[0];
        mf_tap_wdata[33:21] = training[1];
        mf_tap_wdata[46:34] = training[2];
        mf_tap_wdata[59:47] = training[3];
        mf_tap_wdata[63:60] = shift;
        mf_tap_wdata[70:64] = clip;
      end
      2'd1: begin
        mf_tap_wdata = {lag_words[1], lag_words[0]};
      end
      2'd2: begin
        for (int set = 0; set < 2; set++) begin
          mf_tap_wdata[16 * set +: 16] = tail(0, 0, 4 + set);
          mf_tap_wdata[64 + 16 * set +: 16] = tail(0, 1, 4 + set);
          mf_tap_wdata[128 + 16 * set +: 16] = tail(1, 0, 4 + set);
          mf_tap_wdata[192 + 16 * set +: 16] = tail(1, 1, 4 + set);
        end
        mf_tap_wdata[47:32] = r010;
        mf_tap_wdata[63:48] = tail_cross[63:48];
        mf_tap_wdata[111:96] = tail_cross[47:32];
        mf_tap_wdata[127:112] = tail_cross[31:16];
        mf_tap_wdata[175:160] = tail_cross[15:0];
      end
      default: begin
        for (int set = 0; set < 4; set++) begin
          mf_tap_wdata[16 * set +: 16] = tail(0, 0, set);
          mf_tap_wdata[64 + 16 * set +: 16] = tail(0, 1, set);
          mf_tap_wdata[128 + 16 * set +: 16] = tail(1, 0, set);
          mf_tap_wdata[192 + 16 * set +: 16] = tail(1, 1, set);
        end
      end
    endcase
  end

  // Symbol words: word n holds t^d[n - d] of both users for d = 0 to 3, so a
  // forward step finds in one word the tails that its deferred cost takes
  // from the four pairs it holds. The tails of earlier symbols wait in delay
  // lines, whose first entry takes the new symbol's tail before the write.
  // z goes to words 148 on, two symbols a word.
  logic [1:0][1:0][15:0] line1;
  logic [2:0][1:0][15:0] line2;
  logic [3:0][1:0][15:0] line3;
  logic [1:0][15:0]      z_even;
  logic                  tail_write;
  logic                  z_write;
  logic [7:0]            write_address;
  logic [127:0]          write_data;
  logic                  z_written;
  logic                  fill_buf;

  assign tail_write = result_valid && result.z && result.k == 3'd1;
  assign z_write = result_valid && result.z && result.k == 3'd0 && result.n[0];

  always_ff @(posedge clk) begin
    if (result_valid && result.z && result.k == 3'd4) begin
      line3 <= {line3[2:0], scaled};
    end

    if (result_valid && result.z && result.k == 3'd3) begin
      line2 <= {line2[1:0], scaled};
    end

    if (result_valid && result.z && result.k == 3'd2) begin
      line1 <= {line1[0], scaled};
    end

    if (result_valid && result.z && result.k == 3'd0) begin
      z_even <= scaled;
    end
  end

  always_comb begin
    if (tail_write) begin
      write_address = result.n;
      write_data = {line3[3][1], line2[2][1], line1[1][1], scaled[1],
                    line3[3][0], line2[2][0], line1[1][0], scaled[0]};
    end else begin
      write_address = 8'(SYMBOLS) + {1'b0, result.n[7:1]};
      write_data = {64'b0, scaled, z_even};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      z_written <= 1'b0;
    end else if (z_write && result.n == 8'(SYMBOLS - 1)) begin
      z_written <= 1'b1;
    end
  end

  // symbol buffers: written in turn, released in turn by the search
  logic read_buf;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_ce[b] = ((tail_write || z_write) && fill_buf == 1'(b)) || (srch_mf_rd && srch_mf_buf == 1'(b));
      ram_we[b] = (tail_write || z_write) && fill_buf == 1'(b);
      ram_addr[b] = ram_we[b] ? write_address : srch_mf_addr;
      ram_wdata[b] = write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (srch_mf_rd) begin
      read_buf <= srch_mf_buf;
    end
  end

  assign srch_mf_data = ram_rdata[read_buf];

  // burst control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_done) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (z_written && words_written) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign smp_release = drop_burst || state == DONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buf <= 1'b0;
      buffers_used <= 2'd0;
    end else begin
      if (state == DONE) begin
        fill_buf <= !fill_buf;
      end

      if (start && !srch_z_release) begin
        buffers_used <= buffers_used + 2'd1;
      end else if (srch_z_release && !start) begin
        buffers_used <= buffers_used - 2'd1;
      end
    end
  end

  // queue to the search
  logic       queue_buf [2];
  logic [1:0] queue_slot [2];
  logic       queue_read;
  logic       queue_write;
  logic [1:0] queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (state == DONE) begin
        queue_write <= !queue_write;
      end

      if (mfq_take) begin
        queue_read <= !queue_read;
      end

      if (state == DONE && !mfq_take) begin
        queue_count <= queue_count + 2'd1;
      end else if (mfq_take && state != DONE) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DONE) begin
      queue_buf[queue_write] <= fill_buf;
      queue_slot[queue_write] <= slot;
    end
  end

  assign mfq_valid = queue_count != 2'd0;
  assign mfq_buf = queue_buf[queue_read];
  assign mfq_slot = queue_slot[queue_read];

endmodule
