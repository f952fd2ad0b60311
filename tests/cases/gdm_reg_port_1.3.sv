// ============================================================================
// gdm_reg_port_1.3.sv : register port of release 1.3, a bad-case input
// ============================================================================
module gdm_reg_port (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_core_rst_n,
  input  logic        reg_test_enable,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core clock side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        access_start,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic        access_cancel,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKED
  } state_t;

  logic request;
  logic reply;
  logic request_seen;
  logic reply_seen;

  // ==========================================================================
  // Register clock side
  // ==========================================================================
  // The reply synchronizer resets to 1, so that after reg_rst_n no request
  // is taken until the core side shows that it is idle.
  state_t host_state;
  logic   accept;
  logic   host_gclk;
  logic   capture_gclk;

  gdm_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_reply (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (reply),
    .q     (reply_seen)
  );

  // nothing is taken while the core clock domain is in reset
  assign accept = (host_state == IDLE) && reg_req && !reply_seen && reg_core_rst_n;

  gdm_clock_gate u_gate_capture (
    .clk         (reg_clk),
    .enable      (accept),
    .test_enable (reg_test_enable),
    .gclk        (capture_gclk)
  );

  // held without reset, so that a register reset never changes them under
  // a core side access
  always_ff @(posedge capture_gclk) begin
    access_we    <= reg_we;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  gdm_clock_gate u_gate_host (
    .clk         (reg_clk),
    .enable      (reg_req | (host_state != IDLE)),
    .test_enable (reg_test_enable),
    .gclk        (host_gclk)
  );

  always_ff @(posedge host_gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_state <= IDLE;
      request    <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      case (host_state)
        IDLE: begin
          if (accept) begin
            host_state <= BUSY;
            request    <= 1'b1;
          end
        end

        // A core reset ends the request with read data 0. The request level
        // falls at once, while the core side is still in reset, so that the
        // core side never takes the ended request for a new one.
        BUSY: begin
          if (!reg_core_rst_n) begin
            host_state <= ACKED;
            request    <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= '0;
          end else if (reply_seen) begin
            host_state <= ACKED;
            reg_ack    <= 1'b1;
            reg_rdata  <= access_rdata;
          end
        end

        ACKED: begin
          if (!reg_req) begin
            host_state <= IDLE;
            request    <= 1'b0;
            reg_ack    <= 1'b0;
          end
        end

        default: begin
          host_state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Core clock side
  // ==========================================================================
  // A request is taken only once its level has been seen low since reset,
  // so that a request ended by a core reset is never carried out. One that
  // falls before its access is done is cancelled and gets no reply.
  state_t core_state;
  logic   armed;
  logic   cancelled;
  logic   core_gclk;

  gdm_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  gdm_clock_gate u_gate_core (
    .clk         (clk),
    .enable      (request_seen | (core_state != IDLE) | !armed),
    .test_enable (test_enable),
    .gclk        (core_gclk)
  );

  always_ff @(posedge core_gclk or negedge rst_n) begin
    if (!rst_n) begin
      core_state   <= IDLE;
      armed        <= 1'b0;
      cancelled    <= 1'b0;
      reply        <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      if (!request_seen) begin
        armed <= 1'b1;
      end

      case (core_state)
        IDLE: begin
          cancelled <= 1'b0;
          if (armed && request_seen) begin
            core_state   <= BUSY;
            access_start <= 1'b1;
          end
        end

        BUSY: begin
          if (!request_seen) begin
            cancelled <= 1'b1;
          end
          if (access_done) begin
            if (cancelled || !request_seen) begin
              core_state <= IDLE;
            end else begin
              core_state <= ACKED;
              reply      <= 1'b1;
            end
          end
        end

        ACKED: begin
          if (!request_seen) begin
            core_state <= IDLE;
            reply      <= 1'b0;
          end
        end

        default: begin
          core_state <= IDLE;
        end
      endcase
    end
  end

  assign access_cancel = (core_state == BUSY) && (cancelled || !request_seen);

endmodule
