`timescale 1ns/1ps

module reset_x_tb;

  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 16;

  // clocks
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #0.444 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // every input known from the start, every flop and SRAM word unknown
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         in_ready;
  logic [3:0]   eg_valid;
  logic [3:0]   eg_first;
  logic [3:0]   eg_last;
  logic [9:0]   eg_session [4];
  logic [255:0] eg_data [4];
  logic [287:0] feed_out;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  erg dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_last     (1'b0),
    .in_data     (256'h0),
    .eg0_valid   (eg_valid[0]),
    .eg0_ready   (1'b1),
    .eg0_first   (eg_first[0]),
    .eg0_last    (eg_last[0]),
    .eg0_session (eg_session[0]),
    .eg0_data    (eg_data[0]),
    .eg1_valid   (eg_valid[1]),
    .eg1_ready   (1'b1),
    .eg1_first   (eg_first[1]),
    .eg1_last    (eg_last[1]),
    .eg1_session (eg_session[1]),
    .eg1_data    (eg_data[1]),
    .eg2_valid   (eg_valid[2]),
    .eg2_ready   (1'b1),
    .eg2_first   (eg_first[2]),
    .eg2_last    (eg_last[2]),
    .eg2_session (eg_session[2]),
    .eg2_data    (eg_data[2]),
    .eg3_valid   (eg_valid[3]),
    .eg3_ready   (1'b1),
    .eg3_first   (eg_first[3]),
    .eg3_last    (eg_last[3]),
    .eg3_session (eg_session[3]),
    .eg3_data    (eg_data[3]),
    .feed_in     (288'h0),
    .feed_out    (feed_out),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // control outputs, judged on every falling clk_core edge once both resets are released
  logic [13:0] control;
  string       names [14];
  bit          checking = 1'b0;
  bit          reported [14];
  int          unknown_count = 0;
  int          core_cycle = 0;
  int          released_cycle = 0;

  assign control = {reg_ack, eg_last, eg_first, eg_valid, in_ready};

  initial begin
    names[0] = "in_ready";
    for (int p = 0; p < 4; p++) begin
      names[1 + p] = $sformatf("eg%0d_valid", p);
      names[5 + p] = $sformatf("eg%0d_first", p);
      names[9 + p] = $sformatf("eg%0d_last", p);
    end
    names[13] = "reg_ack";
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(negedge clk_core) begin
    if (checking) begin
      for (int i = 0; i < 14; i++) begin
        if ($isunknown(control[i]) && !reported[i]) begin
          $display("RESET-X FAIL %s is %b at %0t ps, clk_core cycle %0d", names[i], control[i], $realtime, core_cycle);
          reported[i] = 1'b1;
          unknown_count++;
        end
      end
    end
  end

  // first cycle with every control output known, for information only
  int known_from = -1;
  always @(negedge clk_core) begin
    if (known_from < 0 && !$isunknown(control)) begin
      known_from = core_cycle;
    end
  end

  // four-phase register access
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $display("RESET-X FAIL no reg_ack for %0s of 0x%02h within %0d clk_reg cycles (reg_ack %b)",
               write ? "write" : "read", addr, ACK_TIMEOUT, reg_ack);
      unknown_count++;
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  initial begin
    // both resets together, each for its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    if (known_from < 0) begin
      $display("resets released at %0t ps, control outputs not all known during the resets", $realtime);
    end else begin
      $display("resets released at %0t ps, control outputs known from clk_core cycle %0d", $realtime, known_from);
    end
    released_cycle = core_cycle;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("after %0d idle cycles: in_ready %b, eg_valid %b, reg_ack %b", IDLE_CYCLES, in_ready, eg_valid, reg_ack);

    // power-up sequence: read STATUS, clear the lost record, then read STATUS back
    reg_access(1'b0, ADDR_STATUS, 32'h0);
    reg_access(1'b1, ADDR_COMMAND, 32'h1);
    reg_access(1'b0, ADDR_STATUS, 32'h0);
    $display("STATUS reads %h after COMMAND.CLEAR_LOST", reg_rdata);
    if (reg_rdata !== 32'h0) begin
      $display("RESET-X FAIL STATUS reads %h after COMMAND.CLEAR_LOST, expected 0", reg_rdata);
      unknown_count++;
    end
    repeat (50) @(posedge clk_core);

    $display("checked %0d clk_core cycles after the resets", core_cycle - released_cycle);
    if (unknown_count == 0) begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
