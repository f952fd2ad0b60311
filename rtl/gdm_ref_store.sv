// ============================================================================
// gdm_ref_store.sv : reference SRAM access and read capture
// ============================================================================
module gdm_ref_store
  import gdm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bist_busy,
  input  logic                read_valid,
  input  logic [BIN_BITS-1:0] read_index,
  input  logic                bin_high,
  input  logic                bin_odd,
  output logic [31:0]         reference,
  input  logic                cfg_start,
  input  logic                cfg_write,
  input  logic [BIN_BITS-1:0] cfg_bin,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_done,
  output logic [31:0]         cfg_rdata,
  input  logic [1:0]          bist_read,
  output logic [63:0]         bist_rdata [2],
  output logic [1:0]          macro_men,
  output logic                macro_wen,
  output logic                macro_ren,
  output logic [8:0]          macro_addr,
  output logic [63:0]         macro_din,
  output logic [63:0]         macro_bm,
  input  logic [63:0]         macro_dout [2]
);

  // ==========================================================================
  // Slot decision
  // ==========================================================================
  // An even bin always reads its word. An odd bin reads only when the word
  // of its pair is not the last one read, which leaves every second cycle
  // of a sustained sweep to configuration accesses. A configuration write
  // does not force a new read, so an odd bin whose word is already captured
  // keeps the old value.
  logic                held_valid;
  logic [BIN_BITS-2:0] held_word;
  logic                word_held;
  logic                stream_read;
  logic                cfg_pending;
  logic                cfg_issue;

  assign word_held   = held_valid && (read_index[BIN_BITS-1:1] == held_word);
  assign stream_read = read_valid && (!read_index[0] || !word_held);
  assign cfg_issue   = cfg_pending && !stream_read && !bist_busy;

  // ==========================================================================
  // Macro pins
  // ==========================================================================
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_men[m] = (stream_read && (read_index[BIN_BITS-1] == m[0])) || (cfg_issue && (cfg_bin[BIN_BITS-1] == m[0]));
    end
  end

  assign macro_wen  = cfg_issue && cfg_write;
  assign macro_ren  = stream_read || (cfg_issue && !cfg_write);
  assign macro_addr = stream_read ? read_index[BIN_BITS-2:1] : cfg_bin[BIN_BITS-2:1];
  assign macro_din  = {cfg_wdata, cfg_wdata};
  assign macro_bm   = cfg_bin[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // ==========================================================================
  // Access state
  // ==========================================================================
  logic [1:0] stream_loaded;
  logic [1:0] config_loaded;
  logic       cfg_read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid      <= 1'b0;
      cfg_pending     <= 1'b0;
      cfg_read_issued <= 1'b0;
      cfg_done        <= 1'b0;
      stream_loaded   <= '0;
      config_loaded   <= '0;
    end else begin
      if (bist_busy) begin
        held_valid <= 1'b0;
      end else if (stream_read) begin
        held_valid <= 1'b1;
      end

      if (cfg_start) begin
        cfg_pending <= 1'b1;
      end else if (cfg_issue) begin
        cfg_pending <= 1'b0;
      end

      cfg_read_issued <= cfg_issue && !cfg_write;
      cfg_done        <= macro_wen || cfg_read_issued;

      for (int m = 0; m < 2; m++) begin
        stream_loaded[m] <= stream_read && (read_index[BIN_BITS-1] == m[0]);
        config_loaded[m] <= (cfg_issue && !cfg_write && (cfg_bin[BIN_BITS-1] == m[0])) || bist_read[m];
      end
    end
  end

  logic held_clk;

  gdm_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (stream_read),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= read_index[BIN_BITS-1:1];
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // Streaming and configuration reads land in registers of their own, so a
  // configuration read in a free slot never replaces the word that an odd
  // bin still needs.
  logic [63:0] stream_word [2];
  logic [63:0] config_word [2];

  for (genvar m = 0; m < 2; m++) begin : g_capture
    logic        stream_clk;
    logic        config_clk;
    logic [63:0] stream_capture;
    logic [63:0] config_capture;

    gdm_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (stream_loaded[m]),
      .test_enable (scan_en),
      .gclk        (stream_clk)
    );

    gdm_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_loaded[m]),
      .test_enable (scan_en),
      .gclk        (config_clk)
    );

    always_ff @(posedge stream_clk) begin
      stream_capture <= macro_dout[m];
    end

    always_ff @(posedge config_clk) begin
      config_capture <= macro_dout[m];
    end

    assign stream_word[m] = stream_capture;
    assign config_word[m] = config_capture;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [63:0] bin_word;
  logic [63:0] cfg_word;

  assign bin_word  = bin_high ? stream_word[1] : stream_word[0];
  assign reference = bin_odd ? bin_word[63:32] : bin_word[31:0];

  assign cfg_word  = cfg_bin[BIN_BITS-1] ? config_word[1] : config_word[0];
  assign cfg_rdata = cfg_bin[0] ? cfg_word[63:32] : cfg_word[31:0];

  assign bist_rdata = config_word;

endmodule
