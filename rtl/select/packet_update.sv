module packet_update
  import mmu_pkg::*;
#(
  parameter bit LANE = 1'b0
) (
  input  logic                  valid,
  input  logic                  start,
  input  logic                  last,
  input  logic                  open,
  input  logic                  discard,
  input  logic                  link,
  input  logic [CELL_BITS-1:0]  length,
  input  logic [CELL_BITS-1:0]  grown,
  input  logic                  known,
  input  logic                  linked,
  input  logic                  marked,
  output logic                  next_open,
  output logic                  next_discard,
  output logic                  next_link,
  output logic [CELL_BITS-1:0]  next_length,
  output logic                  next_known
);

  logic violation;

  assign violation = start ? open : (!open || link != LANE);

  // a length that wrapped to zero is taken as unknown
  always_comb begin
    next_open = open;
    next_discard = discard;
    next_link = link;
    next_length = length;
    next_known = known;
    if (valid && !violation) begin
      if (start) begin
        next_open = !last;
        next_discard = !linked;
        next_link = LANE;
        if (linked) begin
          next_length = CELL_BITS'(1);
          next_known = last;
        end
      end else begin
        next_open = !last;
        next_discard = discard || marked;
        if (linked) begin
          next_length = grown;
          next_known = last && grown != '0;
        end else if (marked) begin
          next_known = 1'b1;
        end
      end
    end
  end

endmodule
