// ============================================================================
// reg_port_release.sv : register port across resets, with its mutant
// ============================================================================
// The register port twice, fed the same inputs: u_design as written and
// u_mutant with the first stage of its request synchronizer held out of
// reset. One global step is half a clk period. The host and both resets are
// free after power-up. CHECK_ONCE asks that no access is carried out twice,
// CHECK_HELD that a level held through reg_rst_n is not taken and
// CHECK_MUTANT that the mutant equals the design at the ports.
module reg_port_release;

`ifndef RESET_STEPS
  `define RESET_STEPS 19
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // reg_clk half periods of four or five steps (34.7 to 43.4 ns), any phase
  (* anyseq *) logic stretch;
  (* anyconst *) logic reg_start;
  logic       reg_clk;
  logic [2:0] reg_phase = 3'd0;
  logic       reg_toggled = 1'b0;

  always @($global_clock) begin
    if (reg_phase == 3'd4 || (reg_phase == 3'd3 && !stretch)) begin
      reg_toggled <= !reg_toggled;
      reg_phase   <= 3'd0;
    end else begin
      reg_phase <= reg_phase + 3'd1;
    end
  end

  assign reg_clk = reg_start ^ reg_toggled;

  // ==========================================================================
  // Host
  // ==========================================================================
  // reg_req and the access words change at any reg_clk edge, whatever
  // reg_ack and the resets do. The host has no reset of its own.
  (* anyseq *) logic        next_req;
  (* anyseq *) logic        next_we;
  (* anyseq *) logic [7:0]  next_addr;
  (* anyseq *) logic [31:0] next_wdata;

  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;

  always @(posedge reg_clk) begin
    reg_req   <= next_req;
    reg_we    <= next_we;
    reg_addr  <= next_addr;
    reg_wdata <= next_wdata;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both pins start asserted. Each falls at any step, alone or with the
  // other, and rises at any step once it has been low for RESET_STEPS
  // steps (19 steps are 82.5 ns).
  (* anyseq *) logic want_core;
  (* anyseq *) logic want_reg;

  logic       rst_n = 1'b0;
  logic       reg_rst_n = 1'b0;
  logic [4:0] core_low = 5'd0;
  logic [4:0] reg_low = 5'd0;

  always @($global_clock) begin
    if (!rst_n) begin
      core_low <= core_low + {4'd0, core_low != 5'd31};
      if (want_core && core_low >= `RESET_STEPS - 1) begin
        rst_n <= 1'b1;
      end
    end else if (!want_core) begin
      rst_n    <= 1'b0;
      core_low <= 5'd0;
    end

    if (!reg_rst_n) begin
      reg_low <= reg_low + {4'd0, reg_low != 5'd31};
      if (want_reg && reg_low >= `RESET_STEPS - 1) begin
        reg_rst_n <= 1'b1;
      end
    end else if (!want_reg) begin
      reg_rst_n <= 1'b0;
      reg_low   <= 5'd0;
    end
  end

  // synchronizers as in the top level
  logic core_rst_n;
  logic host_rst_n;
  logic host_core_rst_n;

  gdm_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  gdm_reset_sync u_reset_reg (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (host_rst_n)
  );

  gdm_reset_sync u_reset_reg_core (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (host_core_rst_n)
  );

  // ==========================================================================
  // Two ports
  // ==========================================================================
  (* anyseq *) logic        access_done;
  (* anyseq *) logic [31:0] access_rdata;

  logic        design_ack;
  logic [31:0] design_rdata;
  logic        design_start;
  logic        design_we;
  logic [7:0]  design_addr;
  logic [31:0] design_wdata;
  logic        design_cancel;
  logic        mutant_ack;
  logic [31:0] mutant_rdata;
  logic        mutant_start;
  logic        mutant_we;
  logic [7:0]  mutant_addr;
  logic [31:0] mutant_wdata;
  logic        mutant_cancel;

  gdm_reg_port u_design (
    .reg_clk         (reg_clk),
    .reg_rst_n       (host_rst_n),
    .reg_core_rst_n  (host_core_rst_n),
    .reg_test_enable (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (design_ack),
    .reg_rdata       (design_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (1'b0),
    .access_start    (design_start),
    .access_we       (design_we),
    .access_addr     (design_addr),
    .access_wdata    (design_wdata),
    .access_cancel   (design_cancel),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // kept when only the access count is checked, for the script's mutant step
  (* keep *)
  gdm_reg_port u_mutant (
    .reg_clk         (reg_clk),
    .reg_rst_n       (host_rst_n),
    .reg_core_rst_n  (host_core_rst_n),
    .reg_test_enable (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (mutant_ack),
    .reg_rdata       (mutant_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (1'b0),
    .access_start    (mutant_start),
    .access_we       (mutant_we),
    .access_addr     (mutant_addr),
    .access_wdata    (mutant_wdata),
    .access_cancel   (mutant_cancel),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  // Driven by the script after flatten
  logic design_accept;
  logic design_reply;

  // An edge is seen at the step where the clock is high for the first time,
  // and a flip-flop takes the values of the step before.
  logic first_step = 1'b1;
  logic clk_last = 1'b0;
  logic reg_clk_last;
  logic accept_last;
  logic req_last;
  logic host_rst_n_last;
  logic reg_edge;
  logic accepted;
  logic started;

  always @($global_clock) begin
    first_step      <= 1'b0;
    clk_last        <= clk;
    reg_clk_last    <= reg_clk;
    accept_last     <= design_accept;
    req_last        <= reg_req;
    host_rst_n_last <= host_rst_n;
  end

  // a take that a reset at the same step cancels does not count
  assign reg_edge = reg_clk && !reg_clk_last && !first_step;
  assign accepted = reg_edge && accept_last && host_rst_n && host_core_rst_n;
  assign started  = clk && !clk_last && design_start;

  // reg_req is low at the first reg_clk edge after power-up. The port's
  // flags of a low reg_req have no reset, so without this a level high from
  // power-up may be taken, and the two copies may differ.
  logic power_up = 1'b1;

  always @($global_clock) begin
    if (reg_edge) begin
      power_up <= 1'b0;
    end
  end

  always @* begin
    if (power_up) begin
      assume (!reg_req);
    end
  end

  // ==========================================================================
  // No access carried out twice
  // ==========================================================================
  // taken_open: a taken request without its access_start yet, cleared by a
  // clk domain reset. level_taken: the port has taken the present level of
  // reg_req. level_held: the present level was high at every reg_clk edge
  // of the last register side reset. Both end when an edge finds reg_req
  // low.
  logic taken_open = 1'b0;
  logic level_taken = 1'b0;
  logic level_held = 1'b0;
  logic in_reset = 1'b0;

  always @($global_clock) begin
    if (!core_rst_n) begin
      taken_open <= 1'b0;
    end else if (accepted) begin
      taken_open <= 1'b1;
    end else if (started) begin
      taken_open <= 1'b0;
    end

    if (accepted) begin
      level_taken <= 1'b1;
    end else if (reg_edge && !req_last) begin
      level_taken <= 1'b0;
    end

    if (reg_edge && !host_rst_n_last) begin
      level_held <= req_last && (level_held || !in_reset);
      in_reset   <= 1'b1;
    end else if (reg_edge) begin
      level_held <= level_held && req_last;
      in_reset   <= 1'b0;
    end
  end

`ifdef CHECK_ONCE
  always @* begin
    if (started) begin
      assert (taken_open);
    end
    if (accepted) begin
      assert (!level_taken);
    end
  end
`endif

`ifdef CHECK_HELD
  always @* begin
    if (accepted) begin
      assert (!level_held);
    end
  end
`endif

  // ==========================================================================
  // Same behaviour
  // ==========================================================================
  // The access words are held without reset, so they are compared when an
  // access starts, which is when the register file reads them.
`ifdef CHECK_MUTANT
  always @* begin
    assert (design_ack == mutant_ack);
    assert (design_rdata == mutant_rdata);
    assert (design_start == mutant_start);
    assert (design_cancel == mutant_cancel);
    if (design_start) begin
      assert (design_we == mutant_we);
      assert (design_addr == mutant_addr);
      assert (design_wdata == mutant_wdata);
    end
  end
`endif

  // ==========================================================================
  // Reachability
  // ==========================================================================
  // An access that was carried out and acknowledged with the clk side's
  // reply when one reset pin fell alone, with reg_req held until both sides
  // of the port are out of reset, and after rst_n a new access. Last, a
  // level not yet taken and held through reg_rst_n.
  logic carried = 1'b0;
  logic acknowledged = 1'b0;
  logic held_core = 1'b0;
  logic held_reg = 1'b0;
  logic held_core_done = 1'b0;
  logic rst_n_last = 1'b0;
  logic reg_rst_n_last = 1'b0;

  always @($global_clock) begin
    rst_n_last     <= rst_n;
    reg_rst_n_last <= reg_rst_n;

    if (accepted || !core_rst_n) begin
      carried <= 1'b0;
    end else if (started) begin
      carried <= 1'b1;
    end

    // from the step before, since a register reset clears reg_ack at once
    acknowledged <= carried && design_reply && design_ack && reg_req;

    if (rst_n_last && !rst_n && reg_rst_n && acknowledged && reg_req) begin
      held_core <= 1'b1;
    end else if (!reg_req || !reg_rst_n) begin
      held_core <= 1'b0;
    end

    if (reg_rst_n_last && !reg_rst_n && rst_n && acknowledged && reg_req) begin
      held_reg <= 1'b1;
    end else if (!reg_req || !rst_n) begin
      held_reg <= 1'b0;
    end

    if (held_core && core_rst_n && host_core_rst_n && host_rst_n) begin
      held_core_done <= 1'b1;
    end
  end

  always @* begin
    cover (held_core && core_rst_n && host_core_rst_n && host_rst_n);
    cover (held_reg && core_rst_n && host_core_rst_n && host_rst_n);
    cover (held_core_done && started);
    cover (level_held && !level_taken && reg_req && core_rst_n && host_core_rst_n && host_rst_n);
  end

endmodule
