// ============================================================================
// gdm_sweep_tag.sv : sweep tag for cores joining the streams
// ============================================================================
module gdm_sweep_tag (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic [3:0] in_step,
  input  logic [3:0] count_high,
  input  logic [7:0] sweep_tag  [4],
  input  logic [3:0] tag_issued,
  input  logic [7:0] issued_tag [4],
  output logic [7:0] join_tag
);

  logic       gclk;
  logic [7:0] last_tag;
  logic [7:0] last_tag_next;

  // ==========================================================================
  // Joining tag
  // ==========================================================================
  // The lowest-numbered core in step leads. A leader past bin 1,023 has not
  // yet reached the sweep that the joining core starts.
  always_comb begin
    join_tag = last_tag + 8'd1;
    for (int core = 3; core >= 0; core--) begin
      if (in_step[core]) begin
        join_tag = sweep_tag[core] + {7'd0, count_high[core]};
      end
    end
  end

  // ==========================================================================
  // Last tag issued
  // ==========================================================================
  always_comb begin
    last_tag_next = last_tag;
    for (int core = 0; core < 4; core++) begin
      if (tag_issued[core]) begin
        last_tag_next = issued_tag[core];
      end
    end
  end

  gdm_clock_gate u_gate (
    .clk         (clk),
    .enable      (|tag_issued),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_tag <= '0;
    end else begin
      last_tag <= last_tag_next;
    end
  end

endmodule
