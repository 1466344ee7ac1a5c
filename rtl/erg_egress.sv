module erg_egress #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0]            lane_ready,
  input  logic [LANES-1:0][255:0]     lane_data,
  input  logic [LANES-1:0]            lane_first,
  input  logic [LANES-1:0]            lane_last,
  input  logic [LANES-1:0][9:0]       lane_session,
  input  logic [LANES-1:0][4:0]       lane_tag,

  input  logic [31:0]                 send_wait,
  input  logic [31:0][2:0]            send_pred,
  output logic [3:0]                  start_valid,
  output logic [3:0][4:0]             start_tag,
  output logic [3:0]                  finish_valid,
  output logic [3:0][4:0]             finish_tag,

  output logic [3:0]                  eg_valid,
  input  logic [3:0]                  eg_ready,
  output logic [3:0]                  eg_first,
  output logic [3:0]                  eg_last,
  output logic [3:0][9:0]             eg_session,
  output logic [3:0][255:0]           eg_data
);

  typedef struct packed {
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [9:0]   session;
    logic [4:0]   tag;
  } beat_t;

  // starts reported this cycle
  logic [3:0]      start_pulse_all;
  logic [3:0][4:0] start_tag_all;

  // first beats leaving the ports now
  logic [3:0]      send_first;
  logic [3:0][4:0] send_tag;

  // beats offered by the lanes
  beat_t [LANES-1:0]      lane_beat;
  logic  [LANES-1:0][4:0] lane_wait_tag;
  logic  [LANES-1:0]      lane_held;
  logic  [LANES-1:0]      lane_wait;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_beat[lane].data    = lane_data[lane];
    assign lane_beat[lane].first   = lane_first[lane];
    assign lane_beat[lane].last    = lane_last[lane];
    assign lane_beat[lane].session = lane_session[lane];
    assign lane_beat[lane].tag     = lane_tag[lane];
    // A first beat waits in its port entry until the session's previous first beat has left.
    // Tracking counts a start a cycle late, so the start reported now and the first beats
    // leaving now count too.
    assign lane_wait_tag[lane] = {lane_tag[lane][4:3], send_pred[lane_tag[lane]]};

    always_comb begin
      lane_held[lane] = lane_first[lane] && send_wait[lane_tag[lane]];
      for (int port = 0; port < 4; port++) begin
        if (start_pulse_all[port] && start_tag_all[port] == lane_wait_tag[lane]) begin
          lane_held[lane] = 1'b0;
        end
      end
    end

    always_comb begin
      lane_wait[lane] = lane_held[lane];
      for (int port = 0; port < 4; port++) begin
        if (send_first[port] && send_tag[port] == lane_wait_tag[lane]) begin
          lane_wait[lane] = 1'b0;
        end
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    if (port < LANES) begin : g_active
      logic              offer_valid;
      beat_t             offer;
      logic              offer_wait;
      logic [4:0]        offer_wait_tag;
      logic              take;
      logic              send;
      logic              filled;
      logic              full;
      logic              write_pointer;
      logic              read_pointer;
      logic [7:0]        read_copy;
      logic [1:0][255:0] entry_data;
      logic [1:0][9:0]   entry_session;
      logic [1:0][4:0]   entry_tag;
      logic [1:0]        entry_first;
      logic [1:0]        entry_last;
      logic [1:0]        entry_wait;
      logic              shown;
      logic              start_pulse;
      logic              finish_pulse;
      logic [4:0]        done_tag;

      if (port == 0 && LANES == 5) begin : g_shared
        // Whole-message arbiter between lanes 0 and 4. A first beat that would wait is not taken
        // here, because the other lane's message could be the one that it waits for.
        logic [1:0] eligible;
        logic       locked;
        logic       current;
        logic       select;

        assign eligible[0] = lane_valid[0] && !lane_held[0];
        assign eligible[1] = lane_valid[4] && !lane_held[4];

        always_comb begin
          if (locked || eligible[current]) begin
            select = current;
          end else begin
            select = !current;
          end
        end

        assign offer = select ? lane_beat[4] : lane_beat[0];
        assign offer_valid = eligible[select];
        assign offer_wait = 1'b0;
        assign offer_wait_tag = '0;
        assign lane_ready[0] = !full && !lane_held[0] && !select;
        assign lane_ready[4] = !full && !lane_held[4] && select;

        always_ff @(posedge clk) begin
          if (rst) begin
            locked <= 1'b0;
            current <= 1'b0;
          end else if (take && offer.last) begin
            locked <= 1'b0;
            current <= !select;
          end else if (take && offer.first) begin
            locked <= 1'b1;
            current <= select;
          end
        end
      end else begin : g_single
        assign offer = lane_beat[port];
        assign offer_valid = lane_valid[port];
        assign offer_wait = lane_wait[port];
        assign offer_wait_tag = lane_wait_tag[port];
        assign lane_ready[port] = !full;
      end

      // port buffer
      assign shown = filled && !entry_wait[read_pointer];
      assign take = offer_valid && !full;
      assign send = shown && eg_ready[port];
      assign send_first[port] = send && entry_first[read_pointer];
      assign send_tag[port] = entry_tag[read_pointer];

      always_ff @(posedge clk) begin
        if (rst) begin
          filled        <= 1'b0;
          full          <= 1'b0;
          write_pointer <= 1'b0;
          read_pointer  <= 1'b0;
        end else begin
          filled        <= take || full || (filled && !send);
          full          <= (take || full) && filled && !send;
          write_pointer <= write_pointer ^ take;
          read_pointer  <= read_pointer ^ send;
        end
      end

      // one read select copy for every 32 data bits, placed with the bits it selects
      for (genvar copy = 0; copy < 8; copy++) begin : g_read_copy
        (* keep *) always_ff @(posedge clk) begin
          if (rst) begin
            read_copy[copy] <= 1'b0;
          end else begin
            read_copy[copy] <= read_copy[copy] ^ send;
          end
        end
      end

      // The entries load on the write alone and reach the port through one select on the read
      // pointer, so that eg*_ready reaches only the read pointer, the two flags and the report
      // pulses, and never a gate's enable or a data flop.
      for (genvar index = 0; index < 2; index++) begin : g_entry
        logic         write;
        logic         entry_clk;
        logic [255:0] data;
        logic [9:0]   session;
        logic [4:0]   tag;
        logic         first;
        logic         last;
        logic         wait_start;
        logic [4:0]   wait_tag;
        logic         wait_sent;

        assign write = take && write_pointer == 1'(index);

        erg_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          data    <= offer.data;
          session <= offer.session;
          tag     <= offer.tag;
        end

        // framing bits are reset so that they are known while the port is idle
        always_ff @(posedge clk) begin
          if (rst) begin
            first <= 1'b0;
            last  <= 1'b0;
          end else if (write) begin
            first <= offer.first;
            last  <= offer.last;
          end
        end

        // the first beat that this one waits for
        always_ff @(posedge entry_clk) begin
          wait_tag <= offer_wait_tag;
        end

        always_comb begin
          wait_sent = 1'b0;
          for (int other = 0; other < 4; other++) begin
            if (send_first[other] && send_tag[other] == wait_tag) begin
              wait_sent = 1'b1;
            end
          end
        end

        always_ff @(posedge clk) begin
          if (rst) begin
            wait_start <= 1'b0;
          end else if (write) begin
            wait_start <= offer_wait;
          end else if (wait_sent) begin
            wait_start <= 1'b0;
          end
        end

        assign entry_data[index]    = data;
        assign entry_wait[index]    = wait_start;
        assign entry_session[index] = session;
        assign entry_tag[index]     = tag;
        assign entry_first[index]   = first;
        assign entry_last[index]    = last;
      end

      // the pulses are not reset, so that a transfer on the edge where the
      // reset takes effect is still reported, and they clear a cycle later
      always_ff @(posedge clk) begin
        start_pulse  <= send && entry_first[read_pointer];
        finish_pulse <= send && entry_last[read_pointer];
      end

      // the tag is sampled on every valid cycle, so that no gate is enabled by the ready
      always_ff @(posedge clk) begin
        if (filled) begin
          done_tag <= entry_tag[read_pointer];
        end
      end

      assign eg_valid[port]     = shown;
      assign eg_first[port]     = entry_first[read_pointer];
      assign eg_last[port]      = entry_last[read_pointer];
      assign eg_session[port]   = entry_session[read_pointer];
      for (genvar index = 0; index < 256; index++) begin : g_data
        assign eg_data[port][index] = entry_data[read_copy[index / 32]][index];
      end
      assign start_valid[port]  = start_pulse;
      assign start_tag[port]    = done_tag;
      assign start_pulse_all[port] = start_pulse;
      assign start_tag_all[port]   = done_tag;
      assign finish_valid[port] = finish_pulse;
      assign finish_tag[port]   = done_tag;
    end else begin : g_idle
      assign eg_valid[port]     = 1'b0;
      assign send_first[port]   = 1'b0;
      assign send_tag[port]     = '0;
      assign eg_first[port]     = 1'b0;
      assign eg_last[port]      = 1'b0;
      assign eg_session[port]   = '0;
      assign eg_data[port]      = '0;
      assign start_valid[port]  = 1'b0;
      assign start_tag[port]    = '0;
      assign start_pulse_all[port] = 1'b0;
      assign start_tag_all[port]   = '0;
      assign finish_valid[port] = 1'b0;
      assign finish_tag[port]   = '0;
    end
  end

endmodule
