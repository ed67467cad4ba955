// AXI4-Lite register file on axi_clk
module jmd_csr
  import jmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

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

  input  logic [31:0] count_bursts_in,
  input  logic [31:0] count_records_in,
  input  logic [31:0] count_bursts_out,
  input  logic [31:0] count_length_errors,
  input  logic [31:0] count_drops,
  input  logic [31:0] count_saturations,
  input  logic [31:0] count_clipped,
  input  logic [6:0][3:0] count_pending,

  output logic [7:0]  cfg_gain,
  output logic [3:0]  cfg_shift,
  output logic [6:0]  cfg_clip
);

  localparam logic [31:0] ID_VALUE = {24'h4A4D01, 8'(M)};

  logic        write_ready;
  logic        write_response;
  logic        read_ready;
  logic        read_response;
  logic [31:0] read_data;

  // The ports see the handshake outputs through the reset, so no transfer
  // completes while rst is high even if a flag was set at the edge before.
  assign s_axil_awready = write_ready && !rst;
  assign s_axil_wready  = write_ready && !rst;
  assign s_axil_bvalid  = write_response && !rst;
  assign s_axil_arready = read_ready && !rst;
  assign s_axil_rvalid  = read_response && !rst;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;
  assign s_axil_rdata   = read_data;

  // write channel
  logic write_fire;

  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_ready && !write_response;

      if (write_fire) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // registers
  logic [5:0] write_word;

  assign write_word = s_axil_awaddr[7:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_gain <= 8'h40;
      cfg_shift <= 4'h6;
      cfg_clip <= 7'h7F;
    end else if (write_fire) begin
      if (write_word == 6'h01 && s_axil_wstrb[0]) begin
        cfg_gain <= s_axil_wdata[7:0];
      end

      if (write_word == 6'h01 && s_axil_wstrb[1]) begin
        cfg_shift <= s_axil_wdata[11:8];
      end

      if (write_word == 6'h02 && s_axil_wstrb[0]) begin
        cfg_clip <= s_axil_wdata[6:0];
      end
    end
  end

  // read channel
  logic        read_fire;
  logic        read_adding;
  logic [31:0] read_value;
  logic [3:0]  read_pending;
  logic [3:0]  read_events;

  assign read_fire = read_ready && s_axil_arvalid;

  always_comb begin
    case (s_axil_araddr[7:2])
      6'h00:   read_value = ID_VALUE;
      6'h01:   read_value = {20'b0, cfg_shift, cfg_gain};
      6'h02:   read_value = {25'b0, cfg_clip};
      6'h04:   read_value = count_bursts_in;
      6'h05:   read_value = count_records_in;
      6'h06:   read_value = count_bursts_out;
      6'h07:   read_value = count_length_errors;
      6'h08:   read_value = count_drops;
      6'h09:   read_value = count_saturations;
      6'h0A:   read_value = count_clipped;
      default: read_value = 32'b0;
    endcase
  end

  always_comb begin
    case (s_axil_araddr[7:2])
      6'h04:   read_pending = count_pending[0];
      6'h05:   read_pending = count_pending[1];
      6'h06:   read_pending = count_pending[2];
      6'h07:   read_pending = count_pending[3];
      6'h08:   read_pending = count_pending[4];
      6'h09:   read_pending = count_pending[5];
      6'h0A:   read_pending = count_pending[6];
      default: read_pending = 4'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
      read_adding <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid && !read_ready && !read_adding && !read_response;
      read_adding <= read_fire;

      if (read_adding) begin
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // A counter and its pending events are captured at the handshake edge and
  // added in the next cycle. That keeps the adder off the single core cycle
  // that a core-domain source has to reach this register.
  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_data <= read_value;
      read_events <= read_pending;
    end else if (read_adding) begin
      read_data <= read_data + 32'(read_events);
    end
  end

endmodule
