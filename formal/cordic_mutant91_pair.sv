// ============================================================================
// cordic_mutant91_pair.sv : CORDIC beside its stage 4 side gate mutant
// ============================================================================
module cordic_mutant91_pair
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
  output logic                                 same_valid,
  output logic                                 same_phase,
  output logic                                 same_side,
  output logic                                 same_state,
  output logic                                 same_sides,
  output logic                                 valid_side
);

  localparam int STAGES       = (CORDIC_ITERATIONS + 1) / 2;
  localparam int MUTANT_STAGE = 4;

  // ==========================================================================
  // Present unit and mutant
  // ==========================================================================
  logic                  design_out_valid;
  logic [PHASE_BITS-1:0] design_out_phase;
  logic [SIDE_BITS-1:0]  design_out_side;
  logic                  mutant_out_valid;
  logic [PHASE_BITS-1:0] mutant_out_phase;
  logic [SIDE_BITS-1:0]  mutant_out_side;

  gdm_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .SIDE_WIDTH (SIDE_BITS)
  ) u_design (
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

  gdm_cordic_mutant91 #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .SIDE_WIDTH (SIDE_BITS)
  ) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_side   (in_side),
    .out_valid (mutant_out_valid),
    .out_phase (mutant_out_phase),
    .out_side  (mutant_out_side)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // The stage arrays hold every register of the unit. Stages ahead of the
  // mutant gate match at all times, the later sides while their valid is
  // high.
  logic [STAGES:0] side_held;

  for (genvar s = 0; s <= STAGES; s++) begin : g_side
    if (s < MUTANT_STAGE) begin : g_before
      assign side_held[s] = (u_design.side[s] == u_mutant.side[s]);
    end else begin : g_after
      assign side_held[s] = !u_design.valid[s] || (u_design.side[s] == u_mutant.side[s]);
    end
  end

  assign out_valid  = design_out_valid;
  assign same_valid = (design_out_valid == mutant_out_valid);
  assign same_phase = (design_out_phase == mutant_out_phase);
  assign same_side  = (design_out_side == mutant_out_side);

  assign same_state = (u_design.valid == u_mutant.valid)
                   && (u_design.x == u_mutant.x)
                   && (u_design.y == u_mutant.y)
                   && (u_design.z == u_mutant.z);

  assign same_sides = (u_design.side == u_mutant.side);

  assign valid_side = &side_held;

endmodule
