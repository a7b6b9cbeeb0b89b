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

// ACKF_WATCH_QUEUE prints every push, take and discard of the insert queue
bool watch_queue() {
  static const bool watched = getenv("ACKF_WATCH_QUEUE") != nullptr;
  return watched;
}
}  // namespace

int capture_reason(const FrameRecord& frame) {
  if (!frame.status.good) return 8;
  if (frame.start_late) return kReasonLate;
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
  mismatch(frame_text(frame) + " is legitimate but was dropped without its " +
           (frame.relookup != Relookup::None ? "re-lookup" : "lookup") + " (" + untraced_name(frame.untraced) + ")");
}

void Scoreboard::expire_lookups() {
  Time now = bench_.now();
  bool relookups_waiting = false;
  for (const auto& granted : relookups_granted_) relookups_waiting = relookups_waiting || !granted.empty();
  for (const QueueEntry& entry : insert_queue_) relookups_waiting = relookups_waiting || entry.again;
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
    // a re-lookup still waiting by now can no longer decide its frame
    if (!relookups_waiting) continue;
    for (uint64_t id : in_flight_[port]) {
      FrameRecord& frame = frames_.at(id);
      if (frame.relookup != Relookup::Queued && frame.relookup != Relookup::Granted) continue;
      if (frame.end < 0 || now - frame.end <= kUntracedAfter) continue;
      settle_relookup(frame);
    }
  }
  verdicts_overdue();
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

// A deferred miss waits in the insert queue, where S1 grants it only while it is young
// enough for its verdict to make the deadline and discards it once it is older at the
// queue head. A frame resolved while its re-lookup still waits, or whose re-lookup was
// discarded, was therefore resolved late (counter 15, and engine counter 12 at the
// discard).
void Scoreboard::relookup_late(FrameRecord& frame, const std::string& reason) {
  frame.untraced = Untraced::Late;
  frame.reason = reason;
  frame.expect = untraced_passes(frame) ? Expect::Pass : Expect::Drop;
  if (frame.status.good && !frame.classification.lookup_anyway) expect_relookup_late[frame.port]++;
  count_untraced(frame);
}

void Scoreboard::settle_relookup(FrameRecord& frame) {
  if (frame.relookup != Relookup::Queued && frame.relookup != Relookup::Granted) return;
  if (frame.untraced != Untraced::No || frame.unseen) return;
  relookup_late(frame, "resolved while its re-lookup waited in the insert queue");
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
  pend_in_model_.clear();
  model_pend_next_ = 0;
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

// A LOOKUP at S8 whose port and handle belong to a deferred lookup is its re-lookup. It
// must come after its take at S1 and after every insert it was deferred behind.
FrameRecord* Scoreboard::relookup_retired(const ackf::TraceRecord& record, const std::string& where) {
  FrameRecord* frame = nullptr;
  auto granted = relookups_granted_[record.port].find(record.handle);
  if (granted != relookups_granted_[record.port].end()) {
    frame = &frames_.at(granted->second);
    relookups_granted_[record.port].erase(granted);
  } else {
    auto known = by_handle_[record.port].find(record.handle);
    if (known == by_handle_[record.port].end()) return nullptr;
    frame = &frames_.at(known->second);
    if ((frame->relookup != Relookup::Queued && frame->relookup != Relookup::Discarded) || !fields_match(*frame, record))
      return nullptr;
    mismatch(where + " " + frame_text(*frame) + ": its re-lookup reached S8 " +
             (frame->relookup == Relookup::Discarded ? "after it was discarded at S1" : "without its take at S1"));
  }
  bool same = fields_match(*frame, record);
  if (inject_once("relookup-fields")) same = false;
  if (!same) mismatch(where + ": fields differ from the deferred lookup of " + frame_text(*frame));
  verdicts_checked++;
  bool order_injected = inject_once("relookup-order");
  for (uint64_t serial : frame->awaited) {
    PendingInsert* insert = pending_insert(serial);
    if ((insert && insert->retired < 0) || order_injected)
      mismatch(where + " " + frame_text(*frame) + ": its re-lookup reached S8 ahead of the insert" +
               (insert ? " of port " + std::to_string(insert->port) + " handle " + std::to_string(insert->handle)
                       : std::string()) +
               " it was deferred behind");
    order_injected = false;
  }
  bool resolved = frame->untraced != Untraced::No || frame->unseen;
  if (inject_once("relookup-resolved")) resolved = true;
  if (resolved) {
    late_traced++;
    mismatch(where + " " + frame_text(*frame) + ": its re-lookup reached S8 after its frame had been resolved without it");
  }
  frame->relookup = Relookup::Retired;
  frame->traced_at = bench_.now();
  return frame;
}

void Scoreboard::s8_retire(const ackf::TraceRecord& record) {
  trace_records++;
  verdicts_overdue();
  if (s8_times) s8_times->push_back(bench_.now());
  std::ostringstream where;
  where << "S8 " << ackf::op_kind_name(record.kind) << " port " << record.port << " handle " << record.handle;

  FrameRecord* frame = nullptr;
  if (record.kind == ackf::OP_LOOKUP) {
    if (record.port < 0 || record.port > 7) {
      mismatch(where.str() + ": port out of range");
      return;
    }
    frame = relookup_retired(record, where.str());
  }
  if (record.kind == ackf::OP_LOOKUP && !frame) {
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
    // inserts retire in the order of their cookie results
    PendingInsert* oldest = nullptr;
    PendingInsert* insert = nullptr;
    for (PendingInsert& pending : inserts_) {
      if (pending.retired >= 0) continue;
      if (!oldest) oldest = &pending;
      if (static_cast<int>(pending.port) == record.port && pending.handle == record.handle) {
        insert = &pending;
        break;
      }
    }
    if (!insert) {
      mismatch(where.str() + ": no frame waits for this insert");
      return;
    }
    PendingInsert* younger = nullptr;
    for (PendingInsert& pending : inserts_)
      if (!younger && pending.retired < 0 && &pending != insert) younger = &pending;
    if (insert == oldest && younger && inject_once("insert-order")) oldest = younger;
    if (insert != oldest)
      mismatch(where.str() + ": an insert reached S8 ahead of the older pending insert of port " +
               std::to_string(oldest->port) + " handle " + std::to_string(oldest->handle));
    if (insert->granted < 0) mismatch(where.str() + ": the insert reached S8 without its take at S1");
    int written = record.pend;
    if (inject_once("pending-insert")) written++;
    verdicts_checked++;
    if (written != insert->pend)
      mismatch(where.str() + ": the insert wrote pending entry " + std::to_string(written) + ", but its cookie result " +
               "created " + std::to_string(insert->pend));
    insert->retired = bench_.now();
    frame = &frames_.at(insert->frame);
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

  // the model holds the pending entry under its own serial
  size_t occupancy_before = model_.table.stash_occupancy();
  ackf::TraceRecord replayed = record;
  if (record.pend >= 0) {
    auto mapped = pend_in_model_.find(record.pend);
    replayed.pend = mapped == pend_in_model_.end() ? -1 - record.pend : mapped->second;
    if (mapped != pend_in_model_.end()) pend_in_model_.erase(mapped);
  }

  // An insert whose entry a pending check passed on writes it as a new entry, even where
  // the table already holds its flow.
  auto changed = model_.table.pending().find(replayed.pend);
  bool skips_lookup = (record.kind == ackf::OP_INSERT || record.kind == ackf::OP_LEARN) &&
                      changed != model_.table.pending().end() && changed->second.aged;
  if (skips_lookup) {
    bool held = model_.table.probe(ackf::record_segment(record)).result == ackf::RES_HIT;
    pending_changed_writes++;
    if (held) pending_changed_held++;
    int shown = record.result;
    if (held && inject_once("pending-changed-hit")) shown = ackf::RES_HIT;
    verdicts_checked++;
    if (shown == ackf::RES_HIT)
      mismatch(where.str() + ": the insert ended as a hit on " + (held ? "its flow's entry" : "an entry") +
               ", but a pending check had passed on its entry, which it must write as a new entry");
  }
  ackf::OpOutcome outcome = ackf::replay(model_.table, replayed);
  if (outcome.pend >= 0) pending_writes++;
  if (watch_queue() && record.kind != ackf::OP_SCRUB)
    printf("queue: %.3f us %s%s, result %s, stash %zu\n", bench_.now() / 1e9, where.str().c_str(),
           frame && frame->relookup == Relookup::Retired && record.kind == ackf::OP_LOOKUP ? " (re-lookup)" : "",
           ackf::op_result_name(outcome.result), model_.table.stash_occupancy());
  if (on_retire) on_retire(record, outcome);
  static const char* watched_flow = getenv("ACKF_WATCH_FLOW");
  if (watched_flow && frame && frame->generated.flow == atoll(watched_flow))
    printf("watch: %.3f us %s %s result %d where %d\n", bench_.now() / 1e9, where.str().c_str(),
           frame_text(*frame).c_str(), outcome.result, outcome.where);
  if (record.kind == ackf::OP_LOOKUP && inject_once("verdict")) outcome.result = outcome.result == 0 ? 1 : 0;
  if (frame && record.kind == ackf::OP_LOOKUP) {
    frame->tag_window_failed = outcome.result == ackf::RES_MISS && outcome.tag_hits_failed > 0;
    frame->lookup_key = record.key;
    frame->lookup_segment = ackf::record_segment(record);
    frame->lookup_epoch = record.epoch;
  }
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
    // the verdict came with the cookie result; S8 only puts the flow in the table
    inserted_flows_.insert(frame->generated.flow);
  }
}

void Scoreboard::cookie_result(int port, int handle, bool valid, int cws, int again, int pend) {
  cookie_results++;
  verdicts_overdue();
  bool known = port >= 0 && port <= 7 && by_handle_[port].count(handle);
  std::string named = "port " + std::to_string(port) + " handle " + std::to_string(handle);

  // serials count the pending entries created since the engine's reset
  if (pend != -1) {
    pending_created++;
    int shown = pend;
    if (inject_once("pending-serial")) shown++;
    verdicts_checked++;
    if (shown != pend_next_)
      mismatch("the cookie result of " + named + " created pending entry " + std::to_string(shown) + ", where " +
               std::to_string(pend_next_) + " was next");
    pend_next_ = pend + 1;
  }

  if (again == 2 && known) {
    // the result of a miss sent round from the re-lookup slot is ignored
    FrameRecord& frame = frames_.at(by_handle_[port][handle]);
    verdicts_checked++;
    if (pend != -1)
      mismatch("the ignored cookie result of " + frame_text(frame) + " created pending entry " + std::to_string(pend));
    if (!frame.early_cookie) early_deferral(frame, "its cookie result was ignored");
    frame.early_cookie = false;
    // the engine counts the check all the same
    if (frame.lookup) {
      if (model_.cookies.verify(frame.classification.tuple, frame.classification.segment.ack).valid) cookie_valid++;
      else cookie_invalid++;
    }
    return;
  }
  if (!known) {
    mismatch("cookie result for " + named + " matches no missed lookup");
    return;
  }
  FrameRecord& frame = frames_.at(by_handle_[port][handle]);
  if (frame.early_cookie) {
    mismatch("the cookie result of " + frame_text(frame) + ", sent round from the re-lookup slot, was acted on");
    return;
  }
  if (!frame.awaiting_cookie) {
    mismatch("cookie result for " + frame_text(frame) + ", which did not miss");
    return;
  }
  frame.awaiting_cookie = false;
  frame.cookie_at = bench_.now();

  // A miss that passed its pending check has had its verdict, so its result gives none,
  // queues no insert and creates no pending entry. The engine still counts the check.
  if (again == 3 || frame.pend_passed) {
    verdicts_checked++;
    if (again != 3)
      mismatch("the cookie result of " + frame_text(frame) + " was acted on (again " + std::to_string(again) +
               ") after its miss passed its pending check");
    else if (!frame.pend_passed)
      mismatch("the cookie result of " + frame_text(frame) + " was ignored as passed on a pending entry, but " +
               (frame.pend_checked ? "its pending check failed" : "it had no pending check"));
    if (pend != -1)
      mismatch("the ignored cookie result of " + frame_text(frame) + " created pending entry " + std::to_string(pend));
    if (frame.pend_passed && !frame.pend_verdict_seen && !frame.excused)
      mismatch(frame_text(frame) + ": no pass verdict on the engine's bus between its pending check and its cookie result");
    bool checked = frame.pend_checked;
    if (frame.pend_untaken > 1 && inject_once("pending-several-lost")) checked = false;
    require_check(frame, checked, false);
    if (frame.lookup) {
      if (model_.cookies.verify(frame.classification.tuple, frame.classification.segment.ack).valid) cookie_valid++;
      else cookie_invalid++;
    }
    return;
  }
  bool deferred = again == 1;
  bool insert = valid || learn_active;
  judge_deferral(frame, valid, deferred);

  // exactly a pass that is not deferred creates a pending entry
  bool creates = insert && !deferred;
  int shown = pend;
  if (creates && inject_once("pending-uncreated")) shown = -1;
  verdicts_checked++;
  if (creates ? shown < 0 : shown != -1)
    mismatch("the cookie result of " + frame_text(frame) +
             (creates ? std::string(" passed but created no pending entry")
                      : " created pending entry " + std::to_string(shown) + ", but " +
                            (deferred ? "deferred its miss" : "failed")));

  // A deferred miss goes back into the insert queue. Any other result puts its verdict
  // on the bus in the next cycle, and a pass queues its insert, which is pending from
  // then until its write-back, with the entry it will write.
  if (deferred) {
    deferrals++;
    frame.deferrals++;
    frame.relookup = Relookup::Queued;
    insert_queue_.push_back(QueueEntry{true, static_cast<unsigned>(port), handle, frame.id, 0});
    watch_queue_event("pushed", true, port, handle, -1);
  } else {
    Time due = bench_.now() + kCoreCycle;
    if (inject_once("verdict-cycle")) due += kCoreCycle;
    bool pass = insert;
    if (inject_once("verdict-polarity")) pass = !pass;
    verdicts_due_.push_back(DueVerdict{due, static_cast<unsigned>(port), handle, pass, frame.id});
    if (insert) {
      PendingInsert pending;
      pending.serial = insert_serial_++;
      pending.pend = pend;
      pending.port = static_cast<unsigned>(port);
      pending.handle = handle;
      pending.frame = frame.id;
      pending.hash = ackf::hash_key(frame.lookup_key, model_.table.seed());
      pending.joined = bench_.now();
      inserts_.push_back(pending);
      insert_queue_.push_back(QueueEntry{false, static_cast<unsigned>(port), handle, frame.id, pending.serial});
      watch_queue_event("pushed", false, port, handle, -1);
      if (pend >= 0) {
        int serial = model_pend_next_++;
        pend_in_model_[pend] = serial;
        std::string error =
            model_.table.add_pending(serial, frame.lookup_segment, valid ? static_cast<unsigned>(cws) : ackf::kLearnScale);
        verdicts_checked++;
        if (!error.empty()) mismatch("the cookie result of " + frame_text(frame) + ": " + error);
      }
    }
  }
  while (!inserts_.empty() && inserts_.front().retired >= 0 && bench_.now() - inserts_.front().retired > 50 * kUs)
    inserts_.pop_front();

  if (!frame.lookup) {
    frame.awaiting_insert = insert && !deferred;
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
    frame.awaiting_insert = insert && !deferred;
    return;
  }
  if (deferred) {
    if (frame.status.good && !frame.classification.lookup_anyway) {
      frame.expect = Expect::Unknown;
      frame.reason = "deferred behind a pending insert";
    }
  } else if (insert) {
    frame.awaiting_insert = true;
    cookie_passes++;
    decide(frame, Expect::Pass, valid ? "valid cookie" : "learning");
  } else {
    frame.cookie_failed = true;
    decide(frame, Expect::Drop, "miss and invalid cookie");
  }
}

// The engine compares a miss with the inserts pending in the cycle after its
// write-back at S8 (specification, Verdicts). An insert is pending from the second cycle
// after its cookie result until its own write-back, so it was pending in that cycle when
// its cookie result came at least a cycle before the miss's write-back and its own
// write-back came after it. S1 had taken it by then when its take came no later than the
// miss's write-back.
void Scoreboard::matching_inserts(const FrameRecord& frame, std::vector<uint64_t>& pending,
                                  std::vector<uint64_t>& untaken) {
  ackf::HashResult hash = ackf::hash_key(frame.lookup_key, model_.table.seed());
  Time missed = frame.traced_at;
  for (const PendingInsert& insert : inserts_) {
    if (insert.hash.b0 != hash.b0 || insert.hash.tag != hash.tag) continue;
    if (insert.retired >= 0 && insert.retired <= missed) continue;
    if (insert.joined >= missed) continue;
    pending.push_back(insert.serial);
    if (insert.granted < 0 || insert.granted > missed) untaken.push_back(insert.serial);
  }
}

Scoreboard::PendingInsert* Scoreboard::newest_insert(const std::vector<uint64_t>& serials, bool newest) {
  PendingInsert* chosen = nullptr;
  for (uint64_t serial : serials) {
    PendingInsert* insert = pending_insert(serial);
    if (insert && (!chosen || (newest ? insert->serial > chosen->serial : insert->serial < chosen->serial)))
      chosen = insert;
  }
  return chosen;
}

std::string Scoreboard::inserts_text(const std::vector<uint64_t>& serials) {
  std::string text;
  for (uint64_t serial : serials) {
    const PendingInsert* insert = pending_insert(serial);
    text += text.empty() ? "" : ", ";
    text += insert ? "port " + std::to_string(insert->port) + " handle " + std::to_string(insert->handle) +
                         " at ring place " + std::to_string(insert->place())
                   : std::string("an insert no longer kept");
  }
  return text;
}

// A first miss that met an insert of its b0 and tag not yet taken at S1 must have been
// checked against a pending entry, deferred or not and whatever its cookie.
void Scoreboard::require_check(const FrameRecord& frame, bool checked, bool again) {
  std::vector<uint64_t> pending, untaken;
  matching_inserts(frame, pending, untaken);
  if (frame.deferrals == 0 && !frame.pend_checked && pending.empty() && inject_once("pending-missed"))
    untaken.push_back(UINT64_MAX);
  verdicts_checked++;
  if (frame.deferrals != 0 || untaken.empty() || checked) return;
  const PendingInsert* newest = newest_insert(untaken);
  mismatch(frame_text(frame) + " missed at S8 while " + std::to_string(untaken.size()) + " of the " +
           std::to_string(std::max(pending.size(), untaken.size())) +
           " pending inserts of its b0 and tag were not yet taken at S1 (" + inserts_text(untaken) + "), but it was " +
           (again ? "deferred instead of" : "neither deferred nor") + " checked against the pending entry of " +
           (newest ? "the newest, at ring place " + std::to_string(newest->place()) : std::string("the newest")));
}

// Every first miss is judged here at its cookie result, except one sent round from the
// re-lookup slot (early_deferral) or passed on a pending entry. A miss that met an
// untaken insert must have had its pending check. One whose matching inserts had all
// been taken goes round from the re-lookup slot when it found room there at its S9,
// and otherwise it is deferred into the insert queue unless its own cookie passes. A failed
// check leaves an ordinary miss, and nothing defers a miss twice. An insert whose cookie
// result came in the very cycle of the miss's write-back is not pending at the compare,
// and these misses are counted.
void Scoreboard::judge_deferral(FrameRecord& frame, bool valid, bool again) {
  std::vector<uint64_t> pending, untaken;
  matching_inserts(frame, pending, untaken);
  ackf::HashResult hash = ackf::hash_key(frame.lookup_key, model_.table.seed());
  for (const PendingInsert& insert : inserts_)
    if (insert.hash.b0 == hash.b0 && insert.hash.tag == hash.tag && insert.joined == frame.traced_at) {
      boundary_misses++;
      break;
    }
  bool first = frame.deferrals == 0;
  bool fresh = first && !frame.pend_checked;

  // With every matching insert taken, the miss goes round from the re-lookup slot,
  // whatever its cookie, unless earlier misses still fill both its places after its S9.
  Time s9 = frame.traced_at + kCoreCycle;
  bool all_taken = fresh && !pending.empty() && untaken.empty();
  std::vector<const SlotHold*> holders;
  if (all_taken) holders = slot_holders(s9);
  bool slot_due = all_taken && holders.size() < kSlotPlaces;
  bool slot_held = all_taken && !slot_due;
  if (slot_held) slot_held_misses++;
  if (fresh && pending.empty() && inject_once("slot-missed")) slot_due = true;
  verdicts_checked++;
  if (slot_due) {
    const SlotHold* left = slot_left(s9);
    mismatch("the cookie result of " + frame_text(frame) + " was acted on (again " + std::to_string(again ? 1 : 0) +
             "), but its miss had all " + std::to_string(pending.size()) +
             " inserts of its b0 and tag taken at S1 and found room in the re-lookup slot at its S9" +
             (left ? " (" + slot_text(*left) + " left it in that cycle)" : std::string()));
  }
  require_check(frame, frame.pend_checked, again);

  if (again && inject_once("defer-twice")) first = false;
  if (again && inject_once("defer-unwarranted")) pending.clear();
  bool eligible = !valid && !learn_active && first && !frame.pend_checked;
  if (!again && eligible && pending.empty() && inject_once("defer-missed")) slot_held = true;
  verdicts_checked++;
  if (again) {
    frame.awaited = pending;
    std::string why;
    if (valid) why = "although its cookie is valid";
    else if (learn_active) why = "during a learning interval";
    else if (!first) why = "a second time";
    else if (frame.pend_checked) why = "after its pending check";
    else if (pending.empty()) why = "with no insert of its b0 and tag pending after its write-back at S8";
    if (!why.empty()) mismatch("the cookie result of " + frame_text(frame) + " deferred its miss " + why);
    return;
  }
  if (eligible && slot_held)
    mismatch("the cookie result of " + frame_text(frame) + " was not deferred, but every insert of its b0 and tag" +
             (pending.empty() ? std::string() : " (" + inserts_text(pending) + ")") + " had been taken at S1 and " +
             (holders.empty() ? std::string("earlier misses") : holders_text(holders)) +
             " held both places of the re-lookup slot at its S9");
}

// A pending check comes after its lookup's miss at S8 and before its cookie result, and
// only for a first miss that met an untaken insert of its b0 and tag. It names the entry
// of the newest of those inserts, must agree with the model's check of that entry, and
// a pass is the lookup's verdict.
void Scoreboard::pend_check(int port, int handle, int pend, bool pass, const ackf::Word72& entry) {
  verdicts_overdue();
  pending_checks++;
  std::string where = "pending check of entry " + std::to_string(pend) + " for port " + std::to_string(port) +
                      " handle " + std::to_string(handle);
  auto found = port >= 0 && port <= 7 ? by_handle_[port].find(handle) : by_handle_[0].end();
  if (port < 0 || port > 7 || found == by_handle_[port].end()) {
    mismatch(where + ": matches no missed lookup");
    return;
  }
  FrameRecord& frame = frames_.at(found->second);
  where += " " + frame_text(frame);
  verdicts_checked++;
  if (!frame.awaiting_cookie || frame.early || frame.pend_checked) {
    mismatch(where + (frame.pend_checked ? ": a second pending check of one miss"
                                         : ": its lookup is not a miss waiting for its cookie result"));
    return;
  }
  std::vector<uint64_t> pending, untaken;
  matching_inserts(frame, pending, untaken);
  if (inject_once("pending-ineligible")) untaken.clear();
  PendingInsert* insert = nullptr;
  for (PendingInsert& candidate : inserts_)
    if (candidate.pend == pend && candidate.retired < 0) insert = &candidate;
  PendingInsert* newest = newest_insert(untaken);
  if (untaken.size() > 1 && inject_once("pending-newest")) newest = newest_insert(untaken, false);
  verdicts_checked++;
  if (frame.deferrals != 0)
    mismatch(where + ": a re-lookup was checked against a pending entry");
  else if (untaken.empty())
    mismatch(where + ": the miss met " + std::to_string(pending.size()) + " inserts of its b0 and tag after its " +
             "write-back at S8, none of them still to be taken at S1");
  else if (!insert || insert != newest)
    mismatch(where + ": the checked entry is held by " +
             (insert ? "the insert of port " + std::to_string(insert->port) + " handle " +
                           std::to_string(insert->handle) + " at ring place " + std::to_string(insert->place())
                     : std::string("no pending insert")) +
             ", but the newest of the untaken inserts of its b0 and tag (" + inserts_text(untaken) + ", oldest first) " +
             "is at ring place " + (newest ? std::to_string(newest->place()) : std::string("unknown")));

  frame.pend_met = static_cast<unsigned>(pending.size());
  frame.pend_untaken = static_cast<unsigned>(untaken.size());
  frame.pend_place = insert ? insert->place() : -1;
  for (uint64_t serial : untaken) {
    const PendingInsert* older = pending_insert(serial);
    if (insert && older && older->serial < insert->serial && older->place() > insert->place()) frame.pend_wrapped = true;
  }
  if (untaken.size() > 1) pending_several++;
  if (frame.pend_wrapped) pending_wrapped++;

  auto mapped = pend_in_model_.find(pend);
  int serial = mapped == pend_in_model_.end() ? -1 - pend : mapped->second;
  ackf::PendingCheck expected = model_.table.pending_check(serial, frame.lookup_segment,
                                                           static_cast<unsigned>(frame.lookup_epoch));
  ackf::Word72 shown = entry;
  if (inject_once("pending-entry")) shown.low ^= 1;
  std::string difference = ackf::compare_check(expected, pass, shown);
  verdicts_checked++;
  if (!difference.empty()) mismatch(where + ": " + difference);

  frame.pend_checked = true;
  frame.pend_passed = pass;
  if (!pass) return;
  pending_passes++;
  if (frame.untraced == Untraced::No && !frame.unseen) decide(frame, Expect::Pass, "passed its pending check");
}

// A miss goes round from the re-lookup slot, without its cookie result, only when an
// insert of its b0 and tag was pending after its write-back and every such insert had
// been taken at S1 by then, and only when it found room in the slot at its S9.
bool Scoreboard::early_deferral(FrameRecord& frame, const char* what) {
  verdicts_checked++;
  if (!frame.awaiting_cookie) {
    mismatch(frame_text(frame) + " was sent round from the re-lookup slot (" + what +
             "), but it was not waiting for a cookie result");
    return false;
  }
  if (frame.deferrals != 0 || inject_once("defer-twice"))
    mismatch("the re-lookup slot of " + frame_text(frame) + " deferred its miss a second time");
  std::vector<uint64_t> must, waiting;
  matching_inserts(frame, must, waiting);
  bool untaken = !waiting.empty();
  if (inject_once("early-untaken")) untaken = true;
  if (inject_once("defer-unwarranted")) must.clear();
  if (must.empty())
    mismatch("the re-lookup slot of " + frame_text(frame) +
             " deferred its miss with no insert of its b0 and tag pending after its write-back at S8");
  else if (untaken)
    mismatch(frame_text(frame) + " was sent round from the re-lookup slot (" + what + ") with " +
             std::to_string(must.size()) + " inserts of its b0 and tag pending after its write-back" +
             (untaken ? ", one of them not yet taken at S1" : ""));

  Time s9 = frame.traced_at + kCoreCycle;
  std::vector<const SlotHold*> holders = slot_holders(s9);
  verdicts_checked++;
  if (holders.size() >= kSlotPlaces || inject_once("slot-held"))
    mismatch(frame_text(frame) + " was sent round from the re-lookup slot (" + what + "), but " +
             (holders.empty() ? std::string("earlier misses") : holders_text(holders)) +
             " held both its places at its S9, and S1 took neither in that cycle");
  if (slot_left(s9)) slot_handovers++;
  if (holders.size() == 1) slot_seconds++;
  while (!slot_holds_.empty() && slot_holds_.front().released >= 0 &&
         bench_.now() - slot_holds_.front().released > 50 * kUs)
    slot_holds_.pop_front();
  slot_holds_.push_back(SlotHold{frame.id, s9, -1});

  deferrals++;
  early_deferrals++;
  frame.deferrals++;
  frame.early = true;
  frame.early_cookie = true;
  frame.awaiting_cookie = false;
  frame.cookie_at = bench_.now();
  frame.relookup = Relookup::Queued;
  frame.awaited = must;
  return true;
}

Scoreboard::PendingInsert* Scoreboard::pending_insert(uint64_t serial) {
  for (PendingInsert& insert : inserts_)
    if (insert.serial == serial) return &insert;
  return nullptr;
}

// DPI calls come at the clock edge that ends their cycle, so a take in a miss's S9 cycle
// is reported half a core cycle or less from that S9's time.
std::vector<const Scoreboard::SlotHold*> Scoreboard::slot_holders(Time s9) const {
  std::vector<const SlotHold*> holders;
  for (const SlotHold& hold : slot_holds_)
    if (hold.from < s9 - kCoreCycle / 2 && (hold.released < 0 || hold.released > s9 + kCoreCycle / 2))
      holders.push_back(&hold);
  return holders;
}

std::string Scoreboard::holders_text(const std::vector<const SlotHold*>& holders) const {
  std::string text;
  for (const SlotHold* hold : holders) text += (text.empty() ? "" : " and ") + slot_text(*hold);
  return text;
}

const Scoreboard::SlotHold* Scoreboard::slot_left(Time s9) const {
  for (const SlotHold& hold : slot_holds_)
    if (hold.released >= 0 && hold.released >= s9 - kCoreCycle / 2 && hold.released <= s9 + kCoreCycle / 2)
      return &hold;
  return nullptr;
}

std::string Scoreboard::slot_text(const SlotHold& hold) const {
  auto found = frames_.find(hold.frame);
  return found == frames_.end() ? std::string("an earlier miss") : frame_text(found->second);
}

// Cookie results put their verdict on the bus in the next cycle, so one still due half
// a cycle after that never came.
void Scoreboard::verdicts_overdue() {
  Time now = bench_.now();
  while (!verdicts_due_.empty() && verdicts_due_.front().at < now - kCoreCycle / 2) {
    const DueVerdict& due = verdicts_due_.front();
    FrameRecord& frame = frames_.at(due.frame);
    if (!frame.excused)
      mismatch(frame_text(frame) + ": no " + (due.pass ? "pass" : "drop") +
               " verdict on the engine's bus in the cycle after its cookie result");
    verdicts_due_.pop_front();
  }
}

namespace {
std::string queue_entry_text(bool again, unsigned port, int handle) {
  return std::string(again ? "a re-lookup" : "an insert") + " of port " + std::to_string(port) + " handle " +
         std::to_string(handle);
}
}  // namespace

void Scoreboard::watch_queue_event(const char* what, bool again, unsigned port, int handle, int age) {
  if (!watch_queue()) return;
  printf("queue: %.3f us %s %s, age %d, %zu entries after it:", bench_.now() / 1e9, what,
         queue_entry_text(again, port, handle).c_str(), age, insert_queue_.size());
  for (const QueueEntry& entry : insert_queue_) printf(" %c%u.%d", entry.again ? 'R' : 'I', entry.port, entry.handle);
  printf("\n");
}

// An insert taken from the head of the insert queue. Every entry is granted or, for a
// re-lookup, discarded in the order the cookie results pushed them.
void Scoreboard::insert_granted(int port, int handle, int age) {
  verdicts_overdue();
  if (inject_once("insert-grant-lost")) return;
  if (inject_once("queue-order")) port ^= 1;
  auto entry = insert_queue_.begin();
  if (entry == insert_queue_.end() || entry->again || entry->port != static_cast<unsigned>(port) ||
      entry->handle != handle) {
    mismatch(queue_entry_text(false, port, handle) + " was taken at S1, but the head of the insert queue is " +
             (entry == insert_queue_.end() ? std::string("empty") : queue_entry_text(entry->again, entry->port, entry->handle)));
    // the entries ahead of a match are taken as gone unseen, which keeps one fault to one report
    while (entry != insert_queue_.end() &&
           (entry->again || entry->port != static_cast<unsigned>(port) || entry->handle != handle))
      ++entry;
    if (entry == insert_queue_.end()) return;
    insert_queue_.erase(insert_queue_.begin(), entry);
    entry = insert_queue_.begin();
  }
  QueueEntry taken = *entry;
  insert_queue_.erase(entry);
  watch_queue_event("took", false, taken.port, taken.handle, age);
  if (PendingInsert* insert = pending_insert(taken.serial)) insert->granted = bench_.now();
  FrameRecord& frame = frames_.at(taken.frame);
  frame.grant_age = age;
  frame.granted_at = bench_.now();
  latest_grant_age = std::max(latest_grant_age, age);
}

// A re-lookup taken at S1, or discarded at the queue head. The age is counted from the
// frame's allocation to the take, one cycle after the decision, so a grant's decision
// was made at age - 1 and must come at LOOKUP_DISCARD_AGE or younger, and a discard
// only past it.
void Scoreboard::relookup_taken(int port, int handle, int age, bool discard, bool slot) {
  verdicts_overdue();
  if (!discard && inject_once("relookup-lost")) return;
  if (!discard && inject_once("relookup-as-discard")) discard = true;
  if (slot) {
    if (inject_once("relookup-head")) port ^= 1;
    auto found = port >= 0 && port <= 7 ? by_handle_[port].find(handle) : by_handle_[0].end();
    if (port < 0 || port > 7 || found == by_handle_[port].end()) {
      mismatch(queue_entry_text(true, port, handle) + " was taken from the re-lookup slot for no frame");
      return;
    }
    FrameRecord& frame = frames_.at(found->second);
    if (!frame.early && !early_deferral(frame, discard ? "discarded from it" : "taken from it")) return;
    if (frame.relookup != Relookup::Queued) {
      mismatch("the re-lookup of " + frame_text(frame) + " was taken from the slot twice");
      return;
    }
    const SlotHold* head = nullptr;
    for (const SlotHold& hold : slot_holds_)
      if (!head && hold.released < 0) head = &hold;
    if (!head || head->frame != frame.id) {
      mismatch(queue_entry_text(true, port, handle) + (discard ? " was discarded" : " was taken") +
               " from the re-lookup slot, but the head of the re-lookup slot is " +
               (head ? slot_text(*head) : std::string("empty")));
      return;
    }
    for (SlotHold& hold : slot_holds_)
      if (hold.frame == frame.id && hold.released < 0)
        hold.released = discard ? bench_.now() + kCoreCycle : bench_.now();  // a discard frees it a cycle later
    watch_queue_event(discard ? "discarded from the slot" : "took from the slot", true, port, handle, age);
    relookup_outcome(frame, port, handle, age, discard);
    return;
  }
  if (inject_once("relookup-head")) port ^= 1;
  auto entry = insert_queue_.begin();
  if (entry == insert_queue_.end() || !entry->again || entry->port != static_cast<unsigned>(port) ||
      entry->handle != handle) {
    mismatch(queue_entry_text(true, port, handle) + (discard ? " was discarded" : " was taken") +
             " at S1, but the head of the insert queue is " +
             (entry == insert_queue_.end() ? std::string("empty") : queue_entry_text(entry->again, entry->port, entry->handle)));
    while (entry != insert_queue_.end() &&
           (!entry->again || entry->port != static_cast<unsigned>(port) || entry->handle != handle))
      ++entry;
    if (entry == insert_queue_.end()) return;
    insert_queue_.erase(insert_queue_.begin(), entry);
    entry = insert_queue_.begin();
  }
  FrameRecord& frame = frames_.at(entry->frame);
  insert_queue_.erase(entry);
  watch_queue_event(discard ? "discarded" : "took", true, port, handle, age);
  relookup_outcome(frame, port, handle, age, discard);
}

void Scoreboard::relookup_outcome(FrameRecord& frame, int port, int handle, int age, bool discard) {
  verdicts_checked++;
  if (frame.allocated < 0) frame.allocated = bench_.now() - age * kCoreCycle;
  if (discard) {
    relookup_discards++;
    frame.relookup = Relookup::Discarded;
    if (age <= kDiscardAge && !frame.excused)
      mismatch("the re-lookup of " + frame_text(frame) + " was discarded at S1 at age " + std::to_string(age) +
               ", not past " + std::to_string(kDiscardAge));
    if (frame.untraced == Untraced::No && !frame.unseen) relookup_late(frame, "re-lookup discarded at S1");
    return;
  }
  relookups++;
  frame.relookup = Relookup::Granted;
  frame.relookup_age = age - 1;
  oldest_relookup = std::max(oldest_relookup, frame.relookup_age);
  relookups_granted_[port][handle] = frame.id;
  int shown = frame.relookup_age;
  if (inject_once("relookup-grant-age")) shown = kDiscardAge + 1;
  if (shown > kDiscardAge && !frame.excused)
    mismatch("the re-lookup of " + frame_text(frame) + " was granted at S1 at age " + std::to_string(shown) +
             ", past " + std::to_string(kDiscardAge));
}

// Every verdict on the engine's verdict bus, with its age from the frame's allocation.
// A cookie result's verdict takes the bus in the next cycle. Any other verdict is a
// hit's pass, which a frame whose lookup waits for its cookie result or its re-lookup
// cannot have.
void Scoreboard::engine_verdict(int port, int handle, bool pass, int age) {
  bus_verdicts++;
  verdicts_overdue();
  FrameRecord* frame = nullptr;
  if (port >= 0 && port < 8) {
    auto found = by_handle_[port].find(handle);
    if (found != by_handle_[port].end()) frame = &frames_.at(found->second);
  }
  std::string what = frame ? frame_text(*frame) : "port " + std::to_string(port) + " handle " + std::to_string(handle);
  const int limit = kVerdictDeadline - kVerdictPath;
  int shown = age;
  if (inject_once("verdict-past-deadline")) shown = limit + 1;
  worst_verdict_age = std::max(worst_verdict_age, age);
  verdicts_checked++;
  if (shown > limit && !(frame && frame->excused)) {
    verdicts_past_deadline++;
    mismatch(what + ": its " + (pass ? "pass" : "drop") + " verdict left the engine at age " + std::to_string(shown) +
             ", past the " + std::to_string(limit) + " cycles its deadline allows");
  }
  if (frame) {
    frame->verdict_at = bench_.now();
    frame->verdict_age = age;
    frame->verdict_pass = pass;
    if (frame->allocated < 0) frame->allocated = bench_.now() - age * kCoreCycle;
  }

  if (!verdicts_due_.empty() && verdicts_due_.front().at - bench_.now() <= kCoreCycle / 2) {
    DueVerdict due = verdicts_due_.front();
    verdicts_due_.pop_front();
    if (due.port != static_cast<unsigned>(port) || due.handle != handle || due.pass != pass)
      mismatch("the engine's verdict bus carried " + what + (pass ? " pass" : " drop") +
               " in the cycle after the cookie result of " + frame_text(frames_.at(due.frame)) + ", which gives a " +
               (due.pass ? "pass" : "drop"));
    else if (pass)
      worst_pass_age = std::max(worst_pass_age, age);
    return;
  }
  if (!frame || frame->excused) return;
  // a pass on a pending entry leaves between its pending check and its cookie result
  if (frame->pend_passed && !frame->pend_verdict_seen && frame->awaiting_cookie) {
    frame->pend_verdict_seen = true;
    if (inject_once("pending-verdict")) pass = false;
    if (!pass) mismatch(what + " had a drop verdict on the engine's bus after passing its pending check");
    return;
  }
  bool deferred = frame->relookup == Relookup::Queued || frame->relookup == Relookup::Granted;
  if (inject_once("deferred-verdict")) deferred = true;
  bool due_later = false;
  for (const DueVerdict& due : verdicts_due_) due_later = due_later || due.frame == frame->id;
  if (inject_once("hit-drop")) pass = false;
  if (deferred)
    mismatch(what + " had a verdict on the engine's bus while its deferred lookup waited for its re-lookup");
  else if (frame->awaiting_cookie || due_later)
    mismatch(what + " had a verdict on the engine's bus before the cycle after its cookie result");
  else if (!pass)
    mismatch(what + " had a drop verdict on the engine's bus, but not in the cycle after a cookie result");
}

// The engine's reset empties the insert queue, the pending inserts and the verdict path.
void Scoreboard::engine_reset() {
  for (const QueueEntry& entry : insert_queue_)
    if (entry.again) frames_.at(entry.frame).relookup = Relookup::Lost;
  for (auto& granted : relookups_granted_) {
    for (const auto& [handle, id] : granted) frames_.at(id).relookup = Relookup::Lost;
    granted.clear();
  }
  for (const PendingInsert& insert : inserts_)
    if (insert.retired < 0) frames_.at(insert.frame).awaiting_insert = false;
  insert_queue_.clear();
  inserts_.clear();
  slot_holds_.clear();
  verdicts_due_.clear();
  pend_in_model_.clear();
  pend_next_ = 0;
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
      settle_relookup(frame);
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
    settle_relookup(frame);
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
      if (frame.relookup == Relookup::Queued || frame.relookup == Relookup::Granted) return false;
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
      settle_relookup(frame);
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
  // every re-lookup must be granted or discarded, whatever became of its frame
  verdicts_overdue();
  if (!frames_.empty() && inject_once("relookup-stuck"))
    insert_queue_.push_back(QueueEntry{true, frames_.rbegin()->second.port, 0, frames_.rbegin()->first, 0});
  for (const QueueEntry& entry : insert_queue_) {
    const FrameRecord& frame = frames_.at(entry.frame);
    if (entry.again && !frame.excused)
      mismatch(frame_text(frame) + ": its re-lookup was neither granted nor discarded");
  }
  for (const auto& granted : relookups_granted_)
    for (const auto& [handle, id] : granted)
      if (!frames_.at(id).excused) mismatch(frame_text(frames_.at(id)) + ": its re-lookup was granted but never reached S8");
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
    expect_start_late[port] = expect_relookup_late[port] = 0;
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
      check(prefix + "dropped by policy", delta(PC_DROPPED_POLICY), expect_drop_policy[port] + expect_start_late[port]);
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

  // Engine counter 12 counts the lookups and re-lookups discarded at S1, and each leaves
  // its frame to be resolved late, so after a drain it equals the frames resolved late
  // less those of the start deadline, apart from the lookups of frames that take another
  // policy.
  uint64_t late_known = 0, either = 0, slack = 0;
  for (unsigned port = 0; port < 8; port++) {
    late_known += expect_late[port];
    either += expect_shed_or_late[port];
    // an overload phase counts its untraced frames with the refused ones
    slack += expect_untraced_slack[port] + expect_unseen[port];
  }
  uint32_t discarded = engine(kEngineDiscarded);
  if (inject_once("discarded")) discarded++;
  verdicts_checked++;
  if (discarded < late_known || discarded > late_known + either + slack)
    mismatch("engine counter 12 (lookups discarded past their deadline) is " + std::to_string(discarded) +
             ", expected " + std::to_string(late_known) +
             (either + slack ? " (up to " + std::to_string(late_known + either + slack) + ")" : std::string()));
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
                       static_cast<int64_t>(expect_start_late[port]);
  int64_t either = static_cast<int64_t>(expect_shed_or_late[port]);
  int64_t slack = static_cast<int64_t>(expect_untraced_slack[port]);
  std::string seen = "counters 8 and 15 are " + std::to_string(shed) + " and " + std::to_string(late) + ", expected " +
                     std::to_string(expect_shed[port]) + " shed and " +
                     std::to_string(expect_late[port] + expect_start_late[port]) + " late";
  if (expect_start_late[port]) seen += " (" + std::to_string(expect_start_late[port]) + " by the start deadline)";
  if (expect_relookup_late[port])
    seen += " (" + std::to_string(expect_relookup_late[port]) + " without their re-lookup's verdict)";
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
                               int result, int where, const svBitVecVal* entry, int pend) {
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
  record.pend = pend;
  bench->scoreboard().s8_retire(record);
}

extern "C" void ackf_insert_grant(int port, int handle, int age) {
  tb::Bench* bench = tb::current_bench();
  if (bench) bench->scoreboard().insert_granted(port, handle, age);
}

extern "C" void ackf_relookup_take(int port, int handle, int age, int discard, int slot) {
  tb::Bench* bench = tb::current_bench();
  if (bench) bench->scoreboard().relookup_taken(port, handle, age, discard != 0, slot != 0);
}

extern "C" void ackf_engine_verdict(int port, int handle, int pass, int age) {
  tb::Bench* bench = tb::current_bench();
  if (bench) bench->scoreboard().engine_verdict(port, handle, pass != 0, age);
}

extern "C" void ackf_engine_reset() {
  tb::Bench* bench = tb::current_bench();
  if (bench) bench->scoreboard().engine_reset();
}

extern "C" void ackf_cookie_result(int port, int handle, int valid, int cws, int again, int pend) {
  tb::Bench* bench = tb::current_bench();
  if (bench) bench->scoreboard().cookie_result(port, handle, valid != 0, cws, again, pend);
}

extern "C" void ackf_pend_check(int port, int handle, int pend, int pass, const svBitVecVal* entry) {
  tb::Bench* bench = tb::current_bench();
  if (!bench) return;
  uint32_t entry_words[3] = {entry[0], entry[1], entry[2] & 0xFF};
  bench->scoreboard().pend_check(port, handle, pend, pass != 0, ackf::Word72::from_words(entry_words));
}
