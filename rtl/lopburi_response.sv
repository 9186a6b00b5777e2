// Status pipeline from DRD to the response flops
module lopburi_response
  import lopburi_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,

  input  logic            lookup_valid,
  input  status_t         lookup_status,
  input  logic [3:0][1:0] val_result,

  output logic            rsp_valid,
  output logic [49:0]     rsp_status
);

  // Stages from DQ to VAL, one more at LANES = 2. The codeword results join at RSP.
  localparam int DEPTH = 6 + decode_extra(LANES);

  logic    stage_valid [DEPTH];
  logic    rsp_valid_q;
  status_t stage_status [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < DEPTH; s++) begin
        stage_valid[s] <= 1'b0;
      end
      rsp_valid_q <= 1'b0;
    end else begin
      stage_valid[0] <= lookup_valid;
      for (int s = 1; s < DEPTH; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
      rsp_valid_q <= stage_valid[DEPTH - 1];
    end
  end

  // Low from the edge at which the reset rises, like cmd_ready
  assign rsp_valid = rsp_valid_q && !rst;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic    stage_clock;
    status_t status_in;
    logic    enable;

    if (s == 0) begin : g_first
      assign status_in = lookup_status;
      assign enable = lookup_valid;
    end else begin : g_next
      assign status_in = stage_status[s - 1];
      assign enable = stage_valid[s - 1];
    end

    lopburi_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (stage_clock)
    );

    status_t status;

    always_ff @(posedge stage_clock) begin
      status <= status_in;
    end

    assign stage_status[s] = status;
  end

  // response flops
  logic    rsp_clock;
  status_t rsp_next;

  // The decode block may hold its last results while no read is in VAL.
  always_comb begin
    rsp_next = stage_status[DEPTH - 1];
    rsp_next.result = rsp_next.data_valid ? val_result : '0;
  end

  // The status is reset so that no response field is unknown before the first response.
  lopburi_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (stage_valid[DEPTH - 1] | rst),
    .test_enable (test_enable),
    .gated_clk   (rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    if (rst) begin
      rsp_status <= '0;
    end else begin
      rsp_status <= rsp_next;
    end
  end

endmodule
