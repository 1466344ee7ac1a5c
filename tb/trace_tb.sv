`timescale 1ns/1ps

module trace_tb;

  localparam logic [7:0] ADDR_STATUS        = 8'h01;
  localparam logic [7:0] ADDR_COMMAND       = 8'h02;
  localparam logic [7:0] ADDR_TABLE_INDEX   = 8'h04;
  localparam logic [7:0] ADDR_TABLE_COMMAND = 8'h05;
  localparam logic [7:0] ADDR_TABLE_DATA0   = 8'h08;

  localparam int TABLE_SEQUENCE     = 0;
  localparam int TABLE_TEMPLATE     = 1;
  localparam int TABLE_SUBSCRIPTION = 2;
  localparam int TABLE_FEE          = 3;

  localparam int STREAM_WORDS = 4096;
  localparam int MAX_EVENTS = 2000;
  localparam int MAX_MESSAGES = 6 * MAX_EVENTS;

  localparam int PUSH   = 0;
  localparam int ISSUE  = 1;
  localparam int LOOP   = 2;
  localparam int LANE   = 3;
  localparam int BUILD  = 4;
  localparam int OUT    = 5;
  localparam int PERMIT = 6;
  localparam int PORT   = 7;
  localparam int COLUMNS = 8;

  real   period_ns = 0.888;
  int    stream = 0;
  int    seed = 1;
  string stream_file = "tests/cases/latency_streams.hex";

  // clocks
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(3.14159);
    forever #(5.0) clk_reg = ~clk_reg;
  end

  // design under test
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic [3:0]   eg_valid;
  logic [3:0]   eg_ready = 4'hf;
  logic [3:0]   eg_first;
  logic [3:0]   eg_last;
  logic [9:0]   eg_session [4];
  logic [255:0] eg_data [4];
  logic [287:0] feed_out;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  erg dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_last     (in_last),
    .in_data     (in_data),
    .eg0_valid   (eg_valid[0]),
    .eg0_ready   (eg_ready[0]),
    .eg0_first   (eg_first[0]),
    .eg0_last    (eg_last[0]),
    .eg0_session (eg_session[0]),
    .eg0_data    (eg_data[0]),
    .eg1_valid   (eg_valid[1]),
    .eg1_ready   (eg_ready[1]),
    .eg1_first   (eg_first[1]),
    .eg1_last    (eg_last[1]),
    .eg1_session (eg_session[1]),
    .eg1_data    (eg_data[1]),
    .eg2_valid   (eg_valid[2]),
    .eg2_ready   (eg_ready[2]),
    .eg2_first   (eg_first[2]),
    .eg2_last    (eg_last[2]),
    .eg2_session (eg_session[2]),
    .eg2_data    (eg_data[2]),
    .eg3_valid   (eg_valid[3]),
    .eg3_ready   (eg_ready[3]),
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
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // signals inside the design
  logic [3:0]      bank_issue;
  logic [3:0][1:0] bank_issue_slot;
  logic [3:0][2:0] bank_issue_pos;
  logic [3:0]      bank_loop;
  logic [3:0][1:0] bank_loop_slot;
  logic [3:0][2:0] bank_loop_pos;
  logic [3:0][2:0] bank_loop_entry;
  logic [3:0]      lane_build;
  logic [3:0][4:0] lane_build_tag;
  logic [3:0]      lane_out;
  logic [3:0][4:0] lane_out_tag;
  logic [3:0]      port_take;
  logic [3:0][4:0] port_take_tag;
  logic [3:0]      port_take_wait;
  logic [3:0][4:0] port_take_wait_tag;
  logic [3:0][4:0] port_shown_tag;
  logic [31:0]     tag_permitted;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_issue[b]      = dut.u_session.g_bank[b].u_bank.grant_request;
    assign bank_issue_slot[b] = dut.u_session.g_bank[b].u_bank.request_slot;
    assign bank_issue_pos[b]  = dut.u_session.g_bank[b].u_bank.request_pos;
    assign bank_loop[b]       = dut.u_session.g_bank[b].u_bank.number_taken;
    assign bank_loop_slot[b]  = dut.u_session.g_bank[b].u_bank.stage_slot;
    assign bank_loop_pos[b]   = dut.u_session.g_bank[b].u_bank.stage_pos;
    assign bank_loop_entry[b] = dut.u_session.g_bank[b].u_bank.entry_index;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_build[l]     = dut.g_lane[l].u_lane.build_load;
    assign lane_build_tag[l] = dut.g_lane[l].u_lane.head.tag;
    assign lane_out[l]       = dut.g_lane[l].u_lane.out_load && dut.g_lane[l].u_lane.build_beat[0];
    assign lane_out_tag[l]   = dut.g_lane[l].u_lane.build_tag;
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign port_take[p]      = dut.u_egress.g_port[p].g_active.take && dut.u_egress.g_port[p].g_active.offer.first;
    assign port_take_tag[p]  = dut.u_egress.g_port[p].g_active.offer.tag;
    assign port_shown_tag[p] = dut.u_egress.g_port[p].g_active.entry_tag[dut.u_egress.g_port[p].g_active.read_pointer];
`ifdef TRACE_START_MASKS
    assign port_take_wait[p]     = 1'b0;
    assign port_take_wait_tag[p] = '0;
`else
    assign port_take_wait[p]     = dut.u_egress.g_port[p].g_active.offer_wait;
    assign port_take_wait_tag[p] = dut.u_egress.g_port[p].g_active.offer_wait_tag;
`endif
  end

  // A first beat may leave from the cycle in which egress would no longer hold it. Release 1.0
  // permits it from the registered start masks, with the bypass for a single older message; the
  // current block clears its wait from the registered wait bit and the start reports of the cycle.
  function automatic bit reported_start(logic [4:0] tag);
    for (int p = 0; p < 4; p++) begin
      if (dut.start_valid[p] && dut.start_tag[p] == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  always_comb begin
    for (int t = 0; t < 32; t++) begin
`ifdef TRACE_START_MASKS
      tag_permitted[t] = dut.start_allowed[t] || (dut.start_single[t] && reported_start({2'(t >> 3), dut.start_pred[t]}));
`else
      tag_permitted[t] = !dut.send_wait[t] || reported_start({2'(t >> 3), dut.send_pred[t]});
`endif
    end
  end

  // register port
  task automatic reg_write32(logic [7:0] addr, logic [31:0] data);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    do @(posedge clk_reg); while (!reg_ack);
    @(negedge clk_reg);
    reg_req = 1'b0;
    do @(posedge clk_reg); while (reg_ack);
  endtask

  task automatic reg_read32(logic [7:0] addr);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    do @(posedge clk_reg); while (!reg_ack);
    @(negedge clk_reg);
    reg_req = 1'b0;
    do @(posedge clk_reg); while (reg_ack);
  endtask

  logic [127:0] staged = '0;
  bit           staged_known = 1'b0;

  task automatic table_write(int table_number, int index, logic [127:0] data);
    int words = table_number == TABLE_SEQUENCE ? 1 : table_number == TABLE_TEMPLATE ? 4 : 2;
    reg_write32(ADDR_TABLE_INDEX, {14'b0, 2'(table_number), 6'b0, 10'(index)});
    for (int w = 0; w < words; w++) begin
      if (!staged_known || staged[32*w +: 32] != data[32*w +: 32]) begin
        reg_write32(ADDR_TABLE_DATA0 + 8'(w), data[32*w +: 32]);
        staged[32*w +: 32] = data[32*w +: 32];
      end
    end
    staged_known = 1'b1;
    reg_write32(ADDR_TABLE_COMMAND, 32'd2);
  endtask

  // ingress driver
  logic [256:0] in_queue [$];
  bit           in_offered = 1'b0;

  always @(posedge clk_core) begin
    if (in_offered && in_ready) begin
      void'(in_queue.pop_front());
      in_offered = 1'b0;
    end
    if (!in_offered && in_queue.size() > 0) in_offered = 1'b1;
    in_valid <= in_offered;
    if (in_offered) begin
      in_data <= in_queue[0][255:0];
      in_last <= in_queue[0][256];
    end
  end

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic void push_event(logic [79:0] word);
    logic [255:0] descriptor = random256();
    descriptor[9:0] = word[9:0];
    descriptor[23:16] = word[17:10];
    descriptor[41:32] = word[27:18];
    descriptor[55:48] = word[35:28];
    descriptor[66:64] = word[38:36];
    in_queue.push_back({1'b0, descriptor});
    in_queue.push_back({1'b0, random256()});
    in_queue.push_back({1'b1, random256()});
  endfunction

  // trace state
  longint      edge_number = 0;
  longint      descriptor_edge [MAX_EVENTS];
  longint      taken_edge [MAX_EVENTS];
  int          descriptors = 0;
  int          events_placed = 0;
  int          ingress_beats = 0;
  int          slot_event [4] = '{default: -1};
  int          tag_message [32] = '{default: -1};
  longint      column [MAX_MESSAGES][COLUMNS];
  longint      port_entry [MAX_MESSAGES];
  logic [11:0] message_session [MAX_MESSAGES];
  int          message_lane [MAX_MESSAGES];
  int          message_port [MAX_MESSAGES];
  int          message_awaits [MAX_MESSAGES];
  int          shown_count = 0;

  initial begin
    foreach (column[m]) begin
      foreach (column[m][c]) column[m][c] = -1;
      port_entry[m] = -1;
      message_lane[m] = -1;
      message_port[m] = -1;
      message_awaits[m] = -1;
    end
  end

  function automatic string relative(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic int slot_message(logic [1:0] slot, logic [2:0] pos);
    return slot_event[slot] * 6 + int'(pos);
  endfunction

  function automatic void mark(int message, int index, longint edge_value);
    if (message >= 0 && column[message][index] < 0) column[message][index] = edge_value;
  endfunction

  // Each condition is sampled at the edge that acts on it, so an event of the cycle before edge n
  // is given edge n, and state seen at edge n is the state that edge n-1 made.
  always @(posedge clk_core) begin
    edge_number = edge_number + 1;

    if (rst_core_n) begin
      for (int t = 0; t < 32; t++) begin
        automatic int message = tag_message[t];
        if (message >= 0 && column[message][LOOP] >= 0 && column[message][LOOP] < edge_number && tag_permitted[t]) begin
          mark(message, PERMIT, edge_number - 1);
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (eg_valid[p] && eg_first[p]) begin
          automatic int message = tag_message[port_shown_tag[p]];
          if (message >= 0 && column[message][PORT] < 0) begin
            mark(message, PORT, edge_number - 1);
            message_port[message] = p;
            shown_count++;
          end
        end
      end

      if (in_valid && in_ready) begin
        if (ingress_beats % 3 == 0) descriptor_edge[descriptors++] = edge_number;
        ingress_beats++;
      end
      if (dut.ev_valid && dut.ev_ready) taken_edge[slot_event[dut.ev_slot]] = edge_number;
      for (int k = 0; k < 3; k++) begin
        if (dut.req_valid[k] && dut.req_ready) begin
          automatic int message = slot_message(dut.req_slot[k], dut.req_pos[k]);
          mark(message, PUSH, edge_number);
          message_session[message] = 12'(dut.req_session[k]);
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (bank_issue[b]) mark(slot_message(bank_issue_slot[b], bank_issue_pos[b]), ISSUE, edge_number);
        if (bank_loop[b]) begin
          automatic int message = slot_message(bank_loop_slot[b], bank_loop_pos[b]);
          mark(message, LOOP, edge_number);
          tag_message[{2'(b), bank_loop_entry[b]}] = message;
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (dut.lane_push[l]) begin
          automatic int message = slot_message(dut.lane_push_slot[l], dut.lane_push_pos[l]);
          mark(message, LANE, edge_number);
          message_lane[message] = l;
        end
        if (lane_build[l]) mark(tag_message[lane_build_tag[l]], BUILD, edge_number);
        if (lane_out[l]) mark(tag_message[lane_out_tag[l]], OUT, edge_number);
      end
      for (int p = 0; p < 4; p++) begin
        if (port_take[p]) begin
          automatic int message = tag_message[port_take_tag[p]];
          if (message >= 0 && port_entry[message] < 0) begin
            port_entry[message] = edge_number;
            if (port_take_wait[p]) message_awaits[message] = tag_message[port_take_wait_tag[p]];
          end
        end
      end
      if (dut.u_ingress.descriptor_take) slot_event[dut.u_ingress.free_slot] = events_placed++;
    end
  end

  // report
  string names [6] = '{"buy", "sell", "buy copy 0", "buy copy 1", "sell copy 0", "sell copy 1"};

  function automatic string message_name(int message);
    return $sformatf("%0d.%s", message / 6, names[message % 6]);
  endfunction

  function automatic void report(int event_count, int spacing, int model_figure);
    string rtl_name;
`ifdef TRACE_START_MASKS
    rtl_name = "release 1.0 RTL (start masks)";
`else
    rtl_name = "current RTL (wait flags)";
`endif
    $display("stream %0d, %0d events one every %0d cycles, 4 lanes, %s, model figure in the file %0d cycles",
             stream, event_count, spacing, rtl_name, model_figure);
    $display("edges relative to each event's descriptor transfer: push into the bank request queue, issue of the read, loop register and result queue, lane queue, build stage, beat 0 in the lane output, start permission, beat 0 shown on its port");
    $display("");
    for (int e = 0; e < event_count; e++) begin
      longint origin = descriptor_edge[e];
      int     first = e * 6;
      $display("event %0d: descriptor at edge %0d of the stream, taken by expansion at %s, first report latency %0d",
               e, origin - descriptor_edge[0], relative(taken_edge[e] - origin), column[first][PORT] - origin);
      $display("%-16s %6s  %6s %6s %6s %6s %6s %6s %6s %6s", "message", "session",
               "push", "issue", "loop", "lane", "build", "out", "permit", "port");
      for (int m = first; m < first + 6; m++) begin
        string line = $sformatf("%-16s  0x%1h%1h%1h ", message_name(m), message_session[m][11:8],
                                message_session[m][7:4], message_session[m][3:0]);
        for (int c = 0; c < COLUMNS; c++) begin
          if (column[m][c] < 0) line = {line, $sformatf(" %6s", "-")};
          else line = {line, $sformatf(" %6s", relative(column[m][c] - origin))};
        end
        $display("%s  lane %0d", line, message_lane[m]);
        if (port_entry[m] >= 0 && port_entry[m] < column[m][PORT]) begin
          string span = relative(port_entry[m] - origin);
          if (column[m][PORT] - 1 > port_entry[m]) span = {span, "..", relative(column[m][PORT] - 1 - origin)};
          if (message_awaits[m] >= 0) begin
            $display("    %-10s port %0d: waits for %s", span, message_port[m], message_name(message_awaits[m]));
          end else begin
            $display("    %-10s port %0d: waits", span, message_port[m]);
          end
        end
      end
      $display("");
    end
  endfunction

  // run
  logic [79:0] stream_words [0:STREAM_WORDS-1];

  initial begin
    automatic int base = 0;
    int           firm_count;
    int           event_count;
    int           spacing;
    int           model_figure;
    automatic bit named [1024] = '{default: 0};
    logic [127:0] template_word;
    logic [63:0]  fee_word;
    longint       limit;

    void'($value$plusargs("stream=%d", stream));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("file=%s", stream_file));
    void'($urandom(seed));
    foreach (stream_words[i]) stream_words[i] = '0;
    $readmemh(stream_file, stream_words);

    for (int s = 0; s < stream; s++) begin
      if (stream_words[base][79:72] != 8'ha1) begin
        $display("TRACE FAIL %s holds no stream %0d", stream_file, stream);
        $finish;
      end
      base += 1 + int'(stream_words[base][47:32]) + int'(stream_words[base][31:16]);
    end
    if (stream_words[base][79:72] != 8'ha1) begin
      $display("TRACE FAIL %s holds no stream %0d", stream_file, stream);
      $finish;
    end
    model_figure = int'(stream_words[base][63:56]);
    spacing = int'(stream_words[base][55:48]);
    firm_count = int'(stream_words[base][47:32]);
    event_count = int'(stream_words[base][31:16]);
    if (event_count > MAX_EVENTS) begin
      $display("TRACE FAIL stream %0d has %0d events", stream, event_count);
      $finish;
    end

    // power-up
    repeat (32) @(posedge clk_core);
    #(period_ns / 3.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    reg_read32(ADDR_STATUS);
    reg_write32(ADDR_COMMAND, 32'h1);

    // every session and firm of the stream, with one template and one fee word
    for (int i = 1; i <= firm_count; i++) begin
      automatic logic [79:0] word = stream_words[base + i];
      for (int entry = 0; entry < 2; entry++) if (word[16*entry + 15]) named[word[16*entry +: 10]] = 1'b1;
    end
    for (int i = 1; i <= event_count; i++) begin
      automatic logic [79:0] word = stream_words[base + firm_count + i];
      named[word[9:0]] = 1'b1;
      named[word[27:18]] = 1'b1;
    end
    template_word = 128'(random256());
    template_word[112] = 1'b1;
    fee_word = {$urandom(), $urandom()};
    for (int s = 0; s < 1024; s++) if (named[s]) table_write(TABLE_SEQUENCE, s, {96'h0, $urandom()});
    for (int s = 0; s < 1024; s++) if (named[s]) table_write(TABLE_TEMPLATE, s, template_word);
    for (int i = 1; i <= firm_count; i++) table_write(TABLE_FEE, int'(stream_words[base + i][71:64]), {64'h0, fee_word});
    for (int i = 1; i <= firm_count; i++) begin
      table_write(TABLE_SUBSCRIPTION, int'(stream_words[base + i][71:64]), {64'h0, stream_words[base + i][63:0]});
    end
    repeat (64) @(posedge clk_core);

    // events
    for (int i = 1; i <= event_count; i++) begin
      push_event(stream_words[base + firm_count + i]);
      repeat (spacing) @(posedge clk_core);
    end
    limit = edge_number + 2000;
    while (shown_count < 6 * event_count && edge_number < limit) @(posedge clk_core);
    repeat (16) @(posedge clk_core);

    report(event_count, spacing, model_figure);
    if (shown_count != 6 * event_count) begin
      $display("TRACE FAIL %0d of %0d messages shown on a port", shown_count, 6 * event_count);
    end else begin
      $display("TRACE DONE");
    end
    $finish;
  end

endmodule
