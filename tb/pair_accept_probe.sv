module pair_accept_probe (
  input logic        clk_core,
  input logic        test_valid,
  input logic        hold,
  input logic        accepted,
  input logic [10:0] x_strip
);

  logic held = 1'b0;            // the test register kept its test through the last edge

  initial matcher_tb.pair_probe_bound();

  always @(posedge clk_core) held <= (test_valid === 1'b1) && (hold === 1'b1);

  // A test that the builder holds stays in the register, so only its first cycle is reported.
  always @(negedge clk_core)
    if (test_valid === 1'b1 && accepted === 1'b1 && !held) matcher_tb.pair_accepted(int'(x_strip));

endmodule

// Built with the bench by tb/tb.mk alone. The sign-off bench may not reach inside the design,
// and the netlists of the gate-level runs have no such names.
bind sector pair_accept_probe u_pair_accept_probe (
  .clk_core   (clk_core),
  .test_valid (test_valid),
  .hold       (hold),
  .accepted   (accept != '0),
  .x_strip    (test_x_strip)
);
