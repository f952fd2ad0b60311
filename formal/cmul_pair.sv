// ============================================================================
// cmul_pair.sv : complex multiplier of release 2.0 beside the present one
// ============================================================================
module cmul_pair
  import gdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_bin,
  input  logic [31:0] in_reference,
  input  bin_side_t   in_side,
  output logic        same_ports,
  output logic        same_state
);

  localparam int OUT_BITS = PRODUCT_BITS - PRODUCT_SHIFT;

  // ==========================================================================
  // Release 2.0 and present unit
  // ==========================================================================
  logic                release_out_valid;
  logic [OUT_BITS-1:0] release_out_i;
  logic [OUT_BITS-1:0] release_out_q;
  bin_side_t           release_out_side;
  logic                design_out_valid;
  logic [OUT_BITS-1:0] design_out_i;
  logic [OUT_BITS-1:0] design_out_q;
  bin_side_t           design_out_side;

  gdm_cmul_2_0 u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_bin       (in_bin),
    .in_reference (in_reference),
    .in_side      (in_side),
    .out_valid    (release_out_valid),
    .out_i        (release_out_i),
    .out_q        (release_out_q),
    .out_side     (release_out_side)
  );

  gdm_cmul u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_bin       (in_bin),
    .in_reference (in_reference),
    .in_side      (in_side),
    .out_valid    (design_out_valid),
    .out_i        (design_out_i),
    .out_q        (design_out_q),
    .out_side     (design_out_side)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // Every register of the unit, in the same order for both copies
`define CMUL_STATE(unit) { \
    unit.operand_valid, unit.partial_valid, unit.out_valid, \
    unit.bin_i, unit.bin_q, unit.ref_i, unit.ref_q, unit.operand_side, \
    unit.product_ii, unit.product_qq, unit.product_qi, unit.product_iq, \
    unit.partial_side, unit.out_i, unit.out_q, unit.out_side}

  assign same_ports = (release_out_valid == design_out_valid)
                   && (release_out_i == design_out_i)
                   && (release_out_q == design_out_q)
                   && (release_out_side == design_out_side);

  assign same_state = (`CMUL_STATE(u_release) == `CMUL_STATE(u_design));

endmodule
