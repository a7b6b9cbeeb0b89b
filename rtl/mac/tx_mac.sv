// The transmit MAC in clk125 sends the preamble and SFD, then the bytes of the frame
// words it reads from the TX FIFO as stored (the FCS is already in the data). A frame starts
// only once the FIFO holds four words or a whole frame, so cut-through frames do not
// run dry. The gap is 12 idle bytes, or 8 when the first word of the next frame was
// already in the FIFO as the current frame ended. An abort word or an empty FIFO in
// mid-frame ends the frame with one byte time of TX_ER, and after an underrun the rest
// of that frame is discarded as it arrives. Every word is asked for a cycle before it
// is taken (fifo_request), so the FIFO's take and our word register load from registers.
// A reset reaches us only as stop, a synchronized level that resets the control registers
// on a clock edge. The line registers have no reset, end a leaving frame with its error
// byte on that edge, and feed the DDR cells with no logic in between.
module tx_mac (
  input  logic        clk125,
  input  logic        stop,
  input  logic        fifo_empty,
  input  logic [35:0] fifo_word,
  input  logic [10:0] fifo_count,
  input  logic        fifo_next_valid,
  input  logic        frame_waiting,
  output logic        fifo_request,
  output logic        fifo_take,
  output logic        tx_en,
  output logic        tx_ctl_fall,
  output logic [7:0]  tx_data,
  output logic        tx_last
);

  import ackf_pkg::FW_DATA, ackf_pkg::FW_LAST, ackf_pkg::FW_STATUS, ackf_pkg::FW_ABORT;

  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam logic [3:0]  GAP_NORMAL    = 4'd12;
  localparam logic [3:0]  GAP_SHORT     = 4'd8;
  localparam logic [10:0] START_WORDS   = 11'd4;

  // one-hot states
  localparam int IDLE     = 0;
  localparam int PREAMBLE = 1;
  localparam int DATA     = 2;
  localparam int ERROR    = 3;
  localparam int DISCARD  = 4;

  logic [4:0]  state;
  logic [2:0]  preamble_count;
  logic [1:0]  byte_index;
  logic [1:0]  last_index;
  logic        word_last;
  logic [31:0] word;
  logic [3:0]  gap;
  logic [3:0]  ahead;
  logic        discard_rest;

  // head of the FIFO
  logic [1:0] head_kind;
  logic       head_data;
  logic       head_end;
  logic       word_done;
  logic       frame_done;

  assign head_kind  = fifo_word[35:34];
  assign head_data  = !fifo_empty && (head_kind == FW_DATA || head_kind == FW_LAST);
  assign head_end   = head_kind == FW_LAST || head_kind == FW_ABORT;
  assign word_done  = byte_index == 2'd3 && !frame_done;

  // Read requests, one cycle ahead of the take. A request that depends on the head
  // word is made only while nothing is taken, so the word it saw is the one taken.
  // In IDLE it also waits two cycles after a take, because start_allowed sees the
  // frame-end count and the FIFO count that much later.
  logic take_copy;
  logic take_before;
  logic idle_quiet;
  logic start_allowed;
  logic word_due;
  logic request_data, request_idle, request_discard;

  assign request_data    = word_due && fifo_next_valid;
  assign request_idle    = idle_quiet && !fifo_take && !fifo_empty && (!head_data || start_allowed);
  assign request_discard = state[DISCARD] && fifo_next_valid && !(fifo_take && head_end);
  assign fifo_request    = !stop && (request_data || request_idle || request_discard);

  // The start test is formed a cycle before the request and two before the start, so
  // the gap is compared two counts early. A frame whose words or frame end arrive only
  // now starts up to two cycles later than the gap alone would allow.
  logic gap_short_done;
  logic gap_normal_done;

  assign gap_normal_done = gap >= GAP_NORMAL - 4'd2;
  assign gap_short_done  = gap >= GAP_SHORT - 4'd2 && ahead != '0;

  always_ff @(posedge clk125) begin
    if (stop) begin
      fifo_take     <= 1'b0;
      take_copy     <= 1'b0;
      take_before   <= 1'b0;
      idle_quiet    <= 1'b0;
      start_allowed <= 1'b0;
      word_due      <= 1'b0;
    end else begin
      // the take, and a copy of it for the word register
      fifo_take     <= fifo_request;
      take_copy     <= fifo_request;
      take_before   <= fifo_take;
      idle_quiet    <= state[IDLE] && !fifo_take && !take_before;
      start_allowed <= state[IDLE] && (gap_normal_done || gap_short_done) &&
                       (frame_waiting || fifo_count >= START_WORDS);
      word_due      <= state[DATA] && byte_index == 2'd1 && !word_last;
    end
  end

  // The last byte of the frame is found a cycle ahead, from the word being loaded
  // or the byte that comes next, so the state logic starts from a register.
  logic       next_last;
  logic [1:0] next_last_index;
  logic [1:0] next_byte;

  always_comb begin
    if (take_copy) begin
      next_last       = fifo_word[35:34] == FW_LAST;
      next_last_index = fifo_word[33:32];
      next_byte       = 2'd0;
    end else begin
      next_last       = word_last;
      next_last_index = last_index;
      next_byte       = state[PREAMBLE] ? 2'd0 : byte_index + 1'b1;
    end
  end

  always_ff @(posedge clk125) begin
    if (stop) frame_done <= 1'b0;
    else      frame_done <= next_last && next_last_index == next_byte;
  end

  // byte for the line
  logic       send_en;
  logic       send_er;
  logic       send_last;
  logic [7:0] send_data;

  always_comb begin
    send_en   = 1'b0;
    send_er   = 1'b0;
    send_last = 1'b0;
    send_data = '0;
    if (!stop) begin
      if (state[IDLE]) begin
        if (fifo_take && head_data) begin
          send_en   = 1'b1;
          send_data = PREAMBLE_BYTE;
        end
      end else if (state[PREAMBLE]) begin
        send_en   = 1'b1;
        send_data = preamble_count == 3'd7 ? SFD_BYTE : PREAMBLE_BYTE;
      end else if (state[DATA]) begin
        send_en   = 1'b1;
        send_last = frame_done;
        send_data = word[8*byte_index +: 8];
      end else if (state[ERROR]) begin
        send_en   = 1'b1;
        send_er   = 1'b1;
      end
    end
  end

  // Line registers, with no reset. A frame that stops after a byte that was neither its
  // last nor an error byte gets one byte time of TX_EN and TX_ER here. That is how a
  // reset ends a frame, decided on the first edge that sees stop. The FIFO's read side
  // is never cleared before that edge.
  // tx_last marks the last byte of a frame that leaves whole, for the frame count. It
  // reads the one-hot DATA bit alone rather than send_last, to stay one LUT deep.
  logic frame_open;

  always_ff @(posedge clk125) begin
    tx_en       <= send_en || frame_open;
    tx_ctl_fall <= send_en && !send_er;
    tx_data     <= send_data;
    tx_last     <= !stop && state[DATA] && frame_done;
    frame_open  <= send_en && !send_er && !send_last;
  end

  // control
  always_ff @(posedge clk125) begin
    if (stop) begin
      state          <= 5'd1 << IDLE;
      preamble_count <= '0;
      byte_index     <= '0;
      gap            <= '0;
      ahead          <= '0;
      discard_rest   <= 1'b0;
    end else begin
      if (state[IDLE] || state[DISCARD]) begin
        if (gap != '1) gap <= gap + 1'b1;
      end

      if (state[IDLE]) begin
        if (fifo_take && head_data) begin
          state          <= 5'd1 << PREAMBLE;
          preamble_count <= 3'd1;
        end else if (fifo_take && ahead != '0) begin
          ahead <= ahead - 1'b1;
        end
      end else if (state[PREAMBLE]) begin
        preamble_count <= preamble_count + 1'b1;
        if (preamble_count == 3'd7) begin
          state      <= 5'd1 << DATA;
          byte_index <= '0;
        end
      end else if (state[DATA]) begin
        byte_index <= byte_index + 1'b1;
        if (frame_done) begin
          state <= 5'd1 << IDLE;
          gap   <= '0;
          ahead <= fifo_count > 11'd15 ? 4'd15 : fifo_count[3:0];
        end else if (word_done) begin
          if (head_data) begin
            byte_index <= '0;
          end else begin
            state        <= 5'd1 << ERROR;
            discard_rest <= fifo_empty;
          end
        end
      end else if (state[ERROR]) begin
        gap   <= '0;
        ahead <= '0;
        state <= 5'd1 << (discard_rest ? DISCARD : IDLE);
      end else begin
        if (fifo_take && head_end) state <= 5'd1 << IDLE;
      end
    end
  end

  // Word register. It loads on every take, and only a data word taken in IDLE or DATA
  // is ever sent.
  always_ff @(posedge clk125) begin
    if (take_copy) begin
      word       <= fifo_word[31:0];
      word_last  <= fifo_word[35:34] == FW_LAST;
      last_index <= fifo_word[33:32];
    end
  end

endmodule
