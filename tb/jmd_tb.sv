// JMD top-level self-checking testbench
module jmd_tb;
  import jmd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BURSTS = 64;
  localparam int INFO_WORDS = 4 + 3 * MAX_BURSTS;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCALE = 8'h04;
  localparam logic [7:0] ADDR_CLIP = 8'h08;
  localparam logic [7:0] ADDR_BURSTS_IN = 8'h10;
  localparam logic [7:0] ADDR_RECORDS_IN = 8'h14;
  localparam logic [7:0] ADDR_BURSTS_OUT = 8'h18;
  localparam logic [7:0] ADDR_LENGTH_ERRORS = 8'h1C;
  localparam logic [7:0] ADDR_DROPS = 8'h20;
  localparam logic [7:0] ADDR_SATURATIONS = 8'h24;
  localparam logic [7:0] ADDR_CLIPPED = 8'h28;

  localparam logic [31:0] SCALE_RESET = 32'h0000_0640;
  localparam logic [31:0] CLIP_RESET = 32'h0000_007F;

  localparam int READY_ON = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_OFF = 3;

  // design under test
  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;

  logic        s_axis_smp_tvalid;
  logic        s_axis_smp_tready;
  logic [63:0] s_axis_smp_tdata;
  logic        s_axis_smp_tlast;

  logic        s_axis_tap_tvalid;
  logic        s_axis_tap_tready;
  logic [63:0] s_axis_tap_tdata;
  logic        s_axis_tap_tlast;

  logic        m_axis_llr_tvalid;
  logic        m_axis_llr_tready;
  logic [31:0] m_axis_llr_tdata;
  logic [7:0]  m_axis_llr_tuser;
  logic        m_axis_llr_tlast;

  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  jmd dut (.*);

  // west sources, samples then taps
  logic        in_valid [2];
  logic [63:0] in_data  [2];
  logic        in_last  [2];

  assign s_axis_smp_tvalid = in_valid[0];
  assign s_axis_smp_tdata = in_data[0];
  assign s_axis_smp_tlast = in_last[0];
  assign s_axis_tap_tvalid = in_valid[1];
  assign s_axis_tap_tdata = in_data[1];
  assign s_axis_tap_tlast = in_last[1];

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // run state
  string      test_name;
  string      case_root;
  real        period_ns;
  longint     cycle;
  longint     watchdog_limit;
  int         errors;
  bit         finished;
  bit         reported;
  bit         watchdog_fired;
  int unsigned random_state;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%s cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      axi_clk = !axi_clk;
      core_clk = 1'b1;
      #(period_ns * 0.5ns);
      core_clk = 1'b0;
    end
  end

  // reference vectors
  logic [63:0] smp_mem   [MAX_BURSTS * SAMPLES];
  logic [63:0] tap_mem   [MAX_BURSTS * TAP_BEATS];
  logic [31:0] frame_mem [MAX_BURSTS];
  logic [31:0] out_main  [MAX_BURSTS * OUT_BEATS];
  logic [31:0] out_alt   [MAX_BURSTS * OUT_BEATS];
  logic [31:0] info_main [INFO_WORDS];
  logic [31:0] info_alt  [INFO_WORDS];
  int          burst_count;
  int          tag_burst [256];

  function automatic logic [31:0] info_word(int set, int position);
    return (set == 0) ? info_main[position] : info_alt[position];
  endfunction

  function automatic logic [31:0] reference_beat(int set, int index, int beat);
    return (set == 0) ? out_main[index * OUT_BEATS + beat] : out_alt[index * OUT_BEATS + beat];
  endfunction

  function automatic int file_tag(int index);
    return int'(info_main[4 + 3 * index][7:0]);
  endfunction

  // Every file is counted first because $readmemh only warns about a short one.
  function automatic int count_words(string path);
    int    fd;
    int    words;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    words = 0;
    while ($fgets(line, fd) > 0) begin
      int cut;
      bit in_word;
      cut = line.len();
      for (int i = 0; i + 1 < line.len(); i++) begin
        if (line[i] == "/" && line[i + 1] == "/") begin
          cut = i;
          break;
        end
      end
      in_word = 1'b0;
      for (int i = 0; i < cut; i++) begin
        bit blank;
        blank = line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r";
        if (!blank && !in_word) begin
          words++;
        end
        in_word = !blank;
      end
    end
    $fclose(fd);
    return words;
  endfunction

  function automatic bit file_holds(string path, int wanted);
    int words;
    words = count_words(path);
    if (words < 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    if (words != wanted) begin
      fail($sformatf("%s holds %0d words, expected %0d", path, words, wanted));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_set(string name, bit alt);
    string directory;
    int    words;
    int    count;
    directory = {case_root, "/", name};
    words = count_words({directory, "/info.hex"});
    if (words < 4) begin
      fail($sformatf("cannot read %s/info.hex", directory));
      return;
    end
    if (words > INFO_WORDS) begin
      fail($sformatf("%s/info.hex holds %0d words, more than the bench takes", directory, words));
      return;
    end
    if (alt) begin
      $readmemh({directory, "/info.hex"}, info_alt, 0, words - 1);
      count = int'(info_alt[0]);
    end else begin
      $readmemh({directory, "/info.hex"}, info_main, 0, words - 1);
      count = int'(info_main[0]);
    end
    if (count < 1 || count > MAX_BURSTS || words != 4 + 3 * count) begin
      fail($sformatf("%s/info.hex gives %0d bursts in %0d words", directory, count, words));
      return;
    end

    if (alt) begin
      if (count != burst_count) begin
        fail($sformatf("%s has %0d bursts, the main set %0d", name, count, burst_count));
        return;
      end
      if (!file_holds({directory, "/out.hex"}, count * OUT_BEATS)) begin
        return;
      end
      $readmemh({directory, "/out.hex"}, out_alt, 0, count * OUT_BEATS - 1);
      for (int i = 0; i < count; i++) begin
        if (info_alt[4 + 3 * i] != info_main[4 + 3 * i]) begin
          fail($sformatf("%s burst %0d tag differs from the main set", name, i));
        end
      end
      return;
    end

    burst_count = count;
    if (!file_holds({directory, "/smp.hex"}, count * SAMPLES)) begin
      return;
    end
    if (!file_holds({directory, "/tap.hex"}, count * TAP_BEATS)) begin
      return;
    end
    if (!file_holds({directory, "/frame.hex"}, count)) begin
      return;
    end
    if (!file_holds({directory, "/out.hex"}, count * OUT_BEATS)) begin
      return;
    end
    $readmemh({directory, "/smp.hex"}, smp_mem, 0, count * SAMPLES - 1);
    $readmemh({directory, "/tap.hex"}, tap_mem, 0, count * TAP_BEATS - 1);
    $readmemh({directory, "/frame.hex"}, frame_mem, 0, count - 1);
    $readmemh({directory, "/out.hex"}, out_main, 0, count * OUT_BEATS - 1);

    for (int i = 0; i < count; i++) begin
      logic [63:0] first_sample;
      logic [63:0] first_tap;
      first_sample = smp_mem[i * SAMPLES];
      first_tap = tap_mem[i * TAP_BEATS];
      if (!first_sample[63] || int'(first_sample[55:48]) != file_tag(i)) begin
        fail($sformatf("%s burst %0d: first sample beat %016h does not start tag %02h", name, i, first_sample, file_tag(i)));
      end
      if (!first_tap[63] || int'(first_tap[55:48]) != file_tag(i)) begin
        fail($sformatf("%s burst %0d: first tap beat %016h does not start tag %02h", name, i, first_tap, file_tag(i)));
      end
      for (int j = i + 1; j < count; j++) begin
        if (file_tag(i) == file_tag(j)) begin
          fail($sformatf("%s bursts %0d and %0d share tag %02h", name, i, j, file_tag(i)));
        end
      end
    end
    note($sformatf("loaded %s, %0d bursts", name, count));
  endtask

  // stream jobs
  typedef struct {
    int index;
    int tag;
    int first_beat;
    int beats;
    bit last;
    int gap_percent;
    int gap_longest;
    bit hold_last;
  } job_t;

  job_t smp_jobs [$];
  job_t tap_jobs [$];
  bit   driver_busy  [2];
  int   driver_index [2];
  int   driver_tag   [2];
  int   driver_beat  [2];
  bit     driver_holding [2];
  longint release_cycle  [2];

  function automatic int fresh_tag(int start);
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (start + i) & 255;
      if (tag_burst[tag] == -1) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void bind_tag(int tag, int index);
    if (tag_burst[tag] != -1 && tag_burst[tag] != index) begin
      fail($sformatf("bench reuses tag %02h for burst %0d and %0d", tag, tag_burst[tag], index));
    end
    tag_burst[tag] = index;
  endfunction

  // A stray record reserves its tag without binding it to a burst, and must never pair.
  function automatic void queue_job(int stream, int index, int tag, int beats, bit last, bit stray,
                                    int gap_percent = 0, int gap_longest = 1, bit hold_last = 1'b0);
    job_t job;
    job.index = index;
    job.tag = tag;
    job.first_beat = 0;
    job.beats = beats;
    job.last = last;
    job.gap_percent = gap_percent;
    job.gap_longest = gap_longest;
    job.hold_last = hold_last;
    if (!stray) begin
      bind_tag(tag, index);
    end else if (tag_burst[tag] == -1) begin
      tag_burst[tag] = -2;
    end
    if (stream == 0) begin
      smp_jobs.push_back(job);
    end else begin
      tap_jobs.push_back(job);
    end
  endfunction

  // Filler beats repeat the record's last beat without the start marker, so the stream discards them.
  function automatic void queue_filler(int stream, int index, int beats);
    job_t job;
    job.index = index;
    job.tag = -1;
    job.first_beat = (stream == 0) ? SAMPLES : TAP_BEATS;
    job.beats = beats;
    job.last = 1'b0;
    job.gap_percent = 0;
    job.gap_longest = 1;
    job.hold_last = 1'b0;
    if (stream == 0) begin
      smp_jobs.push_back(job);
    end else begin
      tap_jobs.push_back(job);
    end
  endfunction

  function automatic void queue_burst(int index, int tag, int gap_percent = 0, int gap_longest = 1);
    queue_job(0, index, tag, SAMPLES, 1'b1, 1'b0, gap_percent, gap_longest);
    queue_job(1, index, tag, TAP_BEATS, 1'b1, 1'b0, gap_percent, gap_longest);
  endfunction

  function automatic void queue_framed(int stream, int index, int tag, int gap_percent = 0, int gap_longest = 1);
    logic [31:0] frame;
    frame = frame_mem[index];
    if (stream == 0) begin
      queue_job(0, index, tag, int'(frame[7:0]), !frame[16], 1'b0, gap_percent, gap_longest);
    end else begin
      queue_job(1, index, tag, int'(frame[15:8]), !frame[17], 1'b0, gap_percent, gap_longest);
    end
  endfunction

  function automatic bit sent_whole(int index);
    logic [31:0] frame;
    frame = frame_mem[index];
    return int'(frame[7:0]) >= SAMPLES && int'(frame[15:8]) >= TAP_BEATS;
  endfunction

  // Beats past the record length repeat its last beat without the start marker.
  function automatic logic [63:0] beat_data(int stream, job_t job, int beat);
    logic [63:0] data;
    if (stream == 0) begin
      data = smp_mem[job.index * SAMPLES + ((beat < SAMPLES) ? beat : SAMPLES - 1)];
      if (job.tag >= 0) begin
        data[55:48] = job.tag[7:0];
      end
      if (beat >= SAMPLES) begin
        data[63] = 1'b0;
      end
    end else begin
      data = tap_mem[job.index * TAP_BEATS + ((beat < TAP_BEATS) ? beat : TAP_BEATS - 1)];
      if (beat == 0) begin
        data[55:48] = job.tag[7:0];
      end
      if (beat >= TAP_BEATS) begin
        data[63] = 1'b0;
      end
    end
    return data;
  endfunction

  function automatic bit stream_ready(int stream);
    return (stream == 0) ? s_axis_smp_tready : s_axis_tap_tready;
  endfunction

  function automatic int queued_jobs(int stream);
    return (stream == 0) ? smp_jobs.size() : tap_jobs.size();
  endfunction

  // A held last beat is offered at the negedge of its release cycle, so it transfers one edge later.
  task automatic send_job(int stream, job_t job);
    for (int beat = 0; beat < job.beats; beat++) begin
      if (job.gap_percent > 0 && random_below(100) < job.gap_percent) begin
        in_valid[stream] = 1'b0;
        repeat (1 + random_below(job.gap_longest)) @(negedge core_clk);
      end
      if (job.hold_last && beat == job.beats - 1) begin
        in_valid[stream] = 1'b0;
        driver_holding[stream] = 1'b1;
        while (release_cycle[stream] < 0 || cycle < release_cycle[stream]) begin
          @(negedge core_clk);
        end
        driver_holding[stream] = 1'b0;
        release_cycle[stream] = -1;
      end
      in_valid[stream] = 1'b1;
      in_data[stream] = beat_data(stream, job, job.first_beat + beat);
      in_last[stream] = job.last && beat == job.beats - 1;
      do begin
        @(posedge core_clk);
      end while (!stream_ready(stream));
      driver_beat[stream] = beat + 1;
      if (beat + 1 < job.beats) begin
        @(negedge core_clk);
      end
    end
  endtask

  task automatic run_driver(int stream);
    job_t job;
    forever begin
      @(negedge core_clk);
      if (queued_jobs(stream) == 0) begin
        in_valid[stream] = 1'b0;
        in_last[stream] = 1'b0;
        driver_busy[stream] = 1'b0;
      end else begin
        job = (stream == 0) ? smp_jobs.pop_front() : tap_jobs.pop_front();
        driver_busy[stream] = 1'b1;
        driver_index[stream] = job.index;
        driver_tag[stream] = job.tag;
        driver_beat[stream] = 0;
        send_job(stream, job);
      end
    end
  endtask

  initial begin
    in_valid[0] = 1'b0;
    in_data[0] = '0;
    in_last[0] = 1'b0;
    driver_busy[0] = 1'b0;
    driver_holding[0] = 1'b0;
    release_cycle[0] = -1;
    run_driver(0);
  end

  initial begin
    in_valid[1] = 1'b0;
    in_data[1] = '0;
    in_last[1] = 1'b0;
    driver_busy[1] = 1'b0;
    driver_holding[1] = 1'b0;
    release_cycle[1] = -1;
    run_driver(1);
  end

  // east sink
  int ready_mode;
  int ready_percent;

  function automatic void set_ready(int mode);
    ready_mode = mode;
    m_axis_llr_tready = mode == READY_ON;
  endfunction

  initial begin
    m_axis_llr_tready = 1'b0;
    forever begin
      @(negedge core_clk);
      case (ready_mode)
        READY_ON:     m_axis_llr_tready = 1'b1;
        READY_TOGGLE: m_axis_llr_tready = !m_axis_llr_tready;
        READY_RANDOM: m_axis_llr_tready = random_below(100) < ready_percent;
        default:      m_axis_llr_tready = 1'b0;
      endcase
    end
  end

  // port model
  typedef struct {
    int       tag;
    int       index;
    bit [1:0] sets;
  } expect_t;

  typedef struct {
    int       index;
    bit [1:0] matched;
  } result_t;

  bit [1:0] core_sync;
  bit [1:0] axi_sync;
  bit       core_armed;
  bit       axi_armed;
  bit       core_window_before;
  bit       axi_window_before;
  longint   core_release_cycle;
  longint   axi_release_cycle;

  bit       frame_active [2];
  int       frame_count  [2];
  int       frame_tag    [2];
  int       records_begun [2];
  longint   first_transfer [2];
  int       length_errors;
  longint   length_error_cycles [$];
  int       drops;
  int       smp_done [$];
  int       tap_done [$];

  expect_t  expected [$];
  result_t  results [$];
  longint   tlast_cycles [$];
  bit [1:0] sets_now;
  int       set_first;
  int       set_second;
  bit       switched;

  bit       out_active;
  int       out_beat;
  bit       out_known;
  expect_t  out_expect;
  int       out_tag;
  bit [1:0] out_mismatch;
  int       out_reports;
  string    out_first_mismatch [2];

  bit       llr_held;
  logic [40:0] llr_held_beat;
  bit       b_held;
  logic [1:0] b_held_resp;
  bit       r_held;
  logic [33:0] r_held_beat;

  longint   aw_cycle;
  longint   ar_cycle;
  int       ar_count;
  int       b_count;
  int       reads_open;
  int       addresses_open;
  int       data_open;

  // pairing
  function automatic void add_expected(int tag);
    expect_t entry;
    entry.tag = tag;
    entry.index = tag_burst[tag];
    entry.sets = sets_now;
    expected.push_back(entry);
  endfunction

  function automatic void allow_pending(bit [1:0] sets);
    foreach (expected[i]) begin
      expected[i].sets = expected[i].sets | sets;
    end
  endfunction

  function automatic void pair_records();
    while (smp_done.size() > 0 && tap_done.size() > 0) begin
      int distance;
      distance = (tap_done[0] - smp_done[0]) & 255;
      if (distance == 0) begin
        add_expected(smp_done[0]);
        void'(smp_done.pop_front());
        void'(tap_done.pop_front());
      end else if (distance < 128) begin
        drops++;
        void'(smp_done.pop_front());
      end else begin
        drops++;
        void'(tap_done.pop_front());
      end
    end
  endfunction

  // record framing
  function automatic void end_record(int stream, int tag, bit length_error);
    frame_active[stream] = 1'b0;
    if (length_error) begin
      length_errors++;
      length_error_cycles.push_back(cycle);
    end
    if (stream == 0) begin
      smp_done.push_back(tag);
    end else begin
      tap_done.push_back(tag);
    end
    pair_records();
  endfunction

  function automatic void frame_beat(int stream, logic [63:0] data, logic last);
    int limit;
    limit = (stream == 0) ? SAMPLES : TAP_BEATS;
    if (data[63]) begin
      if (frame_active[stream]) begin
        end_record(stream, frame_tag[stream], 1'b1);
      end
      frame_active[stream] = 1'b1;
      frame_count[stream] = 0;
      frame_tag[stream] = int'(data[55:48]);
      records_begun[stream]++;
    end
    if (!frame_active[stream]) begin
      return;
    end
    frame_count[stream]++;
    if (last) begin
      end_record(stream, frame_tag[stream], frame_count[stream] != limit);
    end else if (frame_count[stream] == limit) begin
      end_record(stream, frame_tag[stream], 1'b1);
    end
  endfunction

  function automatic void core_reset_model();
    frame_active[0] = 1'b0;
    frame_active[1] = 1'b0;
    records_begun[0] = 0;
    records_begun[1] = 0;
    first_transfer[0] = -1;
    first_transfer[1] = -1;
    length_errors = 0;
    length_error_cycles.delete();
    drops = 0;
    smp_done.delete();
    tap_done.delete();
    tlast_cycles.delete();
    results.delete();
    expected.delete();
    if (out_active) begin
      out_active = 1'b0;
      note($sformatf("burst tag %02h cut by core reset after %0d beats", out_tag, out_beat));
    end
  endfunction

  // soft-bit stream
  function automatic void finish_burst();
    bit [1:0] matched;
    result_t  result;
    out_active = 1'b0;
    if (!out_known) begin
      return;
    end
    matched = out_expect.sets & ~out_mismatch;
    if (matched == 2'b00) begin
      if (out_expect.sets == 2'b11) begin
        fail($sformatf("burst tag %02h matches neither register set: %s; %s", out_tag,
                       out_first_mismatch[0], out_first_mismatch[1]));
      end
      return;
    end
    if (set_first != set_second) begin
      if (matched == (2'b01 << set_second)) begin
        switched = 1'b1;
      end else if (switched && matched == (2'b01 << set_first)) begin
        fail($sformatf("burst tag %02h uses the old register values after a burst used the new ones", out_tag));
      end
    end
    result.index = out_expect.index;
    result.matched = matched;
    results.push_back(result);
  endfunction

  function automatic void output_beat();
    int tag;
    tag = int'(m_axis_llr_tuser);
    if (!out_active) begin
      out_active = 1'b1;
      out_beat = 0;
      out_tag = tag;
      out_mismatch = 2'b00;
      out_reports = 0;
      out_first_mismatch[0] = "";
      out_first_mismatch[1] = "";
      out_known = expected.size() > 0 && expected[0].tag == tag;
      if (out_known) begin
        out_expect = expected.pop_front();
      end else begin
        if (expected.size() > 0) begin
          fail($sformatf("burst tag %02h arrived, the next burst due is tag %02h", tag, expected[0].tag));
        end else begin
          fail($sformatf("burst tag %02h arrived, no burst is due", tag));
        end
      end
      if (out_known && out_expect.index < 0) begin
        fail($sformatf("burst tag %02h came from a record that must not pair", tag));
        out_known = 1'b0;
      end
    end

    if (tag != out_tag) begin
      fail($sformatf("burst tag %02h beat %0d carries tuser %02h", out_tag, out_beat, tag));
    end
    if (m_axis_llr_tlast != (out_beat == OUT_BEATS - 1)) begin
      fail($sformatf("burst tag %02h beat %0d has tlast %0d", out_tag, out_beat, m_axis_llr_tlast));
    end

    if (out_known) begin
      for (int set = 0; set < 2; set++) begin
        logic [31:0] want;
        if (!out_expect.sets[set]) begin
          continue;
        end
        want = reference_beat(set, out_expect.index, out_beat);
        if (m_axis_llr_tdata !== want) begin
          if (!out_mismatch[set]) begin
            out_first_mismatch[set] = $sformatf("set %0d beat %0d expected %08h got %08h", set, out_beat, want,
                                                m_axis_llr_tdata);
          end
          out_mismatch[set] = 1'b1;
          if (out_expect.sets != 2'b11 && out_reports < 4) begin
            out_reports++;
            fail($sformatf("burst tag %02h beat %0d: expected %08h got %08h", out_tag, out_beat, want,
                           m_axis_llr_tdata));
          end
        end
      end
    end

    out_beat++;
    if (m_axis_llr_tlast) begin
      tlast_cycles.push_back(cycle);
    end
    if (m_axis_llr_tlast || out_beat == OUT_BEATS) begin
      finish_burst();
    end
  endfunction

  // edges of each domain, where test mode bypasses the synchronisers
  function automatic void core_edge();
    bit window;
    bit smp_transfer;
    bit tap_transfer;
    bit llr_transfer;
    window = test_mode ? !core_rst_n : !core_sync[1];
    core_sync = {core_sync[0], core_rst_n};
    if (window && !core_armed) begin
      core_armed = 1'b1;
    end
    if (!core_armed) begin
      return;
    end

    if (window && !core_window_before) begin
      core_reset_model();
    end
    if (!window && core_window_before) begin
      core_release_cycle = cycle;
    end
    core_window_before = window;

    smp_transfer = in_valid[0] && s_axis_smp_tready;
    tap_transfer = in_valid[1] && s_axis_tap_tready;
    llr_transfer = m_axis_llr_tvalid && m_axis_llr_tready;

    if (window) begin
      if (s_axis_smp_tready || s_axis_tap_tready || m_axis_llr_tvalid) begin
        fail($sformatf("core in reset: smp tready %0d tap tready %0d llr tvalid %0d",
                       s_axis_smp_tready, s_axis_tap_tready, m_axis_llr_tvalid));
      end
      llr_held = 1'b0;
      return;
    end

    if (llr_held) begin
      if (!m_axis_llr_tvalid) begin
        fail("llr tvalid withdrawn before its transfer");
      end else if ({m_axis_llr_tlast, m_axis_llr_tuser, m_axis_llr_tdata} !== llr_held_beat) begin
        fail($sformatf("llr beat changed while stalled: %011h became %011h", llr_held_beat,
                       {m_axis_llr_tlast, m_axis_llr_tuser, m_axis_llr_tdata}));
      end
    end
    llr_held = m_axis_llr_tvalid && !m_axis_llr_tready;
    llr_held_beat = {m_axis_llr_tlast, m_axis_llr_tuser, m_axis_llr_tdata};

    for (int stream = 0; stream < 2; stream++) begin
      if ((stream == 0) ? smp_transfer : tap_transfer) begin
        if (first_transfer[stream] < 0) begin
          first_transfer[stream] = cycle;
        end
        frame_beat(stream, in_data[stream], in_last[stream]);
      end
    end
    if (llr_transfer) begin
      output_beat();
    end
  endfunction

  function automatic void axi_edge();
    bit window;
    window = test_mode ? !axi_rst_n : !axi_sync[1];
    axi_sync = {axi_sync[0], axi_rst_n};
    if (window && !axi_armed) begin
      axi_armed = 1'b1;
    end
    if (!axi_armed) begin
      return;
    end
    if (!window && axi_window_before) begin
      axi_release_cycle = cycle;
    end
    axi_window_before = window;

    if (window) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail($sformatf("AXI in reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
      b_held = 1'b0;
      r_held = 1'b0;
      reads_open = 0;
      addresses_open = 0;
      data_open = 0;
      return;
    end

    // A response answers a request accepted at an earlier edge: read data follows an address
    // handshake, and a write response follows both the address and the data handshakes.
    if (s_axil_rvalid && reads_open == 0) begin
      fail($sformatf("rvalid with no read accepted (rdata %08h)", s_axil_rdata));
    end
    if (s_axil_bvalid && (addresses_open == 0 || data_open == 0)) begin
      fail($sformatf("bvalid with %0d write addresses and %0d write data accepted", addresses_open, data_open));
    end
    if (s_axil_arvalid && s_axil_arready) begin
      reads_open++;
    end
    if (s_axil_rvalid && s_axil_rready && reads_open > 0) begin
      reads_open--;
    end
    if (s_axil_awvalid && s_axil_awready) begin
      addresses_open++;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      data_open++;
    end
    if (s_axil_bvalid && s_axil_bready && addresses_open > 0 && data_open > 0) begin
      addresses_open--;
      data_open--;
    end

    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready != s_axil_wready) begin
      fail($sformatf("awready %0d and wready %0d differ", s_axil_awready, s_axil_wready));
    end
    if (s_axil_awvalid && s_axil_awready) begin
      aw_cycle = cycle;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      ar_cycle = cycle;
      ar_count++;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      b_count++;
    end
    if (s_axil_bvalid && s_axil_bready && s_axil_bresp != 2'b00) begin
      fail($sformatf("write response %0d", s_axil_bresp));
    end
    if (s_axil_rvalid && s_axil_rready && s_axil_rresp != 2'b00) begin
      fail($sformatf("read response %0d", s_axil_rresp));
    end

    if (b_held && (!s_axil_bvalid || s_axil_bresp !== b_held_resp)) begin
      fail("bvalid or bresp changed before the response transferred");
    end
    if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held_beat)) begin
      fail("rvalid, rdata or rresp changed before the read data transferred");
    end
    b_held = s_axil_bvalid && !s_axil_bready;
    b_held_resp = s_axil_bresp;
    r_held = s_axil_rvalid && !s_axil_rready;
    r_held_beat = {s_axil_rresp, s_axil_rdata};
  endfunction

  // axi_clk changes before core_clk rises, and a high axi_clk here marks a common rising edge.
  always @(posedge core_clk) begin
    if (!finished) begin
      cycle++;
      core_edge();
      if (axi_clk) begin
        axi_edge();
      end
      if (cycle == watchdog_limit) begin
        fail($sformatf("watchdog: %0d bursts still due, sample jobs %0d, tap jobs %0d",
                       expected.size(), smp_jobs.size(), tap_jobs.size()));
        if (expected.size() > 0) begin
          note($sformatf("next due burst tag %02h", expected[0].tag));
        end
        watchdog_fired = 1'b1;
        finished = 1'b1;
      end
    end
  end

  // AXI4-Lite master
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           bit hold_response = 1'b0);
    bit address_done;
    bit data_done;
    int waited;
    @(negedge core_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = !hold_response;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axil_awready) begin
        address_done = 1'b1;
      end
      if (s_axil_wready) begin
        data_done = 1'b1;
      end
      @(negedge core_clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      waited++;
      if (waited > 64) begin
        fail($sformatf("write to %02h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("no write response for %02h", address));
        return;
      end
    end while (!s_axil_bvalid);
    if (!hold_response) begin
      @(negedge core_clk);
      s_axil_bready = 1'b0;
    end
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output longint handshake);
    int waited;
    int count_before;
    count_before = ar_count;
    @(negedge core_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    data = '0;
    handshake = -1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("read of %02h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end while (!s_axil_arready);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    if (ar_count != count_before + 1) begin
      fail($sformatf("read of %02h: %0d address handshakes seen", address, ar_count - count_before));
    end
    handshake = ar_cycle;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("no read data for %02h", address));
        return;
      end
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    @(negedge core_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    longint      handshake;
    axi_read(address, data, handshake);
    if (data !== want) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, want));
    end
  endtask

  function automatic logic [31:0] scale_of(int set);
    logic [31:0] gain;
    logic [31:0] shift;
    gain = info_word(set, 1);
    shift = info_word(set, 2);
    return {20'h0, shift[3:0], gain[7:0]};
  endfunction

  function automatic logic [31:0] clip_of(int set);
    logic [31:0] clip;
    clip = info_word(set, 3);
    return {25'h0, clip[6:0]};
  endfunction

  task automatic program_registers(int set);
    if (scale_of(set) != SCALE_RESET) begin
      axi_write(ADDR_SCALE, scale_of(set));
    end
    if (clip_of(set) != CLIP_RESET) begin
      axi_write(ADDR_CLIP, clip_of(set));
    end
    expect_register(ADDR_SCALE, scale_of(set), "programmed SCALE");
    expect_register(ADDR_CLIP, clip_of(set), "programmed CLIP");
  endtask

  // common run steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit drained();
    return smp_jobs.size() == 0 && tap_jobs.size() == 0 && !driver_busy[0] && !driver_busy[1] &&
           expected.size() == 0 && !out_active;
  endfunction

  task automatic wait_drained();
    while (!drained()) begin
      @(negedge core_clk);
    end
    wait_cycles(200);
    if (out_active || expected.size() > 0) begin
      fail("output still running after the last due burst");
    end
  endtask

  task automatic wait_bursts_out(int count);
    while (tlast_cycles.size() < count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(6);
  endtask

  task automatic pulse_core_reset(int length);
    core_rst_n = 1'b0;
    wait_cycles(length);
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  function automatic void use_sets(int first, int second);
    set_first = first;
    set_second = second;
    sets_now = 2'b01 << first;
    switched = 1'b0;
  endfunction

  // The counters are checked against every switch point between the register sets that the
  // matched bursts allow, because a burst can match both sets.
  function automatic bit sums_agree(logic [31:0] saturations, logic [31:0] clipped, output longint want_saturations,
                                    output longint want_clipped);
    want_saturations = -1;
    want_clipped = -1;
    for (int k = 0; k <= results.size(); k++) begin
      bit     usable;
      longint saturation_sum;
      longint clipped_sum;
      usable = 1'b1;
      saturation_sum = 0;
      clipped_sum = 0;
      foreach (results[i]) begin
        int set;
        set = (i < k) ? set_first : set_second;
        if (!results[i].matched[set]) begin
          usable = 1'b0;
          break;
        end
        saturation_sum += longint'(info_word(set, 4 + 3 * results[i].index + 1));
        clipped_sum += longint'(info_word(set, 4 + 3 * results[i].index + 2));
      end
      if (!usable) begin
        continue;
      end
      want_saturations = saturation_sum;
      want_clipped = clipped_sum;
      if (saturation_sum[31:0] == saturations && clipped_sum[31:0] == clipped) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_counters();
    logic [31:0] value [7];
    longint      handshake;
    longint      want_saturations;
    longint      want_clipped;
    wait_cycles(64);
    axi_read(ADDR_BURSTS_IN, value[0], handshake);
    axi_read(ADDR_RECORDS_IN, value[1], handshake);
    axi_read(ADDR_BURSTS_OUT, value[2], handshake);
    axi_read(ADDR_LENGTH_ERRORS, value[3], handshake);
    axi_read(ADDR_DROPS, value[4], handshake);
    axi_read(ADDR_SATURATIONS, value[5], handshake);
    axi_read(ADDR_CLIPPED, value[6], handshake);
    if (value[0] != records_begun[0]) begin
      fail($sformatf("BURSTS_IN %0d, expected %0d", value[0], records_begun[0]));
    end
    if (value[1] != records_begun[1]) begin
      fail($sformatf("RECORDS_IN %0d, expected %0d", value[1], records_begun[1]));
    end
    if (value[2] != tlast_cycles.size()) begin
      fail($sformatf("BURSTS_OUT %0d, expected %0d", value[2], tlast_cycles.size()));
    end
    if (value[3] != length_errors) begin
      fail($sformatf("LENGTH_ERRORS %0d, expected %0d", value[3], length_errors));
    end
    if (value[4] != drops) begin
      fail($sformatf("DROPS %0d, expected %0d", value[4], drops));
    end
    if (!sums_agree(value[5], value[6], want_saturations, want_clipped)) begin
      fail($sformatf("SATURATIONS %0d CLIPPED %0d, expected %0d and %0d", value[5], value[6], want_saturations,
                     want_clipped));
    end
    note($sformatf("counters: in %0d records %0d out %0d length errors %0d drops %0d saturations %0d clipped %0d",
                   value[0], value[1], value[2], value[3], value[4], value[5], value[6]));
  endtask

  task automatic start_traffic(string main_set, string alt_set = "");
    load_set(main_set, 1'b0);
    if (alt_set != "") begin
      load_set(alt_set, 1'b1);
    end
    if (errors > 0) begin
      end_test();
    end
    power_up();
  endtask

  // runs
  task automatic run_workload();
    longint longest;
    longint shortest;
    watchdog_limit = 40000;
    start_traffic("nominal");
    program_registers(0);
    for (int i = 0; i < burst_count; i++) begin
      queue_framed(0, i, file_tag(i));
      queue_framed(1, i, file_tag(i));
    end
    wait_drained();

    // The last interval is left out, as the inputs no longer run ahead of it.
    if (tlast_cycles.size() < 8) begin
      fail($sformatf("%0d bursts out, too few to measure", tlast_cycles.size()));
    end else begin
      longest = 0;
      shortest = cycle;
      for (int i = 4; i < tlast_cycles.size() - 1; i++) begin
        longint interval;
        interval = tlast_cycles[i] - tlast_cycles[i - 1];
        longest = (interval > longest) ? interval : longest;
        shortest = (interval < shortest) ? interval : shortest;
      end
      note($sformatf("steady burst interval %0d to %0d cycles", shortest, longest));
      for (int i = 1; i < tlast_cycles.size(); i++) begin
        note($sformatf("burst %0d ends %0d cycles after burst %0d", i + 1, tlast_cycles[i] - tlast_cycles[i - 1], i));
      end
      $display("FIGURE cycles_per_burst %0d", longest);
      if (longest > 1021) begin
        fail($sformatf("a burst every %0d cycles, more than 1021", longest));
      end
    end
    check_counters();
  endtask

  bit poll_running;
  int polls;

  // A counter read returns the events at core edges before the edge of its handshake.
  function automatic int events_before(longint cycles [$], longint handshake);
    int count;
    count = 0;
    foreach (cycles[i]) begin
      if (cycles[i] < handshake) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic poll_bursts_out();
    logic [31:0] value;
    longint      handshake;
    int          want;
    while (poll_running) begin
      axi_read(ADDR_BURSTS_OUT, value, handshake);
      want = events_before(tlast_cycles, handshake);
      if (value != want) begin
        fail($sformatf("BURSTS_OUT read at cycle %0d gives %0d, expected %0d", handshake, value, want));
      end
      polls++;
    end
  endtask

  task automatic run_east_backpressure();
    watchdog_limit = 40000;
    start_traffic("nominal");
    program_registers(0);
    set_ready(READY_TOGGLE);
    for (int i = 0; i < burst_count; i++) begin
      queue_burst(i, file_tag(i));
    end
    poll_running = 1'b1;
    polls = 0;
    fork
      poll_bursts_out();
    join_none

    wait_bursts_out(3);
    set_ready(READY_ON);
    while (!(out_active && out_beat >= 20)) begin
      @(negedge core_clk);
    end
    set_ready(READY_OFF);
    note($sformatf("stall inside burst tag %02h", out_tag));
    wait_cycles(3000);
    set_ready(READY_ON);

    wait_bursts_out(6);
    set_ready(READY_OFF);
    note("stall at a burst boundary");
    wait_cycles(3000);
    ready_percent = 40;
    ready_mode = READY_RANDOM;
    wait_drained();

    poll_running = 1'b0;
    wait_cycles(40);
    note($sformatf("BURSTS_OUT polled %0d times", polls));
    check_counters();
  endtask

  task automatic run_west_pause();
    watchdog_limit = 40000;
    start_traffic("nominal");
    program_registers(0);
    for (int i = 0; i < 6; i++) begin
      queue_job(1, i, file_tag(i), TAP_BEATS, 1'b1, 1'b0, 30, 6);
    end
    wait_cycles(1500);
    if (tap_done.size() != 4 || records_begun[1] != 4) begin
      fail($sformatf("%0d tap records taken and %0d complete while no burst came, expected 4", records_begun[1],
                     tap_done.size()));
    end

    for (int i = 0; i < burst_count; i++) begin
      queue_job(0, i, file_tag(i), SAMPLES, 1'b1, 1'b0, 25, 8);
    end
    while (records_begun[0] < 8) begin
      @(negedge core_clk);
    end
    wait_cycles(1500);
    if (smp_done.size() != 2 || records_begun[0] != 8) begin
      fail($sformatf("%0d sample bursts begun and %0d waiting while no record came, expected 8 and 2, with %0d beats of burst %0d taken",
                     records_begun[0], smp_done.size(), driver_beat[0], driver_index[0]));
    end
    for (int i = 6; i < burst_count; i++) begin
      queue_job(1, i, file_tag(i), TAP_BEATS, 1'b1, 1'b0, 40, 12);
    end
    wait_drained();
    check_counters();
  endtask

  // A burst sent whole keeps its content when sent again with plain framing. It closes the
  // records before it and leaves nothing waiting.
  // LENGTH_ERRORS read over and over, each read against the errors at core edges before its handshake
  bit     length_poll_running;
  longint length_reads [$];

  task automatic poll_length_errors();
    logic [31:0] value;
    longint      handshake;
    int          want;
    while (length_poll_running) begin
      axi_read(ADDR_LENGTH_ERRORS, value, handshake);
      if (handshake < 0) begin
        continue;
      end
      want = events_before(length_error_cycles, handshake);
      if (value != want) begin
        fail($sformatf("LENGTH_ERRORS read at cycle %0d gives %0d, expected %0d", handshake, value, want));
      end
      length_reads.push_back(handshake);
    end
  endtask

  function automatic int errors_at(longint edge_cycle);
    int count;
    count = 0;
    foreach (length_error_cycles[i]) begin
      if (length_error_cycles[i] == edge_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit read_at(longint edge_cycle);
    foreach (length_reads[i]) begin
      if (length_reads[i] == edge_cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Both streams end an open record with a one-beat record at one edge, four length errors there,
  // and LENGTH_ERRORS is read at the edge before it and at the edge after it. The one-beat records
  // are held and released at one cycle, set from the poll's period, so that a read falls there.
  // Then each stream sends a run of one-beat records after a record left open, read throughout.
  task automatic length_edges(int open_burst, int single_burst, inout int tag);
    logic [31:0] open_frame;
    logic [31:0] single_frame;
    longint      period;
    longint      handshake;
    longint      error_edge;
    longint      run_first;
    longint      run_last;
    int          open_tag;
    int          single_tag;
    int          errors_before;
    bit          read_inside;
    open_frame = frame_mem[open_burst];
    single_frame = frame_mem[single_burst];
    if (!open_frame[16] || !open_frame[17] || single_frame[7:0] != 8'd1 || single_frame[15:8] != 8'd1 ||
        single_frame[17:16] != 2'b00) begin
      fail($sformatf("bursts %0d and %0d of the length set are not an open record and a one-beat record",
                     open_burst, single_burst));
      return;
    end

    length_poll_running = 1'b1;
    length_reads.delete();
    fork
      poll_length_errors();
    join_none
    while (length_reads.size() < 3) begin
      @(negedge core_clk);
    end
    period = length_reads[2] - length_reads[1];
    note($sformatf("LENGTH_ERRORS read every %0d cycles", period));

    // the read falls one edge after the errors, then one edge before them
    for (int offset = 1; offset >= -1; offset -= 2) begin
      open_tag = fresh_tag(tag + 1);
      queue_job(0, open_burst, open_tag, int'(open_frame[7:0]), 1'b0, 1'b0);
      queue_job(1, open_burst, open_tag, int'(open_frame[15:8]), 1'b0, 1'b0);
      single_tag = fresh_tag(open_tag + 1);
      queue_job(0, single_burst, single_tag, 1, 1'b1, 1'b0, 0, 1, 1'b1);
      queue_job(1, single_burst, single_tag, 1, 1'b1, 1'b0, 0, 1, 1'b1);
      tag = single_tag;
      while (!driver_holding[0] || !driver_holding[1]) begin
        @(negedge core_clk);
      end
      wait_cycles(8);
      handshake = length_reads[length_reads.size() - 1];
      while (length_reads[length_reads.size() - 1] == handshake) begin
        @(negedge core_clk);
      end
      // released at cycle R, the beats transfer at edge R + 1
      error_edge = length_reads[length_reads.size() - 1] + 2 * period - offset;
      release_cycle[0] = error_edge - 1;
      release_cycle[1] = error_edge - 1;
      errors_before = length_error_cycles.size();
      while (driver_holding[0] || driver_holding[1]) begin
        @(negedge core_clk);
      end
      wait_drained();
      if (length_error_cycles.size() != errors_before + 4 || errors_at(error_edge) != 4) begin
        fail($sformatf("one-beat records released for edge %0d give %0d length errors there, %0d in all, expected 4",
                       error_edge, errors_at(error_edge), length_error_cycles.size() - errors_before));
      end
      if (!read_at(error_edge + offset)) begin
        fail($sformatf("no LENGTH_ERRORS read at edge %0d, %0d from the four errors", error_edge + offset, offset));
      end
      note($sformatf("four length errors at edge %0d, read at edge %0d", error_edge, error_edge + offset));
    end

    // a run of one-beat records after a record left open
    open_tag = fresh_tag(tag + 1);
    queue_job(0, open_burst, open_tag, int'(open_frame[7:0]), 1'b0, 1'b0);
    queue_job(1, open_burst, open_tag, int'(open_frame[15:8]), 1'b0, 1'b0);
    tag = open_tag;
    errors_before = length_error_cycles.size();
    for (int i = 0; i < 4; i++) begin
      single_tag = fresh_tag(tag + 1);
      queue_job(0, single_burst, single_tag, 1, 1'b1, 1'b0);
      queue_job(1, single_burst, single_tag, 1, 1'b1, 1'b0);
      tag = single_tag;
    end
    wait_drained();
    if (length_error_cycles.size() != errors_before + 10) begin
      fail($sformatf("a run of four one-beat records after an open record gives %0d length errors, expected 10",
                     length_error_cycles.size() - errors_before));
    end else begin
      run_first = length_error_cycles[errors_before];
      run_last = length_error_cycles[length_error_cycles.size() - 1];
      read_inside = 1'b0;
      foreach (length_reads[i]) begin
        if (length_reads[i] > run_first && length_reads[i] <= run_last) begin
          read_inside = 1'b1;
        end
      end
      if (!read_inside) begin
        fail($sformatf("no LENGTH_ERRORS read inside the run, edges %0d to %0d", run_first, run_last));
      end
      note($sformatf("run of one-beat records: length errors at edges %0d to %0d", run_first, run_last));
    end
    length_poll_running = 1'b0;
    wait_cycles(40);
    note($sformatf("LENGTH_ERRORS read %0d times", length_reads.size()));
  endtask

  task automatic run_length();
    int          tag;
    int          whole;
    int          whole_tag [3];
    logic [31:0] frame;
    watchdog_limit = 60000;
    start_traffic("length");
    program_registers(0);
    whole = -1;
    for (int i = 0; i < burst_count; i++) begin
      if (whole < 0 && sent_whole(i)) begin
        whole = i;
      end
    end
    if (whole < 0) begin
      fail("the length set has no burst sent whole");
      end_test();
    end

    for (int i = 0; i < burst_count; i++) begin
      queue_framed(0, i, file_tag(i));
      queue_framed(1, i, file_tag(i));
    end
    tag = fresh_tag(file_tag(burst_count - 1) + 1);
    queue_burst(whole, tag);
    wait_drained();
    if (length_errors == 0) begin
      fail("the length set caused no length error");
    end
    note($sformatf("%0d length errors sent", length_errors));

    // Inverting every tlast flag keeps each record's content and moves its end.
    for (int i = 0; i < burst_count; i++) begin
      tag = fresh_tag(tag + 1);
      frame = frame_mem[i];
      queue_job(0, i, tag, int'(frame[7:0]), frame[16], 1'b0);
      queue_job(1, i, tag, int'(frame[15:8]), frame[17], 1'b0);
    end
    tag = fresh_tag(tag + 1);
    queue_burst(whole, tag);
    wait_drained();

    // beats discarded while the burst queue is full
    for (int i = 0; i < 3; i++) begin
      tag = fresh_tag(tag + 1);
      whole_tag[i] = tag;
    end
    queue_job(0, whole, whole_tag[0], SAMPLES, 1'b1, 1'b0);
    queue_filler(0, whole, 2);
    queue_job(0, whole, whole_tag[1], SAMPLES, 1'b0, 1'b0);
    queue_filler(0, whole, 6);
    queue_job(0, whole, whole_tag[2], SAMPLES + 8, 1'b1, 1'b0);
    wait_cycles(800);
    if (smp_done.size() != 2 || driver_tag[0] != whole_tag[2]) begin
      fail($sformatf("filler not taken while the burst queue is full: %0d bursts wait, tag %0d at beat %0d",
                     smp_done.size(), driver_tag[0], driver_beat[0]));
    end
    queue_job(1, whole, whole_tag[0], TAP_BEATS, 1'b1, 1'b0);
    queue_filler(1, whole, 2);
    queue_job(1, whole, whole_tag[1], TAP_BEATS, 1'b0, 1'b0);
    queue_filler(1, whole, 3);
    queue_job(1, whole, whole_tag[2], TAP_BEATS + 2, 1'b1, 1'b0);
    wait_drained();
    check_counters();

    tag = whole_tag[2];
    length_edges(burst_count - 2, burst_count - 1, tag);
    check_counters();
  endtask

  // Tags run from F8 through the wrap. Omitted and stray records give drops at distances
  // 1, 255, 127 and 128, and on both sides of the wrap.
  task automatic run_tags();
    int tag [12];
    int stray_burst;
    int stray_low;
    int stray_half;
    watchdog_limit = 70000;
    start_traffic("nominal");
    program_registers(0);
    if (burst_count < 12) begin
      fail("the nominal set has fewer than 12 bursts");
      end_test();
    end
    for (int i = 0; i < 12; i++) begin
      tag[i] = (248 + i) & 255;
    end
    stray_burst = (tag[6] - 127) & 255;
    stray_low = 224;
    stray_half = (tag[10] + 128) & 255;

    for (int i = 0; i < 12; i++) begin
      if (i == 5) begin
        queue_job(0, 4, stray_burst, SAMPLES, 1'b1, 1'b1);
      end
      if (i != 4) begin
        queue_job(0, i, tag[i], SAMPLES, 1'b1, 1'b0, 10, 3);
      end
    end
    for (int i = 0; i < 12; i++) begin
      if (i == 9) begin
        queue_job(1, 2, stray_low, TAP_BEATS, 1'b1, 1'b1);
      end
      if (i == 10) begin
        queue_job(1, 7, stray_half, TAP_BEATS, 1'b1, 1'b1);
      end
      if (i != 2 && i != 7) begin
        queue_job(1, i, tag[i], TAP_BEATS, 1'b1, 1'b0, 10, 3);
      end
    end
    wait_drained();
    if (drops != 6 || results.size() != 9) begin
      fail($sformatf("bench model gives %0d drops and %0d bursts, expected 6 and 9", drops, results.size()));
    end
    check_counters();
    run_drop_sweep();
  endtask

  // A waiting burst is dropped when a record one tag ahead completes, while the next burst
  // completes nearby. Its last beat follows the record's by -3 to 5 cycles, so that for one
  // offset the burst is taken in the cycle in which the drop frees its buffer.
  task automatic run_drop_sweep();
    int next_tag;
    int dropped_tag;
    int kept_tag;
    int index;
    int drops_before;
    int bursts_before;
    next_tag = 16;
    drops_before = drops;
    bursts_before = results.size();
    for (int offset = -3; offset <= 5; offset++) begin
      while (tag_burst[next_tag & 255] != -1 || tag_burst[(next_tag + 1) & 255] != -1) begin
        next_tag++;
      end
      dropped_tag = next_tag & 255;
      kept_tag = (next_tag + 1) & 255;
      next_tag += 2;
      index = (offset + 3) % burst_count;

      queue_job(0, index, dropped_tag, SAMPLES, 1'b1, 1'b1);
      queue_job(0, index, kept_tag, SAMPLES, 1'b1, 1'b0, 0, 1, 1'b1);
      queue_job(1, index, kept_tag, TAP_BEATS, 1'b1, 1'b0, 0, 1, 1'b1);
      while (!(driver_holding[0] && driver_holding[1])) begin
        @(negedge core_clk);
      end
      wait_cycles(16);
      release_cycle[1] = cycle + 4;
      release_cycle[0] = cycle + 4 + offset;
      wait_drained();
    end
    if (drops != drops_before + 9 || results.size() != bursts_before + 9) begin
      fail($sformatf("drop sweep: bench model gives %0d drops and %0d bursts, expected 9 of each",
                     drops - drops_before, results.size() - bursts_before));
    end
    check_counters();
  endtask

  // Bursts first to first + count - 1 with tags not yet used, after next_tag.
  function automatic void queue_fresh_bursts(int first, int count, inout int next_tag);
    for (int i = first; i < first + count; i++) begin
      next_tag = fresh_tag(next_tag + 1);
      queue_burst(i, next_tag);
    end
  endfunction

  task automatic run_core_reset();
    int next_tag;
    int late_tag [3];
    int stalled;
    watchdog_limit = 40000;
    start_traffic("nominal", "nominal_alt");
    program_registers(1);
    use_sets(1, 1);
    for (int i = 0; i < 8; i++) begin
      queue_burst(i, file_tag(i));
    end

    // reset with a burst leaving and the sample stream inside a burst
    wait_bursts_out(1);
    while (!(out_active && out_beat >= 20)) begin
      @(negedge core_clk);
    end
    note($sformatf("core reset in output burst tag %02h beat %0d, sample beat %0d of burst %0d", out_tag,
                   out_beat, driver_beat[0], driver_index[0]));
    smp_jobs.delete();
    tap_jobs.delete();
    pulse_core_reset(6);
    expect_register(ADDR_SCALE, scale_of(1), "SCALE after core reset");
    expect_register(ADDR_CLIP, clip_of(1), "CLIP after core reset");
    check_counters();
    for (int i = 8; i < 11 && i < burst_count; i++) begin
      queue_burst(i, file_tag(i));
    end
    wait_drained();

    // reset inside an incoming burst, with both streams offering a beat when it ends
    next_tag = file_tag(burst_count - 1);
    for (int i = 0; i < 3; i++) begin
      late_tag[i] = fresh_tag(next_tag + 64);
      bind_tag(late_tag[i], i);
      next_tag = late_tag[i];
    end
    queue_job(0, burst_count - 1, file_tag(burst_count - 1), SAMPLES, 1'b1, 1'b0);
    for (int i = 0; i < 3; i++) begin
      queue_job(0, i, late_tag[i], SAMPLES, 1'b1, 1'b0);
    end
    while (!(driver_busy[0] && driver_index[0] == burst_count - 1 && driver_beat[0] >= 70)) begin
      @(negedge core_clk);
    end
    note($sformatf("core reset at sample beat %0d", driver_beat[0]));
    core_rst_n = 1'b0;
    wait_cycles(3);
    queue_job(1, 0, late_tag[0], TAP_BEATS, 1'b1, 1'b0);
    wait_cycles(3);
    core_rst_n = 1'b1;
    wait_cycles(4);
    for (int i = 1; i < 3; i++) begin
      queue_job(1, i, late_tag[i], TAP_BEATS, 1'b1, 1'b0);
    end
    wait_drained();
    note($sformatf("first transfers after the reset: samples %0d, taps %0d cycles after release",
                   first_transfer[0] - core_release_cycle, first_transfer[1] - core_release_cycle));
    if (results.size() != 3) begin
      fail($sformatf("%0d bursts after the second reset, expected 3", results.size()));
    end

    // reset inside a tap record, then one burst through
    for (int i = 0; i < 2; i++) begin
      late_tag[i] = fresh_tag(next_tag + 1);
      bind_tag(late_tag[i], 3 + i);
      next_tag = late_tag[i];
    end
    queue_job(1, 3, late_tag[0], TAP_BEATS, 1'b1, 1'b0, 80, 20);
    while (!(driver_busy[1] && driver_tag[1] == late_tag[0] && driver_beat[1] >= 4)) begin
      @(negedge core_clk);
    end
    note($sformatf("core reset at tap beat %0d", driver_beat[1]));
    pulse_core_reset(6);
    queue_burst(4, late_tag[1]);
    wait_drained();
    if (results.size() != 1) begin
      fail($sformatf("%0d bursts after the last reset, expected 1", results.size()));
    end
    expect_register(ADDR_SCALE, scale_of(1), "SCALE after core resets");
    expect_register(ADDR_CLIP, clip_of(1), "CLIP after core resets");
    check_counters();

    // reset with the sink stalled and every stage holding a burst, then two bursts through:
    // no burst taken before the reset may come out after it. A record whose start beat waits
    // across the reset is taken after it, and its burst comes out too.
    set_ready(READY_OFF);
    queue_fresh_bursts(0, 8, next_tag);
    stalled = 0;
    while (stalled < 1500 && (driver_busy[0] || smp_jobs.size() > 0)) begin
      @(negedge core_clk);
      stalled = (in_valid[0] && !s_axis_smp_tready) ? stalled + 1 : 0;
    end
    if (stalled < 1500) begin
      fail("every burst was taken with the sink stalled, so the stages never filled");
    end
    note($sformatf("core reset with the sink stalled: %0d sample records taken, %0d complete, tvalid %0d",
                   records_begun[0], smp_done.size() + expected.size(), m_axis_llr_tvalid));
    smp_jobs.delete();
    tap_jobs.delete();
    pulse_core_reset(6);
    set_ready(READY_ON);
    queue_fresh_bursts(8, 2, next_tag);
    wait_drained();
    note($sformatf("after the reset with the sink stalled: %0d sample records begun, %0d bursts out",
                   records_begun[0], results.size()));
    if (results.size() < 2 || results.size() != records_begun[0]) begin
      fail($sformatf("%0d bursts after the reset with the sink stalled, expected one for each of the %0d sample records begun",
                     results.size(), records_begun[0]));
    end
    check_counters();
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    int          waited;
    int          responses;
    watchdog_limit = 40000;
    start_traffic("nominal", "nominal_alt");
    program_registers(1);
    use_sets(1, 0);
    for (int i = 0; i < burst_count; i++) begin
      queue_burst(i, file_tag(i));
    end
    wait_bursts_out(3);

    // SCALE is written with the value it already holds and the response is left waiting.
    // No burst can then see a third setting.
    axi_write(ADDR_SCALE, scale_of(1), 4'hF, 1'b1);
    responses = b_count;
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    allow_pending(2'b01);
    sets_now = 2'b11;
    wait_cycles(6);
    sets_now = 2'b01;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_SCALE;
    s_axil_rready = 1'b1;
    wait_cycles(3);
    axi_rst_n = 1'b1;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axil_arready && waited < 32);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    if (waited >= 32) begin
      fail("read offered across the AXI reset never accepted");
    end else begin
      note($sformatf("read offered across the AXI reset accepted %0d cycles after release", ar_cycle - axi_release_cycle));
      waited = 0;
      do begin
        @(posedge axi_clk);
        waited++;
      end while (!s_axil_rvalid && waited < 32);
      data = s_axil_rdata;
      @(negedge core_clk);
      if (waited >= 32) begin
        fail("no read data after the AXI reset");
      end else if (data !== SCALE_RESET) begin
        fail($sformatf("SCALE reads %08h after the AXI reset", data));
      end
    end
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    if (b_count != responses) begin
      fail("a write response abandoned by the AXI reset was still delivered");
    end
    expect_register(ADDR_CLIP, CLIP_RESET, "CLIP after AXI reset");
    wait_drained();
    check_counters();
    check_test_mode_resets();
  endtask

  // In test mode each reset input acts before the next clock edge, where the synchronisers
  // take two edges. Read data is left waiting, so the AXI side has a valid to drop.
  task automatic check_test_mode_resets();
    int waited;
    axi_write(ADDR_CLIP, 32'h0000_0011);
    expect_register(ADDR_CLIP, 32'h0000_0011, "CLIP before test mode");
    @(negedge core_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_CLIP;
    s_axil_rready = 1'b0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axil_arready && waited < 32);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    wait_cycles(8);
    if (!s_axil_rvalid || !s_axis_smp_tready || !s_axis_tap_tready) begin
      fail($sformatf("before test mode: rvalid %0d smp tready %0d tap tready %0d", s_axil_rvalid,
                     s_axis_smp_tready, s_axis_tap_tready));
    end

    // reset entry
    test_mode = 1'b1;
    wait_cycles(2);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(period_ns * 0.25ns);
    if (s_axil_rvalid || s_axis_smp_tready || s_axis_tap_tready) begin
      fail($sformatf("test-mode reset not at once: rvalid %0d smp tready %0d tap tready %0d", s_axil_rvalid,
                     s_axis_smp_tready, s_axis_tap_tready));
    end
    wait_cycles(6);

    // reset release
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #(period_ns * 0.25ns);
    if (!s_axis_smp_tready || !s_axis_tap_tready) begin
      fail($sformatf("test-mode release not at once: smp tready %0d tap tready %0d", s_axis_smp_tready,
                     s_axis_tap_tready));
    end
    wait_cycles(8);
    test_mode = 1'b0;
    wait_cycles(8);
    expect_register(ADDR_CLIP, CLIP_RESET, "CLIP after the test-mode AXI reset");
    check_counters();
  endtask

  task automatic run_regs();
    logic [31:0] data;
    longint      handshake;
    bit          met;
    logic [7:0]  unused [5];
    unused = '{8'h0C, 8'h2C, 8'h30, 8'h80, 8'hFC};
    watchdog_limit = 40000;
    start_traffic("nominal", "nominal_alt");

    expect_register(ADDR_ID, {24'h4A4D01, 8'(M)}, "ID");
    expect_register(ADDR_SCALE, SCALE_RESET, "SCALE reset");
    expect_register(ADDR_CLIP, CLIP_RESET, "CLIP reset");
    for (int address = 16; address <= 40; address += 4) begin
      expect_register(8'(address), 32'h0, "counter reset");
    end

    axi_write(ADDR_SCALE, 32'hFFFF_FF25, 4'b0001);
    expect_register(ADDR_SCALE, 32'h0000_0625, "SCALE byte 0");
    axi_write(ADDR_SCALE, 32'hFFFF_FA00, 4'b0010);
    expect_register(ADDR_SCALE, 32'h0000_0A25, "SCALE byte 1");
    axi_write(ADDR_SCALE, 32'hFFFF_0000, 4'b1100);
    expect_register(ADDR_SCALE, 32'h0000_0A25, "SCALE bytes 2 and 3");
    axi_write(ADDR_SCALE, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_SCALE, 32'h0000_0A25, "SCALE without strobes");
    axi_write(ADDR_SCALE, 32'hFFFF_FFFF);
    expect_register(ADDR_SCALE, 32'h0000_0FFF, "SCALE unused bits");
    axi_write(ADDR_CLIP, 32'hFFFF_FF80, 4'b0001);
    expect_register(ADDR_CLIP, 32'h0000_0000, "CLIP byte 0");
    axi_write(ADDR_CLIP, 32'hFFFF_FFFF, 4'b1110);
    expect_register(ADDR_CLIP, 32'h0000_0000, "CLIP upper bytes");
    axi_write(ADDR_CLIP, 32'hFFFF_FFFF);
    expect_register(ADDR_CLIP, 32'h0000_007F, "CLIP unused bits");
    axi_write(8'h07, SCALE_RESET);
    expect_register(8'h06, SCALE_RESET, "SCALE address bits 1:0");
    axi_write(8'h0A, 32'h0000_0033);
    expect_register(8'h09, 32'h0000_0033, "CLIP address bits 1:0");
    axi_write(ADDR_CLIP, CLIP_RESET);

    foreach (unused[i]) begin
      axi_write(unused[i], 32'hFFFF_FFFF);
      expect_register(unused[i], 32'h0, "unused address");
    end
    axi_write(ADDR_ID, 32'h0000_0000);
    expect_register(ADDR_ID, {24'h4A4D01, 8'(M)}, "ID after write");
    for (int address = 16; address <= 40; address += 4) begin
      axi_write(8'(address), 32'hFFFF_FFFF);
      expect_register(8'(address), 32'h0, "counter after write");
    end
    expect_register(ADDR_SCALE, SCALE_RESET, "SCALE after other writes");
    expect_register(ADDR_CLIP, CLIP_RESET, "CLIP after other writes");

    // read and write of one register at one edge
    met = 1'b0;
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [7:0]  address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      address = (attempt == 0) ? ADDR_CLIP : ADDR_SCALE;
      old_value = (attempt == 0) ? CLIP_RESET : SCALE_RESET;
      new_value = (attempt == 0) ? 32'h0000_0011 : 32'h0000_0533;
      fork
        axi_write(address, new_value);
        axi_read(address, data, handshake);
      join
      if (aw_cycle == ar_cycle) begin
        met = 1'b1;
        if (data !== old_value) begin
          fail($sformatf("read at the write's edge of %02h gives %08h, expected the old %08h", address, data, old_value));
        end
      end else if (data !== ((ar_cycle > aw_cycle) ? new_value : old_value)) begin
        fail($sformatf("read of %02h gives %08h around a write", address, data));
      end
      axi_write(address, old_value);
    end
    if (!met) begin
      fail("read and write never met at one edge");
    end

    // SCALE and CLIP move to the alternative set while bursts flow
    program_registers(0);
    use_sets(0, 1);
    for (int i = 0; i < burst_count; i++) begin
      queue_job(0, i, file_tag(i), SAMPLES, 1'b1, 1'b0);
    end
    for (int i = 0; i < 5; i++) begin
      queue_job(1, i, file_tag(i), TAP_BEATS, 1'b1, 1'b0);
    end
    wait_bursts_out(5);
    allow_pending(2'b10);
    sets_now = 2'b11;
    axi_write(ADDR_SCALE, scale_of(1));
    axi_write(ADDR_CLIP, clip_of(1));
    wait_cycles(4);
    sets_now = 2'b10;
    expect_register(ADDR_SCALE, scale_of(1), "SCALE in traffic");
    expect_register(ADDR_CLIP, clip_of(1), "CLIP in traffic");
    for (int i = 5; i < burst_count; i++) begin
      queue_job(1, i, file_tag(i), TAP_BEATS, 1'b1, 1'b0);
    end
    wait_drained();
    check_counters();
  endtask

  task automatic run_set(string name);
    watchdog_limit = 30000;
    start_traffic(name);
    program_registers(0);
    for (int i = 0; i < burst_count; i++) begin
      queue_framed(0, i, file_tag(i));
      queue_framed(1, i, file_tag(i));
    end
    wait_drained();
    check_counters();
  endtask

  task automatic end_test();
    finished = 1'b1;
    @(negedge core_clk);
    if (reported) begin
      return;
    end
    reported = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    errors = 0;
    test_mode = 1'b0;
    finished = 1'b0;
    reported = 1'b0;
    watchdog_fired = 1'b0;
    cycle = 0;
    watchdog_limit = 100000;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    ready_mode = READY_ON;
    ready_percent = 100;
    random_state = 32'h1234_5678;
    core_sync = 2'b11;
    axi_sync = 2'b11;
    core_armed = 1'b0;
    axi_armed = 1'b0;
    core_window_before = 1'b0;
    axi_window_before = 1'b0;
    core_release_cycle = 0;
    axi_release_cycle = 0;
    frame_active[0] = 1'b0;
    frame_active[1] = 1'b0;
    records_begun[0] = 0;
    records_begun[1] = 0;
    first_transfer[0] = -1;
    first_transfer[1] = -1;
    length_errors = 0;
    drops = 0;
    out_active = 1'b0;
    llr_held = 1'b0;
    b_held = 1'b0;
    r_held = 1'b0;
    aw_cycle = -1;
    ar_cycle = -1;
    ar_count = 0;
    b_count = 0;
    reads_open = 0;
    addresses_open = 0;
    data_open = 0;
    burst_count = 0;
    poll_running = 1'b0;
    length_poll_running = 1'b0;
    use_sets(0, 0);
    foreach (tag_burst[i]) begin
      tag_burst[i] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end

    case (test_name)
      "workload":          run_workload();
      "east_backpressure": run_east_backpressure();
      "west_pause":        run_west_pause();
      "length":            run_length();
      "tags":              run_tags();
      "core_reset":        run_core_reset();
      "axi_reset":         run_axi_reset();
      "regs":              run_regs();
      "scale_top":         run_set("strong");
      "delay":             run_set("delay");
      "fine":              run_set("fine");
      "high_gain":         run_set("high_gain");
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

  // watchdog ends the run from outside the stuck process
  initial begin
    wait (watchdog_fired);
    end_test();
  end

endmodule
