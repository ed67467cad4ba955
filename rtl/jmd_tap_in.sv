// Tap ingest: frames the tap stream into four slots of the tap RAM.
// A beat waits in a holding register until the RAM port is free, because the
// search and the matched filter have priority on the port. A short record is
// padded with zero words up to beat 9 before it joins the record queue.
// Slots join the queue in arrival order and are freed in any order.
module jmd_tap_in
  import jmd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,

  output logic         tap_valid,
  output logic [1:0]   tap_slot,
  output logic [7:0]   tap_tag,
  input  logic         tap_take,
  input  logic         mf_slot_free,
  input  logic [1:0]   mf_free_slot,
  input  logic         srch_slot_free,
  input  logic [1:0]   srch_free_slot,

  input  logic         mf_tap_req,
  input  logic         mf_tap_we,
  input  logic [5:0]   mf_tap_addr,
  input  logic [255:0] mf_tap_wdata,
  output logic         mf_tap_gnt,
  input  logic         srch_tap_req,
  input  logic [5:0]   srch_tap_addr,
  output logic         srch_tap_gnt,
  output logic [255:0] tap_rdata,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [5:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [255:0] ram_rdata,

  output logic         ev_record_in,
  output logic [1:0]   ev_length_error
);

  typedef enum logic [1:0] {
    DISCARD,
    IDLE,
    RECORD,
    FILL
  } mode_t;

  mode_t       mode;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic [3:0]  slot_busy;
  logic [1:0]  fill_slot;
  logic [3:0]  beat_index;
  logic [7:0]  tag [4];

  logic hold_start;
  logic last_beat;

  assign hold_start = hold_data[63];
  assign last_beat = beat_index == 4'(TAP_BEATS - 1);

  // lowest free slot
  logic       slot_free;
  logic [1:0] free_slot;

  always_comb begin
    slot_free = 1'b0;
    free_slot = 2'd0;

    for (int s = 3; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_free = 1'b1;
        free_slot = 2'(s);
      end
    end
  end

  // port arbitration: search, then matched filter, then ingest
  logic own_req;
  logic own_gnt;

  assign srch_tap_gnt = srch_tap_req;
  assign mf_tap_gnt = mf_tap_req && !srch_tap_req;
  assign own_gnt = own_req && !srch_tap_req && !mf_tap_req;

  // framing decision on the held beat
  logic       consume;
  logic       begin_record;
  logic       complete;
  logic [1:0] write_slot;
  mode_t      next_mode;

  always_comb begin
    own_req = 1'b0;
    consume = 1'b0;
    begin_record = 1'b0;
    complete = 1'b0;
    write_slot = fill_slot;
    next_mode = mode;

    case (mode)
      DISCARD, IDLE: begin
        if (hold_valid && !hold_start) begin
          consume = 1'b1;
        end else if (hold_valid && slot_free) begin
          own_req = 1'b1;
          write_slot = free_slot;

          if (own_gnt && hold_last) begin
            consume = 1'b1;
            begin_record = 1'b1;
            next_mode = FILL;
          end else if (own_gnt) begin
            consume = 1'b1;
            begin_record = 1'b1;
            next_mode = RECORD;
          end
        end
      end

      RECORD: begin
        if (hold_valid && hold_start) begin
          next_mode = FILL;
        end else if (hold_valid) begin
          own_req = 1'b1;

          if (own_gnt) begin
            consume = 1'b1;

            if (last_beat && hold_last) begin
              complete = 1'b1;
              next_mode = IDLE;
            end else if (last_beat) begin
              complete = 1'b1;
              next_mode = DISCARD;
            end else if (hold_last) begin
              next_mode = FILL;
            end
          end
        end
      end

      FILL: begin
        own_req = 1'b1;

        if (own_gnt && last_beat) begin
          complete = 1'b1;
          next_mode = IDLE;
        end
      end
    endcase
  end

  assign s_axis_tready = run && !hold_valid && (mode != IDLE || slot_free);


  // holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      hold_valid <= 1'b1;
    end else if (consume) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      hold_data <= s_axis_tdata;
      hold_last <= s_axis_tlast;
    end
  end

  // framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= DISCARD;
    end else begin
      mode <= next_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_record) begin
      fill_slot <= free_slot;
      beat_index <= 4'd1;
      tag[free_slot] <= hold_data[55:48];
    end else if (own_gnt) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  // slot ownership
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 4'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (begin_record && free_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if ((mf_slot_free && mf_free_slot == 2'(s)) || (srch_slot_free && srch_free_slot == 2'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // record queue
  logic [1:0] queue_slot [4];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (complete) begin
        queue_write <= queue_write + 2'd1;
      end

      if (tap_take) begin
        queue_read <= queue_read + 2'd1;
      end

      if (complete && !tap_take) begin
        queue_count <= queue_count + 3'd1;
      end else if (tap_take && !complete) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      queue_slot[queue_write] <= fill_slot;
    end
  end

  assign tap_valid = queue_count != 3'd0;
  assign tap_slot = queue_slot[queue_read];
  assign tap_tag = tag[tap_slot];

  // Events are taken at the handshake, where the counters expect them, and
  // not when the held beat is written, which waits for the RAM port and for
  // the zero fill. A record cut by a one-beat record gives two length errors
  // at one edge, and both are passed on together.
  logic       input_record;
  logic [3:0] input_beats;
  logic [1:0] input_errors;

  always_comb begin
    input_errors = 2'd0;

    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tdata[63]) begin
        input_errors = 2'(input_record) + 2'(s_axis_tlast);
      end else if (input_record && (s_axis_tlast || input_beats == 4'(TAP_BEATS - 1))) begin
        input_errors = 2'(!s_axis_tlast || input_beats != 4'(TAP_BEATS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_record <= 1'b0;
      ev_record_in <= 1'b0;
      ev_length_error <= 2'd0;
    end else begin
      ev_record_in <= s_axis_tvalid && s_axis_tready && s_axis_tdata[63];
      ev_length_error <= input_errors;

      if (s_axis_tvalid && s_axis_tready && s_axis_tdata[63]) begin
        input_record <= !s_axis_tlast;
      end else if (s_axis_tvalid && s_axis_tready && (s_axis_tlast || input_beats == 4'(TAP_BEATS - 1))) begin
        input_record <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && s_axis_tdata[63]) begin
      input_beats <= 4'd1;
    end else if (s_axis_tvalid && s_axis_tready) begin
      input_beats <= input_beats + 4'd1;
    end
  end

  // RAM port
  logic [63:0] own_data;
  logic [3:0]  own_word;

  assign own_data = mode == FILL ? 64'b0 : hold_data;
  assign own_word = mode == RECORD || mode == FILL ? beat_index : 4'd0;

  always_comb begin
    ram_ce = srch_tap_req || mf_tap_req || own_req;
    ram_we = 1'b0;
    ram_addr = {write_slot, own_word};
    ram_wdata = {192'b0, own_data};

    if (srch_tap_req) begin
      ram_addr = srch_tap_addr;
    end else if (mf_tap_req) begin
      ram_we = mf_tap_we;
      ram_addr = mf_tap_addr;
      ram_wdata = mf_tap_wdata;
    end else begin
      ram_we = own_req;
    end
  end

  assign tap_rdata = ram_rdata;

endmodule
