// Sharer vectors of the bank's 256 lines in flops, clock gated in groups of 16 lines.
// The lookup stage selects one line with the two one-hot groups from the queue head, reads its
// vector through an AND-OR tree and rewrites it in the same cycle. A line is written by opening
// the clock gate of its group (upper one-hot bit) and selecting the line within the group (lower one-hot bit).

module l2_directory (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [15:0] upper,
  input  logic [15:0] lower,
  output logic [5:0]  sharers,

  input  logic        write,
  input  logic        replace,
  input  logic [5:0]  set
);

  logic [15:0][5:0]       group_sharers;
  logic [15:0]            group_clk;
  logic [15:0]            keep;
  logic [15:0][5:0]       load;

  // Next value of line j in any clocked group is (vector & keep[j]) | load[j]. The terms are
  // shared by the 16 groups because only the written group (or every group in reset) is clocked.
  // The flops hold the vector inverted, which lets the QN-only scan flops feed the read tree and
  // the feedback without an inverter each.
  for (genvar j = 0; j < 16; j++) begin : gen_line_term
    assign keep[j] = ~rst & ~(lower[j] & replace);
    assign load[j] = {6{~rst & lower[j]}} & set;
  end

  for (genvar g = 0; g < 16; g++) begin : gen_group
    logic [15:0][5:0] vector;
    logic [15:0][5:0] vector_inverted;

    // The synchronized reset opens every gate, since reset must reach the gated flops
    l2_clock_gate gate (
      .clk         (clk),
      .enable      (rst | (write & upper[g])),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar j = 0; j < 16; j++) begin : gen_line
      always_ff @(posedge group_clk[g]) begin
        vector_inverted[j] <= ~((vector[j] & {6{keep[j]}}) | load[j]);
      end

      assign vector[j] = ~vector_inverted[j];
    end

    // Read tree
    always_comb begin
      group_sharers[g] = '0;
      for (int j = 0; j < 16; j++) begin
        group_sharers[g] |= vector[j] & {6{lower[j]}};
      end
    end

  end

  always_comb begin
    sharers = '0;
    for (int g = 0; g < 16; g++) begin
      sharers |= group_sharers[g] & {6{upper[g]}};
    end
  end

endmodule
