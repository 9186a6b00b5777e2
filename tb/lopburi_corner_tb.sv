`timescale 1ns / 1ps

// Reset edges of both clock domains and a miscorrected tag copy, against lopburi_bank
module lopburi_corner_tb;
  import lopburi_ref_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_MASK = 12'h00C;

  // limits
  localparam int READY_AFTER_RELEASE = 259;
  localparam int LATENCY_TWO_LANES = 12;
  localparam int LATENCY_FOUR_LANES = 11;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int APB_READ_WAITS_MIN = 3;
  localparam int APB_READ_WAITS_MAX = 4;
  localparam int APB_CORE_WAIT_LIMIT = 8;
  localparam int APB_SETTLE_CYCLES = 31;

  // The synchronised reset is asserted from the second edge after the pin falls and acts on the logic at the third.
  localparam int RESET_ACTS_EDGE = 3;

  localparam logic [31:0] CTRL_VALUE = 32'h0000_0025;
  localparam logic [31:0] IRQ_MASK_VALUE = 32'h0000_00A5;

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

  lopburi_ref_bank model;

  // run state
  string       test_name = "";
  int          seed = 1;
  real         period_ns = 0.909;
  int          period_ps = 909;
  logic        clocks_on = 1'b0;
  longint      cycle = 0;
  longint      pclk_cycle = 0;
  int          errors = 0;
  longint      checks = 0;
  int          lanes = 2;
  logic [31:0] id_value = '0;
  logic [63:0] random_state = 64'h0;

  // commands
  typedef struct {
    logic [39:0]  data;
    logic [511:0] fill;
    int           gap;
  } command_t;

  typedef struct {
    response_t want;
    longint    accept_cycle;
    int        latency;
  } expected_t;

  command_t   command_queue [$];
  expected_t  expected_queue [$];
  logic       presenting = 1'b0;
  logic       accepted_flag = 1'b0;
  int         idle_left = 0;
  logic       gap_taken = 1'b0;
  logic       swap_pending = 1'b0;
  command_t   swap_command;
  logic [5:0] next_id = '0;

  longint accepted_count = 0;
  longint response_count = 0;
  longint dropped_count = 0;
  longint missing_count = 0;
  longint taken_in_reset = 0;

  response_t seen_by_id [64];
  logic      seen_mark [64];

  // lines of the READ streams
  logic [5:0]  stream_sets [2];
  logic [23:0] stream_tags [2][4];

  // issue slots at four lanes
  longint issue_last = -100;
  logic   blocked_slot [longint];

  // core reset window
  logic   judging = 1'b0;
  logic   fall_pending = 1'b0;
  longint fall_cycle = -100;
  logic   core_quiet = 1'b0;
  logic   core_released = 1'b0;
  longint rise_cycle = -100;
  longint ready_edges = -1;
  longint edge_checks = 0;
  logic   first_edge_valid = 1'b0;
  logic   ready_near [3];
  logic   response_near [3];

  // APB reset window
  logic   apb_judging = 1'b0;
  logic   apb_window = 1'b0;
  longint apb_fall_pcycle = -100;
  logic   apb_risen = 1'b1;
  longint apb_rise_pcycle = -100;
  longint apb_window_checks = 0;
  logic   apb_stop = 1'b0;

  // ---------------------------------------------------------------------------------------------------------------
  // helpers

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR [%0.3f ns, clk %0d, pclk %0d] %s", $realtime, cycle, pclk_cycle, message);
    end
  endfunction

  function automatic void check(logic ok, string message);
    checks++;
    if (!ok) begin
      fail(message);
    end
  endfunction

  // xorshift, so that runs repeat on any simulator
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [511:0] random_sector();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic command_t make_command(logic [2:0] op, logic [5:0] set, logic [23:0] tag, logic attr,
                                            logic [511:0] fill, int gap);
    command_t c;
    c.data = {attr, tag, set, next_id, op};
    c.fill = fill;
    c.gap = gap;
    next_id = next_id + 6'd1;
    return c;
  endfunction

  function automatic void send(logic [2:0] op, logic [5:0] set, logic [23:0] tag, logic attr, logic [511:0] fill,
                               int gap);
    command_queue.push_back(make_command(op, set, tag, attr, fill, gap));
  endfunction

  function automatic int predicted_latency(logic [2:0] op, longint accept);
    longint slot;
    if (lanes == 2) begin
      return LATENCY_TWO_LANES;
    end
    slot = accept + 1;
    if (slot <= issue_last) begin
      slot = issue_last + 1;
    end
    while (blocked_slot.exists(slot)) begin
      blocked_slot.delete(slot);
      slot++;
    end
    issue_last = slot;
    if (op == OP_WRITE || op == OP_FILL || op == OP_INVAL) begin
      blocked_slot[slot + 3] = 1'b1;
    end
    return int'(slot - accept) + LATENCY_FOUR_LANES - 1;
  endfunction

  function automatic response_t from_port(logic [49:0] status, logic [511:0] data);
    response_t r;
    r.id = status[5:0];
    r.op = status[8:6];
    r.hit = status[9];
    r.way = status[12:10];
    r.valid = status[13];
    r.dirty = status[14];
    r.data_valid = status[15];
    r.result = status[23:16];
    r.tag_ecc = status[25:24];
    r.victim_tag = status[49:26];
    r.data = data;
    return r;
  endfunction

  function automatic string describe(response_t r);
    return $sformatf("id=%0d op=%0d hit=%0d way=%0d valid=%0d dirty=%0d dv=%0d result=%b tag_ecc=%0d victim=%h",
                     r.id, r.op, r.hit, r.way, r.valid, r.dirty, r.data_valid, r.result, r.tag_ecc, r.victim_tag);
  endfunction

  function automatic logic [23:0] fresh_tag(logic [23:0] used [$]);
    logic [23:0] tag;
    logic clash;
    do begin
      tag = random32();
      clash = 1'b0;
      foreach (used[i]) begin
        if (used[i] == tag) begin
          clash = 1'b1;
        end
      end
    end while (clash);
    return tag;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // clocks

  initial begin
    wait (clocks_on);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #1.37;
    forever begin
      #2.5;
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // command driver

  always @(negedge clk) begin
    if (accepted_flag) begin
      accepted_flag = 1'b0;
      presenting = 1'b0;
    end
    // a command may be changed while cmd_ready is low
    if (presenting && swap_pending) begin
      cmd_data = swap_command.data;
      cmd_fill = swap_command.fill;
      swap_pending = 1'b0;
    end
    if (!presenting) begin
      if (swap_pending) begin
        command_queue.push_front(swap_command);
        swap_pending = 1'b0;
      end
      if (idle_left > 0) begin
        idle_left--;
        cmd_valid = 1'b0;
      end
      else if (command_queue.size() > 0) begin
        if (command_queue[0].gap > 0 && !gap_taken) begin
          idle_left = command_queue[0].gap - 1;
          gap_taken = 1'b1;
          cmd_valid = 1'b0;
        end
        else begin
          gap_taken = 1'b0;
          cmd_data = command_queue[0].data;
          cmd_fill = command_queue[0].fill;
          void'(command_queue.pop_front());
          cmd_valid = 1'b1;
          presenting = 1'b1;
        end
      end
      else begin
        cmd_valid = 1'b0;
      end
      if (!presenting) begin
        cmd_data = {random32(), random32()};
        cmd_fill[31:0] = random32();
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // command and response monitor

  always @(posedge clk) begin
    expected_t e;
    response_t seen;
    int        latency;
    longint    edge_index;
    logic      in_reset;
    string     phase_name;

    if (judging) begin
      edge_index = fall_pending ? cycle - fall_cycle : -1;
      checks++;
      if ($isunknown({cmd_ready, rsp_valid})) begin
        fail($sformatf("cmd_ready=%b rsp_valid=%b unknown", cmd_ready, rsp_valid));
      end
      if (edge_index == 1 || edge_index == 2) begin
        ready_near[edge_index] = (cmd_ready === 1'b1);
        response_near[edge_index] = (rsp_valid === 1'b1);
      end

      if (core_quiet) begin
        in_reset = !core_released || cycle <= rise_cycle + 2;
        phase_name = in_reset ? "in reset" : "in its init sweep";
        if (edge_index == RESET_ACTS_EDGE) begin
          edge_checks++;
        end
        checks++;
        if (rsp_valid !== 1'b0) begin
          fail($sformatf("rsp_valid high at clk edge %0d after rst_n fell, with the core %s", edge_index,
                         phase_name));
        end
        if (edge_index > RESET_ACTS_EDGE) begin
          checks++;
          if (rsp_status !== '0) begin
            fail($sformatf("rsp_status %h at clk edge %0d after rst_n fell, 0 expected in reset and sweep",
                           rsp_status, edge_index));
          end
        end
        if (cmd_ready !== 1'b0) begin
          if (in_reset) begin
            fail($sformatf("cmd_ready high at clk edge %0d after rst_n fell, with the synchronised reset asserted",
                           edge_index));
          end
          else begin
            // counted from the first edge that samples rst_n high
            ready_edges = cycle - rise_cycle - 1;
            first_edge_valid = (cmd_valid === 1'b1);
            checks++;
            if (ready_edges != READY_AFTER_RELEASE) begin
              fail($sformatf("cmd_ready first high %0d cycles after the first clk edge with rst_n high, expected %0d",
                             ready_edges, READY_AFTER_RELEASE));
            end
            core_quiet = 1'b0;
            fall_pending = 1'b0;
          end
        end
      end

      // response
      if (rsp_valid === 1'b1 && !core_quiet) begin
        seen = from_port(rsp_status, rsp_data);
        checks++;
        if (expected_queue.size() == 0) begin
          fail($sformatf("response with none expected: %s", describe(seen)));
        end
        else begin
          e = expected_queue.pop_front();
          response_count++;
          latency = int'(cycle - e.accept_cycle);
          checks++;
          if (latency != e.latency) begin
            fail($sformatf("latency %0d, expected %0d, for %s", latency, e.latency, describe(e.want)));
          end
          if (model.status_word(seen) != model.status_word(e.want) || seen.data != e.want.data) begin
            fail($sformatf("response mismatch\n    seen     %s\n    expected %s%s", describe(seen),
                           describe(e.want), (seen.data != e.want.data) ? "\n    data differs" : ""));
          end
          seen_by_id[seen.id] = seen;
          seen_mark[seen.id] = 1'b1;
        end
      end
      else if (expected_queue.size() > 0 && cycle - expected_queue[0].accept_cycle >= expected_queue[0].latency)
      begin
        e = expected_queue.pop_front();
        missing_count++;
        fail($sformatf("no response %0d cycles after %s was taken", e.latency, describe(e.want)));
      end

      // acceptance
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        accepted_flag = 1'b1;
        if (core_quiet) begin
          taken_in_reset++;
        end
        else begin
          e.want = model.execute(cmd_data, cmd_fill);
          e.accept_cycle = cycle;
          e.latency = predicted_latency(cmd_data[2:0], cycle);
          expected_queue.push_back(e);
          accepted_count++;
        end
      end

      // Commands still waiting for their response when the synchronised reset asserts are dropped.
      if (edge_index == RESET_ACTS_EDGE - 1 && !core_quiet) begin
        dropped_count += expected_queue.size();
        expected_queue.delete();
        model.core_reset();
        issue_last = -100;
        blocked_slot.delete();
        core_quiet = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // APB monitor

  always @(posedge pclk) begin
    longint edge_index;
    if (apb_judging) begin
      checks++;
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready=%b unknown", apb_pready));
      end
      if (apb_window) begin
        edge_index = pclk_cycle - apb_fall_pcycle;
        if (edge_index >= RESET_ACTS_EDGE && (!apb_risen || pclk_cycle <= apb_rise_pcycle + 2)) begin
          checks++;
          apb_window_checks++;
          if (apb_pready !== 1'b0) begin
            fail($sformatf("apb_pready high at pclk edge %0d after presetn fell (psel %b penable %b, prdata %h)",
                           edge_index, apb_psel, apb_penable, apb_prdata));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // waits and accesses

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int idle = 8);
    int waited;
    waited = 0;
    while ((command_queue.size() > 0 || presenting || expected_queue.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("drain timed out: %0d queued, %0d awaiting response", command_queue.size(),
                     expected_queue.size()));
    end
    clocks(idle);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_quiet && waited < READY_AFTER_RELEASE + 100) begin
      @(posedge clk);
      waited++;
    end
    check(!core_quiet, "cmd_ready never rose after the core reset");
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = random32();
    apb_pwdata = random32();
    apb_pstrb = 4'h0;
  endtask

  // One transfer; psel stays high after it, so that calls follow back to back.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits,
                              output longint setup_pcycle, output longint end_pcycle);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random32();
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    setup_pcycle = pclk_cycle;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    rdata = '0;
    error = 1'b0;
    end_pcycle = -1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        end_pcycle = pclk_cycle;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s %h: no apb_pready after %0d wait states", write ? "write" : "read", address, waits));
        break;
      end
    end
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int waits);
    logic error;
    longint setup_pcycle;
    longint end_pcycle;
    apb_transfer(write, address, wdata, rdata, error, waits, setup_pcycle, end_pcycle);
    apb_idle();
    check(!error, $sformatf("APB %s %h: unexpected apb_pslverr", write ? "write" : "read", address));
    check(waits <= APB_CORE_WAIT_LIMIT, $sformatf("APB %h: %0d wait states, limit %0d", address, waits,
                                                  APB_CORE_WAIT_LIMIT));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    int waits;
    reg_access(1'b0, address, '0, data, waits);
    check(data === want, $sformatf("%s: read %h, expected %h", what, data, want));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // power-up

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    clocks_on = 1'b1;
    clocks(4);
    judging = 1'b1;
    core_quiet = 1'b1;
    repeat (4) @(posedge pclk);
    apb_judging = 1'b1;
    clocks(4);
    @(posedge pclk);
    #0.8;
    presetn = 1'b1;
    @(posedge clk);
    core_released = 1'b1;
    rise_cycle = cycle;
    #0.2;
    rst_n = 1'b1;
    wait_core_ready();
    // the pclk side sees the end of the sweep within three of its cycles
    repeat (4) @(posedge pclk);
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    int waits;
    reg_access(1'b0, REG_ID, '0, data, waits);
    check(waits == 0, $sformatf("ID read: %0d wait states, none expected", waits));
    check(data[31:4] === 28'h4C42010 && (data[3:0] == 4'd2 || data[3:0] == 4'd4),
          $sformatf("ID %h, expected 4C420102 or 4C420104", data));
    lanes = (data[3:0] == 4'd4) ? 4 : 2;
    id_value = {16'h4C42, 8'h01, 4'h0, 4'(lanes)};
`ifdef LOPBURI_LANES
    check(lanes == `LOPBURI_LANES, $sformatf("ID gives %0d lanes, the build %0d", lanes, `LOPBURI_LANES));
`endif
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // core_reset_edge

  // Eight lines in two sets, for the READ streams.
  task automatic fill_stream_lines();
    logic [23:0] used [$];
    stream_sets[0] = random32();
    stream_sets[1] = stream_sets[0] ^ 6'(1 + random_below(63));
    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < 4; t++) begin
        stream_tags[s][t] = fresh_tag(used);
        used.push_back(stream_tags[s][t]);
        send(OP_FILL, stream_sets[s], stream_tags[s][t], logic'(random32()), random_sector(), 0);
      end
    end
    drain();
  endtask

  task automatic stream_reads(int count, int gap_limit);
    int line;
    for (int i = 0; i < count; i++) begin
      line = random_below(8);
      send(OP_READ, stream_sets[line / 4], stream_tags[line / 4][line % 4], logic'(random32()), random_sector(),
           random_below(gap_limit + 1));
    end
  endtask

  // After the sweep: a full set and one more FILL, which takes the PLRU way of a set whose state started at 0, then
  // READs of all nine tags, one of them evicted.
  task automatic traffic_after_reset();
    logic [5:0]  set;
    logic [23:0] tags [$];
    set = random32();
    for (int i = 0; i < 9; i++) begin
      tags.push_back(fresh_tag(tags));
      send(OP_FILL, set, tags[i], logic'(random32()), random_sector(), 0);
    end
    for (int i = 0; i < 9; i++) begin
      send(OP_READ, set, tags[i], logic'(random32()), random_sector(), random_below(2));
    end
    drain();
  endtask

  task automatic core_reset_trial(int trial, int phase, int fall_ps, int rise_ps, int low_cycles);
    longint   dropped_before;
    longint   edge_checks_before;
    command_t first;

    fill_stream_lines();

    // READ hits offered at every edge, with responses due around the reset
    stream_reads(80, 0);
    clocks(24);
    do begin
      @(posedge clk);
    end while (!(cmd_valid === 1'b1 && cmd_ready === 1'b1));
    if (phase == 1) begin
      @(posedge clk);
    end
    dropped_before = dropped_count;
    edge_checks_before = edge_checks;
    for (int k = 0; k < 3; k++) begin
      ready_near[k] = 1'b0;
      response_near[k] = 1'b0;
    end
    fall_cycle = cycle;
    fall_pending = 1'b1;
    core_released = 1'b0;
    #(fall_ps / 1000.0);
    rst_n = 1'b0;

    repeat (low_cycles) @(posedge clk);
    rise_cycle = cycle;
    core_released = 1'b1;
    #(rise_ps / 1000.0);
    rst_n = 1'b1;

    // The stream ends. The command held through the reset goes in at the first edge of cmd_ready, and odd trials
    // change it to a FILL while cmd_ready is low.
    clocks(4);
    command_queue.delete();
    clocks(16);
    if (trial % 2 == 1) begin
      first = make_command(OP_FILL, stream_sets[0], stream_tags[0][0] ^ 24'h00F00D, 1'b1, random_sector(), 0);
      swap_command = first;
      swap_pending = 1'b1;
    end
    ready_edges = -1;
    wait_core_ready();

    $display("core reset trial %0d: phase %0d, fall %0d ps after the edge, %0d edges low, %0d dropped", trial,
             phase, fall_ps, low_cycles, dropped_count - dropped_before);
    $display("    cmd_ready at edges 1 and 2: %b%b, rsp_valid: %b%b, cmd_ready back %0d cycles after the release",
             ready_near[1], ready_near[2], response_near[1], response_near[2], ready_edges);

    // At two lanes the third edge would have taken a command only if cmd_ready was high at edge 2 - phase.
    if (lanes == 2) begin
      check(ready_near[2 - phase], $sformatf("stimulus: cmd_ready low at edge %0d after the fall", 2 - phase));
    end
    else begin
      check(ready_near[1] && ready_near[2], "stimulus: cmd_ready low at edge 1 or 2 after the fall");
    end
    check(dropped_count > dropped_before, "stimulus: no command in flight at the core reset");
    check(edge_checks == edge_checks_before + 1, "the outputs were not judged at the third edge after the fall");
    check(first_edge_valid, "no command presented at the first edge of cmd_ready after the reset");
    drain();
    traffic_after_reset();
  endtask

  task automatic test_core_reset_edge();
    int offsets [8] = '{263, 20, 140, 330, 460, 590, 720, 880};
    int trial;
    trial = 0;
    for (int phase = 0; phase < 2; phase++) begin
      foreach (offsets[i]) begin
        core_reset_trial(trial, phase, offsets[i], (offsets[i] * 7 + 113) % 860 + 25, 2 + trial % 3);
        trial++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // apb_reset_edge

  task automatic apb_reset_begin(longint fall_pcycle, int fall_ps);
    apb_fall_pcycle = fall_pcycle;
    apb_risen = 1'b0;
    apb_window = 1'b1;
    #(fall_ps / 1000.0);
    presetn = 1'b0;
  endtask

  task automatic apb_reset_end(int low_cycles, int rise_ps);
    repeat (low_cycles) @(posedge pclk);
    apb_rise_pcycle = pclk_cycle;
    apb_risen = 1'b1;
    #(rise_ps / 1000.0);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
  endtask

  task automatic id_stream();
    logic [31:0] data;
    logic        error;
    int          waits;
    longint      setup_pcycle;
    longint      end_pcycle;
    while (!apb_stop) begin
      apb_transfer(1'b0, REG_ID, '0, data, error, waits, setup_pcycle, end_pcycle);
      checks++;
      if (error || data !== id_value) begin
        fail($sformatf("ID read ending at pclk edge %0d after presetn fell: pslverr %b data %h, expected %h",
                       end_pcycle - apb_fall_pcycle, error, data, id_value));
      end
      if (end_pcycle - apb_fall_pcycle < RESET_ACTS_EDGE || (apb_risen && setup_pcycle > apb_rise_pcycle + 2)) begin
        check(waits == 0, $sformatf("ID read clear of the APB reset took %0d wait states", waits));
      end
      else if (!apb_risen || end_pcycle <= apb_rise_pcycle + 2) begin
        fail($sformatf("ID read completed at pclk edge %0d after presetn fell, in the APB reset",
                       end_pcycle - apb_fall_pcycle));
      end
      else begin
        // held through the reset, then answered in the first cycle after the synchronised release
        check(end_pcycle <= apb_rise_pcycle + 4,
              $sformatf("ID read held through the APB reset ended %0d pclk edges after presetn rose",
                        end_pcycle - apb_rise_pcycle));
      end
    end
    apb_idle();
  endtask

  task automatic id_trial(int trial, int phase, int fall_ps, int rise_ps, int low_cycles);
    longint window_before;
    longint responses_before;
    apb_stop = 1'b0;
    window_before = apb_window_checks;
    fork
      id_stream();
      begin
        repeat (5) @(posedge pclk);
        // phase 0 falls after a setup edge, phase 1 after an access edge
        do begin
          @(posedge pclk);
        end while (!(apb_psel === 1'b1 && apb_penable === logic'(phase)));
        responses_before = response_count;
        apb_reset_begin(pclk_cycle, fall_ps);
        apb_reset_end(low_cycles, rise_ps);
        repeat (10) @(posedge pclk);
        apb_stop = 1'b1;
      end
    join
    apb_window = 1'b0;
    check(apb_window_checks - window_before == low_cycles,
          $sformatf("APB trial %0d: apb_pready sampled at %0d edges in reset, %0d expected", trial,
                    apb_window_checks - window_before, low_cycles));
    check(response_count > responses_before, "the core served no command across the APB reset");
    $display("APB reset trial %0d: ID reads, phase %0d, fall %0d ps after the edge, %0d edges low", trial, phase,
             fall_ps, low_cycles);
  endtask

  // A CTRL read with the fall placed lead edges after its setup edge. With three wait states its answer arrives at
  // the third edge after the fall at lead 1, and just before the reset acts at leads 2 to 4.
  task automatic core_bound_trial(int trial, int lead, int fall_ps, int rise_ps, int low_cycles);
    logic [31:0] data;
    logic        error;
    int          waits;
    longint      setup_pcycle;
    longint      end_pcycle;
    longint      window_before;
    window_before = apb_window_checks;
    fork
      begin
        apb_transfer(1'b0, REG_CTRL, '0, data, error, waits, setup_pcycle, end_pcycle);
        apb_idle();
      end
      begin
        do begin
          @(posedge pclk);
        end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
        repeat (lead) @(posedge pclk);
        apb_reset_begin(pclk_cycle, fall_ps);
        apb_reset_end(low_cycles, rise_ps);
      end
    join
    apb_window = 1'b0;
    repeat (APB_SETTLE_CYCLES + APB_CORE_WAIT_LIMIT) @(posedge pclk);
    check(!error && data === CTRL_VALUE,
          $sformatf("CTRL read across the APB reset (lead %0d): pslverr %b data %h, expected %h", lead, error, data,
                    CTRL_VALUE));
    if (end_pcycle - apb_fall_pcycle < RESET_ACTS_EDGE) begin
      check(waits >= APB_READ_WAITS_MIN && waits <= APB_READ_WAITS_MAX,
            $sformatf("CTRL read before the APB reset acted: %0d wait states", waits));
    end
    else if (end_pcycle <= apb_rise_pcycle + 2) begin
      fail($sformatf("CTRL read completed at pclk edge %0d after presetn fell, in the APB reset",
                     end_pcycle - apb_fall_pcycle));
    end
    else begin
      // passed to the core only after the settle time
      check(end_pcycle > apb_rise_pcycle + 2 + APB_SETTLE_CYCLES
            && end_pcycle <= apb_rise_pcycle + 2 + APB_SETTLE_CYCLES + APB_CORE_WAIT_LIMIT + 2,
            $sformatf("CTRL read held through the APB reset ended %0d pclk edges after presetn rose", end_pcycle
                      - apb_rise_pcycle));
    end
    check(apb_window_checks - window_before == low_cycles,
          $sformatf("APB trial %0d: apb_pready sampled at %0d edges in reset, %0d expected", trial,
                    apb_window_checks - window_before, low_cycles));
    $display("APB reset trial %0d: CTRL read, fall %0d edges after its setup edge and %0d ps", trial, lead, fall_ps);
    $display("    ended %0d edges after the fall with %0d wait states", end_pcycle - apb_fall_pcycle, waits);
  endtask

  task automatic test_apb_reset_edge();
    logic [31:0] data;
    int          waits;
    int          offsets [6] = '{542, 120, 1700, 2900, 4300, 4880};
    int          leads [5] = '{0, 1, 2, 3, 4};
    int          trial;
    longint      responses_before;

    fill_stream_lines();
    reg_access(1'b1, REG_CTRL, CTRL_VALUE, data, waits);
    trial = 0;

    for (int phase = 0; phase < 2; phase++) begin
      foreach (offsets[i]) begin
        reg_access(1'b1, REG_IRQ_MASK, IRQ_MASK_VALUE, data, waits);
        reg_expect(REG_IRQ_MASK, IRQ_MASK_VALUE, "IRQ_MASK before the APB reset");
        stream_reads(120, 2);
        id_trial(trial, phase, offsets[i], (offsets[i] + 2300) % 4800 + 100, 2 + trial % 3);
        reg_expect(REG_IRQ_MASK, 32'h0, "IRQ_MASK after the APB reset");
        trial++;
        drain();
      end
    end

    foreach (leads[i]) begin
      for (int k = 0; k < 3; k++) begin
        responses_before = response_count;
        stream_reads(100, 2);
        core_bound_trial(trial, leads[i], offsets[(i + 2 * k) % 6], offsets[(i + 2 * k + 3) % 6], 2 + k);
        check(response_count > responses_before, "the core served no command across the APB reset");
        trial++;
        drain();
      end
    end
    reg_expect(REG_CTRL, CTRL_VALUE, "CTRL after the APB resets");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // tag_copy_hit

  // Make way copy of the set read back as exactly the entry of way original.
  function automatic void copy_tag_entry(logic [5:0] set, int original, int copy);
    logic [31:0] mask;
    mask = model.tag_mem[set][copy] ^ model.tag_mem[set][original];
    lopburi_fault_pkg::tag_row_mask[set] = '0;
    lopburi_fault_pkg::tag_row_mask[set][32 * copy +: 32] = mask;
  endfunction

  task automatic expect_copy_hit(logic [5:0] set, logic [23:0] tag, int way, logic dirty, logic [511:0] sector,
                                 logic attr);
    logic [5:0] id;
    response_t  r;
    id = next_id;
    send(OP_READ, set, tag, attr, random_sector(), 0);
    seen_mark[id] = 1'b0;
    drain();
    check(seen_mark[id], $sformatf("no response to the READ of tag %h in set %0d", tag, set));
    r = seen_by_id[id];
    check(r.hit && r.way == 3'(way) && r.valid && r.dirty == dirty && r.data_valid && r.result == 8'h00
          && r.tag_ecc == 2'd0 && r.victim_tag == '0,
          $sformatf("READ of tag %h with a copy in the set: %s, expected a clean hit on way %0d", tag, describe(r),
                    way));
    check(r.data == sector, $sformatf("READ of tag %h with a copy in the set: data differs from the FILL", tag));
  endtask

  task automatic expect_miss(logic [5:0] set, logic [23:0] tag);
    logic [5:0] id;
    response_t  r;
    id = next_id;
    send(OP_READ, set, tag, 1'b0, random_sector(), 0);
    seen_mark[id] = 1'b0;
    drain();
    r = seen_by_id[id];
    check(seen_mark[id] && !r.hit && !r.data_valid && r.tag_ecc == 2'd0,
          $sformatf("READ of tag %h, hidden by a copy: %s, expected a clean miss", tag, describe(r)));
  endtask

  task automatic test_tag_copy_hit();
    logic [5:0]   set;
    logic [23:0]  tags [$];
    logic [511:0] sectors [8];
    logic         dirty [8];
    int           pairs [3][2] = '{'{5, 7}, '{2, 6}, '{4, 5}};

    // two ways of an empty set
    set = random32();
    for (int w = 0; w < 2; w++) begin
      tags.push_back(fresh_tag(tags));
      sectors[w] = random_sector();
      dirty[w] = (w == 1) ? logic'(random32()) : 1'b0;
      send(OP_FILL, set, tags[w], dirty[w], sectors[w], 0);
    end
    drain();
    check(model.tag_mem[set][0] == model.tag_encode(tags[0], 1'b1, 1'b0)
          && model.tag_mem[set][1] == model.tag_encode(tags[1], 1'b1, dirty[1]),
          "the two FILLs did not go to ways 0 and 1 of the empty set");
    copy_tag_entry(set, 0, 1);
    expect_copy_hit(set, tags[0], 0, 1'b0, sectors[0], 1'b0);
    expect_copy_hit(set, tags[0], 0, 1'b0, sectors[0], 1'b1);
    expect_miss(set, tags[1]);
    lopburi_fault_pkg::clear_read_masks();
    expect_copy_hit(set, tags[1], 1, dirty[1], sectors[1], 1'b0);

    // copies in the upper half and across the halves
    set = set ^ 6'h2A;
    tags.delete();
    for (int w = 0; w < 8; w++) begin
      tags.push_back(fresh_tag(tags));
      sectors[w] = random_sector();
      dirty[w] = logic'(random32());
      send(OP_FILL, set, tags[w], dirty[w], sectors[w], 0);
    end
    drain();
    for (int w = 0; w < 8; w++) begin
      check(model.tag_mem[set][w] == model.tag_encode(tags[w], 1'b1, dirty[w]),
            $sformatf("FILL %0d of an empty set did not go to way %0d", w, w));
    end
    foreach (pairs[i]) begin
      copy_tag_entry(set, pairs[i][0], pairs[i][1]);
      expect_copy_hit(set, tags[pairs[i][0]], pairs[i][0], dirty[pairs[i][0]], sectors[pairs[i][0]], 1'b0);
      expect_miss(set, tags[pairs[i][1]]);
      lopburi_fault_pkg::clear_read_masks();
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // end of run

  function automatic void finish_run();
    $display("%s: %0d checks, %0d responses, %0d commands accepted, %0d dropped by core resets", test_name, checks,
             response_count, accepted_count, dropped_count);
    if (response_count + dropped_count + missing_count != accepted_count || expected_queue.size() != 0) begin
      fail($sformatf("%0d responses for %0d accepted commands (%0d dropped by reset)", response_count,
                     accepted_count, dropped_count));
    end
    if (taken_in_reset != 0) begin
      fail($sformatf("%0d commands taken with the core in reset", taken_in_reset));
    end
    if (response_count == 0) begin
      fail("no responses");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  initial begin
    lopburi_fault_pkg::clear_all();
    for (int i = 0; i < 64; i++) begin
      seen_mark[i] = 1'b0;
    end
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "core_reset_edge";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h1000_0000_0001);
    check(model.self_test() == 0, "the reference disagrees with the specification's examples");
    $display("lopburi_corner_tb: test %s, clk period %0d ps", test_name, period_ps);

    power_on_reset();
    read_lanes();

    case (test_name)
      "core_reset_edge": test_core_reset_edge();
      "apb_reset_edge":  test_apb_reset_edge();
      "tag_copy_hit":    test_tag_copy_hit();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_run();
  end

  // watchdog
  initial begin
    #200_000;
    fail("watchdog: the run did not finish in 200 us of simulated time");
    finish_run();
  end

endmodule
