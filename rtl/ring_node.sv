// ============================================================================
// ring_node.sv : register ring node, flit stage and register access
// ============================================================================

module ring_node
  import rcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,

  output config_t     transfer,
  output logic        config_request,
  input  logic        config_acknowledge,
  input  logic        config_valid,

  output logic        status_request,
  input  logic        status_acknowledge,
  input  status_t     status_snapshot
);

  // ---------------------------------------------------------------------------
  // Flit fields
  // ---------------------------------------------------------------------------
  logic [1:0]  flit_op;
  logic        flit_ack;
  logic [4:0]  flit_hops;
  logic [7:0]  flit_address;
  logic [15:0] flit_data;

  assign flit_op      = in_data[31:30];
  assign flit_ack     = in_data[29];
  assign flit_hops    = in_data[28:24];
  assign flit_address = in_data[23:16];
  assign flit_data    = in_data[15:0];

  // ---------------------------------------------------------------------------
  // Flit decode
  // ---------------------------------------------------------------------------
  logic flit_open;
  logic flit_access;
  logic flit_execute;
  logic flit_pass;
  logic register_write;

  assign flit_open      = in_valid & ~flit_ack;
  assign flit_access    = (flit_op == OP_READ) | (flit_op == OP_WRITE);
  assign flit_execute   = flit_open & (flit_hops == 5'd0) & flit_access;
  assign flit_pass      = flit_open & (flit_hops != 5'd0);
  assign register_write = flit_execute & (flit_op == OP_WRITE);

  // ---------------------------------------------------------------------------
  // Registers and clock crossings
  // ---------------------------------------------------------------------------
  logic [15:0] read_data;

  ring_registers u_registers (
    .clk               (clk),
    .rst               (rst),
    .write             (register_write),
    .address           (flit_address),
    .write_data        (flit_data),
    .read_data         (read_data),
    .transfer          (transfer),
    .config_request    (config_request),
    .config_acknowledge(config_acknowledge),
    .config_valid      (config_valid),
    .status_request    (status_request),
    .status_acknowledge(status_acknowledge),
    .status_snapshot   (status_snapshot)
  );

  // ---------------------------------------------------------------------------
  // Output flit
  // ---------------------------------------------------------------------------
  logic [15:0] result_data;

  assign result_data = (flit_op == OP_READ) ? read_data : flit_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid;
      if (flit_execute) begin
        out_data <= {flit_op, 1'b1, flit_hops, flit_address, result_data};
      end else if (flit_pass) begin
        out_data <= {flit_op, flit_ack, flit_hops - 5'd1, flit_address, flit_data};
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
