`timescale 1ns / 1ps

// Four-lane bench: failed macros, map commands and resets under full-rate READ hits
module lopburi_lanes4_tb;
  import lopburi_ref_pkg::*;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_MASK = 12'h00C;
  localparam logic [11:0] REG_CNT_CORRECTED = 12'h010;
  localparam logic [11:0] REG_CNT_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_CNT_MARKS = 12'h018;
  localparam logic [11:0] REG_CNT_DROPPED = 12'h01C;
  localparam logic [11:0] REG_CNT_TAG_CORRECTED = 12'h020;
  localparam logic [11:0] REG_CNT_TAG_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] REG_FIRST_INFO = 12'h030;
  localparam logic [11:0] REG_FIRST_SYNDROME = 12'h034;
  localparam logic [11:0] REG_LAST_INFO = 12'h038;
  localparam logic [11:0] REG_LAST_SYNDROME = 12'h03C;
  localparam logic [11:0] REG_MAP_CMD = 12'h040;
  localparam logic [11:0] REG_MAP_DATA = 12'h044;

  localparam logic [31:0] ID_FOUR_LANES = 32'h4C42_0104;

  // limits from the specification and the interface
  localparam int LATENCY_NO_WAIT = 11;
  localparam int LATENCY_LIMIT = 12;
  localparam int RELEASE_TO_READY = 259;
  localparam int CORE_WAIT_LIMIT = 8;
  localparam int READ_WAITS_MIN = 3;
  localparam int READ_WAITS_MAX = 4;
  localparam int SETTLE_WAITS = 35;
  localparam int SETTLE_SLACK = 4;
  localparam int GIVE_UP_WAITS = 400;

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

  string       test_name;
  int          seed;
  real         period_ns;
  int          period_ps;
  logic        clocks_on = 1'b0;
  longint      cycle = 0;
  int          errors = 0;
  string       first_error;
  logic [63:0] random_state;

  // ---------------------------------------------------------------------------------------------------------------
  // run state

  typedef struct {
    logic [39:0]  data;
    logic [511:0] fill;
    int           gap;
    logic         probe;
  } command_t;

  typedef struct {
    response_t want;
    longint    accepted;
    int        predicted;
    logic      probe;
  } pending_t;

  typedef struct {
    logic [5:0]  set;
    logic [23:0] tag;
  } line_t;

  command_t command_queue [$];
  pending_t pending_queue [$];
  line_t    lines [$];
  line_t    background [$];
  logic     background_on = 1'b0;
  logic     background_runs = 1'b0;
  logic [5:0] next_id = '0;
  int       gap_left = 0;
  logic     gap_started = 1'b0;

  // issue slots as the bank must use them; bubbles are not visible at the ports
  logic   exact_latency = 1'b0;
  longint issue_last = -100;
  logic   blocked_slot [longint];

  // outputs judged from the first edge after power-on
  logic   judging = 1'b0;
  logic   core_down = 1'b1;
  logic   ready_seen = 1'b0;
  longint ready_cycle = 0;
  longint release_cycle = 0;
  longint first_accept_cycle = -1;

  longint accepted_count = 0;
  longint response_count = 0;
  longint flushed_count = 0;
  int     probes_waiting = 0;
  int     max_latency = 0;
  int     min_latency = 1000;
  longint latency_count [LATENCY_LIMIT + 2];

  // measured stream
  logic   window = 1'b0;
  longint window_accepts = 0;
  longint window_stalls = 0;
  longint window_first_accept = -1;
  longint window_last_accept = -1;
  longint window_reads = 0;
  longint window_first_read = -1;
  longint window_last_read = -1;

  // corrected READ hits per row, as the reference decided them
  longint corrected_reads [ROWS];
  longint hit_reads [ROWS];

  // APB reset seen from the pclk side
  int presetn_low_edges = 0;
  int pready_in_reset = 0;

  // ---------------------------------------------------------------------------------------------------------------
  // helpers

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 40) begin
      $display("ERROR [cycle %0d] %s", cycle, message);
    end
  endfunction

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

  function automatic logic [7:0] random_symbol();
    logic [7:0] value;
    value = 8'(random32());
    while (value == 0) begin
      value = 8'(random32());
    end
    return value;
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    for (int b = 0; b < 8; b++) begin
      mask[8 * b +: 8] = random_symbol();
    end
    return mask;
  endfunction

  function automatic int other_position(int p);
    return (p + 1 + random_below(POSITIONS - 1)) % POSITIONS;
  endfunction

  function automatic void send(logic [2:0] op, line_t l, logic attr, int gap = 0, logic probe = 1'b0);
    command_t c;
    c.data = {attr, l.tag, l.set, next_id, op};
    c.fill = random_sector();
    c.gap = gap;
    c.probe = probe;
    if (probe) begin
      probes_waiting++;
    end
    next_id = next_id + 6'd1;
    command_queue.push_back(c);
  endfunction

  function automatic string describe(response_t r);
    return $sformatf("id=%0d op=%0d hit=%0d way=%0d valid=%0d dirty=%0d dv=%0d result=%b tag_ecc=%0d victim=%h",
                     r.id, r.op, r.hit, r.way, r.valid, r.dirty, r.data_valid, r.result, r.tag_ecc, r.victim_tag);
  endfunction

  function automatic response_t from_port();
    response_t r;
    r.id = rsp_status[5:0];
    r.op = rsp_status[8:6];
    r.hit = rsp_status[9];
    r.way = rsp_status[12:10];
    r.valid = rsp_status[13];
    r.dirty = rsp_status[14];
    r.data_valid = rsp_status[15];
    r.result = rsp_status[23:16];
    r.tag_ecc = rsp_status[25:24];
    r.victim_tag = rsp_status[49:26];
    r.data = rsp_data;
    return r;
  endfunction

  // first free slot after the accept edge; a WRITE, FILL or INVAL blocks the slot three after its own
  function automatic int predict_latency(logic [2:0] op, longint accepted);
    longint slot;
    slot = accepted + 1;
    if (slot <= issue_last) begin
      slot = issue_last + 1;
    end
    while (blocked_slot.exists(slot)) begin
      slot++;
    end
    issue_last = slot;
    if (op == OP_WRITE || op == OP_FILL || op == OP_INVAL) begin
      blocked_slot[slot + 3] = 1'b1;
    end
    return int'(slot - accepted) + LATENCY_NO_WAIT - 1;
  endfunction

  function automatic int line_way(line_t l);
    secded_t entry;
    for (int w = 0; w < WAYS; w++) begin
      entry = model.hsiao_decode(model.tag_mem[l.set][w][25:0], model.tag_mem[l.set][w][31:26], 26);
      if (entry.status != 2'd2 && entry.data[24] && entry.data[23:0] == l.tag) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic logic [7:0] line_row(line_t l);
    return model.data_row(l.set, 3'(line_way(l)));
  endfunction

  function automatic void clear_row_faults(logic [7:0] row);
    for (int p = 0; p < POSITIONS; p++) begin
      lopburi_fault_pkg::data_row_mask[p][row] = '0;
    end
  endfunction

  // a correction and no uncorrectable codeword
  function automatic logic counts_for_map(logic [7:0] result);
    logic corrected;
    corrected = 1'b0;
    for (int k = 0; k < CODEWORDS; k++) begin
      if (result[2 * k +: 2] == RESULT_UNCORRECTABLE) begin
        return 1'b0;
      end
      if (result[2 * k +: 2] != RESULT_CLEAN) begin
        corrected = 1'b1;
      end
    end
    return corrected;
  endfunction

  function automatic void clear_row_counts();
    for (int r = 0; r < ROWS; r++) begin
      corrected_reads[r] = 0;
      hit_reads[r] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // clocks and the command link

  // the period comes from a plusarg
  /* verilator lint_off ZERODLY */
  initial begin
    wait (clocks_on);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  initial begin
    wait (clocks_on);
    #1.13;
    forever begin
      #2.5;
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
    end
  end

  always @(negedge clk) begin
    line_t l;
    while (background_on && command_queue.size() < 4) begin
      l = background[random_below(background.size())];
      send(OP_READ, l, logic'(random32()));
      // now and then the same line again, one or two slots behind
      if (background_runs) begin
        repeat (random_below(3)) begin
          send(OP_READ, l, 1'b0);
        end
      end
    end
    if (command_queue.size() > 0 && command_queue[0].gap > 0 && !gap_started) begin
      gap_left = command_queue[0].gap;
      gap_started = 1'b1;
    end
    if (gap_left > 0) begin
      gap_left--;
      cmd_valid = 1'b0;
      cmd_data = 40'({random32(), random32()});
    end
    else if (command_queue.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_data = command_queue[0].data;
      cmd_fill = command_queue[0].fill;
    end
    else begin
      cmd_valid = 1'b0;
      cmd_data = 40'({random32(), random32()});
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // monitor: acceptance into the reference, responses against it

  always @(posedge clk) begin
    pending_t  p;
    response_t seen;
    int        latency;
    string     difference;

    cycle++;
    if (judging) begin
      if ($isunknown({cmd_ready, rsp_valid})) begin
        fail($sformatf("cmd_ready %b rsp_valid %b unknown", cmd_ready, rsp_valid));
      end

      if (core_down) begin
        if (rsp_valid !== 1'b0) begin
          fail("rsp_valid high during core reset or the init sweep");
        end
        if (cmd_ready === 1'b1 && !ready_seen) begin
          ready_seen = 1'b1;
          ready_cycle = cycle;
          core_down = 1'b0;
        end
      end

      if (rsp_valid === 1'b1) begin
        seen = from_port();
        if (pending_queue.size() == 0) begin
          fail($sformatf("response with none expected: %s", describe(seen)));
        end
        else begin
          p = pending_queue.pop_front();
          response_count++;
          latency = int'(cycle - p.accepted);
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency < min_latency) begin
            min_latency = latency;
          end
          latency_count[(latency <= LATENCY_LIMIT) ? latency : LATENCY_LIMIT + 1]++;
          if (latency < LATENCY_NO_WAIT || latency > LATENCY_LIMIT) begin
            fail($sformatf("latency %0d outside %0d to %0d for %s", latency, LATENCY_NO_WAIT, LATENCY_LIMIT,
                           describe(p.want)));
          end
          else if (exact_latency && latency != p.predicted) begin
            fail($sformatf("latency %0d, the issue slots give %0d, for %s", latency, p.predicted,
                           describe(p.want)));
          end
          if (model.status_word(seen) != model.status_word(p.want) || seen.data != p.want.data) begin
            difference = (seen.data != p.want.data) ? "\n    data differs" : "";
            fail($sformatf("response mismatch\n    seen     %s\n    expected %s%s", describe(seen),
                           describe(p.want), difference));
          end
          if (p.probe) begin
            probes_waiting--;
          end
          if (window && p.want.op == OP_READ && p.want.data_valid) begin
            window_reads++;
            if (window_first_read < 0) begin
              window_first_read = cycle;
            end
            window_last_read = cycle;
          end
        end
      end

      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        if (command_queue.size() == 0) begin
          fail("command taken with none presented");
        end
        else begin
          p.want = model.execute(cmd_data, cmd_fill);
          p.accepted = cycle;
          p.predicted = predict_latency(cmd_data[2:0], cycle);
          p.probe = command_queue[0].probe;
          if (p.want.op == OP_READ && p.want.data_valid) begin
            hit_reads[p.want.row]++;
            if (counts_for_map(p.want.result)) begin
              corrected_reads[p.want.row]++;
            end
          end
          pending_queue.push_back(p);
          command_queue.pop_front();
          gap_started = 1'b0;
          accepted_count++;
          if (first_accept_cycle < 0) begin
            first_accept_cycle = cycle;
          end
          if (window) begin
            window_accepts++;
            if (window_first_accept < 0) begin
              window_first_accept = cycle;
            end
            window_last_accept = cycle;
          end
        end
      end
      else if (window && cmd_valid === 1'b1 && window_first_accept >= 0) begin
        window_stalls++;
      end
    end
  end

  // apb_pready stays low while the synchronised presetn is asserted
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      presetn_low_edges++;
      if (presetn_low_edges > 2 && apb_pready === 1'b1) begin
        pready_in_reset++;
      end
    end
    else begin
      presetn_low_edges = 0;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // waits

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(int idle = 16);
    int waited;
    waited = 0;
    while ((command_queue.size() > 0 || pending_queue.size() > 0) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200000) begin
      fail($sformatf("drain gave up: %0d queued, %0d awaiting a response", command_queue.size(),
                     pending_queue.size()));
      finish_run();
    end
    clocks(idle);
  endtask

  task automatic wait_probes();
    int waited;
    waited = 0;
    while (probes_waiting > 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) begin
      fail("probe reads never came back");
    end
  endtask

  task automatic start_window();
    window_accepts = 0;
    window_stalls = 0;
    window_first_accept = -1;
    window_last_accept = -1;
    window_reads = 0;
    window_first_read = -1;
    window_last_read = -1;
    window = 1'b1;
  endtask

  // sectors a cycle over the response span, as GB/s at the run's clock
  function automatic real window_gbps();
    longint span;
    span = window_last_read - window_first_read + 1;
    if (window_reads == 0 || span <= 0) begin
      return 0.0;
    end
    return 64.0 * window_reads / (span * period_ns);
  endfunction

  function automatic longint window_cycles();
    return window_last_read - window_first_read + 1;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // APB requester

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits,
                            input logic now = 1'b0, input logic [3:0] strobe = 4'hF);
    if (!now) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random32();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(random32());
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        if ($isunknown({apb_prdata, apb_pslverr})) begin
          fail($sformatf("APB %h: prdata %h pslverr %b unknown", address, apb_prdata, apb_pslverr));
        end
        break;
      end
      waits++;
      if (waits > GIVE_UP_WAITS) begin
        fail($sformatf("APB %h: no pready after %0d wait states", address, waits));
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
  endtask

  function automatic logic pclk_register(logic [11:0] address);
    return address[11:2] == REG_ID[11:2] || address[11:2] == REG_IRQ_MASK[11:2];
  endfunction

  function automatic void check_waits(logic write, logic [11:0] address, int waits);
    if (pclk_register(address)) begin
      if (waits != 0) begin
        fail($sformatf("APB %h: %0d wait states on a pclk register", address, waits));
      end
    end
    else if (waits > CORE_WAIT_LIMIT) begin
      fail($sformatf("APB %h: %0d wait states, limit %0d", address, waits, CORE_WAIT_LIMIT));
    end
    else if (!write && period_ps == 909 && (waits < READ_WAITS_MIN || waits > READ_WAITS_MAX)) begin
      fail($sformatf("APB read %h: %0d wait states, expected %0d to %0d", address, waits, READ_WAITS_MIN,
                     READ_WAITS_MAX));
    end
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int   waits;
    apb_access(1'b0, address, '0, data, error, waits);
    if (error) begin
      fail($sformatf("APB read %h: PSLVERR", address));
    end
    check_waits(1'b0, address, waits);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s: read %h, expected %h", what, data, want));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    int          waits;
    apb_access(1'b1, address, data, unused, error, waits);
    if (error) begin
      fail($sformatf("APB write %h: PSLVERR", address));
    end
    check_waits(1'b1, address, waits);
  endtask

  task automatic set_threshold(logic [7:0] value);
    reg_write(REG_CTRL, {24'(random32()), value});
    model.threshold = value;
  endtask

  // MAP_CMD, its wait states against the limit, then MAP_DATA against the reference
  task automatic map_command(input logic [1:0] op, input logic [7:0] row, input logic [4:0] position,
                             output int waits, output logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    map_entry_t  want;
    apb_access(1'b1, REG_MAP_CMD, {14'(random32()), op, 3'b0, position, row}, unused, error, waits);
    if (error) begin
      fail($sformatf("MAP_CMD op %0d row %0d: PSLVERR", op, row));
    end
    if (waits > CORE_WAIT_LIMIT) begin
      fail($sformatf("MAP_CMD op %0d row %0d: %0d wait states, limit %0d", op, row, waits, CORE_WAIT_LIMIT));
    end
    want = model.map_command(op, row, position);
    reg_read(REG_MAP_DATA, data);
    if (data !== model.map_register(want)) begin
      fail($sformatf("MAP_DATA after op %0d row %0d: %h, expected %h", op, row, data, model.map_register(want)));
    end
  endtask

  task automatic expect_no_drops(string where);
    logic [31:0] dropped;
    logic [31:0] status;
    reg_read(REG_CNT_DROPPED, dropped);
    reg_read(REG_IRQ_STATUS, status);
    $display("%s: CNT_DROPPED %0d", where, dropped);
    if (dropped != 0 || status[IRQ_COUNT_DROPPED]) begin
      fail($sformatf("%s: CNT_DROPPED %0d, COUNT_DROPPED %b", where, dropped, status[IRQ_COUNT_DROPPED]));
    end
  endtask

  // every register against the reference, with the core idle
  task automatic check_registers(string where);
    logic [11:0] address [11];
    logic [31:0] want [11];
    logic [31:0] data;
    drain(8);
    expect_no_drops(where);
    address = '{REG_CTRL, REG_IRQ_STATUS, REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_MARKS,
                REG_CNT_TAG_CORRECTED, REG_CNT_TAG_UNCORRECTABLE, REG_FIRST_INFO, REG_FIRST_SYNDROME, REG_LAST_INFO,
                REG_LAST_SYNDROME};
    want = '{{24'b0, model.threshold}, {24'b0, model.irq_status}, 32'(model.count_corrected),
             32'(model.count_uncorrectable), 32'(model.count_marks), 32'(model.count_tag_corrected),
             32'(model.count_tag_uncorrectable), model.first_info, model.first_syndrome, model.last_info,
             model.last_syndrome};
    foreach (address[i]) begin
      reg_read(address[i], data);
      if (data !== want[i]) begin
        fail($sformatf("%s: register %h reads %h, expected %h", where, address[i], data, want[i]));
      end
    end
  endtask

  // the bank's entries of a row range against the reference, by MAP_CMD reads
  task automatic check_map_rows(input int first_row, input int row_count, input string where);
    int          waits;
    logic [31:0] data;
    for (int r = first_row; r < first_row + row_count; r++) begin
      map_command(2'd0, 8'(r), 5'd0, waits, data);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // resets

  task automatic wait_ready(string where);
    int waited;
    waited = 0;
    while (!ready_seen && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!ready_seen) begin
      fail($sformatf("%s: cmd_ready never rose", where));
      finish_run();
    end
    // the edge that drives cmd_ready high is one before the first that samples it high
    if (ready_cycle - 1 - release_cycle != longint'(RELEASE_TO_READY)) begin
      fail($sformatf("%s: cmd_ready rose %0d cycles after rst_n, expected %0d", where,
                     ready_cycle - 1 - release_cycle, RELEASE_TO_READY));
    end
  endtask

  task automatic power_on();
    model.power_up();
    lopburi_fault_pkg::clear_all();
    clocks_on = 1'b1;
    clocks(4);
    judging = 1'b1;
    clocks(4);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_ready("power-on");
  endtask

  // rst_n low from a falling edge; the synchroniser takes two edges and the registers a third
  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clocks(3);
    @(negedge clk);
    core_down = 1'b1;
    ready_seen = 1'b0;
    flushed_count += longint'(pending_queue.size());
    pending_queue.delete();
    command_queue.delete();
    gap_left = 0;
    gap_started = 1'b0;
    probes_waiting = 0;
    model.core_reset();
    issue_last = -100;
    blocked_slot.delete();
    clocks(low_cycles);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    logic        error;
    int          waits;
    apb_access(1'b0, REG_ID, '0, id, error, waits);
    if (error || waits != 0) begin
      fail($sformatf("ID read: pslverr %b, %0d wait states", error, waits));
    end
    $display("ID %h, %0d lanes", id, id[3:0]);
    if (id !== ID_FOUR_LANES) begin
      fail($sformatf("ID %h: this bench needs LANES = 4 (ID %h); build with +define+LOPBURI_LANES=4", id,
                     ID_FOUR_LANES));
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // traffic

  // every way of each set, in way order, so that line 8s + w sits in way w
  task automatic fill_sets(int first_set, int set_count, logic dirty = 1'b0);
    line_t l;
    for (int s = first_set; s < first_set + set_count; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        l.set = 6'(s);
        l.tag = {20'(random32()), 4'(w)};
        send(OP_FILL, l, dirty);
        lines.push_back(l);
      end
    end
    drain();
    foreach (lines[i]) begin
      if (line_way(lines[i]) < 0) begin
        fail($sformatf("line %0d of set %0d is missing after the fills", i, lines[i].set));
      end
    end
  endtask

  // each line once in random order, then random lines
  task automatic read_stream(int first_line, int line_count, int extra);
    int order [$];
    int j;
    int t;
    for (int i = 0; i < line_count; i++) begin
      order.push_back(first_line + i);
    end
    for (int i = line_count - 1; i > 0; i--) begin
      j = random_below(i + 1);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    foreach (order[i]) begin
      send(OP_READ, lines[order[i]], logic'(random32()));
    end
    for (int i = 0; i < extra; i++) begin
      send(OP_READ, lines[first_line + random_below(line_count)], logic'(random32()));
    end
  endtask

  function automatic void print_rate(string what);
    $display("%s: %0d READ hits in %0d cycles, %0d edges with cmd_ready low under a command, %.3f GB/s", what,
             window_reads, window_cycles(), window_stalls, window_gbps());
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // failed macro under full-rate READ hits, threshold 2 or 0 (marking off)

  task automatic test_failed_macro(logic [7:0] threshold, int extra_reads);
    int          failed;
    int          marked;
    int          saturated;
    logic [31:0] data;
    logic [31:0] marks;
    map_entry_t  entry;
    map_entry_t  want;
    int          waits;

    exact_latency = 1'b1;
    fill_sets(0, SETS);
    set_threshold(threshold);
    exact_latency = 1'b0;
    clear_row_counts();

    failed = random_below(POSITIONS);
    lopburi_fault_pkg::fail_macro(failed, random_mask());
    start_window();
    read_stream(0, SETS * WAYS, extra_reads);
    drain();
    window = 1'b0;
    print_rate($sformatf("macro %0d failed, threshold %0d", failed, threshold));

    // every row through the firmware read
    marked = 0;
    saturated = 0;
    for (int r = 0; r < ROWS; r++) begin
      map_command(2'd0, 8'(r), 5'd0, waits, data);
      entry = model.map_from_fields(data[18:0]);
      if (hit_reads[r] == 0) begin
        fail($sformatf("row %0d was never read", r));
      end
      if (entry.mark_valid) begin
        marked++;
      end
      if (entry.count == 8'd255) begin
        saturated++;
      end
      if (threshold != 0) begin
        if (hit_reads[r] >= longint'(threshold) && !(entry.mark_valid && int'(entry.mark_pos) == failed)) begin
          fail($sformatf("row %0d: read %0d times, no mark at %0d", r, hit_reads[r], failed));
        end
      end
      else begin
        want = '0;
        want.cand_pos = 5'(failed);
        want.count = (corrected_reads[r] >= 255) ? 8'd255 : 8'(corrected_reads[r]);
        if (entry != want) begin
          fail($sformatf("row %0d: entry %h after %0d corrected reads", r, model.map_register(entry),
                         corrected_reads[r]));
        end
      end
    end
    reg_read(REG_CNT_MARKS, marks);
    if (threshold == 0 && (marked != 0 || marks != 0)) begin
      fail($sformatf("threshold 0: %0d rows marked, CNT_MARKS %0d", marked, marks));
    end
    $display("FIGURE window_read_gbps %.3f", window_gbps());
    $display("FIGURE read_cycles %0d", window_cycles());
    $display("FIGURE read_hits %0d", window_reads);
    $display("FIGURE lost_accept_cycles %0d", window_stalls);
    $display("FIGURE marks_set %0d", marks);
    if (threshold == 0) begin
      $display("FIGURE rows_saturated %0d", saturated);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // full rate with no accept chance lost

  task automatic expect_full_rate(string what, int reads);
    print_rate(what);
    if (window_accepts != longint'(reads) || window_reads != longint'(reads)) begin
      fail($sformatf("%s: %0d taken and %0d answered of %0d", what, window_accepts, window_reads, reads));
    end
    if (window_stalls != 0 || window_last_accept - window_first_accept + 1 != longint'(reads)) begin
      fail($sformatf("%s: %0d edges with cmd_ready low, %0d accepts over %0d cycles", what, window_stalls, reads,
                     window_last_accept - window_first_accept + 1));
    end
    if (window_cycles() != longint'(reads)) begin
      fail($sformatf("%s: %0d responses over %0d cycles", what, reads, window_cycles()));
    end
  endtask

  task automatic alternate_reads(line_t a, line_t b, int reads);
    start_window();
    for (int i = 0; i < reads; i++) begin
      send(OP_READ, (i % 2 == 0) ? a : b, 1'b0);
    end
    drain();
    window = 1'b0;
  endtask

  // Two macros failed across one row, unmarked (every codeword uncorrectable) and then marked at one of them
  // (erasure plus one in every codeword). Neither changes the entry, so no bubble is due.
  task automatic test_two_macros();
    line_t      a;
    line_t      b;
    logic [7:0] row;
    int         first;
    int         second;
    int         waits;
    int         reads;
    logic [31:0] data;

    exact_latency = 1'b1;
    fill_sets(0, 8);
    set_threshold(8'd2);
    reads = 2000;
    for (int round = 0; round < 4; round++) begin
      a = lines[8 * round + 2 * (round % 4)];
      b = lines[8 * round + 2 * (round % 4) + 1];
      row = line_row(a);
      if (line_row(b) != row) begin
        fail("two macros: the lines do not share a row");
      end
      first = random_below(POSITIONS);
      second = other_position(first);
      lopburi_fault_pkg::fail_data_row(first, row, random_mask());
      lopburi_fault_pkg::fail_data_row(second, row, random_mask());

      alternate_reads(a, b, reads);
      expect_full_rate($sformatf("macros %0d and %0d failed in row %0d, no mark", first, second, row), reads);
      expect_no_drops("two macros, no mark");

      map_command(2'd1, row, 5'(first), waits, data);
      alternate_reads(a, b, reads);
      expect_full_rate($sformatf("macros %0d and %0d failed in row %0d, marked at %0d", first, second, row, first),
                       reads);
      map_command(2'd0, row, 5'd0, waits, data);
      clear_row_faults(row);
    end
    $display("FIGURE window_read_gbps %.3f", window_gbps());
    $display("FIGURE read_cycles %0d", window_cycles());
    $display("FIGURE lost_accept_cycles %0d", window_stalls);
  endtask

  // One macro failed in each way of a row: corrections alternate between two positions, so the row's entry
  // changes at every read. Then two such rows at once, where the bank may hold cmd_ready low but drops nothing.
  task automatic test_alternating();
    line_t      a;
    line_t      b;
    line_t      c;
    line_t      d;
    logic [7:0] row;
    logic [7:0] row2;
    int         first;
    int         second;
    int         reads;

    fill_sets(0, 8);
    exact_latency = 1'b1;
    reads = 3000;
    for (int round = 0; round < 2; round++) begin
      set_threshold((round == 0) ? 8'd2 : 8'd0);
      a = lines[16 * round];
      b = lines[16 * round + 1];
      row = line_row(a);
      first = random_below(POSITIONS);
      second = other_position(first);
      lopburi_fault_pkg::fail_data_row(first, row, {32'h0, random_mask()[31:0]});
      lopburi_fault_pkg::fail_data_row(second, row, {random_mask()[63:32], 32'h0});
      alternate_reads(a, b, reads);
      expect_full_rate($sformatf("row %0d, macro %0d failed in way %0d and %0d in way %0d, threshold %0d", row,
                                 first, line_way(a), second, line_way(b), model.threshold), reads);
      expect_no_drops("alternating corrections");
      check_map_rows(int'(row), 1, "alternating corrections");
      clear_row_faults(row);
    end
    $display("FIGURE window_read_gbps %.3f", window_gbps());
    $display("FIGURE read_cycles %0d", window_cycles());
    $display("FIGURE lost_accept_cycles %0d", window_stalls);

    // two rows alternating: no promise of full rate, only that nothing is lost
    exact_latency = 1'b0;
    set_threshold(8'd0);
    a = lines[32];
    b = lines[33];
    c = lines[40];
    d = lines[41];
    row = line_row(a);
    row2 = line_row(c);
    first = random_below(POSITIONS);
    second = other_position(first);
    lopburi_fault_pkg::fail_data_row(first, row, {32'h0, random_mask()[31:0]});
    lopburi_fault_pkg::fail_data_row(second, row, {random_mask()[63:32], 32'h0});
    lopburi_fault_pkg::fail_data_row(second, row2, {32'h0, random_mask()[31:0]});
    lopburi_fault_pkg::fail_data_row(first, row2, {random_mask()[63:32], 32'h0});
    start_window();
    for (int i = 0; i < reads; i++) begin
      send(OP_READ, (i % 4 == 0) ? a : (i % 4 == 1) ? c : (i % 4 == 2) ? b : d, 1'b0);
    end
    drain();
    window = 1'b0;
    print_rate($sformatf("rows %0d and %0d alternating", row, row2));
    expect_no_drops("two rows alternating");
    check_map_rows(int'(row), 1, "two rows alternating");
    check_map_rows(int'(row2), 1, "two rows alternating");
    clear_row_faults(row);
    clear_row_faults(row2);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // rows that differ in one row bit, their entries buffered at the same time

  // line 8s + w sits in way w, so row r holds lines 2r and 2r + 1
  function automatic line_t row_line(logic [7:0] row, int half);
    int    index;
    line_t l;
    index = 2 * row + half;
    l = lines[index];
    if (line_row(l) != row) begin
      fail($sformatf("line %0d is not in row %0d", index, row));
    end
    return l;
  endfunction

  // An update of one row must never land in the entry of a row that differs from it in one bit, or the rows'
  // counts and marks come out wrong in MAP_DATA and in the reads.
  task automatic test_neighbour_rows();
    logic [7:0]  rows [$];
    logic        used [ROWS];
    logic [7:0]  row;
    logic [7:0]  busy;
    logic [7:0]  target;
    line_t       l;
    int          half;
    int          repeats;
    int          sent;
    int          position;
    int          first;
    int          second;
    int          waits;
    logic [31:0] data;

    fill_sets(0, SETS);
    set_threshold(8'd0);

    // eight pairs at once, one pair for each row bit, every read a count
    for (int round = 0; round < 3; round++) begin
      rows.delete();
      for (int r = 0; r < ROWS; r++) begin
        used[r] = 1'b0;
      end
      for (int b = 0; b < 8; b++) begin
        do begin
          row = 8'(random32());
        end while (used[row] || used[row ^ (8'd1 << b)]);
        rows.push_back(row);
        rows.push_back(row ^ (8'd1 << b));
        used[row] = 1'b1;
        used[row ^ (8'd1 << b)] = 1'b1;
      end
      foreach (rows[i]) begin
        lopburi_fault_pkg::fail_data_row(random_below(POSITIONS), rows[i], random_mask());
      end

      // runs of one to three reads of a line update an entry at consecutive edges
      start_window();
      sent = 0;
      while (sent < 1600) begin
        row = rows[random_below(rows.size())];
        half = random_below(2);
        l = row_line(row, half);
        repeats = 1 + random_below(3);
        for (int n = 0; n < repeats; n++) begin
          send(OP_READ, l, 1'b0);
        end
        sent += repeats;
      end
      drain();
      window = 1'b0;
      print_rate($sformatf("neighbour rows, round %0d", round));
      expect_no_drops("neighbour rows");
      foreach (rows[i]) begin
        check_map_rows(int'(rows[i]), 1, "neighbour rows");
      end
      foreach (rows[i]) begin
        map_command(2'd2, rows[i], 5'd0, waits, data);
        clear_row_faults(rows[i]);
      end
    end

    // A set and a clear of a row while every read of its neighbour changes the neighbour's entry, so that the
    // neighbour's inserts arrive while the firmware entry waits for its bubble. The row's bit is 0 and then 1.
    for (int b = 0; b < 8; b++) begin
      for (int side = 0; side < 2; side++) begin
        target = 8'(random32());
        target[b] = 1'(side);
        busy = target ^ (8'd1 << b);
        first = random_below(POSITIONS);
        second = other_position(first);
        lopburi_fault_pkg::fail_data_row(first, busy, {32'h0, random_mask()[31:0]});
        lopburi_fault_pkg::fail_data_row(second, busy, {random_mask()[63:32], 32'h0});
        background.delete();
        background.push_back(row_line(busy, 0));
        background.push_back(row_line(busy, 1));
        background_on = 1'b1;
        clocks(40);

        position = random_below(POSITIONS);
        map_command(2'd1, target, 5'(position), waits, data);
        map_command(2'd0, target, 5'd0, waits, data);

        // both lines decode with the new mark
        for (half = 0; half < 2; half++) begin
          l = row_line(target, half);
          for (int k = 0; k < CODEWORDS; k++) begin
            lopburi_fault_pkg::read_symbol_error(l.set, 3'(line_way(l)), k, position, random_symbol());
          end
          send(OP_READ, l, 1'b0, 0, 1'b1);
        end
        wait_probes();
        clear_row_faults(target);

        map_command(2'd2, target, 5'd0, waits, data);
        map_command(2'd0, target, 5'd0, waits, data);
        background_on = 1'b0;
        drain();
        check_map_rows(int'(busy), 1, "neighbour of a firmware command");
        clear_row_faults(busy);
      end
    end
    expect_no_drops("firmware commands beside a busy neighbour");

    // Count updates of many rows while firmware sets and clears take the free slots. Count entries are written
    // lowest first, so the buffer then holds more of them, and for longer, than reads alone leave in it.
    lopburi_fault_pkg::fail_macro(random_below(POSITIONS), random_mask());
    background.delete();
    for (int i = 64; i < SETS * WAYS; i++) begin
      background.push_back(lines[i]);
    end
    background_runs = 1'b1;
    background_on = 1'b1;
    start_window();
    for (int i = 0; i < 40; i++) begin
      target = 8'(random_below(32));
      map_command(2'd1, target, 5'(random_below(POSITIONS)), waits, data);
      map_command(2'd2, target, 5'd0, waits, data);
    end
    background_on = 1'b0;
    background_runs = 1'b0;
    drain();
    window = 1'b0;
    print_rate("firmware commands over count updates of many rows");
    expect_no_drops("firmware commands over count updates");
    check_map_rows(0, ROWS, "firmware commands over count updates");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // firmware map commands under full-rate READ hits of other rows

  task automatic test_map_commands(logic busy);
    line_t      target;
    int         way;
    logic [7:0] row;
    int         p;
    int         q;
    int         c;
    int         op;
    int         waits;
    int         worst [3];
    int         done [3];
    int         worst_all;
    logic [31:0] data;

    fill_sets(0, SETS);
    set_threshold(8'd2);
    // targets in sets 0 to 7, background READ hits on the rest
    for (int i = 64; i < SETS * WAYS; i++) begin
      background.push_back(lines[i]);
    end
    if (busy) begin
      // the background rows keep changing too, and are marked on their second read
      p = random_below(POSITIONS);
      for (int r = 32; r < ROWS; r++) begin
        lopburi_fault_pkg::fail_data_row(p, 8'(r), random_mask());
      end
    end
    for (int k = 0; k < 3; k++) begin
      worst[k] = 0;
      done[k] = 0;
    end

    background_on = 1'b1;
    start_window();
    clocks(200);
    for (int i = 0; i < 90; i++) begin
      target = lines[random_below(64)];
      way = line_way(target);
      row = model.data_row(target.set, 3'(way));
      p = random_below(POSITIONS);
      q = other_position(p);
      op = i % 3;

      // a count for the row first, now and then, still in the update buffer when the command comes
      if (random_below(2) == 0) begin
        c = random_below(POSITIONS);
        lopburi_fault_pkg::read_symbol_error(target.set, 3'(way), random_below(CODEWORDS), c, random_symbol());
        for (int n = 0; n < 1 + random_below(3); n++) begin
          send(OP_READ, target, 1'b0, 0, 1'b1);
        end
        wait_probes();
        clear_row_faults(row);
      end

      map_command(2'(op), row, 5'(p), waits, data);
      done[op]++;
      if (waits > worst[op]) begin
        worst[op] = waits;
      end

      // the entry as left by the command, seen by later reads
      case (op)
        1: begin
          for (int k = 0; k < CODEWORDS; k++) begin
            lopburi_fault_pkg::read_symbol_error(target.set, 3'(way), k, p, random_symbol());
            lopburi_fault_pkg::read_symbol_error(target.set, 3'(way), k, q, random_symbol());
          end
        end
        2: begin
          for (int k = 0; k < CODEWORDS; k++) begin
            lopburi_fault_pkg::read_symbol_error(target.set, 3'(way), k, p, random_symbol());
          end
        end
        default: begin
        end
      endcase
      if (op != 0) begin
        send(OP_READ, target, 1'b0, 0, 1'b1);
        send(OP_READ, target, 1'b0, random_below(3), 1'b1);
        wait_probes();
        clear_row_faults(row);
      end
      if (i % 10 == 9) begin
        expect_no_drops("map commands under traffic");
      end
    end
    background_on = 1'b0;
    drain();
    window = 1'b0;
    print_rate(busy ? "map commands, background rows failing" : "map commands, clean background");
    $display("map commands: read %0d (worst %0d wait states), set %0d (worst %0d), clear %0d (worst %0d)", done[0],
             worst[0], done[1], worst[1], done[2], worst[2]);
    check_map_rows(0, 32, "map commands");
    if (busy) begin
      check_map_rows(32, 32, "map commands, background rows");
    end
    $display("FIGURE window_read_gbps %.3f", window_gbps());
    $display("FIGURE read_cycles %0d", window_cycles());
    worst_all = 0;
    foreach (worst[k]) begin
      if (worst[k] > worst_all) begin
        worst_all = worst[k];
      end
    end
    $display("FIGURE map_cmd_worst_waits %0d", worst_all);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // uncorrectable map entries: firmware commands leave them, the next checked read rewrites them

  function automatic void upset_map_entry(logic [7:0] row, int first_bit, int second_bit);
    lopburi_fault_pkg::upset_map_bit(row, first_bit);
    lopburi_fault_pkg::upset_map_bit(row, second_bit);
    model.map_mem[row][first_bit] = ~model.map_mem[row][first_bit];
    model.map_mem[row][second_bit] = ~model.map_mem[row][second_bit];
  endfunction

  function automatic logic stored_uncorrectable(logic [7:0] row);
    logic [31:0] word;
    secded_t     entry;
    word = model.map_mem[row];
    entry = model.hsiao_decode({7'b0, word[18:0]}, word[24:19], 19);
    return entry.status == 2'd2;
  endfunction

  // At LANES = 4 a MAP_CMD read or clear leaves an uncorrectable entry in the map, and only the next checked read
  // of the row rewrites it. The reference rewrites it at the command, so the bad word is put back after a read or
  // clear. A set writes the entry, and there the reference is right.
  task automatic map_command_four_lanes(input logic [1:0] op, input logic [7:0] row, input logic [4:0] position,
                                        output logic [31:0] data);
    logic [31:0] stored;
    logic        bad;
    int          waits;
    stored = model.map_mem[row];
    bad = stored_uncorrectable(row);
    map_command(op, row, position, waits, data);
    if (op != 2'd1 && bad) begin
      model.map_mem[row] = stored;
    end
  endtask

  task automatic clear_map_error(string what);
    logic [31:0] status;
    reg_write(REG_IRQ_STATUS, 32'd1 << IRQ_MAP_ERROR);
    model.irq_status[IRQ_MAP_ERROR] = 1'b0;
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_MAP_ERROR] !== 1'b0) begin
      fail($sformatf("%s: MAP_ERROR still set after the clear, IRQ_STATUS %h", what, status));
    end
  endtask

  task automatic expect_map_error(logic want, string what);
    logic [31:0] status;
    drain(8);
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_MAP_ERROR] !== want) begin
      fail($sformatf("%s: MAP_ERROR %b, expected %b (IRQ_STATUS %h)", what, status[IRQ_MAP_ERROR], want, status));
    end
    check_registers(what);
  endtask

  task automatic expect_map_data(logic [31:0] data, logic [31:0] want, string what);
    if (data !== want) begin
      fail($sformatf("%s: MAP_DATA %h, expected %h", what, data, want));
    end
  endtask

  // A set and a clear of a row with no lines write the map twice, so that the target row is neither buffered nor in
  // the write history when its entry is upset.
  task automatic push_map_history(int index);
    logic [7:0]  spare;
    logic [31:0] data;
    int          waits;
    spare = 8'(224 + index % 32);
    map_command(2'd1, spare, 5'(random_below(POSITIONS)), waits, data);
    map_command(2'd2, spare, 5'd0, waits, data);
    clocks(20);
  endtask

  task automatic test_map_error_rewrite();
    logic [7:0]  rows [$];
    logic [7:0]  row;
    logic        used [ROWS];
    line_t       l;
    int          first_bit;
    int          second_bit;
    int          position;
    int          waits;
    logic [31:0] data;
    string       where;

    fill_sets(0, 8);
    for (int r = 0; r < ROWS; r++) begin
      used[r] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      do begin
        row = 8'(random_below(32));
      end while (used[row]);
      used[row] = 1'b1;
      rows.push_back(row);
    end

    foreach (rows[i]) begin
      row = rows[i];
      where = $sformatf("row %0d", row);

      // entry before the upset: clear, a count of 1, or a mark
      case (i % 3)
        1: begin
          l = row_line(row, random_below(2));
          lopburi_fault_pkg::read_symbol_error(l.set, 3'(line_way(l)), random_below(CODEWORDS),
                                               random_below(POSITIONS), random_symbol());
          send(OP_READ, l, 1'b0);
          drain();
          clear_row_faults(row);
        end
        2: begin
          map_command(2'd1, row, 5'(random_below(POSITIONS)), waits, data);
        end
        default: begin
        end
      endcase

      // two bits of the stored codeword flipped, nothing of the row pending
      push_map_history(2 * i);
      first_bit = random_below(25);
      second_bit = (first_bit + 1 + random_below(24)) % 25;
      upset_map_entry(row, first_bit, second_bit);
      $display("map error: row %0d, entry %h before the upset, bits %0d and %0d flipped", row,
               model.map_mem[row] ^ ((32'd1 << first_bit) | (32'd1 << second_bit)), first_bit, second_bit);
      if (!stored_uncorrectable(row)) begin
        fail($sformatf("%s: the flipped entry %h decodes as correctable", where, model.map_mem[row]));
      end
      clocks(8);

      // MAP_CMD reads leave the entry in place
      for (int n = 0; n < 2; n++) begin
        clear_map_error({where, " read"});
        map_command_four_lanes(2'd0, row, 5'd0, data);
        expect_map_data(data, 32'h0, $sformatf("%s, MAP_CMD read %0d", where, n + 1));
        expect_map_error(1'b1, $sformatf("%s, MAP_CMD read %0d of the uncorrectable entry", where, n + 1));
      end

      // a MAP_CMD clear reads the entry and leaves it too
      clear_map_error({where, " clear"});
      map_command_four_lanes(2'd2, row, 5'd0, data);
      expect_map_data(data, 32'h0, {where, ", MAP_CMD clear"});
      expect_map_error(1'b1, {where, ", MAP_CMD clear of the uncorrectable entry"});
      clear_map_error({where, " read after the clear"});
      map_command_four_lanes(2'd0, row, 5'd0, data);
      expect_map_data(data, 32'h0, {where, ", MAP_CMD read after the clear"});
      expect_map_error(1'b1, {where, ", MAP_CMD read after the clear"});

      // the first checked read rewrites it clear
      clear_map_error({where, " checked read"});
      send(OP_READ, row_line(row, random_below(2)), logic'(random32()));
      expect_map_error(1'b1, {where, ", first checked read"});
      if (stored_uncorrectable(row)) begin
        fail($sformatf("%s: the reference kept the uncorrectable entry after a checked read", where));
      end
      clear_map_error({where, " second checked read"});
      send(OP_READ, row_line(row, random_below(2)), logic'(random32()));
      expect_map_error(1'b0, {where, ", second checked read"});
      clear_map_error({where, " read after the rewrite"});
      map_command_four_lanes(2'd0, row, 5'd0, data);
      expect_map_data(data, 32'h0, {where, ", MAP_CMD read after the rewrite"});
      expect_map_error(1'b0, {where, ", MAP_CMD read after the rewrite"});

      // a MAP_CMD set on a fresh upset writes the mark with a count of 0
      push_map_history(2 * i + 1);
      first_bit = random_below(25);
      second_bit = (first_bit + 1 + random_below(24)) % 25;
      upset_map_entry(row, first_bit, second_bit);
      clocks(8);
      position = random_below(POSITIONS);
      clear_map_error({where, " set"});
      map_command_four_lanes(2'd1, row, 5'(position), data);
      expect_map_data(data, {13'b0, 8'd0, 5'(position), 5'(position), 1'b1}, {where, ", MAP_CMD set"});
      expect_map_error(1'b1, {where, ", MAP_CMD set on the uncorrectable entry"});

      // the mark decodes a bad symbol at its position in every codeword as an erasure
      clear_map_error({where, " read of the mark"});
      l = row_line(row, random_below(2));
      for (int k = 0; k < CODEWORDS; k++) begin
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(line_way(l)), k, position, random_symbol());
      end
      send(OP_READ, l, 1'b0);
      drain();
      clear_row_faults(row);
      map_command_four_lanes(2'd0, row, 5'd0, data);
      expect_map_data(data, {13'b0, 8'd0, 5'(position), 5'(position), 1'b1}, {where, ", MAP_CMD read of the mark"});
      expect_map_error(1'b0, {where, ", checked read and MAP_CMD read of the mark"});
      map_command(2'd2, row, 5'd0, waits, data);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // core reset in mid-traffic

  task automatic test_core_reset();
    logic [31:0] data;
    logic        error;
    int          waits;
    int          failed;
    line_t       first_line;
    longint      flushed_before;
    logic [31:0] flight_data;
    logic        flight_error;
    int          flight_waits;

    fill_sets(0, 16);
    set_threshold(8'd2);
    failed = random_below(POSITIONS);
    lopburi_fault_pkg::fail_macro(failed, random_mask());
    read_stream(0, 128, 6000);
    clocks(300);
    expect_no_drops("before the core reset");

    // a MAP_CMD set in flight when the reset asserts
    flushed_before = flushed_count;
    fork
      apb_access(1'b1, REG_MAP_CMD, {14'b0, 2'd1, 3'b0, 5'(failed), 8'd200}, flight_data, flight_error,
                 flight_waits);
      begin
        @(negedge pclk);
        @(posedge pclk);
        @(posedge pclk);
        core_reset_pulse(8);
      end
    join
    first_line = lines[random_below(128)];
    send(OP_FILL, first_line, 1'b0);
    send(OP_READ, first_line, 1'b0, 4);
    $display("core reset: %0d commands dropped, the MAP_CMD in flight ended with pslverr %b after %0d wait states",
             flushed_count - flushed_before, flight_error, flight_waits);
    if (!flight_error || flight_data !== 0) begin
      fail($sformatf("MAP_CMD in flight at the core reset: pslverr %b data %h", flight_error, flight_data));
    end
    if (flushed_count == flushed_before) begin
      fail("core reset: no command was in flight, so the reset hit an idle bank");
    end

    // during the sweep a core-bound access is refused at once
    clocks(60);
    apb_access(1'b0, REG_CTRL, '0, data, error, waits);
    if (!error || waits != 0 || data !== 0) begin
      fail($sformatf("CTRL read during the sweep: pslverr %b, %0d wait states, data %h", error, waits, data));
    end
    reg_expect(REG_ID, ID_FOUR_LANES, "ID during the sweep");

    // the FILL waits through the sweep and goes in at the first edge of cmd_ready
    first_accept_cycle = -1;
    wait_ready("core reset");
    if (first_accept_cycle != ready_cycle) begin
      fail($sformatf("first command taken at cycle %0d, cmd_ready rose at %0d", first_accept_cycle, ready_cycle));
    end
    repeat (3) @(posedge pclk);
    apb_access(1'b0, REG_CTRL, '0, data, error, waits);
    if (error || data !== 32'd16) begin
      fail($sformatf("first CTRL read after the sweep: pslverr %b data %h, expected 16", error, data));
    end
    check_waits(1'b0, REG_CTRL, waits);
    drain();
    expect_no_drops("after the core reset");

    // the map was swept: the row of the refused MAP_CMD and every other untouched row read clear
    check_map_rows(200, 1, "after the core reset");
    check_map_rows(0, 64, "after the core reset");

    // full-rate service again, now at the reset threshold of 16
    lopburi_fault_pkg::clear_read_masks();
    lines.delete();
    fill_sets(0, 16);
    lopburi_fault_pkg::fail_macro(failed, random_mask());
    clear_row_counts();
    start_window();
    read_stream(0, 128, 4000);
    drain();
    window = 1'b0;
    print_rate("after the core reset");
    check_map_rows(0, 64, "traffic after the core reset");
    $display("FIGURE window_read_gbps %.3f", window_gbps());
    $display("FIGURE read_cycles %0d", window_cycles());
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // APB reset in mid-traffic; the core carries on

  task automatic apb_reset_pulse(int low_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (low_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic        error;
    int          waits;
    int          failed;
    longint      accepted_before;
    longint      responses_before;

    fill_sets(0, 16);
    set_threshold(8'd2);
    failed = random_below(POSITIONS);
    lopburi_fault_pkg::fail_macro(failed, random_mask());
    reg_write(REG_IRQ_MASK, 32'hFF);

    for (int round = 0; round < 3; round++) begin
      read_stream(0, 128, 2500);
      clocks(200);
      if (apb_irq !== 1'b1) begin
        fail($sformatf("APB reset %0d: apb_irq low before the reset with corrections under way", round));
      end
      accepted_before = accepted_count;
      responses_before = response_count;
      pready_in_reset = 0;

      case (round)
        0: begin
          // a read still selected through the reset completes normally after the settle
          fork
            apb_access(1'b0, REG_CTRL, '0, data, error, waits);
            begin
              @(posedge pclk);
              apb_reset_pulse(4);
            end
          join
          $display("APB reset 0: CTRL read held through the reset took %0d wait states", waits);
          if (error || data !== 32'd2) begin
            fail($sformatf("CTRL read held through the APB reset: pslverr %b data %h", error, data));
          end
        end
        1: begin
          // an access in the first cycle after the release waits for the settle and completes normally
          apb_reset_pulse(4);
          apb_access(1'b0, REG_CTRL, '0, data, error, waits, 1'b1);
          $display("APB reset 1: CTRL read from the first cycle after the release took %0d wait states", waits);
          if (error || data !== 32'd2) begin
            fail($sformatf("first CTRL read after the APB reset: pslverr %b data %h", error, data));
          end
          if (period_ps == 909 && (waits < SETTLE_WAITS - SETTLE_SLACK || waits > SETTLE_WAITS + SETTLE_SLACK)) begin
            fail($sformatf("first CTRL read after the APB reset: %0d wait states, about %0d expected", waits,
                           SETTLE_WAITS));
          end
        end
        default: begin
          // Once the synchronised reset has released, two edges after presetn, the pclk registers answer at
          // once while the handshake settles.
          apb_reset_pulse(4);
          repeat (2) @(posedge pclk);
          apb_access(1'b0, REG_ID, '0, data, error, waits);
          if (error || waits != 0 || data !== ID_FOUR_LANES) begin
            fail($sformatf("ID right after the APB reset: pslverr %b, %0d waits, %h", error, waits, data));
          end
          apb_access(1'b0, REG_IRQ_MASK, '0, data, error, waits);
          if (error || waits != 0 || data !== 32'h0) begin
            fail($sformatf("IRQ_MASK right after the APB reset: pslverr %b, %0d waits, %h", error, waits, data));
          end
          apb_access(1'b1, REG_MAP_CMD, {14'b0, 2'd0, 3'b0, 5'd0, 8'd7}, data, error, waits);
          $display("APB reset 2: MAP_CMD read during the settle took %0d wait states", waits);
          if (error || waits <= CORE_WAIT_LIMIT) begin
            fail($sformatf("MAP_CMD during the settle: pslverr %b after %0d wait states", error, waits));
          end
          reg_expect(REG_MAP_DATA, model.map_register(model.map_command(2'd0, 8'd7, 5'd0)),
                     "MAP_DATA of row 7 after the settle");
        end
      endcase
      if (pready_in_reset != 0) begin
        fail($sformatf("APB reset %0d: apb_pready high at %0d edges in reset", round, pready_in_reset));
      end
      if (accepted_count == accepted_before || response_count == responses_before) begin
        fail($sformatf("APB reset %0d: the command link stopped", round));
      end
      repeat (4) @(posedge pclk);
      if (apb_irq !== 1'b0) begin
        fail($sformatf("APB reset %0d: apb_irq high after the reset cleared IRQ_MASK", round));
      end
      reg_expect(REG_IRQ_MASK, 32'h0, "IRQ_MASK after the APB reset");
      expect_no_drops($sformatf("APB reset %0d", round));
      reg_write(REG_IRQ_MASK, 32'hFF);
      drain();
      $display("APB reset %0d: %0d commands taken and %0d answered around the reset", round,
               accepted_count - accepted_before, response_count - responses_before);
    end
    check_map_rows(0, 64, "after the APB resets");
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // every op at random gaps, no faults: each latency as the issue slots give it

  task automatic test_latency();
    line_t      l;
    line_t      k;
    logic [2:0] op;
    int         choice;

    exact_latency = 1'b1;
    fill_sets(0, 8, 1'b1);
    for (int i = 0; i < 4000; i++) begin
      l = lines[random_below(lines.size())];
      choice = random_below(100);
      op = (choice < 55) ? OP_READ : (choice < 70) ? OP_WRITE : (choice < 80) ? OP_FILL : (choice < 90) ? OP_INVAL
         : 3'(4 + random_below(4));
      send(op, l, logic'(random32()), (random_below(4) == 0) ? random_below(4) : 0);
      // the same line one or two slots behind
      if (random_below(3) == 0) begin
        send(OP_READ, l, 1'b0, random_below(2));
      end
      // lines that INVAL took out come back
      if (i % 200 == 199) begin
        drain(4);
        foreach (lines[j]) begin
          if (line_way(lines[j]) < 0) begin
            k = lines[j];
            send(OP_FILL, k, logic'(random32()));
          end
        end
      end
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // end of run

  function automatic void finish_run();
    $display("latency: 11 cycles %0d, 12 cycles %0d, other %0d", latency_count[11], latency_count[12],
             response_count - latency_count[11] - latency_count[12]);
    $display("FIGURE hit_latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("responses %0d, taken %0d, dropped by reset %0d", response_count, accepted_count, flushed_count);
    if (response_count + flushed_count + longint'(pending_queue.size()) != accepted_count) begin
      fail($sformatf("%0d responses and %0d dropped for %0d commands taken", response_count, flushed_count,
                     accepted_count));
    end
    if (response_count == 0) begin
      fail("no responses");
    end
    else if (min_latency != LATENCY_NO_WAIT) begin
      fail($sformatf("shortest latency %0d, expected %0d with no wait", min_latency, LATENCY_NO_WAIT));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endfunction

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "failed_macro";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < LATENCY_LIMIT + 2; i++) begin
      latency_count[i] = 0;
    end
    clear_row_counts();
    if (model.self_test() != 0) begin
      fail("the reference disagrees with the specification's examples");
    end
    $display("lopburi_lanes4_tb: test %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    power_on();
    read_lanes();

    case (test_name)
      "failed_macro":     test_failed_macro(8'd2, 3000);
      "failed_macro_off": test_failed_macro(8'd0, 66000);
      "two_macros":       test_two_macros();
      "alternating":      test_alternating();
      "neighbour_rows":   test_neighbour_rows();
      "map_commands":     test_map_commands(1'b0);
      "map_commands_busy": test_map_commands(1'b1);
      "map_error_rewrite": test_map_error_rewrite();
      "core_reset":       test_core_reset();
      "apb_reset":        test_apb_reset();
      "latency":          test_latency();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    check_registers({test_name, " end"});
    finish_run();
  end

  initial begin
    #2ms;
    fail("watchdog: the run did not end within 2 ms of simulated time");
    finish_run();
  end

endmodule
