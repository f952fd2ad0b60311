// ============================================================================
// core_regs_equiv_proof.v : partition registers equal to release 2.0
// ============================================================================
// One step is half a clk period, and the run starts with clk low. The
// inputs, scan_en and rst_n are free at every step, and no reset is needed
// at power-up. Both copies start from one arbitrary state, in which the
// command fields without reset hold any value, after which every port must
// be equal at every step. Every register must also stay equal to its
// counterpart, which makes the property inductive. The bad cases leave that
// part out (PORTS_ONLY), so that they fail at a port.
module core_regs_equiv_proof (
  input        rst_n,
  input        scan_en,
  input        cfg_enable,
  input        cfg_req,
  input        cfg_we,
  input [12:0] cfg_addr,
  input [31:0] cfg_wdata,
  input        mbist_start,
  input        mbist_short,
  input        bist_busy,
  input        ref_done,
  input [31:0] ref_rdata,
  input        hist_done,
  input [31:0] hist_rdata,
  input [7:0]  seeded_count
);

  reg clk = 1'b0;
  reg first_step = 1'b1;

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

  wire same_ports;
  wire same_state;

  core_regs_pair u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_enable   (cfg_enable),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .mbist_start  (mbist_start),
    .mbist_short  (mbist_short),
    .bist_busy    (bist_busy),
    .ref_done     (ref_done),
    .ref_rdata    (ref_rdata),
    .hist_done    (hist_done),
    .hist_rdata   (hist_rdata),
    .seeded_count (seeded_count),
    .same_ports   (same_ports),
    .same_state   (same_state)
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
