module erg_seq_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  scan_en,

  input  logic [1:0]            push,
  input  logic [1:0][7:0]       push_row,
  input  logic [1:0][1:0]       push_slot,
  input  logic [1:0][2:0]       push_pos,
  input  logic [1:0]            push_copy,
  input  logic [1:0][7:0]       push_fee,
  output logic                  push_room,

  input  logic                  table_request,
  input  logic                  table_template,
  input  logic                  table_write,
  input  logic [7:0]            table_row,
  input  logic [127:0]          table_wdata,
  output logic                  table_grant,
  output logic                  table_finish,
  output logic [127:0]          table_result,

  output logic                  drop_valid,
  output logic [1:0]            drop_slot,
  output logic [2:0]            drop_pos,
  output logic                  drop_copy,

  output logic                  head_valid,
  output logic                  head_more,
  output logic                  loop_message,
  input  logic                  head_pop,
  output logic [9:0]            head_session,
  output logic [31:0]           head_seq,
  output logic [127:0]          head_template,
  output logic [7:0]            head_fee,
  output logic                  head_copy,
  output logic                  more_copy,
  output logic                  loop_copy,
  output logic [1:0]            head_slot,
  output logic [2:0]            head_pos,
  output logic [4:0]            head_tag,

  input  logic [3:0]            start_valid,
  input  logic [3:0][4:0]       start_tag,
  input  logic [3:0]            finish_valid,
  input  logic [3:0][4:0]       finish_tag,
  output logic [7:0]            send_wait,
  output logic [7:0][2:0]       send_pred,
  output logic [7:0]            entry_used,
  output logic [7:0][7:0]       entry_row,
  output logic [7:0][31:0]      entry_number
);

  localparam int REQUEST_WIDTH = 22;
  localparam int RESULT_WIDTH  = 185;

  // request queue, head in entry 0
  logic [3:0]                         request_valid;
  logic [3:0][REQUEST_WIDTH-1:0]      request_entry;
  logic [1:0][REQUEST_WIDTH-1:0]      push_entry;
  logic                               request_pop;
  logic [3:0]                         request_shift_valid;
  logic [3:0][REQUEST_WIDTH-1:0]      request_shift_entry;
  logic [3:0]                         request_take0;
  logic [3:0]                         request_take1;
  logic [7:0]                         request_row;
  logic [7:0]                         request_fee;
  logic                               request_copy;
  logic [2:0]                         request_pos;
  logic [1:0]                         request_slot;

  for (genvar port = 0; port < 2; port++) begin : g_push
    assign push_entry[port] = {push_row[port], push_fee[port], push_copy[port], push_pos[port], push_slot[port]};
  end

  assign {request_row, request_fee, request_copy, request_pos, request_slot} = request_entry[0];

  assign push_room = !request_valid[2];

  assign request_shift_valid = request_pop ? {1'b0, request_valid[3:1]} : request_valid;
  assign request_shift_entry = request_pop ? {request_entry[3], request_entry[3:1]} : request_entry;

  // port 0 is older, so it lands first, and both outcomes of the grant are prepared so that the
  // grant only selects
  logic [3:0] hold_free;
  logic [3:0] pop_free;
  logic [3:0] hold_take0;
  logic [3:0] hold_take1;
  logic [3:0] pop_take0;
  logic [3:0] pop_take1;

  assign hold_free  = ~request_valid & {request_valid[2:0], 1'b1};
  assign pop_free   = ~{1'b0, request_valid[3:1]} & {request_valid[3:1], 1'b1};
  assign hold_take0 = push[0] ? hold_free : 4'b0000;
  assign hold_take1 = !push[1] ? 4'b0000 : push[0] ? {hold_free[2:0], 1'b0} : hold_free;
  assign pop_take0  = push[0] ? pop_free : 4'b0000;
  assign pop_take1  = !push[1] ? 4'b0000 : push[0] ? {pop_free[2:0], 1'b0} : pop_free;

  assign request_take0 = request_pop ? pop_take0 : hold_take0;
  assign request_take1 = request_pop ? pop_take1 : hold_take1;

  always_ff @(posedge clk) begin
    if (clear) begin
      request_valid <= '0;
    end else begin
      request_valid <= request_shift_valid | request_take0 | request_take1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_request
    always_ff @(posedge clk) begin
      if (request_take0[i]) begin
        request_entry[i] <= push_entry[0];
      end else if (request_take1[i]) begin
        request_entry[i] <= push_entry[1];
      end else if (request_pop) begin
        request_entry[i] <= request_shift_entry[i];
      end
    end
  end

  // write-back queue with at most one entry per row, so entries stay in place and drain in any
  // order, and the loop's target entry comes from registered state
  logic [3:0]        queue_valid;
  logic [3:0][7:0]   queue_row;
  logic [3:0][31:0]  queue_value;
  logic              queue_full;
  logic [3:0]        queue_drain;
  logic [3:0]        queue_pop;
  logic [3:0]        queue_first_free;
  logic [3:0]        queue_place;
  logic [7:0]        drain_row;
  logic [31:0]       drain_value;
  logic              writeback;

  assign queue_drain      = queue_valid & ~(queue_valid - 4'd1);
  assign queue_first_free = ~queue_valid & (queue_valid + 4'd1);

  always_comb begin
    drain_row   = '0;
    drain_value = '0;
    for (int i = 0; i < 4; i++) begin
      drain_row   = drain_row | ({8{queue_drain[i]}} & queue_row[i]);
      drain_value = drain_value | ({32{queue_drain[i]}} & queue_value[i]);
    end
  end

  // arbitration
  logic        request_ok;
  logic        credit;
  logic        room_ok;
  logic        grant_table;
  logic        grant_request;
  logic        grant_drain;
  logic        issue_message;
  logic        issue_seq_read;
  logic        issue_seq_write;
  logic        issue_template_read;
  logic        issue_template_write;
  logic        issue_any;
  logic [7:0]  issue_row;

  assign request_ok = request_valid[0] && credit && room_ok;

  // a full queue goes ahead of a table access, because the operation in the loop can still push
  assign grant_table   = !rst && !queue_full && table_request;
  assign grant_request = !rst && !queue_full && !table_request && request_ok;
  assign grant_drain   = (|queue_valid) && (rst || queue_full || (!table_request && !request_ok));

  assign issue_message        = grant_request;
  assign issue_seq_read       = grant_table && !table_template && !table_write;
  assign issue_seq_write      = grant_table && !table_template && table_write;
  assign issue_template_read  = grant_table && table_template && !table_write;
  assign issue_template_write = grant_table && table_template && table_write;
  assign issue_any            = grant_request || grant_table;
  assign issue_row            = grant_table ? table_row : request_row;

  assign request_pop = grant_request;
  assign queue_pop   = grant_drain ? queue_drain : 4'b0000;
  assign table_grant = grant_table;

  // macros
  logic        sequence_ce;
  logic        sequence_we;
  logic [7:0]  sequence_addr;
  logic [31:0] sequence_rdata;
  logic        template_ce;
  logic [127:0] template_rdata;

  assign sequence_ce   = grant_request || (grant_table && !table_template) || grant_drain;
  assign sequence_we   = grant_drain;
  assign sequence_addr = grant_drain ? drain_row : issue_row;
  assign template_ce   = grant_request || (grant_table && table_template);

  erg_sram_256x32 u_sequence (
    .clk   (clk),
    .ce    (sequence_ce),
    .we    (sequence_we),
    .addr  (sequence_addr),
    .wdata (drain_value),
    .rdata (sequence_rdata)
  );

  erg_sram_256x128 u_template (
    .clk   (clk),
    .ce    (template_ce),
    .we    (issue_template_write),
    .addr  (issue_row),
    .wdata (table_wdata),
    .rdata (template_rdata)
  );

  // in-flight compare for both candidates, so that the grant only picks a result
  logic        stage_message;
  logic        stage_seq_read;
  logic        stage_seq_write;
  logic        stage_template_read;
  logic        stage_seq_op;
  logic [7:0]  stage_row;
  logic [7:0]  stage_fee;
  logic        stage_copy;
  logic [2:0]  stage_pos;
  logic [1:0]  stage_slot;
  logic [1:0]  stage_from_loop;
  logic [2:0]  stage_from_sram;
  logic [31:0] stage_queued;
  logic        loop_match_request;
  logic        loop_match_table;
  logic [3:0]  queue_match_request;
  logic [3:0]  queue_match_table;
  logic [31:0] queued_request;
  logic [31:0] queued_table;
  logic        from_loop_next;
  logic        from_sram_next;

  assign stage_seq_op = stage_message || stage_seq_read || stage_seq_write;

  assign loop_match_request = stage_seq_op && stage_row == request_row;
  assign loop_match_table   = stage_seq_op && stage_row == table_row;

  for (genvar i = 0; i < 4; i++) begin : g_match
    assign queue_match_request[i] = queue_valid[i] && queue_row[i] == request_row;
    assign queue_match_table[i]   = queue_valid[i] && queue_row[i] == table_row;
  end

  always_comb begin
    queued_request = '0;
    queued_table   = '0;
    for (int i = 0; i < 4; i++) begin
      queued_request = queued_request | ({32{queue_match_request[i]}} & queue_value[i]);
      queued_table   = queued_table | ({32{queue_match_table[i]}} & queue_value[i]);
    end
  end

  // loop stage
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_message       <= 1'b0;
      stage_seq_read      <= 1'b0;
      stage_seq_write     <= 1'b0;
      stage_template_read <= 1'b0;
    end else begin
      stage_message       <= issue_message;
      stage_seq_read      <= issue_seq_read;
      stage_seq_write     <= issue_seq_write;
      stage_template_read <= issue_template_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      stage_row    <= issue_row;
      stage_fee    <= request_fee;
      stage_copy   <= request_copy;
      stage_pos    <= request_pos;
      stage_slot   <= request_slot;
      stage_queued <= grant_table ? queued_table : queued_request;
    end
  end

  assign from_loop_next = grant_table ? loop_match_table : loop_match_request;
  assign from_sram_next = grant_table ? !loop_match_table && queue_match_table == 4'b0000
                                      : !loop_match_request && queue_match_request == 4'b0000;

  // select copies, two for the halves of the loop and one for the captured word
  for (genvar copy = 0; copy < 2; copy++) begin : g_loop_copy
    (* keep *) always_ff @(posedge clk) begin
      if (issue_any) begin
        stage_from_loop[copy] <= from_loop_next;
      end
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_sram_copy
    (* keep *) always_ff @(posedge clk) begin
      if (issue_any) begin
        stage_from_sram[copy] <= from_sram_next;
      end
    end
  end

  // sequence loop
  logic [31:0]        bypass_value;
  logic [31:0]        selected;
  logic [5:0][30:0]   span;
  logic [31:0]        carry;
  (* keep *) logic    seq_carry31;
  logic [31:0]        incremented;
  logic [31:0]        unchanged;
  logic               session_enabled;
  logic               number_taken;
  logic [31:0]        next_value;
  logic [31:0]        loop_value;

  // the macro word joins at the last select level, since it arrives last, and the tracking
  // entries, results and table reads take their own copy of the word to keep their loads off the carry
  logic [31:0] selected_copy;

  for (genvar i = 0; i < 32; i++) begin : g_select
    assign bypass_value[i]  = stage_from_loop[i / 16] ? loop_value[i] : stage_queued[i];
    assign selected[i]      = stage_from_sram[i / 16] ? sequence_rdata[i] : bypass_value[i];
    assign selected_copy[i] = stage_from_sram[2] ? sequence_rdata[i] : bypass_value[i];
  end

  // carry as a Kogge-Stone prefix with every node kept, because synthesis does not see the macro's
  // late read and otherwise folds the tree into a chain of wide ANDs (span[k][i] covers bits
  // i-2^k+1 to i)
  assign span[0] = selected[30:0];

  for (genvar level = 1; level < 6; level++) begin : g_span
    localparam int STEP = 1 << (level - 1);
    for (genvar i = 0; i < 31; i++) begin : g_bit
      if (level == 5 && i == 30) begin : g_carry31
        assign span[level][i] = seq_carry31;
      end else if (i >= STEP) begin : g_and
        (* keep *) logic node;
        assign node = span[level-1][i] & span[level-1][i-STEP];
        assign span[level][i] = node;
      end else begin : g_pass
        assign span[level][i] = span[level-1][i];
      end
    end
  end

  assign seq_carry31 = span[4][30] & span[4][14];
  assign carry       = {seq_carry31, span[5][29:0], 1'b1};
  assign incremented = selected ^ carry;

  // template byte 14 bit 0
  assign session_enabled = template_rdata[112];

  // a message in the loop while the reset acts takes no number
  assign number_taken = stage_message && session_enabled && !rst;

  // the enable is the last select, so the late template read skips the carry, and the reset is
  // left out because a word formed during the reset is neither queued nor read back from the loop
  logic [3:0] stage_take;
  logic [3:0] take_select;

  for (genvar copy = 0; copy < 4; copy++) begin : g_take_copy
    (* keep *) always_ff @(posedge clk) begin
      if (clear) begin
        stage_take[copy] <= 1'b0;
      end else begin
        stage_take[copy] <= issue_message;
      end
    end
  end

  assign take_select = stage_take & {4{session_enabled}};
  assign unchanged   = stage_seq_write ? table_wdata[31:0] : selected;

  for (genvar i = 0; i < 32; i++) begin : g_next
    assign next_value[i] = take_select[i / 8] ? incremented[i] : unchanged[i];
  end

  always_ff @(posedge clk) begin
    loop_value <= next_value;
  end

  assign writeback = stage_seq_write || number_taken;

  // write-back queue update, coalescing on the row
  logic [3:0] row_hit;
  logic [3:0] queue_target;
  logic [3:0] queue_capture;

  for (genvar i = 0; i < 4; i++) begin : g_queue_hit
    assign row_hit[i] = queue_valid[i] && queue_row[i] == stage_row;
  end

  // a full queue drains in this cycle, so the entry being drained takes the new row
  assign queue_target = (|row_hit) ? row_hit : queue_full ? queue_drain : queue_first_free;

  // every sequence operation writes its word to the target entry and only the valid bit waits for
  // the enable, since a drop or a read rewrites the word the entry holds or fills a free one
  assign queue_capture = (stage_seq_read || stage_seq_write || (stage_message && !rst)) ? queue_target : 4'b0000;
  assign queue_place   = writeback ? queue_target : 4'b0000;

  // an entry drained and updated in one cycle stays valid with the new word
  logic [3:0] queue_valid_next;

  assign queue_valid_next = (queue_valid & ~queue_pop) | queue_place;

  // the full flag is registered beside the valid bits, to keep it out of the grant's depth
  always_ff @(posedge clk) begin
    if (clear) begin
      queue_valid <= '0;
      queue_full  <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_full  <= &queue_valid_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_capture[i]) begin
        queue_row[i]   <= stage_row;
        queue_value[i] <= next_value;
      end
    end
  end

  // table results
  assign table_finish = stage_seq_read || stage_seq_write || stage_template_read || issue_template_write;
  assign table_result = ({128{stage_seq_read}} & {96'd0, selected_copy})
                      | ({128{stage_template_read}} & template_rdata);

  // disabled session drop
  always_ff @(posedge clk) begin
    if (clear) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= stage_message && !session_enabled && !rst;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_message) begin
      drop_slot <= stage_slot;
      drop_pos  <= stage_pos;
      drop_copy <= stage_copy;
    end
  end

  // tracking entries
  logic [7:0]      entry_free;
  logic [7:0]      entry_first_free;
  logic [3:0]      free_count;
  logic [2:0]      entry_index;
  logic [7:0]      entry_take;
  logic [7:0]      entry_started;
  logic [7:0]      entry_last;
  logic [7:0][2:0] entry_pred;
  logic [7:0]      entry_wait;
  logic [7:0]      start_hit;
  logic [7:0]      finish_hit;
  logic [7:0]      entry_same;
  logic [2:0]      same_index;
  logic            same_waiting;

  assign entry_free       = ~entry_used;
  assign entry_first_free = entry_free & ~(entry_free - 8'd1);

  always_comb begin
    free_count = '0;
    for (int i = 0; i < 8; i++) begin
      free_count = free_count + 4'(entry_free[i]);
    end
  end

  always_comb begin
    entry_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (entry_first_free[i]) begin
        entry_index = 3'(i);
      end
    end
  end

  // credit for a grant in the next cycle, from the entries free now less the message in the loop
  // and the one granted now, without this cycle's finishes
  always_ff @(posedge clk) begin
    if (clear) begin
      credit <= 1'b1;
    end else if (issue_message) begin
      credit <= free_count > 4'(stage_message) + 4'd1;
    end else begin
      credit <= free_count > 4'(stage_message);
    end
  end

  always_comb begin
    start_hit  = '0;
    finish_hit = '0;
    for (int port = 0; port < 4; port++) begin
      for (int i = 0; i < 8; i++) begin
        if (start_valid[port] && start_tag[port] == {BANK, 3'(i)}) begin
          start_hit[i] = 1'b1;
        end
        if (finish_valid[port] && finish_tag[port] == {BANK, 3'(i)}) begin
          finish_hit[i] = 1'b1;
        end
      end
    end
  end

  assign entry_take = number_taken ? entry_first_free : 8'h00;

  // the session's newest message, which the message in the loop follows
  for (genvar i = 0; i < 8; i++) begin : g_same
    assign entry_same[i] = entry_used[i] && entry_last[i] && entry_row[i] == stage_row;
  end

  always_comb begin
    same_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (entry_same[i]) begin
        same_index = 3'(i);
      end
    end
  end

  assign same_waiting = |(entry_same & ~entry_started & ~start_hit & ~finish_hit);

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_used    <= '0;
      entry_started <= '0;
      entry_last    <= '0;
      entry_wait    <= '0;
    end else begin
      entry_used    <= entry_take | (entry_used & ~finish_hit);
      entry_started <= ~entry_take & (entry_started | start_hit);
      entry_last    <= entry_take | (entry_last & ~(number_taken ? entry_same : 8'h00));
      for (int i = 0; i < 8; i++) begin
        if (entry_take[i]) begin
          entry_wait[i] <= same_waiting;
        end else if (start_hit[entry_pred[i]]) begin
          entry_wait[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (entry_take[i]) begin
        entry_pred[i] <= same_index;
      end
    end
  end

  // the message whose first beat must leave a port before this one's
  assign send_wait = entry_wait;
  assign send_pred = entry_pred;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    erg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_take[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]  row;
    logic [31:0] number;

    always_ff @(posedge entry_clk) begin
      row    <= stage_row;
      number <= selected_copy;
    end

    assign entry_row[i]    = row;
    assign entry_number[i] = number;
  end

  // result queue toward dispatch
  logic [1:0]                    result_valid;
  logic                          result_write;
  logic                          result_read;
  logic [1:0][RESULT_WIDTH-1:0]  result_entry;
  logic [RESULT_WIDTH-1:0]       result_next;
  logic [1:0]                    result_take;
  logic [7:0]                    head_row;
  logic [2:0]                    head_entry;

  // room for a result, counting the message in the loop, registered from the next state
  logic [1:0] result_valid_next;

  assign result_valid_next[0] = result_take[0] || (result_valid[0] && !(head_pop && !result_read));
  assign result_valid_next[1] = result_take[1] || (result_valid[1] && !(head_pop && result_read));

  assign result_next = {selected_copy, template_rdata, stage_row, stage_fee, stage_copy, stage_pos, stage_slot, entry_index};
  assign result_take = {number_taken && result_write, number_taken && !result_write};

  always_ff @(posedge clk) begin
    if (clear) begin
      result_valid <= '0;
      result_write <= 1'b0;
      result_read  <= 1'b0;
      room_ok      <= 1'b1;
    end else begin
      result_valid <= result_valid_next;
      result_write <= result_write ^ number_taken;
      result_read  <= result_read ^ head_pop;
      room_ok      <= !(&result_valid_next) && !((|result_valid_next) && issue_message);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_result
    logic result_clk;

    erg_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_take[i]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [RESULT_WIDTH-1:0] entry;

    always_ff @(posedge result_clk) begin
      entry <= result_next;
    end

    assign result_entry[i] = entry;
  end

  // read pointer copies for the head select, one for every 64 bits
  localparam int READ_COPIES = (RESULT_WIDTH + 63) / 64;

  logic [READ_COPIES-1:0]  read_select;
  logic [RESULT_WIDTH-1:0] head_entry_bits;

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_read_copy
    (* keep *) always_ff @(posedge clk) begin
      if (clear) begin
        read_select[copy] <= 1'b0;
      end else begin
        read_select[copy] <= result_read ^ head_pop;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RESULT_WIDTH; i++) begin
      head_entry_bits[i] = read_select[i / 64] ? result_entry[1][i] : result_entry[0][i];
    end
  end

  // the kind of the entry behind the head and of the message in the loop stage, from which dispatch
  // knows whether the bank's next head is a report; bit 8 of an entry is its copy flag
  assign more_copy = read_select[0] ? result_entry[0][8] : result_entry[1][8];
  assign loop_copy = stage_copy;

  assign head_valid   = |result_valid;
  assign head_more    = &result_valid;
  assign loop_message = stage_message;
  assign {head_seq, head_template, head_row, head_fee, head_copy, head_pos, head_slot, head_entry} = head_entry_bits;
  assign head_session = {head_row, BANK};
  assign head_tag     = {BANK, head_entry};

endmodule
