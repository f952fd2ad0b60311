// ============================================================================
// gdm_mbist.sv : March C- BIST engine for a group of SRAMs
// ============================================================================
module gdm_mbist #(
  parameter int                MACROS    = 3,
  parameter int                ADDR_BITS = 9,
  parameter logic [MACROS-1:0] SMALL     = '0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 start,
  input  logic                 short_run,
  output logic                 busy,
  output logic                 done,
  output logic [MACROS-1:0]    fail,
  output logic [MACROS-1:0]    bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [63:0]          bist_din,
  input  logic [MACROS*64-1:0] rdata
);

  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    RUN,
    LEAVE,
    GAP,
    FINISH
  } state_t;

  // ==========================================================================
  // Data backgrounds
  // ==========================================================================
  // Kind 0 is solid, 1 the checkerboard, 2 to 7 column stripes of width
  // 1 to 32. The complement of each comes from the March element.
  function automatic logic [63:0] background(input logic [2:0] kind, input logic row);
    logic [63:0] word;
    case (kind)
      3'd0:    word = 64'h0000_0000_0000_0000;
      3'd1:    word = row ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
      3'd2:    word = 64'hAAAA_AAAA_AAAA_AAAA;
      3'd3:    word = 64'hCCCC_CCCC_CCCC_CCCC;
      3'd4:    word = 64'hF0F0_F0F0_F0F0_F0F0;
      3'd5:    word = 64'hFF00_FF00_FF00_FF00;
      3'd6:    word = 64'hFFFF_0000_FFFF_0000;
      default: word = 64'hFFFF_FFFF_0000_0000;
    endcase
    return word;
  endfunction

  // ==========================================================================
  // March elements
  // ==========================================================================
  // 0 any(w D), 1 up(r D, w ~D), 2 up(r ~D, w D), 3 down(r D, w ~D),
  // 4 down(r ~D, w D), 5 any(r D), and 6 down(r ~D) for the short run.
  function automatic logic element_down(input logic [2:0] element);
    return (element == 3'd3) || (element == 3'd4) || (element == 3'd6);
  endfunction

  function automatic logic element_pair(input logic [2:0] element);
    return (element >= 3'd1) && (element <= 3'd4);
  endfunction

  function automatic logic element_invert(input logic [2:0] element);
    return (element == 3'd2) || (element == 3'd4) || (element == 3'd6);
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gclk;

  gdm_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  state_t                state;
  logic [1:0]            settle_count;
  logic [MACRO_BITS-1:0] macro;
  logic [2:0]            kind;
  logic [2:0]            element;
  logic                  second;
  logic [ADDR_BITS-1:0]  address;
  logic                  short_mode;

  logic [ADDR_BITS-1:0]  top_address;
  logic [ADDR_BITS-1:0]  end_address;
  logic                  element_last;
  logic                  kind_last;
  logic                  macro_last;
  logic [2:0]            element_next;

  // address range of the macro under test
  always_comb begin
    top_address = '1;
    for (int m = 0; m < MACROS; m++) begin
      if ((MACRO_BITS'(m) == macro) && SMALL[m]) begin
        top_address = {1'b0, {(ADDR_BITS-1){1'b1}}};
      end
    end
  end

  assign end_address  = element_down(element) ? '0 : top_address;
  assign macro_last   = (macro == MACRO_BITS'(MACROS - 1));
  assign kind_last    = short_mode || (kind == 3'd7);
  assign element_last = short_mode ? (element == 3'd6) : (element == 3'd5);

  // short run goes 0, 1, 6
  always_comb begin
    if (short_mode && (element == 3'd1)) begin
      element_next = 3'd6;
    end else if (element_last) begin
      element_next = 3'd0;
    end else begin
      element_next = element + 3'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= '0;
      macro        <= '0;
      kind         <= '0;
      element      <= '0;
      second       <= 1'b0;
      address      <= '0;
      short_mode   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state        <= SETTLE;
            settle_count <= '0;
            macro        <= '0;
            short_mode   <= short_run;
          end
        end

        // two cycles of busy with every enable low before the first macro
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd1) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          state   <= RUN;
          kind    <= short_mode ? 3'd1 : 3'd0;
          element <= '0;
          second  <= 1'b0;
          address <= '0;
        end

        RUN: begin
          if (element_pair(element) && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (address != end_address) begin
              if (element_down(element)) begin
                address <= address - 1'b1;
              end else begin
                address <= address + 1'b1;
              end
            end else begin
              element <= element_next;
              address <= element_down(element_next) ? top_address : '0;
              if (element_last) begin
                kind <= kind + 3'd1;
                if (kind_last) begin
                  state <= LEAVE;
                end
              end
            end
          end
        end

        LEAVE: begin
          state <= GAP;
        end

        GAP: begin
          if (macro_last) begin
            state <= FINISH;
          end else begin
            state <= ENTER;
            macro <= macro + 1'b1;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Macro port
  // ==========================================================================
  // Every control pin comes from a flop one cycle after the sequencer, and
  // the data pins decode the registered background. The guard states keep
  // bist_men low next to every change of bist_en.
  logic [2:0] out_kind;
  logic       out_invert;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= '0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= '0;
      out_kind   <= '0;
      out_invert <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        bist_en[m] <= (MACRO_BITS'(m) == macro) && ((state == ENTER) || (state == RUN) || (state == LEAVE));
      end
      bist_men   <= (state == RUN);
      bist_wen   <= (state == RUN) && (second || (element == 3'd0));
      bist_ren   <= (state == RUN) && !(second || (element == 3'd0));
      bist_addr  <= address;
      out_kind   <= kind;
      out_invert <= element_invert(element) ^ second;
    end
  end

  assign bist_din = background(out_kind, bist_addr[0]) ^ {64{out_invert}};

  // ==========================================================================
  // Compare
  // ==========================================================================
  // Read data arrive two cycles after the read, from the owner's capture
  // register, so the expected word is rebuilt from a delayed background.
  logic                  check_read   [2];
  logic [MACRO_BITS-1:0] check_macro  [2];
  logic [2:0]            check_kind   [2];
  logic                  check_row    [2];
  logic                  check_invert [2];
  logic [63:0]           read_word;
  logic [63:0]           expected;
  logic                  mismatch;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        check_read[s]   <= 1'b0;
        check_macro[s]  <= '0;
        check_kind[s]   <= '0;
        check_row[s]    <= 1'b0;
        check_invert[s] <= 1'b0;
      end
    end else begin
      check_read[0]   <= bist_ren;
      check_macro[0]  <= macro;
      check_kind[0]   <= out_kind;
      check_row[0]    <= bist_addr[0];
      check_invert[0] <= out_invert;
      check_read[1]   <= check_read[0];
      check_macro[1]  <= check_macro[0];
      check_kind[1]   <= check_kind[0];
      check_row[1]    <= check_row[0];
      check_invert[1] <= check_invert[0];
    end
  end

  always_comb begin
    read_word = rdata[63:0];
    for (int m = 1; m < MACROS; m++) begin
      if (MACRO_BITS'(m) == check_macro[1]) begin
        read_word = rdata[m*64 +: 64];
      end
    end
  end

  assign expected = background(check_kind[1], check_row[1]) ^ {64{check_invert[1]}};
  assign mismatch = check_read[1] && (read_word != expected);

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      if ((state == IDLE) && start) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= '0;
      end else begin
        if (state == FINISH) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        for (int m = 0; m < MACROS; m++) begin
          if (mismatch && (MACRO_BITS'(m) == check_macro[1])) begin
            fail[m] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
