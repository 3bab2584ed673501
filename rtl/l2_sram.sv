// One 2048x39 kit macro

module l2_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // Read data is unknown in every cycle after one with enable low, so callers register it
  fakeram7_2048x39 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
