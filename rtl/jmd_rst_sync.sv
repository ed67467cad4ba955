// Reset synchroniser: asserts and releases on the clock, bypassed in test mode.
// run is the complement of rst from a gate of its own, for logic that drives
// an output port combinationally: the stream ready outputs take it, so that
// they do not wait for rst's buffer tree, which reaches every reset register.
// The gate is a kit cell so that synthesis cannot share it with rst's; a
// domain without such outputs leaves it out (RUN_GATE = 0).
module jmd_rst_sync #(
  parameter bit RUN_GATE = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic run
);

  logic [1:0] stage;
  logic       test_mode_n;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
  end

  assign rst = test_mode ? !rst_n_in : !stage[1];
  assign test_mode_n = !test_mode;

  // run = test_mode ? rst_n_in : stage[1]
  if (RUN_GATE) begin : g_run
    AO22x1_ASAP7_75t_R u_run (
      .A1(test_mode),
      .A2(rst_n_in),
      .B1(test_mode_n),
      .B2(stage[1]),
      .Y (run)
    );
  end else begin : g_no_run
    assign run = !rst;
  end

endmodule
