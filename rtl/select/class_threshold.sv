module class_threshold
  import mmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [4*CLASSES-1:0]                  alpha,
  input  logic [BANKS-1:0][ENTRY_BITS:0]        free_count,
  output logic [CELL_BITS:0]                    free_total,
  output logic [CLASSES-1:0][COUNT_BITS-1:0]    threshold,

  // limits of the window in which the rows take the distance bit by bit
  output logic [CLASSES-1:0]                    far_possible,
  output logic [CLASSES-1:0][COUNT_BITS-1:0]    far_limit,
  output logic [CLASSES-1:0][COUNT_BITS:0]      past_limit
);

  localparam int SCALED_BITS = CELL_BITS + 4;

  logic [CELL_BITS:0] sum;

  assign sum = (CELL_BITS + 1)'(free_count[0]) + (CELL_BITS + 1)'(free_count[1])
             + (CELL_BITS + 1)'(free_count[2]) + (CELL_BITS + 1)'(free_count[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_total <= (CELL_BITS + 1)'(CELLS);
    end else begin
      free_total <= sum;
    end
  end

  // free * 2^(k - 6) as (free * 8) >> (9 - k), from the registered total so
  // that the shifter has a cycle of its own
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [3:0]             k;
    logic [3:0]             shift;
    logic [SCALED_BITS-1:0] scaled;
    logic [COUNT_BITS-1:0]  limited;

    assign k = (alpha[4*c +: 4] > 4'd9) ? 4'd9 : alpha[4*c +: 4];
    assign shift = 4'd9 - k;
    assign scaled = {free_total, 3'b000} >> shift;

    // occupancy never exceeds CELLS, so saturation changes no compare
    assign limited = (scaled >= SCALED_BITS'(2 ** COUNT_BITS)) ? '1 : scaled[COUNT_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        threshold[c] <= '1;
        far_possible[c] <= 1'b1;
        far_limit[c] <= '1 - COUNT_BITS'(8);
        past_limit[c] <= (COUNT_BITS + 1)'(2 ** COUNT_BITS - 1 + 5);
      end else begin
        threshold[c] <= limited;
        far_possible[c] <= limited >= COUNT_BITS'(8);
        far_limit[c] <= limited - COUNT_BITS'(8);
        past_limit[c] <= (COUNT_BITS + 1)'(limited) + (COUNT_BITS + 1)'(5);
      end
    end
  end

endmodule
