// Two-flop synchronizer for an active-low reset pin, active-high synchronous reset out
module l2_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  // These two flops have no reset, because they make it. The pin must stay
  // low for two clocks before their output is known.
  always_ff @(posedge clk) begin
    stage_first <= reset_n_pin;
    stage_second <= stage_first;
  end

  assign reset = ~stage_second;

endmodule
