// ============================================================================
// unwrap_fit_pair.sv : unwrap and fit of release 2.0 beside the present one
// ============================================================================
module unwrap_fit_pair
  import gdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [PHASE_BITS-1:0] in_phase,
  input  bin_side_t             in_side,
  output logic                  same_ports,
  output logic                  same_state
);

  // ==========================================================================
  // Release 2.0 and present unit
  // ==========================================================================
  logic                    release_read_word0;
  logic [GRATING_BITS-1:0] release_read_word0_grating;
  logic                    release_read_word1;
  logic [GRATING_BITS-1:0] release_read_word1_grating;
  logic                    release_fit_valid;
  logic [GRATING_BITS-1:0] release_fit_grating;
  logic [TAG_BITS-1:0]     release_fit_tag;
  logic [SLOPE_BITS-1:0]   release_fit_slope;
  logic [SUM_BITS-1:0]     release_fit_intercept;
  logic                    design_read_word0;
  logic [GRATING_BITS-1:0] design_read_word0_grating;
  logic                    design_read_word1;
  logic [GRATING_BITS-1:0] design_read_word1_grating;
  logic                    design_fit_valid;
  logic [GRATING_BITS-1:0] design_fit_grating;
  logic [TAG_BITS-1:0]     design_fit_tag;
  logic [SLOPE_BITS-1:0]   design_fit_slope;
  logic [SUM_BITS-1:0]     design_fit_intercept;

  gdm_unwrap_fit_2_0 u_release (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_phase           (in_phase),
    .in_side            (in_side),
    .read_word0         (release_read_word0),
    .read_word0_grating (release_read_word0_grating),
    .read_word1         (release_read_word1),
    .read_word1_grating (release_read_word1_grating),
    .fit_valid          (release_fit_valid),
    .fit_grating        (release_fit_grating),
    .fit_tag            (release_fit_tag),
    .fit_slope          (release_fit_slope),
    .fit_intercept      (release_fit_intercept)
  );

  gdm_unwrap_fit u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_phase           (in_phase),
    .in_side            (in_side),
    .read_word0         (design_read_word0),
    .read_word0_grating (design_read_word0_grating),
    .read_word1         (design_read_word1),
    .read_word1_grating (design_read_word1_grating),
    .fit_valid          (design_fit_valid),
    .fit_grating        (design_fit_grating),
    .fit_tag            (design_fit_tag),
    .fit_slope          (design_fit_slope),
    .fit_intercept      (design_fit_intercept)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // Every register of the unit, in the same order for both copies
`define UNWRAP_FIT_STATE(unit) { \
    unit.difference_valid, unit.unwrap_valid, unit.sum_valid, \
    unit.numerator_valid, unit.triple_valid, unit.fit_valid, \
    unit.last_phase, unit.step, unit.difference_side, unit.unwrapped, \
    unit.unwrap_side, unit.phase_sum, unit.prefix, unit.sum_grating, \
    unit.sum_tag, unit.sum_end, unit.numerator, unit.numerator_intercept, \
    unit.numerator_grating, unit.numerator_tag, unit.triple, \
    unit.triple_intercept, unit.triple_grating, unit.triple_tag, \
    unit.fit_slope, unit.fit_intercept, unit.fit_grating, unit.fit_tag}

  assign same_ports = (release_read_word0 == design_read_word0)
                   && (release_read_word0_grating == design_read_word0_grating)
                   && (release_read_word1 == design_read_word1)
                   && (release_read_word1_grating == design_read_word1_grating)
                   && (release_fit_valid == design_fit_valid)
                   && (release_fit_grating == design_fit_grating)
                   && (release_fit_tag == design_fit_tag)
                   && (release_fit_slope == design_fit_slope)
                   && (release_fit_intercept == design_fit_intercept);

  assign same_state = (`UNWRAP_FIT_STATE(u_release) == `UNWRAP_FIT_STATE(u_design));

endmodule
