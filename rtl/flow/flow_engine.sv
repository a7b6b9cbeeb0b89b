// Flow table engine
//
// Lookups from the eight ports, inserts from valid cookies, stash moves, scrubs and
// flushes share one in-order pipeline: arbitration, hash, valid-map read, SRAM reads,
// gather, then a serial four-cycle loop (merge, window check, write-back) that fixes
// the S8 order every other unit replays. The merge takes each slot from the newest
// forwarding entry logged since the operation's valid-map read, else from what it read,
// and write-back puts its SRAM write ahead of any later read, so no update is lost
// however close two segments of one flow follow each other.
module flow_engine
  import ackf_pkg::*;
#(
  parameter int CYCLES_PER_MS = 75000
) (
  input  logic core_clk, table_rst,
  input  logic [7:0] req_valid, input logic [8*ackf_pkg::REQ_W-1:0] req_data, output logic [7:0] req_ready,
  output logic verdict_valid, output logic [2:0] verdict_port, output logic [7:0] verdict_handle, output logic verdict_pass,
  output logic verdict_window,
  output logic cmd_valid, input logic cmd_ready, output logic cmd_write,
  output logic [18:0] cmd_addr, output logic [71:0] cmd_wdata, output logic [7:0] cmd_tag, output logic [1:0] cmd_epoch,
  input  logic rsp_valid, input logic [71:0] rsp_data, input logic [7:0] rsp_tag, input logic [1:0] rsp_epoch,
  input  logic [255:0] hash_seed, secret_cur, secret_prev,
  input  logic [15:0] slot_cur, slot_prev, input logic cur_valid, prev_valid,
  input  logic [3:0] server_wscale, input logic [15:0] epoch_period_ms,
  input  logic epoch_run, learn_active, flush_req,
  output logic flush_busy, table_ready,
  output logic [15:0] engine_event
);

  localparam int OPS       = 8;
  localparam int ID_W      = 3;
  // At most seven operations ahead of one write back between its valid-map read and
  // its merge, and the read mark lags by one, so eight forwarding entries are enough.
  localparam int FB_DEPTH  = 8;
  localparam int FB_PTR_W  = 3;
  localparam int ORDER_W   = 6;
  localparam int RESERVE   = 16;
  localparam int RES_W     = 5;
  // room for a move per stash entry twice over, because a flush leaves its moves queued
  localparam int MOVE_SLOTS = 2*STASH_DEPTH;
  localparam int SCRUB_URGENT = 64;
  localparam int BUCKET_ADDR_W = BUCKET_W + 1;
  localparam int MOVES_W = $clog2(MAX_MOVES + 1);
  // scale key: client scale is 15, client side, client scale
  localparam int SCALE_KEY_W = 6;
  // window checks: the four slot candidates, then the stash entries
  localparam int STASH_W = $clog2(STASH_DEPTH);
  localparam int UNITS   = 4 + STASH_DEPTH;
  localparam int UNIT_W  = $clog2(UNITS);
  localparam int WHERE_W = UNIT_W + 1;

  localparam logic [2:0] K_LOOKUP = 3'(OP_LOOKUP);
  localparam logic [2:0] K_INSERT = 3'(OP_INSERT);
  localparam logic [2:0] K_MOVE   = 3'(OP_MOVE);
  localparam logic [2:0] K_SCRUB  = 3'(OP_SCRUB);
  localparam logic [2:0] K_FLUSH  = 3'(OP_FLUSH);
  localparam logic [2:0] K_LEARN  = 3'(OP_LEARN);

  // operation record: re-lookup flag, kind, port, request, cookie scale, stash index and version
  localparam int OR_VERSION = 0;
  localparam int OR_STASH   = 2;
  localparam int OR_CWS     = OR_STASH + STASH_W;
  localparam int OR_REQ     = OR_CWS + 4;
  localparam int OR_PORT    = OR_REQ + REQ_W;
  localparam int OR_KIND    = OR_PORT + 3;
  localparam int OR_AGAIN   = OR_KIND + 3;
  localparam int OPREC_W    = OR_AGAIN + 1;

  function automatic logic [1:0] age_distance(input logic [1:0] now, input logic [1:0] age);
    return now - age;
  endfunction

  // the last ports granted after which port q comes before port p
  function automatic logic [7:0] round_before(input int p, input int q);
    logic [7:0] last;
    logic [2:0] place_p, place_q;
    last = '0;
    for (int t = 0; t < 8; t++) begin
      place_p = 3'(p - t - 1);
      place_q = 3'(q - t - 1);
      last[t] = place_q < place_p;
    end
    return last;
  endfunction

  function automatic logic is_lookup_like(input logic [2:0] kind);
    return kind == K_LOOKUP || kind == K_INSERT || kind == K_LEARN;
  endfunction

  function automatic logic [SCALE_KEY_W-1:0] scale_key(input logic [ENTRY_W-1:0] entry);
    return {entry[EN_CWS +: 4] == WSCALE_OFF, entry[EN_CSIDE], entry[EN_CWS +: 4]};
  endfunction

  logic rst;
  assign rst = table_rst;

  // -------------------------------------------------------------------------
  // table reset epoch, kept across resets so stale read data can be recognised
  //
  // It steps in the first cycle after each release, which is synchronous, and has no
  // reset of its own. Its initial value is the configuration value of the flip-flops.
  logic [1:0] table_epoch;
  logic       just_released;

  initial table_epoch = 2'd0;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst)
      just_released <= 1'b1;
    else
      just_released <= 1'b0;
  end

  always_ff @(posedge core_clk)
    if (just_released)
      table_epoch <= table_epoch + 2'd1;

  assign cmd_epoch = table_epoch;

  // -------------------------------------------------------------------------
  // state shared by several stages
  logic                generation;
  logic                ready_state;
  logic                init_started;
  logic [1:0]          map_clearing;
  logic [1:0]          map_clear_start;
  logic [1:0]          aging_epoch;
  logic [ORDER_W-1:0]  order_count, order_count_held;
  logic [ORDER_W-1:0]  fb_inserted;

  // stash
  logic                stash_valid   [STASH_DEPTH];
  logic                stash_bank    [STASH_DEPTH];
  logic [BUCKET_W-1:0] stash_bucket  [STASH_DEPTH];
  logic [ENTRY_W-1:0]  stash_data    [STASH_DEPTH];
  logic [MOVES_W-1:0]  stash_moves   [STASH_DEPTH];
  logic [1:0]          stash_version [STASH_DEPTH];

  // write-back results that other stages use
  logic                retire_flush;

  assign table_ready = ready_state;

  // -------------------------------------------------------------------------
  // S1: arbitration
  //
  // Each port's request waits in a holding register, so the arbiter decides from
  // registered state only. A grant is decided in one cycle and carried out in the next,
  // and nothing is decided in a cycle that carries one out, so every count and queue
  // head a decision reads already includes the previous grant. One grant per two cycles
  // is still faster than the four-cycle loop it feeds.
  //
  // An operation holds its credit from its take to its merge, and the merge cycle may
  // already grant into it. The loop copies all it needs at the merge, so the id is free
  // then. A credit held to the write-back left an operation that reads a slot too little
  // time to have its data by its turn at the loop, which then stood idle.
  logic [ID_W:0]       unmerged;
  logic                merge_fire;
  logic                credit_free;
  logic [ID_W-1:0]     alloc_id;
  logic [RES_W-1:0]    reserved;
  logic [7:0]          port_ahead [8];
  logic [1:0]          service_wait;
  logic                scrub_last;
  logic [9:0]          scrub_owed;
  logic                credit_pay;
  logic [BUCKET_W:0]   scrub_pointer;
  logic                flush_pending, flush_in_pipe;

  // A re-lookup's age is kept on a cycle count of its own, because it can wait behind a
  // held insert longer than the 10-bit request time takes to wrap. A hold ends once the
  // moves have freed a stash entry, which takes at most 32 moves for each of the four
  // chains in the stash and the fifteen entries ahead, about 600 moves at one queue
  // grant in eight cycles. That is well under 1 ms, against the 223 ms the count takes
  // to wrap.
  localparam int CYCLE_W = 24;

  logic [CYCLE_W-1:0] cycle_count;

  initial cycle_count = '0;

  always_ff @(posedge core_clk)
    cycle_count <= cycle_count + 1'b1;

  // insert queue: allocation cycle, port, request, cookie scale, learning flag, re-lookup flag
  localparam int IQ_AGAIN = 0;
  localparam int IQ_LEARN = 1;
  localparam int IQ_CWS   = 2;
  localparam int IQ_REQ   = IQ_CWS + 4;
  localparam int IQ_PORT  = IQ_REQ + REQ_W;
  localparam int IQ_BORN  = IQ_PORT + 3;
  localparam int IQ_W     = IQ_BORN + CYCLE_W;
  logic            iq_push, iq_pop;
  logic [IQ_W-1:0] iq_push_data, iq_head;
  // verilator lint_off UNUSEDSIGNAL
  logic            iq_full, iq_empty;
  logic [$clog2(RESERVE+1)-1:0] iq_count;
  // verilator lint_on UNUSEDSIGNAL

  flow_fifo #(.WIDTH(IQ_W), .DEPTH(RESERVE)) insert_queue (
    .clk(core_clk), .rst(rst), .push(iq_push), .push_data(iq_push_data), .pop(iq_pop),
    .head(iq_head), .empty(iq_empty), .full(iq_full), .count(iq_count));

  // move queue: stash index and version
  localparam int MQ_W = STASH_W + 2;
  logic            mq_push, mq_pop;
  logic [MQ_W-1:0] mq_push_data, mq_head;
  // verilator lint_off UNUSEDSIGNAL
  logic       mq_full, mq_empty;
  logic [$clog2(MOVE_SLOTS+1)-1:0] mq_count;
  // verilator lint_on UNUSEDSIGNAL

  flow_fifo #(.WIDTH(MQ_W), .DEPTH(MOVE_SLOTS)) move_queue (
    .clk(core_clk), .rst(rst), .push(mq_push), .push_data(mq_push_data), .pop(mq_pop),
    .head(mq_head), .empty(mq_empty), .full(mq_full), .count(mq_count));

  // port holding registers
  logic [7:0]       held_valid;
  logic [REQ_W-1:0] held_request [8];
  logic [7:0]       held_load;
  logic [7:0]       take_port;
  // only the checks read the chosen port's number
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]       take_choice;
  // verilator lint_on UNUSEDSIGNAL
  logic             take_past_queue;

  // Each port's ready is a register of its own, formed from the next holding state and
  // the next table state, so the request slices beside the engine see no logic and
  // ready_state has no load there.
  logic [7:0] held_valid_next;
  logic       ready_next;

  assign held_load = req_valid & req_ready;

  always_ff @(posedge core_clk)
    for (int p = 0; p < 8; p++)
      if (held_load[p])
        held_request[p] <= req_data[p*REQ_W +: REQ_W];

  // request age
  // A held request is fresh while its age is at most LOOKUP_DISCARD_AGE. The flag is
  // formed a cycle ahead from the age one cycle younger, so the round robin reads a
  // register and the age compare adds nothing to the grant logic. The arriving and the
  // held request are compared side by side and only the results are selected, which
  // keeps the handshake off the compare. Only fresh requests are granted. A stale one
  // is discarded and its frame is left to its hold buffer's deadline. Re-lookups are
  // discarded the same way at the head of the insert queue, and counter 12 takes one
  // discard a cycle, so no port is discarded in a cycle that discards a re-lookup.
  logic [TIME_W-1:0] now;
  logic [7:0]        arriving_young, held_young;
  logic [7:0]        held_fresh, fresh_next;
  logic [7:0]        stale, discard;
  logic              discard_event;
  logic              again_stale, slot_stale;

  time_base clock (.core_clk, .now);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      arriving_young[p] = TIME_W'(now - req_data[p*REQ_W + RQ_TIME +: TIME_W])
                        < TIME_W'(LOOKUP_DISCARD_AGE);
      held_young[p]     = TIME_W'(now - held_request[p][RQ_TIME +: TIME_W])
                        < TIME_W'(LOOKUP_DISCARD_AGE);
      fresh_next[p]     = held_valid[p] ? !take_port[p] && held_young[p]
                                        : req_valid[p] && req_ready[p] && arriving_young[p];
    end
  end

  assign stale   = held_valid & ~held_fresh & ~take_port;
  assign discard = stale & (~stale + 8'd1) & {8{!again_stale && !slot_stale}};

  assign held_valid_next = (held_valid & ~take_port & ~discard) | held_load;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      held_valid    <= '0;
      req_ready     <= '0;
      held_fresh    <= '0;
      discard_event <= 1'b0;
    end else begin
      held_valid    <= held_valid_next;
      req_ready     <= ~held_valid_next & {8{ready_next}};
      held_fresh    <= fresh_next;
      discard_event <= stale != 8'd0 || again_stale || slot_stale;
    end
  end

  // decision, from registers only
  logic       take_any, take_flush, take_scrub, take_insert, take_move, take_lookup;
  logic       take_again;
  logic       decide;
  logic       can_issue, port_admit;
  logic       port_found, port_turn;
  logic [7:0] port_pick;
  logic [2:0] port_choice;
  logic       pick_flush, pick_scrub, pick_insert, pick_move, pick_port;
  logic       insert_ready, service_turn, scrub_urgent, queue_waiting;
  logic       insert_waiting, move_waiting, scrub_due, scrub_high;
  logic       stash_room;
  logic       again_ready;
  logic       slot_ready, pick_slot, take_slot;
  localparam int SLOT_PORT = REQ_W;
  localparam int SLOT_BORN = SLOT_PORT + 3;
  logic [SLOT_BORN+CYCLE_W-1:0] again_slot, again_second;

  assign decide     = !take_any;
  assign can_issue  = decide && (credit_free || merge_fire);
  assign port_admit = can_issue && reserved < RES_W'(RESERVE);
  assign port_found = port_admit && held_fresh != 8'd0;

  // round robin
  // Each port keeps a register of the ports that come before it in the round robin, so
  // a port is picked when it is fresh and none of those is, an AND-OR of two levels
  // from registers. The round robin looks at the fresh requests alone, and admission
  // only gates the pick.
  always_comb begin
    for (int p = 0; p < 8; p++)
      port_pick[p] = held_fresh[p] && (held_fresh & port_ahead[p]) == 8'd0;
    port_choice = '0;
    for (int p = 0; p < 8; p++)
      if (port_pick[p])
        port_choice = port_choice | 3'(p);
  end

  // A ready re-lookup slot goes ahead of the ports, so its two entries drain faster than
  // misses can fill them. The insert queue and the moves share one grant in four, and a
  // ready head of the insert queue goes first in that turn. An insert waits until a
  // stash entry is sure to be free for it, so it never finds the stash full. One into a
  // closed pair waits as well, because only S8 can tell. A re-lookup needs no stash
  // entry, only the age limit of a port's request. Moves stay behind the port requests,
  // which keeps the lookup wait bounded.
  assign scrub_urgent  = scrub_high && !scrub_last;
  assign insert_ready  = insert_waiting && (iq_head[IQ_AGAIN] ? again_ready : stash_room);
  assign queue_waiting = slot_ready || insert_ready || move_waiting;
  assign service_turn  = queue_waiting && (service_wait == 2'd3 || !port_found);

  // A port is granted when one is found and nothing ahead of it takes the cycle. This
  // leaves the fresh flags out, so it forms beside the pick and meets it at the take.
  assign port_turn = port_admit && !flush_pending && !scrub_urgent && !slot_ready &&
                     !(queue_waiting && service_wait == 2'd3);

  // queue and scrub flags
  // The decision reads the queues' and the scrub debt's next state from registers of
  // its own rather than decoding the counts, which keeps the counts' compares off it.
  // The debt's compares are made on its present value, and the payment and the scrub
  // only select among them, because the payment comes late out of a 21-bit compare.
  logic owed_any, owed_many, owed_below, owed_at, owed_above;

  assign owed_any   = scrub_owed != '0;
  assign owed_many  = scrub_owed > 10'd1;
  assign owed_below = scrub_owed >= 10'(SCRUB_URGENT - 1);
  assign owed_at    = scrub_owed >= 10'(SCRUB_URGENT);
  assign owed_above = scrub_owed >= 10'(SCRUB_URGENT + 1);

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      insert_waiting <= 1'b0;
      move_waiting   <= 1'b0;
      scrub_due      <= 1'b0;
      scrub_high     <= 1'b0;
    end else begin
      insert_waiting <= iq_push || iq_count > 5'd1 || (iq_count == 5'd1 && !iq_pop);
      move_waiting   <= mq_push || mq_count > 1 || (mq_count == 1 && !mq_pop);
      if (credit_pay) begin
        scrub_due  <= take_scrub ? owed_any : 1'b1;
        scrub_high <= take_scrub ? owed_at : owed_below;
      end else begin
        scrub_due  <= take_scrub ? owed_many : owed_any;
        scrub_high <= take_scrub ? owed_above : owed_at;
      end
    end

  // re-lookup at the head of the insert queue
  // Its age flag is formed a cycle ahead from the head it saw then, so it is not used
  // in the cycle after the head changes. A stale re-lookup leaves the queue in a cycle
  // that carries out no grant, so it never meets the pop of a take.
  logic iq_head_new, again_young;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      iq_head_new <= 1'b1;
      again_young <= 1'b0;
    end else begin
      iq_head_new <= iq_empty || iq_pop;
      again_young <= CYCLE_W'(cycle_count - iq_head[IQ_BORN +: CYCLE_W]) < CYCLE_W'(LOOKUP_DISCARD_AGE);
    end

  assign again_ready = again_young && !iq_head_new;
  assign again_stale = insert_waiting && iq_head[IQ_AGAIN] && !again_young && !iq_head_new && !take_any;

  always_comb begin
    pick_flush  = 1'b0;
    pick_scrub  = 1'b0;
    pick_slot   = 1'b0;
    pick_insert = 1'b0;
    pick_move   = 1'b0;
    pick_port   = 1'b0;
    if (can_issue) begin
      if (flush_pending)
        pick_flush = 1'b1;
      else if (scrub_urgent)
        pick_scrub = 1'b1;
      else if (slot_ready)
        pick_slot = 1'b1;
      else if (service_turn) begin
        if (insert_ready)
          pick_insert = 1'b1;
        else
          pick_move = 1'b1;
      end else if (port_found)
        pick_port = 1'b1;
      else if (scrub_due)
        pick_scrub = 1'b1;
    end
  end

  // A free credit in a ready table, formed a cycle ahead. The table's next ready state
  // leaves out the clear that a flush starts, because no flush retires before the table
  // is first ready, and that term would bring the write-back across the die. A merge
  // implies a ready table.
  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      credit_free <= 1'b0;
    else
      credit_free <= (ready_state || init_started && map_clearing == 2'b00) &&
                     (ID_W+1)'(unmerged + (ID_W+1)'(take_any) - (ID_W+1)'(merge_fire)) < (ID_W+1)'(OPS);

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      take_any        <= 1'b0;
      take_flush      <= 1'b0;
      take_scrub      <= 1'b0;
      take_insert     <= 1'b0;
      take_again      <= 1'b0;
      take_slot       <= 1'b0;
      take_move       <= 1'b0;
      take_lookup     <= 1'b0;
      take_port       <= '0;
      take_choice     <= '0;
      take_past_queue <= 1'b0;
      for (int p = 0; p < 8; p++)
        port_ahead[p] <= 8'((9'd1 << p) - 9'd1);
      service_wait    <= '0;
      scrub_last      <= 1'b0;
    end else begin
      take_any    <= can_issue && (flush_pending || scrub_due || queue_waiting || port_found);
      take_flush  <= pick_flush;
      take_scrub  <= pick_scrub;
      take_insert <= pick_insert;
      take_again  <= pick_insert && iq_head[IQ_AGAIN];
      take_slot   <= pick_slot;
      take_move   <= pick_move;
      take_lookup <= pick_port;
      take_port   <= {8{port_turn}} & port_pick;
      take_choice <= port_choice;

      take_past_queue <= pick_port && (insert_waiting || move_waiting);

      // Only the next decision reads these, and no decision falls in a take cycle, so
      // they are updated from the take registers, off the decision logic.
      if (take_any)
        scrub_last <= take_scrub;
      if (take_lookup)
        for (int p = 0; p < 8; p++)
          for (int q = 0; q < 8; q++)
            port_ahead[p][q] <= (take_port & round_before(p, q)) != 8'd0;
      if (take_insert || take_move)
        service_wait <= '0;
      else if (take_past_queue && service_wait != 2'd3)
        service_wait <= service_wait + 2'd1;
    end
  end

  assign iq_pop = take_insert || again_stale;
  assign mq_pop = take_move;

`ifdef ACKF_ASSERT
  // reference round robin, a plain walk from a pointer
  logic [2:0] reference_pointer, reference_choice;
  logic       reference_found;

  always_comb begin
    reference_found  = 1'b0;
    reference_choice = reference_pointer;
    for (int step = 1; step <= 8; step++)
      if (!reference_found && held_fresh[3'(reference_pointer + 3'(step))]) begin
        reference_found  = 1'b1;
        reference_choice = 3'(reference_pointer + 3'(step));
      end
  end

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      reference_pointer <= 3'd7;
    else begin
      if (take_lookup)
        reference_pointer <= take_choice;
      if (decide && reference_found)
        assert (port_pick == 8'd1 << reference_choice && port_choice == reference_choice)
          else $error("flow engine: round robin picks %b, the walk from port %0d gives %0d",
                      port_pick, reference_pointer, reference_choice);
      assert (insert_waiting == !iq_empty && move_waiting == !mq_empty &&
              scrub_due == (scrub_owed != '0) && scrub_high == (scrub_owed >= 10'(SCRUB_URGENT)))
        else $error("flow engine: S1 flags %b%b%b%b against queue counts %0d %0d, scrub debt %0d",
                    insert_waiting, move_waiting, scrub_due, scrub_high, iq_count, mq_count, scrub_owed);
      assert (take_any == (take_flush || take_scrub || take_slot || take_insert || take_move || take_lookup))
        else $error("flow engine: take %b without its kind", take_any);
      if (take_any)
        assert (take_port == (take_lookup ? 8'd1 << take_choice : 8'd0))
          else $error("flow engine: take of ports %b against choice %0d", take_port, take_choice);
    end
`endif

  // record of the granted operation, an AND-OR of the one-hot takes
  logic                 s1_valid;
  logic [ID_W-1:0]      s1_id;
  logic [OPREC_W-1:0]   s1_record;
  logic                 s1_target_bank;
  logic [BUCKET_W-1:0]  s1_target_bucket;

  logic [OPREC_W-1:0]   grant_record;
  logic                 grant_bank;
  logic [BUCKET_W-1:0]  grant_bucket;
  logic [STASH_W-1:0]   move_index;
  logic [OPREC_W-1:0]   insert_record, slot_record, move_record, scrub_record, flush_record;

  assign move_index = mq_head[2 +: STASH_W];

  always_comb begin
    flush_record = '0;
    flush_record[OR_KIND +: 3] = K_FLUSH;
    scrub_record = '0;
    scrub_record[OR_KIND +: 3] = K_SCRUB;
    insert_record = '0;
    insert_record[OR_KIND +: 3]    = iq_head[IQ_AGAIN] ? K_LOOKUP : iq_head[IQ_LEARN] ? K_LEARN : K_INSERT;
    insert_record[OR_AGAIN]        = iq_head[IQ_AGAIN];
    insert_record[OR_CWS +: 4]     = iq_head[IQ_CWS +: 4];
    insert_record[OR_REQ +: REQ_W] = iq_head[IQ_REQ +: REQ_W];
    insert_record[OR_PORT +: 3]    = iq_head[IQ_PORT +: 3];
    slot_record = '0;
    slot_record[OR_KIND +: 3]      = K_LOOKUP;
    slot_record[OR_AGAIN]          = 1'b1;
    slot_record[OR_REQ +: REQ_W]   = again_slot[0 +: REQ_W];
    slot_record[OR_PORT +: 3]      = again_slot[SLOT_PORT +: 3];
    move_record = '0;
    move_record[OR_KIND +: 3]      = K_MOVE;
    move_record[OR_STASH +: STASH_W] = move_index;
    move_record[OR_VERSION +: 2]   = mq_head[1:0];

    grant_record = ({OPREC_W{take_flush}} & flush_record) | ({OPREC_W{take_scrub}} & scrub_record) |
                   ({OPREC_W{take_insert}} & insert_record) | ({OPREC_W{take_move}} & move_record) |
                   ({OPREC_W{take_slot}} & slot_record);
    for (int p = 0; p < 8; p++) begin
      logic [OPREC_W-1:0] port_record;
      port_record = '0;
      port_record[OR_KIND +: 3]    = K_LOOKUP;
      port_record[OR_REQ +: REQ_W] = held_request[p];
      port_record[OR_PORT +: 3]    = 3'(p);
      grant_record = grant_record | ({OPREC_W{take_port[p]}} & port_record);
    end

    grant_bank   = 1'b0;
    grant_bucket = '0;
    if (take_scrub) begin
      grant_bank   = scrub_pointer[BUCKET_W];
      grant_bucket = scrub_pointer[BUCKET_W-1:0];
    end else if (take_move) begin
      grant_bank   = !stash_bank[move_index];
      grant_bucket = stash_bucket[move_index] ^ tag_fold(stash_data[move_index][EN_TAG +: TAG_W]);
    end
  end

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_id    <= '0;
      alloc_id <= '0;
    end else begin
      s1_valid <= take_any;
      if (take_any) begin
        s1_id    <= alloc_id;
        alloc_id <= alloc_id + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    s1_record        <= grant_record;
    s1_target_bank   <= grant_bank;
    s1_target_bucket <= grant_bucket;
  end

  // operation table, written one cycle after the grant
  logic [OPREC_W-1:0] op_table [OPS];
  logic [ID_W-1:0]    merge_id;

  always_ff @(posedge core_clk)
    if (s1_valid)
      op_table[s1_id] <= s1_record;


  // -------------------------------------------------------------------------
  // S2: hash, three stages
  logic [BUCKET_W-1:0] hash_b0, hash_b1;
  logic [TAG_W-1:0]    hash_tag;

  flow_hash hash (
    .clk(core_clk), .key(s1_record[OR_REQ + RQ_KEY +: KEY_W]), .seed(hash_seed),
    .b0(hash_b0), .b1(hash_b1), .tag(hash_tag));

  // The kind is decoded here, so the valid map's read address has one mux in front of it.
  localparam int S2_W = 1 + ID_W + 3 + 1 + 1 + BUCKET_W;
  logic [S2_W-1:0] s2_pipe [3];

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < 3; i++)
        s2_pipe[i] <= '0;
    end else begin
      s2_pipe[0] <= {s1_valid, s1_id, s1_record[OR_KIND +: 3], is_lookup_like(s1_record[OR_KIND +: 3]),
                     s1_target_bank, s1_target_bucket};
      s2_pipe[1] <= s2_pipe[0];
      s2_pipe[2] <= s2_pipe[1];
    end
  end

  // -------------------------------------------------------------------------
  // S3: valid-map read of both buckets
  logic                s3_valid;
  logic [ID_W-1:0]     s3_id;
  logic [2:0]          s3_kind;
  logic                s3_lookup;
  logic                s3_target_bank;
  logic [BUCKET_W-1:0] s3_target_bucket;
  logic [BUCKET_W-1:0] s3_bucket0, s3_bucket1;
  logic [3:0]          s3_present;

  assign {s3_valid, s3_id, s3_kind, s3_lookup, s3_target_bank, s3_target_bucket} = s2_pipe[2];
  assign s3_bucket0 = s3_lookup ? hash_b0 : s3_target_bucket;
  assign s3_bucket1 = s3_lookup ? hash_b1 : s3_target_bucket;

  always_comb begin
    if (s3_lookup)
      s3_present = 4'b1111;
    else if (s3_kind == K_MOVE || s3_kind == K_SCRUB)
      s3_present = s3_target_bank ? 4'b1100 : 4'b0011;
    else
      s3_present = 4'b0000;
  end

  logic [1:0] map_word0, map_word1;
  logic       map_write_enable, map_write_copy, map_write_bank;
  logic [BUCKET_W-1:0] map_write_bucket;
  logic [1:0] map_write_word;

  flow_valid_map valid_map (
    .clk(core_clk), .rst(rst),
    .read_bucket0(s3_bucket0), .read_bucket1(s3_bucket1), .read_copy(generation),
    .read_word0(map_word0), .read_word1(map_word1),
    .write_enable(map_write_enable), .write_copy(map_write_copy), .write_bank(map_write_bank),
    .write_bucket(map_write_bucket), .write_word(map_write_word),
    .clear_start(map_clear_start), .clearing(map_clearing));

  // addresses, tag, present slots, generation and S3 mark, three cycles to the map data
  localparam int S3_W = 1 + ID_W + 2*BUCKET_W + TAG_W + 4 + 1 + ORDER_W;
  logic [S3_W-1:0] s3_pipe [3];

  // The map writes one cycle after write-back, so the mark lags the order count by
  // one cycle to count a write landing on the read edge as not yet seen.
  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      s3_pipe[0] <= '0;
      s3_pipe[1] <= '0;
      s3_pipe[2] <= '0;
    end else begin
      s3_pipe[0] <= {s3_valid, s3_id, s3_bucket0, s3_bucket1, hash_tag, s3_present,
                     generation, order_count_held};
      s3_pipe[1] <= s3_pipe[0];
      s3_pipe[2] <= s3_pipe[1];
    end
  end

  logic                s3c_valid;
  logic [ID_W-1:0]     s3c_id;
  logic [BUCKET_W-1:0] s3c_bucket0, s3c_bucket1;
  logic [TAG_W-1:0]    s3c_tag;
  logic [3:0]          s3c_present;
  logic                s3c_generation;
  logic [ORDER_W-1:0]  s3c_mark;
  logic [3:0]          s3c_bits;

  assign {s3c_valid, s3c_id, s3c_bucket0, s3c_bucket1, s3c_tag, s3c_present, s3c_generation,
          s3c_mark} = s3_pipe[2];
  assign s3c_bits = {map_word1, map_word0} & s3c_present;

  // address table: written when the valid bits are known, read for the merge
  localparam int AT_W = 2*BUCKET_W + TAG_W + 4 + 4 + 1 + ORDER_W;
  logic [AT_W-1:0] address_table [OPS];
  logic [OPS-1:0]  address_written;

  always_ff @(posedge core_clk)
    if (s3c_valid)
      address_table[s3c_id] <= {s3c_bucket0, s3c_bucket1, s3c_tag, s3c_present, s3c_bits,
                                s3c_generation, s3c_mark};

  // -------------------------------------------------------------------------
  // S4: SRAM reads of the slots whose valid bit was set
  localparam int S4Q_W = ID_W + 2*BUCKET_W + 4;
  logic             s4q_pop, s4q_empty;
  logic [S4Q_W-1:0] s4q_head;
  // verilator lint_off UNUSEDSIGNAL
  logic             s4q_full;
  logic [$clog2(OPS+1)-1:0] s4q_count;
  // verilator lint_on UNUSEDSIGNAL

  flow_fifo #(.WIDTH(S4Q_W), .DEPTH(OPS)) read_queue (
    .clk(core_clk), .rst(rst), .push(s3c_valid),
    .push_data({s3c_id, s3c_bucket0, s3c_bucket1, s3c_bits}), .pop(s4q_pop),
    .head(s4q_head), .empty(s4q_empty), .full(s4q_full), .count(s4q_count));

  logic [ID_W-1:0]     s4_id;
  logic [BUCKET_W-1:0] s4_bucket0, s4_bucket1;
  logic [3:0]          s4_bits, s4_issued, s4_pending;
  logic [1:0]          s4_candidate;
  logic                s4_read_valid, s4_read_fire;

  assign {s4_id, s4_bucket0, s4_bucket1, s4_bits} = s4q_head;
  assign s4_pending = s4q_empty ? 4'd0 : (s4_bits & ~s4_issued);

  always_comb begin
    s4_candidate = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (s4_pending[c])
        s4_candidate = 2'(c);
  end

  // write queue of S8, ahead of every read
  localparam int WQ_W = ADDR_W + ENTRY_W;
  logic            wq_push, wq_pop, wq_empty;
  // verilator lint_off UNUSEDSIGNAL
  logic            wq_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [WQ_W-1:0] wq_push_data, wq_head;
  logic [2:0]      wq_count;

  flow_fifo #(.WIDTH(WQ_W), .DEPTH(4)) write_queue (
    .clk(core_clk), .rst(rst), .push(wq_push), .push_data(wq_push_data), .pop(wq_pop),
    .head(wq_head), .empty(wq_empty), .full(wq_full), .count(wq_count));

  assign s4_read_valid = s4_pending != 4'd0 && wq_empty;
  assign cmd_valid     = !rst && (!wq_empty || s4_read_valid);
  assign cmd_write     = !wq_empty;
  assign cmd_addr      = !wq_empty ? wq_head[ENTRY_W +: ADDR_W]
                                   : {s4_candidate[1], s4_candidate[1] ? s4_bucket1 : s4_bucket0,
                                      s4_candidate[0]};
  assign cmd_wdata     = wq_head[ENTRY_W-1:0];
  assign cmd_tag       = !wq_empty ? 8'd0 : {3'd0, s4_id, s4_candidate};
  assign wq_pop        = cmd_ready && !wq_empty;
  assign s4_read_fire  = cmd_valid && cmd_ready && wq_empty;

  logic [3:0] s4_left;
  assign s4_left = s4_pending & ~(s4_read_fire ? (4'd1 << s4_candidate) : 4'd0);
  assign s4q_pop = !s4q_empty && s4_left == 4'd0;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst)
      s4_issued <= '0;
    else if (s4q_pop)
      s4_issued <= '0;
    else if (s4_read_fire)
      s4_issued <= s4_issued | (4'd1 << s4_candidate);
  end

  // -------------------------------------------------------------------------
  // S6: gather read data per operation and candidate
  logic            response_ok;
  logic [ID_W-1:0] response_id;
  logic [1:0]      response_candidate;
  logic [2:0]      needed   [OPS];
  logic [2:0]      received [OPS];
  logic [4*ENTRY_W-1:0] gathered;
  logic [ID_W-1:0] merge_id_next;

  assign response_ok        = rsp_valid && rsp_epoch == table_epoch && rsp_tag[7:5] == 3'd0;
  assign response_id        = rsp_tag[4:2];
  assign response_candidate = rsp_tag[1:0];

  // The gather RAMs are written a cycle after the response, from registers, so the
  // response check drives four flip-flops instead of the write enables of all 72 RAMs.
  // A response is counted as received at once, though, so a read of the entry being
  // written takes the held response instead.
  logic [3:0]         gather_write;
  logic [ID_W-1:0]    gather_id;
  logic [ENTRY_W-1:0] gather_data, gather_last;

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      gather_write <= '0;
    else
      gather_write <= response_ok ? 4'd1 << response_candidate : 4'd0;

  always_ff @(posedge core_clk) begin
    gather_id   <= response_id;
    gather_data <= rsp_data;
    gather_last <= gather_data;
  end

  // The read is registered with the next merge id, like the address table, because
  // nextpnr does not time the write-clock path through a distributed RAM's read port.
  // A merge waits a cycle after its last response, so that response is always seen.
  // The bypass of the entry being written is chosen after the registers: in front of
  // them synthesis takes it for a write-through read and moves the register to the
  // address, which leaves the written data's path through the RAM untimed.
  for (genvar c = 0; c < 4; c++) begin : gather
    logic [ENTRY_W-1:0] words [OPS];
    logic [ENTRY_W-1:0] stored;
    logic               bypass;

    always_ff @(posedge core_clk)
      if (gather_write[c])
        words[gather_id] <= gather_data;

    always_ff @(posedge core_clk) begin
      stored <= words[merge_id_next];
      bypass <= gather_write[c] && gather_id == merge_id_next;
    end

    assign gathered[c*ENTRY_W +: ENTRY_W] = bypass ? gather_last : stored;
  end

`ifdef ACKF_ASSERT
  // gather store written at the response, as the merge must see it
  logic [ENTRY_W-1:0] gather_reference [4][OPS];
  logic [ENTRY_W-1:0] gathered_reference [4];

  always_ff @(posedge core_clk) begin
    if (response_ok)
      gather_reference[response_candidate][response_id] <= rsp_data;
    for (int c = 0; c < 4; c++)
      gathered_reference[c] <= gather_reference[c][merge_id_next];
  end
`endif

  // -------------------------------------------------------------------------
  // S7: merge head and its two-stage pre-merge against the forwarding buffer
  //
  // Forwarding entries cover one bucket each, with a mask of the slots they changed.
  // Only the newest entry for a slot keeps that slot live, so at most one entry can
  // match a candidate and the select is a plain AND-OR. The pre-merge runs every cycle
  // for the head operation: the first stage compares, the second selects the data. It
  // reads the buffer two cycles before the merge, which is late enough because the
  // loop spaces merges four cycles apart, so only the previous operation's change can
  // be missing, and the merge takes that one from the write-back registers itself.
  logic                     fb_live  [FB_DEPTH][2];
  logic                     fb_bit   [FB_DEPTH][2];
  logic [BUCKET_ADDR_W-1:0] fb_address [FB_DEPTH];
  logic [ENTRY_W-1:0]       fb_data  [FB_DEPTH];
  logic [ORDER_W-1:0]       fb_order [FB_DEPTH];

  // write-back registers of the previous operation, not yet in the buffer
  logic                     commit_log, commit_flush;
  logic [1:0]               commit_mask, commit_bits;
  logic [BUCKET_ADDR_W-1:0] commit_address;
  logic [ENTRY_W-1:0]       latest_entry;
  logic [ORDER_W-1:0]       commit_order;

  // head operation as seen by the pre-merge
  logic                head_ok;
  logic [ID_W-1:0]     head_id;
  logic [AT_W-1:0]     head_info;

  assign merge_id_next = merge_fire ? merge_id + 1'b1 : merge_id;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      head_ok <= 1'b0;
      head_id <= '0;
    end else begin
      head_ok <= address_written[merge_id_next];
      head_id <= merge_id_next;
    end
  end

  logic [OPREC_W-1:0] head_record;

  always_ff @(posedge core_clk) begin
    head_info   <= address_table[merge_id_next];
    head_record <= op_table[merge_id_next];
  end

  logic [BUCKET_W-1:0] head_bucket0, head_bucket1;
  logic [ORDER_W-1:0]  head_mark;

  assign head_bucket0 = head_info[AT_W-1 -: BUCKET_W];
  assign head_bucket1 = head_info[AT_W-1-BUCKET_W -: BUCKET_W];
  assign head_mark    = head_info[ORDER_W-1:0];

  function automatic logic order_visible(input logic [ORDER_W-1:0] order, input logic [ORDER_W-1:0] mark);
    logic [ORDER_W-1:0] distance;
    distance = order - mark;
    return !distance[ORDER_W-1];
  endfunction

  // first stage: which entry feeds which candidate
  logic [FB_DEPTH-1:0] select_next [4];
  logic [FB_DEPTH-1:0] select      [4];
  logic                select_ok, select_killed;
  logic [ID_W-1:0]     select_id;

  always_comb
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < FB_DEPTH; p++)
        select_next[c][p] = fb_live[p][c & 1] && order_visible(fb_order[p], head_mark) &&
                            fb_address[p] == {c[1], c[1] ? head_bucket1 : head_bucket0};

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      select_ok     <= 1'b0;
      select_id     <= '0;
      select_killed <= 1'b0;
      for (int c = 0; c < 4; c++)
        select[c] <= '0;
    end else begin
      select_ok     <= head_ok;
      select_id     <= head_id;
      select_killed <= retire_flush;
      for (int c = 0; c < 4; c++)
        select[c] <= select_next[c];
    end
  end

  // second stage: data of the selected entries
  logic               pm_hit  [4];
  logic               pm_bit  [4];
  logic [ENTRY_W-1:0] pm_data [4];
  logic               pm_ok;
  logic [ID_W-1:0]    pm_id;

  logic               pm_bit_next  [4];
  logic [ENTRY_W-1:0] pm_data_next [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pm_bit_next[c]  = 1'b0;
      pm_data_next[c] = '0;
      for (int p = 0; p < FB_DEPTH; p++) begin
        pm_bit_next[c]  = pm_bit_next[c] | (select[c][p] & fb_bit[p][c & 1]);
        pm_data_next[c] = pm_data_next[c] | ({ENTRY_W{select[c][p]}} & fb_data[p]);
      end
    end
  end

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      pm_ok <= 1'b0;
      pm_id <= '0;
      for (int c = 0; c < 4; c++) begin
        pm_hit[c] <= 1'b0;
        pm_bit[c] <= 1'b0;
      end
    end else begin
      pm_ok <= select_ok;
      pm_id <= select_id;
      for (int c = 0; c < 4; c++) begin
        pm_hit[c] <= select[c] != '0 && !select_killed && !retire_flush;
        pm_bit[c] <= pm_bit_next[c];
      end
    end
  end

  always_ff @(posedge core_clk)
    for (int c = 0; c < 4; c++)
      pm_data[c] <= pm_data_next[c];

  // -------------------------------------------------------------------------
  // S7 merge, then the window checks
  //
  // The loop takes four cycles: merge into the loop registers, two window-check stages,
  // then the winner and every change it makes are registered, and they are written back
  // in the cycle of the next merge. That merge takes the change from those registers. The
  // merge is decided a cycle ahead from the same conditions, so the wide enable of the
  // loop registers comes straight from a flip-flop.
  logic                merge_ready, merge_go;
  logic                head_reads_in;
  logic [3:0]          loop_busy;
  logic [BUCKET_W-1:0] merge_bucket0, merge_bucket1;
  logic [TAG_W-1:0]    merge_tag;
  logic [3:0]          merge_present, merge_bits;
  logic                merge_generation;
  logic [ORDER_W-1:0]  merge_mark;

  assign {merge_bucket0, merge_bucket1, merge_tag, merge_present, merge_bits, merge_generation,
          merge_mark} = head_info;

  assign merge_ready = unmerged != '0 && head_reads_in && pm_ok && pm_id == merge_id &&
                       head_ok && head_id == merge_id;

  // The write queue must have room when this operation writes back, whatever the
  // write-back of the previous one adds this cycle.
  always_ff @(posedge core_clk or posedge rst) begin
    if (rst)
      merge_go <= 1'b0;
    else
      merge_go <= !merge_go && merge_ready && loop_busy[1:0] == 2'd0 && wq_count <= 3'd2;
  end

  assign merge_fire = merge_go;

  logic               cand_valid [4];
  logic [ENTRY_W-1:0] cand_data  [4];

  // A flush just decided empties every candidate, since nothing has been written after it.
  // A slot the previous operation writes takes its valid bit here and its data from the
  // latest entry register one cycle later, when that entry has been written. The data
  // of an empty or overridden candidate is never used, so only the pre-merge hit
  // selects the data, and neither the flush nor the address compare reach it.
  logic latest_hit [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      latest_hit[c] = commit_log && commit_mask[c & 1] && order_visible(commit_order, merge_mark) &&
                      commit_address == {c[1], c[1] ? merge_bucket1 : merge_bucket0};
      if (commit_flush)
        cand_valid[c] = 1'b0;
      else if (latest_hit[c])
        cand_valid[c] = commit_bits[c & 1];
      else if (pm_hit[c])
        cand_valid[c] = pm_bit[c];
      else
        cand_valid[c] = merge_bits[c] && merge_generation == generation;
      cand_valid[c] = cand_valid[c] && merge_present[c];
      cand_data[c]  = pm_hit[c] ? pm_data[c] : gathered[c*ENTRY_W +: ENTRY_W];
    end
  end

  // loop registers, held from the merge to the write-back
  // verilator lint_off UNUSEDSIGNAL
  logic [OPREC_W-1:0]  loop_record;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]          loop_kind;
  logic [BUCKET_W-1:0] loop_bucket0, loop_bucket1;
  logic [TAG_W-1:0]    loop_full_tag;
  logic [1:0]          loop_tag;
  logic                loop_target_bank;
  logic [1:0]          loop_epoch;
  logic                loop_valid [4];
  logic [ENTRY_W-1:0]  loop_data  [4];
  logic                loop_override [4];
  logic [ENTRY_W-1:0]  loop_entry [4];

  assign loop_kind = loop_record[OR_KIND +: 3];
  assign loop_tag  = loop_full_tag[1:0];

  logic [OPREC_W-1:0] merge_record;
  logic               merge_dir;

  assign merge_record = head_record;
  assign merge_dir    = merge_record[OR_REQ + RQ_DIR];

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst)
      loop_busy <= '0;
    else
      loop_busy <= {loop_busy[2:0], merge_fire};
  end

  always_ff @(posedge core_clk) begin
    if (merge_fire) begin
      loop_record      <= merge_record;
      loop_bucket0     <= merge_bucket0;
      loop_bucket1     <= merge_bucket1;
      loop_full_tag    <= merge_tag;
      loop_target_bank <= merge_present[2];
      loop_epoch       <= aging_epoch;
      for (int c = 0; c < 4; c++) begin
        loop_valid[c] <= cand_valid[c];
        loop_data[c]  <= cand_data[c];
        loop_override[c] <= latest_hit[c] && !commit_flush;
      end
    end
  end

  // candidates after the previous operation's slot write
  always_comb
    for (int c = 0; c < 4; c++)
      loop_entry[c] = loop_override[c] ? latest_entry : loop_data[c];

  // tag matches, one cycle after the merge
  logic                   loop_match [4];
  logic [STASH_DEPTH-1:0] loop_stash_match;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++)
      loop_match[c] <= loop_valid[c] && loop_entry[c][EN_TAG +: TAG_W] == loop_full_tag &&
                       is_lookup_like(loop_kind);
    for (int s = 0; s < STASH_DEPTH; s++)
      loop_stash_match[s] <= stash_valid[s] && stash_data[s][EN_TAG +: TAG_W] == loop_full_tag &&
                             is_lookup_like(loop_kind) &&
                             ((!stash_bank[s] && stash_bucket[s] == loop_bucket0) ||
                              (stash_bank[s] && stash_bucket[s] == loop_bucket1));
  end

  // segment terms of every window bound, formed from the head record and loaded at the merge
  // Each bound travels as its value's top bits and a carry per scale, and each check
  // adds its own scale's part.
  logic [RQ_DIR-1:0]  merge_request;
  logic [FIELD_W-1:0] merge_ack_base, merge_end_base, merge_advance_base;
  logic [14:0]        merge_ack_carry, merge_end_carry, merge_advance_carry;
  logic [FIELD_W-1:0] merge_seq_top, merge_ack_top, merge_end_up;
  logic               merge_seq_aligned, merge_ack_aligned, merge_ack_flag;

  assign merge_request = merge_record[OR_REQ +: RQ_DIR];

  window_carries bounds (
    .seq(merge_request[RQ_SEQ +: 32]), .ack(merge_request[RQ_ACK +: 32]),
    .len(merge_request[RQ_LEN +: 16]), .win(merge_request[RQ_WIN +: 16]),
    .flags(merge_request[RQ_FLAGS +: 8]),
    .ack_base(merge_ack_base), .end_base(merge_end_base), .advance_base(merge_advance_base),
    .ack_carry(merge_ack_carry), .end_carry(merge_end_carry), .advance_carry(merge_advance_carry),
    .seq_top(merge_seq_top), .ack_top(merge_ack_top), .end_up(merge_end_up),
    .seq_aligned(merge_seq_aligned), .ack_aligned(merge_ack_aligned),
    .ack_flag(merge_ack_flag));

  logic [FIELD_W-1:0] loop_ack_base, loop_end_base, loop_advance_base;
  logic [14:0]        loop_ack_carry, loop_end_carry, loop_advance_carry;
  logic [15:0]        loop_win;
  logic [FIELD_W-1:0] loop_seq_top, loop_ack_top, loop_end_up;
  logic               loop_seq_aligned, loop_ack_aligned, loop_ack_flag;

  always_ff @(posedge core_clk)
    if (merge_fire) begin
      loop_ack_base      <= merge_ack_base;
      loop_end_base      <= merge_end_base;
      loop_advance_base  <= merge_advance_base;
      loop_ack_carry     <= merge_ack_carry;
      loop_end_carry     <= merge_end_carry;
      loop_advance_carry <= merge_advance_carry;
      loop_win           <= merge_request[RQ_WIN +: 16];
      loop_seq_top       <= merge_seq_top;
      loop_ack_top       <= merge_ack_top;
      loop_end_up        <= merge_end_up;
      loop_seq_aligned   <= merge_seq_aligned;
      loop_ack_aligned   <= merge_ack_aligned;
      loop_ack_flag      <= merge_ack_flag;
    end

  // one window check per slot candidate and per stash entry
  //
  // Each check loads its own direction, override select and entry scales at the merge,
  // so its first stage starts from registers beside it and only picks bounds. The scales
  // are those of the entry the check will see a cycle later: the merged candidate, the
  // entry the previous operation writes back in this cycle, or the stash after that
  // write-back. keep stops synthesis from merging the copies back into one register.
  logic [UNITS-1:0]     check_pass;
  logic [UNITS*ENTRY_W-1:0] check_updated;
  logic [ENTRY_W-1:0]   latest_next;
  logic [SCALE_KEY_W-1:0] latest_key;
  logic [ENTRY_W-1:0]   stash_next [STASH_DEPTH];
  logic [3:0]           unit_scale_x [UNITS];
  logic [3:0]           unit_scale_y [UNITS];
  logic [ENTRY_W-1:0]   unit_entry [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : check
    logic               unit_pass, unit_dir;
    logic [ENTRY_W-1:0] unit_updated;

    if (unit < 4) begin : slot
      logic       unit_override;
      logic [3:0] data_scale_x, data_scale_y, latest_scale_x, latest_scale_y;
      logic [3:0] data_next_x, data_next_y, latest_next_x, latest_next_y;

      window_scales data_scales (
        .cws(cand_data[unit][EN_CWS +: 4]), .client_side(cand_data[unit][EN_CSIDE]),
        .dir(merge_dir), .server_wscale, .scale_x(data_next_x), .scale_y(data_next_y));

      window_key_scales latest_scales (
        .client_off(latest_key[5]), .client_side(latest_key[4]), .client_scale(latest_key[3:0]),
        .dir(merge_dir), .server_wscale, .scale_x(latest_next_x), .scale_y(latest_next_y));

      (* keep *) always_ff @(posedge core_clk)
        if (merge_fire) begin
          unit_dir       <= merge_dir;
          unit_override  <= latest_hit[unit] && !commit_flush;
          data_scale_x   <= data_next_x;
          data_scale_y   <= data_next_y;
          latest_scale_x <= latest_next_x;
          latest_scale_y <= latest_next_y;
        end

      assign unit_entry[unit]   = unit_override ? latest_entry : loop_data[unit];
      assign unit_scale_x[unit] = unit_override ? latest_scale_x : data_scale_x;
      assign unit_scale_y[unit] = unit_override ? latest_scale_y : data_scale_y;
    end else begin : stashed
      logic [3:0] stash_scale_x, stash_scale_y, stash_next_x, stash_next_y;

      window_scales stash_scales (
        .cws(stash_next[unit-4][EN_CWS +: 4]), .client_side(stash_next[unit-4][EN_CSIDE]),
        .dir(merge_dir), .server_wscale, .scale_x(stash_next_x), .scale_y(stash_next_y));

      (* keep *) always_ff @(posedge core_clk)
        if (merge_fire) begin
          unit_dir      <= merge_dir;
          stash_scale_x <= stash_next_x;
          stash_scale_y <= stash_next_y;
        end

      assign unit_entry[unit]   = stash_data[unit-4];
      assign unit_scale_x[unit] = stash_scale_x;
      assign unit_scale_y[unit] = stash_scale_y;
    end

    logic [FIELD_W-1:0] unit_ack_floor, unit_advance, unit_end_floor;

    window_pick bound_pick (
      .scale_x(unit_scale_x[unit]), .scale_y(unit_scale_y[unit]),
      .ack_base(loop_ack_base), .end_base(loop_end_base), .advance_base(loop_advance_base),
      .win(loop_win), .ack_carry(loop_ack_carry), .end_carry(loop_end_carry),
      .advance_carry(loop_advance_carry),
      .ack_floor(unit_ack_floor), .advance(unit_advance), .end_floor(unit_end_floor));

    window_core #(.SCALES(1)) window (
      .clk(core_clk), .entry(unit_entry[unit]), .dir(unit_dir),
      .scale_x(4'd0), .scale_y(4'd0), .epoch(loop_epoch),
      .ack_floor(unit_ack_floor), .advance(unit_advance), .end_floor(unit_end_floor),
      .seq_top(loop_seq_top), .ack_top(loop_ack_top), .end_up(loop_end_up),
      .seq_aligned(loop_seq_aligned), .ack_aligned(loop_ack_aligned), .ack_flag(loop_ack_flag),
      .pass(unit_pass), .updated(unit_updated));

    assign check_pass[unit] = unit_pass;
    assign check_updated[unit*ENTRY_W +: ENTRY_W] = unit_updated;

`ifdef ACKF_ASSERT
    // the scales loaded at the merge are those of the entry the first stage sees
    logic [3:0] merge_wscale, entry_scale_x, entry_scale_y;

    always_ff @(posedge core_clk)
      if (merge_fire)
        merge_wscale <= server_wscale;

    window_scales entry_scales (
      .cws(unit_entry[unit][EN_CWS +: 4]), .client_side(unit_entry[unit][EN_CSIDE]),
      .dir(unit_dir), .server_wscale(merge_wscale), .scale_x(entry_scale_x),
      .scale_y(entry_scale_y));

    always_ff @(posedge core_clk or posedge rst)
      if (!rst && loop_busy[0])
        assert (unit_scale_x[unit] == entry_scale_x && unit_scale_y[unit] == entry_scale_y &&
                unit_dir == loop_record[OR_REQ + RQ_DIR])
          else $error("flow engine: check %0d scales %0d/%0d, its entry has %0d/%0d", unit,
                      unit_scale_x[unit], unit_scale_y[unit], entry_scale_x, entry_scale_y);
`endif
  end

  // entry an insert writes: its pending entry, aged with its own epoch
  // The oldest pending entry is read all the time. An insert's pending checks are all
  // written before its merge, and the index moves on at the write-back before the next
  // merge, so the register holds the right entry by the decision two cycles later.
  // An insert whose entry a pending check changed is not a lookup, so that update is
  // never dropped for an entry of its flow that is already held.
  logic [ENTRY_W-1:0] fresh_entry, pend_oldest;
  logic               fresh_dirty, oldest_dirty;

  always_ff @(posedge core_clk) begin
    fresh_entry <= pend_oldest;
    fresh_entry[EN_AGE +: 2] <= loop_epoch;
    fresh_dirty <= oldest_dirty;
  end

  // -------------------------------------------------------------------------
  // choices that do not depend on the window checks, one cycle after the merge
  logic [1:0] loop_distance [4];
  logic       pre_free_any;
  logic [1:0] pre_free;
  logic [1:0] pre_victim;
  logic       pre_closed;
  logic       pre_stash_free_any;
  logic [STASH_W-1:0] pre_stash_free;
  logic [STASH_W-1:0] loop_stash_index;
  logic [1:0] loop_version;
  logic       pre_move_live;
  logic       pre_move_more;
  logic [MOVES_W-1:0] pre_move_count;
  logic       pre_move_free_any;
  logic       pre_move_free;
  logic       pre_move_victim;
  logic       pre_move_evict_self;
  logic [1:0] pre_scrub_clear;

  assign loop_stash_index = loop_record[OR_STASH +: STASH_W];
  assign loop_version     = loop_record[OR_VERSION +: 2];

  always_comb
    for (int c = 0; c < 4; c++)
      loop_distance[c] = age_distance(loop_epoch, loop_entry[c][EN_AGE +: 2]);

  logic       next_free_any;
  logic [1:0] next_free;
  logic [1:0] next_victim;
  logic [1:0] next_victim_distance;
  logic       next_closed;
  logic       next_stash_free_any;
  logic [STASH_W-1:0] next_stash_free;
  logic       next_move_free_any;
  logic       next_move_free;
  logic       next_move_victim;
  logic [1:0] pair_distance [2];
  logic       pair_valid [2];
  logic [ENTRY_W-1:0] moving_entry;
  logic [1:0] moving_distance;
  logic       move_preferred;

  assign moving_entry    = stash_data[loop_stash_index];
  assign moving_distance = age_distance(loop_epoch, moving_entry[EN_AGE +: 2]);

  always_comb begin
    // insert: first free slot, else the stalest, ties in circular order from tag[1:0]
    next_free_any = 1'b0;
    next_free     = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (!loop_valid[c]) begin
        next_free_any = 1'b1;
        next_free     = 2'(c);
      end
    next_victim          = loop_tag;
    next_victim_distance = loop_distance[loop_tag];
    for (int step = 1; step < 4; step++) begin
      logic [1:0] index;
      index = 2'(loop_tag + 2'(step));
      if (loop_distance[index] > next_victim_distance) begin
        next_victim          = index;
        next_victim_distance = loop_distance[index];
      end
    end

    // closed pair: every occupant folds its tag to the new entry's other bucket
    next_closed = 1'b1;
    for (int c = 0; c < 4; c++)
      if (!loop_valid[c] || tag_fold(loop_entry[c][EN_TAG +: TAG_W] ^ loop_full_tag) != '0)
        next_closed = 1'b0;

    // lowest free stash entry
    next_stash_free_any = 1'b0;
    next_stash_free     = '0;
    for (int s = STASH_DEPTH-1; s >= 0; s--)
      if (!stash_valid[s]) begin
        next_stash_free_any = 1'b1;
        next_stash_free     = STASH_W'(s);
      end

    // move: the two slots of the target bucket
    for (int s = 0; s < 2; s++) begin
      pair_valid[s]    = loop_valid[{loop_target_bank, 1'(s)}];
      pair_distance[s] = loop_distance[{loop_target_bank, 1'(s)}];
    end
    next_move_free_any = !pair_valid[0] || !pair_valid[1];
    next_move_free     = pair_valid[0];
    // The tie alternates along a chain so two full buckets do not trade one entry back and forth.
    move_preferred = moving_entry[EN_TAG] ^ stash_moves[loop_stash_index][0];
    if (pair_distance[!move_preferred] > pair_distance[move_preferred])
      next_move_victim = !move_preferred;
    else
      next_move_victim = move_preferred;
  end

  always_ff @(posedge core_clk) begin
    pre_free_any        <= next_free_any;
    pre_free            <= next_free;
    pre_victim          <= next_victim;
    pre_closed          <= next_closed;
    pre_stash_free_any  <= next_stash_free_any;
    pre_stash_free      <= next_stash_free;
    pre_move_live       <= stash_valid[loop_stash_index] && stash_version[loop_stash_index] == loop_version;
    pre_move_more       <= stash_moves[loop_stash_index] != MOVES_W'(MAX_MOVES);
    pre_move_count      <= stash_moves[loop_stash_index] + 1'b1;
    pre_move_free_any   <= next_move_free_any;
    pre_move_free       <= next_move_free;
    pre_move_victim     <= next_move_victim;
    pre_move_evict_self <= moving_distance >= pair_distance[next_move_victim];
    for (int s = 0; s < 2; s++)
      pre_scrub_clear[s] <= pair_valid[s] && pair_distance[s] >= 2'd2;
  end

  // -------------------------------------------------------------------------
  // S8 write-back
  logic               loop_decide, write_back;
  logic [UNITS-1:0]   qualified;
  logic               hit, hit_in_slot;
  logic [1:0]         hit_slot;
  logic [STASH_W-1:0] hit_stash;
  logic [UNIT_W-1:0]  hit_where;
  logic [UNITS-1:0]   hit_first;

  assign loop_decide = loop_busy[2];
  assign write_back  = loop_busy[3];

  always_comb begin
    for (int c = 0; c < 4; c++)
      qualified[c] = check_pass[c] && loop_match[c];
    for (int s = 0; s < STASH_DEPTH; s++)
      qualified[4+s] = check_pass[4+s] && loop_stash_match[s];
    hit         = qualified != '0;
    hit_in_slot = qualified[3:0] != 4'd0;
    hit_slot    = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (qualified[c])
        hit_slot = 2'(c);
    hit_stash = '0;
    for (int s = STASH_DEPTH-1; s >= 0; s--)
      if (qualified[4+s])
        hit_stash = STASH_W'(s);
    hit_where = hit_in_slot ? UNIT_W'(hit_slot) : UNIT_W'(4 + int'(hit_stash));

    // first passing candidate as a one-hot select; its updated entry is taken a cycle
    // later, when this select is in a register
    for (int k = 0; k < UNITS; k++)
      hit_first[k] = qualified[k] && (qualified & ((UNITS'(1) << k) - UNITS'(1))) == '0;
  end

  // effects of the write-back
  logic               wb_slot_write;
  logic [1:0]         wb_slot;
  logic [ENTRY_W-1:0] wb_slot_entry;
  logic               wb_map_write;
  logic [1:0]         wb_map_word;
  logic               wb_log;
  logic [1:0]         wb_log_mask, wb_log_bits;
  logic [STASH_W-1:0] wb_stash_index;
  logic               wb_stash_fill;
  logic               wb_stash_free;
  logic [ENTRY_W-1:0] wb_stash_entry;
  logic               wb_stash_bank;
  logic [BUCKET_W-1:0] wb_stash_bucket;
  logic [MOVES_W-1:0] wb_stash_moves;
  logic               wb_move_queue;
  logic               wb_flush;
  logic [2:0]         wb_result;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [WHERE_W-1:0] wb_where;
  logic [ENTRY_W-1:0] wb_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic               wb_evict;
  logic [1:0]         wb_cleared;
  logic               wb_tag_fail;
  // verilator lint_off UNUSEDSIGNAL
  logic [STASH_W-1:0] wb_trace_stash;
  // verilator lint_on UNUSEDSIGNAL

  // what the write-back does when no candidate passes, worked out a cycle ahead
  logic                plan_slot_write, planned_slot_write;
  logic [1:0] plan_slot, planned_slot;
  logic [ENTRY_W-1:0] plan_slot_entry, planned_slot_entry;
  logic                plan_map_write, planned_map_write;
  logic [1:0] plan_map_word, planned_map_word;
  logic                plan_log, planned_log;
  logic [1:0] plan_log_mask, planned_log_mask;
  logic [1:0] plan_log_bits, planned_log_bits;
  logic [STASH_W-1:0] plan_stash_index, planned_stash_index;
  logic                plan_stash_fill, planned_stash_fill;
  logic                plan_stash_free, planned_stash_free;
  logic [ENTRY_W-1:0] plan_stash_entry, planned_stash_entry;
  logic                plan_stash_bank, planned_stash_bank;
  logic [BUCKET_W-1:0] plan_stash_bucket, planned_stash_bucket;
  logic [MOVES_W-1:0] plan_stash_moves, planned_stash_moves;
  logic                plan_move_queue, planned_move_queue;
  logic                plan_flush, planned_flush;
  logic [2:0] plan_result, planned_result;
  logic signed [WHERE_W-1:0] plan_where, planned_where;
  logic [ENTRY_W-1:0] plan_entry, planned_entry;
  logic                plan_evict, planned_evict;
  logic                plan_closed, planned_closed;
  logic [1:0] plan_cleared, planned_cleared;
  logic                plan_tag_fail, planned_tag_fail;
  logic [STASH_W-1:0] plan_trace_stash, planned_trace_stash;
  logic plan_fresh, planned_fresh;

  always_comb begin
    plan_slot_write   = 1'b0;
    plan_slot         = 2'd0;
    plan_slot_entry   = '0;
    plan_map_write    = 1'b0;
    plan_map_word     = 2'd0;
    plan_log          = 1'b0;
    plan_log_mask     = 2'd0;
    plan_log_bits     = 2'd0;
    plan_stash_index  = loop_stash_index;
    plan_stash_fill   = 1'b0;
    plan_stash_free   = 1'b0;
    plan_stash_entry  = '0;
    plan_stash_bank   = 1'b0;
    plan_stash_bucket = '0;
    plan_stash_moves  = '0;
    plan_move_queue   = 1'b0;
    plan_flush        = 1'b0;
    plan_result       = 3'(RES_NOOP);
    plan_where        = '1;
    plan_entry        = '0;
    plan_evict        = 1'b0;
    plan_closed       = 1'b0;
    plan_cleared      = 2'd0;
    plan_tag_fail     = 1'b0;
    plan_trace_stash  = '0;
    plan_fresh        = 1'b0;

    if (loop_kind == K_LOOKUP) begin
      plan_result   = 3'(RES_MISS);
      plan_tag_fail = loop_match[0] || loop_match[1] || loop_match[2] || loop_match[3] ||
                      loop_stash_match != '0;
    end else if (loop_kind == K_INSERT || loop_kind == K_LEARN) begin
      plan_fresh      = 1'b1;
      plan_slot_write = 1'b1;
      if (pre_free_any) begin
        plan_result   = 3'(RES_INSERTED);
        plan_slot     = pre_free;
        plan_map_write = 1'b1;
      end else if (pre_stash_free_any && !pre_closed) begin
        plan_result       = 3'(RES_STASHED);
        plan_slot         = pre_victim;
        plan_stash_fill   = 1'b1;
        plan_stash_index  = pre_stash_free;
        plan_stash_entry  = loop_entry[pre_victim];
        plan_stash_bank   = pre_victim[1];
        plan_stash_bucket = pre_victim[1] ? loop_bucket1 : loop_bucket0;
        plan_stash_moves  = '0;
        plan_move_queue   = 1'b1;
        plan_trace_stash  = pre_stash_free;
      end else begin
        plan_result = 3'(RES_EVICTED);
        plan_slot   = pre_victim;
        plan_evict  = 1'b1;
        plan_closed = pre_closed;
      end
      plan_where = WHERE_W'(plan_slot);
    end else if (loop_kind == K_MOVE) begin
      plan_trace_stash = loop_stash_index;
      if (pre_move_live) begin
        plan_entry = moving_entry;
        if (pre_move_free_any) begin
          plan_result     = 3'(RES_MOVED);
          plan_slot       = {loop_target_bank, pre_move_free};
          plan_slot_write = 1'b1;
          plan_map_write  = 1'b1;
          plan_stash_free = 1'b1;
        end else if (pre_move_more) begin
          plan_result       = 3'(RES_MOVED);
          plan_slot         = {loop_target_bank, pre_move_victim};
          plan_slot_write   = 1'b1;
          plan_stash_fill   = 1'b1;
          plan_stash_entry  = loop_entry[{loop_target_bank, pre_move_victim}];
          plan_stash_bank   = loop_target_bank;
          plan_stash_bucket = loop_target_bank ? loop_bucket1 : loop_bucket0;
          plan_stash_moves  = pre_move_count;
          plan_move_queue   = 1'b1;
        end else begin
          plan_result     = 3'(RES_EVICTED);
          plan_evict      = 1'b1;
          plan_stash_free = 1'b1;
          plan_slot       = {loop_target_bank, pre_move_victim};
          plan_slot_write = !pre_move_evict_self;
          if (pre_move_evict_self)
            plan_entry = '0;
        end
        plan_slot_entry = moving_entry;
        if (plan_slot_write)
          plan_where = WHERE_W'(plan_slot);
      end
    end else if (loop_kind == K_SCRUB) begin
      if (pre_scrub_clear != 2'd0) begin
        plan_result    = 3'(RES_CLEARED);
        plan_cleared   = pre_scrub_clear;
        plan_map_write = 1'b1;
        plan_log       = 1'b1;
        plan_log_mask  = pre_scrub_clear;
        plan_log_bits  = 2'd0;
      end
    end else if (loop_kind == K_FLUSH) begin
      plan_result = 3'(RES_CLEARED);
      plan_flush  = 1'b1;
    end

    // every slot write is logged with its valid bit set
    if (plan_slot_write) begin
      plan_log      = 1'b1;
      plan_log_mask = plan_slot[0] ? 2'b10 : 2'b01;
      plan_log_bits = 2'b11;
    end

    // bucket word after the change
    if (loop_kind == K_SCRUB)
      plan_map_word = {pair_valid[1] && !pre_scrub_clear[1], pair_valid[0] && !pre_scrub_clear[0]};
    else
      plan_map_word = {plan_slot[0] ? 1'b1 : loop_valid[{plan_slot[1], 1'b1}],
                     plan_slot[0] ? loop_valid[{plan_slot[1], 1'b0}] : 1'b1};
  end


  always_ff @(posedge core_clk) begin
    planned_slot_write <= plan_slot_write;
    planned_slot <= plan_slot;
    planned_slot_entry <= plan_slot_entry;
    planned_map_write <= plan_map_write;
    planned_map_word <= plan_map_word;
    planned_log <= plan_log;
    planned_log_mask <= plan_log_mask;
    planned_log_bits <= plan_log_bits;
    planned_stash_index <= plan_stash_index;
    planned_stash_fill <= plan_stash_fill;
    planned_stash_free <= plan_stash_free;
    planned_stash_entry <= plan_stash_entry;
    planned_stash_bank <= plan_stash_bank;
    planned_stash_bucket <= plan_stash_bucket;
    planned_stash_moves <= plan_stash_moves;
    planned_move_queue <= plan_move_queue;
    planned_flush <= plan_flush;
    planned_result <= plan_result;
    planned_where <= plan_where;
    planned_entry <= plan_entry;
    planned_evict <= plan_evict;
    planned_closed <= plan_closed;
    planned_cleared <= plan_cleared;
    planned_tag_fail <= plan_tag_fail;
    planned_trace_stash <= plan_trace_stash;
    planned_fresh <= plan_fresh;
  end

  // the decision: the winner if a candidate passed, else the prepared change
  logic hit_now, hit_allowed;
  assign hit_allowed = loop_kind == K_LOOKUP || ((loop_kind == K_INSERT || loop_kind == K_LEARN) && !fresh_dirty);
  assign hit_now     = hit_allowed && hit;

  always_comb begin
    wb_slot_write   = hit_now ? hit_in_slot : planned_slot_write;
    wb_slot         = hit_now ? hit_slot : planned_slot;
    wb_slot_entry   = planned_fresh ? fresh_entry : planned_slot_entry;
    wb_map_write    = !hit_now && planned_map_write;
    wb_map_word     = planned_map_word;
    wb_log          = hit_now ? hit_in_slot : planned_log;
    wb_log_mask     = hit_now ? (hit_slot[0] ? 2'b10 : 2'b01) : planned_log_mask;
    wb_log_bits     = hit_now ? 2'b11 : planned_log_bits;
    wb_stash_index  = hit_now ? hit_stash : planned_stash_index;
    wb_stash_fill   = !hit_now && planned_stash_fill;
    wb_stash_free   = !hit_now && planned_stash_free;
    wb_stash_entry  = planned_stash_entry;
    wb_stash_bank   = planned_stash_bank;
    wb_stash_bucket = planned_stash_bucket;
    wb_stash_moves  = planned_stash_moves;
    wb_move_queue   = !hit_now && planned_move_queue;
    wb_flush        = planned_flush;
    wb_result       = hit_now ? 3'(RES_HIT) : planned_result;
    wb_where        = hit_now ? WHERE_W'(hit_where) : planned_where;
    wb_entry        = planned_fresh ? fresh_entry : planned_entry;
    wb_evict        = !hit_now && planned_evict;
    wb_cleared      = planned_cleared;
    wb_tag_fail     = !hit_now && planned_tag_fail;
    wb_trace_stash  = planned_trace_stash;
  end

  logic [BUCKET_W-1:0] wb_bucket;
  logic                wb_bank;
  assign wb_bank   = loop_kind == K_SCRUB ? loop_target_bank : wb_slot[1];
  assign wb_bucket = wb_bank ? loop_bucket1 : loop_bucket0;

  // stash fills, one-hot
  logic [STASH_DEPTH-1:0] wb_stash_write;

  always_comb
    for (int e = 0; e < STASH_DEPTH; e++)
      wb_stash_write[e] = wb_stash_fill && wb_stash_index == STASH_W'(e);

  // write-back registers, loaded in the cycle before the write-back
  logic                   commit_slot_write, commit_map_write, commit_stash_fill, commit_stash_free;
  logic                   commit_move_queue, commit_hit;
  logic                   commit_bank;
  logic [BUCKET_W-1:0]    commit_bucket;
  logic                   commit_slot;
  logic [ENTRY_W-1:0]     commit_plan_entry, commit_stash_entry;
  logic [UNITS-1:0]       commit_first;
  logic [1:0]             commit_map_word;
  logic [STASH_W-1:0]     commit_stash_index;
  logic [STASH_DEPTH-1:0] commit_stash_write;
  logic                   commit_stash_bank;
  logic [BUCKET_W-1:0]    commit_stash_bucket;
  logic [MOVES_W-1:0]     commit_stash_moves;
  logic [2:0]             commit_result;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [WHERE_W-1:0] commit_where;
  logic [ENTRY_W-1:0]     commit_trace_entry;
  logic [STASH_W-1:0]     commit_trace_stash;
  logic                   commit_closed;
  // verilator lint_on UNUSEDSIGNAL
  logic                   commit_evict, commit_tag_fail;
  logic [1:0]             commit_cleared;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      commit_log   <= 1'b0;
      commit_flush <= 1'b0;
    end else if (loop_decide) begin
      commit_log   <= wb_log;
      commit_flush <= wb_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (loop_decide) begin
      commit_slot_write   <= wb_slot_write;
      commit_map_write    <= wb_map_write;
      commit_stash_fill   <= wb_stash_fill;
      commit_stash_free   <= wb_stash_free;
      commit_move_queue   <= wb_move_queue;
      commit_hit          <= hit_now;
      commit_bank         <= wb_bank;
      commit_bucket       <= wb_bucket;
      commit_slot         <= wb_slot[0];
      commit_address      <= {wb_bank, wb_bucket};
      commit_mask         <= wb_log_mask;
      commit_bits         <= wb_log_bits;
      commit_order        <= order_count;
      commit_first        <= hit_now ? hit_first : '0;
      commit_plan_entry   <= wb_slot_entry;
      commit_map_word     <= wb_map_word;
      commit_stash_index  <= wb_stash_index;
      commit_stash_write  <= wb_stash_write;
      commit_stash_entry  <= wb_stash_entry;
      commit_stash_bank   <= wb_stash_bank;
      commit_stash_bucket <= wb_stash_bucket;
      commit_stash_moves  <= wb_stash_moves;
      commit_result       <= wb_result;
      commit_where        <= wb_where;
      commit_trace_entry  <= wb_entry;
      commit_trace_stash  <= wb_trace_stash;
      commit_evict        <= wb_evict;
      commit_closed       <= planned_closed;
      commit_cleared      <= wb_cleared;
      commit_tag_fail     <= wb_tag_fail;
    end
  end

  assign retire_flush = write_back && commit_flush;

  // slot entry: the winning slot's updated entry, else the prepared one
  logic [ENTRY_W-1:0] slot_entry;

  always_comb begin
    slot_entry = commit_hit ? '0 : commit_plan_entry;
    for (int c = 0; c < 4; c++)
      slot_entry = slot_entry | ({ENTRY_W{commit_first[c]}} & check_updated[c*ENTRY_W +: ENTRY_W]);
  end

  assign latest_next = write_back ? slot_entry : latest_entry;

  // scale key of the latest entry
  //
  // A merge in the write-back cycle needs the scales of the entry being written. The
  // window check leaves the key fields as they were, so each slot's key is registered
  // from its check's entry during the loop and the winner only selects it, which keeps
  // the wide slot entry select out of the scale registers.
  logic [SCALE_KEY_W-1:0] slot_key [4];
  logic [SCALE_KEY_W-1:0] commit_plan_key, written_key;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++)
      slot_key[c] <= scale_key(unit_entry[c]);
    if (loop_decide)
      commit_plan_key <= scale_key(wb_slot_entry);
  end

  always_comb begin
    written_key = commit_hit ? '0 : commit_plan_key;
    for (int c = 0; c < 4; c++)
      written_key = written_key | ({SCALE_KEY_W{commit_first[c]}} & slot_key[c]);
  end

  assign latest_key = write_back ? written_key : scale_key(latest_entry);

`ifdef ACKF_ASSERT
  always_ff @(posedge core_clk or posedge rst)
    if (!rst && write_back)
      assert (written_key == scale_key(slot_entry))
        else $error("flow engine: written scale key %h, the written entry has %h", written_key,
                    scale_key(slot_entry));
`endif

  always_ff @(posedge core_clk)
    latest_entry <= latest_next;

  // SRAM write and forwarding entry, one cycle after the write-back from the latest entry
  logic log_pending, write_pending;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      log_pending   <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      log_pending   <= write_back && commit_log;
      write_pending <= write_back && commit_slot_write;
    end
  end

  assign wq_push      = write_pending;
  assign wq_push_data = {commit_bank, commit_bucket, commit_slot, latest_entry};

  // valid-map write, one cycle later
  always_ff @(posedge core_clk or posedge rst) begin
    if (rst)
      map_write_enable <= 1'b0;
    else
      map_write_enable <= write_back && commit_map_write;
  end

  always_ff @(posedge core_clk) begin
    map_write_copy   <= generation;
    map_write_bank   <= commit_bank;
    map_write_bucket <= commit_bucket;
    map_write_word   <= commit_map_word;
  end

  // forwarding log
  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      order_count      <= '0;
      order_count_held <= '0;
      fb_inserted      <= '0;
      for (int p = 0; p < FB_DEPTH; p++) begin
        fb_live[p][0] <= 1'b0;
        fb_live[p][1] <= 1'b0;
      end
    end else begin
      order_count_held <= order_count;
      if (write_back && commit_log)
        order_count <= order_count + 1'b1;

      if (retire_flush) begin
        for (int p = 0; p < FB_DEPTH; p++) begin
          fb_live[p][0] <= 1'b0;
          fb_live[p][1] <= 1'b0;
        end
        fb_inserted <= order_count;
      end else if (log_pending) begin
        // retire older copies of the slots this entry changes
        for (int p = 0; p < FB_DEPTH; p++)
          if (fb_address[p] == commit_address)
            for (int s = 0; s < 2; s++)
              if (commit_mask[s])
                fb_live[p][s] <= 1'b0;
        fb_live[fb_inserted[FB_PTR_W-1:0]][0] <= commit_mask[0];
        fb_live[fb_inserted[FB_PTR_W-1:0]][1] <= commit_mask[1];
        fb_inserted <= fb_inserted + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (log_pending) begin
      fb_address[fb_inserted[FB_PTR_W-1:0]] <= commit_address;
      fb_bit[fb_inserted[FB_PTR_W-1:0]][0]  <= commit_bits[0];
      fb_bit[fb_inserted[FB_PTR_W-1:0]][1]  <= commit_bits[1];
      fb_data[fb_inserted[FB_PTR_W-1:0]]    <= latest_entry;
      fb_order[fb_inserted[FB_PTR_W-1:0]]   <= commit_order;
    end
  end

  // stash: a hit takes its own window check's updated entry, a fill the prepared victim
  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      for (int s = 0; s < STASH_DEPTH; s++) begin
        stash_valid[s]   <= 1'b0;
        stash_version[s] <= 2'd0;
      end
    end else if (retire_flush) begin
      for (int s = 0; s < STASH_DEPTH; s++)
        stash_valid[s] <= 1'b0;
    end else if (write_back) begin
      if (commit_stash_fill) begin
        stash_valid[commit_stash_index]   <= 1'b1;
        stash_version[commit_stash_index] <= stash_version[commit_stash_index] + 2'd1;
      end else if (commit_stash_free)
        stash_valid[commit_stash_index] <= 1'b0;
    end
  end

  always_comb
    for (int e = 0; e < STASH_DEPTH; e++)
      if (write_back && commit_first[4+e])
        stash_next[e] = check_updated[(4+e)*ENTRY_W +: ENTRY_W];
      else if (write_back && commit_stash_write[e])
        stash_next[e] = commit_stash_entry;
      else
        stash_next[e] = stash_data[e];

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < STASH_DEPTH; e++)
      stash_data[e] <= stash_next[e];
    // one enable per entry, so these stay flip-flops rather than a distributed RAM
    for (int e = 0; e < STASH_DEPTH; e++)
      if (write_back && commit_stash_write[e]) begin
        stash_bank[e]   <= commit_stash_bank;
        stash_bucket[e] <= commit_stash_bucket;
        stash_moves[e]  <= commit_stash_moves;
      end
  end

  assign mq_push      = write_back && commit_move_queue;
  assign mq_push_data = {commit_stash_index, stash_version[commit_stash_index] + 2'd1};

  // stash room: entries in use plus inserts granted and not yet written back
  //
  // Only an insert fills a free stash entry, and its write-back moves it from one count
  // to the other, so the sum only grows at a grant. The flag is registered with the
  // grant being taken counted in, and a freed entry shows a cycle late, which only
  // errs towards waiting.
  localparam int STASH_COUNT_W = $clog2(2*STASH_DEPTH + 2);
  logic [STASH_COUNT_W-1:0] stash_used, inserts_ahead;

  always_comb begin
    stash_used = '0;
    for (int s = 0; s < STASH_DEPTH; s++)
      stash_used = stash_used + STASH_COUNT_W'(stash_valid[s]);
  end

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      inserts_ahead <= '0;
      stash_room    <= 1'b1;
    end else begin
      inserts_ahead <= inserts_ahead + STASH_COUNT_W'(take_insert && !take_again) -
                       STASH_COUNT_W'(write_back && (loop_kind == K_INSERT || loop_kind == K_LEARN));
      stash_room    <= stash_used + inserts_ahead + STASH_COUNT_W'(take_insert && !take_again) <
                       STASH_COUNT_W'(STASH_DEPTH);
    end
  end

  // generation flip and background clear
  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      generation   <= 1'b0;
      ready_state  <= 1'b0;
      init_started <= 1'b0;
    end else begin
      if (retire_flush)
        generation <= !generation;
      if (!init_started)
        init_started <= 1'b1;
      else if (map_clearing == 2'b00 && map_clear_start == 2'b00)
        ready_state <= 1'b1;
    end
  end

  assign ready_next = ready_state || init_started && map_clearing == 2'b00 && map_clear_start == 2'b00;

  always_comb begin
    map_clear_start = 2'b00;
    if (!rst && !init_started)
      map_clear_start = 2'b11;
    else if (retire_flush)
      map_clear_start = generation ? 2'b10 : 2'b01;
  end

  // -------------------------------------------------------------------------
  // credits and read accounting
  //
  // Per-operation flags are cleared at the grant, in the same cycle the operation
  // becomes visible to the merge head, so a reused id never shows stale state.
  logic [5:0]      reads_outstanding;
  logic [OPS-1:0]  s4_finished;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      unmerged        <= '0;
      merge_id        <= '0;
      address_written <= '0;
      s4_finished     <= '0;
      reads_outstanding <= '0;
      for (int i = 0; i < OPS; i++) begin
        needed[i]   <= '0;
        received[i] <= '0;
      end
    end else begin
      unmerged  <= unmerged + (ID_W+1)'(take_any) - (ID_W+1)'(merge_fire);
      if (merge_fire)
        merge_id <= merge_id + 1'b1;
      reads_outstanding <= reads_outstanding + 6'(s4_read_fire) - 6'(response_ok);

      if (s3c_valid) begin
        address_written[s3c_id] <= 1'b1;
        needed[s3c_id] <= 3'(s3c_bits[0]) + 3'(s3c_bits[1]) + 3'(s3c_bits[2]) + 3'(s3c_bits[3]);
      end
      if (s4q_pop)
        s4_finished[s4_id] <= 1'b1;
      if (response_ok)
        received[response_id] <= received[response_id] + 3'd1;
      if (take_any) begin
        address_written[alloc_id] <= 1'b0;
        s4_finished[alloc_id]     <= 1'b0;
        received[alloc_id]        <= '0;
      end
    end
  end

  assign head_reads_in = s4_finished[merge_id] && received[merge_id] == needed[merge_id];

  // -------------------------------------------------------------------------
  // S9: verdicts, misses to the cookie verifier, inserts
  //
  // A valid cookie passes when its check ends, and its insert is pending from then
  // until its write-back, however long it waits for a stash entry. A miss whose bucket
  // and tag match a pending insert was too early to see it, so unless its own cookie
  // passes it gives no verdict yet and goes through the insert queue again, behind
  // that insert, as a re-lookup. A re-lookup that misses is not deferred again.
  logic               s9_valid, s9_hit, s9_tag_fail, s9_again;
  logic [2:0]         s9_kind;
  logic [2:0]         s9_port;
  logic [REQ_W-1:0]   s9_request;
  logic [BUCKET_W-1:0] s9_bucket0;
  logic [TAG_W-1:0]   s9_tag;
  logic [1:0]         s9_epoch;

  // The miss flag is a register of its own, because it enables the slot's wide
  // registers one level down.
  logic s9_pass_hit, s9_miss;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      s9_valid <= 1'b0;
      s9_miss  <= 1'b0;
    end else begin
      s9_valid <= write_back;
      s9_miss  <= write_back && loop_kind == K_LOOKUP && !commit_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    s9_hit      <= commit_hit;
    s9_tag_fail <= commit_tag_fail;
    s9_again    <= loop_record[OR_AGAIN];
    s9_kind     <= loop_kind;
    s9_port     <= loop_record[OR_PORT +: 3];
    s9_request  <= loop_record[OR_REQ +: REQ_W];
    s9_bucket0  <= loop_bucket0;
    s9_tag      <= loop_full_tag;
    s9_epoch    <= loop_epoch;
  end

  assign s9_pass_hit = s9_valid && s9_kind == K_LOOKUP && s9_hit;

  // sender's 4-tuple from the canonical key
  logic [KEY_W-1:0] s9_key;
  logic             s9_dir;
  assign s9_key = s9_request[RQ_KEY +: KEY_W];
  assign s9_dir = s9_request[RQ_DIR];

  logic       verify_valid, verify_pass;
  logic [3:0] verify_cws;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] verify_handle;
  // verilator lint_on UNUSEDSIGNAL

  cookie_verifier #(.CTX_W(8)) verifier (
    .clk(core_clk), .rst(rst), .in_valid(s9_miss),
    .src_ip(s9_dir ? s9_key[63:32] : s9_key[95:64]),
    .dst_ip(s9_dir ? s9_key[95:64] : s9_key[63:32]),
    .src_port(s9_dir ? s9_key[15:0] : s9_key[31:16]),
    .dst_port(s9_dir ? s9_key[31:16] : s9_key[15:0]),
    .ack(s9_request[RQ_ACK +: 32]), .in_ctx(s9_request[RQ_HANDLE +: HANDLE_W]),
    .secret_cur(secret_cur), .secret_prev(secret_prev), .slot_cur(slot_cur),
    .slot_prev(slot_prev), .cur_valid(cur_valid), .prev_valid(prev_valid),
    .out_valid(verify_valid), .out_pass(verify_pass), .out_cws(verify_cws),
    .out_ctx(verify_handle));

  // misses waiting for their cookie result
  // {bucket, tag, tag found but window failed, port, request}
  localparam int MISS_W = BUCKET_W + TAG_W + 1 + 3 + REQ_W;
  localparam int MISS_TAG_FAIL = 3 + REQ_W;
  localparam int MISS_TAG      = MISS_TAG_FAIL + 1;
  localparam int MISS_BUCKET   = MISS_TAG + TAG_W;
  logic [MISS_W-1:0] miss_head;
  // verilator lint_off UNUSEDSIGNAL
  logic              miss_empty, miss_full;
  logic [2:0]        miss_count;
  // verilator lint_on UNUSEDSIGNAL

  flow_fifo #(.WIDTH(MISS_W), .DEPTH(4)) miss_queue (
    .clk(core_clk), .rst(rst), .push(s9_miss),
    .push_data({s9_bucket0, s9_tag, s9_tag_fail, s9_port, s9_request}),
    .pop(verify_valid), .head(miss_head), .empty(miss_empty), .full(miss_full),
    .count(miss_count));

  // pending inserts, in insert-queue order
  // An insert joins a cycle after its cookie result, which keeps the result off the
  // entries' enables, and leaves at its write-back. There are at most sixteen in the
  // queue and four granted, because an insert is granted only with a stash entry free
  // for it. Its grant comes at least two cycles after the result, so it never leaves
  // before it joins.
  localparam int PEND_DEPTH = RESERVE + STASH_DEPTH;
  localparam int PEND_W     = $clog2(PEND_DEPTH);

  logic [PEND_DEPTH-1:0] pend_valid, pend_waiting;
  logic [BUCKET_W-1:0]   pend_bucket [PEND_DEPTH];
  logic [TAG_W-1:0]      pend_tag    [PEND_DEPTH];
  logic [PEND_W-1:0]     pend_in, pend_out, pend_grant;
  logic                  pend_push, pend_join, pend_pop;
  logic [BUCKET_W-1:0]   join_bucket;
  logic [TAG_W-1:0]      join_tag;
  logic [3:0]            result_cws;

  assign pend_pop   = write_back && (loop_kind == K_INSERT || loop_kind == K_LEARN);
  assign result_cws = verify_pass ? verify_cws : 4'd14;

  always_ff @(posedge core_clk) begin
    join_bucket <= miss_head[MISS_BUCKET +: BUCKET_W];
    join_tag    <= miss_head[MISS_TAG +: TAG_W];
    if (pend_join) begin
      pend_bucket[pend_in] <= join_bucket;
      pend_tag[pend_in]    <= join_tag;
    end
  end

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      pend_join  <= 1'b0;
      pend_valid   <= '0;
      pend_waiting <= '0;
      pend_in      <= '0;
      pend_out     <= '0;
      pend_grant   <= '0;
    end else begin
      pend_join <= pend_push;
      if (take_insert && !take_again) begin
        pend_waiting[pend_grant] <= 1'b0;
        pend_grant <= pend_grant == PEND_W'(PEND_DEPTH - 1) ? '0 : pend_grant + 1'b1;
      end
      if (pend_join) begin
        pend_valid[pend_in]   <= 1'b1;
        pend_waiting[pend_in] <= 1'b1;
        pend_in <= pend_in == PEND_W'(PEND_DEPTH - 1) ? '0 : pend_in + 1'b1;
      end
      if (pend_pop) begin
        pend_valid[pend_out] <= 1'b0;
        pend_out <= pend_out == PEND_W'(PEND_DEPTH - 1) ? '0 : pend_out + 1'b1;
      end
    end

  // entry of each pending insert
  // The entry is built from the cookie result, as the insert used to build it at S8,
  // and written three cycles later. The pending checks below update it, and the insert
  // writes it. There are two copies in distributed RAM, one beside the pending check
  // and one beside the loop for the insert. A check's write that meets a fill goes a
  // cycle later, which is still before the next check or the insert reads the entry.
  logic [ENTRY_W-1:0] result_entry;
  logic [REQ_W-1:0]   result_request;
  logic [TAG_W-1:0]   result_tag;
  logic [3:0]         result_scale_cws, result_scale_x, result_scale_y;
  logic [2:0]         fill_due;
  logic [PEND_W-1:0]  fill_index, fill_index_late;
  logic               pend_check_write, pend_write_held;
  logic [PEND_W-1:0]  pend_write_index, held_write_index;
  logic [ENTRY_W-1:0] pend_check_updated, held_write_data;
  logic               pend_write;
  logic [PEND_W-1:0]  pend_store_index;
  logic [ENTRY_W-1:0] pend_store_data;

  // the cookie result's segment and scales, registered away from the verifier
  // The scales are formed from the verifier's registered outputs in the cycle of the
  // result, so the builder's first stage starts from registers at its shifts.
  logic [3:0] result_next_x, result_next_y;

  window_scales result_scales (
    .cws(result_cws), .client_side(1'b1), .dir(1'b1), .server_wscale,
    .scale_x(result_next_x), .scale_y(result_next_y));

  always_ff @(posedge core_clk) begin
    result_request   <= miss_head[REQ_W-1:0];
    result_tag       <= miss_head[MISS_TAG +: TAG_W];
    result_scale_cws <= result_cws;
    result_scale_x   <= result_next_x;
    result_scale_y   <= result_next_y;
  end

  window_fresh result_fresh (
    .clk(core_clk), .dir(result_request[RQ_DIR]),
    .seq(result_request[RQ_SEQ +: 32]), .ack(result_request[RQ_ACK +: 32]),
    .len(result_request[RQ_LEN +: 16]), .win(result_request[RQ_WIN +: 16]),
    .flags(result_request[RQ_FLAGS +: 8]), .scale_x(result_scale_x),
    .scale_y(result_scale_y), .epoch(aging_epoch), .tag(result_tag),
    .cookie_cws(result_scale_cws), .fresh(result_entry));

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      fill_due        <= '0;
      pend_write_held <= 1'b0;
    end else begin
      fill_due        <= {fill_due[1:0], pend_push};
      pend_write_held <= fill_due[2] && pend_check_write;
    end

  always_ff @(posedge core_clk) begin
    if (pend_join)
      fill_index <= pend_in;
    fill_index_late <= fill_index;
    if (pend_check_write) begin
      held_write_index <= pend_write_index;
      held_write_data  <= pend_check_updated;
    end
  end

  always_comb begin
    pend_write       = fill_due[2] || pend_check_write || pend_write_held;
    pend_store_index = fill_due[2] ? fill_index_late : pend_write_held ? held_write_index : pend_write_index;
    pend_store_data  = fill_due[2] ? result_entry : pend_write_held ? held_write_data : pend_check_updated;
  end

  // entries that a pending check changed
  logic [PEND_DEPTH-1:0] pend_dirty;

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      pend_dirty <= '0;
    else begin
      if (pend_join)
        pend_dirty[pend_in] <= 1'b0;
      if (pend_check_write)
        pend_dirty[pend_write_index] <= 1'b1;
    end

  (* ram_style = "distributed" *) logic [ENTRY_W-1:0] pend_check_data  [PEND_DEPTH];
  (* ram_style = "distributed" *) logic [ENTRY_W-1:0] pend_insert_data [PEND_DEPTH];
  logic [ENTRY_W-1:0] pend_check_read;
  logic [PEND_W-1:0]  pend_check_index;

  assign pend_check_read = pend_check_data[pend_check_index];

  always_ff @(posedge core_clk) begin
    if (pend_write) begin
      pend_check_data[pend_store_index]  <= pend_store_data;
      pend_insert_data[pend_store_index] <= pend_store_data;
    end
    pend_oldest  <= pend_insert_data[pend_out];
    oldest_dirty <= pend_dirty[pend_out];
  end

  // deferral check, two cycles behind the miss's write-back
  // The miss is compared with the inserts pending in the cycle after its write-back.
  // An insert that writes back later is four cycles behind it, so it is still there,
  // and one that became pending after the miss only costs a miss that did not need it.
  // When every matching insert has already been taken at S1, the miss has nothing to
  // wait for. It goes round again at once from the re-lookup slot, without waiting for
  // its cookie result, because by then it has little age left, and the cookie result
  // is ignored. Two such misses are held at a time, and a third goes the long way.
  // When a matching insert has not been taken at S1, the miss is checked against the
  // entry of the newest such insert instead (pending check, below). That entry was built
  // from the flow's latest segment with a valid cookie, such as a first data segment that
  // beat the handshake ACK's cookie result, which the answer may already acknowledge.
  logic [PEND_DEPTH-1:0] pend_match, pend_untaken, pend_untaken_early, pend_early;
  logic                  check_valid, check_again, check_slot;
  logic [2:0]            defer_head;
  logic                  defer_early, check_pending, check_defer;
  logic                  defer_push, defer_early_late, defer_pending_late, defer_late;
  logic [PEND_W-1:0]     match_index;
  logic                  match_any, match_untaken;
  // verilator lint_off UNUSEDSIGNAL
  logic                  defer_empty, defer_full;
  logic [2:0]            defer_count;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= s9_miss;

  logic [PEND_DEPTH-1:0] pend_hit;

  always_comb
    for (int e = 0; e < PEND_DEPTH; e++)
      pend_hit[e] = pend_valid[e] && pend_bucket[e] == s9_bucket0 && pend_tag[e] == s9_tag;

  always_ff @(posedge core_clk) begin
    check_again        <= s9_again;
    pend_match         <= pend_hit;
    pend_untaken       <= pend_hit & pend_waiting;
    pend_untaken_early <= pend_hit & pend_waiting & pend_early;
  end

  // places below the next join, where the newest pending insert sits unless the ring
  // has just wrapped
  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      pend_early <= '0;
    else if (pend_join) begin
      if (pend_in == PEND_W'(PEND_DEPTH - 1))
        pend_early <= '0;
      else
        pend_early[pend_in] <= 1'b1;
    end

  // The match vectors are reduced pairwise, so each bit has one load: any match, any
  // match that S1 has not taken, and the highest untaken index below the next join,
  // else the highest untaken index, which is the newest untaken insert.
  localparam int LEAVES = 32;

  always_comb begin
    logic [LEAVES-1:0] any, untaken, early;
    logic [PEND_W-1:0] index [LEAVES];
    logic [PEND_W-1:0] early_index [LEAVES];

    any     = '0;
    untaken = '0;
    early   = '0;
    for (int e = 0; e < LEAVES; e++) begin
      index[e]       = '0;
      early_index[e] = '0;
    end
    for (int e = 0; e < PEND_DEPTH; e++) begin
      any[e]         = pend_match[e];
      untaken[e]     = pend_untaken[e];
      early[e]       = pend_untaken_early[e];
      index[e]       = PEND_W'(e);
      early_index[e] = PEND_W'(e);
    end
    for (int width = LEAVES / 2; width >= 1; width = width / 2)
      for (int n = 0; n < width; n++) begin
        index[n]       = untaken[2*n+1] ? index[2*n+1] : index[2*n];
        early_index[n] = early[2*n+1] ? early_index[2*n+1] : early_index[2*n];
        untaken[n]     = untaken[2*n] || untaken[2*n+1];
        early[n]       = early[2*n] || early[2*n+1];
        any[n]         = any[2*n] || any[2*n+1];
      end
    match_any     = any[0];
    match_untaken = untaken[0];
    match_index   = early[0] ? early_index[0] : index[0];
  end

  assign defer_early   = check_valid && check_slot && !check_again && match_any && !match_untaken;
  assign check_pending = check_valid && !check_again && match_untaken;
  assign check_defer   = match_any && !check_again && !defer_early && !check_pending;

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      defer_push <= 1'b0;
    else
      defer_push <= check_valid;

  always_ff @(posedge core_clk) begin
    defer_early_late   <= defer_early;
    defer_pending_late <= check_pending;
    defer_late         <= check_defer;
  end

  flow_fifo #(.WIDTH(3), .DEPTH(4)) defer_queue (
    .clk(core_clk), .rst(rst), .push(defer_push),
    .push_data({defer_pending_late, defer_early_late, defer_late}),
    .pop(verify_valid), .head(defer_head), .empty(defer_empty), .full(defer_full),
    .count(defer_count));

  // pending check
  // A miss whose matching insert is still waiting at S1 came too early to see the
  // entry that insert holds, so it is window-checked against that entry here, as the
  // loop checks a slot. A pass gives the verdict at once and updates the entry, and the
  // cookie result is ignored. A fail leaves an ordinary miss. The segment is taken at
  // S9 and the entry's scales are read in the cycle after the deferral check, so the
  // bounds are formed for one scale pair a cycle later. The entry's fields are read two
  // cycles after that and written two cycles later, and misses come four cycles apart,
  // so each check reads the fields that the previous one wrote. The insert's grant
  // comes at S1 no earlier than the miss's S9, and its merge at least eight cycles
  // after that, so every check of its entry is written before the insert reads it.
  localparam logic [31:0] GRANULE = 32'd1 << GRANULE_SHIFT;

  logic [RQ_DIR:0]     pend_check_request;
  logic [2:0]          pend_check_port;
  logic [HANDLE_W-1:0] pend_check_handle;
  logic [1:0]          pend_check_epoch;
  logic [4:0]          pend_check_stage;
  logic [31:0]         pend_check_end, pend_check_ack_up;

  always_ff @(posedge core_clk)
    if (s9_miss) begin
      pend_check_request <= s9_request[RQ_DIR:0];
      pend_check_port    <= s9_port;
      pend_check_handle  <= s9_request[RQ_HANDLE +: HANDLE_W];
      pend_check_epoch   <= s9_epoch;
    end

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      pend_check_stage <= '0;
    else
      pend_check_stage <= {pend_check_stage[3:0], check_pending};

  always_ff @(posedge core_clk) begin
    if (check_pending)
      pend_check_index <= match_index;
    pend_check_end    <= pend_check_request[RQ_SEQ +: 32] + {16'd0, pend_check_request[RQ_LEN +: 16]} +
                         {31'd0, pend_check_request[RQ_FLAGS + TCP_FIN]};
    pend_check_ack_up <= pend_check_request[RQ_ACK +: 32] + (GRANULE - 32'd1);
  end

  // segment terms, held from the scale read to the write
  logic [3:0]          pend_scale_x, pend_scale_y, pend_next_x, pend_next_y;
  logic [31:0]         pend_ack, pend_end, pend_ack_up;
  logic [15:0]         pend_win;
  logic [FIELD_W-1:0]  pend_seq_top, pend_ack_top, pend_end_up;
  logic                pend_seq_aligned, pend_ack_aligned, pend_ack_flag, pend_dir;
  logic [2:0]          pend_verdict_port;
  logic [HANDLE_W-1:0] pend_verdict_handle;
  logic [1:0]          pend_epoch;

  window_scales pend_scales (
    .cws(pend_check_read[EN_CWS +: 4]), .client_side(pend_check_read[EN_CSIDE]),
    .dir(pend_check_request[RQ_DIR]), .server_wscale, .scale_x(pend_next_x), .scale_y(pend_next_y));

  always_ff @(posedge core_clk)
    if (pend_check_stage[0]) begin
      pend_scale_x        <= pend_next_x;
      pend_scale_y        <= pend_next_y;
      pend_ack            <= pend_check_request[RQ_ACK +: 32];
      pend_end            <= pend_check_end;
      pend_ack_up         <= pend_check_ack_up;
      pend_win            <= pend_check_request[RQ_WIN +: 16];
      pend_end_up         <= pend_check_end[31:GRANULE_SHIFT] +
                             FIELD_W'(pend_check_end[GRANULE_SHIFT-1:0] != '0);
      pend_seq_top        <= pend_check_request[RQ_SEQ + GRANULE_SHIFT +: FIELD_W];
      pend_ack_top        <= pend_check_request[RQ_ACK + GRANULE_SHIFT +: FIELD_W];
      pend_seq_aligned    <= pend_check_request[RQ_SEQ +: GRANULE_SHIFT] == '0;
      pend_ack_aligned    <= pend_check_request[RQ_ACK +: GRANULE_SHIFT] == '0;
      pend_ack_flag       <= pend_check_request[RQ_FLAGS + TCP_ACK];
      pend_dir            <= pend_check_request[RQ_DIR];
      pend_verdict_port   <= pend_check_port;
      pend_verdict_handle <= pend_check_handle;
      pend_epoch          <= pend_check_epoch;
      pend_write_index    <= pend_check_index;
    end

  // bounds for the entry's scales
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]        ack_floor_sum, end_floor_sum, advance_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [FIELD_W-1:0] pend_ack_floor, pend_end_floor, pend_advance;

  assign ack_floor_sum = pend_ack + 2 * GRANULE + ({16'd0, 16'hFFFF} << pend_scale_x);
  assign end_floor_sum = pend_end + 2 * GRANULE + ({16'd0, 16'hFFFF} << pend_scale_y);
  assign advance_sum   = pend_ack_up + ({16'd0, pend_win} << pend_scale_x);

  always_ff @(posedge core_clk) begin
    pend_ack_floor <= ack_floor_sum[31:GRANULE_SHIFT];
    pend_end_floor <= end_floor_sum[31:GRANULE_SHIFT];
    pend_advance   <= advance_sum[31:GRANULE_SHIFT];
  end

  logic pend_check_pass;

  window_core #(.SCALES(1)) pend_window (
    .clk(core_clk), .entry(pend_check_read), .dir(pend_dir), .scale_x(4'd0), .scale_y(4'd0),
    .epoch(pend_epoch), .ack_floor(pend_ack_floor), .advance(pend_advance),
    .end_floor(pend_end_floor), .seq_top(pend_seq_top), .ack_top(pend_ack_top),
    .end_up(pend_end_up), .seq_aligned(pend_seq_aligned), .ack_aligned(pend_ack_aligned),
    .ack_flag(pend_ack_flag), .pass(pend_check_pass), .updated(pend_check_updated));

  logic pend_check_done;

  assign pend_check_done  = pend_check_stage[4];
  assign pend_check_write = pend_check_done && pend_check_pass;

  // results in miss order, for the cookie results
  logic pend_result_head;
  // verilator lint_off UNUSEDSIGNAL
  logic       pend_result_empty, pend_result_full;
  logic [2:0] pend_result_count;
  // verilator lint_on UNUSEDSIGNAL

  flow_fifo #(.WIDTH(1), .DEPTH(4)) pend_results (
    .clk(core_clk), .rst(rst), .push(pend_check_done), .push_data(pend_check_pass),
    .pop(verify_valid && defer_head[2]), .head(pend_result_head), .empty(pend_result_empty),
    .full(pend_result_full), .count(pend_result_count));

  // re-lookup slot
  // Two entries in order, the older one at the head (again_slot). A miss is loaded at
  // S9 whenever there is room and kept only if the check above sends it round early.
  // Each age flag is formed a cycle ahead from its entry, so it is not used in the first
  // cycle the entry is held. An entry taken in a cycle makes room for the miss of that
  // cycle. The take and the miss flag are registers, which keeps the enables of the wide
  // registers one level deep. When the head is taken or empty, the second entry moves
  // up, so one that is kept, or left behind a discard, moves up a cycle later.
  logic [SLOT_BORN+CYCLE_W-1:0] again_next;
  logic [1:0] slot_valid, slot_new;
  logic       slot_young;
  logic       slot_free, slot_load_second, slot_leave, slot_shift, check_second;

  assign again_next = {CYCLE_W'(cycle_count - CYCLE_W'(TIME_W'(now - s9_request[RQ_TIME +: TIME_W]))), s9_port,
                       s9_request};
  assign slot_free        = !slot_valid[1] || take_slot;
  assign slot_load_second = slot_valid[0] && !(take_slot && !slot_valid[1]);
  assign slot_leave       = take_slot || slot_stale;
  assign slot_shift       = (take_slot || !slot_valid[0]) && slot_valid[1];

  always_ff @(posedge core_clk) begin
    if (slot_shift)
      again_slot <= again_second;
    else if (s9_miss && slot_free && !slot_load_second)
      again_slot <= again_next;
    if (s9_miss && slot_free && slot_load_second)
      again_second <= again_next;
  end

  always_ff @(posedge core_clk or posedge rst)
    if (rst) begin
      check_slot   <= 1'b0;
      check_second <= 1'b0;
      slot_valid   <= '0;
      slot_new     <= '0;
      slot_young   <= 1'b0;
    end else begin
      check_slot   <= s9_miss && slot_free;
      check_second <= slot_load_second;
      if (slot_shift) begin
        slot_valid[0] <= 1'b1;
        slot_new[0]   <= slot_new[1];
        slot_young    <= CYCLE_W'(cycle_count - again_second[SLOT_BORN +: CYCLE_W]) < CYCLE_W'(LOOKUP_DISCARD_AGE);
      end else begin
        if (defer_early && !check_second)
          slot_valid[0] <= 1'b1;
        else if (slot_leave)
          slot_valid[0] <= 1'b0;
        slot_new[0]   <= defer_early && !check_second;
        slot_young    <= CYCLE_W'(cycle_count - again_slot[SLOT_BORN +: CYCLE_W]) < CYCLE_W'(LOOKUP_DISCARD_AGE);
      end
      if (defer_early && check_second)
        slot_valid[1] <= 1'b1;
      else if (slot_shift)
        slot_valid[1] <= 1'b0;
      slot_new[1]   <= defer_early && check_second;
    end

  assign slot_ready = slot_valid[0] && slot_young && !slot_new[0] && !take_slot;
  assign slot_stale = slot_valid[0] && !slot_young && !slot_new[0] && !take_any && !again_stale;

  // cookie results
  // A miss sent round from the slot or passed on a pending entry ignores its result.
  logic verify_insert, verify_learn, verify_again, verify_drop, verify_verdict, verify_ignored;
  assign verify_ignored = defer_head[1] || (defer_head[2] && pend_result_head);
  assign verify_insert  = verify_valid && !verify_ignored && verify_pass;
  assign verify_learn   = verify_valid && !verify_ignored && !verify_pass && learn_active;
  assign verify_again   = verify_valid && !verify_ignored && !verify_pass && !learn_active && defer_head[0];
  assign verify_drop    = verify_valid && !verify_ignored && !verify_pass && !learn_active && !defer_head[0];
  assign verify_verdict = verify_insert || verify_learn || verify_drop;

  assign pend_push    = verify_insert || verify_learn;
  assign iq_push      = verify_insert || verify_learn || verify_again;
  // The request's age is exact here, because every lookup reaches its cookie result
  // within its verdict deadline.
  logic [TIME_W-1:0] verify_age;

  assign verify_age   = now - miss_head[RQ_TIME +: TIME_W];
  assign iq_push_data = {CYCLE_W'(cycle_count - CYCLE_W'(verify_age)), miss_head[REQ_W +: 3], miss_head[REQ_W-1:0],
                         result_cws, verify_learn, verify_again};

  // hit verdicts wait here while a cookie result holds the bus
  logic       vq_empty;
  logic [10:0] vq_head;
  // verilator lint_off UNUSEDSIGNAL
  logic       vq_full;
  logic [2:0] vq_count;
  // verilator lint_on UNUSEDSIGNAL
  logic       vq_pop;

  assign vq_pop = !vq_empty && !verify_verdict;

  flow_fifo #(.WIDTH(11), .DEPTH(4)) verdict_queue (
    .clk(core_clk), .rst(rst), .push(s9_pass_hit),
    .push_data({s9_port, s9_request[RQ_HANDLE +: HANDLE_W]}), .pop(vq_pop),
    .head(vq_head), .empty(vq_empty), .full(vq_full), .count(vq_count));

  // a pass on a pending entry waits behind both
  logic        pend_verdict, pend_verdict_pop;
  logic [10:0] pend_verdict_id;

  assign pend_verdict_pop = pend_verdict && vq_empty && !verify_verdict;

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      pend_verdict <= 1'b0;
    else if (pend_check_write)
      pend_verdict <= 1'b1;
    else if (pend_verdict_pop)
      pend_verdict <= 1'b0;

  always_ff @(posedge core_clk)
    if (pend_check_write)
      pend_verdict_id <= {pend_verdict_port, pend_verdict_handle};

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst)
      verdict_valid <= 1'b0;
    else
      verdict_valid <= verify_verdict || !vq_empty || pend_verdict;
  end

  always_ff @(posedge core_clk) begin
    if (verify_verdict) begin
      verdict_port   <= miss_head[REQ_W +: 3];
      verdict_handle <= miss_head[RQ_HANDLE +: HANDLE_W];
      verdict_pass   <= !verify_drop;
      verdict_window <= verify_drop && miss_head[MISS_TAG_FAIL];
    end else begin
      verdict_port   <= vq_empty ? pend_verdict_id[10:8] : vq_head[10:8];
      verdict_handle <= vq_empty ? pend_verdict_id[7:0] : vq_head[7:0];
      verdict_pass   <= 1'b1;
      verdict_window <= 1'b0;
    end
  end

  // insert-queue reservations
  always_ff @(posedge core_clk or posedge rst) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= reserved + RES_W'(take_lookup) - RES_W'(s9_pass_hit) - RES_W'(verify_drop)
                  - RES_W'(take_insert && !take_again) - RES_W'(again_stale) - RES_W'(slot_stale)
                  - RES_W'(pend_check_write);
  end

  // -------------------------------------------------------------------------
  // flush requests
  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      flush_pending <= 1'b0;
      flush_in_pipe <= 1'b0;
    end else begin
      if (flush_req && !flush_busy)
        flush_pending <= 1'b1;
      if (take_flush) begin
        flush_pending <= 1'b0;
        flush_in_pipe <= 1'b1;
      end
      if (retire_flush)
        flush_in_pipe <= 1'b0;
    end
  end

  assign flush_busy = flush_pending || flush_in_pipe || map_clearing != 2'b00 || !ready_state;

  // -------------------------------------------------------------------------
  // aging epoch and scrub pacing
  //
  // Each millisecond adds 2^18 (the bucket count of both banks) to an accumulator
  // that pays out one scrub per epoch_period_ms, so one sweep takes one epoch. The
  // epoch steps on its period whatever the loop is doing, and each operation works
  // with the copy it took at its merge.
  // Below about 4 ms per epoch the accumulator gains more than one payment per cycle
  // can take out, so it saturates instead of wrapping and dropping the owed scrubs.
  localparam logic [20:0] CREDIT_PER_MS = 21'(1 << (BUCKET_W + 1));

  localparam int MS_W = $clog2(CYCLES_PER_MS);

  logic [MS_W-1:0] ms_cycles;
  logic        ms_last;
  logic [15:0] ms_count;
  logic [20:0] scrub_credit;
  logic        ms_tick, aging_on, credit_full;

  // ms_last is registered so the millisecond compare stays out of the credit enables
  assign aging_on   = epoch_period_ms != 16'd0;
  assign ms_tick    = epoch_run && ms_last;
  assign credit_pay  = aging_on && !ms_tick && scrub_credit >= 21'(epoch_period_ms);
  assign credit_full = scrub_credit > ~CREDIT_PER_MS;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      ms_cycles     <= '0;
      ms_last       <= 1'b0;
      ms_count      <= '0;
      aging_epoch   <= '0;
      scrub_credit  <= '0;
      scrub_owed    <= '0;
      scrub_pointer <= '0;
    end else begin
      if (epoch_run) begin
        ms_cycles <= ms_tick ? '0 : ms_cycles + 1'b1;
        ms_last   <= !ms_last && ms_cycles == MS_W'(CYCLES_PER_MS - 2);
      end
      if (ms_tick && aging_on) begin
        if (ms_count + 16'd1 >= epoch_period_ms) begin
          ms_count    <= '0;
          aging_epoch <= aging_epoch + 2'd1;
        end else
          ms_count <= ms_count + 16'd1;
      end

      if (ms_tick && aging_on)
        scrub_credit <= credit_full ? '1 : scrub_credit + CREDIT_PER_MS;
      else if (credit_pay)
        scrub_credit <= scrub_credit - 21'(epoch_period_ms);
      if (credit_pay && scrub_owed != '1 && !take_scrub)
        scrub_owed <= scrub_owed + 10'd1;
      else if (take_scrub && !credit_pay)
        scrub_owed <= scrub_owed - 10'd1;
      if (take_scrub)
        scrub_pointer <= scrub_pointer + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // engine counters
  logic scrub_second;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst) begin
      engine_event <= '0;
      scrub_second <= 1'b0;
    end else begin
      engine_event <= '0;
      if (write_back) begin
        engine_event[0]  <= loop_kind == K_LOOKUP;
        engine_event[1]  <= commit_result == 3'(RES_HIT);
        engine_event[2]  <= loop_kind == K_LOOKUP && commit_result == 3'(RES_MISS);
        engine_event[5]  <= (loop_kind == K_INSERT || loop_kind == K_LEARN) && commit_result != 3'(RES_HIT);
        engine_event[6]  <= loop_kind == K_MOVE && commit_result == 3'(RES_MOVED);
        engine_event[7]  <= commit_evict;
        engine_event[8]  <= commit_cleared != 2'd0;
        engine_event[9]  <= commit_flush;
        engine_event[10] <= loop_kind == K_LEARN && commit_result != 3'(RES_HIT);
        engine_event[11] <= loop_kind == K_LOOKUP && commit_tag_fail;
      end
      engine_event[12] <= discard_event;
      if (scrub_second)
        engine_event[8] <= 1'b1;
      scrub_second <= write_back && commit_cleared == 2'b11;
      engine_event[3] <= verify_valid && verify_pass;
      engine_event[4] <= verify_valid && !verify_pass;
    end
  end

  // -------------------------------------------------------------------------
  // simulation trace of S8 order and cookie results
`ifdef ACKF_TRACE
  import "DPI-C" function void ackf_s8_retire(input int kind, input int port,
    input int handle, input bit [95:0] key, input int dir, input int seq,
    input int ack, input int len, input int win, input int flags, input int cws,
    input int stash_index, input int scrub_addr, input int epoch,
    input int result, input int where, input bit [71:0] entry, input int pend);
  import "DPI-C" function void ackf_cookie_result(input int port, input int handle,
    input int valid, input int cws, input int again, input int pend);
  import "DPI-C" function void ackf_pend_check(input int port, input int handle,
    input int pend, input int pass, input bit [71:0] entry);

  logic [REQ_W-1:0]   trace_request;
  logic               trace_has_request;
  logic [ENTRY_W-1:0] trace_entry;

  always_comb begin
    trace_entry = commit_hit ? '0 : commit_trace_entry;
    for (int k = 0; k < UNITS; k++)
      trace_entry = trace_entry | ({ENTRY_W{commit_first[k]}} & check_updated[k*ENTRY_W +: ENTRY_W]);
  end
  assign trace_request     = loop_record[OR_REQ +: REQ_W];
  assign trace_has_request = is_lookup_like(loop_kind);

  logic [3:0] loop_cws;

  assign loop_cws = loop_kind == K_LEARN ? 4'd14 : loop_record[OR_CWS +: 4];

  // the entry a pending check saw, for a check that fails
  logic [ENTRY_W-1:0] trace_checked;

  always_ff @(posedge core_clk)
    if (pend_check_stage[2])
      trace_checked <= pend_check_read;

  // pending entries by serial, counted from the table reset
  int trace_pend_created;
  int trace_pend_serial [PEND_DEPTH];

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      trace_pend_created <= 0;
    else if (pend_join) begin
      trace_pend_serial[pend_in] <= trace_pend_created;
      trace_pend_created         <= trace_pend_created + 1;
    end

  always_ff @(posedge core_clk or posedge rst) begin
    if (!rst && write_back)
      ackf_s8_retire(int'(loop_kind), int'(loop_record[OR_PORT +: 3]),
        int'(trace_request[RQ_HANDLE +: HANDLE_W]), trace_request[RQ_KEY +: KEY_W],
        int'(trace_request[RQ_DIR]), int'(trace_request[RQ_SEQ +: 32]),
        int'(trace_request[RQ_ACK +: 32]), int'(trace_request[RQ_LEN +: 16]),
        int'(trace_request[RQ_WIN +: 16]), int'(trace_request[RQ_FLAGS +: 8]),
        trace_has_request && loop_kind != K_LOOKUP ? int'(loop_cws) : 0,
        int'(commit_trace_stash),
        loop_kind == K_SCRUB ? int'({loop_target_bank, loop_bucket0}) : 0,
        int'(loop_epoch), int'(commit_result), int'(commit_where), trace_entry,
        pend_pop ? trace_pend_serial[pend_out] : -1);
    if (!rst && verify_valid)
      ackf_cookie_result(int'(miss_head[REQ_W +: 3]), int'(verify_handle), int'(verify_pass),
        int'(verify_cws), defer_head[1] ? 2 : verify_ignored ? 3 : int'(verify_again),
        pend_push ? trace_pend_created : -1);
    if (!rst && pend_check_done)
      ackf_pend_check(int'(pend_verdict_port), int'(pend_verdict_handle),
        trace_pend_serial[pend_write_index], int'(pend_check_pass), pend_check_pass ?
        pend_check_updated : trace_checked);
  end
`endif

  // -------------------------------------------------------------------------
`ifdef ACKF_ASSERT
  localparam int VERDICT_BUDGET = VERDICT_DEADLINE - VERDICT_PATH;

  // allocation time of every granted lookup on the wide counter, by port and handle
  logic [CYCLE_W-1:0] lookup_born [8][256];
  logic [TIME_W-1:0]  take_born;

  assign take_born = held_request[take_choice][RQ_TIME +: TIME_W];

  always_ff @(posedge core_clk)
    if (take_lookup)
      lookup_born[take_choice][held_request[take_choice][RQ_HANDLE +: HANDLE_W]] <=
        cycle_count - CYCLE_W'(TIME_W'(now - take_born));

  // last cycle of the verdict in the verdict register, from the lookup's own time
  logic [CYCLE_W-1:0] verdict_due;
  logic [CYCLE_W-1:0] verdict_slack;

  always_ff @(posedge core_clk)
    if (verify_verdict)
      verdict_due <= lookup_born[miss_head[REQ_W +: 3]][miss_head[RQ_HANDLE +: HANDLE_W]] +
                     CYCLE_W'(VERDICT_BUDGET);
    else if (!vq_empty)
      verdict_due <= lookup_born[vq_head[10:8]][vq_head[7:0]] + CYCLE_W'(VERDICT_BUDGET);
    else
      verdict_due <= lookup_born[pend_verdict_id[10:8]][pend_verdict_id[7:0]] + CYCLE_W'(VERDICT_BUDGET);

  assign verdict_slack = verdict_due - cycle_count;

  // A re-lookup must reach S8 behind every insert it was deferred for. Each pending
  // insert carries its place in insert order, and each deferred lookup the count of
  // inserts that had joined before it.
  function automatic logic joined_before(input logic [CYCLE_W-1:0] number, input logic [CYCLE_W-1:0] mark);
    logic [CYCLE_W-1:0] ahead;
    ahead = mark - number;
    return ahead != '0 && !ahead[CYCLE_W-1];
  endfunction

  logic [CYCLE_W-1:0] pend_number [PEND_DEPTH];
  logic [CYCLE_W-1:0] pend_joined;
  // verilator lint_off UNUSEDSIGNAL
  logic [SLOT_BORN+CYCLE_W-1:0] again_loaded;
  // verilator lint_on UNUSEDSIGNAL

  assign again_loaded = check_second ? again_second : again_slot;
  logic [CYCLE_W-1:0] again_mark [8][256];

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      pend_joined <= '0;
    else if (pend_join)
      pend_joined <= pend_joined + 1'b1;

  always_ff @(posedge core_clk) begin
    if (pend_join)
      pend_number[pend_in] <= pend_joined;
    if (verify_again)
      again_mark[miss_head[REQ_W +: 3]][miss_head[RQ_HANDLE +: HANDLE_W]] <= pend_joined;
    if (defer_early)
      again_mark[again_loaded[SLOT_PORT +: 3]][again_loaded[RQ_HANDLE +: HANDLE_W]] <= pend_joined;
  end

  logic [3:0]  merge_spacing;
  logic [UNITS*ENTRY_W-1:0] updated_at_decision;

  always_ff @(posedge core_clk)
    if (loop_decide)
      updated_at_decision <= check_updated;
  logic        credit_ticked;
  logic [20:0] credit_before;

  always_ff @(posedge core_clk or posedge rst)
    if (rst)
      credit_ticked <= 1'b0;
    else
      credit_ticked <= ms_tick && aging_on;

  always_ff @(posedge core_clk)
    credit_before <= scrub_credit;

  always_ff @(posedge core_clk or posedge rst) begin
    if (rst)
      merge_spacing <= 4'd15;
    else if (merge_fire)
      merge_spacing <= 4'd0;
    else if (merge_spacing != 4'd15)
      merge_spacing <= merge_spacing + 4'd1;
  end

  always_ff @(posedge core_clk or posedge rst) begin
    if (!rst) begin
      // the pre-merge reads the forwarding buffer two cycles early, which only four
      // cycles between merges makes complete
      if (merge_fire)
        assert (merge_spacing >= 4'd3)
          else $error("flow engine: merge %0d cycles after the previous one", merge_spacing + 1);
      if (merge_fire)
        assert (head_record == op_table[merge_id])
          else $error("flow engine: head record is not the merging operation's");
      if (write_back)
        assert (merge_spacing == 4'd3)
          else $error("flow engine: write-back not four cycles after its merge");

      // forwarding buffer must still hold every entry a merging operation can see
      if (merge_fire)
        assert (ORDER_W'(fb_inserted - merge_mark) <= ORDER_W'(FB_DEPTH) ||
                order_visible(merge_mark, fb_inserted))
          else $error("flow engine: forwarding buffer overflow, %0d entries since the mark",
                      ORDER_W'(fb_inserted - merge_mark));

      // every slot read for a merging operation reaches it with its response's data
      if (merge_fire)
        for (int c = 0; c < 4; c++)
          assert (!(merge_bits[c] && merge_present[c]) ||
                  gathered[c*ENTRY_W +: ENTRY_W] == gathered_reference[c])
            else $error("flow engine: gathered slot %0d differs from its response", c);

      // the write-back takes the winner's entry from the window checks a cycle after the
      // decision, which is only right while their inputs hold still
      if (write_back)
        assert (check_updated == updated_at_decision)
          else $error("flow engine: window check outputs changed between decision and write-back");

      assert (ms_last == (ms_cycles == MS_W'(CYCLES_PER_MS - 1)))
        else $error("flow engine: millisecond flag out of step with its counter");

      // scrub credit never wraps
      if (credit_ticked)
        assert (scrub_credit >= credit_before)
          else $error("flow engine: scrub credit wrapped from %0d to %0d", credit_before, scrub_credit);

      // credits: an id is taken again only once its operation has merged
      assert (unmerged <= (ID_W+1)'(OPS))
        else $error("flow engine: %0d operations before the merge", unmerged);
      if (take_any)
        assert (unmerged < (ID_W+1)'(OPS))
          else $error("flow engine: id %0d taken before its operation merged", alloc_id);
      if (merge_fire)
        assert (unmerged != '0 && ready_state) else $error("flow engine: merge without an operation");
      assert (credit_free == (ready_state && unmerged < (ID_W+1)'(OPS)))
        else $error("flow engine: credit flag out of step with its count");
      assert (reads_outstanding <= 6'd32)
        else $error("flow engine: %0d reads outstanding", reads_outstanding);
      if (response_ok)
        assert (reads_outstanding != '0 || s4_read_fire)
          else $error("flow engine: read response without a read");
      assert (reserved <= RES_W'(RESERVE))
        else $error("flow engine: %0d insert reservations", reserved);
      if (s9_pass_hit || verify_drop || take_insert || again_stale || slot_stale || pend_check_write)
        assert (reserved != '0) else $error("flow engine: reservation underflow");

      // an insert is granted only with a stash entry free for it
      assert (stash_used + inserts_ahead <= STASH_COUNT_W'(STASH_DEPTH))
        else $error("flow engine: %0d stash entries in use and %0d inserts ahead", stash_used, inserts_ahead);
      if (write_back && (loop_kind == K_INSERT || loop_kind == K_LEARN))
        assert (!commit_evict || commit_closed) else $error("flow engine: an insert found the stash full");

      // queues that must never overflow
      if (iq_push) assert (!iq_full) else $error("flow engine: insert queue overflow");
      if (mq_push) assert (!mq_full) else $error("flow engine: move queue overflow");
      if (wq_push) assert (!wq_full) else $error("flow engine: write queue overflow");
      if (s9_miss) assert (!miss_full) else $error("flow engine: miss queue overflow");
      if (s9_pass_hit) assert (!vq_full) else $error("flow engine: verdict queue overflow");
      if (defer_push) assert (!defer_full) else $error("flow engine: deferral queue overflow");
      if (pend_check_done) assert (!pend_result_full) else $error("flow engine: pending check result overflow");
      if (verify_valid && defer_head[2]) assert (!pend_result_empty)
        else $error("flow engine: cookie result before its pending check");
      if (pend_check_write) assert (!pend_verdict || pend_verdict_pop)
        else $error("flow engine: pending check verdict overwritten");
      if (pend_write_held) assert (!fill_due[2] && !pend_check_write)
        else $error("flow engine: a held pending check write met another write");
      if (check_pending)
        assert (pend_check_stage[2:0] == '0) else $error("flow engine: pending checks closer than four cycles");
      // a check writes its entry before the insert of that entry reaches the loop
      if (pend_check_done)
        assert (pend_valid[pend_write_index] &&
                !(loop_busy != '0 && (loop_kind == K_INSERT || loop_kind == K_LEARN) && pend_out == pend_write_index))
          else $error("flow engine: pending check of entry %0d after its insert merged", pend_write_index);
      if (verify_valid) assert (!defer_empty) else $error("flow engine: cookie result without its deferral flag");
      if (pend_join) assert (!pend_valid[pend_in]) else $error("flow engine: pending insert overflow");
      if (pend_pop)
        assert (pend_valid[pend_out] && pend_bucket[pend_out] == loop_bucket0 && pend_tag[pend_out] == loop_full_tag)
          else $error("flow engine: insert written back is not the oldest pending one");
      if (write_back && loop_kind == K_LOOKUP && loop_record[OR_AGAIN])
        for (int e = 0; e < PEND_DEPTH; e++)
          assert (!(pend_valid[e] && pend_bucket[e] == loop_bucket0 && pend_tag[e] == loop_full_tag &&
                    joined_before(pend_number[e],
                                  again_mark[loop_record[OR_PORT +: 3]][loop_record[OR_REQ + RQ_HANDLE +: HANDLE_W]])))
            else $error("flow engine: re-lookup at S8 ahead of the insert it waited for");
      if (s3c_valid) assert (!s4q_full) else $error("flow engine: read queue overflow");
      if (verify_valid) assert (!miss_empty) else $error("flow engine: cookie result without a miss");
      if (verify_valid) assert (verify_handle == miss_head[RQ_HANDLE +: HANDLE_W])
        else $error("flow engine: cookie result out of order");

      // A granted lookup was fresh at its decision, and every verdict leaves in time to be
      // accepted by its deadline. The deadline that an insert carries must be its
      // lookup's own, taken while the request's age was still exact.
      if (take_lookup)
        assert (TIME_W'(now - take_born) <= TIME_W'(LOOKUP_DISCARD_AGE + 1))
          else $error("flow engine: lookup granted at age %0d", TIME_W'(now - take_born - 1'b1));
      if (take_slot)
        assert (CYCLE_W'(cycle_count - again_slot[SLOT_BORN +: CYCLE_W]) <= CYCLE_W'(LOOKUP_DISCARD_AGE + 1))
          else $error("flow engine: re-lookup granted from the slot at age %0d",
                      CYCLE_W'(cycle_count - again_slot[SLOT_BORN +: CYCLE_W] - 1'b1));
      if (defer_early)
        assert (again_loaded[SLOT_BORN +: CYCLE_W] ==
                lookup_born[again_loaded[SLOT_PORT +: 3]][again_loaded[RQ_HANDLE +: HANDLE_W]])
          else $error("flow engine: re-lookup slot holds an allocation cycle not its lookup's");
      if (take_insert && !take_again)
        assert (pend_valid[pend_grant] && pend_waiting[pend_grant])
          else $error("flow engine: insert taken without its pending entry");
      if (take_again)
        assert (CYCLE_W'(cycle_count - iq_head[IQ_BORN +: CYCLE_W]) <= CYCLE_W'(LOOKUP_DISCARD_AGE + 1))
          else $error("flow engine: re-lookup granted at age %0d",
                      CYCLE_W'(cycle_count - iq_head[IQ_BORN +: CYCLE_W] - 1'b1));
      if (iq_push)
        assert (verify_age < TIME_W'(VERDICT_BUDGET) && iq_push_data[IQ_BORN +: CYCLE_W] ==
                lookup_born[miss_head[REQ_W +: 3]][miss_head[RQ_HANDLE +: HANDLE_W]])
          else $error("flow engine: entry queued at age %0d with an allocation cycle not its lookup's", verify_age);
      if (verdict_valid)
        assert (!verdict_slack[CYCLE_W-1])
          else $error("flow engine: verdict for port %0d handle %h %0d cycles past its deadline",
                      verdict_port, verdict_handle, -verdict_slack);

      // ownership: a stored entry lives in exactly one place, slot or stash, so a slot and
      // a stash entry never hold the same 72 bits (tag included); checked a cycle after the
      // merge, when the previous write-back has reached the stash
      if (loop_busy[0])
        for (int c = 0; c < 4; c++)
          for (int s = 0; s < STASH_DEPTH; s++)
            assert (!(loop_valid[c] && stash_valid[s] && stash_data[s] == loop_entry[c]))
              else $error("flow engine: entry %h both in slot %0d and stash %0d", loop_entry[c], c, s);
      for (int s = 0; s < STASH_DEPTH; s++)
        for (int t = s + 1; t < STASH_DEPTH; t++)
          assert (!(stash_valid[s] && stash_valid[t] && stash_data[s] == stash_data[t] &&
                    stash_bank[s] == stash_bank[t] && stash_bucket[s] == stash_bucket[t]))
            else $error("flow engine: stash entries %0d and %0d hold the same entry", s, t);
    end
  end
`endif

endmodule
