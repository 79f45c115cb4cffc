// ============================================================================
// cordic_vector.sv : vectoring CORDIC, magnitude and angle
// ============================================================================

module cordic_vector (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [35:0] x_in,
  input  logic [35:0] y_in,
  output logic        done,
  output logic [35:0] magnitude,
  output logic [15:0] angle
);

  // ---------------------------------------------------------------------------
  // Angle table
  // ---------------------------------------------------------------------------
  // round(atan(2^-i) * 65536 / (2 pi))
  localparam logic [16*16-1:0] ANGLE_TABLE = {
    16'd0,    16'd1,    16'd1,    16'd3,
    16'd5,    16'd10,   16'd20,   16'd41,
    16'd81,   16'd163,  16'd326,  16'd651,
    16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // ---------------------------------------------------------------------------
  // Iteration control
  // ---------------------------------------------------------------------------
  logic       running;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      step    <= '0;
    end else begin
      done <= running && step == 4'd15;
      if (start) begin
        running <= 1'b1;
        step    <= '0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'd15) begin
          running <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  logic signed [35:0] x;
  logic signed [35:0] y;
  logic [15:0]        z;
  logic signed [35:0] x_shifted;
  logic signed [35:0] y_shifted;
  logic [15:0]        step_angle;

  assign x_shifted  = x >>> step;
  assign y_shifted  = y >>> step;
  assign step_angle = ANGLE_TABLE[step*16 +: 16];

  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in[35]) begin
        x <= -x_in;
        y <= -y_in;
        z <= 16'h8000;
      end else begin
        x <= x_in;
        y <= y_in;
        z <= 16'h0000;
      end
    end else if (running) begin
      if (!y[35]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  assign magnitude = x;
  assign angle     = z;

endmodule
