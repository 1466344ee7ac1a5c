module erg_session #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [2:0]                  req_valid,
  output logic                        req_ready,
  input  logic [2:0][9:0]             req_session,
  input  logic [2:0][1:0]             req_slot,
  input  logic [2:0][2:0]             req_pos,
  input  logic [2:0]                  req_copy,
  input  logic [2:0][7:0]             req_fee,

  output logic [3:0]                  drop_valid,
  output logic [3:0][1:0]             drop_slot,
  output logic [3:0][2:0]             drop_pos,
  output logic [3:0]                  drop_copy,

  output logic [LANES-1:0]            lane_push,
  input  logic [LANES-1:0]            lane_ready,
  input  logic [LANES-1:0][3:0]       lane_load,
  output logic [LANES-1:0][9:0]       lane_session,
  output logic [LANES-1:0][31:0]      lane_seq,
  output logic [LANES-1:0][127:0]     lane_template,
  output logic [LANES-1:0][7:0]       lane_fee,
  output logic [LANES-1:0]            lane_copy,
  output logic [LANES-1:0][1:0]       lane_slot,
  output logic [LANES-1:0][2:0]       lane_pos,
  output logic [LANES-1:0][4:0]       lane_tag,
  input  logic [3:0]                  start_valid,
  input  logic [3:0][4:0]             start_tag,
  input  logic [3:0]                  finish_valid,
  input  logic [3:0][4:0]             finish_tag,
  output logic [31:0]                 send_wait,
  output logic [31:0][2:0]            send_pred,

  input  logic                        tbl_valid,
  input  logic [1:0]                  tbl_table,
  input  logic [9:0]                  tbl_index,
  input  logic                        tbl_write,
  input  logic [127:0]                tbl_wdata,
  output logic                        tbl_done,
  output logic [127:0]                tbl_rdata,

  input  logic                        lost_clear,
  input  logic [4:0]                  lost_index,
  output logic                        lost_valid,
  output logic [9:0]                  lost_session,
  output logic [31:0]                 lost_seq,
  output logic [5:0]                  lost_count,
  output logic                        lost_overwrite
);

  // reset sequencing
  logic [7:0] reset_history;
  logic       reset_copy;
  logic       clear;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst};
  end

  // control is cleared only after eight cycles of reset, once the write-back queues have drained
  assign clear = rst && (&reset_history);

  // copy in the second reset cycle, since egress reports a transfer at the first reset edge a cycle late
  assign reset_copy = rst && reset_history[0] && !reset_history[1];

  // requests into the bank queues
  logic [3:0]      bank_room;
  logic [3:0][2:0] bank_hit;
  logic [3:0][1:0] bank_push;

  assign req_ready = !rst && (&bank_room);

  for (genvar bank = 0; bank < 4; bank++) begin : g_push
    for (genvar port = 0; port < 3; port++) begin : g_port
      assign bank_hit[bank][port] = req_valid[port] && req_ready && req_session[port][1:0] == 2'(bank);
    end
  end

  // table access
  logic            table_busy;
  logic [3:0]      table_request;
  logic [3:0]      table_grant;
  logic [3:0]      table_finish;
  logic [3:0][127:0] table_result;
  logic [127:0]    table_result_any;
  logic [127:0]    table_data;
  logic            table_data_clk;

  // request and row registered for each bank, with a grant clearing the request at once so that
  // it is not granted twice (control holds the row until the access is done)
  logic [3:0][7:0] table_row;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (clear) begin
        table_request[bank] <= 1'b0;
      end else begin
        table_request[bank] <= tbl_valid && !table_busy && !(|table_grant) && !tbl_table[1] && tbl_index[1:0] == 2'(bank);
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      table_row[bank] <= tbl_index[9:2];
    end
  end

  // busy holds until control drops tbl_valid after seeing tbl_done
  always_ff @(posedge clk) begin
    if (clear) begin
      table_busy <= 1'b0;
    end else if (table_busy) begin
      table_busy <= tbl_valid;
    end else begin
      table_busy <= |table_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= |table_finish;
    end
  end

  assign table_result_any = table_result[0] | table_result[1] | table_result[2] | table_result[3];

  erg_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (|table_finish),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table_data <= table_result_any;
  end

  assign tbl_rdata = {128{tbl_done}} & table_data;

  // banks
  logic [3:0]           head_valid;
  logic [3:0]           head_more;
  logic [3:0]           loop_message;
  logic [3:0]           head_pop;
  logic [3:0][9:0]      head_session;
  logic [3:0][31:0]     head_seq;
  logic [3:0][127:0]    head_template;
  logic [3:0][7:0]      head_fee;
  logic [3:0]           head_copy;
  logic [3:0]           more_copy;
  logic [3:0]           loop_copy;
  logic [3:0][1:0]      head_slot;
  logic [3:0][2:0]      head_pos;
  logic [3:0][4:0]      head_tag;
  logic [31:0]          entry_used;
  logic [31:0][7:0]     entry_row;
  logic [31:0][31:0]    entry_number;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic            third_on_bank;
    logic [1:0][7:0] push_row;
    logic [1:0][1:0] push_slot;
    logic [1:0][2:0] push_pos;
    logic [1:0]      push_copy;
    logic [1:0][7:0] push_fee;

    // the third request goes to the newer input, since it never meets the second on one bank
    assign third_on_bank = req_valid[2] && req_session[2][1:0] == 2'(bank);

    assign bank_push[bank][0] = bank_hit[bank][0];
    assign bank_push[bank][1] = bank_hit[bank][1] || bank_hit[bank][2];

    assign push_row[0]  = req_session[0][9:2];
    assign push_slot[0] = req_slot[0];
    assign push_pos[0]  = req_pos[0];
    assign push_copy[0] = req_copy[0];
    assign push_fee[0]  = req_fee[0];

    assign push_row[1]  = third_on_bank ? req_session[2][9:2] : req_session[1][9:2];
    assign push_slot[1] = third_on_bank ? req_slot[2] : req_slot[1];
    assign push_pos[1]  = third_on_bank ? req_pos[2] : req_pos[1];
    assign push_copy[1] = third_on_bank ? req_copy[2] : req_copy[1];
    assign push_fee[1]  = third_on_bank ? req_fee[2] : req_fee[1];

    erg_seq_bank #(
      .BANK (2'(bank))
    ) u_bank (
      .clk            (clk),
      .rst            (rst),
      .clear          (clear),
      .scan_en        (scan_en),
      .push           (bank_push[bank]),
      .push_row       (push_row),
      .push_slot      (push_slot),
      .push_pos       (push_pos),
      .push_copy      (push_copy),
      .push_fee       (push_fee),
      .push_room      (bank_room[bank]),
      .table_request  (table_request[bank]),
      .table_template (tbl_table[0]),
      .table_write    (tbl_write),
      .table_row      (table_row[bank]),
      .table_wdata    (tbl_wdata),
      .table_grant    (table_grant[bank]),
      .table_finish   (table_finish[bank]),
      .table_result   (table_result[bank]),
      .drop_valid     (drop_valid[bank]),
      .drop_slot      (drop_slot[bank]),
      .drop_pos       (drop_pos[bank]),
      .drop_copy      (drop_copy[bank]),
      .head_valid     (head_valid[bank]),
      .head_more      (head_more[bank]),
      .loop_message   (loop_message[bank]),
      .head_pop       (head_pop[bank]),
      .head_session   (head_session[bank]),
      .head_seq       (head_seq[bank]),
      .head_template  (head_template[bank]),
      .head_fee       (head_fee[bank]),
      .head_copy      (head_copy[bank]),
      .more_copy      (more_copy[bank]),
      .loop_copy      (loop_copy[bank]),
      .head_slot      (head_slot[bank]),
      .head_pos       (head_pos[bank]),
      .head_tag       (head_tag[bank]),
      .start_valid    (start_valid),
      .start_tag      (start_tag),
      .finish_valid   (finish_valid),
      .finish_tag     (finish_tag),
      .send_wait      (send_wait[8*bank +: 8]),
      .send_pred      (send_pred[8*bank +: 8]),
      .entry_used     (entry_used[8*bank +: 8]),
      .entry_row      (entry_row[8*bank +: 8]),
      .entry_number   (entry_number[8*bank +: 8])
    );
  end

  erg_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk           (clk),
    .rst           (rst),
    .head_valid    (head_valid),
    .head_more     (head_more),
    .loop_message  (loop_message),
    .head_pop      (head_pop),
    .head_session  (head_session),
    .head_seq      (head_seq),
    .head_template (head_template),
    .head_fee      (head_fee),
    .head_copy     (head_copy),
    .more_copy     (more_copy),
    .loop_copy     (loop_copy),
    .head_slot     (head_slot),
    .head_pos      (head_pos),
    .head_tag      (head_tag),
    .lane_push     (lane_push),
    .lane_ready    (lane_ready),
    .lane_load     (lane_load),
    .lane_session  (lane_session),
    .lane_seq      (lane_seq),
    .lane_template (lane_template),
    .lane_fee      (lane_fee),
    .lane_copy     (lane_copy),
    .lane_slot     (lane_slot),
    .lane_pos      (lane_pos),
    .lane_tag      (lane_tag)
  );

  // lost record, indexed by tag and kept through the reset
  logic [31:0]       finish_hit;
  logic [31:0]       record_copy;
  logic [31:0]       record_valid;
  logic [31:0][7:0]  record_row;
  logic [31:0][31:0] record_number;

  always_comb begin
    finish_hit = '0;
    for (int port = 0; port < 4; port++) begin
      if (finish_valid[port]) begin
        finish_hit[finish_tag[port]] = 1'b1;
      end
    end
  end

  assign record_copy = {32{reset_copy}} & entry_used & ~finish_hit;

  // the count takes two cycles, in groups of eight entries
  logic [3:0][3:0] record_group_count;

  always_ff @(posedge clk) begin
    record_valid   <= record_copy | (record_valid & {32{!lost_clear}});
    lost_overwrite <= |(record_copy & record_valid);
    for (int group = 0; group < 4; group++) begin
      record_group_count[group] <= count_valid(record_valid[8*group +: 8]);
    end
    lost_count <= 6'(record_group_count[0]) + 6'(record_group_count[1])
                + 6'(record_group_count[2]) + 6'(record_group_count[3]);
  end

  for (genvar tag = 0; tag < 32; tag++) begin : g_record
    logic record_clk;

    erg_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_copy[tag]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [7:0]  row;
    logic [31:0] number;

    always_ff @(posedge record_clk) begin
      row    <= entry_row[tag];
      number <= entry_number[tag];
    end

    assign record_row[tag]    = row;
    assign record_number[tag] = number;
  end

  // the read is registered, a cycle behind lost_index, to keep the wide select out of control
  always_ff @(posedge clk) begin
    lost_valid   <= record_valid[lost_index];
    lost_session <= {record_row[lost_index], lost_index[4:3]};
    lost_seq     <= record_number[lost_index];
  end

  function automatic logic [3:0] count_valid(input logic [7:0] bits);
    count_valid = '0;
    for (int i = 0; i < 8; i++) begin
      count_valid = count_valid + 4'(bits[i]);
    end
  endfunction

endmodule
