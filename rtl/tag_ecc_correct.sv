// Corrected copy of one tag entry, or the all-zero invalid entry when it cannot be corrected.
module tag_ecc_correct
  import tag_ecc_pkg::*;
(
  input  logic [DATA_BITS+CHECK_BITS-1:0] entry,
  input  logic [CHECK_BITS-1:0]           syndrome,
  input  logic                            uncorrectable,
  output logic [DATA_BITS+CHECK_BITS-1:0] clean
);

  logic [DATA_BITS+CHECK_BITS-1:0] flip;

  for (genvar data_index = 0; data_index < DATA_BITS; data_index++) begin : g_data
    localparam logic [CHECK_BITS-1:0] COLUMN = hsiao_column(data_index);
    assign flip[data_index] = (syndrome == COLUMN);
  end

  for (genvar check_index = 0; check_index < CHECK_BITS; check_index++) begin : g_check
    assign flip[DATA_BITS+check_index] = (syndrome == CHECK_BITS'(1 << check_index));
  end

  assign clean = uncorrectable ? '0 : entry ^ flip;

endmodule
