// Eight-port ACK-flood filter, top level.
// Four links each pair an outside port on the left edge (0-3) with an inside port on the
// right edge (4-7), and a frame received on port p leaves on port p ^ 4. Every lane hands
// its lookups to the one flow engine in the upper middle, which reads and writes the flow
// table in the external SRAM on the top edge and broadcasts verdicts back to all lanes.
module ackf_top #(
  // link-good time before a port leaves quarantine, 10 ms at 75 MHz
  parameter int LINK_GOOD_CYCLES = 750000
) (
  input  logic        ref_clk,

  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,

  output logic [7:0]  phy_reset_n,
  input  logic [1:0]  phy_int_n,
  output logic [7:0]  led_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,

  output logic [18:0] sram_a,
  inout  wire  [71:0] sram_dq,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic        sram_oe_n,
  input  logic        sram_clk_fb,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output logic        host_int_n,
  output logic [3:0]  relay,
  input  logic        card_reset_n
);

  localparam int PORTS    = ackf_pkg::PORTS;
  localparam int FW_W     = ackf_pkg::FW_W;
  localparam int REQ_W    = ackf_pkg::REQ_W;
  localparam int POLICY_W = ackf_pkg::POLICY_W;

  // Register stages on every path between an edge of the die and the centre
  localparam int CROSS_STAGES = 2;

  // Receive input delay in DELAYF taps after reset, which puts the late RXC edge back
  // in the middle of the data eye. Ports 6 and 7 take RXC on GR_PCLK pins, whose route
  // to the DCC runs through general routing and is longer, so their data waits longer.
  // The host can move each port's delay from there through its RX_DELAY register.
  localparam int         RX_DELAY_PCLKT   = 37;
  localparam int         RX_DELAY_GR_PCLK = 50;
  localparam logic [7:0] RXC_ON_GR_PCLK   = 8'b1100_0000;

  function automatic logic [55:0] rx_delay_at_reset();
    for (int port = 0; port < 8; port++)
      rx_delay_at_reset[7 * port +: 7] = RXC_ON_GR_PCLK[port] ? 7'(RX_DELAY_GR_PCLK) : 7'(RX_DELAY_PCLKT);
  endfunction

  localparam logic [55:0] RX_DELAY_RESET = rx_delay_at_reset();

  // clocks
  logic clk125, core_clk, osc_clk, pll_locked;

  // verilator lint_off UNUSEDSIGNAL
  logic capture_clk;
  // verilator lint_on UNUSEDSIGNAL

  ackf_clocks clocks (
    .ref_clk     (ref_clk),
    .clk125      (clk125),
    .core_clk    (core_clk),
    .capture_clk (capture_clk),
    .pll_locked  (pll_locked),
    .osc_clk     (osc_clk)
  );

  // resets
  logic       core_rst, core_rst_host, table_rst_core, table_rst_sram, osc_rst, power_up_rst;
  logic [7:0] core_rst_port, tx_rst, rx_rst_req;
  logic       table_reset_req, core_reset_req, tx_reset_req;
  logic [7:0] rx_reset_req;
  logic [7:0] quarantine;
  logic       queue_empty;

  reset_ctrl resets (
    .core_clk        (core_clk),
    .clk125          (clk125),
    .osc_clk         (osc_clk),
    .pll_locked      (pll_locked),
    .card_reset_n    (card_reset_n),
    .table_reset_req (table_reset_req),
    .core_reset_req  (core_reset_req),
    .tx_reset_req    (tx_reset_req),
    .rx_reset_req    (rx_reset_req),
    .quarantine      (quarantine),
    .queue_empty     (queue_empty),
    .core_rst        (core_rst),
    .core_rst_host   (core_rst_host),
    .core_rst_port   (core_rst_port),
    .tx_rst          (tx_rst),
    .table_rst_core  (table_rst_core),
    .table_rst_sram  (table_rst_sram),
    .rx_rst_req      (rx_rst_req),
    .power_up_rst    (power_up_rst),
    .osc_rst         (osc_rst)
  );

  // host configuration
  logic         filter_en, learn_active, epoch_run;
  logic [POLICY_W-1:0] policy;
  logic [3:0]   server_wscale;
  logic [15:0]  epoch_period_ms;
  logic [255:0] hash_seed, secret_cur, secret_prev;
  logic [15:0]  slot_cur, slot_prev;
  logic         cur_valid, prev_valid, flush_req;
  logic         table_ready, flush_busy;

  // Engine side copies of the host configuration. The host registers sit far from the
  // engine, so every setting and the flush request take one register stage on the way.
  // A commit of secret and slot moves all of its fields together, one cycle later.
  logic         learn_active_engine, epoch_run_engine, cur_valid_engine, prev_valid_engine;
  logic         flush_req_engine;
  logic [3:0]   server_wscale_engine;
  logic [15:0]  epoch_period_engine;
  logic [255:0] hash_seed_engine, secret_cur_engine, secret_prev_engine;
  logic [15:0]  slot_cur_engine, slot_prev_engine;

  always_ff @(posedge core_clk) begin
    hash_seed_engine     <= hash_seed;
    secret_cur_engine    <= secret_cur;
    secret_prev_engine   <= secret_prev;
    slot_cur_engine      <= slot_cur;
    slot_prev_engine     <= slot_prev;
    server_wscale_engine <= server_wscale;
    epoch_period_engine  <= epoch_period_ms;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      learn_active_engine <= 1'b0;
      epoch_run_engine    <= 1'b0;
      cur_valid_engine    <= 1'b0;
      prev_valid_engine   <= 1'b0;
      flush_req_engine    <= 1'b0;
    end else begin
      learn_active_engine <= learn_active;
      epoch_run_engine    <= epoch_run;
      cur_valid_engine    <= cur_valid;
      prev_valid_engine   <= prev_valid;
      flush_req_engine    <= flush_req;
    end
  end

  // per-port signals
  logic            rx_word_valid [PORTS];
  logic [FW_W-1:0] rx_word       [PORTS];
  logic            rx_word_ready [PORTS];
  logic            lane_tx_valid [PORTS];
  logic [FW_W-1:0] lane_tx_word  [PORTS];
  logic [10:0]     lane_tx_free  [PORTS];
  logic            mac_tx_valid  [PORTS];
  logic [FW_W-1:0] mac_tx_word   [PORTS];
  logic [10:0]     mac_tx_free   [PORTS];
  logic [7:0]  link_up, rxc_present, tx_sent, tx_error, quarantine_event;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  link_duplex;
  logic [1:0]  link_speed [PORTS];
  logic [1:0]  port_epoch [PORTS];
  // verilator lint_on UNUSEDSIGNAL

  logic [7:0]           lane_req_valid, lane_req_ready;
  logic [REQ_W-1:0]     lane_req_data [PORTS];
  logic [7:0]           engine_req_valid, engine_req_ready;
  logic [8*REQ_W-1:0]   engine_req_data;
  logic [15:0]          lane_event [PORTS];
  logic [10:0]          lane_rx_bytes [PORTS];

  // drop capture records, pop counts and rates
  logic [19:0]  capture_rate;
  logic [19:0]  capture_rate_pipe [CROSS_STAGES];
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0]  capture_rate_lane;
  // verilator lint_on UNUSEDSIGNAL
  logic [39:0]  capture_pops;
  logic [4:0]   capture_pops_lane [PORTS];
  logic         lane_capture_valid [PORTS];
  logic         lane_capture_first [PORTS];
  logic [31:0]  lane_capture_data  [PORTS];
  logic [7:0]   host_capture_valid, host_capture_first;
  logic [255:0] host_capture_data;

  // Receive delay settings, from the host bus out to the ports. They are reset to the
  // same counts as the host registers, so the ports never see another value first.
  logic [55:0] rx_delay_host;
  logic [55:0] rx_delay_pipe [CROSS_STAGES];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int stage = 0; stage < CROSS_STAGES; stage++) rx_delay_pipe[stage] <= RX_DELAY_RESET;
    end else begin
      rx_delay_pipe[0] <= rx_delay_host;
      for (int stage = 1; stage < CROSS_STAGES; stage++) rx_delay_pipe[stage] <= rx_delay_pipe[stage-1];
    end
  end

  // Verdict bus, pipelined towards the edges. The last stage is a copy per port
  // beside its lane, so no register drives lanes on both edges of the die.
  localparam int SHARED_STAGES = CROSS_STAGES - 1;

  logic       verdict_valid, verdict_pass, verdict_window;
  logic [2:0] verdict_port;
  logic [7:0] verdict_handle;
  logic       verdict_valid_pipe  [SHARED_STAGES];
  logic       verdict_pass_pipe   [SHARED_STAGES];
  logic       verdict_window_pipe [SHARED_STAGES];
  logic [2:0] verdict_port_pipe   [SHARED_STAGES];
  logic [7:0] verdict_handle_pipe [SHARED_STAGES];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int stage = 0; stage < SHARED_STAGES; stage++)
        verdict_valid_pipe[stage] <= 1'b0;
    end else begin
      verdict_valid_pipe[0] <= verdict_valid;
      for (int stage = 1; stage < SHARED_STAGES; stage++)
        verdict_valid_pipe[stage] <= verdict_valid_pipe[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    verdict_pass_pipe[0]   <= verdict_pass;
    verdict_window_pipe[0] <= verdict_window;
    verdict_port_pipe[0]   <= verdict_port;
    verdict_handle_pipe[0] <= verdict_handle;
    for (int stage = 1; stage < SHARED_STAGES; stage++) begin
      verdict_pass_pipe[stage]   <= verdict_pass_pipe[stage-1];
      verdict_window_pipe[stage] <= verdict_window_pipe[stage-1];
      verdict_port_pipe[stage]   <= verdict_port_pipe[stage-1];
      verdict_handle_pipe[stage] <= verdict_handle_pipe[stage-1];
    end
  end

  // ports
  for (genvar port = 0; port < PORTS; port++) begin : ports
    localparam int PAIR = port ^ 4;

    mac_port #(
      .PORT           (port),
      .RX_DELAY_STEPS (RXC_ON_GR_PCLK[port] ? RX_DELAY_GR_PCLK : RX_DELAY_PCLKT)
    ) mac (
      .rgmii_rxc     (rgmii_rxc[port]),
      .rgmii_rx_ctl  (rgmii_rx_ctl[port]),
      .rgmii_rxd     (rgmii_rxd[4*port +: 4]),
      .rgmii_txc     (rgmii_txc[port]),
      .rgmii_tx_ctl  (rgmii_tx_ctl[port]),
      .rgmii_txd     (rgmii_txd[4*port +: 4]),
      .clk125        (clk125),
      .tx_rst        (tx_rst[port]),
      .core_clk      (core_clk),
      .core_rst      (core_rst_port[port]),
      .power_up_rst  (power_up_rst),
      .rx_delay_taps (rx_delay_pipe[CROSS_STAGES-1][7*port +: 7]),
      .rx_rst_req    (rx_rst_req[port]),
      .rx_word_valid (rx_word_valid[port]),
      .rx_word       (rx_word[port]),
      .rx_word_ready (rx_word_ready[port]),
      .tx_word_valid (mac_tx_valid[port]),
      .tx_word       (mac_tx_word[port]),
      .tx_free       (mac_tx_free[port]),
      .link_up       (link_up[port]),
      .link_duplex   (link_duplex[port]),
      .link_speed    (link_speed[port]),
      .rxc_present   (rxc_present[port]),
      .tx_sent       (tx_sent[port]),
      .tx_error      (tx_error[port])
    );

    // The monitor is cleared at power-up only. A host core reset must not quarantine a
    // port whose link stayed good, or the frames right after the reset would be lost.
    link_monitor #(.GOOD_CYCLES(LINK_GOOD_CYCLES)) monitor (
      .clk              (core_clk),
      .rst              (power_up_rst),
      .link_up          (link_up[port]),
      .rxc_present      (rxc_present[port]),
      .quarantine       (quarantine[port]),
      .quarantine_event (quarantine_event[port])
    );

    // Own copies of the verdict, the settings and the table state beside the lane.
    // They hold the same values in every port, and keep stops synthesis from merging
    // them back into one register that would drive lanes on both edges.
    logic       lane_verdict_valid, lane_verdict_pass, lane_verdict_window;
    logic [2:0] lane_verdict_port;
    logic [7:0] lane_verdict_handle;
    logic       lane_filter_en, lane_table_ready;
    // verilator lint_off UNUSEDSIGNAL
    logic [POLICY_W-1:0] lane_policy;
    // verilator lint_on UNUSEDSIGNAL

    (* keep *) always_ff @(posedge core_clk or posedge core_rst_port[port]) begin
      if (core_rst_port[port]) lane_verdict_valid <= 1'b0;
      else                     lane_verdict_valid <= verdict_valid_pipe[SHARED_STAGES-1];
    end

    (* keep *) always_ff @(posedge core_clk) begin
      lane_verdict_pass   <= verdict_pass_pipe[SHARED_STAGES-1];
      lane_verdict_window <= verdict_window_pipe[SHARED_STAGES-1];
      lane_verdict_port   <= verdict_port_pipe[SHARED_STAGES-1];
      lane_verdict_handle <= verdict_handle_pipe[SHARED_STAGES-1];
      lane_filter_en      <= filter_en;
      lane_table_ready    <= table_ready;
      lane_policy         <= policy;
    end

    port_lane #(.PORT(port)) lane (
      .core_clk       (core_clk),
      .core_rst       (core_rst_port[port]),
      .filter_en      (lane_filter_en),
      .table_ready    (lane_table_ready),
      .quarantine     (quarantine[port]),
      .policy         (lane_policy[5:0]),
      .late_pass      (lane_policy[6]),
      .port_epoch     (port_epoch[port]),
      .rx_word_valid  (rx_word_valid[port]),
      .rx_word        (rx_word[port]),
      .rx_word_ready  (rx_word_ready[port]),
      .req_valid      (lane_req_valid[port]),
      .req_data       (lane_req_data[port]),
      .req_ready      (lane_req_ready[port]),
      .verdict_valid  (lane_verdict_valid),
      .verdict_port   (lane_verdict_port),
      .verdict_handle (lane_verdict_handle),
      .verdict_pass   (lane_verdict_pass),
      .verdict_window (lane_verdict_window),
      .tx_word_valid  (lane_tx_valid[port]),
      .tx_word        (lane_tx_word[port]),
      .tx_free        (lane_tx_free[port]),
      .capture_rate   (capture_rate_lane),
      .capture_pops   (capture_pops_lane[port]),
      .capture_valid  (lane_capture_valid[port]),
      .capture_first  (lane_capture_first[port]),
      .capture_data   (lane_capture_data[port]),
      .port_event     (lane_event[port]),
      .rx_bytes       (lane_rx_bytes[port])
    );

    // Requests cross to the centre through two slices, one at each end. The ready of
    // each slice is a register, so the engine's ready only reaches the slice beside it.
    // Both slices are emptied while the table is not ready, because a request made
    // before a table reset must not reach the new table. The engine refuses requests
    // from the cycle its ready falls and both slices are flushed from the next cycle,
    // each through its own copy of the table state. A word the centre slice takes in
    // between is flushed with it, so no request moves forward while they are emptied.
    logic             middle_valid, middle_ready;
    logic [REQ_W-1:0] middle_data;
    logic             centre_table_ready;

    (* keep *) always_ff @(posedge core_clk)
      centre_table_ready <= table_ready;

    pipe_slice #(.WIDTH(REQ_W)) request_slice (
      .clk       (core_clk),
      .rst       (core_rst_port[port]),
      .flush     (!lane_table_ready),
      .in_valid  (lane_req_valid[port]),
      .in_data   (lane_req_data[port]),
      .in_ready  (lane_req_ready[port]),
      .out_valid (middle_valid),
      .out_data  (middle_data),
      .out_ready (middle_ready)
    );

    pipe_slice #(.WIDTH(REQ_W)) request_slice_centre (
      .clk       (core_clk),
      .rst       (core_rst),
      .flush     (!centre_table_ready),
      .in_valid  (middle_valid),
      .in_data   (middle_data),
      .in_ready  (middle_ready),
      .out_valid (engine_req_valid[port]),
      .out_data  (engine_req_data[REQ_W*port +: REQ_W]),
      .out_ready (engine_req_ready[port])
    );

    // Frame words cross the die to the paired port. The free count coming back is
    // CROSS_STAGES cycles old and up to CROSS_STAGES words are in the pipe, so the lane
    // is shown that many fewer free words twice over, which hides the pipe from it.
    logic        cross_valid [CROSS_STAGES];
    logic [FW_W-1:0] cross_word [CROSS_STAGES];
    logic [10:0] cross_free  [CROSS_STAGES];

    always_ff @(posedge core_clk or posedge core_rst_port[port]) begin
      if (core_rst_port[port]) begin
        for (int stage = 0; stage < CROSS_STAGES; stage++) begin
          cross_valid[stage] <= 1'b0;
          cross_free[stage]  <= '0;
        end
      end else begin
        cross_valid[0] <= lane_tx_valid[port];
        cross_free[0]  <= mac_tx_free[PAIR] > 11'(2 * CROSS_STAGES) ?
                          mac_tx_free[PAIR] - 11'(2 * CROSS_STAGES) : '0;
        for (int stage = 1; stage < CROSS_STAGES; stage++) begin
          cross_valid[stage] <= cross_valid[stage-1];
          cross_free[stage]  <= cross_free[stage-1];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      cross_word[0] <= lane_tx_word[port];
      for (int stage = 1; stage < CROSS_STAGES; stage++)
        cross_word[stage] <= cross_word[stage-1];
    end

    assign mac_tx_valid[PAIR] = cross_valid[CROSS_STAGES-1];
    assign mac_tx_word[PAIR]  = cross_word[CROSS_STAGES-1];
    assign lane_tx_free[port] = cross_free[CROSS_STAGES-1];
  end

  // drop capture paths
  // Records cross from the lanes at the die edges to the host bus in the lower middle,
  // and the pop counts and capture rates go the other way, each through CROSS_STAGES
  // registers between the registered ends in the lane and in the host bus.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int stage = 0; stage < CROSS_STAGES; stage++) capture_rate_pipe[stage] <= '0;
    end else begin
      capture_rate_pipe[0] <= capture_rate;
      for (int stage = 1; stage < CROSS_STAGES; stage++)
        capture_rate_pipe[stage] <= capture_rate_pipe[stage-1];
    end
  end

  assign capture_rate_lane = capture_rate_pipe[CROSS_STAGES-1];

  for (genvar port = 0; port < PORTS; port++) begin : capture_paths
    logic        record_valid [CROSS_STAGES];
    logic        record_first [CROSS_STAGES];
    logic [31:0] record_data  [CROSS_STAGES];
    logic [4:0]  pops         [CROSS_STAGES];

    always_ff @(posedge core_clk or posedge core_rst_port[port]) begin
      if (core_rst_port[port]) begin
        for (int stage = 0; stage < CROSS_STAGES; stage++) begin
          record_valid[stage] <= 1'b0;
          pops[stage]         <= '0;
        end
      end else begin
        record_valid[0] <= lane_capture_valid[port];
        pops[0]         <= capture_pops[5*port +: 5];
        for (int stage = 1; stage < CROSS_STAGES; stage++) begin
          record_valid[stage] <= record_valid[stage-1];
          pops[stage]         <= pops[stage-1];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      record_first[0] <= lane_capture_first[port];
      record_data[0]  <= lane_capture_data[port];
      for (int stage = 1; stage < CROSS_STAGES; stage++) begin
        record_first[stage] <= record_first[stage-1];
        record_data[stage]  <= record_data[stage-1];
      end
    end

    assign host_capture_valid[port]         = record_valid[CROSS_STAGES-1];
    assign host_capture_first[port]         = record_first[CROSS_STAGES-1];
    assign host_capture_data[32*port +: 32] = record_data[CROSS_STAGES-1];
    assign capture_pops_lane[port]          = pops[CROSS_STAGES-1];
  end

  // Statistics events towards the host bus, registered beside each lane and again
  // beside the host. Transmit counters belong to the port a frame arrived on, so a
  // frame that the paired MAC sends whole counts in counter 10 of this port and one it
  // ends with TX_ER in counter 11. Quarantine comes from the monitor.
  logic [15:0]  lane_event_sent [PORTS];
  logic [10:0]  lane_bytes_sent [PORTS];
  logic [127:0] port_event;
  logic [87:0]  rx_bytes;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int port = 0; port < PORTS; port++)
        lane_event_sent[port] <= '0;
      port_event <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        lane_event_sent[port] <= lane_event[port] | (16'(quarantine_event[port]) << 12);
        port_event[16*port +: 16] <= lane_event_sent[port] | (16'(tx_sent[port ^ 4]) << 10)
                                     | (16'(tx_error[port ^ 4]) << 11);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      lane_bytes_sent[port]   <= lane_rx_bytes[port];
      rx_bytes[11*port +: 11] <= lane_bytes_sent[port];
    end
  end

  // flow engine and SRAM controller
  localparam int CMD_W = 1 + 19 + 72 + 8 + 2;

  logic        cmd_valid, cmd_ready, cmd_write;
  logic [18:0] cmd_addr;
  logic [71:0] cmd_wdata;
  logic [7:0]  cmd_tag;
  logic [1:0]  cmd_epoch;
  logic        rsp_valid;
  logic [71:0] rsp_data;
  logic [7:0]  rsp_tag;
  logic [1:0]  rsp_epoch;
  logic        engine_rsp_valid;
  logic [71:0] engine_rsp_data;
  logic [7:0]  engine_rsp_tag;
  logic [1:0]  engine_rsp_epoch;
  logic [15:0] engine_event;

  flow_engine engine (
    .core_clk        (core_clk),
    .table_rst       (table_rst_core),
    .req_valid       (engine_req_valid),
    .req_data        (engine_req_data),
    .req_ready       (engine_req_ready),
    .verdict_valid   (verdict_valid),
    .verdict_port    (verdict_port),
    .verdict_handle  (verdict_handle),
    .verdict_pass    (verdict_pass),
    .verdict_window  (verdict_window),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_tag         (cmd_tag),
    .cmd_epoch       (cmd_epoch),
    .rsp_valid       (engine_rsp_valid),
    .rsp_data        (engine_rsp_data),
    .rsp_tag         (engine_rsp_tag),
    .rsp_epoch       (engine_rsp_epoch),
    .hash_seed       (hash_seed_engine),
    .secret_cur      (secret_cur_engine),
    .secret_prev     (secret_prev_engine),
    .slot_cur        (slot_cur_engine),
    .slot_prev       (slot_prev_engine),
    .cur_valid       (cur_valid_engine),
    .prev_valid      (prev_valid_engine),
    .server_wscale   (server_wscale_engine),
    .epoch_period_ms (epoch_period_engine),
    .epoch_run       (epoch_run_engine),
    .learn_active    (learn_active_engine),
    .flush_req       (flush_req_engine),
    .flush_busy      (flush_busy),
    .table_ready     (table_ready),
    .engine_event    (engine_event)
  );

  // Commands cross to the SRAM controller through two slices, one beside the engine
  // and one beside the controller, and responses through one register beside the
  // engine, so only registers drive the long nets between them.
  logic             command_middle_valid, command_middle_ready;
  logic [CMD_W-1:0] command_middle;
  logic             sram_cmd_valid, sram_cmd_ready, sram_cmd_write;
  logic [18:0]      sram_cmd_addr;
  logic [71:0]      sram_cmd_wdata;
  logic [7:0]       sram_cmd_tag;
  logic [1:0]       sram_cmd_epoch;

  pipe_slice #(.WIDTH(CMD_W)) command_slice (
    .clk       (core_clk),
    .rst       (table_rst_core),
    .flush     (1'b0),
    .in_valid  (cmd_valid),
    .in_data   ({cmd_write, cmd_addr, cmd_wdata, cmd_tag, cmd_epoch}),
    .in_ready  (cmd_ready),
    .out_valid (command_middle_valid),
    .out_data  (command_middle),
    .out_ready (command_middle_ready)
  );

  pipe_slice #(.WIDTH(CMD_W)) command_slice_sram (
    .clk       (core_clk),
    .rst       (table_rst_core),
    .flush     (1'b0),
    .in_valid  (command_middle_valid),
    .in_data   (command_middle),
    .in_ready  (command_middle_ready),
    .out_valid (sram_cmd_valid),
    .out_data  ({sram_cmd_write, sram_cmd_addr, sram_cmd_wdata, sram_cmd_tag, sram_cmd_epoch}),
    .out_ready (sram_cmd_ready)
  );

  always_ff @(posedge core_clk or posedge table_rst_core) begin
    if (table_rst_core) engine_rsp_valid <= 1'b0;
    else                engine_rsp_valid <= rsp_valid;
  end

  always_ff @(posedge core_clk)
    {engine_rsp_data, engine_rsp_tag, engine_rsp_epoch} <= {rsp_data, rsp_tag, rsp_epoch};

  sram_ctrl sram (
    .core_clk       (core_clk),
    .core_table_rst (table_rst_core),
    .clk125         (clk125),
    .sram_table_rst (table_rst_sram),
    .cmd_valid      (sram_cmd_valid),
    .cmd_ready      (sram_cmd_ready),
    .cmd_write      (sram_cmd_write),
    .cmd_addr       (sram_cmd_addr),
    .cmd_wdata      (sram_cmd_wdata),
    .cmd_tag        (sram_cmd_tag),
    .cmd_epoch      (sram_cmd_epoch),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_tag        (rsp_tag),
    .rsp_epoch      (rsp_epoch),
    .queue_empty    (queue_empty),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_clk       (sram_clk),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld    (sram_adv_ld),
    .sram_oe_n      (sram_oe_n),
    .sram_clk_fb    (sram_clk_fb)
  );

  // Status and engine events registered beside the host bus. The lanes hold copies
  // of some of these, and keep stops synthesis from feeding the host from those.
  logic        host_table_ready, host_flush_busy;
  logic [7:0]  host_quarantine, host_link_up, host_rxc_present;
  logic [15:0] host_engine_event;

  (* keep *) always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) host_engine_event <= '0;
    else          host_engine_event <= engine_event;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    host_table_ready <= table_ready;
    host_flush_busy  <= flush_busy;
    host_link_up     <= link_up;
    host_rxc_present <= rxc_present;
  end

  // Each parser registers its port's quarantine the same way, and synthesis merged
  // one of them into this copy despite keep. The monitors' power-up reset, with
  // their reset value, keeps the copy apart without changing what the host sees.
  (* keep *) always_ff @(posedge core_clk or posedge power_up_rst) begin
    if (power_up_rst) host_quarantine <= '1;
    else              host_quarantine <= quarantine;
  end

  // host bus
  logic       spi_miso_data, spi_miso_oe;
  logic [1:0] mdio_out, mdio_oe, mdio_in;
  logic [7:0] phy_reset, led;

  // verilator lint_off UNUSEDSIGNAL
  logic       learn_en;
  logic [3:0] relay_request;
  // verilator lint_on UNUSEDSIGNAL

  host_bus #(.RX_DELAY_RESET(RX_DELAY_RESET)) host (
    .core_clk        (core_clk),
    .core_rst        (core_rst_host),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso_data),
    .spi_miso_oe     (spi_miso_oe),
    .host_int_n      (host_int_n),
    .filter_en       (filter_en),
    .learn_en        (learn_en),
    .learn_active    (learn_active),
    .epoch_run       (epoch_run),
    .policy          (policy),
    .server_wscale   (server_wscale),
    .epoch_period_ms (epoch_period_ms),
    .hash_seed       (hash_seed),
    .secret_cur      (secret_cur),
    .secret_prev     (secret_prev),
    .slot_cur        (slot_cur),
    .slot_prev       (slot_prev),
    .cur_valid       (cur_valid),
    .prev_valid      (prev_valid),
    .flush_req       (flush_req),
    .table_reset_req (table_reset_req),
    .core_reset_req  (core_reset_req),
    .tx_reset_req    (tx_reset_req),
    .rx_reset_req    (rx_reset_req),
    .mdc             (mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio_in),
    .phy_reset       (phy_reset),
    .led             (led),
    .phy_int_n       (phy_int_n),
    .rx_delay        (rx_delay_host),
    .pll_locked      (pll_locked),
    .table_ready     (host_table_ready),
    .flush_busy      (host_flush_busy),
    .quarantine      (host_quarantine),
    .link_up         (host_link_up),
    .rxc_present     (host_rxc_present),
    .port_event      (port_event),
    .rx_bytes        (rx_bytes),
    .engine_event    (host_engine_event),
    .capture_rate    (capture_rate),
    .capture_valid   (host_capture_valid),
    .capture_first   (host_capture_first),
    .capture_data    (host_capture_data),
    .capture_pops    (capture_pops),
    .osc_clk         (osc_clk),
    .osc_rst         (osc_rst),
    .relay_request   (relay_request),
    .relay           (relay)
  );

  // pins
  assign spi_miso    = spi_miso_oe ? spi_miso_data : 1'bz;
  assign phy_reset_n = ~phy_reset;
  assign led_n       = ~led;

  // MDIO is open drain: the pin is pulled low or released, and the board pulls it up
  for (genvar bus = 0; bus < 2; bus++) begin : mdio_pins
    BB mdio_buffer (
      .I (1'b0),
      .T (!(mdio_oe[bus] && !mdio_out[bus])),
      .O (mdio_in[bus]),
      .B (mdio[bus])
    );
  end

endmodule
