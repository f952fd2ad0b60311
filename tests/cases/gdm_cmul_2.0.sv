// ============================================================================
// gdm_cmul_2.0.sv : complex multiplier of release 2.0, equivalence reference
// ============================================================================
module gdm_cmul_2_0
  import gdm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 in_valid,
  input  logic [31:0]                          in_bin,
  input  logic [31:0]                          in_reference,
  input  bin_side_t                            in_side,
  output logic                                 out_valid,
  output logic [PRODUCT_BITS-PRODUCT_SHIFT-1:0] out_i,
  output logic [PRODUCT_BITS-PRODUCT_SHIFT-1:0] out_q,
  output bin_side_t                            out_side
);

  localparam int FULL = 2 * SAMPLE_BITS;

  logic      operand_valid;
  logic      partial_valid;
  logic      operand_clk;
  logic      partial_clk;
  logic      sum_clk;

  // ==========================================================================
  // Valid chain
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      out_valid     <= partial_valid;
    end
  end

  gdm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  gdm_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  gdm_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  // ==========================================================================
  // Operands
  // ==========================================================================
  // The reference comes straight from the capture registers at the macro
  // pins, so it is registered before the multipliers.
  logic signed [SAMPLE_BITS-1:0] bin_i;
  logic signed [SAMPLE_BITS-1:0] bin_q;
  logic signed [SAMPLE_BITS-1:0] ref_i;
  logic signed [SAMPLE_BITS-1:0] ref_q;
  bin_side_t                     operand_side;

  always_ff @(posedge operand_clk) begin
    bin_i        <= in_bin[15:0];
    bin_q        <= in_bin[31:16];
    ref_i        <= in_reference[15:0];
    ref_q        <= in_reference[31:16];
    operand_side <= in_side;
  end

  // ==========================================================================
  // Products
  // ==========================================================================
  logic signed [FULL-1:0] product_ii;
  logic signed [FULL-1:0] product_qq;
  logic signed [FULL-1:0] product_qi;
  logic signed [FULL-1:0] product_iq;
  bin_side_t              partial_side;

  always_ff @(posedge partial_clk) begin
    product_ii   <= bin_i * ref_i;
    product_qq   <= bin_q * ref_q;
    product_qi   <= bin_q * ref_i;
    product_iq   <= bin_i * ref_q;
    partial_side <= operand_side;
  end

  // ==========================================================================
  // Sum and difference
  // ==========================================================================
  // Only bits 32:13 go on, since the CORDIC starts from the products
  // shifted right by 13.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;
  // verilator lint_on UNUSEDSIGNAL

  assign product_i = PRODUCT_BITS'(product_ii) + PRODUCT_BITS'(product_qq);
  assign product_q = PRODUCT_BITS'(product_qi) - PRODUCT_BITS'(product_iq);

  always_ff @(posedge sum_clk) begin
    out_i    <= product_i[PRODUCT_BITS-1:PRODUCT_SHIFT];
    out_q    <= product_q[PRODUCT_BITS-1:PRODUCT_SHIFT];
    out_side <= partial_side;
  end

endmodule
