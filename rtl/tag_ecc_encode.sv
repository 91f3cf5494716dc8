// Check-bit generator for one 35-bit tag entry.
module tag_ecc_encode
  import tag_ecc_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  for (genvar bit_index = 0; bit_index < CHECK_BITS; bit_index++) begin : g_check
    logic [DATA_BITS-1:0] covered;

    for (genvar data_index = 0; data_index < DATA_BITS; data_index++) begin : g_covered
      localparam logic [CHECK_BITS-1:0] COLUMN = hsiao_column(data_index);
      assign covered[data_index] = COLUMN[bit_index];
    end

    assign check[bit_index] = ^(data & covered);
  end

endmodule
