// ============================================================================
// gdm_bin_port.sv : bin input register, framing and forwarding
// ============================================================================
module gdm_bin_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // bin stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,

  // core enable, CTRL bit and reference loaded
  input  logic        enable,

  // sweep tags
  input  logic [7:0]  join_tag,
  output logic        in_step,
  output logic        count_high,
  output logic [7:0]  sweep_tag,
  output logic        tag_issued,
  output logic [7:0]  issued_tag,

  // partition bin port
  output logic        bin_valid,
  output logic [31:0] bin_data,
  output logic [10:0] bin_index,
  output logic [7:0]  bin_tag,
  output logic        bin_abort,

  // framing errors, one cycle
  output logic        early_last,
  output logic        missing_last
);

  typedef enum logic [1:0] {
    WAIT,
    JOIN,
    STEP
  } mode_t;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic        input_gclk;
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_last;

  gdm_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (s_axis_tvalid | input_valid),
    .test_enable (test_enable),
    .gclk        (input_gclk)
  );

  always_ff @(posedge input_gclk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
      input_last  <= s_axis_tlast;
    end
  end

  always_ff @(posedge input_gclk) begin
    input_data <= s_axis_tdata;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================
  logic        framing_gclk;
  mode_t       mode;
  logic [10:0] count;
  logic        enabled;

  mode_t       mode_now;
  mode_t       mode_next;
  logic [10:0] count_next;
  logic [7:0]  tag_next;
  logic        forward;
  logic [10:0] index;
  logic [7:0]  tag;
  logic        early;
  logic        missing;

  // a disable, or an enable just set, sends the core back to waiting
  assign mode_now = (enable && enabled) ? mode : WAIT;

  always_comb begin
    mode_next  = mode_now;
    count_next = count;
    tag_next   = sweep_tag;
    forward    = 1'b0;
    index      = count;
    tag        = sweep_tag;
    early      = 1'b0;
    missing    = 1'b0;

    if (input_valid && enable) begin
      case (mode_now)
        WAIT: begin
          if (input_last) begin
            mode_next = JOIN;
          end
        end

        default: begin
          forward = 1'b1;
          if (mode_now == JOIN) begin
            index    = '0;
            tag      = join_tag;
            tag_next = join_tag;
          end

          if (input_last && (index != 11'd2047)) begin
            early     = 1'b1;
            mode_next = WAIT;
          end else if ((index == 11'd2047) && !input_last) begin
            missing   = 1'b1;
            mode_next = WAIT;
          end else if (index == 11'd2047) begin
            mode_next  = STEP;
            count_next = '0;
            tag_next   = tag + 8'd1;
          end else begin
            mode_next  = STEP;
            count_next = index + 11'd1;
          end
        end
      endcase
    end
  end

  gdm_clock_gate u_gate_framing (
    .clk         (clk),
    .enable      (input_valid | (enable != enabled) | (mode != mode_now)),
    .test_enable (test_enable),
    .gclk        (framing_gclk)
  );

  always_ff @(posedge framing_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mode      <= WAIT;
      count     <= '0;
      sweep_tag <= '0;
      enabled   <= 1'b0;
    end else begin
      mode      <= mode_next;
      count     <= count_next;
      sweep_tag <= tag_next;
      enabled   <= enable;
    end
  end

  assign in_step    = (mode == STEP);
  assign count_high = count[10];
  assign tag_issued = forward && (index == '0);
  assign issued_tag = tag;

  // ==========================================================================
  // Forwarding register
  // ==========================================================================
  logic forward_gclk;
  logic control_gclk;

  gdm_clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (forward),
    .test_enable (test_enable),
    .gclk        (forward_gclk)
  );

  always_ff @(posedge forward_gclk) begin
    bin_data  <= input_data;
    bin_index <= index;
    bin_tag   <= tag;
  end

  gdm_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (forward | bin_valid),
    .test_enable (test_enable),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid    <= 1'b0;
      bin_abort    <= 1'b0;
      early_last   <= 1'b0;
      missing_last <= 1'b0;
    end else begin
      bin_valid    <= forward;
      bin_abort    <= early | missing;
      early_last   <= early;
      missing_last <= missing;
    end
  end

endmodule
