// ============================================================================
// bin_in_equiv_proof.v : bin input equal to release 2.0 at its ports
// ============================================================================
// One step is half a clk period, and the run starts with clk low. The
// inputs, scan_en and rst_n are free at every step, and no reset is needed
// at power-up. Both copies start from one arbitrary state, after which
// every port must be equal at every step. Every register must also stay
// equal to its counterpart, which makes the property inductive. The bad
// cases leave that part out (PORTS_ONLY), so that they fail at a port.
module bin_in_equiv_proof (
  input        rst_n,
  input        scan_en,
  input        accept,
  input        bin_valid,
  input [31:0] bin_data,
  input [10:0] bin_index,
  input [7:0]  bin_tag,
  input        bin_abort
);

  reg clk = 1'b0;
  reg first_step = 1'b1;

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

  wire same_ports;
  wire same_state;

  bin_in_pair u_pair (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .accept     (accept),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .bin_index  (bin_index),
    .bin_tag    (bin_tag),
    .bin_abort  (bin_abort),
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
