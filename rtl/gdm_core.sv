// ============================================================================
// gdm_core.sv : grating phase partition of one fiber core
// ============================================================================
module gdm_core
  import gdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        bin_valid,
  input  logic [31:0] bin_data,
  input  logic [10:0] bin_index,
  input  logic [7:0]  bin_tag,
  input  logic        bin_abort,
  output logic        res_valid,
  output logic [6:0]  res_grating,
  output logic [7:0]  res_tag,
  output logic [31:0] res_phase,
  output logic [19:0] res_slope,
  output logic        res_seed,
  input  logic        cfg_enable,
  output logic        cfg_ref_loaded,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        mbist_start,
  input  logic        mbist_short,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [2:0]  mbist_fail
);

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The chains are stitched after placement. Until then the scan outputs
  // are tied low, and test_mode has no use inside the partition.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;
  assign scan_unused = ^{test_mode, scan_in};
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Registers and configuration port
  // ==========================================================================
  logic        bist_start;
  logic        bist_short;
  logic        bist_busy;
  logic        accept;
  logic        flags_clear;
  logic        access_write;
  logic [10:0] access_location;
  logic [31:0] access_wdata;
  logic        ref_start;
  logic        ref_done;
  logic [31:0] ref_rdata;
  logic        hist_start;
  logic        hist_done;
  logic [31:0] hist_rdata;
  logic [7:0]  seeded_count;

  gdm_core_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_ref_loaded  (cfg_ref_loaded),
    .mbist_start     (mbist_start),
    .mbist_short     (mbist_short),
    .bist_start      (bist_start),
    .bist_short      (bist_short),
    .bist_busy       (bist_busy),
    .accept          (accept),
    .flags_clear     (flags_clear),
    .access_write    (access_write),
    .access_location (access_location),
    .access_wdata    (access_wdata),
    .ref_start       (ref_start),
    .ref_done        (ref_done),
    .ref_rdata       (ref_rdata),
    .hist_start      (hist_start),
    .hist_done       (hist_done),
    .hist_rdata      (hist_rdata),
    .seeded_count    (seeded_count)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  logic [2:0]   bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [2:0]   bist_read;
  logic [63:0]  ref_bist_rdata [2];
  logic [63:0]  hist_bist_rdata;

  gdm_mbist #(
    .MACROS    (3),
    .ADDR_BITS (9),
    .SMALL     (3'b100)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .start       (bist_start),
    .short_run   (bist_short),
    .busy        (bist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .rdata       ({hist_bist_rdata, ref_bist_rdata[1], ref_bist_rdata[0]})
  );

  assign mbist_busy = bist_busy;
  assign bist_read  = bist_en & {3{bist_men && bist_ren}};

  // ==========================================================================
  // Input and reference read
  // ==========================================================================
  logic                read_valid;
  logic [BIN_BITS-1:0] read_index;
  logic                read_gate_end;
  logic                bin2_valid;
  logic [31:0]         bin2_data;
  logic                bin2_high;
  logic                bin2_odd;
  bin_side_t           bin2_side;
  logic [31:0]         bin2_reference;

  gdm_bin_in u_bin_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .bin_valid     (bin_valid),
    .bin_data      (bin_data),
    .bin_index     (bin_index),
    .bin_tag       (bin_tag),
    .bin_abort     (bin_abort),
    .read_valid    (read_valid),
    .read_index    (read_index),
    .read_gate_end (read_gate_end),
    .out_valid     (bin2_valid),
    .out_data      (bin2_data),
    .out_high      (bin2_high),
    .out_odd       (bin2_odd),
    .out_side      (bin2_side)
  );

  logic [1:0]  ref_men;
  logic        ref_wen;
  logic        ref_ren;
  logic [8:0]  ref_addr;
  logic [63:0] ref_din;
  logic [63:0] ref_bm;
  logic [63:0] ref_dout [2];

  gdm_ref_store u_ref_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bist_busy  (bist_busy),
    .read_valid (read_valid),
    .read_index (read_index),
    .bin_high   (bin2_high),
    .bin_odd    (bin2_odd),
    .reference  (bin2_reference),
    .cfg_start  (ref_start),
    .cfg_write  (access_write),
    .cfg_bin    (access_location),
    .cfg_wdata  (access_wdata),
    .cfg_done   (ref_done),
    .cfg_rdata  (ref_rdata),
    .bist_read  (bist_read[1:0]),
    .bist_rdata (ref_bist_rdata),
    .macro_men  (ref_men),
    .macro_wen  (ref_wen),
    .macro_ren  (ref_ren),
    .macro_addr (ref_addr),
    .macro_din  (ref_din),
    .macro_bm   (ref_bm),
    .macro_dout (ref_dout)
  );

  // ==========================================================================
  // Reference SRAMs
  // ==========================================================================
  // Each macro clock runs only in cycles with a functional or BIST access.
  logic [1:0] ref_clk;

  gdm_clock_gate u_ref0_gate (
    .clk         (clk),
    .enable      (ref_men[0] || (bist_en[0] && bist_men)),
    .test_enable (scan_en),
    .gclk        (ref_clk[0])
  );

  gdm_clock_gate u_ref1_gate (
    .clk         (clk),
    .enable      (ref_men[1] || (bist_en[1] && bist_men)),
    .test_enable (scan_en),
    .gclk        (ref_clk[1])
  );

  gdm_sram_512x64 u_ref0 (
    .clk       (ref_clk[0]),
    .men       (ref_men[0]),
    .wen       (ref_wen),
    .ren       (ref_ren),
    .addr      (ref_addr),
    .din       (ref_din),
    .bm        (ref_bm),
    .dout      (ref_dout[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  gdm_sram_512x64 u_ref1 (
    .clk       (ref_clk[1]),
    .men       (ref_men[1]),
    .wen       (ref_wen),
    .ren       (ref_ren),
    .addr      (ref_addr),
    .din       (ref_din),
    .bm        (ref_bm),
    .dout      (ref_dout[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  // ==========================================================================
  // Conjugate multiply and phase
  // ==========================================================================
  localparam int SCALED_BITS = PRODUCT_BITS - PRODUCT_SHIFT;

  logic                   product_valid;
  logic [SCALED_BITS-1:0] product_i;
  logic [SCALED_BITS-1:0] product_q;
  bin_side_t              product_side;
  logic                   phase_valid;
  logic [PHASE_BITS-1:0]  phase;
  logic [SIDE_BITS-1:0]   phase_side;

  gdm_cmul u_cmul (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (bin2_valid),
    .in_bin       (bin2_data),
    .in_reference (bin2_reference),
    .in_side      (bin2_side),
    .out_valid    (product_valid),
    .out_i        (product_i),
    .out_q        (product_q),
    .out_side     (product_side)
  );

  gdm_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .SIDE_WIDTH (SIDE_BITS)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (product_valid),
    .in_x      (product_i),
    .in_y      (product_q),
    .in_side   (product_side),
    .out_valid (phase_valid),
    .out_phase (phase),
    .out_side  (phase_side)
  );

  // ==========================================================================
  // Unwrap and fit
  // ==========================================================================
  logic                    read_word0;
  logic [GRATING_BITS-1:0] read_word0_grating;
  logic                    read_word1;
  logic [GRATING_BITS-1:0] read_word1_grating;
  logic                    fit_valid;
  logic [GRATING_BITS-1:0] fit_grating;
  logic [TAG_BITS-1:0]     fit_tag;
  logic [SLOPE_BITS-1:0]   fit_slope;
  logic [SUM_BITS-1:0]     fit_intercept;

  gdm_unwrap_fit u_unwrap_fit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (phase_valid),
    .in_phase           (phase),
    .in_side            (bin_side_t'(phase_side)),
    .read_word0         (read_word0),
    .read_word0_grating (read_word0_grating),
    .read_word1         (read_word1),
    .read_word1_grating (read_word1_grating),
    .fit_valid          (fit_valid),
    .fit_grating        (fit_grating),
    .fit_tag            (fit_tag),
    .fit_slope          (fit_slope),
    .fit_intercept      (fit_intercept)
  );

  // ==========================================================================
  // Tracker and history SRAM
  // ==========================================================================
  logic        hist_men;
  logic        hist_wen;
  logic        hist_ren;
  logic [7:0]  hist_addr;
  logic [63:0] hist_din;
  logic [63:0] hist_bm;
  logic [63:0] hist_dout;
  logic        hist_clk;

  gdm_tracker u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bist_busy          (bist_busy),
    .flags_clear        (flags_clear),
    .read_word0         (read_word0),
    .read_word0_grating (read_word0_grating),
    .read_word1         (read_word1),
    .read_word1_grating (read_word1_grating),
    .fit_valid          (fit_valid),
    .fit_grating        (fit_grating),
    .fit_tag            (fit_tag),
    .fit_slope          (fit_slope),
    .fit_intercept      (fit_intercept),
    .cfg_start          (hist_start),
    .cfg_write          (access_write),
    .cfg_location       (access_location[8:0]),
    .cfg_wdata          (access_wdata),
    .cfg_done           (hist_done),
    .cfg_rdata          (hist_rdata),
    .bist_read          (bist_read[2]),
    .bist_rdata         (hist_bist_rdata),
    .macro_men          (hist_men),
    .macro_wen          (hist_wen),
    .macro_ren          (hist_ren),
    .macro_addr         (hist_addr),
    .macro_din          (hist_din),
    .macro_bm           (hist_bm),
    .macro_dout         (hist_dout),
    .res_valid          (res_valid),
    .res_grating        (res_grating),
    .res_tag            (res_tag),
    .res_phase          (res_phase),
    .res_slope          (res_slope),
    .res_seed           (res_seed),
    .seeded_count       (seeded_count)
  );

  gdm_clock_gate u_hist_gate (
    .clk         (clk),
    .enable      (hist_men || (bist_en[2] && bist_men)),
    .test_enable (scan_en),
    .gclk        (hist_clk)
  );

  gdm_sram_256x64 u_hist (
    .clk       (hist_clk),
    .men       (hist_men),
    .wen       (hist_wen),
    .ren       (hist_ren),
    .addr      (hist_addr),
    .din       (hist_din),
    .bm        (hist_bm),
    .dout      (hist_dout),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  // ==========================================================================
  // Latency check
  // ==========================================================================
  // The word 0 write-back of a whole gate comes at a fixed edge after P0, the
  // edge at which the input register took the gate's last bin. It must come
  // by P0+26.
`ifndef SYNTHESIS
  localparam int HISTORY_LATENCY = 15 + (CORDIC_ITERATIONS + 1) / 2;

  if (HISTORY_LATENCY > 26) begin : g_latency_bound
    $error("history write-back later than P0+26");
  end

  // A reset or BIST inside the window empties the pipeline, so the check
  // starts only once both have stayed away for the whole window.
  logic [HISTORY_LATENCY-1:0] quiet_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_history <= '0;
    end else begin
      quiet_history <= {quiet_history[HISTORY_LATENCY-2:0], !bist_busy};
    end
  end

  // verilator lint_off TICKCOUNT
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    assert (!(rst_n && (&quiet_history) && ($past(read_gate_end, HISTORY_LATENCY - 1) === 1'b1))
            || (hist_men && hist_wen && (hist_bm == '1)
                && (hist_addr == {$past(read_index[BIN_BITS-1:POSITION_BITS], HISTORY_LATENCY - 1), 1'b0})))
      else $error("history write-back of a gate not at P0+%0d", HISTORY_LATENCY);
  end
  // verilator lint_on SYNCASYNCNET
  // verilator lint_on TICKCOUNT
`endif

endmodule
