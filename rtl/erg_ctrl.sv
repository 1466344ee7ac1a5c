module erg_ctrl (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  core_req,
  input  logic                  core_write,
  input  logic [7:0]            core_addr,
  input  logic [31:0]           core_wdata,
  output logic                  core_done,
  output logic [31:0]           core_rdata,

  output logic                  tbl_valid,
  output logic [1:0]            tbl_table,
  output logic [9:0]            tbl_index,
  output logic                  tbl_write,
  output logic [127:0]          tbl_wdata,
  input  logic                  tbl_done,
  input  logic [127:0]          tbl_rdata,

  output logic                  lost_clear,
  output logic [4:0]            lost_index,
  input  logic                  lost_valid,
  input  logic [9:0]            lost_session,
  input  logic [31:0]           lost_seq,
  input  logic [5:0]            lost_count,
  input  logic                  lost_overwrite,

  input  logic                  event_taken,
  input  logic                  framing_error,
  input  logic [3:0]            message_done,
  input  logic [3:0]            drop_valid,
  input  logic [3:0]            drop_copy
);

  localparam logic [7:0]  ID_ADDR            = 8'h00;
  localparam logic [7:0]  STATUS_ADDR        = 8'h01;
  localparam logic [7:0]  COMMAND_ADDR       = 8'h02;
  localparam logic [7:0]  TABLE_INDEX_ADDR   = 8'h04;
  localparam logic [7:0]  TABLE_COMMAND_ADDR = 8'h05;
  localparam logic [7:0]  TABLE_DATA0_ADDR   = 8'h08;
  localparam logic [7:0]  TABLE_DATA1_ADDR   = 8'h09;
  localparam logic [7:0]  TABLE_DATA2_ADDR   = 8'h0a;
  localparam logic [7:0]  TABLE_DATA3_ADDR   = 8'h0b;
  localparam logic [7:0]  EVENT_COUNT_ADDR   = 8'h10;
  localparam logic [7:0]  MESSAGE_COUNT_ADDR = 8'h11;
  localparam logic [7:0]  DROP_COUNT_ADDR    = 8'h12;
  localparam logic [7:0]  FRAMING_COUNT_ADDR = 8'h13;
  localparam logic [7:0]  LOST_COUNT_ADDR    = 8'h20;
  localparam logic [7:0]  LOST_INDEX_ADDR    = 8'h21;
  localparam logic [7:0]  LOST_SESSION_ADDR  = 8'h22;
  localparam logic [7:0]  LOST_SEQUENCE_ADDR = 8'h23;
  localparam logic [31:0] ID_VALUE           = 32'h45524701;
  localparam logic [31:0] TABLE_READ         = 32'd1;
  localparam logic [31:0] TABLE_WRITE        = 32'd2;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  logic              access_start;
  logic              access_valid;
  logic              access_clk;
  logic              access_write;
  logic [7:0]        access_addr;
  logic [31:0]       access_wdata;
  logic              perform;
  logic              write_perform;
  logic              read_perform;
  logic              status_write;
  logic              status_read;
  logic              clear_lost;
  logic              loss_unread;
  logic              table_start;
  logic              table_finish;
  logic              table_read_finish;
  logic [3:0]        staging_write;
  logic [3:0]        staging_load;
  logic [3:0]        staging_clk;
  logic [3:0][31:0]  staging;
  logic [1:0]        table_select;
  logic [9:0]        table_entry;
  logic [31:0]       read_word;
  logic              read_clk;
  logic [2:0]        status_clear;
  logic              status_core_reset;
  logic              status_lost_overwrite;
  logic              status_framing;
  logic              event_increment;
  logic              framing_increment;
  logic [2:0]        message_increment;
  logic [2:0]        drop_increment;
  logic [31:0]       event_count;
  logic [31:0]       message_count;
  logic [31:0]       drop_count;
  logic [31:0]       framing_count;

  // access capture, qualified by the synchronized request
  assign access_start = core_req & ~core_done & ~access_valid & ~tbl_valid;

  erg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= core_write;
    access_addr  <= core_addr;
    access_wdata <= core_wdata;
  end

  // decode
  // an access is held while rst is high and performed once the core reset has ended
  assign perform       = access_valid & ~rst;
  assign write_perform = perform & access_write;
  assign read_perform  = perform & ~access_write;
  assign status_write  = write_perform & (access_addr == STATUS_ADDR);
  assign status_read   = read_perform & (access_addr == STATUS_ADDR);
  assign clear_lost    = write_perform & (access_addr == COMMAND_ADDR) & access_wdata[0];

  assign table_start = write_perform
                     & (access_addr == TABLE_COMMAND_ADDR)
                     & ((access_wdata == TABLE_READ) | (access_wdata == TABLE_WRITE));

  assign table_finish      = tbl_valid & tbl_done;
  assign table_read_finish = table_finish & ~tbl_write;

  // access state
  // done, the pending access and tbl_valid clear on a low request rather than on rst, which keeps a
  // core reset from repeating a finished access and clears them at power-up once core_req reads zero
  always_ff @(posedge clk) begin
    if (!core_req) begin
      access_valid <= 1'b0;
      tbl_valid    <= 1'b0;
      core_done    <= 1'b0;
    end else begin
      if (access_start) begin
        access_valid <= 1'b1;
      end else if (perform) begin
        access_valid <= 1'b0;
      end

      if (table_start) begin
        tbl_valid <= 1'b1;
      end else if (tbl_done) begin
        tbl_valid <= 1'b0;
      end

      if ((perform & ~table_start) | table_finish) begin
        core_done <= 1'b1;
      end
    end
  end

  // table bus
  always_ff @(posedge clk) begin
    if (table_start) begin
      tbl_write <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (write_perform & (access_addr == TABLE_INDEX_ADDR)) begin
      table_select <= access_wdata[17:16];
      table_entry  <= access_wdata[9:0];
    end
  end

  assign tbl_table = table_select;
  assign tbl_index = table_entry;
  assign tbl_wdata = staging;

  // staging word
  assign staging_write[0] = write_perform & (access_addr == TABLE_DATA0_ADDR);
  assign staging_write[1] = write_perform & (access_addr == TABLE_DATA1_ADDR);
  assign staging_write[2] = write_perform & (access_addr == TABLE_DATA2_ADDR);
  assign staging_write[3] = write_perform & (access_addr == TABLE_DATA3_ADDR);

  for (genvar word = 0; word < 4; word++) begin : g_staging
    assign staging_load[word] = staging_write[word] | table_read_finish;

    erg_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (staging_load[word]),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[word])
    );

    logic [31:0] data;

    always_ff @(posedge staging_clk[word]) begin
      if (table_read_finish) begin
        data <= tbl_rdata[32*word +: 32];
      end else begin
        data <= access_wdata;
      end
    end

    assign staging[word] = data;
  end

  // lost record
  always_ff @(posedge clk) begin
    if (write_perform & (access_addr == LOST_INDEX_ADDR)) begin
      lost_index <= access_wdata[4:0];
    end
  end

  // loss report held for the host
  // A core reset sets loss_unread, and a STATUS read performed after the reset clears it. While it is
  // set, CLEAR_LOST and a STATUS write leave the record, CORE_RESET and LOST_OVERWRITE as they are, so
  // a reset that acts after the host's last STATUS read, or that cuts the clearing access itself,
  // keeps its report until the host has read STATUS again. No access is performed while rst is high,
  // and the record copy and the overwrite flag both land while it is high.
  always_ff @(posedge clk) begin
    loss_unread <= rst | (loss_unread & ~status_read);
  end

  always_ff @(posedge clk) begin
    lost_clear <= clear_lost & ~loss_unread;
  end

  // status
  assign status_clear[0] = ((status_write & access_wdata[0]) | clear_lost) & ~loss_unread;
  assign status_clear[1] = ((status_write & access_wdata[1]) | clear_lost) & ~loss_unread;
  assign status_clear[2] = status_write & access_wdata[2];

  always_ff @(posedge clk) begin
    status_core_reset     <= rst | (status_core_reset & ~status_clear[0]);
    status_lost_overwrite <= lost_overwrite | (status_lost_overwrite & ~status_clear[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_framing <= 1'b0;
    end else begin
      status_framing <= framing_error | (status_framing & ~status_clear[2]);
    end
  end

  // dead-subscription hooks
  // these drive nothing in this revision and are kept for the B-stepping sticky bit, which is built
  // from the spare cluster beside this register
  (* keep *) logic dead_subscription_event;
  (* keep *) logic status_clear_dead_subscription;

  always_ff @(posedge clk) begin
    if (rst) begin
      dead_subscription_event <= 1'b0;
    end else begin
      dead_subscription_event <= |(drop_valid & drop_copy);
    end
  end

  assign status_clear_dead_subscription = status_write & access_wdata[3];

  // counter increments
  always_ff @(posedge clk) begin
    if (rst) begin
      event_increment   <= 1'b0;
      framing_increment <= 1'b0;
      message_increment <= 3'd0;
      drop_increment    <= 3'd0;
    end else begin
      event_increment   <= event_taken;
      framing_increment <= framing_error;
      message_increment <= count_ones(message_done);
      drop_increment    <= count_ones(drop_valid);
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      event_count <= 32'd0;
    end else if (event_increment) begin
      event_count <= event_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_count <= 32'd0;
    end else if (message_increment != 3'd0) begin
      message_count <= message_count + {29'd0, message_increment};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 32'd0;
    end else if (drop_increment != 3'd0) begin
      drop_count <= drop_count + {29'd0, drop_increment};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_count <= 32'd0;
    end else if (framing_increment) begin
      framing_count <= framing_count + 32'd1;
    end
  end

  // read data
  always_comb begin
    case (access_addr)
      ID_ADDR:            read_word = ID_VALUE;
      STATUS_ADDR:        read_word = {29'd0, status_framing, status_lost_overwrite, status_core_reset};
      TABLE_INDEX_ADDR:   read_word = {14'd0, table_select, 6'd0, table_entry};
      TABLE_DATA0_ADDR:   read_word = staging[0];
      TABLE_DATA1_ADDR:   read_word = staging[1];
      TABLE_DATA2_ADDR:   read_word = staging[2];
      TABLE_DATA3_ADDR:   read_word = staging[3];
      EVENT_COUNT_ADDR:   read_word = event_count;
      MESSAGE_COUNT_ADDR: read_word = message_count;
      DROP_COUNT_ADDR:    read_word = drop_count;
      FRAMING_COUNT_ADDR: read_word = framing_count;
      LOST_COUNT_ADDR:    read_word = {26'd0, lost_count};
      LOST_INDEX_ADDR:    read_word = {27'd0, lost_index};
      LOST_SESSION_ADDR:  read_word = {lost_valid, 21'd0, lost_session};
      LOST_SEQUENCE_ADDR: read_word = lost_seq;
      default:            read_word = 32'd0;
    endcase
  end

  // held from the read until the request falls, because clk_reg samples it after the done bit
  erg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= read_word;
  end

endmodule
