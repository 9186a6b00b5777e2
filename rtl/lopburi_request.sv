// Request pipeline: issue queue, tag lookup and the control of the data array
// Commands wait in a two-entry queue and issue at most one a cycle. At issue the tag macro reads the set's row, TAG
// corrects its eight entries and LKP compares, picks the way or the victim, updates the PLRU state and builds the new
// tag row, which is written three cycles after issue. That issue slot is left empty, and the younger commands that
// read the old row take the new one by bypass, so the order of execution is the order of acceptance.
module lopburi_request
  import lopburi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [39:0]  cmd_data,
  input  logic [511:0] cmd_fill,

  // data array and map
  input  logic         bubble_request,
  input  logic         write_ready,
  input  logic         insert_allocates,
  input  logic         insert_keeps_written,
  input  logic         mark_waiting,
  output logic         drd_read,
  output logic [7:0]   drd_row,
  output logic [2:0]   drd_way,
  output logic         drd_checked,
  output logic         drd_write,
  output logic [511:0] drd_fill,
  output logic         init_active,
  output logic [7:0]   init_row,

  // decode
  output logic         dq_valid,
  output logic         dq_checked,
  output logic [7:0]   dq_row,
  output logic [2:0]   dq_way,

  // response
  output logic         lookup_valid,
  output status_t      lookup_status,

  // registers
  output tag_event_t   tag_event,
  output logic         core_ready
);

  function automatic logic writes_tag(logic [2:0] op);
    return (op == OP_WRITE) || (op == OP_FILL) || (op == OP_INVAL);
  endfunction

  function automatic logic carries_fill(logic [2:0] op);
    return (op == OP_WRITE) || (op == OP_FILL);
  endfunction

  command_t command_in;

  assign command_in = command_t'(cmd_data);

  // -------------------------------------------------------------------------------------------------------------
  // Issue queue
  // -------------------------------------------------------------------------------------------------------------

  logic [1:0]   slot_valid;
  logic [1:0]   slot_bubble;
  command_t     slot_command [2];
  logic [511:0] slot_fill [2];
  logic         write_pointer;
  logic         read_pointer;

  logic         cmd_ready_q;
  logic         bubble_slot;
  logic         accept_command;
  logic         accept;

  logic         head_valid;
  logic         head_bubble;
  command_t     head_command;
  logic         issue;
  logic         issue_command;

  logic         iss_valid;
  logic         iss_bubble;
  command_t     iss_command;
  logic [511:0] iss_fill;

  logic         tag_valid;
  logic         tag_bubble;
  command_t     tag_command;
  logic [511:0] tag_fill;

  logic         drd_valid;
  logic         drd_bubble;
  logic         drd_writer;
  logic         drd_tag_write;
  tag_entry_t [7:0] drd_new_row;
  logic [7:0]   drd_new_bad;

  assign accept_command = cmd_valid && cmd_ready_q;
  assign accept = accept_command || bubble_slot;

  assign head_valid = slot_valid[read_pointer];
  assign head_bubble = slot_bubble[read_pointer];
  assign head_command = slot_command[read_pointer];

  // The slot three cycles after a tag writer belongs to its tag write. A map bubble needs no tag read, so it may
  // take that slot, which has no data read either.
  assign issue = head_valid && (!drd_writer || head_bubble);
  assign issue_command = issue && !head_bubble;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (issue) begin
        slot_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      if (accept) begin
        slot_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_bubble[write_pointer] <= bubble_slot;
    end
  end

  // The slot that cmd_fill is written into while cmd_ready is high holds no command still waiting to issue.
  always_ff @(posedge clk) begin
    if (!rst && cmd_ready_q) begin
      assert (!slot_valid[write_pointer] || (issue && read_pointer == write_pointer));
    end
  end

  // queue payload
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic command_clock;
    logic fill_clock;

    lopburi_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (accept_command && (write_pointer == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (command_clock)
    );

    // The fill slot takes cmd_fill whenever it is next to be written, whether or not a command comes. Its gate then
    // needs no input port: cmd_valid and the op arrive late and the gate's clones stand all along the strip.
    lopburi_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (cmd_ready_q && (write_pointer == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (fill_clock)
    );

    command_t     command;
    logic [511:0] fill;

    always_ff @(posedge command_clock) begin
      command <= command_in;
    end

    always_ff @(posedge fill_clock) begin
      fill <= cmd_fill;
    end

    assign slot_command[i] = command;
    assign slot_fill[i] = fill;
  end

  // -------------------------------------------------------------------------------------------------------------
  // Slot rules
  // -------------------------------------------------------------------------------------------------------------

  // A command accepted at edge e must issue at e+1 or e+2 (LANES = 4) or exactly at e+1 (LANES = 2). cmd_ready for
  // the next edge is set only when the entries left in the queue after this edge and one more command all fit into
  // the free slots within that bound. A slot is free unless a tag writer issued three slots earlier. The type of the
  // command accepted at this edge does not matter, because the slot it could block is beyond the bound.
  // cmd_valid arrives late, so the room is worked out for both outcomes and cmd_valid selects at the end.
  logic       slot2_free;
  logic [1:0] entries_kept;
  logic       room_without;
  logic       room_with;
  logic       room;
  logic       bubble_outstanding;
  logic       take_bubble;

  assign slot2_free = !(iss_valid && writes_tag(iss_command.op));

  // entries left after this edge, not counting a command accepted at it
  always_comb begin
    entries_kept = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(bubble_slot) - 2'(issue);
  end

  if (LANES == 2) begin : g_room_two_lanes
    // Every command issues in the cycle after it is accepted, two cycles after the previous one. cmd_ready is
    // never high in two cycles in a row, so the port keeps step with the issue slots even while idle.
    assign room_without = (entries_kept == 2'd0) && slot2_free && !cmd_ready_q;
    assign room_with = 1'b0;
  end else begin : g_room
    logic slot1_free;
    logic slot3_free;
    logic two_free;

    assign slot1_free = !(tag_valid && writes_tag(tag_command.op));
    assign slot3_free = !(issue_command && writes_tag(head_command.op));
    assign two_free = (slot1_free && slot2_free) || (slot1_free && slot3_free) || (slot2_free && slot3_free);

    always_comb begin
      case (entries_kept)
        2'd0: begin
          room_without = slot2_free || slot3_free;
          room_with = two_free;
        end
        2'd1: begin
          room_without = two_free;
          room_with = slot1_free && slot2_free && slot3_free;
        end
        2'd2: begin
          room_without = slot1_free && slot2_free && slot3_free;
          room_with = 1'b0;
        end
        default: begin
          room_without = 1'b0;
          room_with = 1'b0;
        end
      endcase
    end
  end

  assign room = accept_command ? room_with : room_without;

  // A map bubble enters the queue like a command and leaves an empty issue slot, so the DRD cycle three later has
  // no data read. Only one is in flight at a time, except that at LANES = 4 every chance to accept goes to a
  // bubble while a mark change waits in the map's buffer.
  assign bubble_outstanding = bubble_slot || (|(slot_valid & slot_bubble)) || iss_bubble || tag_bubble || drd_bubble;

  if (LANES == 2) begin : g_ready_two_lanes
    assign take_bubble = bubble_request && !bubble_outstanding;

    always_ff @(posedge clk) begin
      if (rst) begin
        cmd_ready_q <= 1'b0;
        bubble_slot <= 1'b0;
      end else begin
        cmd_ready_q <= room && !init_active && !take_bubble;
        bubble_slot <= room && !init_active && take_bubble;
      end
    end
  end else begin : g_ready
    // Every accepted command holds a general entry of the map's update buffer from its acceptance edge until its
    // insert edge t+8, whatever its op. cmd_ready is registered at edge e for a command sampled at e+1, so the
    // free entries and the commands in flight after edge e are worked out in the cycle before it, like the room
    // above. We keep their difference (spare) as a thermometer, bit k set while more than k entries are spare, and
    // step it by the commands accepted and inserting at the edge and by the map's entries written and held at it.
    // When no entry is spare, cmd_ready stays low until the queue is empty, so that an issue slot without a read
    // follows in which the map can write an entry. Bubbles need no entry and are taken regardless.
    localparam int GENERAL = map_general_entries(LANES);

    logic [GENERAL-1:0] spare;
    logic [GENERAL-1:0] spare_without;
    logic [GENERAL-1:0] spare_with;
    logic [4:0]         insert_stage;
    logic               inserting;
    logic               entry_written;
    logic               entry_held;
    int                 step;
    logic               spare_ok_without;
    logic               spare_ok_with;
    logic               queue_kept;
    logic               entry_wait;
    logic               hold_without;
    logic               hold_with;
    logic               ready_without;
    logic               ready_with;

    // insert edge of the command issued at t, from its DRD stage at t+3
    always_ff @(posedge clk) begin
      if (rst) begin
        insert_stage <= '0;
      end else begin
        insert_stage <= {insert_stage[3:0], drd_valid};
      end
    end

    assign inserting = insert_stage[4];

    // Without an accept the spare count changes by the command inserting at this edge, which leaves the count,
    // by a general entry that the map writes in a slot without a read, and by one that the insert holds. An accept
    // takes one more.
    assign entry_written = !drd_read && !init_active && write_ready;
    assign entry_held = insert_allocates || (insert_keeps_written && entry_written);
    assign step = int'(inserting) + int'(entry_written) - int'(entry_held);

    always_comb begin
      case (step)
        -1: spare_without = {1'b0, spare[GENERAL-1:1]};
        1: spare_without = {spare[GENERAL-2:0], 1'b1};
        2: spare_without = {spare[GENERAL-3:0], 2'b11};
        default: spare_without = spare;
      endcase
      spare_with = {1'b0, spare_without[GENERAL-1:1]};
    end

    assign spare_ok_without = spare_without[0];
    assign spare_ok_with = spare_with[0];

    // The hold ends at the first edge after which the queue is empty.
    assign queue_kept = entries_kept != 2'd0;
    assign hold_without = entry_wait && queue_kept;
    assign hold_with = entry_wait;

    assign ready_without = room_without && spare_ok_without && !hold_without;
    assign ready_with = room_with && spare_ok_with && !hold_with;

    always_ff @(posedge clk) begin
      if (rst) begin
        spare <= '1;
        entry_wait <= 1'b0;
        cmd_ready_q <= 1'b0;
        bubble_slot <= 1'b0;
      end else begin
        spare <= accept_command ? spare_with : spare_without;
        entry_wait <= accept_command ? (!spare_ok_with || hold_with) : (!spare_ok_without || hold_without);
        cmd_ready_q <= (accept_command ? ready_with : ready_without) && !init_active && !take_bubble;
        bubble_slot <= room && !init_active && take_bubble;
      end
    end

    // A waiting mark change takes every chance; a firmware command or entry takes one bubble at a time.
    assign take_bubble = bubble_request && (mark_waiting || !bubble_outstanding);

    // The map never has fewer free general entries than commands in flight: the spare count never goes below 0.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (spare[0] || (step >= int'(accept_command)))
          else $error("free general entries below the commands in flight");
      end
    end
  end

  // The reset takes cmd_ready low from the edge at which it rises. The flop itself would only clear one edge later,
  // and a command taken there would be lost in the reset.
  assign cmd_ready = cmd_ready_q && !rst;

  // -------------------------------------------------------------------------------------------------------------
  // ISS: tag macro read
  // -------------------------------------------------------------------------------------------------------------

  logic         init_write;
  logic         tag_chip_enable;
  logic         tag_write_enable;
  logic [5:0]   tag_address;
  logic [255:0] tag_write_data;
  logic [255:0] tag_read_data;

  assign init_write = init_active && (init_row[7:6] == 2'd0);
  assign tag_chip_enable = drd_tag_write || init_write || (issue_command && !head_command.op[2]);
  assign tag_write_enable = drd_tag_write || init_write;

  always_comb begin
    if (drd_tag_write) begin
      tag_address = drd_row[7:2];
    end else if (init_active) begin
      tag_address = init_row[5:0];
    end else begin
      tag_address = head_command.set;
    end
  end

  // An invalid entry with zero tag has zero check bits, so the init row is all zero.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      tag_write_data[32 * w +: 32] = init_active ? 32'd0 : drd_new_row[w];
    end
  end

  lopburi_sram_tag u_sram_tag (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (tag_chip_enable),
    .write_enable (tag_write_enable),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data)
  );

  logic iss_command_clock;
  logic iss_fill_clock;

  lopburi_clock_gate u_iss_command_gate (
    .clk         (clk),
    .enable      (issue_command),
    .test_enable (test_enable),
    .gated_clk   (iss_command_clock)
  );

  lopburi_clock_gate u_iss_fill_gate (
    .clk         (clk),
    .enable      (issue_command && carries_fill(head_command.op)),
    .test_enable (test_enable),
    .gated_clk   (iss_fill_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_bubble <= 1'b0;
    end else begin
      iss_valid <= issue_command;
      iss_bubble <= issue && head_bubble;
    end
  end

  always_ff @(posedge iss_command_clock) begin
    iss_command <= head_command;
  end

  always_ff @(posedge iss_fill_clock) begin
    iss_fill <= slot_fill[read_pointer];
  end

  // -------------------------------------------------------------------------------------------------------------
  // TAG: SEC-DED of the eight entries, bypass from the write two slots older
  // -------------------------------------------------------------------------------------------------------------

  tag_entry_t [7:0] read_corrected;
  logic [7:0] read_single;
  logic [7:0] read_bad;
  logic [5:0] unused_read_check [8];

  for (genvar w = 0; w < 8; w++) begin : g_way_secded
    logic [31:0] corrected_entry;

    lopburi_tag_secded u_secded (
      .entry           (tag_read_data[32 * w +: 32]),
      .check           (unused_read_check[w]),
      .corrected_entry (corrected_entry),
      .single_error    (read_single[w]),
      .uncorrectable   (read_bad[w])
    );

    assign read_corrected[w] = tag_entry_t'(corrected_entry);
  end

  // new entry for a tag write
  logic        new_valid;
  logic        new_dirty;
  logic [5:0]  new_check;
  logic [31:0] unused_new_corrected;
  logic        unused_new_single;
  logic        unused_new_bad;

  assign new_valid = iss_command.op != OP_INVAL;
  assign new_dirty = (iss_command.op == OP_WRITE) || ((iss_command.op == OP_FILL) && iss_command.attr);

  lopburi_tag_secded u_new_entry_secded (
    .entry           ({6'd0, new_dirty, new_valid, iss_command.tag}),
    .check           (new_check),
    .corrected_entry (unused_new_corrected),
    .single_error    (unused_new_single),
    .uncorrectable   (unused_new_bad)
  );

  logic       tag_bypass;
  logic       older_same_set;
  tag_entry_t [7:0] tag_row;
  logic [7:0] tag_bad;
  logic       tag_corrected;
  tag_entry_t tag_new_entry;
  logic       tag_older_same_set;

  assign tag_bypass = drd_tag_write && (drd_row[7:2] == iss_command.set);
  assign older_same_set = tag_valid && writes_tag(tag_command.op) && (tag_command.set == iss_command.set);

  logic tag_stage_clock;
  logic tag_fill_clock;

  lopburi_clock_gate u_tag_stage_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .test_enable (test_enable),
    .gated_clk   (tag_stage_clock)
  );

  lopburi_clock_gate u_tag_fill_gate (
    .clk         (clk),
    .enable      (iss_valid && carries_fill(iss_command.op)),
    .test_enable (test_enable),
    .gated_clk   (tag_fill_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag_bubble <= 1'b0;
    end else begin
      tag_valid <= iss_valid;
      tag_bubble <= iss_bubble;
    end
  end

  always_ff @(posedge tag_stage_clock) begin
    tag_command <= iss_command;
    tag_new_entry <= {new_check, new_dirty, new_valid, iss_command.tag};
    tag_older_same_set <= older_same_set;
    if (tag_bypass) begin
      tag_row <= drd_new_row;
      tag_bad <= drd_new_bad;
      tag_corrected <= 1'b0;
    end else begin
      tag_row <= read_corrected;
      tag_bad <= read_bad;
      tag_corrected <= |read_single;
    end
  end

  always_ff @(posedge tag_fill_clock) begin
    tag_fill <= iss_fill;
  end

  // -------------------------------------------------------------------------------------------------------------
  // LKP: compare, way and victim, PLRU, new tag row
  // -------------------------------------------------------------------------------------------------------------

  // The command issued one slot earlier writes its row at the end of this cycle, after our read, so its new row
  // replaces the one from TAG. Both rows are compared and the bypass selects between the results, which keeps the
  // wide row select off the compare path.
  logic       lookup_bypass;
  tag_entry_t [7:0] entry;
  logic [7:0] bad;
  logic       corrected_any;

  assign lookup_bypass = tag_older_same_set && drd_tag_write;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      entry[w] = lookup_bypass ? drd_new_row[w] : tag_row[w];
    end
    bad = lookup_bypass ? drd_new_bad : tag_bad;
    corrected_any = !lookup_bypass && tag_corrected;
  end

  // op decode
  logic is_lookup;
  logic is_read;
  logic is_write;
  logic is_fill;
  logic is_inval;

  assign is_lookup = tag_valid && !tag_command.op[2];
  assign is_read = tag_valid && (tag_command.op == OP_READ);
  assign is_write = tag_valid && (tag_command.op == OP_WRITE);
  assign is_fill = tag_valid && (tag_command.op == OP_FILL);
  assign is_inval = tag_valid && (tag_command.op == OP_INVAL);

  // compare
  logic [7:0] usable;
  logic [7:0] match;
  logic [7:0] lowest_match;
  logic [7:0] lowest_free;
  logic       hit;
  logic       any_free;
  logic [2:0] hit_way;
  logic [2:0] free_way;

  logic [7:0] usable_read;
  logic [7:0] usable_bypass;
  logic [7:0] match_read;
  logic [7:0] match_bypass;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      usable_read[w] = tag_row[w].valid && !tag_bad[w];
      usable_bypass[w] = drd_new_row[w].valid && !drd_new_bad[w];
      match_read[w] = usable_read[w] && (tag_row[w].tag == tag_command.tag);
      match_bypass[w] = usable_bypass[w] && (drd_new_row[w].tag == tag_command.tag);
    end
  end

  assign usable = lookup_bypass ? usable_bypass : usable_read;
  assign match = lookup_bypass ? match_bypass : match_read;

  always_comb begin
    lowest_match = '0;
    lowest_free = '0;
    hit_way = '0;
    free_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (match[w]) begin
        lowest_match = 8'(1 << w);
        hit_way = 3'(w);
      end
      if (!usable[w]) begin
        lowest_free = 8'(1 << w);
        free_way = 3'(w);
      end
    end
  end

  assign hit = |match;
  assign any_free = !(&usable);

  // victim
  logic [2:0] plru_way;
  logic [7:0] plru_onehot;
  logic [7:0] miss_onehot;
  logic [2:0] miss_way;
  logic [7:0] way_onehot;
  logic [2:0] way;

  assign plru_onehot = 8'(1 << plru_way);

  // The victim of a FILL that misses does not depend on the compare, so it is ready before the hit.
  assign miss_onehot = any_free ? lowest_free : plru_onehot;
  assign miss_way = any_free ? free_way : plru_way;

  assign way_onehot = (is_fill && !hit) ? miss_onehot : lowest_match;
  assign way = (is_fill && !hit) ? miss_way : hit_way;

  // State of the chosen entry before the command. An uncorrectable entry is reported as all zero, and a hit entry
  // holds the command's tag.
  logic        hit_dirty;
  logic        miss_valid;
  logic        miss_dirty;
  logic [23:0] miss_tag;
  logic        chosen_valid;
  logic        chosen_dirty;
  logic [23:0] chosen_tag;

  always_comb begin
    hit_dirty = 1'b0;
    miss_dirty = 1'b0;
    miss_tag = '0;
    for (int w = 0; w < 8; w++) begin
      hit_dirty = hit_dirty || (lowest_match[w] && entry[w].dirty);
      miss_dirty = miss_dirty || (miss_onehot[w] && usable[w] && entry[w].dirty);
      miss_tag = miss_tag | ({24{miss_onehot[w] && !bad[w]}} & entry[w].tag);
    end
  end

  assign miss_valid = !any_free;
  assign chosen_valid = hit || (is_fill && miss_valid);
  assign chosen_dirty = hit ? hit_dirty : (is_fill && miss_dirty);
  assign chosen_tag = hit ? tag_command.tag : miss_tag;

  // actions
  logic plru_update;
  logic tag_write;
  logic data_read;
  logic data_write;
  logic data_returned;

  assign plru_update = (is_read && hit && !tag_command.attr) || (is_write && hit) || is_fill;
  assign tag_write = ((is_write || is_inval) && hit) || is_fill;
  assign data_read = ((is_read || is_write) && hit) || (is_inval && hit && chosen_dirty) || is_fill;
  assign data_write = (is_write && hit) || is_fill;
  assign data_returned = (is_read && hit) || ((is_fill || is_inval) && chosen_valid && chosen_dirty);

  lopburi_plru u_plru (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .set         (tag_command.set),
    .victim_way  (plru_way),
    .update      (plru_update),
    .update_way  (way)
  );

  // status
  status_t status_next;

  always_comb begin
    status_next = '0;
    status_next.id = tag_command.id;
    status_next.op = tag_command.op;
    status_next.hit = is_lookup && hit;
    status_next.way = (is_fill || (is_lookup && hit)) ? way : 3'd0;
    status_next.valid = ((is_read || is_write) && hit) || ((is_fill || is_inval) && chosen_valid);
    status_next.dirty = (is_write && hit) || ((is_read || is_fill || is_inval) && chosen_dirty);
    status_next.data_valid = data_returned;
    if (!is_lookup) begin
      status_next.tag_ecc = TAG_CLEAN;
    end else if (|bad) begin
      status_next.tag_ecc = TAG_UNCORRECTABLE;
    end else if (corrected_any) begin
      status_next.tag_ecc = TAG_CORRECTED;
    end else begin
      status_next.tag_ecc = TAG_CLEAN;
    end
    status_next.victim_tag = is_fill ? chosen_tag : 24'd0;
  end

  // -------------------------------------------------------------------------------------------------------------
  // DRD: array control, tag write, status
  // -------------------------------------------------------------------------------------------------------------

  logic drd_stage_clock;
  logic drd_row_clock;
  logic drd_fill_clock;

  lopburi_clock_gate u_drd_stage_gate (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (test_enable),
    .gated_clk   (drd_stage_clock)
  );

  lopburi_clock_gate u_drd_row_gate (
    .clk         (clk),
    .enable      (tag_valid && writes_tag(tag_command.op)),
    .test_enable (test_enable),
    .gated_clk   (drd_row_clock)
  );

  lopburi_clock_gate u_drd_fill_gate (
    .clk         (clk),
    .enable      (tag_valid && carries_fill(tag_command.op)),
    .test_enable (test_enable),
    .gated_clk   (drd_fill_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      drd_valid <= 1'b0;
      drd_bubble <= 1'b0;
      drd_writer <= 1'b0;
      drd_tag_write <= 1'b0;
      drd_read <= 1'b0;
      drd_checked <= 1'b0;
      drd_write <= 1'b0;
      tag_event <= '0;
    end else begin
      drd_valid <= tag_valid;
      drd_bubble <= tag_bubble;
      drd_writer <= tag_valid && writes_tag(tag_command.op);
      drd_tag_write <= tag_write;
      drd_read <= data_read;
      drd_checked <= data_returned;
      drd_write <= data_write;
      tag_event.tag_corrected <= is_lookup && corrected_any;
      tag_event.tag_uncorrectable <= is_lookup && (|bad);
    end
  end

  always_ff @(posedge drd_stage_clock) begin
    drd_row <= {tag_command.set, way[2:1]};
    drd_way <= way;
    lookup_status <= status_next;
  end

  always_ff @(posedge drd_row_clock) begin
    for (int w = 0; w < 8; w++) begin
      drd_new_row[w] <= way_onehot[w] ? tag_new_entry : entry[w];
    end
    drd_new_bad <= bad & ~way_onehot;
  end

  always_ff @(posedge drd_fill_clock) begin
    drd_fill <= tag_fill;
  end

  assign lookup_valid = drd_valid;

  // DQ control for the decode block, in step with the way-selected data registered under each macro
  logic       read_valid;
  logic       read_checked;
  logic [7:0] read_row;
  logic [2:0] read_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_checked <= 1'b0;
      dq_valid <= 1'b0;
      dq_checked <= 1'b0;
    end else begin
      read_valid <= drd_read;
      read_checked <= drd_checked;
      dq_valid <= read_valid;
      dq_checked <= read_checked;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= drd_row;
    read_way <= drd_way;
    dq_row <= read_row;
    dq_way <= read_way;
  end

  // -------------------------------------------------------------------------------------------------------------
  // Init sweep
  // -------------------------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row <= '0;
      core_ready <= 1'b0;
    end else begin
      if (init_active) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'd255) begin
          init_active <= 1'b0;
        end
      end
      core_ready <= !init_active;
    end
  end

endmodule
