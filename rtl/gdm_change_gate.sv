// ============================================================================
// gdm_change_gate.sv : clock gate of a register group that opens for a new
// value only
// ============================================================================
// The group behind it takes d at an edge where enable is high and d differs
// from q, the value that it holds. Taking an equal value would leave it as
// it is, so the group holds in every cycle what a group loaded at every
// enabled edge would hold, with fewer clock edges. It serves registers whose
// value changes rarely while their stage loads often, such as the sideband
// of a bin, which changes once a gate of 16 bins.
module gdm_change_gate #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  input  logic [WIDTH-1:0] q,
  output logic             gclk
);

  gdm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable && (d != q)),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

endmodule
