// Scoreboard
#include "scoreboard.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <sstream>

#include "svdpi.h"

namespace tb {

namespace {
std::string frame_text(const FrameRecord& frame) {
  std::ostringstream text;
  text << "frame " << frame.id << " (port " << frame.port << ", " << ackf::origin_name(frame.generated.origin)
       << ", " << ackf::frame_class_name(frame.classification.frame_class);
  if (frame.generated.kind != ackf::SEG_NONE) text << ", " << ackf::segment_kind_name(frame.generated.kind);
  if (frame.generated.flow >= 0) text << ", flow " << frame.generated.flow;
  text << ", " << frame.generated.bytes.size() << " bytes)";
  return text.str();
}
}  // namespace

int capture_reason(const FrameRecord& frame) {
  if (!frame.status.good) return 8;
  if (frame.start_late) return kReasonLate;
  if (frame.insert_timing == InsertTiming::Late) return kReasonLate;
  if (frame.insert_timing == InsertTiming::Either && !frame.transmitted) return kReasonLate;
  if (frame.classification.lookup_anyway) return 5;
  if (frame.untraced == Untraced::Shed) return kReasonShed;
  if (frame.untraced == Untraced::Late) return kReasonLate;
  if (frame.untraced == Untraced::Either) return kReasonShedOrLate;
  switch (frame.classification.frame_class) {
    case ackf::CLASS_NON_IPV4: return 2;
    case ackf::CLASS_NON_TCP: return 3;
    case ackf::CLASS_FRAGMENT: return 4;
    case ackf::CLASS_MALFORMED: return 5;
    case ackf::CLASS_LOOKUP:
      if (frame.cookie_failed) return frame.tag_window_failed ? 0 : 1;
      return -1;
    default: return -1;
  }
}

unsigned capture_status(const FrameRecord& frame) {
  const ackf::FrameStatus& status = frame.status;
  return (status.good ? 1u : 0u) | (status.fcs_error ? 2u : 0u) | (status.runt ? 4u : 0u) |
         (status.oversize ? 8u : 0u) | (frame.rx_error ? 16u : 0u);
}

Scoreboard::Scoreboard(Bench& bench) : bench_(bench) {}

void Scoreboard::mismatch(const std::string& what) {
  mismatches++;
  bench_.checks().fail(bench_.now(), what);
}

uint64_t Scoreboard::add_frame(unsigned port, const ackf::GenFrame& generated, int rx_error_at) {
  uint64_t id = next_id_++;
  FrameRecord& frame = frames_[id];
  frame.id = id;
  frame.port = port;
  frame.generated = generated;
  frame.classification = ackf::classify(generated.bytes);
  frame.status = ackf::frame_status(generated.bytes);
  frame.rx_error = rx_error_at >= 0;
  if (frame.rx_error) frame.status.good = false;
  frame.lookup = frame.classification.frame_class == ackf::CLASS_LOOKUP || frame.classification.lookup_anyway;
  last_frame_of_index_[static_cast<int64_t>(generated.index)] = id;
  return id;
}

bool Scoreboard::frame_ready(const FrameRecord& frame) const {
  int64_t after = frame.generated.causal_after;
  if (after < 0) return true;
  auto found = last_frame_of_index_.find(after);
  if (found == last_frame_of_index_.end()) return true;
  const FrameRecord& before = frames_.at(found->second);
  if (before.end < 0) return false;
  // A host answers a frame once it has received it, so a reply waits only until its
  // predecessor has left the card, and no longer for its lookup or insert at S8. A
  // predecessor that was dropped releases its reply as soon as the drop is known.
  if (before.resolved) return true;
  // a lost predecessor must not stall the port for ever
  return bench_.now() - before.end > 100 * kUs;
}

namespace {
const char* untraced_name(Untraced how) {
  switch (how) {
    case Untraced::Shed: return "shed";
    case Untraced::Late: return "late";
    case Untraced::Either: return "shed or late";
    default: return "traced";
  }
}
}  // namespace

// Pass or drop of an untraced frame under the policy of its resolution; a segment
// found malformed at its end keeps the malformed policy
bool Scoreboard::untraced_passes(const FrameRecord& frame) const {
  if (frame.classification.lookup_anyway) return ackf::policy_pass(ackf::CLASS_MALFORMED, policy);
  bool shed_pass = (policy >> ackf::POLICY_SHED) & 1;
  bool late_pass = (policy >> kPolicyLate) & 1;
  return frame.untraced == Untraced::Late ? late_pass : shed_pass;
}

void Scoreboard::count_untraced(FrameRecord& frame) {
  if (frame.untraced_counted) return;
  frame.untraced_counted = true;
  bool counted = frame.status.good && !frame.classification.lookup_anyway;
  switch (frame.untraced) {
    case Untraced::Shed: sheds++; break;
    case Untraced::Late: lates++; break;
    default: shed_or_late++; break;
  }
  if (!counted) {
    expect_untraced_slack[frame.port]++;
    return;
  }
  if (frame.untraced == Untraced::Shed) expect_shed[frame.port]++;
  else if (frame.untraced == Untraced::Late) expect_late[frame.port]++;
  else expect_shed_or_late[frame.port]++;
}

// A lookup that never reached S8 was shed by the parser or discarded at S1; which one
// is decided later if the two policies differ. A lookup of a later frame of the port
// at S8, or the frame's age, shows it.
void Scoreboard::mark_untraced(FrameRecord& frame) {
  if (frame.untraced != Untraced::No) return;
  bool shed_pass = (policy >> ackf::POLICY_SHED) & 1;
  bool late_pass = (policy >> kPolicyLate) & 1;
  frame.untraced = Untraced::Either;
  if (frame.classification.lookup_anyway || shed_pass == late_pass) {
    frame.expect = untraced_passes(frame) ? Expect::Pass : Expect::Drop;
  } else {
    frame.expect = Expect::Either;
  }
  frame.reason = "lookup shed or discarded";
  count_untraced(frame);
  if (frame.generated.legit) legit_sheds++;
}

void Scoreboard::attribute(FrameRecord& frame, Untraced how) {
  if (how == Untraced::No || how == Untraced::Either || frame.untraced == how) return;
  if (frame.untraced != Untraced::Either) {
    mismatch(frame_text(frame) + " was taken as " + untraced_name(frame.untraced) + ", but is " + untraced_name(how));
    return;
  }
  if (frame.untraced_counted) {
    shed_or_late--;
    (how == Untraced::Shed ? sheds : lates)++;
    if (frame.status.good && !frame.classification.lookup_anyway) {
      expect_shed_or_late[frame.port]--;
      (how == Untraced::Shed ? expect_shed : expect_late)[frame.port]++;
    }
  }
  frame.untraced = how;
  frame.reason = how == Untraced::Shed ? "lookup shed" : "resolved late";
  if (!frame.resolved) frame.expect = untraced_passes(frame) ? Expect::Pass : Expect::Drop;
}

// An untraced frame that did not leave: the policy that dropped it tells its
// resolution when the two differ, and a legitimate one is a loss unless the case
// allows it.
void Scoreboard::untraced_dropped(FrameRecord& frame) {
  bool shed_pass = (policy >> ackf::POLICY_SHED) & 1;
  bool late_pass = (policy >> kPolicyLate) & 1;
  if (frame.untraced == Untraced::Either && shed_pass != late_pass && !frame.classification.lookup_anyway)
    attribute(frame, shed_pass ? Untraced::Late : Untraced::Shed);
  if (frame.status.good) expect_drop_policy[frame.port]++;
  if (!frame.generated.legit || frame.excused || orphaned(frame.generated.flow)) return;
  bool allowed = allow_legit_late || (allow_legit_shed && frame.generated.kind == ackf::SEG_HANDSHAKE_ACK);
  if (allowed) return;
  legit_dropped++;
  mismatch(frame_text(frame) + " is legitimate but was dropped without its lookup (" + untraced_name(frame.untraced) +
           ")");
}

void Scoreboard::expire_lookups() {
  Time now = bench_.now();
  for (unsigned port = 0; port < 8; port++) {
    for (uint64_t id : lookup_queue_[port]) {
      FrameRecord& frame = frames_.at(id);
      if (frame.end < 0 || now - frame.end <= kUntracedAfter) break;
      if (frame.traced || frame.untraced != Untraced::No || frame.unseen || frame.excused ||
          excused_at(frame.port, frame.end, true))
        continue;
      if (allow_refusal) mark_unseen(frame);
      else mark_untraced(frame);
    }
    // no insert verdict by now can still be in time
    for (uint64_t id : in_flight_[port]) {
      FrameRecord& frame = frames_.at(id);
      if (frame.insert_timing != InsertTiming::Unknown || (!frame.awaiting_grant && frame.grant_age < 0) ||
          frame.end < 0 || now - frame.end <= kUntracedAfter)
        continue;
      if (frame.excused || excused_at(frame.port, frame.end, true)) {
        frame.insert_timing = InsertTiming::Either;
        frame.expect = Expect::Either;
        continue;
      }
      settle_unslotted(frame);
    }
  }
}

// The card counts a shed lookup and a refused frame apart (counters 8 and 9), but from
// outside both are a frame that never reached S8 and never left, so only the sum is known.
void Scoreboard::mark_unseen(FrameRecord& frame) {
  if (frame.unseen) return;
  frame.unseen = true;
  frame.expect = Expect::Drop;
  frame.reason = "shed or refused";
  unseen++;
  if (frame.status.good) expect_unseen[frame.port]++;
}

// A frame that should pass but was dropped, on a port whose transmit side the case
// overloads, is taken as dropped by its start deadline. The hold buffer drops it no
// earlier than START_DEADLINE cycles after its first word left the parser, which is
// after its delimiter arrived, and the next frame of the port starts only after that.
// A next frame on the pins before then shows a drop that the deadline did not make.
// Its lookup, if it had one, reached S8 and stays in the model.
bool Scoreboard::start_late_drop(FrameRecord& frame, Time next_start) {
  if (!((start_late_ports >> frame.port) & 1) || frame.excused || !frame.status.good) return false;
  if (frame.expect != Expect::Pass || frame.untraced != Untraced::No || frame.unseen) return false;
  Time earliest = frame.start + kPreambleTime + kStartDeadline * kCoreCycle;
  if (next_start < earliest) {
    char text[160];
    snprintf(text, sizeof text, " was dropped, but the next frame of its port left %.3f us after its start of frame, "
             "before its start deadline (%.3f us)", (next_start - frame.start) / 1e9, (earliest - frame.start) / 1e9);
    mismatch(frame_text(frame) + text);
    if (frame.generated.legit && !orphaned(frame.generated.flow)) legit_dropped++;
    return true;
  }
  frame.start_late = true;
  frame.reason = "start deadline";
  start_late_margin = std::min(start_late_margin, next_start - earliest);
  start_lates++;
  expect_start_late[frame.port]++;
  return true;
}

// The verdict of a valid cookie or a learning pass leaves when S1 grants its insert, and
// the engine withholds it when it would leave after its frame's deadline. A verdict
// passes the frame, and without one the hold buffer resolves it late by the late policy.
void Scoreboard::settle_insert(FrameRecord& frame, InsertTiming timing, const std::string& reason) {
  bool late_pass = (policy >> kPolicyLate) & 1;
  if (timing == InsertTiming::InTime && inject_once("insert-late")) timing = InsertTiming::Late;
  if (timing == InsertTiming::Late && inject_once("insert-early")) timing = InsertTiming::InTime;
  frame.insert_timing = timing;
  frame.reason = reason;
  if (timing == InsertTiming::InTime) {
    inserts_in_time++;
    frame.expect = Expect::Pass;
  } else {
    inserts_late++;
    frame.expect = late_pass ? Expect::Pass : Expect::Drop;
    if (!frame.excused) expect_insert_late[frame.port]++;
  }
}

// A frame resolved before its insert's verdict slot can only have been resolved late,
// and the slot must then come past the deadline and stay empty.
void Scoreboard::settle_unslotted(FrameRecord& frame) {
  if (frame.insert_timing != InsertTiming::Unknown || (!frame.awaiting_grant && frame.grant_age < 0)) return;
  settle_insert(frame, InsertTiming::Late,
                frame.reason + (frame.awaiting_grant ? ", insert not granted by its deadline"
                                                     : ", resolved before its verdict slot"));
}

// A dropped frame whose insert verdict was withheld: counter 7 as well as 15, and a loss
// that only a case above the engine's rate accepts
void Scoreboard::insert_outcome(FrameRecord& frame, bool left) {
  if (left || frame.excused || frame.insert_timing != InsertTiming::Late) return;
  if (frame.status.good) expect_insert_late_dropped[frame.port]++;
  if (!frame.generated.legit || orphaned(frame.generated.flow) || loss_allowed()) return;
  legit_dropped++;
  mismatch(frame_text(frame) + " is legitimate but was dropped late (" + frame.reason + ")");
}

void Scoreboard::decide(FrameRecord& frame, Expect expect, const std::string& reason) {
  if (frame.expect == Expect::Drop && !frame.status.good) return;  // a bad frame stays dropped
  // a segment found malformed at its end keeps the malformed policy, whatever its lookup gave
  if (frame.classification.lookup_anyway) return;
  frame.expect = expect;
  frame.reason = reason;
  if (expect == Expect::Drop && frame.end >= 0 && !frame.transmitted) {
    // counted when it is seen not to leave
  }
}

void Scoreboard::frame_started(uint64_t id) {
  FrameRecord& frame = frames_.at(id);
  arriving_[frame.port] = static_cast<int64_t>(id);
  if (frame.lookup && filter_enabled && !predict_verdicts) {
    lookup_queue_[frame.port].push_back(id);
    frame.queued_lookup = true;
  }
}

void Scoreboard::frame_sent(uint64_t id, Time start, Time end) {
  FrameRecord& frame = frames_.at(id);
  static const char* watched_flow = getenv("ACKF_WATCH_FLOW");
  if (watched_flow && frame.generated.flow == atoll(watched_flow))
    printf("watch: %.3f us sent %s start %.3f causal_after %lld\n", end / 1e9, frame_text(frame).c_str(), start / 1e9,
           static_cast<long long>(frame.generated.causal_after));
  frame.start = start;
  frame.end = end;
  if (arriving_[frame.port] == static_cast<int64_t>(id)) arriving_[frame.port] = -1;
  // a window set before a reset also covers frames that end after it was set
  if (excused_at(frame.port, end, false)) frame.excused = true;
  expect_rx_frames[frame.port]++;
  if (frame.status.fcs_error) expect_fcs[frame.port]++;
  if (frame.generated.kind == ackf::SEG_HANDSHAKE_ACK && frame.generated.flow >= 0 &&
      !flow_opened_.count(frame.generated.flow))
    flow_opened_[frame.generated.flow] = end;

  if (!frame.status.good) {
    frame.expect = Expect::Drop;
    frame.reason = "receive status not good";
  } else if (!filter_enabled) {
    frame.expect = Expect::Pass;
    frame.reason = "filter disabled";
  } else if (frame.classification.lookup_anyway && predict_verdicts) {
    ackf::SegmentVerdict verdict = model_.process_segment(frame.classification.segment);
    if (verdict.cookie_checked) (verdict.cookie.valid ? cookie_valid : cookie_invalid)++;
    frame.traced = true;
    bool pass = ackf::policy_pass(ackf::CLASS_MALFORMED, policy);
    frame.expect = pass ? Expect::Pass : Expect::Drop;
    frame.reason = "malformed at its end, looked up";
    verdicts_checked++;
  } else if (frame.classification.frame_class == ackf::CLASS_LOOKUP && predict_verdicts) {
    ackf::SegmentVerdict verdict = model_.process_segment(frame.classification.segment);
    if (verdict.cookie_checked) (verdict.cookie.valid ? cookie_valid : cookie_invalid)++;
    frame.traced = true;
    frame.expect = verdict.pass ? Expect::Pass : Expect::Drop;
    frame.reason = verdict.pass ? "model pass" : "model drop";
    verdicts_checked++;
  } else if (frame.classification.frame_class == ackf::CLASS_LOOKUP) {
    // a long frame's verdict can be known before its last byte
    if (!frame.traced && frame.untraced == Untraced::No) frame.expect = Expect::Unknown;
  } else {
    bool pass = ackf::policy_pass(frame.classification.frame_class, policy);
    frame.expect = pass ? Expect::Pass : Expect::Drop;
    frame.reason = std::string("class ") + ackf::frame_class_name(frame.classification.frame_class);
    verdicts_checked++;
  }
  if (frame.lookup && filter_enabled && !predict_verdicts && !frame.queued_lookup) {
    lookup_queue_[frame.port].push_back(id);
    frame.queued_lookup = true;
  }
  if (!frame.transmitted) in_flight_[frame.port].push_back(id);
}

bool Scoreboard::excused_at(unsigned port, Time time, bool table) const {
  for (const auto& window : windows_) {
    if (table && !window.table) continue;
    if (((window.port_mask >> port) & 1) && time >= window.from && time <= window.to) return true;
  }
  return false;
}

void Scoreboard::excuse_window(Time from, Time to, unsigned port_mask, bool table, const std::string& why) {
  windows_.push_back(Window{from, to, port_mask, table});
  unsigned count = 0;
  for (auto& [id, frame] : frames_) {
    if (frame.end < 0 || frame.excused) continue;
    if (((port_mask >> frame.port) & 1) && frame.end >= from && frame.start <= to) {
      frame.excused = true;
      count++;
    }
  }
  printf("note: %s excuses %u frames already sent\n", why.c_str(), count);
}

void Scoreboard::table_cleared() {
  model_.table.clear();
  // the engine's reset empties the insert queue and the grant queue
  for (auto& waiting : grant_waiting_) {
    for (auto& [handle, frames] : waiting)
      for (uint64_t id : frames) frames_.at(id).awaiting_grant = false;
    waiting.clear();
  }
  pending_grants_.clear();
  pending_moves_.clear();
  pending_move_times_.clear();
  orphaned_.insert(inserted_flows_.begin(), inserted_flows_.end());
  inserted_flows_.clear();
}

bool Scoreboard::fields_match(const FrameRecord& frame, const ackf::TraceRecord& record) const {
  const ackf::Segment& segment = frame.classification.segment;
  return segment.key == record.key && segment.dir == static_cast<unsigned>(record.dir) &&
         segment.seq == record.seq && segment.ack == record.ack && segment.len == record.len &&
         segment.win == record.win && segment.flags == record.flags;
}

void Scoreboard::s8_retire(const ackf::TraceRecord& record) {
  trace_records++;
  if (s8_times) s8_times->push_back(bench_.now());
  std::ostringstream where;
  where << "S8 " << ackf::op_kind_name(record.kind) << " port " << record.port << " handle " << record.handle;

  FrameRecord* frame = nullptr;
  if (record.kind == ackf::OP_LOOKUP) {
    if (record.port < 0 || record.port > 7) {
      mismatch(where.str() + ": port out of range");
      return;
    }
    auto& queue = lookup_queue_[record.port];
    size_t index = 0;
    while (index < queue.size() && !fields_match(frames_.at(queue[index]), record)) index++;
    if (index == queue.size()) {
      std::string known;
      FrameRecord* misclassified = nullptr;
      for (auto it = frames_.rbegin(); it != frames_.rend() && known.empty(); ++it) {
        const FrameRecord& candidate = it->second;
        const auto& bytes = candidate.generated.bytes;
        bool seq_inside = false;
        for (size_t at = 0; at + 4 <= bytes.size() && !seq_inside; at++)
          seq_inside = (static_cast<uint32_t>(bytes[at]) << 24 | static_cast<uint32_t>(bytes[at + 1]) << 16 |
                        static_cast<uint32_t>(bytes[at + 2]) << 8 | bytes[at + 3]) == record.seq;
        if (seq_inside && candidate.port == static_cast<unsigned>(record.port)) {
          char head[80];
          snprintf(head, sizeof head, "; bytes 12-23: %02x%02x %02x%02x %02x%02x %02x%02x %02x%02x %02x%02x", bytes[12],
                   bytes[13], bytes[14], bytes[15], bytes[16], bytes[17], bytes[18], bytes[19], bytes[20], bytes[21],
                   bytes[22], bytes[23]);
          known = "; it is " + frame_text(candidate) + head;
          if (!candidate.lookup) misclassified = &frames_.at(candidate.id);
          break;
        }
        bool same_tuple = candidate.classification.tcp &&
                          ackf::canonical_key(candidate.classification.tuple).key == record.key;
        if (candidate.port == static_cast<unsigned>(record.port) && (same_tuple || (candidate.lookup && fields_match(candidate, record))))
          known = "; it is " + frame_text(candidate) + (candidate.traced ? ", already traced" : "") +
                  (candidate.untraced != Untraced::No ? std::string(", taken as ") + untraced_name(candidate.untraced)
                                                      : std::string()) +
                  (candidate.queued_lookup ? "" : ", never queued");
      }
      mismatch(where.str() + ": key " + record.key.text() + " seq " + std::to_string(record.seq) +
               " matches no lookup waiting on that port" + known);
      if (!misclassified) return;
      // replay it anyway, so the model keeps the table state the card has
      frame = misclassified;
      frame->traced = true;
      frame->traced_at = bench_.now();
      frame->handle = record.handle;
      by_handle_[record.port][record.handle] = frame->id;
    }
    if (!frame) {
    for (size_t skipped = 0; skipped < index; skipped++) {
      FrameRecord& lost = frames_.at(queue.front());
      queue.pop_front();
      if (lost.unseen || lost.untraced != Untraced::No) continue;
      if (allow_refusal && !lost.excused) mark_unseen(lost);
      else if (!lost.excused && !excused_at(lost.port, lost.end, true)) mark_untraced(lost);
      else lost.expect = Expect::Either;
    }
    frame = &frames_.at(queue.front());
    queue.pop_front();
    // S1 grants only a lookup young enough to be answered before its frame's deadline
    if (frame->untraced != Untraced::No || frame->unseen) {
      late_traced++;
      mismatch(where.str() + " " + frame_text(*frame) +
               ": the lookup reached S8 after its frame had been resolved without it (" +
               (frame->unseen ? std::string("taken as shed or refused") : std::string(untraced_name(frame->untraced))) +
               ")");
    }
    frame->traced = true;
    frame->traced_at = bench_.now();
    frame->handle = record.handle;
    by_handle_[record.port][record.handle] = frame->id;
    }
  } else if (record.kind == ackf::OP_INSERT || record.kind == ackf::OP_LEARN) {
    auto found = record.port >= 0 && record.port < 8 ? by_handle_[record.port].find(record.handle)
                                                     : by_handle_[0].end();
    if (record.port < 0 || record.port > 7 || found == by_handle_[record.port].end()) {
      mismatch(where.str() + ": no frame waits for this insert");
      return;
    }
    frame = &frames_.at(found->second);
    if (!frame->awaiting_insert) mismatch(where.str() + ": " + frame_text(*frame) + " did not pass a cookie check");
    if (frame->lookup && !fields_match(*frame, record)) mismatch(where.str() + ": fields differ from " + frame_text(*frame));
    frame->awaiting_insert = false;
    if (frame->transmitted) insert_lag = std::max(insert_lag, bench_.now() - frame->left);
  } else if (record.kind == ackf::OP_MOVE) {
    bool queued = false;
    for (size_t at = 0; at < pending_moves_.size(); at++) {
      if (static_cast<int>(pending_moves_[at]) == record.stash_index) {
        stash_.move_waits.push_back(bench_.now() - pending_move_times_[at]);
        pending_moves_.erase(pending_moves_.begin() + at);
        pending_move_times_.erase(pending_move_times_.begin() + at);
        queued = true;
        break;
      }
    }
    if (!queued) mismatch(where.str() + ": MOVE of stash " + std::to_string(record.stash_index) + " was never queued");
  }

  size_t occupancy_before = model_.table.stash_occupancy();
  ackf::OpOutcome outcome = ackf::replay(model_.table, record);
  if (on_retire) on_retire(record, outcome);
  static const char* watched_flow = getenv("ACKF_WATCH_FLOW");
  if (watched_flow && frame && frame->generated.flow == atoll(watched_flow))
    printf("watch: %.3f us %s %s result %d where %d\n", bench_.now() / 1e9, where.str().c_str(),
           frame_text(*frame).c_str(), outcome.result, outcome.where);
  if (record.kind == ackf::OP_LOOKUP && inject_once("verdict")) outcome.result = outcome.result == 0 ? 1 : 0;
  if (frame && record.kind == ackf::OP_LOOKUP)
    frame->tag_window_failed = outcome.result == ackf::RES_MISS && outcome.tag_hits_failed > 0;
  std::string difference = ackf::compare(record, outcome);
  verdicts_checked++;
  if (!difference.empty()) {
    mismatch(where.str() + (frame ? " " + frame_text(*frame) : std::string()) + ": " + difference);
  }
  // each eviction costs a live flow
  if (outcome.evicted)
    printf("note: %s at %.3f us evicted entry %s, %zu stash entries in use\n", where.str().c_str(),
           bench_.now() / 1e9, outcome.evicted_entry.hex().c_str(), model_.table.stash_occupancy());
  stash_account(record, outcome, occupancy_before);
  for (unsigned index : outcome.queued_moves) {
    pending_moves_.push_back(index);
    pending_move_times_.push_back(bench_.now());
  }
  if (record.kind == ackf::OP_FLUSH) {
    pending_moves_.clear();
    pending_move_times_.clear();
    orphaned_.insert(inserted_flows_.begin(), inserted_flows_.end());
    inserted_flows_.clear();
  }

  if (!frame) return;
  if (!frame->lookup) {
    // a frame the classifier rules never look up keeps its policy verdict
    if (record.kind == ackf::OP_LOOKUP && outcome.result != ackf::RES_HIT) frame->awaiting_cookie = true;
    return;
  }
  if (frame->untraced != Untraced::No || frame->unseen) {
    if (record.kind == ackf::OP_LOOKUP && outcome.result != ackf::RES_HIT) frame->awaiting_cookie = true;
    return;
  }
  if (record.kind == ackf::OP_LOOKUP) {
    if (outcome.result == ackf::RES_HIT) decide(*frame, Expect::Pass, "window hit");
    else frame->awaiting_cookie = true;
  } else if (frame->generated.flow >= 0) {
    // the verdict came with the grant; S8 only puts the flow in the table
    inserted_flows_.insert(frame->generated.flow);
  }
}

void Scoreboard::cookie_result(int port, int handle, bool valid, int cws) {
  cookie_results++;
  if (port < 0 || port > 7 || !by_handle_[port].count(handle)) {
    mismatch("cookie result for port " + std::to_string(port) + " handle " + std::to_string(handle) +
             " matches no missed lookup");
    return;
  }
  FrameRecord& frame = frames_.at(by_handle_[port][handle]);
  if (!frame.awaiting_cookie) {
    mismatch("cookie result for " + frame_text(frame) + ", which did not miss");
    return;
  }
  frame.awaiting_cookie = false;
  if (!frame.lookup) {
    frame.awaiting_insert = valid;
    return;
  }
  ackf::CookieResult expected =
      model_.cookies.verify(frame.classification.tuple, frame.classification.segment.ack);
  verdicts_checked++;
  if (expected.valid != valid || (valid && static_cast<int>(expected.cws) != cws)) {
    std::ostringstream text;
    text << "cookie check of " << frame_text(frame) << ": valid " << valid << " cws " << cws << ", expected valid "
         << expected.valid << " cws " << expected.cws;
    mismatch(text.str());
  }
  if (expected.valid) cookie_valid++;
  else cookie_invalid++;
  if (frame.untraced != Untraced::No || frame.unseen) {
    frame.awaiting_insert = valid || learn_active;
    return;
  }
  if (valid || learn_active) {
    // the verdict waits for the insert's grant at S1
    frame.awaiting_insert = true;
    if (frame.status.good && !frame.classification.lookup_anyway) {
      frame.awaiting_grant = true;
      frame.cookie_at = bench_.now();
      frame.reason = valid ? "valid cookie" : "learning";
      grant_waiting_[port][handle].push_back(frame.id);
    }
  } else {
    frame.cookie_failed = true;
    decide(frame, Expect::Drop, "miss and invalid cookie");
  }
}

namespace {
int cycles_between(unsigned from, unsigned to) { return static_cast<int>((to - from) & ((1u << 10) - 1)); }
}  // namespace

// A handle can be reused while an insert still waits, so the grant is matched to the
// oldest frame of its port and handle that waits with the same sequence number. The
// request's 10-bit time wraps while an insert is held, so the age is taken as the one
// of its residues that agrees with the time since the cookie result, which came before
// the frame's deadline.
void Scoreboard::insert_granted(int port, int handle, uint32_t seq, unsigned now, unsigned born) {
  if (port < 0 || port > 7) {
    mismatch("insert granted for port " + std::to_string(port));
    return;
  }
  Grant grant{static_cast<unsigned>(port), handle, kNoFrame, now};
  auto found = grant_waiting_[port].find(handle);
  if (found != grant_waiting_[port].end()) {
    auto& waiting = found->second;
    while (!waiting.empty() && frames_.at(waiting.front()).classification.segment.seq != seq) {
      FrameRecord& skipped = frames_.at(waiting.front());
      if (skipped.awaiting_grant && !skipped.excused)
        mismatch(frame_text(skipped) + " passed its cookie check, but a later insert of its handle was granted first");
      skipped.awaiting_grant = false;
      waiting.pop_front();
    }
    if (!waiting.empty() && frames_.at(waiting.front()).awaiting_grant && !inject_once("insert-grant-lost")) {
      FrameRecord& frame = frames_.at(waiting.front());
      waiting.pop_front();
      frame.awaiting_grant = false;
      int age = cycles_between(born, now);
      int elapsed = static_cast<int>((bench_.now() - frame.cookie_at) / kCoreCycle);
      while (age < elapsed - 2) age += 1 << 10;
      frame.grant_age = age;
      frame.granted_at = bench_.now();
      latest_grant_age = std::max(latest_grant_age, frame.grant_age);
      grant.frame = frame.id;
    }
  }
  pending_grants_.push_back(grant);
}

// Every verdict on the engine's verdict bus. A pass for a frame whose insert waits for
// its grant came too early, and so did a drop after a valid cookie.
void Scoreboard::engine_verdict(int port, int handle, bool pass) {
  bus_verdict_ = BusVerdict{bench_.now(), port, handle, pass};
  if (port < 0 || port > 7) return;
  auto found = by_handle_[port].find(handle);
  if (found == by_handle_[port].end()) return;
  FrameRecord& frame = frames_.at(found->second);
  if (frame.awaiting_grant && !frame.excused)
    mismatch(frame_text(frame) + (pass ? " had a pass verdict before its insert was granted"
                                       : " had a drop verdict after a valid cookie"));
}

// The cycle after an insert's verdict was loaded or withheld, reported after the bus.
// A verdict due no later than VERDICT_DEADLINE - VERDICT_PATH cycles after allocation
// must fill the slot, and a later one must be withheld, so that no insert's verdict
// reaches a hold buffer after its deadline.
void Scoreboard::insert_verdict_slot(int port, int handle, unsigned now) {
  if (inject_once("verdict-slot-port")) port ^= 1;
  if (inject_once("verdict-slot-lost")) return;
  if (pending_grants_.empty()) {
    mismatch("insert verdict slot of port " + std::to_string(port) + " handle " + std::to_string(handle) +
             " without a grant");
    return;
  }
  Grant grant = pending_grants_.front();
  pending_grants_.pop_front();
  if (grant.port != static_cast<unsigned>(port) || grant.handle != handle)
    mismatch("insert verdict slot of port " + std::to_string(port) + " handle " + std::to_string(handle) +
             ", but the oldest grant is of port " + std::to_string(grant.port) + " handle " +
             std::to_string(grant.handle));
  bool given = bus_verdict_.at == bench_.now();
  if (given && (bus_verdict_.port != port || bus_verdict_.handle != handle || !bus_verdict_.pass))
    mismatch("the verdict bus carried port " + std::to_string(bus_verdict_.port) + " handle " +
             std::to_string(bus_verdict_.handle) + (bus_verdict_.pass ? " pass" : " drop") +
             " in the insert verdict slot of port " + std::to_string(port) + " handle " + std::to_string(handle));
  if (!given) {
    expect_withheld[grant.port]++;
    slots_withheld++;
  }
  if (grant.frame == kNoFrame) return;

  FrameRecord& frame = frames_.at(grant.frame);
  int delay = cycles_between(grant.now, now);
  grant_verdict_least = std::min(grant_verdict_least, delay);
  grant_verdict_most = std::max(grant_verdict_most, delay);
  if (delay < kGrantVerdictLeast)
    mismatch(frame_text(frame) + ": its insert verdict slot came " + std::to_string(delay) +
             " cycles after its insert was taken at S1");
  frame.verdict_age = frame.grant_age + delay;
  if (frame.excused || frame.insert_timing == InsertTiming::Either) return;
  const int limit = kVerdictDeadline - kVerdictPath;
  int age = frame.verdict_age;
  if (given && age <= limit && inject_once("verdict-past-deadline")) age = limit + 1;
  if (!given && age > limit && inject_once("verdict-withheld-early")) age = limit;
  bool in_time = age <= limit;
  std::string reason = frame.reason + ", insert granted at age " + std::to_string(frame.grant_age) + ", verdict " +
                       (given ? "given" : "withheld") + " at " + std::to_string(age);
  if (!given) {
    verdicts_withheld++;
    frame.withheld = true;
  }
  if (given && !in_time) {
    verdicts_past_deadline++;
    mismatch(frame_text(frame) + ": its pass verdict left at age " + std::to_string(age) + ", past the " +
             std::to_string(limit) + " cycles its deadline allows");
  } else if (!given && in_time) {
    verdicts_missing++;
    mismatch(frame_text(frame) + ": its pass verdict was withheld at age " + std::to_string(age) +
             ", within the " + std::to_string(limit) + " cycles its deadline allows");
  }
  if (frame.insert_timing == InsertTiming::Unknown)
    settle_insert(frame, given ? InsertTiming::InTime : InsertTiming::Late, reason);
  else if (given)
    mismatch(frame_text(frame) + " was resolved late, but " + reason);
  else
    frame.reason = reason;
}

void Scoreboard::frame_transmitted(const TxFrame& tx) {
  unsigned input = tx.port ^ 4;
  auto& queue = in_flight_[input];
  for (const auto& window : tx_windows_) {
    if (tx.last_time >= window.first && tx.first_time <= window.second) {
      bool found = false;
      for (uint64_t id : queue) found = found || frames_.at(id).generated.bytes == tx.bytes;
      if (!found) {
        // the frame that was leaving is the oldest one of its input port
        if (!queue.empty()) frames_.at(queue.front()).excused = true;
        printf("note: port %u frame of %zu bytes cut by the transmit reset, ignored\n", tx.port, tx.bytes.size());
        return;
      }
    }
  }
  if (!tx.preamble_ok) mismatch("port " + std::to_string(tx.port) + ": frame without a 7-byte preamble and SFD");
  while (!queue.empty()) {
    FrameRecord& frame = frames_.at(queue.front());
    const auto& sent = frame.generated.bytes;
    bool whole = !tx.tx_error && tx.bytes == sent;
    // the byte sent with TX_ER is an error symbol on the wire, not frame data
    size_t data_bytes = tx.error_at >= 0 ? static_cast<size_t>(tx.error_at) : tx.bytes.size();
    bool aborted_prefix = tx.tx_error && data_bytes <= sent.size() &&
                          std::equal(tx.bytes.begin(), tx.bytes.begin() + data_bytes, sent.begin());
    if (whole || aborted_prefix) {
      queue.pop_front();
      frame.transmitted = true;
      frame.resolved = true;
      frame.left = tx.last_time;
      if (aborted_prefix) {
        if (frame.status.good && !frame.excused)
          mismatch(frame_text(frame) + " left port " + std::to_string(tx.port) + " ended with TX_ER although it was good");
        return;
      }
      if (!frame.status.good) {
        mismatch(frame_text(frame) + " left whole although its receive status was bad");
        return;
      }
      settle_unslotted(frame);
      // A lookup frame that leaves before its lookup reached S8 was resolved by the shed
      // or the late policy, since a verdict always follows its S8 retirement.
      if (frame.expect == Expect::Unknown && frame.queued_lookup && !frame.traced && !frame.excused &&
          !excused_at(frame.port, frame.end, true))
        mark_untraced(frame);
      if (frame.untraced == Untraced::Either && frame.expect == Expect::Either) {
        bool shed_pass = (policy >> ackf::POLICY_SHED) & 1;
        attribute(frame, shed_pass ? Untraced::Shed : Untraced::Late);
      }
      if (frame.expect == Expect::Drop && !frame.excused) {
        mismatch(frame_text(frame) + " left port " + std::to_string(tx.port) + " but should be dropped (" +
                 frame.reason + ")");
      } else if (frame.expect == Expect::Unknown && !frame.excused && !excused_at(frame.port, frame.end, true)) {
        mismatch(frame_text(frame) + " left before any S8 verdict for it");
      } else {
        frames_passed++;
        expect_passed[frame.port]++;
        expect_tx[frame.port]++;  // counted against the port it arrived on
      }
      Time latency = tx.last_time - frame.end;
      if (inject_once("latency")) latency += 4 * kUs;
      latency_samples++;
      if (latency > worst_latency && latency > 2 * kUs) {
        // breakdown of each new worst frame
        printf("note: new worst latency %.3f us, %s, last byte at %.3f us", latency / 1e9, frame_text(frame).c_str(),
               frame.end / 1e9);
        if (frame.traced)
          printf(", its lookup at S8 %.3f us later, left %.3f us after that\n", (frame.traced_at - frame.end) / 1e9,
                 (tx.last_time - frame.traced_at) / 1e9);
        else
          printf(", no lookup\n");
      }
      if (latency > worst_latency) worst_latency = latency;
      if (latency > latency_bound && !frame.excused) {
        char text[96];
        snprintf(text, sizeof text, " left %.3f us after its last byte arrived", latency / 1e9);
        mismatch(frame_text(frame) + text);
      }
      return;
    }

    // a later frame left, so this one was dropped
    queue.pop_front();
    frame.resolved = true;
    frames_dropped++;
    // A frame already in the TX FIFO when the transmit reset came is lost with it;
    // the specification names only the frame on the wire, so this is taken as allowed.
    for (const auto& window : tx_windows_)
      if (tx.first_time >= window.first && tx.first_time <= window.second && !frame.excused) {
        frame.excused = true;
        if (frame.expect == Expect::Pass)
          printf("note: %s lost in the TX FIFO by the transmit reset\n", frame_text(frame).c_str());
      }
    settle_unslotted(frame);
    if (start_late_drop(frame, tx.first_time)) continue;
    if (allow_refusal && !frame.traced && !frame.excused && frame.untraced == Untraced::No &&
        frame.expect != Expect::Drop)
      mark_unseen(frame);
    if (frame.unseen) continue;
    if (frame.expect == Expect::Unknown && frame.queued_lookup && !frame.traced && !frame.excused &&
        !excused_at(frame.port, frame.end, true))
      mark_untraced(frame);
    bool orphan = orphaned(frame.generated.flow);
    if (frame.expect == Expect::Pass && !frame.excused) {
      mismatch(frame_text(frame) + " was dropped but should pass (" + frame.reason + ")");
      if (frame.generated.legit && !orphan) legit_dropped++;
    } else if (frame.expect == Expect::Unknown && !frame.excused && !excused_at(frame.port, frame.end, true)) {
      mismatch(frame_text(frame) + " was dropped without an S8 verdict");
    } else if (frame.untraced != Untraced::No && !frame.excused) {
      untraced_dropped(frame);
    } else if (frame.insert_timing == InsertTiming::Late) {
      insert_outcome(frame, false);
    } else if (frame.generated.legit && !frame.excused && !orphan) {
      legit_dropped++;
      mismatch(frame_text(frame) + " is legitimate but was dropped (" + frame.reason + ")");
    } else if (frame.expect == Expect::Drop && frame.status.good) {
      if (frame.lookup && filter_enabled && !frame.classification.lookup_anyway) expect_drop_lookup[frame.port]++;
      else expect_drop_policy[frame.port]++;
    }
  }
  // A cut-through frame cut by a reset or a quarantine ends on the pins before its own
  // last byte has arrived.
  if (tx.tx_error && arriving_[input] >= 0) {
    FrameRecord& frame = frames_.at(static_cast<uint64_t>(arriving_[input]));
    const auto& sent = frame.generated.bytes;
    size_t data_bytes = tx.error_at >= 0 ? static_cast<size_t>(tx.error_at) : tx.bytes.size();
    if (data_bytes <= sent.size() && std::equal(tx.bytes.begin(), tx.bytes.begin() + data_bytes, sent.begin())) {
      frame.transmitted = true;
      frame.resolved = true;
      frame.left = tx.last_time;
      if (frame.status.good && !frame.excused && !excused_at(frame.port, tx.last_time, false))
        mismatch(frame_text(frame) + " left port " + std::to_string(tx.port) +
                 " ended with TX_ER while it still arrived, although it was good");
      return;
    }
  }
  mismatch("port " + std::to_string(tx.port) + ": a " + std::to_string(tx.bytes.size()) +
           "-byte frame left that matches no frame received on port " + std::to_string(input) +
           (tx.tx_error ? " (TX_ER from byte " + std::to_string(tx.error_at) + ")" : " (no TX_ER)"));
}

bool Scoreboard::quiet() const {
  for (unsigned port = 0; port < 8; port++) {
    for (uint64_t id : in_flight_[port]) {
      const FrameRecord& frame = frames_.at(id);
      if (frame.expect == Expect::Pass || frame.expect == Expect::Unknown) return false;
      // an untraced frame whose policies differ is settled by the pins
      if (frame.untraced == Untraced::Either && frame.expect == Expect::Either &&
          bench_.now() - frame.end <= kUntracedAfter)
        return false;
      if (frame.awaiting_cookie || frame.awaiting_insert) return false;
    }
  }
  return true;
}

void Scoreboard::finish() {
  for (unsigned port = 0; port < 8; port++) {
    for (uint64_t id : in_flight_[port]) {
      FrameRecord& frame = frames_.at(id);
      frame.resolved = true;
      bool orphan = orphaned(frame.generated.flow);
      if (frame.excused || frame.unseen) continue;
      if (frame.expect == Expect::Unknown && frame.queued_lookup && !frame.traced &&
          !excused_at(frame.port, frame.end, true)) {
        if (allow_refusal) {
          mark_unseen(frame);
          continue;
        }
        mark_untraced(frame);
      }
      settle_unslotted(frame);
      if (frame.expect == Expect::Pass && start_late_drop(frame, bench_.now())) {
        frames_dropped++;
      } else if (frame.expect == Expect::Pass) {
        mismatch(frame_text(frame) + " never left but should pass (" + frame.reason + ")");
        if (frame.generated.legit && !orphan) legit_dropped++;
      } else if (frame.expect == Expect::Unknown && !excused_at(frame.port, frame.end, true)) {
        mismatch(frame_text(frame) + " never got an S8 verdict");
        if (frame.generated.legit && !orphan) legit_dropped++;
      } else if (frame.untraced != Untraced::No) {
        frames_dropped++;
        untraced_dropped(frame);
      } else if (frame.insert_timing == InsertTiming::Late) {
        frames_dropped++;
        insert_outcome(frame, false);
      } else if (frame.expect == Expect::Drop) {
        frames_dropped++;
        if (frame.generated.legit && !orphan && frame.status.good) {
          legit_dropped++;
          mismatch(frame_text(frame) + " is legitimate but was dropped (" + frame.reason + ")");
        }
        if (frame.status.good) {
          if (frame.lookup && filter_enabled && !frame.classification.lookup_anyway) expect_drop_lookup[frame.port]++;
          else expect_drop_policy[frame.port]++;
        }
      }
      if (frame.awaiting_insert) mismatch(frame_text(frame) + " passed its cookie check but was never inserted");
    }
    in_flight_[port].clear();
  }
  // an insert held past its frame's resolution must still be granted and retire
  for (auto& waiting : grant_waiting_)
    for (auto& [handle, ids] : waiting)
      for (uint64_t id : ids) {
        FrameRecord& frame = frames_.at(id);
        if (!frame.awaiting_grant) continue;
        frame.awaiting_grant = false;
        if (!frame.excused && !orphaned(frame.generated.flow))
          mismatch(frame_text(frame) + " passed its cookie check but its insert was never granted");
      }
  for (const Grant& grant : pending_grants_)
    if (grant.frame != kNoFrame && !frames_.at(grant.frame).excused)
      mismatch(frame_text(frames_.at(grant.frame)) + ": its insert was granted but its verdict slot never came");
  if (!pending_moves_.empty())
    mismatch(std::to_string(pending_moves_.size()) + " queued MOVE operations never reached S8");
}

void Scoreboard::stash_account(const ackf::TraceRecord& record, const ackf::OpOutcome& outcome,
                               size_t occupancy_before) {
  StashFigures& figures = stash_;
  Time now = bench_.now();
  if (figures.since < 0) figures.since = figures.changed = now;
  figures.time_at[figures.occupancy] += now - figures.changed;
  figures.changed = now;
  figures.occupancy = model_.table.stash_occupancy();
  figures.most_pending = std::max(figures.most_pending, pending_moves_.size() + outcome.queued_moves.size());

  bool insert = record.kind == ackf::OP_INSERT || record.kind == ackf::OP_LEARN;
  if (insert && outcome.result != ackf::RES_HIT) {
    figures.inserts++;
    figures.recent_inserts.push_back(now);
    while (figures.recent_inserts.front() <= now - 100 * kUs) figures.recent_inserts.pop_front();
    uint64_t in_10us = 0;
    for (auto it = figures.recent_inserts.rbegin(); it != figures.recent_inserts.rend() && *it > now - 10 * kUs; ++it)
      in_10us++;
    figures.most_in_10us = std::max(figures.most_in_10us, in_10us);
    figures.most_in_100us = std::max<uint64_t>(figures.most_in_100us, figures.recent_inserts.size());
    if (outcome.result == ackf::RES_STASHED || outcome.result == ackf::RES_EVICTED) {
      figures.stash_inserts++;
      figures.seen_by_insert[std::min<size_t>(occupancy_before, ackf::kStashDepth)]++;
    }
    if (outcome.result == ackf::RES_STASHED) stash_filled_[outcome.queued_moves.front()] = now;
    if (outcome.evicted) {
      figures.evictions++;
      printf("note: %u inserts in the 10 us and %zu in the 100 us up to this eviction, %zu moves pending\n",
             static_cast<unsigned>(in_10us), figures.recent_inserts.size(), pending_moves_.size());
    }
  } else if (record.kind == ackf::OP_MOVE && outcome.result != ackf::RES_NOOP) {
    unsigned index = static_cast<unsigned>(record.stash_index) % ackf::kStashDepth;
    if (outcome.result == ackf::RES_MOVED) figures.moves++;
    if (outcome.evicted) figures.evictions++;
    if (outcome.queued_moves.empty()) {
      Time residence = now - stash_filled_[index];
      figures.residence_sum += residence;
      figures.residence_max = std::max(figures.residence_max, residence);
      figures.residences++;
    } else {
      figures.longest_chain = std::max(figures.longest_chain, model_.table.stash(index).moves);
    }
  }
}

void Scoreboard::stash_report(const char* name) {
  StashFigures& figures = stash_;
  Time now = bench_.now();
  if (figures.since < 0) figures.since = figures.changed = now;
  figures.time_at[figures.occupancy] += now - figures.changed;
  figures.changed = now;
  double span = std::max<Time>(now - figures.since, 1);
  printf("%s: stash: %llu inserts, %llu found their four slots full (%.4f per insert), seeing", name,
         static_cast<unsigned long long>(figures.inserts), static_cast<unsigned long long>(figures.stash_inserts),
         figures.inserts ? static_cast<double>(figures.stash_inserts) / figures.inserts : 0.0);
  for (size_t used = 0; used <= ackf::kStashDepth; used++)
    printf(" %llu", static_cast<unsigned long long>(figures.seen_by_insert[used]));
  printf(" with 0 to %u entries in use; evictions %llu\n", ackf::kStashDepth,
         static_cast<unsigned long long>(figures.evictions));
  printf("%s: stash: time with 0 to %u entries in use", name, ackf::kStashDepth);
  for (size_t used = 0; used <= ackf::kStashDepth; used++) printf(" %.3g %%", 100.0 * figures.time_at[used] / span);
  printf("; most moves pending %zu\n", figures.most_pending);
  std::vector<Time>& waits = figures.move_waits;
  std::sort(waits.begin(), waits.end());
  auto quantile = [&](double q) { return waits.empty() ? 0.0 : waits[static_cast<size_t>(q * (waits.size() - 1))] / 1e9; };
  double mean = 0;
  for (Time wait : waits) mean += wait / 1e9;
  if (!waits.empty()) mean /= waits.size();
  printf("%s: stash: %zu moves, S8 to S8 %.3f us least, %.3f mean, %.3f median, %.3f at 99 %%, %.3f most; "
         "residence %.3f us mean, %.3f most, longest chain %u moves; most inserts in 10 us %llu, in 100 us %llu\n",
         name, waits.size(), quantile(0.0), mean, quantile(0.5), quantile(0.99), quantile(1.0),
         figures.residences ? figures.residence_sum / 1e9 / figures.residences : 0.0, figures.residence_max / 1e9,
         figures.longest_chain, static_cast<unsigned long long>(figures.most_in_10us),
         static_cast<unsigned long long>(figures.most_in_100us));
  size_t occupancy = figures.occupancy;
  figures = StashFigures();
  figures.occupancy = occupancy;
  figures.since = figures.changed = now;
}

void Scoreboard::mark_counters() {
  for (unsigned port = 0; port < 8; port++) {
    expect_rx_frames[port] = expect_fcs[port] = expect_passed[port] = expect_tx[port] = 0;
    expect_drop_lookup[port] = expect_drop_policy[port] = expect_shed[port] = expect_unseen[port] = 0;
    expect_late[port] = expect_shed_or_late[port] = expect_untraced_slack[port] = 0;
    expect_start_late[port] = 0;
    expect_insert_late[port] = expect_insert_late_dropped[port] = expect_withheld[port] = 0;
    expect_capture_lost[port] = 0;
  }
  cookie_valid = cookie_invalid = 0;
  model_mark_ = model_.table.counters;
}

void Scoreboard::compare_counters(const CounterSet& before, const CounterSet& after, bool engine_only_totals) {
  auto check = [&](const std::string& name, uint32_t got, uint64_t expected) {
    if (inject_once("counter")) got++;
    verdicts_checked++;
    if (got != static_cast<uint32_t>(expected))
      mismatch("counter " + name + " is " + std::to_string(got) + ", expected " + std::to_string(expected));
    else
      bench_.checks().pass();
  };
  if (!engine_only_totals) {
    for (unsigned port = 0; port < 8; port++) {
      auto delta = [&](unsigned n) { return after.port[port][n] - before.port[port][n]; };
      std::string prefix = "port " + std::to_string(port) + " ";
      check(prefix + "rx frames", delta(PC_RX_FRAMES), expect_rx_frames[port]);
      check(prefix + "FCS errors", delta(PC_FCS_ERRORS), expect_fcs[port]);
      check(prefix + "passed", delta(PC_PASSED), expect_passed[port]);
      check(prefix + "dropped by lookup", delta(PC_DROPPED_LOOKUP), expect_drop_lookup[port]);
      check(prefix + "dropped by policy", delta(PC_DROPPED_POLICY),
            expect_drop_policy[port] + expect_start_late[port] + expect_insert_late_dropped[port]);
      check(prefix + "tx frames", delta(PC_TX_FRAMES), expect_tx[port]);
      check(prefix + "capture lost", delta(PC_CAPTURE_LOST), expect_capture_lost[port]);
      compare_untraced(port, delta(PC_SHED), delta(PC_LATE));
    }
  }
  const auto& model = model_.table.counters;
  const auto& mark = model_mark_;
  auto engine = [&](unsigned n) { return after.engine[n] - before.engine[n]; };
  check("engine lookups", engine(0), model.lookups - mark.lookups);
  check("engine hits", engine(1), model.hits - mark.hits);
  check("engine misses", engine(2), model.misses - mark.misses);
  check("engine cookie valid", engine(3), cookie_valid);
  check("engine cookie invalid", engine(4), cookie_invalid);
  check("engine inserts", engine(5), model.inserts - mark.inserts);
  check("engine moves", engine(6), model.moves - mark.moves);
  check("engine evictions", engine(7), model.evictions - mark.evictions);
  check("engine scrubbed", engine(8), model.scrubbed - mark.scrubbed);
  check("engine flushes", engine(9), model.flushes - mark.flushes);
  check("engine learned", engine(10), model.learned - mark.learned);
  check("engine tag hits failing the window", engine(11), model.tag_window_fails - mark.tag_window_fails);

  // Engine counter 12 counts the lookups discarded at S1 and the insert verdicts withheld,
  // and each leaves its frame to be resolved late, so after a drain it equals the frames
  // resolved late less those of the start deadline, apart from the lookups of frames that
  // take another policy.
  uint64_t late_known = 0, either = 0, slack = 0, withheld = 0;
  for (unsigned port = 0; port < 8; port++) {
    late_known += expect_late[port];
    either += expect_shed_or_late[port];
    withheld += expect_withheld[port];
    // an overload phase counts its untraced frames with the refused ones
    slack += expect_untraced_slack[port] + expect_unseen[port];
  }
  uint32_t discarded = engine(kEngineDiscarded);
  if (inject_once("discarded")) discarded++;
  verdicts_checked++;
  if (discarded < late_known + withheld || discarded > late_known + withheld + either + slack)
    mismatch("engine counter 12 (lookups discarded and insert verdicts withheld past their deadline) is " +
             std::to_string(discarded) + ", expected " + std::to_string(late_known) + " discarded" +
             (either + slack ? " (up to " + std::to_string(late_known + either + slack) + ")" : std::string()) +
             " and " + std::to_string(withheld) + " withheld");
  else
    bench_.checks().pass();
  if (!engine_only_totals) {
    int64_t late_total = 0;
    for (unsigned port = 0; port < 8; port++)
      late_total += static_cast<int64_t>(after.port[port][PC_LATE] - before.port[port][PC_LATE]) -
                    static_cast<int64_t>(expect_start_late[port]);
    verdicts_checked++;
    if (discarded < late_total || discarded > late_total + static_cast<int64_t>(slack))
      mismatch("engine counter 12 is " + std::to_string(discarded) + " but the ports counted " +
               std::to_string(late_total) + " frames resolved late, those of the start deadline excluded");
    else
      bench_.checks().pass();
  }
}

// Counters 8 and 15 against the untraced frames of one port. A frame known shed or
// late counts in its own counter, one that could be either in one of the two, and a
// slack frame in at most one.
void Scoreboard::compare_untraced(unsigned port, uint32_t shed, uint32_t late) {
  std::string prefix = "port " + std::to_string(port) + " ";
  if (inject_once("late")) late++;
  verdicts_checked++;
  int64_t extra_shed = static_cast<int64_t>(shed) - static_cast<int64_t>(expect_shed[port]);
  int64_t extra_late = static_cast<int64_t>(late) - static_cast<int64_t>(expect_late[port]) -
                       static_cast<int64_t>(expect_start_late[port]) - static_cast<int64_t>(expect_insert_late[port]);
  int64_t either = static_cast<int64_t>(expect_shed_or_late[port]);
  int64_t slack = static_cast<int64_t>(expect_untraced_slack[port]);
  std::string seen = "counters 8 and 15 are " + std::to_string(shed) + " and " + std::to_string(late) + ", expected " +
                     std::to_string(expect_shed[port]) + " shed and " +
                     std::to_string(expect_late[port] + expect_start_late[port] + expect_insert_late[port]) + " late";
  if (expect_start_late[port]) seen += " (" + std::to_string(expect_start_late[port]) + " by the start deadline)";
  if (expect_insert_late[port]) seen += " (" + std::to_string(expect_insert_late[port]) + " without their insert's verdict)";
  if (either) seen += " and " + std::to_string(either) + " more in either";
  if (slack) seen += ", with up to " + std::to_string(slack) + " more";
  if (extra_shed < 0 || extra_late < 0 || extra_shed + extra_late < either || extra_shed + extra_late > either + slack)
    mismatch(prefix + seen);
  else
    bench_.checks().pass();
}

}  // namespace tb

// S8 trace from the flow engine
extern "C" void ackf_s8_retire(int kind, int port, int handle, const svBitVecVal* key, int dir, int seq, int ack,
                               int len, int win, int flags, int cws, int stash_index, int scrub_addr, int epoch,
                               int result, int where, const svBitVecVal* entry) {
  tb::Bench* bench = tb::current_bench();
  if (!bench) return;
  ackf::TraceRecord record;
  record.kind = kind;
  record.port = port;
  record.handle = handle;
  uint32_t key_words[3] = {key[0], key[1], key[2]};
  record.key = ackf::Key::from_words(key_words);
  record.dir = dir;
  record.seq = static_cast<uint32_t>(seq);
  record.ack = static_cast<uint32_t>(ack);
  record.len = len;
  record.win = win;
  record.flags = flags;
  record.cws = cws;
  record.stash_index = stash_index;
  record.scrub_address = static_cast<uint32_t>(scrub_addr);
  record.epoch = epoch;
  record.result = result;
  record.where = where;
  uint32_t entry_words[3] = {entry[0], entry[1], entry[2] & 0xFF};
  record.entry = ackf::Word72::from_words(entry_words);
  bench->scoreboard().s8_retire(record);
}

extern "C" void ackf_insert_grant(int port, int handle, int seq, int now, int born) {
  tb::Bench* bench = tb::current_bench();
  if (bench)
    bench->scoreboard().insert_granted(port, handle, static_cast<uint32_t>(seq), static_cast<unsigned>(now),
                                       static_cast<unsigned>(born));
}

extern "C" void ackf_engine_verdict(int port, int handle, int pass) {
  tb::Bench* bench = tb::current_bench();
  if (bench) bench->scoreboard().engine_verdict(port, handle, pass != 0);
}

extern "C" void ackf_insert_verdict_slot(int port, int handle, int now) {
  tb::Bench* bench = tb::current_bench();
  if (bench) bench->scoreboard().insert_verdict_slot(port, handle, static_cast<unsigned>(now));
}

extern "C" void ackf_cookie_result(int port, int handle, int valid, int cws) {
  tb::Bench* bench = tb::current_bench();
  if (bench) bench->scoreboard().cookie_result(port, handle, valid != 0, cws);
}
