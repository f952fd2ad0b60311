// ============================================================================
// cordic_mutant91_proof.v : CORDIC side gate mutant at the valid outputs
// ============================================================================
// One step is half a clk period, and the run starts with clk low. The
// inputs, scan_en and rst_n are free at every step, and no reset is needed
// at power-up. Both copies start from one arbitrary state in which every
// register matches its counterpart.
//
// The mutant's stage 4 side register loads side[3] at every clk edge, so
// while valid[3] is low it takes a value that the present unit does not.
// valid[4] is then low, and the later side registers pass that value on
// only while scan_en opens their gates. out_valid and out_phase must
// therefore be equal at every step, and out_side whenever out_valid is
// high. That is all that the partition reads, because the phase and side
// outputs drive only the unwrap stage, whose registers last_phase, step and
// difference_side load in_phase and in_side behind clock gates enabled by
// in_valid. With scan_en high those gates are open as well, but the
// registers then hold scan data. SCAN_LOW holds scan_en low, and out_side
// must then be equal at every step (SIDE_ALWAYS).
//
// valid, x, y, z and side ahead of stage 4 must also stay equal, and each
// later side while its stage's valid is high, which makes the property
// inductive. The bad cases leave the sides out (PORTS_ONLY), so that they
// fail at a port, and assume the rest at every step. The datapath does not
// read the side, so that assumption holds for both mutants and only spares
// the solver the miter of two equal datapaths.
module cordic_mutant91_proof (
  input        rst_n,
  input        scan_en,
  input        in_valid,
  input [19:0] in_x,
  input [19:0] in_y,
  input [16:0] in_side
);

  reg clk = 1'b0;
  reg first_step = 1'b1;

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

  wire out_valid;
  wire same_valid;
  wire same_phase;
  wire same_side;
  wire same_state;
  wire same_sides;
  wire valid_side;

  cordic_mutant91_pair u_pair (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_x       (in_x),
    .in_y       (in_y),
    .in_side    (in_side),
    .out_valid  (out_valid),
    .same_valid (same_valid),
    .same_phase (same_phase),
    .same_side  (same_side),
    .same_state (same_state),
    .same_sides (same_sides),
    .valid_side (valid_side)
  );

  always @* begin
    if (first_step) begin
      assume (same_state);
      assume (same_sides);
    end
`ifdef SCAN_LOW
    assume (!scan_en);
`endif
`ifdef PORTS_ONLY
    assume (same_state);
`else
    if (!first_step) begin
      assert (same_state);
      assert (valid_side);
    end
`endif
    assert (same_valid);
    assert (same_phase);
`ifdef SIDE_ALWAYS
    assert (same_side);
`else
    if (out_valid) begin
      assert (same_side);
    end
`endif
  end

endmodule
