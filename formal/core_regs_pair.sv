// ============================================================================
// core_regs_pair.sv : registers of release 2.0 beside the present ones
// ============================================================================
module core_regs_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        mbist_start,
  input  logic        mbist_short,
  input  logic        bist_busy,
  input  logic        ref_done,
  input  logic [31:0] ref_rdata,
  input  logic        hist_done,
  input  logic [31:0] hist_rdata,
  input  logic [7:0]  seeded_count,
  output logic        same_ports,
  output logic        same_state
);

  // ==========================================================================
  // Release 2.0 and present unit
  // ==========================================================================
  // Each copy's outputs in port order
  logic [83:0] release_ports;
  logic [83:0] design_ports;

  gdm_core_regs_2_0 u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (release_ports[83]),
    .cfg_rdata       (release_ports[82:51]),
    .cfg_ref_loaded  (release_ports[50]),
    .mbist_start     (mbist_start),
    .mbist_short     (mbist_short),
    .bist_start      (release_ports[49]),
    .bist_short      (release_ports[48]),
    .bist_busy       (bist_busy),
    .accept          (release_ports[47]),
    .flags_clear     (release_ports[46]),
    .access_write    (release_ports[45]),
    .access_location (release_ports[44:34]),
    .access_wdata    (release_ports[33:2]),
    .ref_start       (release_ports[1]),
    .ref_done        (ref_done),
    .ref_rdata       (ref_rdata),
    .hist_start      (release_ports[0]),
    .hist_done       (hist_done),
    .hist_rdata      (hist_rdata),
    .seeded_count    (seeded_count)
  );

  gdm_core_regs u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (design_ports[83]),
    .cfg_rdata       (design_ports[82:51]),
    .cfg_ref_loaded  (design_ports[50]),
    .mbist_start     (mbist_start),
    .mbist_short     (mbist_short),
    .bist_start      (design_ports[49]),
    .bist_short      (design_ports[48]),
    .bist_busy       (bist_busy),
    .accept          (design_ports[47]),
    .flags_clear     (design_ports[46]),
    .access_write    (design_ports[45]),
    .access_location (design_ports[44:34]),
    .access_wdata    (design_ports[33:2]),
    .ref_start       (design_ports[1]),
    .ref_done        (ref_done),
    .ref_rdata       (ref_rdata),
    .hist_start      (design_ports[0]),
    .hist_done       (hist_done),
    .hist_rdata      (hist_rdata),
    .seeded_count    (seeded_count)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // Every register of the unit, in the same order for both copies
`define CORE_REGS_STATE(unit) { \
    unit.request, unit.enabled, unit.enabled_last, unit.busy_last, \
    unit.bist_start, unit.bist_short, unit.access_write, \
    unit.access_address, unit.access_wdata, unit.armed, unit.waiting, \
    unit.cfg_ack, unit.cfg_ref_loaded, unit.cfg_rdata}

  assign same_ports = (release_ports == design_ports);
  assign same_state = (`CORE_REGS_STATE(u_release) == `CORE_REGS_STATE(u_design));

endmodule
