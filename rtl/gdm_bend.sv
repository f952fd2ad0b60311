// ============================================================================
// gdm_bend.sv : common-mode removal and bend projection
// ============================================================================
module gdm_bend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // tracked phases of an aligned group
  input  logic        group_valid,
  input  logic [31:0] group_phase [4],

  // bend words, held until the next group
  output logic        bend_valid,
  output logic [31:0] bend_x,
  output logic [31:0] bend_y,
  output logic        busy
);

  localparam int STAGES = 4;
  localparam int FACTOR = 42;
  localparam int WIDE   = 50;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] gclk;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================
  logic valid_gclk;

  gdm_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (group_valid | (|valid)),
    .test_enable (test_enable),
    .gclk        (valid_gclk)
  );

  always_ff @(posedge valid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], group_valid};
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic load;

    if (stage == 0) begin : g_first
      assign load = group_valid;
    end else begin : g_next
      assign load = valid[stage-1];
    end

    gdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gclk        (gclk[stage])
    );
  end

  assign bend_valid = valid[STAGES-1];
  assign busy       = |valid;

  // ==========================================================================
  // Differences to the center core
  // ==========================================================================
  logic signed [31:0] difference [1:3];

  always_ff @(posedge gclk[0]) begin
    for (int core = 1; core < 4; core++) begin
      difference[core] <= group_phase[core] - group_phase[0];
    end
  end

  // ==========================================================================
  // Axis sums
  // ==========================================================================
  logic signed [33:0] sum_x;
  logic signed [32:0] sum_y;

  always_ff @(posedge gclk[1]) begin
    sum_x <= 34'(difference[1]) + 34'(difference[1]) - 34'(difference[2]) - 34'(difference[3]);
    sum_y <= 33'(difference[2]) - 33'(difference[3]);
  end

  // ==========================================================================
  // Constant products
  // ==========================================================================
  // 21845 = 85 x 257 and 37837 = 157 x 241, one factor in each stage:
  // 85 = 64 + 16 + 4 + 1, 157 = 128 + 32 - 4 + 1, 257 = 256 + 1 and
  // 241 = 256 - 16 + 1.
  logic signed [FACTOR-1:0] wide_x;
  logic signed [FACTOR-1:0] wide_y;
  logic signed [FACTOR-1:0] factor_x;
  logic signed [FACTOR-1:0] factor_y;

  assign wide_x = FACTOR'(sum_x);
  assign wide_y = FACTOR'(sum_y);

  always_ff @(posedge gclk[2]) begin
    factor_x <= (wide_x <<< 6) + (wide_x <<< 4) + (wide_x <<< 2) + wide_x;
    factor_y <= (wide_y <<< 7) + (wide_y <<< 5) - (wide_y <<< 2) + wide_y;
  end

  // ==========================================================================
  // Scale and saturate
  // ==========================================================================
  // the 16 bits below the binary point are dropped by the shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [WIDE-1:0] product_x;
  logic signed [WIDE-1:0] product_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0]            scaled_x;
  logic [33:0]            scaled_y;

  assign product_x = (WIDE'(factor_x) <<< 8) + WIDE'(factor_x);
  assign product_y = (WIDE'(factor_y) <<< 8) - (WIDE'(factor_y) <<< 4) + WIDE'(factor_y);
  assign scaled_x  = product_x[49:16];
  assign scaled_y  = product_y[49:16];

  function automatic logic [31:0] saturate(input logic [33:0] value);
    logic [31:0] result;
    if ((value[33:31] == 3'b000) || (value[33:31] == 3'b111)) begin
      result = value[31:0];
    end else if (value[33]) begin
      result = 32'h8000_0000;
    end else begin
      result = 32'h7FFF_FFFF;
    end
    return result;
  endfunction

  always_ff @(posedge gclk[3]) begin
    bend_x <= saturate(scaled_x);
    bend_y <= saturate(scaled_y);
  end

endmodule
