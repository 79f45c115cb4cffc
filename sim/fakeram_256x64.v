// ============================================================================
// fakeram_256x64.v : behavioural model of the 256x64 single-port SRAM
// ============================================================================

// Pin names and directions follow the macro's Liberty view. A write replaces
// the word and the read port returns the old contents in the same access.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
