`timescale 1ns / 1ps

// Update buffer of the map control, watched from inside it. The bench reads the figures from here.
package lopburi_lanes4_watch_pkg;
  localparam int MOST_ENTRIES = 12;
  localparam int HELD_BOUND = 8;

  bit present = 1'b0;
  int general = 0;
  int errors = 0;
  int cycles = 0;
  int held_peak = 0;
  int allocations [MOST_ENTRIES];
  int orders [MOST_ENTRIES];
  int command_over_count = 0;
  int command_replaced_count = 0;
endpackage

// At LANES = 4 the buffer has eleven general entries and a firmware entry. The four-lane buffer search finds at most
// eight entries held and no update dropped, and the buffer holds at most one entry per row and takes at most one new
// row at an edge. An allocation is an entry that turns valid or takes another row. Its
// order is the set of other entries held at that edge with the rows taken and let go since the buffer was last
// empty.
module lopburi_lanes4_review_watch #(
  parameter int LANES = 4
) (
  input logic       clk,
  input logic       rst,
  input logic       init_active,
  input logic [((LANES == 4) ? 11 : 4):0] entry_valid,
  input logic [((LANES == 4) ? 11 : 4):0] entry_urgent,
  input logic [7:0] entry_row [((LANES == 4) ? 12 : 5)],
  input logic [((LANES == 4) ? 11 : 4):0] insert_match,
  input logic       insert_command,
  input logic       command_dec,
  input logic [1:0] command_op,
  input logic [7:0] command_row,
  input logic       count_dropped
);
  import lopburi_lanes4_watch_pkg::*;

  localparam int GENERAL = (LANES == 4) ? 11 : 4;
  localparam int ENTRIES = GENERAL + 1;

  logic [ENTRIES-1:0] valid_before = '0;
  logic [7:0]         row_before [ENTRIES];
  bit                 order_seen [ENTRIES][string];
  int                 entered = 0;
  int                 left = 0;

  initial begin
    present = 1'b1;
    general = GENERAL;
    for (int i = 0; i < MOST_ENTRIES; i++) begin
      allocations[i] = 0;
      orders[i] = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%0t] update buffer watch: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk) begin
    int                 held;
    int                 taken;
    logic               found;
    logic [ENTRIES-1:0] order;
    string              key;

    if (LANES == 4 && !rst && !init_active) begin
      cycles++;
      held = $countones(entry_valid);
      if (held > held_peak) begin
        held_peak = held;
      end
      if (held > HELD_BOUND) begin
        fail($sformatf("%0d entries held, more than the bound of %0d", held, HELD_BOUND));
      end
      if (count_dropped) begin
        fail("update dropped");
      end
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (entry_valid[i] && entry_valid[j] && entry_row[i] == entry_row[j]) begin
            fail($sformatf("entries %0d and %0d both hold row %0d", i, j, entry_row[i]));
          end
        end
      end

      // allocations and their orders
      if (valid_before == '0) begin
        entered = 0;
        left = 0;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        left += int'(valid_before[i] && (!entry_valid[i] || entry_row[i] != row_before[i]));
      end
      taken = 0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[i] && (!valid_before[i] || entry_row[i] != row_before[i])) begin
          taken++;
          allocations[i]++;
          order = valid_before;
          order[i] = 1'b0;
          key = $sformatf("%h/%0d/%0d", order, entered, left);
          if (!order_seen[i].exists(key)) begin
            order_seen[i][key] = 1'b1;
            orders[i]++;
          end
          entered++;
        end
      end
      if (taken > 1) begin
        fail($sformatf("%0d new rows taken at one edge", taken));
      end

      // firmware sets and clears that decide over a buffered count of their row
      if (command_dec && command_op != 2'd0) begin
        found = 1'b0;
        for (int i = 0; i < GENERAL; i++) begin
          found |= entry_valid[i] && !entry_urgent[i] && entry_row[i] == command_row;
        end
        command_over_count += int'(found);
      end
      if (insert_command) begin
        found = 1'b0;
        for (int i = 0; i < GENERAL; i++) begin
          found |= insert_match[i] && !entry_urgent[i];
        end
        command_replaced_count += int'(found);
      end
    end
    valid_before <= entry_valid;
    for (int i = 0; i < ENTRIES; i++) begin
      row_before[i] <= entry_row[i];
    end
  end
endmodule

// The flat netlist that sign-off's mutants check simulates has no map control module, so the watch is absent
// there and the bench says so.
bind lopburi_erasure_map lopburi_lanes4_review_watch #(
  .LANES (LANES)
) u_lanes4_review_watch (
  .clk            (clk),
  .rst            (rst),
  .init_active    (init_active),
  .entry_valid    (entry_valid),
  .entry_urgent   (entry_urgent),
  .entry_row      (entry_row),
  .insert_match   (insert_match),
  .insert_command (insert_command),
  .command_dec    (command_dec),
  .command_op     (command_op),
  .command_row    (command_row),
  .count_dropped  (map_event.count_dropped)
);

// Review cases of map, event, APB reset and refill corner cases at four lanes, under full-rate READ hits
module lopburi_lanes4_review_tb;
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

  // IRQ_STATUS bits
  localparam logic [7:0] IRQ_CORRECTED_BIT = 8'h01;
  localparam logic [7:0] IRQ_UNCORRECTABLE_BIT = 8'h02;
  localparam logic [7:0] IRQ_MARK_SET_BIT = 8'h04;
  localparam logic [7:0] IRQ_MARKED_ROW_ERROR_BIT = 8'h08;

  localparam logic [1:0] MAP_READ = 2'd0;
  localparam logic [1:0] MAP_SET = 2'd1;
  localparam logic [1:0] MAP_CLEAR = 2'd2;

  // per-codeword results, four codewords
  localparam logic [7:0] ALL_CLEAN = 8'h00;
  localparam logic [7:0] ALL_CORRECTED = 8'h55;
  localparam logic [7:0] ALL_ERASURE = 8'hAA;

  // limits
  localparam int LATENCY_NO_WAIT = 11;
  localparam int LATENCY_LIMIT = 12;
  localparam int GENERAL_ENTRIES = 11;
  localparam int REACH_GOAL = 7;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int APB_CORE_WAIT_LIMIT = 8;
  localparam int SETTLE_WAITS_MIN = 29;
  localparam int SETTLE_WAITS_MAX = 45;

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
  lopburi_ref_bank race_base;
  lopburi_ref_bank trial;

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

  // a MAP_CMD that meets in-flight commands of its row: the order is decided from the responses
  logic   race_open = 1'b0;
  int     race_list [$];

  // firmware commands beside the command stream
  logic        firmware_noise = 1'b0;
  int          noise_commands = 0;
  logic        side_done = 1'b1;
  logic [31:0] side_entry;

  // dense rows of case 1
  logic [23:0]  dense_tag [4];
  logic [23:0]  dense_victim_tag [4];
  logic [511:0] dense_victim_data [4];

  // times of the last APB transfer, for the ordering rules
  realtime apb_start_time;
  realtime apb_end_time;

  // ---------------------------------------------------------------------------------------------------------------
  // procedures

  class review_bench;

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
      return rows + 1 + int'(race_open);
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

    // interrupt after the synchronisers settle
    task automatic expect_irq(logic want, string what);
      repeat (8) @(posedge pclk);
      if (apb_irq !== want) begin
        fail($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, want));
      end
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // responses against values worked out from the specification alone

    function automatic logic [49:0] status_word(int index, logic hit, logic [2:0] way, logic valid, logic dirty,
                                                logic data_valid, logic [7:0] result, logic [23:0] victim_tag);
      logic [39:0] c;
      c = records[index].command;
      return {victim_tag, 2'b00, result, data_valid, dirty, valid, way, hit, c[2:0], c[8:3]};
    endfunction

    function automatic logic expect_response(int index, string what, logic hit, logic [2:0] way, logic valid,
                                             logic dirty, logic data_valid, logic [7:0] result,
                                             logic [23:0] victim_tag, logic [511:0] data);
      logic [49:0]  want;
      logic [511:0] want_data;
      if (!records[index].done) begin
        fail($sformatf("%s: no response", what));
        return 1'b0;
      end
      want = status_word(index, hit, way, valid, dirty, data_valid, result, victim_tag);
      want_data = data_valid ? data : '0;
      if (model.status_word(records[index].seen) !== want || records[index].seen.data !== want_data) begin
        fail($sformatf("%s: response mismatch\n    seen     %s\n    expected status %h%s", what,
                       describe(records[index].seen), want,
                       (records[index].seen.data !== want_data) ? "\n    data differs" : ""));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic logic expect_miss(int index, string what);
      return expect_response(index, what, 1'b0, 3'd0, 1'b0, 1'b0, 1'b0, ALL_CLEAN, 24'h0, '0);
    endfunction

    function automatic logic expect_read_hit(int index, string what, logic [2:0] way, logic dirty,
                                             logic [7:0] result, logic [511:0] data);
      return expect_response(index, what, 1'b1, way, 1'b1, dirty, 1'b1, result, 24'h0, data);
    endfunction

    function automatic logic [7:0] result_of(int index);
      return records[index].seen.result;
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // RS syndromes of an error pattern, for the log registers

    // {S3, S2, S1, S0} of errors values[i] at positions[i]
    function automatic logic [31:0] syndrome_word(int count, int positions [3], logic [7:0] values [3]);
      logic [31:0] word;
      word = '0;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < count; i++) begin
          word[8 * s +: 8] = word[8 * s +: 8] ^ model.gf_mul(values[i], model.alpha_pow(s * positions[i]));
        end
      end
      return word;
    endfunction

    function automatic logic [31:0] info_word(logic [7:0] row, logic [2:0] way, logic [4:0] position,
                                              logic [1:0] codeword, logic uncorrectable);
      return {1'b1, 12'b0, uncorrectable, codeword, position, way, row};
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // a MAP_CMD against in-flight reads of its row

    // Opened with the core idle. The commands taken until the race closes are not run in the reference, and their
    // responses wait.
    task automatic race_start();
      drain(4);
      copy_model(race_base, model);
      race_list.delete();
      race_open = 1'b1;
    endtask

    // The bank runs the command between two of the commands in the race. Every place is tried in the reference that
    // the ordering rules leave open (a command answered before the transfer started goes first, one taken after it
    // completed goes after), and the first under which every response and MAP_DATA agree is kept.
    task automatic race_close(input logic [1:0] op, input logic [7:0] row, input logic [4:0] position,
                              input logic [31:0] map_data, input realtime started, input realtime completed,
                              input string what, output int place);
      int         first;
      int         last;
      int         n;
      int         index;
      logic       agree;
      map_entry_t entry;
      response_t  r;
      string      reason;
      drain(4);
      n = race_list.size();
      first = 0;
      last = n;
      for (int i = 0; i < n; i++) begin
        index = race_list[i];
        if (records[index].response_time < started && i + 1 > first) begin
          first = i + 1;
        end
        if (records[index].accept_time > completed && i < last) begin
          last = i;
        end
      end
      place = -1;
      reason = "no place left open by the ordering rules";
      for (int k = first; k <= last && place < 0; k++) begin
        copy_model(trial, race_base);
        agree = 1'b1;
        for (int i = 0; i <= n && agree; i++) begin
          if (i == k) begin
            entry = trial.map_command(op, row, position);
            if (trial.map_register(entry) !== map_data) begin
              agree = 1'b0;
              reason = $sformatf("MAP_DATA %h, the reference gives %h at place %0d", map_data,
                                 trial.map_register(entry), k);
            end
          end
          if (i < n && agree) begin
            index = race_list[i];
            r = trial.execute(records[index].command, records[index].fill);
            if (!same_response(records[index].seen, r)) begin
              agree = 1'b0;
              reason = $sformatf("command %0d of the race differs at place %0d: %s", i, k,
                                 describe(records[index].seen));
            end
          end
        end
        if (agree) begin
          place = k;
        end
      end
      race_open = 1'b0;
      if (place < 0) begin
        fail($sformatf("%s: no place of the MAP_CMD among the %0d commands (%0d to %0d tried) agrees with the %s%s",
                       what, n, first, last, "reference; ", reason));
        copy_model(trial, race_base);
        void'(trial.map_command(op, row, position));
        for (int i = 0; i < n; i++) begin
          void'(trial.execute(records[race_list[i]].command, records[race_list[i]].fill));
        end
      end
      copy_model(model, trial);
    endtask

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

    // lines in fresh sets: the n-th distinct tag filled into a set goes to way n
    task automatic fill_fresh(input logic [5:0] set, input logic [23:0] tag, input logic [2:0] way, input logic attr,
                              input logic [511:0] data, input string what);
      int index;
      index = send(OP_FILL, set, tag, attr, data, 0);
      drain(2);
      void'(expect_response(index, what, 1'b0, way, 1'b0, 1'b0, 1'b0, ALL_CLEAN, 24'h0, '0));
    endtask

    function automatic void report(string name, int errors_before, string summary);
      if (errors == errors_before) begin
        $display("PASS %s: %s", name, summary);
      end
      else begin
        $display("FAIL %s: %0d mismatches; %s", name, errors - errors_before, summary);
      end
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // case 1: a dirty line of a marked row with the failed macro and one more bad symbol, read by INVAL and by a
    // FILL that evicts it, right behind READs of other rows whose count updates wait for a map slot

    task automatic dirty_line_sweep(input logic [5:0] set, input logic [23:0] tag_base, ref line_t others [$],
                                    ref int other_next, ref int other_reads [256], input logic [23:0] first_victim,
                                    input string name, output int checked_reads);
      int           fill_index [8];
      int           inval_index [8];
      int           read_index [8][3];
      int           read_line [8][3];
      int           victim_index [8];
      logic [511:0] line_data [9];
      logic [23:0]  tag;
      int           k;

      checked_reads = 0;

      // INVAL of the dirty line at gaps 0 to 7 behind three READs of other rows
      for (int g = 0; g < 8; g++) begin
        tag = tag_base + 24'(g);
        line_data[g] = random_sector();
        fill_index[g] = send(OP_FILL, set, tag, 1'b1, line_data[g], 4);
        for (int r = 0; r < 3; r++) begin
          k = other_next % others.size();
          other_next++;
          read_line[g][r] = k;
          other_reads[data_row(others[k].set, 3'd0)]++;
          read_index[g][r] = send(OP_READ, others[k].set, others[k].tag, 1'b0, '0, 0);
        end
        inval_index[g] = send(OP_INVAL, set, tag, 1'b0, random_sector(), g);
        drain(4);
        void'(expect_response(fill_index[g], $sformatf("%s INVAL gap %0d: FILL", name, g), 1'b0, 3'd0, 1'b0, 1'b0,
                              1'b0, ALL_CLEAN, (g == 0) ? first_victim : tag - 24'd1, '0));
        for (int r = 0; r < 3; r++) begin
          k = read_line[g][r];
          void'(expect_read_hit(read_index[g][r], $sformatf("%s INVAL gap %0d: READ of set %0d", name, g,
                                                           others[k].set), 3'd0, 1'b0, ALL_CORRECTED, others[k].data));
        end
        void'(expect_response(inval_index[g], $sformatf("%s INVAL gap %0d: INVAL of the dirty line", name, g), 1'b1,
                              3'd0, 1'b1, 1'b1, 1'b1, ALL_ERASURE, 24'h0, line_data[g]));
        checked_reads++;
      end

      // a dirty refill of one tag at gaps 0 to 7 behind three READs: each FILL evicts the previous one's data
      tag = tag_base + 24'd16;
      line_data[0] = random_sector();
      victim_index[0] = send(OP_FILL, set, tag, 1'b1, line_data[0], 4);
      drain(4);
      void'(expect_response(victim_index[0], $sformatf("%s first dirty FILL", name), 1'b0, 3'd0, 1'b0, 1'b0, 1'b0,
                            ALL_CLEAN, tag_base + 24'd7, '0));
      for (int g = 0; g < 8; g++) begin
        line_data[g + 1] = random_sector();
        for (int r = 0; r < 3; r++) begin
          k = other_next % others.size();
          other_next++;
          read_line[g][r] = k;
          other_reads[data_row(others[k].set, 3'd0)]++;
          read_index[g][r] = send(OP_READ, others[k].set, others[k].tag, 1'b0, '0, 0);
        end
        victim_index[g] = send(OP_FILL, set, tag, 1'b1, line_data[g + 1], g);
        drain(4);
        for (int r = 0; r < 3; r++) begin
          k = read_line[g][r];
          void'(expect_read_hit(read_index[g][r], $sformatf("%s FILL gap %0d: READ of set %0d", name, g,
                                                           others[k].set), 3'd0, 1'b0, ALL_CORRECTED, others[k].data));
        end
        void'(expect_response(victim_index[g], $sformatf("%s FILL gap %0d: FILL evicting the dirty line", name, g),
                              1'b1, 3'd0, 1'b1, 1'b1, 1'b1, ALL_ERASURE, tag, line_data[g]));
        checked_reads++;
      end
    endtask

    // Nothing is dropped at four lanes, so each other row counts exactly its reads at the failed position.
    task automatic check_other_counts(ref line_t others [$], ref int other_reads [256], input logic [4:0] failed,
                                      input string name);
      logic [31:0] entry;
      logic [7:0]  row;
      expect_no_drops(name);
      for (int i = 0; i < others.size(); i++) begin
        row = data_row(others[i].set, 3'd0);
        map_command(MAP_READ, row, 5'd0, entry);
        if (entry !== map_word(1'b0, 5'd0, (other_reads[row] == 0) ? 5'd0 : failed, 8'(other_reads[row]))) begin
          fail($sformatf("%s: row %0d read %0d times with one correction at %0d has entry %h", name, row,
                         other_reads[row], failed, entry));
        end
      end
    endtask

    // MAP_CMD sets and clears of rows {set, 2'b01}, which hold no line here. Their entries take free map slots, so
    // that updates of other rows wait.
    task automatic firmware_noise_loop();
      int          n;
      logic [31:0] entry;
      n = 0;
      while (firmware_noise) begin
        map_command(((n / 16) % 2 == 0) ? MAP_SET : MAP_CLEAR, 8'(4 * (n % 16) + 1), 5'(n % 20), entry);
        n++;
      end
      noise_commands += n;
    endtask

    // Eight marked rows, each with one line in way 0: dirty lines in sets first_set to first_set + 3 are read by
    // INVAL, and those in the four sets before by the FILL that evicts them, interleaved with READs of other
    // rows. Every line is alone in its row, so that no write stores a partner half with the injected faults.
    task automatic dense_dirty_stream(input logic [5:0] first_set, input int rounds, ref line_t others [$],
                                      ref int other_next, ref int other_reads [256], input string name,
                                      output int checked_reads);
      int           index_inval [4];
      int           index_victim [4];
      int           index_fill [4];
      logic [23:0]  tag_inval [4];
      logic [23:0]  old_tag [4];
      logic [511:0] data_inval [4];
      logic [511:0] data_new [4];
      int           index_other [$];
      int           line_other [$];
      int           k;

      checked_reads = 0;
      for (int round = 0; round < rounds; round++) begin
        index_other.delete();
        line_other.delete();
        for (int j = 0; j < 4; j++) begin
          old_tag[j] = dense_tag[j];
          tag_inval[j] = 24'h700000 + 24'(round * 4 + j);
          data_inval[j] = random_sector();
          index_fill[j] = send(OP_FILL, first_set + 6'(j), tag_inval[j], 1'b1, data_inval[j], 0);
          dense_tag[j] = tag_inval[j];
        end
        for (int i = 0; i < 12; i++) begin
          k = other_next % others.size();
          other_next++;
          other_reads[data_row(others[k].set, 3'd0)]++;
          line_other.push_back(k);
          index_other.push_back(send(OP_READ, others[k].set, others[k].tag, 1'b0, '0, 0));
          if (i >= 4) begin
            if (i % 2 == 0) begin
              index_inval[(i - 4) / 2] = send(OP_INVAL, first_set + 6'((i - 4) / 2), tag_inval[(i - 4) / 2], 1'b0,
                                              '0, 0);
            end
            else begin
              data_new[(i - 5) / 2] = random_sector();
              index_victim[(i - 5) / 2] = send(OP_FILL, first_set - 6'd4 + 6'((i - 5) / 2),
                                               dense_victim_tag[(i - 5) / 2], 1'b1, data_new[(i - 5) / 2], 0);
            end
          end
        end
        drain(4);

        for (int j = 0; j < 4; j++) begin
          void'(expect_response(index_fill[j], $sformatf("%s round %0d: FILL of set %0d", name, round,
                                                          first_set + 6'(j)), 1'b0, 3'd0, 1'b0, 1'b0, 1'b0,
                                ALL_CLEAN, old_tag[j], '0));
          void'(expect_response(index_inval[j], $sformatf("%s round %0d: INVAL of the dirty line in set %0d", name,
                                                           round, first_set + 6'(j)), 1'b1, 3'd0, 1'b1, 1'b1, 1'b1,
                                ALL_ERASURE, 24'h0, data_inval[j]));
          void'(expect_response(index_victim[j], $sformatf("%s round %0d: FILL evicting the dirty line in set %0d",
                                                            name, round, first_set - 6'd4 + 6'(j)), 1'b1, 3'd0,
                                1'b1, 1'b1, 1'b1, ALL_ERASURE, dense_victim_tag[j], dense_victim_data[j]));
          dense_victim_data[j] = data_new[j];
          checked_reads += 2;
        end
        for (int i = 0; i < index_other.size(); i++) begin
          k = line_other[i];
          void'(expect_read_hit(index_other[i], $sformatf("%s round %0d: READ of set %0d", name, round,
                                                          others[k].set), 3'd0, 1'b0, ALL_CORRECTED, others[k].data));
        end
      end
    endtask

    task automatic test_case1();
      int          errors_before;
      line_t       others_a [$];
      line_t       others_b [$];
      line_t       l;
      int          other_next;
      int          other_reads [256];
      int          checked;
      int          dense_checked;
      int          total_other;
      logic [63:0] dead_mask;
      logic [31:0] status;
      logic [7:0]  row_a;
      logic [7:0]  row_b;
      int          index;

      errors_before = errors;
      $display("review_case1: dirty INVAL and FILL victim of a marked row behind waiting map updates");
      for (int r = 0; r < 256; r++) begin
        other_reads[r] = 0;
      end

      // every other line alone in its row (way 0 of its set), filled before any fault
      for (int s = 8; s < 32; s++) begin
        l.set = 6'(s);
        l.tag = 24'h310000 + 24'(s);
        l.data = random_sector();
        others_a.push_back(l);
        fill_fresh(l.set, l.tag, 3'd0, 1'b0, l.data, "case 1 fill");
      end
      for (int s = 32; s < 56; s++) begin
        l.set = 6'(s);
        l.tag = 24'h320000 + 24'(s);
        l.data = random_sector();
        others_b.push_back(l);
        fill_fresh(l.set, l.tag, 3'd0, 1'b0, l.data, "case 1 fill");
      end
      // dense rows: clean placeholders in sets 60 to 63, dirty lines in sets 56 to 59, all in way 0
      for (int j = 0; j < 4; j++) begin
        dense_tag[j] = 24'h6F0000 + 24'(j);
        dense_victim_tag[j] = 24'h6E0000 + 24'(j);
        dense_victim_data[j] = random_sector();
        fill_fresh(6'(60 + j), dense_tag[j], 3'd0, 1'b0, random_sector(), "case 1 fill");
        fill_fresh(6'(56 + j), dense_victim_tag[j], 3'd0, 1'b1, dense_victim_data[j], "case 1 fill");
        index = send(OP_INVAL, 6'(60 + j), dense_tag[j], 1'b0, '0, 0);
        drain(2);
        void'(expect_response(index, "case 1 INVAL of a clean placeholder", 1'b1, 3'd0, 1'b1, 1'b0, 1'b0, ALL_CLEAN,
                              24'h0, '0));
      end
      row_a = data_row(6'd5, 3'd0);
      row_b = data_row(6'd4, 3'd0);
      l.set = 6'd4;
      l.tag = 24'h41B000;
      l.data = random_sector();
      fill_fresh(l.set, l.tag, 3'd0, 1'b1, l.data, "case 1 fill of the threshold-marked line");

      // part A: firmware marks at the failed macro, marking off so that the other rows keep counting
      set_threshold(8'd0);
      clear_events();
      map_expect(MAP_SET, row_a, 5'd7, map_word(1'b1, 5'd7, 5'd7, 8'd0), "case 1 firmware mark");
      for (int j = 0; j < 8; j++) begin
        map_expect(MAP_SET, data_row(6'(56 + j), 3'd0), 5'd7, map_word(1'b1, 5'd7, 5'd7, 8'd0),
                   "case 1 firmware mark");
      end
      dead_mask = random_row_mask();
      lopburi_fault_pkg::fail_macro(7, dead_mask);
      for (int k = 0; k < 4; k++) begin
        lopburi_fault_pkg::read_symbol_error(6'd5, 3'd0, k, 3, random_symbol());
        for (int j = 0; j < 8; j++) begin
          lopburi_fault_pkg::read_symbol_error(6'(56 + j), 3'd0, k, 3, random_symbol());
        end
      end
      other_next = 0;
      firmware_noise = 1'b1;
      side_done = 1'b0;
      fork
        begin
          firmware_noise_loop();
          side_done = 1'b1;
        end
      join_none
      dirty_line_sweep(6'd5, 24'h51A000, others_a, other_next, other_reads, 24'h0, "case 1 firmware mark", checked);
      dense_dirty_stream(6'd60, 48, others_a, other_next, other_reads, "case 1 firmware marks, dense", dense_checked);
      firmware_noise = 1'b0;
      wait (side_done);
      total_other = other_next;
      drain(8);
      map_expect(MAP_READ, row_a, 5'd0, map_word(1'b1, 5'd7, 5'd7, 8'd0), "case 1 firmware mark kept");
      for (int j = 0; j < 8; j++) begin
        map_expect(MAP_READ, data_row(6'(56 + j), 3'd0), 5'd0, map_word(1'b1, 5'd7, 5'd7, 8'd0),
                   "case 1 firmware mark kept");
      end
      reg_expect(REG_CNT_CORRECTED, 32'(checked + dense_checked + total_other), "case 1 part A CNT_CORRECTED");
      reg_expect(REG_CNT_UNCORRECTABLE, 32'h0, "case 1 part A CNT_UNCORRECTABLE");
      reg_expect(REG_CNT_MARKS, 32'h0, "case 1 part A CNT_MARKS");
      reg_read(REG_IRQ_STATUS, status);
      check(status[7:0] === (IRQ_CORRECTED_BIT | IRQ_MARKED_ROW_ERROR_BIT),
            $sformatf("case 1 part A: IRQ_STATUS %h", status));
      check_other_counts(others_a, other_reads, 5'd7, "case 1 part A");
      check_registers("case 1 part A");

      // part B: a mark set by the threshold (3) on the line filled above
      set_threshold(8'd3);
      clear_events();
      for (int r = 0; r < 256; r++) begin
        other_reads[r] = 0;
      end
      for (int i = 0; i < 3; i++) begin
        index = send(OP_READ, 6'd4, 24'h41B000, 1'b0, '0, 12);
        drain(4);
        void'(expect_read_hit(index, $sformatf("case 1 threshold read %0d", i + 1), 3'd0, 1'b1, ALL_CORRECTED,
                              l.data));
      end
      map_expect(MAP_READ, row_b, 5'd0, map_word(1'b1, 5'd7, 5'd7, 8'd3), "case 1 threshold mark");
      reg_expect(REG_CNT_MARKS, 32'h1, "case 1 threshold mark CNT_MARKS");

      // the marked line leaves way 0 free for the sweep
      index = send(OP_INVAL, 6'd4, 24'h41B000, 1'b0, '0, 4);
      drain(4);
      void'(expect_response(index, "case 1 INVAL of the threshold-marked line", 1'b1, 3'd0, 1'b1, 1'b1, 1'b1,
                            ALL_ERASURE, 24'h0, l.data));
      for (int k = 0; k < 4; k++) begin
        lopburi_fault_pkg::read_symbol_error(6'd4, 3'd0, k, 3, random_symbol());
      end
      other_next = 0;
      firmware_noise = 1'b1;
      side_done = 1'b0;
      fork
        begin
          firmware_noise_loop();
          side_done = 1'b1;
        end
      join_none
      dirty_line_sweep(6'd4, 24'h42A000, others_b, other_next, other_reads, 24'h41B000, "case 1 threshold mark",
                       checked);
      firmware_noise = 1'b0;
      wait (side_done);
      total_other = other_next;
      drain(8);
      map_expect(MAP_READ, row_b, 5'd0, map_word(1'b1, 5'd7, 5'd7, 8'd3), "case 1 threshold mark kept");
      reg_expect(REG_CNT_CORRECTED, 32'(4 + checked + total_other), "case 1 part B CNT_CORRECTED");
      reg_expect(REG_CNT_UNCORRECTABLE, 32'h0, "case 1 part B CNT_UNCORRECTABLE");
      reg_expect(REG_CNT_MARKS, 32'h1, "case 1 part B CNT_MARKS");
      reg_read(REG_IRQ_STATUS, status);
      check(status[7:0] === (IRQ_CORRECTED_BIT | IRQ_MARK_SET_BIT | IRQ_MARKED_ROW_ERROR_BIT),
            $sformatf("case 1 part B: IRQ_STATUS %h", status));
      check_other_counts(others_b, other_reads, 5'd7, "case 1 part B");
      check_registers("case 1 part B");
      lopburi_fault_pkg::clear_read_masks();

      report("review_case1", errors_before, {"32 INVALs and FILL victims at gaps 0 to 7, ",
                                             $sformatf("%0d in the dense stream, %0d firmware commands alongside",
                                                       dense_checked, noise_commands)});
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // case 2: the correction that reaches the threshold comes right behind a burst of count updates to other rows,
    // and the next read of the row has the failed symbol and one more

    task automatic test_case2();
      int           errors_before;
      line_t        others [$];
      line_t        l;
      logic [511:0] data_a;
      logic [511:0] data_b;
      int           burst [6];
      int           index_x [24];
      int           index_a;
      int           index_b;
      int           count_index;
      logic [31:0]  entry;
      logic [31:0]  status;
      logic [7:0]   row;
      string        name;

      errors_before = errors;
      $display("review_case2: new mark of row 40 behind a burst of count updates");
      burst = '{4, 6, 8, 12, 16, 24};

      // row 40 is {set 10, ways 0 and 1}: A in way 0, B in way 1
      data_a = random_sector();
      data_b = random_sector();
      fill_fresh(6'd10, 24'h0A0A01, 3'd0, 1'b0, data_a, "case 2 fill A");
      fill_fresh(6'd10, 24'h0A0B02, 3'd1, 1'b0, data_b, "case 2 fill B");
      for (int s = 11; s < 35; s++) begin
        l.set = 6'(s);
        l.tag = 24'h220000 + 24'(s);
        l.data = random_sector();
        others.push_back(l);
        fill_fresh(l.set, l.tag, 3'd0, 1'b0, l.data, "case 2 fill");
      end
      set_threshold(8'd4);

      // faults after the fills, so that no write stores them: A has the failed symbol at 7 in every codeword, B the
      // same and one more bad symbol at 12 in codeword 2, the other rows one correction at 9 in codeword 1
      for (int k = 0; k < 4; k++) begin
        lopburi_fault_pkg::read_symbol_error(6'd10, 3'd0, k, 7, random_symbol());
        lopburi_fault_pkg::read_symbol_error(6'd10, 3'd1, k, 7, random_symbol());
      end
      lopburi_fault_pkg::read_symbol_error(6'd10, 3'd1, 2, 12, random_symbol());
      for (int i = 0; i < others.size(); i++) begin
        lopburi_fault_pkg::read_symbol_error(others[i].set, 3'd0, 1, 9, random_symbol());
      end

      for (int round = 0; round < 6; round++) begin
        name = $sformatf("case 2 burst of %0d", burst[round]);
        map_expect(MAP_CLEAR, 8'd40, 5'd0, 32'h0, name);
        for (int i = 0; i < others.size(); i++) begin
          map_expect(MAP_CLEAR, data_row(others[i].set, 3'd0), 5'd0, 32'h0, name);
        end
        clear_events();

        // count 3 at position 7
        for (int i = 0; i < 3; i++) begin
          count_index = send(OP_READ, 6'd10, 24'h0A0A01, 1'b0, '0, 12);
          drain(4);
          void'(expect_read_hit(count_index, $sformatf("%s: count read %0d", name, i + 1), 3'd0, 1'b0,
                                ALL_CORRECTED, data_a));
        end
        map_expect(MAP_READ, 8'd40, 5'd0, map_word(1'b0, 5'd0, 5'd7, 8'd3), {name, ", count 3"});

        // In the last rounds firmware clears of an unused row run under the burst, since firmware commands are the
        // only other users of free map slots.
        for (int i = 0; i < burst[round]; i++) begin
          index_x[i] = send(OP_READ, others[i].set, others[i].tag, 1'b0, '0, 0);
        end
        index_a = send(OP_READ, 6'd10, 24'h0A0A01, 1'b0, '0, 0);
        index_b = send(OP_READ, 6'd10, 24'h0A0B02, 1'b0, '0, 0);
        side_done = 1'b1;
        if (round >= 3) begin
          side_done = 1'b0;
          fork
            begin
              map_command(MAP_CLEAR, 8'd250, 5'd0, side_entry);
              map_command(MAP_CLEAR, 8'd251, 5'd0, side_entry);
              side_done = 1'b1;
            end
          join_none
        end
        drain(4);
        wait (side_done);
        for (int i = 0; i < burst[round]; i++) begin
          void'(expect_read_hit(index_x[i], $sformatf("%s: READ of row %0d", name, data_row(others[i].set, 3'd0)),
                                3'd0, 1'b0, 8'h04, others[i].data));
        end
        void'(expect_read_hit(index_a, {name, ": READ of A reaching the threshold"}, 3'd0, 1'b0, ALL_CORRECTED,
                              data_a));
        void'(expect_read_hit(index_b, {name, ": READ of B right behind, erasure plus one"}, 3'd1, 1'b0,
                              ALL_ERASURE, data_b));

        // registers as the specification defines them, with nothing dropped at four lanes
        map_expect(MAP_READ, 8'd40, 5'd0, map_word(1'b1, 5'd7, 5'd7, 8'd4), {name, ", marked"});
        reg_expect(REG_CNT_MARKS, 32'h1, {name, " CNT_MARKS"});
        reg_expect(REG_CNT_CORRECTED, 32'(burst[round] + 5), {name, " CNT_CORRECTED"});
        reg_expect(REG_CNT_UNCORRECTABLE, 32'h0, {name, " CNT_UNCORRECTABLE"});
        expect_no_drops(name);
        for (int i = 0; i < burst[round]; i++) begin
          row = data_row(others[i].set, 3'd0);
          map_expect(MAP_READ, row, 5'd0, map_word(1'b0, 5'd0, 5'd9, 8'd1), name);
        end
        reg_read(REG_IRQ_STATUS, status);
        check(status[7:0] === (IRQ_CORRECTED_BIT | IRQ_MARK_SET_BIT | IRQ_MARKED_ROW_ERROR_BIT),
              $sformatf("%s: IRQ_STATUS %h", name, status));
      end
      lopburi_fault_pkg::clear_read_masks();
      check_registers("case 2");
      report("review_case2", errors_before, "6 bursts of 4 to 24 count updates, none dropped");
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // case 3: firmware mark of row 12 while its count updates are still buffered

    task automatic test_case3();
      int           errors_before;
      logic [511:0] data_c;
      int           first;
      int           last;
      int           position;
      int           delay;
      int           spacing;
      logic [31:0]  unused;
      logic         error;
      int           waits;
      logic [31:0]  entry_after_set;
      int           ones;
      int           twos;
      int           seen_two;
      int           low;
      int           high;
      int           index;
      int           place;
      logic [7:0]   result;
      realtime      set_start;
      realtime      set_end;
      string        name;

      errors_before = errors;
      $display("review_case3: firmware mark against buffered count updates of row 12");
      data_c = random_sector();
      fill_fresh(6'd3, 24'h0C0C03, 3'd0, 1'b0, data_c, "case 3 fill");
      set_threshold(8'd0);

      // Rounds 8 to 15 leave an idle issue slot after every READ. A firmware command that becomes ready in such a
      // slot reads its row in the free cycle after it, and decides while the count of an earlier READ is still
      // buffered.
      for (int round = 0; round < 16; round++) begin
        position = (round % 8 < 4) ? 7 : 5;
        spacing = (round < 8) ? 0 : 1;
        delay = 14 + 11 * (round % 8) + 3 * (round / 8);
        name = $sformatf("case 3 round %0d (counts at %0d, mark after %0d cycles, READ gap %0d)", round, position,
                         delay, spacing);
        map_expect(MAP_CLEAR, 8'd12, 5'd0, 32'h0, name);
        lopburi_fault_pkg::clear_read_masks();
        lopburi_fault_pkg::read_symbol_error(6'd3, 3'd0, 0, position, random_symbol());
        clear_events();

        race_start();
        first = records.size();
        for (int i = 0; i < 120; i++) begin
          void'(send(OP_READ, 6'd3, 24'h0C0C03, 1'b0, '0, spacing));
        end
        last = records.size() - 1;
        clocks(delay);
        apb_access(1'b1, REG_MAP_CMD, map_command_word(MAP_SET, 8'd12, 5'd7), unused, error, waits);
        set_start = apb_start_time;
        set_end = apb_end_time;
        check(!error, {name, ": MAP_CMD set got PSLVERR"});
        check(waits <= APB_CORE_WAIT_LIMIT, $sformatf("%s: MAP_CMD took %0d wait states", name, waits));
        reg_read(REG_MAP_DATA, entry_after_set);
        drain(8);
        race_close(MAP_SET, 8'd12, 5'd7, entry_after_set, set_start, set_end, name, place);

        // a single error at 7 is corrected (1) before the mark and erasure-corrected (2) after it
        ones = 0;
        twos = 0;
        seen_two = 0;
        low = 0;
        high = 0;
        for (int i = first; i <= last; i++) begin
          result = result_of(i);
          void'(expect_read_hit(i, $sformatf("%s: READ %0d", name, i - first), 3'd0, 1'b0, result, data_c));
          if (records[i].response_time < set_start) begin
            low++;
          end
          if (records[i].accept_time <= set_end) begin
            high++;
          end
          if (position == 7) begin
            if (result == 8'h01) begin
              ones++;
              if (seen_two != 0) begin
                fail($sformatf("%s: READ %0d reports corrected after an erasure-corrected read", name, i - first));
              end
              if (records[i].accept_time > set_end) begin
                fail($sformatf("%s: READ %0d taken after MAP_CMD completed does not use the mark", name, i - first));
              end
            end
            else if (result == 8'h02) begin
              twos++;
              seen_two = 1;
              if (records[i].response_time < set_start) begin
                fail($sformatf("%s: READ %0d answered before MAP_CMD started uses the mark", name, i - first));
              end
            end
            else begin
              fail($sformatf("%s: READ %0d result %h, expected 01 or 02", name, i - first, result));
            end
          end
          else if (result != 8'h01) begin
            fail($sformatf("%s: READ %0d result %h, expected 01 at either side of the mark", name, i - first, result));
          end
        end

        // the mark is kept and the count is the one at the time of the mark
        $display("%s: the set came after %0d of the READs (%0d answered before it started, %0d taken before it ended)",
                 name, place, low, high);
        if (position == 7) begin
          check(twos > 0 && ones > 0, $sformatf("%s: the mark did not fall inside the READs", name));
          check(entry_after_set === map_word(1'b1, 5'd7, 5'd7, 8'(ones)),
                $sformatf("%s: MAP_DATA after the set %h, expected %h", name, entry_after_set,
                          map_word(1'b1, 5'd7, 5'd7, 8'(ones))));
        end
        else begin
          check(entry_after_set[10:0] === map_word(1'b1, 5'd7, 5'd7, 8'd0) && entry_after_set[31:19] === 0 &&
                entry_after_set[18:11] >= low && entry_after_set[18:11] <= high,
                $sformatf("%s: MAP_DATA after the set %h, expected mark 7, cand 7 and a count of %0d to %0d", name,
                          entry_after_set, low, high));
        end
        map_expect(MAP_READ, 8'd12, 5'd0, entry_after_set, {name, ", after the READs drained"});

        // the failed symbol and one more
        lopburi_fault_pkg::read_symbol_error(6'd3, 3'd0, 0, (position == 7) ? 15 : 7, random_symbol());
        index = send(OP_READ, 6'd3, 24'h0C0C03, 1'b0, '0, 0);
        drain(4);
        void'(expect_read_hit(index, {name, ": READ with erasure plus one"}, 3'd0, 1'b0, 8'h02, data_c));
        map_expect(MAP_READ, 8'd12, 5'd0, entry_after_set, {name, ", at the end"});
        reg_expect(REG_CNT_MARKS, 32'h0, {name, " CNT_MARKS"});
        reg_expect(REG_CNT_UNCORRECTABLE, 32'h0, {name, " CNT_UNCORRECTABLE"});
        reg_expect(REG_CNT_CORRECTED, 32'd121, {name, " CNT_CORRECTED"});
        expect_no_drops(name);
      end
      lopburi_fault_pkg::clear_read_masks();
      check_registers("case 3");
      if (lopburi_lanes4_watch_pkg::present) begin
        $display("case 3: %0d sets decided with a count of row 12 buffered, %0d replaced a buffered count",
                 lopburi_lanes4_watch_pkg::command_over_count, lopburi_lanes4_watch_pkg::command_replaced_count);
        check(lopburi_lanes4_watch_pkg::command_over_count > 0,
              "case 3: no set decided while a count of its row was buffered");
      end
      report("review_case3", errors_before, "16 firmware marks under READs of row 12");
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // case 4: one failed macro, a corrected READ in every slot and one uncorrectable READ among them

    task automatic test_case4();
      int           errors_before;
      line_t        lines [8];
      logic [511:0] data_u;
      logic [511:0] returned_u;
      logic [63:0]  dead_mask;
      logic [7:0]   value_2;
      logic [7:0]   value_17;
      int           index [8][24];
      int           index_u;
      int           corrected;
      int           uncorrectable;
      logic         has_three;
      logic         has_correction;
      logic [7:0]   result;
      logic [31:0]  status;
      int           positions [3];
      logic [7:0]   values [3];
      logic [31:0]  syndrome;
      longint       first_cycle;
      longint       last_cycle;

      errors_before = errors;
      $display("review_case4: event counts with a corrected READ in every slot");
      reg_expect(REG_CTRL, 32'd16, "case 4 CTRL reset value");
      for (int i = 0; i < 8; i++) begin
        lines[i].set = 6'(16 + i);
        lines[i].tag = 24'h440000 + 24'(i);
        lines[i].data = random_sector();
        fill_fresh(lines[i].set, lines[i].tag, 3'd0, 1'b0, lines[i].data, "case 4 fill");
      end
      data_u = random_sector();
      fill_fresh(6'd24, 24'h4400FF, 3'd0, 1'b0, data_u, "case 4 fill U");
      clear_events();
      reg_write(REG_IRQ_MASK, {24'b0, IRQ_UNCORRECTABLE_BIT});
      expect_irq(1'b0, "case 4 before the burst");

      // macro 11 fails everywhere; U has two more bad symbols in codeword 0 (check position 2, data position 17)
      dead_mask = random_row_mask();
      value_2 = random_symbol();
      value_17 = random_symbol();
      lopburi_fault_pkg::fail_macro(11, dead_mask);
      lopburi_fault_pkg::read_symbol_error(6'd24, 3'd0, 0, 2, value_2);
      lopburi_fault_pkg::read_symbol_error(6'd24, 3'd0, 0, 17, value_17);
      returned_u = data_u;
      returned_u[8 * 7 +: 8] = returned_u[8 * 7 +: 8] ^ dead_mask[7:0];
      returned_u[8 * 13 +: 8] = returned_u[8 * 13 +: 8] ^ value_17;

      // 24 rounds over the eight rows, U after the twelfth
      for (int k = 0; k < 24; k++) begin
        for (int i = 0; i < 8; i++) begin
          index[i][k] = send(OP_READ, lines[i].set, lines[i].tag, 1'b0, '0, 0);
        end
        if (k == 11) begin
          index_u = send(OP_READ, 6'd24, 24'h4400FF, 1'b0, '0, 0);
        end
      end
      drain(8);

      // the 16th correction of a row marks it, and every later read of the row is erasure-corrected
      corrected = 0;
      uncorrectable = 0;
      for (int k = 0; k < 24; k++) begin
        for (int i = 0; i < 8; i++) begin
          void'(expect_read_hit(index[i][k], $sformatf("case 4: READ %0d of row %0d", k + 1,
                                                       data_row(lines[i].set, 3'd0)), 3'd0, 1'b0,
                                (k < 16) ? ALL_CORRECTED : ALL_ERASURE, lines[i].data));
        end
      end
      void'(expect_read_hit(index_u, "case 4: uncorrectable READ", 3'd0, 1'b0, 8'h57, returned_u));
      first_cycle = records[index[0][0]].accept_cycle;
      last_cycle = records[index[7][23]].accept_cycle;
      $display("case 4: 193 READs taken in %0d cycles", last_cycle - first_cycle + 1);
      for (int i = index[0][0]; i <= index[7][23]; i++) begin
        has_three = 1'b0;
        has_correction = 1'b0;
        result = result_of(i);
        for (int k = 0; k < 4; k++) begin
          has_three |= (result[2 * k +: 2] == 2'd3);
          has_correction |= (result[2 * k +: 2] == 2'd1 || result[2 * k +: 2] == 2'd2);
        end
        uncorrectable += has_three;
        corrected += (has_correction && !has_three);
      end
      check(corrected == 192 && uncorrectable == 1,
            $sformatf("case 4: %0d corrected and %0d uncorrectable responses, expected 192 and 1", corrected,
                      uncorrectable));

      // counters, status, logs and interrupt
      expect_no_drops("case 4");
      reg_expect(REG_CNT_CORRECTED, 32'(corrected), "case 4 CNT_CORRECTED");
      reg_expect(REG_CNT_UNCORRECTABLE, 32'(uncorrectable), "case 4 CNT_UNCORRECTABLE");
      reg_expect(REG_CNT_MARKS, 32'd8, "case 4 CNT_MARKS");
      reg_read(REG_IRQ_STATUS, status);
      check(status[7:0] === (IRQ_CORRECTED_BIT | IRQ_UNCORRECTABLE_BIT | IRQ_MARK_SET_BIT),
            $sformatf("case 4: IRQ_STATUS %h", status));
      positions[0] = 11;
      values[0] = dead_mask[7:0];
      syndrome = syndrome_word(1, positions, values);
      reg_expect(REG_FIRST_INFO, info_word(data_row(lines[0].set, 3'd0), 3'd0, 5'd11, 2'd0, 1'b0),
                 "case 4 FIRST_ERR_INFO");
      reg_expect(REG_FIRST_SYNDROME, syndrome, "case 4 FIRST_ERR_SYNDROME");
      reg_expect(REG_LAST_INFO, info_word(data_row(lines[7].set, 3'd0), 3'd0, 5'd11, 2'd0, 1'b0),
                 "case 4 LAST_ERR_INFO");
      reg_expect(REG_LAST_SYNDROME, syndrome, "case 4 LAST_ERR_SYNDROME");
      expect_irq(1'b1, "case 4 after the uncorrectable READ");
      for (int i = 0; i < 8; i++) begin
        map_expect(MAP_READ, data_row(lines[i].set, 3'd0), 5'd0, map_word(1'b1, 5'd11, 5'd11, 8'd16),
                   "case 4 marked row");
      end
      map_expect(MAP_READ, 8'd96, 5'd0, 32'h0, "case 4 row of the uncorrectable READ");

      // the uncorrectable READ once more, now the last one logged
      reg_write(REG_IRQ_STATUS, {24'b0, IRQ_UNCORRECTABLE_BIT});
      reg_expect(REG_IRQ_STATUS, {24'b0, IRQ_CORRECTED_BIT | IRQ_MARK_SET_BIT},
                 "case 4 IRQ_STATUS after clearing UNCORRECTABLE");
      expect_irq(1'b0, "case 4 after clearing UNCORRECTABLE");
      index_u = send(OP_READ, 6'd24, 24'h4400FF, 1'b0, '0, 0);
      drain(8);
      void'(expect_read_hit(index_u, "case 4: uncorrectable READ alone", 3'd0, 1'b0, 8'h57, returned_u));
      positions = '{2, 11, 17};
      values = '{value_2, dead_mask[7:0], value_17};
      reg_expect(REG_LAST_INFO, info_word(8'd96, 3'd0, 5'd31, 2'd0, 1'b1), "case 4 LAST_ERR_INFO uncorrectable");
      reg_expect(REG_LAST_SYNDROME, syndrome_word(3, positions, values), "case 4 LAST_ERR_SYNDROME uncorrectable");
      reg_expect(REG_FIRST_INFO, info_word(data_row(lines[0].set, 3'd0), 3'd0, 5'd11, 2'd0, 1'b0),
                 "case 4 FIRST_ERR_INFO kept");
      reg_expect(REG_CNT_UNCORRECTABLE, 32'd2, "case 4 CNT_UNCORRECTABLE after the second");
      reg_expect(REG_CNT_CORRECTED, 32'd192, "case 4 CNT_CORRECTED after the second");
      expect_irq(1'b1, "case 4 after the second uncorrectable READ");
      reg_write(REG_IRQ_MASK, 32'h0);
      lopburi_fault_pkg::clear_read_masks();
      check_registers("case 4");
      report("review_case4", errors_before, "192 corrected READs and 1 uncorrectable, none dropped");
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // case 5: APB reset while a MAP_CMD waits in the core for its bubble

    // Line 0 is read every sixteenth READ and line 2 in the eighth between, so that the corrected reads of kind 3
    // stay below the threshold.
    function automatic int case5_line(int i);
      return (i % 16 == 8) ? 2 : i % 8;
    endfunction

    task automatic test_case5();
      int           errors_before;
      line_t        lines [8];
      int           first;
      int           reads;
      logic [31:0]  data;
      logic [31:0]  entry;
      logic         error;
      int           waits;
      logic         completed;
      logic         ready_in_reset;
      int           offset;
      int           kind;
      logic [7:0]   stale_row;
      logic [7:0]   next_row;
      logic [4:0]   next_position;
      logic [11:0]  flight_address;
      logic [31:0]  flight_data;
      realtime      reset_time;
      int           corrected_total;
      int           corrected_late;
      logic         corrected_line;
      string        name;

      errors_before = errors;
      $display("review_case5: APB reset with a core-bound write in flight under full-rate READs");
      for (int i = 0; i < 8; i++) begin
        lines[i].set = 6'(48 + i / 2);
        lines[i].tag = 24'h550000 + 24'(i);
        lines[i].data = random_sector();
        fill_fresh(lines[i].set, lines[i].tag, 3'(i % 2), 1'b0, lines[i].data, "case 5 fill");
      end
      set_threshold(8'h5B);

      // Kinds 0 to 2 abandon a MAP_CMD set and start with a MAP_CMD, a CTRL read or an ID read in the first cycle
      // after the release. Kind 3 abandons a CNT_CORRECTED clear while every eighth READ is corrected: a clear
      // performed long after the reset, as a request left over from before it would be, loses counts that the
      // in-flight clear could not. Odd rounds make one more core-bound access first, so that both values of the
      // request toggle meet the reset.
      for (int round = 0; round < 25; round++) begin
        offset = round % 5 - 2;
        kind = (round < 15) ? round / 5 : 3;
        stale_row = 8'(100 + round);
        next_row = 8'(150 + round);
        next_position = 5'(round % 18 + 2);
        name = $sformatf("case 5 round %0d (reset %0d pclk after the access phase, %s)", round, offset,
                         (kind == 0) ? "first access MAP_CMD clear" : (kind == 1) ? "first access CTRL read" :
                         (kind == 2) ? "first access ID read" : "counter clear in flight");
        map_expect(MAP_CLEAR, stale_row, 5'd0, 32'h0, name);
        corrected_line = (kind == 3);
        if (corrected_line) begin
          map_expect(MAP_CLEAR, data_row(lines[0].set, 3'd0), 5'd0, 32'h0, name);
          lopburi_fault_pkg::clear_read_masks();
          lopburi_fault_pkg::read_symbol_error(lines[0].set, 3'd0, 0, 9, random_symbol());
          reg_write(REG_CNT_CORRECTED, 32'h0);
        end
        // the held answer differs from every value read below
        reg_expect(REG_CNT_CORRECTED, 32'h0, name);
        if (round % 2 == 1) begin
          reg_expect(REG_CTRL, 32'h5B, name);
        end

        // READ hits in every slot, so that a map command needs a bubble
        first = records.size();
        reads = 800;
        for (int i = 0; i < reads; i++) begin
          void'(send(OP_READ, lines[case5_line(i)].set, lines[case5_line(i)].tag, 1'b0, '0, 0));
        end
        clocks(40 + round);

        // The write in flight. presetn falls one pclk before its setup phase is driven (offset -2), with it (-1)
        // or after 0 to 2 access cycles, and the requester drops the access at the same time.
        flight_address = (kind == 3) ? REG_CNT_CORRECTED : REG_MAP_CMD;
        flight_data = (kind == 3) ? 32'h0 : map_command_word(MAP_SET, stale_row, 5'd13);
        @(posedge pclk);
        if (offset == -2) begin
          presetn_drive = 1'b0;
          reset_time = $realtime;
        end
        @(posedge pclk);
        apb_setup(1'b1, flight_address, flight_data);
        if (offset == -1) begin
          presetn_drive = 1'b0;
          reset_time = $realtime;
        end
        @(posedge pclk);
        apb_penable_drive = 1'b1;
        completed = 1'b0;
        for (int c = 0; c < offset; c++) begin
          @(posedge pclk);
          if (apb_pready === 1'b1) begin
            completed = 1'b1;
            check(apb_pslverr === 1'b0, {name, ": write completed with PSLVERR before the reset"});
            break;
          end
        end
        if (offset >= 0) begin
          reset_time = $realtime;
        end
        presetn_drive = 1'b0;
        apb_idle_values();
        ready_in_reset = 1'b0;
        repeat (3) @(posedge pclk);
        repeat (5) begin
          @(posedge pclk);
          ready_in_reset |= (apb_pready !== 1'b0);
        end
        check(!ready_in_reset, {name, ": apb_pready high during the APB reset"});
        $display("%s: the write %s before the reset", name, completed ? "completed" : "was not answered");

        // release, with an access set up in the same cycle
        presetn_drive = 1'b1;
        if (kind == 0) begin
          apb_access(1'b1, REG_MAP_CMD, map_command_word(MAP_CLEAR, stale_row, 5'd0), data, error, waits, 1'b1);
          void'(model.map_command(MAP_CLEAR, stale_row, 5'd0));
        end
        else if (kind == 1 || kind == 3) begin
          apb_access(1'b0, REG_CTRL, '0, data, error, waits, 1'b1);
          check(data === 32'h5B, $sformatf("%s: first CTRL read %h, expected 5B", name, data));
        end
        else begin
          apb_access(1'b0, REG_ID, '0, data, error, waits, 1'b1);
          // The synchronised reset releases two pclk edges after presetn, so pready may be low for those two.
          check(data === ID_FOUR_LANES && waits <= 2,
                $sformatf("%s: ID read %h after %0d wait states, expected at most the 2 of the synchroniser", name,
                          data, waits));
          $display("%s: first access after the release took %0d wait states", name, waits);
          apb_access(1'b0, REG_ID, '0, data, error, waits);
          check(!error && waits == 0 && data === ID_FOUR_LANES,
                $sformatf("%s: second ID read %h, pslverr %b, %0d wait states, expected none", name, data, error,
                          waits));
        end
        check(!error, {name, ": first access after the release got PSLVERR"});
        if (kind != 2) begin
          $display("%s: first access after the release took %0d wait states", name, waits);
          check(waits >= SETTLE_WAITS_MIN && waits <= SETTLE_WAITS_MAX,
                $sformatf("%s: first access after the release took %0d wait states, expected about 35", name,
                          waits));
        end
        else begin
          reg_expect(REG_IRQ_MASK, 32'h0, {name, " IRQ_MASK after the APB reset"});
          apb_access(1'b0, REG_CTRL, '0, data, error, waits);
          check(!error && data === 32'h5B, $sformatf("%s: CTRL read %h, pslverr %b after the settle", name, data,
                                                      error));
        end

        // The stale request may have taken effect before the reset, never after the row is cleared. The reference
        // takes what the bank did.
        if (kind == 1 || kind == 2) begin
          apb_access(1'b1, REG_MAP_CMD, map_command_word(MAP_READ, stale_row, 5'd0), data, error, waits);
          reg_read(REG_MAP_DATA, entry);
          check(!error && (entry === 32'h0 || entry === map_word(1'b1, 5'd13, 5'd13, 8'd0)),
                $sformatf("%s: row %0d after the abandoned set reads %h", name, stale_row, entry));
          $display("%s: the abandoned set %s", name, (entry === 32'h0) ? "had no effect" : "took effect");
          if (entry !== 32'h0) begin
            void'(model.map_command(MAP_SET, stale_row, 5'd13));
          end
          map_expect(MAP_CLEAR, stale_row, 5'd0, 32'h0, name);
        end
        else if (kind == 0) begin
          reg_expect(REG_MAP_DATA, 32'h0, {name, " MAP_DATA after the first clear"});
        end

        // the next map write and read
        map_expect(MAP_SET, next_row, next_position, map_word(1'b1, next_position, next_position, 8'd0),
                   {name, ", next MAP_CMD set"});
        map_expect(MAP_READ, next_row, 5'd0, map_word(1'b1, next_position, next_position, 8'd0),
                   {name, ", next MAP_CMD read"});
        reg_expect(REG_CTRL, 32'h5B, {name, " CTRL"});
        drain(8);
        map_expect(MAP_READ, stale_row, 5'd0, 32'h0, {name, ", stale row at the end"});
        map_expect(MAP_CLEAR, next_row, 5'd0, 32'h0, name);
        corrected_total = 0;
        corrected_late = 0;
        for (int i = first; i < first + reads; i++) begin
          if (corrected_line && case5_line(i - first) == 0) begin
            void'(expect_read_hit(i, $sformatf("%s: READ %0d", name, i - first), 3'd0, 1'b0, 8'h01, lines[0].data));
            corrected_total++;
            // 40 ns after presetn falls the in-flight clear can no longer act in the core
            if (records[i].response_time > reset_time + 40.0) begin
              corrected_late++;
            end
          end
          else begin
            void'(expect_read_hit(i, $sformatf("%s: READ %0d", name, i - first), 3'((i - first) % 2), 1'b0,
                                  ALL_CLEAN, lines[case5_line(i - first)].data));
          end
        end
        if (corrected_line) begin
          reg_read(REG_CNT_CORRECTED, data);
          $display("%s: CNT_CORRECTED %0d, %0d corrected READs, %0d of them after the reset could act", name, data,
                   corrected_total, corrected_late);
          check(data >= corrected_late && data <= corrected_total,
                $sformatf("%s: CNT_CORRECTED %0d, expected %0d to %0d", name, data, corrected_late, corrected_total));
          check(corrected_late > 0, {name, ": no corrected READ after the reset, the check is empty"});
          model.count_corrected = data;
        end
        expect_no_drops(name);
      end
      lopburi_fault_pkg::clear_read_masks();
      reg_expect(REG_CNT_MARKS, 32'h0, "case 5 CNT_MARKS");
      reg_expect(REG_IRQ_STATUS, {24'b0, IRQ_CORRECTED_BIT}, "case 5 IRQ_STATUS");
      check_registers("case 5");
      report("review_case5", errors_before, "25 APB resets with a core-bound write in flight");
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // case 6: two FILLs of one sector after two READ misses, then WRITE, INVAL and READ

    function automatic logic [2:0] plru_way(logic [6:0] state);
      logic [2:0] way;
      way[2] = state[0];
      way[1] = state[1 + way[2]];
      way[0] = state[3 + way[2:1]];
      return way;
    endfunction

    function automatic logic [6:0] plru_use(logic [6:0] state, logic [2:0] way);
      state[0] = ~way[2];
      state[1 + way[2]] = ~way[1];
      state[3 + way[2:1]] = ~way[0];
      return state;
    endfunction

    task automatic refill_sequence(input logic [5:0] set, input logic [23:0] tag, input int gap,
                                   input logic first_dirty, input logic full_set, input string name);
      logic [511:0] data_1;
      logic [511:0] data_2;
      logic [511:0] data_3;
      logic [23:0]  resident [8];
      logic [6:0]   plru;
      logic [2:0]   way;
      int           index [7];
      int           after [3];

      plru = '0;
      if (full_set) begin
        for (int w = 0; w < 8; w++) begin
          resident[w] = 24'h600000 + {set, 3'(w)};
          fill_fresh(set, resident[w], 3'(w), 1'b0, random_sector(), {name, " fill"});
          plru = plru_use(plru, 3'(w));
        end
      end
      way = full_set ? plru_way(plru) : 3'd0;
      data_1 = random_sector();
      data_2 = random_sector();
      data_3 = random_sector();
      index[0] = send(OP_READ, set, tag, 1'b0, '0, 0);
      index[1] = send(OP_READ, set, tag, 1'b0, '0, gap);
      index[2] = send(OP_FILL, set, tag, first_dirty, data_1, gap);
      index[3] = send(OP_FILL, set, tag, 1'b1, data_2, gap);
      index[4] = send(OP_WRITE, set, tag, 1'b0, data_3, gap);
      index[5] = send(OP_INVAL, set, tag, 1'b0, '0, gap);
      index[6] = send(OP_READ, set, tag, 1'b0, '0, gap);
      drain(4);
      void'(expect_miss(index[0], {name, ": first READ miss"}));
      void'(expect_miss(index[1], {name, ": second READ miss"}));
      void'(expect_response(index[2], {name, ": first FILL"}, 1'b0, way, full_set, 1'b0, 1'b0, ALL_CLEAN,
                            full_set ? resident[way] : 24'h0, '0));
      void'(expect_response(index[3], {name, ": second FILL of the same tag"}, 1'b1, way, 1'b1, first_dirty,
                            first_dirty, ALL_CLEAN, tag, data_1));
      void'(expect_response(index[4], {name, ": WRITE"}, 1'b1, way, 1'b1, 1'b1, 1'b0, ALL_CLEAN, 24'h0, '0));
      void'(expect_response(index[5], {name, ": INVAL"}, 1'b1, way, 1'b1, 1'b1, 1'b1, ALL_CLEAN, 24'h0, data_3));
      void'(expect_miss(index[6], {name, ": READ after the INVAL"}));

      // no second copy anywhere in the set: INVAL and READ again miss
      after[0] = send(OP_INVAL, set, tag, 1'b0, '0, 6);
      after[1] = send(OP_READ, set, tag, 1'b0, '0, 6);
      drain(4);
      void'(expect_miss(after[0], {name, ": second INVAL"}));
      void'(expect_miss(after[1], {name, ": READ after the second INVAL"}));
      if (!full_set) begin
        // ways 0 and 1 are the two lowest invalid ways
        after[0] = send(OP_FILL, set, tag + 24'd1, 1'b0, random_sector(), 0);
        after[1] = send(OP_FILL, set, tag + 24'd2, 1'b0, random_sector(), 0);
        drain(4);
        void'(expect_response(after[0], {name, ": FILL of another tag"}, 1'b0, 3'd0, 1'b0, 1'b0, 1'b0, ALL_CLEAN,
                              tag, '0));
        void'(expect_response(after[1], {name, ": FILL of a third tag"}, 1'b0, 3'd1, 1'b0, 1'b0, 1'b0, ALL_CLEAN,
                              24'h0, '0));
      end
    endtask

    // No fault and no map command, so cmd_ready and every issue slot follow the slot rules alone.
    task automatic test_case6();
      int errors_before;
      errors_before = errors;
      $display("review_case6: repeated FILL of one sector");
      strict_ready = 1'b1;
      for (int gap = 0; gap < 8; gap++) begin
        refill_sequence(6'(40 + gap), 24'h6A0000 + 24'(gap << 4), gap, 1'b1, 1'b0,
                        $sformatf("case 6 gap %0d, empty set", gap));
      end
      refill_sequence(6'd50, 24'h6B0000, 0, 1'b0, 1'b0, "case 6 clean first FILL");
      for (int gap = 0; gap < 3; gap++) begin
        refill_sequence(6'(56 + gap), 24'h6C0000 + 24'(gap << 4), gap, 1'b1, 1'b1,
                        $sformatf("case 6 gap %0d, full set", gap));
      end
      strict_ready = 1'b0;
      check_registers("case 6");
      report("review_case6", errors_before, "12 sequences, gaps 0 to 7, empty and full sets");
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // buffer_entries: the general entries of the update buffer, each taken in more than one order

    // Map commands on rows that no command reads, so that their reads and entries take the free map slots
    task automatic firmware_slot_loop(input int kinds);
      int          n;
      logic [1:0]  op;
      logic [31:0] entry;
      n = 0;
      while (firmware_noise) begin
        op = (kinds == 1) ? MAP_READ : 2'(random_below(3));
        map_command(op, 8'(4 * random_below(64) + 1 + random_below(3)), 5'(random_below(POSITIONS)), entry);
        n++;
      end
      noise_commands += n;
    endtask

    // 64 line indices in random order
    function automatic void shuffle(ref int order [64]);
      int pick;
      int t;
      foreach (order[i]) begin
        order[i] = i;
      end
      for (int i = 63; i > 0; i--) begin
        pick = random_below(i + 1);
        t = order[i];
        order[i] = order[pick];
        order[pick] = t;
      end
    endfunction

    // A map command from a side thread, a wait of 0 to 8 cycles and a burst of 11 to 13 rows at full rate. In two
    // trials in three four rows of the burst, from the fourth to the eleventh, are each read twice in a row, so that
    // an entry is taken and updated at consecutive edges. After a gap of 0 to 3 cycles come one to four reads,
    // either of the burst's last rows, which update the highest entries while they are held, or of new rows, so
    // that the entries are taken after different rows have come and gone.
    task automatic aligned_bursts(ref line_t lines [64]);
      int order [64];
      int k;
      int tail;
      int line;
      for (int trial = 0; trial < 90; trial++) begin
        shuffle(order);
        k = 11 + trial % 3;
        tail = 1 + random_below(4);
        side_done = 1'b0;
        fork
          begin
            map_command((trial % 2 == 0) ? MAP_READ : MAP_SET, 8'(4 * random_below(64) + 1 + random_below(3)),
                        5'(random_below(POSITIONS)), side_entry);
            side_done = 1'b1;
          end
        join_none
        clocks(2 * ((trial / 3) % 5));
        for (int i = 0; i < k; i++) begin
          void'(send(OP_READ, lines[order[i]].set, lines[order[i]].tag, 1'b0, '0, 0));
          if (trial % 3 != 0 && i >= 3 + trial % 5 && i < 7 + trial % 5) begin
            void'(send(OP_READ, lines[order[i]].set, lines[order[i]].tag, 1'b0, '0, 0));
          end
        end
        for (int i = 0; i < tail; i++) begin
          line = (trial % 2 == 0) ? order[k - 1 - i] : order[k + i];
          void'(send(OP_READ, lines[line].set, lines[line].tag, 1'b0, '0, (i == 0) ? random_below(4) : 0));
        end
        drain(4);
        wait (side_done);
        drain(4);
      end
    endtask

    // The four-lane buffer search finds at most eight entries held at once, so at most eight of the eleven general
    // entries can hold a row at the same time. Which free entry a new row takes is not specified. If it is the
    // lowest, entries 8 to 10 are never taken. Eight held also needs two map commands within about 20 cycles of each
    // other around one burst, with the bubbles of rule 4 forced. A MAP_CMD transfer takes at least 25 cycles, and
    // with that spacing the same search holds seven at most, so entry 7 is left out too. The case asks for seven
    // entries, whichever the watch sees taken, each in at least two orders.
    task automatic test_buffer_entries();
      int          errors_before;
      line_t       lines [64];
      int          order [64];
      int          pick;
      int          k;
      int          gap;
      int          reached;
      int          thin;
      int          t;
      logic [31:0] entry;
      string       name;

      errors_before = errors;
      $display("buffer_entries: bursts of count updates of many rows, with and without map commands beside them");
      for (int s = 0; s < 64; s++) begin
        lines[s].set = 6'(s);
        lines[s].tag = 24'h7A0000 + 24'(s);
        lines[s].data = random_sector();
        void'(send(OP_FILL, lines[s].set, lines[s].tag, 1'b0, lines[s].data, 0));
      end
      drain(8);
      lopburi_fault_pkg::fail_macro(random_below(POSITIONS), random_row_mask());

      // Phase 0 has no map command beside the bursts, phase 1 firmware reads that take free slots and phase 2 sets
      // and clears as well. Phase 3 starts a map command 0 to 8 cycles ahead of each burst of 11 to 13 rows, which
      // holds the most entries, and phase 4 marks at a threshold of 3, whose changes are written before counts.
      for (int phase = 0; phase < 5; phase++) begin
        name = $sformatf("buffer_entries phase %0d", phase);
        for (int s = 0; s < 64; s++) begin
          map_expect(MAP_CLEAR, data_row(6'(s), 3'd0), 5'd0, 32'h0, name);
        end
        set_threshold((phase == 4) ? 8'd3 : 8'd0);
        if (phase == 3) begin
          aligned_bursts(lines);
        end
        else if (phase > 0) begin
          firmware_noise = 1'b1;
          side_done = 1'b0;
          fork
            begin
              firmware_slot_loop((phase == 1) ? 1 : 3);
              side_done = 1'b1;
            end
          join_none
        end

        // bursts of one to fourteen rows in random order, some rows twice in a row, some READ misses between them
        // (free slots in mid-burst), and idle gaps of 0 to 12 cycles between bursts
        for (int round = 0; round < ((phase == 3) ? 0 : 70); round++) begin
          shuffle(order);
          k = 1 + random_below(14);
          gap = random_below(13);
          for (int i = 0; i < k; i++) begin
            void'(send(OP_READ, lines[order[i]].set, lines[order[i]].tag, 1'b0, '0, (i == 0) ? gap : 0));
            if (random_below(4) == 0) begin
              void'(send(OP_READ, lines[order[i]].set, lines[order[i]].tag, 1'b0, '0, 0));
            end
            if (random_below(6) == 0) begin
              void'(send(OP_READ, lines[order[i]].set, lines[order[i]].tag ^ 24'h800000, 1'b0, '0, 0));
            end
          end
          if (round % 10 == 9) begin
            drain(0);
          end
        end
        drain(8);
        firmware_noise = 1'b0;
        wait (side_done);
        drain(8);
        expect_no_drops(name);
        for (int s = 0; s < 64; s++) begin
          map_command(MAP_READ, data_row(6'(s), 3'd0), 5'd0, entry);
        end
        check_registers(name);
      end
      lopburi_fault_pkg::clear_read_masks();

      // The watch counts every allocation and its order.
      if (lopburi_lanes4_watch_pkg::present) begin
        reached = 0;
        thin = 0;
        for (int i = 0; i < GENERAL_ENTRIES; i++) begin
          if (lopburi_lanes4_watch_pkg::allocations[i] > 0) begin
            reached++;
            if (lopburi_lanes4_watch_pkg::orders[i] < 2) begin
              thin++;
            end
          end
        end
        $display("buffer_entries: %0d general entries taken, %0d of them in one order only, at most %0d held", reached,
                 thin, lopburi_lanes4_watch_pkg::held_peak);
        check(reached >= REACH_GOAL, $sformatf("buffer_entries: %0d general entries taken, %0d wanted", reached,
                                               REACH_GOAL));
        check(thin == 0, $sformatf("buffer_entries: %0d entries taken in one order only", thin));
      end
      report("buffer_entries", errors_before, $sformatf("%0d firmware commands beside the bursts", noise_commands));
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // end of run

    function automatic void finish_run();
      string kind;
      if (!lopburi_lanes4_watch_pkg::present) begin
        $display("update buffer: not watched, the design has no map control module");
      end
      else begin
        $display("update buffer: at most %0d entries held over %0d cycles", lopburi_lanes4_watch_pkg::held_peak,
                 lopburi_lanes4_watch_pkg::cycles);
        for (int i = 0; i <= lopburi_lanes4_watch_pkg::general; i++) begin
          $display("FIGURE buffer_entry_%0d_orders %0d", i, lopburi_lanes4_watch_pkg::orders[i]);
          kind = (i == lopburi_lanes4_watch_pkg::general) ? "firmware" : "general";
          $display("update buffer %s entry %0d: %0d allocations in %0d orders", kind, i,
                   lopburi_lanes4_watch_pkg::allocations[i], lopburi_lanes4_watch_pkg::orders[i]);
        end
        errors += lopburi_lanes4_watch_pkg::errors;
        if (lopburi_lanes4_watch_pkg::cycles == 0) begin
          fail("the update buffer watch saw no cycle");
        end
      end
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

  review_bench env;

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
        if (race_open) begin
          race_list.push_back(index);
        end
        else begin
          records[index].want = model.execute(cmd_data, cmd_fill);
          records[index].want_known = 1'b1;
          if (records[index].want.mark_set) begin
            mark_last = cycle;
          end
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
    race_base = new();
    trial = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "review_case1";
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
    $display("lopburi_lanes4_review_tb: test %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    env.power_on();

    case (test_name)
      "review_case1":   env.test_case1();
      "review_case2":   env.test_case2();
      "review_case3":   env.test_case3();
      "review_case4":   env.test_case4();
      "review_case5":   env.test_case5();
      "review_case6":   env.test_case6();
      "buffer_entries": env.test_buffer_entries();
      default:          env.fail($sformatf("unknown test %s", test_name));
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
