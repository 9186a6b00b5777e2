`timescale 1ns / 1ps

// Update buffer of the map control, watched from inside it. The bench reads the figures from here.
package lopburi_review_watch_pkg;
  bit present = 1'b0;
  int errors = 0;
  int buffer_peak = 0;
  int buffer_cycles = 0;
  int marks_behind_entry = 0;
  int command_over_count = 0;
  int command_replaced_count = 0;
endpackage

// At LANES = 2 DRD reads the map only in cycles of one parity after each core reset, and the buffer never holds
// more than two entries, so no update is dropped. Review case 3 also needs the firmware sets and clears that decide
// while a count of their row is still buffered.
module lopburi_review_map_watch #(
  parameter int LANES = 2
) (
  input logic       clk,
  input logic       rst,
  input logic       init_active,
  input logic       drd_read,
  input logic [4:0] entry_valid,
  input logic [4:0] entry_urgent,
  input logic [7:0] entry_row [5],
  input logic       insert_decision,
  input logic       insert_command,
  input logic       insert_urgent,
  input logic [4:0] insert_match,
  input logic       command_dec,
  input logic [1:0] command_op,
  input logic [7:0] command_row,
  input logic       count_dropped
);
  import lopburi_review_watch_pkg::*;

  logic   parity_known = 1'b0;
  logic   parity;
  longint cycle = 0;

  initial begin
    present = 1'b1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%0t] update buffer watch: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk) begin
    int   held;
    logic found;
    cycle <= cycle + 1;
    if (LANES == 2) begin
      if (rst || init_active) begin
        parity_known <= 1'b0;
      end else begin
        if (drd_read) begin
          if (!parity_known) begin
            parity_known <= 1'b1;
            parity <= cycle[0];
          end else if (cycle[0] !== parity) begin
            fail("map read by DRD in a cycle of the other parity");
          end
        end

        held = 0;
        for (int i = 0; i < 5; i++) begin
          held += int'(entry_valid[i]);
        end
        buffer_cycles++;
        if (held > buffer_peak) begin
          buffer_peak = held;
        end
        if (held > 2) begin
          fail($sformatf("%0d entries buffered, more than the bound of 2", held));
        end
        if (count_dropped) begin
          fail("update dropped");
        end
        if (insert_decision && insert_urgent && held > 0 && !(|insert_match)) begin
          marks_behind_entry++;
        end

        if (command_dec && command_op != 2'd0) begin
          found = 1'b0;
          for (int i = 0; i < 4; i++) begin
            found |= entry_valid[i] && !entry_urgent[i] && entry_row[i] == command_row;
          end
          command_over_count += int'(found);
        end
        if (insert_command) begin
          found = 1'b0;
          for (int i = 0; i < 4; i++) begin
            found |= insert_match[i] && !entry_urgent[i];
          end
          command_replaced_count += int'(found);
        end
      end
    end
  end
endmodule

// The flat netlist that sign-off's mutants check simulates has no map control module, so the watch is absent
// there and the bench says so.
bind lopburi_erasure_map lopburi_review_map_watch #(
  .LANES (LANES)
) u_review_watch (
  .clk             (clk),
  .rst             (rst),
  .init_active     (init_active),
  .drd_read        (drd_read),
  .entry_valid     (entry_valid),
  .entry_urgent    (entry_urgent),
  .entry_row       (entry_row),
  .insert_decision (insert_decision),
  .insert_command  (insert_command),
  .insert_urgent   (insert_urgent),
  .insert_match    (insert_match),
  .command_dec     (command_dec),
  .command_op      (command_op),
  .command_row     (command_row),
  .count_dropped   (map_event.count_dropped)
);

// Directed tests of lopburi_bank for map, event, APB reset and refill corner cases
module lopburi_review_tb;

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

  // IRQ_STATUS bits
  localparam logic [7:0] IRQ_CORRECTED = 8'h01;
  localparam logic [7:0] IRQ_UNCORRECTABLE = 8'h02;
  localparam logic [7:0] IRQ_MARK_SET = 8'h04;
  localparam logic [7:0] IRQ_MARKED_ROW_ERROR = 8'h08;
  localparam logic [7:0] IRQ_COUNT_DROPPED = 8'h80;

  // ops and map commands
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_INVAL = 3'd3;
  localparam logic [1:0] MAP_READ = 2'd0;
  localparam logic [1:0] MAP_SET = 2'd1;
  localparam logic [1:0] MAP_CLEAR = 2'd2;

  // per-codeword results, four codewords
  localparam logic [7:0] ALL_CLEAN = 8'h00;
  localparam logic [7:0] ALL_CORRECTED = 8'h55;
  localparam logic [7:0] ALL_ERASURE = 8'hAA;

  // limits
  localparam int LATENCY_LIMIT = 12;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int APB_CORE_WAIT_LIMIT = 8;
  localparam int SETTLE_WAITS_MIN = 29;
  localparam int SETTLE_WAITS_MAX = 45;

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
  logic [lopburi_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [lopburi_pkg::SCAN_CHAINS-1:0] scan_out;

  // The procedures set these and module processes copy them to the pins at the falling edges, as in the main bench.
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

  // ---------------------------------------------------------------------------------------------------------------
  // run state

  string       test_name;
  real         period_ns;
  int          period_ps;
  logic        clocks_on = 1'b0;
  longint      cycle = 0;
  int          errors = 0;
  int          lanes = 2;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  logic        core_quiet = 1'b1;

  // commands in send order, each with its response
  typedef struct {
    logic [39:0]  data;
    logic [511:0] fill;
    int           gap;
    int           index;
  } command_t;

  typedef struct {
    logic [39:0]  command;
    logic [49:0]  status;
    logic [511:0] data;
    longint       accept_cycle;
    realtime      accept_time;
    realtime      response_time;
    logic         done;
  } record_t;

  command_t command_queue [$];
  record_t  records [$];
  int       waiting [$];
  logic     presenting = 1'b0;
  int       presenting_index = 0;
  logic     accepted_flag = 1'b0;
  int       idle_left = 0;
  logic     gap_taken = 1'b0;
  logic [5:0] next_id = '0;
  int       max_latency = 0;
  longint   response_count = 0;

  // background firmware commands
  logic        firmware_noise = 1'b0;
  int          noise_commands = 0;

  // dense rows of case 1
  logic [23:0]  dense_tag [4];
  logic [23:0]  dense_victim_tag [4];
  logic [511:0] dense_victim_data [4];

  // times of the last APB transfer, for the ordering rules
  realtime apb_start_time;
  realtime apb_end_time;

  // -----------------------------------------------------------------------------------------------------------------
  // procedures

  class review_bench;

    function automatic void fail(string message);
      errors++;
      if (errors <= 60) begin
        $display("ERROR [%0t, cycle %0d] %s", $realtime, cycle, message);
      end
    endfunction

    function automatic void check(logic condition, string message);
      if (!condition) begin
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

    function automatic logic [63:0] random_row_mask();
      logic [63:0] mask;
      for (int b = 0; b < 8; b++) begin
        mask[8 * b +: 8] = random_symbol();
      end
      return mask;
    endfunction

    // -----------------------------------------------------------------------------------------------------------------
    // commands and responses

    function automatic int send(logic [2:0] op, logic [5:0] set, logic [23:0] tag, logic attr, logic [511:0] fill,
                                int gap);
      command_t c;
      record_t  r;
      c.data = {attr, tag, set, next_id, op};
      c.fill = fill;
      c.gap = gap;
      c.index = records.size();
      next_id = next_id + 6'd1;
      r.command = c.data;
      r.status = '0;
      r.data = '0;
      r.accept_cycle = -1;
      r.accept_time = 0;
      r.response_time = 0;
      r.done = 1'b0;
      records.push_back(r);
      command_queue.push_back(c);
      return c.index;
    endfunction

    function automatic string describe(logic [49:0] s);
      return $sformatf("id=%0d op=%0d hit=%0d way=%0d valid=%0d dirty=%0d dv=%0d result=%h tag_ecc=%0d victim=%h",
                       s[5:0], s[8:6], s[9], s[12:10], s[13], s[14], s[15], s[23:16], s[25:24], s[49:26]);
    endfunction

    function automatic logic [49:0] status_word(int index, logic hit, logic [2:0] way, logic valid, logic dirty,
                                                logic data_valid, logic [7:0] result, logic [23:0] victim_tag);
      logic [39:0] c;
      c = records[index].command;
      return {victim_tag, 2'b00, result, data_valid, dirty, valid, way, hit, c[2:0], c[8:3]};
    endfunction

    // Every field of the status is compared, and the data when data_valid says it is carried (0 otherwise).
    function automatic logic expect_response(int index, string what, logic hit, logic [2:0] way, logic valid,
                                             logic dirty, logic data_valid, logic [7:0] result, logic [23:0] victim_tag,
                                             logic [511:0] data);
      logic [49:0]  want;
      logic [511:0] want_data;
      if (!records[index].done) begin
        fail($sformatf("%s: no response", what));
        return 1'b0;
      end
      want = status_word(index, hit, way, valid, dirty, data_valid, result, victim_tag);
      want_data = data_valid ? data : '0;
      if (records[index].status !== want || records[index].data !== want_data) begin
        fail($sformatf("%s: response mismatch\n    seen     %s\n    expected %s%s", what,
                       describe(records[index].status), describe(want),
                       (records[index].data !== want_data) ? "\n    data differs" : ""));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic logic expect_miss(int index, string what);
      return expect_response(index, what, 1'b0, 3'd0, 1'b0, 1'b0, 1'b0, ALL_CLEAN, 24'h0, '0);
    endfunction

    function automatic logic expect_read_hit(int index, string what, logic [2:0] way, logic dirty, logic [7:0] result,
                                             logic [511:0] data);
      return expect_response(index, what, 1'b1, way, 1'b1, dirty, 1'b1, result, 24'h0, data);
    endfunction

    function automatic logic [7:0] result_of(int index);
      return records[index].status[23:16];
    endfunction

    task automatic clocks(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic drain(int idle = 16);
      int waited;
      waited = 0;
      while ((command_queue.size() > 0 || presenting || waiting.size() > 0) && waited < 100000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 100000) begin
        fail($sformatf("drain timed out: %0d queued, %0d awaiting response", command_queue.size(), waiting.size()));
        finish_run();
      end
      clocks(idle);
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // APB

    task automatic apb_idle_values();
      apb_psel_drive = 1'b0;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = random32();
      apb_paddr_drive = random32();
      apb_pwdata_drive = random32();
      apb_pstrb_drive = random32();
    endtask

    task automatic apb_setup(input logic write, input logic [11:0] address, input logic [31:0] wdata);
      apb_psel_drive = 1'b1;
      apb_penable_drive = 1'b0;
      apb_pwrite_drive = write;
      apb_paddr_drive = address;
      apb_pwdata_drive = write ? wdata : random32();
      apb_pstrb_drive = write ? 4'hF : 4'h0;
    endtask

    // The access phase from the edge after the setup; waits counts the edges with pready low.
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
      int waits;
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

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic error;
      int waits;
      apb_access(1'b1, address, data, unused, error, waits);
      if (error) begin
        fail($sformatf("APB write %h: unexpected PSLVERR", address));
      end
      if (waits > APB_CORE_WAIT_LIMIT) begin
        fail($sformatf("APB write %h: %0d wait states, limit %0d", address, waits, APB_CORE_WAIT_LIMIT));
      end
    endtask

    function automatic logic [31:0] map_word(logic mark_valid, logic [4:0] mark_pos, logic [4:0] cand_pos,
                                             logic [7:0] count);
      return {13'b0, count, cand_pos, mark_pos, mark_valid};
    endfunction

    function automatic logic [31:0] map_command_word(logic [1:0] op, logic [7:0] row, logic [4:0] position);
      return {14'b0, op, 3'b0, position, row};
    endfunction

    // MAP_CMD, then MAP_DATA
    task automatic map_command(input logic [1:0] op, input logic [7:0] row, input logic [4:0] position,
                               output logic [31:0] entry);
      reg_write(REG_MAP_CMD, map_command_word(op, row, position));
      reg_read(REG_MAP_DATA, entry);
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

    // -----------------------------------------------------------------------------------------------------------------
    // RS syndromes of an error pattern, for the log registers

    function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
      logic [7:0] product;
      logic [7:0] shifted;
      product = '0;
      shifted = a;
      for (int i = 0; i < 8; i++) begin
        if (b[i]) begin
          product = product ^ shifted;
        end
        shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
      end
      return product;
    endfunction

    function automatic logic [7:0] alpha_pow(int n);
      logic [7:0] value;
      value = 8'h01;
      for (int i = 0; i < n % 255; i++) begin
        value = gf_mul(value, 8'h02);
      end
      return value;
    endfunction

    // {S3, S2, S1, S0} of errors values[i] at positions[i]
    function automatic logic [31:0] syndrome_word(int count, int positions [3], logic [7:0] values [3]);
      logic [31:0] word;
      word = '0;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < count; i++) begin
          word[8 * s +: 8] = word[8 * s +: 8] ^ gf_mul(values[i], alpha_pow(s * positions[i]));
        end
      end
      return word;
    endfunction

    function automatic logic [31:0] info_word(logic [7:0] row, logic [2:0] way, logic [4:0] position,
                                              logic [1:0] codeword, logic uncorrectable);
      return {1'b1, 12'b0, uncorrectable, codeword, position, way, row};
    endfunction

    // -----------------------------------------------------------------------------------------------------------------
    // resets

    task automatic wait_core_ready();
      int waited;
      waited = 0;
      while (cmd_ready !== 1'b1 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000) begin
        fail("cmd_ready never rose after the core reset");
      end
      core_quiet = 1'b0;
      // the pclk side sees the core up within three of its cycles
      repeat (4) @(posedge pclk);
    endtask

    // both resets together, faults and bench state cleared
    task automatic full_reset();
      lopburi_fault_pkg::clear_all();
      apb_idle_values();
      core_quiet = 1'b1;
      rst_n_drive = 1'b0;
      presetn_drive = 1'b0;
      clocks_on = 1'b1;
      clocks(12);
      repeat (3) @(posedge pclk);
      presetn_drive = 1'b1;
      @(posedge clk);
      rst_n_drive = 1'b1;
      wait_core_ready();
      // the APB side settles for 31 pclk cycles after its reset
      repeat (36) @(posedge pclk);
    endtask

    task automatic read_lanes();
      logic [31:0] id;
      logic error;
      int waits;
      apb_access(1'b0, REG_ID, '0, id, error, waits);
      if (error || waits != 0 || id[31:4] !== 28'h4C42010) begin
        fail($sformatf("ID read: %h, pslverr %b, %0d wait states", id, error, waits));
      end
      lanes = id[3:0];
      if (lanes != 2 && lanes != 4) begin
        fail($sformatf("ID LANES field %0d", lanes));
        lanes = 2;
      end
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

    // -----------------------------------------------------------------------------------------------------------------
    // case 1: a dirty line of a marked row with the failed macro and one more bad symbol, read by INVAL and by a
    // FILL that evicts it, right behind READs of other rows whose count updates are waiting for a map slot

    typedef struct {
      logic [5:0]   set;
      logic [23:0]  tag;
      logic [511:0] data;
    } line_t;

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

    // Each other row was read n times with one correction at the failed position. Its entry counts the reads that
    // were not dropped: count <= n, and the counts missing over all rows are at most CNT_DROPPED.
    task automatic check_other_counts(ref line_t others [$], ref int other_reads [256], input logic [4:0] failed,
                                      input logic [7:0] threshold, input string name);
      logic [31:0] entry;
      logic [31:0] dropped;
      int          missing;
      logic [7:0]  row;
      missing = 0;
      reg_read(REG_CNT_DROPPED, dropped);
      for (int i = 0; i < others.size(); i++) begin
        row = data_row(others[i].set, 3'd0);
        map_command(MAP_READ, row, 5'd0, entry);
        if (other_reads[row] == 0) begin
          continue;
        end
        if (entry[0] || entry[18:11] > other_reads[row] || (entry[18:11] != 0 && entry[10:6] != failed)) begin
          fail($sformatf("%s: row %0d read %0d times with one correction at %0d has entry %h", name, row,
                         other_reads[row], failed, entry));
        end
        if (threshold != 0 && other_reads[row] >= threshold) begin
          fail($sformatf("%s: bench error, row %0d read up to the threshold", name, row));
        end
        missing += other_reads[row] - entry[18:11];
      end
      $display("%s: CNT_DROPPED %0d, counts missing in the other rows %0d", name, dropped, missing);
      if (missing > dropped) begin
        fail($sformatf("%s: %0d count increments missing but CNT_DROPPED is %0d", name, missing, dropped));
      end
    endtask

    // MAP_CMD sets and clears of rows {set, 2'b01}, which hold no line here. Their entries take free map slots, so
    // that updates of other rows wait.
    task automatic firmware_noise_loop();
      int n;
      n = 0;
      while (firmware_noise) begin
        reg_write(REG_MAP_CMD, map_command_word(((n / 16) % 2 == 0) ? MAP_SET : MAP_CLEAR, 8'(4 * (n % 16) + 1),
                                                5'(n % 20)));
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
      logic [31:0] dropped;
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
      fork
        firmware_noise_loop();
      join_none
      dirty_line_sweep(6'd5, 24'h51A000, others_a, other_next, other_reads, 24'h0, "case 1 firmware mark", checked);
      dense_dirty_stream(6'd60, 48, others_a, other_next, other_reads, "case 1 firmware marks, dense",
                         dense_checked);
      firmware_noise = 1'b0;
      wait fork;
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
      reg_read(REG_CNT_DROPPED, dropped);
      reg_read(REG_IRQ_STATUS, status);
      check(status[7:0] === (IRQ_CORRECTED | IRQ_MARKED_ROW_ERROR | ((dropped != 0) ? IRQ_COUNT_DROPPED : 8'h00)),
            $sformatf("case 1 part A: IRQ_STATUS %h with CNT_DROPPED %0d", status, dropped));
      check_other_counts(others_a, other_reads, 5'd7, 8'd0, "case 1 part A");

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
      fork
        firmware_noise_loop();
      join_none
      dirty_line_sweep(6'd4, 24'h42A000, others_b, other_next, other_reads, 24'h41B000, "case 1 threshold mark",
                       checked);
      firmware_noise = 1'b0;
      wait fork;
      total_other = other_next;
      drain(8);
      map_expect(MAP_READ, row_b, 5'd0, map_word(1'b1, 5'd7, 5'd7, 8'd3), "case 1 threshold mark kept");
      reg_expect(REG_CNT_CORRECTED, 32'(4 + checked + total_other), "case 1 part B CNT_CORRECTED");
      reg_expect(REG_CNT_UNCORRECTABLE, 32'h0, "case 1 part B CNT_UNCORRECTABLE");
      reg_expect(REG_CNT_MARKS, 32'h1, "case 1 part B CNT_MARKS");
      reg_read(REG_CNT_DROPPED, dropped);
      reg_read(REG_IRQ_STATUS, status);
      check(status[7:0] === (IRQ_CORRECTED | IRQ_MARK_SET | IRQ_MARKED_ROW_ERROR |
                             ((dropped != 0) ? IRQ_COUNT_DROPPED : 8'h00)),
            $sformatf("case 1 part B: IRQ_STATUS %h with CNT_DROPPED %0d", status, dropped));
      check_other_counts(others_b, other_reads, 5'd7, 8'd3, "case 1 part B");
      lopburi_fault_pkg::clear_read_masks();

      report("review_case1", errors_before, {"32 INVALs and FILL victims at gaps 0 to 7, ",
                                             $sformatf("%0d in the dense stream, %0d firmware commands alongside",
                                                       dense_checked, noise_commands)});
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // case 2: the correction that reaches the threshold comes right behind a burst of count updates to other rows,
    // and the next read of the row has the failed symbol and one more

    task automatic test_case2();
      int           errors_before;
      line_t        others [$];
      line_t        l;
      logic [511:0] data_a;
      logic [511:0] data_b;
      int           burst [5];
      int           index_x [16];
      int           index_a;
      int           index_b;
      int           count_index;
      logic [31:0]  entry;
      logic [31:0]  dropped;
      logic [31:0]  status;
      int           cleared;
      logic [7:0]   row;
      int           total_dropped;
      string        name;

      errors_before = errors;
      $display("review_case2: new mark of row 40 behind a burst of count updates");
      burst = '{4, 6, 8, 12, 16};
      total_dropped = 0;

      // row 40 is {set 10, ways 0 and 1}: A in way 0, B in way 1
      data_a = random_sector();
      data_b = random_sector();
      fill_fresh(6'd10, 24'h0A0A01, 3'd0, 1'b0, data_a, "case 2 fill A");
      fill_fresh(6'd10, 24'h0A0B02, 3'd1, 1'b0, data_b, "case 2 fill B");
      for (int s = 11; s < 27; s++) begin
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

      for (int round = 0; round < 5; round++) begin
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

        // In the last two rounds firmware clears of an unused row run under the burst, since firmware commands are
        // the only other users of free map slots.
        for (int i = 0; i < burst[round]; i++) begin
          index_x[i] = send(OP_READ, others[i].set, others[i].tag, 1'b0, '0, 0);
        end
        index_a = send(OP_READ, 6'd10, 24'h0A0A01, 1'b0, '0, 0);
        index_b = send(OP_READ, 6'd10, 24'h0A0B02, 1'b0, '0, 0);
        if (round >= 3) begin
          fork
            begin
              reg_write(REG_MAP_CMD, map_command_word(MAP_CLEAR, 8'd250, 5'd0));
              reg_write(REG_MAP_CMD, map_command_word(MAP_CLEAR, 8'd251, 5'd0));
            end
          join_none
        end
        drain(4);
        wait fork;
        for (int i = 0; i < burst[round]; i++) begin
          void'(expect_read_hit(index_x[i], $sformatf("%s: READ of row %0d", name, data_row(others[i].set, 3'd0)),
                                3'd0, 1'b0, 8'h04, others[i].data));
        end
        void'(expect_read_hit(index_a, {name, ": READ of A reaching the threshold"}, 3'd0, 1'b0, ALL_CORRECTED,
                              data_a));
        void'(expect_read_hit(index_b, {name, ": READ of B two cycles later, erasure plus one"}, 3'd1, 1'b0,
                              ALL_ERASURE, data_b));

        // registers as the specification defines them
        map_expect(MAP_READ, 8'd40, 5'd0, map_word(1'b1, 5'd7, 5'd7, 8'd4), {name, ", marked"});
        reg_expect(REG_CNT_MARKS, 32'h1, {name, " CNT_MARKS"});
        reg_expect(REG_CNT_CORRECTED, 32'(burst[round] + 5), {name, " CNT_CORRECTED"});
        reg_expect(REG_CNT_UNCORRECTABLE, 32'h0, {name, " CNT_UNCORRECTABLE"});
        reg_read(REG_CNT_DROPPED, dropped);
        // each other row was read once: its entry is cand 9, count 1, or still clear when its update was dropped
        cleared = 0;
        for (int i = 0; i < burst[round]; i++) begin
          row = data_row(others[i].set, 3'd0);
          map_command(MAP_READ, row, 5'd0, entry);
          if (entry === 32'h0) begin
            cleared++;
          end
          else if (entry !== map_word(1'b0, 5'd0, 5'd9, 8'd1)) begin
            fail($sformatf("%s: row %0d entry %h, expected %h or 0", name, row, entry,
                           map_word(1'b0, 5'd0, 5'd9, 8'd1)));
          end
        end
        if (dropped !== 32'(cleared)) begin
          fail($sformatf("%s: CNT_DROPPED %0d, but %0d count updates are missing from the map", name, dropped,
                         cleared));
        end
        reg_read(REG_IRQ_STATUS, status);
        check(status[7:0] === (IRQ_CORRECTED | IRQ_MARK_SET | IRQ_MARKED_ROW_ERROR |
                               ((dropped != 0) ? IRQ_COUNT_DROPPED : 8'h00)),
              $sformatf("%s: IRQ_STATUS %h with CNT_DROPPED %0d", name, status, dropped));
        total_dropped += int'(dropped);
        $display("%s: CNT_DROPPED %0d", name, dropped);
      end
      lopburi_fault_pkg::clear_read_masks();
      if (lopburi_review_watch_pkg::present && lanes == 2) begin
        $display("case 2: at most %0d buffered entries, %0d mark changes inserted behind a buffered entry",
                 lopburi_review_watch_pkg::buffer_peak, lopburi_review_watch_pkg::marks_behind_entry);
      end
      report("review_case2", errors_before, $sformatf("5 bursts, %0d count updates dropped in all", total_dropped));
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // case 3: firmware mark of row 12 while its count updates are still buffered

    task automatic test_case3();
      int          errors_before;
      logic [511:0] data_c;
      int          first;
      int          last;
      int          position;
      int          delay;
      int          spacing;
      logic [31:0] unused;
      logic        error;
      int          waits;
      logic [31:0] entry_after_set;
      logic [31:0] entry;
      int          ones;
      int          twos;
      int          seen_two;
      int          low;
      int          high;
      int          index;
      logic [7:0]  result;
      logic [7:0]  value;
      realtime     set_start;
      realtime     set_end;
      string       name;

      errors_before = errors;
      $display("review_case3: firmware mark against buffered count updates of row 12");
      data_c = random_sector();
      fill_fresh(6'd3, 24'h0C0C03, 3'd0, 1'b0, data_c, "case 3 fill");
      set_threshold(8'd0);

      // Rounds 8 to 15 leave an idle issue slot after every READ. A firmware command that becomes ready in such a
      // slot reads its row in the free cycle after it, and decides while the count of the READ three cycles before
      // that is still buffered.
      for (int round = 0; round < 16; round++) begin
        position = (round % 8 < 4) ? 7 : 5;
        spacing = (round < 8) ? 0 : 2;
        delay = 14 + 11 * (round % 8) + 3 * (round / 8);
        name = $sformatf("case 3 round %0d (counts at %0d, mark after %0d cycles, READ gap %0d)", round, position,
                         delay, spacing);
        map_expect(MAP_CLEAR, 8'd12, 5'd0, 32'h0, name);
        lopburi_fault_pkg::clear_read_masks();
        value = random_symbol();
        lopburi_fault_pkg::read_symbol_error(6'd3, 3'd0, 0, position, value);
        clear_events();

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
            fail($sformatf("%s: READ %0d result %h, expected 01 at either side of the mark", name, i - first,
                           result));
          end
        end

        // the mark is kept and the count is the one at the time of the mark
        reg_read(REG_CNT_DROPPED, unused);
        if (position == 7) begin
          $display("%s: %0d READs before the mark, %0d after", name, ones, twos);
          check(twos > 0 && ones > 0, $sformatf("%s: the mark did not fall inside the READs", name));
          if (unused == 0) begin
            check(entry_after_set === map_word(1'b1, 5'd7, 5'd7, 8'(ones)),
                  $sformatf("%s: MAP_DATA after the set %h, expected %h", name, entry_after_set,
                            map_word(1'b1, 5'd7, 5'd7, 8'(ones))));
          end
        end
        else begin
          $display("%s: MAP_DATA after the set %h, count bounds %0d to %0d", name, entry_after_set, low, high);
          check(entry_after_set[10:0] === map_word(1'b1, 5'd7, 5'd7, 8'd0) && entry_after_set[31:19] === 0 &&
                entry_after_set[18:11] >= low && entry_after_set[18:11] <= high,
                $sformatf("%s: MAP_DATA after the set %h, expected mark 7, cand 7 and a count of %0d to %0d", name,
                          entry_after_set, low, high));
        end
        check(entry_after_set[0] === 1'b1, $sformatf("%s: MAP_DATA after the set %h has no mark", name,
                                                        entry_after_set));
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
      end
      lopburi_fault_pkg::clear_read_masks();
      if (lopburi_review_watch_pkg::present && lanes == 2) begin
        $display("case 3: %0d sets decided with a count of row 12 buffered, %0d replaced a buffered count",
                 lopburi_review_watch_pkg::command_over_count, lopburi_review_watch_pkg::command_replaced_count);
        check(lopburi_review_watch_pkg::command_over_count > 0,
              "case 3: no set decided while a count of its row was buffered");
      end
      report("review_case3", errors_before, "16 firmware marks under READs of row 12");
    endtask

    // -----------------------------------------------------------------------------------------------------------------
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
      logic [31:0]  dropped;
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
      reg_write(REG_IRQ_MASK, {24'b0, IRQ_UNCORRECTABLE});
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
      reg_read(REG_CNT_DROPPED, dropped);
      reg_expect(REG_CNT_CORRECTED, 32'(corrected), "case 4 CNT_CORRECTED");
      reg_expect(REG_CNT_UNCORRECTABLE, 32'(uncorrectable), "case 4 CNT_UNCORRECTABLE");
      reg_expect(REG_CNT_MARKS, 32'd8, "case 4 CNT_MARKS");
      reg_read(REG_IRQ_STATUS, status);
      check(status[7:0] === (IRQ_CORRECTED | IRQ_UNCORRECTABLE | IRQ_MARK_SET |
                             ((dropped != 0) ? IRQ_COUNT_DROPPED : 8'h00)),
            $sformatf("case 4: IRQ_STATUS %h with CNT_DROPPED %0d", status, dropped));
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
      reg_write(REG_IRQ_STATUS, {24'b0, IRQ_UNCORRECTABLE});
      reg_expect(REG_IRQ_STATUS, {24'b0, IRQ_CORRECTED | IRQ_MARK_SET | ((dropped != 0) ? IRQ_COUNT_DROPPED : 8'h00)},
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
      report("review_case4", errors_before, $sformatf("192 corrected READs and 1 uncorrectable, CNT_DROPPED %0d",
                                                      dropped));
    endtask

    // -----------------------------------------------------------------------------------------------------------------
    // case 5: APB reset while a MAP_CMD waits in the core for its bubble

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
        for (int i = 0; i < 400; i++) begin
          void'(send(OP_READ, lines[i % 8].set, lines[i % 8].tag, 1'b0, '0, 0));
        end
        reads = 400;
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
        end
        else if (kind == 1 || kind == 3) begin
          apb_access(1'b0, REG_CTRL, '0, data, error, waits, 1'b1);
          check(data === 32'h5B, $sformatf("%s: first CTRL read %h, expected 5B", name, data));
        end
        else begin
          apb_access(1'b0, REG_ID, '0, data, error, waits, 1'b1);
          // The synchronised reset releases two pclk edges after presetn, so pready may be low for those two.
          check(data === {16'h4C42, 8'h01, 4'h0, 4'(lanes)} && waits <= 2,
                $sformatf("%s: ID read %h after %0d wait states, expected at most the 2 of the synchroniser", name,
                          data, waits));
          $display("%s: first access after the release took %0d wait states", name, waits);
          apb_access(1'b0, REG_ID, '0, data, error, waits);
          check(!error && waits == 0 && data === {16'h4C42, 8'h01, 4'h0, 4'(lanes)},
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

        // the stale request may have taken effect before the reset, never after the row is cleared
        if (kind == 1 || kind == 2) begin
          map_command(MAP_READ, stale_row, 5'd0, entry);
          check(entry === 32'h0 || entry === map_word(1'b1, 5'd13, 5'd13, 8'd0),
                $sformatf("%s: row %0d after the abandoned set reads %h", name, stale_row, entry));
          $display("%s: the abandoned set %s", name, (entry === 32'h0) ? "had no effect" : "took effect");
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
          if (corrected_line && (i - first) % 8 == 0) begin
            void'(expect_read_hit(i, $sformatf("%s: READ %0d", name, i - first), 3'd0, 1'b0, 8'h01, lines[0].data));
            corrected_total++;
            // 40 ns after presetn falls the in-flight clear can no longer act in the core
            if (records[i].response_time > reset_time + 40.0) begin
              corrected_late++;
            end
          end
          else begin
            void'(expect_read_hit(i, $sformatf("%s: READ %0d", name, i - first), 3'((i - first) % 2), 1'b0,
                                  ALL_CLEAN, lines[(i - first) % 8].data));
          end
        end
        if (corrected_line) begin
          reg_read(REG_CNT_CORRECTED, data);
          $display("%s: CNT_CORRECTED %0d, %0d corrected READs, %0d of them after the reset could act", name, data,
                   corrected_total, corrected_late);
          check(data >= corrected_late && data <= corrected_total,
                $sformatf("%s: CNT_CORRECTED %0d, expected %0d to %0d", name, data, corrected_late, corrected_total));
          check(corrected_late > 0, {name, ": no corrected READ after the reset, the check is empty"});
        end
      end
      lopburi_fault_pkg::clear_read_masks();
      reg_expect(REG_CNT_MARKS, 32'h0, "case 5 CNT_MARKS");
      reg_expect(REG_IRQ_STATUS, {24'b0, IRQ_CORRECTED}, "case 5 IRQ_STATUS");
      report("review_case5", errors_before, "25 APB resets with a core-bound write in flight");
    endtask

    // -----------------------------------------------------------------------------------------------------------------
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

    task automatic test_case6();
      int errors_before;
      errors_before = errors;
      $display("review_case6: repeated FILL of one sector");
      for (int gap = 0; gap < 8; gap++) begin
        refill_sequence(6'(40 + gap), 24'h6A0000 + 24'(gap << 4), gap, 1'b1, 1'b0,
                        $sformatf("case 6 gap %0d, empty set", gap));
      end
      refill_sequence(6'd50, 24'h6B0000, 0, 1'b0, 1'b0, "case 6 clean first FILL");
      for (int gap = 0; gap < 3; gap++) begin
        refill_sequence(6'(56 + gap), 24'h6C0000 + 24'(gap << 4), gap, 1'b1, 1'b1,
                        $sformatf("case 6 gap %0d, full set", gap));
      end
      report("review_case6", errors_before, "12 sequences, gaps 0 to 7, empty and full sets");
    endtask

    // -----------------------------------------------------------------------------------------------------------------

    function automatic void finish_run();
      if (!lopburi_review_watch_pkg::present) begin
        $display("update buffer: not watched, the design has no map control module");
      end
      else if (lanes == 2) begin
        $display("update buffer: at most %0d entries over %0d cycles", lopburi_review_watch_pkg::buffer_peak,
                 lopburi_review_watch_pkg::buffer_cycles);
        errors += lopburi_review_watch_pkg::errors;
        if (lopburi_review_watch_pkg::buffer_cycles == 0) begin
          fail("the update buffer watch saw no cycle");
        end
      end
      $display("FIGURE hit_latency_cycles %0d", max_latency);
      $display("FIGURE cycles %0d", cycle);
      $display("responses %0d of %0d commands", response_count, records.size());
      if (waiting.size() != 0 || command_queue.size() != 0) begin
        fail($sformatf("%0d commands unanswered, %0d never taken", waiting.size(), command_queue.size()));
      end
      if (response_count == 0) begin
        fail("no responses");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end
      else begin
        $display("BENCH FAIL: %0d errors", errors);
        $fatal(1, "lopburi_review_tb: %0d errors", errors);
      end
    endfunction

  endclass

  review_bench env;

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
          presenting_index = command_queue[0].index;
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

  // acceptance and responses
  always @(posedge clk) begin
    int index;
    int latency;
    if (clocks_on) begin
      if (rsp_valid === 1'b1) begin
        if (waiting.size() == 0) begin
          env.fail($sformatf("response with no command waiting: %s", env.describe(rsp_status)));
        end
        else begin
          index = waiting.pop_front();
          records[index].status = rsp_status;
          records[index].data = rsp_data;
          records[index].response_time = $realtime;
          records[index].done = 1'b1;
          response_count++;
          latency = int'(cycle - records[index].accept_cycle);
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency > LATENCY_LIMIT || (lanes == 2 && latency != 12)) begin
            env.fail($sformatf("latency %0d for %s", latency, env.describe(rsp_status)));
          end
        end
      end
      else if (rsp_valid !== 1'b0 && !core_quiet) begin
        env.fail($sformatf("rsp_valid %b", rsp_valid));
      end
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        records[presenting_index].accept_cycle = cycle;
        records[presenting_index].accept_time = $realtime;
        waiting.push_back(presenting_index);
        accepted_flag = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // main

  task automatic run_case(string name);
    case (name)
      "review_case1": env.test_case1();
      "review_case2": env.test_case2();
      "review_case3": env.test_case3();
      "review_case4": env.test_case4();
      "review_case5": env.test_case5();
      "review_case6": env.test_case6();
      default:        env.fail($sformatf("unknown test %s", name));
    endcase
    env.drain(8);
  endtask

  initial begin
    env = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "review_all";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = int'(period_ns * 1000.0);
    $display("lopburi_review_tb: test %s clk period %0d ps", test_name, period_ps);

    env.full_reset();
    env.read_lanes();
    if (test_name == "review_all") begin
      for (int c = 1; c <= 6; c++) begin
        if (c > 1) begin
          env.full_reset();
        end
        run_case($sformatf("review_case%0d", c));
      end
    end
    else begin
      run_case(test_name);
    end
    env.finish_run();
  end

  // watchdog
  initial begin
    #400_000;
    env.fail("watchdog: run did not finish in 400 us of simulated time");
    env.finish_run();
  end

endmodule
