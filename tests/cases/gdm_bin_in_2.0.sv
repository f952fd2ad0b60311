// ============================================================================
// gdm_bin_in_2.0.sv : bin input of release 2.0, equivalence reference
// ============================================================================
module gdm_bin_in_2_0
  import gdm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    accept,
  input  logic                    bin_valid,
  input  logic [31:0]             bin_data,
  input  logic [BIN_BITS-1:0]     bin_index,
  input  logic [TAG_BITS-1:0]     bin_tag,
  input  logic                    bin_abort,
  output logic                    read_valid,
  output logic [BIN_BITS-1:0]     read_index,
  output logic                    read_gate_end,
  output logic                    out_valid,
  output logic [31:0]             out_data,
  output logic                    out_high,
  output logic                    out_odd,
  output bin_side_t               out_side
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic                input_valid;
  logic [31:0]         input_data;
  logic [BIN_BITS-1:0] input_index;
  logic [TAG_BITS-1:0] input_tag;
  logic                input_abort;
  logic                input_clk;

  gdm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= bin_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data  <= bin_data;
    input_index <= bin_index;
    input_tag   <= bin_tag;
    input_abort <= bin_abort;
  end

  // ==========================================================================
  // Gate check
  // ==========================================================================
  // A gate is whole when its 16 bins arrive in order with one tag, none of
  // them aborted and none dropped while intake was stopped.
  logic [BIN_BITS-1:0]      held_index;
  logic [TAG_BITS-1:0]      held_tag;
  logic                     gate_good;
  logic [POSITION_BITS-1:0] position;
  logic                     continues;
  logic                     bin_good;

  assign read_valid = input_valid && accept;
  assign read_index = input_index;
  assign position   = input_index[POSITION_BITS-1:0];
  assign continues  = gate_good && (input_index == held_index + 1'b1) && (input_tag == held_tag);
  assign bin_good   = !input_abort && ((position == '0) || continues);

  assign read_gate_end = read_valid && bin_good && (position == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_good <= 1'b0;
    end else if (!accept) begin
      gate_good <= 1'b0;
    end else if (input_valid) begin
      gate_good <= bin_good;
    end
  end

  // ==========================================================================
  // Read delay
  // ==========================================================================
  // Two stages line the bin up with its reference word, which is read from
  // the registered index.
  logic                stage1_valid;
  logic [31:0]         stage1_data;
  logic                stage1_start;
  logic                stage1_end;
  logic                stage1_clk;
  logic                stage2_clk;

  gdm_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  gdm_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
      out_valid    <= stage1_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_data  <= input_data;
    held_index   <= input_index;
    held_tag     <= input_tag;
    stage1_start <= (position == '0);
    stage1_end   <= bin_good && (position == '1);
  end

  always_ff @(posedge stage2_clk) begin
    out_data            <= stage1_data;
    out_high            <= held_index[BIN_BITS-1];
    out_odd             <= held_index[0];
    out_side.gate_start <= stage1_start;
    out_side.gate_end   <= stage1_end;
    out_side.grating    <= held_index[BIN_BITS-1:POSITION_BITS];
    out_side.tag        <= held_tag;
  end

endmodule
