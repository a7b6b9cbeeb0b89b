// Statistics counters: narrow event accumulators in fabric, 32-bit totals in EBR.
// A sequencer visits the 112 port counters and the 12 engine counters in turn,
// one per cycle, adds each accumulator to its total with a read-modify-write of
// the live RAM and clears it. During the round after a SNAPSHOT request every sum
// is also written to the snapshot RAM, which the host reads. The round after a
// reset writes zeros, so a core reset clears every counter.
module counter_bank #(
  parameter int PORT_PENDING_W   = 7,
  parameter int ENGINE_PENDING_W = 8
) (
  input  logic         clk, rst,
  input  logic [127:0] port_event,
  input  logic [87:0]  rx_bytes,
  input  logic [15:0]  engine_event,
  input  logic         snapshot_request,
  input  logic [7:0]   read_index,        // {engine, port, counter}
  output logic [31:0]  read_data          // two cycles after read_index
);

  localparam int PORTS           = 8;
  localparam int PORT_COUNTERS   = 14;
  localparam int ENGINE_COUNTERS = 12;
  localparam int BYTES_PENDING_W = 11 + PORT_PENDING_W;
  localparam int ROUND           = PORTS * PORT_COUNTERS + ENGINE_COUNTERS;

  // sequencer position
  logic       visit_engine;
  logic [2:0] visit_port;
  logic [3:0] visit_counter;
  logic [7:0] visit_index;

  assign visit_index = {visit_engine, visit_port, visit_counter};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      visit_engine  <= 1'b0;
      visit_port    <= '0;
      visit_counter <= '0;
    end else if (visit_engine) begin
      if (visit_counter == 4'(ENGINE_COUNTERS - 1)) begin
        visit_engine  <= 1'b0;
        visit_counter <= '0;
      end else begin
        visit_counter <= visit_counter + 1'b1;
      end
    end else if (visit_counter == 4'(PORT_COUNTERS - 1)) begin
      visit_counter <= '0;
      visit_port    <= visit_port + 1'b1;
      if (visit_port == 3'(PORTS - 1)) visit_engine <= 1'b1;
    end else begin
      visit_counter <= visit_counter + 1'b1;
    end
  end

  // accumulators
  logic [PORT_PENDING_W-1:0]   port_pending   [PORTS * PORT_COUNTERS];
  logic [BYTES_PENDING_W-1:0]  bytes_pending  [PORTS];
  logic [ENGINE_PENDING_W-1:0] engine_pending [ENGINE_COUNTERS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < PORTS * PORT_COUNTERS; i++) port_pending[i] <= '0;
      for (int p = 0; p < PORTS; p++) bytes_pending[p] <= '0;
      for (int n = 0; n < ENGINE_COUNTERS; n++) engine_pending[n] <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int n = 0; n < PORT_COUNTERS; n++) begin
          if (!visit_engine && visit_port == 3'(p) && visit_counter == 4'(n))
            port_pending[p * PORT_COUNTERS + n] <= PORT_PENDING_W'(port_event[16 * p + n]);
          else if (port_event[16 * p + n])
            port_pending[p * PORT_COUNTERS + n] <= port_pending[p * PORT_COUNTERS + n] + 1'b1;
        end
        if (!visit_engine && visit_port == 3'(p) && visit_counter == 4'd1)
          bytes_pending[p] <= port_event[16 * p + 1] ? BYTES_PENDING_W'(rx_bytes[11 * p +: 11]) : '0;
        else if (port_event[16 * p + 1])
          bytes_pending[p] <= bytes_pending[p] + BYTES_PENDING_W'(rx_bytes[11 * p +: 11]);
      end
      for (int n = 0; n < ENGINE_COUNTERS; n++) begin
        if (visit_engine && visit_counter == 4'(n))
          engine_pending[n] <= ENGINE_PENDING_W'(engine_event[n]);
        else if (engine_event[n])
          engine_pending[n] <= engine_pending[n] + 1'b1;
      end
    end
  end

  // amount to add at the visited counter
  logic [31:0] visit_delta;

  always_comb begin
    if (visit_engine)
      visit_delta = 32'(engine_pending[visit_counter < 4'(ENGINE_COUNTERS) ? visit_counter : 4'd0]);
    else if (visit_counter == 4'd1)
      visit_delta = 32'(bytes_pending[visit_port]);
    else
      visit_delta = 32'(port_pending[{visit_port, 4'd0} - {3'd0, visit_port, 1'b0} + 7'(visit_counter)]);
  end

  // clear and snapshot rounds
  logic       clearing, snapshotting;
  logic [6:0] round_count, snapshot_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing       <= 1'b1;
      round_count    <= '0;
      snapshotting   <= 1'b0;
      snapshot_count <= '0;
    end else begin
      if (clearing) begin
        if (round_count == 7'(ROUND + 2)) clearing <= 1'b0;
        round_count <= round_count + 1'b1;
      end
      if (snapshot_request && !snapshotting) begin
        snapshotting   <= 1'b1;
        snapshot_count <= '0;
      end else if (snapshotting) begin
        if (snapshot_count == 7'(ROUND + 2)) snapshotting <= 1'b0;
        snapshot_count <= snapshot_count + 1'b1;
      end
    end
  end

  // read-modify-write of the live totals
  logic [31:0] live_ram [256];
  logic [31:0] live_total, stage_delta, sum;
  logic [7:0]  stage_index, write_index;
  logic        write_snapshot, stage_snapshot, stage_clear;

  always_ff @(posedge clk) begin
    live_total     <= live_ram[visit_index];
    stage_index    <= visit_index;
    stage_delta    <= visit_delta;
    stage_clear    <= clearing;
    stage_snapshot <= snapshotting | clearing;
    sum            <= stage_clear ? 32'd0 : live_total + stage_delta;
    write_index    <= stage_index;
    write_snapshot <= stage_snapshot;
    live_ram[write_index] <= sum;
  end

  // snapshot copy, read by the host
  logic [31:0] snapshot_ram [256];

  always_ff @(posedge clk) begin
    if (write_snapshot) snapshot_ram[write_index] <= sum;
    read_data <= snapshot_ram[read_index];
  end

`ifdef ACKF_ASSERT
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < PORTS * PORT_COUNTERS; i++)
        if (port_event[16 * (i / PORT_COUNTERS) + i % PORT_COUNTERS] && &port_pending[i])
          $error("counter_bank: port accumulator %0d overflow", i);
      for (int n = 0; n < ENGINE_COUNTERS; n++)
        if (engine_event[n] && &engine_pending[n]) $error("counter_bank: engine accumulator %0d overflow", n);
    end
  end
`endif

endmodule
