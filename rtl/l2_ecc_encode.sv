// Hsiao (39,32) check bits of one 32-bit half

module l2_ecc_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Column of data bit k is the k-th 7-bit value of weight three, in increasing order
  function automatic logic [223:0] weight_three_columns();
    logic [223:0] columns;
    int           k;
    columns = '0;
    k = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(7'(value)) == 3 && k < 32) begin
        columns[7*k +: 7] = 7'(value);
        k++;
      end
    end
    return columns;
  endfunction

  localparam logic [223:0] COLUMNS = weight_three_columns();

  always_comb begin
    check = '0;
    for (int k = 0; k < 32; k++) begin
      check ^= COLUMNS[7*k +: 7] & {7{data[k]}};
    end
  end

endmodule
