`timescale 1ps / 1ps

// Clock period and clock stop probes of the APB crossing
module clock_window_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_MASK = 12'h00C;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0010;
  localparam logic [31:0] CTRL_WRITTEN = 32'h0000_005A;
  localparam logic [31:0] CTRL_PROBE = 32'h0000_00C3;
  localparam logic [31:0] CTRL_CHECK = 32'h0000_0077;
  localparam longint TIME_LIMIT = 64'd2_000_000_000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [39:0]  cmd_data = '0;
  logic [511:0] cmd_fill = '0;
  logic         rsp_valid;
  logic [511:0] rsp_data;
  logic [49:0]  rsp_status;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  lopburi_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .cmd_fill    (cmd_fill),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_status  (rsp_status),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_pready  (apb_pready),
    .apb_prdata  (apb_prdata),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // settings
  string  scenario = "start";
  longint clk_period = 909;
  longint pclk_period = 5000;
  longint low_edges = 2;
  longint margin = 10;
  longint start_edge = 2;
  int     probe_write = 0;
  string  access = "wr_ctrl";
  longint restart = 0;
  string  stop_ref = "fall";
  longint clk_stop_ps = -1_000_000_000;
  longint clk_resume_ps = 0;
  longint clk_stop_edges = -1;
  string  first = "none";
  longint first_edge = 1;
  int     parity = 1;
  longint pclk_phase = 1000;
  longint clk_phase;
  int     apb_wait_limit = 400;
  int     lanes = 0;

  // checks
  // Every failed check carries a tag, and the run ends with the sorted tags of the failed checks, so that a script
  // can tell the failure it expects from any other. The tag "stimulus" means the run did not do what was planned.
  int errors = 0;
  int checks = 0;
  bit failed_tags[string];

  function automatic void check(logic ok, string tag, string message);
    checks++;
    if (ok !== 1'b1) begin
      errors++;
      failed_tags[tag] = 1'b1;
      $display("ERROR [%0d ps] %s: %s", $time, tag, message);
    end
  endfunction

  function automatic string ctrl_tag(logic [31:0] seen, logic [31:0] want);
    if (seen === CTRL_WRITTEN && want !== CTRL_WRITTEN) begin
      return "replay";
    end
    if (seen === CTRL_PROBE && want !== CTRL_PROBE) begin
      return "probe_write_applied";
    end
    if (seen === CTRL_RESET && want === CTRL_PROBE) begin
      return "probe_write_lost";
    end
    return "read_data";
  endfunction

  // clocks
  // Either clock can be held low from its stop time on. Its edges then start again at the resume time, one period
  // apart, and an edge due exactly at the stop time is not given.
  logic   clocks_on = 1'b0;
  longint clk_stop = -1;
  longint clk_resume = -1;
  longint pclk_stop = -1;
  longint pclk_resume = -1;

  initial begin
    longint next;
    wait (clocks_on);
    next = clk_phase;
    forever begin
      #(next - $time);
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      next += clk_period;
      if (clk_stop >= 0 && next >= clk_stop && next < clk_resume) begin
        next = clk_resume;
      end
    end
  end

  initial begin
    longint next;
    wait (clocks_on);
    next = pclk_phase;
    forever begin
      #(next - $time);
      pclk = 1'b1;
      #(pclk_period / 2);
      pclk = 1'b0;
      next += pclk_period;
      if (pclk_stop >= 0 && next >= pclk_stop && next < pclk_resume) begin
        next = pclk_resume;
      end
    end
  end

  function automatic longint pclk_edge(longint index);
    return pclk_phase + index * pclk_period;
  endfunction

  // timeline
  // Internal signals are watched to place the stimulus and print the timeline only. The pass criteria use the
  // ports and the count of requests the core accepts.
  longint pclk_count = 0;
  longint clk_count = 0;
  longint rst_rise_pclk = -1;
  longint rst_rise_clk = -1;
  longint init_end_pclk = -1;
  longint ready_rise_pclk = -1;
  longint core_down_time = -1;
  longint core_up_time = -1;
  longint apb_down_time = -1;
  longint accepts = 0;

  always @(posedge pclk) pclk_count++;
  always @(posedge clk) clk_count++;

  always @(posedge dut.rst) begin
    rst_rise_pclk = pclk_count;
    rst_rise_clk = clk_count;
  end

  always @(negedge dut.u_regs.core_up) core_down_time = $time;
  always @(posedge dut.u_regs.core_up) core_up_time = $time;
  always @(negedge dut.u_apb.apb_up) apb_down_time = $time;
  always @(negedge dut.init_active) init_end_pclk = pclk_count;
  always @(posedge dut.core_ready) ready_rise_pclk = pclk_count;

  always @(negedge dut.u_apb.core_up_sync) begin
    if (rst_rise_pclk >= 0) begin
      $display("timeline: core_up_sync fell %0d pclk edges after the core reset acted (clk edge %0d after it)",
               pclk_count - rst_rise_pclk, clk_count - rst_rise_clk);
    end
  end

  always @(posedge dut.u_apb.core_up_sync) begin
    if (rst_rise_pclk >= 0) begin
      $display("timeline: core_up_sync rose %0d pclk edges after init_active fell, %0d after cmd_ready rose",
               pclk_count - init_end_pclk, pclk_count - ready_rise_pclk);
    end
  end

  always @(posedge clk) begin
    if (dut.u_regs.accept === 1'b1) begin
      accepts++;
      $display("timeline: core accepts a request at %0d ps (address %h, write %b)", $time,
               dut.u_regs.request_address, dut.u_regs.request_write);
    end
  end

  longint pclk_restart_seen = -1;
  longint clk_restart_seen = -1;
  longint clk_last_before_stop = -1;

  always @(posedge pclk) begin
    if (pclk_stop >= 0 && $time >= pclk_stop && pclk_restart_seen < 0) begin
      pclk_restart_seen = $time;
    end
  end

  always @(posedge clk) begin
    if (clk_stop >= 0 && $time >= clk_stop && clk_restart_seen < 0) begin
      clk_restart_seen = $time;
    end
    else if (clk_stop < 0 || $time < clk_stop) begin
      clk_last_before_stop = $time;
    end
  end

  // APB
  // The setup phase is sampled at the first pclk edge at or after setup_time.
  task automatic apb_access(input longint setup_time, input logic write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                            output int waits, output longint setup_edge, output longint done_edge);
    if (setup_time - pclk_period / 2 >= longint'($time)) begin
      #(setup_time - pclk_period / 2 - longint'($time));
    end
    else begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    setup_edge = $time;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    done_edge = -1;
    rdata = 'x;
    error = 1'bx;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done_edge = $time;
        break;
      end
      waits++;
      if (waits > apb_wait_limit) begin
        check(1'b0, "apb_timeout", $sformatf("no apb_pready after %0d wait states", waits));
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    int waits;
    longint setup_edge;
    longint done_edge;
    apb_access(0, 1'b1, address, wdata, rdata, error, waits, setup_edge, done_edge);
    check(error === 1'b0, "check_access", $sformatf("write %h: apb_pslverr %b", address, error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    logic error;
    int waits;
    longint setup_edge;
    longint done_edge;
    apb_access(0, 1'b0, address, '0, rdata, error, waits, setup_edge, done_edge);
    check(error === 1'b0, "check_access", $sformatf("%s: read %h, apb_pslverr %b", what, address, error));
    check(rdata === want, (address == REG_CTRL) ? ctrl_tag(rdata, want) : "read_data",
          $sformatf("%s: read %h, expected %h", what, rdata, want));
    $display("%s: read %h (expected %h), %0d wait states", what, rdata, want, waits);
  endtask

  // power-on and core release
  task automatic wait_core_up();
    int waited;
    waited = 0;
    while (cmd_ready !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(cmd_ready === 1'b1, "cmd_ready", "cmd_ready never rose");
    repeat (8) @(posedge pclk);
    repeat (8) @(posedge clk);
  endtask

  task automatic power_on();
    clocks_on = 1'b1;
    #(clk_phase + 8 * clk_period + clk_period / 2);
    rst_n = 1'b1;
    wait (pclk_count >= 4);
    @(negedge pclk);
    presetn = 1'b1;
    wait_core_up();
    repeat (40) @(posedge pclk);
    reg_expect(REG_ID, 32'h4C42_0100 | 32'(dut.LANES), "power-on ID");
    reg_write(REG_CTRL, CTRL_WRITTEN);
    reg_expect(REG_CTRL, CTRL_WRITTEN, "power-on CTRL");
  endtask

  // Core reset with both clocks running (scenarios inflight and start). A pclk edge X is placed margin ps before
  // the clk edge at which the core reset acts on core_up. The inflight access is set up at X, and the start write
  // start_edge pclk edges after X.
  task automatic core_reset_probe();
    longint target_index;
    longint x_time;
    longint acts_edge;
    longint fall_edge;
    longint setup_time;
    longint setup_edge;
    longint done_edge;
    logic [31:0] rdata;
    logic error;
    int waits;
    logic write;

    // stimulus times
    target_index = 150 + (450 * clk_period) / pclk_period;
    x_time = pclk_edge(target_index);
    acts_edge = x_time + margin;
    clk_phase = acts_edge % clk_period;
    if (clk_phase < 50) begin
      clk_phase += clk_period;
    end
    fall_edge = acts_edge - 2 * clk_period;
    write = (scenario == "start") || (probe_write != 0);
    setup_time = x_time + ((scenario == "start") ? start_edge : 0) * pclk_period;
    $display("probe %s: clk %0d ps, pclk %0d ps, rst_n low for %0d clk edges, pclk edge %0d ps before core_up falls, %s set up %0d pclk edges after it",
             scenario, clk_period, pclk_period, low_edges, margin, write ? "write" : "read",
             (scenario == "start") ? start_edge : 0);

    power_on();
    check($time + 2 * pclk_period < setup_time && $time + clk_period < fall_edge, "stimulus",
          "the power-on sequence ran past the probe time");

    // reset pulse and probe access
    fork
      begin
        #(fall_edge - clk_period / 4 - $time);
        rst_n = 1'b0;
        #(low_edges * clk_period);
        rst_n = 1'b1;
      end
      begin
        apb_access(setup_time, write, REG_CTRL, CTRL_PROBE, rdata, error, waits, setup_edge, done_edge);
      end
    join
    $display("probe access: apb_pslverr %b, %0d wait states, prdata %h", error, waits, rdata);
    check(error === 1'b1, "pslverr_missing", "the core-bound access around the core reset completed without apb_pslverr");

    // outcome
    wait_core_up();
    repeat (40) @(posedge clk);
    $display("core_up low from %0d to %0d ps (%0d ps), pclk edge X at %0d ps, probe setup edge at %0d ps",
             core_down_time, core_up_time, core_up_time - core_down_time, x_time, setup_edge);
    check(core_down_time == acts_edge && setup_edge == setup_time, "stimulus",
          "core_up did not fall or the access was not set up at the planned edge");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the core reset");
  endtask

  // APB reset with both clocks running, after a core reset has put CTRL back to 16 with both toggles at 1. A clk
  // edge is placed margin ps before the pclk edge at which apb_up falls.
  task automatic apb_reset_probe();
    longint target_index;
    longint falls_edge;
    longint low_start;

    // stimulus times
    target_index = 250 + (1200 * clk_period) / pclk_period;
    falls_edge = pclk_edge(target_index);
    clk_phase = (falls_edge - margin) % clk_period;
    if (clk_phase < 50) begin
      clk_phase += clk_period;
    end
    low_start = falls_edge - 2 * pclk_period;
    $display("probe apbreset: clk %0d ps, pclk %0d ps, presetn low for %0d pclk edges, clk edge %0d ps before apb_up falls",
             clk_period, pclk_period, low_edges, margin);

    // held write and core reset
    power_on();
    if (dut.u_apb.request_toggle !== 1'b1) begin
      reg_write(REG_CTRL, CTRL_WRITTEN);
    end
    check(dut.u_apb.request_toggle === 1'b1, "stimulus", "request toggle not at 1");

    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_core_up();
    repeat (20) @(posedge pclk);
    check(dut.u_regs.mark_threshold === 8'h10 && dut.u_regs.answer_toggle === 1'b1, "stimulus",
          "after the core reset CTRL is not 16 or the answer toggle not 1");
    check($time + pclk_period < low_start, "stimulus", "the preparation ran past the probe time");

    // APB reset and outcome
    #(low_start - pclk_period / 4 - $time);
    presetn = 1'b0;
    #(low_edges * pclk_period);
    presetn = 1'b1;
    repeat (60) @(posedge pclk);
    repeat (20) @(posedge clk);
    $display("apb_up fell at %0d ps, planned %0d ps", apb_down_time, falls_edge);
    check(apb_down_time == falls_edge, "stimulus", "apb_up did not fall at the planned pclk edge");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after the APB reset");
  endtask

  // Core reset while pclk is stopped (scenario pclkrestart). pclk stops before rst_n falls, and its first edge
  // after the restart comes restart ps after the clk edge at which core_up falls. The probe access is set up at
  // pclk edge start_edge after the restart, the restart edge being edge 1. With access id_wr an ID read is made at
  // the restart edge and the CTRL write follows at start_edge.
  task automatic pclk_restart_probe();
    longint acts_edge;
    longint core_up_edge;
    longint rst_fall;
    longint setup_time;
    longint setup_edge;
    longint done_edge;
    longint id_setup;
    longint id_done;
    longint first_after_up;
    longint third_after_up;
    logic [31:0] rdata;
    logic [31:0] want;
    logic [11:0] address;
    logic error;
    logic write;
    logic must_fail;
    logic must_pass;
    int waits;

    clk_phase = 300;
    $display("probe pclkrestart: clk %0d ps, pclk %0d ps, rst_n low for %0d clk edges, pclk restarts %0d ps after core_up falls, %s set up at restart edge %0d",
             clk_period, pclk_period, low_edges, restart, access, start_edge);
    power_on();

    // stimulus times
    acts_edge = clk_phase + ((($time + 20 * pclk_period - clk_phase) / clk_period) + 1) * clk_period;
    core_up_edge = acts_edge + (low_edges + 257) * clk_period;
    rst_fall = acts_edge - 2 * clk_period - clk_period / 4;
    pclk_stop = $time + 4 * pclk_period;
    pclk_resume = acts_edge + restart;
    setup_time = pclk_resume + (start_edge - 1) * pclk_period;
    write = (access == "wr_ctrl") || (access == "id_wr");
    address = (access == "rd_irq") ? REG_IRQ_STATUS : REG_CTRL;
    want = (access == "rd_irq") ? 32'd0 : CTRL_RESET;
    check(pclk_stop < rst_fall && pclk_resume > pclk_stop + pclk_period, "stimulus",
          "pclk does not stop before rst_n falls");
    check(access inside {"wr_ctrl", "rd_ctrl", "rd_irq", "id_wr"}, "stimulus", {"unknown access ", access});
    check(access != "id_wr" || start_edge >= 3, "stimulus", "id_wr needs start_edge 3 or later");

    // reset pulse with pclk stopped, then the probe access
    fork
      begin
        #(rst_fall - $time);
        rst_n = 1'b0;
        #(low_edges * clk_period);
        rst_n = 1'b1;
      end
      begin
        if (access == "id_wr") begin
          apb_access(pclk_resume, 1'b0, REG_ID, '0, rdata, error, waits, id_setup, id_done);
          check(error === 1'b0 && rdata === (32'h4C42_0100 | 32'(dut.LANES)) && waits == 0, "read_data",
                $sformatf("ID read at the restart edge: apb_pslverr %b, %h, %0d wait states", error, rdata, waits));
        end
        apb_access(setup_time, write, address, CTRL_PROBE, rdata, error, waits, setup_edge, done_edge);
      end
    join
    check(pclk_restart_seen == pclk_resume && setup_edge == setup_time, "stimulus",
          "pclk restart or probe setup edge not where planned");

    // first and third pclk edges after core_up rises
    if (pclk_resume > core_up_edge) begin
      first_after_up = pclk_resume;
    end
    else begin
      first_after_up = pclk_resume + ((core_up_edge - pclk_resume) / pclk_period + 1) * pclk_period;
    end
    third_after_up = first_after_up + 2 * pclk_period;
    must_fail = (setup_edge > rst_fall) && (setup_edge <= core_up_edge);
    must_pass = (setup_edge >= third_after_up) || (pclk_resume > core_up_edge);

    // outcome
    wait_core_up();
    repeat (40) @(posedge clk);
    check(core_down_time == acts_edge && core_up_time == core_up_edge, "stimulus",
          "core_up did not fall or rise at the planned clk edge");
    if (must_fail) begin
      check(error === 1'b1, "pslverr_missing", "an access started during the core reset or sweep completed without apb_pslverr");
    end
    if (must_pass) begin
      check(error === 1'b0, "pslverr_unexpected", "an access started at the third pclk edge after core_up rose failed");
    end
    if (error === 1'b1) begin
      check(rdata === '0, "read_data", "prdata not 0 with apb_pslverr");
    end
    if (!write && error === 1'b0) begin
      check(rdata === want, "read_data", $sformatf("probe read returned %h, expected %h", rdata, want));
    end

    // A write that ended with apb_pslverr must have had no effect, and one that completed must have.
    reg_expect(REG_CTRL, (write && error === 1'b0) ? CTRL_PROBE : CTRL_RESET, "CTRL after the probe");
    reg_write(REG_CTRL, CTRL_CHECK);
    reg_expect(REG_CTRL, CTRL_CHECK, "CTRL written after the probe");
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the probe");
    $display("RESULT access=%s edge=%0d k=%0d restart=%0d restart_from_up=%0d setup_from_up=%0d must_fail=%0d must_pass=%0d pslverr=%b waits=%0d prdata=%h",
             access, start_edge, low_edges, restart, pclk_resume - core_up_edge, setup_edge - core_up_edge,
             must_fail, must_pass, error, waits, rdata);
  endtask

  // APB reset with clk stopped for a while (scenario clkwindow). With stop_ref "fall" the clk stop and restart count
  // from the pclk edge F at which apb_up falls, and with stop_ref "first" from the completion of the first transfer
  // after the reset. clk_stop_edges stops clk just after that many clk edges after F. The held request is a served
  // CTRL write of 5A, so a replay shows as CTRL reading 5A.
  longint probe_accepts_from = -1;
  int     probe_accepts = 0;
  longint edges_from = -1;
  longint clk_edges_after_fall = 0;
  logic   first_watch = 1'b0;

  always @(posedge clk) begin
    if (probe_accepts_from >= 0 && $time >= probe_accepts_from && dut.u_regs.accept === 1'b1) begin
      probe_accepts++;
    end
    if (edges_from >= 0 && $time > edges_from && (clk_stop < 0 || $time < clk_stop)) begin
      clk_edges_after_fall++;
    end
  end

  always @(posedge pclk) begin
    if (first_watch && apb_psel && apb_penable && apb_pready === 1'b1) begin
      first_watch = 1'b0;
      if (stop_ref == "first") begin
        clk_stop = $time + clk_stop_ps;
        clk_resume = $time + clk_resume_ps;
      end
    end
  end

  task automatic clk_window_probe();
    longint falls_edge;
    longint presetn_fall;
    longint first_release_edge;
    longint settle_end;
    longint setup_edge;
    longint done_edge;
    logic [31:0] rdata;
    logic [31:0] ctrl_want;
    logic [31:0] mask_want;
    logic [11:0] first_address;
    logic [31:0] first_data;
    logic first_write;
    logic error;
    int waits;
    int issued;

    clk_phase = 300;
    $display("probe clkwindow: clk %0d ps, pclk %0d ps, presetn low for %0d pclk edges, stop %0d and restart %0d ps from %s, first transfer %s at edge %0d, toggles %0d",
             clk_period, pclk_period, low_edges, clk_stop_ps, clk_resume_ps, stop_ref, first, first_edge, parity);
    check(first inside {"none", "id", "rd_ctrl", "wr_ctrl", "wr_mask"}, "stimulus", {"unknown first transfer ", first});
    check(stop_ref inside {"fall", "first"}, "stimulus", {"unknown stop_ref ", stop_ref});
    // held write and core reset
    power_on();
    reg_write(REG_IRQ_MASK, 32'h0000_00FF);
    reg_write(REG_CTRL, CTRL_WRITTEN);
    if (dut.u_apb.request_toggle !== 1'(parity)) begin
      reg_write(REG_CTRL, CTRL_WRITTEN);
    end

    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_core_up();
    repeat (20) @(posedge pclk);
    check(dut.u_apb.request_toggle === 1'(parity) && dut.u_regs.answer_toggle === 1'(parity)
          && dut.u_regs.mark_threshold === 8'h10 && dut.u_apb.request_write === 1'b1, "stimulus",
          "after the core reset CTRL is not 16, a toggle is not at parity or the held request is no write");

    // stimulus times
    falls_edge = pclk_phase + ((($time + 10 * pclk_period - pclk_phase) / pclk_period) + 1) * pclk_period;
    presetn_fall = falls_edge - 2 * pclk_period - pclk_period / 4;
    first_release_edge = falls_edge + (low_edges - 2) * pclk_period;
    settle_end = falls_edge + (low_edges + 31) * pclk_period;
    if (stop_ref == "fall") begin
      clk_stop = falls_edge + clk_stop_ps;
      clk_resume = falls_edge + clk_resume_ps;
      if (clk_stop_edges >= 0) begin
        clk_stop = clk_phase + ((falls_edge - clk_phase) / clk_period + clk_stop_edges) * clk_period + 1;
      end
      if (clk_stop < longint'($time) + 2 * clk_period) begin
        clk_stop = $time + 2 * clk_period;
      end
    end
    apb_wait_limit = 400 + int'((clk_resume_ps > 0 ? clk_resume_ps : 0) / pclk_period);
    probe_accepts_from = presetn_fall;
    edges_from = falls_edge;
    first_watch = (first != "none");
    first_write = (first == "wr_ctrl") || (first == "wr_mask");
    first_address = (first == "id") ? REG_ID : (first == "wr_mask") ? REG_IRQ_MASK : REG_CTRL;
    first_data = (first == "wr_mask") ? 32'h0000_0003 : CTRL_PROBE;
    issued = (first == "rd_ctrl" || first == "wr_ctrl") ? 1 : 0;

    // APB reset and first transfer
    fork
      begin
        #(presetn_fall - $time);
        presetn = 1'b0;
        #(low_edges * pclk_period);
        presetn = 1'b1;
      end
      begin
        if (first != "none") begin
          apb_access(first_release_edge + (first_edge - 1) * pclk_period, first_write, first_address, first_data,
                     rdata, error, waits, setup_edge, done_edge);
        end
      end
    join

    if (clk_resume > $time) begin
      #(clk_resume - $time);
    end
    repeat (60) @(posedge pclk);
    repeat (20) @(posedge clk);
    check(apb_down_time == falls_edge, "stimulus", "apb_up did not fall at the planned pclk edge");
    check(clk_stop < 0 || clk_restart_seen == clk_resume, "stimulus", "clk did not restart at the planned time");
    check(clk_stop_edges < 0 || clk_edges_after_fall == clk_stop_edges, "stimulus",
          $sformatf("clk gave %0d edges after apb_up fell, planned %0d", clk_edges_after_fall, clk_stop_edges));

    // first transfer
    if (first == "id") begin
      check(error === 1'b0 && rdata === (32'h4C42_0100 | 32'(dut.LANES)), "read_data", "first transfer: ID read failed");
    end
    if (first == "rd_ctrl") begin
      check(error === 1'b0 && rdata === CTRL_RESET, "read_data",
            $sformatf("first transfer: CTRL read apb_pslverr %b, %h, expected 00000010", error, rdata));
    end
    if (first_write) begin
      check(error === 1'b0, "pslverr_unexpected", "first transfer: write got apb_pslverr");
    end
    if ((first == "id" || first == "wr_mask") && setup_edge >= first_release_edge + 2 * pclk_period) begin
      check(waits == 0, "wait_states", "first transfer: pclk-domain register not answered at once after the release");
    end

    // no request the bank was not given, and none lost
    check(probe_accepts <= issued, "replay",
          $sformatf("core accepted %0d requests after presetn fell, %0d issued", probe_accepts, issued));
    check(probe_accepts >= issued, "request_lost",
          $sformatf("core accepted %0d requests after presetn fell, %0d issued", probe_accepts, issued));

    // state after an APB reset
    mask_want = (first == "wr_mask") ? 32'h0000_0003 : 32'd0;
    ctrl_want = (first == "wr_ctrl" && error === 1'b0) ? CTRL_PROBE : CTRL_RESET;
    check(apb_irq === 1'b0, "irq", "apb_irq not low after the APB reset");
    reg_expect(REG_IRQ_MASK, mask_want, "IRQ_MASK after the APB reset");
    reg_expect(REG_CTRL, ctrl_want, "CTRL after the APB reset");
    reg_write(REG_CTRL, CTRL_CHECK);
    reg_expect(REG_CTRL, CTRL_CHECK, "CTRL written after the APB reset");
    $display("RESULT first=%s first_edge=%0d L=%0d parity=%0d stop_ref=%s clk_edges_after_fall=%0d last_clk_before_stop_from_fall=%0d restart_from_fall=%0d restart_from_settle_end=%0d first_setup_from_fall=%0d first_done_from_fall=%0d pslverr=%b waits=%0d prdata=%h accepts=%0d",
             first, first_edge, low_edges, parity, stop_ref, clk_edges_after_fall, clk_last_before_stop - falls_edge,
             clk_restart_seen - falls_edge, clk_restart_seen - settle_end,
             (first == "none") ? 0 : setup_edge - falls_edge, (first == "none") ? 0 : done_edge - falls_edge,
             error, waits, rdata, probe_accepts);
  endtask

  // run
  initial begin
    string tags;

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("clk_ps=%d", clk_period));
    void'($value$plusargs("pclk_ps=%d", pclk_period));
    void'($value$plusargs("low_edges=%d", low_edges));
    void'($value$plusargs("margin_ps=%d", margin));
    void'($value$plusargs("start_edge=%d", start_edge));
    void'($value$plusargs("write=%d", probe_write));
    void'($value$plusargs("access=%s", access));
    void'($value$plusargs("restart_ps=%d", restart));
    void'($value$plusargs("stop_ref=%s", stop_ref));
    void'($value$plusargs("clk_stop_ps=%d", clk_stop_ps));
    void'($value$plusargs("clk_resume_ps=%d", clk_resume_ps));
    void'($value$plusargs("clk_stop_edges=%d", clk_stop_edges));
    void'($value$plusargs("first=%s", first));
    void'($value$plusargs("first_edge=%d", first_edge));
    void'($value$plusargs("parity=%d", parity));
    void'($value$plusargs("lanes=%d", lanes));

    $display("LANES = %0d", dut.LANES);
    check(lanes == 0 || dut.LANES == lanes, "stimulus", $sformatf("bank built with LANES = %0d, not %0d", dut.LANES, lanes));

    case (scenario)
      "inflight", "start": core_reset_probe();
      "apbreset": apb_reset_probe();
      "pclkrestart": pclk_restart_probe();
      "clkwindow": clk_window_probe();
      default: check(1'b0, "stimulus", {"unknown scenario ", scenario});
    endcase

    $display("core accepts seen: %0d", accepts);
    tags = "";
    foreach (failed_tags[tag]) begin
      tags = (tags == "") ? tag : {tags, ",", tag};
    end
    if (errors == 0 && checks > 0) begin
      $display("PROBE PASS (%0d checks)", checks);
    end
    else begin
      $display("PROBE FAIL %s (%0d of %0d checks failed)", (tags == "") ? "stimulus" : tags, errors, checks);
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("PROBE FAIL time-out");
    $finish;
  end

endmodule
