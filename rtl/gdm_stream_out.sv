// ============================================================================
// gdm_stream_out.sv : frame stream master with skid buffer
// ============================================================================
module gdm_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // words read from the frame buffer
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic [1:0]  reads_pending,
  output logic        read_allow,

  // output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        frame_sent,
  output logic        idle
);

  // Three reads are in flight between the read decision and the skid
  // buffer, so three entries behind the output register keep one word a
  // cycle going under a steady TREADY.
  localparam int SKID = 3;

  logic        pop;
  logic        load_output;
  logic [1:0]  skid_count;
  logic [1:0]  skid_head;
  logic [1:0]  skid_tail;
  logic [64:0] skid [SKID];
  logic        from_skid;
  logic        bypass;
  logic        skid_push;
  logic [2:0]  held;

  assign pop         = m_axis_tvalid && m_axis_tready;
  assign load_output = !m_axis_tvalid || m_axis_tready;
  assign from_skid   = load_output && (skid_count != '0);
  assign bypass      = load_output && (skid_count == '0) && word_valid;
  assign skid_push   = word_valid && !bypass;

  // ==========================================================================
  // Read credit
  // ==========================================================================
  assign held       = {2'd0, m_axis_tvalid} + {1'b0, skid_count} + {1'b0, reads_pending} - {2'd0, pop};
  assign read_allow = (held <= 3'(SKID));

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  logic skid_gclk;
  logic count_gclk;

  gdm_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_push),
    .test_enable (test_enable),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid[skid_tail] <= {word_last, word_data};
  end

  gdm_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (skid_push | from_skid),
    .test_enable (test_enable),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head  <= '0;
      skid_tail  <= '0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, from_skid};
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      if (from_skid) begin
        skid_head <= (skid_head == 2'(SKID - 1)) ? 2'd0 : skid_head + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic data_gclk;
  logic valid_gclk;

  gdm_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (from_skid | bypass),
    .test_enable (test_enable),
    .gclk        (data_gclk)
  );

  logic [64:0] skid_word;

  always_comb begin
    case (skid_head)
      2'd0:    skid_word = skid[0];
      2'd1:    skid_word = skid[1];
      default: skid_word = skid[2];
    endcase
  end

  always_ff @(posedge data_gclk) begin
    if (from_skid) begin
      m_axis_tdata <= skid_word[63:0];
    end else begin
      m_axis_tdata <= word_data;
    end
  end

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (from_skid) begin
      m_axis_tlast <= skid_word[64];
    end else begin
      m_axis_tlast <= word_last;
    end
  end

  gdm_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .gclk        (valid_gclk)
  );

  always_ff @(posedge valid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= from_skid || bypass;
    end
  end

  // frame count event, registered off the TREADY path
  logic sent_gclk;

  gdm_clock_gate u_gate_sent (
    .clk         (clk),
    .enable      (pop | frame_sent),
    .test_enable (test_enable),
    .gclk        (sent_gclk)
  );

  always_ff @(posedge sent_gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= pop && m_axis_tlast;
    end
  end
  assign idle       = !m_axis_tvalid && (skid_count == '0) && !word_valid;

endmodule
