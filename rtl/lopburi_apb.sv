// APB4 completer on pclk. ID and IRQ_MASK live here and answer with no wait state. Every other register lives in the
// core and is reached through a toggle handshake. We hold the request in flops, flip request_toggle and keep apb_pready
// low until the core's answer toggle comes back through a synchroniser. Address, strobe and access errors are decided
// here without a wait, and a core that is in reset or still initialising gets no request at all.
module lopburi_apb #(
  parameter int LANES = 4
) (
  input  logic        pclk,
  input  logic        rst,

  // APB4 completer
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // held request to the core
  output logic        request_toggle,
  output logic [4:0]  request_address,
  output logic        request_write,
  output logic [14:0] request_data,
  output logic        apb_up,

  // answer and status from the core, synchronised here
  input  logic        answer_toggle,
  input  logic [31:0] answer_data,
  input  logic        core_up,
  input  logic [7:0]  irq_status
);

  // register word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_MASK = 10'h003;
  localparam logic [9:0] WORD_CNT_CORRECTED = 10'h004;
  localparam logic [9:0] WORD_CNT_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] WORD_CNT_MARKS = 10'h006;
  localparam logic [9:0] WORD_CNT_DROPPED = 10'h007;
  localparam logic [9:0] WORD_CNT_TAG_CORRECTED = 10'h008;
  localparam logic [9:0] WORD_CNT_TAG_UNCORRECTABLE = 10'h009;
  localparam logic [9:0] WORD_FIRST_ERR_INFO = 10'h00C;
  localparam logic [9:0] WORD_FIRST_ERR_SYNDROME = 10'h00D;
  localparam logic [9:0] WORD_LAST_ERR_INFO = 10'h00E;
  localparam logic [9:0] WORD_LAST_ERR_SYNDROME = 10'h00F;
  localparam logic [9:0] WORD_MAP_CMD = 10'h010;
  localparam logic [9:0] WORD_MAP_DATA = 10'h011;

  localparam logic [31:0] ID_VALUE = {16'h4C42, 8'h01, 4'h0, 4'(LANES)};
  localparam int IRQ_BITS = 8;

  // crossings from the core
  logic                answer_toggle_sync;
  logic                core_up_sync;
  logic [IRQ_BITS-1:0] irq_status_sync;

  lopburi_sync #(.WIDTH(1)) u_sync_answer_toggle (
    .clk(pclk),
    .rst(rst),
    .d  (answer_toggle),
    .q  (answer_toggle_sync)
  );

  lopburi_sync #(.WIDTH(1)) u_sync_core_up (
    .clk(pclk),
    .rst(rst),
    .d  (core_up),
    .q  (core_up_sync)
  );

  lopburi_sync #(.WIDTH(IRQ_BITS)) u_sync_irq_status (
    .clk(pclk),
    .rst(rst),
    .d  (irq_status),
    .q  (irq_status_sync)
  );

  // address decode
  logic [9:0] word_address;
  logic       register_local;
  logic       register_readable;
  logic       register_writable;
  logic [1:0] map_op;
  logic [4:0] map_position;
  logic       map_command_bad;
  logic       access_error;

  assign word_address = apb_paddr[11:2];

  // The byte offset is ignored, and only the write bits named in the register map are held.
  logic unused_bits;

  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:18], apb_pwdata[15:13]};

  always_comb begin
    register_local = 1'b0;
    register_readable = 1'b0;
    register_writable = 1'b0;
    case (word_address)
      WORD_ID: begin
        register_local = 1'b1;
        register_readable = 1'b1;
      end
      WORD_IRQ_MASK: begin
        register_local = 1'b1;
        register_readable = 1'b1;
        register_writable = 1'b1;
      end
      WORD_CTRL,
      WORD_IRQ_STATUS,
      WORD_CNT_CORRECTED,
      WORD_CNT_UNCORRECTABLE,
      WORD_CNT_MARKS,
      WORD_CNT_DROPPED,
      WORD_CNT_TAG_CORRECTED,
      WORD_CNT_TAG_UNCORRECTABLE,
      WORD_FIRST_ERR_INFO,
      WORD_LAST_ERR_INFO: begin
        register_readable = 1'b1;
        register_writable = 1'b1;
      end
      WORD_FIRST_ERR_SYNDROME,
      WORD_LAST_ERR_SYNDROME,
      WORD_MAP_DATA: begin
        register_readable = 1'b1;
      end
      WORD_MAP_CMD: begin
        register_writable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign map_op = apb_pwdata[17:16];
  assign map_position = apb_pwdata[12:8];
  assign map_command_bad = (word_address == WORD_MAP_CMD)
                         && ((map_op == 2'd3) || ((map_op == lopburi_pkg::MAP_SET) && (map_position > 5'd19)));

  always_comb begin
    if (apb_pwrite) begin
      access_error = !register_writable || (apb_pstrb != 4'hF) || map_command_bad;
    end else begin
      access_error = !register_readable;
    end
  end

  // settling after reset
  // The core holds its answer toggle at 0 once it sees apb_up low, but it sees our reset a few core cycles late. We
  // therefore copy its toggle only once, 20 pclk cycles after reset, when it has long been stable, and raise apb_up
  // 11 cycles after the copy, so that the core sees the copied request toggle before it looks at it again. Both
  // margins hold for a core clock period up to about four pclk periods.
  localparam logic [4:0] COPY_COUNT = 5'd20;

  logic [4:0] settle_count;
  logic       settled;
  logic       copy_toggle;

  assign settled = &settle_count;
  assign copy_toggle = !rst && (settle_count == COPY_COUNT);

  always_ff @(posedge pclk) begin
    if (rst) begin
      apb_up <= 1'b0;
      settle_count <= '0;
    end else begin
      apb_up <= settled;
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
    end
  end

  // transfer control
  logic [IRQ_BITS-1:0] irq_mask;
  logic transfer_active;
  logic core_wait;
  logic core_started;
  logic pready_q;
  logic new_transfer;
  logic completing;
  logic can_start;
  logic start_request;
  logic answer_seen;
  logic local_read;

  assign new_transfer = apb_psel && !transfer_active;
  assign completing = apb_psel && apb_penable && apb_pready;
  assign can_start = !rst && settled && core_up_sync && (request_toggle == answer_toggle_sync);
  assign answer_seen = core_started && (request_toggle == answer_toggle_sync);
  assign local_read = register_local && !apb_pwrite;

  always_comb begin
    start_request = 1'b0;
    if (apb_psel && can_start) begin
      if (new_transfer) begin
        start_request = !register_local && !access_error;
      end else begin
        start_request = core_wait && !core_started;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      transfer_active <= 1'b0;
      core_wait <= 1'b0;
      core_started <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (!apb_psel) begin
      transfer_active <= 1'b0;
      core_wait <= 1'b0;
      core_started <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (completing) begin
      transfer_active <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (new_transfer) begin
      transfer_active <= 1'b1;
      if (register_local || access_error || !core_up_sync) begin
        pready_q <= 1'b1;
        apb_pslverr <= access_error || !register_local;
        if (local_read && !access_error) begin
          apb_prdata <= (word_address == WORD_ID) ? ID_VALUE : {24'd0, irq_mask};
        end else begin
          apb_prdata <= '0;
        end
      end else begin
        core_wait <= 1'b1;
        core_started <= start_request;
      end
    end else if (core_wait) begin
      if (answer_seen) begin
        core_wait <= 1'b0;
        core_started <= 1'b0;
        pready_q <= 1'b1;
        apb_pslverr <= 1'b0;
        apb_prdata <= apb_pwrite ? '0 : answer_data;
      end else if (!core_up_sync) begin
        core_wait <= 1'b0;
        core_started <= 1'b0;
        pready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (start_request) begin
        core_started <= 1'b1;
      end
    end
  end

  // The reset takes apb_pready low from the edge at which it rises, so no transfer completes in it.
  assign apb_pready = pready_q && !rst;

  // request toggle
  // It has no reset. It is held through our reset, since a change there could look like a request to a core that
  // has not yet seen the reset, and set level with the core's toggle by the single copy above.
  always_ff @(posedge pclk) begin
    if (copy_toggle) begin
      request_toggle <= answer_toggle_sync;
    end else if (start_request) begin
      request_toggle <= !request_toggle;
    end
  end

  // held request
  // No reset, so that our own reset never changes them while the core may be sampling them.
  always_ff @(posedge pclk) begin
    if (start_request) begin
      request_address <= apb_paddr[6:2];
      request_write <= apb_pwrite;
      request_data <= {apb_pwdata[17:16], apb_pwdata[12:8], apb_pwdata[7:0]};
    end
  end

  // interrupt mask and line
  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_mask <= '0;
    end else if (new_transfer && apb_pwrite && (word_address == WORD_IRQ_MASK) && !access_error) begin
      irq_mask <= apb_pwdata[IRQ_BITS-1:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_status_sync & irq_mask);
    end
  end

endmodule
