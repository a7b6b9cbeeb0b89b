// Scoreboard: expected treatment of every frame, S8 trace replay and output checks
#ifndef ACKF_SCOREBOARD_H
#define ACKF_SCOREBOARD_H

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "../../model/ackf_model.h"
#include "bench.h"
#include "phy.h"

namespace tb {

enum class Expect { Unknown, Pass, Drop, Either };

// How a lookup that never reached S8 was resolved. The parser sheds a lookup when its
// request queue is full (shed policy, counter 8), and S1 discards one past its age
// limit, whose frame the hold buffer then resolves at its deadline (late policy,
// counter 15). Both look the same from outside unless the two policies differ, the
// frame's capture record names its reason, or the counters leave one choice.
enum class Untraced { No, Shed, Late, Either };

// A miss deferred behind a pending insert waits in the insert queue as a re-lookup,
// which S1 grants or, once too old at the queue head, discards.
enum class Relookup { None, Queued, Granted, Retired, Discarded, Lost };

struct FrameRecord {
  uint64_t id = 0;
  unsigned port = 0;
  ackf::GenFrame generated;
  ackf::Classification classification;
  ackf::FrameStatus status;
  bool rx_error = false;
  Time start = 0;
  Time end = -1;               // last nibble on the receive pins, -1 while not sent
  Expect expect = Expect::Unknown;
  std::string reason;          // what decided the verdict
  bool lookup = false;
  bool queued_lookup = false;  // waits in the S8 match queue of its port
  bool traced = false;         // LOOKUP reached S8
  Time traced_at = -1;
  Untraced untraced = Untraced::No;   // the lookup never reached S8
  bool untraced_counted = false;      // taken into the expected counters
  bool unseen = false;         // overload: never reached S8 or the pins, so shed or refused
  bool awaiting_cookie = false;
  bool awaiting_insert = false;
  int handle = -1;
  bool transmitted = false;
  bool resolved = false;       // left, or known not to leave
  bool excused = false;        // inside a reset window: either outcome is accepted
  bool tag_window_failed = false;  // the lookup found its tag but no candidate passed the window check
  bool cookie_failed = false;      // the missed lookup's cookie check failed outside learning
  bool start_late = false;         // dropped late by the hold buffer's start deadline
  ackf::Key lookup_key;             // key of its latest lookup at S8
  ackf::Segment lookup_segment;     // that lookup's segment and epoch, as traced
  int lookup_epoch = 0;
  // A first miss checked against the pending entry of the newest of the inserts of its
  // b0 and tag that S1 had not taken. A pass is its verdict, and its cookie result is
  // ignored.
  bool pend_checked = false;
  bool pend_passed = false;
  bool pend_verdict_seen = false;
  unsigned pend_met = 0, pend_untaken = 0;   // matching inserts at the compare, and those not taken
  int pend_place = -1;                       // ring place of the checked entry
  bool pend_wrapped = false;                 // an older untaken insert had a higher ring place
  Time cookie_at = -1;              // its latest cookie result
  unsigned deferrals = 0;           // times its miss was deferred, never more than once
  Relookup relookup = Relookup::None;
  std::vector<uint64_t> awaited;    // pending inserts of its b0 and tag at the deferral
  bool early = false;               // sent round from the re-lookup slot
  bool early_cookie = false;        // the ignored cookie result of that miss still to come
  int relookup_age = -1;            // core cycles from allocation to the re-lookup's take at S1
  int grant_age = -1;               // the same to its insert's take
  Time granted_at = -1;
  Time verdict_at = -1;             // its latest verdict on the engine's verdict bus
  int verdict_age = -1;
  bool verdict_pass = false;
  Time allocated = -1;              // its hold-buffer allocation, from the first age the engine reports
  Time left = 0;
};

// Drop reason of a frame the hold buffer dropped, as the capture record gives it,
// -1 when the frame carries none, or kReasonShedOrLate when it is 6 or 9 and the
// testbench cannot tell which
constexpr int kReasonShed = 6;
constexpr int kReasonLate = 9;
constexpr int kReasonShedOrLate = -2;
int capture_reason(const FrameRecord& frame);
// Bits 5 to 0 of the frame's status word
unsigned capture_status(const FrameRecord& frame);

// Register addresses
enum Register : uint16_t {
  REG_ID = 0x0000,
  REG_CONTROL = 0x0001,
  REG_STATUS = 0x0002,
  REG_RESET = 0x0003,
  REG_POLICY = 0x0004,
  REG_SERVER_WSCALE = 0x0005,
  REG_EPOCH_PERIOD = 0x0006,
  REG_FLUSH = 0x0007,
  REG_WATCHDOG = 0x0008,
  REG_WATCHDOG_PERIOD = 0x0009,
  REG_RELAY = 0x000A,
  REG_QUARANTINE = 0x000B,
  REG_LEARN_PERIOD = 0x000C,
  REG_PHY_RESET = 0x000E,
  REG_HASH_SEED = 0x0010,
  REG_SECRET = 0x0018,
  REG_SLOT = 0x0020,
  REG_COMMIT = 0x0021,
  REG_SNAPSHOT = 0x0030,
  REG_PORT_COUNTERS = 0x0100,
  REG_ENGINE_COUNTERS = 0x0200
};

// Per-port counter numbers of the register map
enum PortCounter {
  PC_RX_FRAMES = 0,
  PC_RX_BYTES = 1,
  PC_FCS_ERRORS = 2,
  PC_LENGTH_ERRORS = 3,
  PC_FIFO_OVERFLOWS = 4,
  PC_PASSED = 5,
  PC_DROPPED_LOOKUP = 6,
  PC_DROPPED_POLICY = 7,
  PC_SHED = 8,
  PC_HOLD_OVERFLOW = 9,
  PC_TX_FRAMES = 10,
  PC_TX_ABORTED = 11,
  PC_QUARANTINE_EVENTS = 12,
  PC_STALE_VERDICTS = 13,
  PC_CAPTURE_LOST = 14,
  PC_LATE = 15,
  PORT_COUNTERS = 16
};
constexpr unsigned kEngineCounters = 13;
constexpr unsigned kEngineDiscarded = 12;

// POLICY bit of frames resolved late by their deadline (1 = pass)
constexpr unsigned kPolicyLate = 6;

// Start deadline of the hold buffer, in core cycles from a frame's allocation
constexpr unsigned kStartDeadline = 212;
// Verdict deadline and the path from the engine's verdict register to the hold buffer
constexpr int kVerdictDeadline = 192;
constexpr int kVerdictPath = 4;
// S1 grants a request, a re-lookup included, only while its age is at most this
constexpr int kDiscardAge = 124;
// The engine keeps its pending inserts in a ring of this many places, and an insert
// takes the place of its serial modulo the ring's size.
constexpr int kPendingRing = 20;
// misses the re-lookup slot holds at once
constexpr size_t kSlotPlaces = 2;
constexpr Time kCoreCycle = 40 * kNs / 3;
// preamble and SFD on the receive pins
constexpr Time kPreambleTime = 64 * kNs;

struct CounterSet {
  uint32_t port[8][PORT_COUNTERS] = {};
  uint32_t engine[kEngineCounters] = {};
};

class Scoreboard {
 public:
  explicit Scoreboard(Bench& bench);

  // configuration mirrored from what the test writes to the device
  ackf::ReferenceFilter& model() { return model_; }
  unsigned policy = ackf::kPolicyReset;
  bool filter_enabled = false;
  bool learn_active = false;
  // overload cases: a legitimate handshake ACK may lose its lookup to a shed or a discard
  bool allow_legit_shed = false;
  // directed cases that make legitimate frames late on purpose
  bool allow_legit_late = false;
  // overload cases: a good frame that never reaches S8 or the pins was shed or refused
  // for lack of hold-buffer room, and is counted instead of failed
  bool allow_refusal = false;
  // Input ports whose paired transmit side the case overloads. A frame of theirs that
  // should pass may be dropped by its start deadline, which the scoreboard accepts
  // only once the deadline can have passed.
  unsigned start_late_ports = 0;
  // The gate-level netlist has no S8 trace, so lookups are decided by the model in
  // the order their frames end, which directed traffic with spaced frames allows.
#ifdef ACKF_GATE
  bool predict_verdicts = true;
#else
  bool predict_verdicts = false;
#endif   // overload cases: a shed legitimate lookup is no failure
  Time latency_bound = 4 * kUs;
  // No frame may leave later than 4 us after its last byte, so a lookup that has not
  // reached S8 by then can no longer decide its frame.
  static constexpr Time kUntracedAfter = 4 * kUs;

  // traffic
  uint64_t add_frame(unsigned port, const ackf::GenFrame& frame, int rx_error_at = -1);
  bool frame_ready(const FrameRecord& frame) const;
  void frame_started(uint64_t id);
  void frame_sent(uint64_t id, Time start, Time end);
  void frame_transmitted(const TxFrame& frame);
  FrameRecord& frame(uint64_t id) { return frames_[id]; }
  const std::map<uint64_t, FrameRecord>& frames() const { return frames_; }
  size_t frame_count() const { return frames_.size(); }
  bool quiet() const;            // nothing sent is still unresolved
  // A lookup that has not reached S8 when its frame is more than kUntracedAfter past its
  // last byte will never be used, so it was shed or discarded.
  void expire_lookups();
  // what a capture record or a case learned about an untraced frame
  void attribute(FrameRecord& frame, Untraced how);
  void excuse_window(Time from, Time to, unsigned port_mask, bool table, const std::string& why);
  void tx_window(Time from, Time to) { tx_windows_.push_back({from, to}); }
  bool orphaned(int64_t flow) const { return flow >= 0 && orphaned_.count(flow); }
  void table_cleared();                  // the DUT table was emptied by a reset

  // trace
  void s8_retire(const ackf::TraceRecord& record);
  std::vector<Time>* s8_times = nullptr;   // when set, the time of every S8 retirement
  // every S8 retirement with what the model made of it, after the replay
  std::function<void(const ackf::TraceRecord&, const ackf::OpOutcome&)> on_retire;
  // again: 0 ordinary, 1 deferred, 2 ignored behind the re-lookup slot, 3 ignored after a
  // passing pending check; pend: the serial of the pending entry it creates, or -1
  void cookie_result(int port, int handle, bool valid, int cws, int again, int pend);
  void pend_check(int port, int handle, int pend, bool pass, const ackf::Word72& entry);
  void insert_granted(int port, int handle, int age);
  void relookup_taken(int port, int handle, int age, bool discard, bool slot = false);
  void engine_verdict(int port, int handle, bool pass, int age);
  void engine_reset();

  // end of run
  void finish();
  void compare_counters(const CounterSet& before, const CounterSet& after, bool engine_only_totals);
  void mark_counters();   // expected counts restart from zero with a new counter baseline
  void stash_report(const char* name);   // prints the stash figures since the last report and restarts them
  void compare_untraced(unsigned port, uint32_t shed, uint32_t late);

  // statistics
  uint64_t frames_passed = 0, frames_dropped = 0, verdicts_checked = 0, mismatches = 0;
  uint64_t legit_dropped = 0, trace_records = 0, cookie_results = 0;
  uint64_t sheds = 0, lates = 0, shed_or_late = 0, legit_sheds = 0, unseen = 0;
  uint64_t late_traced = 0;   // lookups that reached S8 after their frame was resolved without them
  // valid cookies and learning passes, verdicts on the engine's bus and how old they were
  uint64_t cookie_passes = 0, bus_verdicts = 0, verdicts_past_deadline = 0;
  int worst_verdict_age = -1, worst_pass_age = -1;
  // misses deferred behind a pending insert, and their re-lookups granted and discarded
  uint64_t deferrals = 0, early_deferrals = 0, relookups = 0, relookup_discards = 0;
  // misses sent round from the re-lookup slot in the cycle an occupant left it, those
  // that took its second place behind an earlier miss, and misses whose inserts were all
  // taken but which found both places of the slot held
  uint64_t slot_handovers = 0, slot_seconds = 0, slot_held_misses = 0;
  // misses beside an insert of their b0 and tag whose cookie result came in the cycle of
  // their write-back, which is not yet pending at the compare
  uint64_t boundary_misses = 0;
  int oldest_relookup = -1;
  // pending entries created, the misses checked against one and how many passed, and
  // the inserts that wrote one
  uint64_t pending_created = 0, pending_checks = 0, pending_passes = 0, pending_writes = 0;
  // checks of misses that met two or more untaken inserts, and of them the checks whose
  // newest insert had a lower ring place than an older one (the ring had wrapped)
  uint64_t pending_several = 0, pending_wrapped = 0;
  // inserts that wrote an entry a check had passed on, and of them those whose flow the
  // table already held, which skipped the lookup that would have made them an update
  uint64_t pending_changed_writes = 0, pending_changed_held = 0;
  int next_pending_serial() const { return pend_next_; }
  int latest_grant_age = -1;   // oldest age at which an insert was granted
  uint64_t start_lates = 0;   // frames dropped by their start deadline
  // least time from such a drop's earliest deadline to the next frame of its port
  Time start_late_margin = INT64_MAX;
  Time worst_latency = 0;
  Time insert_lag = 0;   // longest time from a frame leaving to its own insert at S8
  uint64_t latency_samples = 0;

  // expected counter increments, per port
  uint64_t expect_rx_frames[8] = {}, expect_fcs[8] = {}, expect_passed[8] = {}, expect_tx[8] = {};
  uint64_t expect_drop_lookup[8] = {}, expect_drop_policy[8] = {}, expect_shed[8] = {};
  uint64_t expect_unseen[8] = {};   // counters 8 and 9 together, with counter 4 if a FIFO overflowed
  // untraced good frames: known shed, known late, and either of the two
  uint64_t expect_late[8] = {}, expect_shed_or_late[8] = {};
  // frames dropped by their start deadline, which count in 7 and 15
  uint64_t expect_start_late[8] = {};
  // frames resolved late because their re-lookup was discarded or still waited, a part
  // of expect_late
  uint64_t expect_relookup_late[8] = {};
  // Untraced lookups of bad frames and of segments found malformed at their end. Their
  // frames take another policy, and the documents do not say whether counter 8 or 15
  // or engine counter 12 counts them, so each may add one to those.
  uint64_t expect_untraced_slack[8] = {};
  uint64_t expect_capture_lost[8] = {};   // set by the capture cases, 0 elsewhere
  uint64_t cookie_valid = 0, cookie_invalid = 0;

 private:
  void mismatch(const std::string& what);
  void mark_untraced(FrameRecord& frame);
  void count_untraced(FrameRecord& frame);
  void untraced_dropped(FrameRecord& frame);
  bool untraced_passes(const FrameRecord& frame) const;
  void mark_unseen(FrameRecord& frame);
  bool start_late_drop(FrameRecord& frame, Time next_start);
  FrameRecord* relookup_retired(const ackf::TraceRecord& record, const std::string& where);
  void settle_relookup(FrameRecord& frame);
  void relookup_late(FrameRecord& frame, const std::string& reason);
  void verdicts_overdue();
  void judge_deferral(FrameRecord& frame, bool valid, bool again);
  bool early_deferral(FrameRecord& frame, const char* what);
  void relookup_outcome(FrameRecord& frame, int port, int handle, int age, bool discard);
  // Misses sent round from the re-lookup slot, in the order they were loaded, each from
  // its S9 until S1 takes or discards it. A miss finds room at its S9 when fewer than
  // kSlotPlaces misses hold the slot then, not counting one that S1 takes in that very
  // cycle. S1 takes and discards them in order.
  struct SlotHold {
    uint64_t frame = 0;
    Time from = -1, released = -1;
  };
  std::deque<SlotHold> slot_holds_;
  std::vector<const SlotHold*> slot_holders(Time s9) const;
  const SlotHold* slot_left(Time s9) const;
  std::string holders_text(const std::vector<const SlotHold*>& holders) const;
  std::string slot_text(const SlotHold& hold) const;
  bool loss_allowed() const { return allow_legit_shed || allow_legit_late || allow_refusal; }
  void decide(FrameRecord& frame, Expect expect, const std::string& reason);
  bool excused_at(unsigned port, Time time, bool table) const;
  bool fields_match(const FrameRecord& frame, const ackf::TraceRecord& record) const;

  struct Window {
    Time from, to;
    unsigned port_mask;
    bool table;
  };

  Bench& bench_;
  ackf::ReferenceFilter model_;
  std::map<uint64_t, FrameRecord> frames_;
  uint64_t next_id_ = 0;
  std::array<std::deque<uint64_t>, 8> in_flight_;      // per input port, in send order
  std::array<int64_t, 8> arriving_{{-1, -1, -1, -1, -1, -1, -1, -1}};   // frame on the receive pins
  std::array<std::deque<uint64_t>, 8> lookup_queue_;   // per input port, lookups not yet traced
  std::array<std::map<int, uint64_t>, 8> by_handle_;   // DUT handle to frame
  std::deque<unsigned> pending_moves_;
  // An insert is pending from its cookie result to its write-back at S8. They are kept
  // a while after that for the checks of the misses and re-lookups that came before.
  struct PendingInsert {
    uint64_t serial = 0;
    int pend = -1;   // the engine's serial of its pending entry
    unsigned port = 0;
    int handle = 0;
    uint64_t frame = 0;
    ackf::HashResult hash;
    Time joined = -1, granted = -1, retired = -1;
    int place() const { return pend < 0 ? -1 : pend % kPendingRing; }
  };
  std::deque<PendingInsert> inserts_;
  uint64_t insert_serial_ = 0;
  PendingInsert* pending_insert(uint64_t serial);
  // The inserts of a miss's b0 and tag pending in the cycle after its write-back, and
  // those of them that S1 had not taken by then
  void matching_inserts(const FrameRecord& frame, std::vector<uint64_t>& pending, std::vector<uint64_t>& untaken);
  // the newest of some inserts, or the oldest
  PendingInsert* newest_insert(const std::vector<uint64_t>& serials, bool newest = true);
  std::string inserts_text(const std::vector<uint64_t>& serials);
  // a first miss with an untaken matching insert must have had its pending check
  void require_check(const FrameRecord& frame, bool checked, bool again);
  // The engine counts its serials from its own reset and the model from its clear, and
  // the two need not coincide, so each serial is mapped to the model's.
  std::map<int, int> pend_in_model_;
  int pend_next_ = 0, model_pend_next_ = 0;
  void watch_queue_event(const char* what, bool again, unsigned port, int handle, int age);
  // the insert queue in push order: inserts by serial, re-lookups by frame
  struct QueueEntry {
    bool again = false;
    unsigned port = 0;
    int handle = 0;
    uint64_t frame = 0;
    uint64_t serial = 0;
  };
  std::deque<QueueEntry> insert_queue_;
  std::array<std::map<int, uint64_t>, 8> relookups_granted_;   // handle to frame, from take to S8
  // the verdict each cookie result puts on the bus in the next cycle
  struct DueVerdict {
    Time at;
    unsigned port;
    int handle;
    bool pass;
    uint64_t frame;
  };
  std::deque<DueVerdict> verdicts_due_;
  std::deque<Time> pending_move_times_;   // S8 time of the operation that queued each pending move

  // stash figures: occupancy over time, what each insert that needed the stash found,
  // how long a move took from its queueing S8 to its own, and the insert rate
  struct StashFigures {
    Time since = -1, changed = -1;
    size_t occupancy = 0;
    std::array<Time, ackf::kStashDepth + 1> time_at{};
    std::array<uint64_t, ackf::kStashDepth + 1> seen_by_insert{};
    uint64_t inserts = 0, stash_inserts = 0, moves = 0, evictions = 0;
    std::vector<Time> move_waits;
    Time residence_sum = 0, residence_max = 0;
    uint64_t residences = 0;
    unsigned longest_chain = 0;
    size_t most_pending = 0;
    std::deque<Time> recent_inserts;   // S8 times within the last 100 us
    uint64_t most_in_10us = 0, most_in_100us = 0;
  } stash_;
  std::array<Time, ackf::kStashDepth> stash_filled_{};
  void stash_account(const ackf::TraceRecord& record, const ackf::OpOutcome& outcome, size_t occupancy_before);
  std::vector<Window> windows_;
  std::map<int64_t, Time> flow_opened_;
  std::set<int64_t> inserted_flows_, orphaned_;
  std::vector<std::pair<Time, Time>> tx_windows_;
  std::map<int64_t, uint64_t> last_frame_of_index_;   // generator index to frame id
  ackf::EngineCounters model_mark_;
};

}  // namespace tb

#endif
