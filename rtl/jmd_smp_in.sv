// Sample ingest: frames the sample stream into two burst buffers, which are
// filled and released in turn so that the burst queue keeps arrival order.
// Each accepted beat waits in a holding register and is framed from there,
// so tready depends on registers only. A short burst keeps its length, and
// the read path returns zero past it.
module jmd_smp_in
  import jmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tlast,

  output logic        smp_valid,
  output logic        smp_buf,
  output logic [7:0]  smp_tag,
  input  logic        smp_release,

  input  logic        mf_smp_rd,
  input  logic        mf_smp_buf,
  input  logic [7:0]  mf_smp_addr,
  output logic [63:0] mf_smp_data,

  output logic [1:0]  ram_ce,
  output logic [1:0]  ram_we,
  output logic [7:0]  ram_addr  [2],
  output logic [63:0] ram_wdata [2],
  input  logic [63:0] ram_rdata [2],

  output logic        ev_burst_in,
  output logic [1:0]  ev_length_error
);

  typedef enum logic [1:0] {
    DISCARD,
    IDLE,
    RECORD
  } mode_t;

  mode_t       mode;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        fill_buf;
  logic        head_buf;
  logic [1:0]  full_count;
  logic [7:0]  beat_index;
  logic [7:0]  length [2];
  logic [7:0]  tag [2];

  logic hold_start;
  logic buffer_free;
  logic last_beat;

  assign hold_start = hold_data[63];
  assign buffer_free = full_count != 2'd2;
  assign last_beat = beat_index == 8'(SAMPLES - 1);

  // framing decision on the held beat
  logic       consume;
  logic       begin_record;
  logic       write_beat;
  logic       complete;
  logic [7:0] complete_length;
  mode_t      next_mode;

  always_comb begin
    consume = 1'b0;
    begin_record = 1'b0;
    write_beat = 1'b0;
    complete = 1'b0;
    complete_length = beat_index + 8'd1;
    next_mode = mode;

    if (hold_valid) begin
      if (mode == RECORD) begin
        if (hold_start) begin
          complete = 1'b1;
          complete_length = beat_index;
          next_mode = IDLE;
        end else begin
          consume = 1'b1;
          write_beat = 1'b1;

          if (hold_last) begin
            complete = 1'b1;
            next_mode = IDLE;
          end else if (last_beat) begin
            complete = 1'b1;
            next_mode = DISCARD;
          end
        end
      end else if (!hold_start) begin
        consume = 1'b1;
      end else if (buffer_free) begin
        consume = 1'b1;
        begin_record = 1'b1;
        write_beat = 1'b1;

        if (hold_last) begin
          complete = 1'b1;
          complete_length = 8'd1;
          next_mode = IDLE;
        end else begin
          next_mode = RECORD;
        end
      end
    end
  end

  // A beat that may open a record waits for a buffer that is free after this
  // cycle's completion, so no start beat is taken while both buffers are full.
  logic buffer_free_next;

  assign buffer_free_next = complete ? full_count == 2'd0 : buffer_free;
  assign s_axis_tready = run && (!hold_valid || consume) && (next_mode != IDLE || buffer_free_next);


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

  // framing state and burst queue
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= DISCARD;
      fill_buf <= 1'b0;
      head_buf <= 1'b0;
      full_count <= 2'd0;
    end else begin
      mode <= next_mode;

      if (complete) begin
        fill_buf <= !fill_buf;
      end

      if (smp_release) begin
        head_buf <= !head_buf;
      end

      if (complete && !smp_release) begin
        full_count <= full_count + 2'd1;
      end else if (smp_release && !complete) begin
        full_count <= full_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_record) begin
      beat_index <= 8'd1;
      tag[fill_buf] <= hold_data[55:48];
    end else if (write_beat) begin
      beat_index <= beat_index + 8'd1;
    end

    if (complete) begin
      length[fill_buf] <= complete_length;
    end
  end

  assign smp_valid = full_count != 2'd0;
  assign smp_buf = head_buf;
  assign smp_tag = tag[head_buf];

  // Events are taken at the handshake, where the counters expect them, and
  // not when the held beat is framed, which can be much later while the
  // start of a burst waits for a buffer. A record cut by a one-beat record
  // gives two length errors at one edge, and both are passed on together.
  logic       input_record;
  logic [7:0] input_beats;
  logic [1:0] input_errors;

  always_comb begin
    input_errors = 2'd0;

    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tdata[63]) begin
        input_errors = 2'(input_record) + 2'(s_axis_tlast);
      end else if (input_record && (s_axis_tlast || input_beats == 8'(SAMPLES - 1))) begin
        input_errors = 2'(!s_axis_tlast || input_beats != 8'(SAMPLES - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_record <= 1'b0;
      ev_burst_in <= 1'b0;
      ev_length_error <= 2'd0;
    end else begin
      ev_burst_in <= s_axis_tvalid && s_axis_tready && s_axis_tdata[63];
      ev_length_error <= input_errors;

      if (s_axis_tvalid && s_axis_tready && s_axis_tdata[63]) begin
        input_record <= !s_axis_tlast;
      end else if (s_axis_tvalid && s_axis_tready && (s_axis_tlast || input_beats == 8'(SAMPLES - 1))) begin
        input_record <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && s_axis_tdata[63]) begin
      input_beats <= 8'd1;
    end else if (s_axis_tvalid && s_axis_tready) begin
      input_beats <= input_beats + 8'd1;
    end
  end

  // RAM ports
  logic [7:0] write_addr;

  assign write_addr = begin_record ? 8'd0 : beat_index;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ram_ce[b] = (write_beat && fill_buf == 1'(b)) || (mf_smp_rd && mf_smp_buf == 1'(b));
      ram_we[b] = write_beat && fill_buf == 1'(b);
      ram_addr[b] = ram_we[b] ? write_addr : mf_smp_addr;
      ram_wdata[b] = hold_data;
    end
  end

  // read path, zero past the end of a short burst
  logic read_buf;
  logic read_inside;

  always_ff @(posedge clk) begin
    if (mf_smp_rd) begin
      read_buf <= mf_smp_buf;
      read_inside <= mf_smp_addr < length[mf_smp_buf];
    end
  end

  assign mf_smp_data = read_inside ? ram_rdata[read_buf] : 64'b0;

endmodule
