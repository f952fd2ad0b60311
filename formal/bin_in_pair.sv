// ============================================================================
// bin_in_pair.sv : bin input of release 2.0 beside the present one
// ============================================================================
module bin_in_pair
  import gdm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                accept,
  input  logic                bin_valid,
  input  logic [31:0]         bin_data,
  input  logic [BIN_BITS-1:0] bin_index,
  input  logic [TAG_BITS-1:0] bin_tag,
  input  logic                bin_abort,
  output logic                same_ports,
  output logic                same_state
);

  // ==========================================================================
  // Release 2.0 and present unit
  // ==========================================================================
  logic                release_read_valid;
  logic [BIN_BITS-1:0] release_read_index;
  logic                release_read_gate_end;
  logic                release_out_valid;
  logic [31:0]         release_out_data;
  logic                release_out_high;
  logic                release_out_odd;
  bin_side_t           release_out_side;
  logic                design_read_valid;
  logic [BIN_BITS-1:0] design_read_index;
  logic                design_read_gate_end;
  logic                design_out_valid;
  logic [31:0]         design_out_data;
  logic                design_out_high;
  logic                design_out_odd;
  bin_side_t           design_out_side;

  gdm_bin_in_2_0 u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .bin_valid     (bin_valid),
    .bin_data      (bin_data),
    .bin_index     (bin_index),
    .bin_tag       (bin_tag),
    .bin_abort     (bin_abort),
    .read_valid    (release_read_valid),
    .read_index    (release_read_index),
    .read_gate_end (release_read_gate_end),
    .out_valid     (release_out_valid),
    .out_data      (release_out_data),
    .out_high      (release_out_high),
    .out_odd       (release_out_odd),
    .out_side      (release_out_side)
  );

  gdm_bin_in u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .bin_valid     (bin_valid),
    .bin_data      (bin_data),
    .bin_index     (bin_index),
    .bin_tag       (bin_tag),
    .bin_abort     (bin_abort),
    .read_valid    (design_read_valid),
    .read_index    (design_read_index),
    .read_gate_end (design_read_gate_end),
    .out_valid     (design_out_valid),
    .out_data      (design_out_data),
    .out_high      (design_out_high),
    .out_odd       (design_out_odd),
    .out_side      (design_out_side)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // Every register of the unit, in the same order for both copies
`define BIN_IN_STATE(unit) { \
    unit.input_valid, unit.input_data, unit.input_index, unit.input_tag, \
    unit.input_abort, unit.gate_good, unit.stage1_valid, unit.out_valid, \
    unit.stage1_data, unit.held_index, unit.held_tag, unit.stage1_start, \
    unit.stage1_end, unit.out_data, unit.out_high, unit.out_odd, \
    unit.out_side}

  assign same_ports = (release_read_valid == design_read_valid)
                   && (release_read_index == design_read_index)
                   && (release_read_gate_end == design_read_gate_end)
                   && (release_out_valid == design_out_valid)
                   && (release_out_data == design_out_data)
                   && (release_out_high == design_out_high)
                   && (release_out_odd == design_out_odd)
                   && (release_out_side == design_out_side);

  assign same_state = (`BIN_IN_STATE(u_release) == `BIN_IN_STATE(u_design));

endmodule
