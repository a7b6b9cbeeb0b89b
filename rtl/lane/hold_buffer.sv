// Hold buffer of one port: an 8 KB frame store (2048 x 36 in four EBRs) and a ring of
// 64 descriptors, released strictly in arrival order towards the paired TX FIFO. The
// descriptor slots live in small LUT RAMs with one writer each: the parser's decision
// (state, pass, the epoch of its request), the flow engine's verdict and the frame end
// (last store address, status good, late malformed). A verdict counts as given when its
// token matches the one written at allocation, so nothing ever has to be cleared.
// Each slot also keeps the time of its allocation. A lookup frame whose verdict has not
// been accepted by VERDICT_DEADLINE cycles after it is resolved late by the late policy,
// and a verdict after that is refused. A frame starts to leave only while the paired TX
// FIFO is nearly empty, and one that has not started by START_DEADLINE is dropped late.
// The release control never looks at a RAM in the cycle it acts. The head slot is read
// into registers every cycle, reduced to resolved and pass flags in a second stage, and
// turned into registered go flags in a third, so a release acts on its head as it was
// three cycles before and waits three cycles after every head move.
// A dropped frame that the port's sampling selects, while the host's capture store has a
// free slot, is copied out on the capture stream before it is skipped: a header beat, its
// status word with the drop reason, then its first 16 words, 18 beats in all.
module hold_buffer #(
  parameter int PORT     = 0,
  parameter int TX_SLACK = 10,
  parameter int TX_WORDS = 1020
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        quarantine,
  input  logic        verdict_block,
  input  logic        unavailable_pass,
  input  logic        late_pass,
  input  logic [1:0]  port_epoch,

  output logic        admit_ok,
  output logic [5:0]  alloc_index,
  input  logic        alloc,
  input  logic        store_write,
  input  logic [35:0] store_data,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        frame_late,
  input  logic        frame_late_pass,

  input  logic        decide_valid,
  input  logic        decide_alloc,
  input  logic [5:0]  decide_index,
  input  logic [1:0]  decide_state,
  input  logic        decide_pass,
  input  logic [2:0]  decide_reason,

  input  logic        verdict_valid,
  input  logic [2:0]  verdict_port,
  input  logic [7:0]  verdict_handle,
  input  logic        verdict_pass,
  input  logic        verdict_window,

  output logic        tx_word_valid,
  output logic [35:0] tx_word,
  input  logic [10:0] tx_free,

  input  logic [19:0] capture_rate,
  input  logic [4:0]  capture_pops,
  output logic        capture_valid,
  output logic        capture_first,
  output logic [31:0] capture_data,

  output logic [15:0] port_event
);

  import ackf_pkg::*;

  localparam logic [1:0] STATE_IMMEDIATE = 2'd1;
  localparam logic [1:0] STATE_LOOKUP    = 2'd2;

  // drop reasons that the hold buffer adds to the parser's
  localparam logic [3:0] REASON_WINDOW      = 4'd0;
  localparam logic [3:0] REASON_COOKIE      = 4'd1;
  localparam logic [3:0] REASON_MALFORMED   = 4'd5;
  localparam logic [3:0] REASON_UNAVAILABLE = 4'd7;
  localparam logic [3:0] REASON_STATUS      = 4'd8;
  localparam logic [3:0] REASON_DEADLINE    = 4'd9;
  localparam int         REASONS            = 10;

  // start deadline and transmit room
  localparam int START_DEADLINE = 212;
  localparam int TX_AHEAD       = 12;

  // capture beats: header, status, 16 frame words
  localparam logic [4:0] LAST_BEAT = 5'd17;

  // Admission needs room for a full-size frame: 1536 bytes. The word count it sees
  // misses the parser's last three writes, so it is compared strictly below the limit.
  localparam logic [11:0] ADMIT_LIMIT = 12'd2048 - 12'd384;
  // Cut-through starts with 64 bytes stored ahead, but not once the last data word is
  // in: the status word is then one word away, and a short frame with a bad FCS is
  // dropped whole instead of being aborted on the wire.
  localparam logic [11:0] CUT_THROUGH = 12'd16;

  // release control signals
  logic [10:0] tx_credit;
  logic        credit;
  logic        tx_room;
  logic        start;
  logic        skip;
  logic        sending;
  logic        issue_read;
  logic        issue_abort;
  logic        retire;
  logic        frame_sent;
  logic        examine;
  logic        capture_start;
  logic        capture_done;
  logic        capture_lost;
  logic        copy_last;
  // The keep attributes on head_advance, counted, head_written and reason_selected
  // hold each as a net of its own. Without them abc9 rebuilds the head advance and
  // the head-index compare out of neighbouring logic a level deeper.
  (* keep *) logic head_advance;
  logic        jump;
  logic [11:0] ahead;
  logic        cut_ready;

  // release states, one flop each
  logic        state_idle;
  logic        state_send;
  logic        state_abort;
  logic        state_drop;
  logic        state_sample;
  logic        state_capture;
  logic        state_settle;
  logic [1:0]  settle_count;

  // parser writes, registered
  // Every write from the parser enters through a register, so the store, the ring and
  // the descriptor RAMs see it one cycle after the parser made it. alloc is the one
  // exception, because alloc_index must have moved before the next frame's first word.
  logic        write_enable;
  logic [35:0] write_word;
  logic        end_enable;
  logic        end_good;
  logic        end_late;
  logic        end_late_pass;
  logic        decision_valid;
  logic        decision_alloc;
  logic [5:0]  decision_index;
  logic [1:0]  decision_state;
  logic        decision_pass;
  logic [2:0]  decision_reason;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      write_enable   <= 1'b0;
      end_enable     <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      write_enable   <= store_write;
      end_enable     <= frame_end;
      decision_valid <= decide_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_word      <= store_data;
    end_good        <= frame_good;
    end_late        <= frame_late;
    end_late_pass   <= frame_late_pass;
    decision_alloc  <= decide_alloc;
    decision_index  <= decide_index;
    decision_state  <= decide_state;
    decision_pass   <= decide_pass;
    decision_reason <= decide_reason;
  end

  // store and ring pointers
  logic [11:0] write_pointer;
  logic [11:0] read_pointer;
  logic [6:0]  head;
  logic [6:0]  tail;
  logic [6:0]  tail_written;
  logic [6:0]  tail_seen;
  logic        writing;
  logic        tail_stored;
  logic [5:0]  write_index;

  logic [11:0] stored;
  logic [6:0]  frames;

  // admission from registered counts
  assign frames = tail - head;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) admit_ok <= 1'b0;
    else          admit_ok <= frames < 7'd64 && stored < ADMIT_LIMIT;
  end

  assign alloc_index = tail[5:0];

  // frame store
  // Four banks of 2048 x 9, one EBR each, so the EBR outputs need no mux before the
  // next register. A read never meets a write to the same word, because reads stay two
  // words behind the write point, so the collision logic that synthesis would add
  // around the EBR is left out.
  logic [35:0] store_out;
  logic        copying;
  logic [10:0] copy_address;
  logic [10:0] store_read_address;

  assign store_read_address = copying ? copy_address : read_pointer[10:0];

  for (genvar part = 0; part < 4; part++) begin : store
    (* no_rw_check *) logic [8:0] bank [2048];

    always_ff @(posedge core_clk) begin
      if (write_enable && !quarantine) bank[write_pointer[10:0]] <= write_word[9 * part +: 9];
    end

    always_ff @(posedge core_clk) begin
      store_out[9 * part +: 9] <= bank[store_read_address];
    end
  end

  // descriptor slots
  logic [8:0]        decision_ram [64];
  logic [13:0]       end_ram      [64];
  logic [TIME_W-1:0] time_ram     [64];

  initial begin
    for (int i = 0; i < 64; i++) begin
      decision_ram[i] = '0;
      end_ram[i]      = '0;
      time_ram[i]     = '0;
    end
  end

  // allocation time
  // The slot keeps the time of the cycle in which the parser allocates it, which is the
  // cycle its first word leaves the parser's input register. Like the parser's other
  // writes it reaches the RAM a cycle later, well before the slot turns live.
  logic [TIME_W-1:0] now;
  logic              time_write;
  logic [5:0]        time_index;
  logic [TIME_W-1:0] time_stamp;

  time_base clock (.core_clk, .now);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) time_write <= 1'b0;
    else          time_write <= alloc && !quarantine;
  end

  always_ff @(posedge core_clk) begin
    time_index <= tail[5:0];
    time_stamp <= now;
    if (time_write) time_ram[time_index] <= time_stamp;
  end

  // Ages are tested as the top bit of one subtraction from a clock offset by a
  // constant, so that the bit flips exactly at the threshold age. The offsets are
  // registered from now a cycle ahead. A test holds for ages up to about 700 cycles
  // and wraps after that, which the expired marks below cover.
  logic [TIME_W-1:0] verdict_clock;
  logic [TIME_W-1:0] overdue_clock;
  logic [TIME_W-1:0] start_clock;

  always_ff @(posedge core_clk) begin
    verdict_clock <= now + TIME_W'(2 ** (TIME_W - 1) + 1 - VERDICT_DEADLINE);
    overdue_clock <= now + TIME_W'(2 ** (TIME_W - 1) - 1 - VERDICT_DEADLINE);
    start_clock   <= now + TIME_W'(2 ** (TIME_W - 1) + 2 - START_DEADLINE);
  end

  // expired marks
  // A sweep tests the age of one slot per cycle against the start deadline and marks a
  // slot past it as expired until its next allocation, so every live slot is tested
  // within 64 cycles and an age that wraps never looks young again. The mark is set
  // from age START_DEADLINE - 1, two cycles before the head's own test would fire. An
  // allocation clears the mark and wins the write port. A sweep result is thrown away
  // when the slot's time was written in the cycle the sweep read it, because the read
  // then saw the previous frame's time.
  logic [5:0]        sweep_index;
  logic [5:0]        sweep_slot;
  logic              sweep_hit;
  logic              sweep_clash;
  logic [TIME_W-1:0] sweep_age_test;
  logic              expired_ram [64];

  initial begin
    for (int i = 0; i < 64; i++) expired_ram[i] = 1'b0;
  end

  assign sweep_age_test = start_clock - time_ram[sweep_index];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      sweep_index <= '0;
      sweep_hit   <= 1'b0;
      sweep_clash <= 1'b0;
    end else begin
      sweep_index <= sweep_index + 6'd1;
      sweep_hit   <= sweep_age_test[TIME_W-1];
      sweep_clash <= time_write && time_index == sweep_index;
    end
  end

  always_ff @(posedge core_clk) begin
    sweep_slot <= sweep_index;
    if (time_write)                     expired_ram[time_index] <= 1'b0;
    else if (sweep_hit && !sweep_clash) expired_ram[sweep_slot] <= 1'b1;
  end

  // The verdict slots are four banks of 16, so that each bank's write enable is the
  // acceptance and a registered bank select, with no address decode after it.
  logic [2:0] verdict_alloc_read [4];
  logic [2:0] verdict_check_read [4];
  logic [2:0] verdict_head_read  [4];
  logic [3:0] verdict_bank_select;
  logic [5:0] read_index;
  logic       verdict_accept;
  logic [5:0] verdict_index;
  logic [2:0] verdict_data;

  for (genvar b = 0; b < 4; b++) begin : verdict_bank
    logic [2:0] slot [16];

    initial begin
      for (int i = 0; i < 16; i++) slot[i] = '0;
    end

    always_ff @(posedge core_clk) begin
      if (verdict_accept && verdict_bank_select[b]) slot[verdict_index[3:0]] <= verdict_data;
    end

    assign verdict_alloc_read[b] = slot[decision_index[3:0]];
    assign verdict_check_read[b] = slot[read_index[3:0]];
    assign verdict_head_read[b]  = slot[head[3:0]];
  end

  // decision slot {policy reason, state, pass, token, request epoch}, verdict slot
  // {token, window failed, pass}, end slot {last address, good, late malformed, late pass}
  logic        token;
  logic        slot_token;
  logic        decision_write;
  logic [8:0]  decision_data;
  logic        end_write;
  logic [13:0] end_data;

  assign slot_token     = decision_alloc ? !verdict_alloc_read[decision_index[5:4]][2] : token;
  assign decision_write = decision_valid && !quarantine;
  assign decision_data  = {decision_reason, decision_state, decision_pass, slot_token, port_epoch};
  assign end_write      = end_enable && !quarantine;
  assign end_data       = {write_pointer[10:0], end_good, end_late, end_late_pass};

  always_ff @(posedge core_clk) begin
    if (decision_write)
      decision_ram[decision_index] <= decision_data;
    if (decision_write && decision_alloc)
      token <= slot_token;
  end

  always_ff @(posedge core_clk) begin
    if (end_write) end_ram[write_index] <= end_data;
  end

  // live slots
  // One bit per slot from head up to tail_seen, so a verdict's check reads a bit instead
  // of comparing ring distances. tail_seen moves by one slot at most in a cycle, and it
  // trails tail by two cycles, so a slot turns live only once its allocation decision
  // is in the descriptor RAM.
  logic [63:0] live_slots;
  logic        advanced;
  logic [5:0]  advanced_slot;

  logic        arriving;

  // Both changes are registered: arriving says that tail_seen moves on at the next
  // clock, and the slot that the head leaves is cleared a cycle later.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      advanced <= 1'b0;
      arriving <= 1'b0;
    end else begin
      advanced <= head_advance;
      arriving <= tail_written != tail && !quarantine;
    end
  end

  always_ff @(posedge core_clk) begin
    advanced_slot <= head[5:0];
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      live_slots <= '0;
    end else if (quarantine) begin
      live_slots <= '0;
    end else begin
      if (arriving)                  live_slots[tail_seen[5:0]] <= 1'b1;
      if (advanced)                  live_slots[advanced_slot]  <= 1'b0;
    end
  end

  // verdict input
  // A verdict takes two cycles. The first reads its slots and a quarter of the live
  // mask, and the second accepts it from registers. A verdict for the same slot in the
  // cycle before is not yet in the slot read, so a repeat is refused here instead.
  // verdict_block is tested in the first cycle, which refuses a verdict one cycle longer
  // after a core reset than a test in the second would.
  // found_overdue says that the frame's age in the accepting cycle is above
  // VERDICT_DEADLINE.
  logic       verdict_read;
  logic [7:0] verdict_read_handle;
  logic       verdict_read_pass;
  logic       verdict_read_window;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) verdict_read <= 1'b0;
    else          verdict_read <= verdict_valid && verdict_port == 3'(PORT);
  end

  always_ff @(posedge core_clk) begin
    verdict_read_handle <= verdict_handle;
    verdict_read_pass   <= verdict_pass;
    verdict_read_window <= verdict_window;
  end

  assign read_index = verdict_read_handle[5:0];

  logic       verdict_in;
  logic       verdict_open;
  logic [7:0] verdict_in_handle;
  logic       verdict_in_pass;
  logic       verdict_in_window;
  logic       verdict_live;
  logic       verdict_repeat;
  logic       accepted_last;
  logic       same_slot;
  logic       found_head;
  logic [1:0] found_state;
  logic       found_token;
  logic       found_answer;
  logic [3:0] found_live;
  logic       found_overdue;
  logic [TIME_W-1:0] read_age_test;

  assign read_age_test = verdict_clock - time_ram[read_index];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      verdict_in    <= 1'b0;
      verdict_open  <= 1'b0;
      accepted_last <= 1'b0;
    end else begin
      verdict_in    <= verdict_read;
      verdict_open  <= verdict_read && !verdict_block;
      accepted_last <= verdict_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    verdict_in_handle <= verdict_read_handle;
    verdict_in_pass   <= verdict_read_pass;
    verdict_in_window <= verdict_read_window;
    found_state       <= decision_ram[read_index][5:4];
    found_token       <= decision_ram[read_index][2];
    found_answer      <= verdict_check_read[read_index[5:4]][2];
    verdict_bank_select <= 4'b0001 << read_index[5:4];
    found_live        <= live_slots[4 * read_index[5:2] +: 4];
    found_overdue     <= read_age_test[TIME_W-1];
    found_head        <= read_index == head[5:0] && verdict_read_pass;
    same_slot         <= read_index == verdict_index;
  end

  assign verdict_index  = verdict_in_handle[5:0];
  assign verdict_live   = found_live[verdict_index[1:0]];
  assign verdict_repeat = accepted_last && same_slot;
  assign verdict_accept = verdict_open && !quarantine
                       && verdict_in_handle[7:6] == port_epoch && verdict_live
                       && found_state == STATE_LOOKUP && !verdict_repeat && !found_overdue
                       && found_token != found_answer;

  assign verdict_data = {found_token, verdict_in_window, verdict_in_pass};


  // head slot in registers
  // The copy is read at head in every cycle, so it shows the slot as it was in the cycle
  // before, and nothing is forwarded into it.
  logic [8:0]        head_decision;
  logic [2:0]        head_verdict;
  logic [13:0]       head_end;
  logic [TIME_W-1:0] head_time;
  logic              head_expired;

  always_ff @(posedge core_clk) begin
    head_time     <= time_ram[head[5:0]];
    head_expired  <= expired_ram[head[5:0]];
    head_decision <= decision_ram[head[5:0]];
    head_verdict  <= verdict_head_read[head[5:4]];
    head_end      <= end_ram[head[5:0]];
  end

  logic [2:0]  head_policy;
  logic [1:0]  head_state;
  logic        head_pass;
  logic        head_token;
  logic [1:0]  head_epoch;
  logic        head_answer_token;
  logic        head_answer_window;
  logic        head_answer_pass;
  logic [10:0] head_last;
  logic        head_good;
  logic        head_late;
  logic        head_late_pass;

  assign {head_policy, head_state, head_pass, head_token, head_epoch} = head_decision;
  assign {head_answer_token, head_answer_window, head_answer_pass}    = head_verdict;
  assign {head_last, head_good, head_late, head_late_pass}            = head_end;

  // head position flags
  // head_done is two cycles old, so when it is set the copy already holds the frame
  // end. head_live is one cycle old. A head move makes both stale, and the release
  // settles for three cycles after every move until each stage has seen the new head.
  // cut_open says that the head frame is still arriving without its last data word,
  // because tail_stored alone belongs to the next frame as soon as that one is allocated.
  logic       head_live;
  logic       head_open;
  logic       head_done;
  logic       cut_open;
  (* keep *) logic head_written;

  assign head_written = writing && write_index == head[5:0];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      head_live <= 1'b0;
      head_open <= 1'b0;
      cut_open  <= 1'b0;
    end else begin
      head_live <= head != tail_seen;
      head_open <= head_written;
      cut_open  <= head_written && !tail_stored
                && !(write_enable && write_word[35:34] == FW_LAST);
    end
  end

  // decision, first stage: the head's resolution and verdict
  logic       head_answered;
  logic       head_lost;
  logic       head_overdue;
  logic [TIME_W-1:0] head_age_test;
  logic [TIME_W-1:0] head_start_test;
  logic       base_start_late;
  logic [3:0] head_reason;
  logic       resolved;
  logic       base_pass;
  logic       base_engine;
  logic       base_late;
  logic [3:0] base_reason;

  assign head_answered = head_answer_token == head_token;
  assign head_lost     = head_epoch != port_epoch;

  // The copy holds every verdict accepted up to two cycles before, and no verdict is
  // accepted past VERDICT_DEADLINE, so a copy that is two cycles past the deadline and
  // still unanswered cannot miss one. The head is therefore resolved late at age
  // VERDICT_DEADLINE + 2, while verdicts are refused from VERDICT_DEADLINE + 1.
  assign head_age_test = overdue_clock - head_time;
  assign head_overdue  = head_age_test[TIME_W-1] || head_expired;

  // The start test looks two cycles ahead, to the cycle in which the go flags that it
  // feeds can start the frame, so no frame starts above age START_DEADLINE.
  assign head_start_test = start_clock - head_time;

  always_comb begin
    if (!head_good)                         head_reason = REASON_STATUS;
    else if (head_late)                     head_reason = REASON_MALFORMED;
    else if (head_state == STATE_IMMEDIATE) head_reason = {1'b0, head_policy};
    else if (head_answered)                 head_reason = head_answer_window ? REASON_WINDOW : REASON_COOKIE;
    else if (head_lost)                     head_reason = REASON_UNAVAILABLE;
    else                                    head_reason = REASON_DEADLINE;
  end

  always_ff @(posedge core_clk) begin
    resolved    <= head_state == STATE_IMMEDIATE
                || (head_state == STATE_LOOKUP && (head_answered || head_lost || head_overdue));
    base_pass   <= head_state == STATE_IMMEDIATE ? head_pass
                 : head_answered ? head_answer_pass : head_lost ? unavailable_pass : late_pass;
    base_late   <= head_state == STATE_LOOKUP && !head_answered && !head_lost;
    base_engine <= head_state == STATE_LOOKUP && head_answered;
    base_reason <= head_reason;
    base_start_late <= head_start_test[TIME_W-1] || head_expired;
  end

  // decision, second stage: what an idle cycle does with the head
  // A pass verdict accepted for a complete head frame sets go_verdict at once, so the
  // verdict's own path to the first word out stays as short as it was with one stage.
  // That path needs no start test, because the verdict was accepted by age
  // VERDICT_DEADLINE. A frame that would leave but is past its start deadline is
  // dropped late instead, whatever the late policy.
  logic       idle_ok;
  logic       start_late;
  logic       verdict_ready;
  logic       verdict_start;
  logic       go_send;
  logic       go_verdict;
  logic       go_cut;
  logic       go_drop;
  logic       go_engine;
  logic       go_late;
  logic [3:0] go_reason;

  assign idle_ok       = head_good && (head_late ? head_late_pass : base_pass);
  assign start_late    = idle_ok && base_start_late;
  assign verdict_start = verdict_accept && found_head && verdict_ready;

  always_ff @(posedge core_clk) begin
    verdict_ready <= head_live && head_state == STATE_LOOKUP && !head_answered && !head_open
                  && head_good && !head_late && !head_expired && tx_room;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      go_send    <= 1'b0;
      go_verdict <= 1'b0;
      go_cut     <= 1'b0;
      go_drop    <= 1'b0;
    end else begin
      go_send    <= head_live && resolved && head_done && idle_ok && !base_start_late && tx_room;
      go_verdict <= verdict_start;
      go_cut     <= head_live && resolved && !head_done && base_pass && !base_start_late
                 && cut_ready && tx_room;
      go_drop    <= head_live && resolved && head_done && (!idle_ok || base_start_late);
    end
  end

  always_ff @(posedge core_clk) begin
    go_engine <= base_engine && !start_late;
    go_late   <= base_late || start_late;
    go_reason <= start_late ? REASON_DEADLINE : base_reason;
  end

  // The decision is kept from the cycle that leaves idle, so a verdict that comes after
  // a timeout cannot change a frame that is already leaving or being copied.
  logic sent_pass;
  logic sent_engine;
  logic sent_late;
  logic final_pass;
  logic final_engine;

  always_ff @(posedge core_clk) begin
    if (start || examine) begin
      sent_pass   <= start;
      sent_engine <= go_engine;
      sent_late   <= go_late && !go_verdict;
    end
  end

  assign final_pass   = sent_pass && (!head_late || head_late_pass);
  assign final_engine = !head_late && sent_engine;

  // send conditions
  // A whole head frame, its status and the words ahead are registered, and so are the
  // combinations that a send cycle tests, each formed from the same next values. The
  // combinations take credit a cycle later than the abort state does, which TX_SLACK
  // allows for.
  // Reads of a frame that is still arriving stop two words short of the write point.
  // The word count is a cycle old when it is tested and the test a cycle old when it is
  // used, and each cycle reads one word at most, so four words are asked for.
  logic read_ok;
  logic launch_ok;
  logic abort_ok;
  logic last_ok;
  logic done_next;
  logic send_ok_next;
  logic ahead_next;

  assign done_next    = !head_open;
  assign send_ok_next = head_good && (!head_late || head_late_pass);
  assign ahead_next   = stored >= 12'd4;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      tx_credit <= '0;
      credit    <= 1'b0;
      head_done <= 1'b1;
      read_ok   <= 1'b0;
      launch_ok <= 1'b0;
      abort_ok  <= 1'b0;
      last_ok   <= 1'b0;
    end else begin
      tx_credit <= tx_free;
      credit    <= tx_credit > 11'(TX_SLACK);
      head_done <= done_next;
      read_ok   <= credit && (done_next ? send_ok_next : ahead_next);
      launch_ok <= credit && (done_next || ahead_next);
      abort_ok  <= credit && done_next && !send_ok_next;
      last_ok   <= credit && done_next && send_ok_next;
    end
  end

  logic [10:0] read_address;

  assign read_address = read_pointer[10:0];
  assign ahead        = stored;

  // The cut-through test is registered. It counts only when the state was idle in the
  // cycle before as well, because read_pointer cannot move between two idle cycles and
  // only writes change the count then, so the registered count is never too high.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) cut_ready <= 1'b0;
    else          cut_ready <= state_idle && ahead >= CUT_THROUGH;
  end

  // last word of the frame being sent
  // The test is registered for the next send cycle and matters only once the frame is
  // stored whole. A send cycle reads when launch_ok is set, so that picks the address
  // after this cycle, which read_next holds. head_done comes a cycle after the copy
  // holds the frame end, so the test has seen the last address by then, and a start
  // cycle never reads a frame's last word, which is always its status word.
  logic        at_last;
  logic [11:0] read_next;

  always_ff @(posedge core_clk) begin
    at_last <= ((launch_ok ? read_next[10:0] : read_address) ^ head_last) == '0;
  end

  // The address after a skipped, copied or aborted frame is formed a cycle ahead. The
  // head's last address is stable by then, and read_pointer moves only within the frame.
  logic [11:0] jump_pointer;
  logic [11:0] jump_next;
  logic [11:0] jump_base;

  assign jump_base = {read_pointer[11] ^ (head_last < read_pointer[10:0]), head_last};

  always_ff @(posedge core_clk) begin
    jump_pointer <= jump_base + 12'd1;
    jump_next    <= jump_base + 12'd2;
  end

  // capture settings and slot accounting
  // A slot counts as taken from the start of its record until its pop comes back from
  // the host bus. The pop count arrives a few cycles late, which only errs towards full.
  logic [19:0] rate;
  logic [4:0]  pops_seen;
  logic [4:0]  records_started;
  logic        slot_free;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rate            <= '0;
      pops_seen       <= '0;
      records_started <= '0;
      slot_free       <= 1'b0;
    end else begin
      rate       <= capture_rate;
      pops_seen  <= capture_pops;
      if (capture_start) records_started <= records_started + 5'd1;
      slot_free  <= records_started - pops_seen < 5'd16;
    end
  end

  // sampling counts, one per reason, taken before each drop
  // A count steps in the cycle after its drop. drop_reason holds that drop's reason
  // until the next drop is examined, and drop_count is the count of that reason read
  // into a register, so one mux and one incrementer serve every reason.
  logic [3:0] drop_reason;
  logic [REASONS-1:0] drop_hot;
  logic       count_step;
  logic [7:0] sample_count [REASONS];
  logic [7:0] drop_count;
  logic [7:0] hot_count;
  logic       selected;

  always_comb begin
    hot_count = '0;
    for (int r = 0; r < REASONS; r++) hot_count = hot_count | ({8{drop_hot[r]}} & sample_count[r]);
  end

  always_ff @(posedge core_clk) begin
    if (examine) begin
      drop_reason <= go_reason;
      for (int r = 0; r < REASONS; r++) drop_hot[r] <= go_reason == 4'(r);
    end
    drop_count <= hot_count;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      count_step   <= 1'b0;
      for (int r = 0; r < REASONS; r++) sample_count[r] <= '0;
    end else begin
      count_step   <= skip || capture_start;
      for (int r = 0; r < REASONS; r++)
        if (count_step && drop_hot[r]) sample_count[r] <= drop_count + 8'd1;
    end
  end

  // The count tests are registered from the value each count takes at the clock, so the
  // drop cycle only combines them with the rate and picks one reason. A count that steps
  // is tested for 15 and 255 before its increment. The tests have no reset and follow
  // the cleared counts while core_rst is held, which takes one clock edge.
  logic [REASONS-1:0] count_stepped;
  logic [REASONS-1:0] count_low_zero;
  logic [REASONS-1:0] count_zero;
  (* keep *) logic [REASONS-1:0] reason_selected;

  always_comb begin
    for (int r = 0; r < REASONS; r++)
      count_stepped[r] = count_step && drop_hot[r];
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < REASONS; r++) begin
      count_low_zero[r] <= sample_count[r][3:0] == (count_stepped[r] ? 4'hF : 4'h0);
      count_zero[r]     <= sample_count[r] == (count_stepped[r] ? 8'hFF : 8'h00);
    end
  end

  always_comb begin
    for (int r = 0; r < REASONS; r++)
      reason_selected[r] = rate[2 * r +: 2] == 2'd1
                        || (rate[2 * r +: 2] == 2'd2 && count_low_zero[r])
                        || (rate[2 * r +: 2] == 2'd3 && count_zero[r]);
  end

  assign selected = |(drop_hot & reason_selected);

  logic drop_selected;

  always_ff @(posedge core_clk) begin
    drop_selected <= selected;
  end

  // release decisions of this cycle
  // Every drop spends one cycle in state_drop, where its one-hot reason picks its
  // sampling count and rate, and one in state_sample, which copies or skips it. The
  // choice is registered in between to keep the nine-way pick out of the head advance.
  logic send_abort;

  always_comb begin
    start         = state_idle && !quarantine && (go_send || go_verdict || (go_cut && cut_open));
    examine       = state_idle && !quarantine && go_drop && !go_send && !go_verdict;
    capture_start = state_sample && !quarantine && drop_selected && slot_free;
    capture_lost  = state_sample && !quarantine && drop_selected && !slot_free;
    skip          = state_sample && !quarantine && !(drop_selected && slot_free);
    sending       = state_send && !quarantine;

    send_abort    = sending && abort_ok;
    frame_sent    = sending && last_ok && at_last;
    issue_abort   = send_abort || (state_abort && credit);
    issue_read    = (sending && read_ok) || (start && launch_ok);
    retire        = send_abort || frame_sent || skip;
  end

  // state transitions
  // A quarantine turns a frame that is leaving into an abort and ends a drop, but lets a
  // copy finish. Every head move passes through state_settle, which a quarantine holds.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      state_idle    <= 1'b1;
      state_send    <= 1'b0;
      state_abort   <= 1'b0;
      state_drop    <= 1'b0;
      state_sample  <= 1'b0;
      state_capture <= 1'b0;
      state_settle  <= 1'b0;
      settle_count  <= 2'd2;
    end else begin
      state_idle    <= (state_idle && !quarantine && !start && !examine)
                    || (state_settle && !quarantine && settle_count == 2'd0);
      state_send    <= start || (sending && !send_abort && !frame_sent);
      state_abort   <= (state_send && quarantine) || (state_abort && !credit);
      state_drop    <= examine;
      state_sample  <= state_drop && !quarantine;
      state_capture <= capture_start || (state_capture && !copy_last);
      state_settle  <= (state_idle && quarantine) || send_abort || frame_sent
                    || (state_abort && credit) || (state_drop && quarantine)
                    || (state_sample && !capture_start) || (state_capture && copy_last)
                    || (state_settle && (quarantine || settle_count != 2'd0));
      settle_count  <= state_settle && !quarantine ? settle_count - 2'd1 : 2'd2;
    end
  end

  // copy of a captured frame
  // The copy reads through its own address, so the frame keeps its room in the store and
  // read_pointer stays at its first word until the copy ends. A quarantine does not stop
  // a copy that has started, because the store already counts its slot as taken.
  logic [4:0] copy_beat;
  logic [3:0] copy_reason;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) copy_last <= 1'b0;
    else          copy_last <= copying && copy_beat == LAST_BEAT - 5'd1;
  end

  assign capture_done = copy_last && !quarantine;
  assign head_advance = retire || capture_done;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      copying   <= 1'b0;
      copy_beat <= '0;
    end else if (capture_start) begin
      copying   <= 1'b1;
      copy_beat <= 5'd1;
    end else if (copying) begin
      copying   <= !copy_last;
      copy_beat <= copy_beat + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_start) begin
      copy_address <= head_last;
      copy_reason  <= drop_reason;
    end else if (copying) begin
      copy_address <= copy_beat == 5'd1 ? read_pointer[10:0] : copy_address + 11'd1;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      read_pointer  <= '0;
      read_next     <= 12'd1;
      write_pointer <= '0;
      head          <= '0;
      tail          <= '0;
      tail_written  <= '0;
      tail_seen     <= '0;
      writing       <= 1'b0;
      tail_stored   <= 1'b0;
      write_index   <= '0;
    end else if (quarantine) begin
      read_pointer <= write_pointer;
      read_next    <= write_pointer + 12'd1;
      head         <= tail;
      tail_written <= tail;
      tail_seen    <= tail;
      writing      <= 1'b0;
    end else begin
      if (write_enable) write_pointer <= write_pointer + 12'd1;
      if (alloc) begin
        tail        <= tail + 7'd1;
        writing     <= 1'b1;
        tail_stored <= 1'b0;
        write_index <= tail[5:0];
      end else if (end_enable) begin
        writing <= 1'b0;
      end
      if (write_enable && write_word[35:34] == FW_LAST) tail_stored <= 1'b1;
      tail_written <= tail;
      tail_seen    <= tail_written;

      if (jump) begin
        read_pointer <= jump_pointer;
        read_next    <= jump_next;
      end else if (issue_read) begin
        read_pointer <= read_next;
        read_next    <= read_next + 12'd1;
      end
      if (head_advance) head <= head + 7'd1;
    end
  end

  // words in the store
  // The count is the pointer difference of the cycle before. It lags by one cycle, which
  // admission and the cut-through test allow for.
  assign jump = skip || capture_done || send_abort;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) stored <= '0;
    else          stored <= write_pointer - read_pointer;
  end

  // release pipeline: store read, then two register stages towards the far TX FIFO
  // The abort word is put in at the second stage, so the EBR output goes straight into
  // read_word, which the capture pipeline shares.
  logic        read_valid;
  logic        read_abort;
  logic        stage_valid;
  logic        stage_abort;
  logic [35:0] read_word;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      read_valid    <= 1'b0;
      read_abort    <= 1'b0;
      stage_valid   <= 1'b0;
      tx_word_valid <= 1'b0;
    end else begin
      read_valid    <= issue_read || issue_abort;
      read_abort    <= issue_abort;
      stage_valid   <= read_valid;
      tx_word_valid <= stage_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_word   <= store_out;
    stage_abort <= read_abort;
    tx_word     <= stage_abort ? {FW_ABORT, 34'd0} : read_word;
  end

  // transmit room
  // A frame starts only while at most 16 words, one 64-byte frame, can be ahead of it
  // on the wire: the TX FIFO's prefetch and the TX MAC's word register hold four, and
  // tx_credit must show at most TX_AHEAD words in the FIFO. tx_credit counts a word nine
  // cycles after its issue (three lane registers, two stages across the die each way,
  // the FIFO's free count and tx_credit itself), and a start comes at least four cycles
  // after the last issue, so up to seven words can be missing from it. The FIFO must
  // therefore show at most TX_AHEAD - 8 words, or at most TX_AHEAD once no word has
  // been issued for eight cycles. TX_WORDS is the count of an empty FIFO.
  // The issue history is a shift register and not a count, because a counter on
  // read_valid made abc9 rebuild the read pointer's enable a level deeper.
  logic [6:0] issue_history;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      issue_history <= '0;
      tx_room       <= 1'b0;
    end else begin
      issue_history <= {issue_history[5:0], read_valid};
      tx_room       <= tx_credit >= 11'(TX_WORDS - TX_AHEAD + 8)
                    || (!read_valid && issue_history == '0 && tx_credit >= 11'(TX_WORDS - TX_AHEAD));
    end
  end

`ifdef ACKF_ASSERT
  always_ff @(posedge core_clk)
    if (!core_rst)
      assert (tx_free <= 11'(TX_WORDS))
        else $error("hold buffer %0d: TX free count %0d above TX_WORDS", PORT, tx_free);
`endif

  // capture pipeline: the beat issued with its store read, the store word registered
  // once more in read_word, because the EBR output is too late for the formatting, then
  // the record word
  // Words past the frame's last data word, and bytes past its end in that word, read 0.
  logic        beat_valid;
  logic [4:0]  beat;
  logic        word_valid;
  logic        word_header;
  logic        word_status;
  logic        beat_past_end;
  logic [1:0]  copy_kind;
  logic [31:0] copy_bytes;
  logic [31:0] byte_mask;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      beat_valid    <= 1'b0;
      word_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      beat_valid    <= capture_start || copying;
      word_valid    <= beat_valid;
      capture_valid <= word_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat        <= capture_start ? 5'd0 : copy_beat;
    word_header <= beat == 5'd0;
    word_status <= beat == 5'd1;
  end

  assign copy_kind  = read_word[35:34];
  assign copy_bytes = {read_word[7:0], read_word[15:8], read_word[23:16], read_word[31:24]};
  assign byte_mask  = copy_kind != FW_LAST ? 32'hFFFF_FFFF
                    : ~(32'hFFFF_FFFF >> (8 * (int'(read_word[33:32]) + 1)));

  always_ff @(posedge core_clk) begin
    capture_first <= word_header;
    if (word_header) begin
      capture_data <= '0;
    end else if (word_status) begin
      capture_data <= {copy_reason, 1'b0, 3'(PORT), 2'b00, read_word[5:0], 5'd0, read_word[ST_LEN_LO +: ST_LEN_W]};
      beat_past_end <= 1'b0;
    end else begin
      capture_data <= beat_past_end || copy_kind == FW_STATUS || copy_kind == FW_ABORT ? 32'd0
                    : copy_bytes & byte_mask;
      if (copy_kind != FW_DATA) beat_past_end <= 1'b1;
    end
  end

  // counter events
  // A frame with a bad receive status is counted by its error alone, whatever its
  // verdict, so counters 5 to 7 take good frames only. A captured drop counts when its
  // copy starts.
  // The events are registered once before they are sorted into counters.
  logic [15:0] event_pulse;
  (* keep *) logic counted;
  logic        count_frame;
  logic        count_good;
  logic        count_pass;
  logic        count_engine;
  logic        count_late;
  logic        count_refused;
  logic        count_lost;

  assign counted = retire || capture_start;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      count_frame   <= 1'b0;
      count_refused <= 1'b0;
      count_lost    <= 1'b0;
      event_pulse   <= '0;
    end else begin
      count_frame   <= counted;
      count_refused <= verdict_in && !verdict_accept;
      count_lost    <= capture_lost;

      event_pulse     <= '0;
      event_pulse[5]  <= count_frame && count_good && count_pass;
      event_pulse[6]  <= count_frame && count_good && !count_pass && count_engine;
      event_pulse[7]  <= count_frame && count_good && !count_pass && !count_engine;
      event_pulse[13] <= count_refused;
      event_pulse[14] <= count_lost;
      event_pulse[15] <= count_frame && count_late;
    end
  end

  always_ff @(posedge core_clk) begin
    count_good   <= head_good;
    count_pass   <= final_pass;
    count_engine <= final_engine;
    count_late   <= sent_late;
  end

  assign port_event = event_pulse;

endmodule
