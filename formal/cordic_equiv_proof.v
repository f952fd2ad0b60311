// ============================================================================
// cordic_equiv_proof.v : CORDIC against release 2.0 at its ports
// ============================================================================
// One step is half a clk period, and the run starts with clk low. The
// inputs, scan_en and rst_n are free at every step.
//
// Before its first load the release's z_quadrant can hold any value, while
// the present unit holds only 0 or 16'h8000 there. With an other value the
// release's out_phase differs from the present one until that value has
// left the pipeline. Z_FREE leaves it free and asks for out_phase only with
// out_valid high, with the run starting in reset. valid, x, y and side are
// assumed equal at every step, since the induction without z shows that
// they hold whatever z holds. All other z registers start equal, and the z
// of every stage must then match while that stage's valid is high.
//
// Without Z_FREE both copies start from one state with the release's
// z_quadrant at {z_left, 15'b0}, and every port is compared at every step.
// The bad cases must fail there.
module cordic_equiv_proof (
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
  wire same_ports;
  wire same_phase;
  wire same_state;
  wire same_z;
  wire same_z_stages;
  wire valid_z;

  cordic_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_x          (in_x),
    .in_y          (in_y),
    .in_side       (in_side),
    .out_valid     (out_valid),
    .same_ports    (same_ports),
    .same_phase    (same_phase),
    .same_state    (same_state),
    .same_z        (same_z),
    .same_z_stages (same_z_stages),
    .valid_z       (valid_z)
  );

`ifdef Z_FREE
  always @* begin
    assume (same_state);
    if (first_step) begin
      assume (same_z_stages);
      assume (!rst_n);
    end else begin
      assert (valid_z);
    end
    if (out_valid) begin
      assert (same_phase);
    end
  end
`else
  always @* begin
    if (first_step) begin
      assume (same_state);
      assume (same_z);
    end
    assert (same_ports);
    assert (same_phase);
  end
`endif

endmodule
