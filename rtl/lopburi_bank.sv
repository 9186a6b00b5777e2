// Chipkill-correct cache data bank
module lopburi_bank
  import lopburi_pkg::*;
#(
`ifdef LOPBURI_LANES
  parameter int LANES = `LOPBURI_LANES
`else
  parameter int LANES = 2
`endif
) (
  // clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // command
  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic [COMMAND_WIDTH-1:0]   cmd_data,
  input  logic [SECTOR_BITS-1:0]     cmd_fill,

  // response
  output logic                       rsp_valid,
  output logic [SECTOR_BITS-1:0]     rsp_data,
  output logic [STATUS_WIDTH-1:0]    rsp_status,

  // APB4 completer
  input  logic [11:0]                apb_paddr,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [31:0]                apb_pwdata,
  input  logic [3:0]                 apb_pstrb,
  input  logic [2:0]                 apb_pprot,
  output logic                       apb_pready,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pslverr,
  output logic                       apb_irq,

  // scan
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // Chains are stitched after synthesis.
  logic [2:0]             unused_pprot;
  logic [SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_pprot = apb_pprot;
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // -------------------------------------------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------------------------------------------

  logic rst;
  logic prst;

  lopburi_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .rst           (rst)
  );

  lopburi_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .reset_n_async (presetn),
    .rst           (prst)
  );

  // -------------------------------------------------------------------------------------------------------------
  // APB and registers
  // -------------------------------------------------------------------------------------------------------------

  logic          request_toggle;
  logic [4:0]    request_address;
  logic          request_write;
  logic [14:0]   request_data;
  logic          apb_up;
  logic          answer_toggle;
  logic [31:0]   answer_data;
  logic          core_up;
  logic [7:0]    irq_status;

  logic          core_ready;
  decode_event_t decode_event;
  tag_event_t    tag_event;
  map_event_t    map_event;
  logic [7:0]    mark_threshold;

  logic          map_cmd_valid;
  logic [1:0]    map_cmd_op;
  logic [7:0]    map_cmd_row;
  logic [4:0]    map_cmd_position;
  logic          map_cmd_done;
  map_entry_t    map_cmd_entry;

  lopburi_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk            (pclk),
    .rst             (prst),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pready      (apb_pready),
    .apb_prdata      (apb_prdata),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .apb_up          (apb_up),
    .answer_toggle   (answer_toggle),
    .answer_data     (answer_data),
    .core_up         (core_up),
    .irq_status      (irq_status)
  );

  lopburi_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .request_toggle   (request_toggle),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .apb_up           (apb_up),
    .answer_toggle    (answer_toggle),
    .answer_data      (answer_data),
    .core_up          (core_up),
    .irq_status       (irq_status),
    .core_ready       (core_ready),
    .decode_event     (decode_event),
    .tag_event        (tag_event),
    .map_event        (map_event),
    .mark_threshold   (mark_threshold),
    .map_cmd_valid    (map_cmd_valid),
    .map_cmd_op       (map_cmd_op),
    .map_cmd_row      (map_cmd_row),
    .map_cmd_position (map_cmd_position),
    .map_cmd_done     (map_cmd_done),
    .map_cmd_entry    (map_cmd_entry)
  );

  // -------------------------------------------------------------------------------------------------------------
  // Request pipeline
  // -------------------------------------------------------------------------------------------------------------

  logic         bubble_request;
  logic         write_ready;
  logic         insert_allocates;
  logic         insert_keeps_written;
  logic         mark_waiting;
  logic         drd_read;
  logic [7:0]   drd_row;
  logic [2:0]   drd_way;
  logic         drd_checked;
  logic         drd_write;
  logic [511:0] drd_fill;
  logic         init_active;
  logic [7:0]   init_row;
  logic         dq_valid;
  logic         dq_checked;
  logic [7:0]   dq_row;
  logic [2:0]   dq_way;
  logic         lookup_valid;
  status_t      lookup_status;

  lopburi_request #(
    .LANES (LANES)
  ) u_request (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_fill       (cmd_fill),
    .bubble_request (bubble_request),
    .write_ready          (write_ready),
    .insert_allocates     (insert_allocates),
    .insert_keeps_written (insert_keeps_written),
    .mark_waiting   (mark_waiting),
    .drd_read       (drd_read),
    .drd_row        (drd_row),
    .drd_way        (drd_way),
    .drd_checked    (drd_checked),
    .drd_write      (drd_write),
    .drd_fill       (drd_fill),
    .init_active    (init_active),
    .init_row       (init_row),
    .dq_valid       (dq_valid),
    .dq_checked     (dq_checked),
    .dq_row         (dq_row),
    .dq_way         (dq_way),
    .lookup_valid   (lookup_valid),
    .lookup_status  (lookup_status),
    .tag_event      (tag_event),
    .core_ready     (core_ready)
  );

  // -------------------------------------------------------------------------------------------------------------
  // Data columns
  // -------------------------------------------------------------------------------------------------------------

  logic [POSITIONS-1:0][CODEWORDS-1:0][7:0] dq_symbol;
  logic [POSITIONS-1:0][CODEWORDS-1:0][7:0] rsp_symbol;
  logic                  unused_val_valid;
  logic [3:0][19:0]      val_onehot_a;
  logic [3:0][7:0]       val_value_a;
  logic [3:0][19:0]      val_onehot_b;
  logic [3:0][7:0]       val_value_b;
  logic [3:0][1:0]       val_result;

  for (genvar p = 0; p < POSITIONS; p++) begin : g_column
    lopburi_column #(
      .LANES    (LANES),
      .POSITION (p)
    ) u_column (
      .clk          (clk),
      .rst          (rst),
      .test_enable  (scan_en),
      .drd_read     (drd_read),
      .drd_row      (drd_row),
      .drd_way      (drd_way),
      .drd_checked  (drd_checked),
      .drd_write    (drd_write),
      .drd_fill     (drd_fill),
      .dq_symbol    (dq_symbol[p]),
      .val_onehot_a (val_onehot_a),
      .val_value_a  (val_value_a),
      .val_onehot_b (val_onehot_b),
      .val_value_b  (val_value_b),
      .rsp_symbol   (rsp_symbol[p])
    );
  end

  // Sector byte 16k+j is data symbol j of codeword k, held at position j+4.
  for (genvar k = 0; k < CODEWORDS; k++) begin : g_rsp_codeword
    for (genvar j = 0; j < 16; j++) begin : g_rsp_byte
      assign rsp_data[8 * (16 * k + j) +: 8] = rsp_symbol[j + 4][k];
    end
  end

  // check columns return no data
  logic [3:0][3:0][7:0] unused_check_symbol;

  assign unused_check_symbol = rsp_symbol[3:0];

  // -------------------------------------------------------------------------------------------------------------
  // Decode and erasure map
  // -------------------------------------------------------------------------------------------------------------

  logic       pre_valid;
  logic [7:0] pre_row;
  map_entry_t dec_view;
  logic       decision_valid;
  logic [7:0] decision_row;
  map_entry_t decision_entry;

  lopburi_decode #(
    .LANES (LANES)
  ) u_decode (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .dq_valid       (dq_valid),
    .dq_checked     (dq_checked),
    .dq_row         (dq_row),
    .dq_way         (dq_way),
    .dq_symbol      (dq_symbol),
    .pre_valid      (pre_valid),
    .pre_row        (pre_row),
    .dec_view       (dec_view),
    .mark_threshold (mark_threshold),
    .decision_valid (decision_valid),
    .decision_row   (decision_row),
    .decision_entry (decision_entry),
    .val_valid      (unused_val_valid),
    .val_onehot_a   (val_onehot_a),
    .val_value_a    (val_value_a),
    .val_onehot_b   (val_onehot_b),
    .val_value_b    (val_value_b),
    .val_result     (val_result),
    .decode_event   (decode_event)
  );

  lopburi_erasure_map #(
    .LANES (LANES)
  ) u_erasure_map (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (scan_en),
    .drd_read         (drd_read),
    .drd_row          (drd_row),
    .init_active      (init_active),
    .init_row         (init_row),
    .bubble_request   (bubble_request),
    .write_ready          (write_ready),
    .insert_allocates     (insert_allocates),
    .insert_keeps_written (insert_keeps_written),
    .mark_waiting     (mark_waiting),
    .pre_valid        (pre_valid),
    .pre_row          (pre_row),
    .dec_view         (dec_view),
    .decision_valid   (decision_valid),
    .decision_row     (decision_row),
    .decision_entry   (decision_entry),
    .map_cmd_valid    (map_cmd_valid),
    .map_cmd_op       (map_cmd_op),
    .map_cmd_row      (map_cmd_row),
    .map_cmd_position (map_cmd_position),
    .map_cmd_done     (map_cmd_done),
    .map_cmd_entry    (map_cmd_entry),
    .map_event        (map_event)
  );

  // -------------------------------------------------------------------------------------------------------------
  // Response
  // -------------------------------------------------------------------------------------------------------------

  lopburi_response #(
    .LANES (LANES)
  ) u_response (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_status (lookup_status),
    .val_result    (val_result),
    .rsp_valid     (rsp_valid),
    .rsp_status    (rsp_status)
  );

endmodule
