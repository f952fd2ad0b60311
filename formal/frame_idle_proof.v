// ============================================================================
// frame_idle_proof.v : idle without the send term, against the original
// ============================================================================
module frame_idle_proof (
  input         clk,
  input         rst_n,
  input         frame_valid,
  input [6:0]   frame_grating,
  input [7:0]   frame_tag,
  input         m_axis_tready
);

  // --------------------------------------------------------------------------
  // Clock, inputs and reset
  // --------------------------------------------------------------------------
  // Inputs change only with a rising clock, as behind registers, and the
  // run starts in reset.
  reg  started = 1'b0;
  reg  last_clk = 1'b0;
  wire rising = clk && !last_clk;
  wire [17:0] inputs = {rst_n, frame_valid, frame_grating, frame_tag, m_axis_tready};
  reg  [17:0] last_inputs = 18'd0;

  always @($global_clock) begin
    started <= 1'b1;
    last_clk <= clk;
    last_inputs <= inputs;
    assume (clk != last_clk);
    if (!started) begin
      assume (!rst_n);
    end else if (!rising) begin
      assume (inputs == last_inputs);
    end
  end

  // --------------------------------------------------------------------------
  // Send start at the last edge
  // --------------------------------------------------------------------------
  // A register of the design takes at a rising edge the values of the
  // cycle before it and shows its new value in the same step, while these
  // show theirs one step later. started_at_edge is true from an edge at
  // which a send started to the next edge.
  wire send_start;
  reg  held_start = 1'b0;
  reg  edge_start = 1'b0;
  wire started_at_edge = rising ? held_start : edge_start;

  always @($global_clock) begin
    held_start <= send_start;
    if (rising) begin
      edge_start <= held_start;
    end
  end

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------
  wire idle_original;
  wire idle_mutant;
  wire stream_idle;

  frame_idle_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_valid   (frame_valid),
    .frame_grating (frame_grating),
    .frame_tag     (frame_tag),
    .m_axis_tready (m_axis_tready),
    .idle_original (idle_original),
    .idle_mutant   (idle_mutant),
    .stream_idle   (stream_idle),
    .send_start    (send_start)
  );

  // The two differ with the stream output idle only in the cycle after a
  // send starts, which the RTL allows only in the cycle after grating 127
  // (send_due). The bad case leaves out the stream output's idle, and the
  // reach case asks for a difference with it idle; both must fail.
  wire differ = started && rst_n && (idle_original != idle_mutant);

  always @($global_clock) begin
`ifdef NO_RULE
    assert (!differ || started_at_edge);
`elsif REACH
    assert (!(differ && stream_idle));
`else
    assert (!(differ && stream_idle) || started_at_edge);
`endif
  end

endmodule
