`timescale 1ns / 1ps

// Directed tests of lopburi_bank for map commands against buffered updates and tag rows rewritten around a bad entry
module lopburi_cover_tb;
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
  localparam int LATENCY_TWO_LANES = 12;
  localparam int LATENCY_LIMIT = 12;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int APB_CORE_WAIT_LIMIT = 8;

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
  logic [23:0]  scan_in = 24'h0;
  logic [23:0]  scan_out;

  // Bench procedures set these and processes copy them to the pins at falling edges, as in the main bench.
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

  string       test_name;
  int          seed;
  real         period_ns;
  int          period_ps;
  logic        clocks_on = 1'b0;
  longint      cycle = 0;
  int          errors = 0;
  int          lanes = 2;
  logic [63:0] random_state;

  // command queue
  typedef struct {
    logic [39:0]  data;
    logic [511:0] fill;
    int           gap;
  } command_t;

  command_t   command_queue [$];
  logic       presenting = 1'b0;
  logic       accepted_flag = 1'b0;
  int         idle_left = 0;
  logic       gap_taken = 1'b0;
  logic [5:0] next_id = '0;

  // expected responses
  typedef struct {
    response_t response;
    longint    accept_cycle;
  } expected_t;

  expected_t expected_queue [$];
  longint    accepted_count = 0;
  longint    response_count = 0;
  longint    last_ready_cycle = -10;
  logic      judge_outputs = 1'b0;
  logic      core_quiet = 1'b0;
  longint    core_release_cycle = 0;
  longint    ready_edge_cycle = 0;

  typedef struct {
    logic [5:0]  set;
    logic [23:0] tag;
  } line_t;

  line_t lines [$];

  // last response seen for each id, for checks that do not go through the reference
  response_t seen_by_id [logic [5:0]];

  // ---------------------------------------------------------------------------------------------------------------
  // bench procedures

  class lopburi_cover_bench;

    function automatic void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR [%0d ns, cycle %0d] %s", int'($realtime), cycle, message);
      end
    endfunction

    // xorshift, as in the main bench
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
      value = random32();
      while (value == 0) begin
        value = random32();
      end
      return value;
    endfunction

    function automatic void send(logic [2:0] op, logic [5:0] set, logic [23:0] tag, logic attr, logic [511:0] fill,
                                 int gap);
      command_t c;
      c.data = {attr, tag, set, next_id, op};
      c.fill = fill;
      c.gap = gap;
      next_id = next_id + 6'd1;
      command_queue.push_back(c);
    endfunction

    function automatic logic [5:0] send_tracked(logic [2:0] op, logic [5:0] set, logic [23:0] tag, logic attr,
                                                logic [511:0] fill, int gap);
      logic [5:0] id;
      id = next_id;
      seen_by_id.delete(id);
      send(op, set, tag, attr, fill, gap);
      return id;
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

    // -------------------------------------------------------------------------------------------------------------
    // waits

    task automatic clocks(int count);
      repeat (count) @(posedge clk);
    endtask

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

    // -------------------------------------------------------------------------------------------------------------
    // APB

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
                              output int waits);
      @(posedge pclk);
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
          fail($sformatf("APB %h: no pready after %0d wait states", address, waits));
          break;
        end
      end
      apb_idle_values();
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      int waits;
      apb_access(1'b0, address, '0, 4'h0, data, error, waits);
      if (error) begin
        fail($sformatf("APB read %h: unexpected PSLVERR", address));
      end
      if (waits > APB_CORE_WAIT_LIMIT) begin
        fail($sformatf("APB read %h: %0d wait states, limit %0d", address, waits, APB_CORE_WAIT_LIMIT));
      end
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
      if (waits > APB_CORE_WAIT_LIMIT) begin
        fail($sformatf("APB write %h: %0d wait states, limit %0d", address, waits, APB_CORE_WAIT_LIMIT));
      end
    endtask

    // MAP_CMD, then MAP_DATA against the entry given
    task automatic map_command(input logic [1:0] op, input logic [7:0] row, input logic [4:0] position,
                               input map_entry_t want, input string what);
      logic [31:0] unused;
      logic error;
      int waits;
      apb_access(1'b1, REG_MAP_CMD, {14'b0, op, 3'b0, position, row}, 4'hF, unused, error, waits);
      if (error) begin
        fail($sformatf("%s: MAP_CMD op %0d row %0d: unexpected PSLVERR", what, op, row));
      end
      if (waits > APB_CORE_WAIT_LIMIT) begin
        fail($sformatf("%s: MAP_CMD op %0d row %0d took %0d wait states, limit %0d", what, op, row, waits,
                       APB_CORE_WAIT_LIMIT));
      end
      reg_expect(REG_MAP_DATA, model.map_register(want), $sformatf("%s: MAP_DATA after op %0d row %0d", what, op,
                                                                   row));
    endtask

    // every register the reference predicts, with the core idle and no update dropped
    task automatic check_registers(input string where);
      drain(8);
      reg_expect(REG_CTRL, {24'b0, model.threshold}, {where, " CTRL"});
      reg_expect(REG_IRQ_STATUS, {24'b0, model.irq_status}, {where, " IRQ_STATUS"});
      reg_expect(REG_CNT_DROPPED, 32'h0, {where, " CNT_DROPPED"});
      reg_expect(REG_CNT_MARKS, 32'(model.count_marks), {where, " CNT_MARKS"});
      reg_expect(REG_CNT_CORRECTED, 32'(model.count_corrected), {where, " CNT_CORRECTED"});
      reg_expect(REG_CNT_UNCORRECTABLE, 32'(model.count_uncorrectable), {where, " CNT_UNCORRECTABLE"});
      reg_expect(REG_CNT_TAG_CORRECTED, 32'(model.count_tag_corrected), {where, " CNT_TAG_CORRECTED"});
      reg_expect(REG_CNT_TAG_UNCORRECTABLE, 32'(model.count_tag_uncorrectable), {where, " CNT_TAG_UNCORRECTABLE"});
      reg_expect(REG_FIRST_INFO, model.first_info, {where, " FIRST_ERR_INFO"});
      reg_expect(REG_FIRST_SYNDROME, model.first_syndrome, {where, " FIRST_ERR_SYNDROME"});
      reg_expect(REG_LAST_INFO, model.last_info, {where, " LAST_ERR_INFO"});
      reg_expect(REG_LAST_SYNDROME, model.last_syndrome, {where, " LAST_ERR_SYNDROME"});
    endtask

    task automatic set_threshold(logic [7:0] value);
      drain(4);
      reg_write(REG_CTRL, {random32() & 32'hFFFF_FF00 | 32'(value)});
      model.threshold = value;
    endtask

    // -------------------------------------------------------------------------------------------------------------
    // reset

    task automatic power_on_reset();
      int waited;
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
      waited = 0;
      while (core_quiet && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (core_quiet) begin
        fail("cmd_ready never rose after reset");
      end
      else if (ready_edge_cycle - core_release_cycle < INIT_CYCLES) begin
        fail($sformatf("cmd_ready rose %0d cycles after reset release, before the sweep could end",
                       ready_edge_cycle - core_release_cycle));
      end
      // the pclk side sees the end of the sweep a few of its cycles later
      repeat (4) @(posedge pclk);
    endtask

    task automatic read_lanes();
      logic [31:0] id;
      logic error;
      int waits;
      apb_access(1'b0, REG_ID, '0, 4'h0, id, error, waits);
      if (error || waits != 0 || id[31:4] !== 28'h4C42010) begin
        fail($sformatf("ID read: pslverr %b, %0d waits, %h", error, waits, id));
      end
      lanes = id[3:0];
      if (lanes != 2 && lanes != 4) begin
        fail($sformatf("ID LANES field %0d", lanes));
        lanes = 2;
      end
    endtask

    // -------------------------------------------------------------------------------------------------------------
    // map_contention

    // Two lines that share a data row, each with one bad symbol at its own position. Reads of the two alternate,
    // so every read moves cand_pos and writes a new count of 1. MAP_CMD set or clear commands then compete with
    // these counts for the map port, first for rows with no traffic and then for the read row itself. A set or
    // clear of the read row gives the same entry and the same responses whichever reads it lands between, so the
    // reference stays exact.
    task automatic test_map_contention();
      logic [5:0]  filled [2];
      line_t       l;
      line_t       a;
      line_t       b;
      int          way_a;
      int          way_b;
      logic [7:0]  row;
      int          p;
      int          q;
      int          m;
      int          reads;
      int          commands;
      int          choice;
      logic [7:0]  other_row;
      logic [4:0]  position;
      map_entry_t  want;
      logic [1:0]  op;

      // two full sets
      filled[0] = 6'(random_below(SETS));
      filled[1] = 6'((filled[0] + 1 + random_below(SETS - 1)) % SETS);
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          l.set = filled[s];
          l.tag = {random32()} & 24'hFFFFF0 | w[3:0];
          send(OP_FILL, l.set, l.tag, logic'(random32()), random_sector(), 0);
          lines.push_back(l);
        end
      end
      drain();
      set_threshold(8'd2);

      // the pair of ways in one row
      a = lines[8 * random_below(2) + 2 * random_below(4)];
      way_a = line_way(a.set, a.tag);
      b = a;
      for (int i = 0; i < lines.size(); i++) begin
        if (lines[i].set == a.set && line_way(lines[i].set, lines[i].tag) == (way_a ^ 1)) begin
          b = lines[i];
        end
      end
      way_b = line_way(b.set, b.tag);
      row = model.data_row(a.set, 3'(way_a));
      if (way_a < 0 || way_b != (way_a ^ 1) || model.data_row(b.set, 3'(way_b)) != row) begin
        fail($sformatf("map contention: no two lines in one row (ways %0d and %0d)", way_a, way_b));
        return;
      end
      p = random_below(POSITIONS);
      q = (p + 1 + random_below(POSITIONS - 1)) % POSITIONS;
      lopburi_fault_pkg::read_symbol_error(a.set, 3'(way_a), random_below(CODEWORDS), p, random_symbol());
      lopburi_fault_pkg::read_symbol_error(b.set, 3'(way_b), random_below(CODEWORDS), q, random_symbol());
      $display("map contention: row %0d, ways %0d and %0d, bad symbols at %0d and %0d", row, way_a, way_b, p, q);

      for (int phase = 0; phase < 2; phase++) begin
        // alternating READ hits at full rate, every other slot at four lanes too
        reads = 1600;
        for (int i = 0; i < reads; i++) begin
          send(OP_READ, (i % 2 == 0) ? a.set : b.set, (i % 2 == 0) ? a.tag : b.tag, logic'(random32()),
               random_sector(), (lanes == 4) ? 1 : 0);
        end
        clocks(40);
        commands = 0;
        while (command_queue.size() > 200) begin
          choice = random_below(3);
          if (phase == 0) begin
            // rows with no traffic
            other_row = 8'(random_below(ROWS));
            while (other_row == row) begin
              other_row = 8'(random_below(ROWS));
            end
            position = 5'(random_below(POSITIONS));
            op = (choice == 0) ? 2'd1 : (choice == 1) ? 2'd2 : 2'd0;
            want = model.map_command(op, other_row, position);
            map_command(op, other_row, position, want, "other row under traffic");
          end
          else begin
            // the read row, away from both bad positions so that every read still gives result 1
            m = random_below(POSITIONS);
            while (m == p || m == q) begin
              m = random_below(POSITIONS);
            end
            op = (choice == 0) ? 2'd2 : 2'd1;
            want = model.map_command(op, row, 5'(m));
            if (op == 2'd1 && want.count != 8'd1) begin
              fail($sformatf("map contention: reference count %0d before a mark, expected 1", want.count));
            end
            map_command(op, row, 5'(m), want, "read row under traffic");
          end
          commands++;
        end
        drain();
        if (commands < 10) begin
          fail($sformatf("map contention phase %0d: only %0d map commands under traffic", phase, commands));
        end
        $display("map contention phase %0d: %0d map commands under %0d READ hits", phase, commands, reads);

        // the read row settles to the last read's count, or keeps its mark
        want = model.read_map_entry(row);
        map_command(2'd0, row, 5'd0, want, "read row after traffic");
        check_registers($sformatf("map contention phase %0d", phase));
      end
      lopburi_fault_pkg::clear_read_masks();
      if (!model.irq_status[IRQ_MARKED_ROW_ERROR]) begin
        fail("map contention: no read of the row decoded under a firmware mark");
      end
    endtask

    // -------------------------------------------------------------------------------------------------------------
    // tag_write_back

    // Fields of one response against values worked out from the specification alone, so that an error shared by
    // the reference and the design still shows.
    function automatic void expect_lookup(logic [5:0] id, logic hit, int way, logic valid, logic dirty,
                                          logic data_valid, logic [23:0] victim_tag, logic [1:0] tag_ecc,
                                          string what);
      response_t r;
      if (!seen_by_id.exists(id)) begin
        fail($sformatf("%s: no response for id %0d", what, id));
        return;
      end
      r = seen_by_id[id];
      if (r.hit !== hit || r.way !== 3'(way) || r.valid !== valid || r.dirty !== dirty || r.data_valid !== data_valid
          || r.victim_tag !== victim_tag || r.tag_ecc !== tag_ecc) begin
        fail($sformatf("%s: %s, expected hit=%0d way=%0d valid=%0d dirty=%0d dv=%0d tag_ecc=%0d victim=%h", what,
                       describe(r), hit, way, valid, dirty, data_valid, tag_ecc, victim_tag));
      end
    endfunction

    function automatic void expect_data(logic [5:0] id, logic [511:0] sector, string what);
      response_t r;
      if (!seen_by_id.exists(id)) begin
        return;
      end
      r = seen_by_id[id];
      if (r.result !== 8'h00 || r.data !== sector) begin
        fail($sformatf("%s: result %b, data %s the sector stored", what, r.result,
                       (r.data === sector) ? "equals" : "differs from"));
      end
    endfunction

    function automatic logic [23:0] fresh_tag(logic [23:0] tags [WAYS], int way);
      logic [23:0] tag;
      logic        taken;
      do begin
        tag = (random32() & 24'hFFFFF8) | 24'(way);
        taken = 1'b0;
        for (int w = 0; w < WAYS; w++) begin
          taken = taken | (tags[w] == tag);
        end
      end while (taken);
      return tag;
    endfunction

    // A stored double-bit error in one way of a full set, then a WRITE hit, a FILL hit and an INVAL hit on other
    // ways of the set. Each of them rewrites the tag row, and the bad entry must be written back as it was read, so
    // every later lookup still reports tag_ecc = 2 and counts in CNT_TAG_UNCORRECTABLE. The first READ behind each
    // writer takes the row by bypass and the next one reads the macro. A FILL of a new tag then takes the way left
    // invalid by the INVAL, which is below the bad way. The last FILL finds the bad way as the lowest invalid way,
    // replaces it and ends the errors of the set.
    task automatic test_tag_write_back();
      logic [5:0]   set;
      logic [23:0]  tags [WAYS];
      logic [511:0] sectors [WAYS];
      logic         dirty [WAYS];
      int           ways [3];
      int           bad_way;
      int           way;
      int           bit_a;
      int           bit_b;
      int           lookups;
      logic [5:0]   id;
      logic [5:0]   bad_id;
      logic [5:0]   own_id;
      logic         attr;
      logic         old_dirty;
      logic [511:0] old_sector;
      logic [23:0]  old_tag;
      string        what;

      // a full set, way w holding tags[w]
      set = 6'(random_below(SETS));
      for (int w = 0; w < WAYS; w++) begin
        tags[w] = '0;
      end
      for (int w = 0; w < WAYS; w++) begin
        tags[w] = fresh_tag(tags, w);
        sectors[w] = random_sector();
        dirty[w] = logic'(random32());
        id = send_tracked(OP_FILL, set, tags[w], dirty[w], sectors[w], 0);
        drain(2);
        expect_lookup(id, 1'b0, w, 1'b0, 1'b0, 1'b0, 24'h0, 2'd0, $sformatf("FILL of way %0d", w));
      end
      reg_expect(REG_CNT_TAG_UNCORRECTABLE, 32'h0, "tag write-back, before the error");

      // the bad way, then the ways of the WRITE, the FILL and the INVAL, the last one below the bad way
      bad_way = 2 + random_below(5);
      ways[2] = random_below(bad_way);
      ways[0] = random_below(WAYS);
      while (ways[0] == bad_way || ways[0] == ways[2]) begin
        ways[0] = random_below(WAYS);
      end
      ways[1] = random_below(WAYS);
      while (ways[1] == bad_way || ways[1] == ways[2] || ways[1] == ways[0]) begin
        ways[1] = random_below(WAYS);
      end
      bit_a = random_below(32);
      bit_b = (bit_a + 1 + random_below(31)) % 32;
      $display("tag write-back: set %0d, bad way %0d (bits %0d and %0d), WRITE way %0d, FILL way %0d, INVAL way %0d",
               set, bad_way, bit_a, bit_b, ways[0], ways[1], ways[2]);

      // stored upset, mirrored into the reference
      lopburi_fault_pkg::upset_tag_bit(set, 32 * bad_way + bit_a);
      lopburi_fault_pkg::upset_tag_bit(set, 32 * bad_way + bit_b);
      model.tag_mem[set][bad_way][bit_a] = ~model.tag_mem[set][bad_way][bit_a];
      model.tag_mem[set][bad_way][bit_b] = ~model.tag_mem[set][bad_way][bit_b];
      lookups = 0;

      id = send_tracked(OP_READ, set, tags[bad_way], 1'b0, random_sector(), 0);
      lookups++;
      drain(2);
      expect_lookup(id, 1'b0, 0, 1'b0, 1'b0, 1'b0, 24'h0, 2'd2, "READ of the bad way before any write");

      // WRITE hit, FILL hit, INVAL hit, then a FILL of a new tag into the invalidated way
      for (int step = 0; step < 4; step++) begin
        way = ways[(step == 3) ? 2 : step];
        old_dirty = dirty[way];
        old_sector = sectors[way];
        old_tag = tags[way];
        attr = logic'(random32());
        case (step)
          0: begin
            what = "WRITE hit";
            sectors[way] = random_sector();
            dirty[way] = 1'b1;
            id = send_tracked(OP_WRITE, set, tags[way], attr, sectors[way], 0);
          end
          1: begin
            what = "FILL hit";
            sectors[way] = random_sector();
            dirty[way] = attr;
            id = send_tracked(OP_FILL, set, tags[way], attr, sectors[way], 0);
          end
          2: begin
            what = "INVAL hit";
            dirty[way] = 1'b0;
            id = send_tracked(OP_INVAL, set, tags[way], attr, random_sector(), 0);
          end
          default: begin
            what = "FILL of a new tag";
            tags[way] = fresh_tag(tags, way);
            sectors[way] = random_sector();
            dirty[way] = attr;
            id = send_tracked(OP_FILL, set, tags[way], attr, sectors[way], 0);
          end
        endcase
        lookups++;

        // The READ right behind the writer takes the row by bypass. The order alternates so that both ways are
        // seen that way, and a second pair after a gap reads the macro.
        for (int pass = 0; pass < 2; pass++) begin
          if ((step + pass) % 2 == 0) begin
            bad_id = send_tracked(OP_READ, set, tags[bad_way], 1'b0, random_sector(), 8 * pass);
            own_id = send_tracked(OP_READ, set, tags[way], 1'b1, random_sector(), 0);
          end
          else begin
            own_id = send_tracked(OP_READ, set, tags[way], 1'b1, random_sector(), 8 * pass);
            bad_id = send_tracked(OP_READ, set, tags[bad_way], 1'b0, random_sector(), 0);
          end
          lookups += 2;
          drain(2);
          expect_lookup(bad_id, 1'b0, 0, 1'b0, 1'b0, 1'b0, 24'h0, 2'd2,
                        $sformatf("READ of the bad way after the %s, pass %0d", what, pass));
          if (step == 2) begin
            expect_lookup(own_id, 1'b0, 0, 1'b0, 1'b0, 1'b0, 24'h0, 2'd2,
                          $sformatf("READ of the invalidated way after the %s, pass %0d", what, pass));
          end
          else begin
            expect_lookup(own_id, 1'b1, way, 1'b1, dirty[way], 1'b1, 24'h0, 2'd2,
                          $sformatf("READ of the written way after the %s, pass %0d", what, pass));
            expect_data(own_id, sectors[way], $sformatf("READ of the written way after the %s, pass %0d", what,
                                                        pass));
          end
        end

        case (step)
          0: expect_lookup(id, 1'b1, way, 1'b1, 1'b1, 1'b0, 24'h0, 2'd2, what);
          1: expect_lookup(id, 1'b1, way, 1'b1, old_dirty, old_dirty, old_tag, 2'd2, what);
          2: expect_lookup(id, 1'b1, way, 1'b1, old_dirty, old_dirty, 24'h0, 2'd2, what);
          default: expect_lookup(id, 1'b0, way, 1'b0, 1'b0, 1'b0, old_tag, 2'd2, what);
        endcase
        if ((step == 1 || step == 2) && old_dirty) begin
          expect_data(id, old_sector, what);
        end
      end

      // the bad way is now the lowest invalid one, and a FILL replaces it
      old_tag = tags[bad_way];
      tags[bad_way] = fresh_tag(tags, bad_way);
      sectors[bad_way] = random_sector();
      dirty[bad_way] = logic'(random32());
      id = send_tracked(OP_FILL, set, tags[bad_way], dirty[bad_way], sectors[bad_way], 0);
      lookups++;
      own_id = send_tracked(OP_READ, set, tags[bad_way], 1'b0, random_sector(), 0);
      way = ways[0];
      bad_id = send_tracked(OP_READ, set, tags[way], 1'b0, random_sector(), 8);
      drain(2);
      expect_lookup(id, 1'b0, bad_way, 1'b0, 1'b0, 1'b0, 24'h0, 2'd2, "FILL of the bad way");
      expect_lookup(own_id, 1'b1, bad_way, 1'b1, dirty[bad_way], 1'b1, 24'h0, 2'd0, "READ of the refilled bad way");
      expect_data(own_id, sectors[bad_way], "READ of the refilled bad way");
      expect_lookup(bad_id, 1'b1, way, 1'b1, dirty[way], 1'b1, 24'h0, 2'd0, "READ of the written way after the refill");

      // every lookup up to the last FILL saw the bad entry, and nothing else went wrong
      reg_expect(REG_CNT_TAG_UNCORRECTABLE, 32'(lookups), $sformatf("%0d lookups with the bad entry", lookups));
      reg_expect(REG_CNT_TAG_CORRECTED, 32'h0, "no corrected tag entry");
      reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_TAG_UNCORRECTABLE, "TAG_UNCORRECTABLE the only event");
      check_registers("tag write-back");
    endtask

    function automatic void finish_run();
      $display("cycles %0d, responses %0d, accepted %0d", cycle, response_count, accepted_count);
      if (response_count != accepted_count || expected_queue.size() != 0) begin
        fail($sformatf("%0d responses for %0d accepted commands", response_count, accepted_count));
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

  lopburi_ref_bank    model;
  lopburi_cover_bench env;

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

  // pins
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

  // command driver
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
        cmd_data = {env.random32(), env.random32()};
        cmd_fill[31:0] = env.random32();
      end
    end
  end

  // acceptance and response check
  always @(posedge clk) begin
    expected_t e;
    response_t seen;
    int latency;

    if (judge_outputs) begin
      if ($isunknown({cmd_ready, rsp_valid})) begin
        env.fail($sformatf("cmd_ready=%b rsp_valid=%b unknown", cmd_ready, rsp_valid));
      end
      if (core_quiet) begin
        if (rsp_valid !== 1'b0) begin
          env.fail("rsp_valid high during reset or init");
        end
        if (cmd_ready === 1'b1) begin
          core_quiet = 1'b0;
          ready_edge_cycle = cycle;
        end
      end

      if (rsp_valid === 1'b1) begin
        seen = env.from_port(rsp_status, rsp_data);
        if (expected_queue.size() == 0) begin
          env.fail($sformatf("response with none expected: %s", env.describe(seen)));
        end
        else begin
          e = expected_queue.pop_front();
          response_count++;
          seen_by_id[seen.id] = seen;
          latency = int'(cycle - e.accept_cycle);
          if ((lanes == 2 && latency != LATENCY_TWO_LANES) || latency > LATENCY_LIMIT || latency < 11) begin
            env.fail($sformatf("latency %0d at %0d lanes for %s", latency, lanes, env.describe(e.response)));
          end
          if (model.status_word(seen) != model.status_word(e.response) || seen.data != e.response.data) begin
            env.fail($sformatf("response mismatch\n    seen     %s\n    expected %s%s", env.describe(seen),
                               env.describe(e.response), (seen.data != e.response.data) ? "\n    data differs" : ""));
          end
        end
      end

      if (cmd_ready === 1'b1) begin
        if (lanes == 2 && last_ready_cycle == cycle - 1) begin
          env.fail("cmd_ready high in two consecutive cycles at two lanes");
        end
        last_ready_cycle = cycle;
      end
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        e.response = model.execute(cmd_data, cmd_fill);
        e.accept_cycle = cycle;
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
      test_name = "map_contention";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    random_state = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) * 64'h1000_0000_0001);
    lopburi_fault_pkg::clear_all();
    if (model.self_test() != 0) begin
      env.fail("the reference disagrees with the specification's examples");
    end
    $display("lopburi_cover_tb: test %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    env.power_on_reset();
    env.read_lanes();

    case (test_name)
      "map_contention": env.test_map_contention();
      "tag_write_back": env.test_tag_write_back();
      default:          env.fail($sformatf("unknown test %s", test_name));
    endcase

    env.drain(16);
    env.finish_run();
  end

  // watchdog
  initial begin
    #200_000;
    env.fail("watchdog: run did not finish in 200 us of simulated time");
    env.finish_run();
  end

endmodule
