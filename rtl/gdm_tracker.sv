// ============================================================================
// gdm_tracker.sv : grating history, sweep-to-sweep unwrap, results
// ============================================================================
module gdm_tracker
  import gdm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    bist_busy,
  input  logic                    flags_clear,
  input  logic                    read_word0,
  input  logic [GRATING_BITS-1:0] read_word0_grating,
  input  logic                    read_word1,
  input  logic [GRATING_BITS-1:0] read_word1_grating,
  input  logic                    fit_valid,
  input  logic [GRATING_BITS-1:0] fit_grating,
  input  logic [TAG_BITS-1:0]     fit_tag,
  input  logic [SLOPE_BITS-1:0]   fit_slope,
  input  logic [SUM_BITS-1:0]     fit_intercept,
  input  logic                    cfg_start,
  input  logic                    cfg_write,
  input  logic [8:0]              cfg_location,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_done,
  output logic [31:0]             cfg_rdata,
  input  logic                    bist_read,
  output logic [63:0]             bist_rdata,
  output logic                    macro_men,
  output logic                    macro_wen,
  output logic                    macro_ren,
  output logic [7:0]              macro_addr,
  output logic [63:0]             macro_din,
  output logic [63:0]             macro_bm,
  input  logic [63:0]             macro_dout,
  output logic                    res_valid,
  output logic [GRATING_BITS-1:0] res_grating,
  output logic [TAG_BITS-1:0]     res_tag,
  output logic [TRACKED_BITS-1:0] res_phase,
  output logic [SLOPE_BITS-1:0]   res_slope,
  output logic                    res_seed,
  output logic [7:0]              seeded_count
);

  // ==========================================================================
  // History port slots
  // ==========================================================================
  // Relative to the edge F that brings a fit result, the tracker reads word
  // 0 at F-2 and word 1 at F-1, and writes word 1 at F+2 and word 0 at F+3.
  // These slots come from the pipeline's own flags and always win. Results
  // are at least 16 cycles apart, so the slots of two results never meet.
  logic                    update_valid;
  logic                    write_word1;
  logic                    write_word0;
  logic                    tracker_slot;
  logic                    tracker_access;
  logic [GRATING_BITS-1:0] cfg_grating;
  logic                    cfg_pending;
  logic                    cfg_hold;
  logic                    cfg_issue;
  logic [2:0]              flight_count;
  logic [GRATING_BITS-1:0] flight_grating;
  logic [GRATING_BITS-1:0] update_grating;

  assign update_valid   = fit_valid && !bist_busy;
  assign tracker_slot   = read_word0 || read_word1 || write_word1 || write_word0;
  assign tracker_access = tracker_slot && !bist_busy;
  assign cfg_grating    = cfg_location[8:2];

  // A configuration write to the grating between its history read and its
  // last write-back waits until that write-back has passed, so the
  // configuration write reaches the memory last and wins.
  assign cfg_hold  = cfg_write && (flight_count != '0) && (flight_grating == cfg_grating);
  assign cfg_issue = cfg_pending && !tracker_slot && !cfg_hold && !bist_busy;

  // ==========================================================================
  // Macro pins
  // ==========================================================================
  logic [63:0]             word1_value;
  logic [63:0]             word0_value;

  assign macro_men = tracker_access || cfg_issue;
  assign macro_wen = (tracker_access && (write_word1 || write_word0)) || (cfg_issue && cfg_write);
  assign macro_ren = (tracker_access && (read_word0 || read_word1)) || (cfg_issue && !cfg_write);

  always_comb begin
    if (read_word0) begin
      macro_addr = {read_word0_grating, 1'b0};
    end else if (read_word1) begin
      macro_addr = {read_word1_grating, 1'b1};
    end else if (write_word1) begin
      macro_addr = {update_grating, 1'b1};
    end else if (write_word0) begin
      macro_addr = {res_grating, 1'b0};
    end else begin
      macro_addr = cfg_location[8:1];
    end
  end

  always_comb begin
    if (write_word1) begin
      macro_din = word1_value;
    end else if (write_word0) begin
      macro_din = word0_value;
    end else begin
      macro_din = {cfg_wdata, cfg_wdata};
    end
  end

  always_comb begin
    if (tracker_slot) begin
      macro_bm = '1;
    end else if (cfg_location[0]) begin
      macro_bm = {{32{1'b1}}, 32'h0};
    end else begin
      macro_bm = {32'h0, {32{1'b1}}};
    end
  end

  // ==========================================================================
  // Access state
  // ==========================================================================
  logic word0_loaded;
  logic word1_loaded;
  logic config_loaded;
  logic cfg_read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending     <= 1'b0;
      cfg_read_issued <= 1'b0;
      cfg_done        <= 1'b0;
      word0_loaded    <= 1'b0;
      word1_loaded    <= 1'b0;
      config_loaded   <= 1'b0;
      flight_count    <= '0;
    end else begin
      if (cfg_start) begin
        cfg_pending <= 1'b1;
      end else if (cfg_issue) begin
        cfg_pending <= 1'b0;
      end

      cfg_read_issued <= cfg_issue && !cfg_write;
      cfg_done        <= (cfg_issue && cfg_write) || cfg_read_issued;
      word0_loaded    <= tracker_access && read_word0;
      word1_loaded    <= tracker_access && read_word1;
      config_loaded   <= (cfg_issue && !cfg_write) || bist_read;

      if (read_word0) begin
        flight_count <= 3'd5;
      end else if (flight_count != '0) begin
        flight_count <= flight_count - 3'd1;
      end
    end
  end

  logic flight_clk;

  gdm_clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (read_word0),
    .test_enable (scan_en),
    .gclk        (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_grating <= read_word0_grating;
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // Only the fields that the update needs are captured from the tracker's
  // reads. Configuration and BIST reads keep the whole word.
  logic [TRACKED_BITS-1:0] history_tracked;
  logic [DELTA_BITS-1:0]   history_intercept;
  logic [TRACKED_BITS-1:0] history_updates;
  logic [63:0]             config_word;
  logic                    word0_clk;
  logic                    word1_clk;
  logic                    config_clk;

  gdm_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (word0_loaded),
    .test_enable (scan_en),
    .gclk        (word0_clk)
  );

  gdm_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (word1_loaded),
    .test_enable (scan_en),
    .gclk        (word1_clk)
  );

  gdm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_loaded),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge word0_clk) begin
    history_tracked   <= macro_dout[63:32];
    history_intercept <= macro_dout[DELTA_BITS-1:0];
  end

  always_ff @(posedge word1_clk) begin
    history_updates <= macro_dout[63:32];
  end

  always_ff @(posedge config_clk) begin
    config_word <= macro_dout;
  end

  assign cfg_rdata  = cfg_location[0] ? config_word[63:32] : config_word[31:0];
  assign bist_rdata = config_word;

  // ==========================================================================
  // History-valid flags
  // ==========================================================================
  // The tracker sets a grating's flag when it takes its result, and a write
  // of history word 0 sets it too. The seeded count follows every new flag.
  logic [GRATINGS-1:0] history_valid;
  logic                seed;
  logic                config_sets;
  logic                tracker_new;
  logic                config_new;
  logic                flags_load;
  logic                flags_clk;

  assign seed        = !history_valid[fit_grating];
  assign config_sets = cfg_issue && cfg_write && !cfg_location[1];
  assign tracker_new = update_valid && seed;
  assign config_new  = config_sets && !history_valid[cfg_grating] && !(tracker_new && (fit_grating == cfg_grating));
  assign flags_load  = flags_clear || update_valid || config_sets;

  gdm_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (flags_load),
    .test_enable (scan_en),
    .gclk        (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      seeded_count  <= '0;
    end else if (flags_clear) begin
      history_valid <= '0;
      seeded_count  <= '0;
    end else begin
      for (int g = 0; g < GRATINGS; g++) begin
        if ((update_valid && (fit_grating == GRATING_BITS'(g))) || (config_sets && (cfg_grating == GRATING_BITS'(g)))) begin
          history_valid[g] <= 1'b1;
        end
      end
      seeded_count <= seeded_count + 8'(tracker_new) + 8'(config_new);
    end
  end

  // ==========================================================================
  // Update, first stage
  // ==========================================================================
  logic                    update1_valid;
  logic [DELTA_BITS-1:0]   update_delta;
  logic [TRACKED_BITS-1:0] update_tracked;
  logic [TRACKED_BITS-1:0] update_count;
  logic [SUM_BITS-1:0]     update_intercept;
  logic [SLOPE_BITS-1:0]   update_slope;
  logic [TAG_BITS-1:0]     update_tag;
  logic                    update_seed;
  logic                    update_clk;

  gdm_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_delta     <= fit_intercept[DELTA_BITS-1:0] - history_intercept;
    update_tracked   <= history_tracked;
    update_count     <= seed ? '0 : history_updates + 1'b1;
    update_seed      <= seed;
    update_intercept <= fit_intercept;
    update_slope     <= fit_slope;
    update_tag       <= fit_tag;
    update_grating <= fit_grating;
  end

  assign word1_value = {update_count, 4'h0, update_slope, update_tag};
  assign write_word1 = update1_valid;

  // ==========================================================================
  // Update, second stage and result
  // ==========================================================================
  logic signed [TRACKED_BITS-1:0] intercept_wide;
  logic signed [TRACKED_BITS-1:0] delta_wide;
  logic [SUM_BITS-1:0]            res_intercept;
  logic                           result_clk;

  assign intercept_wide = TRACKED_BITS'(signed'(update_intercept));
  assign delta_wide     = TRACKED_BITS'(signed'(update_delta));

  gdm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (update1_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update1_valid <= 1'b0;
      res_valid     <= 1'b0;
    end else begin
      update1_valid <= update_valid;
      res_valid     <= update1_valid;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_phase   <= '0;
      res_slope   <= '0;
      res_tag     <= '0;
      res_grating <= '0;
      res_seed    <= 1'b0;
    end else begin
      res_phase   <= update_seed ? intercept_wide : update_tracked + delta_wide;
      res_slope   <= update_slope;
      res_tag     <= update_tag;
      res_grating <= update_grating;
      res_seed    <= update_seed;
    end
  end

  always_ff @(posedge result_clk) begin
    res_intercept <= update_intercept;
  end

  assign word0_value = {res_phase, TRACKED_BITS'(signed'(res_intercept))};
  assign write_word0 = res_valid;

endmodule
