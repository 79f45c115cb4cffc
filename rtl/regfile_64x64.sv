// ============================================================================
// regfile_64x64.sv : two-clock register file with gated clocks
// ============================================================================

module regfile_64x64 (
  input  logic        read_clk,
  input  logic        write_clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic gated_read_clk;
  logic gated_write_clk;

  // One gate per macro clock pin, enabled by that port's access
  clock_gate u_read_gate (
    .clk        (read_clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_read_clk)
  );

  clock_gate u_write_gate (
    .clk        (write_clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (gated_read_clk),
    .wclk     (gated_write_clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
