// ============================================================================
// gdm_unwrap_fit_2.0.sv : unwrap and fit of release 2.0, equivalence reference
// ============================================================================
module gdm_unwrap_fit_2_0
  import gdm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [PHASE_BITS-1:0]   in_phase,
  input  bin_side_t               in_side,
  output logic                    read_word0,
  output logic [GRATING_BITS-1:0] read_word0_grating,
  output logic                    read_word1,
  output logic [GRATING_BITS-1:0] read_word1_grating,
  output logic                    fit_valid,
  output logic [GRATING_BITS-1:0] fit_grating,
  output logic [TAG_BITS-1:0]     fit_tag,
  output logic [SLOPE_BITS-1:0]   fit_slope,
  output logic [SUM_BITS-1:0]     fit_intercept
);

  localparam int TRIPLE_BITS = NUMERATOR_BITS + 2;
  localparam int GAIN_BITS   = TRIPLE_BITS + 8;

  // ==========================================================================
  // Valid chain
  // ==========================================================================
  // The three fit stages only carry the last bin of whole gates.
  logic difference_valid;
  logic unwrap_valid;
  logic sum_valid;
  logic numerator_valid;
  logic triple_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      unwrap_valid     <= 1'b0;
      sum_valid        <= 1'b0;
      numerator_valid  <= 1'b0;
      triple_valid     <= 1'b0;
      fit_valid        <= 1'b0;
    end else begin
      difference_valid <= in_valid;
      unwrap_valid     <= difference_valid;
      sum_valid        <= unwrap_valid;
      numerator_valid  <= read_word0;
      triple_valid     <= numerator_valid;
      fit_valid        <= triple_valid;
    end
  end

  // ==========================================================================
  // Wrapped difference
  // ==========================================================================
  // The first bin of a gate passes its phase, every other bin its wrapped
  // step from the bin before, so the loop below holds a single adder.
  logic [PHASE_BITS-1:0] last_phase;
  logic [PHASE_BITS-1:0] step;
  bin_side_t             difference_side;
  logic                  difference_clk;

  gdm_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    last_phase      <= in_phase;
    step            <= in_side.gate_start ? in_phase : in_phase - last_phase;
    difference_side <= in_side;
  end

  // ==========================================================================
  // Unwrap loop
  // ==========================================================================
  logic signed [UNWRAP_BITS-1:0] unwrapped;
  logic signed [UNWRAP_BITS-1:0] step_wide;
  bin_side_t                     unwrap_side;
  logic                          unwrap_clk;

  assign step_wide = UNWRAP_BITS'(signed'(step));

  gdm_clock_gate u_unwrap_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gclk        (unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    unwrapped   <= difference_side.gate_start ? step_wide : unwrapped + step_wide;
    unwrap_side <= difference_side;
  end

  // ==========================================================================
  // Sums
  // ==========================================================================
  // Sxy is not summed directly: with S(m) the sum of u(0) to u(m),
  // Sxy = 15 Sy - (S(0) + ... + S(14)), and prefix holds that second sum.
  logic signed [SUM_BITS-1:0]    phase_sum;
  logic signed [PREFIX_BITS-1:0] prefix;
  logic [GRATING_BITS-1:0]       sum_grating;
  logic [TAG_BITS-1:0]           sum_tag;
  logic                          sum_end;
  logic                          sum_clk;

  gdm_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (unwrap_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    phase_sum   <= unwrap_side.gate_start ? SUM_BITS'(unwrapped) : phase_sum + SUM_BITS'(unwrapped);
    prefix      <= unwrap_side.gate_start ? '0 : prefix + PREFIX_BITS'(phase_sum);
    sum_grating <= unwrap_side.grating;
    sum_tag     <= unwrap_side.tag;
    sum_end     <= unwrap_side.gate_end;
  end

  assign read_word0         = sum_valid && sum_end;
  assign read_word0_grating = sum_grating;

  // ==========================================================================
  // Numerator
  // ==========================================================================
  // num = 2 Sxy - 15 Sy = 15 Sy - 2 prefix
  logic signed [NUMERATOR_BITS-1:0] numerator;
  logic signed [NUMERATOR_BITS-1:0] sum_wide;
  logic signed [NUMERATOR_BITS-1:0] prefix_wide;
  logic [SUM_BITS-1:0]              numerator_intercept;
  logic [GRATING_BITS-1:0]          numerator_grating;
  logic [TAG_BITS-1:0]              numerator_tag;
  logic                             numerator_clk;

  assign sum_wide    = NUMERATOR_BITS'(phase_sum);
  assign prefix_wide = NUMERATOR_BITS'(prefix);

  gdm_clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (read_word0),
    .test_enable (scan_en),
    .gclk        (numerator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    numerator           <= (sum_wide <<< 4) - sum_wide - (prefix_wide <<< 1);
    numerator_intercept <= phase_sum;
    numerator_grating   <= sum_grating;
    numerator_tag       <= sum_tag;
  end

  assign read_word1         = numerator_valid;
  assign read_word1_grating = numerator_grating;

  // ==========================================================================
  // Slope gain
  // ==========================================================================
  // num x 771 is formed as (3 num) x 257 over two stages.
  logic signed [TRIPLE_BITS-1:0] triple;
  logic signed [TRIPLE_BITS-1:0] numerator_wide;
  logic [SUM_BITS-1:0]           triple_intercept;
  logic [GRATING_BITS-1:0]       triple_grating;
  logic [TAG_BITS-1:0]           triple_tag;
  logic                          triple_clk;

  assign numerator_wide = TRIPLE_BITS'(numerator);

  gdm_clock_gate u_triple_gate (
    .clk         (clk),
    .enable      (numerator_valid),
    .test_enable (scan_en),
    .gclk        (triple_clk)
  );

  always_ff @(posedge triple_clk) begin
    triple           <= (numerator_wide <<< 1) + numerator_wide;
    triple_intercept <= numerator_intercept;
    triple_grating   <= numerator_grating;
    triple_tag       <= numerator_tag;
  end

  // ==========================================================================
  // Slope
  // ==========================================================================
  logic signed [GAIN_BITS-1:0]       triple_wide;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [GAIN_BITS-1:0]       product;
  // verilator lint_on UNUSEDSIGNAL
  logic [GAIN_BITS-SLOPE_SHIFT-1:0]  scaled;
  logic                              overflow;
  logic [SLOPE_BITS-1:0]             slope;
  logic                              fit_clk;

  assign triple_wide = GAIN_BITS'(triple);
  assign product     = (triple_wide <<< 8) + triple_wide;
  assign scaled      = product[GAIN_BITS-1:SLOPE_SHIFT];
  assign overflow    = (scaled[$bits(scaled)-1:SLOPE_BITS-1] != '0) && (scaled[$bits(scaled)-1:SLOPE_BITS-1] != '1);

  always_comb begin
    if (!overflow) begin
      slope = scaled[SLOPE_BITS-1:0];
    end else if (scaled[$bits(scaled)-1]) begin
      slope = {1'b1, {(SLOPE_BITS-1){1'b0}}};
    end else begin
      slope = {1'b0, {(SLOPE_BITS-1){1'b1}}};
    end
  end

  gdm_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (triple_valid),
    .test_enable (scan_en),
    .gclk        (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_slope     <= slope;
    fit_intercept <= triple_intercept;
    fit_grating   <= triple_grating;
    fit_tag       <= triple_tag;
  end

endmodule
