// Round-robin choice among WIDTH requests, one-hot grant, moving on only when told
module l2_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] requests,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  localparam int PAIRS = WIDTH * (WIDTH - 1) / 2;

  // The rotating order is kept as one bit per pair (i goes ahead of j, for
  // i < j) instead of a pointer, so that a grant is two gate levels deep.
  // After a grant to g the order starts at g + 1, which puts j first exactly
  // when i <= g < j.
  logic [PAIRS-1:0]             first_stored;
  logic [PAIRS-1:0]             first_next;
  logic [WIDTH-1:0][WIDTH-1:0]  ahead;
  logic [WIDTH-1:0][WIDTH-1:0]  unblocked;

  for (genvar i = 0; i < WIDTH; i++) begin : g_row
    for (genvar j = 0; j < WIDTH; j++) begin : g_column
      if (i < j) begin : g_stored
        localparam int PAIR = i * WIDTH - i * (i + 1) / 2 + j - i - 1;

        assign ahead[i][j] = first_stored[PAIR];
        assign first_next[PAIR] = ~(|grant[j-1:i]);
      end else if (i > j) begin : g_mirrored
        assign ahead[i][j] = ~first_stored[j * WIDTH - j * (j + 1) / 2 + i - j - 1];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end

      assign unblocked[i][j] = ~requests[j] | ahead[i][j];
    end

    assign grant[i] = requests[i] & (&unblocked[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stored <= '1;
    end else if (advance & (|requests)) begin
      first_stored <= first_next;
    end
  end

endmodule
