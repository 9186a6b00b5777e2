`timescale 1ns / 1ps

// Top-level testbench of lopburi_bank
module lopburi_tb;
  import lopburi_ref_pkg::*;

  // register offsets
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

  // limits
  localparam int INIT_CYCLES = 256;
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_TWO_LANES = 12;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int APB_CORE_WAIT_LIMIT = 8;
  localparam int APB_READ_WAITS_MIN = 3;
  localparam int APB_READ_WAITS_MAX = 4;
  localparam int APB_SETTLE_WAITS = 35;

  // ---------------------------------------------------------------------------------------------------------------
  // ports

  logic         clk;
  logic         rst_n = 1'b0;
  logic         pclk;
  logic         presetn = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [39:0]  cmd_data = '0;
  logic [511:0] cmd_fill = '0;
  logic         rsp_valid;
  logic [511:0] rsp_data;
  logic [49:0]  rsp_status;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = '0;
  logic         apb_penable = '0;
  logic         apb_pwrite = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = 24'h45A3C1;
  logic [23:0]  scan_out;

  // The bench procedures set these; module processes copy them to the pins at the falling edges, because the
  // simulator does not always propagate a pin written from a class method into the design's logic.
  logic         rst_n_drive = 1'b0;
  logic         presetn_drive = 1'b0;
  logic [11:0]  apb_paddr_drive = '0;
  logic         apb_psel_drive = 1'b0;
  logic         apb_penable_drive = 1'b0;
  logic         apb_pwrite_drive = 1'b0;
  logic [31:0]  apb_pwdata_drive = '0;
  logic [3:0]   apb_pstrb_drive = '0;
  logic [2:0]   apb_pprot_drive = '0;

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

  // ---------------------------------------------------------------------------------------------------------------
  // run state

  string    test_name;
  int       seed;
  real      period_ns;
  int       period_ps;
  logic     clocks_on = 1'b0;
  longint   cycle = 0;
  int       errors = 0;
  int       lanes = 4;
  logic [63:0] random_state;

  // ---------------------------------------------------------------------------------------------------------------
  // command queue

  typedef struct {
    logic [39:0]  data;
    logic [511:0] fill;
    int           gap;
  } command_t;

  command_t command_queue [$];
  logic     presenting = 1'b0;
  logic     accepted_flag = 1'b0;
  int       idle_left = 0;
  logic     gap_taken = 1'b0;

  logic [5:0] next_id = '0;

  // ---------------------------------------------------------------------------------------------------------------
  // acceptance, reference and response check

  typedef struct {
    response_t response;
    longint    accept_cycle;
    int        latency;
  } expected_t;

  // Issue slots: one command a slot, a WRITE, FILL or INVAL also takes the slot three after its own. Map bubbles
  // are not modelled, so at four lanes exact latencies are checked only in runs that cause none. At two lanes a
  // command never waits in the issue queue, so every response of every run must come exactly 12 cycles after its
  // command was taken.
  logic   exact_latency = 1'b0;
  longint issue_last = -10;
  logic   blocked_slot [longint];
  longint last_ready_cycle = -10;

  expected_t expected_queue [$];
  longint    accepted_count = 0;
  longint    response_count = 0;
  longint    flushed_count = 0;
  int        max_latency = 0;
  int        min_latency = 1000;
  int        latency_histogram [32];
  logic      judge_outputs = 1'b0;
  logic      core_quiet = 1'b0;
  logic      core_released = 1'b0;
  longint    core_release_cycle = 0;
  longint    ready_edge_cycle = 0;
  logic      first_edge_valid = 1'b0;
  logic      loose_marks = 1'b0;
  logic      rtl_marked [ROWS];
  longint    read_hits_returned = 0;
  longint    first_read_cycle = -1;
  longint    last_read_cycle = -1;
  logic      measure_reads = 1'b0;
  logic      scan_window = 1'b0;
  int        scan_accepted = 0;
  longint    result1_by_row [ROWS];

  // ---------------------------------------------------------------------------------------------------------------
  // resets

  int init_cycles_seen = 0;

  // ---------------------------------------------------------------------------------------------------------------
  // line bookkeeping for the tests

  typedef struct {
    logic [5:0]  set;
    logic [23:0] tag;
  } line_t;

  line_t lines [$];

  // ---------------------------------------------------------------------------------------------------------------
  // APB accesses overtaken by a reset

  logic [31:0] flight_data;
  logic        flight_error;
  int          flight_waits;

  // -----------------------------------------------------------------------------------------------------------------
  // bench procedures; a class, so that the simulator compiles each once and does not copy it into every caller

  class lopburi_bench;

    // Error lines stop printing after a while; the count goes on.
    function automatic void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR [%0d ns, cycle %0d] %s", int'($realtime), cycle, message);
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

    // nonzero error symbol
    function automatic logic [7:0] random_symbol();
      logic [7:0] value;
      value = random32();
      while (value == 0) begin
        value = random32();
      end
      return value;
    endfunction

    function automatic logic [39:0] make_command(logic [2:0] op, logic [5:0] id, logic [5:0] set, logic [23:0] tag,
                                                 logic attr);
      return {attr, tag, set, id, op};
    endfunction

    function automatic void send(logic [2:0] op, logic [5:0] set, logic [23:0] tag, logic attr, logic [511:0] fill,
                                 int gap);
      command_t c;
      c.data = make_command(op, next_id, set, tag, attr);
      c.fill = fill;
      c.gap = gap;
      next_id = next_id + 6'd1;
      command_queue.push_back(c);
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
      return int'(slot - accept) + 10;
    endfunction

    function automatic void reset_issue_model();
      issue_last = -10;
      blocked_slot.delete();
    endfunction

    function automatic string describe(response_t r);
      return $sformatf("id=%0d op=%0d hit=%0d way=%0d valid=%0d dirty=%0d dv=%0d result=%b tag_ecc=%0d victim=%h",
                       r.id, r.op, r.hit, r.way, r.valid, r.dirty, r.data_valid, r.result, r.tag_ecc, r.victim_tag);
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

    // In the failed-macro run a mark may come later in the bank than in the reference, because the bank may drop
    // count increments. A codeword the reference calls erasure-corrected (a single error at the mark) may then
    // be reported corrected, with the same data, until the first erasure-corrected response of that row.
    function automatic logic loose_match(response_t seen, response_t want);
      logic [1:0] seen_result;
      logic [1:0] want_result;
      logic       saw_erasure;
      if (model.status_word(seen) == model.status_word(want) && seen.data == want.data) begin
        for (int k = 0; k < CODEWORDS; k++) begin
          if (want.result[2 * k +: 2] == RESULT_ERASURE) begin
            rtl_marked[want.row] = 1'b1;
          end
        end
        return 1'b1;
      end
      if (seen.data != want.data) begin
        return 1'b0;
      end
      saw_erasure = 1'b0;
      for (int k = 0; k < CODEWORDS; k++) begin
        seen_result = seen.result[2 * k +: 2];
        want_result = want.result[2 * k +: 2];
        if (seen_result != want_result) begin
          if (!(want_result == RESULT_ERASURE && seen_result == RESULT_CORRECTED && !rtl_marked[want.row])) begin
            return 1'b0;
          end
        end
        if (seen_result == RESULT_ERASURE) begin
          saw_erasure = 1'b1;
        end
      end
      seen.result = want.result;
      if (model.status_word(seen) != model.status_word(want)) begin
        return 1'b0;
      end
      if (saw_erasure) begin
        rtl_marked[want.row] = 1'b1;
      end
      return 1'b1;
    endfunction

    // -----------------------------------------------------------------------------------------------------------------
    // waits

    task automatic clocks(int count);
      repeat (count) @(posedge clk);
    endtask

    // all queued commands accepted and answered, then some idle cycles
    task automatic drain(int idle = 16);
      int waited;
      waited = 0;
      while ((command_queue.size() > 0 || presenting || expected_queue.size() > 0) && waited < 50000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 50000) begin
        fail($sformatf("drain timed out: %0d queued, %0d awaiting response", command_queue.size(),
                       expected_queue.size()));
        finish_run();
      end
      clocks(idle);
    endtask

    task automatic apb_idle_values();
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = random32();
      apb_paddr_drive = random32();
      apb_pwdata_drive = random32();
      apb_pstrb_drive = random32();
      apb_pprot_drive = random32();
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                              output int waits, input logic at_once = 1'b0);
      if (!at_once) begin
        @(posedge pclk);
      end
      apb_psel_drive = 1'b1;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = write;
      apb_paddr_drive = address;
      apb_pwdata_drive = write ? wdata : random32();
      apb_pstrb_drive = write ? strobe : 4'h0;
      apb_pprot_drive = random32();
      @(posedge pclk);
      apb_penable_drive = 1'b1;
      waits = 0;
      rdata = '0;
      error = 1'b0;
      forever begin
        @(posedge pclk);
        // the requester drops an access when the APB reset comes
        if (presetn !== 1'b1) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          if ($isunknown({apb_prdata, apb_pslverr})) begin
            fail($sformatf("APB %h: prdata=%h pslverr=%b unknown", address, apb_prdata, apb_pslverr));
          end
          else if (write && apb_prdata !== 32'h0) begin
            fail($sformatf("APB write %h: prdata %h, expected 0", address, apb_prdata));
          end
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s %h: no pready after %0d wait states", access_kind(write), address, waits));
          break;
        end
      end
      apb_idle_values();
    endtask

    function automatic string access_kind(logic write);
      if (write) begin
        return "write";
      end
      return "read";
    endfunction

    function automatic logic pclk_register(logic [11:0] address);
      return address[11:2] == REG_ID[11:2] || address[11:2] == REG_IRQ_MASK[11:2];
    endfunction

    function automatic void check_waits(logic [11:0] address, int waits);
      if (pclk_register(address) && waits != 0) begin
        fail($sformatf("APB %h: %0d wait states, none expected", address, waits));
      end
      if (waits > APB_CORE_WAIT_LIMIT) begin
        fail($sformatf("APB %h: %0d wait states, limit %0d", address, waits, APB_CORE_WAIT_LIMIT));
      end
    endfunction

    // a read of a clk-domain register takes 3 to 4 wait states at the nominal clocks
    function automatic void check_read_waits(logic [11:0] address, int waits);
      check_waits(address, waits);
      if (!pclk_register(address) && period_ps == 909 && (waits < APB_READ_WAITS_MIN || waits > APB_READ_WAITS_MAX))
      begin
        fail($sformatf("APB read %h: %0d wait states, expected %0d to %0d", address, waits, APB_READ_WAITS_MIN,
                       APB_READ_WAITS_MAX));
      end
    endfunction

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      int waits;
      apb_access(1'b0, address, '0, 4'h0, data, error, waits);
      if (error) begin
        fail($sformatf("APB read %h: unexpected PSLVERR", address));
      end
      check_read_waits(address, waits);
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== want) begin
        fail($sformatf("APB read %h (%s): %h, expected %h", address, what, data, want));
      end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic error;
      int waits;
      apb_access(1'b1, address, data, 4'hF, unused, error, waits);
      if (error) begin
        fail($sformatf("APB write %h: unexpected PSLVERR", address));
      end
      check_waits(address, waits);
    endtask

    task automatic expect_slverr(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe);
      logic [31:0] rdata;
      logic error;
      int waits;
      apb_access(write, address, data, strobe, rdata, error, waits);
      if (!error) begin
        fail($sformatf("APB %s %h strobe %h: no PSLVERR", access_kind(write), address, strobe));
      end
      if (waits != 0) begin
        fail($sformatf("APB %s %h refused after %0d wait states, none expected", access_kind(write), address,
                       waits));
      end
      if (!write && rdata !== 32'h0) begin
        fail($sformatf("APB read %h with PSLVERR: data %h, expected 0", address, rdata));
      end
    endtask

    // MAP_CMD then MAP_DATA, checked against the reference
    task automatic map_command_checked(input logic [1:0] op, input logic [7:0] row, input logic [4:0] position,
                                       output int waits);
      logic [31:0] unused;
      logic error;
      map_entry_t want;
      apb_access(1'b1, REG_MAP_CMD, {14'b0, op, 3'b0, position, row}, 4'hF, unused, error, waits);
      if (error) begin
        fail($sformatf("MAP_CMD op %0d row %0d: unexpected PSLVERR", op, row));
      end
      check_waits(REG_MAP_CMD, waits);
      want = model.map_command(op, row, position);
      reg_expect(REG_MAP_DATA, model.map_register(want), $sformatf("MAP_DATA after op %0d row %0d", op, row));
    endtask

    // every register the reference predicts, with the core idle
    task automatic check_registers(input string where);
      logic [31:0] data;
      logic [31:0] dropped;
      drain(8);
      reg_expect(REG_CTRL, {24'b0, model.threshold}, {where, " CTRL"});
      reg_read(REG_IRQ_STATUS, data);
      reg_read(REG_CNT_DROPPED, dropped);
      if (dropped == 0 && data[IRQ_COUNT_DROPPED]) begin
        fail($sformatf("%s: IRQ_STATUS COUNT_DROPPED set with CNT_DROPPED 0", where));
      end
      if (dropped != 0 && !data[IRQ_COUNT_DROPPED]) begin
        fail($sformatf("%s: CNT_DROPPED %0d without IRQ_STATUS COUNT_DROPPED", where, dropped));
      end
      if (data[6:0] !== model.irq_status[6:0]) begin
        fail($sformatf("%s: IRQ_STATUS %h, expected %h (bit 7 aside)", where, data, model.irq_status));
      end
      if (data[31:8] !== 0) begin
        fail($sformatf("%s: IRQ_STATUS %h has bits above 7", where, data));
      end
      if (!loose_marks) begin
        if (dropped != 0) begin
          fail($sformatf("%s: CNT_DROPPED %0d where no count could be dropped", where, dropped));
        end
        reg_expect(REG_CNT_MARKS, 32'(model.count_marks), {where, " CNT_MARKS"});
      end
      reg_expect(REG_CNT_CORRECTED, 32'(model.count_corrected), {where, " CNT_CORRECTED"});
      reg_expect(REG_CNT_UNCORRECTABLE, 32'(model.count_uncorrectable), {where, " CNT_UNCORRECTABLE"});
      reg_expect(REG_CNT_TAG_CORRECTED, 32'(model.count_tag_corrected), {where, " CNT_TAG_CORRECTED"});
      reg_expect(REG_CNT_TAG_UNCORRECTABLE, 32'(model.count_tag_uncorrectable), {where, " CNT_TAG_UNCORRECTABLE"});
      reg_expect(REG_FIRST_INFO, model.first_info, {where, " FIRST_ERR_INFO"});
      reg_expect(REG_FIRST_SYNDROME, model.first_syndrome, {where, " FIRST_ERR_SYNDROME"});
      reg_expect(REG_LAST_INFO, model.last_info, {where, " LAST_ERR_INFO"});
      reg_expect(REG_LAST_SYNDROME, model.last_syndrome, {where, " LAST_ERR_SYNDROME"});
    endtask

    // apb_irq against IRQ_STATUS and the mask, after both settle
    task automatic check_irq(input logic [7:0] mask, input logic [7:0] status, input string where);
      repeat (6) @(posedge pclk);
      if (apb_irq !== |(mask & status)) begin
        fail($sformatf("%s: apb_irq %b with status %h mask %h", where, apb_irq, status, mask));
      end
    endtask

    // wait for cmd_ready after a core reset release, with the outputs held low meanwhile
    task automatic wait_core_ready();
      int waited;
      waited = 0;
      // the response process ends the quiet time at the first edge with cmd_ready high
      while (core_quiet && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000) begin
        fail("cmd_ready never rose after core reset");
      end
      init_cycles_seen = int'(ready_edge_cycle - core_release_cycle);
      if (!first_edge_valid && command_queue.size() > 0) begin
        fail("no command presented in the first cycle of cmd_ready");
      end
      if (init_cycles_seen < INIT_CYCLES) begin
        fail($sformatf("cmd_ready rose %0d cycles after reset release, before the %0d-cycle sweep could end",
                       init_cycles_seen, INIT_CYCLES));
      end
      if (init_cycles_seen > INIT_CYCLES + 16) begin
        fail($sformatf("cmd_ready rose only %0d cycles after reset release", init_cycles_seen));
      end
    endtask

    // Core reset in the middle of whatever runs: responses still due when the reset acts are dropped.
    task automatic core_reset_pulse(int low_cycles);
      @(posedge clk);
      rst_n_drive = 1'b0;
      core_released = 1'b0;
      // two synchroniser flops, then one edge for the registers; the outputs are low from the fourth edge
      clocks(3);
      @(negedge clk);
      core_quiet = 1'b1;
      flushed_count += expected_queue.size();
      expected_queue.delete();
      model.core_reset();
      reset_issue_model();
      clocks(low_cycles);
      rst_n_drive = 1'b1;
      core_release_cycle = cycle + 1;
      core_released = 1'b1;
    endtask

    task automatic power_on_reset();
      rst_n_drive = 1'b0;
      presetn_drive = 1'b0;
      apb_idle_values();
      model.power_up();
      clocks_on = 1'b1;
      clocks(4);
      judge_outputs = 1'b1;
      core_quiet = 1'b1;
      clocks(8);
      @(posedge pclk);
      presetn_drive = 1'b1;
      @(posedge clk);
      rst_n_drive = 1'b1;
      core_release_cycle = cycle + 1;
      core_released = 1'b1;
      wait_core_ready();
    endtask

    // Fill every way of the given sets with distinct tags, so that later READs hit.
    task automatic fill_sets(int first_set, int set_count, logic dirty_mix);
      line_t l;
      for (int s = first_set; s < first_set + set_count; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          l.set = s[5:0];
          l.tag = {random32()} & 24'hFFFFF0 | w[3:0];
          send(OP_FILL, l.set, l.tag, dirty_mix ? logic'(random32()) : 1'b0, random_sector(), 0);
          lines.push_back(l);
        end
      end
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // tests

    // reference lookups and injections mirrored into the reference

    function automatic int line_way(logic [5:0] set, logic [23:0] tag);
      secded_t entry;
      for (int w = 0; w < WAYS; w++) begin
        entry = model.hsiao_decode(model.tag_mem[set][w][25:0], model.tag_mem[set][w][31:26], 26);
        if (entry.status != 2'd2 && entry.data[24] && entry.data[23:0] == tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    function automatic void inject_upset_symbol(logic [5:0] set, logic [2:0] way, int codeword, int position,
                                                logic [7:0] value);
      logic [7:0] row;
      row = {set, way[2:1]};
      lopburi_fault_pkg::upset_symbol(set, way, codeword, position, value);
      model.data_mem[position][row][32 * way[0] + 8 * codeword +: 8] ^= value;
    endfunction

    function automatic void inject_upset_tag(logic [5:0] set, int bit_index);
      lopburi_fault_pkg::upset_tag_bit(set, bit_index);
      model.tag_mem[set][bit_index / 32][bit_index % 32] = ~model.tag_mem[set][bit_index / 32][bit_index % 32];
    endfunction

    function automatic void inject_upset_map(logic [7:0] row, int bit_index);
      lopburi_fault_pkg::upset_map_bit(row, bit_index);
      model.map_mem[row][bit_index] = ~model.map_mem[row][bit_index];
    endfunction

    // distinct positions, the first one given when first >= 0
    function automatic void pick_positions(int count, int first, ref int positions [4]);
      logic [19:0] used;
      int p;
      used = '0;
      for (int i = 0; i < count; i++) begin
        if (i == 0 && first >= 0) begin
          p = first;
        end
        else begin
          p = random_below(POSITIONS);
          while (used[p]) begin
            p = random_below(POSITIONS);
          end
        end
        used[p] = 1'b1;
        positions[i] = p;
      end
    endfunction

    task automatic set_threshold(logic [7:0] value);
      drain(4);
      reg_write(REG_CTRL, {random32() & 32'hFFFF_FF00 | 32'(value)});
      model.threshold = value;
    endtask

    task automatic map_clear_row(logic [7:0] row);
      int waits;
      drain(4);
      map_command_checked(2'd2, row, 5'd0, waits);
    endtask

    task automatic report_read_rate(string what, output real gbps, output longint elapsed);
      elapsed = last_read_cycle - first_read_cycle + 1;
      if (read_hits_returned == 0) begin
        fail($sformatf("%s: no READ hits measured", what));
        gbps = 0.0;
        elapsed = 0;
        return;
      end
      gbps = 64.0 * read_hits_returned / (elapsed * period_ns);
      $display("%s: %0d sectors in %0d cycles, %.2f GB/s", what, read_hits_returned, elapsed, gbps);
    endtask

    task automatic start_measure();
      read_hits_returned = 0;
      first_read_cycle = -1;
      last_read_cycle = -1;
      measure_reads = 1'b1;
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // workload: fills, then sustained READ hits at one per cycle

    task automatic test_workload();
      line_t l;
      real gbps;
      longint elapsed;
      int reads;

      exact_latency = 1'b1;
      fill_sets(0, 64, 1'b1);
      drain();

      reads = 6000;
      start_measure();
      for (int i = 0; i < reads; i++) begin
        l = lines[random_below(lines.size())];
        send(OP_READ, l.set, l.tag, logic'(random_below(4) == 0), random_sector(), 0);
      end
      drain();
      measure_reads = 1'b0;

      report_read_rate("workload READ hits", gbps, elapsed);
      if (read_hits_returned != reads) begin
        fail($sformatf("workload: %0d READ hits returned of %0d", read_hits_returned, reads));
      end
      // a data-reading command issues every cycle at four lanes, every other cycle at two
      if (elapsed > read_hits_returned * (lanes == 2 ? 2 : 1)) begin
        fail($sformatf("workload: %0d READ hits took %0d cycles at %0d lanes", read_hits_returned, elapsed, lanes));
      end
      $display("FIGURE read_gbps %.3f", gbps);
      $display("FIGURE decode_lanes %0d", lanes);
      check_registers("workload end");
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // mixed: random operations on few sets and tags, with collisions and gaps

    task automatic test_mixed();
      logic [5:0]  sets [6];
      logic [23:0] tags [6][11];
      int          set_count;
      int          set_index;
      logic [5:0]  set;
      logic [23:0] tag;
      logic [2:0]  op;
      int          choice;
      int          gap;
      int          way;
      int          commands;

      set_count = (seed >= 3) ? 6 : 3;
      for (int i = 0; i < set_count; i++) begin
        sets[i] = random32();
        for (int j = 0; j < i; j++) begin
          while (sets[i] == sets[j]) begin
            sets[i] = random32();
          end
        end
        for (int t = 0; t < 11; t++) begin
          tags[i][t] = random32();
        end
      end

      // seed 1 runs with marking off and exact latencies, seed 2 marks at the second correction, others at the first
      exact_latency = 1'b1;
      set_threshold((seed == 1) ? 8'd0 : (seed == 2) ? 8'd2 : 8'd1);
      commands = 0;
      for (int phase = 0; phase < 12; phase++) begin
        for (int i = 0; i < 450; i++) begin
          set_index = random_below(set_count);
          set = sets[set_index];
          tag = tags[set_index][random_below(11)];
          choice = random_below(100);
          op = (choice < 36) ? OP_READ : (choice < 54) ? OP_WRITE : (choice < 78) ? OP_FILL : (choice < 92) ? OP_INVAL
             : 3'(4 + random_below(4));
          choice = random_below(100);
          gap = (choice < 55) ? 0 : (choice < 70) ? 1 : (choice < 80) ? 2 : (choice < 90) ? 3 : 4 + random_below(8);
          send(op, set, tag, logic'(random32()), random_sector(), gap);
          commands++;
          // a READ of the same line 1 or 2 slots behind
          if (random_below(100) < 30) begin
            send(OP_READ, set, tag, logic'(random32()), random_sector(), random_below(3));
            commands++;
          end
        end
        drain();

        // stored upsets on a few valid lines, corrected by later reads
        if (phase % 2 == 1) begin
          exact_latency = (model.threshold == 0);
          for (int u = 0; u < 2; u++) begin
            set_index = random_below(set_count);
            set = sets[set_index];
            tag = tags[set_index][random_below(11)];
            way = line_way(set, tag);
            if (way >= 0) begin
              inject_upset_symbol(set, 3'(way), random_below(4), random_below(POSITIONS), random_symbol());
            end
          end
          inject_upset_tag(sets[random_below(set_count)], random_below(256));
        end
        check_registers($sformatf("mixed phase %0d", phase));
      end
      $display("mixed: %0d commands", commands);
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // sweeps over positions, map bits and PLRU sets

    function automatic line_t valid_line();
      line_t l;
      for (int tries = 0; tries < 1000; tries++) begin
        l = lines[random_below(lines.size())];
        if (line_way(l.set, l.tag) >= 0) begin
          return l;
        end
      end
      fail("no filled line left in the reference");
      return l;
    endfunction

    // Erasure plus one in every codeword, for a mark at each position in turn, with random values and partners.
    task automatic erasure_sweep();
      line_t      l;
      int         way;
      int         p;
      int         waits;
      logic [7:0] row;
      for (int m = 0; m < POSITIONS; m++) begin
        l = valid_line();
        way = line_way(l.set, l.tag);
        row = model.data_row(l.set, 3'(way));
        map_command_checked(2'd1, row, 5'(m), waits);
        for (int r = 0; r < 6; r++) begin
          for (int k = 0; k < CODEWORDS; k++) begin
            p = (m + 1 + random_below(POSITIONS - 1)) % POSITIONS;
            lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), k, m, random_symbol());
            lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), k, p, random_symbol());
          end
          send(OP_READ, l.set, l.tag, logic'(random32()), random_sector(), 0);
          drain(2);
          lopburi_fault_pkg::clear_read_masks();
        end
        map_clear_row(row);
      end
      check_registers("errors erasure sweep");
    endtask

    // Every bit of a marked map entry flipped alone, then check bit 0 with each other check bit. A READ with the
    // erasure plus one more shows whether the mark survived, and a MAP_CMD read shows the entry.
    task automatic map_bit_sweep();
      line_t      l;
      int         way;
      int         m;
      int         q;
      int         waits;
      logic [7:0] row;
      for (int b = 0; b < 37; b++) begin
        l = valid_line();
        way = line_way(l.set, l.tag);
        row = model.data_row(l.set, 3'(way));
        m = random_below(POSITIONS);
        q = (m + 1 + random_below(POSITIONS - 1)) % POSITIONS;
        map_command_checked(2'd1, row, 5'(m), waits);
        // Four map writes to other rows first, so that the entry is read from the macro.
        for (int h = 0; h < 4; h++) begin
          map_command_checked(2'd2, 8'(200 + h), 5'd0, waits);
        end
        if (b < 32) begin
          inject_upset_map(row, b);
        end
        else begin
          inject_upset_map(row, 19);
          inject_upset_map(row, 19 + b - 31);
        end
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 1, m, random_symbol());
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 1, q, random_symbol());
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 3, m, random_symbol());
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        lopburi_fault_pkg::clear_read_masks();
        map_command_checked(2'd0, row, 5'd0, waits);
        map_clear_row(row);
      end
      check_registers("errors map bit sweep");
    endtask

    // Two single corrections at different positions, in two codewords of one unmarked read, for every pair of
    // positions. They disagree, so the map entry must not move.
    task automatic position_pair_sweep();
      line_t      l;
      int         way;
      int         k;
      int         pairs;
      int         waits;
      logic [7:0] row;
      pairs = 0;
      l = valid_line();
      way = line_way(l.set, l.tag);
      row = model.data_row(l.set, 3'(way));
      for (int p = 0; p < POSITIONS; p++) begin
        for (int q = p + 1; q < POSITIONS; q++) begin
          k = random_below(CODEWORDS);
          lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), k, p, random_symbol());
          lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), (k + 1 + random_below(3)) % CODEWORDS, q,
                                               random_symbol());
          send(OP_READ, l.set, l.tag, logic'(random32()), random_sector(), 0);
          drain(2);
          lopburi_fault_pkg::clear_read_masks();
          pairs++;
          if (pairs % 16 == 0) begin
            map_command_checked(2'd0, row, 5'd0, waits);
            l = valid_line();
            way = line_way(l.set, l.tag);
            row = model.data_row(l.set, 3'(way));
          end
        end
      end
      map_command_checked(2'd0, row, 5'd0, waits);
      check_registers("errors position pair sweep");
    endtask

    // Every set from empty: eight fills, then rounds of touches and a FILL whose victim comes from the PLRU state.
    // The first eight rounds touch one to four ways of one half, so that a bit is carried over an even and an odd
    // number of updates that leave it alone. The rest mix READ, READ without update and WRITE over all ways.
    task automatic plru_sweep();
      logic [2:0]  way;
      logic [2:0]  op;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          send(OP_FILL, 6'(s), random32(), logic'(random32()), random_sector(), 0);
        end
        drain(2);
        for (int round = 0; round < 12; round++) begin
          for (int t = 0; t < ((round < 8) ? 1 + round / 2 : 1 + random_below(4)); t++) begin
            if (round < 8) begin
              way = {round[0], 2'(random_below(4))};
              op = OP_READ;
            end
            else begin
              way = 3'(random_below(WAYS));
              op = (random_below(4) == 0) ? OP_WRITE : OP_READ;
            end
            send(op, 6'(s), model.tag_mem[s][way][23:0], logic'(round >= 8 && random_below(3) == 0),
                 random_sector(), random_below(2));
          end
          send(OP_FILL, 6'(s), random32(), logic'(random32()), random_sector(), 0);
          drain(2);
        end
      end
      check_registers("PLRU sweep");
    endtask

    // Scan shift with commands on the link. The macros' chip enables are held low, so the tag row and sector of
    // a line must be as before. The RTL has no chains and its flops run on, so the line is read back directly.
    // A netlist with stitched chains shows them at scan_out, loses every flop's state in the shift, and is only
    // reset and checked for normal service afterwards.
    task automatic scan_check();
      line_t       l;
      logic [23:0] seen_out;
      int          accepted;

      l.set = 6'(random32());
      l.tag = random32();
      send(OP_FILL, l.set, l.tag, 1'b0, random_sector(), 0);
      drain(4);
      send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      drain(4);

      // shift, long enough for ones at scan_in to reach scan_out through any chain
      @(negedge clk);
      scan_window = 1'b1;
      scan_accepted = 0;
      scan_en = 1'b1;
      scan_in = '1;
      send(OP_WRITE, l.set, l.tag, 1'b0, random_sector(), 0);
      send(OP_FILL, l.set, random32(), 1'b1, random_sector(), 0);
      send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      send(OP_INVAL, l.set, l.tag, 1'b0, random_sector(), 0);
      seen_out = '0;
      repeat (1000) begin
        @(posedge clk);
        seen_out = seen_out | scan_out;
      end
      @(negedge clk);
      scan_en = 1'b0;
      scan_in = 24'h45A3C1;
      command_queue.delete();
      presenting = 1'b0;
      cmd_valid = 1'b0;
      clocks(20);
      accepted = scan_accepted;
      scan_window = 1'b0;

      if (seen_out !== '0) begin
        $display("scan: chains seen at scan_out (%h), flop state lost, full reset", seen_out);
        judge_outputs = 1'b0;
        expected_queue.delete();
        reset_issue_model();
        lines.delete();
        power_on_reset();
      end
      else begin
        $display("scan: %0d commands taken during the shift", accepted);
        if (accepted == 0) begin
          fail("scan: no command was taken during the shift, so the macro enables went untested");
        end
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(4);
        check_registers("after scan shift");
        // the PLRU flops took the commands of the shift, so both sides start again from a core reset
        core_reset_pulse(6);
        wait_core_ready();
      end

      // normal service after the reset
      repeat (3) @(posedge pclk);
      send(OP_FILL, l.set, l.tag, 1'b1, random_sector(), 0);
      send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      drain(4);
      check_registers("scan reset");
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // errors: bad symbols through the models, with and without marks; tag and map entry errors; registers

    // read masks on up to four lines, then a burst of READs of them
    task automatic error_burst(int line_count, int max_bad, int mark_position, logic mark_rows);
      line_t l [4];
      int    way;
      int    positions [4];
      int    bad;
      logic [7:0] row;
      int waits;

      for (int i = 0; i < line_count; i++) begin
        l[i] = lines[random_below(lines.size())];
        way = line_way(l[i].set, l[i].tag);
        if (way < 0) begin
          fail("errors: a filled line is gone from the reference");
          return;
        end
        row = model.data_row(l[i].set, 3'(way));
        if (mark_rows) begin
          map_command_checked(2'd1, row, 5'(mark_position), waits);
        end
        for (int k = 0; k < CODEWORDS; k++) begin
          if (random_below(3) != 0) begin
            bad = 1 + random_below(max_bad);
            pick_positions(bad, mark_rows ? mark_position : -1, positions);
            for (int b = 0; b < bad; b++) begin
              // the marked symbol is left good now and then
              if (!(mark_rows && b == 0 && random_below(5) == 0)) begin
                lopburi_fault_pkg::read_symbol_error(l[i].set, 3'(way), k, positions[b], random_symbol());
              end
            end
          end
        end
      end
      for (int i = 0; i < line_count; i++) begin
        send(OP_READ, l[i].set, l[i].tag, logic'(random32()), random_sector(), random_below(2));
      end
      drain(4);
      lopburi_fault_pkg::clear_read_masks();
      if (mark_rows) begin
        for (int i = 0; i < line_count; i++) begin
          way = line_way(l[i].set, l[i].tag);
          map_clear_row(model.data_row(l[i].set, 3'(way)));
        end
      end
    endtask

    // single error at one position, read count times at full rate
    task automatic repeat_reads(line_t l, int codeword, int position, int count);
      int way;
      way = line_way(l.set, l.tag);
      lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), codeword, position, random_symbol());
      for (int i = 0; i < count; i++) begin
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      end
      drain(4);
      lopburi_fault_pkg::clear_read_masks();
    endtask

    task automatic test_errors();
      line_t       l;
      line_t       partner;
      int          way;
      int          way2;
      logic [7:0]  row;
      int          waits;
      int          m;
      int          q;
      int          bit_a;
      int          bit_b;
      logic [31:0] data;
      logic        error;
      logic [7:0]  mask;
      logic [23:0] new_tag;
      logic [5:0]  set;
      logic [2:0]  victim;

      fill_sets(0, 8, 1'b1);
      drain();

      // no mark, marking off: one to four bad symbols
      set_threshold(8'd0);
      for (int i = 0; i < 120; i++) begin
        error_burst(1 + random_below(4), 4, -1, 1'b0);
      end
      check_registers("errors without marks");

      // count saturates at 255 with marking off, then a lower threshold marks on the next correction
      l = lines[3];
      way = line_way(l.set, l.tag);
      row = model.data_row(l.set, 3'(way));
      m = random_below(POSITIONS);
      repeat_reads(l, 1, m, 260);
      map_command_checked(2'd0, row, 5'd0, waits);
      set_threshold(8'd200);
      repeat_reads(l, 2, m, 2);
      map_command_checked(2'd0, row, 5'd0, waits);
      map_clear_row(row);
      check_registers("errors count saturation");

      // firmware marks: the erasure plus up to three more bad symbols
      set_threshold(8'd0);
      for (int i = 0; i < 120; i++) begin
        error_burst(1 + random_below(3), 4, random_below(POSITIONS), 1'b1);
      end
      check_registers("errors with firmware marks");

      // checked reads by INVAL and by FILL of a dirty victim, with bad symbols
      set_threshold(8'd3);
      for (int i = 0; i < 16; i++) begin
        l = lines[8 * (i % 8) + random_below(8)];
        way = line_way(l.set, l.tag);
        send(OP_WRITE, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        for (int k = 0; k < CODEWORDS; k++) begin
          if (random_below(2) == 0) begin
            lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), k, random_below(POSITIONS), random_symbol());
          end
        end
        send(OP_INVAL, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        lopburi_fault_pkg::clear_read_masks();
        send(OP_FILL, l.set, l.tag, 1'b1, random_sector(), 0);
        drain(2);
      end
      for (int i = 0; i < 16; i++) begin
        set = 6'(i % 8);
        victim = model.plru_victim(model.plru[set]);
        for (int k = 0; k < CODEWORDS; k++) begin
          for (int b = 0; b < random_below(3); b++) begin
            lopburi_fault_pkg::read_symbol_error(set, victim, k, random_below(POSITIONS), random_symbol());
          end
        end
        new_tag = random32();
        send(OP_FILL, set, new_tag, logic'(random32()), random_sector(), 0);
        drain(2);
        lopburi_fault_pkg::clear_read_masks();
        for (int j = 0; j < lines.size(); j++) begin
          if (lines[j].set == set && line_way(lines[j].set, lines[j].tag) < 0) begin
            lines[j].tag = new_tag;
          end
        end
      end
      check_registers("errors in INVAL and FILL data");

      // firmware mark on a healthy macro: clean
      l = lines[10];
      way = line_way(l.set, l.tag);
      row = model.data_row(l.set, 3'(way));
      map_command_checked(2'd1, row, 5'(random_below(POSITIONS)), waits);
      for (int i = 0; i < 8; i++) begin
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      end
      drain(4);
      map_clear_row(row);

      // marks by threshold
      set_threshold(8'd3);
      for (int i = 0; i < 6; i++) begin
        l = lines[8 * i + random_below(8)];
        way = line_way(l.set, l.tag);
        row = model.data_row(l.set, 3'(way));
        m = random_below(POSITIONS);
        q = (m + 1 + random_below(POSITIONS - 1)) % POSITIONS;
        // three corrections at m (one codeword, then two codewords agreeing), which sets the mark
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 0, m, random_symbol());
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 3, m, random_symbol());
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        // erasure at m plus one more
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 1);
        drain(2);
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 0, q, random_symbol());
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        // and two more
        drain(2);
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 0, (q + 1) % POSITIONS == m ? (q + 2) % POSITIONS
                                             : (q + 1) % POSITIONS, random_symbol());
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        lopburi_fault_pkg::clear_read_masks();
        // the partner way: a single error away from the mark is corrected and raises marked_row_error
        for (int w = 0; w < WAYS; w++) begin
          if (w != way && (w >> 1) == (way >> 1)) begin
            way2 = w;
          end
        end
        partner.set = l.set;
        partner.tag = '0;
        for (int j = 0; j < lines.size(); j++) begin
          if (lines[j].set == l.set && line_way(lines[j].set, lines[j].tag) == way2) begin
            partner = lines[j];
          end
        end
        if (line_way(partner.set, partner.tag) == way2) begin
          lopburi_fault_pkg::read_symbol_error(partner.set, 3'(way2), 1, q, random_symbol());
          send(OP_READ, partner.set, partner.tag, 1'b0, random_sector(), 0);
          drain(2);
          lopburi_fault_pkg::clear_read_masks();
        end
        // corrections disagreeing on the position leave an unmarked entry alone
        map_clear_row(row);
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 0, m, random_symbol());
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 2, q, random_symbol());
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        lopburi_fault_pkg::clear_read_masks();
        map_command_checked(2'd0, row, 5'd0, waits);
        map_clear_row(row);
      end
      check_registers("errors with threshold marks");

      // tag entries: single-bit errors are corrected, double-bit ones make the entry invalid
      set_threshold(8'd16);
      for (int i = 0; i < 8; i++) begin
        l = lines[8 * i + random_below(8)];
        way = line_way(l.set, l.tag);
        inject_upset_tag(l.set, 32 * way + random_below(32));
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        send(OP_READ, l.set, l.tag ^ 24'h800000, 1'b0, random_sector(), 0);
        drain(2);
        // a WRITE hit rewrites the row clean
        send(OP_WRITE, l.set, l.tag, 1'b0, random_sector(), 0);
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 3);
        drain(2);
      end
      check_registers("errors tag single-bit");
      for (int i = 0; i < 4; i++) begin
        l = lines[8 * i + random_below(8)];
        way = line_way(l.set, l.tag);
        bit_a = random_below(32);
        bit_b = (bit_a + 1 + random_below(31)) % 32;
        inject_upset_tag(l.set, 32 * way + bit_a);
        inject_upset_tag(l.set, 32 * way + bit_b);
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        // a FILL takes the uncorrectable entry as the lowest invalid way
        new_tag = random32();
        send(OP_FILL, l.set, new_tag, 1'b1, random_sector(), 0);
        send(OP_READ, l.set, new_tag, 1'b0, random_sector(), 0);
        drain(2);
        for (int j = 0; j < lines.size(); j++) begin
          if (lines[j].set == l.set && lines[j].tag == l.tag) begin
            lines[j].tag = new_tag;
          end
        end
      end
      // a tag read mask stays through writes
      l = lines[40];
      way = line_way(l.set, l.tag);
      lopburi_fault_pkg::read_tag_bit(l.set, 32 * way + random_below(32));
      for (int i = 0; i < 4; i++) begin
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), random_below(2));
      end
      drain(2);
      lopburi_fault_pkg::clear_read_masks();
      check_registers("errors tag double-bit");

      // map entries: a single-bit error changes nothing, a double-bit one clears the entry
      set_threshold(8'd0);
      for (int i = 0; i < 4; i++) begin
        l = lines[8 * i + random_below(8)];
        way = line_way(l.set, l.tag);
        row = model.data_row(l.set, 3'(way));
        m = random_below(POSITIONS);
        q = (m + 1 + random_below(POSITIONS - 1)) % POSITIONS;
        map_command_checked(2'd1, row, 5'(m), waits);
        lopburi_fault_pkg::read_map_bit(row, random_below(25));
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 1, m, random_symbol());
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 1, q, random_symbol());
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        lopburi_fault_pkg::clear_read_masks();
        // Four map writes to other rows first, so that the entry is read from the macro and not from the
        // history of recent writes.
        for (int h = 0; h < 4; h++) begin
          map_command_checked(2'd2, 8'(200 + h), 5'd0, waits);
        end
        bit_a = random_below(25);
        bit_b = (bit_a + 1 + random_below(24)) % 25;
        inject_upset_map(row, bit_a);
        inject_upset_map(row, bit_b);
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 1, m, random_symbol());
        lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 1, q, random_symbol());
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        drain(2);
        lopburi_fault_pkg::clear_read_masks();
        map_command_checked(2'd0, row, 5'd0, waits);
      end
      // an uncorrectable entry found by a MAP_CMD read
      for (int h = 0; h < 4; h++) begin
        map_command_checked(2'd2, 8'(200 + h), 5'd0, waits);
      end
      map_command_checked(2'd1, 8'd210, 5'd11, waits);
      for (int h = 0; h < 4; h++) begin
        map_command_checked(2'd2, 8'(200 + h), 5'd0, waits);
      end
      inject_upset_map(8'd210, 3);
      inject_upset_map(8'd210, 20);
      map_command_checked(2'd0, 8'd210, 5'd0, waits);
      map_command_checked(2'd0, 8'd210, 5'd0, waits);
      check_registers("errors map entries");
      erasure_sweep();
      map_bit_sweep();
      set_threshold(8'd0);
      position_pair_sweep();

      // interrupt: each status bit through the mask
      reg_read(REG_IRQ_STATUS, data);
      for (int b = 0; b < 8; b++) begin
        mask = 8'(1 << b);
        reg_write(REG_IRQ_MASK, {24'b0, mask});
        reg_expect(REG_IRQ_MASK, {24'b0, mask}, "IRQ_MASK");
        check_irq(mask, data[7:0], $sformatf("irq bit %0d", b));
      end
      // status bits clear by writing ones
      reg_write(REG_IRQ_MASK, 32'hFF);
      reg_write(REG_IRQ_STATUS, 32'h0000_0005);
      model.irq_status = model.irq_status & ~8'h05;
      data[7:0] = data[7:0] & ~8'h05;
      reg_read(REG_IRQ_STATUS, data);
      if (data[6:0] !== model.irq_status[6:0]) begin
        fail($sformatf("IRQ_STATUS %h after clearing bits 0 and 2, expected %h", data, model.irq_status));
      end
      reg_write(REG_IRQ_STATUS, 32'hFF);
      model.irq_status = '0;
      reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
      check_irq(8'hFF, 8'h00, "irq after clear");

      // counters and logs clear by writes
      reg_write(REG_CNT_CORRECTED, 32'h0);
      model.count_corrected = 0;
      reg_write(REG_CNT_UNCORRECTABLE, 32'h1234);
      model.count_uncorrectable = 0;
      reg_write(REG_CNT_MARKS, 32'h0);
      model.count_marks = 0;
      reg_write(REG_CNT_TAG_CORRECTED, 32'h0);
      model.count_tag_corrected = 0;
      reg_write(REG_CNT_TAG_UNCORRECTABLE, 32'h0);
      model.count_tag_uncorrectable = 0;
      reg_write(REG_CNT_DROPPED, 32'h0);
      reg_write(REG_FIRST_INFO, 32'h0);
      model.first_info[31] = 1'b0;
      reg_write(REG_LAST_INFO, 32'h0);
      model.last_info[31] = 1'b0;
      check_registers("errors after clears");

      // one more logged error, then FIRST holds and LAST follows
      error_burst(1, 1, -1, 1'b0);
      error_burst(1, 2, -1, 1'b0);
      check_registers("errors logs refilled");
      check_irq(8'hFF, model.irq_status, "irq after new errors");
      reg_write(REG_IRQ_MASK, 32'h0);
      check_irq(8'h00, model.irq_status, "irq masked");

      // refused accesses, as in the table of the APB behaviour
      expect_slverr(1'b1, REG_CTRL, 32'h5, 4'h7);
      expect_slverr(1'b1, REG_IRQ_MASK, 32'hFF, 4'h1);
      expect_slverr(1'b1, REG_CNT_UNCORRECTABLE, 32'h0, 4'hE);
      expect_slverr(1'b1, REG_FIRST_INFO, 32'h0, 4'h0);
      expect_slverr(1'b1, REG_MAP_CMD, {14'b0, 2'd1, 3'b0, 5'd4, 8'd5}, 4'h3);
      expect_slverr(1'b1, REG_ID, 32'h0, 4'hF);
      expect_slverr(1'b1, REG_MAP_DATA, 32'h0, 4'hF);
      expect_slverr(1'b1, REG_FIRST_SYNDROME, 32'h0, 4'hF);
      expect_slverr(1'b1, REG_LAST_SYNDROME, 32'h0, 4'hF);
      expect_slverr(1'b0, 12'h028, 32'h0, 4'h0);
      expect_slverr(1'b0, 12'h02C, 32'h0, 4'h0);
      expect_slverr(1'b0, 12'h048, 32'h0, 4'h0);
      expect_slverr(1'b0, 12'hFFC, 32'h0, 4'h0);
      expect_slverr(1'b1, 12'h100, 32'h0, 4'hF);
      expect_slverr(1'b1, 12'h02C, 32'h0, 4'hF);
      expect_slverr(1'b0, REG_MAP_CMD, 32'h0, 4'h0);
      expect_slverr(1'b1, REG_MAP_CMD, {14'b0, 2'd3, 3'b0, 5'd0, 8'd5}, 4'hF);
      expect_slverr(1'b1, REG_MAP_CMD, {14'b0, 2'd1, 3'b0, 5'd20, 8'd5}, 4'hF);
      expect_slverr(1'b1, REG_MAP_CMD, {14'b0, 2'd1, 3'b0, 5'd31, 8'd6}, 4'hF);

      // the same cases at unaligned addresses
      expect_slverr(1'b1, 12'h005, 32'h5, 4'h7);
      expect_slverr(1'b1, 12'h002, 32'h0, 4'hF);
      expect_slverr(1'b1, 12'h047, 32'h0, 4'hF);
      expect_slverr(1'b0, 12'h029, 32'h0, 4'h0);
      expect_slverr(1'b0, 12'hFFF, 32'h0, 4'h0);
      expect_slverr(1'b0, 12'h043, 32'h0, 4'h0);
      expect_slverr(1'b1, 12'h041, {14'b0, 2'd3, 3'b0, 5'd0, 8'd5}, 4'hF);
      reg_expect(REG_IRQ_MASK, 32'h0, "IRQ_MASK after refused write");
      check_registers("errors after refused accesses");
      // the refused map commands changed nothing
      map_command_checked(2'd0, 8'd5, 5'd0, waits);
      map_command_checked(2'd0, 8'd6, 5'd0, waits);

      // apb_paddr[1:0] is ignored, so an unaligned address reaches its aligned register
      for (int j = 0; j < lines.size(); j++) begin
        if (line_way(lines[j].set, lines[j].tag) >= 0) begin
          l = lines[j];
        end
      end
      repeat_reads(l, 2, random_below(POSITIONS), 1);
      if (model.count_corrected == 0) begin
        fail("errors: no correction counted before the unaligned counter clear");
      end
      reg_expect(12'h003, {16'h4C42, 8'h01, 4'h0, 4'(lanes)}, "ID at 0x003");
      reg_expect(12'h005, {24'b0, model.threshold}, "CTRL at 0x005");
      reg_write(12'h006, 32'h0000_0007);
      model.threshold = 8'd7;
      reg_expect(REG_CTRL, 32'h0000_0007, "CTRL after a write to 0x006");
      reg_write(12'h00D, 32'h0000_005A);
      reg_expect(REG_IRQ_MASK, 32'h0000_005A, "IRQ_MASK after a write to 0x00D");
      reg_expect(12'h00F, 32'h0000_005A, "IRQ_MASK at 0x00F");
      reg_write(12'h00E, 32'h0);
      reg_expect(REG_IRQ_MASK, 32'h0, "IRQ_MASK after a write to 0x00E");
      reg_expect(12'h012, 32'(model.count_corrected), "CNT_CORRECTED at 0x012");
      reg_write(12'h011, random32());
      model.count_corrected = 0;
      reg_expect(12'h033, model.first_info, "FIRST_ERR_INFO at 0x033");
      reg_expect(12'h03E, model.last_syndrome, "LAST_ERR_SYNDROME at 0x03E");
      reg_write(12'h03A, random32());
      model.last_info[31] = 1'b0;
      reg_write(12'h009, 32'hFF);
      model.irq_status = '0;
      apb_access(1'b1, 12'h043, {14'b0, 2'd1, 3'b0, 5'd9, 8'd6}, 4'hF, data, error, waits);
      if (error) begin
        fail("MAP_CMD at 0x043: unexpected PSLVERR");
      end
      check_waits(REG_MAP_CMD, waits);
      reg_expect(12'h046, model.map_register(model.map_command(2'd1, 8'd6, 5'd9)), "MAP_DATA at 0x046");
      check_registers("errors after unaligned accesses");
      map_command_checked(2'd2, 8'd6, 5'd0, waits);
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // failed_macro: one failed data macro under READ hits at full rate, then two failed macros in one row

    // Map entries of a row range read from the bank, against the corrections it reported. Every corrected read of
    // an unmarked row either counted or was dropped. The reference then continues from the bank's entries.
    task automatic loose_map_check(int first_row, int row_count, int failed, string what);
      logic [31:0] data;
      logic [31:0] dropped;
      logic [31:0] marks;
      logic        error;
      int          waits;
      longint      applied;
      longint      corrected_reads;
      int          marked_rows;
      map_entry_t  entry;
      logic [7:0]  row;

      // the bank's own map entries, against the corrections it reported
      reg_read(REG_CNT_DROPPED, dropped);
      reg_read(REG_CNT_MARKS, marks);
      applied = 0;
      corrected_reads = 0;
      marked_rows = 0;
      for (int r = first_row; r < first_row + row_count; r++) begin
        row = 8'(r);
        apb_access(1'b1, REG_MAP_CMD, {14'b0, 2'd0, 3'b0, 5'd0, row}, 4'hF, data, error, waits);
        if (error) begin
          fail($sformatf("MAP_CMD read of row %0d: PSLVERR", r));
        end
        reg_read(REG_MAP_DATA, data);
        entry = model.map_from_fields(data[18:0]);
        if (data[31:19] != 0) begin
          fail($sformatf("MAP_DATA %h has bits above 18", data));
        end
        if (entry.count != 0 && entry.cand_pos != failed) begin
          fail($sformatf("row %0d: candidate %0d, the failed macro is %0d", r, entry.cand_pos, failed));
        end
        if (entry.mark_valid) begin
          marked_rows++;
          if (entry.mark_pos != failed || entry.count != model.threshold) begin
            fail($sformatf("row %0d: mark at %0d count %0d, expected %0d and %0d", r, entry.mark_pos, entry.count,
                           failed, model.threshold));
          end
        end
        else if (rtl_marked[r]) begin
          fail($sformatf("row %0d: erasure-corrected responses but no mark in the map", r));
        end
        applied += entry.count;
        corrected_reads += result1_by_row[r];
        // the reference continues from the bank's entry
        model.map_mem[row] = model.map_encode(entry);
      end
      $display("%s, macro %0d: %0d marks set, %0d count updates dropped, %0d applied, %0d corrected reads",
               what, failed, marked_rows, dropped, applied, corrected_reads);
      if (marks != marked_rows) begin
        fail($sformatf("CNT_MARKS %0d with %0d marked rows", marks, marked_rows));
      end
      if (applied + dropped != corrected_reads) begin
        fail($sformatf("%0d count updates applied and %0d dropped for %0d corrected reads", applied, dropped,
                       corrected_reads));
      end
      if (marked_rows == 0) begin
        fail($sformatf("%s: no mark was set", what));
      end
      model.count_marks = marks;
      loose_marks = 1'b0;
      lopburi_fault_pkg::clear_read_masks();
      reg_write(REG_CNT_DROPPED, 32'h0);
      reg_write(REG_CNT_MARKS, 32'h0);
      model.count_marks = 0;
      reg_write(REG_IRQ_STATUS, 32'hFF);
      model.irq_status = '0;
      check_registers(what);
      for (int r = 0; r < ROWS; r++) begin
        result1_by_row[r] = 0;
        rtl_marked[r] = 1'b0;
      end
    endtask

    task automatic test_failed_macro();
      line_t       l;
      real         gbps;
      longint      elapsed;
      int          failed;
      int          second;
      logic [63:0] mask;
      int          waits;
      logic [7:0]  row;
      int          reads;
      line_t       pair [2];

      fill_sets(0, 16, 1'b1);
      drain();

      failed = random_below(POSITIONS);
      for (int b = 0; b < 8; b++) begin
        mask[8 * b +: 8] = random_symbol();
      end
      lopburi_fault_pkg::fail_macro(failed, mask);
      loose_marks = 1'b1;
      for (int r = 0; r < ROWS; r++) begin
        result1_by_row[r] = 0;
      end

      reads = 5000;
      start_measure();
      for (int i = 0; i < reads; i++) begin
        l = lines[random_below(lines.size())];
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      end
      drain();
      measure_reads = 1'b0;
      report_read_rate($sformatf("failed macro %0d, READ hits", failed), gbps, elapsed);

      loose_map_check(0, 64, failed, "failed macro");

      // Rows that hold a count of 1 in the map get their second correction right after a burst that fills the
      // update buffer, so that their mark changes find it full.
      lines.delete();
      fill_sets(20, 8, 1'b1);
      drain();
      set_threshold(8'd2);
      failed = random_below(POSITIONS);
      for (int r = 80; r < 112; r++) begin
        lopburi_fault_pkg::fail_data_row(failed, 8'(r), {8{random_symbol()}});
      end
      loose_marks = 1'b1;
      for (int w = 0; w < WAYS; w += 2) begin
        send(OP_READ, lines[w].set, lines[w].tag, 1'b0, random_sector(), 10);
      end
      drain();
      for (int s = 1; s < 8; s++) begin
        for (int w = 0; w < WAYS; w += 2) begin
          send(OP_READ, lines[8 * s + w].set, lines[8 * s + w].tag, 1'b0, random_sector(), 0);
        end
      end
      for (int w = 1; w < WAYS; w += 2) begin
        send(OP_READ, lines[w].set, lines[w].tag, 1'b0, random_sector(), 0);
      end
      // more reads behind, so that no map slot frees up before those decisions
      for (int i = 0; i < 8; i++) begin
        send(OP_READ, lines[9 + 2 * i].set, lines[9 + 2 * i].tag, 1'b0, random_sector(), 0);
      end
      drain();
      loose_map_check(80, 32, failed, "marks with a full update buffer");

      // two failed macros in one row of two fresh lines: every codeword is uncorrectable
      lines.delete();
      fill_sets(16, 2, 1'b1);
      drain();
      pair[0] = lines[4];
      pair[1] = lines[5];
      row = model.data_row(pair[0].set, 3'(line_way(pair[0].set, pair[0].tag)));
      if (model.data_row(pair[1].set, 3'(line_way(pair[1].set, pair[1].tag))) != row) begin
        fail("two failed macros: the lines do not share a row");
      end
      failed = random_below(POSITIONS);
      second = (failed + 1 + random_below(POSITIONS - 1)) % POSITIONS;
      lopburi_fault_pkg::fail_data_row(failed, row, {8{random_symbol()}});
      lopburi_fault_pkg::fail_data_row(second, row, {8{random_symbol()}});
      start_measure();
      for (int i = 0; i < 1000; i++) begin
        l = pair[i % 2];
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      end
      drain();
      measure_reads = 1'b0;
      report_read_rate($sformatf("macros %0d and %0d failed in row %0d", failed, second, row), gbps, elapsed);
      if (elapsed > read_hits_returned * (lanes == 2 ? 2 : 1)) begin
        fail($sformatf("two failed macros: %0d READ hits took %0d cycles", read_hits_returned, elapsed));
      end
      lopburi_fault_pkg::clear_read_masks();

      // one failed macro in each way of the row: corrections alternate between two positions
      lopburi_fault_pkg::fail_data_row(failed, row, {32'h0, {4{random_symbol()}}});
      lopburi_fault_pkg::fail_data_row(second, row, {{4{random_symbol()}}, 32'h0});
      start_measure();
      for (int i = 0; i < 1000; i++) begin
        l = pair[i % 2];
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      end
      drain();
      measure_reads = 1'b0;
      report_read_rate($sformatf("macros %0d and %0d failed in the two ways of row %0d", failed, second, row), gbps,
                       elapsed);
      if (elapsed > read_hits_returned * (lanes == 2 ? 2 : 1)) begin
        fail($sformatf("alternating corrections: %0d READ hits took %0d cycles", read_hits_returned, elapsed));
      end
      lopburi_fault_pkg::clear_read_masks();
      map_command_checked(2'd0, row, 5'd0, waits);
      check_registers("two failed macros");
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // mark_visibility: a mark set by the threshold seen by same-row reads 1 to 4 cycles behind

    task automatic test_mark_visibility();
      line_t      a;
      line_t      d;
      line_t      other;
      int         way_a;
      int         way_d;
      logic [7:0] row;
      int         m;
      int         q;
      int         filler;
      int         waits;
      logic [7:0] value;

      fill_sets(0, 8, 1'b1);
      drain();
      set_threshold(8'd3);

      for (int distance = 1; distance <= 4; distance++) begin
        for (filler = 0; filler < 3; filler++) begin
          // two lines of one row
          a = lines[8 * (distance - 1) + 2 * filler];
          d = lines[8 * (distance - 1) + 2 * filler + 1];
          way_a = line_way(a.set, a.tag);
          way_d = line_way(d.set, d.tag);
          row = model.data_row(a.set, 3'(way_a));
          if ((way_a >> 1) != (way_d >> 1)) begin
            fail("mark visibility: lines not in one row");
          end
          other = lines[63 - distance];
          m = random_below(POSITIONS);
          q = (m + 1 + random_below(POSITIONS - 1)) % POSITIONS;

          // the failed symbol in both ways, one more bad symbol in d only
          value = random_symbol();
          lopburi_fault_pkg::read_symbol_error(a.set, 3'(way_a), 0, m, value);
          lopburi_fault_pkg::read_symbol_error(d.set, 3'(way_d), 0, m, random_symbol());
          lopburi_fault_pkg::read_symbol_error(d.set, 3'(way_d), 0, q, random_symbol());

          // counts 1 and 2, then the read that sets the mark, each followed by fillers
          for (int i = 0; i < 3; i++) begin
            send(OP_READ, a.set, a.tag, 1'b0, random_sector(), 0);
            for (int f = 0; f < distance - 1; f++) begin
              case (filler)
                0: send(OP_READ, other.set, other.tag ^ 24'h400000, 1'b0, random_sector(), 0);
                1: send(OP_READ, other.set, other.tag, 1'b0, random_sector(), 0);
                default: send(OP_INVAL, other.set, other.tag ^ 24'h200000, 1'b0, random_sector(), 0);
              endcase
            end
          end
          // d right behind, then again at each distance
          send(OP_READ, d.set, d.tag, 1'b0, random_sector(), 0);
          for (int behind = 1; behind <= 4; behind++) begin
            send(OP_READ, d.set, d.tag, 1'b0, random_sector(), behind - 1);
          end
          drain(4);
          lopburi_fault_pkg::clear_read_masks();
          map_command_checked(2'd0, row, 5'd0, waits);
          map_clear_row(row);
        end
      end

      // count increments seen by reads right behind: threshold 4, reads 1 to 4 apart
      set_threshold(8'd4);
      for (int distance = 1; distance <= 4; distance++) begin
        a = lines[40 + 2 * distance];
        d = lines[40 + 2 * distance + 1];
        way_a = line_way(a.set, a.tag);
        way_d = line_way(d.set, d.tag);
        row = model.data_row(a.set, 3'(way_a));
        m = random_below(POSITIONS);
        q = (m + 1 + random_below(POSITIONS - 1)) % POSITIONS;
        lopburi_fault_pkg::read_symbol_error(a.set, 3'(way_a), 2, m, random_symbol());
        lopburi_fault_pkg::read_symbol_error(d.set, 3'(way_d), 2, m, random_symbol());
        lopburi_fault_pkg::read_symbol_error(d.set, 3'(way_d), 2, q, random_symbol());
        for (int i = 0; i < 4; i++) begin
          send(OP_READ, a.set, a.tag, 1'b0, random_sector(), (i == 0) ? 0 : distance - 1);
          send(OP_READ, d.set, d.tag, 1'b0, random_sector(), 0);
        end
        drain(4);
        lopburi_fault_pkg::clear_read_masks();
        map_command_checked(2'd0, row, 5'd0, waits);
        map_clear_row(row);
      end
      check_registers("mark visibility");
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // latency: every pair of operations at gaps 0 to 3, and write-then-read sequences

    task automatic test_latency();
      line_t      l;
      line_t      k;
      logic [2:0] ops [6];
      logic [23:0] tag;

      exact_latency = 1'b1;
      fill_sets(0, 8, 1'b1);
      drain();
      ops[0] = OP_READ;
      ops[1] = OP_WRITE;
      ops[2] = OP_FILL;
      ops[3] = OP_INVAL;
      ops[4] = 3'd5;
      ops[5] = OP_READ;

      for (int first = 0; first < 6; first++) begin
        for (int second = 0; second < 6; second++) begin
          for (int gap = 0; gap < 4; gap++) begin
            l = lines[random_below(lines.size())];
            k = (random_below(2) == 0) ? l : lines[random_below(lines.size())];
            // the last column reads a line the first command misses
            tag = (first == 5) ? l.tag ^ 24'h100000 : l.tag;
            send(ops[first], l.set, tag, logic'(random32()), random_sector(), 0);
            send(ops[second], k.set, k.tag, logic'(random32()), random_sector(), gap);
            send(OP_READ, l.set, l.tag, 1'b0, random_sector(), random_below(2));
            send(OP_READ, k.set, k.tag, 1'b0, random_sector(), 0);
            drain(2);
            // refill what INVAL or FILL took out
            if (line_way(l.set, l.tag) < 0) begin
              send(OP_FILL, l.set, l.tag, 1'b0, random_sector(), 0);
            end
            if (line_way(k.set, k.tag) < 0) begin
              send(OP_FILL, k.set, k.tag, 1'b0, random_sector(), 0);
            end
            drain(2);
          end
        end
      end

      // WRITE then two READs, and streams of each operation at full rate
      for (int i = 0; i < 64; i++) begin
        l = lines[random_below(lines.size())];
        send(OP_WRITE, l.set, l.tag, 1'b0, random_sector(), 0);
        send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
        send(OP_READ, lines[random_below(lines.size())].set, l.tag, 1'b0, random_sector(), 0);
      end
      drain();
      for (int op = 0; op < 5; op++) begin
        for (int i = 0; i < 48; i++) begin
          l = lines[random_below(lines.size())];
          send(op == 4 ? 3'd7 : 3'(op), l.set, l.tag, 1'b0, random_sector(), 0);
        end
        drain();
        for (int i = 0; i < lines.size(); i++) begin
          if (line_way(lines[i].set, lines[i].tag) < 0) begin
            send(OP_FILL, lines[i].set, lines[i].tag, 1'b0, random_sector(), 0);
          end
        end
        drain();
      end
      for (int i = 0; i < 400; i++) begin
        l = lines[random_below(lines.size())];
        send(3'(random_below(5)), l.set, l.tag, logic'(random32()), random_sector(), 0);
      end
      drain();
      $display("latency histogram:");
      for (int i = 0; i < 32; i++) begin
        if (latency_histogram[i] != 0) begin
          $display("  %0d cycles: %0d responses", i, latency_histogram[i]);
        end
      end
      if (min_latency != 11 + decode_extra_cycles()) begin
        fail($sformatf("shortest latency %0d, expected %0d with no wait", min_latency, 11 + decode_extra_cycles()));
      end
    endtask

    function automatic int decode_extra_cycles();
      return (lanes == 2) ? 1 : 0;
    endfunction

    // -----------------------------------------------------------------------------------------------------------------
    // apb_map: map commands and firmware marks under full-rate READ hits

    task automatic test_apb_map();
      line_t       l;
      logic [7:0]  row;
      int          waits;
      int          worst_waits;
      int          map_commands;
      logic [31:0] data;
      logic        error;
      logic [4:0]  position;
      real         gbps;
      longint      elapsed;
      longint      lost_cycles;
      int          reads;

      fill_sets(0, 16, 1'b1);
      drain();

      // rows under traffic get firmware marks on healthy macros; rows 128 and up see only map commands
      reads = 9000;
      start_measure();
      for (int i = 0; i < reads; i++) begin
        l = lines[random_below(64)];
        send(OP_READ, l.set, l.tag, logic'(random32()), random_sector(), 0);
      end
      worst_waits = 0;
      map_commands = 0;
      clocks(40);
      while (command_queue.size() > 400) begin
        row = (random_below(2) == 0) ? 8'(random_below(32)) : 8'(128 + random_below(128));
        position = 5'(random_below(POSITIONS));
        case (random_below(3))
          0: begin
            apb_access(1'b1, REG_MAP_CMD, {14'b0, 2'd0, 3'b0, 5'd0, row}, 4'hF, data, error, waits);
            void'(model.map_command(2'd0, row, 5'd0));
          end
          1: begin
            apb_access(1'b1, REG_MAP_CMD, {14'b0, 2'd1, 3'b0, position, row}, 4'hF, data, error, waits);
            void'(model.map_command(2'd1, row, position));
          end
          default: begin
            apb_access(1'b1, REG_MAP_CMD, {14'b0, 2'd2, 3'b0, 5'd0, row}, 4'hF, data, error, waits);
            void'(model.map_command(2'd2, row, 5'd0));
          end
        endcase
        map_commands++;
        if (error) begin
          fail($sformatf("MAP_CMD row %0d under traffic: PSLVERR", row));
        end
        if (waits > worst_waits) begin
          worst_waits = waits;
        end
        if (waits > APB_CORE_WAIT_LIMIT) begin
          fail($sformatf("MAP_CMD row %0d under full-rate READs: %0d wait states, limit %0d", row, waits,
                         APB_CORE_WAIT_LIMIT));
        end
        reg_read(REG_MAP_DATA, data);
        if (data !== model.map_register(model.read_map_entry(row))) begin
          fail($sformatf("MAP_DATA row %0d under traffic: %h, expected %h", row, data,
                         model.map_register(model.read_map_entry(row))));
        end
        // an ordinary register read in between
        reg_expect(REG_CTRL, {24'b0, model.threshold}, "CTRL under traffic");
      end
      drain();
      measure_reads = 1'b0;
      report_read_rate("READ hits with map commands", gbps, elapsed);
      // READ hits issue every cycle at four lanes and every other cycle at two
      lost_cycles = elapsed - (read_hits_returned - 1) * (lanes == 2 ? 2 : 1) - 1;
      $display("apb_map: %0d map commands, worst %0d wait states, %0d READ issue cycles lost", map_commands,
               worst_waits, lost_cycles);
      if (map_commands < 20) begin
        fail($sformatf("apb_map: only %0d map commands under traffic", map_commands));
      end
      // A map command may need a bubble to read the entry and one to write it. At two lanes a bubble can push the
      // next READ by a whole two-cycle slot.
      if (lost_cycles > 2 * map_commands * (lanes == 2 ? 2 : 1)) begin
        fail($sformatf("apb_map: %0d READ issue cycles lost for %0d map commands", lost_cycles, map_commands));
      end
      check_registers("apb_map");
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // core_reset: rst_n alone in mid-traffic, with an APB access in flight

    task automatic random_traffic(int count, int set_count);
      line_t l;
      int choice;
      for (int i = 0; i < count; i++) begin
        l = lines[random_below(8 * set_count)];
        choice = random_below(10);
        send((choice < 6) ? OP_READ : (choice < 8) ? OP_WRITE : (choice < 9) ? OP_FILL : OP_INVAL, l.set,
             (choice == 8) ? l.tag ^ 24'h010000 : l.tag, logic'(random32()), random_sector(), random_below(3) == 0);
      end
    endtask

    task automatic test_core_reset();
      logic [31:0] data;
      logic        error;
      int          waits;

      exact_latency = 1'b1;
      reg_write(REG_IRQ_MASK, 32'hFFFF_FFA5);
      reg_expect(REG_IRQ_MASK, 32'h0000_00A5, "IRQ_MASK");
      for (int round = 0; round < 2; round++) begin
        fill_sets(0, 4, 1'b1);
        set_threshold(8'd7);
        drain();
        random_traffic(600, 4);
        clocks(150);

        // The reset asserts once the access is under way, before its answer can be back.
        fork
          begin
            if (round == 0) begin
              apb_access(1'b1, REG_CTRL, 32'h0000_0033, 4'hF, flight_data, flight_error, flight_waits);
            end
            else begin
              apb_access(1'b0, REG_CNT_TAG_CORRECTED, '0, 4'h0, flight_data, flight_error, flight_waits);
            end
          end
          begin
            @(posedge pclk);
            @(posedge pclk);
            core_reset_pulse(12 + 7 * round);
          end
        join
        $display("core reset %0d: access in flight ended with pslverr %b after %0d wait states", round, flight_error,
                 flight_waits);
        if (!flight_error || flight_data !== 0) begin
          fail($sformatf("access in flight at the core reset: pslverr %b data %h, expected an error and 0",
                         flight_error, flight_data));
        end

        // during the sweep: core-bound requests fail at once, the pclk registers answer
        clocks(40);
        apb_access(1'b0, REG_CTRL, '0, 4'h0, data, error, waits);
        if (!error || data !== 0 || waits != 0) begin
          fail($sformatf("CTRL read during the init sweep: pslverr %b data %h, %0d wait states", error, data, waits));
        end
        apb_access(1'b1, REG_CNT_CORRECTED, 32'h0, 4'hF, data, error, waits);
        if (!error || waits != 0) begin
          fail($sformatf("counter write during the init sweep: pslverr %b, %0d wait states", error, waits));
        end
        apb_access(1'b1, REG_MAP_CMD, {14'b0, 2'd1, 3'b0, 5'd3, 8'd9}, 4'hF, data, error, waits);
        if (!error || waits != 0) begin
          fail($sformatf("MAP_CMD during the init sweep: pslverr %b, %0d wait states", error, waits));
        end
        apb_access(1'b0, REG_IRQ_MASK, '0, 4'h0, data, error, waits);
        if (error || waits != 0 || data !== 32'hA5) begin
          fail($sformatf("IRQ_MASK during core reset: pslverr %b, %0d waits, %h", error, waits, data));
        end

        // round 1 resets again in the middle of the sweep
        if (round == 1) begin
          clocks(60);
          core_reset_pulse(4);
          clocks(100);
        end

        // The driver still presents its command, so the first one goes in at the first edge of cmd_ready.
        wait_core_ready();
        $display("core reset %0d: cmd_ready %0d cycles after release", round, init_cycles_seen);

        // the pclk side sees the end of the sweep within three of its cycles; the first access then is served
        repeat (3) @(posedge pclk);
        apb_access(1'b0, REG_CTRL, '0, 4'h0, data, error, waits);
        if (error || data !== 32'd16) begin
          fail($sformatf("first CTRL read after core reset: pslverr %b data %h, expected 16", error, data));
        end
        check_read_waits(REG_CTRL, waits);
        drain();
        check_registers($sformatf("core reset %0d", round));
        // the MAP_CMD refused during the sweep left row 9 clear
        map_command_checked(2'd0, 8'd9, 5'd0, waits);
        check_irq(8'hA5, model.irq_status, "irq after core reset");
        lines.delete();
      end

      plru_sweep();
      scan_check();
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // apb_reset: presetn alone in mid-traffic, the core goes on

    task automatic test_apb_reset();
      line_t       l;
      int          way;
      logic [31:0] data;
      logic        error;
      int          waits;
      longint      accepted_before;
      longint      responses_before;
      logic        saw_ready;

      exact_latency = 1'b1;
      fill_sets(0, 4, 1'b1);
      drain();
      set_threshold(8'd9);
      // one correction, so that counters and status are not zero
      l = lines[5];
      way = line_way(l.set, l.tag);
      lopburi_fault_pkg::read_symbol_error(l.set, 3'(way), 1, 7, 8'h3C);
      send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
      drain();
      lopburi_fault_pkg::clear_read_masks();
      reg_write(REG_IRQ_MASK, 32'hFF);
      check_irq(8'hFF, model.irq_status, "irq before APB reset");

      for (int round = 0; round < 4; round++) begin
        if (round != 2) begin
          random_traffic(1500, 4);
        end
        else begin
          // READ hits at full rate, so that the map command waits for its bubble
          for (int i = 0; i < 1500; i++) begin
            l = lines[random_below(32)];
            send(OP_READ, l.set, l.tag, 1'b0, random_sector(), 0);
          end
        end
        clocks(100);
        accepted_before = accepted_count;
        responses_before = response_count;

        if (round == 0) begin
          // a CTRL write in flight is abandoned; it writes the value CTRL holds, so either outcome leaves 9
          fork
            apb_access(1'b1, REG_CTRL, 32'd9, 4'hF, flight_data, flight_error, flight_waits);
            begin
              @(posedge pclk);
              @(posedge pclk);
              presetn_drive = 1'b0;
              repeat (3) @(posedge pclk);
              presetn_drive = 1'b1;
            end
          join
          // an access in the first cycle after the release waits for the handshake to settle
          apb_access(1'b0, REG_CTRL, '0, 4'h0, data, error, waits, 1'b1);
          $display("APB reset: first CTRL read after the release took %0d wait states", waits);
          if (error || data !== 32'd9) begin
            fail($sformatf("first CTRL read after APB reset: pslverr %b data %h, expected 9", error, data));
          end
          if (period_ps == 909 && (waits < APB_SETTLE_WAITS - 4 || waits > APB_SETTLE_WAITS + 4)) begin
            fail($sformatf("first CTRL read after APB reset: %0d wait states, expected about %0d", waits,
                           APB_SETTLE_WAITS));
          end
        end
        else if (round == 3) begin
          // the pclk registers answer at once while the handshake settles
          @(posedge pclk);
          presetn_drive = 1'b0;
          repeat (3) @(posedge pclk);
          presetn_drive = 1'b1;
          // the synchronised reset releases two edges after presetn
          @(posedge presetn);
          repeat (2) @(posedge pclk);
          apb_access(1'b0, REG_ID, '0, 4'h0, data, error, waits);
          if (error || waits != 0 || data !== {16'h4C42, 8'h01, 4'h0, 4'(lanes)}) begin
            fail($sformatf("ID read while the handshake settles: pslverr %b, %0d waits, %h", error, waits, data));
          end
          apb_access(1'b1, REG_IRQ_MASK, 32'h0000_0011, 4'hF, data, error, waits);
          if (error || waits != 0) begin
            fail($sformatf("IRQ_MASK write while the handshake settles: pslverr %b, %0d waits", error, waits));
          end
          apb_access(1'b0, REG_IRQ_MASK, '0, 4'h0, data, error, waits);
          if (error || waits != 0 || data !== 32'h11) begin
            fail($sformatf("IRQ_MASK read while the handshake settles: pslverr %b, %0d waits, %h", error, waits,
                           data));
          end
          // a core-bound read then waits for the rest of the settling time and completes normally
          apb_access(1'b0, REG_CTRL, '0, 4'h0, data, error, waits);
          $display("APB reset: CTRL read right after the pclk registers took %0d wait states", waits);
          if (error || data !== 32'd9 || waits <= APB_READ_WAITS_MAX) begin
            fail($sformatf("CTRL read while the handshake settles: pslverr %b data %h, expected 9, %0d waits", error,
                           data, waits));
          end
          reg_write(REG_IRQ_MASK, 32'h0);
        end
        else if (round == 2) begin
          // A mark command set up just as the reset falls reaches the core before the synchronised reset and is
          // still waiting for its bubble when the APB side goes down. Whether it took effect then, it takes effect
          // again after the release, so the row ends marked.
          @(posedge pclk);
          presetn_drive = 1'b0;
          @(posedge pclk);
          apb_psel_drive = 1'b1;
          apb_penable_drive = 1'b0;
          apb_pwrite_drive = 1'b1;
          apb_paddr_drive = REG_MAP_CMD;
          apb_pwdata_drive = {14'b0, 2'd1, 3'b0, 5'd13, 8'd201};
          apb_pstrb_drive = 4'hF;
          @(posedge pclk);
          apb_penable_drive = 1'b1;
          saw_ready = 1'b0;
          repeat (6) begin
            @(posedge pclk);
            if (apb_pready !== 1'b0) begin
              saw_ready = 1'b1;
            end
          end
          if (saw_ready) begin
            fail("apb_pready high during the APB reset");
          end
          presetn_drive = 1'b1;
          waits = 0;
          forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1 || waits > APB_WAIT_LIMIT) begin
              break;
            end
            waits++;
          end
          error = apb_pslverr;
          apb_idle_values();
          if (error || waits > APB_WAIT_LIMIT) begin
            fail($sformatf("MAP_CMD held through the APB reset: pslverr %b after %0d waits", error, waits));
          end
          void'(model.map_command(2'd1, 8'd201, 5'd13));
          reg_expect(REG_MAP_DATA, model.map_register(model.read_map_entry(8'd201)), "MAP_DATA after the APB reset");
        end
        else begin
          // a read that starts with the reset: apb_pready stays low, then it completes normally after the release
          @(posedge pclk);
          apb_psel_drive = 1'b1;
          apb_penable_drive = 1'b0;
          apb_pwrite_drive = 1'b0;
          apb_paddr_drive = REG_CNT_CORRECTED;
          presetn_drive = 1'b0;
          @(posedge pclk);
          apb_penable_drive = 1'b1;
          saw_ready = 1'b0;
          repeat (6) begin
            @(posedge pclk);
            if (apb_pready !== 1'b0) begin
              saw_ready = 1'b1;
            end
          end
          if (saw_ready) begin
            fail("apb_pready high during the APB reset");
          end
          presetn_drive = 1'b1;
          waits = 0;
          forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1 || waits > APB_WAIT_LIMIT) begin
              break;
            end
            waits++;
          end
          data = apb_prdata;
          error = apb_pslverr;
          apb_idle_values();
          if (error || data !== 32'(model.count_corrected)) begin
            fail($sformatf("read held through the APB reset: pslverr %b data %h, expected %h after %0d waits", error,
                           data, 32'(model.count_corrected), waits));
          end
        end
        if (accepted_count == accepted_before || response_count == responses_before) begin
          fail("the core stopped while the APB side was in reset");
        end
        reg_expect(REG_IRQ_MASK, 32'h0, "IRQ_MASK after APB reset");
        check_irq(8'h00, model.irq_status, "irq after APB reset");
        drain();
        check_registers($sformatf("APB reset %0d", round));
        reg_write(REG_IRQ_MASK, 32'hFF);
        check_irq(8'hFF, model.irq_status, "irq with the mask set again");
      end
    endtask

    task automatic read_lanes();
      logic [31:0] id;
      int waits;
      logic error;
      apb_access(1'b0, REG_ID, '0, 4'h0, id, error, waits);
      if (error || waits != 0) begin
        fail($sformatf("ID read: pslverr %b, %0d wait states (none expected)", error, waits));
      end
      if (id[31:4] !== 28'h4C42010) begin
        fail($sformatf("ID %h: expected 4C42010x", id));
      end
      lanes = id[3:0];
      if (lanes != 2 && lanes != 4) begin
        fail($sformatf("ID LANES field %0d", lanes));
      end
    endtask

    function automatic void finish_run();
      $display("FIGURE hit_latency_cycles %0d", max_latency);
      $display("FIGURE cycles %0d", cycle);
      $display("responses %0d, accepted %0d, dropped by reset %0d, latency %0d..%0d", response_count, accepted_count,
               flushed_count, min_latency, max_latency);
      if (response_count + flushed_count != accepted_count || expected_queue.size() != 0) begin
        fail($sformatf("%0d responses for %0d accepted commands (%0d dropped by reset)", response_count,
                       accepted_count, flushed_count));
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

  endclass

  lopburi_ref_bank model;
  lopburi_bench    env;

  // ---------------------------------------------------------------------------------------------------------------
  // clocks

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // APB clock with its own phase
  initial begin
    pclk = 1'b0;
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

  // pins set by the bench procedures
  always @(negedge clk) begin
    rst_n = rst_n_drive;
  end

  always @(negedge pclk) begin
    presetn = presetn_drive;
    apb_psel = apb_psel_drive;
    apb_penable = apb_penable_drive;
    apb_pwrite = apb_pwrite_drive;
    apb_paddr = apb_paddr_drive;
    apb_pwdata = apb_pwdata_drive;
    apb_pstrb = apb_pstrb_drive;
    apb_pprot = apb_pprot_drive;
  end

  always @(negedge clk) begin
    if (accepted_flag) begin
      accepted_flag = 1'b0;
      presenting = 1'b0;
    end
    if (!presenting) begin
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
          command_queue.pop_front();
          cmd_valid = 1'b1;
          presenting = 1'b1;
        end
      end
      else begin
        cmd_valid = 1'b0;
      end
      if (!presenting) begin
        // junk on an idle link
        cmd_data = {env.random32(), env.random32()};
        cmd_fill[31:0] = env.random32();
        cmd_fill[511:480] = env.random32();
      end
    end
  end

  always @(posedge clk) begin
    expected_t e;
    response_t seen;
    int latency;
    logic match;

    // Commands taken during a scan shift bypass the reference, and no output is judged until it ends.
    if (judge_outputs && scan_window) begin
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        scan_accepted++;
        accepted_flag = 1'b1;
      end
    end
    else if (judge_outputs) begin
      if ($isunknown({cmd_ready, rsp_valid})) begin
        env.fail($sformatf("cmd_ready=%b rsp_valid=%b unknown", cmd_ready, rsp_valid));
      end
      if (core_quiet) begin
        if (rsp_valid !== 1'b0) begin
          env.fail($sformatf("rsp_valid=%b during core reset or init", rsp_valid));
        end
        if (cmd_ready !== 1'b0) begin
          if (!core_released) begin
            env.fail("cmd_ready high with the core in reset");
          end
          // end of the init sweep; wait_core_ready checks when
          core_quiet = 1'b0;
          first_edge_valid = cmd_valid;
          ready_edge_cycle = cycle;
        end
      end

      // response
      if (rsp_valid === 1'b1) begin
        seen = env.from_port(rsp_status, rsp_data);
        if (expected_queue.size() == 0) begin
          env.fail($sformatf("response with none expected: %s", env.describe(seen)));
        end
        else begin
          e = expected_queue.pop_front();
          response_count++;
          latency = int'(cycle - e.accept_cycle);
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency < min_latency) begin
            min_latency = latency;
          end
          latency_histogram[(latency < 31) ? latency : 31]++;
          if (latency > LATENCY_LIMIT) begin
            env.fail($sformatf("latency %0d > %0d for %s", latency, LATENCY_LIMIT, env.describe(e.response)));
          end
          else if (latency < 11 + ((lanes == 2) ? 1 : 0)) begin
            env.fail($sformatf("latency %0d below the fixed latency for %s", latency, env.describe(e.response)));
          end
          else if ((exact_latency || lanes == 2) && latency != e.latency) begin
            env.fail($sformatf("latency %0d, the issue slots give %0d, for %s", latency, e.latency,
                           env.describe(e.response)));
          end
          if (loose_marks) begin
            match = env.loose_match(seen, e.response);
          end
          else begin
            match = (model.status_word(seen) == model.status_word(e.response)) && (seen.data == e.response.data);
          end
          if (!match) begin
            env.fail($sformatf("response mismatch\n    seen     %s\n    expected %s%s", env.describe(seen),
                           env.describe(e.response),
                           (seen.data != e.response.data) ? "\n    data differs" : ""));
          end
          if (e.response.op == OP_READ && e.response.data_valid) begin
            for (int k = 0; k < CODEWORDS; k++) begin
              if (seen.result[2 * k +: 2] == RESULT_CORRECTED) begin
                result1_by_row[e.response.row]++;
                break;
              end
            end
            if (measure_reads) begin
              read_hits_returned++;
              if (first_read_cycle < 0) begin
                first_read_cycle = cycle;
              end
              last_read_cycle = cycle;
            end
          end
        end
      end

      // acceptance
      if (cmd_ready === 1'b1) begin
        if (lanes == 2 && last_ready_cycle == cycle - 1) begin
          env.fail("cmd_ready high in two consecutive cycles at two lanes");
        end
        last_ready_cycle = cycle;
      end
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        e.response = model.execute(cmd_data, cmd_fill);
        e.accept_cycle = cycle;
        e.latency = env.predicted_latency(cmd_data[2:0], cycle);
        if (exact_latency && e.latency > LATENCY_LIMIT) begin
          env.fail($sformatf("cmd_ready high for a command that cannot issue within one cycle (op %0d)",
                         cmd_data[2:0]));
        end
        expected_queue.push_back(e);
        accepted_count++;
        accepted_flag = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // main

  initial begin
    model = new();
    env = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h1000_0000_0001);
    for (int r = 0; r < ROWS; r++) begin
      rtl_marked[r] = 1'b0;
      result1_by_row[r] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      latency_histogram[i] = 0;
    end
    lopburi_fault_pkg::clear_all();
    if (model.self_test() != 0) begin
      env.fail("the reference disagrees with the specification's examples");
    end
    $display("lopburi_tb: test %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    env.power_on_reset();
    env.read_lanes();

    case (test_name)
      "workload":        env.test_workload();
      "mixed":           env.test_mixed();
      "errors":          env.test_errors();
      "failed_macro":    env.test_failed_macro();
      "mark_visibility": env.test_mark_visibility();
      "latency":         env.test_latency();
      "apb_map":         env.test_apb_map();
      "core_reset":      env.test_core_reset();
      "apb_reset":       env.test_apb_reset();
      default:           env.fail($sformatf("unknown test %s", test_name));
    endcase

    env.drain(16);
    env.finish_run();
  end

  // watchdog
  initial begin
    #400_000;
    env.fail("watchdog: run did not finish in 400 us of simulated time");
    env.finish_run();
  end

endmodule
