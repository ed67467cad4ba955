// JMD top level
module jmd
  import jmd_pkg::*;
(
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic        s_axis_smp_tvalid,
  output logic        s_axis_smp_tready,
  input  logic [63:0] s_axis_smp_tdata,
  input  logic        s_axis_smp_tlast,

  input  logic        s_axis_tap_tvalid,
  output logic        s_axis_tap_tready,
  input  logic [63:0] s_axis_tap_tdata,
  input  logic        s_axis_tap_tlast,

  output logic        m_axis_llr_tvalid,
  input  logic        m_axis_llr_tready,
  output logic [31:0] m_axis_llr_tdata,
  output logic [7:0]  m_axis_llr_tuser,
  output logic        m_axis_llr_tlast,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst;
  logic core_run;
  logic axi_rst;

  jmd_rst_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst),
    .run      (core_run)
  );

  jmd_rst_sync #(
    .RUN_GATE(1'b0)
  ) u_axi_rst_sync (
    .clk      (axi_clk),
    .rst_n_in (axi_rst_n),
    .test_mode(test_mode),
    .rst      (axi_rst),
    .run      ()
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // sample ingest and its buffers
  logic        smp_valid;
  logic        smp_buf;
  logic [7:0]  smp_tag;
  logic        smp_release;
  logic        mf_smp_rd;
  logic        mf_smp_buf;
  logic [7:0]  mf_smp_addr;
  logic [63:0] mf_smp_data;
  logic [1:0]  smp_ram_ce;
  logic [1:0]  smp_ram_we;
  logic [7:0]  smp_ram_addr  [2];
  logic [63:0] smp_ram_wdata [2];
  logic [63:0] smp_ram_rdata [2];
  logic        ev_burst_in;
  logic [1:0]  ev_smp_length_error;

  jmd_smp_in u_smp_in (
    .clk              (core_clk),
    .rst              (core_rst),
    .run              (core_run),
    .s_axis_tvalid    (s_axis_smp_tvalid),
    .s_axis_tready    (s_axis_smp_tready),
    .s_axis_tdata     (s_axis_smp_tdata),
    .s_axis_tlast     (s_axis_smp_tlast),
    .smp_valid        (smp_valid),
    .smp_buf          (smp_buf),
    .smp_tag          (smp_tag),
    .smp_release      (smp_release),
    .mf_smp_rd        (mf_smp_rd),
    .mf_smp_buf       (mf_smp_buf),
    .mf_smp_addr      (mf_smp_addr),
    .mf_smp_data      (mf_smp_data),
    .ram_ce           (smp_ram_ce),
    .ram_we           (smp_ram_we),
    .ram_addr         (smp_ram_addr),
    .ram_wdata        (smp_ram_wdata),
    .ram_rdata        (smp_ram_rdata),
    .ev_burst_in      (ev_burst_in),
    .ev_length_error  (ev_smp_length_error)
  );

  jmd_sram_256x64 u_smp_ram0 (
    .clk  (core_clk),
    .ce   (smp_ram_ce[0]),
    .we   (smp_ram_we[0]),
    .addr (smp_ram_addr[0]),
    .wdata(smp_ram_wdata[0]),
    .rdata(smp_ram_rdata[0])
  );

  jmd_sram_256x64 u_smp_ram1 (
    .clk  (core_clk),
    .ce   (smp_ram_ce[1]),
    .we   (smp_ram_we[1]),
    .addr (smp_ram_addr[1]),
    .wdata(smp_ram_wdata[1]),
    .rdata(smp_ram_rdata[1])
  );

  // tap ingest and the tap RAM
  logic         tap_valid;
  logic [1:0]   tap_slot;
  logic [7:0]   tap_tag;
  logic         tap_take;
  logic         mf_slot_free;
  logic [1:0]   mf_free_slot;
  logic         srch_slot_free;
  logic [1:0]   srch_free_slot;
  logic         mf_tap_req;
  logic         mf_tap_we;
  logic [5:0]   mf_tap_addr;
  logic [255:0] mf_tap_wdata;
  logic         mf_tap_gnt;
  logic         srch_tap_req;
  logic [5:0]   srch_tap_addr;
  logic         srch_tap_gnt;
  logic [255:0] tap_rdata;
  logic         tap_ram_ce;
  logic         tap_ram_we;
  logic [5:0]   tap_ram_addr;
  logic [255:0] tap_ram_wdata;
  logic [255:0] tap_ram_rdata;
  logic         ev_record_in;
  logic [1:0]   ev_tap_length_error;

  jmd_tap_in u_tap_in (
    .clk              (core_clk),
    .rst              (core_rst),
    .run              (core_run),
    .s_axis_tvalid    (s_axis_tap_tvalid),
    .s_axis_tready    (s_axis_tap_tready),
    .s_axis_tdata     (s_axis_tap_tdata),
    .s_axis_tlast     (s_axis_tap_tlast),
    .tap_valid        (tap_valid),
    .tap_slot         (tap_slot),
    .tap_tag          (tap_tag),
    .tap_take         (tap_take),
    .mf_slot_free     (mf_slot_free),
    .mf_free_slot     (mf_free_slot),
    .srch_slot_free   (srch_slot_free),
    .srch_free_slot   (srch_free_slot),
    .mf_tap_req       (mf_tap_req),
    .mf_tap_we        (mf_tap_we),
    .mf_tap_addr      (mf_tap_addr),
    .mf_tap_wdata     (mf_tap_wdata),
    .mf_tap_gnt       (mf_tap_gnt),
    .srch_tap_req     (srch_tap_req),
    .srch_tap_addr    (srch_tap_addr),
    .srch_tap_gnt     (srch_tap_gnt),
    .tap_rdata        (tap_rdata),
    .ram_ce           (tap_ram_ce),
    .ram_we           (tap_ram_we),
    .ram_addr         (tap_ram_addr),
    .ram_wdata        (tap_ram_wdata),
    .ram_rdata        (tap_ram_rdata),
    .ev_record_in     (ev_record_in),
    .ev_length_error  (ev_tap_length_error)
  );

  jmd_sram_64x256 u_tap_ram (
    .clk  (core_clk),
    .ce   (tap_ram_ce),
    .we   (tap_ram_we),
    .addr (tap_ram_addr),
    .wdata(tap_ram_wdata),
    .rdata(tap_ram_rdata)
  );

  // register values, sampled by the matched filter at each burst start
  logic [7:0] cfg_gain;
  logic [3:0] cfg_shift;
  logic [6:0] cfg_clip;

  // matched filter and its output buffers
  logic        mfq_valid;
  logic        mfq_buf;
  logic [1:0]  mfq_slot;
  logic        mfq_take;
  logic         srch_mf_rd;
  logic         srch_mf_buf;
  logic [7:0]   srch_mf_addr;
  logic [127:0] srch_mf_data;
  logic         srch_z_release;
  logic [1:0]   mf_ram_ce;
  logic [1:0]   mf_ram_we;
  logic [7:0]   mf_ram_addr  [2];
  logic [127:0] mf_ram_wdata [2];
  logic [127:0] mf_ram_rdata [2];
  logic         ev_drop;
  logic [1:0]   ev_saturations;

  jmd_mf u_mf (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .smp_valid     (smp_valid),
    .smp_buf       (smp_buf),
    .smp_tag       (smp_tag),
    .smp_release   (smp_release),
    .mf_smp_rd     (mf_smp_rd),
    .mf_smp_buf    (mf_smp_buf),
    .mf_smp_addr   (mf_smp_addr),
    .mf_smp_data   (mf_smp_data),
    .tap_valid     (tap_valid),
    .tap_slot      (tap_slot),
    .tap_tag       (tap_tag),
    .tap_take      (tap_take),
    .mf_slot_free  (mf_slot_free),
    .mf_free_slot  (mf_free_slot),
    .mf_tap_req    (mf_tap_req),
    .mf_tap_we     (mf_tap_we),
    .mf_tap_addr   (mf_tap_addr),
    .mf_tap_wdata  (mf_tap_wdata),
    .mf_tap_gnt    (mf_tap_gnt),
    .tap_rdata     (tap_rdata),
    .cfg_gain      (cfg_gain),
    .cfg_shift     (cfg_shift),
    .cfg_clip      (cfg_clip),
    .mfq_valid     (mfq_valid),
    .mfq_buf       (mfq_buf),
    .mfq_slot      (mfq_slot),
    .mfq_take      (mfq_take),
    .srch_mf_rd    (srch_mf_rd),
    .srch_mf_buf   (srch_mf_buf),
    .srch_mf_addr  (srch_mf_addr),
    .srch_mf_data  (srch_mf_data),
    .srch_z_release(srch_z_release),
    .ram_ce        (mf_ram_ce),
    .ram_we        (mf_ram_we),
    .ram_addr      (mf_ram_addr),
    .ram_wdata     (mf_ram_wdata),
    .ram_rdata     (mf_ram_rdata),
    .ev_drop       (ev_drop),
    .ev_saturations(ev_saturations)
  );

  jmd_sram_256x128 u_mf_ram0 (
    .clk  (core_clk),
    .ce   (mf_ram_ce[0]),
    .we   (mf_ram_we[0]),
    .addr (mf_ram_addr[0]),
    .wdata(mf_ram_wdata[0]),
    .rdata(mf_ram_rdata[0])
  );

  jmd_sram_256x128 u_mf_ram1 (
    .clk  (core_clk),
    .ce   (mf_ram_ce[1]),
    .we   (mf_ram_we[1]),
    .addr (mf_ram_addr[1]),
    .wdata(mf_ram_wdata[1]),
    .rdata(mf_ram_rdata[1])
  );

  // search
  logic            ps_we;
  logic [7:0]      ps_addr;
  logic [PS_W-1:0] ps_wdata;
  logic            handoff_valid;
  logic            handoff_ready;
  logic [7:0]      handoff_tag;
  logic [3:0]      handoff_shift;
  logic [6:0]      handoff_clip;
  logic            handoff_odd;

  jmd_search u_search (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .mfq_valid      (mfq_valid),
    .mfq_buf        (mfq_buf),
    .mfq_slot       (mfq_slot),
    .mfq_take       (mfq_take),
    .srch_mf_rd     (srch_mf_rd),
    .srch_mf_buf    (srch_mf_buf),
    .srch_mf_addr   (srch_mf_addr),
    .srch_mf_data   (srch_mf_data),
    .srch_z_release (srch_z_release),
    .srch_tap_req   (srch_tap_req),
    .srch_tap_addr  (srch_tap_addr),
    .srch_tap_gnt   (srch_tap_gnt),
    .tap_rdata      (tap_rdata),
    .srch_slot_free (srch_slot_free),
    .srch_free_slot (srch_free_slot),
    .ps_we          (ps_we),
    .ps_addr        (ps_addr),
    .ps_wdata       (ps_wdata),
    .handoff_valid  (handoff_valid),
    .handoff_ready  (handoff_ready),
    .handoff_tag    (handoff_tag),
    .handoff_shift  (handoff_shift),
    .handoff_clip   (handoff_clip),
    .handoff_odd    (handoff_odd)
  );

  // soft output and the path stack
  logic            ps_ram_ce;
  logic            ps_ram_we;
  logic [7:0]      ps_ram_addr;
  logic [PS_W-1:0] ps_ram_wdata;
  logic [PS_W-1:0] ps_ram_rdata;
  logic            llr_valid;
  logic            llr_ready;
  logic [31:0]     llr_data;
  logic [7:0]      llr_user;
  logic            llr_last;
  logic [2:0]      ev_clipped;

  jmd_soft u_soft (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .handoff_valid (handoff_valid),
    .handoff_ready (handoff_ready),
    .handoff_tag   (handoff_tag),
    .handoff_shift (handoff_shift),
    .handoff_clip  (handoff_clip),
    .handoff_odd   (handoff_odd),
    .ps_we         (ps_we),
    .ps_addr       (ps_addr),
    .ps_wdata      (ps_wdata),
    .ram_ce        (ps_ram_ce),
    .ram_we        (ps_ram_we),
    .ram_addr      (ps_ram_addr),
    .ram_wdata     (ps_ram_wdata),
    .ram_rdata     (ps_ram_rdata),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_user      (llr_user),
    .llr_last      (llr_last),
    .ev_clipped    (ev_clipped)
  );

  for (genvar i = 0; i < PS_MACROS; i++) begin : g_pstack
    jmd_sram_256x128 u_pstack_ram (
      .clk  (core_clk),
      .ce   (ps_ram_ce),
      .we   (ps_ram_we),
      .addr (ps_ram_addr),
      .wdata(ps_ram_wdata[128*i +: 128]),
      .rdata(ps_ram_rdata[128*i +: 128])
    );
  end

  // east output slice
  logic ev_burst_out;

  jmd_axis_out u_axis_out (
    .clk          (core_clk),
    .rst          (core_rst),
    .in_valid     (llr_valid),
    .in_ready     (llr_ready),
    .in_data      (llr_data),
    .in_user      (llr_user),
    .in_last      (llr_last),
    .m_axis_tvalid(m_axis_llr_tvalid),
    .m_axis_tready(m_axis_llr_tready),
    .m_axis_tdata (m_axis_llr_tdata),
    .m_axis_tuser (m_axis_llr_tuser),
    .m_axis_tlast (m_axis_llr_tlast),
    .ev_burst_out (ev_burst_out)
  );

  // event counters in the core domain
  logic [31:0] count_bursts_in;
  logic [31:0] count_records_in;
  logic [31:0] count_bursts_out;
  logic [31:0] count_length_errors;
  logic [31:0] count_drops;
  logic [31:0] count_saturations;
  logic [31:0] count_clipped;
  logic [6:0][3:0] count_pending;

  jmd_counters u_counters (
    .clk                (core_clk),
    .rst                (core_rst),
    .ev_burst_in        (ev_burst_in),
    .ev_record_in       (ev_record_in),
    .ev_burst_out       (ev_burst_out),
    .ev_smp_length_error(ev_smp_length_error),
    .ev_tap_length_error(ev_tap_length_error),
    .ev_drop            (ev_drop),
    .ev_saturations     (ev_saturations),
    .ev_clipped         (ev_clipped),
    .bursts_in          (count_bursts_in),
    .records_in         (count_records_in),
    .bursts_out         (count_bursts_out),
    .length_errors      (count_length_errors),
    .drops              (count_drops),
    .saturations        (count_saturations),
    .clipped            (count_clipped),
    .pending            (count_pending)
  );

  // register file on axi_clk
  jmd_csr u_csr (
    .clk                (axi_clk),
    .rst                (axi_rst),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .count_bursts_in    (count_bursts_in),
    .count_records_in   (count_records_in),
    .count_bursts_out   (count_bursts_out),
    .count_length_errors(count_length_errors),
    .count_drops        (count_drops),
    .count_saturations  (count_saturations),
    .count_clipped      (count_clipped),
    .count_pending      (count_pending),
    .cfg_gain           (cfg_gain),
    .cfg_shift          (cfg_shift),
    .cfg_clip           (cfg_clip)
  );

endmodule
