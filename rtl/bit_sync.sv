// ============================================================================
// bit_sync.sv : two-stage level synchronizer
// ============================================================================

module bit_sync (
  input  logic clk,
  input  logic rst,
  input  logic in,
  output logic out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= in;
      sync <= meta;
    end
  end

  assign out = sync;

endmodule
