// ============================================================================
// gdm_cordic_2.0.sv : CORDIC of release 2.0, equivalence reference
// ============================================================================
module gdm_cordic_2_0
  import gdm_pkg::*;
#(
  parameter int ITERATIONS = CORDIC_ITERATIONS,
  parameter int SIDE_WIDTH = SIDE_BITS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 in_valid,
  input  logic [PRODUCT_BITS-PRODUCT_SHIFT-1:0] in_x,
  input  logic [PRODUCT_BITS-PRODUCT_SHIFT-1:0] in_y,
  input  logic [SIDE_WIDTH-1:0]                in_side,
  output logic                                 out_valid,
  output logic [PHASE_BITS-1:0]                out_phase,
  output logic [SIDE_WIDTH-1:0]                out_side
);

  // two iterations a stage after the quadrant stage
  localparam int STAGES = (ITERATIONS + 1) / 2;
  localparam int MSB    = CORDIC_BITS - 1;

  if ((ITERATIONS < 10) || (ITERATIONS > ANGLES)) begin : g_range
    $error("CORDIC iterations must be 10 to 14");
  end

  // ==========================================================================
  // One iteration
  // ==========================================================================
  // A negative y turns the vector up, anything else turns it down. Every sum
  // wraps at the register width.
  function automatic logic signed [MSB:0] rotate_x(
    input logic signed [MSB:0] x,
    input logic signed [MSB:0] y,
    input logic [3:0]          k
  );
    return y[MSB] ? x - (y >>> k) : x + (y >>> k);
  endfunction

  function automatic logic signed [MSB:0] rotate_y(
    input logic signed [MSB:0] x,
    input logic signed [MSB:0] y,
    input logic [3:0]          k
  );
    return y[MSB] ? y + (x >>> k) : y - (x >>> k);
  endfunction

  function automatic logic [PHASE_BITS-1:0] rotate_z(
    input logic [PHASE_BITS-1:0] z,
    input logic signed [MSB:0]   y,
    input logic [3:0]            k
  );
    return y[MSB] ? z - ATAN_TABLE[k] : z + ATAN_TABLE[k];
  endfunction

  // ==========================================================================
  // Stage outputs
  // ==========================================================================
  // Stage 0 is the quadrant step. The last stage keeps only z.
  logic [STAGES:0]        valid;
  logic signed [MSB:0]    x    [STAGES];
  logic signed [MSB:0]    y    [STAGES];
  logic [PHASE_BITS-1:0]  z    [STAGES+1];
  logic [SIDE_WIDTH-1:0]  side [STAGES+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
    end
  end

  // ==========================================================================
  // Quadrant step
  // ==========================================================================
  // Vectors with negative x are turned by half a turn into the right half
  // plane.
  logic signed [MSB:0]   x_start;
  logic signed [MSB:0]   y_start;
  logic                  left;
  logic                  quadrant_clk;
  logic signed [MSB:0]   x_quadrant;
  logic signed [MSB:0]   y_quadrant;
  logic [PHASE_BITS-1:0] z_quadrant;
  logic [SIDE_WIDTH-1:0] side_quadrant;

  assign x_start = CORDIC_BITS'(signed'(in_x));
  assign y_start = CORDIC_BITS'(signed'(in_y));
  assign left    = in_x[$bits(in_x)-1];

  gdm_clock_gate u_quadrant_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (quadrant_clk)
  );

  always_ff @(posedge quadrant_clk) begin
    x_quadrant    <= left ? -x_start : x_start;
    y_quadrant    <= left ? -y_start : y_start;
    z_quadrant    <= left ? 16'h8000 : 16'h0000;
    side_quadrant <= in_side;
  end

  assign x[0]    = x_quadrant;
  assign y[0]    = y_quadrant;
  assign z[0]    = z_quadrant;
  assign side[0] = side_quadrant;

  // ==========================================================================
  // Iteration stages
  // ==========================================================================
  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int K0   = 2 * (s - 1);
    localparam int K1   = K0 + 1;
    localparam bit LAST = (s == STAGES);
    localparam bit PAIR = (K1 < ITERATIONS);

    logic                  stage_clk;
    logic [PHASE_BITS-1:0] z_stage;
    logic [SIDE_WIDTH-1:0] side_stage;

    gdm_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (valid[s-1]),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    if (!LAST) begin : g_inner
      logic signed [MSB:0]   x_mid;
      logic signed [MSB:0]   y_mid;
      logic [PHASE_BITS-1:0] z_mid;
      logic signed [MSB:0]   x_stage;
      logic signed [MSB:0]   y_stage;

      assign x_mid = rotate_x(x[s-1], y[s-1], 4'(K0));
      assign y_mid = rotate_y(x[s-1], y[s-1], 4'(K0));
      assign z_mid = rotate_z(z[s-1], y[s-1], 4'(K0));

      always_ff @(posedge stage_clk) begin
        x_stage    <= rotate_x(x_mid, y_mid, 4'(K1));
        y_stage    <= rotate_y(x_mid, y_mid, 4'(K1));
        z_stage    <= rotate_z(z_mid, y_mid, 4'(K1));
        side_stage <= side[s-1];
      end

      assign x[s] = x_stage;
      assign y[s] = y_stage;
    end else if (PAIR) begin : g_last_pair
      logic signed [MSB:0]   y_mid;
      logic [PHASE_BITS-1:0] z_mid;

      assign y_mid = rotate_y(x[s-1], y[s-1], 4'(K0));
      assign z_mid = rotate_z(z[s-1], y[s-1], 4'(K0));

      always_ff @(posedge stage_clk) begin
        z_stage    <= rotate_z(z_mid, y_mid, 4'(K1));
        side_stage <= side[s-1];
      end
    end else begin : g_last_single
      always_ff @(posedge stage_clk) begin
        z_stage    <= rotate_z(z[s-1], y[s-1], 4'(K0));
        side_stage <= side[s-1];
      end
    end

    assign z[s]    = z_stage;
    assign side[s] = side_stage;
  end

  assign out_valid = valid[STAGES];
  assign out_phase = z[STAGES];
  assign out_side  = side[STAGES];

endmodule
