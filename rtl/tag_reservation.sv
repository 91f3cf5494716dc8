// Ways held by outstanding miss-queue entries, looked up by set.
module tag_reservation
  import llc_stack_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reserve,
  input  logic                   release_entry,
  input  logic [ENTRY_BITS-1:0]  update_entry,
  input  logic [7:0]             update_set,
  input  logic [3:0]             update_way,
  input  logic [7:0]             lookup_set,
  output logic [WAYS-1:0]        reserved_ways
);

  logic [MISS_ENTRIES-1:0] row_valid;
  logic [7:0]              row_set [MISS_ENTRIES];
  logic [3:0]              row_way [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] next_valid;
  logic [7:0]              next_set [MISS_ENTRIES];
  logic [3:0]              next_way [MISS_ENTRIES];

  // NEXT TABLE
  // The lookup sees the table after this cycle's update, because the op being
  // issued reads its set one edge after the update lands.
  always_comb begin
    for (int row = 0; row < MISS_ENTRIES; row++) begin
      next_valid[row] = row_valid[row];
      next_set[row] = row_set[row];
      next_way[row] = row_way[row];
      if (update_entry == ENTRY_BITS'(row)) begin
        if (reserve) begin
          next_valid[row] = 1'b1;
          next_set[row] = update_set;
          next_way[row] = update_way;
        end
        if (release_entry) begin
          next_valid[row] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= '0;
    end else begin
      row_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < MISS_ENTRIES; row++) begin
      row_set[row] <= next_set[row];
      row_way[row] <= next_way[row];
    end
  end

  // LOOKUP
  always_comb begin
    reserved_ways = '0;
    for (int row = 0; row < MISS_ENTRIES; row++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (next_valid[row] && next_set[row] == lookup_set && next_way[row] == 4'(way)) begin
          reserved_ways[way] = 1'b1;
        end
      end
    end
  end

endmodule
