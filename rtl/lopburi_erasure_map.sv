// Erasure-map control: the map macro with its SEC-DED, the update buffer, the write history, the view of a row for
// the decode block, firmware commands and the clear sweep after reset. Every data read also reads the map, so
// updates wait in a buffer of merged entries, one per row, and are written in slots with no read. The view for a
// read in PRE is taken newest first from the last decision, the buffer, the writes of the last two slots and the
// copy read at DRD, and a firmware command reads its row in a free slot and then acts as that slot's decision.
module lopburi_erasure_map
  import lopburi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_enable,

  // DRD
  input  logic       drd_read,
  input  logic [7:0] drd_row,
  input  logic       init_active,
  input  logic [7:0] init_row,
  output logic       bubble_request,
  output wire        write_ready,
  output wire        insert_allocates,
  output wire        insert_keeps_written,
  output wire        mark_waiting,

  // decode block
  input  logic       pre_valid,
  input  logic [7:0] pre_row,
  output map_entry_t dec_view,
  input  logic       decision_valid,
  input  logic [7:0] decision_row,
  input  map_entry_t decision_entry,

  // firmware commands
  input  logic       map_cmd_valid,
  input  logic [1:0] map_cmd_op,
  input  logic [7:0] map_cmd_row,
  input  logic [4:0] map_cmd_position,
  output logic       map_cmd_done,
  output map_entry_t map_cmd_entry,

  output map_event_t map_event
);

  // A read in DRD at edge s has its view in PRE up to s+3 and its decision registered at s+4, one edge later
  // at LANES = 2, where the read decides in the second pass.
  localparam int EXTRA = decode_extra(LANES);

  // General entries for decisions and one kept for the firmware command, so that a command never waits for room.
  localparam int GENERAL = map_general_entries(LANES);
  localparam int ENTRIES = GENERAL + 1;
  localparam int FIRMWARE = GENERAL;

  // Writes of the last two slots: a write at s+1 or s+2 is missing from the copy read at s and has already
  // left the buffer by PRE. Older writes are in the copy.
  localparam int HISTORY = 2;

  // Stored layout: [0] mark_valid, [5:1] mark_pos, [10:6] cand_pos, [18:11] count.
  function automatic logic [18:0] stored_bits(map_entry_t entry);
    return {entry.count, entry.cand_pos, entry.mark_pos, entry.mark_valid};
  endfunction

  function automatic map_entry_t stored_entry(logic [18:0] bits);
    map_entry_t entry;
    entry.mark_valid = bits[0];
    entry.mark_pos = bits[5:1];
    entry.cand_pos = bits[10:6];
    entry.count = bits[18:11];
    return entry;
  endfunction

  function automatic logic [GENERAL-1:0] lowest_one(logic [GENERAL-1:0] bits);
    logic [GENERAL-1:0] onehot;
    logic               found;
    onehot = '0;
    found = 1'b0;
    for (int i = 0; i < GENERAL; i++) begin
      onehot[i] = bits[i] && !found;
      found = found || bits[i];
    end
    return onehot;
  endfunction

  // -------------------------------------------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------------------------------------------

  // update buffer
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_urgent;
  logic [7:0]         entry_row [ENTRIES];
  map_entry_t         entry_value [ENTRIES];

  // map writes by slot, newest at 0
  logic [HISTORY-1:0] history_valid;
  logic [7:0]         history_row [HISTORY];
  map_entry_t         history_value [HISTORY];

  // firmware command, and its map read as it passes DQ, SYN, PRE and DEC
  logic       command_wait;
  logic [1:0] command_op;
  logic [7:0] command_row;
  logic [4:0] command_position;
  logic       command_dq;
  logic       command_syn;
  logic       command_pre;
  logic       command_dec;
  map_entry_t command_result;
  logic       command_change;

  // -------------------------------------------------------------------------------------------------------------
  // DRD: map port
  // -------------------------------------------------------------------------------------------------------------

  logic               map_read_dq;
  logic               free_slot;
  logic               command_launch;
  logic               write_now;
  logic [ENTRIES-1:0] write_pick;
  logic [GENERAL-1:0] urgent_general;
  logic [7:0]         write_row;
  map_entry_t         write_value;

  assign free_slot = !drd_read && !init_active;

  // At LANES = 2 the slot before the command's must hold no read as well, since that read would decide after
  // the command has taken its view.
  assign command_launch = command_wait && !entry_valid[FIRMWARE] && free_slot && ((EXTRA == 0) || !map_read_dq);
  assign write_now = free_slot && !command_launch && (|entry_valid);

  // write order: the firmware entry, then mark changes, then counts
  assign urgent_general = entry_valid[GENERAL-1:0] & entry_urgent[GENERAL-1:0];

  always_comb begin
    write_pick = '0;
    if (entry_valid[FIRMWARE]) begin
      write_pick[FIRMWARE] = 1'b1;
    end else if (|urgent_general) begin
      write_pick[GENERAL-1:0] = lowest_one(urgent_general);
    end else begin
      write_pick[GENERAL-1:0] = lowest_one(entry_valid[GENERAL-1:0]);
    end
  end

  always_comb begin
    write_row = '0;
    write_value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_pick[i]) begin
        write_row = write_row | entry_row[i];
        write_value = write_value | entry_value[i];
      end
    end
  end

  // The init sweep writes all zeros, which is a clear entry with good check bits.
  logic [18:0] write_bits;
  logic [5:0]  write_check;
  logic [18:0] unused_write_corrected;
  logic        unused_write_bad;
  logic [7:0]  map_address;
  logic [31:0] map_read_data;

  assign write_bits = write_now ? stored_bits(write_value) : 19'd0;

  lopburi_map_secded u_write_secded (
    .entry          ({6'd0, write_bits}),
    .check          (write_check),
    .corrected_data (unused_write_corrected),
    .uncorrectable  (unused_write_bad)
  );

  always_comb begin
    if (init_active) begin
      map_address = init_row;
    end else if (drd_read) begin
      map_address = drd_row;
    end else if (command_launch) begin
      map_address = command_row;
    end else begin
      map_address = write_row;
    end
  end

  lopburi_sram_map u_sram (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (init_active || drd_read || command_launch || write_now),
    .write_enable (init_active || write_now),
    .address      (map_address),
    .write_data   ({7'd0, write_check, write_bits}),
    .read_data    (map_read_data)
  );

  // -------------------------------------------------------------------------------------------------------------
  // DQ and SYN: the copy read at DRD, corrected
  // -------------------------------------------------------------------------------------------------------------

  logic        map_read_syn;
  logic [24:0] read_word;
  logic [6:0]  unused_read_high;

  assign unused_read_high = map_read_data[31:25];

  always_ff @(posedge clk) begin
    if (rst) begin
      map_read_dq <= 1'b0;
      map_read_syn <= 1'b0;
      command_dq <= 1'b0;
      command_syn <= 1'b0;
      command_pre <= 1'b0;
      command_dec <= 1'b0;
    end else begin
      map_read_dq <= drd_read || command_launch;
      map_read_syn <= map_read_dq;
      command_dq <= command_launch;
      command_syn <= command_dq;
      command_pre <= command_syn;
      command_dec <= command_pre;
    end
  end

  logic read_clock;

  lopburi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (map_read_dq),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= map_read_data[24:0];
  end

  logic [18:0] read_corrected;
  logic        read_bad;
  logic [5:0]  unused_read_check;

  lopburi_map_secded u_read_secded (
    .entry          (read_word),
    .check          (unused_read_check),
    .corrected_data (read_corrected),
    .uncorrectable  (read_bad)
  );

  logic       copy_clock;
  map_entry_t copy_value;
  logic       copy_bad;

  lopburi_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (map_read_syn),
    .test_enable (test_enable),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_value <= stored_entry(read_corrected);
    copy_bad <= read_bad;
  end

  // -------------------------------------------------------------------------------------------------------------
  // PRE: newest view of the row, registered for DEC
  // -------------------------------------------------------------------------------------------------------------

  // The decision registered at the last edge is the slot update; a command's change stands in for the decision
  // of its own slot, which has no read.
  map_entry_t slot_value;

  assign slot_value = decision_valid ? decision_entry : command_result;

  // command result in its DEC, over the decision of the slot before it
  map_entry_t command_base;
  map_entry_t command_next;

  assign command_base = (decision_valid && (decision_row == command_row)) ? decision_entry : dec_view;

  always_comb begin
    command_next = command_base;
    if (command_op == MAP_SET) begin
      command_next.mark_valid = 1'b1;
      command_next.mark_pos = command_position;
      command_next.cand_pos = command_position;
    end else if (command_op == MAP_CLEAR) begin
      command_next = '0;
    end
  end

  // sources
  logic [7:0]         view_row;
  logic               view_active;
  logic               command_live;
  logic               slot_hit;
  logic [ENTRIES-1:0] buffer_hit;
  map_entry_t         buffer_value;
  logic [HISTORY-1:0] history_hit;
  logic               newer_found;
  map_entry_t         view;
  logic               map_error_now;

  assign view_row = command_pre ? command_row : pre_row;
  assign view_active = pre_valid || command_pre;

  // A read one slot behind a set or clear sees the command's result directly, as its decision is made
  // in the same cycle.
  assign command_live = command_dec && (command_op != MAP_READ) && (command_row == view_row);
  assign slot_hit = (decision_valid && (decision_row == view_row)) || (command_change && (command_row == view_row));

  always_comb begin
    buffer_value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      buffer_hit[i] = entry_valid[i] && (entry_row[i] == view_row);
      if (buffer_hit[i]) begin
        buffer_value = buffer_value | entry_value[i];
      end
    end
    for (int j = 0; j < HISTORY; j++) begin
      history_hit[j] = history_valid[j] && (history_row[j] == view_row);
    end
  end

  always_comb begin
    if (command_live) begin
      view = command_next;
    end else if (slot_hit) begin
      view = slot_value;
    end else if (|buffer_hit) begin
      view = buffer_value;
    end else if (history_hit[0]) begin
      view = history_value[0];
    end else if (history_hit[1]) begin
      view = history_value[1];
    end else if (copy_bad) begin
      view = '0;
    end else begin
      view = copy_value;
    end
  end

  // An uncorrectable copy counts only when nothing newer hides it.
  assign newer_found = command_live || slot_hit || (|buffer_hit) || (|history_hit);
  assign map_error_now = view_active && copy_bad && !newer_found;

  always_ff @(posedge clk) begin
    dec_view <= view;
  end

  // A row found uncorrectable is rewritten clear in the insert of its own slot, unless the slot decides.
  logic [EXTRA+1:0] rewrite_stage;
  logic [7:0]       rewrite_row [EXTRA + 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      rewrite_stage <= '0;
    end else begin
      rewrite_stage <= {rewrite_stage[EXTRA:0], map_error_now};
    end
  end

  always_ff @(posedge clk) begin
    rewrite_row[0] <= view_row;
    for (int r = 1; r <= EXTRA + 1; r++) begin
      rewrite_row[r] <= rewrite_row[r - 1];
    end
  end

  // -------------------------------------------------------------------------------------------------------------
  // Firmware command
  // -------------------------------------------------------------------------------------------------------------

  logic command_accept;
  logic command_wait_next;

  // The registers drop the command at the edge after done, so it is ignored while done is up.
  assign command_accept = map_cmd_valid && !map_cmd_done && !command_wait && !init_active
                       && !command_dq && !command_syn && !command_pre && !command_dec;
  assign command_wait_next = command_accept || (command_wait && !command_launch);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_wait <= 1'b0;
      command_change <= 1'b0;
      map_cmd_done <= 1'b0;
    end else begin
      command_wait <= command_wait_next;
      command_change <= command_dec && (command_op != MAP_READ) && (command_next != command_base);
      map_cmd_done <= command_dec;
    end
  end

  // The registers hold the command until done; we keep our own copy for the inserts after done.
  always_ff @(posedge clk) begin
    if (command_accept) begin
      command_op <= map_cmd_op;
      command_row <= map_cmd_row;
      command_position <= map_cmd_position;
    end
  end

  always_ff @(posedge clk) begin
    if (command_dec) begin
      command_result <= command_next;
    end
  end

  assign map_cmd_entry = command_result;

  // -------------------------------------------------------------------------------------------------------------
  // Update buffer
  // -------------------------------------------------------------------------------------------------------------

  // One insert an edge: the decision of a slot, a command's change in place of its slot's decision, or the
  // clear rewrite of a slot that read an uncorrectable entry and did not decide.
  logic       insert_decision;
  logic       insert_command;
  logic       insert_rewrite;
  logic [7:0] insert_row;
  map_entry_t insert_value;
  logic       insert_urgent;

  assign insert_decision = decision_valid;
  assign insert_command = command_change;
  // At LANES = 4 every general entry is held for a command in flight, so the clear rewrite of a firmware command's
  // read, which no command reserved, is left out. The next checked read of the row rewrites it.
  if (LANES == 4) begin : g_rewrite_reads
    logic [1:0] rewrite_from_command;

    always_ff @(posedge clk) begin
      if (rst) begin
        rewrite_from_command <= '0;
      end else begin
        rewrite_from_command <= {rewrite_from_command[0], command_pre};
      end
    end

    assign insert_rewrite = rewrite_stage[EXTRA + 1] && !decision_valid && !command_change && !rewrite_from_command[1];
  end else begin : g_rewrite
    assign insert_rewrite = rewrite_stage[EXTRA + 1] && !decision_valid && !command_change;
  end

  always_comb begin
    if (insert_decision) begin
      insert_row = decision_row;
      insert_value = decision_entry;
      insert_urgent = decision_entry.mark_valid;
    end else if (insert_command) begin
      insert_row = command_row;
      insert_value = command_result;
      insert_urgent = 1'b1;
    end else begin
      insert_row = rewrite_row[EXTRA + 1];
      insert_value = '0;
      insert_urgent = 1'b0;
    end
  end

  logic [ENTRIES-1:0] insert_match;
  logic [ENTRIES-1:0] update_match;
  logic [HISTORY-1:0] insert_written;
  logic [ENTRIES-1:0] release_entry;
  logic [GENERAL-1:0] free_general;
  logic [GENERAL-1:0] evictable;
  logic [ENTRIES-1:0] update_entry;
  logic [ENTRIES-1:0] allocate_entry;
  logic               count_dropped_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      insert_match[i] = entry_valid[i] && (entry_row[i] == insert_row);
    end
    for (int j = 0; j < HISTORY; j++) begin
      insert_written[j] = history_valid[j] && (history_row[j] == insert_row);
    end
  end

  assign release_entry = write_now ? write_pick : '0;

  // The firmware entry leaves at its write even when a decision for its row comes at the same edge, and that
  // decision takes a general entry. Kept in place like a general entry, it would stay while reads of its row decide
  // at every free slot, and the next command, which needs it empty, would never launch.
  always_comb begin
    update_match = insert_match;
    update_match[FIRMWARE] = insert_match[FIRMWARE] && !release_entry[FIRMWARE];
  end

  assign free_general = ~entry_valid[GENERAL-1:0] | release_entry[GENERAL-1:0];
  assign evictable = entry_valid[GENERAL-1:0] & ~entry_urgent[GENERAL-1:0];

  // A decision for a row already buffered replaces that entry. A new row takes a free entry, or one being
  // written at this edge; a mark change may push out a count-only entry. Whatever finds no room is dropped.
  // A rewrite is left out when the row was queued or written after its view: at LANES = 2 a decision of the
  // slot two back can be inserted and written before the rewrite's turn.
  always_comb begin
    update_entry = '0;
    allocate_entry = '0;
    count_dropped_now = 1'b0;
    if (insert_decision || insert_command) begin
      if (|update_match) begin
        update_entry = update_match;
      end else if (insert_command) begin
        allocate_entry[FIRMWARE] = 1'b1;
      end else if (|free_general) begin
        allocate_entry[GENERAL-1:0] = lowest_one(free_general);
      end else begin
        count_dropped_now = 1'b1;
        if (insert_urgent) begin
          allocate_entry[GENERAL-1:0] = lowest_one(evictable);
        end
      end
    end else if (insert_rewrite && !(|insert_match) && !(|insert_written)) begin
      allocate_entry[GENERAL-1:0] = lowest_one(free_general);
    end
  end

  logic [ENTRIES-1:0] entry_valid_next;
  logic [ENTRIES-1:0] entry_urgent_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_valid_next[i] = update_entry[i] || allocate_entry[i] || (entry_valid[i] && !release_entry[i]);
      if (allocate_entry[i]) begin
        entry_urgent_next[i] = insert_urgent;
      end else if (update_entry[i]) begin
        entry_urgent_next[i] = insert_urgent || (entry_urgent[i] && !release_entry[i]);
      end else begin
        entry_urgent_next[i] = entry_urgent[i] && !release_entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_urgent <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_urgent <= entry_urgent_next;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clock;

    lopburi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (update_entry[i] || allocate_entry[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [7:0] row;
    map_entry_t value;

    always_ff @(posedge entry_clock) begin
      row <= insert_row;
      value <= insert_value;
    end

    assign entry_row[i] = row;
    assign entry_value[i] = value;
  end

  // write history, one stage a slot
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], write_now};
    end
  end

  for (genvar j = 0; j < HISTORY; j++) begin : g_history
    logic       stage_clock;
    logic       stage_load;
    logic [7:0] row;
    map_entry_t value;

    if (j == 0) begin : g_newest
      assign stage_load = write_now;
    end else begin : g_older
      assign stage_load = history_valid[j - 1];
    end

    lopburi_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (test_enable),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (j == 0) begin
        row <= write_row;
        value <= write_value;
      end else begin
        row <= history_row[j - 1];
        value <= history_value[j - 1];
      end
    end

    assign history_row[j] = row;
    assign history_value[j] = value;
  end

  // At LANES = 2 no two reads are adjacent, so a mark change waits for at most one free slot, and a firmware
  // command takes at most two more. At most three general entries ever hold mark changes, which leaves every new
  // mark change a count-only entry to push out.
  if (LANES == 2) begin : g_mark_room
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(&(entry_valid[GENERAL-1:0] & entry_urgent[GENERAL-1:0])));
      end
    end
  end

  // At LANES = 4 the accept stage reserves a general entry for every command until its insert, so nothing is ever
  // dropped. It keeps its own count and learns at each edge whether a general entry is taken or freed, at most
  // one of each. The two ports are nets with no driver at LANES = 2, where the request ignores them: a driver
  // there, even a constant, changes the mapping of this module and so the two-lane netlist.
  if (LANES == 4) begin : g_entry_count
    logic               mark_waiting_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        mark_waiting_q <= 1'b0;
      end else begin
        mark_waiting_q <= |(entry_valid_next[GENERAL-1:0] & entry_urgent_next[GENERAL-1:0]);
      end
    end

    assign mark_waiting = mark_waiting_q;

    // The accept stage needs the change in free general entries at this edge early, and the insert row's mux and
    // match would put the whole buffer ahead of it. So each source row is matched on its own, from registers
    // only, and the accept stage adds the slot: a general entry is written when the slot is free and write_ready
    // holds, the insert takes a general entry when it allocates one, and it keeps the written entry when it
    // updates the entry that the write releases.
    logic [ENTRIES-1:0] decision_match;
    logic [ENTRIES-1:0] command_match;
    logic [ENTRIES-1:0] rewrite_match;
    logic [HISTORY-1:0] rewrite_written;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        decision_match[i] = entry_valid[i] && (entry_row[i] == decision_row);
        command_match[i] = entry_valid[i] && (entry_row[i] == command_row);
        rewrite_match[i] = entry_valid[i] && (entry_row[i] == rewrite_row[EXTRA + 1]);
      end
      for (int j = 0; j < HISTORY; j++) begin
        rewrite_written[j] = history_valid[j] && (history_row[j] == rewrite_row[EXTRA + 1]);
      end
    end

    // The firmware entry is written in every free slot that finds it valid, since no command launches then.
    logic firmware_written;

    assign firmware_written = free_slot && entry_valid[FIRMWARE];

    assign write_ready = !command_wait && !entry_valid[FIRMWARE] && (|entry_valid[GENERAL-1:0]);
    assign insert_allocates = insert_decision ? !(|decision_match[GENERAL-1:0])
                                                && !(decision_match[FIRMWARE] && !firmware_written)
                            : (!insert_command && insert_rewrite && !(|rewrite_match) && !(|rewrite_written));
    assign insert_keeps_written = insert_decision ? (|(decision_match[GENERAL-1:0] & write_pick[GENERAL-1:0]))
                                : (insert_command && (|(command_match[GENERAL-1:0] & write_pick[GENERAL-1:0])));

    // The early terms give the same change as the buffer's own next state.
    logic [GENERAL-1:0] taken;
    logic [GENERAL-1:0] freed;
    logic               written;
    logic               held;

    assign taken = entry_valid_next[GENERAL-1:0] & ~entry_valid[GENERAL-1:0];
    assign freed = entry_valid[GENERAL-1:0] & ~entry_valid_next[GENERAL-1:0];
    assign written = free_slot && write_ready;
    assign held = insert_allocates || (insert_keeps_written && written);

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!count_dropped_now);
        assert ($countones(taken) <= 1 && $countones(freed) <= 1);
        assert (written == (write_now && !write_pick[FIRMWARE]));
        assert (firmware_written == release_entry[FIRMWARE]);
        assert ((int'(written) - int'(held)) == ($countones(freed) - $countones(taken)));
      end
    end
  end

  // -------------------------------------------------------------------------------------------------------------
  // Bubble request and events
  // -------------------------------------------------------------------------------------------------------------

  // Counts wait for free slots; a mark change, a firmware entry and a command still to read its row ask for one.
  always_ff @(posedge clk) begin
    if (rst) begin
      bubble_request <= 1'b0;
      map_event <= '0;
    end else begin
      bubble_request <= (|(entry_valid_next & entry_urgent_next)) || command_wait_next;
      map_event.count_dropped <= count_dropped_now;
      map_event.map_error <= map_error_now;
    end
  end

endmodule
