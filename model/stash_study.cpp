// Stash occupancy of the flow engine's S1 shares during a fill at line rate
//
// The table is the reference model, so displacement chains are the card's own. Around
// it we run the engine's scheduling cycle by cycle: eight ports at line rate with a
// request queue each, S1 with its port round robin and the inserts and moves placed
// by the chosen rules, eight operations in flight, serial SRAM
// reads and the four-cycle S7/S8 loop. Handshake ACKs take the place of forged ACKs on
// the outside ports when due, as in the testbench's fill, and come back as inserts
// after the cookie check. Only the timing of lookups is simulated, since a forged ACK
// misses and changes nothing.
#include "ackf_model.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using namespace ackf;

namespace {

constexpr uint64_t kLookupDiscardAge = 124;
// The server answers a handshake ACK as soon as the ACK has left the card, so its
// answer is allocated on the paired port 80 cycles after the ACK's cookie result: 4 of
// verdict path, about 13 from the hold buffer's start to the first bit on the pins, 43
// for the preamble and 64 bytes on the wire, and about 20 for the answer's preamble and
// first word to reach the parser. A transmit port busy with a frame ahead of the ACK
// would only make the answer later.
constexpr uint64_t kAnswerDelay = 80;

struct Options {
  double load = 0.60;
  double rate = 1.5e6;
  bool poisson = false;
  // moves in the one-in-four turn ahead of inserts as in the engine, or ahead of
  // everything, or sharing that turn with inserts in alternation as in release 1.0, or
  // in the turn and taking every other grant while an insert is held
  enum Moves { FIRST, TURN_FIRST, TURN, HELD_FIRST } moves = TURN_FIRST;
  bool stash_room = true;    // an insert waits for a free stash entry
  // a ready insert goes ahead of the ports, or first in the turn as in the engine, or
  // after the moves in it
  enum Inserts { INSERTS_FIRST, INSERTS_TURN_FIRST, INSERTS_TURN } inserts = INSERTS_TURN_FIRST;
  unsigned drain_at = kStashDepth;  // held-first: moves also go first at this stash use
  unsigned held_ports = 1;          // held-first: port grants between two moves
  // a ready insert that has waited more than this many cycles goes ahead of the ports
  uint64_t insert_after = UINT64_MAX;
  // An insert keeps its stash reservation to its write-back, or gives it back at S3 when
  // the valid bits show more free slots than the operations ahead can fill (count), or a
  // free slot in a bucket that none of them targets (address). Unchecked gives it back
  // at S3 whatever the bits show, to see the full-stash count fire.
  enum Release { WRITE_BACK, COUNT, ADDRESS, UNCHECKED } release = WRITE_BACK;
  // An insert that cannot reserve a stash entry is granted unreserved, and its verdict
  // leaves at its S9 unless it bounces at S8. It takes the turn ahead of the moves as a
  // ready insert does (first), or only a turn that no queued move takes (behind), or
  // every other turn while moves wait (alternate), or takes it first but only once, a
  // bounced insert then waiting for its reservation (once).
  enum Speculative { SPECULATIVE_OFF, SPECULATIVE_FIRST, SPECULATIVE_BEHIND, SPECULATIVE_ALTERNATE, SPECULATIVE_ONCE }
      speculative = SPECULATIVE_OFF;
  // A speculative insert bounces when it needs a stash entry and the entries in use and
  // reserved come to four, or only when all four are in use (full), to see the
  // full-stash count fire.
  bool bounce_on_full = false;
  uint64_t seed = 1;
  unsigned seeds = 1;
  unsigned threads = 1;
  // last S4 read to its data in the gather store, in core cycles: command FIFO, SRAM
  // and read-data FIFO
  unsigned read_latency = 18;
  // The server's answer to every handshake ACK, looked up on the paired port and
  // deferred behind the ACK's insert if it gets there first. Require makes a discarded
  // re-lookup an error.
  bool answers = false;
  bool require_answers = false;
  // An answer takes the slot of the paired port's next frame at or after its time, as on
  // a link at line rate, or comes at its own time and leaves that frame out (own).
  enum AnswerSlot { NEXT, OWN } answer_slot = NEXT;
  uint64_t answer_delay = kAnswerDelay;
  uint64_t discard_age = kLookupDiscardAge;
  // A deferred answer's re-lookup joins the insert queue behind every entry (fifo), or
  // waits in a queue of its own until no insert with its b0 and tag is still waiting
  // for its grant, and then takes the next grant ahead of the ports (own-first) or the
  // one-in-four turn ahead of inserts and moves (own-turn).
  enum Relookup { RELOOKUP_FIFO, RELOOKUP_OWN_FIRST, RELOOKUP_OWN_TURN } relookup = RELOOKUP_FIFO;
  // The search for a waiting insert leaves out the insert queue's head (head), so a
  // re-lookup can pass a held insert and miss.
  bool relookup_skip_head = false;
};

constexpr double kCoreHz = 75e6;
constexpr double kFramePeriod = 672e-9 * kCoreHz;  // 64-byte frames at a gigabit, 50.4 cycles
constexpr unsigned kPorts = 8;
constexpr unsigned kOps = 8;
constexpr unsigned kReserve = 16;
constexpr unsigned kPortQueue = 4;
constexpr unsigned kLoop = 4;
constexpr unsigned kToS4 = 9;        // take to S4: record, three hash stages, three map stages, read queue
constexpr unsigned kToMerge = 6;     // reads in to the merge: gather, pre-merge and the merge decision
constexpr unsigned kToMark = 4;      // take to the valid-map read and its S3 mark
// Take to the first S1 decision that sees a reservation given back: the map data comes
// three cycles after the read and the rule's result is registered once.
constexpr unsigned kToRelease = 8;
constexpr unsigned kToVerdict = 14;  // write-back to the cookie result
constexpr double kLegit = 0.10;
constexpr unsigned kTagField = 51;   // lowest bit of the tag in a table word
// A lookup is queued about 32 cycles after its frame's allocation. S1 grants it up to an
// age of 124 cycles, and a verdict given at an insert's grant is accepted seven cycles
// after the decision (take, verdict queue and register, four cycles of verdict path),
// which must be by age 192.
constexpr uint64_t kLookupBudget = kLookupDiscardAge - 32;
constexpr uint64_t kGrantBudget = 192 - 7 - 32;
// A speculative insert's verdict takes the hit's path: S9 a cycle after the write-back,
// the verdict queue and the verdict register, then the four cycles of the verdict path,
// also seven cycles from the write-back to acceptance.
constexpr uint64_t kSpeculativeBudget = 192 - 7 - 32;
constexpr uint64_t kToAllocation = 32;
constexpr uint64_t kToVerdictRegister = 3;
// The re-lookup's eligibility is a register formed from the previous cycle's state, so
// its decision comes at the earliest two cycles after its insert's take, and two after
// it is written to the head of its queue.
constexpr uint64_t kToEligible = 2;
constexpr size_t kAgeBins = 64;

enum Kind { LOOKUP, HANDSHAKE, INSERT, MOVE, ANSWER, RELOOKUP };

struct Operation {
  Kind kind = LOOKUP;
  bool legit = false;
  Segment segment;
  unsigned stash = 0;
  uint64_t arrived = 0, queued = 0, taken = 0, write_back = 0;

  // stash reservation of an insert, and the bucket a move fills
  bool speculative = false;
  unsigned bounces = 0;
  uint64_t first_grant = 0;
  bool released = false;
  uint64_t release_at = 0;
  unsigned target_bank = 0;
  uint32_t target_bucket = 0;

  // the handshake's flow and port, for its answer
  uint64_t flow = 0;
  unsigned port = 0;
  uint32_t b0 = 0, tag = 0;
};

struct Request {
  Kind kind = LOOKUP;
  bool legit = false;
  Segment segment;
  uint64_t arrived = 0;
  uint64_t flow = 0;
};

// A valid cookie waiting for its insert's grant, with its handshake's arrival, or a
// deferred answer waiting for its re-lookup.
struct Pending {
  Segment segment;
  uint64_t arrived = 0, queued = 0;
  unsigned bounces = 0;
  uint64_t first_grant = 0;
  uint64_t flow = 0;
  unsigned port = 0;
  bool relookup = false;
  uint32_t b0 = 0, tag = 0;
};

// a deferred answer, its insert and the outcome of its re-lookup
enum Outcome { OUTCOME_GRANTED, OUTCOME_DISCARDED, OUTCOME_MISSED, OUTCOME_WAITING };

struct Deferral {
  uint64_t flow = 0, arrived = 0, deferred = 0;
  size_t step = 0;
  Outcome outcome = OUTCOME_WAITING;
};

// an answer due on its inside port
struct Answer {
  uint64_t due = 0;
  uint64_t flow = 0;
  Segment segment;
};

struct Figures {
  uint64_t inserts = 0, stash_inserts = 0, insert_evictions = 0, move_evictions = 0, moves = 0;
  uint64_t held_inserts = 0, sheds = 0, lookups = 0;
  uint64_t lookup_wait = 0, longest_lookup_wait = 0, longest_lookup = 0;
  uint64_t hold_cycles = 0, longest_hold = 0;
  uint64_t longest_insert_wait = 0, longest_cookie = 0, longest_grant = 0;
  uint64_t late_lookups = 0, late_grants = 0;
  uint64_t released = 0, full_stash = 0, released_to_stash = 0;
  uint64_t speculative = 0, bounces = 0, bounced_inserts = 0, longest_bounced = 0, longest_verdict = 0;
  uint64_t late_speculative = 0;
  unsigned most_bounces = 0;
  std::vector<uint64_t> round_trips;
  std::array<uint64_t, kStashDepth + 1> time_at{};
  std::array<uint64_t, kStashDepth + 1> seen{};
  size_t most_pending = 0;
  unsigned longest_chain = 0;

  // answers to handshake ACKs, their deferrals and re-lookups
  uint64_t answers = 0, answers_shed = 0, deferred = 0, relookups = 0, discarded = 0, relookups_missed = 0;
  uint64_t oldest_relookup = 0, oldest_answer = 0, late_answers = 0, late_legitimate = 0;
  uint64_t youngest_deferred = UINT64_MAX, oldest_deferred = 0, most_ahead = 0;
  std::array<uint64_t, 256> relookup_ages{};

  // deferred answers by outcome, in bins of ten cycles: the answer's age at deferral,
  // its insert's cookie result to grant, and the answer's age when its re-lookup could
  // first be decided
  size_t most_relookups = 0;
  std::array<std::array<uint64_t, kAgeBins>, 3> deferral_ages{}, insert_waits{}, eligible_ages{};
  // past the age limit at deferral, past it only when eligible, eligible in time, and
  // whose insert was held for stash room
  std::array<std::array<uint64_t, 4>, 3> deferral_limits{};
};

Segment handshake_segment(Random& random) {
  Tuple client;
  client.src_ip = 0x01000000u + random.below(0xdf000000u - 0x01000000u);
  client.src_port = static_cast<uint16_t>(1024 + random.below(64512));
  client.dst_ip = 0x0a000000u | random.below(4096);
  client.dst_port = 443;
  CanonicalKey canonical = canonical_key(client);
  Segment segment;
  segment.key = canonical.key;
  segment.dir = canonical.dir;
  segment.seq = random.next32();
  segment.ack = random.next32();
  segment.win = static_cast<uint16_t>(64 + random.below(65472));
  segment.flags = kAck;
  return segment;
}

class Engine {
 public:
  Engine(const Options& options, uint64_t seed) : options_(options), random_(seed) {
    HashSeed hash_seed;
    for (auto& word : hash_seed) word = random_.next32();
    table_.set_seed(hash_seed);
    for (unsigned p = 0; p < kPorts; ++p) next_frame_[p] = random_.uniform() * kFramePeriod;
  }

  void run(double load_limit, std::vector<Figures>& steps) {
    uint64_t target = static_cast<uint64_t>(load_limit * kSlots);
    double spacing = kCoreHz / options_.rate;
    double next_due = 0;
    steps.assign(static_cast<size_t>(std::ceil(load_limit / 0.05)) + 1, Figures());
    uint64_t cycle_limit = 4 * static_cast<uint64_t>(target * spacing) + 1000000;
    inserted_.assign(target + 1, 0);
    insert_queued_.assign(target + 1, 0);
    insert_granted_.assign(target + 1, UINT64_MAX);
    insert_held_.assign(target + 1, 0);
    for (cycle_ = 0; offered_ < target || !quiet(); ++cycle_) {
      if (cycle_ > cycle_limit) {
        stalled_ = true;
        return;
      }
      step_ = std::min(steps.size() - 1, static_cast<size_t>(held_flows() * 20 / kSlots));
      Figures& figures = steps[step_];
      figures.time_at[std::min<size_t>(table_.stash_occupancy(), kStashDepth)]++;
      figures.most_pending = std::max(figures.most_pending, move_queue_.size() + moves_in_flight_);

      // frames: a due handshake ACK replaces a forged ACK on an outside port
      while (offered_ < target && next_due <= cycle_) {
        due_++;
        next_due += options_.poisson ? -std::log(1.0 - random_.uniform()) * spacing : spacing;
      }
      for (unsigned p = 0; p < kPorts; ++p) {
        // An answer at its own time leaves out the port's next frame, to keep the count
        // of frames at line rate.
        while (options_.answer_slot == Options::OWN && answer_due(p)) {
          answer_frame(p, figures);
          skipped_[p]++;
        }

        if (cycle_ < next_frame_[p]) continue;
        next_frame_[p] += kFramePeriod;
        if (skipped_[p] > 0) {
          skipped_[p]--;
          continue;
        }
        if (answer_due(p)) {
          answer_frame(p, figures);
          continue;
        }
        Request request;
        request.arrived = cycle_;
        request.legit = random_.chance(kLegit);
        if (p < 4 && !request.legit && due_ > 0 && offered_ < target) {
          due_--;
          request.flow = offered_++;
          request.kind = HANDSHAKE;
          request.segment = handshake_segment(random_);
        }
        if (port_queue_[p].size() >= kPortQueue) {
          figures.sheds++;
          if (request.kind == HANDSHAKE) lost_handshakes_++;
          continue;
        }
        port_queue_[p].push_back(request);
      }

      // write-backs, then the results that come back later
      while (!pipeline_.empty() && pipeline_.front().write_back == cycle_) {
        retire(pipeline_.front(), figures);
        pipeline_.pop_front();
      }
      while (!hits_.empty() && hits_.front() <= cycle_) {
        reserved_--;
        hits_.pop_front();
      }
      while (!cookies_.empty() && cookies_.front().first <= cycle_) {
        const Later& item = cookies_.front().second;
        if (item.kind == HANDSHAKE) {
          figures.longest_cookie = std::max(figures.longest_cookie, cycle_ - item.arrived);
          Pending pending{item.segment, item.arrived, cycle_};
          pending.flow = item.flow;
          pending.port = item.port;
          HashResult hash = hash_key(item.segment.key, table_.seed());
          pending.b0 = hash.b0;
          pending.tag = hash.tag;
          insert_queue_.push_back(pending);
          if (options_.answers) {
            Segment answer = item.segment;
            answer.dir ^= 1;
            answers_due_[item.port ^ 4].push_back(
                Answer{cycle_ + options_.answer_delay + kToAllocation, item.flow, answer});
            answers_outstanding_++;
          }
        } else if (item.kind == ANSWER) {
          uint64_t age = cycle_ + kToAllocation - item.arrived;
          figures.youngest_deferred = std::min(figures.youngest_deferred, age);
          figures.oldest_deferred = std::max(figures.oldest_deferred, age);
          figures.most_ahead = std::max<uint64_t>(figures.most_ahead, insert_queue_.size());
          Pending pending{item.segment, item.arrived, cycle_};
          pending.flow = item.flow;
          pending.relookup = true;
          deferral_index_[item.flow] = deferrals_.size();
          deferrals_.push_back(Deferral{item.flow, item.arrived, cycle_, step_});
          if (options_.relookup == Options::RELOOKUP_FIFO) {
            insert_queue_.push_back(pending);
          } else {
            HashResult hash = hash_key(item.segment.key, table_.seed());
            pending.b0 = hash.b0;
            pending.tag = hash.tag;
            if (relookup_queue_.empty()) relookup_head_at_ = cycle_ + 1;
            relookup_queue_.push_back(pending);
            figures.most_relookups = std::max(figures.most_relookups, relookup_queue_.size());
          }
        } else {
          reserved_--;
        }
        cookies_.pop_front();
      }

      // S3 of the inserts, and reservations given back
      for (size_t i = 0; i < pipeline_.size(); ++i) {
        Operation& operation = pipeline_[i];
        if (operation.kind != INSERT) continue;
        if (cycle_ == operation.taken + kToMark && gives_back(i)) {
          operation.released = true;
          operation.release_at = operation.taken + kToRelease;
          figures.released++;
        }
        if (operation.released && cycle_ == operation.release_at) stash_reserved_--;
      }

      // held registers refill from the request queues
      for (unsigned p = 0; p < kPorts; ++p) {
        if (held_valid_[p] || port_queue_[p].empty() || cycle_ < held_free_at_[p]) continue;
        held_[p] = port_queue_[p].front();
        held_valid_[p] = true;
        port_queue_[p].pop_front();
      }

      // A re-lookup at the head of the insert queue that is too old for its verdict is
      // discarded, and its frame is resolved late.
      while (!insert_queue_.empty() && insert_queue_.front().relookup &&
             cycle_ + kToAllocation - insert_queue_.front().arrived > options_.discard_age) {
        figures.discarded++;
        reserved_--;
        answers_outstanding_--;
        deferrals_[deferral_index_[insert_queue_.front().flow]].outcome = OUTCOME_DISCARDED;
        insert_queue_.pop_front();
      }

      // one stale re-lookup a cycle leaves the head of its own queue
      if (!relookup_queue_.empty() &&
          cycle_ + kToAllocation - relookup_queue_.front().arrived > options_.discard_age) {
        figures.discarded++;
        reserved_--;
        answers_outstanding_--;
        deferrals_[deferral_index_[relookup_queue_.front().flow]].outcome = OUTCOME_DISCARDED;
        relookup_queue_.pop_front();
        relookup_head_at_ = cycle_ + 1;
      }

      if (take_) take_ = false;
      else decide(figures);
    }

    // deferred answers by outcome
    auto bin = [](uint64_t cycles) { return std::min<size_t>(cycles / 10, kAgeBins - 1); };
    for (const Deferral& deferral : deferrals_) {
      if (deferral.outcome == OUTCOME_WAITING) continue;
      Figures& figures = steps[deferral.step];
      uint64_t granted = insert_granted_[deferral.flow];
      uint64_t eligible = std::max(deferral.deferred, granted + 1) + kToEligible;
      figures.deferral_ages[deferral.outcome][bin(deferral.deferred + kToAllocation - deferral.arrived)]++;
      figures.insert_waits[deferral.outcome][bin(granted - insert_queued_[deferral.flow])]++;
      figures.eligible_ages[deferral.outcome][bin(eligible + kToAllocation - deferral.arrived)]++;
      auto& limits = figures.deferral_limits[deferral.outcome];
      if (deferral.deferred + kToAllocation - deferral.arrived > options_.discard_age) limits[0]++;
      else if (eligible + kToAllocation - deferral.arrived > options_.discard_age) limits[1]++;
      else limits[2]++;
      if (insert_held_[deferral.flow]) limits[3]++;
    }
  }

  uint64_t held_flows() const { return table_.counters.inserts - table_.counters.evictions; }
  uint64_t lost_handshakes() const { return lost_handshakes_; }
  uint64_t cycles() const { return cycle_; }
  bool stalled() const { return stalled_; }

 private:
  struct Later {
    Kind kind = LOOKUP;
    Segment segment;
    uint64_t arrived = 0;
    uint64_t flow = 0;
    unsigned port = 0;
  };
  bool quiet() const {
    return offered_ == inserts_done_ + lost_handshakes_ && move_queue_.empty() && moves_in_flight_ == 0 &&
           answers_outstanding_ == 0;
  }

  bool answer_due(unsigned port) const {
    return !answers_due_[port].empty() && answers_due_[port].front().due <= cycle_;
  }

  void answer_frame(unsigned port, Figures& figures) {
    Request answer;
    answer.kind = ANSWER;
    answer.legit = true;
    answer.segment = answers_due_[port].front().segment;
    answer.flow = answers_due_[port].front().flow;
    answer.arrived = cycle_;
    answers_due_[port].pop_front();
    if (port_queue_[port].size() >= kPortQueue) {
      figures.sheds++;
      figures.answers_shed++;
      answers_outstanding_--;
      return;
    }
    port_queue_[port].push_back(answer);
  }

  bool stash_room() const {
    return table_.stash_occupancy() + stash_reserved_ < kStashDepth;
  }

  // An insert is pending from the cycle after its cookie result and waits for its grant
  // up to its take, and the register shows the previous cycle.
  bool insert_waiting_for(const Pending& relookup) const {
    for (size_t i = options_.relookup_skip_head ? 1 : 0; i < insert_queue_.size(); ++i) {
      const Pending& insert = insert_queue_[i];
      if (insert.queued + kToEligible <= cycle_ && insert.b0 == relookup.b0 && insert.tag == relookup.tag)
        return true;
    }
    for (const Operation& operation : pipeline_)
      if (operation.kind == INSERT && cycle_ < operation.taken + kToEligible && operation.b0 == relookup.b0 &&
          operation.tag == relookup.tag)
        return true;
    return false;
  }

  bool relookup_eligible() const {
    if (relookup_queue_.empty() || cycle_ < relookup_head_at_ + 1) return false;
    const Pending& head = relookup_queue_.front();
    return cycle_ + kToAllocation - head.arrived <= options_.discard_age && !insert_waiting_for(head);
  }

  // The table holds every write-back up to this cycle, so its valid bits are those of
  // the S3 read, and the operations still in the pipeline ahead of the insert are the
  // ones that can fill a slot before its S8.
  bool gives_back(size_t position) const {
    if (options_.release == Options::WRITE_BACK) return false;
    if (options_.release == Options::UNCHECKED) return true;
    HashResult hash = hash_key(pipeline_[position].segment.key, table_.seed());
    uint32_t buckets[2] = {hash.b0, hash.b1};
    unsigned free[2] = {};
    for (unsigned bank = 0; bank < 2; ++bank)
      for (unsigned slot = 0; slot < 2; ++slot)
        free[bank] += table_.valid(sram_address(bank, buckets[bank], slot)) ? 0 : 1;

    unsigned ahead = 0;
    bool targeted[2] = {};
    for (size_t i = 0; i < position; ++i) {
      const Operation& other = pipeline_[i];
      if (other.kind == INSERT) {
        HashResult other_hash = hash_key(other.segment.key, table_.seed());
        targeted[0] = targeted[0] || other_hash.b0 == hash.b0;
        targeted[1] = targeted[1] || other_hash.b1 == hash.b1;
        ahead++;
      } else if (other.kind == MOVE) {
        if (other.target_bucket == buckets[other.target_bank]) targeted[other.target_bank] = true;
        ahead++;
      }
    }
    if (options_.release == Options::COUNT) return free[0] + free[1] >= 1 + ahead;
    return (free[0] > 0 && !targeted[0]) || (free[1] > 0 && !targeted[1]);
  }

  // all four slots taken and no closed pair, so the insert needs a stash entry
  bool needs_stash_entry(const Segment& segment) const {
    if (table_.probe(segment).result == RES_HIT) return false;
    HashResult hash = hash_key(segment.key, table_.seed());
    bool closed = true;
    for (unsigned i = 0; i < 4; ++i) {
      uint32_t address = sram_address(i >> 1, i < 2 ? hash.b0 : hash.b1, i & 1);
      if (!table_.valid(address)) return false;
      if (tag_fold(table_.word(address).field(kTagField, kTagBits) ^ hash.tag) != 0) closed = false;
    }
    return !closed;
  }

  void decide(Figures& figures) {
    bool can_issue = pipeline_.size() < kOps;
    if (!can_issue) return;
    bool port_found = false;
    unsigned choice = 0;
    if (reserved_ < kReserve) {
      for (unsigned step = 1; step <= kPorts && !port_found; ++step) {
        unsigned p = (pointer_ + step) % kPorts;
        if (held_valid_[p]) {
          port_found = true;
          choice = p;
        }
      }
    }
    bool relookup = !insert_queue_.empty() && insert_queue_.front().relookup;
    bool insert_ready = !insert_queue_.empty() && (relookup || !options_.stash_room || stash_room());
    bool speculative = false;
    if (!insert_queue_.empty() && !insert_ready) {
      switch (options_.speculative) {
        case Options::SPECULATIVE_OFF: break;
        case Options::SPECULATIVE_FIRST: speculative = true; break;
        case Options::SPECULATIVE_BEHIND: speculative = move_queue_.empty(); break;
        case Options::SPECULATIVE_ALTERNATE: speculative = move_queue_.empty() || service_toggle_; break;
        case Options::SPECULATIVE_ONCE: speculative = insert_queue_.front().bounces == 0; break;
      }
    }
    bool held = (!insert_queue_.empty() && !insert_ready) ||
                table_.stash_occupancy() + stash_reserved_ >= options_.drain_at;
    insert_ready = insert_ready || speculative;
    if (!insert_queue_.empty() && !insert_ready) {
      if (!holding_) hold_since_ = cycle_;
      holding_ = true;
    }
    bool own_relookup = options_.relookup != Options::RELOOKUP_FIFO && relookup_eligible();
    bool own_turn = own_relookup && options_.relookup == Options::RELOOKUP_OWN_TURN;
    bool service = (insert_ready || !move_queue_.empty() || own_turn) && (service_wait_ == 3 || !port_found);
    Operation operation;
    if (own_relookup && options_.relookup == Options::RELOOKUP_OWN_FIRST) {
      operation.kind = RELOOKUP;
    } else if (options_.moves == Options::FIRST && !move_queue_.empty()) {
      operation.kind = MOVE;
    } else if (options_.moves == Options::HELD_FIRST && held && !move_queue_.empty() &&
               (service_wait_ >= options_.held_ports || !port_found)) {
      operation.kind = MOVE;
    } else if (options_.inserts == Options::INSERTS_FIRST && insert_ready) {
      operation.kind = INSERT;
    } else if (insert_ready && cycle_ - insert_queue_.front().queued > options_.insert_after) {
      operation.kind = INSERT;
    } else if (own_turn && service) {
      operation.kind = RELOOKUP;
    } else if (service) {
      bool insert_turn = options_.moves == Options::TURN ? service_toggle_
                                                         : options_.inserts == Options::INSERTS_TURN_FIRST;
      operation.kind = insert_ready && (move_queue_.empty() || insert_turn) ? INSERT : MOVE;
    } else if (port_found) {
      operation.kind = held_[choice].kind;
      operation.legit = held_[choice].legit;
      operation.segment = held_[choice].segment;
      operation.arrived = held_[choice].arrived;
      operation.flow = held_[choice].flow;
      operation.port = choice;
      held_valid_[choice] = false;
      held_free_at_[choice] = cycle_ + 2;
      pointer_ = choice;
      reserved_++;
      figures.lookups++;
      figures.lookup_wait += cycle_ - held_[choice].arrived;
      figures.longest_lookup_wait = std::max(figures.longest_lookup_wait, cycle_ - held_[choice].arrived);
      if (cycle_ - held_[choice].arrived > kLookupBudget) {
        figures.late_lookups++;
        if (operation.legit || operation.kind == HANDSHAKE) figures.late_legitimate++;
      }
      if (operation.kind == ANSWER) {
        uint64_t age = cycle_ + kToAllocation - operation.arrived;
        figures.oldest_answer = std::max(figures.oldest_answer, age);
        if (age > options_.discard_age) figures.late_answers++;
      }
      bool queued = !insert_queue_.empty() || (options_.moves != Options::FIRST && !move_queue_.empty()) ||
                    (options_.relookup == Options::RELOOKUP_OWN_TURN && !relookup_queue_.empty());
      if (queued) service_wait_ = std::min(service_wait_ + 1, 3u);
    } else {
      return;
    }

    // a re-lookup keeps its lookup's reservation until its verdict
    auto take_relookup = [&](const Pending& pending) {
      operation.kind = RELOOKUP;
      operation.legit = true;
      operation.segment = pending.segment;
      operation.arrived = pending.arrived;
      operation.queued = pending.queued;
      operation.flow = pending.flow;
      uint64_t age = cycle_ + kToAllocation - pending.arrived;
      figures.relookups++;
      figures.relookup_ages[std::min<uint64_t>(age, figures.relookup_ages.size() - 1)]++;
      figures.oldest_relookup = std::max(figures.oldest_relookup, age);
      deferrals_[deferral_index_[pending.flow]].outcome = OUTCOME_GRANTED;
    };
    if (operation.kind == RELOOKUP) {
      take_relookup(relookup_queue_.front());
      relookup_queue_.pop_front();
      relookup_head_at_ = cycle_ + 2;
    } else if (operation.kind == INSERT && relookup) {
      take_relookup(insert_queue_.front());
      insert_queue_.pop_front();
    } else if (operation.kind == INSERT) {
      if (holding_) {
        insert_held_[insert_queue_.front().flow] = 1;
        figures.held_inserts++;
        uint64_t held = cycle_ - hold_since_;
        figures.hold_cycles += held;
        figures.longest_hold = std::max(figures.longest_hold, held);
        holding_ = false;
      }
      const Pending& pending = insert_queue_.front();
      operation.segment = pending.segment;
      operation.arrived = pending.arrived;
      operation.queued = pending.queued;
      operation.bounces = pending.bounces;
      operation.first_grant = pending.bounces ? pending.first_grant : cycle_;
      operation.flow = pending.flow;
      operation.port = pending.port;
      operation.b0 = pending.b0;
      operation.tag = pending.tag;
      if (pending.bounces == 0) {
        insert_queued_[pending.flow] = pending.queued;
        insert_granted_[pending.flow] = cycle_;
      }
      figures.longest_insert_wait = std::max(figures.longest_insert_wait, cycle_ - pending.queued);
      figures.longest_grant = std::max(figures.longest_grant, cycle_ - pending.arrived);
      insert_queue_.pop_front();

      // the queue place is kept until the verdict, since a bounce comes back to it
      if (speculative) {
        operation.speculative = true;
        figures.speculative++;
      } else {
        verdict(operation, cycle_, figures);
        reserved_--;
        stash_reserved_++;
      }
    }
    if (operation.kind == MOVE) {
      operation.stash = move_queue_.front().first;
      operation.queued = move_queue_.front().second;
      const StashEntry& entry = table_.stash(operation.stash);
      operation.target_bank = 1 - entry.origin_bank;
      operation.target_bucket = entry.origin_bucket ^ tag_fold(entry.data.field(kTagField, kTagBits));
      move_queue_.pop_front();
      moves_in_flight_++;
    }
    bool ahead_of_ports = operation.kind == RELOOKUP && options_.relookup == Options::RELOOKUP_OWN_FIRST;
    if (operation.kind == INSERT || (operation.kind == RELOOKUP && !ahead_of_ports) || operation.kind == MOVE) {
      service_wait_ = 0;
      service_toggle_ = operation.kind == MOVE;
    }
    take_ = true;
    schedule(operation);
  }

  // take, S4 reads one a cycle behind any write, then the loop in order
  void schedule(Operation& operation) {
    operation.taken = cycle_ + 1;
    double load = static_cast<double>(held_flows()) / kSlots;
    unsigned reads = 0;
    unsigned candidates = operation.kind == MOVE ? 2 : 4;
    for (unsigned c = 0; c < candidates; ++c) reads += random_.chance(load) ? 1 : 0;
    uint64_t s4_start = std::max<uint64_t>(operation.taken + kToS4, s4_free_);
    s4_free_ = s4_start + reads;
    uint64_t ready = s4_start + reads + (reads ? options_.read_latency : 0) + kToMerge;
    uint64_t merge = std::max(ready, last_merge_ + kLoop);
    last_merge_ = merge;
    operation.write_back = merge + 3;
    pipeline_.push_back(operation);
  }

  void verdict(const Operation& operation, uint64_t decision, Figures& figures) {
    uint64_t age = decision - operation.arrived;
    figures.longest_verdict = std::max(figures.longest_verdict, age);
    if (age > (operation.speculative ? kSpeculativeBudget : kGrantBudget)) {
      figures.late_grants++;
      if (operation.speculative) figures.late_speculative++;
    }
    if (operation.bounces) {
      figures.bounced_inserts++;
      figures.longest_bounced = std::max(figures.longest_bounced, decision - operation.first_grant);
    }
  }

  // Whatever it needs at S8 is there, or the insert changes nothing and goes back to
  // the head of its queue.
  bool bounces(const Operation& operation) const {
    if (!needs_stash_entry(operation.segment)) return false;
    size_t used = table_.stash_occupancy();
    if (options_.bounce_on_full) return used >= kStashDepth;
    return used + stash_reserved_ >= kStashDepth;
  }

  void retire(Operation& operation, Figures& figures) {
    bool write = false;
    if (operation.kind == INSERT && operation.speculative && bounces(operation)) {
      figures.bounces++;
      figures.most_bounces = std::max(figures.most_bounces, operation.bounces + 1);
      insert_queue_.push_front(Pending{operation.segment, operation.arrived, operation.queued, operation.bounces + 1,
                                       operation.first_grant, operation.flow, operation.port});
      return;
    }

    if (operation.kind == ANSWER || operation.kind == RELOOKUP) {
      if (operation.kind == ANSWER) {
        figures.answers++;
        figures.longest_lookup = std::max(figures.longest_lookup, cycle_ - operation.arrived);
      }

      // An answer that comes before its flow's insert has written back misses while the
      // insert is pending, and goes into the insert queue behind it at its cookie result.
      if (inserted_[operation.flow]) {
        write = true;
        hits_.push_back(cycle_ + 2);
        answers_outstanding_--;
      } else if (operation.kind == ANSWER) {
        figures.deferred++;
        cookies_.push_back(
            {cycle_ + kToVerdict, Later{ANSWER, operation.segment, operation.arrived, operation.flow, operation.port}});
      } else {
        figures.relookups_missed++;
        deferrals_[deferral_index_[operation.flow]].outcome = OUTCOME_MISSED;
        cookies_.push_back({cycle_ + kToVerdict, Later{LOOKUP, operation.segment, operation.arrived}});
        answers_outstanding_--;
      }
    } else if (operation.kind == LOOKUP || operation.kind == HANDSHAKE) {
      figures.longest_lookup = std::max(figures.longest_lookup, cycle_ - operation.arrived);
      // a legitimate segment hits and writes; a forged ACK or a handshake ACK misses
      if (operation.legit) {
        write = true;
        hits_.push_back(cycle_ + 2);
      } else {
        cookies_.push_back({cycle_ + kToVerdict, Later{operation.kind, operation.segment, operation.arrived,
                                                       operation.flow, operation.port}});
      }
    } else if (operation.kind == INSERT) {
      if (operation.speculative) {
        verdict(operation, cycle_, figures);
        reserved_--;
      } else if (!operation.released) {
        stash_reserved_--;
      }
      inserts_done_++;
      inserted_[operation.flow] = 1;
      size_t used = table_.stash_occupancy();
      if (needs_stash_entry(operation.segment)) {
        if (used >= kStashDepth) figures.full_stash++;
        if (operation.released) figures.released_to_stash++;
      }
      OpOutcome outcome = table_.insert(operation.segment, 7);
      write = true;
      figures.inserts++;
      if (outcome.result == RES_STASHED || outcome.result == RES_EVICTED) {
        figures.stash_inserts++;
        figures.seen[std::min<size_t>(used, kStashDepth)]++;
      }
      if (outcome.result == RES_EVICTED) figures.insert_evictions++;
      for (unsigned index : outcome.queued_moves) move_queue_.push_back({index, cycle_});
    } else {
      moves_in_flight_--;
      figures.round_trips.push_back(cycle_ - operation.queued);
      OpOutcome outcome = table_.move(operation.stash);
      write = outcome.address >= 0;
      if (outcome.result == RES_MOVED) figures.moves++;
      if (outcome.evicted) figures.move_evictions++;
      for (unsigned index : outcome.queued_moves) {
        move_queue_.push_back({index, cycle_});
        figures.longest_chain = std::max(figures.longest_chain, table_.stash(index).moves);
      }
    }
    // the write enters the command queue ahead of the next read
    if (write) s4_free_ = std::max(s4_free_, cycle_ + 1) + 1;
  }

  const Options& options_;
  Random random_;
  FlowTable table_;
  uint64_t cycle_ = 0;
  double next_frame_[kPorts] = {};
  std::deque<Request> port_queue_[kPorts];
  Request held_[kPorts];
  bool held_valid_[kPorts] = {};
  uint64_t held_free_at_[kPorts] = {};
  unsigned pointer_ = kPorts - 1;
  unsigned service_wait_ = 0;
  bool service_toggle_ = false;
  bool take_ = false;
  unsigned reserved_ = 0;
  unsigned stash_reserved_ = 0, moves_in_flight_ = 0;
  bool holding_ = false;
  uint64_t hold_since_ = 0;
  std::deque<Pending> insert_queue_;
  std::deque<std::pair<unsigned, uint64_t>> move_queue_;
  std::deque<Operation> pipeline_;
  std::deque<uint64_t> hits_;
  std::deque<std::pair<uint64_t, Later>> cookies_;
  uint64_t s4_free_ = 0, last_merge_ = 0;
  uint64_t due_ = 0, offered_ = 0, lost_handshakes_ = 0, inserts_done_ = 0;
  std::vector<uint8_t> inserted_;
  std::vector<uint64_t> insert_queued_, insert_granted_;
  std::vector<uint8_t> insert_held_;
  std::deque<Pending> relookup_queue_;
  uint64_t relookup_head_at_ = 0;
  size_t step_ = 0;
  std::vector<Deferral> deferrals_;
  std::unordered_map<uint64_t, size_t> deferral_index_;
  std::deque<Answer> answers_due_[kPorts];
  unsigned skipped_[kPorts] = {};
  uint64_t answers_outstanding_ = 0;
  bool stalled_ = false;
};

void merge_figures(Figures& sum, const Figures& part) {
  sum.inserts += part.inserts;
  sum.stash_inserts += part.stash_inserts;
  sum.insert_evictions += part.insert_evictions;
  sum.move_evictions += part.move_evictions;
  sum.moves += part.moves;
  sum.held_inserts += part.held_inserts;
  sum.sheds += part.sheds;
  sum.lookups += part.lookups;
  sum.lookup_wait += part.lookup_wait;
  sum.longest_lookup_wait = std::max(sum.longest_lookup_wait, part.longest_lookup_wait);
  sum.longest_lookup = std::max(sum.longest_lookup, part.longest_lookup);
  sum.hold_cycles += part.hold_cycles;
  sum.longest_hold = std::max(sum.longest_hold, part.longest_hold);
  sum.longest_insert_wait = std::max(sum.longest_insert_wait, part.longest_insert_wait);
  sum.longest_cookie = std::max(sum.longest_cookie, part.longest_cookie);
  sum.longest_grant = std::max(sum.longest_grant, part.longest_grant);
  sum.late_lookups += part.late_lookups;
  sum.late_grants += part.late_grants;
  sum.released += part.released;
  sum.full_stash += part.full_stash;
  sum.released_to_stash += part.released_to_stash;
  sum.speculative += part.speculative;
  sum.late_speculative += part.late_speculative;
  sum.bounces += part.bounces;
  sum.bounced_inserts += part.bounced_inserts;
  sum.longest_bounced = std::max(sum.longest_bounced, part.longest_bounced);
  sum.longest_verdict = std::max(sum.longest_verdict, part.longest_verdict);
  sum.most_bounces = std::max(sum.most_bounces, part.most_bounces);
  sum.round_trips.insert(sum.round_trips.end(), part.round_trips.begin(), part.round_trips.end());
  for (size_t i = 0; i <= kStashDepth; ++i) {
    sum.time_at[i] += part.time_at[i];
    sum.seen[i] += part.seen[i];
  }
  sum.most_pending = std::max(sum.most_pending, part.most_pending);
  sum.longest_chain = std::max(sum.longest_chain, part.longest_chain);
  sum.answers += part.answers;
  sum.answers_shed += part.answers_shed;
  sum.deferred += part.deferred;
  sum.relookups += part.relookups;
  sum.discarded += part.discarded;
  sum.relookups_missed += part.relookups_missed;
  sum.oldest_relookup = std::max(sum.oldest_relookup, part.oldest_relookup);
  sum.oldest_answer = std::max(sum.oldest_answer, part.oldest_answer);
  sum.late_answers += part.late_answers;
  sum.late_legitimate += part.late_legitimate;
  sum.youngest_deferred = std::min(sum.youngest_deferred, part.youngest_deferred);
  sum.oldest_deferred = std::max(sum.oldest_deferred, part.oldest_deferred);
  sum.most_ahead = std::max(sum.most_ahead, part.most_ahead);
  for (size_t i = 0; i < sum.relookup_ages.size(); ++i) sum.relookup_ages[i] += part.relookup_ages[i];
  sum.most_relookups = std::max(sum.most_relookups, part.most_relookups);
  for (size_t outcome = 0; outcome < 3; ++outcome)
    for (size_t i = 0; i < kAgeBins; ++i) {
      sum.deferral_ages[outcome][i] += part.deferral_ages[outcome][i];
      sum.insert_waits[outcome][i] += part.insert_waits[outcome][i];
      sum.eligible_ages[outcome][i] += part.eligible_ages[outcome][i];
    }
  for (size_t outcome = 0; outcome < 3; ++outcome)
    for (size_t i = 0; i < 4; ++i) sum.deferral_limits[outcome][i] += part.deferral_limits[outcome][i];
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; ++i) {
    std::string name = argv[i];
    if (name == "--poisson") {
      options.poisson = true;
      continue;
    }
    if (name == "--answers" || name == "--require-answers") {
      options.answers = true;
      options.require_answers = options.require_answers || name == "--require-answers";
      continue;
    }
    if (i + 1 >= argc) {
      std::fprintf(stderr, "missing value for %s\n", name.c_str());
      return false;
    }
    std::string value = argv[++i];
    char* end = nullptr;
    if (name == "--load") options.load = std::strtod(value.c_str(), &end);
    else if (name == "--rate") options.rate = std::strtod(value.c_str(), &end);
    else if (name == "--seed") options.seed = std::strtoull(value.c_str(), &end, 10);
    else if (name == "--seeds") options.seeds = static_cast<unsigned>(std::strtoul(value.c_str(), &end, 10));
    else if (name == "--threads") options.threads = static_cast<unsigned>(std::strtoul(value.c_str(), &end, 10));
    else if (name == "--answer-delay") options.answer_delay = std::strtoull(value.c_str(), &end, 10);
    else if (name == "--discard-age") options.discard_age = std::strtoull(value.c_str(), &end, 10);
    else if (name == "--insert-after")
      options.insert_after = std::strtoull(value.c_str(), &end, 10);
    else if (name == "--held-ports")
      options.held_ports = static_cast<unsigned>(std::strtoul(value.c_str(), &end, 10));
    else if (name == "--drain-at")
      options.drain_at = static_cast<unsigned>(std::strtoul(value.c_str(), &end, 10));
    else if (name == "--read-latency")
      options.read_latency = static_cast<unsigned>(std::strtoul(value.c_str(), &end, 10));
    else if (name == "--moves" &&
             (value == "first" || value == "turn-first" || value == "turn" || value == "held-first")) {
      options.moves = value == "first"        ? Options::FIRST
                      : value == "turn"       ? Options::TURN
                      : value == "turn-first" ? Options::TURN_FIRST
                                              : Options::HELD_FIRST;
      continue;
    } else if (name == "--stash-room" && (value == "wait" || value == "off")) {
      options.stash_room = value == "wait";
      continue;
    } else if (name == "--release" &&
               (value == "write-back" || value == "count" || value == "address" || value == "unchecked")) {
      options.release = value == "write-back" ? Options::WRITE_BACK
                        : value == "count"    ? Options::COUNT
                        : value == "address"  ? Options::ADDRESS
                                              : Options::UNCHECKED;
      continue;
    } else if (name == "--speculative" && (value == "off" || value == "first" || value == "behind" ||
                                           value == "alternate" || value == "once")) {
      options.speculative = value == "off"         ? Options::SPECULATIVE_OFF
                            : value == "first"     ? Options::SPECULATIVE_FIRST
                            : value == "behind"    ? Options::SPECULATIVE_BEHIND
                            : value == "alternate" ? Options::SPECULATIVE_ALTERNATE
                                                   : Options::SPECULATIVE_ONCE;
      continue;
    } else if (name == "--relookup" && (value == "fifo" || value == "own-first" || value == "own-turn")) {
      options.relookup = value == "fifo"        ? Options::RELOOKUP_FIFO
                         : value == "own-first" ? Options::RELOOKUP_OWN_FIRST
                                                : Options::RELOOKUP_OWN_TURN;
      continue;
    } else if (name == "--relookup-wait" && (value == "grant" || value == "head")) {
      options.relookup_skip_head = value == "head";
      continue;
    } else if (name == "--answer-slot" && (value == "next" || value == "own")) {
      options.answer_slot = value == "own" ? Options::OWN : Options::NEXT;
      continue;
    } else if (name == "--bounce" && (value == "reserved" || value == "full")) {
      options.bounce_on_full = value == "full";
      continue;
    } else if (name == "--inserts" && (value == "first" || value == "turn-first" || value == "turn")) {
      options.inserts = value == "first"        ? Options::INSERTS_FIRST
                        : value == "turn-first" ? Options::INSERTS_TURN_FIRST
                                                : Options::INSERTS_TURN;
      continue;
    } else {
      std::fprintf(stderr, "unknown option %s\n", name.c_str());
      return false;
    }
    if (!end || *end != 0 || options.seeds == 0 || options.threads == 0 || options.load <= 0 || options.load >= 0.9 ||
        options.rate <= 0 || options.discard_age > 200) {
      std::fprintf(stderr, "bad value %s for %s\n", value.c_str(), name.c_str());
      return false;
    }
  }
  if (options.relookup_skip_head && options.relookup == Options::RELOOKUP_FIFO) {
    std::fprintf(stderr, "--relookup-wait needs a re-lookup queue of its own\n");
    return false;
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) return 2;
  std::printf("stash study: %u stash entries, moves %s, inserts %s and %s, reservation kept %s, fill to %.2f of the slots at %.2f M "
              "new flows/s (%s), %u seeds from %llu, read latency %u cycles%s%s%s\n",
              kStashDepth,
              options.moves == Options::FIRST        ? "first"
              : options.moves == Options::TURN       ? "sharing the insert queue's turn"
              : options.moves == Options::TURN_FIRST ? "first in the insert queue's turn"
                                                     : "in the turn, taking every other grant while an insert is held",
              options.inserts == Options::INSERTS_FIRST        ? "ahead of the ports"
              : options.inserts == Options::INSERTS_TURN_FIRST ? "first in the turn"
                                                               : "in the turn behind the moves",
              options.stash_room ? "wait for a free stash entry" : "evict on a full stash",
              options.release == Options::WRITE_BACK ? "to the write-back"
              : options.release == Options::COUNT    ? "to S3 if more slots are free than operations ahead can fill"
              : options.release == Options::ADDRESS  ? "to S3 if a free slot's bucket is targeted by no operation ahead"
                                                     : "to S3 unchecked",
              options.load,
              options.rate / 1e6, options.poisson ? "Poisson" : "even", options.seeds, static_cast<unsigned long long>(options.seed), options.read_latency,
              options.insert_after == UINT64_MAX
                  ? ""
                  : (", an insert ahead of the ports after " + std::to_string(options.insert_after) + " cycles").c_str(),
              options.speculative == Options::SPECULATIVE_OFF ? ""
              : options.speculative == Options::SPECULATIVE_FIRST  ? ", an insert without room granted unreserved ahead of the moves"
              : options.speculative == Options::SPECULATIVE_BEHIND ? ", an insert without room granted unreserved when no move is queued"
              : options.speculative == Options::SPECULATIVE_ALTERNATE
                  ? ", an insert without room granted unreserved in alternation with the moves"
                  : ", an insert without room granted unreserved once ahead of the moves",
              options.speculative != Options::SPECULATIVE_OFF && options.bounce_on_full ? " and bounced only on a full stash"
                                                                                        : "");

  if (options.answers)
    std::printf("answers: allocated on the paired port %llu cycles after the handshake's cookie result%s, a re-lookup "
                "granted up to age %llu %s%s\n",
                static_cast<unsigned long long>(options.answer_delay),
                options.answer_slot == Options::OWN ? " in place of the next frame" : " or in the next frame slot",
                static_cast<unsigned long long>(options.discard_age),
                options.relookup == Options::RELOOKUP_FIFO ? "from the insert queue behind every entry"
                : options.relookup == Options::RELOOKUP_OWN_FIRST
                    ? "from a queue of its own once its insert is granted, ahead of the ports"
                    : "from a queue of its own once its insert is granted, first in the one-in-four turn",
                options.relookup_skip_head ? ", an insert at the head of the insert queue not waited for" : "");

  // seeds dealt out to threads, the sums being the same in any order
  struct Part {
    std::vector<Figures> total;
    uint64_t lost = 0, cycles = 0;
    std::vector<std::pair<uint64_t, uint64_t>> stalled;
  };
  unsigned threads = std::min(options.threads, options.seeds);
  std::vector<Part> parts(threads);
  std::vector<std::thread> workers;
  for (unsigned t = 0; t < threads; ++t) {
    workers.emplace_back([&options, &parts, threads, t] {
      Part& part = parts[t];
      for (unsigned s = t; s < options.seeds; s += threads) {
        Engine engine(options, options.seed + s);
        std::vector<Figures> steps;
        engine.run(options.load, steps);
        if (part.total.size() < steps.size()) part.total.resize(steps.size());
        for (size_t i = 0; i < steps.size(); ++i) merge_figures(part.total[i], steps[i]);
        part.lost += engine.lost_handshakes();
        part.cycles += engine.cycles();
        if (engine.stalled()) part.stalled.push_back({options.seed + s, engine.cycles()});
      }
    });
  }
  for (std::thread& worker : workers) worker.join();

  std::vector<Figures> total;
  std::vector<std::pair<uint64_t, uint64_t>> stalled_seeds;
  uint64_t lost = 0, cycles = 0, sheds = 0, full_stash = 0, released_to_stash = 0, speculative = 0, bounces = 0;
  for (const Part& part : parts) {
    if (total.size() < part.total.size()) total.resize(part.total.size());
    for (size_t i = 0; i < part.total.size(); ++i) merge_figures(total[i], part.total[i]);
    lost += part.lost;
    cycles += part.cycles;
    stalled_seeds.insert(stalled_seeds.end(), part.stalled.begin(), part.stalled.end());
  }
  std::sort(stalled_seeds.begin(), stalled_seeds.end());
  for (const auto& [seed, stopped] : stalled_seeds)
    std::fprintf(stderr, "stash study: seed %llu stopped at %.1f ms with its inserts not done\n",
                 static_cast<unsigned long long>(seed), static_cast<double>(stopped) / kCoreHz * 1e3);
  size_t stalled = stalled_seeds.size();

  std::printf("load   inserts  to stash  seen with 0 to %u in use  evicted at insert, out of moves  "
              "held inserts, mean, most  moves  S8 to S8 least mean 99%% most  stash busy  most pending  chain  "
              "lookup wait mean, most, to S8  handshake to cookie, insert wait, to grant  late lookups, grants  "
              "released at S3, full stash at S8  speculative grants, bounces, inserts bounced, most bounces, "
              "longest first grant to verdict  longest verdict age, late verdicts at S9\n",
              kStashDepth);
  for (size_t i = 0; i < total.size(); ++i) {
    Figures& f = total[i];
    if (f.inserts == 0 && f.lookups == 0) continue;
    sheds += f.sheds;
    full_stash += f.full_stash;
    released_to_stash += f.released_to_stash;
    speculative += f.speculative;
    bounces += f.bounces;
    std::sort(f.round_trips.begin(), f.round_trips.end());
    auto quantile = [&](double q) {
      if (f.round_trips.empty()) return 0.0;
      return static_cast<double>(f.round_trips[static_cast<size_t>(q * static_cast<double>(f.round_trips.size() - 1))]);
    };
    double mean = 0;
    for (uint64_t trip : f.round_trips) mean += static_cast<double>(trip);
    if (!f.round_trips.empty()) mean /= static_cast<double>(f.round_trips.size());
    uint64_t time = 0;
    for (uint64_t t : f.time_at) time += t;
    std::printf("%.2f  %8llu  %8llu ", 0.05 * static_cast<double>(i), static_cast<unsigned long long>(f.inserts),
                static_cast<unsigned long long>(f.stash_inserts));
    for (uint64_t seen : f.seen) std::printf(" %llu", static_cast<unsigned long long>(seen));
    std::printf("   %6llu %6llu   %6llu %5.1f %5llu   %6llu   "
                "%4.0f %5.1f %4.0f %4.0f   %6.3f %%   %4zu   %3u   %5.1f %4llu %4llu   %4llu %4llu %4llu   %6llu %6llu   %8llu %4llu   "
                "%7llu %7llu %6llu %3u %4llu   %4llu %6llu\n",
                static_cast<unsigned long long>(f.insert_evictions), static_cast<unsigned long long>(f.move_evictions),
                static_cast<unsigned long long>(f.held_inserts),
                f.held_inserts ? static_cast<double>(f.hold_cycles) / f.held_inserts : 0.0,
                static_cast<unsigned long long>(f.longest_hold), static_cast<unsigned long long>(f.moves),
                quantile(0.0), mean, quantile(0.99), quantile(1.0),
                time ? 100.0 * static_cast<double>(time - f.time_at[0]) / time : 0.0, f.most_pending,
                f.longest_chain, f.lookups ? static_cast<double>(f.lookup_wait) / f.lookups : 0.0,
                static_cast<unsigned long long>(f.longest_lookup_wait),
                static_cast<unsigned long long>(f.longest_lookup),
                static_cast<unsigned long long>(f.longest_cookie),
                static_cast<unsigned long long>(f.longest_insert_wait),
                static_cast<unsigned long long>(f.longest_grant),
                static_cast<unsigned long long>(f.late_lookups), static_cast<unsigned long long>(f.late_grants),
                static_cast<unsigned long long>(f.released), static_cast<unsigned long long>(f.full_stash),
                static_cast<unsigned long long>(f.speculative), static_cast<unsigned long long>(f.bounces),
                static_cast<unsigned long long>(f.bounced_inserts), f.most_bounces,
                static_cast<unsigned long long>(f.longest_bounced),
                static_cast<unsigned long long>(f.inserts ? f.longest_verdict + kToAllocation + kToVerdictRegister : 0),
                static_cast<unsigned long long>(f.late_speculative));
  }
  std::printf("lookups shed %llu, handshakes among them %llu, simulated %.1f ms\n",
              static_cast<unsigned long long>(sheds), static_cast<unsigned long long>(lost),
              static_cast<double>(cycles) / kCoreHz * 1e3);
  std::printf("inserts that needed a stash entry and found all %u in use at S8: %llu, inserts given back at S3 that "
              "needed one: %llu\n",
              kStashDepth, static_cast<unsigned long long>(full_stash), static_cast<unsigned long long>(released_to_stash));

  if (options.speculative != Options::SPECULATIVE_OFF)
    std::printf("speculative grants: %llu, bounced at S8: %llu\n", static_cast<unsigned long long>(speculative),
                static_cast<unsigned long long>(bounces));

  uint64_t answers = 0, deferred = 0, discarded = 0, missed = 0, late_answers = 0;
  if (options.answers) {
    auto figure = [](uint64_t value) { return static_cast<unsigned long long>(value); };
    std::printf("load   answers  shed  late at S1  oldest at S1  deferred  ages at deferral  most ahead  re-lookups  "
                "discarded  missed  oldest re-lookup  longest insert wait  legitimate lookups late  "
                "re-lookups by age at grant\n");
    for (size_t i = 0; i < total.size(); ++i) {
      const Figures& f = total[i];
      if (f.inserts == 0 && f.lookups == 0) continue;
      answers += f.answers;
      deferred += f.deferred;
      discarded += f.discarded;
      missed += f.relookups_missed;
      late_answers += f.late_answers;
      std::printf("%.2f  %8llu  %4llu  %10llu  %12llu  %8llu  %7llu to %4llu  %10llu  %10llu  %9llu  %6llu  %16llu  %19llu  %23llu  ",
                  0.05 * static_cast<double>(i), figure(f.answers), figure(f.answers_shed), figure(f.late_answers),
                  figure(f.oldest_answer), figure(f.deferred), figure(f.deferred ? f.youngest_deferred : 0),
                  figure(f.oldest_deferred), figure(f.most_ahead), figure(f.relookups), figure(f.discarded),
                  figure(f.relookups_missed), figure(f.oldest_relookup), figure(f.longest_insert_wait),
                  figure(f.late_legitimate));
      for (size_t bin = 0; bin < f.relookup_ages.size(); bin += 10) {
        uint64_t count = 0;
        for (size_t age = bin; age < std::min(bin + 10, f.relookup_ages.size()); ++age) count += f.relookup_ages[age];
        if (count) std::printf(" %zu-%llu:%llu", bin, figure(std::min<uint64_t>(bin + 9, options.discard_age)), figure(count));
      }
      std::printf("\n");
    }
    std::printf("deferred answers by outcome, in cycles: age at deferral, insert's cookie result to its grant%s\n",
                options.relookup == Options::RELOOKUP_FIFO ? "" : ", age when the re-lookup is first eligible");
    const char* outcomes[3] = {"granted", "discarded", "missed"};
    for (size_t i = 0; i < total.size(); ++i) {
      const Figures& f = total[i];
      for (size_t outcome = 0; outcome < 3; ++outcome) {
        uint64_t count = 0;
        for (uint64_t n : f.deferral_ages[outcome]) count += n;
        if (count == 0) continue;
        const auto& limits = f.deferral_limits[outcome];
        std::printf("%.2f  %-9s %5llu  past age %llu at deferral %llu, only when eligible %llu, eligible in time %llu, "
                    "insert held %llu, queue most %zu\n",
                    0.05 * static_cast<double>(i), outcomes[outcome], figure(count), figure(options.discard_age),
                    figure(limits[0]), figure(limits[1]), figure(limits[2]), figure(limits[3]), f.most_relookups);
        auto histogram = [&](const char* name, const std::array<uint64_t, kAgeBins>& bins) {
          std::printf("      %-20s", name);
          for (size_t bin = 0; bin < kAgeBins; ++bin)
            if (bins[bin] && bin + 1 < kAgeBins)
              std::printf(" %zu-%zu:%llu", bin * 10, bin * 10 + 9, figure(bins[bin]));
            else if (bins[bin])
              std::printf(" %zu+:%llu", bin * 10, figure(bins[bin]));
          std::printf("\n");
        };
        histogram("age at deferral", f.deferral_ages[outcome]);
        histogram("insert wait", f.insert_waits[outcome]);
        if (options.relookup != Options::RELOOKUP_FIFO) histogram("age when eligible", f.eligible_ages[outcome]);
      }
    }
    std::printf("answers %llu, late at S1 %llu, deferred %llu, re-lookups discarded %llu, re-lookups that missed %llu\n",
                figure(answers), figure(late_answers), figure(deferred), figure(discarded), figure(missed));
  }
  if (stalled > 0) return 1;

  // No answer may be resolved late, and with no answer at all the check proves nothing.
  if (options.require_answers && (answers == 0 || discarded > 0 || missed > 0)) {
    std::fprintf(stderr, "stash study: %s\n",
                 answers == 0 ? "no answer reached the engine" : "an answer's re-lookup was discarded or missed");
    return 1;
  }

  // An insert that waits for its entry must find one, and one that gave its entry back
  // must never need it.
  if (options.stash_room && (full_stash > 0 || released_to_stash > 0)) {
    std::fprintf(stderr, "stash study: the stash reservation failed\n");
    return 1;
  }
  return 0;
}
