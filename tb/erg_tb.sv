`timescale 1ns/1ps

module erg_tb;

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h01;
  localparam logic [7:0] ADDR_COMMAND        = 8'h02;
  localparam logic [7:0] ADDR_TABLE_INDEX    = 8'h04;
  localparam logic [7:0] ADDR_TABLE_COMMAND  = 8'h05;
  localparam logic [7:0] ADDR_TABLE_DATA0    = 8'h08;
  localparam logic [7:0] ADDR_EVENT_COUNT    = 8'h10;
  localparam logic [7:0] ADDR_MESSAGE_COUNT  = 8'h11;
  localparam logic [7:0] ADDR_DROP_COUNT     = 8'h12;
  localparam logic [7:0] ADDR_FRAMING_COUNT  = 8'h13;
  localparam logic [7:0] ADDR_LOST_COUNT     = 8'h20;
  localparam logic [7:0] ADDR_LOST_INDEX     = 8'h21;
  localparam logic [7:0] ADDR_LOST_SESSION   = 8'h22;
  localparam logic [7:0] ADDR_LOST_SEQUENCE  = 8'h23;
  localparam logic [31:0] ID_VALUE           = 32'h45524701;

  localparam int TABLE_SEQUENCE     = 0;
  localparam int TABLE_TEMPLATE     = 1;
  localparam int TABLE_SUBSCRIPTION = 2;
  localparam int TABLE_FEE          = 3;

  localparam int EVENT_RING = 32768;
  localparam int CHAINED_RANDOM_EVENTS = 20000;
  localparam int NO_DEADLINE = 32'h7fffffff;

  localparam logic [127:0] TEMPLATE_MASK     = ~(128'hfe << 112);
  localparam logic [63:0]  SUBSCRIPTION_MASK = 64'hffff_ffff_83ff_83ff;

  // run options
  real   period_ns = 0.888;
  string test = "workload";
  int    seed = 1;
  int    lanes = 4;
  real   watchdog_ns = 3000000.0;

  // clocks
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever #(half) clk_core = ~clk_core;
  end

  // the odd start offset makes clk_reg slide through every phase of clk_core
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
  logic [3:0]   eg_ready = '0;
  logic [3:0]   eg_first;
  logic [3:0]   eg_last;
  logic [9:0]   eg_session [4];
  logic [255:0] eg_data [4];
  logic [287:0] feed_in = '0;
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
    .feed_in     (feed_in),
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

  // port drive
  // Every input is written by a process of this module and never from a task of the class below.
  // A write made in a class task is not seen when the simulator orders the netlist logic behind
  // the port, and in the layout netlist such a write reached a flop one clock edge late.
  bit          core_reset_level = 1'b0;
  bit          reg_reset_level = 1'b0;
  logic        drive_req = 1'b0;
  logic        drive_write = 1'b0;
  logic [7:0]  drive_addr = '0;
  logic [31:0] drive_wdata = '0;
  event        core_reset_change;
  event        reg_reset_change;
  event        request_change;

  always @(core_reset_change) rst_core_n = core_reset_level;

  always @(reg_reset_change) begin
    rst_reg_n = reg_reset_level;
    if (!reg_reset_level) begin
      drive_req = 1'b0;
      reg_req = 1'b0;
    end
  end

  always @(request_change) begin
    reg_req <= drive_req;
    reg_write <= drive_write;
    reg_addr <= drive_addr;
    reg_wdata <= drive_wdata;
  end

  // failures
  int     errors = 0;
  longint cycle = 0;
  longint reg_cycle = 0;

  function automatic void fail(string reason);
    if (errors >= 20) return;
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, reason);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  initial begin
    #(watchdog_ns);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // random values
  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [511:0] random512();
    return {random256(), random256()};
  endfunction

  function automatic real random_fraction();
    return 0.1 + 0.8 * real'($urandom_range(999)) / 1000.0;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // table copies kept by the bench
  logic [127:0] table_template [1024];
  logic [63:0]  table_subscription [256];
  logic [63:0]  table_fee [256];
  logic [31:0]  next_seq [1024];
  bit           session_loaded [1024] = '{default: 0};
  bit           firm_loaded [256] = '{default: 0};

  function automatic bit session_enabled(logic [9:0] session);
    return table_template[session][112];
  endfunction

  function automatic logic [31:0] following(logic [31:0] seq);
    return seq + 1;
  endfunction

  // message format
  function automatic int compid_length(logic [127:0] template_word, int base);
    int length = 7;
    for (int k = 6; k >= 0; k--) begin
      if (template_word[8*(base+k) +: 8] == 8'h00) length = k;
    end
    return (length == 0) ? 1 : length;
  endfunction

  function automatic logic [767:0] build_message(logic [127:0] template_word, logic [31:0] seq,
                                                 logic [7:0] fee, bit sell, bit copy, logic [511:0] body);
    logic [7:0]   bytes [96];
    logic [767:0] packed_bytes;
    logic [7:0]   sum;
    int           s_len;
    int           t_len;
    s_len = compid_length(template_word, 0);
    t_len = compid_length(template_word, 7);
    foreach (bytes[k]) bytes[k] = 8'h00;
    bytes[0] = "F";
    bytes[1] = "I";
    bytes[2] = "X";
    bytes[3] = "T";
    bytes[4] = ".";
    bytes[5] = "1";
    bytes[6] = ".";
    bytes[7] = "1";
    bytes[8] = 8'(72 + s_len + t_len);
    bytes[9] = 8'h38;
    bytes[10] = seq[31:24];
    bytes[11] = seq[23:16];
    bytes[12] = seq[15:8];
    bytes[13] = seq[7:0];
    bytes[14] = fee;
    bytes[15] = sell ? 8'h32 : 8'h31;
    bytes[16] = {copy, 3'(s_len), 1'b0, 3'(t_len)};
    for (int k = 0; k < s_len; k++) bytes[17 + k] = template_word[8*k +: 8];
    for (int k = 0; k < t_len; k++) bytes[17 + s_len + k] = template_word[8*(7 + k) +: 8];
    for (int k = 0; k < 64; k++) bytes[17 + s_len + t_len + k] = body[8*k +: 8];
    sum = 8'h00;
    for (int k = 0; k <= 80 + s_len + t_len; k++) sum = sum + bytes[k];
    bytes[81 + s_len + t_len] = sum;
    for (int k = 0; k < 96; k++) packed_bytes[8*k +: 8] = bytes[k];
    return packed_bytes;
  endfunction

  function automatic string beat_difference(logic [255:0] expected, logic [255:0] actual);
    string text = "";
    int shown = 0;
    for (int k = 0; k < 32; k++) begin
      if (expected[8*k +: 8] !== actual[8*k +: 8] && shown < 6) begin
        text = {text, $sformatf(" byte %0d expected %02h actual %02h;", k, expected[8*k +: 8], actual[8*k +: 8])};
        shown++;
      end
    end
    return {text, $sformatf(" expected beat %064h actual beat %064h", expected, actual)};
  endfunction

  // expected messages
  typedef struct packed {
    logic [31:0]  event_id;
    logic [2:0]   position;
    logic [9:0]   session;
    logic         copy;
    logic         sell;
    logic [7:0]   firm;
    logic [2:0]   class_code;
    logic [7:0]   fee;
    logic [127:0] template_word;
    logic [1:0]   need;
  } message_t;

  // need: 0 always sent, 1 only if the event used the old subscription word, 2 only with the new one
  message_t pend [1024][$];
  message_t held [1024][$];
  int       held_sessions [$];
  int       pend_total = 0;
  int       alternative_extra = 0;

  logic [511:0] event_body [EVENT_RING];
  longint       event_descriptor_cycle [EVENT_RING];
  int           event_first_report [EVENT_RING];
  int           event_sent [EVENT_RING];
  int           event_latency [EVENT_RING];
  int           event_after_previous [EVENT_RING];
  bit           event_conflict_free [EVENT_RING];
  int           event_fee_choice [EVENT_RING][2];
  int           event_sub_choice [EVENT_RING][2];
  int           event_sub_count [EVENT_RING][2][2];
  int unsigned  next_event = 0;
  int unsigned  event_mark = 0;

  // counters as the registers should show them
  int unsigned count_events = 0;
  int unsigned count_messages = 0;
  int unsigned count_drops = 0;
  int unsigned count_framing = 0;
  int unsigned delivered_total = 0;
  bit          status_framing = 1'b0;
  bit          status_core_reset = 1'b0;
  bit          status_core_reset_known = 1'b0;
  bit          lost_record_clear = 1'b0;
  int          lost_reported = 0;
  int          lost_cut = 0;
  int          core_resets = 0;

  // table writes in flight with traffic
  bit          seq_window [1024] = '{default: 0};
  logic [31:0] seq_window_value [1024];
  int unsigned seq_window_deadline [1024];
  bit          template_window [1024] = '{default: 0};
  logic [127:0] template_window_value [1024];
  int unsigned template_window_deadline [1024];
  bit          template_window_taken [1024] = '{default: 0};
  bit          fee_window [256] = '{default: 0};
  logic [63:0] fee_window_value [256];
  int unsigned fee_window_deadline [256];
  int          fee_window_last_old [256];
  int          fee_window_first_new [256];
  bit          sub_window [256] = '{default: 0};
  bit          sub_window_acked [256] = '{default: 0};
  logic [63:0] sub_window_old [256];
  logic [63:0] sub_window_new [256];
  int          sub_window_last_old [256];
  int          sub_window_first_new [256];
  int          open_seq_windows [$];
  int          open_template_windows [$];
  int          open_fee_windows [$];
  int          open_sub_windows [$];

  // A directed case may change a session's enable while its only messages in flight already have
  // their numbers, because those keep them whatever the write.
  bit          in_flight_numbered = 1'b0;

  // messages that met an open table write, by the entry they carried
  int     window_old = 0;
  int     window_new = 0;

  // reference-model comparison
  bit           model_compare = 1'b0;
  logic [767:0] model_pend [1024][$];
  int           model_pend_total = 0;

  // egress port state
  longint       session_started [1024] = '{default: -1000000};
  bit           port_busy [4] = '{default: 0};
  bit           port_unexpected [4] = '{default: 0};
  int           port_beat [4] = '{default: 0};
  message_t     port_message [4];
  logic [767:0] port_bytes [4];
  logic [767:0] port_actual [4];
  logic [31:0]  port_seq [4];
  bit           port_hold [4] = '{default: 0};
  logic [255:0] hold_data [4];
  logic [9:0]   hold_session [4];
  logic         hold_first [4];
  logic         hold_last [4];
  longint       port_shown [4];
  logic [767:0] port_model [4];
  bit           port_model_valid [4] = '{default: 0};
  bit           freeze_on_first = 1'b0;
  bit           frozen = 1'b0;

  function automatic int ring(int unsigned event_id);
    return int'(event_id % EVENT_RING);
  endfunction

  function automatic int outstanding();
    int busy = 0;
    for (int p = 0; p < 4; p++) busy += port_busy[p] ? 1 : 0;
    return pend_total - alternative_extra + busy;
  endfunction

  function automatic void add_message(int unsigned event_id, int position, logic [9:0] session, bit sell,
                                      bit copy, logic [7:0] firm, logic [2:0] class_code, int need,
                                      ref int bank_count [4]);
    message_t message;
    int r = ring(event_id);
    bank_count[session[1:0]]++;
    if (!session_loaded[session]) begin
      fail($sformatf("bench: event %0d sends to session 0x%03h, which was never loaded", event_id, session));
      return;
    end
    if (!session_enabled(session)) begin
      if (need == 0) count_drops++;
      return;
    end
    message.event_id = event_id;
    message.position = 3'(position);
    message.session = session;
    message.copy = copy;
    message.sell = sell;
    message.firm = firm;
    message.class_code = class_code;
    message.fee = table_fee[firm][8*class_code +: 8];
    message.template_word = table_template[session];
    message.need = 2'(need);
    pend[session].push_back(message);
    pend_total++;
    if (need == 0) event_sent[r]++;
    if (need != 0) begin
      event_sub_count[r][sell][need - 1]++;
      if (need == 2) alternative_extra++;
    end
    if (!copy && event_first_report[r] < 0) event_first_report[r] = position;
  endfunction

  function automatic void event_taken(logic [255:0] descriptor, logic [511:0] body, longint descriptor_cycle);
    int unsigned event_id = next_event;
    int          r = ring(event_id);
    logic [9:0]  session [2];
    logic [7:0]  firm [2];
    logic [2:0]  class_code;
    int          bank_count [4];
    int          position;
    next_event++;
    count_events++;
    session[0] = descriptor[9:0];
    firm[0] = descriptor[23:16];
    session[1] = descriptor[41:32];
    firm[1] = descriptor[55:48];
    class_code = descriptor[66:64];
    event_body[r] = body;
    event_descriptor_cycle[r] = descriptor_cycle;
    event_first_report[r] = -1;
    event_sent[r] = 0;
    event_latency[r] = -1;
    event_after_previous[r] = -1;
    for (int side = 0; side < 2; side++) begin
      event_fee_choice[r][side] = -1;
      event_sub_choice[r][side] = -1;
      event_sub_count[r][side][0] = 0;
      event_sub_count[r][side][1] = 0;
      if (!firm_loaded[firm[side]]) fail($sformatf("bench: event %0d names firm 0x%02h, which was never loaded", event_id, firm[side]));
    end
    foreach (bank_count[b]) bank_count[b] = 0;
    add_message(event_id, 0, session[0], 1'b0, 1'b0, firm[0], class_code, 0, bank_count);
    add_message(event_id, 1, session[1], 1'b1, 1'b0, firm[1], class_code, 0, bank_count);
    position = 2;
    for (int side = 0; side < 2; side++) begin
      logic [63:0] word_new = table_subscription[firm[side]];
      if (sub_window[firm[side]] && !sub_window_acked[firm[side]]) begin
        logic [63:0] word_old = sub_window_old[firm[side]];
        word_new = sub_window_new[firm[side]];
        for (int entry = 0; entry < 2; entry++) begin
          logic        valid_old = word_old[16*entry + 15];
          logic        valid_new = word_new[16*entry + 15];
          logic [9:0]  target_old = word_old[16*entry +: 10];
          logic [9:0]  target_new = word_new[16*entry +: 10];
          if (valid_old && valid_new && target_old == target_new) begin
            add_message(event_id, position, target_old, side[0], 1'b1, firm[side], class_code, 0, bank_count);
          end else begin
            if (valid_old) add_message(event_id, position, target_old, side[0], 1'b1, firm[side], class_code, 1, bank_count);
            if (valid_new) add_message(event_id, position, target_new, side[0], 1'b1, firm[side], class_code, 2, bank_count);
          end
          position++;
        end
      end else begin
        for (int entry = 0; entry < 2; entry++) begin
          if (word_new[16*entry + 15]) begin
            add_message(event_id, position, word_new[16*entry +: 10], side[0], 1'b1, firm[side], class_code, 0, bank_count);
            position++;
          end
        end
      end
    end
    event_conflict_free[r] = bank_count[0] < 3 && bank_count[1] < 3 && bank_count[2] < 3 && bank_count[3] < 3;
  endfunction

  // ingress framing as the block must see it
  int           frame_count = 0;
  bit           frame_skip = 1'b0;
  logic [255:0] frame_descriptor;
  logic [255:0] frame_body0;
  longint       frame_descriptor_cycle;
  longint       ingress_beats = 0;

  function automatic void framing_error();
    count_framing++;
    status_framing = 1'b1;
  endfunction

  function automatic void ingress_beat(logic [255:0] data, logic last);
    ingress_beats++;
    if (frame_skip) begin
      if (last) frame_skip = 1'b0;
      return;
    end
    case (frame_count)
      0: begin
        frame_descriptor = data;
        frame_descriptor_cycle = cycle;
      end
      1: frame_body0 = data;
      default: ;
    endcase
    frame_count++;
    if (last) begin
      if (frame_count == 3) event_taken(frame_descriptor, {data, frame_body0}, frame_descriptor_cycle);
      else framing_error();
      frame_count = 0;
    end else if (frame_count == 3) begin
      framing_error();
      frame_count = 0;
      frame_skip = 1'b1;
    end
  endfunction

  // reset state seen by the monitors
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  reg_low_edges = 0;
  int  reg_high_edges = 0;
  bit  started = 1'b0;
  bit  in_ready_seen = 1'b0;
  longint core_release_reg_cycle = 0;
  realtime reg_release_time = 0.0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
    event_mark <= next_event;
    if (!rst_reg_n) begin
      reg_low_edges <= reg_low_edges + 1;
      reg_high_edges <= 0;
    end else begin
      reg_high_edges <= reg_high_edges + 1;
      reg_low_edges <= 0;
    end
  end

  // core reset rules at the ports
  always @(posedge clk_core) begin
    if (!rst_core_n && core_low_edges >= 2 && in_ready) fail("in_ready is high at the third edge of a core reset");
    if (!rst_core_n && core_low_edges >= 3 && eg_valid != 4'b0000) begin
      fail($sformatf("eg_valid is %b more than 3 cycles into a core reset", eg_valid));
    end
    if (started && rst_core_n) begin
      if (core_high_edges == 0) in_ready_seen = 1'b0;
      if (in_ready) in_ready_seen = 1'b1;
      if (core_high_edges == 8 && !in_ready_seen) fail("in_ready did not rise within 8 cycles of the core reset ending");
    end
  end

  // ingress monitor
  always @(posedge clk_core) begin
    if (started && rst_core_n && in_valid && in_ready) ingress_beat(in_data, in_last);
  end

  // feed pass-through
  logic [287:0] feed_history [2];

  always @(posedge clk_core) begin
    if (cycle >= 3 && feed_out !== feed_history[1]) begin
      fail($sformatf("feed_out %072h, expected feed_in of two edges earlier %072h", feed_out, feed_history[1]));
    end
    feed_history[1] = feed_history[0];
    feed_history[0] = feed_in;
    feed_in <= {random256(), 32'($urandom())};
  end

  function automatic bit entry_void(message_t message);
    int choice;
    if (message.need == 0) return 1'b0;
    choice = event_sub_choice[ring(message.event_id)][message.sell];
    return choice >= 0 && choice != message.need - 1;
  endfunction

  function automatic void resolve_sub(message_t message, int choice);
    int r = ring(message.event_id);
    int side = message.sell;
    int old_count = event_sub_count[r][side][0];
    int new_count = event_sub_count[r][side][1];
    int event_number = int'(message.event_id);
    event_sub_choice[r][side] = choice;
    if (choice == 0) begin
      pend_total -= new_count;
      alternative_extra -= new_count;
      if (sub_window_first_new[message.firm] >= 0 && event_number > sub_window_first_new[message.firm]) begin
        fail($sformatf("firm 0x%02h: event %0d used the old subscription word after event %0d used the new one",
                       message.firm, event_number, sub_window_first_new[message.firm]));
      end
      if (event_number > sub_window_last_old[message.firm]) sub_window_last_old[message.firm] = event_number;
    end else begin
      pend_total -= old_count;
      alternative_extra -= new_count;
      if (event_number < sub_window_last_old[message.firm]) begin
        fail($sformatf("firm 0x%02h: event %0d used the new subscription word before event %0d used the old one",
                       message.firm, event_number, sub_window_last_old[message.firm]));
      end
      if (sub_window_first_new[message.firm] < 0 || event_number < sub_window_first_new[message.firm]) begin
        sub_window_first_new[message.firm] = event_number;
      end
    end
  endfunction

  // options of the entry under test, old and new where a table write is open
  logic [31:0]  option_seq [2];
  logic [127:0] option_template [2];
  logic [7:0]   option_fee [2];
  int           option_seq_count;
  int           option_template_count;
  int           option_fee_count;
  bit           option_seq_new;
  bit           option_template_new;
  bit           option_fee_new;
  int           chosen_seq;
  int           chosen_template;
  int           chosen_fee;
  logic [767:0] chosen_bytes;

  function automatic bit match_first_beat(message_t message, logic [9:0] session, logic [255:0] data);
    int           r = ring(message.event_id);
    bit           matched = 1'b0;
    logic [767:0] candidate;
    option_seq_count = 0;
    option_template_count = 0;
    option_fee_count = 0;

    // sequence number, old numbering or a table write
    option_seq_new = 1'b0;
    if (!(seq_window[session] && message.event_id >= seq_window_deadline[session])) begin
      option_seq[option_seq_count++] = next_seq[session];
    end
    if (seq_window[session]) begin
      option_seq[option_seq_count++] = seq_window_value[session];
      option_seq_new = 1'b1;
    end

    // template, old or new
    option_template_new = 1'b0;
    if (!(template_window[session] && (message.event_id >= template_window_deadline[session] || template_window_taken[session]))) begin
      option_template[option_template_count++] = message.template_word;
    end
    if (template_window[session]) begin
      option_template[option_template_count++] = template_window_value[session];
      option_template_new = 1'b1;
    end

    // fee code, old or new, one choice per event and side
    option_fee_new = 1'b0;
    if (fee_window[message.firm]) begin
      int choice = event_fee_choice[r][message.sell];
      if (choice != 1 && message.event_id < fee_window_deadline[message.firm]) option_fee[option_fee_count++] = message.fee;
      if (choice != 0) begin
        option_fee[option_fee_count++] = fee_window_value[message.firm][8*message.class_code +: 8];
        option_fee_new = 1'b1;
      end
    end else begin
      option_fee[option_fee_count++] = message.fee;
    end

    chosen_seq = 0;
    chosen_template = 0;
    chosen_fee = 0;
    for (int i = 0; i < option_seq_count && !matched; i++) begin
      for (int j = 0; j < option_template_count && !matched; j++) begin
        for (int k = 0; k < option_fee_count && !matched; k++) begin
          candidate = build_message(option_template[j], option_seq[i], option_fee[k], message.sell, message.copy,
                                    event_body[r]);
          if ((i == 0 && j == 0 && k == 0) || candidate[255:0] === data) chosen_bytes = candidate;
          if (candidate[255:0] === data) begin
            matched = 1'b1;
            chosen_seq = i;
            chosen_template = j;
            chosen_fee = k;
          end
        end
      end
    end
    return matched;
  endfunction

  function automatic void start_message(int p, logic [9:0] session, logic [255:0] data);
    message_t message;
    int       pick = -1;
    int       first_open = -1;
    int       r;

    // an entry that waits on an undecided subscription word is taken only if its first beat matches
    for (int i = 0; i < pend[session].size(); i++) begin
      message_t entry = pend[session][i];
      if (entry_void(entry)) continue;
      if (entry.need != 0 && event_sub_choice[ring(entry.event_id)][entry.sell] < 0) begin
        if (match_first_beat(entry, session, data)) begin
          pick = i;
          break;
        end
        if (first_open < 0) first_open = i;
        continue;
      end
      pick = i;
      break;
    end
    if (pick < 0) pick = first_open;
    port_busy[p] = 1'b1;
    port_beat[p] = 0;
    if (pick < 0) begin
      fail($sformatf("port %0d: message for session 0x%03h that the bench does not expect; first beat %064h", p, session, data));
      port_unexpected[p] = 1'b1;
      port_message[p].session = session;
      return;
    end
    for (int i = 0; i < pick; i++) begin
      message_t entry = pend[session][i];
      if (!entry_void(entry) && entry.need != 0) begin
        resolve_sub(entry, 2 - entry.need);
        if (entry.need == 1) window_new++;
        else window_old++;
      end
    end
    message = pend[session][pick];
    for (int i = 0; i <= pick; i++) void'(pend[session].pop_front());
    port_unexpected[p] = 1'b0;
    pend_total--;
    r = ring(message.event_id);
    if (message.need != 0 && event_sub_choice[r][message.sell] < 0) begin
      resolve_sub(message, message.need - 1);
      if (message.need == 2) window_new++;
      else window_old++;
    end

    void'(match_first_beat(message, session, data));
    port_bytes[p] = chosen_bytes;
    port_message[p] = message;
    port_seq[p] = option_seq[chosen_seq];

    if (option_seq_count == 2 && option_seq[0] != option_seq[1]) begin
      if (chosen_seq == 1) window_new++;
      else window_old++;
    end
    if (option_template_count == 2 && option_template[0] != option_template[1]) begin
      if (chosen_template == 1) window_new++;
      else window_old++;
    end
    if (option_fee_count == 2 && option_fee[0] != option_fee[1]) begin
      if (chosen_fee == 1) window_new++;
      else window_old++;
    end
    if (option_seq_new && chosen_seq == option_seq_count - 1 && (option_seq_count == 1 || option_seq[0] != option_seq[1])) begin
      next_seq[session] = following(seq_window_value[session]);
      seq_window[session] = 1'b0;
    end else begin
      next_seq[session] = following(option_seq[chosen_seq]);
    end
    if (option_template_new && chosen_template == option_template_count - 1 &&
        (option_template_count == 1 || option_template[0] != option_template[1])) begin
      template_window_taken[session] = 1'b1;
    end
    if (fee_window[message.firm] && (option_fee_count == 1 || option_fee[0] != option_fee[1])) begin
      int choice = (option_fee_new && chosen_fee == option_fee_count - 1) ? 1 : 0;
      int event_number = int'(message.event_id);
      event_fee_choice[r][message.sell] = choice;
      if (choice == 0) begin
        if (fee_window_first_new[message.firm] >= 0 && event_number > fee_window_first_new[message.firm]) begin
          fail($sformatf("firm 0x%02h: event %0d used the old fee word after event %0d used the new one",
                         message.firm, event_number, fee_window_first_new[message.firm]));
        end
        if (event_number > fee_window_last_old[message.firm]) fee_window_last_old[message.firm] = event_number;
      end else begin
        if (event_number < fee_window_last_old[message.firm]) begin
          fail($sformatf("firm 0x%02h: event %0d used the new fee word before event %0d used the old one",
                         message.firm, event_number, fee_window_last_old[message.firm]));
        end
        if (fee_window_first_new[message.firm] < 0 || event_number < fee_window_first_new[message.firm]) begin
          fee_window_first_new[message.firm] = event_number;
        end
      end
    end

    if (event_first_report[r] == int'(message.position) && !message.copy) begin
      event_latency[r] = int'(port_shown[p] - 1 - event_descriptor_cycle[r]);
      event_after_previous[r] = int'(port_shown[p] - session_started[session]);
    end
  endfunction

  function automatic void egress_beat(int p);
    int beat;
    if (eg_first[p]) begin
      if (port_busy[p]) begin
        fail($sformatf("port %0d: first beat of session 0x%03h inside a message of session 0x%03h after %0d beats",
                       p, eg_session[p], port_message[p].session, port_beat[p]));
      end
      start_message(p, eg_session[p], eg_data[p]);
      if (model_compare && !port_unexpected[p]) model_start(p);
    end else if (!port_busy[p]) begin
      fail($sformatf("port %0d: beat without a first beat, session 0x%03h", p, eg_session[p]));
      return;
    end
    beat = port_beat[p];
    port_actual[p][256*beat +: 256] = eg_data[p];
    if (eg_session[p] !== port_message[p].session) begin
      fail($sformatf("port %0d: beat %0d names session 0x%03h inside a message of session 0x%03h",
                     p, beat, eg_session[p], port_message[p].session));
    end
    if (eg_last[p] !== (beat == 2)) fail($sformatf("port %0d: eg_last is %b on beat %0d", p, eg_last[p], beat));
    if (!port_unexpected[p] && eg_data[p] !== port_bytes[p][256*beat +: 256]) begin
      fail($sformatf("port %0d: session 0x%03h event %0d MsgSeqNum 0x%08h beat %0d:%s", p, port_message[p].session,
                     port_message[p].event_id, port_seq[p], beat, beat_difference(port_bytes[p][256*beat +: 256], eg_data[p])));
    end
    if (beat == 2 || eg_last[p]) begin
      port_busy[p] = 1'b0;
      delivered_total++;
      if (rst_core_n) count_messages++;
      if (model_compare && !port_unexpected[p]) model_check(p);
    end else begin
      port_beat[p] = beat + 1;
    end
  endfunction

  // the reference model lists each session's messages in number order, which is also their start order
  function automatic void model_start(int p);
    logic [9:0] session = port_message[p].session;
    port_model_valid[p] = model_pend[session].size() > 0;
    if (!port_model_valid[p]) begin
      fail($sformatf("port %0d: session 0x%03h message that the reference model does not list", p, session));
      return;
    end
    port_model[p] = model_pend[session].pop_front();
    model_pend_total--;
  endfunction

  function automatic void model_check(int p);
    if (!port_model_valid[p] || port_model[p] === port_actual[p]) return;
    for (int beat = 0; beat < 3; beat++) begin
      if (port_model[p][256*beat +: 256] !== port_actual[p][256*beat +: 256]) begin
        fail($sformatf("port %0d: session 0x%03h differs from the reference model in beat %0d:%s", p, port_message[p].session,
                       beat, beat_difference(port_model[p][256*beat +: 256], port_actual[p][256*beat +: 256])));
      end
    end
  endfunction

  // first beats of one session as the ports show them, with the number read from the beat
  typedef struct packed {
    logic [2:0]  port;
    longint      shown;
    longint      transfer;
    logic [31:0] seq;
  } start_t;

  int     watch_session = -1;
  start_t watch_starts [$];

  function automatic logic [31:0] message_number(logic [255:0] data);
    return {data[87:80], data[95:88], data[103:96], data[111:104]};
  endfunction

  always @(posedge clk_core) begin
    int started_sessions [$];
    started_sessions.delete();
    for (int p = 0; p < 4; p++) begin
      if (started && port_hold[p] && rst_core_n) begin
        if (!eg_valid[p]) begin
          fail($sformatf("port %0d: eg_valid dropped without a transfer", p));
        end else if (eg_data[p] !== hold_data[p] || eg_session[p] !== hold_session[p] ||
                     eg_first[p] !== hold_first[p] || eg_last[p] !== hold_last[p]) begin
          fail($sformatf("port %0d: beat changed while eg_ready was low", p));
        end
      end
      if (eg_valid[p] && !port_hold[p]) port_shown[p] = cycle;
      port_hold[p] = eg_valid[p] && !eg_ready[p];
      hold_data[p] = eg_data[p];
      hold_session[p] = eg_session[p];
      hold_first[p] = eg_first[p];
      hold_last[p] = eg_last[p];
      if (started && eg_valid[p] && eg_ready[p]) begin
        if (eg_first[p]) begin
          foreach (started_sessions[i]) begin
            if (started_sessions[i] == int'(eg_session[p])) begin
              fail($sformatf("two first beats of session 0x%03h transferred at one edge", eg_session[p]));
            end
          end
          started_sessions.push_back(int'(eg_session[p]));
          if (freeze_on_first) frozen = 1'b1;
          if (int'(eg_session[p]) == watch_session) begin
            watch_starts.push_back({3'(p), port_shown[p], cycle, message_number(eg_data[p])});
          end
        end
        egress_beat(p);
        if (eg_first[p]) session_started[eg_session[p]] = cycle;
      end
    end
  end

  // egress ready
  int         ready_percent = 100;
  int         stall_permille = 0;
  int         stall_left [4] = '{default: 0};
  bit         ready_low = 1'b0;
  logic [3:0] port_stuck = 4'b0000;
  logic [3:0] port_single = 4'b0000;
  int         port_beats [4] = '{default: 0};

  // Every port is held until the first beat of catch_session is shown, then only its port, for
  // catch_edges edges in all, or until catch_session is cleared when catch_edges is 0.
  int         catch_session = -1;
  int         catch_edges = 0;
  int         catch_port = -1;
  int         catch_left = 0;

  always @(posedge clk_core) begin
    logic [3:0] ready;
    for (int p = 0; p < 4; p++) begin
      if (eg_valid[p] && eg_ready[p] && eg_last[p]) port_single[p] = 1'b0;
      if (eg_valid[p] && eg_ready[p] && port_beats[p] > 0) port_beats[p]--;
      if (stall_left[p] > 0) begin
        stall_left[p]--;
        ready[p] = 1'b0;
      end else if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
        stall_left[p] = 40 + $urandom_range(400);
        ready[p] = 1'b0;
      end else begin
        ready[p] = chance(ready_percent);
      end
    end
    if (ready_low || frozen) ready = 4'b0000;
    if (catch_session >= 0) begin
      for (int p = 0; p < 4; p++) begin
        if (catch_port < 0 && eg_valid[p] && eg_first[p] && int'(eg_session[p]) == catch_session) begin
          catch_port = p;
          catch_left = catch_edges - 1;
        end
      end
      if (catch_port < 0) begin
        ready = 4'b0000;
      end else if (catch_left == 0) begin
        catch_session = -1;
      end else begin
        ready[catch_port] = 1'b0;
        if (catch_left > 0) catch_left--;
      end
    end
    for (int p = 0; p < 4; p++) if (port_beats[p] > 0) ready[p] = 1'b1;
    eg_ready <= (ready | port_single) & ~port_stuck;
  end

  // ingress driver
  logic [256:0] in_queue [$];
  bit           in_offered = 1'b0;
  bit           in_pause = 1'b0;
  bit           traffic_stop = 1'b0;
  int           traffic_threads = 0;
  int           gap_percent = 0;

  always @(posedge clk_core) begin
    if (in_offered && in_ready) begin
      void'(in_queue.pop_front());
      in_offered = 1'b0;
    end
    if (!in_offered && in_queue.size() > 0 && !in_pause && !chance(gap_percent)) in_offered = 1'b1;
    in_valid <= in_offered;
    if (in_offered) begin
      in_data <= in_queue[0][255:0];
      in_last <= in_queue[0][256];
    end else begin
      in_data <= random256();
      in_last <= 1'($urandom());
    end
  end

  function automatic logic [255:0] make_descriptor(logic [9:0] buy_session, logic [7:0] buy_firm,
                                                   logic [9:0] sell_session, logic [7:0] sell_firm,
                                                   logic [2:0] class_code);
    logic [255:0] descriptor = random256();
    descriptor[9:0] = buy_session;
    descriptor[23:16] = buy_firm;
    descriptor[41:32] = sell_session;
    descriptor[55:48] = sell_firm;
    descriptor[66:64] = class_code;
    return descriptor;
  endfunction

  function automatic void push_beat(logic [255:0] data, bit last);
    in_queue.push_back({last, data});
  endfunction

  function automatic void push_event(int buy_session, int buy_firm, int sell_session, int sell_firm, int class_code);
    logic [511:0] body = random512();
    push_beat(make_descriptor(10'(buy_session), 8'(buy_firm), 10'(sell_session), 8'(sell_firm), 3'(class_code)), 1'b0);
    push_beat(body[255:0], 1'b0);
    push_beat(body[511:256], 1'b1);
  endfunction

  // register port driver
  bit          reg_busy = 1'b0;
  int          reg_phase = 0;
  bit          reg_reading = 1'b0;
  bit          rdata_hold = 1'b0;
  logic [31:0] rdata_value;
  longint      reg_accesses = 0;
  bit          reg_settled = 1'b0;
  int          reg_request_edges = 0;

  // The block samples the request fields by the second edge after reg_req rises, so they change from
  // there on. A request raised within two cycles of a port reset keeps them until reg_ack. Every
  // register-port input changes on a falling edge of clk_reg, half a cycle from the edges that
  // sample it, because a change on the sampling edge itself was taken an edge late in the
  // sign-off netlist simulation.
  always @(posedge clk_reg) begin
    reg_request_edges = reg_req ? reg_request_edges + 1 : 0;
  end

  always @(negedge clk_reg) begin
    if (reg_settled && reg_request_edges >= 2 && !reg_ack) begin
      drive_write = 1'($urandom());
      drive_addr = 8'($urandom());
      drive_wdata = $urandom();
      -> request_change;
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n && reg_low_edges >= 3 && reg_ack) fail("reg_ack is high more than 3 cycles into a register-port reset");
    if (rst_reg_n && reg_high_edges > 0 && reg_phase == 0 && reg_ack) fail("reg_ack is high without a request");
    if (rst_reg_n && rdata_hold && !(reg_phase == 1 && reg_reading && reg_ack) && reg_rdata !== rdata_value) begin
      fail($sformatf("reg_rdata changed from %08h to %08h before the next read", rdata_value, reg_rdata));
    end
  end

  // table access
  logic [31:0] staged [4];
  bit          staged_known [4] = '{default: 0};
  logic [31:0] index_shadow;
  bit          index_known = 1'b0;

  function automatic int table_words(int table_number);
    case (table_number)
      TABLE_SEQUENCE: return 1;
      TABLE_TEMPLATE: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic void close_windows();
    foreach (open_seq_windows[i]) begin
      int s = open_seq_windows[i];
      if (seq_window[s]) next_seq[s] = seq_window_value[s];
      seq_window[s] = 1'b0;
    end
    open_seq_windows.delete();
    foreach (open_template_windows[i]) template_window[open_template_windows[i]] = 1'b0;
    open_template_windows.delete();
    foreach (open_fee_windows[i]) fee_window[open_fee_windows[i]] = 1'b0;
    open_fee_windows.delete();
    foreach (open_sub_windows[i]) sub_window[open_sub_windows[i]] = 1'b0;
    open_sub_windows.delete();
  endfunction

  function automatic void open_sub_window(int firm, logic [63:0] new_word);
    sub_window[firm] = 1'b1;
    sub_window_acked[firm] = 1'b0;
    sub_window_old[firm] = table_subscription[firm];
    sub_window_new[firm] = new_word;
    sub_window_last_old[firm] = -1;
    sub_window_first_new[firm] = -1;
    open_sub_windows.push_back(firm);
  endfunction

  // table contents
  function automatic logic [127:0] make_template(int sender_length, int target_length, bit enable, bit tail_noise = 1'b0);
    logic [127:0] word = '0;
    for (int k = 0; k < 7; k++) begin
      if (k < sender_length) word[8*k +: 8] = 8'(33 + $urandom_range(93));
      else if (k > sender_length && tail_noise) word[8*k +: 8] = 8'($urandom());
      if (k < target_length) word[8*(7 + k) +: 8] = 8'(33 + $urandom_range(93));
      else if (k > target_length && tail_noise) word[8*(7 + k) +: 8] = 8'($urandom());
    end
    word[119:112] = {7'($urandom()), enable};
    word[127:120] = 8'($urandom());
    return word;
  endfunction

  function automatic logic [127:0] random_template(bit enable);
    int sender_length = chance(10) ? 0 : $urandom_range(1, 7);
    int target_length = chance(10) ? 0 : $urandom_range(1, 7);
    return make_template(sender_length, target_length, enable, chance(30));
  endfunction

  function automatic logic [63:0] make_subscription(bit valid0, int session0, bit valid1, int session1);
    logic [63:0] word = {$urandom(), $urandom()};
    word[9:0] = 10'(session0);
    word[15] = valid0;
    word[25:16] = 10'(session1);
    word[31] = valid1;
    return word;
  endfunction

  // resets
  typedef struct packed {
    logic [9:0]  session;
    logic [31:0] seq;
  } lost_t;

  lost_t cut_messages [$];
  lost_t record_kept [$];

  function automatic void core_reset_released();
    core_release_reg_cycle = reg_cycle;
    core_resets++;
    status_core_reset = 1'b1;
    status_framing = 1'b0;
    count_events = 0;
    count_messages = 0;
    count_drops = 0;
    count_framing = 0;
    frame_count = 0;
    frame_skip = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (port_busy[p] && !port_unexpected[p]) cut_messages.push_back({port_message[p].session, port_seq[p]});
      port_busy[p] = 1'b0;
      port_hold[p] = 1'b0;
    end
    for (int s = 0; s < 1024; s++) begin
      if (pend[s].size() > 0) begin
        if (held[s].size() == 0) held_sessions.push_back(s);
        foreach (pend[s][i]) begin
          if (!entry_void(pend[s][i])) held[s].push_back(pend[s][i]);
        end
        pend[s].delete();
      end
    end
    pend_total = 0;
    alternative_extra = 0;
    close_windows();
  endfunction

  // session and firm pools
  int pool_sessions [$];
  int bank_sessions [4][$];
  int pool_firms [$];
  int dead_sessions [$];

  function automatic int fresh_session(int bank = -1);
    int s;
    do begin
      s = $urandom_range(1023);
      if (bank >= 0) s = (s & ~3) | bank;
    end while (session_loaded[s]);
    return s;
  endfunction

  function automatic int fresh_firm();
    int f;
    do f = $urandom_range(255); while (firm_loaded[f]);
    return f;
  endfunction

  // chained sessions and their firms
  int chain_sessions [8];
  int chain_double [8];
  int chain_lead [8][2];
  int chain_tail [8][2];
  int chain_current = 0;

  // latency streams of the reference model
  localparam int STREAM_WORDS = 4096;
  logic [79:0] stream_words [0:STREAM_WORDS-1];

  // reference-model vectors
  logic [151:0] model_tables [0:4096];
  logic [767:0] model_events [0:4096];
  logic [783:0] model_messages [0:24576];

  // the tasks sit in a class because Verilator would otherwise inline every call and the build would take many minutes
  class procedures;

    task wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    task release_one_message(int p);
      longint start = cycle;
      port_single[p] = 1'b1;
      while (port_single[p] && cycle - start < 200) @(posedge clk_core);
      port_single[p] = 1'b0;
    endtask

    task watch(int session);
      watch_session = session;
      watch_starts.delete();
    endtask

    // hold every port until the session's next first beat is shown, then its port alone
    task catch_first(int session, int edges);
      catch_port = -1;
      catch_edges = edges;
      catch_session = session;
    endtask

    task wait_caught(string label);
      longint start = cycle;
      while (catch_port < 0 && cycle - start < 400) @(posedge clk_core);
      if (catch_port < 0) fail($sformatf("%s: first beat of session 0x%03h not shown within 400 cycles", label, catch_session));
    endtask

    // The session's first beats in transfer order against its numbers in the order they were given.
    // Pairs are checked for two ports with four lanes only, since lanes 0 and 4 share port 0.
    task check_starts(string label, logic [31:0] numbers [$], bit pairs_apart = 1'b0);
      string text = "";
      foreach (watch_starts[i]) text = {text, $sformatf(" %08h on port %0d at cycle %0d;", watch_starts[i].seq, watch_starts[i].port, watch_starts[i].transfer)};
      $display("%s: session 0x%03h first beats%s", label, watch_session, text);
      if (watch_starts.size() != numbers.size()) begin
        fail($sformatf("%s: %0d first beats of session 0x%03h transferred, expected %0d", label, watch_starts.size(),
                       watch_session, numbers.size()));
        return;
      end
      foreach (numbers[i]) begin
        if (watch_starts[i].seq !== numbers[i]) begin
          fail($sformatf("%s: first beat %0d of session 0x%03h carries MsgSeqNum %08h, the number given %0d-th is %08h",
                         label, i, watch_session, watch_starts[i].seq, i, numbers[i]));
        end
        if (i > 0 && watch_starts[i].transfer <= watch_starts[i - 1].transfer) begin
          fail($sformatf("%s: first beat %0d of session 0x%03h left at cycle %0d, not after the one before at %0d",
                         label, i, watch_session, watch_starts[i].transfer, watch_starts[i - 1].transfer));
        end
        if (pairs_apart && lanes == 4 && i % 2 == 1 && watch_starts[i].port == watch_starts[i - 1].port) begin
          fail($sformatf("bench: %s: messages %0d and %0d of session 0x%03h both left on port %0d", label, i - 1, i,
                         watch_session, watch_starts[i].port));
        end
      end
    endtask

    task release_beats(int p, int count);
      longint start = cycle;
      port_beats[p] = count;
      while (port_beats[p] > 0 && cycle - start < 200) @(posedge clk_core);
      if (port_beats[p] > 0) fail($sformatf("bench: port %0d passed %0d of %0d beats", p, count - port_beats[p], count));
      port_beats[p] = 0;
    endtask

    task throttle(int depth);
      while (in_queue.size() > depth && !traffic_stop) @(posedge clk_core);
    endtask

    task reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit ok);
      longint request_cycle;
      longint release_cycle;
      ok = 1'b0;
      rdata = '0;
      while (reg_busy) @(posedge clk_reg);
      reg_busy = 1'b1;
      do @(posedge clk_reg); while (!rst_reg_n);
      @(negedge clk_reg);
      drive_req = 1'b1;
      drive_write = write;
      drive_addr = addr;
      drive_wdata = wdata;
      -> request_change;
      reg_phase = 1;
      reg_reading = !write;
      reg_accesses++;
      request_cycle = reg_cycle;
      reg_settled = $realtime - reg_release_time >= 20.0;
      forever begin
        @(posedge clk_reg);
        if (!rst_reg_n) begin
          reg_phase = 0;
          reg_busy = 1'b0;
          return;
        end
        if (reg_ack) break;
        if (rst_core_n) begin
          longint base = (core_release_reg_cycle > request_cycle) ? core_release_reg_cycle : request_cycle;
          if (reg_cycle - base > 16) begin
            fail($sformatf("register %s of 0x%02h not acknowledged within 16 clk_reg cycles", write ? "write" : "read", addr));
            drive_req = 1'b0;
            -> request_change;
            reg_phase = 0;
            reg_busy = 1'b0;
            return;
          end
        end
      end
      rdata = reg_rdata;
      if (!write) begin
        rdata_hold = 1'b1;
        rdata_value = rdata;
      end

      @(negedge clk_reg);
      drive_req = 1'b0;
      drive_write = 1'($urandom());
      drive_addr = 8'($urandom());
      drive_wdata = $urandom();
      -> request_change;
      reg_phase = 2;
      release_cycle = reg_cycle;
      forever begin
        @(posedge clk_reg);
        if (!rst_reg_n) begin
          reg_phase = 0;
          reg_busy = 1'b0;
          return;
        end
        if (!reg_ack) break;
        if (reg_cycle - release_cycle > 6) begin
          fail($sformatf("reg_ack still high 6 clk_reg cycles after reg_req fell (address 0x%02h)", addr));
          break;
        end
      end
      reg_phase = 0;
      reg_busy = 1'b0;
      ok = 1'b1;
    endtask

    task reg_write32(logic [7:0] addr, logic [31:0] data);
      logic [31:0] unused;
      bit ok;
      reg_access(1'b1, addr, data, unused, ok);
      if (!ok) fail($sformatf("register write to 0x%02h abandoned", addr));
    endtask

    task reg_read32(logic [7:0] addr, output logic [31:0] data);
      bit ok;
      reg_access(1'b0, addr, $urandom(), data, ok);
      if (!ok) fail($sformatf("register read of 0x%02h abandoned", addr));
    endtask

    task reg_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
      logic [31:0] value;
      reg_read32(addr, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("register 0x%02h reads %08h, expected %08h (mask %08h)", addr, value, expected, mask));
      end
    endtask

    task set_index(int table_number, int index);
      logic [31:0] value = {14'b0, 2'(table_number), 6'b0, 10'(index)};
      if (!index_known || index_shadow != value) begin
        reg_write32(ADDR_TABLE_INDEX, value);
        index_shadow = value;
        index_known = 1'b1;
      end
    endtask

    task stage(logic [127:0] data, int words);
      for (int w = 0; w < words; w++) begin
        if (!staged_known[w] || staged[w] != data[32*w +: 32]) begin
          reg_write32(ADDR_TABLE_DATA0 + 8'(w), data[32*w +: 32]);
          staged[w] = data[32*w +: 32];
          staged_known[w] = 1'b1;
        end
      end
    endtask

    // the commit opens a window in which traffic may see either the old or the new entry
    task table_commit(int table_number, int index, logic [127:0] data);
      case (table_number)
        TABLE_SEQUENCE: begin
          if (!seq_window[index]) open_seq_windows.push_back(index);
          seq_window[index] = 1'b1;
          seq_window_value[index] = data[31:0];
          seq_window_deadline[index] = NO_DEADLINE;
        end
        TABLE_TEMPLATE: begin
          if (session_loaded[index] && session_enabled(10'(index)) != data[112] && outstanding() != 0 && !in_flight_numbered) begin
            fail($sformatf("bench: enable of session 0x%03h changed with traffic in flight", index));
          end
          if (!template_window[index]) open_template_windows.push_back(index);
          template_window[index] = 1'b1;
          template_window_value[index] = data;
          template_window_deadline[index] = NO_DEADLINE;
          template_window_taken[index] = 1'b0;
        end
        TABLE_SUBSCRIPTION: begin
          if (!sub_window[index] || sub_window_acked[index]) open_sub_window(index, data[63:0]);
        if (sub_window_new[index] != data[63:0]) fail("bench: subscription window opened for another word");
        end
        default: begin
          if (!fee_window[index]) open_fee_windows.push_back(index);
          fee_window[index] = 1'b1;
          fee_window_value[index] = data[63:0];
          fee_window_deadline[index] = NO_DEADLINE;
          fee_window_last_old[index] = -1;
          fee_window_first_new[index] = -1;
        end
      endcase
      reg_write32(ADDR_TABLE_COMMAND, 32'd2);
      case (table_number)
        TABLE_SEQUENCE: seq_window_deadline[index] = event_mark;
        TABLE_TEMPLATE: begin
          template_window_deadline[index] = event_mark;
          table_template[index] = data;
          session_loaded[index] = 1'b1;
        end
        TABLE_SUBSCRIPTION: begin
          table_subscription[index] = data[63:0];
          sub_window_acked[index] = 1'b1;
          firm_loaded[index] = 1'b1;
        end
        default: begin
          fee_window_deadline[index] = event_mark;
          table_fee[index] = data[63:0];
          firm_loaded[index] = 1'b1;
        end
      endcase
    endtask

    task table_write(int table_number, int index, logic [127:0] data);
      set_index(table_number, index);
      stage(data, table_words(table_number));
      table_commit(table_number, index, data);
    endtask

    task table_read(int table_number, int index, output logic [127:0] data, input bit check_unused = 1'b0);
      int words = table_words(table_number);
      logic [31:0] value;
      data = '0;
      set_index(table_number, index);
      reg_write32(ADDR_TABLE_COMMAND, 32'd1);
      for (int w = 0; w < 4; w++) begin
        if (w < words) begin
          reg_read32(ADDR_TABLE_DATA0 + 8'(w), value);
          data[32*w +: 32] = value;
          staged[w] = value;
          staged_known[w] = 1'b1;
        end else begin
          if (check_unused) begin
            reg_read32(ADDR_TABLE_DATA0 + 8'(w), value);
            if (value !== 32'h0) fail($sformatf("table %0d read left TABLE_DATA%0d at %08h, expected zero", table_number, w, value));
          end
          staged[w] = 32'h0;
          staged_known[w] = 1'b1;
        end
      end
    endtask

    // a sequence read must fall between the numbers seen before and after it
    task sequence_read_in_traffic(int session);
      logic [31:0] read_value;
      logic [31:0] seq_before;
      logic [31:0] seq_after;
      int          pending;
      set_index(TABLE_SEQUENCE, session);
      seq_before = next_seq[session];
      reg_write32(ADDR_TABLE_COMMAND, 32'd1);
      seq_after = next_seq[session];
      pending = pend[session].size();
      reg_read32(ADDR_TABLE_DATA0, read_value);
      staged[0] = read_value;
      staged[1] = 32'h0;
      staged[2] = 32'h0;
      staged[3] = 32'h0;
      if (!seq_window[session] && (read_value - seq_before > 32'(seq_after - seq_before + pending))) begin
        fail($sformatf("sequence read of session 0x%03h during traffic returned %08h, outside %08h to %08h",
                       session, read_value, seq_before, seq_after + pending));
      end
    endtask

    task table_check(int table_number, int index);
      logic [127:0] value;
      logic [127:0] expected;
      logic [127:0] mask;
      table_read(table_number, index, value);
      case (table_number)
        TABLE_SEQUENCE: begin
          expected = {96'h0, next_seq[index]};
          mask = {96'h0, 32'hffff_ffff};
        end
        TABLE_TEMPLATE: begin
          expected = table_template[index];
          mask = TEMPLATE_MASK;
        end
        TABLE_SUBSCRIPTION: begin
          expected = {64'h0, table_subscription[index]};
          mask = {64'h0, SUBSCRIPTION_MASK};
        end
        default: begin
          expected = {64'h0, table_fee[index]};
          mask = {64'h0, 64'hffff_ffff_ffff_ffff};
        end
      endcase
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("table %0d entry 0x%03h reads %032h, expected %032h", table_number, index, value & mask, expected & mask));
      end
    endtask

    task load_session(int session, bit enable, logic [31:0] seq = $urandom());
      table_write(TABLE_SEQUENCE, session, {96'h0, seq});
      table_write(TABLE_TEMPLATE, session, random_template(enable));
    endtask

    task load_firm(int firm, logic [63:0] subscription);
      table_write(TABLE_FEE, firm, {64'h0, $urandom(), $urandom()});
      table_write(TABLE_SUBSCRIPTION, firm, {64'h0, subscription});
    endtask

    // quiescence and counters
    task drain(int limit = 40000);
      longint start = cycle;
      ready_low = 1'b0;
      frozen = 1'b0;
      freeze_on_first = 1'b0;
      while ((in_queue.size() > 0 || outstanding() > 0) && cycle - start < limit) @(posedge clk_core);
      if (in_queue.size() > 0 || outstanding() > 0) begin
        string text = "";
        int listed = 0;
        for (int s = 0; s < 1024 && listed < 4; s++) begin
          foreach (pend[s][i]) begin
            if (!entry_void(pend[s][i]) && listed < 4) begin
              text = {text, $sformatf(" session 0x%03h event %0d;", s, pend[s][i].event_id)};
              listed++;
            end
          end
        end
        fail($sformatf("no progress for %0d cycles: %0d ingress beats and %0d messages outstanding,%s",
                       limit, in_queue.size(), outstanding(), text));
      end
    endtask

    task quiesce();
      int saved_ready = ready_percent;
      int saved_stall = stall_permille;
      ready_percent = 100;
      stall_permille = 0;
      drain();
      wait_cycles(64);
      close_windows();
      ready_percent = saved_ready;
      stall_permille = saved_stall;
    endtask

    task check_counters();
      logic [31:0] status;
      reg_expect(ADDR_EVENT_COUNT, count_events);
      reg_expect(ADDR_MESSAGE_COUNT, count_messages);
      reg_expect(ADDR_DROP_COUNT, count_drops);
      reg_expect(ADDR_FRAMING_COUNT, count_framing);
      reg_read32(ADDR_STATUS, status);
      if (status[31:4] != 0) fail($sformatf("STATUS reads %08h, reserved bits set", status));
      if (status[3]) fail("STATUS.DEAD_SUBSCRIPTION reads one in A0");
      if (status[2] != status_framing) fail($sformatf("STATUS.FRAMING is %b, expected %b", status[2], status_framing));
      if (status_core_reset_known && status[0] != status_core_reset) begin
        fail($sformatf("STATUS.CORE_RESET is %b, expected %b", status[0], status_core_reset));
      end
      if (lost_record_clear && status[1]) fail("STATUS.LOST_OVERWRITE set with a clear lost record");
    endtask

    // Both return once the port shows the new level, because callers read the port straight after.
    task drive_core_reset(bit level);
      core_reset_level = level;
      -> core_reset_change;
      wait (rst_core_n == level);
    endtask

    task drive_reg_reset(bit level);
      reg_reset_level = level;
      -> reg_reset_change;
      wait (rst_reg_n == level);
    endtask

    task assert_core_reset();
      @(posedge clk_core);
      #(period_ns * random_fraction());
      drive_core_reset(1'b0);
    endtask

    task release_core_reset(int edges);
      repeat (edges) @(posedge clk_core);
      #(period_ns * random_fraction());
      drive_core_reset(1'b1);
      started = 1'b1;
      core_reset_released();
    endtask

    task core_reset(int edges = 32);
      assert_core_reset();
      release_core_reset(edges);
    endtask

    task assert_reg_reset();
      @(posedge clk_reg);
      #(10.0 * random_fraction());
      drive_reg_reset(1'b0);
      rdata_hold = 1'b0;
    endtask

    task release_reg_reset(int edges);
      repeat (edges) @(posedge clk_reg);
      #(10.0 * random_fraction());
      drive_reg_reset(1'b1);
      reg_release_time = $realtime;
    endtask

    task reg_reset(int edges = 4);
      assert_reg_reset();
      release_reg_reset(edges);
    endtask

    task both_resets();
      @(posedge clk_core);
      #(period_ns * random_fraction());
      drive_core_reset(1'b0);
      drive_reg_reset(1'b0);
      rdata_hold = 1'b0;
      fork
        release_core_reset(32);
        release_reg_reset(4);
      join
    endtask

    // the lost record must name exactly the numbered messages whose last beat was not transferred
    task check_lost(bit clear = 1'b1);
      logic [31:0] lost_count;
      logic [31:0] value;
      lost_t       entries [$];
      lost_t       valid [$];
      int          sessions [$];
      int          fresh_losses = 0;
      int          kept_before = record_kept.size();

      reg_read32(ADDR_LOST_COUNT, lost_count);
      if (lost_count != 0 || cut_messages.size() != 0 || held_sessions.size() != 0) begin
        for (int i = 0; i < 32; i++) begin
          reg_write32(ADDR_LOST_INDEX, i);
          reg_read32(ADDR_LOST_SESSION, value);
          if (value[31]) begin
            logic [31:0] seq;
            reg_read32(ADDR_LOST_SEQUENCE, seq);
            entries.push_back({value[9:0], seq});
          end
        end
        if (entries.size() != int'(lost_count)) fail($sformatf("LOST_COUNT is %0d but %0d entries are valid", lost_count, entries.size()));
      end
      valid = entries;

      lost_reported += int'(lost_count);
      lost_cut += cut_messages.size();
      foreach (cut_messages[c]) begin
        int found = -1;
        foreach (entries[i]) if (found < 0 && entries[i] == cut_messages[c]) found = i;
        if (found < 0) begin
          fail($sformatf("lost record lacks session 0x%03h MsgSeqNum 0x%08h, cut on its port by the core reset",
                         cut_messages[c].session, cut_messages[c].seq));
        end else begin
          entries.delete(found);
          fresh_losses++;
        end
        sessions.push_back(int'(cut_messages[c].session));
      end

      // the rest must continue each session's numbering over its oldest unsent messages
      foreach (held_sessions[h]) begin
        int s = held_sessions[h];
        bit more = 1'b1;
        sessions.push_back(s);
        while (more) begin
          int found = -1;
          foreach (entries[i]) if (found < 0 && entries[i].session == 10'(s) && entries[i].seq == next_seq[s]) found = i;
          if (found >= 0 && held[s].size() > 0) begin
            entries.delete(found);
            void'(held[s].pop_front());
            next_seq[s] = following(next_seq[s]);
            fresh_losses++;
          end else begin
            more = 1'b0;
          end
        end
        held[s].delete();
      end

      // entries left from an earlier reset that was not cleared may survive
      foreach (entries[i]) begin
        int found = -1;
        foreach (record_kept[k]) if (found < 0 && record_kept[k] == entries[i]) found = k;
        if (found >= 0) begin
          record_kept.delete(found);
        end else begin
          fail($sformatf("lost record names session 0x%03h MsgSeqNum 0x%08h, which is not the next lost number of that session",
                         entries[i].session, entries[i].seq));
        end
      end
      held_sessions.delete();
      cut_messages.delete();

      // an overwrite is certain only when the copies cannot all find free entries
      reg_read32(ADDR_STATUS, value);
      if (!value[0]) fail("STATUS.CORE_RESET clear after a core reset");
      if (kept_before == 0 && value[1]) fail("STATUS.LOST_OVERWRITE set although the lost record was clear");
      if (record_kept.size() > 0 && !value[1]) begin
        fail($sformatf("lost record dropped %0d entries of an earlier reset, first session 0x%03h MsgSeqNum 0x%08h, without STATUS.LOST_OVERWRITE",
                       record_kept.size(), record_kept[0].session, record_kept[0].seq));
      end
      if (record_kept.size() > fresh_losses) begin
        fail($sformatf("lost record dropped %0d entries of an earlier reset for %0d new losses", record_kept.size(), fresh_losses));
      end
      if (kept_before + fresh_losses > 32 && !value[1]) begin
        fail($sformatf("STATUS.LOST_OVERWRITE clear after %0d losses over %0d kept entries", fresh_losses, kept_before));
      end
      foreach (sessions[i]) table_check(TABLE_SEQUENCE, sessions[i]);

      // reading COMMAND, even with CLEAR_LOST on the write data, must not clear anything
      begin
        bit ok;
        reg_access(1'b0, ADDR_COMMAND, 32'hffff_ffff, value, ok);
        if (!ok || value !== 32'h0) fail($sformatf("COMMAND reads %08h", value));
      end
      reg_expect(ADDR_LOST_COUNT, lost_count);
      reg_expect(ADDR_STATUS, 32'h1, 32'h1);
      if (clear) begin
        reg_write32(ADDR_COMMAND, 32'h1);
        lost_record_clear = 1'b1;
        status_core_reset = 1'b0;
        status_core_reset_known = 1'b1;
        record_kept.delete();
        if (lost_count != 0) reg_expect(ADDR_LOST_COUNT, 32'h0);
        reg_expect(ADDR_STATUS, {29'h0, status_framing, 2'b00}, 32'h7);
      end else begin
        lost_record_clear = 1'b0;
        record_kept = valid;
        status_core_reset_known = 1'b0;
      end
    endtask

    task power_up();
      drive_core_reset(1'b0);
      drive_reg_reset(1'b0);
      fork
        begin
          repeat (32) @(posedge clk_core);
          #(period_ns * random_fraction());
          drive_core_reset(1'b1);
          started = 1'b1;
          core_reset_released();
        end
        begin
          repeat (4) @(posedge clk_reg);
          #(10.0 * random_fraction());
          drive_reg_reset(1'b1);
          reg_release_time = $realtime;
        end
      join
      begin
        logic [31:0] value;
        reg_read32(ADDR_STATUS, value);
      end
      reg_write32(ADDR_COMMAND, 32'h1);
      status_core_reset = 1'b0;
      status_core_reset_known = 1'b1;
      lost_record_clear = 1'b1;
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(ADDR_LOST_COUNT, 32'h0);
      reg_expect(ADDR_STATUS, 32'h0);
    endtask

    // sessions spread over the banks, and each firm's two entries on neighbouring banks
    task build_pools(int sessions_per_bank, int firms, int dead, int invalid_percent);
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < sessions_per_bank; i++) begin
          int s = fresh_session(b);
          load_session(s, 1'b1);
          pool_sessions.push_back(s);
          bank_sessions[b].push_back(s);
        end
      end
      for (int i = 0; i < dead; i++) begin
        int s = fresh_session();
        load_session(s, 1'b0);
        dead_sessions.push_back(s);
      end
      for (int i = 0; i < firms; i++) begin
        int f = fresh_firm();
        int b = i % 4;
        int s0 = bank_sessions[b][$urandom_range(sessions_per_bank - 1)];
        int s1 = bank_sessions[(b + 1) % 4][$urandom_range(sessions_per_bank - 1)];
        bit v0 = !chance(invalid_percent);
        bit v1 = !chance(invalid_percent);
        if (dead > 0 && chance(15)) s1 = dead_sessions[$urandom_range(dead - 1)];
        load_firm(f, make_subscription(v0, v0 ? s0 : $urandom_range(1023), v1, v1 ? s1 : $urandom_range(1023)));
        pool_firms.push_back(f);
      end
    endtask

    // six messages with at most two on any sequence bank
    task workload_event();
      int buy_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
      int sell_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
      firm_pair_event(buy_firm, sell_firm);
    endtask

    task firm_pair_event(int buy_firm, int sell_firm);
      int count [4] = '{0, 0, 0, 0};
      int sessions [2];
      logic [63:0] words [2];
      words[0] = table_subscription[buy_firm];
      words[1] = table_subscription[sell_firm];
      for (int side = 0; side < 2; side++) begin
        count[words[side][1:0]]++;
        count[words[side][17:16]]++;
      end
      for (int side = 0; side < 2; side++) begin
        int b;
        do b = $urandom_range(3); while (count[b] >= 2);
        count[b]++;
        sessions[side] = bank_sessions[b][$urandom_range(bank_sessions[b].size() - 1)];
      end
      push_event(10'(sessions[0]), 8'(buy_firm), 10'(sessions[1]), 8'(sell_firm), 3'($urandom_range(7)));
    endtask

    // a self-match puts both reports on one bank, so the copies must leave a bank empty
    task self_match_event();
      int buy_firm;
      int sell_firm;
      int count [4];
      int empty [$];
      bit crowded;
      int bank;
      int session;
      do begin
        buy_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
        sell_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
        count = '{0, 0, 0, 0};
        for (int entry = 0; entry < 2; entry++) begin
          if (table_subscription[buy_firm][16*entry + 15]) count[table_subscription[buy_firm][16*entry +: 2]]++;
          if (table_subscription[sell_firm][16*entry + 15]) count[table_subscription[sell_firm][16*entry +: 2]]++;
        end
        empty.delete();
        crowded = 1'b0;
        for (int b = 0; b < 4; b++) begin
          if (count[b] == 0) empty.push_back(b);
          if (count[b] > 2) crowded = 1'b1;
        end
      end while (empty.size() == 0 || crowded);
      bank = empty[$urandom_range(empty.size() - 1)];
      session = bank_sessions[bank][$urandom_range(bank_sessions[bank].size() - 1)];
      push_event(session, buy_firm, session, sell_firm, $urandom_range(7));
    endtask

    // events offered back to back with every port ready, measured from the warm-up on
    task saturated_interval(bit self_match, int firm_a, int firm_b, output real interval);
      int     events = 600;
      int     warmup = 100;
      int     first = next_event;
      longint span;
      for (int i = 0; i < events; i++) begin
        if (self_match) self_match_event();
        else if ($urandom_range(1)) firm_pair_event(firm_a, firm_b);
        else firm_pair_event(firm_b, firm_a);
        throttle(9);
      end
      drain();
      quiesce();
      span = event_descriptor_cycle[ring(first + events - 1)] - event_descriptor_cycle[ring(first + warmup)];
      interval = real'(span) / real'(events - 1 - warmup);
    endtask

    // cycles per full fan-out event by lane count
    function int rated_pace();
      case (lanes)
        3: return 6;
        4: return 5;
        5: return 4;
        default: begin
          fail($sformatf("bench: no rated pace for %0d lanes", lanes));
          return 5;
        end
      endcase
    endfunction

    // Full fan-out events are offered exactly at the rated pace, and the block must take every one at
    // that rate. An event slot that is never freed shows here, because three slots do not keep up.
    task rated_check(string label, int firm_a, int firm_b, int events);
      int          warmup = 40;
      int unsigned first = next_event;
      int          pace = rated_pace();
      int          backlog = 0;
      longint      span;
      real         interval;
      for (int i = 0; i < events; i++) begin
        if ($urandom_range(1)) firm_pair_event(firm_a, firm_b);
        else firm_pair_event(firm_b, firm_a);
        wait_cycles(pace);
        if (i >= warmup && in_queue.size() > backlog) backlog = in_queue.size();
      end
      drain();
      span = event_descriptor_cycle[ring(first + events - 1)] - event_descriptor_cycle[ring(first + warmup)];
      interval = real'(span) / real'(events - 1 - warmup);
      $display("%s: rated check, one event taken every %0.3f cycles, input backlog at most %0d beats", label, interval, backlog);

      if (interval > pace + 0.01 || backlog > 3) begin
        fail($sformatf("%s: full fan-out events offered every %0d cycles with %0d lanes taken every %0.3f cycles with %0d beats waiting",
                       label, pace, lanes, interval, backlog));
      end
    endtask

    function logic [255:0] random_descriptor();
      return make_descriptor(10'(pool_sessions[$urandom_range(pool_sessions.size() - 1)]), 8'(pool_firms[$urandom_range(pool_firms.size() - 1)]),
                             10'(pool_sessions[$urandom_range(pool_sessions.size() - 1)]), 8'(pool_firms[$urandom_range(pool_firms.size() - 1)]),
                             3'($urandom_range(7)));
    endfunction

    task random_event(int self_percent = 5, int cross_percent = 5, int dead_percent = 5);
      int buy_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
      int sell_firm = chance(cross_percent) ? buy_firm : pool_firms[$urandom_range(pool_firms.size() - 1)];
      int buy = pool_sessions[$urandom_range(pool_sessions.size() - 1)];
      int sell = chance(self_percent) ? buy : pool_sessions[$urandom_range(pool_sessions.size() - 1)];
      if (dead_sessions.size() > 0 && chance(dead_percent)) buy = dead_sessions[$urandom_range(dead_sessions.size() - 1)];
      if (dead_sessions.size() > 0 && chance(dead_percent)) sell = dead_sessions[$urandom_range(dead_sessions.size() - 1)];
      push_event(10'(buy), 8'(buy_firm), 10'(sell), 8'(sell_firm), 3'($urandom_range(7)));
    endtask

    // workload
    function int latency_over(int unsigned from_event, int count, output int measured);
      int worst = -1;
      measured = 0;
      for (int i = 0; i < count; i++) begin
        int latency = event_latency[ring(from_event + i)];
        if (latency >= 0) measured++;
        if (latency > worst) worst = latency;
      end
      return worst;
    endfunction

    task test_workload();
      int          warmup = 300;
      int          events = 2600;
      int          rated_warmup = 200;
      int          rated_events = 1200;
      int          pace = rated_pace();
      int unsigned first;
      real         interval;
      real         rated_interval;
      int          isolated_latency;
      int          rated_latency;
      int          half_latency [2];
      int          measured;
      int          backlog = 0;
      int          shortfall = 0;
      int          histogram [64] = '{default: 0};
      longint      span;
      build_pools(8, 16, 0, 0);
      ready_percent = 100;
      gap_percent = 0;

      // latency on an idle block
      first = next_event;
      for (int i = 0; i < 12; i++) begin
        workload_event();
        drain();
      end
      isolated_latency = latency_over(first, 12, measured);
      if (measured != 12) fail($sformatf("bench: idle latency measured on %0d of 12 events", measured));

      // Full fan-out events are offered exactly at the rated pace. The figure counts the events after
      // the warm-up, and only if the block took every event at that rate with its input backlog bounded.
      first = next_event;
      for (int i = 0; i < rated_events; i++) begin
        workload_event();
        wait_cycles(pace);
        if (i >= rated_warmup && in_queue.size() > backlog) backlog = in_queue.size();
      end
      drain();
      if (next_event - first != rated_events) fail($sformatf("bench: rated phase took %0d of %0d events", next_event - first, rated_events));
      for (int i = 0; i < rated_events; i++) begin
        int r = ring(first + i);
        if (event_sent[r] != 6 || !event_conflict_free[r]) shortfall++;
      end
      span = event_descriptor_cycle[ring(first + rated_events - 1)] - event_descriptor_cycle[ring(first + rated_warmup)];
      rated_interval = real'(span) / real'(rated_events - 1 - rated_warmup);
      rated_latency = latency_over(first + rated_warmup, rated_events - rated_warmup, measured);
      half_latency[0] = latency_over(first + rated_warmup, (rated_events - rated_warmup) / 2, measured);
      half_latency[1] = latency_over(first + (rated_events + rated_warmup) / 2, (rated_events - rated_warmup) / 2, measured);
      measured = 0;
      for (int i = rated_warmup; i < rated_events; i++) begin
        int latency = event_latency[ring(first + i)];
        if (latency >= 0) begin
          histogram[latency < 63 ? latency : 63]++;
          measured++;
        end
      end
      $display("workload: rated phase of %0d events, one taken every %0.3f cycles after event %0d, input backlog at most %0d beats",
               rated_events, rated_interval, rated_warmup, backlog);
      $display("workload: rated latency %0d cycles worst, %0d in the first half and %0d in the second half of %0d events",
               rated_latency, half_latency[0], half_latency[1], measured);
      for (int l = 0; l < 64; l++) if (histogram[l] > 0) $display("workload: report latency %0d cycles in %0d events", l, histogram[l]);
      if (shortfall > 0) fail($sformatf("bench: %0d events of the rated phase lack full fan-out or meet a bank conflict", shortfall));
      if (measured != rated_events - rated_warmup) fail($sformatf("bench: rated latency measured on %0d of %0d events", measured, rated_events - rated_warmup));
      if (rated_interval < pace - 0.01 || rated_interval > pace + 0.01) begin
        fail($sformatf("bench: rated phase took one event every %0.3f cycles, not %0d", rated_interval, pace));
      end
      if (backlog > 3) fail($sformatf("bench: rated phase left %0d ingress beats waiting, so the block did not keep up", backlog));

      first = next_event;
      $display("FIGURE workload_start_ns %0.0f", $realtime);
      for (int i = 0; i < events; i++) begin
        workload_event();
        throttle(9);
      end
      drain();
      $display("FIGURE workload_end_ns %0.0f", $realtime);
      quiesce();
      span = event_descriptor_cycle[ring(first + events - 1)] - event_descriptor_cycle[ring(first + warmup)];
      interval = real'(span) / real'(events - 1 - warmup);
      $display("workload: %0d events, %0d cycles from event %0d to event %0d", events, span, warmup, events - 1);
      $display("FIGURE event_interval_cycles %0.3f", interval);
      $display("FIGURE report_latency_cycles %0d", isolated_latency);
      $display("FIGURE report_latency_rated_cycles %0d", rated_latency);
      if (interval > pace) fail($sformatf("one full fan-out event every %0.3f cycles, rated at %0d with %0d lanes", interval, pace, lanes));
      if (isolated_latency > 11) fail($sformatf("report latency %0d cycles on an idle block, limit 11", isolated_latency));
      if (rated_latency > 11) fail($sformatf("report latency %0d cycles at one full fan-out event every %0d cycles, limit 11", rated_latency, pace));

      // two firms with a common drop-copy session and one more each
      begin
        int  shared_bank = $urandom_range(3);
        int  shared = bank_sessions[shared_bank][$urandom_range(7)];
        int  other [2];
        int  firm_a = fresh_firm();
        int  firm_b;
        real shared_interval;
        real self_interval;
        foreach (other[i]) begin
          int b = (shared_bank + 1 + $urandom_range(2)) % 4;
          other[i] = bank_sessions[b][$urandom_range(7)];
        end
        load_firm(firm_a, make_subscription(1'b1, shared, 1'b1, other[0]));
        firm_b = fresh_firm();
        load_firm(firm_b, make_subscription(1'b1, other[1], 1'b1, shared));
        quiesce();
        saturated_interval(1'b0, firm_a, firm_b, shared_interval);
        saturated_interval(1'b1, 0, 0, self_interval);
        $display("FIGURE event_interval_shared_cycles %0.3f", shared_interval);
        $display("FIGURE event_interval_selfmatch_cycles %0.3f", self_interval);
        if (shared_interval > pace) begin
          fail($sformatf("one event with two copies to session 0x%03h every %0.3f cycles, rated at %0d", shared, shared_interval, pace));
        end
        if (self_interval > pace) fail($sformatf("one self-match event every %0.3f cycles, rated at %0d", self_interval, pace));
      end
      chained_latency();
      dropped_buy_latency();
      check_counters();
    endtask

    // chained-session streams
    function int pool_session_on(int bank);
      return bank_sessions[bank][$urandom_range(bank_sessions[bank].size() - 1)];
    endfunction

    // Two sessions of every bank are chain targets. The other entries of a target's firms take three
    // different banks, so any two of its firms that the variants pair leave every bank at two messages.
    task build_chain();
      for (int i = 0; i < 8; i++) begin
        int x = bank_sessions[i / 2][i % 2];
        int rotation = $urandom_range(2);
        int others [3];
        for (int k = 0; k < 3; k++) others[k] = (x + 1 + (rotation + k) % 3) % 4;
        chain_sessions[i] = x;
        chain_double[i] = fresh_firm();
        load_firm(chain_double[i], make_subscription(1'b1, x, 1'b1, x));
        chain_lead[i][0] = fresh_firm();
        load_firm(chain_lead[i][0], make_subscription(1'b1, x, 1'b1, pool_session_on(others[0])));
        chain_lead[i][1] = fresh_firm();
        load_firm(chain_lead[i][1], make_subscription(1'b1, x, 1'b1, pool_session_on(others[1])));
        chain_tail[i][0] = fresh_firm();
        load_firm(chain_tail[i][0], make_subscription(1'b1, pool_session_on(others[2]), 1'b1, x));
        chain_tail[i][1] = fresh_firm();
        load_firm(chain_tail[i][1], make_subscription(1'b1, pool_session_on(others[0]), 1'b1, x));
      end
      quiesce();
    endtask

    // The buy report goes to the session that took two drop copies of the event before, and this
    // event sends two drop copies to the next target, from the entries that the variant names.
    task chained_event(int variant);
      int counts [4];
      int target = 0;
      int buy_firm = 0;
      int sell_firm = 0;
      int bank;
      bit found = 1'b0;
      for (int attempt = 0; attempt < 200 && !found; attempt++) begin
        int index = $urandom_range(7);
        int pick = $urandom_range(1);
        int copies = 0;
        target = chain_sessions[index];
        if (target % 4 == chain_current % 4) continue;
        case (variant)
          0: begin
            buy_firm = chain_double[index];
            sell_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
          end
          1: begin
            buy_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
            sell_firm = chain_double[index];
          end
          2: begin
            buy_firm = chain_lead[index][pick];
            sell_firm = chain_lead[index][1 - pick];
          end
          3: begin
            buy_firm = chain_lead[index][pick];
            sell_firm = chain_tail[index][0];
          end
          4: begin
            buy_firm = chain_tail[index][0];
            sell_firm = chain_lead[index][pick];
          end
          default: begin
            buy_firm = chain_tail[index][pick];
            sell_firm = chain_tail[index][1 - pick];
          end
        endcase
        counts = '{0, 0, 0, 0};
        counts[chain_current % 4]++;
        for (int entry = 0; entry < 2; entry++) begin
          logic [9:0] buy_copy = table_subscription[buy_firm][16*entry +: 10];
          logic [9:0] sell_copy = table_subscription[sell_firm][16*entry +: 10];
          counts[buy_copy[1:0]]++;
          counts[sell_copy[1:0]]++;
          if (int'(buy_copy) == target) copies++;
          if (int'(sell_copy) == target) copies++;
        end
        found = copies == 2 && counts[0] <= 2 && counts[1] <= 2 && counts[2] <= 2 && counts[3] <= 2;
      end
      if (!found) begin
        fail($sformatf("bench: no chained event from session 0x%03h without a bank conflict", chain_current));
        return;
      end
      do bank = $urandom_range(3); while (counts[bank] >= 2);
      push_event(chain_current, buy_firm, pool_session_on(bank), sell_firm, $urandom_range(7));
      chain_current = target;
    endtask

    function string chain_label(int variant);
      case (variant)
        0: return "the buy firm's entries 0 and 1";
        1: return "the sell firm's entries 0 and 1";
        2: return "buy firm's entry 0 and sell firm's entry 0";
        3: return "buy firm's entry 0 and sell firm's entry 1";
        4: return "buy firm's entry 1 and sell firm's entry 0";
        5: return "buy firm's entry 1 and sell firm's entry 1";
        default: return "every pair at random";
      endcase
    endfunction

    // Events are offered at the rated pace. Each stream starts on a drained block, so the events of the
    // warm-up, whose reports meet no chain yet, are left out.
    task chained_run(int variant, int events, output int worst);
      string       label = chain_label(variant);
      int          warmup = 10;
      int          pace = rated_pace();
      int unsigned first = next_event;
      int          backlog = 0;
      int          shortfall = 0;
      int          measured;
      longint      span;
      real         interval;
      chain_current = chain_sessions[$urandom_range(7)];
      for (int i = 0; i < events; i++) begin
        chained_event(variant < 6 ? variant : $urandom_range(5));
        wait_cycles(pace);
        if (i >= warmup && in_queue.size() > backlog) backlog = in_queue.size();
      end
      drain();
      if (next_event - first != events) fail($sformatf("bench: chained stream took %0d of %0d events", next_event - first, events));
      for (int i = 0; i < events; i++) begin
        int r = ring(first + i);
        if (event_sent[r] != 6 || !event_conflict_free[r]) shortfall++;
      end
      span = event_descriptor_cycle[ring(first + events - 1)] - event_descriptor_cycle[ring(first + warmup)];
      interval = real'(span) / real'(events - 1 - warmup);
      worst = latency_over(first + warmup, events - warmup, measured);
      $display("workload: chained, %s: worst report latency %0d cycles over %0d events, one taken every %0.3f cycles, input backlog at most %0d beats",
               label, worst, measured, interval, backlog);
      if (shortfall > 0) fail($sformatf("bench: %0d chained events (%s) lack full fan-out or meet a bank conflict", shortfall, label));
      if (measured != events - warmup) fail($sformatf("bench: chained latency (%s) measured on %0d of %0d events", label, measured, events - warmup));
      if (interval > pace + 0.01 || backlog > 3) begin
        fail($sformatf("chained stream (%s): full fan-out events offered every %0d cycles taken every %0.3f cycles with %0d beats waiting",
                       label, pace, interval, backlog));
      end
    endtask

    // Each event's buy session is one of the previous event's six destinations, drawn at random, so
    // a report meets earlier messages of its session from every position of the event before. The
    // buy firm's two copies share a bank or not at random, which moves the copies by an expansion
    // cycle. Events are offered at the rated pace with every bank at two messages or fewer.
    task chained_random_run(int events, output int worst);
      int          warmup = 10;
      int          pace = rated_pace();
      int unsigned first = next_event;
      int          shared_firms [$];
      int          split_firms [$];
      int          all_firms [$];
      int          previous [6];
      int          backlog = 0;
      int          shortfall = 0;
      int          measured;
      longint      span;
      real         interval;

      // firms with both copies on one bank, to one session or to two
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 2; k++) begin
          int f = fresh_firm();
          int s0 = bank_sessions[b][2 + 3 * k];
          load_firm(f, make_subscription(1'b1, s0, 1'b1, k == 0 ? s0 : bank_sessions[b][3 + 3 * k]));
        end
      end
      quiesce();
      for (int f = 0; f < 256; f++) begin
        logic [63:0] word = table_subscription[f];
        if (!firm_loaded[f] || !word[15] || !word[31] || !session_enabled(word[9:0]) || !session_enabled(word[25:16])) continue;
        if (word[1:0] == word[17:16]) shared_firms.push_back(f);
        else split_firms.push_back(f);
        all_firms.push_back(f);
      end

      previous[0] = pool_sessions[$urandom_range(pool_sessions.size() - 1)];
      for (int i = 1; i < 6; i++) previous[i] = previous[0];
      for (int i = 0; i < events; i++) begin
        int  buy = previous[$urandom_range(5)];
        int  buy_firm;
        int  sell_firm;
        int  counts [4];
        bit  found = 1'b0;
        int  bank;
        for (int attempt = 0; attempt < 100 && !found; attempt++) begin
          logic [63:0] words [2];
          if ($urandom_range(1)) buy_firm = shared_firms[$urandom_range(shared_firms.size() - 1)];
          else buy_firm = split_firms[$urandom_range(split_firms.size() - 1)];
          sell_firm = all_firms[$urandom_range(all_firms.size() - 1)];
          words[0] = table_subscription[buy_firm];
          words[1] = table_subscription[sell_firm];
          counts = '{0, 0, 0, 0};
          counts[buy % 4]++;
          for (int side = 0; side < 2; side++) begin
            counts[words[side][1:0]]++;
            counts[words[side][17:16]]++;
          end
          found = counts[0] <= 2 && counts[1] <= 2 && counts[2] <= 2 && counts[3] <= 2;
        end
        if (!found) begin
          fail($sformatf("bench: no event without a bank conflict for buy session 0x%03h", buy));
          return;
        end
        do bank = $urandom_range(3); while (counts[bank] >= 2);
        previous[0] = buy;
        previous[1] = pool_session_on(bank);
        previous[2] = int'(table_subscription[buy_firm][9:0]);
        previous[3] = int'(table_subscription[buy_firm][25:16]);
        previous[4] = int'(table_subscription[sell_firm][9:0]);
        previous[5] = int'(table_subscription[sell_firm][25:16]);
        push_event(buy, buy_firm, previous[1], sell_firm, $urandom_range(7));
        wait_cycles(pace);
        if (i >= warmup && in_queue.size() > backlog) backlog = in_queue.size();
      end
      drain();
      if (next_event - first != events) fail($sformatf("bench: random chained stream took %0d of %0d events", next_event - first, events));
      for (int i = 0; i < events; i++) begin
        int r = ring(first + i);
        if (event_sent[r] != 6 || !event_conflict_free[r]) shortfall++;
      end
      span = event_descriptor_cycle[ring(first + events - 1)] - event_descriptor_cycle[ring(first + warmup)];
      interval = real'(span) / real'(events - 1 - warmup);
      worst = latency_over(first + warmup, events - warmup, measured);
      $display("workload: chained at random, %0d firms with shared and %0d with split copy banks: worst report latency %0d cycles over %0d events, one taken every %0.3f cycles, input backlog at most %0d beats",
               shared_firms.size(), split_firms.size(), worst, measured, interval, backlog);

      // how closely each report followed the previous first beat of its session
      begin
        int after [7] = '{default: 0};
        for (int i = warmup; i < events; i++) begin
          int edges = event_after_previous[ring(first + i)];
          if (edges >= 0) after[edges < 6 ? edges : 6]++;
        end
        $display("workload: chained at random, reports shown 1 to 5 and 6 or more edges after their session's previous first beat left: %0d %0d %0d %0d %0d %0d",
                 after[1], after[2], after[3], after[4], after[5], after[6]);
        if (after[0] > 0) fail($sformatf("random chained stream: %0d reports shown on the edge at which their session's previous first beat left", after[0]));
      end
      if (shortfall > 0) fail($sformatf("bench: %0d random chained events lack full fan-out or meet a bank conflict", shortfall));
      if (measured != events - warmup) fail($sformatf("bench: random chained latency measured on %0d of %0d events", measured, events - warmup));
      if (worst > 11) fail($sformatf("report latency %0d cycles on the random chained stream at one full fan-out event every %0d cycles, limit 11", worst, pace));
      if (interval > pace || backlog > 3) begin
        fail($sformatf("random chained stream: full fan-out events offered every %0d cycles taken every %0.3f cycles with %0d beats waiting",
                       pace, interval, backlog));
      end
    endtask

    // one stream of the file: its firms' subscription words, then its events at its own spacing
    task replay_stream(int base, output int worst);
      logic [79:0] header = stream_words[base];
      int          index = int'(header[71:64]);
      int          model_worst = int'(header[63:56]);
      int          spacing = int'(header[55:48]);
      int          firm_count = int'(header[47:32]);
      int          event_count = int'(header[31:16]);
      bit          listed [256] = '{default: 0};
      bit          named [1024] = '{default: 0};
      bit          fresh [256] = '{default: 0};
      int          sessions [$];
      logic [127:0] template_word = random_template(1'b1);
      logic [63:0] fee_word = {$urandom(), $urandom()};
      int unsigned first;
      int          conflicts = 0;
      int          measured;
      longint      span;
      real         interval = 0.0;
      worst = -1;

      // sessions and firms of the stream
      for (int i = 1; i <= firm_count; i++) begin
        logic [79:0] word = stream_words[base + i];
        listed[word[71:64]] = 1'b1;
        for (int entry = 0; entry < 2; entry++) if (word[16*entry + 15]) named[word[16*entry +: 10]] = 1'b1;
      end
      for (int i = 1; i <= event_count; i++) begin
        logic [79:0] word = stream_words[base + firm_count + i];
        if (!listed[word[17:10]] || !listed[word[35:28]]) begin
          fail($sformatf("latency stream %0d: event %0d names a firm without a subscription word in the stream", index, i - 1));
          return;
        end
        named[word[9:0]] = 1'b1;
        named[word[27:18]] = 1'b1;
      end
      for (int s = 0; s < 1024; s++) begin
        if (named[s] && (!session_loaded[s] || !session_enabled(10'(s)))) sessions.push_back(s);
      end

      // Sessions and firms new to the bench share one template and one fee word, so the staging word
      // is written once and most table writes cost only the index and the command.
      foreach (sessions[i]) table_write(TABLE_SEQUENCE, sessions[i], {96'h0, $urandom()});
      foreach (sessions[i]) table_write(TABLE_TEMPLATE, sessions[i], template_word);
      for (int i = 1; i <= firm_count; i++) begin
        int firm = int'(stream_words[base + i][71:64]);
        if (!firm_loaded[firm]) begin
          fresh[firm] = 1'b1;
          table_write(TABLE_FEE, firm, {64'h0, fee_word});
        end
      end
      for (int i = 1; i <= firm_count; i++) begin
        int firm = int'(stream_words[base + i][71:64]);
        if (fresh[firm] || table_subscription[firm] != stream_words[base + i][63:0]) begin
          table_write(TABLE_SUBSCRIPTION, firm, {64'h0, stream_words[base + i][63:0]});
        end
      end
      quiesce();

      // the model paced its streams for four lanes, so other lane counts take their own rated pace
      if (lanes != 4) spacing = rated_pace();
      first = next_event;
      for (int i = 1; i <= event_count; i++) begin
        logic [79:0] word = stream_words[base + firm_count + i];
        push_event(int'(word[9:0]), int'(word[17:10]), int'(word[27:18]), int'(word[35:28]), int'(word[38:36]));
        wait_cycles(spacing);
      end
      drain();
      if (next_event - first != event_count) fail($sformatf("bench: latency stream %0d took %0d of %0d events", index, next_event - first, event_count));
      for (int i = 0; i < event_count; i++) if (!event_conflict_free[ring(first + i)]) conflicts++;
      if (event_count > 1) begin
        span = event_descriptor_cycle[ring(first + event_count - 1)] - event_descriptor_cycle[ring(first)];
        interval = real'(span) / real'(event_count - 1);
      end
      worst = latency_over(first, event_count, measured);
      $display("workload: latency stream %0d, %0d events offered every %0d cycles: worst report latency %0d cycles, reference model %0d, one taken every %0.3f cycles",
               index, event_count, spacing, worst, model_worst, interval);
      if (conflicts > 0) fail($sformatf("latency stream %0d: %0d events meet a bank conflict", index, conflicts));
      if (measured != event_count) fail($sformatf("bench: latency stream %0d measured on %0d of %0d events", index, measured, event_count));
    endtask

    task replay_streams(output int worst);
      int fd;
      int base = 0;
      int streams = 0;
      int events = 0;
      worst = -1;
      fd = $fopen("tests/cases/latency_streams.hex", "r");
      if (fd == 0) begin
        fail("latency streams: tests/cases/latency_streams.hex is missing");
        return;
      end
      $fclose(fd);
      foreach (stream_words[i]) stream_words[i] = '0;
      $readmemh("tests/cases/latency_streams.hex", stream_words);

      // records are checked before any stream runs
      forever begin
        logic [79:0] header = stream_words[base];
        int          firm_count = int'(header[47:32]);
        int          event_count = int'(header[31:16]);
        if (header[79:72] == 8'hff && streams > 0) break;
        if (header[79:72] != 8'ha1 && streams == 0) begin
          fail("latency streams: tests/cases/latency_streams.hex holds no stream");
          return;
        end
        if (header[79:72] != 8'ha1) begin
          fail($sformatf("latency streams: word %0d is %020h, where a stream header or the end is expected", base, header));
          return;
        end
        streams++;
        events += event_count;
        if (streams > 8 || events > 2000 || event_count == 0 || base + firm_count + event_count + 1 >= STREAM_WORDS) begin
          fail($sformatf("latency streams: stream %0d is out of range with %0d firms and %0d events", streams - 1, firm_count, event_count));
          return;
        end
        for (int i = 1; i <= firm_count + event_count; i++) begin
          logic [7:0] expected = (i <= firm_count) ? 8'hf1 : 8'he1;
          if (stream_words[base + i][79:72] != expected) begin
            fail($sformatf("latency streams: word %0d is %020h, where a record tagged %02h is expected", base + i, stream_words[base + i], expected));
            return;
          end
        end
        base += 1 + firm_count + event_count;
      end

      base = 0;
      while (stream_words[base][79:72] == 8'ha1) begin
        int stream_worst;
        replay_stream(base, stream_worst);
        if (stream_worst > worst) worst = stream_worst;
        base += 1 + int'(stream_words[base][47:32]) + int'(stream_words[base][31:16]);
      end
    endtask

    task chained_latency();
      int worst = -1;
      build_chain();
      for (int variant = 0; variant < 7; variant++) begin
        int variant_worst;
        chained_run(variant, 120, variant_worst);
        if (variant_worst > worst) worst = variant_worst;
      end
      begin
        int stream_worst;
        replay_streams(stream_worst);
        if (stream_worst > worst) worst = stream_worst;
      end
      begin
        int random_worst;
        chained_random_run(CHAINED_RANDOM_EVENTS, random_worst);
        if (random_worst > worst) worst = random_worst;
      end
      $display("FIGURE report_latency_chained_cycles %0d", worst);
      if (worst > 11) fail($sformatf("report latency %0d cycles on the chained-session streams at one full fan-out event every %0d cycles, limit 11", worst, rated_pace()));
    endtask

    // The buy report goes to a disabled session and is dropped, so the sell report on the same bank
    // is the first report. The buy firm's two copies come from two other banks in the same cycles, so
    // dispatch must still give the report its place ahead of them.
    task dropped_buy_latency();
      int          events = 24;
      int          dead [4][2];
      int          buy_firms [$];
      int unsigned first;
      int          worst;
      int          measured;
      int          shortfall = 0;
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 2; k++) begin
          dead[b][k] = fresh_session(b);
          load_session(dead[b][k], 1'b0);
        end
      end
      foreach (pool_firms[i]) begin
        logic [63:0] word = table_subscription[pool_firms[i]];
        if (word[15] && word[31] && word[1:0] != word[17:16] && session_enabled(word[9:0]) && session_enabled(word[25:16])) begin
          buy_firms.push_back(pool_firms[i]);
        end
      end
      if (buy_firms.size() == 0) begin
        fail("bench: dropped buy report: no firm with two enabled copies on two banks");
        return;
      end
      quiesce();

      // one event at a time on an idle block
      first = next_event;
      for (int i = 0; i < events; i++) begin
        int          buy_firm = buy_firms[$urandom_range(buy_firms.size() - 1)];
        logic [63:0] buy_word = table_subscription[buy_firm];
        int          sell_firm;
        int          counts [4];
        int          bank;
        bit          found = 1'b0;
        do bank = $urandom_range(3); while (bank == int'(buy_word[1:0]) || bank == int'(buy_word[17:16]));
        for (int attempt = 0; attempt < 100 && !found; attempt++) begin
          logic [63:0] sell_word;
          sell_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
          sell_word = table_subscription[sell_firm];
          counts = '{0, 0, 0, 0};
          counts[bank] += 2;
          counts[buy_word[1:0]]++;
          counts[buy_word[17:16]]++;
          if (sell_word[15]) counts[sell_word[1:0]]++;
          if (sell_word[31]) counts[sell_word[17:16]]++;
          found = counts[0] <= 2 && counts[1] <= 2 && counts[2] <= 2 && counts[3] <= 2;
        end
        if (!found) begin
          fail($sformatf("bench: dropped buy report: no sell firm without a bank conflict on bank %0d", bank));
          return;
        end
        push_event(dead[bank][$urandom_range(1)], buy_firm, pool_session_on(bank), sell_firm, $urandom_range(7));
        drain();
      end

      for (int i = 0; i < events; i++) begin
        int r = ring(first + i);
        if (event_first_report[r] != 1 || event_sent[r] < 3 || !event_conflict_free[r]) shortfall++;
      end
      worst = latency_over(first, events, measured);
      $display("FIGURE report_latency_dropped_buy_cycles %0d", worst);
      if (next_event - first != events) fail($sformatf("bench: dropped buy report: %0d of %0d events taken", next_event - first, events));
      if (shortfall > 0) fail($sformatf("bench: %0d events with a dropped buy report lack the sell report and both buy copies, or meet a bank conflict", shortfall));
      if (measured != events) fail($sformatf("bench: dropped buy report latency measured on %0d of %0d events", measured, events));
      if (worst > 11) fail($sformatf("report latency %0d cycles with the buy report dropped on an idle block, limit 11", worst));
    endtask

    // fan-out cases
    task test_fanout();
      int s [16];
      int dead [3];
      int f_none;
      int f_entry0;
      int f_entry1;
      int f_both;
      int f_same;
      int f_dead;
      int f_bank;
      int wrap_session;

      for (int i = 0; i < 16; i++) begin
        s[i] = fresh_session(i % 4);
        load_session(s[i], 1'b1);
        pool_sessions.push_back(s[i]);
        bank_sessions[i % 4].push_back(s[i]);
      end
      for (int i = 0; i < 3; i++) begin
        dead[i] = fresh_session();
        load_session(dead[i], 1'b0);
        dead_sessions.push_back(dead[i]);
      end

      // compid lengths at the edges of the rule
      table_write(TABLE_TEMPLATE, s[0], make_template(0, 0, 1'b1, 1'b1));
      table_write(TABLE_TEMPLATE, s[1], make_template(7, 7, 1'b1));
      table_write(TABLE_TEMPLATE, s[2], make_template(0, 7, 1'b1, 1'b1));
      table_write(TABLE_TEMPLATE, s[3], make_template(7, 0, 1'b1, 1'b1));
      table_write(TABLE_TEMPLATE, s[4], make_template(3, 5, 1'b1, 1'b1));
      wrap_session = s[5];

      f_none = fresh_firm();
      load_firm(f_none, make_subscription(1'b0, s[1], 1'b0, $urandom_range(1023)));
      f_entry0 = fresh_firm();
      load_firm(f_entry0, make_subscription(1'b1, s[6], 1'b0, s[7]));
      f_entry1 = fresh_firm();
      load_firm(f_entry1, make_subscription(1'b0, s[8], 1'b1, s[9]));
      f_both = fresh_firm();
      load_firm(f_both, make_subscription(1'b1, s[10], 1'b1, s[11]));
      f_same = fresh_firm();
      load_firm(f_same, make_subscription(1'b1, s[12], 1'b1, s[12]));
      f_dead = fresh_firm();
      load_firm(f_dead, make_subscription(1'b1, dead[0], 1'b1, s[13]));
      f_bank = fresh_firm();
      load_firm(f_bank, make_subscription(1'b1, s[4], 1'b1, s[8]));
      pool_firms = '{f_none, f_entry0, f_entry1, f_both, f_same, f_dead, f_bank};
      ready_percent = 100;

      // fan-out from two to six
      push_event(s[0], f_none, s[1], f_none, 0);
      quiesce();
      push_event(s[2], f_entry0, s[3], f_none, 1);
      quiesce();
      push_event(s[2], f_none, s[3], f_entry1, 2);
      quiesce();
      push_event(s[4], f_both, s[5], f_entry0, 3);
      quiesce();
      push_event(s[13], f_both, s[14], f_both, 4);
      quiesce();
      check_counters();

      // disabled destinations
      push_event(dead[0], f_both, s[1], f_none, 5);
      push_event(s[1], f_none, dead[1], f_both, 6);
      push_event(dead[2], f_dead, dead[0], f_dead, 7);
      push_event(s[3], f_dead, s[2], f_none, 0);
      quiesce();
      check_counters();

      // self-match, internal cross and shared destinations
      push_event(s[6], f_both, s[6], f_entry0, 1);
      push_event(s[7], f_both, s[8], f_both, 2);
      push_event(s[9], f_same, s[10], f_none, 3);
      push_event(s[12], f_same, s[12], f_same, 4);
      quiesce();

      // both counterparties, a report and a drop copy, and every message on one bank
      push_event(s[0], f_none, s[4], f_none, 5);
      push_event(s[4], f_bank, s[0], f_bank, 6);
      push_event(s[0], f_both, s[8], f_bank, 7);
      push_event(s[4], f_bank, s[8], f_bank, 0);
      quiesce();

      // back-to-back events to the same sessions meet the write-back
      for (int i = 0; i < 12; i++) push_event(s[10], f_both, s[11], f_both, 3'(i));
      for (int i = 0; i < 8; i++) push_event(s[6], f_none, s[6], f_none, 3'(i));
      quiesce();

      // Two messages of one session in each event, across the wrap and on two ports each time. First
      // beats must follow the order in which the numbers were given, not their values.
      begin
        int          pair_session = fresh_session(2);
        int          f_double = fresh_firm();
        logic [31:0] numbers [$];
        load_session(pair_session, 1'b1, 32'hffff_ffff);
        load_firm(f_double, make_subscription(1'b1, pair_session, 1'b1, pair_session));
        close_windows();
        numbers.push_back(32'hffff_ffff);
        for (int i = 1; i < 6; i++) numbers.push_back(following(numbers[i - 1]));
        watch(pair_session);
        push_event(pair_session, f_none, pair_session, f_none, 0);
        push_event(s[0], f_double, s[1], f_none, 1);
        push_event(pair_session, f_none, pair_session, f_none, 2);
        quiesce();
        check_starts("fanout: six messages across the wrap", numbers, 1'b1);
        watch(-1);
        table_check(TABLE_SEQUENCE, pair_session);
      end

      // sequence wrap
      table_write(TABLE_SEQUENCE, wrap_session, {96'h0, 32'hffff_fffe});
      for (int i = 0; i < 3; i++) push_event(wrap_session, f_none, s[6], f_entry0, 3'(i));
      quiesce();
      if (next_seq[wrap_session] != 32'd1) fail($sformatf("bench: wrap session at %08h after the wrap events", next_seq[wrap_session]));
      table_check(TABLE_SEQUENCE, wrap_session);
      check_counters();

      // mixed stream
      for (int i = 0; i < 600; i++) begin
        random_event(15, 15, 8);
        throttle(9);
      end
      quiesce();
      for (int i = 0; i < 16; i++) table_check(TABLE_SEQUENCE, s[i]);
      check_counters();
    endtask

    // back-pressure
    task test_backpressure();
      build_pools(6, 12, 3, 20);
      gap_percent = 30;
      ready_percent = 60;
      stall_permille = 4;
      for (int i = 0; i < 900; i++) begin
        random_event();
        throttle(12);
      end
      ready_percent = 25;
      stall_permille = 10;
      gap_percent = 0;
      for (int i = 0; i < 300; i++) begin
        random_event();
        throttle(12);
      end
      quiesce();
      check_counters();

      // every port held while the traffic of one bank fills the block
      for (int b = 0; b < 4; b++) begin
        ready_low = 1'b1;
        for (int i = 0; i < 16; i++) begin
          int buy = bank_sessions[b][$urandom_range(bank_sessions[b].size() - 1)];
          int sell = bank_sessions[b][$urandom_range(bank_sessions[b].size() - 1)];
          push_event(buy, pool_firms[$urandom_range(pool_firms.size() - 1)], sell, pool_firms[$urandom_range(pool_firms.size() - 1)], $urandom_range(7));
        end
        wait_cycles(500);
        ready_low = 1'b0;
        ready_percent = 100;
        stall_permille = 0;
        drain();
      end
      check_counters();

      // tracking entries of one bank
      begin
        int quiet_firm = fresh_firm();
        load_firm(quiet_firm, make_subscription(1'b0, 0, 1'b0, 0));
        for (int b = 0; b < 4; b++) begin
          int sessions [$] = bank_sessions[b];
          int copy_firm = fresh_firm();
          $display("backpressure: tracking entries of bank %0d", b);
          load_firm(copy_firm, make_subscription(1'b1, sessions[2], 1'b1, sessions[3]));
          close_windows();
          ready_low = 1'b1;
          push_event(sessions[0], copy_firm, sessions[1], copy_firm, $urandom_range(7));
          push_event(sessions[4], quiet_firm, dead_sessions[0], quiet_firm, $urandom_range(7));
          wait_cycles(80);

          // Seven entries are now in use. Self-matches with drop copies keep reports waiting while the
          // held ports let one message out at a time, so each free entry meets two reports at once.
          for (int round = 0; round < 8; round++) begin
            int s = sessions[round % sessions.size()];
            if (round % 3 == 0) push_event(s, copy_firm, s, copy_firm, $urandom_range(7));
            wait_cycles(40);
            release_one_message((round + b) % 4);
            wait_cycles(20);
          end

          // lost record of the held messages
          in_pause = 1'b1;
          core_reset();
          ready_low = 1'b0;
          check_lost();
          in_pause = 1'b0;
          quiesce();
        end
        check_counters();
      end

      // one port held for a long time while the others run, each in turn
      ready_percent = 100;
      stall_permille = 0;
      fork
        begin
          for (int i = 0; i < 200; i++) begin
            random_event();
            throttle(12);
          end
        end
        begin
          for (int p = 0; p < 4; p++) begin
            port_stuck = 4'b0001 << p;
            wait_cycles(600);
          end
          port_stuck = 4'b0000;
        end
      join
      quiesce();
      check_counters();

      // Messages N, N+1 and N+2 of one session on three ports, with N's port held for 1,000 cycles
      // while other traffic fills the block. Once it is ready the three first beats must leave on
      // consecutive edges.
      $display("backpressure: one session's first beats on three ports, the first port held");
      begin
        int          session = fresh_session(1);
        int          quiet_firm = fresh_firm();
        int          refused = 0;
        logic [31:0] numbers [$];
        load_session(session, 1'b1);
        load_firm(quiet_firm, make_subscription(1'b0, 0, 1'b0, 0));
        close_windows();
        numbers.push_back(next_seq[session]);
        for (int i = 1; i < 3; i++) numbers.push_back(following(numbers[i - 1]));
        watch(session);
        catch_first(session, 0);
        push_event(session, quiet_firm, bank_sessions[0][0], quiet_firm, 0);
        wait_caught("backpressure");
        wait_cycles(20);
        push_event(session, quiet_firm, bank_sessions[2][0], quiet_firm, 1);
        wait_cycles(30);
        push_event(session, quiet_firm, bank_sessions[3][0], quiet_firm, 2);
        wait_cycles(30);
        for (int i = 0; i < 40; i++) random_event();
        for (int i = 0; i < 1000; i++) begin
          @(posedge clk_core);
          if (!in_ready) refused++;
        end
        $display("backpressure: in_ready low in %0d of the 1,000 cycles that port %0d was held, %0d ingress beats waiting",
                 refused, catch_port, in_queue.size());
        if (watch_starts.size() != 0) fail($sformatf("backpressure: session 0x%03h started a message while port %0d held its first", session, catch_port));
        if (refused == 0) fail("bench: backpressure: the held port never filled the block");
        catch_session = -1;
        quiesce();
        check_starts("backpressure: three first beats behind a held port", numbers);
        if (watch_starts.size() == 3) begin
          for (int i = 1; i < 3; i++) begin
            if (watch_starts[i].transfer != watch_starts[0].transfer + i) begin
              fail($sformatf("backpressure: first beat of MsgSeqNum %08h left %0d edges after the held one, expected %0d",
                             watch_starts[i].seq, watch_starts[i].transfer - watch_starts[0].transfer, i));
            end
          end
          if (watch_starts[0].port == watch_starts[1].port || watch_starts[0].port == watch_starts[2].port ||
              watch_starts[1].port == watch_starts[2].port) begin
            fail($sformatf("bench: backpressure: the three messages left on ports %0d, %0d and %0d", watch_starts[0].port,
                           watch_starts[1].port, watch_starts[2].port));
          end
        end
        watch(-1);
      end
      check_counters();
    endtask

    // tables
    task test_tables();
      logic [127:0] value;
      logic [31:0]  word;
      int           sessions [$];
      int           firms [$];

      // registers
      reg_expect(ADDR_ID, ID_VALUE);
      reg_write32(ADDR_ID, 32'h0);
      reg_expect(ADDR_ID, ID_VALUE);
      reg_expect(8'h03, 32'h0);
      reg_expect(8'h7f, 32'h0);
      reg_expect(8'hff, 32'h0);
      reg_write32(8'h30, 32'hffff_ffff);
      reg_expect(8'h30, 32'h0);
      reg_expect(ADDR_COMMAND, 32'h0);
      reg_expect(ADDR_TABLE_COMMAND, 32'h0);
      reg_write32(ADDR_EVENT_COUNT, 32'h1234);
      reg_expect(ADDR_EVENT_COUNT, 32'h0);
      reg_write32(ADDR_LOST_COUNT, 32'h5);
      reg_expect(ADDR_LOST_COUNT, 32'h0);
      reg_write32(ADDR_STATUS, 32'hffff_ffff);
      reg_expect(ADDR_STATUS, 32'h0);
      reg_write32(ADDR_LOST_INDEX, 32'h15);
      reg_expect(ADDR_LOST_INDEX, 32'h15, 32'h1f);
      reg_write32(ADDR_TABLE_INDEX, 32'h0002_02a5);
      reg_expect(ADDR_TABLE_INDEX, 32'h0002_02a5, 32'h0003_03ff);
      index_known = 1'b0;
      for (int w = 0; w < 4; w++) begin
        word = $urandom();
        reg_write32(ADDR_TABLE_DATA0 + 8'(w), word);
        staged[w] = word;
        staged_known[w] = 1'b1;
      end
      for (int w = 0; w < 4; w++) reg_expect(ADDR_TABLE_DATA0 + 8'(w), staged[w]);

      // firms across the table, and sessions over every bank and row bit
      for (int f = 0; f < 256; f += 5) firms.push_back(f);
      firms.push_back(255);
      foreach (firms[i]) begin
        load_firm(firms[i], {$urandom(), $urandom()});
      end
      foreach (firms[i]) begin
        table_read(TABLE_FEE, firms[i], value, i < 4);
        if (value[63:0] !== table_fee[firms[i]]) fail($sformatf("fee entry 0x%02h reads %016h, expected %016h", firms[i], value[63:0], table_fee[firms[i]]));
        table_read(TABLE_SUBSCRIPTION, firms[i], value, i < 4);
        if ((value[63:0] & SUBSCRIPTION_MASK) !== (table_subscription[firms[i]] & SUBSCRIPTION_MASK)) begin
          fail($sformatf("subscription entry 0x%02h reads %016h, expected %016h", firms[i], value[63:0], table_subscription[firms[i]]));
        end
      end
      sessions = '{0, 1, 2, 3, 1020, 1021, 1022, 1023};
      for (int bit_number = 2; bit_number < 10; bit_number++) begin
        sessions.push_back(1 << bit_number);
        sessions.push_back(1023 ^ (1 << bit_number));
      end
      for (int i = 0; i < 16; i++) sessions.push_back(fresh_session());
      foreach (sessions[i]) begin
        if (!session_loaded[sessions[i]]) begin
          load_session(sessions[i], 1'b1);
          next_seq[sessions[i]] = $urandom();
          table_write(TABLE_SEQUENCE, sessions[i], {96'h0, next_seq[sessions[i]]});
        end
      end
      close_windows();
      foreach (sessions[i]) begin
        table_read(TABLE_TEMPLATE, sessions[i], value);
        if ((value & TEMPLATE_MASK) !== (table_template[sessions[i]] & TEMPLATE_MASK)) begin
          fail($sformatf("template entry 0x%03h reads %032h, expected %032h", sessions[i], value, table_template[sessions[i]]));
        end
        table_read(TABLE_SEQUENCE, sessions[i], value, i < 4);
        if (value[31:0] !== next_seq[sessions[i]]) fail($sformatf("sequence entry 0x%03h reads %08h, expected %08h", sessions[i], value[31:0], next_seq[sessions[i]]));
      end

      // table commands other than read and write do nothing
      set_index(TABLE_FEE, firms[1]);
      stage({64'h0, 64'h1122_3344_5566_7788}, 2);
      reg_write32(ADDR_TABLE_COMMAND, 32'h3);
      reg_write32(ADDR_TABLE_COMMAND, 32'h0);
      reg_write32(ADDR_TABLE_COMMAND, 32'h6);
      reg_expect(ADDR_TABLE_DATA0, 32'h5566_7788);
      reg_expect(ADDR_TABLE_DATA0 + 8'd1, 32'h1122_3344);
      table_check(TABLE_FEE, firms[1]);

      // writes and reads racing traffic
      pool_sessions.delete();
      for (int b = 0; b < 4; b++) begin
        bank_sessions[b].delete();
        for (int i = 0; i < 4; i++) begin
          int s = fresh_session(b);
          load_session(s, 1'b1);
          pool_sessions.push_back(s);
          bank_sessions[b].push_back(s);
        end
      end
      pool_firms.delete();
      for (int i = 0; i < 6; i++) begin
        int f = fresh_firm();
        load_firm(f, make_subscription(1'b1, bank_sessions[i % 4][0], chance(50), bank_sessions[(i + 1) % 4][1]));
        pool_firms.push_back(f);
      end
      close_windows();
      ready_percent = 70;
      gap_percent = 10;
      for (int round = 0; round < 6; round++) begin
        int           hot_session = pool_sessions[$urandom_range(pool_sessions.size() - 1)];
        int           hot_firm = pool_firms[$urandom_range(pool_firms.size() - 1)];
        int           table_number = (round % 3 == 0) ? TABLE_SEQUENCE : (round % 3 == 1) ? TABLE_TEMPLATE : TABLE_FEE;
        int           index = (table_number == TABLE_FEE) ? hot_firm : hot_session;
        logic [127:0] word = (table_number == TABLE_TEMPLATE) ? random_template(1'b1) : {64'h0, $urandom(), $urandom()};
        set_index(table_number, index);
        stage(word, table_words(table_number));
        fork
          begin
            for (int i = 0; i < 200; i++) begin
              if (chance(50)) push_event(hot_session, hot_firm, pool_sessions[$urandom_range(15)], hot_firm, $urandom_range(7));
              else random_event(10, 10, 0);
              throttle(9);
            end
          end
          begin
            wait_cycles(200 + $urandom_range(200));
            table_commit(table_number, index, word);
            sequence_read_in_traffic(hot_session);
            if (in_queue.size() == 0) $display("tables: round %0d finished its accesses after the traffic", round);
          end
        join
        quiesce();
        table_check(TABLE_SEQUENCE, hot_session);
      end

      // sequence reads while write-backs of the session wait in its bank
      for (int b = 0; b < 4; b++) begin
        int hot_session = bank_sessions[b][0];
        int busy_firm = fresh_firm();
        load_firm(busy_firm, make_subscription(1'b1, bank_sessions[b][2], 1'b1, bank_sessions[b][3]));
        table_write(TABLE_SEQUENCE, hot_session, {96'h0, $urandom() & 32'hffff_f000});
        close_windows();
        fork
          begin
            for (int i = 0; i < 100; i++) begin
              push_event(hot_session, busy_firm, bank_sessions[b][1], busy_firm, $urandom_range(7));
              throttle(9);
            end
          end
          begin
            wait_cycles(100);
            repeat (6) sequence_read_in_traffic(hot_session);
          end
        join
        quiesce();
        table_check(TABLE_SEQUENCE, hot_session);
      end

      // The messages alternate between the hot row and a second row of the same bank, so a read
      // granted after the second row's message takes the hot word from the write-back queue. Each
      // bank starts once from a random word with bits 11:0 clear and once from its complement with
      // bits 11:9 set and 8:0 clear. The hot row takes about a hundred numbers for each read, so
      // the early reads see bit 9 clear in the first half and set in the second.
      for (int b = 0; b < 4; b++) begin
        int          hot_session = bank_sessions[b][0];
        int          other_session = bank_sessions[b][1];
        int          busy_firm = fresh_firm();
        logic [31:0] base = $urandom();
        load_firm(busy_firm, make_subscription(1'b1, hot_session, 1'b1, other_session));
        for (int half = 0; half < 2; half++) begin
          bit reads_done = 1'b0;
          table_write(TABLE_SEQUENCE, hot_session, {96'h0, half ? {~base[31:12], 12'he00} : {base[31:12], 12'h000}});
          close_windows();
          fork
            begin
              while (!reads_done) begin
                push_event(hot_session, busy_firm, other_session, busy_firm, $urandom_range(7));
                throttle(9);
              end
            end
            begin
              wait_cycles(40);
              repeat (8) sequence_read_in_traffic(hot_session);
              reads_done = 1'b1;
            end
          join
          quiesce();
          table_check(TABLE_SEQUENCE, hot_session);
        end
      end

      // a subscription entry moving between two sessions while its firm trades
      begin
        int firm = pool_firms[0];
        int session_a = fresh_session(0);
        int session_b = fresh_session(1);
        load_session(session_a, 1'b1);
        load_session(session_b, 1'b1);

        // short CompIDs leave most of the body in the first beat, which tells the events apart
        table_write(TABLE_TEMPLATE, session_a, make_template(2, 2, 1'b1));
        table_write(TABLE_TEMPLATE, session_b, make_template(2, 2, 1'b1));
        table_write(TABLE_SUBSCRIPTION, firm, {64'h0, make_subscription(1'b1, session_a, 1'b0, 0)});
        close_windows();
        fork
          begin
            for (int i = 0; i < 300; i++) begin
              push_event(10'(pool_sessions[$urandom_range(15)]), 8'(firm), 10'(pool_sessions[$urandom_range(15)]),
                         8'(pool_firms[1]), 3'($urandom_range(7)));
              throttle(9);
            end
          end
          begin
            logic [63:0] word = make_subscription(1'b1, session_b, 1'b0, 0);
            wait_cycles(200);
            open_sub_window(firm, word);
            wait_cycles(100);
            table_write(TABLE_SUBSCRIPTION, firm, {64'h0, word});
          end
        join
        quiesce();
        table_check(TABLE_SUBSCRIPTION, firm);
      end
      // A sequence write of 5 while numbers 100 and 101 wait on held ports. The messages numbered
      // 5 and 6 must start after 101, in the order the numbers were given.
      begin
        int          hot_session = fresh_session(3);
        int          quiet_firm = fresh_firm();
        logic [31:0] numbers [$] = '{32'd100, 32'd101, 32'd5, 32'd6};
        load_session(hot_session, 1'b1, 32'd100);
        load_firm(quiet_firm, make_subscription(1'b0, 0, 1'b0, 0));
        close_windows();
        watch(hot_session);
        ready_low = 1'b1;
        push_event(hot_session, quiet_firm, hot_session, quiet_firm, 0);
        wait_cycles(60);
        table_write(TABLE_SEQUENCE, hot_session, {96'h0, 32'd5});
        push_event(hot_session, quiet_firm, hot_session, quiet_firm, 1);
        wait_cycles(60);
        if (watch_starts.size() != 0) fail("bench: tables: a message left while every port was held");
        ready_low = 1'b0;
        quiesce();
        check_starts("tables: sequence write with two messages in flight", numbers, 1'b1);
        watch(-1);
        table_check(TABLE_SEQUENCE, hot_session);
      end

      $display("tables: %0d messages met an open table write with the old entry and %0d with the new one", window_old, window_new);
      if (window_old == 0 || window_new == 0) fail("bench: table writes never met traffic in flight");
      check_counters();
    endtask

    // core reset cases
    task reset_mid_traffic(int percent_ready, bit hold_ports);
      $display("core_reset: mid-traffic with %0d%% ready, ports held %0d", percent_ready, hold_ports);
      start_traffic(1'b0);
      wait_cycles(150 + $urandom_range(300));
      if (hold_ports) begin
        ready_low = 1'b1;
        wait_cycles(300);
      end
      assert_core_reset();
      in_pause = 1'b1;
      release_core_reset(32);
      stop_traffic();
      ready_low = 1'b0;
      check_lost();
      in_pause = 1'b0;
      quiesce();
      check_counters();
    endtask

    task test_core_reset();
      logic [127:0] template_word;
      int           staged_session;
      int           fresh [4];
      int           fresh_firm_id;

      build_pools(5, 10, 2, 10);
      if (!session_loaded[0]) load_session(0, 1'b1);
      ready_percent = 80;

      // mid-traffic, under random back-pressure and with every port held
      for (int i = 0; i < 3; i++) begin
        ready_percent = 60 + 20 * i;
        reset_mid_traffic(ready_percent, 1'b0);
      end
      ready_percent = 100;
      reset_mid_traffic(100, 1'b1);

      // a message cut after its first beat
      $display("core_reset: a message cut after its first beat");
      ready_percent = 100;
      for (int i = 0; i < 8; i++) random_event();
      freeze_on_first = 1'b1;
      wait (frozen);
      wait_cycles(40);
      in_pause = 1'b1;
      core_reset();
      freeze_on_first = 1'b0;
      frozen = 1'b0;
      check_lost();
      in_pause = 1'b0;
      quiesce();
      check_counters();

      // an event cut by the reset is a short group afterwards
      $display("core_reset: an event cut by the reset");
      for (int i = 0; i < 2; i++) begin
        logic [511:0] body = random512();
        push_beat(make_descriptor(pool_sessions[0], pool_firms[0], pool_sessions[1], pool_firms[1], 0), 1'b0);
        if (i == 1) push_beat(body[255:0], 1'b0);
        while (in_queue.size() > 0) @(posedge clk_core);
        wait_cycles(4);
        in_pause = 1'b1;
        core_reset();
        check_lost();
        if (i == 0) push_beat(body[255:0], 1'b0);
        push_beat(body[511:256], 1'b1);
        random_event();
        in_pause = 1'b0;
        quiesce();
        if (count_framing != 1) fail("bench: cut event not seen as one short group");
        check_counters();
      end

      // a beat offered in the first cycle after the reset is a descriptor
      $display("core_reset: a beat offered in the first cycle after the reset");
      for (int i = 0; i < 4; i++) begin
        fresh[i] = fresh_session();
        load_session(fresh[i], 1'b1);
      end
      fresh_firm_id = fresh_firm();
      load_firm(fresh_firm_id, make_subscription(1'b1, fresh[2], 1'b1, fresh[3]));
      close_windows();
      assert_core_reset();
      push_event(fresh[0], fresh_firm_id, fresh[1], fresh_firm_id, 5);
      fork
        release_core_reset(32);
        begin
          wait (rst_core_n);
          reg_expect(ADDR_TABLE_DATA0, staged[0]);
        end
      join
      quiesce();
      check_lost();
      check_counters();

      // a full lost record overwritten by the next reset
      $display("core_reset: the lost record overwritten by a second reset");
      for (int round = 0; round < 2; round++) begin
        ready_low = 1'b1;
        for (int i = 0; i < 24; i++) random_event(0, 0, 0);
        wait_cycles(800);
        in_pause = 1'b1;
        core_reset();
        ready_low = 1'b0;
        check_lost(round == 1);
        if (round == 0) $display("core_reset: %0d entries kept in the lost record", record_kept.size());
        in_pause = 1'b0;
      end
      quiesce();
      check_counters();

      // clearing CORE_RESET alone, and LOST_INDEX through a reset
      reg_write32(ADDR_LOST_INDEX, 32'h13);
      core_reset();
      reg_expect(ADDR_LOST_INDEX, 32'h13, 32'h1f);
      reg_expect(ADDR_STATUS, 32'h1, 32'h3);
      reg_write32(ADDR_STATUS, 32'h1);
      reg_expect(ADDR_STATUS, 32'h0, 32'h3);
      reg_expect(ADDR_LOST_COUNT, 32'h0);
      status_core_reset = 1'b0;

      // A report dropped because its session's enable is cleared between two numbered messages takes
      // no tracking entry, so the next message waits only for the one held on its port.
      $display("core_reset: a report dropped between two numbered messages of its session");
      begin
        int           session = session_loaded['h011] ? fresh_session(1) : 'h011;
        int           quiet_firm = fresh_firm();
        logic [127:0] enabled_word;
        logic [31:0]  numbers [$];
        load_session(session, 1'b1);
        load_firm(quiet_firm, make_subscription(1'b0, 0, 1'b0, 0));
        close_windows();
        enabled_word = table_template[session];
        in_pause = 1'b1;
        core_reset();
        check_lost();
        in_pause = 1'b0;
        numbers = '{next_seq[session], following(next_seq[session])};
        watch(session);
        catch_first(session, 0);
        push_event(session, quiet_firm, pool_sessions[0], quiet_firm, 1);
        wait_caught("core_reset");
        wait_cycles(20);
        in_flight_numbered = 1'b1;
        table_write(TABLE_TEMPLATE, session, enabled_word & ~(128'h1 << 112));
        push_event(session, quiet_firm, pool_sessions[1], quiet_firm, 2);
        wait_cycles(60);
        table_write(TABLE_TEMPLATE, session, enabled_word);
        in_flight_numbered = 1'b0;
        push_event(session, quiet_firm, pool_sessions[2], quiet_firm, 3);
        wait_cycles(60);
        if (watch_starts.size() != 0) fail($sformatf("core_reset: session 0x%03h started a message while port %0d held its first", session, catch_port));
        catch_session = -1;
        quiesce();
        check_starts("core_reset: report dropped between two numbered messages", numbers);
        watch(-1);
        reg_expect(ADDR_DROP_COUNT, 32'd1);
        check_counters();
        in_pause = 1'b1;
        core_reset();
        reg_expect(ADDR_LOST_COUNT, 32'h0);
        check_lost();
        in_pause = 1'b0;
      end

      // a core reset between staging and commit
      $display("core_reset: a reset between staging and commit");
      staged_session = 12'h155;
      if (!session_loaded[staged_session]) load_session(staged_session, 1'b1);
      table_write(TABLE_TEMPLATE, 0, make_template(4, 4, 1'b1));
      template_word = make_template(6, 2, 1'b1);
      set_index(TABLE_TEMPLATE, staged_session);
      stage(template_word, 4);
      core_reset();
      table_commit(TABLE_TEMPLATE, staged_session, template_word);
      close_windows();
      table_check(TABLE_TEMPLATE, staged_session);
      table_check(TABLE_TEMPLATE, 0);
      check_lost();
      push_event(10'(staged_session), pool_firms[0], 10'(0), pool_firms[1], 2);
      quiesce();

      // clearing the record while it is clear changes nothing
      reg_write32(ADDR_COMMAND, 32'h1);
      reg_expect(ADDR_LOST_COUNT, 32'h0);
      reg_expect(ADDR_STATUS, 32'h0, 32'h3);
      check_counters();
    endtask

    // register handshake against both resets
    task core_reset_in_access(int kind, int offset, int session, int buddy, int firm);
      logic [31:0]  value = $urandom();
      logic [31:0]  read_value;
      case (kind)
        0: stage({$urandom(), $urandom(), $urandom(), $urandom()}, 4);
        2: begin
          set_index(TABLE_SEQUENCE, session);
          stage({96'h0, value}, 1);
        end
        3: set_index(TABLE_TEMPLATE, session);
        default: ;
      endcase
      fork
        begin
          case (kind)
            0: begin
              reg_read32(ADDR_TABLE_DATA0 + 8'(offset % 4), read_value);
              if (read_value !== staged[offset % 4]) fail($sformatf("read cut by a core reset returned %08h, expected %08h", read_value, staged[offset % 4]));
            end
            1: begin
              reg_write32(ADDR_TABLE_DATA0 + 8'd1, value);
              staged[1] = value;
            end
            2: table_commit(TABLE_SEQUENCE, session, {96'h0, value});
            default: begin
              reg_write32(ADDR_TABLE_COMMAND, 32'd1);
              for (int w = 0; w < 4; w++) staged[w] = table_template[session][32*w +: 32];
            end
          endcase
        end
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk_core);
          core_reset();
        end
      join
      check_lost();
      case (kind)
        1: reg_expect(ADDR_TABLE_DATA0 + 8'd1, value);
        2: begin
          push_event(10'(session), 8'(firm), 10'(buddy), 8'(firm), 3'(offset));
          quiesce();
          table_check(TABLE_SEQUENCE, session);
        end
        3: for (int w = 0; w < 4; w++) reg_expect(ADDR_TABLE_DATA0 + 8'(w), staged[w], TEMPLATE_MASK[32*w +: 32]);
        default: ;
      endcase
    endtask

    task reg_reset_in_access(bit write, int offset);
      logic [31:0] value = $urandom();
      logic [31:0] old_value;
      logic [31:0] read_value;
      bit          ok;
      stage({$urandom(), $urandom(), $urandom(), $urandom()}, 4);
      old_value = staged[1];
      fork
        begin
          if (write) reg_access(1'b1, ADDR_TABLE_DATA0 + 8'd1, value, read_value, ok);
          else reg_access(1'b0, ADDR_TABLE_DATA0 + 8'd3, 32'h0, read_value, ok);
          if (ok && !write && read_value !== staged[3]) fail($sformatf("read returned %08h, expected %08h", read_value, staged[3]));
        end
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk_reg);
          reg_reset();
          reg_expect(ADDR_TABLE_DATA0 + 8'd2, staged[2]);
        end
      join
      reg_read32(ADDR_TABLE_DATA0 + 8'd1, read_value);
      if (write) begin
        if (read_value !== value && read_value !== old_value) begin
          fail($sformatf("write cut by a register-port reset left %08h, neither the old %08h nor the new %08h", read_value, old_value, value));
        end
      end else if (read_value !== old_value) begin
        fail($sformatf("read cut by a register-port reset changed TABLE_DATA1 to %08h", read_value));
      end
      staged[1] = read_value;
    endtask

    task test_reg_handshake();
      int     session;
      int     buddy;
      int     firm;
      longint start;
      int     length;

      session = fresh_session();
      load_session(session, 1'b1);
      buddy = fresh_session();
      load_session(buddy, 1'b1);
      firm = fresh_firm();
      load_firm(firm, make_subscription(1'b0, 0, 1'b0, 0));
      close_windows();

      // handshake length in clk_core cycles, request to the fall of reg_ack
      start = cycle;
      reg_expect(ADDR_ID, ID_VALUE);
      length = int'(cycle - start);
      $display("reg_handshake: one access takes %0d clk_core cycles", length);

      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = 0; offset <= length + 4; offset += (kind == 2) ? 2 : 3) begin
          core_reset_in_access(kind, offset, session, buddy, firm);
        end
      end
      for (int offset = 0; offset <= 16; offset++) begin
        reg_reset_in_access(1'b1, offset);
        reg_reset_in_access(1'b0, offset);
      end
      check_counters();
    endtask

    // resets from a random state
    task random_register_traffic();
      while (!traffic_stop) begin
        logic [31:0] value;
        bit          ok;
        int          choice = $urandom_range(5);
        case (choice)
          0: reg_access(1'b0, ADDR_ID, 32'h0, value, ok);
          1: reg_access(1'b0, ADDR_STATUS, 32'h0, value, ok);
          2: reg_access(1'b0, ADDR_EVENT_COUNT + 8'($urandom_range(3)), 32'h0, value, ok);
          3: begin
            int w = $urandom_range(3);
            value = $urandom();
            staged_known[w] = 1'b0;
            reg_access(1'b1, ADDR_TABLE_DATA0 + 8'(w), value, value, ok);
          end
          4: begin
            index_known = 1'b0;
            reg_access(1'b1, ADDR_TABLE_INDEX, $urandom(), value, ok);
          end
          default: reg_access(1'b0, ADDR_LOST_INDEX, 32'h0, value, ok);
        endcase
        if (ok && choice == 0 && value !== ID_VALUE) fail($sformatf("ID read %08h during random traffic", value));
        repeat ($urandom_range(4)) @(posedge clk_reg);
      end
    endtask

    task random_traffic();
      while (!traffic_stop) begin
        random_event();
        throttle(9);
      end
    endtask

    // traffic runs in the background until stop_traffic
    task start_traffic(bit with_registers);
      traffic_stop = 1'b0;
      traffic_threads = with_registers ? 2 : 1;
      fork
        begin
          random_traffic();
          traffic_threads--;
        end
      join_none
      if (with_registers) begin
        fork
          begin
            random_register_traffic();
            traffic_threads--;
          end
        join_none
      end
    endtask

    task stop_traffic();
      traffic_stop = 1'b1;
      wait (traffic_threads == 0);
      traffic_stop = 1'b0;
    endtask

    task test_resets();
      build_pools(5, 10, 2, 10);
      for (int round = 0; round < 9; round++) begin
        int kind = round % 3;
        $display("resets: round %0d, kind %0d (both, core, register port)", round, kind);
        ready_percent = 40 + $urandom_range(60);
        gap_percent = $urandom_range(40);
        start_traffic(1'b1);
        wait_cycles(200 + $urandom_range(400));
        in_pause = 1'b1;
        case (kind)
          0: both_resets();
          1: core_reset();
          default: reg_reset();
        endcase
        stop_traffic();
        if (kind != 2) check_lost();
        in_pause = 1'b0;
        quiesce();
        for (int w = 0; w < 4; w++) begin
          logic [31:0] value;
          reg_read32(ADDR_TABLE_DATA0 + 8'(w), value);
          staged[w] = value;
          staged_known[w] = 1'b1;
        end
        index_known = 1'b0;
        check_counters();
      end
    endtask

    // framing
    task test_framing();
      logic [31:0] value;
      build_pools(4, 8, 1, 10);
      ready_percent = 100;

      // short groups
      random_event();
      push_beat(random256(), 1'b1);
      random_event();
      push_beat(random256(), 1'b0);
      push_beat(random256(), 1'b1);
      random_event();
      quiesce();
      if (count_framing != 2) fail("bench: expected two short groups");
      check_counters();

      // a long group is discarded up to its last beat
      for (int i = 0; i < 3; i++) push_beat(random256(), 1'b0);
      random_event();
      random_event();
      quiesce();
      check_counters();
      for (int i = 0; i < 5; i++) push_beat(random256(), 1'b0);
      push_beat(random256(), 1'b1);
      random_event();
      quiesce();
      check_counters();

      // a cut group behind an event still waiting for expansion, at each queue position
      begin
        int busy_firm = fresh_firm();
        load_firm(busy_firm, make_subscription(1'b1, bank_sessions[0][0], 1'b1, bank_sessions[0][1]));
        for (int round = 0; round < 8; round++) begin
          if (round % 2 == 1) random_event();
          push_event(bank_sessions[0][2], busy_firm, bank_sessions[0][3], busy_firm, $urandom_range(7));
          random_event();
          push_beat(random_descriptor(), 1'b0);
          push_beat(random256(), 1'b1);
          quiesce();
        end
        check_counters();
      end

      // a cut group on each event slot, with the events ahead held on the ports
      begin
        int rated_firm [2];
        for (int i = 0; i < 2; i++) begin
          rated_firm[i] = fresh_firm();
          load_firm(rated_firm[i], make_subscription(1'b1, bank_sessions[2 * i][0], 1'b1, bank_sessions[2 * i + 1][0]));
        end
        close_windows();
        for (int ahead = 0; ahead < 4; ahead++) begin
          ready_low = 1'b1;
          for (int i = 0; i < ahead; i++) firm_pair_event(rated_firm[0], rated_firm[1]);
          push_beat(random_descriptor(), 1'b0);
          push_beat(random256(), 1'b1);
          wait_cycles(60);
          drain();
        end
        rated_check("framing", rated_firm[0], rated_firm[1], 200);
        check_counters();
      end

      // clearing the status bit keeps the count
      reg_write32(ADDR_STATUS, 32'h4);
      status_framing = 1'b0;
      check_counters();

      // a random mix under back-pressure and gaps
      ready_percent = 70;
      gap_percent = 30;
      for (int i = 0; i < 400; i++) begin
        int choice = $urandom_range(9);
        if (choice == 0) begin
          int length = $urandom_range(1, 2);
          for (int k = 0; k < length; k++) push_beat(random256(), k == length - 1);
        end else if (choice == 1) begin
          int length = $urandom_range(4, 7);
          for (int k = 0; k < length; k++) push_beat(random256(), k == length - 1);
        end else begin
          random_event();
        end
        throttle(9);
      end
      quiesce();
      check_counters();

      // a core reset clears the count and the status bit
      core_reset();
      check_lost();
      reg_read32(ADDR_STATUS, value);
      if (value[2]) fail("STATUS.FRAMING survived a core reset");
      check_counters();
    endtask

    task test_model();
      int table_count;
      int event_count;
      int message_count;
      model_tables[0] = '0;
      model_events[0] = '0;
      model_messages[0] = '0;
      $readmemh("tests/cases/model_tables.hex", model_tables);
      $readmemh("tests/cases/model_events.hex", model_events);
      $readmemh("tests/cases/model_messages.hex", model_messages);
      table_count = int'(model_tables[0]);
      event_count = int'(model_events[0]);
      message_count = int'(model_messages[0]);
      if (event_count == 0 || message_count == 0) begin
        fail("no reference-model vectors in tests/cases");
        return;
      end
      if (table_count > 4096 || event_count > 4096 || message_count > 24576) begin
        fail($sformatf("reference-model vectors out of range: %0d table entries, %0d events, %0d messages",
                       table_count, event_count, message_count));
        return;
      end
      $display("model: %0d table entries, %0d events, %0d messages", table_count, event_count, message_count);

      for (int i = 1; i <= table_count; i++) begin
        int table_number = int'(model_tables[i][151:144]);
        int index = int'(model_tables[i][137:128]);
        if (table_number > 3) begin
          fail($sformatf("model table entry %0d names table %0d", i, table_number));
          continue;
        end
        table_write(table_number, index, model_tables[i][127:0]);
      end
      close_windows();
      for (int i = 1; i <= message_count; i++) begin
        model_pend[model_messages[i][777:768]].push_back(model_messages[i][767:0]);
        model_pend_total++;
      end
      model_compare = 1'b1;
      ready_percent = 80;
      gap_percent = 10;
      for (int i = 1; i <= event_count; i++) begin
        push_beat(model_events[i][255:0], 1'b0);
        push_beat(model_events[i][511:256], 1'b0);
        push_beat(model_events[i][767:512], 1'b1);
        throttle(9);
      end
      quiesce();
      if (model_pend_total != 0) fail($sformatf("%0d messages listed by the reference model never left the block", model_pend_total));
      check_counters();
    endtask

    // long random mix
    task test_random();
      build_pools(6, 12, 3, 15);
      for (int round = 0; round < 8; round++) begin
        ready_percent = 30 + $urandom_range(70);
        stall_permille = chance(30) ? 3 : 0;
        gap_percent = $urandom_range(50);
        for (int i = 0; i < 150; i++) begin
          if (chance(2)) begin
            int length = chance(50) ? $urandom_range(1, 2) : $urandom_range(4, 6);
            for (int k = 0; k < length; k++) push_beat(random256(), k == length - 1);
          end else begin
            random_event(10, 10, 8);
          end
          throttle(9);
        end
        case (round % 4)
          1: begin
            in_pause = 1'b1;
            core_reset();
            check_lost();
            in_pause = 1'b0;
          end
          2: begin
            int s = pool_sessions[$urandom_range(pool_sessions.size() - 1)];
            table_write(TABLE_SEQUENCE, s, {96'h0, $urandom()});
          end
          3: begin
            int f = pool_firms[$urandom_range(pool_firms.size() - 1)];
            table_write(TABLE_FEE, f, {64'h0, $urandom(), $urandom()});
          end
          default: ;
        endcase
        quiesce();
        check_counters();
      end
    endtask

    // sequence-number protocol cases
    task protocol_reset_after_event(int offset);
      while (in_queue.size() > 0) @(posedge clk_core);
      repeat (offset) @(posedge clk_core);
      in_pause = 1'b1;
      core_reset();
      check_lost();
      in_pause = 1'b0;
      ready_low = 1'b0;
      quiesce();
    endtask

    // Messages held on the ports since well before the reset are numbered for certain, so they are
    // expected in the record by number and the session can take new traffic before the record is read.
    function void numbered_before_reset(int session);
      foreach (held[session][i]) begin
        cut_messages.push_back({10'(session), next_seq[session]});
        next_seq[session] = following(next_seq[session]);
      end
      held[session].delete();
    endfunction

    // Session 0x011 is the buy session of one event and the sell session of the next. The next
    // descriptor follows 3 to 8 cycles later and the first report's port is held for 0 to 6 edges,
    // so the second report is numbered before, at and after the edge that counts the first one's
    // start, and with the longer holds it also waits on its port. It must be shown by the edge after
    // the first one's first beat leaves, or as soon as it is shown on an idle block if that is later.
    task start_after_report(int quiet);
      int          session = 'h011;
      int          first_sell = 'h022;
      int          second_buy = 'h033;
      int          alone;
      logic [31:0] numbers [$];
      $display("protocol: one session's reports in two events, the first held 0 to 6 edges");
      if (!session_loaded[session]) load_session(session, 1'b1);
      if (!session_loaded[first_sell]) load_session(first_sell, 1'b1);
      if (!session_loaded[second_buy]) load_session(second_buy, 1'b1);
      close_windows();

      // the second report alone
      watch(session);
      push_event(second_buy, quiet, session, quiet, 0);
      quiesce();
      if (watch_starts.size() != 1) begin
        fail("bench: protocol: the second report alone was not seen");
        return;
      end
      alone = int'(watch_starts[0].shown - event_descriptor_cycle[ring(next_event - 1)]);

      for (int gap = 3; gap <= 8; gap++) begin
        for (int hold = 0; hold <= 6; hold++) begin
          int unsigned first;
          longint      descriptor [2];
          longint      limit;
          numbers = '{next_seq[session], following(next_seq[session])};
          watch(session);
          if (hold > 0) catch_first(session, hold);
          first = next_event;
          push_event(session, quiet, first_sell, quiet, gap % 8);
          wait_cycles(gap);
          push_event(second_buy, quiet, session, quiet, hold);
          quiesce();
          catch_session = -1;
          check_starts($sformatf("protocol: reports %0d cycles apart, first held %0d", gap, hold), numbers);
          if (watch_starts.size() != 2) continue;
          descriptor[0] = event_descriptor_cycle[ring(first)];
          descriptor[1] = event_descriptor_cycle[ring(first + 1)];
          if (descriptor[1] - descriptor[0] != gap) fail($sformatf("bench: protocol: descriptors %0d cycles apart, not %0d", descriptor[1] - descriptor[0], gap));
          if (watch_starts[0].transfer - watch_starts[0].shown != hold) begin
            fail($sformatf("bench: protocol: first report held %0d edges, not %0d", watch_starts[0].transfer - watch_starts[0].shown, hold));
          end

          // with five lanes, port 0 takes a first beat only after its previous one has left
          limit = watch_starts[0].transfer + ((lanes == 5 && watch_starts[1].port == 0) ? 2 : 1);
          if (descriptor[1] + alone > limit) limit = descriptor[1] + alone;
          $display("protocol: gap %0d, hold %0d: first report left %0d cycles after its descriptor, second shown %0d after its descriptor on port %0d, %0d after the first left",
                   gap, hold, watch_starts[0].transfer - descriptor[0], watch_starts[1].shown - descriptor[1], watch_starts[1].port,
                   watch_starts[1].shown - watch_starts[0].transfer);
          if (watch_starts[1].shown > limit) begin
            fail($sformatf("protocol: second report of session 0x%03h shown %0d cycles after its descriptor and %0d after the first one's first beat left, limit %0d",
                           session, watch_starts[1].shown - descriptor[1], watch_starts[1].shown - watch_starts[0].transfer,
                           limit - watch_starts[0].transfer));
          end
        end
      end
      watch(-1);
    endtask

    // Five lanes share port 0, lanes 0 and 4. Two events put one message into each of lanes 0 to 3
    // behind held ports, so that lane 4 and then lane 0 rank lowest. A report to a disabled session
    // ahead of messages N and N+1 of session 0x011 leaves one of lanes 0 and 4 out of the next push
    // without filling it, so N and N+1 land in different lanes of port 0. Port 0 has served the
    // other lane last, so its turn falls on the lane whose first beat waits for N.
    task shared_port_zero(int quiet, int dead);
      int session = 'h011;
      int last_served = 'h045;
      int copy_firm = fresh_firm();
      int filler [$];
      foreach (pool_sessions[i]) begin
        if (pool_sessions[i] != session && pool_sessions[i] != last_served) filler.push_back(pool_sessions[i]);
      end
      load_firm(copy_firm, make_subscription(1'b1, session, 1'b0, 0));
      close_windows();
      for (int turn = 0; turn < 2; turn++) begin
        logic [31:0] numbers [$] = '{next_seq[session], following(next_seq[session])};
        $display("protocol: port 0 serves lane %0d last, then meets messages N and N+1 of session 0x%03h", turn == 0 ? 4 : 0, session);
        watch(session);
        ready_low = 1'b1;
        push_event(filler[0], quiet, filler[1], quiet, 0);
        wait_cycles(30);
        push_event(filler[2], quiet, filler[3], quiet, 1);
        wait_cycles(30);

        // lane 4 takes the next message, and port 0 passes its first beat after lane 0's message
        if (turn == 0) begin
          push_event(last_served, quiet, dead, quiet, 2);
          wait_cycles(30);
          release_beats(0, 4);
        end
        push_event(dead, copy_firm, session, quiet, 3);
        wait_cycles(40);
        if (watch_starts.size() != 0) fail("bench: protocol: a message of session 0x011 left while every port was held");
        ready_low = 1'b0;
        drain();
        check_starts("protocol: N and N+1 in the two lanes of port 0", numbers);
        if (watch_starts.size() == 2) begin
          $display("protocol: N left on port %0d and N+1 on port %0d, %0d edges later", watch_starts[0].port, watch_starts[1].port,
                   watch_starts[1].transfer - watch_starts[0].transfer);
          if (lanes == 5 && (watch_starts[0].port != 0 || watch_starts[1].port != 0)) begin
            fail($sformatf("bench: protocol: with five lanes N and N+1 left on ports %0d and %0d, not both on port 0",
                           watch_starts[0].port, watch_starts[1].port));
          end
        end
        quiesce();
      end
      watch(-1);
    endtask

    task test_protocol();
      int bank0 [12] = '{'h000, 'h004, 'h008, 'h00c, 'h010, 'h014, 'h018, 'h01c, 'h020, 'h024, 'h028, 'h02c};
      int hot = 'h044;
      int mate = 'h048;
      int other = 'h045;
      int dead = 'h3f3;
      int quiet;
      int firm_a;
      int firm_b;
      int firm_c;
      int firm_d;
      int length;

      foreach (bank0[i]) load_session(bank0[i], 1'b1);
      load_session(hot, 1'b1);
      load_session(mate, 1'b1);
      load_session(other, 1'b1);
      load_session('h001, 1'b1);
      load_session('h002, 1'b1);
      load_session(dead, 1'b0);
      quiet = fresh_firm();
      load_firm(quiet, make_subscription(1'b0, 0, 1'b0, 0));
      firm_a = fresh_firm();
      load_firm(firm_a, make_subscription(1'b1, 'h008, 1'b1, 'h00c));
      firm_b = fresh_firm();
      load_firm(firm_b, make_subscription(1'b1, 'h010, 1'b1, 'h014));
      firm_c = fresh_firm();
      load_firm(firm_c, make_subscription(1'b1, 'h020, 1'b1, 'h024));
      firm_d = fresh_firm();
      load_firm(firm_d, make_subscription(1'b1, 'h028, 1'b1, 'h02c));
      close_windows();
      ready_percent = 100;

      // host read against a full write-back queue, which twelve rows of one bank fill
      $display("protocol: sequence read while twelve rows of bank 0 are numbered");
      for (int offset = 0; offset <= 40; offset++) begin
        set_index(TABLE_SEQUENCE, 'h000);
        fork
          sequence_read_in_traffic('h000);
          begin
            wait (reg_req);
            repeat (offset) @(posedge clk_core);
            push_event('h000, firm_a, 'h004, firm_b, offset % 8);
            push_event('h018, firm_c, 'h01c, firm_d, offset % 8);
          end
        join
        quiesce();
      end
      foreach (bank0[i]) table_check(TABLE_SEQUENCE, bank0[i]);

      // coalescing into the entry being written back
      $display("protocol: self-match followed by one more event to the same session");
      for (int gap = 0; gap <= 16; gap++) begin
        push_event(hot, quiet, hot, quiet, gap % 8);
        repeat (gap) @(posedge clk_core);
        push_event(hot, quiet, other, quiet, gap % 8);
        quiesce();
      end
      table_check(TABLE_SEQUENCE, hot);

      // tracking credit with one entry free
      $display("protocol: self-match with one tracking entry free");
      for (int offset = -1; offset <= 8; offset++) begin
        ready_low = 1'b1;
        push_event('h000, firm_a, 'h004, firm_b, 1);
        push_event('h018, quiet, dead, quiet, 2);
        wait_cycles(80);
        push_event('h004, quiet, 'h004, quiet, 3);
        if (offset < 0) begin
          wait_cycles(100);
          protocol_reset_after_event(0);
          continue;
        end
        repeat (offset) @(posedge clk_core);
        release_one_message(offset % 4);
        wait_cycles(60);
        drain();
      end
      table_check(TABLE_SEQUENCE, 'h004);

      // core reset while a sequence write is being acknowledged
      $display("protocol: core reset during a sequence write, event right after it");
      begin
        longint start = cycle;
        reg_expect(ADDR_ID, ID_VALUE);
        length = int'(cycle - start);
      end
      for (int offset = 8; offset <= length; offset += 8) begin
        logic [31:0] value = $urandom();
        logic [31:0] old_value;
        bit          acknowledged = 1'b0;
        set_index(TABLE_SEQUENCE, hot);
        stage({96'h0, value}, 1);
        old_value = next_seq[hot];
        fork
          begin
            table_commit(TABLE_SEQUENCE, hot, {96'h0, value});
            acknowledged = 1'b1;
          end
          begin
            wait (reg_req);
            repeat (offset) @(posedge clk_core);
            assert_core_reset();
            push_event(hot, quiet, other, quiet, offset % 8);
            release_core_reset(32);

            // before the acknowledge the write may still be performed after the reset, so the event can take either number
            if (!acknowledged) begin
              if (!seq_window[hot]) open_seq_windows.push_back(hot);
              seq_window[hot] = 1'b1;
              seq_window_value[hot] = value;
              seq_window_deadline[hot] = NO_DEADLINE;
              next_seq[hot] = old_value;
            end
          end
        join
        push_event(hot, quiet, other, quiet, 7);
        quiesce();
        check_lost();
        table_check(TABLE_SEQUENCE, hot);
      end

      // drain of a full write-back queue
      $display("protocol: core reset while bank 0 numbers twelve messages");
      for (int offset = 5; offset <= 12; offset++) begin
        push_event('h000, firm_a, 'h004, firm_b, offset % 8);
        push_event('h018, firm_c, 'h01c, firm_d, offset % 8);
        protocol_reset_after_event(offset);
        foreach (bank0[i]) table_check(TABLE_SEQUENCE, bank0[i]);
      end

      // lost record around the grant of a self-match
      $display("protocol: core reset next to the grant of a self-match");
      for (int offset = 0; offset <= 4; offset++) begin
        ready_low = 1'b1;
        push_event(hot, quiet, hot, quiet, offset % 8);
        protocol_reset_after_event(offset);
        push_event(hot, quiet, other, quiet, 0);
        quiesce();
      end
      table_check(TABLE_SEQUENCE, hot);

      // record kept over repeated resets without a clear
      $display("protocol: losses of one, two and two messages at three resets");
      ready_low = 1'b1;
      push_event(hot, quiet, dead, quiet, 0);
      wait_cycles(60);
      in_pause = 1'b1;
      core_reset();
      check_lost(1'b0);
      in_pause = 1'b0;
      push_event(mate, quiet, mate, quiet, 1);
      wait_cycles(60);
      in_pause = 1'b1;
      core_reset();
      check_lost(1'b0);
      in_pause = 1'b0;
      push_event('h001, quiet, 'h002, quiet, 2);
      wait_cycles(60);
      in_pause = 1'b1;
      core_reset();
      check_lost(1'b0);
      in_pause = 1'b0;
      ready_low = 1'b0;
      quiesce();

      $display("protocol: every tracking entry lost at two resets");
      build_pools(4, 8, 0, 0);
      for (int round = 0; round < 2; round++) begin
        ready_low = 1'b1;
        for (int i = 0; i < 16; i++) workload_event();
        wait_cycles(600);
        in_pause = 1'b1;
        core_reset();
        ready_low = 1'b0;
        check_lost(round == 1);
        if (round == 0) $display("protocol: %0d entries kept in the lost record", record_kept.size());
        in_pause = 1'b0;
      end
      quiesce();

      // start order of a self-match with one port stuck
      $display("protocol: self-match with one port stuck after a reset or a sequence write");
      for (int p = 0; p < 4; p++) begin
        ready_low = 1'b1;
        push_event(hot, quiet, hot, quiet, p);
        wait_cycles(60);
        assert_core_reset();
        ready_low = 1'b0;
        port_stuck = 4'b0001 << p;
        push_event(hot, quiet, hot, quiet, p + 1);
        release_core_reset(32);
        numbered_before_reset(hot);
        wait_cycles(60);
        port_stuck = 4'b0000;
        quiesce();
        check_lost();

        for (int write = 0; write < 2; write++) begin
          port_stuck = 4'b0001 << p;
          table_write(TABLE_SEQUENCE, hot, {96'h0, (write == 0) ? 32'hffff_ffff : $urandom()});
          push_event(hot, quiet, hot, quiet, p + 2);
          wait_cycles(60);
          port_stuck = 4'b0000;
          quiesce();
        end
      end
      table_check(TABLE_SEQUENCE, hot);
      check_counters();

      start_after_report(quiet);
      shared_port_zero(quiet, dead);
      check_counters();
    endtask

    // lost record against clears by the host
    // Found counts the held numbers that the record continued, so the caller can hold it to the
    // number of messages waiting when every waiting message is known to have its number.
    task check_lost_counted(bit clear, output int found, output int waiting);
      logic [31:0] first_number [int];
      int          cut = cut_messages.size();
      waiting = cut;
      foreach (held_sessions[h]) begin
        first_number[held_sessions[h]] = next_seq[held_sessions[h]];
        waiting += held[held_sessions[h]].size();
      end
      check_lost(clear);
      found = cut;
      foreach (first_number[s]) begin
        logic [31:0] number = first_number[s];
        while (number != next_seq[s] && found <= waiting) begin
          number = following(number);
          found++;
        end
      end
    endtask

    task hold_numbered(int events, int settle);
      ready_low = 1'b1;
      for (int i = 0; i < events; i++) random_event(0, 0, 0);
      wait_cycles(settle);
      in_pause = 1'b1;
    endtask

    task write_cut_by_core_reset(logic [7:0] addr, logic [31:0] data);
      fork
        reg_write32(addr, data);
        begin
          wait (reg_req);
          core_reset();
        end
      join
    endtask

    task expect_all_recorded(string label, int found, int waiting);
      if (waiting == 0) fail($sformatf("bench: %s: no numbered message was waiting at the core reset", label));
      if (found != waiting) fail($sformatf("%s: lost record gives %0d of the %0d numbers that the core reset discarded", label, found, waiting));
    endtask

    task lost_report_cases();
      int found;
      int waiting;
      int kept;

      // CLEAR_LOST cut by a core reset
      $display("core_reset: CLEAR_LOST cut by a core reset");
      hold_numbered(3, 300);
      if (in_queue.size() != 0) fail("bench: events still offered on the held ports");
      write_cut_by_core_reset(ADDR_COMMAND, 32'h1);
      ready_low = 1'b0;
      check_lost_counted(1'b0, found, waiting);
      expect_all_recorded("CLEAR_LOST cut by a core reset", found, waiting);
      in_pause = 1'b0;

      // CLEAR_LOST after a second reset with no STATUS read since
      $display("core_reset: CLEAR_LOST written after a second core reset");
      hold_numbered(3, 300);
      if (in_queue.size() != 0) fail("bench: events still offered on the held ports");
      core_reset();
      ready_low = 1'b0;
      reg_write32(ADDR_COMMAND, 32'h1);
      check_lost_counted(1'b0, found, waiting);
      expect_all_recorded("CLEAR_LOST before the STATUS read", found, waiting);
      kept = record_kept.size();
      in_pause = 1'b0;

      // a STATUS write cut by a reset that copies over kept entries
      $display("core_reset: STATUS write of LOST_OVERWRITE cut by an overwriting core reset");
      hold_numbered(8, 600);
      write_cut_by_core_reset(ADDR_STATUS, 32'h2);
      ready_low = 1'b0;
      check_lost_counted(1'b1, found, waiting);
      $display("core_reset: %0d kept and %0d new lost entries", kept, found);
      if (kept + found <= 32) fail($sformatf("bench: %0d kept and %0d new lost entries need not overwrite", kept, found));
      in_pause = 1'b0;
      quiesce();
      check_counters();
    endtask

    int reset_open_edges = 0;
    int reset_ready_edges = 0;

    // ingress back to back as the core reset begins
    // The events go to disabled sessions, so that no number is lost and the record needs no reading
    // after each reset, and the counters show every event taken whole.
    task ingress_into_core_reset();
      int quiet_firm = fresh_firm();
      int open_before = reset_open_edges;
      load_firm(quiet_firm, make_subscription(1'b0, 0, 1'b0, 0));
      close_windows();
      ready_percent = 100;
      gap_percent = 0;
      for (int i = 0; i < 12; i++) begin
        int ready_before = reset_ready_edges;
        for (int k = 0; k < 8; k++) push_event(dead_sessions[0], quiet_firm, dead_sessions[1], quiet_firm, k);
        wait_cycles(4 + i);
        core_reset();
        if (reset_ready_edges != ready_before) fail("in_ready high at the third edge after rst_core_n fell");
        push_event(pool_sessions[0], quiet_firm, pool_sessions[1], quiet_firm, i % 8);
        quiesce();
        check_counters();
      end
      $display("resets: ingress took a beat at the second edge of %0d of 12 core resets", reset_open_edges - open_before);
      if (reset_open_edges - open_before < 4) fail("bench: ingress was seldom taking beats as the core resets began");
      check_lost();
    endtask
  endclass

  procedures run = new();

  // ingress at the start of a core reset
  // The third edge after rst_core_n falls is the first that clears the port register, so no beat
  // may be transferred from there on.
  always @(posedge clk_core) begin
    if (!rst_core_n && core_low_edges == 1 && in_valid && in_ready) run.reset_open_edges++;
    if (!rst_core_n && core_low_edges == 2 && in_ready) run.reset_ready_edges++;
    if (!rst_core_n && core_low_edges >= 2 && in_valid && in_ready) begin
      fail($sformatf("ingress beat transferred at edge %0d after rst_core_n fell", core_low_edges + 1));
    end
  end

  // run
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($urandom(seed));
    $display("test %s seed %0d clk_core %0.3f ns", test, seed, period_ns);
    run.power_up();
    case (test)
      "workload": run.test_workload();
      "fanout": run.test_fanout();
      "backpressure": run.test_backpressure();
      "tables": run.test_tables();
      "core_reset": begin
        run.test_core_reset();
        run.lost_report_cases();
      end
      "reg_handshake": run.test_reg_handshake();
      "resets": begin
        run.test_resets();
        run.ingress_into_core_reset();
      end
      "framing": run.test_framing();
      "model": run.test_model();
      "random": run.test_random();
      "protocol": run.test_protocol();
      default: fail($sformatf("unknown test %s", test));
    endcase
    run.quiesce();
    $display("%0d events, %0d messages delivered, %0d ingress beats, %0d register accesses, %0d clk_core cycles",
             next_event, delivered_total, ingress_beats, reg_accesses, cycle);
    $display("%0d core resets, %0d lost-record entries, %0d of them cut on a port", core_resets - 1, lost_reported, lost_cut);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d failures", errors);
    $finish;
  end

endmodule
