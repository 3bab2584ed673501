// Hsiao (39,32) syndrome, single-bit correction and double-bit detection of one half

module l2_ecc_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic [6:0]  syndrome,
  output logic [31:0] flip,
  output logic        correctable,
  output logic        uncorrectable
);

  logic [6:0] recomputed;
  wire  [6:0] check_flip;

  l2_ecc_encode recompute (
    .data  (codeword[31:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ codeword[38:32];

  // We take each column from the encoder fed with a one-hot word, so the code is written down once
  for (genvar k = 0; k < 32; k++) begin : gen_column
    localparam logic [31:0] UNIT = 32'b1 << k;
    logic [6:0] column;

    l2_ecc_encode unit_word (
      .data  (UNIT),
      .check (column)
    );

    assign flip[k] = syndrome == column;
  end

  for (genvar j = 0; j < 7; j++) begin : gen_check_bit
    assign check_flip[j] = syndrome == 7'(1 << j);
  end

  assign correctable = (|check_flip) | (|flip);
  assign uncorrectable = (|syndrome) & ~correctable;

  // An uncorrectable syndrome matches no column, so the raw bits pass through
  assign data = codeword[31:0] ^ flip;

endmodule
