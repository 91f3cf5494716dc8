// First candidate way at or after a random start, wrapping round.
module tag_victim_pick #(
  parameter int WAYS = 12
) (
  input  logic [WAYS-1:0] candidates,
  input  logic [WAYS-1:0] start_mask,  // ways at or above the start
  output logic [WAYS-1:0] pick         // one-hot, zero without candidates
);

  // Way v comes before way w when it lies in [start, w) going round.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [WAYS-1:0] earlier;

    for (genvar other = 0; other < WAYS; other++) begin : g_other
      if (other < way) begin : g_below
        assign earlier[other] = start_mask[other] || !start_mask[way];
      end else if (other > way) begin : g_above
        assign earlier[other] = start_mask[other] && !start_mask[way];
      end else begin : g_self
        assign earlier[other] = 1'b0;
      end
    end

    assign pick[way] = candidates[way] && ((candidates & earlier) == '0);
  end

endmodule
