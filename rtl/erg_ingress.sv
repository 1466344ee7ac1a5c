module erg_ingress #(
  parameter int SLOTS = 4,
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic                        in_last,
  input  logic [255:0]                in_data,

  output logic                        ev_valid,
  input  logic                        ev_ready,
  output logic [1:0]                  ev_slot,
  output logic [9:0]                  ev_buy_session,
  output logic [7:0]                  ev_buy_firm,
  output logic [9:0]                  ev_sell_session,
  output logic [7:0]                  ev_sell_firm,
  output logic [2:0]                  ev_class,

  output logic [SLOTS-1:0][511:0]     slot_body,
  output logic [SLOTS-1:0][7:0]       slot_body_sum,

  input  logic                        expand_done_valid,
  input  logic [1:0]                  expand_done_slot,
  input  logic [5:0]                  expand_done_mask,
  input  logic [3:0]                  drop_valid,
  input  logic [3:0][1:0]             drop_slot,
  input  logic [3:0][2:0]             drop_pos,
  input  logic [LANES-1:0]            built_valid,
  input  logic [LANES-1:0][1:0]       built_slot,
  input  logic [LANES-1:0][2:0]       built_pos,

  output logic                        event_taken,
  output logic                        framing_error
);

  typedef enum logic [1:0] {
    EXPECT_DESCRIPTOR,
    EXPECT_BODY_LOW,
    EXPECT_BODY_HIGH,
    DISCARD
  } frame_state_t;

  typedef struct packed {
    logic [1:0] slot;
    logic [9:0] buy_session;
    logic [7:0] buy_firm;
    logic [9:0] sell_session;
    logic [7:0] sell_firm;
    logic [2:0] instrument_class;
  } event_t;

  // port register and skid
  logic         port_valid;
  logic         port_last;
  logic [255:0] port_data;
  logic         skid_valid;
  logic         skid_last;
  logic [255:0] skid_data;
  logic         accept;
  logic         consume;
  logic         port_load;
  logic         skid_load;
  logic         port_valid_next;
  logic         skid_valid_next;
  logic         port_clk;
  logic         skid_clk;
  logic         ready_held;

  // The ready flop is cleared by the first reset edge, which also clears the port register, so it
  // is masked by rst itself: in_ready is low in every cycle in which rst is high.
  assign in_ready = ready_held && !rst;
  assign accept   = in_valid && in_ready;

  always_comb begin
    port_valid_next = port_valid && !consume;
    skid_valid_next = skid_valid;
    port_load = 1'b0;
    skid_load = 1'b0;
    if (skid_valid) begin
      if (consume) begin
        port_load = 1'b1;
        port_valid_next = 1'b1;
        skid_valid_next = 1'b0;
      end
    end else if (accept) begin
      if (!port_valid || consume) begin
        port_load = 1'b1;
        port_valid_next = 1'b1;
      end else begin
        skid_load = 1'b1;
        skid_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_held <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      ready_held <= !skid_valid_next;
    end
  end

  erg_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (skid_valid) begin
      port_data <= skid_data;
      port_last <= skid_last;
    end else begin
      port_data <= in_data;
      port_last <= in_last;
    end
  end

  erg_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_last <= in_last;
  end

  // slot state
  logic [SLOTS-1:0]      slot_busy;
  logic [SLOTS-1:0]      slot_expanded;
  logic [SLOTS-1:0][5:0] slot_expected;
  logic [SLOTS-1:0][5:0] slot_completed;
  logic [SLOTS-1:0][5:0] slot_completion;
  logic [SLOTS-1:0]      slot_release;
  logic [SLOTS-1:0]      slot_available;
  logic                  slot_free;
  logic [1:0]            free_slot;
  logic [1:0]            fill_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_completion[s] = '0;
      for (int b = 0; b < 4; b++) begin
        if (drop_valid[b] && drop_slot[b] == 2'(s)) begin
          slot_completion[s] = slot_completion[s] | (6'b1 << drop_pos[b]);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (built_valid[l] && built_slot[l] == 2'(s)) begin
          slot_completion[s] = slot_completion[s] | (6'b1 << built_pos[l]);
        end
      end
    end
  end

  // a slot whose last completion is already registered can be taken in the same cycle it is released
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_release[s] = slot_busy[s] && slot_expanded[s] && ((slot_expected[s] & ~slot_completed[s]) == '0);
      slot_available[s] = !slot_busy[s] || slot_release[s];
    end
  end

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_available[s]) begin
        slot_free = 1'b1;
        free_slot = 2'(s);
      end
    end
  end

  // framing
  frame_state_t frame_state;
  frame_state_t frame_next;
  logic         descriptor_take;
  logic         body_low_take;
  logic         event_complete;
  logic         event_cancel;
  logic         group_error;

  // a descriptor waits for a free slot
  assign consume = port_valid && !(frame_state == EXPECT_DESCRIPTOR && !port_last && !slot_free);

  always_comb begin
    frame_next = frame_state;
    descriptor_take = 1'b0;
    body_low_take = 1'b0;
    event_complete = 1'b0;
    event_cancel = 1'b0;
    group_error = 1'b0;
    if (consume) begin
      case (frame_state)
        EXPECT_DESCRIPTOR: begin
          if (port_last) begin
            group_error = 1'b1;
          end else begin
            descriptor_take = 1'b1;
            frame_next = EXPECT_BODY_LOW;
          end
        end
        EXPECT_BODY_LOW: begin
          if (port_last) begin
            event_cancel = 1'b1;
            group_error = 1'b1;
            frame_next = EXPECT_DESCRIPTOR;
          end else begin
            body_low_take = 1'b1;
            frame_next = EXPECT_BODY_HIGH;
          end
        end
        EXPECT_BODY_HIGH: begin
          if (port_last) begin
            event_complete = 1'b1;
            frame_next = EXPECT_DESCRIPTOR;
          end else begin
            event_cancel = 1'b1;
            group_error = 1'b1;
            frame_next = DISCARD;
          end
        end
        default: begin
          if (port_last) begin
            frame_next = EXPECT_DESCRIPTOR;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state <= EXPECT_DESCRIPTOR;
    end else begin
      frame_state <= frame_next;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_take) begin
      fill_slot <= free_slot;
    end
  end

  // slot allocation and release
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_expanded <= '0;
      slot_expected <= '0;
      slot_completed <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_completed[s] <= slot_completed[s] | slot_completion[s];
        if (slot_release[s]) begin
          slot_busy[s] <= 1'b0;
        end
        if (expand_done_valid && expand_done_slot == 2'(s)) begin
          slot_expanded[s] <= 1'b1;
          slot_expected[s] <= expand_done_mask;
        end
        if (descriptor_take && free_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
          slot_expanded[s] <= 1'b0;
          slot_completed[s] <= '0;
        end
        if (event_cancel && fill_slot == 2'(s)) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // event queue in arrival order
  // entries stay in place and only the head moves, so that the late take reaches few flops
  event_t [SLOTS-1:0] queue_entry;
  logic   [SLOTS-1:0] queue_complete;
  logic   [1:0]       queue_head;
  logic   [2:0]       queue_count;
  logic   [1:0]       queue_tail;
  logic   [1:0]       queue_newest;
  event_t             arriving;
  event_t             head_entry;
  logic   [SLOTS-1:0] complete_next;
  logic   [1:0]       head_next;
  logic   [2:0]       count_next;
  logic               offer_ready;
  logic               take;

  assign arriving.slot = free_slot;
  assign arriving.buy_session = port_data[9:0];
  assign arriving.buy_firm = port_data[23:16];
  assign arriving.sell_session = port_data[41:32];
  assign arriving.sell_firm = port_data[55:48];
  assign arriving.instrument_class = port_data[66:64];

  assign take = ev_valid && ev_ready;
  assign queue_tail = queue_head + queue_count[1:0];
  assign queue_newest = queue_tail - 2'd1;

  always_comb begin
    complete_next = queue_complete;
    for (int i = 0; i < SLOTS; i++) begin
      if (descriptor_take && queue_tail == 2'(i)) begin
        complete_next[i] = 1'b0;
      end
      if (event_complete && queue_newest == 2'(i)) begin
        complete_next[i] = 1'b1;
      end
    end
    head_next = queue_head + 2'(take);
    count_next = queue_count + 3'(descriptor_take) - 3'(event_cancel) - 3'(take);
  end

  // offer_ready marks a whole event at the head, so that ev_valid needs no lookup through the head
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_count <= '0;
      queue_complete <= '0;
      offer_ready <= 1'b0;
    end else begin
      queue_head <= head_next;
      queue_count <= count_next;
      queue_complete <= complete_next;
      offer_ready <= count_next != '0 && complete_next[head_next];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (descriptor_take && queue_tail == 2'(i)) begin
        queue_entry[i] <= arriving;
      end
    end
  end

  // only the newest entry can be incomplete, so a head that is not ready is the event now finishing
  assign head_entry = queue_entry[queue_head];
  assign ev_valid = offer_ready || event_complete;
  assign ev_slot = head_entry.slot;
  assign ev_buy_session = head_entry.buy_session;
  assign ev_buy_firm = head_entry.buy_firm;
  assign ev_sell_session = head_entry.sell_session;
  assign ev_sell_firm = head_entry.sell_firm;
  assign ev_class = head_entry.instrument_class;

  // slot bodies
  for (genvar s = 0; s < SLOTS; s++) begin : g_body
    logic         low_clk;
    logic         high_clk;
    logic [255:0] body_low;
    logic [255:0] body_high;

    erg_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (body_low_take && fill_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    erg_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (event_complete && fill_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      body_low <= port_data;
    end

    always_ff @(posedge high_clk) begin
      body_high <= port_data;
    end

    assign slot_body[s] = {body_high, body_low};
  end

  // body byte sum
  // formed in three steps (4-byte sums, half-beat sums, event sum) so that each tree stays short.
  // The slot's sum is written two edges after its last beat, long before a lane can read it.
  logic [7:0][7:0] quad_next;
  logic [7:0][7:0] quad;
  logic            quad_clk;
  logic            quad_valid;
  logic            quad_high;
  logic [1:0]      quad_slot;
  logic [1:0][7:0] half_next;
  logic [1:0][7:0] half;
  logic            half_valid;
  logic            half_high;
  logic [1:0]      half_slot;
  logic [7:0]      low_sum;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      quad_next[q] = port_data[32 * q +: 8] + port_data[32 * q + 8 +: 8] +
                     port_data[32 * q + 16 +: 8] + port_data[32 * q + 24 +: 8];
    end
    for (int h = 0; h < 2; h++) begin
      half_next[h] = quad[4 * h] + quad[4 * h + 1] + quad[4 * h + 2] + quad[4 * h + 3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      quad_valid <= body_low_take || event_complete;
      half_valid <= quad_valid;
    end
  end

  erg_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (body_low_take || event_complete),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad <= quad_next;
    quad_high <= event_complete;
    quad_slot <= fill_slot;
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      half <= half_next;
      half_high <= quad_high;
      half_slot <= quad_slot;
    end
    if (half_valid && !half_high) begin
      low_sum <= half[0] + half[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (half_valid && half_high && half_slot == 2'(s)) begin
        slot_body_sum[s] <= low_sum + half[0] + half[1];
      end
    end
  end

  // pulses to control
  always_ff @(posedge clk) begin
    if (rst) begin
      event_taken <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      event_taken <= take;
      framing_error <= group_error;
    end
  end

endmodule
