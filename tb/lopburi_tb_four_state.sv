`timescale 1ns / 1ps

// Four-state check: no control output unknown after reset and the init sweep, and fault-free values
module lopburi_tb_four_state;
  import lopburi_fault_pkg::*;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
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

  int  unknowns = 0;
  int  wrong_values = 0;

  // one bit neither 0 nor 1
  function automatic logic unknown_bit(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  function automatic logic unknown_word(logic [49:0] value);
    return (^value) !== 1'b0 && (^value) !== 1'b1;
  endfunction

  int  responses = 0;
  logic judging = 1'b0;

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

  always #0.4545 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // control outputs at every edge once judged
  always @(posedge clk) begin
    if (judging) begin
      if (unknown_bit(cmd_ready) || unknown_bit(rsp_valid)) begin
        unknowns++;
        if (unknowns <= 10) $display("UNKNOWN at %0t: cmd_ready=%b rsp_valid=%b", $time, cmd_ready, rsp_valid);
      end
      if (rsp_valid === 1'b1) begin
        responses++;
        if (unknown_word(rsp_status)) begin
          unknowns++;
          if (unknowns <= 10) $display("UNKNOWN at %0t: rsp_status=%b", $time, rsp_status);
        end
        // Every sector read here was written first and no fault is injected, so the data is known and clean.
        // An unknown symbol can still come out as a known status, because an if statement takes its else branch
        // on an unknown condition.
        else if (rsp_status[25:16] !== 10'd0) begin
          wrong_values++;
          if (wrong_values <= 10) begin
            $display("WRONG at %0t: result=%b tag_ecc=%b, expected clean", $time, rsp_status[23:16],
                     rsp_status[25:24]);
          end
        end
        if (rsp_status[15] === 1'b1 && $isunknown(rsp_data)) begin
          wrong_values++;
          if (wrong_values <= 10) $display("WRONG at %0t: rsp_data unknown with data_valid", $time);
        end
        if (rsp_status[15] === 1'b0 && rsp_data !== '0) begin
          wrong_values++;
          if (wrong_values <= 10) $display("WRONG at %0t: rsp_data not 0 without data_valid", $time);
        end
      end
      else if (unknown_word(rsp_status)) begin
        unknowns++;
        if (unknowns <= 10) $display("UNKNOWN at %0t: idle rsp_status=%b", $time, rsp_status);
      end
    end
  end

  always @(posedge pclk) begin
    if (judging && (unknown_bit(apb_pready) || unknown_bit(apb_pslverr) || unknown_bit(apb_irq))) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("UNKNOWN at %0t: apb_pready=%b apb_pslverr=%b apb_irq=%b", $time, apb_pready, apb_pslverr, apb_irq);
      end
    end
  end

  task automatic command(logic [2:0] op, logic [5:0] set, logic [23:0] tag, logic attr);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = {attr, tag, set, 6'd5, op};
    cmd_fill = {16{32'hA5C3_0F96 ^ {8'd0, tag}}};
    @(posedge clk);
    while (cmd_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic apb(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(posedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      unknowns++;
      $display("APB %h: no pready", address);
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0 || $isunknown(apb_prdata)) begin
      wrong_values++;
      $display("WRONG: APB %h pslverr=%b prdata=%h", address, apb_pslverr, apb_prdata);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int waited;
    logic [31:0] read_data;
    clear_all();
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    waited = 0;
    while (cmd_ready !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (cmd_ready !== 1'b1) begin
      $display("FOUR-STATE FAIL: cmd_ready=%b %0d cycles after reset release", cmd_ready, waited);
      $fatal(1);
    end
    repeat (4) @(posedge pclk);
    judging = 1'b1;

    // a little of everything, on sets whose macro rows were never written
    command(3'd0, 6'd1, 24'h000011, 1'b0);
    command(3'd2, 6'd1, 24'h000011, 1'b1);
    command(3'd2, 6'd1, 24'h000022, 1'b0);
    command(3'd0, 6'd1, 24'h000011, 1'b0);
    command(3'd1, 6'd1, 24'h000022, 1'b0);
    command(3'd3, 6'd1, 24'h000011, 1'b0);
    command(3'd6, 6'd2, 24'h000033, 1'b0);
    command(3'd0, 6'd1, 24'h000022, 1'b0);
    apb(1'b0, 12'h000, '0, read_data);
    apb(1'b1, 12'h00C, 32'hFF, read_data);
    apb(1'b0, 12'h004, '0, read_data);
    apb(1'b0, 12'h008, '0, read_data);
    if (read_data !== 32'h0) begin
      wrong_values++;
      $display("WRONG: IRQ_STATUS %h in a fault-free run", read_data);
    end
    apb(1'b1, 12'h040, 32'h0000_0003, read_data);
    apb(1'b0, 12'h044, '0, read_data);
    repeat (40) @(posedge clk);
    if (apb_irq !== 1'b0) begin
      wrong_values++;
      $display("WRONG: apb_irq %b with every event enabled in a fault-free run", apb_irq);
    end

    if (responses != 8) begin
      $display("FOUR-STATE FAIL: %0d responses for 8 commands", responses);
      $fatal(1);
    end
    $display("four-state summary: %0d unknown control outputs, %0d wrong values", unknowns, wrong_values);
    if (unknowns != 0 || wrong_values != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs, %0d wrong values", unknowns, wrong_values);
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: timeout");
    $fatal(1);
  end

endmodule
