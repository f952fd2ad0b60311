// ============================================================================
// gdm_bend.sv : common-mode removal and bend projection
// ============================================================================
module gdm_bend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // aligned group
  input  logic        group_valid,
  input  logic [6:0]  group_grating,
  input  logic [7:0]  group_tag,
  input  logic [31:0] group_phase [4],
  input  logic [3:0]  group_seed,
  input  logic [19:0] group_slope,

  // frame fields, held until the next group
  output logic        frame_valid,
  output logic [6:0]  frame_grating,
  output logic [7:0]  frame_tag,
  output logic [31:0] bend_x,
  output logic [31:0] bend_y,
  output logic [31:0] common,
  output logic [19:0] slope,
  output logic [3:0]  seed
);

  localparam int STAGES = 4;
  localparam int WIDE   = 50;

  // grating, tag, center phase, slope and seeds travel beside the sums
  localparam int SIDE = 7 + 8 + 32 + 20 + 4;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] gclk;
  logic [SIDE-1:0]   side [STAGES];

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

  // ==========================================================================
  // Side fields
  // ==========================================================================
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_side
    logic [SIDE-1:0] held;

    if (stage == 0) begin : g_first
      always_ff @(posedge gclk[stage]) begin
        held <= {group_grating, group_tag, group_phase[0], group_slope, group_seed};
      end
    end else begin : g_next
      always_ff @(posedge gclk[stage]) begin
        held <= side[stage-1];
      end
    end

    assign side[stage] = held;
  end

  assign {frame_grating, frame_tag, common, slope, seed} = side[STAGES-1];
  assign frame_valid = valid[STAGES-1];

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
  // 21845 = 0x5555 in eight terms, 37837 = 2^15 + 2^12 + 2^10 - 2^6 + 2^4
  // - 2^2 + 1 in seven, each split into two partial sums.
  logic signed [WIDE-1:0] wide_x;
  logic signed [WIDE-1:0] wide_y;
  logic signed [WIDE-1:0] part_x [2];
  logic signed [WIDE-1:0] part_y [2];

  assign wide_x = WIDE'(sum_x);
  assign wide_y = WIDE'(sum_y);

  always_ff @(posedge gclk[2]) begin
    part_x[0] <= (wide_x <<< 14) + (wide_x <<< 12) + (wide_x <<< 10) + (wide_x <<< 8);
    part_x[1] <= (wide_x <<< 6) + (wide_x <<< 4) + (wide_x <<< 2) + wide_x;
    part_y[0] <= (wide_y <<< 15) + (wide_y <<< 12) + (wide_y <<< 10) - (wide_y <<< 6);
    part_y[1] <= (wide_y <<< 4) - (wide_y <<< 2) + wide_y;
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

  assign product_x = part_x[0] + part_x[1];
  assign product_y = part_y[0] + part_y[1];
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
