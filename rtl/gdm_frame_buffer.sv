// ============================================================================
// gdm_frame_buffer.sv : double-buffered frames, commit, drop and BIST
// ============================================================================
module gdm_frame_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // bend words and the fields of their group, held until the next group
  input  logic        frame_valid,
  input  logic [6:0]  frame_grating,
  input  logic [7:0]  frame_tag,
  input  logic [31:0] bend_x,
  input  logic [31:0] bend_y,
  input  logic [31:0] common,
  input  logic [19:0] slope,
  input  logic [3:0]  seed,

  // read words towards the stream output
  input  logic        read_allow,
  output logic [1:0]  reads_pending,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,

  // status
  output logic [1:0]  drops,
  output logic        idle,

  // BIST of both frame SRAMs
  input  logic        bist_start,
  input  logic        bist_short,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [1:0]  bist_fail,

  // frame SRAM pins
  output logic [1:0]  sram_men,
  output logic [1:0]  sram_wen,
  output logic [1:0]  sram_ren,
  output logic [7:0]  sram_addr [2],
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout [2],
  output logic [1:0]  sram_bist_en,
  output logic        sram_bist_men,
  output logic        sram_bist_wen,
  output logic        sram_bist_ren,
  output logic [7:0]  sram_bist_addr,
  output logic [63:0] sram_bist_din
);

  // ==========================================================================
  // Frame assembly
  // ==========================================================================
  // A run is the groups of one tag in a row. It is complete when gratings
  // 0 to 127 arrived in order, and every other run counts once as a drop.
  logic       run_gclk;
  logic       run_valid;
  logic [7:0] run_tag;
  logic       run_order;
  logic [6:0] expected;

  logic       same_run;
  logic       order_ok;
  logic       run_end;
  logic       interrupted;
  logic       complete;
  logic       late_drop;
  logic       abandon;
  logic       write_first;

  assign same_run    = run_valid && (run_tag == frame_tag);
  assign interrupted = frame_valid && run_valid && !same_run;
  assign order_ok    = same_run ? (run_order && (frame_grating == expected)) : (frame_grating == 7'd0);
  assign run_end     = frame_valid && (frame_grating == 7'd127);
  assign complete    = run_end && order_ok;
  assign write_first = frame_valid && order_ok;

  // a run cut short by a BIST start is dropped
  assign abandon = bist_busy && run_valid;

  logic [1:0] drops_now;
  logic       drops_gclk;

  always_comb begin
    drops_now = 2'd0;
    if (abandon || interrupted) begin
      drops_now = 2'd1;
    end
    if ((run_end && !order_ok) || late_drop) begin
      drops_now = drops_now + 2'd1;
    end
  end

  gdm_clock_gate u_gate_drops (
    .clk         (clk),
    .enable      (frame_valid | abandon | late_drop | (|drops)),
    .test_enable (test_enable),
    .gclk        (drops_gclk)
  );

  always_ff @(posedge drops_gclk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= drops_now;
    end
  end

  gdm_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (frame_valid | abandon),
    .test_enable (test_enable),
    .gclk        (run_gclk)
  );

  always_ff @(posedge run_gclk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_tag   <= '0;
      run_order <= 1'b0;
      expected  <= '0;
    end else if (abandon) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= !run_end;
      run_tag   <= frame_tag;
      run_order <= order_ok;
      expected  <= frame_grating + 7'd1;
    end
  end

  // ==========================================================================
  // Write sequence
  // ==========================================================================
  // Word 2g is written in the cycle after the bend words, word 2g+1 in the
  // next, from the group register that still holds the group.
  logic write_gclk;
  logic second_pending;
  logic second_buffer;
  logic complete_pending;
  logic fill_buffer;

  gdm_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_first | second_pending),
    .test_enable (test_enable),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending   <= 1'b0;
      second_buffer    <= 1'b0;
      complete_pending <= 1'b0;
    end else begin
      second_pending   <= write_first;
      second_buffer    <= fill_buffer;
      complete_pending <= complete;
    end
  end

  // ==========================================================================
  // Send sequence
  // ==========================================================================
  logic       send_gclk;
  logic       sending;
  logic       send_buffer;
  logic [7:0] read_address;
  logic       read_now;
  logic       last_read;
  logic       send_due;
  logic       send_start;

  // A complete frame is due for its reads once its word 255 is written. It
  // is committed only if the previous frame's last read is made by then, so
  // that every frame sent keeps its latency, and it is dropped otherwise.
  assign read_now   = sending && read_allow;
  assign last_read  = read_now && (read_address == 8'd255);
  assign send_due   = complete_pending && second_pending;
  assign send_start = send_due && (!sending || last_read);
  assign late_drop  = send_due && !send_start;

  gdm_clock_gate u_gate_send (
    .clk         (clk),
    .enable      (send_start | read_now),
    .test_enable (test_enable),
    .gclk        (send_gclk)
  );

  always_ff @(posedge send_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sending      <= 1'b0;
      send_buffer  <= 1'b0;
      fill_buffer  <= 1'b0;
      read_address <= '0;
    end else if (send_start) begin
      sending      <= 1'b1;
      send_buffer  <= fill_buffer;
      fill_buffer  <= !fill_buffer;
      read_address <= '0;
    end else begin
      sending      <= !last_read;
      read_address <= read_address + 8'd1;
    end
  end

  // ==========================================================================
  // SRAM controls
  // ==========================================================================
  // One macro is written while the other is read, and functional enables
  // stay low for the whole BIST run.
  logic        port_gclk;
  logic        write_now;
  logic        write_buffer;
  logic [7:0]  write_address;
  logic [63:0] write_word;

  assign write_now     = write_first || second_pending;
  assign write_buffer  = second_pending ? second_buffer : fill_buffer;
  assign write_address = {frame_grating, second_pending};
  assign write_word    = second_pending ? {common, slope, seed, frame_tag} : {bend_x, bend_y};

  gdm_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (write_now | read_now | (|sram_men)),
    .test_enable (test_enable),
    .gclk        (port_gclk)
  );

  always_ff @(posedge port_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= '0;
      sram_wen <= '0;
      sram_ren <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        sram_men[m] <= !bist_busy && ((write_now && (write_buffer == m[0])) || (read_now && (send_buffer == m[0])));
        sram_wen[m] <= !bist_busy && write_now && (write_buffer == m[0]);
        sram_ren[m] <= !bist_busy && read_now && (send_buffer == m[0]);
      end
    end
  end

  always_ff @(posedge port_gclk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_now && (write_buffer == m[0])) begin
        sram_addr[m] <= write_address;
      end else begin
        sram_addr[m] <= read_address;
      end
    end
    if (write_now) begin
      sram_din <= write_word;
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // Each macro's data are registered at its pins in the cycle after a read,
  // functional or BIST.
  logic [1:0]  was_read;
  logic [63:0] capture [2];
  logic        track_gclk;

  gdm_clock_gate u_gate_track (
    .clk         (clk),
    .enable      ((|sram_ren) | (|was_read) | sram_bist_ren),
    .test_enable (test_enable),
    .gclk        (track_gclk)
  );

  always_ff @(posedge track_gclk or negedge rst_n) begin
    if (!rst_n) begin
      was_read <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        was_read[m] <= (sram_men[m] && sram_ren[m]) || (sram_bist_en[m] && sram_bist_men && sram_bist_ren);
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_capture
    logic        gclk;
    logic [63:0] held;

    gdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (was_read[m]),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      held <= sram_dout[m];
    end

    assign capture[m] = held;
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  // Stage 0 is the macro's read cycle, stage 1 its output, stage 2 the
  // capture register.
  logic       flow_gclk;
  logic [2:0] flow_valid;
  logic [2:0] flow_last;
  logic [2:0] flow_buffer;

  gdm_clock_gate u_gate_flow (
    .clk         (clk),
    .enable      (read_now | (|flow_valid)),
    .test_enable (test_enable),
    .gclk        (flow_gclk)
  );

  always_ff @(posedge flow_gclk or negedge rst_n) begin
    if (!rst_n) begin
      flow_valid  <= '0;
      flow_last   <= '0;
      flow_buffer <= '0;
    end else begin
      flow_valid  <= {flow_valid[1:0], read_now};
      flow_last   <= {flow_last[1:0], (read_address == 8'd255)};
      flow_buffer <= {flow_buffer[1:0], send_buffer};
    end
  end

  assign reads_pending = {1'b0, flow_valid[0]} + {1'b0, flow_valid[1]} + {1'b0, flow_valid[2]};
  assign word_valid    = flow_valid[2];
  assign word_last     = flow_last[2];
  assign word_data     = capture[flow_buffer[2]];

  // the buffer being filled is never the one being read
`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !(write_now && read_now && (write_buffer == send_buffer)))
    else $error("frame buffer %0d written and read at once", send_buffer);
  // verilator lint_on SYNCASYNCNET
`endif
  assign idle      = !(second_pending || complete_pending || sending || (|flow_valid));

  // ==========================================================================
  // BIST
  // ==========================================================================
  gdm_mbist #(
    .MACROS    (2),
    .ADDR_BITS (8)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (bist_start),
    .short_run   (bist_short),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_en     (sram_bist_en),
    .bist_men    (sram_bist_men),
    .bist_wen    (sram_bist_wen),
    .bist_ren    (sram_bist_ren),
    .bist_addr   (sram_bist_addr),
    .bist_din    (sram_bist_din),
    .rdata       ({capture[1], capture[0]})
  );

endmodule
