module admission_lane
  import mmu_pkg::*;
#(
  parameter bit LANE = 1'b0
) (
  // cell
  input  logic                  valid,
  input  logic                  start,
  input  logic                  last,

  // queue state as this lane sees it
  input  logic                  open,
  input  logic                  discard,
  input  logic                  link,
  input  logic [CELL_BITS-1:0]  length,
  input  logic [CELL_BITS-1:0]  grown,
  input  logic                  known,
  input  logic                  pushout,
  input  logic                  over_threshold,
  input  logic [1:0]            bank,
  input  logic                  bank_empty,
  input  logic                  pressure,
  input  logic                  victim_below,

  // decision
  output logic                  linked,
  output logic                  marked,
  output logic [1:0]            op,
  output logic [1:0]            target_bank,
  output logic [1:0]            count_inc,

  // queue state after this cell
  output logic                  next_open,
  output logic                  next_discard,
  output logic                  next_link,
  output logic [CELL_BITS-1:0]  next_length,
  output logic                  next_known
);

  logic refuse_packet;
  logic continuing;

  assign refuse_packet = pushout || over_threshold || bank_empty || (pressure && !victim_below);
  assign continuing = !start && open && !discard && link == LANE;

  assign linked = valid && (start ? (!open && !refuse_packet) : (continuing && !bank_empty));
  assign marked = valid && continuing && bank_empty;

  assign op = linked ? ENQ_OP_LINK : (marked ? ENQ_OP_MARK : 2'd0);
  assign target_bank = marked ? bank - 2'd1 : bank;

  always_comb begin
    if (!linked && !marked) begin
      count_inc = 2'd0;
    end else if (start) begin
      count_inc = last ? 2'd1 : 2'd0;
    end else if (linked && last) begin
      count_inc = 2'd2;
    end else begin
      count_inc = 2'd1;
    end
  end

  packet_update #(
    .LANE (LANE)
  ) u_update (
    .valid        (valid),
    .start        (start),
    .last         (last),
    .open         (open),
    .discard      (discard),
    .link         (link),
    .length       (length),
    .grown        (grown),
    .known        (known),
    .linked       (linked),
    .marked       (marked),
    .next_open    (next_open),
    .next_discard (next_discard),
    .next_link    (next_link),
    .next_length  (next_length),
    .next_known   (next_known)
  );

endmodule
