`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_CYCLES = 256;
  localparam int MAX_CYCLES = 4096;
  localparam int REPORTED = 3;

  // shift mode runs both clocks at 100 MHz, with clk_reg offset from clk_core
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #5.0 clk_core = ~clk_core;

  initial begin
    #2.3;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // scan_in is unknown until the first shift, so each chain's output must turn known exactly its
  // traced length into the run
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic [3:0]        eg_valid;
  logic [3:0]        eg_first;
  logic [3:0]        eg_last;
  logic [9:0]        eg_session [4];
  logic [255:0]      eg_data [4];
  logic [287:0]      feed_out;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

  erg dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .clk_reg     (clk_reg),
    .rst_reg_n   (1'b1),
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
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'h00),
    .reg_wdata   (32'h0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chains as traced from the netlist
  int    length [CHAINS];
  int    parity [CHAINS];
  int    domain [CHAINS];
  string clock_name [CHAINS];
  int    cycles;

  // per chain pattern and results
  bit          sent [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];
  int          cycle [2];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          known_from [CHAINS];

  // Each chain is judged and then fed on the falling edge of its own clock. The output seen at
  // cycle n must be the bit fed at cycle n - length, inverted when the parity is odd.
  task automatic shift(input int clock);
    int   n;
    logic expected;
    n = cycle[clock];
    for (int i = 0; i < CHAINS; i++) begin
      if (domain[i] != clock) continue;

      if (known_from[i] < 0 && !$isunknown(scan_out[i])) begin
        known_from[i] = n;
      end
      if (n >= length[i]) begin
        expected = sent[i][n - length[i]] ^ parity[i][0];
        checked[i]++;
        if ($isunknown(scan_out[i])) begin
          unknowns[i]++;
          if (unknowns[i] <= REPORTED) begin
            $display("chain %0d cycle %0d: scan_out is %b", i, n, scan_out[i]);
          end
        end else if (scan_out[i] !== expected) begin
          mismatches[i]++;
          if (mismatches[i] <= REPORTED) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", i, n, scan_out[i], expected);
          end
        end
      end

      state[i] = state[i] ^ (state[i] << 13);
      state[i] = state[i] ^ (state[i] >> 17);
      state[i] = state[i] ^ (state[i] << 5);
      sent[i][n] = state[i][0];
      scan_in[i] = state[i][0];
    end
    cycle[clock] = n + 1;
  endtask

  initial begin
    string path;
    string name;
    string failed;
    int    failures;
    int    file;
    int    index;
    int    longest;
    int    total_checked;

    // chain table
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT FAIL no +chains= table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL cannot open %s", path);
      $finish;
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d %s", index, length[i], parity[i], name) != 4 || index != i
          || length[i] < 1) begin
        $display("SCAN-SHIFT FAIL line %0d of %s is not chain %0d", i + 1, path, i);
        $finish;
      end
      clock_name[i] = name;
      if (name == "clk_core") begin
        domain[i] = 0;
      end else if (name == "clk_reg") begin
        domain[i] = 1;
      end else begin
        $display("SCAN-SHIFT FAIL chain %0d has clock %s", i, name);
        $finish;
      end
      longest = (length[i] > longest) ? length[i] : longest;
      state[i] = 32'h1234_5678 + i * 32'h9e37_79b9;
      known_from[i] = -1;
    end
    if ($fscanf(file, "%d", index) == 1) begin
      $display("SCAN-SHIFT FAIL %s lists more than %0d chains", path, CHAINS);
      $finish;
    end
    $fclose(file);
    cycles = longest + CHECKED_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL longest chain %0d exceeds the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // shift both domains
    fork
      repeat (cycles) begin
        @(negedge clk_core);
        shift(0);
      end
      repeat (cycles) begin
        @(negedge clk_reg);
        shift(1);
      end
    join

    // results
    $display("%5s  %-8s  %6s  %6s  %7s  %10s  %7s  %11s", "chain", "clock", "length", "parity", "checked",
             "mismatches", "unknown", "first known");
    failed = "";
    failures = 0;
    total_checked = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("%5d  %-8s  %6d  %6d  %7d  %10d  %7d  %11d", i, clock_name[i], length[i], parity[i], checked[i],
               mismatches[i], unknowns[i], known_from[i]);
      total_checked += checked[i];
      if (mismatches[i] || unknowns[i] || checked[i] < CHECKED_CYCLES || known_from[i] != length[i]) begin
        failed = {failed, $sformatf(" %0d", i)};
        failures++;
      end
    end
    $display("shifted %0d cycles in each clock, %0d bits checked", cycles, total_checked);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else if (failures == 1) begin
      $display("SCAN-SHIFT FAIL chain%s", failed);
    end else begin
      $display("SCAN-SHIFT FAIL chains%s", failed);
    end
    $finish;
  end

endmodule
