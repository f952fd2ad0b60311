// ============================================================================
// cordic_pair.sv : CORDIC of release 2.0 beside the present one
// ============================================================================
module cordic_pair
  import gdm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 in_valid,
  input  logic [PRODUCT_BITS-PRODUCT_SHIFT-1:0] in_x,
  input  logic [PRODUCT_BITS-PRODUCT_SHIFT-1:0] in_y,
  input  logic [SIDE_BITS-1:0]                 in_side,
  output logic                                 out_valid,
  output logic                                 same_ports,
  output logic                                 same_phase,
  output logic                                 same_state,
  output logic                                 same_z,
  output logic                                 same_z_stages,
  output logic                                 valid_z
);

  localparam int STAGES = (CORDIC_ITERATIONS + 1) / 2;

  // ==========================================================================
  // Release 2.0 and present unit
  // ==========================================================================
  logic                  release_out_valid;
  logic [PHASE_BITS-1:0] release_out_phase;
  logic [SIDE_BITS-1:0]  release_out_side;
  logic                  design_out_valid;
  logic [PHASE_BITS-1:0] design_out_phase;
  logic [SIDE_BITS-1:0]  design_out_side;

  gdm_cordic_2_0 u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_side   (in_side),
    .out_valid (release_out_valid),
    .out_phase (release_out_phase),
    .out_side  (release_out_side)
  );

  gdm_cordic u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_side   (in_side),
    .out_valid (design_out_valid),
    .out_phase (design_out_phase),
    .out_side  (design_out_side)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // The stage arrays hold every register of the unit. Stage 0's z is the
  // release's 16-bit z_quadrant and the present {z_left, 15'b0}.
  logic [STAGES:0] z_held;

  for (genvar s = 0; s <= STAGES; s++) begin : g_z
    assign z_held[s] = !u_release.valid[s] || (u_release.z[s] == u_design.z[s]);
  end

  assign out_valid  = release_out_valid;
  assign same_ports = (release_out_valid == design_out_valid) && (release_out_side == design_out_side);
  assign same_phase = (release_out_phase == design_out_phase);

  assign same_state = (u_release.valid == u_design.valid)
                   && (u_release.x == u_design.x)
                   && (u_release.y == u_design.y)
                   && (u_release.side == u_design.side);

  assign same_z        = (u_release.z == u_design.z);
  assign same_z_stages = (u_release.z[1:STAGES] == u_design.z[1:STAGES]);
  assign valid_z       = &z_held;

endmodule
