module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_n;

  // two-stage synchronizer; both edges of the outside reset pass through it
  always_ff @(posedge clk) begin
    stage_n <= reset_in_n;
    reset_out_n <= stage_n;
  end

endmodule
