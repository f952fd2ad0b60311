// ============================================================================
// gdm_tb_handover.svh : frame commit behind a frame taken within one sweep
// ============================================================================

// clk edges from the start of the run
longint handover_edge;
longint handover_sweep_end [$];
longint handover_start [$];
longint handover_last [$];
int     handover_words [$];

// the first frame whose first word left at an edge from first to last, or -1
function automatic int handover_frame(longint first, longint last);
  foreach (handover_start[i]) begin
    if (handover_start[i] >= first && handover_start[i] <= last) begin
      return i;
    end
  end
  return -1;
endfunction

task automatic handover_until(longint target);
  while (handover_edge < target) begin
    @(posedge clk);
  end
endtask

task automatic handover_sweep(int sweep);
  while (handover_sweep_end.size() <= sweep) begin
    @(posedge clk);
  end
endtask

// golden frame f is the frame of sweep f+1, since sweep 0 only joins the cores
function automatic bit handover_has_golden(int sweep);
  return golden && sweep >= 1 && sweep <= 4;
endfunction

// the frame that left last against golden frame f
function automatic void handover_golden(string what, int f);
  for (int i = 0; i < WORDS; i++) begin
    sb.checks++;
    if (u_sink.last_words[i] !== golden_frames[f * WORDS + i]) begin
      sb.error($sformatf("%s: golden frame %0d word %0d: %016h, expected %016h", what, f, i,
                         u_sink.last_words[i], golden_frames[f * WORDS + i]));
      break;
    end
  end
endfunction

// A frame sent with TREADY high must leave whole, with its first word the
// latency after the last bin of its sweep. Edges in the messages count from
// L, the last bin of the held frame's sweep.
task automatic handover_expect(string what, int sweep, longint latency, longint base);
  longint sweep_last;
  longint due;
  int     index;

  handover_sweep(sweep);
  sweep_last = handover_sweep_end[sweep];
  due = sweep_last + latency;
  handover_until(due + WORDS + 2);
  index = handover_frame(sweep_last + 1, due + WORDS);

  sb.checks++;
  if (index < 0) begin
    sb.error($sformatf("%s: frame of sweep %0d not sent, no first word by L+%0d (due at L+%0d)", what, sweep,
                       due + WORDS - base, due - base));
    return;
  end
  sb.checks++;
  if (handover_start[index] != due) begin
    sb.error($sformatf("%s: frame of sweep %0d left at L+%0d, expected L+%0d", what, sweep,
                       handover_start[index] - base, due - base));
  end
  sb.checks++;
  if (handover_last.size() <= index || handover_words[index] != WORDS) begin
    sb.error($sformatf("%s: frame of sweep %0d is not whole", what, sweep));
    return;
  end
  if (handover_has_golden(sweep)) begin
    handover_golden(what, sweep - 1);
  end
endtask

// Frame N gives its first word at once and words 1 to 255 in consecutive
// cycles, so that its last word leaves 3, 2 or 1 cycles before frame N+1 is
// due. Frames N+1 and N+2 must still leave whole at the latency of a frame
// sent with TREADY high, and DROPS must stay 0.
task automatic run_handover();
  logic [31:0] data;
  bit          acked;
  string       what;
  longint      latency;
  longint      sweep_last;
  longint      due;
  longint      release_at;
  int          first_frame;
  int          gap;
  int          sweep;
  int          held;
  int          words;
  bit          done;

  load_all();
  check(8'h02);
  enable(4'hF);
  check(8'h01);
  u_host.access(1'b0, 8'h06, 32'h0, 1'b0, data, acked, 1'b1);
  sb.expect32("DROPS before the run", data, 32'h0);

  // last bins of the sweeps, first and last words of the frames
  handover_edge = 0;
  done = 1'b0;
  words = 0;
  fork
    while (!done) begin
      @(posedge clk);
      handover_edge++;
      if (bin_valid[0] === 1'b1 && bin_last[0] === 1'b1) begin
        handover_sweep_end.push_back(handover_edge);
        if (bin_valid !== 4'hF || bin_last !== 4'hF) begin
          sb.error("bench: the four streams do not end their sweep together");
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (words == 0) begin
          handover_start.push_back(handover_edge);
        end
        words++;
        if (m_axis_tlast === 1'b1) begin
          handover_last.push_back(handover_edge);
          handover_words.push_back(words);
          words = 0;
        end
      end
    end
  join_none

  // eleven whole sweeps back to back, the golden ones first
  first_frame = u_sink.frames;
  if (golden) begin
    for (int w = 0; w < 5; w++) begin
      queue_golden_sweep(w);
    end
    queue_sweeps(6);
  end else begin
    queue_sweeps(11);
  end

  // latency of the frame of sweep 1
  while (handover_last.size() < 1) begin
    @(posedge clk);
  end
  handover_until(handover_last[0] + 2);
  sb.checks++;
  if (handover_sweep_end.size() < 2 || handover_start[0] <= handover_sweep_end[1]) begin
    sb.error("handover: the first frame left before the end of sweep 1");
    done = 1'b1;
    return;
  end
  latency = handover_start[0] - handover_sweep_end[1];
  $display("[%0t] frame latency %0d cycles from the last bin", $time, latency);
  if (handover_has_golden(1)) begin
    handover_golden("sweep 1", 0);
  end

  // frame N of sweeps 2, 5 and 8
  for (int c = 0; c < 3; c++) begin
    gap = 3 - c;
    sweep = 2 + 3 * c;
    what = $sformatf("handover gap %0d", gap);

    // hold frame N after its first word
    u_sink.release_after = 2 * BINS;
    u_sink.ready_mode = READY_RELEASE;
    u_sink.hold_next = 1'b1;
    handover_sweep(sweep);
    sweep_last = handover_sweep_end[sweep];
    due = sweep_last + BINS + latency;
    handover_until(sweep_last + latency + 2);
    held = handover_frame(sweep_last + 1, sweep_last + latency + 1);
    sb.checks++;
    if (held < 0) begin
      sb.error($sformatf("%s: frame of sweep %0d not sent by L+%0d", what, sweep, latency + 1));
      u_sink.hold_next = 1'b0;
      u_sink.ready_mode = READY_ALWAYS;
      break;
    end
    sb.checks++;
    if (handover_start[held] != sweep_last + latency) begin
      sb.error($sformatf("%s: frame of sweep %0d left at L+%0d, expected L+%0d", what, sweep,
                         handover_start[held] - sweep_last, latency));
    end

    // release words 1 to 255 so that word 255 leaves gap cycles before N+1
    release_at = due - gap - (WORDS - 2);
    u_sink.release_after = int'(release_at - handover_start[held]);
    $display("[%0t] %s: frame of sweep %0d held, words 1 to 255 at L+%0d to L+%0d, next frame due at L+%0d",
             $time, what, sweep, release_at - sweep_last, due - gap - sweep_last, due - sweep_last);
    handover_until(due - gap + 2);
    sb.checks++;
    if (handover_last.size() <= held || handover_last[held] != due - gap || handover_words[held] != WORDS) begin
      sb.error($sformatf("bench: %s: frame of sweep %0d did not end at L+%0d", what, sweep, due - gap - sweep_last));
    end else if (handover_has_golden(sweep)) begin
      handover_golden(what, sweep - 1);
    end

    // frames N+1 and N+2 without a drop
    handover_sweep(sweep + 1);
    sb.checks++;
    if (handover_sweep_end[sweep + 1] != sweep_last + BINS) begin
      sb.error($sformatf("bench: %s: sweep %0d did not follow sweep %0d back to back", what, sweep + 1, sweep));
    end
    handover_expect(what, sweep + 1, latency, sweep_last);
    handover_expect(what, sweep + 2, latency, sweep_last);
    u_host.access(1'b0, 8'h06, 32'h0, 1'b0, data, acked, 1'b1);
    sb.expect32($sformatf("DROPS after %s", what), data, 32'h0);
  end

  u_sink.ready_mode = READY_ALWAYS;
  drain("handover");
  done = 1'b1;
  expect_frames("handover", first_frame, 10);
  check_counters();
endtask
