// ============================================================================
// gdm_core_regs_2.0.sv : registers of release 2.0, equivalence reference
// ============================================================================
module gdm_core_regs_2_0
  import gdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ref_loaded,
  input  logic        mbist_start,
  input  logic        mbist_short,
  output logic        bist_start,
  output logic        bist_short,
  input  logic        bist_busy,
  output logic        accept,
  output logic        flags_clear,
  output logic        access_write,
  output logic [10:0] access_location,
  output logic [31:0] access_wdata,
  output logic        ref_start,
  input  logic        ref_done,
  input  logic [31:0] ref_rdata,
  output logic        hist_start,
  input  logic        hist_done,
  input  logic [31:0] hist_rdata,
  input  logic [7:0]  seeded_count
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // The request register resets high, so an access is taken only after a
  // low request has really been sampled.
  logic request;
  logic enabled;
  logic enabled_last;
  logic busy_last;
  logic armed;
  logic waiting;
  logic idle;
  logic request_clk;

  assign idle = !waiting && !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b1;
      enabled      <= 1'b0;
      enabled_last <= 1'b0;
      busy_last    <= 1'b0;
      bist_start   <= 1'b0;
      bist_short   <= 1'b0;
    end else begin
      request      <= cfg_req;
      enabled      <= cfg_enable;
      enabled_last <= enabled;
      busy_last    <= bist_busy;
      bist_start   <= mbist_start;
      bist_short   <= mbist_short;
    end
  end

  // command fields only follow the port between accesses
  gdm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (idle),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  logic [12:0] access_address;

  always_ff @(posedge request_clk) begin
    access_write   <= cfg_we;
    access_address <= cfg_addr;
    access_wdata   <= cfg_wdata;
  end

  assign access_location = access_address[10:0];

  // ==========================================================================
  // Mode events
  // ==========================================================================
  logic bist_end;

  assign bist_end    = busy_last && !bist_busy;
  assign accept      = enabled && !bist_busy;
  assign flags_clear = bist_end || (enabled && !enabled_last);

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic is_reference;
  logic is_history;
  logic is_ctrl;
  logic is_status;
  logic take;

  assign is_reference = (access_address[12:11] == 2'b00);
  assign is_history   = (access_address[12:9] == 4'b0100);
  assign is_ctrl      = (access_address == CORE_CTRL_ADDRESS);
  assign is_status    = (access_address == CORE_STATUS_ADDRESS);

  // requests wait while BIST owns the macros
  assign take       = idle && armed && request && !bist_busy;
  assign ref_start  = take && is_reference;
  assign hist_start = take && is_history;

  // ==========================================================================
  // Handshake
  // ==========================================================================
  logic memory_done;

  assign memory_done = waiting && (ref_done || hist_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      waiting <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end

      if (take) begin
        if (is_reference || is_history) begin
          waiting <= 1'b1;
        end else begin
          cfg_ack <= 1'b1;
        end
      end else if (memory_done) begin
        waiting <= 1'b0;
        cfg_ack <= 1'b1;
      end else if (cfg_ack && !request) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Core control
  // ==========================================================================
  // A CORE_CTRL write taken in the cycle that BIST ends is the later event
  // and wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ref_loaded <= 1'b0;
    end else if (take && access_write && is_ctrl) begin
      cfg_ref_loaded <= access_wdata[0];
    end else if (bist_end) begin
      cfg_ref_loaded <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        read_load;
  logic        read_clk;

  always_comb begin
    register_value = '0;
    if (is_ctrl) begin
      register_value[0] = cfg_ref_loaded;
    end
    if (is_status) begin
      register_value[0]    = cfg_ref_loaded;
      register_value[1]    = enabled;
      register_value[15:8] = seeded_count >> 1;
    end
  end

  assign read_value = !waiting ? register_value : (ref_done ? ref_rdata : hist_rdata);
  assign read_load  = !access_write && ((take && !is_reference && !is_history) || memory_done);

  gdm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
