// One RGMII port: receive path in the port's own RXC domain, transmit path in clk125,
// and a FIFO of frame words towards core_clk on each side. The link status decoder and
// the RXC presence detector are cleared at power-up only, so a quarantined port still
// reports its link and clock and a core reset never makes a good link look lost. A
// receive reset flushes the RX FIFO, so a frame the reader has begun is closed here
// with a status word that has the truncated bit. A FIFO reset under a frame that is
// still being written to the TX FIFO drops the rest of that frame at the FIFO input,
// so the transmit MAC never sees a frame without its head.
// verilator lint_off UNUSEDPARAM
module mac_port #(
  parameter int PORT           = 0,
  parameter int RX_DELAY_STEPS = 0
) (
// verilator lint_on UNUSEDPARAM
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        clk125,
  // verilator lint_off SYNCASYNCNET
  input  logic        tx_rst,
  // verilator lint_on SYNCASYNCNET
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        power_up_rst,
  input  logic [6:0]  rx_delay_taps,
  // verilator lint_off SYNCASYNCNET
  input  logic        rx_rst_req,
  // verilator lint_on SYNCASYNCNET
  output logic        rx_word_valid,
  output logic [35:0] rx_word,
  input  logic        rx_word_ready,
  input  logic        tx_word_valid,
  input  logic [35:0] tx_word,
  output logic [10:0] tx_free,
  output logic        link_up,
  output logic        link_duplex,
  output logic [1:0]  link_speed,
  output logic        rxc_present,
  output logic        tx_sent,
  output logic        tx_error
);

  import ackf_pkg::FW_DATA, ackf_pkg::FW_LAST, ackf_pkg::FW_STATUS, ackf_pkg::FW_ABORT;
  import ackf_pkg::ST_TRUNCATED;

  localparam int          FIFO_DEPTH_LOG2 = 10;
  localparam logic [7:0]  RXC_TIMEOUT     = 8'd150;

  // receive side

  logic rx_clk;
  logic rx_rst;
  logic status_rst;

  assign rx_clk = rgmii_rxc;

  reset_sync rx_reset     (.clk(rx_clk), .rst_in(rx_rst_req), .rst_out(rx_rst));
  reset_sync status_reset (.clk(rx_clk), .rst_in(power_up_rst), .rst_out(status_rst));

  logic        rx_dv;
  logic        rx_er;
  logic [7:0]  rx_data;
  logic        rx_preamble;
  logic        rx_sfd;
  logic [31:0] rx_crc_term;
  logic        rx_link_up;
  logic        rx_link_duplex;
  logic [1:0]  rx_link_speed;

  rgmii_rx #(.DELAY_STEPS(RX_DELAY_STEPS)) receive_io (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rx_rst, .status_rst,
    .delay_clk(core_clk), .delay_rst(core_rst), .delay_taps(rx_delay_taps),
    .rx_dv, .rx_er, .rx_data, .rx_preamble, .rx_sfd, .rx_crc_term,
    .link_up(rx_link_up), .link_duplex(rx_link_duplex), .link_speed(rx_link_speed)
  );

  logic        rx_fifo_full;
  logic [10:0] rx_fifo_free;
  logic        rx_fifo_write;
  logic [35:0] rx_fifo_word;

  rx_mac receive_mac (
    .rx_clk, .rx_rst, .rx_dv, .rx_er, .rx_data, .rx_preamble, .rx_sfd, .rx_crc_term,
    .fifo_full(rx_fifo_full), .fifo_free(rx_fifo_free),
    .fifo_write(rx_fifo_write), .fifo_word(rx_fifo_word)
  );

  logic        rx_fifo_read;
  logic [35:0] rx_fifo_head;
  logic        rx_fifo_empty;
  // verilator lint_off UNUSEDSIGNAL
  logic [10:0] rx_fifo_count;
  logic        rx_fifo_next_valid;
  logic [35:0] rx_fifo_second;
  logic        rx_fifo_second_valid;
  // verilator lint_on UNUSEDSIGNAL

  // The receive MAC reads full and free straight from the write side's registers.
  async_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .OUTPUT_REGISTER(1'b1),
               .REGISTERED_FREE(1'b1)) rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(rx_fifo_write), .wr_data(rx_fifo_word),
    .wr_full(rx_fifo_full), .wr_free(rx_fifo_free),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(rx_fifo_read), .rd_data(rx_fifo_head),
    .rd_empty(rx_fifo_empty), .rd_count(rx_fifo_count), .rd_next_valid(rx_fifo_next_valid),
    .rd_second(rx_fifo_second), .rd_second_valid(rx_fifo_second_valid)
  );

  // reader position within the frame word stream
  localparam logic [1:0] READER_IDLE   = 2'd0;
  localparam logic [1:0] READER_DATA   = 2'd1;
  localparam logic [1:0] READER_STATUS = 2'd2;

  localparam logic [31:0] CLOSING_STATUS = 32'd1 << ST_TRUNCATED;

  logic [1:0]  reader_state;
  logic        close_hold;
  logic        closing;

  assign closing       = (rx_rst_req || close_hold) && reader_state != READER_IDLE;
  assign rx_fifo_read  = rx_word_ready && !closing && !rx_rst_req;
  assign rx_word_valid = closing || (!rx_rst_req && !rx_fifo_empty);

  always_comb begin
    if (!closing)                         rx_word = rx_fifo_head;
    else if (reader_state == READER_DATA) rx_word = {FW_LAST, 2'd0, 32'd0};
    else                                  rx_word = {FW_STATUS, 2'd0, CLOSING_STATUS};
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      reader_state <= READER_IDLE;
      close_hold   <= 1'b0;
    end else begin
      if (rx_word_valid && rx_word_ready) begin
        case (rx_word[35:34])
          FW_DATA: reader_state <= READER_DATA;
          FW_LAST: reader_state <= READER_STATUS;
          default: reader_state <= READER_IDLE;
        endcase
      end
      if (rx_rst_req && reader_state != READER_IDLE) close_hold <= 1'b1;
      else if (reader_state == READER_IDLE)          close_hold <= 1'b0;
    end
  end

  // link status into core_clk, taken once two samples agree
  logic [3:0] link_synced;
  logic [3:0] link_sample;
  logic [3:0] link_state;

  sync_bits #(.WIDTH(4)) link_sync (
    .clk(core_clk), .d({rx_link_duplex, rx_link_speed, rx_link_up}), .q(link_synced)
  );

  always_ff @(posedge core_clk or posedge power_up_rst) begin
    if (power_up_rst) begin
      link_sample <= '0;
      link_state  <= '0;
    end else begin
      link_sample <= link_synced;
      if (link_synced == link_sample) link_state <= link_synced;
    end
  end

  assign link_up     = link_state[0] && rxc_present;
  assign link_speed  = link_state[2:1];
  assign link_duplex = link_state[3];

  // RXC presence: a divided RXC bit watched from core_clk
  logic [2:0] rxc_divider;
  logic       rxc_toggle;
  logic       rxc_toggle_prev;
  logic [7:0] rxc_quiet;

  always_ff @(posedge rx_clk or posedge status_rst) begin
    if (status_rst) rxc_divider <= '0;
    else            rxc_divider <= rxc_divider + 1'b1;
  end

  sync_bits #(.WIDTH(1)) rxc_sync (.clk(core_clk), .d(rxc_divider[2]), .q(rxc_toggle));

  always_ff @(posedge core_clk or posedge power_up_rst) begin
    if (power_up_rst) begin
      rxc_toggle_prev <= 1'b0;
      rxc_quiet       <= RXC_TIMEOUT;
    end else begin
      rxc_toggle_prev <= rxc_toggle;
      if (rxc_toggle != rxc_toggle_prev) rxc_quiet <= '0;
      else if (rxc_quiet != RXC_TIMEOUT)  rxc_quiet <= rxc_quiet + 1'b1;
    end
  end

  assign rxc_present = rxc_quiet != RXC_TIMEOUT;

  // transmit side

  // Own copies of the TX FIFO's resets, asserted together with them. tx_flush is the
  // read side's synchronizer and tx_stop a two-flop copy of it that stops the MAC.
  // tx_flush_core is the write side's, held until tx_stop drops as the FIFO's write
  // side is held by its own copy. Each is both a reset and a level that the logic reads.
  logic either_tx_rst;
  logic tx_hold;
  // verilator lint_off SYNCASYNCNET
  logic tx_flush_core;
  logic tx_flush;
  logic tx_stop;
  // verilator lint_on SYNCASYNCNET

  assign either_tx_rst = tx_rst | core_rst;
  assign tx_hold       = either_tx_rst | tx_stop;

  reset_sync tx_flush_core_reset (.clk(core_clk), .rst_in(tx_hold), .rst_out(tx_flush_core));
  reset_sync tx_flush_reset      (.clk(clk125),   .rst_in(either_tx_rst), .rst_out(tx_flush));

  sync_bits #(.WIDTH(1)) tx_stop_sync (.clk(clk125), .d(tx_flush), .q(tx_stop));

  // drop the tail of a frame whose head a FIFO reset discarded
  logic [1:0] tx_kind;
  logic       tx_ends;
  logic       lane_in_frame;
  logic       frame_open;
  logic       drop_tail;
  logic       tx_fifo_write;
  logic       tx_fifo_full;

  assign tx_kind    = tx_word[35:34];
  assign tx_ends    = tx_kind == FW_LAST || tx_kind == FW_ABORT;
  assign frame_open = tx_word_valid ? (tx_kind == FW_DATA || (tx_kind == FW_STATUS && lane_in_frame))
                                    : lane_in_frame;
  assign tx_fifo_write = tx_word_valid && !drop_tail;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      lane_in_frame <= 1'b0;
      drop_tail     <= 1'b0;
    end else begin
      lane_in_frame <= frame_open;
      if (tx_word_valid && tx_ends) drop_tail <= 1'b0;
      if (tx_flush_core && frame_open) drop_tail <= 1'b1;
    end
  end

  logic        tx_fifo_request;
  logic        tx_fifo_take;
  logic [35:0] tx_fifo_head;
  logic        tx_fifo_empty;
  logic [10:0] tx_fifo_count;
  logic        tx_fifo_next_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] tx_fifo_second;
  logic        tx_fifo_second_valid;
  // verilator lint_on UNUSEDSIGNAL

  // Three prefetched words keep the MAC's read loop local and still cover a word
  // every four cycles, because a credit comes back to the memory in five. Its head
  // and fill reach the MAC's line registers through logic alone, so its read side is
  // cleared on a clock edge, through three flops, one more than tx_stop. The two copies
  // may resolve an edge apart, so this way the MAC stops no later than the FIFO is
  // cleared and restarts no later than the FIFO does.
  async_fifo #(.WIDTH(36), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .PREFETCH(3), .OUTPUT_REGISTER(1'b1),
               .READ_AHEAD(1'b1), .READ_RESET_STAGES(3)) tx_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(tx_fifo_write), .wr_data(tx_word),
    .wr_full(tx_fifo_full), .wr_free(tx_free),
    .rd_clk(clk125), .rd_rst(tx_rst), .rd_en(tx_fifo_request), .rd_data(tx_fifo_head),
    .rd_empty(tx_fifo_empty), .rd_count(tx_fifo_count), .rd_next_valid(tx_fifo_next_valid),
    .rd_second(tx_fifo_second), .rd_second_valid(tx_fifo_second_valid)
  );

  // Whole frames in the TX FIFO: Gray count of frame ends written, seen in clk125.
  // The comparison is registered, so frame_waiting lags the two counts by a cycle.
  logic [3:0] ends_written;
  logic [3:0] ends_written_gray;
  logic [3:0] ends_gray_meta;
  logic [3:0] ends_gray_sync;
  logic [3:0] ends_seen;
  logic [3:0] ends_read;
  logic       frame_waiting;
  logic [1:0] head_kind;

  always_ff @(posedge core_clk or posedge tx_flush_core) begin
    if (tx_flush_core) begin
      ends_written      <= '0;
      ends_written_gray <= '0;
    end else if (tx_fifo_write && !tx_fifo_full && tx_ends) begin
      ends_written      <= ends_written + 1'b1;
      ends_written_gray <= (ends_written + 1'b1) ^ ((ends_written + 1'b1) >> 1);
    end
  end

  assign head_kind = tx_fifo_head[35:34];

  always_ff @(posedge clk125 or posedge tx_flush) begin
    if (tx_flush) begin
      ends_gray_meta <= '0;
      ends_gray_sync <= '0;
      ends_seen      <= '0;
      ends_read      <= '0;
      frame_waiting  <= 1'b0;
    end else begin
      ends_gray_meta <= ends_written_gray;
      ends_gray_sync <= ends_gray_meta;
      ends_seen      <= ends_gray_sync ^ (ends_gray_sync >> 1) ^ (ends_gray_sync >> 2) ^ (ends_gray_sync >> 3);
      if (tx_fifo_take && (head_kind == FW_LAST || head_kind == FW_ABORT))
        ends_read <= ends_read + 1'b1;
      frame_waiting  <= ends_seen != ends_read;
    end
  end

  // The MAC sees either reset as tx_stop, so it ends a frame that is leaving on one
  // clock edge.
  logic       tx_en;
  logic       tx_ctl_fall;
  logic [7:0] tx_data;
  logic       tx_last;

  tx_mac transmit_mac (
    .clk125, .stop(tx_stop),
    .fifo_empty(tx_fifo_empty), .fifo_word(tx_fifo_head), .fifo_count(tx_fifo_count),
    .fifo_next_valid(tx_fifo_next_valid), .frame_waiting,
    .fifo_request(tx_fifo_request), .fifo_take(tx_fifo_take),
    .tx_en, .tx_ctl_fall, .tx_data, .tx_last
  );

  rgmii_tx transmit_io (
    .clk125, .tx_en, .tx_ctl_fall, .tx_data,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // frames on the line, one core_clk pulse each for counters 10 and 11
  // A frame is counted where it ends on the line, whole or with one error byte, and not
  // where it was issued or its fault was found, so every frame counts exactly once. Only
  // power-up clears the toggles and their copies, so a frame cut by a transmit reset
  // still counts, and a core reset drops the pulses themselves.
  logic count_rst;
  logic sent_toggle;
  logic error_toggle;
  logic sent_synced;
  logic error_synced;
  logic sent_prev;
  logic error_prev;

  reset_sync count_reset (.clk(clk125), .rst_in(power_up_rst), .rst_out(count_rst));

  always_ff @(posedge clk125 or posedge count_rst) begin
    if (count_rst) begin
      sent_toggle  <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      if (tx_last)                sent_toggle  <= ~sent_toggle;
      if (tx_en && !tx_ctl_fall)  error_toggle <= ~error_toggle;
    end
  end

  sync_bits #(.WIDTH(1)) sent_sync  (.clk(core_clk), .d(sent_toggle),  .q(sent_synced));
  sync_bits #(.WIDTH(1)) error_sync (.clk(core_clk), .d(error_toggle), .q(error_synced));

  always_ff @(posedge core_clk or posedge power_up_rst) begin
    if (power_up_rst) begin
      sent_prev  <= 1'b0;
      error_prev <= 1'b0;
    end else begin
      sent_prev  <= sent_synced;
      error_prev <= error_synced;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      tx_sent  <= 1'b0;
      tx_error <= 1'b0;
    end else begin
      tx_sent  <= sent_synced != sent_prev;
      tx_error <= error_synced != error_prev;
    end
  end

`ifdef ACKF_ASSERT
  always @(posedge core_clk) begin
    if (!tx_flush_core && tx_fifo_write && tx_fifo_full)
      assert (0) else $error("mac_port %0d: word written to a full TX FIFO", PORT);
  end
`endif

endmodule
