module erg_dispatch #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [3:0]                  head_valid,
  input  logic [3:0]                  head_more,
  input  logic [3:0]                  loop_message,
  output logic [3:0]                  head_pop,
  input  logic [3:0][9:0]             head_session,
  input  logic [3:0][31:0]            head_seq,
  input  logic [3:0][127:0]           head_template,
  input  logic [3:0][7:0]             head_fee,
  input  logic [3:0]                  head_copy,
  input  logic [3:0]                  more_copy,
  input  logic [3:0]                  loop_copy,
  input  logic [3:0][1:0]             head_slot,
  input  logic [3:0][2:0]             head_pos,
  input  logic [3:0][4:0]             head_tag,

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
  output logic [LANES-1:0][4:0]       lane_tag
);

  localparam int WIDTH = 189;

  // one select copy for every 64 data bits
  localparam int GROUP = 64;
  localparam int COPIES = (WIDTH + GROUP - 1) / GROUP;

  logic [3:0][WIDTH-1:0] head_message;

  for (genvar bank = 0; bank < 4; bank++) begin : g_head
    assign head_message[bank] = {head_session[bank], head_seq[bank], head_template[bank], head_fee[bank],
                                 head_copy[bank], head_slot[bank], head_pos[bank], head_tag[bank]};
  end

  // assignment registered for this cycle
  logic [3:0]            bank_go;
  logic [LANES-1:0]      lane_go;
  logic [LANES-1:0][3:0] lane_bank;

  // a message dropped in the loop stage leaves its bank empty, and its push is cancelled
  assign head_pop = {4{!rst}} & bank_go & head_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_push
    assign lane_push[lane] = !rst && lane_go[lane] && (lane_bank[lane] & head_valid) != 4'b0000;
  end

  // heads for the next cycle, counting the message in the loop stage
  logic [3:0] candidate;

  assign candidate = head_more | (head_valid & ~bank_go) | loop_message;

  // the kind of each bank's next head: the head itself if it stays, else the entry behind it, else
  // the message in the loop stage
  logic [3:0] next_copy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_kind
    assign next_copy[bank] = (head_valid[bank] && !bank_go[bank]) ? head_copy[bank]
                           : head_more[bank] ? more_copy[bank] : loop_copy[bank];
  end

  // two banks, reports ahead of drop copies and each kind in rotating order from a one-hot turn, so
  // that a report numbered in the same cycle as two copies is not the one left for the next cycle
  logic [3:0] turn;
  logic [3:0] report_candidate;
  logic [3:0] copy_candidate;
  logic [3:0] report_first;
  logic [3:0] report_second;
  logic [3:0] copy_first;
  logic [3:0] copy_second;
  logic [3:0] first_select;
  logic [3:0] second_select;

  assign report_candidate = candidate & ~next_copy;
  assign copy_candidate   = candidate & next_copy;

  function automatic logic [7:0] rotating_two(input logic [3:0] request, input logic [3:0] from);
    logic [3:0] first;
    logic [3:0] second;
    first  = '0;
    second = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int start = 0; start < 4; start++) begin
        logic [3:0] earlier;
        logic       none_earlier;
        logic       one_earlier;
        earlier = '0;
        for (int k = 0; k < 3; k++) begin
          if (k < (bank - start + 4) % 4) begin
            earlier[(start + k) % 4] = request[(start + k) % 4];
          end
        end
        none_earlier = earlier == 4'b0000;
        one_earlier  = earlier != 4'b0000 && (earlier & (earlier - 4'd1)) == 4'b0000;
        first[bank]  = first[bank] | (from[start] && request[bank] && none_earlier);
        second[bank] = second[bank] | (from[start] && request[bank] && one_earlier);
      end
    end
    rotating_two = {second, first};
  endfunction

  assign {report_second, report_first} = rotating_two(report_candidate, turn);
  assign {copy_second, copy_first}     = rotating_two(copy_candidate, turn);

  always_comb begin
    if (report_candidate != 4'b0000) begin
      first_select  = report_first;
      second_select = report_second != 4'b0000 ? report_second : copy_first;
    end else begin
      first_select  = copy_first;
      second_select = copy_second;
    end
  end

  // a lane pushed in this cycle may have filled its queue and sits out the next one, and a lane
  // that is ready and not pushed stays ready, so the push needs no later check of lane_ready
  logic [LANES-1:0] lane_open;

  assign lane_open = lane_ready & ~lane_go;

  // rank the open lanes by the beats they still hold, lower index first on a tie
  logic [LANES-1:0][LANES-1:0] lane_before;
  logic [LANES-1:0]            lane_first;
  logic [LANES-1:0]            lane_second;

  for (genvar i = 0; i < LANES; i++) begin : g_rank
    for (genvar j = 0; j < LANES; j++) begin : g_other
      if (j < i) begin : g_lower
        assign lane_before[i][j] = lane_load[j] <= lane_load[i];
      end else if (j > i) begin : g_higher
        assign lane_before[i][j] = lane_load[j] < lane_load[i];
      end else begin : g_self
        assign lane_before[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [LANES-1:0] ahead;
      logic             one_ahead;
      logic             two_ahead;
      ahead     = lane_open & lane_before[i];
      one_ahead = |ahead;
      two_ahead = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        for (int k = 0; k < LANES; k++) begin
          if (k < j) begin
            two_ahead = two_ahead | (ahead[j] & ahead[k]);
          end
        end
      end
      lane_first[i]  = lane_open[i] && !one_ahead;
      lane_second[i] = lane_open[i] && one_ahead && !two_ahead;
    end
  end

  // next assignment
  logic                  first_go;
  logic                  second_go;
  logic [LANES-1:0][3:0] lane_bank_next;

  assign first_go  = |lane_first;
  assign second_go = |lane_second;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_next
    assign lane_bank_next[lane] = ({4{lane_first[lane]}} & first_select) | ({4{lane_second[lane]}} & second_select);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn      <= 4'b0001;
      bank_go   <= '0;
      lane_go   <= '0;
      lane_bank <= '0;
    end else begin
      bank_go <= ({4{first_go}} & first_select) | ({4{second_go}} & second_select);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_go[lane] <= lane_bank_next[lane] != 4'b0000;
      end
      lane_bank <= lane_bank_next;
      if (second_go && second_select != 4'b0000) begin
        turn <= {second_select[2:0], second_select[3]};
      end else if (first_go && first_select != 4'b0000) begin
        turn <= {first_select[2:0], first_select[3]};
      end
    end
  end

  // data selects, registered copies so that no select drives more than one group
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][COPIES-1:0] data_select;
    logic [3:0][WIDTH-1:0]  part;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        (* keep *) always_ff @(posedge clk) begin
          data_select[bank][copy] <= lane_bank_next[lane][bank];
        end
      end

      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        assign part[bank][i] = data_select[bank][i / GROUP] & head_message[bank][i];
      end
    end

    assign {lane_session[lane], lane_seq[lane], lane_template[lane], lane_fee[lane],
            lane_copy[lane], lane_slot[lane], lane_pos[lane], lane_tag[lane]} = part[0] | part[1] | part[2] | part[3];
  end

endmodule
