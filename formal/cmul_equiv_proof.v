// ============================================================================
// cmul_equiv_proof.v : complex multiplier against release 2.0 at its ports
// ============================================================================
// One step is half a clk period, and the run starts with clk low. The
// inputs, scan_en and rst_n are free at every step, and no reset is needed
// at power-up. Both copies start from one arbitrary state, after which
// every port must be equal at every step. The bad cases must fail here.
module cmul_equiv_proof (
  input        rst_n,
  input        scan_en,
  input        in_valid,
  input [31:0] in_bin,
  input [31:0] in_reference,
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

  cmul_pair u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_bin       (in_bin),
    .in_reference (in_reference),
    .in_side      (in_side),
    .same_ports   (same_ports),
    .same_state   (same_state)
  );

  always @* begin
    if (first_step) begin
      assume (same_state);
    end
    assert (same_ports);
  end

endmodule
