// ============================================================================
// frame_idle_pair.sv : frame buffer, its idle mutant and the stream output
// ============================================================================
module frame_idle_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_valid,
  input  logic [6:0]   frame_grating,
  input  logic [7:0]   frame_tag,
  input  logic         m_axis_tready,
  output logic         idle_original,
  output logic         idle_mutant,
  output logic         stream_idle,
  output logic         send_start
);

  // BIST stays idle and the read data are 0: neither reaches the send
  // sequence, the read pipeline or the stream output's credit
  logic [63:0] dout [2];

  assign dout[0] = '0;
  assign dout[1] = '0;

  // words and read credit of the original
  logic        read_allow;
  logic [1:0]  reads_pending;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;

  // verilator lint_off PINCONNECTEMPTY
  logic [5:0] idle_terms;

  gdm_frame_buffer_probe u_original (
    .probe_send_start (send_start),
    .probe_idle_terms (idle_terms),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .frame_valid    (frame_valid),
    .frame_grating  (frame_grating),
    .frame_tag      (frame_tag),
    .bend_x         ('0),
    .bend_y         ('0),
    .common         ('0),
    .slope          ('0),
    .seed           ('0),
    .read_allow     (read_allow),
    .reads_pending  (reads_pending),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .drops          (),
    .idle           (idle_original),
    .bist_start     (1'b0),
    .bist_short     (1'b0),
    .bist_busy      (),
    .bist_done      (),
    .bist_fail      (),
    .sram_men       (),
    .sram_wen       (),
    .sram_ren       (),
    .sram_addr      (),
    .sram_din       (),
    .sram_dout      (dout),
    .sram_bist_en   (),
    .sram_bist_men  (),
    .sram_bist_wen  (),
    .sram_bist_ren  (),
    .sram_bist_addr (),
    .sram_bist_din  ()
  );

  // The mutant differs from the original only in the expression of idle,
  // so its registers equal the original's in every cycle and its idle is
  // that expression of them: idle without sending.
  assign idle_mutant = !(idle_terms[5] || idle_terms[4] || (|idle_terms[2:0]));

  gdm_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .reads_pending (reads_pending),
    .read_allow    (read_allow),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (m_axis_tready),
    .frame_sent    (),
    .idle          (stream_idle)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
