// ============================================================================
// reset_sync.sv : two-stage reset synchronizer, synchronous assertion
// ============================================================================

// Neither stage has an asynchronous clear, so assertion as well as release is
// taken on a clock edge and is timed in the receiving domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n_in;
    sync_n <= meta_n;
  end

  assign rst = ~sync_n;

endmodule
