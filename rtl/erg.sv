module erg #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [255:0] in_data,

  output logic         eg0_valid,
  input  logic         eg0_ready,
  output logic         eg0_first,
  output logic         eg0_last,
  output logic [9:0]   eg0_session,
  output logic [255:0] eg0_data,

  output logic         eg1_valid,
  input  logic         eg1_ready,
  output logic         eg1_first,
  output logic         eg1_last,
  output logic [9:0]   eg1_session,
  output logic [255:0] eg1_data,

  output logic         eg2_valid,
  input  logic         eg2_ready,
  output logic         eg2_first,
  output logic         eg2_last,
  output logic [9:0]   eg2_session,
  output logic [255:0] eg2_data,

  output logic         eg3_valid,
  input  logic         eg3_ready,
  output logic         eg3_first,
  output logic         eg3_last,
  output logic [9:0]   eg3_session,
  output logic [255:0] eg3_data,

  input  logic [287:0] feed_in,
  output logic [287:0] feed_out,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SLOTS = 4;

  // resets
  logic rst_core;
  logic rst_reg;

  erg_reset_sync u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  erg_reset_sync u_reg_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .rst   (rst_reg)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // feed pass-through
  logic [287:0] feed_stage1;

  erg_feed_stage u_feed_stage1 (
    .clk (clk_core),
    .d   (feed_in),
    .q   (feed_stage1)
  );

  erg_feed_stage u_feed_stage2 (
    .clk (clk_core),
    .d   (feed_stage1),
    .q   (feed_out)
  );

  // ingress
  logic                    ev_valid;
  logic                    ev_ready;
  logic [1:0]              ev_slot;
  logic [9:0]              ev_buy_session;
  logic [7:0]              ev_buy_firm;
  logic [9:0]              ev_sell_session;
  logic [7:0]              ev_sell_firm;
  logic [2:0]              ev_class;
  logic [SLOTS-1:0][511:0] slot_body;
  logic [SLOTS-1:0][7:0]   slot_body_sum;
  logic                    expand_done_valid;
  logic [1:0]              expand_done_slot;
  logic [5:0]              expand_done_mask;
  logic [3:0]              drop_valid;
  logic [3:0][1:0]         drop_slot;
  logic [3:0][2:0]         drop_pos;
  logic [3:0]              drop_copy;
  logic [LANES-1:0]        built_valid;
  logic [LANES-1:0][1:0]   built_slot;
  logic [LANES-1:0][2:0]   built_pos;
  logic                    event_taken;
  logic                    framing_error;

  erg_ingress #(
    .SLOTS (SLOTS),
    .LANES (LANES)
  ) u_ingress (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_last           (in_last),
    .in_data           (in_data),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_slot           (ev_slot),
    .ev_buy_session    (ev_buy_session),
    .ev_buy_firm       (ev_buy_firm),
    .ev_sell_session   (ev_sell_session),
    .ev_sell_firm      (ev_sell_firm),
    .ev_class          (ev_class),
    .slot_body         (slot_body),
    .slot_body_sum     (slot_body_sum),
    .expand_done_valid (expand_done_valid),
    .expand_done_slot  (expand_done_slot),
    .expand_done_mask  (expand_done_mask),
    .drop_valid        (drop_valid),
    .drop_slot         (drop_slot),
    .drop_pos          (drop_pos),
    .built_valid       (built_valid),
    .built_slot        (built_slot),
    .built_pos         (built_pos),
    .event_taken       (event_taken),
    .framing_error     (framing_error)
  );

  // table access bus
  logic         tbl_valid;
  logic [1:0]   tbl_table;
  logic [9:0]   tbl_index;
  logic         tbl_write;
  logic [127:0] tbl_wdata;
  logic         tbl_done_expand;
  logic [127:0] tbl_rdata_expand;
  logic         tbl_done_session;
  logic [127:0] tbl_rdata_session;

  // expansion
  logic [2:0]      req_valid;
  logic            req_ready;
  logic [2:0][9:0] req_session;
  logic [2:0][1:0] req_slot;
  logic [2:0][2:0] req_pos;
  logic [2:0]      req_copy;
  logic [2:0][7:0] req_fee;

  erg_expand u_expand (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_slot           (ev_slot),
    .ev_buy_session    (ev_buy_session),
    .ev_buy_firm       (ev_buy_firm),
    .ev_sell_session   (ev_sell_session),
    .ev_sell_firm      (ev_sell_firm),
    .ev_class          (ev_class),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_session       (req_session),
    .req_slot          (req_slot),
    .req_pos           (req_pos),
    .req_copy          (req_copy),
    .req_fee           (req_fee),
    .expand_done_valid (expand_done_valid),
    .expand_done_slot  (expand_done_slot),
    .expand_done_mask  (expand_done_mask),
    .tbl_valid         (tbl_valid),
    .tbl_table         (tbl_table),
    .tbl_index         (tbl_index),
    .tbl_write         (tbl_write),
    .tbl_wdata         (tbl_wdata),
    .tbl_done          (tbl_done_expand),
    .tbl_rdata         (tbl_rdata_expand)
  );

  // session context and dispatch
  logic [LANES-1:0]        lane_push;
  logic [LANES-1:0]        lane_push_ready;
  logic [LANES-1:0][3:0]   lane_load;
  logic [LANES-1:0][9:0]   lane_push_session;
  logic [LANES-1:0][31:0]  lane_push_seq;
  logic [LANES-1:0][127:0] lane_push_template;
  logic [LANES-1:0][7:0]   lane_push_fee;
  logic [LANES-1:0]        lane_push_copy;
  logic [LANES-1:0][1:0]   lane_push_slot;
  logic [LANES-1:0][2:0]   lane_push_pos;
  logic [LANES-1:0][4:0]   lane_push_tag;
  logic [3:0]              start_valid;
  logic [3:0][4:0]         start_tag;
  logic [3:0]              finish_valid;
  logic [3:0][4:0]         finish_tag;
  logic [31:0]             send_wait;
  logic [31:0][2:0]        send_pred;
  logic                    lost_clear;
  logic [4:0]              lost_index;
  logic                    lost_valid;
  logic [9:0]              lost_session;
  logic [31:0]             lost_seq;
  logic [5:0]              lost_count;
  logic                    lost_overwrite;

  erg_session #(
    .LANES (LANES)
  ) u_session (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_session    (req_session),
    .req_slot       (req_slot),
    .req_pos        (req_pos),
    .req_copy       (req_copy),
    .req_fee        (req_fee),
    .drop_valid     (drop_valid),
    .drop_slot      (drop_slot),
    .drop_pos       (drop_pos),
    .drop_copy      (drop_copy),
    .lane_push      (lane_push),
    .lane_ready     (lane_push_ready),
    .lane_load      (lane_load),
    .lane_session   (lane_push_session),
    .lane_seq       (lane_push_seq),
    .lane_template  (lane_push_template),
    .lane_fee       (lane_push_fee),
    .lane_copy      (lane_push_copy),
    .lane_slot      (lane_push_slot),
    .lane_pos       (lane_push_pos),
    .lane_tag       (lane_push_tag),
    .start_valid    (start_valid),
    .start_tag      (start_tag),
    .finish_valid   (finish_valid),
    .finish_tag     (finish_tag),
    .send_wait      (send_wait),
    .send_pred      (send_pred),
    .tbl_valid      (tbl_valid),
    .tbl_table      (tbl_table),
    .tbl_index      (tbl_index),
    .tbl_write      (tbl_write),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done_session),
    .tbl_rdata      (tbl_rdata_session),
    .lost_clear     (lost_clear),
    .lost_index     (lost_index),
    .lost_valid     (lost_valid),
    .lost_session   (lost_session),
    .lost_seq       (lost_seq),
    .lost_count     (lost_count),
    .lost_overwrite (lost_overwrite)
  );

  // builder lanes
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0]        lane_out_ready;
  logic [LANES-1:0][255:0] lane_out_data;
  logic [LANES-1:0]        lane_out_first;
  logic [LANES-1:0]        lane_out_last;
  logic [LANES-1:0][9:0]   lane_out_session;
  logic [LANES-1:0][4:0]   lane_out_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    erg_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .clk           (clk_core),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .push          (lane_push[lane]),
      .ready         (lane_push_ready[lane]),
      .load          (lane_load[lane]),
      .push_session  (lane_push_session[lane]),
      .push_seq      (lane_push_seq[lane]),
      .push_template (lane_push_template[lane]),
      .push_fee      (lane_push_fee[lane]),
      .push_copy     (lane_push_copy[lane]),
      .push_slot     (lane_push_slot[lane]),
      .push_pos      (lane_push_pos[lane]),
      .push_tag      (lane_push_tag[lane]),
      .slot_body     (slot_body),
      .slot_body_sum (slot_body_sum),
      .built_valid   (built_valid[lane]),
      .built_slot    (built_slot[lane]),
      .built_pos     (built_pos[lane]),
      .out_valid     (lane_out_valid[lane]),
      .out_ready     (lane_out_ready[lane]),
      .out_data      (lane_out_data[lane]),
      .out_first     (lane_out_first[lane]),
      .out_last      (lane_out_last[lane]),
      .out_session   (lane_out_session[lane]),
      .out_tag       (lane_out_tag[lane])
    );
  end

  // egress
  logic [3:0]        eg_valid;
  logic [3:0]        eg_ready;
  logic [3:0]        eg_first;
  logic [3:0]        eg_last;
  logic [3:0][9:0]   eg_session;
  logic [3:0][255:0] eg_data;

  erg_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .lane_valid    (lane_out_valid),
    .lane_ready    (lane_out_ready),
    .lane_data     (lane_out_data),
    .lane_first    (lane_out_first),
    .lane_last     (lane_out_last),
    .lane_session  (lane_out_session),
    .lane_tag      (lane_out_tag),
    .send_wait     (send_wait),
    .send_pred     (send_pred),
    .start_valid   (start_valid),
    .start_tag     (start_tag),
    .finish_valid  (finish_valid),
    .finish_tag    (finish_tag),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_first      (eg_first),
    .eg_last       (eg_last),
    .eg_session    (eg_session),
    .eg_data       (eg_data)
  );

  assign eg_ready = {eg3_ready, eg2_ready, eg1_ready, eg0_ready};

  assign eg0_valid   = eg_valid[0];
  assign eg0_first   = eg_first[0];
  assign eg0_last    = eg_last[0];
  assign eg0_session = eg_session[0];
  assign eg0_data    = eg_data[0];

  assign eg1_valid   = eg_valid[1];
  assign eg1_first   = eg_first[1];
  assign eg1_last    = eg_last[1];
  assign eg1_session = eg_session[1];
  assign eg1_data    = eg_data[1];

  assign eg2_valid   = eg_valid[2];
  assign eg2_first   = eg_first[2];
  assign eg2_last    = eg_last[2];
  assign eg2_session = eg_session[2];
  assign eg2_data    = eg_data[2];

  assign eg3_valid   = eg_valid[3];
  assign eg3_first   = eg_first[3];
  assign eg3_last    = eg_last[3];
  assign eg3_session = eg_session[3];
  assign eg3_data    = eg_data[3];

  // register port and control
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  erg_reg_port u_reg_port (
    .clk_reg    (clk_reg),
    .rst_reg    (rst_reg),
    .clk_core   (clk_core),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  erg_ctrl u_ctrl (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .tbl_valid      (tbl_valid),
    .tbl_table      (tbl_table),
    .tbl_index      (tbl_index),
    .tbl_write      (tbl_write),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done_expand | tbl_done_session),
    .tbl_rdata      (tbl_rdata_expand | tbl_rdata_session),
    .lost_clear     (lost_clear),
    .lost_index     (lost_index),
    .lost_valid     (lost_valid),
    .lost_session   (lost_session),
    .lost_seq       (lost_seq),
    .lost_count     (lost_count),
    .lost_overwrite (lost_overwrite),
    .event_taken    (event_taken),
    .framing_error  (framing_error),
    .message_done   (finish_valid),
    .drop_valid     (drop_valid),
    .drop_copy      (drop_copy)
  );

endmodule
