`timescale 1ns / 1ps

// Map commands against changing entries, and tag rows rewritten around a bad entry, at four lanes
module lopburi_lanes4_cover_tb;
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

  localparam logic [1:0] MAP_READ = 2'd0;
  localparam logic [1:0] MAP_SET = 2'd1;
  localparam logic [1:0] MAP_CLEAR = 2'd2;

  // limits
  localparam int LATENCY_NO_WAIT = 11;
  localparam int LATENCY_LIMIT = 12;
  localparam int GENERAL_ENTRIES = 11;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int APB_CORE_WAIT_LIMIT = 8;

  // How long after a map command or a mark change a bubble may still take an accept chance, and how far back a
  // changed row may still hold an entry. Both only widen what the cmd_ready check lets pass.
  localparam int BUBBLE_WINDOW = 40;
  localparam int HELD_WINDOW = 200;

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

  // Procedures set these and processes copy them to the pins at the falling edges.
  logic         rst_n_drive = 1'b0;
  logic         presetn_drive = 1'b0;
  logic [11:0]  apb_paddr_drive = '0;
  logic         apb_psel_drive = 1'b0;
  logic         apb_penable_drive = 1'b0;
  logic         apb_pwrite_drive = 1'b0;
  logic [31:0]  apb_pwdata_drive = '0;
  logic [3:0]   apb_pstrb_drive = '0;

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
  logic        lanes_known = 1'b0;

  // ---------------------------------------------------------------------------------------------------------------
  // commands and their responses

  typedef struct {
    logic [39:0]  command;
    logic [511:0] fill;
    int           gap;
    longint       accept_cycle;
    realtime      accept_time;
    longint       predicted_slot;
    response_t    want;
    logic         want_known;
    response_t    seen;
    realtime      response_time;
    logic         done;
  } record_t;

  typedef struct {
    logic [5:0]   set;
    logic [23:0]  tag;
    logic [511:0] data;
  } line_t;

  record_t  records [$];
  int       send_queue [$];
  int       waiting [$];
  logic     presenting = 1'b0;
  int       presenting_index = 0;
  logic     accepted_flag = 1'b0;
  int       idle_left = 0;
  logic     gap_taken = 1'b0;
  logic [5:0] next_id = '0;

  // outputs judged from the first edge after power-on
  logic   judging = 1'b0;
  logic   core_up = 1'b0;
  longint response_count = 0;
  longint accepted_count = 0;
  int     max_latency = 0;
  int     min_latency = 1000;
  longint latency_count [LATENCY_LIMIT + 2];

  // issue slots: predicted without bubbles at acceptance, and as the responses show them
  longint predicted_last = -100;
  logic   predicted_blocked [longint];
  longint actual_last = -100;
  logic   actual_blocked [longint];
  logic   ready_low_ring [64];
  logic   strict_ready = 1'b0;

  // reasons for cmd_ready low
  longint map_command_last = -1000;
  logic   map_command_open = 1'b0;
  longint mark_last = -1000;
  longint row_changed [ROWS];
  longint accept_ring [16];
  int     accept_ring_next = 0;
  longint low_queue = 0;
  longint low_bubble = 0;
  longint low_reservation = 0;

  // times of the last APB transfer, for the ordering rules
  realtime apb_start_time;
  realtime apb_end_time;

  // ---------------------------------------------------------------------------------------------------------------
  // procedures

  class cover_bench;

    // ---------------------------------------------------------------------------------------------------------------
    // helpers

    // The BENCH FAIL line quotes the first error up to its first line break.
    function automatic void fail(string message);
      errors++;
      if (errors == 1) begin
        first_error = message;
        for (int i = 0; i < message.len(); i++) begin
          if (message[i] == "\n") begin
            first_error = message.substr(0, i - 1);
            break;
          end
        end
      end
      if (errors <= 40) begin
        $display("ERROR [cycle %0d] %s", cycle, message);
      end
    endfunction

    function automatic void check(logic condition, string message);
      if (!condition) begin
        fail(message);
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

    function automatic logic [63:0] random_row_mask();
      logic [63:0] mask;
      for (int b = 0; b < 8; b++) begin
        mask[8 * b +: 8] = random_symbol();
      end
      return mask;
    endfunction

    function automatic int send(logic [2:0] op, logic [5:0] set, logic [23:0] tag, logic attr, logic [511:0] fill,
                                int gap);
      record_t r;
      r.command = {attr, tag, set, next_id, op};
      r.fill = fill;
      r.gap = gap;
      r.accept_cycle = -1;
      r.accept_time = 0;
      r.predicted_slot = -1;
      r.want_known = 1'b0;
      r.response_time = 0;
      r.done = 1'b0;
      next_id = next_id + 6'd1;
      records.push_back(r);
      send_queue.push_back(records.size() - 1);
      return records.size() - 1;
    endfunction

    function automatic string describe(response_t r);
      return $sformatf("id=%0d op=%0d hit=%0d way=%0d valid=%0d dirty=%0d dv=%0d result=%h tag_ecc=%0d victim=%h",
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

    function automatic logic same_response(response_t seen, response_t want);
      return model.status_word(seen) == model.status_word(want) && seen.data == want.data;
    endfunction

    function automatic void compare_response(int index);
      if (!same_response(records[index].seen, records[index].want)) begin
        fail($sformatf("response mismatch against the reference\n    seen     %s\n    expected %s%s",
                       describe(records[index].seen), describe(records[index].want),
                       (records[index].seen.data != records[index].want.data) ? "\n    data differs" : ""));
      end
    endfunction

    function automatic logic tag_writer(logic [2:0] op);
      return op == OP_WRITE || op == OP_FILL || op == OP_INVAL;
    endfunction

    // state of one reference into another
    function automatic void copy_model(lopburi_ref_bank to, lopburi_ref_bank from);
      to.data_mem = from.data_mem;
      to.data_written = from.data_written;
      to.tag_mem = from.tag_mem;
      to.map_mem = from.map_mem;
      to.plru = from.plru;
      to.threshold = from.threshold;
      to.irq_status = from.irq_status;
      to.count_corrected = from.count_corrected;
      to.count_uncorrectable = from.count_uncorrectable;
      to.count_marks = from.count_marks;
      to.count_tag_corrected = from.count_tag_corrected;
      to.count_tag_uncorrectable = from.count_tag_uncorrectable;
      to.first_info = from.first_info;
      to.first_syndrome = from.first_syndrome;
      to.last_info = from.last_info;
      to.last_syndrome = from.last_syndrome;
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // issue slots

    function automatic longint predict_slot(logic [2:0] op, longint accepted);
      longint slot;
      slot = accepted + 1;
      if (slot <= predicted_last) begin
        slot = predicted_last + 1;
      end
      while (predicted_blocked.exists(slot)) begin
        slot++;
      end
      predicted_last = slot;
      if (tag_writer(op)) begin
        predicted_blocked[slot + 3] = 1'b1;
      end
      return slot;
    endfunction

    // whether a command taken at edge + 1 finds a slot at edge + 2 or edge + 3 behind the commands queued after edge
    function automatic logic slot_free_after(longint last_edge);
      longint slot;
      slot = last_edge + 2;
      if (slot <= predicted_last) begin
        slot = predicted_last + 1;
      end
      while (predicted_blocked.exists(slot)) begin
        slot++;
      end
      return slot <= last_edge + 3;
    endfunction

    function automatic int held_upper(longint last_edge);
      int rows;
      rows = 0;
      for (int r = 0; r < ROWS; r++) begin
        rows += int'(row_changed[r] >= last_edge - longint'(HELD_WINDOW));
      end
      return rows + 1;
    endfunction

    // commands taken at edge - 9 to edge have not inserted yet
    function automatic int in_flight_upper(longint last_edge);
      int count;
      count = 0;
      foreach (accept_ring[i]) begin
        count += int'(accept_ring[i] >= last_edge - 9 && accept_ring[i] <= last_edge);
      end
      return count;
    endfunction

    // cmd_ready at this edge was decided at the one before. Low needs one of the reasons of the slot rules, which are
    // a queued entry or a blocked slot, a bubble, or the reservation of a general entry for every command in flight.
    function automatic void judge_ready();
      logic slot_ok;
      logic queued;
      logic bubble;
      logic reserve;
      slot_ok = slot_free_after(cycle - 1);
      queued = predicted_last > cycle - 1;
      if (strict_ready) begin
        if (cmd_ready !== slot_ok) begin
          fail($sformatf("cmd_ready %b, the issue slots give %b with no map work waiting", cmd_ready, slot_ok));
        end
      end
      if (cmd_ready === 1'b0) begin
        bubble = map_command_open || cycle - map_command_last <= longint'(BUBBLE_WINDOW)
                 || cycle - mark_last <= longint'(BUBBLE_WINDOW);
        reserve = held_upper(cycle - 1) + in_flight_upper(cycle - 1) + 1 > GENERAL_ENTRIES;
        if (queued || !slot_ok) begin
          low_queue++;
        end
        else if (bubble) begin
          low_bubble++;
        end
        else if (reserve) begin
          low_reservation++;
        end
        else begin
          fail("cmd_ready low with the issue queue empty, a slot free, no bubble due and entries to spare");
        end
      end
    endfunction

    // The issue slot from the latency. Slots keep the order of acceptance, never the one three after a tag-writing
    // command, and a command waits only behind an entry or a blocked slot. An entry can be a bubble taken at one of
    // the two edges before with cmd_ready low.
    function automatic void judge_slot(int index, int latency);
      longint accepted;
      longint slot;
      logic   explained;
      accepted = records[index].accept_cycle;
      slot = accepted + longint'(latency - (LATENCY_NO_WAIT - 1));
      if (slot <= actual_last) begin
        fail($sformatf("issue slot %0d not after the previous command's %0d", slot, actual_last));
      end
      if (actual_blocked.exists(slot)) begin
        fail($sformatf("command issued in slot %0d, three after a WRITE, FILL or INVAL", slot));
      end
      if (latency == LATENCY_LIMIT) begin
        explained = actual_last == accepted + 1 || actual_blocked.exists(accepted + 1)
                    || ready_low_ring[(accepted - 1) % 64] || ready_low_ring[(accepted - 2) % 64];
        if (!explained) begin
          fail($sformatf("%s waited a cycle with slot %0d free", describe(records[index].seen), accepted + 1));
        end
      end
      if (strict_ready && slot != records[index].predicted_slot) begin
        fail($sformatf("issued in slot %0d, the issue slots give %0d, with no map work waiting", slot,
                       records[index].predicted_slot));
      end
      actual_last = slot;
      if (tag_writer(records[index].command[2:0])) begin
        actual_blocked[slot + 3] = 1'b1;
      end
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // waits

    task automatic clocks(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic drain(int idle = 16);
      int waited;
      waited = 0;
      while ((send_queue.size() > 0 || presenting || waiting.size() > 0) && waited < 200000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 200000) begin
        fail($sformatf("drain gave up: %0d queued, %0d awaiting a response", send_queue.size(), waiting.size()));
        finish_run();
      end
      clocks(idle);
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // APB

    task automatic apb_idle_values();
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = random32();
      apb_paddr_drive = random32();
      apb_pwdata_drive = random32();
      apb_pstrb_drive = random32();
      map_command_open = 1'b0;
    endtask

    task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] wdata);
      apb_psel_drive = 1'b1;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = write;
      apb_paddr_drive = address;
      apb_pwdata_drive = write ? wdata : random32();
      apb_pstrb_drive = write ? 4'hF : 4'h0;
      if (write && address == REG_MAP_CMD) begin
        map_command_open = 1'b1;
      end
    endtask

    // the access phase from the edge after the setup; waits counts the edges with pready low
    task automatic apb_finish(input logic [11:0] address, output logic [31:0] rdata, output logic error,
                              output int waits);
      @(posedge pclk);
      apb_start_time = $realtime;
      apb_penable_drive = 1'b1;
      waits = 0;
      rdata = '0;
      error = 1'b0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          apb_end_time = $realtime;
          if ($isunknown({apb_prdata, apb_pslverr})) begin
            fail($sformatf("APB %h: prdata=%h pslverr=%b unknown", address, apb_prdata, apb_pslverr));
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

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int waits,
                              input logic at_once = 1'b0);
      if (!at_once) begin
        @(posedge pclk);
      end
      apb_setup(write, address, wdata);
      apb_finish(address, rdata, error, waits);
      if (write && !error && rdata !== 32'h0) begin
        fail($sformatf("APB write %h: prdata %h, expected 0", address, rdata));
      end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      int   waits;
      apb_access(1'b0, address, '0, data, error, waits);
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
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, want));
      end
    endtask

    // a write to CTRL, IRQ_STATUS, a counter or a log, and the same in the reference
    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic        error;
      int          waits;
      apb_access(1'b1, address, data, unused, error, waits);
      if (error) begin
        fail($sformatf("APB write %h: unexpected PSLVERR", address));
      end
      if (waits > APB_CORE_WAIT_LIMIT) begin
        fail($sformatf("APB write %h: %0d wait states, limit %0d", address, waits, APB_CORE_WAIT_LIMIT));
      end
      if (!error) begin
        case (address)
          REG_CTRL:                  model.threshold = data[7:0];
          REG_IRQ_STATUS:            model.irq_status = model.irq_status & ~data[7:0];
          REG_CNT_CORRECTED:         model.count_corrected = 0;
          REG_CNT_UNCORRECTABLE:     model.count_uncorrectable = 0;
          REG_CNT_MARKS:             model.count_marks = 0;
          REG_CNT_TAG_CORRECTED:     model.count_tag_corrected = 0;
          REG_CNT_TAG_UNCORRECTABLE: model.count_tag_uncorrectable = 0;
          REG_FIRST_INFO:            model.first_info[31] = 1'b0;
          REG_LAST_INFO:             model.last_info[31] = 1'b0;
          default: begin
          end
        endcase
      end
    endtask

    function automatic logic [31:0] map_word(logic mark_valid, logic [4:0] mark_pos, logic [4:0] cand_pos,
                                             logic [7:0] count);
      return {13'b0, count, cand_pos, mark_pos, mark_valid};
    endfunction

    function automatic logic [31:0] map_command_word(logic [1:0] op, logic [7:0] row, logic [4:0] position);
      return {14'b0, op, 3'b0, position, row};
    endfunction

    // MAP_CMD, then MAP_DATA against the reference
    task automatic map_command(input logic [1:0] op, input logic [7:0] row, input logic [4:0] position,
                               output logic [31:0] entry);
      logic [31:0] unused;
      logic        error;
      int          waits;
      map_entry_t  want;
      apb_access(1'b1, REG_MAP_CMD, map_command_word(op, row, position), unused, error, waits);
      if (error) begin
        fail($sformatf("MAP_CMD op %0d row %0d: PSLVERR", op, row));
      end
      if (waits > APB_CORE_WAIT_LIMIT) begin
        fail($sformatf("MAP_CMD op %0d row %0d: %0d wait states, limit %0d", op, row, waits, APB_CORE_WAIT_LIMIT));
      end
      want = model.map_command(op, row, position);
      reg_read(REG_MAP_DATA, entry);
      if (entry !== model.map_register(want)) begin
        fail($sformatf("MAP_DATA after op %0d row %0d: %h, the reference gives %h", op, row, entry,
                       model.map_register(want)));
      end
    endtask

    task automatic map_expect(input logic [1:0] op, input logic [7:0] row, input logic [4:0] position,
                              input logic [31:0] want, input string what);
      logic [31:0] entry;
      map_command(op, row, position, entry);
      if (entry !== want) begin
        fail($sformatf("%s: MAP_DATA of row %0d after op %0d is %h, expected %h", what, row, op, entry, want));
      end
    endtask

    task automatic set_threshold(logic [7:0] value);
      reg_write(REG_CTRL, {24'b0, value});
      reg_expect(REG_CTRL, {24'b0, value}, "CTRL");
    endtask

    // counters, IRQ_STATUS and the error logs back to zero
    task automatic clear_events();
      reg_write(REG_IRQ_STATUS, 32'hFF);
      for (logic [11:0] a = REG_CNT_CORRECTED; a <= REG_CNT_TAG_UNCORRECTABLE; a += 12'h4) begin
        reg_write(a, 32'h0);
      end
      reg_write(REG_FIRST_INFO, 32'h0);
      reg_write(REG_LAST_INFO, 32'h0);
    endtask

    task automatic expect_no_drops(string where);
      logic [31:0] dropped;
      logic [31:0] status;
      reg_read(REG_CNT_DROPPED, dropped);
      reg_read(REG_IRQ_STATUS, status);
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
          fail($sformatf("%s: register %h reads %h, the reference gives %h", where, address[i], data, want[i]));
        end
      end
    endtask

    function automatic logic [7:0] data_row(logic [5:0] set, logic [2:0] way);
      return {set, way[2:1]};
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // resets

    // The lane count is read from ID with the core still in reset, before any output is judged.
    task automatic power_on();
      int waited;
      model.power_up();
      lopburi_fault_pkg::clear_all();
      apb_idle_values();
      clocks_on = 1'b1;
      clocks(4);
      repeat (3) @(posedge pclk);
      presetn_drive = 1'b1;
      repeat (4) @(posedge pclk);
      read_lanes();
      judging = 1'b1;
      clocks(4);
      @(posedge clk);
      rst_n_drive = 1'b1;
      waited = 0;
      while (!core_up && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!core_up) begin
        fail("cmd_ready never rose after the core reset");
        finish_run();
      end
      // the pclk side sees the core up a few of its cycles after the sweep
      repeat (4) @(posedge pclk);
    endtask

    task automatic read_lanes();
      logic [31:0] id;
      logic        error;
      int          waits;
      apb_access(1'b0, REG_ID, '0, id, error, waits);
      $display("ID %h, %0d lanes", id, id[3:0]);
      if (error || waits != 0 || id !== ID_FOUR_LANES) begin
        fail($sformatf("ID %h, pslverr %b, %0d wait states: this bench needs LANES = 4 (ID %h)", id, error, waits,
                       ID_FOUR_LANES));
        finish_run();
      end
      lanes_known = 1'b1;
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // map_contention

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

    // Two lines that share a data row, each with one bad symbol at its own position. Reads of the two alternate,
    // so every read moves cand_pos and writes a new count of 1. MAP_CMD set or clear commands then compete with
    // these counts for the map port, first for rows with no traffic and then for the read row itself. A set or
    // clear of the read row gives the same entry and the same responses whichever reads it lands between, so the
    // reference stays exact. The reads come in every other slot, or in every slot when full is set.
    task automatic test_map_contention(logic full);
      logic [5:0]  filled [2];
      line_t       l;
      line_t       a;
      line_t       b;
      line_t       lines [$];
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
      logic [1:0]  op;
      logic [31:0] entry;

      // two full sets
      filled[0] = 6'(random_below(SETS));
      filled[1] = 6'((filled[0] + 1 + random_below(SETS - 1)) % SETS);
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          l.set = filled[s];
          l.tag = {random32()} & 24'hFFFFF0 | w[3:0];
          void'(send(OP_FILL, l.set, l.tag, logic'(random32()), random_sector(), 0));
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
        reads = 1600;
        for (int i = 0; i < reads; i++) begin
          void'(send(OP_READ, (i % 2 == 0) ? a.set : b.set, (i % 2 == 0) ? a.tag : b.tag, logic'(random32()),
                     random_sector(), full ? 0 : 1));
        end
        clocks(40);
        commands = 0;
        while (send_queue.size() > 200) begin
          choice = random_below(3);
          if (phase == 0) begin
            // rows with no traffic
            other_row = 8'(random_below(ROWS));
            while (other_row == row) begin
              other_row = 8'(random_below(ROWS));
            end
            position = 5'(random_below(POSITIONS));
            op = (choice == 0) ? MAP_SET : (choice == 1) ? MAP_CLEAR : MAP_READ;
            map_command(op, other_row, position, entry);
          end
          else begin
            // the read row, away from both bad positions so that every read still gives result 1
            m = random_below(POSITIONS);
            while (m == p || m == q) begin
              m = random_below(POSITIONS);
            end
            op = (choice == 0) ? MAP_CLEAR : MAP_SET;
            map_command(op, row, 5'(m), entry);
            if (op == MAP_SET && entry !== map_word(1'b1, 5'(m), 5'(m), 8'd1)) begin
              fail($sformatf("map contention: MAP_DATA %h after a set at %0d, expected a count of 1", entry, m));
            end
          end
          commands++;
        end
        drain();
        if (commands < 10) begin
          fail($sformatf("map contention phase %0d: only %0d map commands under traffic", phase, commands));
        end
        $display("map contention phase %0d: %0d map commands under %0d READ hits", phase, commands, reads);

        // the read row settles to the last read's count, or keeps its mark
        map_command(MAP_READ, row, 5'd0, entry);
        check_registers($sformatf("map contention phase %0d", phase));
      end
      lopburi_fault_pkg::clear_read_masks();
      if (!model.irq_status[IRQ_MARKED_ROW_ERROR]) begin
        fail("map contention: no read of the row decoded under a firmware mark");
      end
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // tag_write_back

    // Fields of one response against values worked out from the specification alone, so that an error shared by
    // the reference and the design still shows.
    function automatic void expect_lookup(int index, logic hit, int way, logic valid, logic dirty, logic data_valid,
                                          logic [23:0] victim_tag, logic [1:0] tag_ecc, string what);
      response_t r;
      if (!records[index].done) begin
        fail($sformatf("%s: no response", what));
        return;
      end
      r = records[index].seen;
      if (r.hit !== hit || r.way !== 3'(way) || r.valid !== valid || r.dirty !== dirty || r.data_valid !== data_valid
          || r.victim_tag !== victim_tag || r.tag_ecc !== tag_ecc) begin
        fail($sformatf("%s: %s, expected hit=%0d way=%0d valid=%0d dirty=%0d dv=%0d tag_ecc=%0d victim=%h", what,
                       describe(r), hit, way, valid, dirty, data_valid, tag_ecc, victim_tag));
      end
    endfunction

    function automatic void expect_data(int index, logic [511:0] sector, string what);
      response_t r;
      if (!records[index].done) begin
        return;
      end
      r = records[index].seen;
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
    // replaces it and ends the errors of the set. With no map work at all, cmd_ready and every issue slot must follow
    // the slot rules exactly.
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
      int           id;
      int           bad_id;
      int           own_id;
      logic         attr;
      logic         old_dirty;
      logic [511:0] old_sector;
      logic [23:0]  old_tag;
      string        what;

      strict_ready = 1'b1;

      // a full set, way w holding tags[w]
      set = 6'(random_below(SETS));
      for (int w = 0; w < WAYS; w++) begin
        tags[w] = '0;
      end
      for (int w = 0; w < WAYS; w++) begin
        tags[w] = fresh_tag(tags, w);
        sectors[w] = random_sector();
        dirty[w] = logic'(random32());
        id = send(OP_FILL, set, tags[w], dirty[w], sectors[w], 0);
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

      id = send(OP_READ, set, tags[bad_way], 1'b0, random_sector(), 0);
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
            id = send(OP_WRITE, set, tags[way], attr, sectors[way], 0);
          end
          1: begin
            what = "FILL hit";
            sectors[way] = random_sector();
            dirty[way] = attr;
            id = send(OP_FILL, set, tags[way], attr, sectors[way], 0);
          end
          2: begin
            what = "INVAL hit";
            dirty[way] = 1'b0;
            id = send(OP_INVAL, set, tags[way], attr, random_sector(), 0);
          end
          default: begin
            what = "FILL of a new tag";
            tags[way] = fresh_tag(tags, way);
            sectors[way] = random_sector();
            dirty[way] = attr;
            id = send(OP_FILL, set, tags[way], attr, sectors[way], 0);
          end
        endcase
        lookups++;

        // The READ right behind the writer takes the row by bypass. The order alternates so that both ways are
        // seen that way, and a second pair after a gap reads the macro.
        for (int pass = 0; pass < 2; pass++) begin
          if ((step + pass) % 2 == 0) begin
            bad_id = send(OP_READ, set, tags[bad_way], 1'b0, random_sector(), 8 * pass);
            own_id = send(OP_READ, set, tags[way], 1'b1, random_sector(), 0);
          end
          else begin
            own_id = send(OP_READ, set, tags[way], 1'b1, random_sector(), 8 * pass);
            bad_id = send(OP_READ, set, tags[bad_way], 1'b0, random_sector(), 0);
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
      id = send(OP_FILL, set, tags[bad_way], dirty[bad_way], sectors[bad_way], 0);
      lookups++;
      own_id = send(OP_READ, set, tags[bad_way], 1'b0, random_sector(), 0);
      way = ways[0];
      bad_id = send(OP_READ, set, tags[way], 1'b0, random_sector(), 8);
      drain(2);
      expect_lookup(id, 1'b0, bad_way, 1'b0, 1'b0, 1'b0, 24'h0, 2'd2, "FILL of the bad way");
      expect_lookup(own_id, 1'b1, bad_way, 1'b1, dirty[bad_way], 1'b1, 24'h0, 2'd0, "READ of the refilled bad way");
      expect_data(own_id, sectors[bad_way], "READ of the refilled bad way");
      expect_lookup(bad_id, 1'b1, way, 1'b1, dirty[way], 1'b1, 24'h0, 2'd0,
                    "READ of the written way after the refill");

      // every lookup up to the last FILL saw the bad entry, and nothing else went wrong
      reg_expect(REG_CNT_TAG_UNCORRECTABLE, 32'(lookups), $sformatf("%0d lookups with the bad entry", lookups));
      reg_expect(REG_CNT_TAG_CORRECTED, 32'h0, "no corrected tag entry");
      reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_TAG_UNCORRECTABLE, "TAG_UNCORRECTABLE the only event");
      strict_ready = 1'b0;
      check_registers("tag write-back");
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // end of run

    function automatic void finish_run();
      $display("latency: 11 cycles %0d, 12 cycles %0d", latency_count[11], latency_count[12]);
      $display("cmd_ready low under the slot rules %0d, for a bubble %0d, for the reservation %0d", low_queue,
               low_bubble, low_reservation);
      $display("FIGURE hit_latency_cycles %0d", max_latency);
      $display("FIGURE cycles %0d", cycle);
      $display("responses %0d of %0d commands taken", response_count, accepted_count);
      if (waiting.size() != 0 || send_queue.size() != 0) begin
        fail($sformatf("%0d commands unanswered, %0d never taken", waiting.size(), send_queue.size()));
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

  endclass

  cover_bench env;

  // ---------------------------------------------------------------------------------------------------------------
  // clocks, pins and the command link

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
    #1.37;
    forever begin
      #2.5;
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
    end
  end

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
    apb_pprot = 3'b010;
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
      else if (send_queue.size() > 0) begin
        if (records[send_queue[0]].gap > 0 && !gap_taken) begin
          idle_left = records[send_queue[0]].gap - 1;
          gap_taken = 1'b1;
          cmd_valid = 1'b0;
        end
        else begin
          gap_taken = 1'b0;
          presenting_index = send_queue.pop_front();
          cmd_data = records[presenting_index].command;
          cmd_fill = records[presenting_index].fill;
          cmd_valid = 1'b1;
          presenting = 1'b1;
        end
      end
      else begin
        cmd_valid = 1'b0;
      end
      if (!presenting) begin
        cmd_data = 40'({env.random32(), env.random32()});
        cmd_fill[31:0] = env.random32();
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // monitor: acceptance into the reference, responses against it

  always @(posedge clk) begin
    int index;
    int latency;

    cycle++;
    if (map_command_open) begin
      map_command_last = cycle;
    end
    if (judging) begin
      if ($isunknown({cmd_ready, rsp_valid})) begin
        env.fail($sformatf("cmd_ready %b rsp_valid %b unknown", cmd_ready, rsp_valid));
      end
      if (!core_up) begin
        if (rsp_valid !== 1'b0) begin
          env.fail("rsp_valid high during core reset or the init sweep");
        end
        core_up = (cmd_ready === 1'b1);
      end
      else if (lanes_known) begin
        env.judge_ready();
      end
      ready_low_ring[cycle % 64] = core_up && cmd_ready !== 1'b1;

      if (rsp_valid === 1'b1) begin
        if (waiting.size() == 0) begin
          env.fail($sformatf("response with none expected: %s", env.describe(env.from_port())));
        end
        else begin
          index = waiting.pop_front();
          records[index].seen = env.from_port();
          records[index].response_time = $realtime;
          records[index].done = 1'b1;
          response_count++;
          latency = int'(cycle - records[index].accept_cycle);
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency < min_latency) begin
            min_latency = latency;
          end
          latency_count[(latency <= LATENCY_LIMIT) ? latency : LATENCY_LIMIT + 1]++;
          if (latency < LATENCY_NO_WAIT || latency > LATENCY_LIMIT) begin
            env.fail($sformatf("latency %0d outside %0d to %0d for %s", latency, LATENCY_NO_WAIT, LATENCY_LIMIT,
                           env.describe(records[index].seen)));
          end
          else begin
            env.judge_slot(index, latency);
          end
          if (records[index].want_known) begin
            env.compare_response(index);
          end
        end
      end
      else if (rsp_valid !== 1'b0 && core_up) begin
        env.fail($sformatf("rsp_valid %b", rsp_valid));
      end

      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        index = presenting_index;
        records[index].accept_cycle = cycle;
        records[index].accept_time = $realtime;
        records[index].predicted_slot = env.predict_slot(cmd_data[2:0], cycle);
        accept_ring[accept_ring_next] = cycle;
        accept_ring_next = (accept_ring_next + 1) % 16;
        records[index].want = model.execute(cmd_data, cmd_fill);
        records[index].want_known = 1'b1;
        if (records[index].want.mark_set) begin
          mark_last = cycle;
        end
        if (records[index].want_known && records[index].want.checked && records[index].want.any_correction) begin
          row_changed[records[index].want.row] = cycle;
        end
        waiting.push_back(index);
        accepted_count++;
        accepted_flag = 1'b1;
      end
    end
  end

  initial begin
    env = new();
    model = new();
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
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < LATENCY_LIMIT + 2; i++) begin
      latency_count[i] = 0;
    end
    for (int r = 0; r < ROWS; r++) begin
      row_changed[r] = -1000;
    end
    foreach (accept_ring[i]) begin
      accept_ring[i] = -1000;
    end
    foreach (ready_low_ring[i]) begin
      ready_low_ring[i] = 1'b0;
    end
    if (model.self_test() != 0) begin
      env.fail("the reference disagrees with the specification's examples");
    end
    $display("lopburi_lanes4_cover_tb: test %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    env.power_on();

    case (test_name)
      "map_contention":      env.test_map_contention(1'b0);
      "map_contention_full": env.test_map_contention(1'b1);
      "tag_write_back":      env.test_tag_write_back();
      default:               env.fail($sformatf("unknown test %s", test_name));
    endcase

    env.check_registers({test_name, " end"});
    env.finish_run();
  end

  initial begin
    #2ms;
    env.fail("watchdog: the run did not end within 2 ms of simulated time");
    env.finish_run();
  end

endmodule
