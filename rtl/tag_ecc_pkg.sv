// Hsiao SEC-DED code of the tag entries.
package tag_ecc_pkg;

  parameter int DATA_BITS = 35;
  parameter int CHECK_BITS = 7;

  // Data bit i takes the i-th 7-bit column of weight three in ascending order.
  // The 35 such columns are used up exactly, and the check bits take the unit columns.
  function automatic logic [CHECK_BITS-1:0] hsiao_column(int index);
    int found;
    int weight;
    logic [CHECK_BITS-1:0] column;
    found = 0;
    column = '0;
    for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
      weight = 0;
      for (int position = 0; position < CHECK_BITS; position++) begin
        weight += (value >> position) & 1;
      end
      if (weight == 3) begin
        if (found == index) begin
          column = CHECK_BITS'(value);
        end
        found++;
      end
    end
    return column;
  endfunction

endpackage
