// Syndrome and error class of one stored tag entry.
module tag_ecc_check
  import tag_ecc_pkg::*;
(
  input  logic [DATA_BITS+CHECK_BITS-1:0] entry,
  output logic [CHECK_BITS-1:0]           syndrome,
  output logic                            correctable,
  output logic                            uncorrectable
);

  logic [CHECK_BITS-1:0] expected;
  logic [2:0]            weight;

  tag_ecc_encode u_encode (
    .data  (entry[DATA_BITS-1:0]),
    .check (expected)
  );

  assign syndrome = expected ^ entry[DATA_BITS+:CHECK_BITS];

  always_comb begin
    weight = '0;
    for (int position = 0; position < CHECK_BITS; position++) begin
      weight += 3'(syndrome[position]);
    end
  end

  // Weight one is a check bit and weight three a data bit. Even weights and
  // weights five and seven are multi-bit errors.
  assign correctable = (weight == 3'd1) || (weight == 3'd3);
  assign uncorrectable = (syndrome != '0) && !correctable;

endmodule
