// ============================================================================
// gdm_test_ctrl.sv : BIST sequencing, drain check and test status
// ============================================================================
module gdm_test_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        mbist_mode,

  // register start
  input  logic        start_request,
  input  logic        short_setting,
  input  logic [3:0]  core_enable,

  // drain
  input  logic        bin_taken,
  input  logic        align_empty,
  input  logic        frame_idle,
  input  logic        stream_idle,
  output logic        flush,
  output logic        drained,

  // engines: cores 0 to 3, then the frame buffers
  output logic [4:0]  engine_start,
  output logic        engine_short,
  input  logic [4:0]  engine_busy,
  input  logic [4:0]  engine_done,
  input  logic [2:0]  core_fail [4],
  input  logic [1:0]  frame_fail,

  // status
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [13:0] fail_bits,
  output logic        refused
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    RISE,
    FALL
  } state_t;

  // ==========================================================================
  // Drain
  // ==========================================================================
  // The intake counts as stopped 64 cycles after the last bin went to a
  // partition, longer than any bin takes to leave the partition as a result.
  logic       idle_gclk;
  logic [6:0] idle_count;
  logic       intake_idle;

  assign intake_idle = idle_count[6];
  assign drained     = intake_idle && align_empty && frame_idle && stream_idle;

  // Results still waiting for partners are cleared only with every core
  // disabled, because a common TVALID pause seen through the stream skew
  // can hold back one core's last result of a gate for any time.
  assign flush = intake_idle && (core_enable == '0);

  gdm_clock_gate u_gate_idle (
    .clk         (clk),
    .enable      (bin_taken | !intake_idle),
    .test_enable (test_enable),
    .gclk        (idle_gclk)
  );

  always_ff @(posedge idle_gclk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (bin_taken) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 7'd1;
    end
  end

  // ==========================================================================
  // Start
  // ==========================================================================
  // mbist_mode high in the first cycle after reset gives one full run.
  // The flag resets to 0, so that a reset that is low from time zero
  // without an edge still sets it in a two-state simulation.
  logic started;
  logic mode_start;
  logic register_start;
  logic start_allowed;

  assign mode_start     = !started && mbist_mode;
  assign start_allowed  = !busy && (core_enable == '0) && drained;
  assign register_start = start_request && start_allowed;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic       gclk;
  state_t     state;
  logic [2:0] engine;
  logic       engine_busy_now;
  logic       engine_done_now;

  always_comb begin
    case (engine)
      3'd0:    {engine_busy_now, engine_done_now} = {engine_busy[0], engine_done[0]};
      3'd1:    {engine_busy_now, engine_done_now} = {engine_busy[1], engine_done[1]};
      3'd2:    {engine_busy_now, engine_done_now} = {engine_busy[2], engine_done[2]};
      3'd3:    {engine_busy_now, engine_done_now} = {engine_busy[3], engine_done[3]};
      default: {engine_busy_now, engine_done_now} = {engine_busy[4], engine_done[4]};
    endcase
  end

  gdm_clock_gate u_gate (
    .clk         (clk),
    .enable      (!started | start_request | (state != IDLE) | (|engine_start)),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      state        <= IDLE;
      engine       <= '0;
      engine_start <= '0;
      engine_short <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
      fail_bits    <= '0;
      refused      <= 1'b0;
    end else begin
      started      <= 1'b1;
      engine_start <= '0;

      case (state)
        IDLE: begin
          if (mode_start || register_start) begin
            state        <= LAUNCH;
            engine       <= '0;
            engine_short <= register_start && short_setting;
            busy         <= 1'b1;
            done         <= 1'b0;
            fail         <= 1'b0;
            fail_bits    <= '0;
            refused      <= 1'b0;
          end else if (start_request) begin
            refused <= 1'b1;
          end
        end

        LAUNCH: begin
          state        <= RISE;
          engine_start <= 5'(1) << engine;
        end

        RISE: begin
          if (engine_busy_now) begin
            state <= FALL;
          end
        end

        // fail bits are valid with done
        FALL: begin
          if (!engine_busy_now && engine_done_now) begin
            case (engine)
              3'd0:    fail_bits[2:0]   <= core_fail[0];
              3'd1:    fail_bits[5:3]   <= core_fail[1];
              3'd2:    fail_bits[8:6]   <= core_fail[2];
              3'd3:    fail_bits[11:9]  <= core_fail[3];
              default: fail_bits[13:12] <= frame_fail;
            endcase
            if (engine == 3'd4) begin
              fail <= fail || (|frame_fail);
            end else begin
              fail <= fail || (|core_fail[engine[1:0]]);
            end
            if (engine == 3'd4) begin
              state <= IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end else begin
              state  <= LAUNCH;
              engine <= engine + 3'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // a start written during a run is refused as well
      if ((state != IDLE) && start_request) begin
        refused <= 1'b1;
      end
    end
  end

endmodule
