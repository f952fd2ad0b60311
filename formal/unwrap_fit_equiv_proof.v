// ============================================================================
// unwrap_fit_equiv_proof.v : unwrap and fit equal to release 2.0 at its ports
// ============================================================================
// One step is half a clk period, and the run starts with clk low. The
// inputs, scan_en and rst_n are free at every step, and no reset is needed
// at power-up. Both copies start from one arbitrary state, after which
// every port must be equal at every step. Every register must also stay
// equal to its counterpart, which makes the property inductive. The bad
// cases leave that part out (PORTS_ONLY), so that they fail at a port.
module unwrap_fit_equiv_proof (
  input        rst_n,
  input        scan_en,
  input        in_valid,
  input [15:0] in_phase,
  input [16:0] in_side
);

  reg clk = 1'b0;
  reg first_step = 1'b1;

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

  wire same_ports;
  wire same_state;

  unwrap_fit_pair u_pair (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_phase   (in_phase),
    .in_side    (in_side),
    .same_ports (same_ports),
    .same_state (same_state)
  );

  always @* begin
    if (first_step) begin
      assume (same_state);
    end
`ifndef PORTS_ONLY
    if (!first_step) begin
      assert (same_state);
    end
`endif
    assert (same_ports);
  end

endmodule
