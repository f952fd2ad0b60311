// ============================================================================
// gdm_pkg.sv : shared constants of the phase partition
// ============================================================================
package gdm_pkg;

  // ==========================================================================
  // Build option
  // ==========================================================================
`ifdef GDM_CORDIC_ITERATIONS
  localparam int CORDIC_ITERATIONS = `GDM_CORDIC_ITERATIONS;
`else
  localparam int CORDIC_ITERATIONS = 14;
`endif

  // ==========================================================================
  // Sweep geometry
  // ==========================================================================
  localparam int BIN_BITS      = 11;
  localparam int POSITION_BITS = 4;
  localparam int GRATING_BITS  = 7;
  localparam int GRATINGS      = 128;
  localparam int TAG_BITS      = 8;

  // ==========================================================================
  // Datapath widths
  // ==========================================================================
  localparam int SAMPLE_BITS    = 16;
  localparam int PRODUCT_BITS   = 33;
  localparam int PRODUCT_SHIFT  = 13;
  localparam int CORDIC_BITS    = 21;
  localparam int PHASE_BITS     = 16;
  localparam int UNWRAP_BITS    = 21;
  localparam int SUM_BITS       = 25;
  localparam int PREFIX_BITS    = 28;
  localparam int NUMERATOR_BITS = 30;
  localparam int SLOPE_BITS     = 20;
  localparam int DELTA_BITS     = 20;
  localparam int TRACKED_BITS   = 32;

  // the slope gain 771 is 3 x 257, round(2^19 / 680)
  localparam int SLOPE_SHIFT = 15;

  // ==========================================================================
  // CORDIC angles
  // ==========================================================================
  // round(65536 * atan(2^-k) / (2 pi)), in 2^-16 turn
  localparam int ANGLES = 14;

  localparam logic [PHASE_BITS-1:0] ATAN_TABLE [ANGLES] = '{
    16'd8192,
    16'd4836,
    16'd2555,
    16'd1297,
    16'd651,
    16'd326,
    16'd163,
    16'd81,
    16'd41,
    16'd20,
    16'd10,
    16'd5,
    16'd3,
    16'd1
  };

  // ==========================================================================
  // Core window
  // ==========================================================================
  localparam logic [12:0] CORE_CTRL_ADDRESS   = 13'h1000;
  localparam logic [12:0] CORE_STATUS_ADDRESS = 13'h1001;

  // ==========================================================================
  // Bin sideband
  // ==========================================================================
  // gate_end marks the last bin of a gate whose 16 bins all arrived in order
  typedef struct packed {
    logic                    gate_start;
    logic                    gate_end;
    logic [GRATING_BITS-1:0] grating;
    logic [TAG_BITS-1:0]     tag;
  } bin_side_t;

  localparam int SIDE_BITS = $bits(bin_side_t);

endpackage
