// Event counters in the core domain. The register file reads each count
// together with the events still pending for it, and adds the two itself.
// The clipped count's upper 29 bits take the carry out of its lower 3 bits a
// cycle later, so that its increment starts from a register; the carry not
// yet taken counts 8 among its pending events.
module jmd_counters (
  input  logic        clk,
  input  logic        rst,

  input  logic        ev_burst_in,
  input  logic        ev_record_in,
  input  logic        ev_burst_out,
  input  logic [1:0]  ev_smp_length_error,
  input  logic [1:0]  ev_tap_length_error,
  input  logic        ev_drop,
  input  logic [1:0]  ev_saturations,
  input  logic [2:0]  ev_clipped,

  output logic [31:0] bursts_in,
  output logic [31:0] records_in,
  output logic [31:0] bursts_out,
  output logic [31:0] length_errors,
  output logic [31:0] drops,
  output logic [31:0] saturations,
  output logic [31:0] clipped,
  output logic [6:0][3:0] pending
);

  // The drop and saturation flags come straight from the matched filter's
  // logic and mark events at the coming edge, so they are registered here to
  // line up with the other events, which arrive as pulses after their edge.
  logic       drop_seen;
  logic [1:0] saturations_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen <= 1'b0;
      saturations_seen <= '0;
    end else begin
      drop_seen <= ev_drop;
      saturations_seen <= ev_saturations;
    end
  end

  // events still to be counted, in register order
  logic clipped_carry;
  logic [3:0] clipped_low_sum;

  assign pending[0] = 4'(ev_burst_in);
  assign pending[1] = 4'(ev_record_in);
  assign pending[2] = 4'(ev_burst_out);
  // each stream gives up to two length errors at one edge
  assign pending[3] = 4'(ev_smp_length_error) + 4'(ev_tap_length_error);
  assign pending[4] = 4'(drop_seen);
  assign pending[5] = 4'(saturations_seen);
  // ev_clipped is below 8, so the carry's 8 joins it without an adder
  assign pending[6] = {clipped_carry, 3'(ev_clipped)};
  assign clipped_low_sum = 4'(clipped[2:0]) + 4'(ev_clipped);

  // A count register holds the events at edges before the previous one, and
  // its pending events complete it to the events at edges before the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      bursts_in <= '0;
      records_in <= '0;
      bursts_out <= '0;
      length_errors <= '0;
      drops <= '0;
      saturations <= '0;
      clipped <= '0;
      clipped_carry <= 1'b0;
    end else begin
      bursts_in <= bursts_in + 32'(pending[0]);
      records_in <= records_in + 32'(pending[1]);
      bursts_out <= bursts_out + 32'(pending[2]);
      length_errors <= length_errors + 32'(pending[3]);
      drops <= drops + 32'(pending[4]);
      saturations <= saturations + 32'(pending[5]);
      clipped <= {clipped[31:3] + 29'(clipped_carry), clipped_low_sum[2:0]};
      clipped_carry <= clipped_low_sum[3];
    end
  end

endmodule
