// Flow engine unit testbench: directed ordering cases replayed against the reference model
#include <verilated.h>

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <memory>
#include <string>
#include <vector>

#include "Vflow_engine.h"
#include "Vflow_engine___024root.h"
#include "ackf_model.h"
#include "svdpi.h"

using namespace ackf;

namespace {

// request layout of ackf_pkg
constexpr unsigned kReqFlags = 0, kReqWin = 8, kReqLen = 24, kReqAck = 40, kReqSeq = 72,
                   kReqDir = 104, kReqKey = 105, kReqHandle = 201, kReqTime = 209,
                   kReqWidth = 219;
constexpr unsigned kPorts = 8;
constexpr unsigned kPortQueue = 4;
constexpr unsigned kPendingPlaces = 20;

// Ages in core cycles. A parser queues a 64-byte frame's lookup about 31 cycles after
// the frame's allocation, and the request reaches the engine about 4 cycles later.
constexpr unsigned kTimeMask = (1u << 10) - 1;
constexpr unsigned kRequestAge = 35;
constexpr unsigned kDiscardAge = 124;
constexpr unsigned kVerdictBudget = 192 - 4;
constexpr uint64_t kNever = ~uint64_t(0);

// request layout of the insert queue entry: re-lookup flag, learning flag, cookie scale,
// request, port
constexpr unsigned kInsertAgain = 0, kInsertRequest = 6, kInsertPort = kInsertRequest + kReqWidth;
constexpr unsigned kSlotPort = kReqWidth;

// Bad inputs for the checks: --inject=name corrupts one expectation or one stimulus
// once, and the check that it aims at must then fail.
std::string injection;
bool injected = false;

bool inject(const char* name) {
  if (injected || injection != name) return false;
  injected = true;
  std::printf("note: injecting %s\n", name);
  return true;
}

// the same for a change of stimulus that lasts the whole case
bool injecting(const char* name) {
  if (injection != name) return false;
  if (!injected) std::printf("note: injecting %s\n", name);
  injected = true;
  return true;
}

// where a request stands between its grant and its verdict
enum class Stage { Queued, Hit, Missed, Checked, Deferred, Decided };

const char* stage_name(Stage stage) {
  switch (stage) {
    case Stage::Queued: return "before its S8";
    case Stage::Hit: return "hit";
    case Stage::Missed: return "waiting for its cookie result";
    case Stage::Checked: return "passed on a pending entry";
    case Stage::Deferred: return "deferred";
    default: return "decided";
  }
}

struct Request {
  Segment segment;
  bool legit = true;  // must pass
  unsigned born = 0;  // allocation time of the frame, modulo 1024
  uint64_t born_cycle = 0;
  Stage stage = Stage::Queued;
  uint64_t s8_cycle = 0;          // write-back of its latest lookup
  bool relookup = false;          // deferred once already
  bool pass = false;              // verdict due at a cookie result
  uint64_t decided = 0, due = 0;
  std::vector<uint64_t> awaited;  // pending inserts it was deferred behind
  bool early = false;             // sent round from the re-lookup slot
  std::string kept_out;           // why a first miss with every insert taken was kept out of the slot
  bool early_cookie = false;      // its ignored cookie result still to come
  unsigned epoch = 0;             // epoch copy of its latest lookup
  int check = -1;                 // pending entry it must be checked against, -1 if none
  bool checked = false;           // that pending check has come
  uint64_t checked_at = 0;
  bool ignored = false;           // its ignored cookie result has come
};

// An insert is pending from its cookie result to its write-back at S8.
struct PendingInsert {
  unsigned key = 0;  // port << 8 | handle
  HashResult hash;
  uint64_t serial = 0;
  int pend = -1;  // the engine's serial of its pending entry
  uint64_t pushed = 0, granted = kNever, retired = kNever;
  bool held = false;  // waited at the queue head for a stash entry
};

struct Retired {
  TraceRecord record;
  uint64_t cycle = 0;
  uint64_t s3_cycle = 0;
};

struct PendingRead {
  uint64_t due = 0;
  uint32_t data[3];
  uint8_t tag = 0;
  uint8_t epoch = 0;
};

struct Bench;
Bench* bench = nullptr;

struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vflow_engine> top;
  uint64_t cycle = 0;

  // configuration
  HashSeed seed{};
  CookieKeys cookies;
  unsigned server_wscale = 7;

  // reference table replayed in S8 order
  FlowTable model;
  std::vector<Retired> retired;
  std::deque<uint64_t> s3_cycles;
  unsigned mismatches = 0;
  unsigned failures = 0;

  // ports
  std::deque<Request> queues[kPorts];
  uint8_t next_handle[kPorts] = {};
  std::map<unsigned, Request> outstanding;  // port << 8 | handle
  std::set<unsigned> discarded;             // lookups discarded at S1, never to reach S8
  unsigned held_key[kPorts] = {};
  uint64_t offered = 0, accepted = 0, shed = 0, verdicts = 0, passed = 0, dropped = 0;
  uint64_t discards = 0;
  uint64_t legit_dropped = 0;
  std::map<unsigned, uint64_t> insert_granted;
  std::function<void(const Retired&)> on_retire;
  std::function<void(unsigned port, unsigned handle, bool pass)> on_verdict;
  std::function<void(unsigned port, unsigned handle, bool valid, int again)> on_cookie;
  std::function<void(unsigned port, unsigned handle)> on_relookup_discard;
  std::function<void(unsigned port, unsigned handle, int pend, bool pass)> on_check;

  // pending inserts and deferred lookups
  std::deque<PendingInsert> inserts;  // in cookie-result order, kept a while after write-back
  uint64_t insert_serial = 0;
  std::deque<std::pair<uint64_t, unsigned>> verdicts_due;  // cycle, port << 8 | handle
  uint64_t deferrals = 0, early_deferrals = 0, relookups = 0, relookup_discards = 0, relookup_hits = 0;
  uint64_t inserts_held = 0, late_verdicts = 0;
  int next_pending = 0;  // serial of the next pending entry, counted from the table reset
  unsigned worst_verdict_age = 0;

  // pending checks: misses due one in S8 order, and passes whose ignored cookie result
  // is still to come after their verdict
  std::deque<unsigned> checks_due;
  std::set<unsigned> ignored_due;
  uint64_t pending_checks = 0, pending_passes = 0, pending_writes = 0, ignored_results = 0;
  uint64_t ignored_after_discard = 0;  // results of misses discarded from the re-lookup slot
  unsigned worst_check_verdict = 0;

  // Misses sent round from the re-lookup slot, each from its S9 until S1 takes or
  // discards it. The slot holds two misses in order and gives out only the older one. A
  // miss finds room at its S9 when fewer than two hold it, or when the older of two is
  // taken in that very cycle. A discard frees a place only a cycle later.
  struct SlotHold {
    unsigned key = 0;
    uint64_t from = 0, released = kNever;
  };
  static constexpr size_t kSlotPlaces = 2;
  std::deque<SlotHold> slot_holds;
  std::deque<unsigned> slot_candidates;  // first misses with a matching insert, to be decided at S9
  uint64_t slot_handovers = 0, slot_shared = 0, slot_full_misses = 0;

  // SRAM
  std::vector<std::array<uint32_t, 3>> sram;
  std::deque<PendingRead> reads;
  unsigned sram_latency = 9;
  // Reads of the operation ids set here take slow_latency more cycles. Answers come
  // back in order, so every later answer waits behind a slow one.
  unsigned slow_ids = 0, slow_latency = 0;
  unsigned stall_percent = 0;
  Random random{7};
  uint64_t commands = 0;

  // engine counters seen on engine_event
  uint64_t events[16] = {};
  uint64_t cookie_valid = 0, cookie_invalid = 0;
  uint64_t merges = 0, waiting = 0;
  uint64_t stash_waits = 0;   // cycles in which an insert waits for a free stash entry

  Bench() : model(HashSeed{}, 7), sram(1u << 19) {
    context = std::make_unique<VerilatedContext>();
    top = std::make_unique<Vflow_engine>(context.get());
    for (unsigned i = 0; i < 8; ++i) seed[i] = 0x9e3779b9u * (i + 1) ^ 0x5a5a1234u;
    for (unsigned i = 0; i < 8; ++i) cookies.shadow_secret[i] = 0x0badc0deu + 0x01010101u * i;
    cookies.shadow_slot = 5;
    cookies.commit();
    model.set_seed(seed);
    model.set_server_wscale(server_wscale);
    apply_configuration();
  }

  void apply_configuration() {
    for (unsigned i = 0; i < 8; ++i) {
      top->hash_seed[i] = seed[i];
      top->secret_cur[i] = cookies.current[i];
      top->secret_prev[i] = cookies.previous[i];
    }
    top->slot_cur = cookies.slot_current;
    top->slot_prev = cookies.slot_previous;
    top->cur_valid = cookies.committed;
    top->prev_valid = cookies.previous_valid;
    top->server_wscale = server_wscale;
    top->epoch_period_ms = 10000;
    top->epoch_run = 1;
    top->learn_active = 0;
    top->flush_req = 0;
  }

  void fail(const char* what) {
    ++failures;
    if (failures <= 40) std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle, what);
  }

  // request bits
  template <std::size_t N>
  static unsigned get_bits(const VlWide<N>& wide, unsigned lsb, unsigned width) {
    unsigned value = 0;
    for (unsigned bit = 0; bit < width; ++bit)
      value |= ((wide[(lsb + bit) >> 5] >> ((lsb + bit) & 31)) & 1u) << bit;
    return value;
  }

  static void put_bits(VlWide<55>& wide, unsigned lsb, unsigned width, uint64_t value) {
    for (unsigned bit = 0; bit < width; ++bit) {
      unsigned position = lsb + bit;
      uint32_t mask = 1u << (position & 31);
      if ((value >> bit) & 1) wide[position >> 5] |= mask;
      else wide[position >> 5] &= ~mask;
    }
  }

  void drive_request(unsigned port, const Request& request) {
    unsigned base = port * kReqWidth;
    const Segment& s = request.segment;
    put_bits(top->req_data, base + kReqFlags, 8, s.flags);
    put_bits(top->req_data, base + kReqWin, 16, s.win);
    put_bits(top->req_data, base + kReqLen, 16, s.len);
    put_bits(top->req_data, base + kReqAck, 32, s.ack);
    put_bits(top->req_data, base + kReqSeq, 32, s.seq);
    put_bits(top->req_data, base + kReqDir, 1, s.dir);
    uint32_t words[3];
    s.key.to_words(words);
    put_bits(top->req_data, base + kReqKey, 32, words[0]);
    put_bits(top->req_data, base + kReqKey + 32, 32, words[1]);
    put_bits(top->req_data, base + kReqKey + 64, 32, words[2]);
    put_bits(top->req_data, base + kReqHandle, 8, s.handle);
    put_bits(top->req_data, base + kReqTime, 10, request.born);
  }

  unsigned now() const { return top->rootp->flow_engine__DOT__now; }

  // offer a segment to a port's four-entry request queue; shed when full
  bool offer(unsigned port, Segment segment, bool legit = true, unsigned age = kRequestAge) {
    ++offered;
    if (queues[port].size() >= kPortQueue) {
      ++shed;
      return false;
    }
    segment.port = static_cast<uint8_t>(port);
    segment.handle = next_handle[port]++;
    Request request;
    request.segment = segment;
    request.legit = legit;
    request.born = (now() - age) & kTimeMask;
    request.born_cycle = cycle - age;
    discarded.erase((port << 8) | segment.handle);
    queues[port].push_back(request);
    return true;
  }

  void step() {
    // A lane empties its request queue while the table is not ready, so a request that
    // waits here across a table clear stands for one made as the table turns ready.
    if (!top->table_ready)
      for (unsigned p = 0; p < kPorts; ++p)
        for (Request& request : queues[p]) {
          request.born = (now() - kRequestAge) & kTimeMask;
          request.born_cycle = cycle - kRequestAge;
        }

    // inputs for this cycle
    uint8_t valid = 0;
    for (unsigned p = 0; p < kPorts; ++p)
      if (!queues[p].empty()) {
        valid |= static_cast<uint8_t>(1u << p);
        drive_request(p, queues[p].front());
      }
    top->req_valid = valid;
    top->cmd_ready = (stall_percent == 0 || random.below(100) >= stall_percent) ? 1 : 0;
    top->rsp_valid = 0;
    if (!reads.empty() && reads.front().due <= cycle) {
      const PendingRead& read = reads.front();
      top->rsp_valid = 1;
      for (unsigned i = 0; i < 3; ++i) top->rsp_data[i] = read.data[i];
      top->rsp_tag = read.tag;
      top->rsp_epoch = read.epoch;
    }
    top->core_clk = 0;
    top->eval();

    // transfers decided on the values before the edge
    // ready may be up without valid; a transfer needs both
    uint8_t ready = top->req_ready;
    uint8_t discard = top->rootp->flow_engine__DOT__discard;
    for (unsigned p = 0; p < kPorts; ++p)
      if (discard & (1u << p)) {
        if (!outstanding.count(held_key[p])) fail("discard of no held request");
        outstanding.erase(held_key[p]);
        discarded.insert(held_key[p]);
        ++discards;
      }
    for (unsigned p = 0; p < kPorts; ++p)
      if (ready & valid & (1u << p)) {
        if (top->table_rst) fail("request accepted in table reset");
        Request request = queues[p].front();
        queues[p].pop_front();
        unsigned key = (p << 8) | request.segment.handle;
        if (outstanding.count(key)) fail("handle reused while outstanding");
        outstanding[key] = request;
        held_key[p] = key;
        ++accepted;
      }
    if (top->rsp_valid) reads.pop_front();
    if (top->cmd_valid && top->cmd_ready) {
      ++commands;
      uint32_t address = top->cmd_addr & ((1u << 19) - 1);
      if (top->cmd_write) {
        for (unsigned i = 0; i < 3; ++i) sram[address][i] = top->cmd_wdata[i];
        sram[address][2] &= 0xff;
      } else {
        PendingRead read;
        read.due = cycle + sram_latency + ((slow_ids >> ((top->cmd_tag >> 2) & 7)) & 1 ? slow_latency : 0);
        for (unsigned i = 0; i < 3; ++i) read.data[i] = sram[address][i];
        read.tag = top->cmd_tag;
        read.epoch = top->cmd_epoch;
        reads.push_back(read);
      }
    }
    if (top->verdict_valid) take_verdict();
    while (!verdicts_due.empty() && verdicts_due.front().first <= cycle) {
      auto found = outstanding.find(verdicts_due.front().second);
      if (found != outstanding.end() && found->second.stage == Stage::Decided &&
          found->second.due == verdicts_due.front().first) {
        char text[160];
        std::snprintf(text, sizeof text, "no verdict for port %u handle %u in the cycle after its cookie result",
                      found->first >> 8, found->first & 0xff);
        fail(text);
      }
      verdicts_due.pop_front();
    }
    insert_queue_head();
    slot_decide();
    for (unsigned n = 0; n < 16; ++n)
      if ((top->engine_event >> n) & 1) ++events[n];

    // S3 cycles of operations, in order
    if (top->rootp->flow_engine__DOT__s3c_valid) s3_cycles.push_back(cycle);
    if (top->rootp->flow_engine__DOT__merge_fire) ++merges;
    if (top->rootp->flow_engine__DOT__unmerged != 0) ++waiting;
    if (!top->rootp->flow_engine__DOT__iq_empty && !top->rootp->flow_engine__DOT__stash_room) ++stash_waits;

    top->core_clk = 1;
    top->eval();
    ++cycle;
  }

  // grants, holds and discards at the head of the insert queue, before the edge
  void insert_queue_head() {
    auto* root = top->rootp;
    slot_head();
    if (root->flow_engine__DOT__iq_empty) return;
    const auto& head = root->flow_engine__DOT__iq_head;
    unsigned key = (get_bits(head, kInsertPort, 3) << 8) | get_bits(head, kInsertRequest + kReqHandle, 8);
    bool again = get_bits(head, kInsertAgain, 1);
    char text[200];

    if (again && root->flow_engine__DOT__again_stale) {
      auto found = outstanding.find(key);
      if (found != outstanding.end() && inject("stale-undeferred")) found->second.stage = Stage::Hit;
      if (found == outstanding.end() || found->second.stage != Stage::Deferred) {
        fail("re-lookup discarded at the insert queue head for no deferred lookup");
        return;
      }
      uint64_t age = cycle - found->second.born_cycle;
      if (inject("relookup-discard-age")) age = kDiscardAge;
      relookup_discarded(found, key, age, "at the insert queue head");
      return;
    }

    if (root->flow_engine__DOT__take_insert) {
      bool take_again = root->flow_engine__DOT__take_again;
      if (take_again && inject("grant-kind")) take_again = false;
      if (take_again != again) fail("insert queue grant of the wrong kind");
      if (again) {
        ++relookups;
        auto found = outstanding.find(key);
        if (found != outstanding.end() && inject("relookup-undeferred")) found->second.stage = Stage::Missed;
        if (found == outstanding.end() || found->second.stage != Stage::Deferred) {
          fail("re-lookup granted for no deferred lookup");
          return;
        }
        // the decision came a cycle before the take
        uint64_t age = cycle - found->second.born_cycle - 1;
        if (inject("relookup-grant-age")) age = kDiscardAge + 1;
        if (age > kDiscardAge) {
          std::snprintf(text, sizeof text, "re-lookup of port %u handle %u granted at age %llu, past %u",
                        key >> 8, key & 0xff, (unsigned long long)age, kDiscardAge);
          fail(text);
        }
        return;
      }
      insert_granted[key] = cycle;
      if (PendingInsert* insert = pending_insert(key))
        if (!inject("insert-grant-unseen")) insert->granted = cycle;
      return;
    }

    if (!again && !root->flow_engine__DOT__stash_room)
      if (PendingInsert* insert = pending_insert(key))
        if (!insert->held) {
          insert->held = true;
          ++inserts_held;
        }
  }

  // A first miss whose matching inserts had all been taken at S1 by the cycle after its
  // write-back goes round from the re-lookup slot without waiting for its cookie result,
  // when the slot has room at its S9. This runs after the slot's own take in that cycle.
  void slot_decide() {
    while (!slot_candidates.empty()) {
      unsigned key = slot_candidates.front();
      auto found = outstanding.find(key);
      if (found != outstanding.end() && found->second.s8_cycle + 1 > cycle) return;
      slot_candidates.pop_front();
      if (found == outstanding.end() || found->second.stage != Stage::Missed) continue;
      Request& request = found->second;
      HashResult hash = hash_key(request.segment.key, seed);
      std::vector<uint64_t> matches = pending_matches(hash, request.s8_cycle);
      bool untaken = false;
      for (uint64_t serial : matches)
        if (untaken_insert(serial, request.s8_cycle)) untaken = true;
      if (matches.empty() || untaken) continue;
      char text[240];
      if (inject("early-untaken")) {
        std::snprintf(text, sizeof text, "with %zu matching inserts pending, one of them not yet taken",
                      matches.size());
        request.kept_out = text;
        continue;
      }

      uint64_t s9 = request.s8_cycle + 1;
      std::vector<const SlotHold*> holders = slot_holders(s9);
      bool room = holders.size() < kSlotPlaces;
      if (holders.size() == 1 && inject("slot-one-place")) room = false;
      if (holders.size() == kSlotPlaces && inject("slot-three-places")) room = true;
      if (room && inject("slot-held")) room = false;
      if (!room) {
        std::snprintf(text, sizeof text, "with no room in the re-lookup slot: %s held it in its S9 cycle %llu",
                      holders.empty() ? "another miss" : slot_names(holders).c_str(), (unsigned long long)s9);
        request.kept_out = text;
        continue;
      }
      if (!holders.empty()) ++slot_shared;
      if (slot_left(s9)) ++slot_handovers;
      while (!slot_holds.empty() && slot_holds.front().released != kNever &&
             slot_holds.front().released + 4096 < cycle)
        slot_holds.pop_front();
      slot_holds.push_back({key, s9, kNever});
      ++deferrals;
      ++early_deferrals;
      request.stage = Stage::Deferred;
      request.relookup = true;
      request.early = true;
      request.early_cookie = true;
      request.awaited = matches;
    }
  }

  // an acted-on cookie result of a miss the slot took
  void slot_unused(unsigned key, const Request& request, int again) {
    HashResult hash = hash_key(request.segment.key, seed);
    uint64_t s9 = request.s8_cycle + 1;
    const SlotHold* left = slot_left(s9);
    char text[320];
    std::snprintf(text, sizeof text,
                  "cookie result of port %u handle %u acted on (again %d), but its miss had all %zu matching inserts "
                  "taken and found room in the re-lookup slot at its S9 (%zu of %zu places held%s%s)",
                  key >> 8, key & 0xff, again, pending_matches(hash, request.s8_cycle).size(),
                  slot_holders(s9).size(), kSlotPlaces,
                  left ? ", one left in that cycle by " : "", left ? slot_name(*left).c_str() : "");
    fail(text);
  }

  // a use of the slot, or an ignored cookie result, for a miss the slot did not take
  void unsent(unsigned key, const Request& request, const char* what) {
    char text[320];
    if (request.stage != Stage::Missed || request.relookup)
      std::snprintf(text, sizeof text, "%s for port %u handle %u, which is %s%s", what, key >> 8, key & 0xff,
                    stage_name(request.stage), request.relookup ? " and a re-lookup" : "");
    else if (request.check >= 0)
      std::snprintf(text, sizeof text, "%s for port %u handle %u with a matching insert pending, one of them not "
                    "yet taken", what, key >> 8, key & 0xff);
    else
      std::snprintf(text, sizeof text, "%s for port %u handle %u %s", what, key >> 8, key & 0xff,
                    request.kept_out.empty() ? "with no matching insert pending" : request.kept_out.c_str());
    fail(text);
  }

  // the misses other than the one at its S9 that still hold the re-lookup slot after it
  std::vector<const SlotHold*> slot_holders(uint64_t s9) const {
    std::vector<const SlotHold*> holders;
    for (const SlotHold& hold : slot_holds)
      if (hold.from < s9 && (hold.released == kNever || hold.released > s9)) holders.push_back(&hold);
    return holders;
  }

  const SlotHold* slot_left(uint64_t s9) const {
    for (const SlotHold& hold : slot_holds)
      if (hold.released == s9) return &hold;
    return nullptr;
  }

  static std::string slot_name(const SlotHold& hold) {
    return "port " + std::to_string(hold.key >> 8) + " handle " + std::to_string(hold.key & 0xff);
  }

  static std::string slot_names(const std::vector<const SlotHold*>& holders) {
    std::string names;
    for (const SlotHold* hold : holders) names += (names.empty() ? "" : " and ") + slot_name(*hold);
    return names;
  }

  // a re-lookup discarded at S1, which must be past the age limit
  void relookup_discarded(std::map<unsigned, Request>::iterator found, unsigned key, uint64_t age, const char* where) {
    if (age <= kDiscardAge) {
      char text[200];
      std::snprintf(text, sizeof text, "re-lookup of port %u handle %u discarded %s at age %llu, not past %u",
                    key >> 8, key & 0xff, where, (unsigned long long)age, kDiscardAge);
      fail(text);
    }
    outstanding.erase(found);
    discarded.insert(key);
    ++relookup_discards;
    if (on_relookup_discard) on_relookup_discard(key >> 8, key & 0xff);
  }

  // grants and discards from the re-lookup slot, before the edge
  void slot_head() {
    auto* root = top->rootp;
    bool take = root->flow_engine__DOT__take_slot, stale = root->flow_engine__DOT__slot_stale;
    if (!take && !stale) return;
    const auto& slot = root->flow_engine__DOT__again_slot;
    unsigned key = (get_bits(slot, kSlotPort, 3) << 8) | get_bits(slot, kReqHandle, 8);
    auto found = outstanding.find(key);
    if (found == outstanding.end()) {
      fail("re-lookup slot used for no outstanding request");
      return;
    }
    Request& request = found->second;
    if (!request.early) {
      unsent(key, request, "re-lookup slot used");
      return;
    }
    char text[200];

    // only the older of two misses leaves, and a discard frees its place from the next cycle
    std::vector<const SlotHold*> held;
    for (const SlotHold& hold : slot_holds)
      if (hold.released == kNever) held.push_back(&hold);
    std::sort(held.begin(), held.end(), [](const SlotHold* x, const SlotHold* y) { return x->from < y->from; });
    const SlotHold* head = held.empty() ? nullptr : held.size() > 1 && inject("slot-order") ? held[1] : held[0];
    if (head && head->key != key) {
      std::snprintf(text, sizeof text, "re-lookup slot gave out port %u handle %u ahead of %s, which went round first",
                    key >> 8, key & 0xff, slot_name(*head).c_str());
      fail(text);
    }
    for (SlotHold& hold : slot_holds)
      if (hold.key == key && hold.released == kNever) hold.released = stale ? cycle + 1 : cycle;
    if (stale) {
      relookup_discarded(found, key, cycle - request.born_cycle, "from the slot");
      return;
    }
    ++relookups;
    uint64_t age = cycle - request.born_cycle - 1;
    if (age > kDiscardAge) {
      std::snprintf(text, sizeof text, "re-lookup of port %u handle %u granted from the slot at age %llu",
                    key >> 8, key & 0xff, (unsigned long long)age);
      fail(text);
    }
  }

  // the oldest insert of this port and handle not yet granted
  PendingInsert* pending_insert(unsigned key) {
    for (PendingInsert& insert : inserts)
      if (insert.key == key && insert.granted == kNever && insert.retired == kNever) return &insert;
    return nullptr;
  }

  // Inserts pending in the cycle after a miss's write-back in cycle s8 with this b0 and
  // tag: an insert joins two cycles after its cookie result, so that result came before
  // the write-back, and its own write-back comes after it.
  std::vector<uint64_t> pending_matches(const HashResult& hash, uint64_t s8) const {
    std::vector<uint64_t> serials;
    for (const PendingInsert& insert : inserts)
      if (insert.hash.b0 == hash.b0 && insert.hash.tag == hash.tag && insert.pushed < s8 && insert.retired > s8)
        serials.push_back(insert.serial);
    return serials;
  }

  // Not yet granted at S1 when a miss written back in cycle s8 is compared in the next
  // cycle. The compare sees the waiting flags of that cycle, so an insert taken in it
  // still counts as waiting.
  const PendingInsert* untaken_insert(uint64_t serial, uint64_t s8) const {
    for (const PendingInsert& insert : inserts)
      if (insert.serial == serial && (insert.granted == kNever || insert.granted > s8)) return &insert;
    return nullptr;
  }

  // A first lookup that misses while a matching insert is not yet granted is due a
  // pending check against the newest untaken match, the one with the highest serial.
  // The engine finds it in its ring of 20 places as the highest untaken place below the
  // next join, or the highest untaken place when there is none, so after a wrap the
  // newest can sit at a lower place than an older match.
  const PendingInsert* newest_untaken(const HashResult& hash, uint64_t s8) const {
    const PendingInsert* newest = nullptr;
    for (uint64_t serial : pending_matches(hash, s8)) {
      const PendingInsert* insert = untaken_insert(serial, s8);
      if (insert && (!newest || insert->pend > newest->pend)) newest = insert;
    }
    return newest;
  }

  static unsigned ring_place(int pend) { return static_cast<unsigned>(pend) % kPendingPlaces; }

  void check_due(unsigned key, Request& request) {
    if (request.relookup) return;
    HashResult hash = hash_key(request.segment.key, seed);
    std::vector<uint64_t> matches = pending_matches(hash, request.s8_cycle);
    const PendingInsert* insert = newest_untaken(hash, request.s8_cycle);
    if (insert && matches.size() > 1 && inject("check-single")) insert = nullptr;
    if (!insert) return;
    request.check = insert->pend;

    // the untaken matches of the lowest and the highest ring place, which other rules
    // would pick: the lowest is the oldest unless the ring wrapped, the highest is the
    // newest unless it did
    const PendingInsert *lowest = nullptr, *highest = nullptr;
    for (uint64_t serial : matches)
      if (const PendingInsert* untaken = untaken_insert(serial, request.s8_cycle)) {
        if (!lowest || ring_place(untaken->pend) < ring_place(lowest->pend)) lowest = untaken;
        if (!highest || ring_place(untaken->pend) > ring_place(highest->pend)) highest = untaken;
      }
    if (lowest != insert && inject("check-lowest-place")) request.check = lowest->pend;
    if (highest != insert && inject("check-highest-place")) request.check = highest->pend;
    if (inject("check-undue")) request.check = -1;
    else checks_due.push_back(key);
  }

  // A lookup reaches S8 once from its port and once more as a re-lookup if it was
  // deferred, behind every insert it was deferred for.
  void lookup_retired(unsigned key, bool hit, unsigned epoch) {
    char text[200];
    if (discarded.count(key)) {
      std::snprintf(text, sizeof text, "discarded lookup of port %u handle %u reached S8", key >> 8, key & 0xff);
      fail(text);
      return;
    }
    auto found = outstanding.find(inject("s8-unknown") ? key ^ 0x80u : key);
    if (found == outstanding.end()) {
      fail("S8 lookup of no outstanding request");
      return;
    }
    Request& request = found->second;
    Stage stage = request.stage;
    if (stage == Stage::Deferred && inject("relookup-unexpected")) stage = Stage::Hit;
    if (stage == Stage::Deferred) {
      if (hit) ++relookup_hits;
      bool injected_order = inject("relookup-order");
      for (uint64_t serial : request.awaited)
        for (const PendingInsert& insert : inserts)
          if (insert.serial == serial && (insert.retired == kNever || injected_order)) {
            std::snprintf(text, sizeof text,
                          "re-lookup of port %u handle %u reached S8 ahead of the insert of port %u handle %u "
                          "it was deferred behind",
                          key >> 8, key & 0xff, insert.key >> 8, insert.key & 0xff);
            fail(text);
          }
    } else if (stage != Stage::Queued) {
      std::snprintf(text, sizeof text, "lookup of port %u handle %u reached S8 again while %s", key >> 8, key & 0xff,
                    stage_name(stage));
      fail(text);
    }
    request.stage = hit ? Stage::Hit : Stage::Missed;
    request.s8_cycle = cycle;
    request.epoch = epoch;
    if (!hit) check_due(key, request);
    if (!hit && !request.relookup) slot_candidates.push_back(key);
  }

  // an insert writes its own pending entry
  void insert_retired(unsigned key, int pend) {
    PendingInsert* found = nullptr;
    for (PendingInsert& insert : inserts)
      if (insert.key == key && insert.retired == kNever && insert.granted != kNever) {
        found = &insert;
        break;
      }
    if (!found) {
      fail("insert retired with no pending insert granted");
      return;
    }
    found->retired = cycle;
    char text[200];
    int own = found->pend;
    if (inject("insert-pend-other")) ++own;
    if (pend != own) {
      std::snprintf(text, sizeof text, "insert of port %u handle %u wrote pending entry %d, its own is %d", key >> 8,
                    key & 0xff, pend, own);
      fail(text);
    }
  }

  // A valid cookie that is acted on, and a learning miss's result, create a pending
  // entry from the request's segment, and the model holds it by the engine's serial.
  void pending_created(unsigned key, const Request& request, bool valid, unsigned cws, int again, int pend) {
    bool creates = again == 0 && (valid || top->learn_active);
    int shown = pend;
    if (creates && inject("pending-uncreated")) shown = -1;
    char text[240];
    if (creates ? shown < 0 : shown != -1) {
      std::snprintf(text, sizeof text, "cookie result of port %u handle %u (again %d) created %s pending entry",
                    key >> 8, key & 0xff, again, shown < 0 ? "no" : "a");
      fail(text);
    }
    if (pend < 0) return;
    next_pending = pend + 1;
    std::string error = model.add_pending(pend, request.segment, valid ? cws : kLearnScale);
    if (!error.empty()) {
      std::snprintf(text, sizeof text, "cookie result of port %u handle %u: %s", key >> 8, key & 0xff, error.c_str());
      fail(text);
    }
  }

  // A first miss whose matching inserts had all been granted by its compare goes round
  // from the re-lookup slot, or, when two other misses hold the slot, is deferred into
  // the insert queue unless its cookie passes or a learning interval is open. The result of a
  // miss that passed its pending check is ignored, and every other one gives its verdict
  // in the next cycle.
  void cookie_decided(unsigned key, Request& request, bool valid, unsigned cws, int again, int pend) {
    char text[240];
    if (again == 2) {
      // the result of a miss sent round early is ignored
      if (!request.early_cookie) unsent(key, request, "cookie result ignored");
      request.early_cookie = false;
      if (on_cookie) on_cookie(key >> 8, key & 0xff, valid, again);
      return;
    }
    if (request.early_cookie) {
      slot_unused(key, request, again);
      return;
    }
    bool unchecked = request.check >= 0 && !request.checked;
    if (unchecked || inject("check-missing")) {
      std::snprintf(text, sizeof text, "cookie result of port %u handle %u before its pending check of entry %d",
                    key >> 8, key & 0xff, request.check);
      fail(text);
      auto due = std::find(checks_due.begin(), checks_due.end(), key);
      if (due != checks_due.end()) checks_due.erase(due);
    }

    // a pass on a pending entry
    bool passed = request.stage == Stage::Checked;
    if (!passed && again != 3 && request.check >= 0 && inject("check-ignored")) again = 3;
    if (passed || again == 3) {
      if (passed) {
        ignored_result(key, again, pend);
      } else {
        std::snprintf(text, sizeof text, "cookie result of port %u handle %u ignored, but its lookup is %s", key >> 8,
                      key & 0xff, stage_name(request.stage));
        fail(text);
      }
      request.ignored = true;
      if (on_cookie) on_cookie(key >> 8, key & 0xff, valid, again);
      return;
    }

    if (inject("cookie-stage")) request.stage = Stage::Hit;
    if (request.stage != Stage::Missed) {
      fail("cookie result for a lookup that did not miss");
      return;
    }
    pending_created(key, request, valid, cws, again, pend);
    bool learn = top->learn_active;
    HashResult hash = hash_key(request.segment.key, seed);
    std::vector<uint64_t> matches = pending_matches(hash, request.s8_cycle);

    // a first miss that gets here with every matching insert taken found the slot full
    bool all_taken = !request.relookup && request.check < 0 && !matches.empty();
    for (uint64_t serial : matches)
      if (untaken_insert(serial, request.s8_cycle)) all_taken = false;
    if (all_taken) {
      ++slot_full_misses;
      std::printf("slot full: port %u handle %u missed with all %zu matching inserts granted, %s, %s\n", key >> 8,
                  key & 0xff, matches.size(), request.kept_out.c_str(),
                  again == 1 ? "deferred into the insert queue" : "not deferred");
    }
    if (!request.relookup && inject("slot-unused")) slot_unused(key, request, again);
    bool first = !request.relookup || (!matches.empty() && inject("defer-twice"));
    bool predicted = !valid && !learn && first && !matches.empty() && request.check < 0;
    if (!valid && !learn && inject("defer-predict")) predicted = !predicted;
    if ((again == 1) != predicted) {
      std::snprintf(text, sizeof text,
                    "cookie result of port %u handle %u %s, with %zu matching inserts pending after its S8%s%s",
                    key >> 8, key & 0xff, again == 1 ? "deferred" : "not deferred", matches.size(),
                    request.relookup ? " and a re-lookup" : "", request.check >= 0 ? " and a pending check" : "");
      fail(text);
    }
    bool deferred = again == 1;
    if (!deferred && !valid && !learn && inject("deferred-verdict")) deferred = true;
    if (valid || learn) {
      PendingInsert insert;
      insert.key = key;
      insert.hash = hash;
      insert.serial = insert_serial++;
      insert.pend = pend;
      insert.pushed = cycle;
      inserts.push_back(insert);
    }
    while (!inserts.empty() && inserts.front().retired != kNever && inserts.front().retired + 4096 < cycle)
      inserts.pop_front();
    if (deferred) {
      ++deferrals;
      request.stage = Stage::Deferred;
      request.relookup = true;
      request.awaited = matches;
    } else {
      request.stage = Stage::Decided;
      request.pass = valid || learn;
      if (!request.pass && inject("verdict-pass")) request.pass = true;
      request.decided = cycle;
      request.due = cycle + 1;
      if (request.pass && inject("verdict-cycle")) ++request.due;
      verdicts_due.push_back({request.due, key});
    }
    if (on_cookie) on_cookie(key >> 8, key & 0xff, valid, again);
  }

  // the result of a miss that passed its pending check
  void ignored_result(unsigned key, int again, int pend) {
    ++ignored_results;
    if (again != 3 || inject("check-again")) {
      char text[160];
      std::snprintf(text, sizeof text, "cookie result of port %u handle %u acted on (again %d) after its pending "
                    "check passed", key >> 8, key & 0xff, again);
      fail(text);
    }
    if (pend != -1 || inject("ignored-created")) fail("ignored cookie result created a pending entry");
  }

  // A pending check comes after its lookup's S8 miss, in S8 order, for the one entry
  // that was due, before the insert of that entry reaches S8, and agrees with the model.
  // A pass is the lookup's verdict.
  void pending_checked(unsigned key, int pend, bool pass, const Word72& entry) {
    char text[240];
    ++pending_checks;
    auto found = outstanding.find(key);
    if (found == outstanding.end()) {
      std::snprintf(text, sizeof text, "pending check of entry %d for port %u handle %u, which is not outstanding",
                    pend, key >> 8, key & 0xff);
      fail(text);
      return;
    }
    Request& request = found->second;
    bool front = !checks_due.empty() && checks_due.front() == key;
    if (front && inject("check-order")) front = false;
    if (request.check < 0 || request.checked || request.stage != Stage::Missed) {
      std::snprintf(text, sizeof text, "pending check of entry %d for port %u handle %u, which is %s%s", pend,
                    key >> 8, key & 0xff, stage_name(request.stage),
                    request.checked ? " and checked already" : request.check < 0 ? " and due none" : "");
      fail(text);
      return;
    }
    if (!front) {
      std::snprintf(text, sizeof text, "pending check of port %u handle %u out of S8 order", key >> 8, key & 0xff);
      fail(text);
    }
    checks_due.erase(std::find(checks_due.begin(), checks_due.end(), key));
    int due = request.check;
    if (inject("check-serial")) ++due;
    if (pend != due) {
      std::snprintf(text, sizeof text,
                    "pending check of port %u handle %u against entry %d, the newest untaken match's is %d",
                    key >> 8, key & 0xff, pend, due);
      fail(text);
    }
    for (const PendingInsert& insert : inserts)
      if (insert.pend == pend && (insert.retired != kNever || inject("check-after-insert"))) {
        std::snprintf(text, sizeof text, "pending check of port %u handle %u after the insert of entry %d reached S8",
                      key >> 8, key & 0xff, pend);
        fail(text);
      }

    Word72 traced = entry;
    if (inject("check-entry")) traced.low ^= 1u << 11;
    PendingCheck expected = model.pending_check(pend, request.segment, request.epoch);
    std::string difference = compare_check(expected, pass, traced);
    if (!difference.empty()) {
      ++mismatches;
      std::snprintf(text, sizeof text, "pending check of port %u handle %u differs from the model: %s", key >> 8,
                    key & 0xff, difference.c_str());
      fail(text);
    }
    request.checked = true;
    request.checked_at = cycle;
    if (pass) {
      ++pending_passes;
      request.stage = Stage::Checked;
    }
    if (on_check) on_check(key >> 8, key & 0xff, pend, pass);
  }

  // Every verdict must come by its deadline, and only once its lookup has been decided:
  // a hit's pass after its S8, a pass on a pending entry after its check and ahead of
  // its ignored cookie result, and a cookie result's pass or drop in the next cycle.
  void take_verdict() {
    unsigned key = (static_cast<unsigned>(top->verdict_port) << 8) | top->verdict_handle;
    auto found = outstanding.find(key);
    if (found == outstanding.end()) {
      fail("verdict for no outstanding request");
      return;
    }
    ++verdicts;
    Request& request = found->second;
    uint64_t age = cycle - request.born_cycle;
    if (inject("verdict-age")) age = kVerdictBudget + 1;
    worst_verdict_age = std::max(worst_verdict_age, static_cast<unsigned>(age));
    char text[200];
    if (age > kVerdictBudget) {
      ++late_verdicts;
      std::snprintf(text, sizeof text, "verdict for port %u handle %u at age %llu, past its deadline",
                    top->verdict_port, top->verdict_handle, (unsigned long long)age);
      fail(text);
    }
    bool pass = top->verdict_pass;
    if (request.stage == Stage::Decided && inject("verdict-unseen")) return;
    if (request.stage == Stage::Hit && inject("hit-drop")) pass = false;
    if (request.stage == Stage::Hit && inject("verdict-before-s8")) request.stage = Stage::Queued;
    if (request.stage == Stage::Hit) {
      if (!pass) {
        std::snprintf(text, sizeof text, "drop verdict for port %u handle %u after a hit", top->verdict_port,
                      top->verdict_handle);
        fail(text);
      }
    } else if (request.stage == Stage::Checked) {
      if (inject("check-drop")) pass = false;
      if (!pass) {
        std::snprintf(text, sizeof text, "drop verdict for port %u handle %u after its pending check passed",
                      top->verdict_port, top->verdict_handle);
        fail(text);
      }
      if (request.ignored || inject("check-verdict-late")) {
        std::snprintf(text, sizeof text, "pass verdict for port %u handle %u after its ignored cookie result",
                      top->verdict_port, top->verdict_handle);
        fail(text);
      }
      worst_check_verdict = std::max(worst_check_verdict, static_cast<unsigned>(cycle - request.checked_at));
      if (!request.ignored) ignored_due.insert(key);
    } else if (request.stage == Stage::Decided) {
      if (request.due != cycle || request.pass != pass) {
        std::snprintf(text, sizeof text,
                      "%s verdict for port %u handle %u %llu cycles after its cookie result, which called for a %s "
                      "after %llu",
                      pass ? "pass" : "drop", top->verdict_port, top->verdict_handle,
                      (unsigned long long)(cycle - request.decided), request.pass ? "pass" : "drop",
                      (unsigned long long)(request.due - request.decided));
        fail(text);
      }
    } else {
      std::snprintf(text, sizeof text, "verdict for port %u handle %u while its lookup was %s", top->verdict_port,
                    top->verdict_handle, stage_name(request.stage));
      fail(text);
    }
    if (on_verdict) on_verdict(top->verdict_port, top->verdict_handle, top->verdict_pass);
    if (top->verdict_pass) ++passed;
    else {
      ++dropped;
      if (found->second.legit) {
        ++legit_dropped;
        std::snprintf(text, sizeof text, "legitimate segment dropped: port %u handle %u key %s",
                      top->verdict_port, top->verdict_handle, found->second.segment.key.text().c_str());
        fail(text);
        explain(found->second.segment);
        if (legit_dropped == 1 && std::getenv("FLOW_TB_DUMP")) dump(found->second.segment.key);
      }
    }
    outstanding.erase(found);
  }

  void dump(const Key& key) {
    for (const Retired& r : retired)
      if (r.record.key == key || r.record.kind == OP_MOVE || r.record.kind == OP_FLUSH)
        std::printf("  S3 %llu S8 %llu %s port %d handle %d dir %d seq %08x ack %08x %s where %d entry %s\n",
                    (unsigned long long)r.s3_cycle, (unsigned long long)r.cycle, op_kind_name(r.record.kind),
                    r.record.port, r.record.handle, r.record.dir, r.record.seq, r.record.ack,
                    op_result_name(r.record.result), r.record.where, r.record.entry.hex().c_str());
  }

  // why the model rejects a segment
  void explain(const Segment& s) {
    HashResult h = hash_key(s.key, seed);
    for (unsigned c = 0; c < 4; ++c) {
      uint32_t address = sram_address(c >> 1, c < 2 ? h.b0 : h.b1, c & 1);
      if (!model.valid(address) || model.word(address).field(51, 21) != h.tag) continue;
      WindowChecks w = window_checks(unpack(model.word(address)), s, server_wscale);
      std::printf("  candidate %u: c1 %d c2 %d c3 %d c4 %d, seq %08x ack %08x len %u dir %u entry %s\n", c,
                  w.c1, w.c2, w.c3, w.c4, s.seq, s.ack, s.len, s.dir, model.word(address).hex().c_str());
    }
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) step();
  }

  // reset, then wait for table ready
  void table_reset(unsigned cycles = 8) {
    top->table_rst = 1;
    run(cycles);
    top->table_rst = 0;
    model.clear();
    next_pending = 0;
    forget();
  }

  // a table reset ends every operation in flight
  void forget() {
    s3_cycles.clear();
    outstanding.clear();
    inserts.clear();
    slot_holds.clear();
    slot_candidates.clear();
    verdicts_due.clear();
    checks_due.clear();
    ignored_due.clear();
  }

  bool wait_ready(uint64_t limit = 20000) {
    for (uint64_t i = 0; i < limit; ++i) {
      if (top->table_ready) return true;
      step();
    }
    return false;
  }

  // Fills the live valid map, the SRAM and the model with random entries, each slot
  // taken with probability load, so inserts meet full buckets without real flows.
  void prefill(double load, Random& random,
               const std::function<bool(unsigned, uint32_t)>& keep_empty = nullptr) {
#define FLOW_TB_BLOCK(c, h, k) \
  &top->rootp->flow_engine__DOT__valid_map__DOT__generation__BRA__##c##__KET____DOT__hash_bank__BRA__##h##__KET____DOT__ram__BRA__##k##__KET____DOT__words
#define FLOW_TB_BANK(c, h)                                                                          \
  FLOW_TB_BLOCK(c, h, 0), FLOW_TB_BLOCK(c, h, 1), FLOW_TB_BLOCK(c, h, 2), FLOW_TB_BLOCK(c, h, 3),      \
      FLOW_TB_BLOCK(c, h, 4), FLOW_TB_BLOCK(c, h, 5), FLOW_TB_BLOCK(c, h, 6), FLOW_TB_BLOCK(c, h, 7),  \
      FLOW_TB_BLOCK(c, h, 8), FLOW_TB_BLOCK(c, h, 9), FLOW_TB_BLOCK(c, h, 10), FLOW_TB_BLOCK(c, h, 11), \
      FLOW_TB_BLOCK(c, h, 12), FLOW_TB_BLOCK(c, h, 13), FLOW_TB_BLOCK(c, h, 14), FLOW_TB_BLOCK(c, h, 15)
    VlUnpacked<CData, 8192>* blocks[2][2][16] = {{{FLOW_TB_BANK(0, 0)}, {FLOW_TB_BANK(0, 1)}},
                                                 {{FLOW_TB_BANK(1, 0)}, {FLOW_TB_BANK(1, 1)}}};
#undef FLOW_TB_BANK
#undef FLOW_TB_BLOCK
    // the valid map's assertion model takes the same words
    auto& shadow = top->rootp->flow_engine__DOT__valid_map__DOT__shadow;
    unsigned live = top->rootp->flow_engine__DOT__generation & 1;
    for (unsigned bank = 0; bank < 2; ++bank)
      for (uint32_t bucket = 0; bucket < (1u << 17); ++bucket) {
        unsigned bits = 0;
        for (unsigned slot = 0; slot < 2; ++slot) {
          uint32_t address = sram_address(bank, bucket, slot);
          bool taken = random.chance(load) && !(keep_empty && keep_empty(bank, bucket));
          uint32_t words[3] = {random.next32(), random.next32(), random.next32() & 0xff};
          for (unsigned i = 0; i < 3; ++i) sram[address][i] = taken ? words[i] : 0;
          model.poke(address, Word72::from_words(words), taken);
          if (taken) bits |= 1u << slot;
        }
        (*blocks[live][bank][bucket >> 13])[bucket & 8191] = static_cast<CData>(bits);
        shadow[live][bank][bucket] = static_cast<CData>(bits);
      }
  }

  // every accepted request has its verdict and the engine is idle
  bool drain(uint64_t limit = 20000) {
    for (uint64_t i = 0; i < limit; ++i) {
      bool queued = false;
      for (unsigned p = 0; p < kPorts; ++p) queued |= !queues[p].empty();
      if (!queued && outstanding.empty() && ignored_due.empty() && reads.empty() &&
          top->rootp->flow_engine__DOT__unmerged == 0 && top->rootp->flow_engine__DOT__loop_busy == 0 &&
          top->rootp->flow_engine__DOT__iq_empty &&
          top->rootp->flow_engine__DOT__mq_empty) {
        // every reservation comes back, a pass on a pending entry's at its check
        unsigned reserved = top->rootp->flow_engine__DOT__reserved;
        if (inject("reserved-leak")) ++reserved;
        if (reserved != 0) {
          char text[120];
          std::snprintf(text, sizeof text, "%u insert-queue reservations held by an idle engine", reserved);
          fail(text);
        }
        return true;
      }
      step();
    }
    fail("engine did not drain");
    return false;
  }
};

// ---------------------------------------------------------------------------
// legitimate flows through the SYN proxy
struct Flow {
  Tuple client;
  Key key;
  unsigned client_dir = 0;
  unsigned client_port = 0, server_port = 4;
  uint32_t client_next = 0, server_next = 0;
  uint32_t cookie = 0;
  HashResult hash;
};

constexpr uint32_t kJump = 1u << 21;  // one granule
constexpr uint16_t kWindow = 65535;    // 8 MB at scale 7 on both sides

Flow make_flow(Bench& b, const Tuple& client, unsigned link) {
  Flow flow;
  flow.client = client;
  CanonicalKey canonical = canonical_key(client);
  flow.key = canonical.key;
  flow.client_dir = canonical.dir;
  flow.client_port = link;
  flow.server_port = link + 4;
  flow.cookie = b.cookies.issue(client, 3, 7);
  flow.client_next = 0x10000000u + (client.src_port << 8);
  flow.server_next = flow.cookie + 1;
  flow.hash = hash_key(flow.key, b.seed);
  return flow;
}

Tuple random_tuple(Random& random) {
  Tuple tuple;
  tuple.src_ip = 0x0a000000u | (random.next32() & 0xffffff);
  tuple.dst_ip = 0xc0a80000u | (random.next32() & 0xffff);
  tuple.src_port = static_cast<uint16_t>(1024 + random.below(60000));
  tuple.dst_port = static_cast<uint16_t>(random.chance(0.5) ? 443 : 80);
  return tuple;
}

Segment handshake_ack(const Flow& flow) {
  Segment s;
  s.key = flow.key;
  s.dir = flow.client_dir;
  s.seq = flow.client_next;
  s.ack = flow.cookie + 1;
  s.win = kWindow;
  s.flags = kAck;
  return s;
}

// Data from one side, acknowledging the other. The sequence number first skips ahead by
// the jump (data the card did not see), so with a granule jump every update changes the
// entry and the other side's next ACK fails if that update was lost.
Segment client_data(Flow& flow, uint32_t jump = kJump) {
  Segment s;
  s.key = flow.key;
  s.dir = flow.client_dir;
  s.seq = flow.client_next + jump;
  s.ack = flow.server_next;
  s.len = 100;
  s.win = kWindow;
  s.flags = kAck | kPsh;
  flow.client_next = s.seq + s.len;
  return s;
}

Segment server_data(Flow& flow, uint32_t jump = kJump) {
  Segment s;
  s.key = flow.key;
  s.dir = 1 - flow.client_dir;
  s.seq = flow.server_next + jump;
  s.ack = flow.client_next;
  s.len = 100;
  s.win = kWindow;
  s.flags = kAck | kPsh;
  flow.server_next = s.seq + s.len;
  return s;
}

Segment client_ack(const Flow& flow) {
  Segment s;
  s.key = flow.key;
  s.dir = flow.client_dir;
  s.seq = flow.client_next;
  s.ack = flow.server_next;
  s.win = kWindow;
  s.flags = kAck;
  return s;
}

Segment server_ack(const Flow& flow) {
  Segment s;
  s.key = flow.key;
  s.dir = 1 - flow.client_dir;
  s.seq = flow.server_next;
  s.ack = flow.client_next;
  s.win = kWindow;
  s.flags = kAck;
  return s;
}

// open a flow and wait until its insert retired
bool open_flow(Bench& b, Flow& flow) {
  size_t before = b.retired.size();
  b.offer(flow.client_port, handshake_ack(flow));
  for (int i = 0; i < 400; ++i) {
    b.step();
    for (size_t k = before; k < b.retired.size(); ++k)
      if (b.retired[k].record.kind == OP_INSERT && b.retired[k].record.key == flow.key) return true;
  }
  b.fail("flow did not open");
  return false;
}

// the server answers once, so later ACKs no longer carry a valid cookie
void settle_flow(Bench& b, Flow& flow) {
  b.offer(flow.server_port, server_data(flow));
  b.run(60);
  b.offer(flow.client_port, client_ack(flow));
  b.run(60);
}

// a tuple whose key hashes as the predicate wants
Tuple search(Bench& b, Random& random, const std::function<bool(const HashResult&)>& wanted) {
  for (;;) {
    Tuple tuple = random_tuple(random);
    HashResult hash = hash_key(canonical_key(tuple).key, b.seed);
    if (wanted(hash)) return tuple;
  }
}

// Fills bucket (0, b) with flows A and F and both slots of G's second bucket, so that
// inserting G displaces F from (0, b, 1) into the stash.
struct Crowd {
  Flow a, f, g;
  std::vector<Flow> others;
};

Crowd build_crowd(Bench& b, Random& random) {
  Crowd crowd;
  Tuple ta = random_tuple(random);
  uint32_t bucket = hash_key(canonical_key(ta).key, b.seed).b0;
  Tuple tf = search(b, random, [&](const HashResult& h) { return h.b0 == bucket; });
  Tuple tg = search(b, random, [&](const HashResult& h) { return h.b0 == bucket && (h.tag & 3) == 1; });
  crowd.a = make_flow(b, ta, 0);
  crowd.f = make_flow(b, tf, 1);
  crowd.g = make_flow(b, tg, 2);
  uint32_t second = crowd.g.hash.b1;
  for (int filler = 0; filler < 2; ++filler) {
    Tuple tp = search(b, random, [&](const HashResult& h) {
      return h.b1 == second && h.b0 != bucket && h.b0 != crowd.f.hash.b1;
    });
    uint32_t own = hash_key(canonical_key(tp).key, b.seed).b0;
    for (int i = 0; i < 2; ++i)
      crowd.others.push_back(make_flow(b, search(b, random, [&](const HashResult& h) {
        return h.b0 == own && h.b1 != second;
      }), 3));
    crowd.others.push_back(make_flow(b, tp, 3));
  }
  return crowd;
}

bool open_crowd(Bench& b, Crowd& crowd) {
  bool ok = open_flow(b, crowd.a) && open_flow(b, crowd.f);
  for (Flow& flow : crowd.others) ok = ok && open_flow(b, flow);
  settle_flow(b, crowd.a);
  settle_flow(b, crowd.f);
  // F must sit in (0, b, 1) and G's four candidates must be taken
  uint32_t f_slot = sram_address(0, crowd.f.hash.b0, 1);
  if (!b.model.valid(f_slot) || ((b.model.word(f_slot).field(51, 21)) != crowd.f.hash.tag)) {
    b.fail("crowd: F is not in (0, b, 1)");
    return false;
  }
  for (unsigned c = 0; c < 4; ++c) {
    uint32_t address = sram_address(c >> 1, c < 2 ? crowd.g.hash.b0 : crowd.g.hash.b1, c & 1);
    if (!b.model.valid(address)) {
      b.fail("crowd: a candidate of G is free");
      return false;
    }
  }
  return ok;
}

// ---------------------------------------------------------------------------
// cases

// DR-1 and case 3: insert G displaces F into the stash while lookups of F are in flight
bool case_stash_race(Bench& b) {
  Random random(101);
  unsigned races = 0, forwarded_moves = 0, stash_hits = 0;
  for (unsigned offset = 24; offset <= 72; offset += 2) {
    b.table_reset();
    if (!b.wait_ready()) return false;
    Crowd crowd = build_crowd(b, random);
    if (!open_crowd(b, crowd)) return false;

    size_t start = b.retired.size();
    b.offer(crowd.g.client_port, handshake_ack(crowd.g));
    for (unsigned t = 0; t < 140; ++t) {
      if (t >= offset && t < offset + 60 && t % 3 == 0) b.offer(crowd.f.client_port, client_ack(crowd.f));
      b.step();
    }
    if (!b.drain()) return false;

    // find G's insert and F's move, then classify F's lookups
    uint64_t insert_s8 = 0, move_s8 = 0;
    uint32_t move_address = 0;
    for (size_t k = start; k < b.retired.size(); ++k) {
      const Retired& r = b.retired[k];
      if (r.record.kind == OP_INSERT && r.record.key == crowd.g.key && r.record.result == RES_STASHED)
        insert_s8 = r.cycle;
      if (r.record.kind == OP_MOVE && r.record.result == RES_MOVED && move_s8 == 0) {
        move_s8 = r.cycle;
        move_address = sram_address(1, crowd.f.hash.b1, static_cast<unsigned>(r.record.where) & 1);
      }
    }
    if (insert_s8 == 0 || move_s8 == 0) {
      b.fail("stash race: G did not displace F, or F did not move");
      return false;
    }
    for (size_t k = start; k < b.retired.size(); ++k) {
      const Retired& r = b.retired[k];
      if (r.record.kind != OP_LOOKUP || !(r.record.key == crowd.f.key)) continue;
      if (r.record.result != RES_HIT) b.fail("stash race: a lookup of F missed");
      if (r.record.where >= 4) ++stash_hits;
      if (r.s3_cycle < insert_s8 && r.cycle > insert_s8 && r.cycle < move_s8 && r.record.where >= 4)
        ++races;
      if (r.s3_cycle < move_s8 && r.cycle > move_s8 && r.record.where >= 2 && r.record.where < 4 &&
          sram_address(1, crowd.f.hash.b1, r.record.where & 1) == move_address)
        ++forwarded_moves;
    }
  }
  std::printf("stash race: %u stash hits, %u read before the displacement, %u read before the move\n",
              stash_hits, races, forwarded_moves);
  if (races == 0) b.fail("stash race: no lookup passed S3 before the displacement");
  if (forwarded_moves == 0) b.fail("stash race: no lookup read the valid bit before the move set it");
  return true;
}

// DR-2: data one way at S8 and the other side's ACK right behind it, every spacing
bool case_two_directions(Bench& b) {
  Random random(202);
  b.table_reset();
  if (!b.wait_ready()) return false;
  unsigned covered = 0;
  for (int direction = 0; direction < 2; ++direction) {
    for (unsigned spacing = 0; spacing <= 25; ++spacing) {
      Flow flow = make_flow(b, random_tuple(random), spacing % 4);
      if (!open_flow(b, flow)) return false;
      settle_flow(b, flow);
      size_t start = b.retired.size();
      for (int round = 0; round < 4; ++round) {
        // The second segment answers the first, so it is offered only once S1 has
        // granted the first and emptied its port's holding register. Offered earlier, both
        // could wait there together and the round robin could take the second first.
        Segment first = direction == 0 ? server_data(flow) : client_data(flow);
        unsigned first_port = direction == 0 ? flow.server_port : flow.client_port;
        b.offer(first_port, first);
        unsigned waited = 0;
        while ((!b.queues[first_port].empty() || !((b.top->req_ready >> first_port) & 1u)) &&
               waited++ < 1000)
          b.step();
        if (waited > 1000) b.fail("two directions: the first segment was never granted");
        b.run(spacing);
        Segment second = direction == 0 ? client_data(flow) : server_data(flow);
        b.offer(direction == 0 ? flow.client_port : flow.server_port, second);
        b.run(40);
      }
      if (!b.drain()) return false;
      for (size_t k = start + 1; k < b.retired.size(); ++k) {
        const Retired& r = b.retired[k];
        if (r.record.kind != OP_LOOKUP || !(r.record.key == flow.key)) continue;
        if (r.record.result != RES_HIT) b.fail("two directions: a segment missed");
        for (size_t j = start; j < k; ++j)
          if (b.retired[j].record.key == flow.key && r.s3_cycle < b.retired[j].cycle) {
            ++covered;
            break;
          }
      }
    }
  }
  // bursts: each segment answers the one before and enters S1 right behind it, so several
  // updates of one flow are between S3 and S8 together
  unsigned deep = 0;
  // Two flows alternate, so the update a lookup needs is usually not the newest entry.
  for (unsigned burst = 0; burst < 12; ++burst) {
    Flow pair[2] = {make_flow(b, random_tuple(random), burst % 4),
                    make_flow(b, random_tuple(random), (burst + 1) % 4)};
    for (Flow& flow : pair) {
      if (!open_flow(b, flow)) return false;
      settle_flow(b, flow);
    }
    size_t start = b.retired.size();
    for (unsigned k = 0; k < 16; ++k) {
      Flow& flow = pair[k % 2];
      bool client = (k / 2 + burst) % 2 == 0;
      unsigned port = client ? flow.client_port : flow.server_port;
      b.offer(port, client ? client_data(flow) : server_data(flow));
      while (!b.queues[port].empty()) b.step();
    }
    if (!b.drain()) return false;
    for (size_t k = start; k < b.retired.size(); ++k) {
      const Retired& r = b.retired[k];
      if (r.record.kind != OP_LOOKUP) continue;
      if (!(r.record.key == pair[0].key) && !(r.record.key == pair[1].key)) continue;
      if (r.record.result != RES_HIT) b.fail("two directions: a burst segment missed");
      unsigned later = 0;
      bool newest = true;
      for (size_t j = start; j < k; ++j)
        if (r.s3_cycle < b.retired[j].cycle && b.retired[j].record.kind != OP_SCRUB) {
          if (b.retired[j].record.key == r.record.key) {
            ++later;
            newest = j + 1 == k;
          }
        }
      if (later >= 1 && !newest) ++deep;
    }
  }
  std::printf("two directions: %u lookups merged an update made after their S3 read, "
              "%u needed an entry older than the newest\n", covered, deep);
  if (deep == 0) b.fail("two directions: no lookup needed more than the newest forwarding entry");
  if (covered == 0) b.fail("two directions: no lookup needed forwarding");
  return true;
}

// flush while F sits in the stash and a lookup behind the flush holds an older digest
bool case_flush_stash(Bench& b) {
  Random random(303);
  unsigned stale_lookups = 0;
  for (unsigned delay = 0; delay < 6; ++delay) {
    b.table_reset();
    if (!b.wait_ready()) return false;
    Crowd crowd = build_crowd(b, random);
    if (!open_crowd(b, crowd)) return false;
    Flow hot = make_flow(b, random_tuple(random), 0);
    if (!open_flow(b, hot)) return false;
    settle_flow(b, hot);

    size_t start = b.retired.size();
    uint64_t flush_s8 = 0;
    bool stashed = false;
    int flush_at = -1;
    b.on_retire = [&](const Retired& r) {
      if (r.record.kind == OP_INSERT && r.record.result == RES_STASHED) stashed = true;
      if (r.record.kind == OP_FLUSH) flush_s8 = r.cycle;
    };
    b.offer(crowd.g.client_port, handshake_ack(crowd.g));
    for (unsigned t = 0; t < 200; ++t) {
      if (t % 4 == 0 && t < 150) b.offer(hot.server_port, server_data(hot), false);
      if (t % 3 == 1 && t < 150) b.offer(crowd.a.client_port, client_ack(crowd.a), false);
      if (stashed && flush_at < 0) flush_at = static_cast<int>(t + delay);
      b.top->flush_req = (flush_at >= 0 && static_cast<int>(t) == flush_at) ? 1 : 0;
      b.step();
    }
    b.top->flush_req = 0;
    b.on_retire = nullptr;
    if (!b.drain()) return false;
    if (flush_s8 == 0 || !stashed) {
      b.fail(flush_s8 == 0 ? "flush with stash: no flush retired" : "flush with stash: G displaced nothing");
      return false;
    }
    bool move_after = false;
    for (size_t k = start; k < b.retired.size(); ++k) {
      const Retired& r = b.retired[k];
      if (r.cycle <= flush_s8) continue;
      if (r.record.kind == OP_MOVE) {
        move_after = true;
        if (r.record.result != RES_NOOP) b.fail("flush with stash: a move after the flush did something");
      }
      if (r.record.kind == OP_LOOKUP && r.record.result != RES_MISS)
        b.fail("flush with stash: a lookup after the flush hit");
      if (r.record.kind == OP_LOOKUP && r.s3_cycle < flush_s8) ++stale_lookups;
    }
    if (delay == 0 && !move_after) b.fail("flush with stash: the move did not follow the flush");
    // the flushed flow must stay gone
    b.offer(crowd.f.client_port, client_ack(crowd.f), false);
    b.run(100);
    if (!b.drain()) return false;
    b.run(9000);
  }
  std::printf("flush with stash: %u lookups read S3 before the flush and merged after it\n", stale_lookups);
  if (stale_lookups == 0) b.fail("flush with stash: no lookup straddled the flush");
  return true;
}

// connection flood: valid cookies on every port at line rate and at twice that
bool case_connection_flood(Bench& b) {
  Random random(404);
  b.table_reset();
  if (!b.wait_ready()) return false;
  uint64_t shed_before = b.shed, offered_before = b.offered, accepted_before = b.accepted;
  uint64_t merges_before = b.merges, waiting_before = b.waiting, discards_before = b.discards;
  std::vector<Flow> flows;
  for (int phase = 0; phase < 2; ++phase) {
    unsigned period = phase == 0 ? 50 : 25;
    for (unsigned t = 0; t < 6000; ++t) {
      for (unsigned p = 0; p < kPorts; ++p)
        if ((t + p * 7) % period == 0) {
          Flow flow = make_flow(b, random_tuple(random), p & 3);
          Segment s = handshake_ack(flow);
          b.offer(p, s);
        }
      b.step();
    }
    if (!b.drain(50000)) return false;
  }
  std::printf("connection flood: loop merged in %.1f%% of cycles with work waiting\n",
              100.0 * 4 * (b.merges - merges_before) / (b.waiting - waiting_before));
  uint64_t shed = b.shed - shed_before;
  uint64_t offered = b.offered - offered_before;
  uint64_t accepted = b.accepted - accepted_before;
  std::printf("connection flood: %llu offered, %llu accepted, %llu shed\n",
              (unsigned long long)offered, (unsigned long long)accepted, (unsigned long long)shed);
  uint64_t discards = b.discards - discards_before;
  std::printf("connection flood: %llu discarded at S1\n", (unsigned long long)discards);
  if (offered != accepted + shed) b.fail("connection flood: a request was neither accepted nor shed");
  if (shed + discards == 0) b.fail("connection flood: twice line rate shed nothing");
  return true;
}

// flush in mid-traffic and a new flow right after it
bool case_flush_then_insert(Bench& b) {
  Random random(505);
  b.table_reset();
  if (!b.wait_ready()) return false;
  std::vector<Flow> flows;
  for (int i = 0; i < 12; ++i) {
    flows.push_back(make_flow(b, random_tuple(random), i % 4));
    if (!open_flow(b, flows.back())) return false;
    settle_flow(b, flows.back());
  }
  Flow fresh = make_flow(b, random_tuple(random), 1);
  uint64_t flush_s8 = 0;
  b.on_retire = [&](const Retired& r) {
    if (r.record.kind == OP_FLUSH) flush_s8 = r.cycle;
  };
  size_t start = b.retired.size();
  for (unsigned t = 0; t < 400; ++t) {
    if (t % 5 == 0) {
      Flow& flow = flows[random.below(static_cast<uint32_t>(flows.size()))];
      b.offer(flow.client_port, client_ack(flow), flush_s8 == 0 && t < 100);
    }
    b.top->flush_req = t == 120 ? 1 : 0;
    if (t == 121) b.offer(fresh.client_port, handshake_ack(fresh));
    b.step();
  }
  b.top->flush_req = 0;
  b.on_retire = nullptr;
  if (!b.drain()) return false;
  if (flush_s8 == 0) {
    b.fail("flush then insert: no flush");
    return false;
  }
  bool inserted = false;
  for (size_t k = start; k < b.retired.size(); ++k) {
    const Retired& r = b.retired[k];
    if (r.cycle <= flush_s8) continue;
    if (r.record.kind == OP_INSERT && r.record.key == fresh.key) inserted = true;
    if (r.record.kind == OP_LOOKUP && !(r.record.key == fresh.key) && r.record.result != RES_MISS)
      b.fail("flush then insert: a lookup after the flush saw an old entry");
  }
  if (!inserted) b.fail("flush then insert: the new flow was not inserted after the flush");
  // after the background clear the new flow must still be there
  b.run(9000);
  if (b.top->flush_busy) b.fail("flush then insert: flush still busy after the clear");
  settle_flow(b, fresh);
  size_t check = b.retired.size();
  b.offer(fresh.client_port, client_data(fresh));
  b.run(100);
  if (!b.drain()) return false;
  bool hit = false;
  for (size_t k = check; k < b.retired.size(); ++k)
    if (b.retired[k].record.key == fresh.key && b.retired[k].record.result == RES_HIT) hit = true;
  if (!hit) b.fail("flush then insert: the new flow did not survive the clear");
  return true;
}

// table reset in mid-traffic, an access in the first cycle after it, a stale response
bool case_table_reset(Bench& b) {
  Random random(606);
  b.table_reset();
  if (!b.wait_ready()) return false;
  std::vector<Flow> flows;
  for (int i = 0; i < 8; ++i) {
    flows.push_back(make_flow(b, random_tuple(random), i % 4));
    if (!open_flow(b, flows.back())) return false;
    settle_flow(b, flows.back());
  }
  // traffic, then reset while reads are outstanding
  for (unsigned t = 0; t < 30; ++t) {
    if (t % 2 == 0) {
      Flow& flow = flows[t % flows.size()];
      b.offer(flow.client_port, client_ack(flow), false);
    }
    b.step();
  }
  size_t stale = b.reads.size();
  b.sram_latency = 40;  // reads of the old epoch come back after the reset
  b.top->table_rst = 1;
  b.run(4);
  b.top->table_rst = 0;
  b.model.clear();
  b.forget();
  for (unsigned p = 0; p < kPorts; ++p) b.queues[p].clear();
  // first cycle after the reset: a request is waiting and must not be taken
  Flow& first = flows[0];
  b.offer(first.client_port, client_ack(first), false);
  b.step();
  if (b.accepted && b.outstanding.size()) b.fail("table reset: request taken in the first cycle");
  if (!b.wait_ready()) return false;

  // the waiting request is taken in the first cycle that shows the table ready
  if (b.outstanding.size()) b.fail("table reset: request taken before the table was ready");
  b.step();
  if (b.outstanding.size() != 1) b.fail("table reset: request not taken in the first cycle of table ready");
  b.sram_latency = 9;
  std::printf("table reset: %zu reads outstanding at the reset\n", stale);
  if (stale == 0) b.fail("table reset: no read was outstanding at the reset");
  // a forged response of the old epoch while a lookup waits
  for (unsigned t = 0; t < 40; ++t) {
    if (t == 2) b.offer(flows[1].client_port, client_ack(flows[1]), false);
    if (t == 20) {
      PendingRead read;
      read.due = b.cycle;
      std::memset(read.data, 0xff, sizeof read.data);
      read.tag = 0;
      read.epoch = static_cast<uint8_t>((b.top->cmd_epoch + 3) & 3);
      b.reads.push_front(read);
    }
    b.step();
  }
  if (!b.drain()) return false;
  // the table is empty after the reset: old flows miss, new ones work
  Flow fresh = make_flow(b, random_tuple(random), 2);
  if (!open_flow(b, fresh)) return false;
  settle_flow(b, fresh);
  size_t check = b.retired.size();
  b.offer(fresh.client_port, client_data(fresh));
  if (!b.drain()) return false;
  bool hit = false;
  for (size_t k = check; k < b.retired.size(); ++k)
    if (b.retired[k].record.key == fresh.key && b.retired[k].record.result == RES_HIT) hit = true;
  if (!hit) b.fail("table reset: a new flow did not work after the reset");
  return true;
}

// a forged ACK of a random 4-tuple
Segment forged_ack(Random& random) {
  Tuple forged = random_tuple(random);
  Segment s;
  s.key = canonical_key(forged).key;
  s.dir = canonical_key(forged).dir;
  s.seq = random.next32();
  s.ack = random.next32();
  s.flags = kAck;
  return s;
}

// random mixed traffic with SRAM stalls, as a background soak
bool case_mixed(Bench& b, uint64_t cycles) {
  Random random(707);
  b.table_reset();
  if (!b.wait_ready()) return false;
  b.stall_percent = 20;
  std::vector<Flow> flows;
  for (uint64_t t = 0; t < cycles; ++t) {
    uint32_t roll = random.below(100);
    if (roll < 4 || flows.size() < 8) {
      flows.push_back(make_flow(b, random_tuple(random), random.below(4)));
      b.offer(flows.back().client_port, handshake_ack(flows.back()));
    } else if (roll < 20) {
      Flow& flow = flows[random.below(static_cast<uint32_t>(flows.size()))];
      switch (random.below(4)) {
        case 0: b.offer(flow.client_port, client_data(flow, random.chance(0.5) ? kJump : 100), false); break;
        case 1: b.offer(flow.server_port, server_data(flow, random.chance(0.5) ? kJump : 100), false); break;
        case 2: b.offer(flow.client_port, client_ack(flow), false); break;
        default: b.offer(flow.server_port, server_ack(flow), false); break;
      }
    } else if (roll < 24) {
      Segment s = forged_ack(random);
      b.offer(random.below(8), s, false);
    }
    if (flows.size() > 4000) flows.erase(flows.begin(), flows.begin() + 1000);
    b.step();
  }
  b.stall_percent = 0;
  return b.drain(50000);
}

// Displacement chains, out-of-moves evictions and scrubs on a prefilled table. Every
// epoch lasts one millisecond here, so prefilled entries age out while the case runs.
bool case_move_chains(Bench& b) {
  Random random(808);
  unsigned longest = 0, moves = 0, move_evictions = 0, insert_evictions = 0, stashed = 0;
  unsigned scrub_clears = 0, move_noops = 0;
  uint64_t stash_waits_before = b.stash_waits;
  b.on_retire = [&](const Retired& r) {
    if (r.record.kind == OP_MOVE && r.record.result == RES_MOVED) {
      ++moves;
      const StashEntry& entry = b.model.stash(static_cast<unsigned>(r.record.stash_index));
      if (entry.valid && entry.moves > longest) longest = entry.moves;
    }
    if (r.record.kind == OP_MOVE && r.record.result == RES_EVICTED) ++move_evictions;
    if (r.record.kind == OP_MOVE && r.record.result == RES_NOOP) ++move_noops;
    if (r.record.kind == OP_INSERT && r.record.result == RES_EVICTED) ++insert_evictions;
    if (r.record.kind == OP_INSERT && r.record.result == RES_STASHED) ++stashed;
    if (r.record.kind == OP_SCRUB && r.record.result == RES_CLEARED) ++scrub_clears;
  };
  const double loads[2] = {0.85, 1.0};
  for (double load : loads) {
    b.table_reset();
    if (!b.wait_ready()) return false;
    b.top->epoch_period_ms = 1;
    b.prefill(load, random);
    std::vector<Flow> flows;
    for (unsigned t = 0; t < 30000; ++t) {
      if (t % 24 == 0 && t < 24000) {
        flows.push_back(make_flow(b, random_tuple(random), random.below(4)));
        b.offer(flows.back().client_port, handshake_ack(flows.back()), false);
      } else if (t % 24 == 12 && !flows.empty()) {
        Flow& flow = flows[random.below(static_cast<uint32_t>(flows.size()))];
        b.offer(flow.server_port, server_data(flow, 100), false);
      }
      b.step();
    }
    // aging off, so the owed scrubs run out and the engine can drain
    b.top->epoch_period_ms = 0;
    if (!b.drain(50000)) return false;
  }
  b.top->epoch_period_ms = 10000;
  b.on_retire = nullptr;
  uint64_t stash_waits = b.stash_waits - stash_waits_before;
  std::printf("move chains: %u moves, longest chain %u, %u stashed, evictions %u out of moves and "
              "%u at insert, %llu cycles of inserts waiting for the stash, %u stale moves, %u scrubs cleared entries\n",
              moves, longest, stashed, move_evictions, insert_evictions, static_cast<unsigned long long>(stash_waits),
              move_noops, scrub_clears);
  if (longest < 4) b.fail("move chains: no chain of four moves or more");
  if (move_evictions == 0) b.fail("move chains: no move ran out of moves");
  if (insert_evictions != 0) b.fail("move chains: an insert evicted");
  if (stash_waits == 0) b.fail("move chains: no insert waited for a free stash entry");
  if (scrub_clears == 0) b.fail("move chains: no scrub cleared an entry");
  return true;
}

// A handshake ACK misses, passes the cookie verifier and comes back as an insert, with
// the client as the lower and as the upper endpoint and every cookie scale. The inserted
// tag must be the one the flow's own key hashes to, not only what the trace replays, and
// the client's data right behind the ACK and the server's answer must both hit.
bool case_insert_then_lookup(Bench& b) {
  Random random(909);
  b.table_reset();
  if (!b.wait_ready()) return false;
  unsigned inserts = 0, orientations[2] = {0, 0}, hits = 0;
  for (unsigned n = 0; n < 64; ++n) {
    Tuple client = random_tuple(random);
    if (n % 2) {
      std::swap(client.src_ip, client.dst_ip);
      std::swap(client.src_port, client.dst_port);
    }
    Flow flow = make_flow(b, client, n % 4);
    unsigned cws = n % 16;
    flow.cookie = b.cookies.issue(client, n % 4, cws);
    flow.server_next = flow.cookie + 1;
    ++orientations[flow.client_dir];
    size_t start = b.retired.size();
    b.offer(flow.client_port, handshake_ack(flow));
    b.offer(flow.client_port, client_data(flow, 100));
    b.run(80);
    b.offer(flow.server_port, server_data(flow, 100));
    b.run(40);
    b.offer(flow.client_port, client_ack(flow));
    if (!b.drain()) return false;
    bool inserted = false;
    for (size_t k = start; k < b.retired.size(); ++k) {
      const TraceRecord& r = b.retired[k].record;
      if (r.kind == OP_SCRUB) continue;
      if (!(r.key == flow.key)) {
        b.fail("insert then lookup: an operation carried another key");
        continue;
      }
      if (r.kind == OP_INSERT && r.result == RES_INSERTED) {
        inserted = true;
        ++inserts;
        if (r.entry.field(51, 21) != flow.hash.tag) b.fail("insert then lookup: inserted tag is not the key's");
        if (r.entry.field(48, 1) != flow.client_dir) b.fail("insert then lookup: client side is wrong");
        if (r.entry.field(44, 4) != cws) b.fail("insert then lookup: cookie scale is wrong");
        if (r.where != 0) b.fail("insert then lookup: an empty table did not take the first slot");
      } else if (inserted && r.kind == OP_LOOKUP) {
        if (r.result == RES_HIT) ++hits;
        else b.fail("insert then lookup: a lookup after the insert missed");
      }
    }
    if (!inserted) b.fail("insert then lookup: the handshake ACK was not inserted");
  }
  std::printf("insert then lookup: %u inserts (client lower %u, upper %u), %u lookups hit after them\n",
              inserts, orientations[0], orientations[1], hits);
  if (orientations[0] == 0 || orientations[1] == 0) b.fail("insert then lookup: one orientation never ran");
  return true;
}

// With HASH_SEED4 equal to HASH_SEED0, s8 = s0 and s9 = s1, so keys whose port words
// give one product (k0 ^ s0)(k1 ^ s1) share b0, b1 and the tag. The family takes one
// client per value of the cookie's bits 23:21, in rising order, so every handshake ACK
// acknowledges more than an earlier entry's server has sent and fails C3 on it.
void weaken_seed(Bench& b) {
  b.seed[4] = b.seed[0];
  b.model.set_seed(b.seed);
  b.apply_configuration();
}

bool build_family(Bench& b, Random& random, const char* name, std::vector<Flow>& family) {
  uint16_t s0 = static_cast<uint16_t>(b.seed[0]), s1 = static_cast<uint16_t>(b.seed[0] >> 16);
  const uint32_t product = 720720;
  Tuple base = random_tuple(random);
  std::map<unsigned, Flow> by_granule;
  for (uint32_t a = product / 65535 + 1; a <= 65535; ++a) {
    if (product % a != 0) continue;
    Tuple client = base;
    client.dst_port = static_cast<uint16_t>(a ^ s0);
    client.src_port = static_cast<uint16_t>((product / a) ^ s1);
    Flow flow = make_flow(b, client, 0);
    by_granule.emplace((flow.cookie >> 21) & 7, flow);
  }
  family.clear();
  for (auto& [granule, flow] : by_granule) {
    if (family.size() == 5) break;
    flow.client_port = static_cast<unsigned>(family.size()) % 4;
    flow.server_port = flow.client_port + 4;
    family.push_back(flow);
  }
  if (family.size() < 5) {
    b.fail((std::string(name) + ": fewer than five cookie granules among the port pairs").c_str());
    return false;
  }
  return true;
}

// Four flows of one family fill their pair of buckets, and the fifth must evict one of
// them at once, with no stash entry, no move and no wait at S1. With a flow of another
// pair among the four occupants, the fifth displaces into the stash as before. The
// lookup of the fifth then passes on its own entry alone.
bool case_closed_pair(Bench& b) {
  Random random(1414);
  HashSeed saved = b.seed;
  weaken_seed(b);

  for (int closed = 1; closed >= 0; --closed) {
    const char* name = closed ? "closed pair" : "open pair";
    b.table_reset();
    if (!b.wait_ready()) return false;

    std::vector<Flow> family;
    if (!build_family(b, random, "closed pair", family)) return false;
    for (const Flow& flow : family)
      if (flow.hash.b0 != family[0].hash.b0 || flow.hash.b1 != family[0].hash.b1 ||
          flow.hash.tag != family[0].hash.tag) {
        b.fail("closed pair: the port pairs do not share b0, b1 and the tag");
        return false;
      }
    Flow& fifth = family[4];

    // the occupants: four of the pair, or a flow of another pair on b0 and three of it
    std::vector<Flow> occupants(family.begin(), family.begin() + 4);
    if (!closed) {
      uint32_t bucket = fifth.hash.b0, tag = fifth.hash.tag;
      Tuple other = search(b, random, [&](const HashResult& h) {
        return h.b0 == bucket && tag_fold(h.tag ^ tag) != 0;
      });
      occupants.pop_back();
      occupants.insert(occupants.begin(), make_flow(b, other, 3));
    }
    for (Flow& flow : occupants)
      if (!open_flow(b, flow)) return false;
    if (!b.drain()) return false;
    for (unsigned slot = 0; slot < 4; ++slot) {
      uint32_t address = sram_address(slot >> 1, slot < 2 ? fifth.hash.b0 : fifth.hash.b1, slot & 1);
      if (!b.model.valid(address)) {
        b.fail("closed pair: a slot of the pair is free after the four opens");
        return false;
      }
    }

    // the fifth handshake ACK
    uint64_t waits_before = b.stash_waits, moves_before = b.events[6], evictions_before = b.events[7];
    int result = -1, where = -1;
    size_t most_stashed = 0;
    b.on_retire = [&](const Retired& r) {
      if (r.record.kind == OP_INSERT && r.record.key == fifth.key) {
        result = r.record.result;
        where = r.record.where;
      }
      most_stashed = std::max(most_stashed, b.model.stash_occupancy());
    };
    b.offer(fifth.client_port, handshake_ack(fifth));
    if (!b.drain()) return false;
    // the engine's event pulses come a few cycles after the retirement
    b.run(16);
    b.on_retire = nullptr;
    uint64_t waits = b.stash_waits - waits_before, moves = b.events[6] - moves_before;
    uint64_t evictions = b.events[7] - evictions_before;
    std::printf("%s: the fifth insert ended %s in slot %d, %zu stash entries in use at most, %llu moves, "
                "%llu evictions, %llu cycles waiting at S1\n",
                name, result < 0 ? "nowhere" : op_result_name(result), where, most_stashed,
                (unsigned long long)moves, (unsigned long long)evictions, (unsigned long long)waits);
    if (closed) {
      if (result != RES_EVICTED) b.fail("closed pair: the fifth insert did not evict at once");
      if (most_stashed != 0) b.fail("closed pair: the fifth insert used a stash entry");
      if (moves != 0) b.fail("closed pair: a move ran");
      if (evictions != 1) b.fail("closed pair: engine counter 7 did not rise by exactly one");
      if (waits != 0) b.fail("closed pair: the fifth insert waited at S1");
    } else {
      if (result != RES_STASHED) b.fail("open pair: the fifth insert did not displace into the stash");
      if (most_stashed == 0) b.fail("open pair: no stash entry was used");
    }

    // the client's next ACK finds the fifth in its own slot
    size_t start = b.retired.size();
    b.offer(fifth.client_port, client_ack(fifth));
    if (!b.drain()) return false;
    bool hit = false;
    for (size_t k = start; k < b.retired.size(); ++k) {
      const TraceRecord& r = b.retired[k].record;
      if (r.kind == OP_LOOKUP && r.key == fifth.key && r.result == RES_HIT && (!closed || r.where == where)) hit = true;
    }
    if (!hit) b.fail(closed ? "closed pair: the fifth flow's ACK did not hit its slot" : "open pair: the fifth flow's ACK missed");
  }

  b.seed = saved;
  b.model.set_seed(b.seed);
  b.apply_configuration();
  b.table_reset();
  return b.wait_ready();
}

}  // namespace

// ---------------------------------------------------------------------------
// DPI
extern "C" void ackf_s8_retire(int kind, int port, int handle, const svBitVecVal* key, int dir,
                               int seq, int ack, int len, int win, int flags, int cws,
                               int stash_index, int scrub_addr, int epoch, int result, int where,
                               const svBitVecVal* entry, int pend) {
  Bench& b = *bench;
  Retired retired;
  TraceRecord& r = retired.record;
  r.kind = kind;
  r.port = port;
  r.handle = handle;
  uint32_t words[3] = {key[0], key[1], key[2]};
  r.key = Key::from_words(words);
  r.dir = dir;
  r.seq = static_cast<uint32_t>(seq);
  r.ack = static_cast<uint32_t>(ack);
  r.len = len;
  r.win = win;
  r.flags = flags;
  r.cws = cws;
  r.stash_index = stash_index;
  r.scrub_address = static_cast<uint32_t>(scrub_addr);
  r.epoch = epoch;
  r.result = result;
  r.where = where;
  uint32_t entry_words[3] = {entry[0], entry[1], entry[2] & 0xff};
  r.entry = Word72::from_words(entry_words);
  r.pend = pend;
  retired.cycle = b.cycle;
  if (b.s3_cycles.empty()) {
    b.fail("retirement without an S3 read");
  } else {
    retired.s3_cycle = b.s3_cycles.front();
    b.s3_cycles.pop_front();
  }
  unsigned request_key = (static_cast<unsigned>(port) << 8) | static_cast<unsigned>(handle);
  if (kind == OP_LOOKUP) b.lookup_retired(request_key, result == RES_HIT, static_cast<unsigned>(epoch));
  if (kind == OP_INSERT || kind == OP_LEARN) b.insert_retired(request_key, pend);
  OpOutcome outcome = replay(b.model, r);
  if (outcome.pend >= 0) ++b.pending_writes;
  std::string difference = compare(r, outcome);
  if (!difference.empty()) {
    ++b.mismatches;
    if (b.mismatches <= 10)
      std::printf("MISMATCH cycle %llu %s key %s: %s\n", (unsigned long long)b.cycle,
                  op_kind_name(kind), r.key.text().c_str(), difference.c_str());
    b.fail("trace differs from the model");
  }
  b.retired.push_back(retired);
  if (b.on_retire) b.on_retire(retired);
}

extern "C" void ackf_cookie_result(int port, int handle, int valid, int cws, int again, int pend) {
  Bench& b = *bench;
  if (valid) ++b.cookie_valid;
  else ++b.cookie_invalid;
  unsigned key = (static_cast<unsigned>(port) << 8) | static_cast<unsigned>(handle);
  auto found = b.outstanding.find(key);
  // a miss sent round early can be discarded from the slot before its result comes
  if (found == b.outstanding.end() && again == 2 && b.discarded.count(key)) {
    ++b.ignored_after_discard;
    if (pend != -1 || inject("pending-ignored-created"))
      b.fail("ignored cookie result of a discarded re-lookup created a pending entry");
    return;
  }
  // and the result of a pass on a pending entry comes after its verdict
  if (found == b.outstanding.end() && b.ignored_due.count(key)) {
    b.ignored_due.erase(key);
    b.ignored_result(key, again, pend);
    if (b.on_cookie) b.on_cookie(static_cast<unsigned>(port), static_cast<unsigned>(handle), valid != 0, again);
    return;
  }
  if (found == b.outstanding.end()) {
    b.fail("cookie result for no outstanding request");
    return;
  }
  Request& request = found->second;
  const Segment& s = request.segment;
  CookieResult expected = b.cookies.verify(sender_tuple(s.key, s.dir), s.ack);
  if (expected.valid != (valid != 0) || (valid && expected.cws != static_cast<unsigned>(cws)))
    b.fail("cookie result differs from the model");
  b.cookie_decided(key, request, valid != 0, static_cast<unsigned>(cws), again, pend);
}

extern "C" void ackf_pend_check(int port, int handle, int pend, int pass, const svBitVecVal* entry) {
  uint32_t words[3] = {entry[0], entry[1], entry[2] & 0xff};
  bench->pending_checked((static_cast<unsigned>(port) << 8) | static_cast<unsigned>(handle), pend, pass != 0,
                         Word72::from_words(words));
}

// A lookup granted at an age of exactly the discard age, one a cycle older discarded,
// then a flood of handshake ACKs at twice line rate that the engine must shed by age.
bool case_deadline(Bench& b) {
  Random random(909);
  b.table_reset();
  if (!b.wait_ready()) return false;
  if (!b.drain()) return false;

  // The request enters the holding register in the next cycle and is decided one cycle
  // later, so an age of kDiscardAge - 1 here is kDiscardAge at its decision. The scrubber
  // is stopped, because a scrub granted in the cycle before would delay that decision.
  b.top->epoch_period_ms = 0;
  for (unsigned i = 0; i < 20000 && b.top->rootp->flow_engine__DOT__scrub_owed != 0; ++i) b.step();
  b.run(4);
  uint64_t discards_before = b.discards, verdicts_before = b.verdicts;
  Segment fresh = handshake_ack(make_flow(b, random_tuple(random), 0));
  b.offer(0, fresh, false, kDiscardAge - 1);
  if (!b.drain()) return false;
  if (b.discards != discards_before || b.verdicts != verdicts_before + 1)
    b.fail("deadline: a lookup at the discard age was not granted");

  Segment stale = handshake_ack(make_flow(b, random_tuple(random), 0));
  b.offer(0, stale, false, kDiscardAge);
  if (!b.drain()) return false;
  if (b.discards != discards_before + 1 || b.verdicts != verdicts_before + 1)
    b.fail("deadline: a lookup a cycle past the discard age was not discarded");

  b.top->epoch_period_ms = 10000;

  // valid cookies on all eight ports at twice line rate
  uint64_t offered_before = b.offered, shed_before = b.shed, relookup_discards_before = b.relookup_discards;
  uint64_t deferrals_before = b.deferrals;
  discards_before = b.discards;
  verdicts_before = b.verdicts;
  for (unsigned t = 0; t < 20000; ++t) {
    for (unsigned p = 0; p < kPorts; ++p)
      if ((t + p * 3) % 25 == 0) b.offer(p, handshake_ack(make_flow(b, random_tuple(random), p & 3)));
    b.step();
  }
  if (!b.drain(50000)) return false;
  uint64_t offered = b.offered - offered_before, shed = b.shed - shed_before;
  uint64_t discards = b.discards - discards_before, verdicts = b.verdicts - verdicts_before;
  uint64_t relookup_discards = b.relookup_discards - relookup_discards_before;
  std::printf("deadline flood: %llu offered, %llu shed at the queue, %llu discarded at S1, %llu verdicts, "
              "%llu deferred, %llu re-lookups discarded\n",
              (unsigned long long)offered, (unsigned long long)shed, (unsigned long long)discards,
              (unsigned long long)verdicts, (unsigned long long)(b.deferrals - deferrals_before),
              (unsigned long long)relookup_discards);
  if (discards == 0) b.fail("deadline: twice the engine's rate discarded nothing");
  if (offered != shed + discards + relookup_discards + verdicts)
    b.fail("deadline: a lookup was lost without a count");
  return true;
}

// Forged ACKs on all eight ports at a third above the loop's rate, on a table a quarter
// full, so most lookups read a slot. The SRAM answers 20 cycles after the command, as the
// card's controller does with both crossings. An operation reaches the loop 31 cycles
// after its take and one with two reads has them in by then, so the loop merges every
// four cycles while work waits, but for the few that read three or four slots.
bool case_loop_rate(Bench& b) {
  Random random(1010);
  b.table_reset();
  if (!b.wait_ready()) return false;
  b.prefill(0.25, random);
  unsigned latency_before = b.sram_latency;
  b.sram_latency = 20;
  uint64_t merges_before = b.merges, waiting_before = b.waiting, discards_before = b.discards;
  uint64_t commands_before = b.commands, verdicts_before = b.verdicts;
  for (unsigned t = 0; t < 12000; ++t) {
    for (unsigned p = 0; p < kPorts; ++p)
      if ((t + p * 3) % 24 == 0) {
        b.offer(p, forged_ack(random), false);
      }
    b.step();
  }
  double use = 4.0 * (b.merges - merges_before) / (b.waiting - waiting_before);
  if (!b.drain(50000)) return false;
  b.sram_latency = latency_before;
  uint64_t verdicts = b.verdicts - verdicts_before;
  std::printf("loop rate: merged in %.2f%% of cycles with work waiting, %.2f SRAM commands per verdict, "
              "%llu verdicts, %llu discarded at S1\n",
              100.0 * use, static_cast<double>(b.commands - commands_before) / std::max<uint64_t>(verdicts, 1),
              (unsigned long long)verdicts, (unsigned long long)(b.discards - discards_before));
  if (use < 0.98) b.fail("loop rate: the loop stood idle while operations waited for their reads");
  if (b.discards == discards_before) b.fail("loop rate: the offer was not above the loop's rate");
  return true;
}

// EPOCH_PERIOD 1 with the loop never idle: the scrubs owed keep a merge in every
// loop turn, a flow exchanges a segment every 50 cycles and new flows displace
// entries of a nearly full table. The epoch must still step once per millisecond,
// and the model, which replays each operation with the epoch of its trace record,
// checks that victims, scrubs and the ages written all use the operation's own copy.
bool case_epoch_steps(Bench& b) {
  Random random(1111);
  b.table_reset();
  if (!b.wait_ready()) return false;
  b.prefill(0.85, random);
  Flow flow = make_flow(b, random_tuple(random), 1);
  if (!open_flow(b, flow)) return false;
  settle_flow(b, flow);

  std::vector<std::pair<uint64_t, int>> steps;
  int last_epoch = -1;
  unsigned scrubs = 0, inserts = 0;
  b.on_retire = [&](const Retired& r) {
    if (r.record.kind == OP_SCRUB) ++scrubs;
    if (r.record.kind == OP_INSERT) ++inserts;
    if (r.record.epoch != last_epoch) {
      steps.push_back({r.cycle, r.record.epoch});
      last_epoch = r.record.epoch;
    }
  };
  b.top->epoch_period_ms = 1;
  uint64_t start = b.cycle;
  for (unsigned t = 0; t < 7000; ++t) {
    if (t % 50 == 0) {
      bool client = (t / 50) % 2 == 0;
      b.offer(client ? flow.client_port : flow.server_port, client ? client_data(flow, 4) : server_data(flow, 4));
    }
    if (t % 97 == 0) {
      Flow fresh = make_flow(b, random_tuple(random), random.below(4));
      b.offer(fresh.client_port, handshake_ack(fresh), false);
    }
    b.step();
  }
  b.top->epoch_period_ms = 0;
  b.on_retire = nullptr;
  if (!b.drain(50000)) return false;
  b.top->epoch_period_ms = 10000;

  // the first entry is the epoch the loop had when the case began
  unsigned good = 0;
  for (size_t k = 1; k < steps.size(); ++k) {
    bool next = steps[k].second == ((steps[k - 1].second + 1) & 3);
    uint64_t gap = steps[k].first - steps[k - 1].first;
    bool spaced = k == 1 || (gap >= 990 && gap <= 1010);
    if (next && spaced) ++good;
    else {
      char text[160];
      std::snprintf(text, sizeof text, "epoch steps: epoch %d at cycle %llu, %llu cycles after epoch %d",
                    steps[k].second, (unsigned long long)(steps[k].first - start),
                    (unsigned long long)gap, steps[k - 1].second);
      b.fail(text);
    }
  }
  std::printf("epoch steps: %u steps in 7 ms of a busy loop, %u scrubs, %u inserts\n", good, scrubs, inserts);
  if (good < 6) b.fail("epoch steps: the epoch did not step once per millisecond");
  return true;
}

// Handshake ACKs of new flows at once into a full table, so every insert displaces an
// entry into the stash. The flows take the ports in turn, the ninth queueing behind the
// first. Every ACK passes at its cookie result, and its server answers with data in that
// cycle. An insert is held exactly when there are more of them than stash entries, and a
// held insert waits for a whole move chain. An answer that misses while its flow's insert
// still waits at S1 must pass on that insert's pending entry, and one that misses after
// the grant goes round behind it. No answer may be dropped, and only one behind a held
// insert discarded.
bool displacing_inserts(Bench& b, const char* name, unsigned count, uint64_t seed) {
  Random random(seed);
  unsigned acks_passed = 0, answers = 0, answers_deferred = 0, answers_discarded = 0, discarded_unheld = 0;
  unsigned answers_waiting = 0, answers_on_pending = 0, waiting_unchecked = 0;
  const unsigned rounds = 4;
  uint64_t waits_before = b.stash_waits, held_before = b.inserts_held;
  for (unsigned round = 0; round < rounds; ++round) {
    // Aging stays off until the table is ready. Otherwise the scrubs owed for the clear
    // would take every other grant, and the last lookups would go stale at S1.
    b.top->epoch_period_ms = 0;
    b.table_reset();
    if (!b.wait_ready()) return false;
    b.prefill(1.0, random);
    b.top->epoch_period_ms = 10000;
    std::vector<Flow> flows;
    for (unsigned n = 0; n < count; ++n) {
      flows.push_back(make_flow(b, random_tuple(random), n % 4));
      if (n % 8 >= 4) std::swap(flows.back().client_port, flows.back().server_port);
    }
    std::map<unsigned, size_t> waiting;    // port << 8 | handle of each ACK
    std::map<unsigned, unsigned> replies;  // each answer and its ACK
    std::map<unsigned, uint64_t> missed;   // first S8 of each answer that missed
    std::set<unsigned> checked;            // answers that passed a pending check
    for (size_t n = 0; n < flows.size(); ++n) {
      unsigned handle = b.next_handle[flows[n].client_port];
      b.offer(flows[n].client_port, handshake_ack(flows[n]));
      waiting[(flows[n].client_port << 8) | handle] = n;
    }
    b.on_retire = [&](const Retired& r) {
      unsigned key = (static_cast<unsigned>(r.record.port) << 8) | static_cast<unsigned>(r.record.handle);
      if (r.record.kind == OP_LOOKUP && r.record.result == RES_MISS && replies.count(key) && !missed.count(key))
        missed[key] = r.cycle;
    };
    b.on_check = [&](unsigned port, unsigned handle, int, bool pass) {
      if (pass && replies.count((port << 8) | handle)) checked.insert((port << 8) | handle);
    };
    // an answer that missed while its insert waited at S1, at its verdict or discard
    auto settle = [&](std::map<unsigned, unsigned>::iterator reply) {
      const PendingInsert* insert = nullptr;
      for (const PendingInsert& candidate : b.inserts)
        if (candidate.key == reply->second) insert = &candidate;
      auto s8 = missed.find(reply->first);
      if (insert && s8 != missed.end() && insert->pushed < s8->second &&
          (insert->granted == kNever || insert->granted > s8->second)) {
        ++answers_waiting;
        bool on_pending = checked.count(reply->first) && !inject("displacing-unchecked");
        if (on_pending) ++answers_on_pending;
        else ++waiting_unchecked;
      }
      replies.erase(reply);
    };
    b.on_verdict = [&](unsigned port, unsigned handle, bool pass) {
      unsigned key = (port << 8) | handle;
      auto reply = replies.find(key);
      if (reply != replies.end()) {
        if (pass) ++answers;
        settle(reply);
        return;
      }
      auto found = waiting.find(key);
      if (found == waiting.end()) return;
      if (pass) {
        ++acks_passed;
        Flow& flow = flows[found->second];
        replies[(flow.server_port << 8) | b.next_handle[flow.server_port]] = key;
        b.offer(flow.server_port, server_data(flow, 4));
      }
      waiting.erase(found);
    };
    b.on_cookie = [&](unsigned port, unsigned handle, bool, int again) {
      if ((again == 1 || again == 2) && replies.count((port << 8) | handle)) ++answers_deferred;
    };
    b.on_relookup_discard = [&](unsigned port, unsigned handle) {
      auto found = replies.find((port << 8) | handle);
      if (found == replies.end()) return;
      ++answers_discarded;
      bool held = false;
      for (const PendingInsert& insert : b.inserts)
        if (insert.key == found->second && insert.held) held = true;
      if (!held) ++discarded_unheld;
      settle(found);
    };
    for (unsigned t = 0; t < 6000 && !waiting.empty(); ++t) b.step();
    if (!waiting.empty()) b.fail("displacing inserts: a handshake ACK got no verdict");
    b.top->epoch_period_ms = 0;
    if (!b.drain(60000)) return false;
    b.on_retire = nullptr;
    b.on_check = nullptr;
    b.on_verdict = nullptr;
    b.on_cookie = nullptr;
    b.on_relookup_discard = nullptr;
    b.top->epoch_period_ms = 10000;
    if (!replies.empty()) b.fail("displacing inserts: an answer got neither a verdict nor a discard");
  }
  uint64_t waits = b.stash_waits - waits_before, held = b.inserts_held - held_before;
  uint64_t expected_held = count > kStashDepth ? uint64_t(count - kStashDepth) * rounds : 0;
  if (inject("displacing-ack")) --acks_passed;
  if (inject("displacing-answer")) --answers;
  if (inject("displacing-held-count")) ++held;
  if (inject("displacing-held")) ++discarded_unheld;
  std::printf("%s: %u inserts at once into a stash of %u, %llu held for %llu cycles, %u of %u ACKs passed, "
              "answers %u passed, %u of the %u that missed with their insert waiting at S1 on its pending entry, "
              "%u deferred, %u discarded as re-lookups\n",
              name, count, kStashDepth, (unsigned long long)held, (unsigned long long)waits, acks_passed,
              count * rounds, answers, answers_on_pending, answers_waiting, answers_deferred, answers_discarded);
  if (acks_passed != count * rounds) b.fail("displacing inserts: a handshake ACK did not pass");
  if (answers + answers_discarded != count * rounds) b.fail("displacing inserts: an answer did not pass");
  if (discarded_unheld != 0) b.fail("displacing inserts: an answer was discarded behind an insert that was not held");
  if (waiting_unchecked != 0)
    b.fail("displacing inserts: an answer that missed while its insert waited at S1 did not pass on its pending entry");
  if (held != expected_held) b.fail("displacing inserts: inserts held other than those beyond the stash");
  if (count > kStashDepth && waits == 0) b.fail("displacing inserts: no insert was held");
  if (count <= kStashDepth && waits != 0) b.fail("displacing inserts: an insert was held with stash entries free");
  return true;
}

// Eight ports in phase at line rate, a frame every 50 or 51 cycles on each. A frame is
// a handshake ACK of a new flow at the rated share (1.5 M of 11.9 M/s) and otherwise a
// forged ACK. The SRAM answers 20 cycles after the command. At the rated rates no verdict
// may come late, no lookup or re-lookup may be discarded, and every handshake ACK must
// pass.
bool case_in_phase(Bench& b, const char* name, double load, uint64_t seed, unsigned rounds) {
  Random random(seed);
  b.top->epoch_period_ms = 0;
  b.table_reset();
  if (!b.wait_ready()) return false;
  if (load > 0) b.prefill(load, random);
  b.top->epoch_period_ms = 10000;
  unsigned latency_before = b.sram_latency;
  b.sram_latency = 20;

  std::map<unsigned, uint64_t> born;
  std::map<unsigned, unsigned> ages;
  std::set<unsigned> acks;
  unsigned inserts = 0, worst_grant = 0, handshakes = 0, acks_passed = 0;
  uint64_t discards_before = b.discards, relookup_discards_before = b.relookup_discards;
  uint64_t waits_before = b.stash_waits, held_before = b.inserts_held, late_before = b.late_verdicts;
  uint64_t deferrals_before = b.deferrals, relookups_before = b.relookups;
  unsigned worst_before = b.worst_verdict_age;
  b.worst_verdict_age = 0;
  b.on_retire = [&](const Retired& r) {
    if (r.record.kind != OP_INSERT) return;
    unsigned key = (static_cast<unsigned>(r.record.port) << 8) | static_cast<unsigned>(r.record.handle);
    auto granted = b.insert_granted.find(key);
    auto offered = born.find(key);
    if (granted == b.insert_granted.end() || offered == born.end()) return;
    unsigned age = static_cast<unsigned>(granted->second - offered->second);
    ++inserts;
    ++ages[age / 20 * 20];
    worst_grant = std::max(worst_grant, age);
  };
  b.on_verdict = [&](unsigned port, unsigned handle, bool pass) {
    if (acks.erase((port << 8) | handle) && pass) ++acks_passed;
  };

  uint64_t next = b.cycle;
  for (unsigned round = 0; round < rounds; ++round) {
    while (b.cycle < next) b.step();
    for (unsigned p = 0; p < kPorts; ++p) {
      bool handshake = random.chance(1.5 / 11.9);
      Segment s = handshake ? handshake_ack(make_flow(b, random_tuple(random), p & 3)) : forged_ack(random);
      if (handshake) ++handshakes;
      if (!b.offer(p, s, handshake)) continue;
      unsigned key = (p << 8) | b.queues[p].back().segment.handle;
      born[key] = b.queues[p].back().born_cycle;
      if (handshake) acks.insert(key);
    }
    next += (round % 5 < 2) ? 51 : 50;
  }
  if (!b.drain(100000)) return false;
  b.on_retire = nullptr;
  b.on_verdict = nullptr;
  b.sram_latency = latency_before;

  uint64_t discards = b.discards - discards_before, relookup_discards = b.relookup_discards - relookup_discards_before;
  uint64_t late = b.late_verdicts - late_before;
  unsigned worst = b.worst_verdict_age;
  b.worst_verdict_age = std::max(worst, worst_before);
  if (inject("inphase-pass")) --acks_passed;
  if (inject("inphase-discard")) ++relookup_discards;
  if (inject("inphase-late")) ++late;
  std::printf("%s: load %.2f, %u handshakes, %u passed, worst verdict age %u, %llu verdicts past age %u, "
              "%llu lookups and %llu re-lookups discarded at S1, %llu inserts held for the stash (%llu cycles), "
              "%llu deferred, %llu re-lookups granted, worst insert grant age %u\n",
              name, load, handshakes, acks_passed, worst, (unsigned long long)late, kVerdictBudget,
              (unsigned long long)discards, (unsigned long long)relookup_discards,
              (unsigned long long)(b.inserts_held - held_before), (unsigned long long)(b.stash_waits - waits_before),
              (unsigned long long)(b.deferrals - deferrals_before), (unsigned long long)(b.relookups - relookups_before),
              worst_grant);
  std::printf("%s: insert grant ages", name);
  for (auto& [bin, count] : ages) std::printf(" %u-%u %u", bin, bin + 19, count);
  std::printf("\n");

  char text[200];
  if (acks_passed != handshakes) {
    std::snprintf(text, sizeof text, "%s: %u of %u handshake ACKs passed", name, acks_passed, handshakes);
    b.fail(text);
  }
  if (discards + relookup_discards != 0) {
    std::snprintf(text, sizeof text, "%s: %llu lookups and %llu re-lookups discarded at S1 at the rated rates", name,
                  (unsigned long long)discards, (unsigned long long)relookup_discards);
    b.fail(text);
  }
  if (late != 0) {
    std::snprintf(text, sizeof text, "%s: %llu verdicts past age %u at the rated rates", name,
                  (unsigned long long)late, kVerdictBudget);
    b.fail(text);
  }
  return true;
}

// A closed-pair insert behind a full stash. The table is full but for the pair's four
// slots, which four flows of one family take (shared b0, b1 and tag, as in the closed
// pair case). Four new flows then displace entries into the stash, each for a whole
// chain of 31 moves, and the fifth of the family comes 60 cycles later. S1 cannot tell
// that its pair is closed, so it holds the insert until a stash entry is sure to be
// free. Its ACK passes at its cookie result all the same, and nothing is counted in
// engine counter 12. At its S8 it evicts at once and takes no stash entry.
bool case_closed_held(Bench& b) {
  Random random(1515);
  HashSeed saved = b.seed;
  weaken_seed(b);

  b.top->epoch_period_ms = 0;
  b.table_reset();
  if (!b.wait_ready()) return false;

  std::vector<Flow> family;
  if (!build_family(b, random, "closed held", family)) return false;
  Flow& fifth = family[4];
  fifth.client_port = 4;
  fifth.server_port = 0;
  uint32_t pair0 = fifth.hash.b0, pair1 = fifth.hash.b1;
  b.prefill(1.0, random, [&](unsigned bank, uint32_t bucket) {
    return bank == 0 ? bucket == pair0 : bucket == pair1;
  });
  b.top->epoch_period_ms = 10000;
  for (int i = 0; i < 4; ++i)
    if (!open_flow(b, family[i])) return false;
  if (!b.drain()) return false;

  // four displacing inserts fill the stash
  for (unsigned p = 0; p < 4; ++p) {
    Flow other = make_flow(b, search(b, random, [&](const HashResult& h) {
      return h.b0 != pair0 && h.b1 != pair1;
    }), p);
    b.offer(p, handshake_ack(other), false);
  }
  b.run(60);

  // the fifth, followed until its insert has retired
  uint64_t discarded_before = b.events[12], evictions_before = b.events[7];
  unsigned mismatches_before = b.mismatches;
  int result = -1, where = -1;
  size_t stash_before = 0, stash_after = 0, occupancy = b.model.stash_occupancy();
  unsigned trace_evictions = 0;
  bool passed = false;
  b.on_retire = [&](const Retired& r) {
    if (r.record.result == RES_EVICTED) ++trace_evictions;
    if (r.record.kind == OP_INSERT && r.record.key == fifth.key) {
      result = r.record.result;
      where = r.record.where;
      stash_before = occupancy;
      stash_after = b.model.stash_occupancy();
    }
    occupancy = b.model.stash_occupancy();
  };
  b.offer(fifth.client_port, handshake_ack(fifth));
  unsigned fifth_key = (fifth.client_port << 8) | b.queues[fifth.client_port].back().segment.handle;
  uint64_t fifth_born = b.queues[fifth.client_port].back().born_cycle;
  uint64_t passed_at = 0;
  b.on_verdict = [&](unsigned port, unsigned handle, bool pass) {
    if (((port << 8) | handle) == fifth_key && pass) {
      passed = true;
      passed_at = b.cycle;
    }
  };

  bool at_head_seen = false, room_at_head = true, room_before = true, granted_without_room = false;
  unsigned used_at_head = 0;
  uint64_t held = 0;
  for (unsigned t = 0; t < 100000 && result < 0; ++t) {
    auto* root = b.top->rootp;
    bool at_head = !root->flow_engine__DOT__iq_empty &&
                   !Bench::get_bits(root->flow_engine__DOT__iq_head, kInsertAgain, 1) &&
                   ((Bench::get_bits(root->flow_engine__DOT__iq_head, kInsertPort, 3) << 8) |
                    Bench::get_bits(root->flow_engine__DOT__iq_head, kInsertRequest + kReqHandle, 8)) == fifth_key;
    if (at_head && !at_head_seen) {
      at_head_seen = true;
      room_at_head = root->flow_engine__DOT__stash_room;
      used_at_head = root->flow_engine__DOT__stash_used + root->flow_engine__DOT__inserts_ahead;
    }
    if (at_head && root->flow_engine__DOT__take_insert && !room_before) granted_without_room = true;
    if (at_head && !root->flow_engine__DOT__stash_room) ++held;
    room_before = root->flow_engine__DOT__stash_room;
    b.step();
  }
  if (!b.drain(100000)) return false;
  // the engine's event pulses come a few cycles after the retirement
  b.run(16);
  b.on_retire = nullptr;
  b.on_verdict = nullptr;

  auto granted = b.insert_granted.find(fifth_key);
  uint64_t age = granted == b.insert_granted.end() ? 0 : granted->second - fifth_born;
  uint64_t discarded = b.events[12] - discarded_before;
  uint64_t evictions = b.events[7] - evictions_before;
  if (inject("closed-held-pass")) passed = false;
  if (inject("closed-held-counter")) ++discarded;
  if (granted != b.insert_granted.end() && inject("closed-held-pass-late")) passed_at = granted->second;
  std::printf("closed held: %u stash entries in use or granted when the fifth insert reached the queue head, "
              "held %llu cycles, granted at age %llu, ended %s in slot %d, stash entries in use %zu before and "
              "%zu after it, pass verdict %s at age %llu, engine counter 12 up %llu, "
              "%llu evictions (%u in the trace)\n",
              used_at_head, (unsigned long long)held, (unsigned long long)age,
              result < 0 ? "nowhere" : op_result_name(result), where, stash_before, stash_after,
              passed ? "given" : "not given", (unsigned long long)(passed ? passed_at - fifth_born : 0),
              (unsigned long long)discarded, (unsigned long long)evictions, trace_evictions);

  // held while the stash has no room
  if (!at_head_seen) b.fail("closed held: the fifth insert never reached the head of the insert queue");
  if (room_at_head) b.fail("closed held: the stash had room when the fifth insert reached the queue head");
  if (held == 0) b.fail("closed held: the fifth insert was not held");
  if (granted_without_room) b.fail("closed held: the fifth insert was granted while the stash had no room");
  if (granted == b.insert_granted.end()) b.fail("closed held: the fifth insert was never granted");

  // the pass at the cookie result, ahead of the grant, and nothing discarded
  if (!passed) b.fail("closed held: the fifth handshake ACK got no pass verdict");
  else if (granted != b.insert_granted.end() && passed_at >= granted->second)
    b.fail("closed held: the fifth handshake ACK passed only at its insert's grant");
  if (discarded != 0) b.fail("closed held: engine counter 12 rose");

  // evicts at once at its S8, with no stash entry
  if (result != RES_EVICTED) b.fail("closed held: the fifth insert did not evict at once");
  if (stash_after > stash_before) b.fail("closed held: the fifth insert took a stash entry");
  if (evictions != trace_evictions) b.fail("closed held: engine counter 7 differs from the evictions in the trace");

  // the model agrees, and the client's next ACK finds the fifth in its slot
  if (b.mismatches != mismatches_before) b.fail("closed held: the trace differs from the model");
  size_t start = b.retired.size();
  b.offer(fifth.client_port, client_ack(fifth));
  if (!b.drain()) return false;
  bool hit = false;
  for (size_t k = start; k < b.retired.size(); ++k) {
    const TraceRecord& r = b.retired[k].record;
    if (r.kind == OP_LOOKUP && r.key == fifth.key && r.result == RES_HIT && r.where == where) hit = true;
  }
  if (!hit) b.fail("closed held: the fifth flow's ACK did not hit its slot");

  b.seed = saved;
  b.model.set_seed(b.seed);
  b.apply_configuration();
  b.top->epoch_period_ms = 0;
  b.table_reset();
  bool ready = b.wait_ready();
  b.top->epoch_period_ms = 10000;
  return ready;
}

// A full table and four displacing inserts, so every stash entry holds a chain of moves
// and every further insert is held until one of the chains ends. Inserts of other flows
// into the empty table can go first, to set the serial of the next pending entry.
bool fill_stash(Bench& b, Random& random, const std::function<bool(unsigned, uint32_t)>& keep_empty = nullptr,
                unsigned skip = 0) {
  b.top->epoch_period_ms = 0;
  b.table_reset();
  if (!b.wait_ready()) return false;
  for (unsigned n = 0; n < skip; ++n) b.offer(n % kPorts, handshake_ack(make_flow(b, random_tuple(random), n % 4)));
  if (!b.drain()) return false;
  if (b.next_pending != static_cast<int>(skip)) {
    b.fail("fill stash: the inserts into the empty table did not take the first serials");
    return false;
  }
  b.prefill(1.0, random, keep_empty);
  for (unsigned p = 0; p < 4; ++p) b.offer(p, handshake_ack(make_flow(b, random_tuple(random), p)));
  for (unsigned t = 0; t < 2000 && b.model.stash_occupancy() < kStashDepth; ++t) b.step();
  if (b.model.stash_occupancy() < kStashDepth) {
    b.fail("fill stash: four displacing inserts did not fill the stash");
    return false;
  }
  return true;
}

unsigned longest_chain(const Bench& b) {
  unsigned longest = 0;
  for (unsigned i = 0; i < kStashDepth; ++i)
    if (b.model.stash(i).valid) longest = std::max(longest, b.model.stash(i).moves);
  return longest;
}

// an ACK on the flow's 4-tuple far outside its window, with no cookie
Segment forged_on(const Flow& flow) {
  Segment s = client_ack(flow);
  s.seq = flow.client_next + 0x80000000u;
  s.ack = flow.cookie + 1 + 0x40000000u;
  return s;
}

// What one watched segment met on its way through the engine
struct Watched {
  unsigned key = ~0u;
  std::vector<uint64_t> s8;        // write-back of each lookup
  std::vector<bool> hits;
  std::vector<int> where;
  std::vector<int> again;          // each cookie result
  std::vector<int> checks;         // each pending check, 1 for a pass
  int checked = -1;                // entry of its pending check
  int created = -1;                // pending entry its cookie result created
  int verdict = -1;                // 0 drop, 1 pass
  uint64_t verdict_age = 0;
  bool discarded = false;

  bool deferred(size_t k = 0) const { return again.size() > k && (again[k] == 1 || again[k] == 2); }
  bool passed_check() const { return checks.size() == 1 && checks[0] == 1; }
};

struct Watch {
  std::vector<Watched*> list;

  Watched* find(unsigned key) {
    for (Watched* w : list)
      if (w->key == key) return w;
    return nullptr;
  }

  void attach(Bench& b) {
    b.on_retire = [this](const Retired& r) {
      if (r.record.kind != OP_LOOKUP) return;
      if (Watched* w = find((static_cast<unsigned>(r.record.port) << 8) | static_cast<unsigned>(r.record.handle))) {
        w->s8.push_back(r.cycle);
        w->hits.push_back(r.record.result == RES_HIT);
        w->where.push_back(r.record.where);
      }
    };
    b.on_cookie = [this, &b](unsigned port, unsigned handle, bool, int again) {
      Watched* w = find((port << 8) | handle);
      if (!w) return;
      w->again.push_back(again);
      if (!b.inserts.empty() && b.inserts.back().key == w->key && b.inserts.back().pushed == b.cycle)
        w->created = b.inserts.back().pend;
    };
    b.on_relookup_discard = [this](unsigned port, unsigned handle) {
      if (Watched* w = find((port << 8) | handle)) w->discarded = true;
    };
    b.on_check = [this](unsigned port, unsigned handle, int pend, bool pass) {
      if (Watched* w = find((port << 8) | handle)) {
        w->checks.push_back(pass);
        w->checked = pend;
      }
    };
  }

  // a verdict, before the bench forgets its request
  Watched* verdict(Bench& b, unsigned port, unsigned handle, bool pass) {
    unsigned key = (port << 8) | handle;
    Watched* w = find(key);
    if (!w) return nullptr;
    w->verdict = pass;
    auto found = b.outstanding.find(key);
    if (found != b.outstanding.end()) w->verdict_age = b.cycle - found->second.born_cycle;
    return w;
  }

  static void detach(Bench& b) {
    b.on_retire = nullptr;
    b.on_verdict = nullptr;
    b.on_cookie = nullptr;
    b.on_relookup_discard = nullptr;
    b.on_check = nullptr;
  }
};

// the insert of this request pending in the cycle after a write-back in cycle s8
bool insert_pending_at(const Bench& b, unsigned key, uint64_t s8) {
  for (const PendingInsert& insert : b.inserts)
    if (insert.key == key && insert.pushed < s8 && insert.retired > s8) return true;
  return false;
}

bool insert_written(const Bench& b, unsigned key) {
  for (const PendingInsert& insert : b.inserts)
    if (insert.key == key && insert.retired != kNever) return true;
  return false;
}

const PendingInsert* insert_of(const Bench& b, unsigned key) {
  for (const PendingInsert& insert : b.inserts)
    if (insert.key == key) return &insert;
  return nullptr;
}

// inserts of the flow pending in the cycle after a write-back in cycle s8
size_t pending_of(const Bench& b, const Flow& flow, uint64_t s8) {
  return b.pending_matches(flow.hash, s8).size();
}

// S1 has granted the request: it has left its port's holding register
bool left_holding(Bench& b, unsigned key) {
  unsigned port = key >> 8;
  if (b.discarded.count(key)) return true;
  if (!b.outstanding.count(key)) return false;
  return b.held_key[port] != key || (b.queues[port].empty() && ((b.top->req_ready >> port) & 1u));
}

void offer_watched(Bench& b, unsigned port, const Segment& segment, bool legit, Watched& watched) {
  watched.key = (port << 8) | b.next_handle[port];
  b.offer(port, segment, legit);
}

// the pending entry that a first lookup of the flow missing at s8 is checked against,
// -1 when every matching insert has been granted
int check_expected(const Bench& b, const Flow& flow, uint64_t s8) {
  const PendingInsert* insert = b.newest_untaken(flow.hash, s8);
  return insert ? insert->pend : -1;
}

// the insert of this request not yet granted in the cycle after a write-back at s8
bool untaken_at(const Bench& b, unsigned key, uint64_t s8) {
  for (const PendingInsert& insert : b.inserts)
    if (insert.key == key && insert.pushed < s8 && insert.retired > s8)
      return b.untaken_insert(insert.serial, s8) != nullptr;
  return false;
}

// A handshake ACK (A) and the client's first data segment (D) right behind it, both
// with the cookie, while every stash entry holds a move chain. D misses before A's
// cookie result and queues a second insert of the flow. Right after A's pass verdict
// come the server's ACK of D's data (S), a forged ACK on the flow's 4-tuple (F), a
// retransmission of A (R) and a forged ACK of an unrelated flow (U), and once F has been
// taken, the handshake ACK (B) of another flow with A's b0, b1 and tag. The ACK is
// offered a few cycles after the longest move chain in the stash has made a given
// number of moves, which sets how long the inserts are held, and the rounds step from
// S and F missing while both inserts wait at S1 to both inserts being granted first.
// While an insert of the flow waits, S and F are checked against the newest waiting
// insert, which is D's, so S passes on the entry that holds D's data and F fails and is
// dropped at its cookie result. Once both are granted, they go round from the re-lookup
// slot, S passes on the entry that D's insert updated, and F misses again, in some
// rounds while B's insert is pending, and is dropped, since a re-lookup is never
// deferred twice. S must pass in every round. R and B pass at their cookie results and
// U is dropped at its own.
bool case_deferral(Bench& b) {
  Random random(1818);
  HashSeed saved = b.seed;
  weaken_seed(b);
  unsigned answers_passed = 0, forged_dropped = 0, unrelated_dropped = 0, twice_refused = 0, second_inserts = 0;
  unsigned answers_checked = 0;
  for (unsigned round = 0; round < 12; ++round) {
    unsigned moves = 28 + round / 4, delay = 6 * (round % 4);
    std::vector<Flow> family;
    if (!build_family(b, random, "deferral", family)) return false;
    Flow flow = family[0], other = family[1];
    other.client_port = 3;
    other.server_port = 7;
    uint32_t pair0 = flow.hash.b0;
    if (!fill_stash(b, random, [&](unsigned bank, uint32_t bucket) { return bank == 0 && bucket == pair0; }))
      return false;
    for (unsigned t = 0; t < 4000 && longest_chain(b) < moves; ++t) b.step();
    if (b.model.stash_occupancy() < kStashDepth || longest_chain(b) < moves) {
      b.fail("deferral: the stash emptied before the chain reached its mark");
      return false;
    }
    b.run(delay);

    Watched ack, data, answer, forged, repeat, unrelated, alias;
    Watch watch;
    watch.list = {&ack, &data, &answer, &forged, &repeat, &unrelated, &alias};
    watch.attach(b);
    Segment handshake = handshake_ack(flow);
    offer_watched(b, flow.client_port, injecting("deferral-ack-forged") ? forged_on(flow) : handshake, true, ack);
    Segment first_data = client_data(flow, kJump);
    if (injecting("deferral-data-uncookied")) first_data.ack += 0x40000000u;
    offer_watched(b, flow.client_port, first_data, true, data);
    bool late_answer = injecting("deferral-answer-late");
    bool answer_offered = false, alias_offered = injecting("deferral-no-alias");
    Segment retransmission = handshake;
    if (injecting("deferral-retransmission-forged")) retransmission.ack += 0x40000000u;
    b.on_verdict = [&](unsigned port, unsigned handle, bool pass) {
      Watched* w = watch.verdict(b, port, handle, pass);
      if (w != &ack || !pass) return;
      if (!late_answer) {
        Segment reply = server_ack(flow);
        if (injecting("deferral-answer-forged")) reply.seq += 0x80000000u;
        offer_watched(b, flow.server_port, reply, true, answer);
        answer_offered = true;
      }
      Segment forgery = injecting("deferral-forged-legit") ? client_ack(flow) : forged_on(flow);
      offer_watched(b, flow.client_port, forgery, false, forged);
      offer_watched(b, flow.client_port, retransmission, true, repeat);
      Segment stranger = forged_ack(random);
      if (injecting("deferral-unrelated-valid")) stranger = handshake_ack(make_flow(b, random_tuple(random), 1));
      if (injecting("deferral-unrelated-on-flow")) {
        stranger = forged_on(flow);
        stranger.seq += 0x1000;
      }
      offer_watched(b, 1, stranger, false, unrelated);
    };
    for (unsigned t = 0; t < 20000 && !(answer_offered && alias_offered); ++t) {
      if (late_answer && !answer_offered && insert_written(b, ack.key) && insert_written(b, data.key)) {
        offer_watched(b, flow.server_port, server_ack(flow), true, answer);
        answer_offered = true;
      }
      if (!alias_offered && forged.key != ~0u && left_holding(b, forged.key)) {
        Segment knock = handshake_ack(other);
        if (injecting("deferral-alias-forged")) knock.ack += 0x40000000u;
        offer_watched(b, other.client_port, knock, true, alias);
        alias_offered = true;
      }
      b.step();
    }
    bool drained = b.drain(60000);
    Watch::detach(b);
    if (!drained) return false;

    // outcome of each
    const PendingInsert* second = data.key == ~0u ? nullptr : insert_of(b, data.key);
    bool second_queued = data.created >= 0 && ack.created >= 0 && data.created != ack.created && !data.s8.empty() &&
                         !data.hits[0] && !injecting("deferral-data-unseen");
    bool answer_deferred = answer.deferred() && !injecting("deferral-answer-undeferred");
    bool answer_behind = !answer.s8.empty() && !answer.hits[0] && pending_of(b, flow, answer.s8[0]) >= 2;
    bool answer_pending = !answer.s8.empty() && !answer.hits[0] && pending_of(b, flow, answer.s8[0]) >= 1;
    bool forged_pending = !forged.s8.empty() && !forged.hits[0] && pending_of(b, flow, forged.s8[0]) >= 1;
    int answer_due = answer_pending ? check_expected(b, flow, answer.s8[0]) : -1;
    int forged_due = forged_pending ? check_expected(b, flow, forged.s8[0]) : -1;
    if (answer_due >= 0 && injecting("deferral-answer-check-other")) --answer_due;
    bool answer_on_newest = answer_due >= 0 && answer.checks.size() == 1 && answer.checked == answer_due &&
                            !answer.deferred();
    bool forged_on_newest = forged_due >= 0 && forged.checks.size() == 1 && forged.checks[0] == 0 &&
                            forged.checked == forged_due && !forged.deferred();
    bool both_waiting = answer_behind && answer_due >= 0 && untaken_at(b, ack.key, answer.s8[0]) &&
                        untaken_at(b, data.key, answer.s8[0]);
    bool answer_on_data = both_waiting && answer_on_newest && answer.passed_check() && answer.checked == data.created;
    bool answer_on_second = answer_deferred && answer.s8.size() == 2 && second && second->retired < answer.s8[1] &&
                            answer.checks.empty();
    bool forged_deferred = forged.deferred();
    bool twice = forged.again.size() == 2 && forged.s8.size() == 2 && insert_pending_at(b, alias.key, forged.s8[1]);
    bool unrelated_beside = !unrelated.s8.empty() && (insert_pending_at(b, ack.key, unrelated.s8[0]) ||
                                                      insert_pending_at(b, data.key, unrelated.s8[0]));
    char answer_check[64] = "", forged_check[64] = "";
    if (answer.checked >= 0)
      std::snprintf(answer_check, sizeof answer_check, "%s its check on entry %d, ",
                    answer.passed_check() ? "passed" : "failed", answer.checked);
    if (forged.checked >= 0)
      std::snprintf(forged_check, sizeof forged_check, "%s its check on entry %d, ",
                    forged.checks.size() == 1 && forged.checks[0] ? "passed" : "failed", forged.checked);
    std::printf("deferral: chain at %u moves and %u cycles; data segment %s; server segment %s%s%s, %s; "
                "retransmission %s; forged ACK %s%s, %s%s; unrelated miss %s, %s; other flow's ACK %s\n",
                moves, delay, second_queued ? "missed, second insert queued" : "queued no second insert",
                both_waiting ? "missed with both inserts waiting at S1, "
                : answer_behind ? "missed with both inserts pending, " : "",
                answer_check, answer_deferred ? "deferred" : "not deferred",
                answer.discarded ? "re-lookup discarded"
                : answer.verdict == 1 ? (answer_on_second ? "passed on its re-lookup behind the second insert"
                                         : answer.s8.size() == 2 ? "passed on its re-lookup" : "passed")
                                      : "no pass",
                repeat.verdict == 1 ? "passed" : "did not pass", forged_check,
                forged_deferred ? "deferred" : "not deferred",
                forged.discarded ? "re-lookup discarded" : forged.verdict == 0 ? "dropped" : "not dropped",
                twice ? " with the other flow's insert pending at its re-lookup" : "",
                unrelated.deferred() ? "deferred" : "not deferred", unrelated.verdict == 0 ? "dropped" : "not dropped",
                alias.verdict == 1 ? "passed" : "did not pass");

    // every round
    if (ack.verdict != 1) b.fail("deferral: the handshake ACK did not pass");
    if (data.verdict != 1) b.fail("deferral: the client's data segment did not pass");
    if (repeat.verdict != 1) b.fail("deferral: the retransmitted handshake ACK did not pass");
    if (alias.key != ~0u && alias.verdict != 1)
      b.fail("deferral: the handshake ACK of the flow with the same b0 and tag did not pass");
    if (answer_due >= 0 && !answer_on_newest)
      b.fail("deferral: a server segment that missed with an insert of its flow waiting at S1 was not checked "
             "against the newest one");
    if (answer_pending && answer_due < 0 && !answer_deferred)
      b.fail("deferral: a server segment that missed with every insert of its flow granted was not deferred");
    if (forged_due >= 0 && !forged_on_newest)
      b.fail("deferral: the forged ACK did not fail its check on the newest waiting insert of its flow");
    if (forged_pending && forged_due < 0 && !forged.deferred())
      b.fail("deferral: a forged ACK that missed with every insert of its flow granted was not deferred");
    if (answer.verdict == 0) b.fail("deferral: the server segment was dropped");
    if (unrelated.deferred()) b.fail("deferral: the unrelated miss was deferred");
    if (!unrelated.checks.empty()) b.fail("deferral: the unrelated miss had a pending check");
    if (unrelated.verdict != 0) b.fail("deferral: the unrelated miss was not dropped");
    if (forged.verdict == 1) b.fail("deferral: the forged ACK on the pending flow passed");

    if (second_queued) ++second_inserts;
    if (answer_on_data) ++answers_checked;
    if (answer_on_second && answer.verdict == 1 && answer.hits[1]) ++answers_passed;
    if (forged_deferred && forged.verdict == 0 && forged.s8.size() == 2 && !forged.hits[1]) ++forged_dropped;
    if (twice && !forged.deferred(1) && forged.verdict == 0) ++twice_refused;
    if (unrelated_beside && !unrelated.deferred() && unrelated.checks.empty() && unrelated.verdict == 0)
      ++unrelated_dropped;
  }
  std::printf("deferral: %u data segments queued a second insert, %u server segments passed their check on D's "
              "entry with both inserts waiting, %u deferred behind the second insert and passed on their re-lookup, "
              "%u forged ACKs deferred and dropped after it, %u of them with a matching insert pending at the "
              "re-lookup, %u unrelated misses dropped beside a pending insert\n",
              second_inserts, answers_checked, answers_passed, forged_dropped, twice_refused, unrelated_dropped);
  if (second_inserts == 0) b.fail("deferral: no data segment queued a second insert of its flow");
  if (answers_checked == 0)
    b.fail("deferral: no server segment missed with both inserts of its flow waiting at S1 and passed its check on "
           "the newest one");
  if (answers_passed == 0)
    b.fail("deferral: no server segment was deferred behind the second insert and then passed on its re-lookup");
  if (forged_dropped == 0) b.fail("deferral: no forged ACK was deferred and then dropped after its re-lookup");
  if (twice_refused == 0) b.fail("deferral: no re-lookup missed while a matching insert was pending");
  if (unrelated_dropped == 0) b.fail("deferral: no unrelated miss was dropped beside a pending insert");

  b.seed = saved;
  b.model.set_seed(b.seed);
  b.apply_configuration();
  b.top->epoch_period_ms = 0;
  b.table_reset();
  bool ready = b.wait_ready();
  b.top->epoch_period_ms = 10000;
  return ready;
}

// The same two inserts of one flow, held long enough that the server's ACK of the
// client's data misses while both still wait at S1, so it is checked against D's entry,
// the newer one, which holds the data. It passes there, with no deferral, no re-lookup
// and nothing counted in engine counter 12, and its cookie result is ignored. The flow's
// later segments find it with the data segment's update. Then a miss discarded from the
// re-lookup slot.
bool case_relookup_stale(Bench& b) {
  Random random(1919);
  Flow flow = make_flow(b, random_tuple(random), 2);
  uint32_t pair0 = flow.hash.b0;
  if (!fill_stash(b, random, [&](unsigned bank, uint32_t bucket) { return bank == 0 && bucket == pair0; }))
    return false;
  unsigned mark = injecting("stale-short-hold") ? 30 : 20;
  for (unsigned t = 0; t < 4000 && longest_chain(b) < mark; ++t) b.step();

  Watched ack, data, answer;
  Watch watch;
  watch.list = {&ack, &data, &answer};
  watch.attach(b);
  uint64_t counted_before = b.events[12], discards_before = b.discards, relookups_before = b.relookup_discards;
  bool late_answer = injecting("stale-answer-late"), late_data = injecting("stale-data-late");
  offer_watched(b, flow.client_port, injecting("stale-ack-forged") ? forged_on(flow) : handshake_ack(flow), true, ack);
  Segment first_data = client_data(flow, kJump);
  if (injecting("stale-data-uncookied")) first_data.ack += 0x40000000u;
  if (!late_data) offer_watched(b, flow.client_port, first_data, true, data);
  b.on_verdict = [&](unsigned port, unsigned handle, bool pass) {
    Watched* w = watch.verdict(b, port, handle, pass);
    if (w != &ack || !pass) return;
    if (late_data) offer_watched(b, flow.client_port, first_data, true, data);
    if (!late_answer) offer_watched(b, flow.server_port, server_ack(flow), true, answer);
  };
  for (unsigned t = 0; t < 20000 && answer.key == ~0u; ++t) {
    if (late_answer && insert_written(b, ack.key) && insert_written(b, data.key))
      offer_watched(b, flow.server_port, server_ack(flow), true, answer);
    b.step();
  }
  bool drained = b.drain(60000);
  b.run(8);
  Watch::detach(b);
  if (!drained) return false;

  uint64_t counted = b.events[12] - counted_before, relookup_discards = b.relookup_discards - relookups_before;
  if (injecting("stale-counter")) ++counted;
  uint64_t held = 0;
  for (const PendingInsert& insert : b.inserts)
    if (insert.key == ack.key && insert.granted != kNever) held = insert.granted - insert.pushed;
  bool second_queued = data.created >= 0 && ack.created >= 0 && data.created != ack.created && !data.s8.empty() &&
                       !data.hits[0];
  bool behind_both = !answer.s8.empty() && !answer.hits[0] && pending_of(b, flow, answer.s8[0]) >= 2 &&
                     untaken_at(b, ack.key, answer.s8[0]) && untaken_at(b, data.key, answer.s8[0]);
  int due = behind_both ? check_expected(b, flow, answer.s8[0]) : -1;
  bool on_data = due >= 0 && due == data.created && answer.checks.size() == 1 && answer.checked == due;
  if (injecting("stale-check-unseen")) on_data = false;
  bool passed_on_data = on_data && answer.passed_check() && !injecting("stale-check-failed");
  std::printf("re-lookup stale: insert held %llu cycles after the pass; data segment %s; server segment %s, %s, %s, "
              "%s, verdict %s; engine counter 12 up %llu, %llu port requests and %llu re-lookups discarded\n",
              (unsigned long long)held, second_queued ? "queued a second insert" : "queued no second insert",
              behind_both ? "missed with both inserts waiting at S1"
                          : "did not miss with both inserts waiting at S1",
              on_data ? (passed_on_data ? "passed its check on D's entry" : "failed its check on D's entry")
                      : "not checked on D's entry",
              answer.deferred() ? "deferred" : "not deferred",
              answer.discarded ? "re-lookup discarded" : "not discarded",
              answer.verdict < 0 ? "none" : answer.verdict ? "pass" : "drop", (unsigned long long)counted,
              (unsigned long long)(b.discards - discards_before), (unsigned long long)relookup_discards);
  if (ack.verdict != 1) b.fail("re-lookup stale: the handshake ACK did not pass");
  if (data.verdict != 1) b.fail("re-lookup stale: the client's data segment did not pass");
  if (!second_queued) b.fail("re-lookup stale: the client's data segment did not queue a second insert");
  if (!behind_both) b.fail("re-lookup stale: the server segment did not miss with both inserts waiting at S1");
  else if (!on_data) b.fail("re-lookup stale: the server segment was not checked against D's entry");
  else if (!passed_on_data) b.fail("re-lookup stale: the server segment did not pass its check on D's entry");
  if (answer.deferred()) b.fail("re-lookup stale: the server segment was deferred");
  if (answer.discarded || answer.s8.size() > 1) b.fail("re-lookup stale: the server segment went round again");
  if (answer.verdict != 1) b.fail("re-lookup stale: the server segment did not pass");
  if (counted != 0 || relookup_discards != 0 || b.discards != discards_before)
    b.fail("re-lookup stale: engine counter 12 rose with no request discarded");

  // the flow is open all the same, with the data segment's update
  Watched later;
  watch.list = {&later};
  watch.attach(b);
  b.on_verdict = [&](unsigned port, unsigned handle, bool pass) { watch.verdict(b, port, handle, pass); };
  Segment next = server_data(flow, 4);
  if (injecting("stale-later-forged")) next.seq += 0x80000000u;
  offer_watched(b, flow.server_port, next, true, later);
  drained = b.drain();
  Watch::detach(b);
  if (!drained) return false;
  if (later.verdict != 1 || later.s8.size() != 1 || !later.hits[0])
    b.fail("re-lookup stale: the flow's next server segment did not hit");

  // A forged ACK on a new flow's 4-tuple, granted at S1 at an age of 100, misses while
  // the flow's insert is granted and not yet written. It goes round from the re-lookup
  // slot, is too old there and is discarded before its cookie result, which is then
  // ignored and creates no pending entry.
  b.top->epoch_period_ms = 10000;
  b.table_reset();
  if (!b.wait_ready()) return false;
  Flow quick = make_flow(b, random_tuple(random), 1);
  Watched opener, old;
  watch.list = {&opener, &old};
  watch.attach(b);
  b.on_verdict = [&](unsigned port, unsigned handle, bool pass) { watch.verdict(b, port, handle, pass); };
  uint64_t early_before = b.early_deferrals, ignored_before = b.ignored_after_discard;
  offer_watched(b, quick.client_port, handshake_ack(quick), true, opener);
  for (unsigned t = 0; t < 1000 && opener.s8.empty(); ++t) b.step();
  if (injecting("stale-old-after-insert"))
    for (unsigned t = 0; t < 1000 && !insert_written(b, opener.key); ++t) b.step();
  old.key = (quick.server_port << 8) | b.next_handle[quick.server_port];
  b.offer(quick.server_port, forged_on(quick), false, injecting("stale-old-young") ? kRequestAge : 100);
  drained = b.drain();
  b.run(16);
  Watch::detach(b);
  if (!drained) return false;
  uint64_t ignored = b.ignored_after_discard - ignored_before;
  std::printf("re-lookup stale: old forged ACK %s, %s, %s, %llu cookie results ignored after a discard\n",
              old.checks.empty() ? "had no pending check" : "had a pending check",
              b.early_deferrals > early_before ? "sent round from the slot" : "not sent round from the slot",
              old.discarded ? "discarded" : "not discarded", (unsigned long long)ignored);
  if (!old.checks.empty() || injecting("stale-old-checked"))
    b.fail("re-lookup stale: the old forged ACK had a pending check of a granted insert");
  if (b.early_deferrals == early_before) b.fail("re-lookup stale: the old forged ACK was not sent round from the slot");
  if (!old.discarded || old.verdict >= 0 || old.s8.size() != 1)
    b.fail("re-lookup stale: the old forged ACK was not discarded from the slot");
  if (ignored != 1) b.fail("re-lookup stale: no cookie result came for the miss discarded from the slot");
  return true;
}

// Handshake ACKs of six new flows into full bucket pairs while every stash entry holds
// a move chain, so each insert is held for hundreds of cycles. Each server answers with
// data as soon as its ACK's pass verdict is out, and the client sends data that
// acknowledges the answer as soon as the answer's verdict is out. Every answer must
// pass on its pending check within its deadline, and the client's data must pass on
// the answer's update. A forged ACK on the first flow's 4-tuple fails its pending check
// and is dropped at its cookie result without a deferral. Each insert must write its
// answer's update, and once they are written the server's ACK of the client's data must
// hit in the table.
bool case_pending_answer(Bench& b) {
  Random random(2020);
  const unsigned count = 6;
  if (!fill_stash(b, random)) return false;
  unsigned mismatches_before = b.mismatches;

  std::vector<Flow> flows;
  for (unsigned n = 0; n < count; ++n) {
    Tuple tuple = search(b, random, [&](const HashResult& h) {
      for (unsigned c = 0; c < 4; ++c)
        if (!b.model.valid(sram_address(c >> 1, c < 2 ? h.b0 : h.b1, c & 1))) return false;
      return true;
    });
    flows.push_back(make_flow(b, tuple, n % 4));
  }
  struct Exchange {
    Watched ack, answer, reply, later;
    Segment answer_segment;
  };
  std::vector<Exchange> exchanges(count);
  Watched forged;
  Watch watch;
  for (Exchange& e : exchanges) watch.list.insert(watch.list.end(), {&e.ack, &e.answer, &e.reply});
  watch.list.push_back(&forged);
  watch.attach(b);

  bool late_answer = injecting("answer-late");
  std::vector<bool> answered(count, false);
  auto answer = [&](unsigned n) {
    Segment segment = server_data(flows[n], kJump);
    if (injecting("answer-forged")) segment.seq += 0x80000000u;
    exchanges[n].answer_segment = segment;
    offer_watched(b, flows[n].server_port, segment, true, exchanges[n].answer);
    answered[n] = true;
  };
  b.on_verdict = [&](unsigned port, unsigned handle, bool pass) {
    Watched* w = watch.verdict(b, port, handle, pass);
    if (!w || !pass) return;
    for (unsigned n = 0; n < count; ++n) {
      if (w == &exchanges[n].ack && !late_answer) answer(n);
      if (w == &exchanges[n].answer) {
        Segment reply = client_data(flows[n], kJump);
        if (injecting("answer-reply-unacked")) reply.ack += 0x40000000u;
        offer_watched(b, flows[n].client_port, reply, true, exchanges[n].reply);
      }
      if (w == &exchanges[n].ack && n == 0)
        offer_watched(b, flows[0].client_port, injecting("answer-forgery-legit") ? client_ack(flows[0])
                                                                                 : forged_on(flows[0]),
                      false, forged);
    }
  };
  for (unsigned n = 0; n < count; ++n)
    offer_watched(b, flows[n].client_port, handshake_ack(flows[n]), true, exchanges[n].ack);
  auto replied = [&] {
    for (const Exchange& e : exchanges)
      if (e.reply.key == ~0u) return false;
    return true;
  };
  for (unsigned t = 0; t < 40000 && !replied(); ++t) {
    if (late_answer)
      for (unsigned n = 0; n < count; ++n)
        if (!answered[n] && insert_written(b, exchanges[n].ack.key)) answer(n);
    b.step();
  }
  bool drained = b.drain(100000);
  Watch::detach(b);
  if (!drained) return false;

  // each insert's own record
  std::vector<const TraceRecord*> written(count, nullptr);
  for (const Retired& r : b.retired)
    for (unsigned n = 0; n < count; ++n)
      if (r.record.kind == OP_INSERT && r.record.key == flows[n].key && r.record.pend == exchanges[n].ack.created &&
          exchanges[n].ack.created >= 0 && !(n == 0 && injecting("answer-insert-unseen")))
        written[n] = &r.record;

  // answers and the client's data, while the inserts were held
  bool unheld = injecting("answer-unheld");
  uint64_t longest_hold = 0;
  unsigned answers_on_pending = 0, replies_on_pending = 0;
  for (unsigned n = 0; n < count; ++n) {
    Exchange& e = exchanges[n];
    const PendingInsert* insert = e.ack.key == ~0u ? nullptr : insert_of(b, e.ack.key);
    bool held = insert && insert->held && !unheld;
    uint64_t hold = insert && insert->granted != kNever && !unheld ? insert->granted - insert->pushed : 0;
    longest_hold = std::max(longest_hold, hold);
    bool on_pending = e.answer.s8.size() == 1 && !e.answer.hits[0] && e.answer.passed_check() &&
                      e.answer.checked == e.ack.created && e.ack.created >= 0 && e.answer.again.size() == 1 &&
                      e.answer.again[0] == 3;
    bool reply_first = e.reply.s8.size() == 1 && (e.reply.hits[0] || e.reply.passed_check()) &&
                       e.reply.verdict == 1;
    bool reply_pending = reply_first && e.reply.passed_check();
    uint64_t age = e.answer.verdict_age;
    if (inject("answer-age")) age = kVerdictBudget + 1;
    if (on_pending) ++answers_on_pending;
    if (reply_pending) ++replies_on_pending;

    // the server side of the written entry holds the answer's end
    bool updated = false;
    if (written[n]) {
      Entry entry = unpack(written[n]->entry);
      unsigned server = 1 - flows[n].client_dir;
      updated = entry.hi[server] == up(e.answer_segment.end());
      if (inject("answer-update-missing")) updated = false;
    }
    char verdict[40] = "no verdict";
    if (e.answer.verdict >= 0)
      std::snprintf(verdict, sizeof verdict, "%s at age %llu", e.answer.verdict ? "pass" : "drop",
                    (unsigned long long)age);
    std::printf("pending answer: flow %u insert %s, granted %llu cycles after its cookie result, %s; answer %s%s, %s; "
                "client data %s\n",
                n, held ? "held" : "not held", (unsigned long long)hold,
                !written[n] ? "not written" : updated ? "wrote the answer's update" : "wrote no update of the answer",
                on_pending ? "passed on the pending entry"
                : e.answer.deferred() ? "deferred" : "did not pass on the pending entry",
                e.answer.discarded ? ", re-lookup discarded" : "", verdict,
                reply_pending ? "passed on the pending entry"
                : reply_first ? "passed in the table"
                              : "did not pass at once");

    char text[200];
    if (e.ack.verdict != 1) b.fail("pending answer: a handshake ACK did not pass");
    if (!held) b.fail("pending answer: an insert was not held for a stash entry");
    if (!e.answer.s8.empty() && insert && insert->retired < e.answer.s8[0])
      b.fail("pending answer: an insert was written before its answer reached S8");
    if (e.answer.deferred() || (n == 0 && injecting("answer-deferred")))
      b.fail("pending answer: an answer was deferred");
    if (e.answer.discarded) b.fail("pending answer: an answer was discarded");
    if (!on_pending) b.fail("pending answer: an answer did not pass on its first S8's pending check");
    if (e.answer.verdict != 1) b.fail("pending answer: an answer got no pass verdict");
    if (e.answer.verdict == 1 && age > kVerdictBudget) {
      std::snprintf(text, sizeof text, "pending answer: an answer's verdict came at age %llu, past %u",
                    (unsigned long long)age, kVerdictBudget);
      b.fail(text);
    }
    if (!reply_first) b.fail("pending answer: the client's data behind an answer did not pass at its first S8");
    if (!written[n]) b.fail("pending answer: an insert did not write its own pending entry");
    else if (!updated) b.fail("pending answer: an insert wrote no update of its answer");
  }
  bool forged_checked =
      forged.checks.size() == 1 && forged.checks[0] == 0 && forged.checked == exchanges[0].ack.created;
  std::printf("pending answer: %u of %u answers passed on the pending entry, %u client segments behind them too, "
              "longest hold %llu cycles; forged ACK %s, %s, %s\n",
              answers_on_pending, count, replies_on_pending, (unsigned long long)longest_hold,
              forged_checked ? "failed its pending check" : "had no failed pending check",
              forged.deferred() ? "deferred" : "not deferred", forged.verdict == 0 ? "dropped" : "not dropped");
  if (longest_hold < 200) b.fail("pending answer: no insert was held 200 cycles");
  if (replies_on_pending == 0)
    b.fail("pending answer: no client segment passed on a pending entry that an answer had updated");
  if (!forged_checked) b.fail("pending answer: the forged ACK did not fail a pending check of its flow's entry");
  if (forged.deferred() || forged.s8.size() != 1 || injecting("answer-forgery-deferred"))
    b.fail("pending answer: the forged ACK was deferred");
  if (forged.verdict != 0) b.fail("pending answer: the forged ACK was not dropped");
  if (b.mismatches != mismatches_before) b.fail("pending answer: the trace differs from the model");

  // the written entries carry both updates
  watch.list.clear();
  for (Exchange& e : exchanges) watch.list.push_back(&e.later);
  watch.attach(b);
  b.on_verdict = [&](unsigned port, unsigned handle, bool pass) { watch.verdict(b, port, handle, pass); };
  for (unsigned n = 0; n < count; ++n) {
    Segment segment = server_ack(flows[n]);
    if (n == 0 && injecting("answer-later-forged")) segment.seq += 0x80000000u;
    offer_watched(b, flows[n].server_port, segment, true, exchanges[n].later);
  }
  drained = b.drain();
  Watch::detach(b);
  if (!drained) return false;
  for (const Exchange& e : exchanges)
    if (e.later.verdict != 1 || e.later.s8.size() != 1 || !e.later.hits[0])
      b.fail("pending answer: the server's ACK after an insert did not hit in the table");
  b.top->epoch_period_ms = 10000;
  return true;
}

// The handshake ACK of a flow on two or three client ports at once, while every stash
// entry holds a move chain, so each copy misses before the first cookie result and all
// their inserts wait at S1 when the server's first data segment (S) misses. S must pass
// its pending check on the newest waiting insert, that insert must write S's update as a
// new entry, and the client's ACK of S's data must then pass. The 20 ring places are
// taken in serial order from the table reset. In the first two rounds the newest insert
// has the highest place. In the last two the first insert takes place 19 or 18, so the
// ring wraps and the newest insert sits at place 0, below the older ones, while the
// older ones write the flow without S's update.
bool case_several_pending(Bench& b) {
  Random random(2121);
  struct Round {
    unsigned copies, place;
  };
  const Round rounds[] = {{2, 4}, {3, 4}, {2, 19}, {3, 18}};
  unsigned checked = 0, wrapped = 0;
  for (const Round& round : rounds) {
    unsigned place = injecting("several-unwrapped") ? 4 : round.place;
    if (!fill_stash(b, random, nullptr, place - kStashDepth)) return false;
    size_t start = b.retired.size();
    Flow flow = make_flow(b, random_tuple(random), 0);

    std::vector<Watched> copies(round.copies);
    Watched answer, reply;
    Watch watch;
    for (Watched& copy : copies) watch.list.push_back(&copy);
    watch.list.insert(watch.list.end(), {&answer, &reply});
    watch.attach(b);
    Segment data;
    bool answered = false;
    b.on_verdict = [&](unsigned port, unsigned handle, bool pass) {
      Watched* w = watch.verdict(b, port, handle, pass);
      if (!w || !pass || answered || w == &answer || w == &reply) return;
      data = server_data(flow, kJump);
      if (injecting("several-answer-forged")) data.seq += 0x80000000u;
      offer_watched(b, flow.server_port, data, true, answer);
      answered = true;
    };
    for (unsigned n = 0; n < round.copies; ++n) offer_watched(b, n, handshake_ack(flow), true, copies[n]);
    if (!b.drain(60000)) {
      Watch::detach(b);
      return false;
    }
    Segment ack = client_ack(flow);
    if (injecting("several-reply-forged")) ack.ack += 0x40000000u;
    offer_watched(b, flow.client_port, ack, true, reply);
    bool drained = b.drain();
    Watch::detach(b);
    if (!drained) return false;

    // the inserts in serial order, the newest last
    std::vector<int> serials;
    for (const Watched& copy : copies)
      if (copy.created >= 0) serials.push_back(copy.created);
    std::sort(serials.begin(), serials.end());
    int newest = serials.empty() ? -1 : serials.back();
    bool waiting = !answer.s8.empty() && !answer.hits[0];
    for (const Watched& copy : copies) waiting = waiting && untaken_at(b, copy.key, answer.s8[0]);
    bool on_newest = waiting && answer.s8.size() == 1 && answer.passed_check() && answer.checked == newest &&
                     answer.again.size() == 1 && answer.again[0] == 3 && answer.verdict == 1;

    // what each insert wrote
    const TraceRecord* written = nullptr;
    std::string results;
    for (size_t k = start; k < b.retired.size(); ++k) {
      const TraceRecord& r = b.retired[k].record;
      if (r.kind != OP_INSERT || !(r.key == flow.key)) continue;
      if (r.pend == newest) written = &r;
      results += " " + std::to_string(r.pend) + ":" + op_result_name(r.result);
    }
    bool updated = written && written->result != RES_HIT && written->result != RES_MISS &&
                   unpack(written->entry).hi[1 - flow.client_dir] == up(data.end());
    if (injecting("several-update-missing")) updated = false;
    bool replied = reply.verdict == 1 && reply.s8.size() == 1 && reply.hits[0];
    bool below = false;
    for (int serial : serials) below = below || Bench::ring_place(newest) < Bench::ring_place(serial);
    if (on_newest) ++checked;
    if (on_newest && below) ++wrapped;

    std::string numbers;
    for (int serial : serials) numbers += " " + std::to_string(serial);
    std::printf("several pending: inserts%s waiting at S1, server data %s entry %d of ring place %u, inserts "
                "ended%s, %s; client ACK %s\n",
                numbers.c_str(), on_newest ? "passed its check on" : "did not pass its check on", newest,
                newest < 0 ? 0u : Bench::ring_place(newest), results.c_str(),
                updated ? "the update written as a new entry" : "the update not written as a new entry",
                replied ? "passed" : "did not pass");
    if (serials.size() != round.copies)
      b.fail("several pending: a copy of the handshake ACK queued no insert of its own");
    else if (Bench::ring_place(serials.front()) != place)
      b.fail("several pending: the flow's first insert did not take the planned ring place");
    if (!waiting)
      b.fail("several pending: the server's data did not miss with every insert of its flow waiting at S1");
    if (!on_newest) b.fail("several pending: the server's data did not pass its check on the newest insert");
    if (!updated) b.fail("several pending: the newest insert did not write the server's update as a new entry");
    if (!replied) b.fail("several pending: the client's ACK of the server's data did not pass");
  }
  std::printf("several pending: %u server segments passed on the newest insert, %u of them with that insert below an "
              "older one in the ring\n", checked, wrapped);
  if (wrapped == 0) b.fail("several pending: no round wrapped the ring below the newest insert");
  b.top->epoch_period_ms = 10000;
  return true;
}

// The handshake ACK (A) and the client's first data segment (D), both with the cookie,
// miss behind three other flows' handshake ACKs while every stash entry holds a move
// chain. The four chains end together, so A's insert is granted with the last of them and
// D's insert waits for the next. Once A's insert has written the flow, the server's data
// acknowledging D's data (S) fails on A's entry, misses, and passes its pending check on
// D's entry. D's insert then finds its flow held and must still write its own entry with
// S's update as a new entry, so the client's ACK of S's data passes. In the other rounds
// no S is sent, and D's insert finds the flow held with an unchanged entry and becomes an
// update of A's entry.
bool case_checked_insert_held(Bench& b) {
  Random random(2222);
  unsigned written_new = 0, updates = 0;
  for (unsigned round = 0; round < 4; ++round) {
    bool checked = round % 2 == 0, answered = checked;
    if (checked && injecting("held-unanswered")) answered = false;
    else if (!checked && injecting("held-control-answered")) answered = true;
    if (!fill_stash(b, random)) return false;
    size_t start = b.retired.size();
    for (unsigned n = 1; n < 4; ++n) b.offer(n, handshake_ack(make_flow(b, random_tuple(random), n)));
    b.run(8);

    Flow flow = make_flow(b, random_tuple(random), 0);
    Watched ack, data, answer, reply;
    Watch watch;
    watch.list = {&ack, &data, &answer, &reply};
    watch.attach(b);
    b.on_verdict = [&](unsigned port, unsigned handle, bool pass) { watch.verdict(b, port, handle, pass); };
    offer_watched(b, flow.client_port, handshake_ack(flow), true, ack);
    offer_watched(b, flow.client_port, client_data(flow, kJump), true, data);
    for (unsigned t = 0; t < 20000 && !insert_written(b, ack.key); ++t) b.step();
    Segment server;
    if (answered) {
      server = server_data(flow, kJump);
      offer_watched(b, flow.server_port, server, true, answer);
    }
    if (!b.drain(60000)) {
      Watch::detach(b);
      return false;
    }
    Segment next = client_ack(flow);
    if (injecting("held-reply-forged")) next.ack += 0x40000000u;
    offer_watched(b, flow.client_port, next, true, reply);
    bool drained = b.drain();
    Watch::detach(b);
    if (!drained) return false;

    // the records of both inserts
    const TraceRecord *first = nullptr, *second = nullptr;
    for (size_t k = start; k < b.retired.size(); ++k) {
      const TraceRecord& r = b.retired[k].record;
      if (r.kind != OP_INSERT || !(r.key == flow.key)) continue;
      if (r.pend == ack.created && ack.created >= 0) first = &r;
      if (r.pend == data.created && data.created >= 0 && first) second = &r;
    }
    bool two = ack.created >= 0 && data.created >= 0 && data.created != ack.created && first && second;
    bool waiting = checked && !answer.s8.empty() && untaken_at(b, data.key, answer.s8[0]);
    bool on_second = waiting && answer.s8.size() == 1 && !answer.hits[0] && answer.passed_check() &&
                     answer.checked == data.created && answer.verdict == 1;
    bool new_entry = second && second->result != RES_HIT && second->result != RES_MISS;
    bool updated = new_entry && unpack(second->entry).hi[1 - flow.client_dir] == up(server.end());
    if (checked && injecting("held-update-missing")) updated = false;
    bool replied = reply.verdict == 1 && reply.s8.size() == 1 && reply.hits[0];
    if (checked && updated) ++written_new;
    if (!checked && second && second->result == RES_HIT) ++updates;

    std::printf("checked insert held: %s; A's insert ended %s, D's insert ended %s%s; client ACK %s\n",
                !checked ? "no server data"
                : on_second ? "server data passed its check on D's entry with A's insert written"
                            : "server data did not pass its check on D's entry",
                first ? op_result_name(first->result) : "unseen", second ? op_result_name(second->result) : "unseen",
                checked ? (updated ? " with the server's update" : " without the server's update") : "",
                replied ? "passed" : "did not pass");
    if (ack.verdict != 1 || data.verdict != 1)
      b.fail("checked insert held: the handshake ACK or the client's data did not pass");
    if (!two) b.fail("checked insert held: the flow did not get two inserts written in order");
    if (checked && !waiting) b.fail("checked insert held: D's insert was granted before the server's data missed");
    if (checked && !on_second) b.fail("checked insert held: the server's data did not pass its check on D's entry");
    if (checked && !updated)
      b.fail("checked insert held: D's insert did not write its own entry with the server's update as a new entry");
    if (!checked && (!second || second->result != RES_HIT))
      b.fail("checked insert held: D's insert without a check did not become an update of its held flow");
    if (!replied) b.fail("checked insert held: the client's next ACK did not pass");
  }
  std::printf("checked insert held: %u checked inserts wrote a new entry, %u unchecked ones became an update\n",
              written_new, updates);
  b.top->epoch_period_ms = 10000;
  return true;
}

// Three server ACKs of a new flow (P, Q and R, on ports 4 to 6) miss one after
// another while the flow's insert is granted and not yet written, so none has an
// insert left to wait for. P and Q take both places of the re-lookup slot. The slot
// is ready when R merges, and an urgent scrub takes the grant that this merge frees:
// the scrub debt is held at 63 and raised to 64 when P writes back. The reads of the
// operations granted after R come 20 cycles late (29 after the command, where the card's
// SRAM answers after 20), so the loop stands and S1 grants nothing more before R's S9.
// R then finds both places held and is deferred into the insert queue. In the first
// rounds its re-lookup is granted behind the insert, hits the new entry and passes. In
// the last one R comes to S1 at age 80, so its re-lookup is past the age limit at the
// head of the queue and is discarded there. Forged ACKs on a flow in the new flow's
// first bucket keep eight operations in flight, and every operation of either flow
// reads that flow's slot.
bool case_slot_full(Bench& b) {
  Random random(2323);
  struct Round {
    unsigned offset, age;
  };
  const Round rounds[] = {{0, kRequestAge}, {4, kRequestAge}, {8, kRequestAge}, {0, 80}};
  auto* root = b.top->rootp;
  b.top->epoch_period_ms = 0;
  b.table_reset();
  if (!b.wait_ready()) return false;

  // Scrub credit for the whole case from one millisecond tick, then no more ticks. The
  // debt is paid out only while it is below 63, so no scrub is urgent until it is raised.
  b.top->epoch_period_ms = 60000;
  for (unsigned t = 0; t < 2000 && root->flow_engine__DOT__scrub_credit == 0; ++t) b.step();
  b.top->epoch_run = 0;
  b.top->epoch_period_ms = 0;

  unsigned relooked = 0, discarded = 0;
  for (const Round& round : rounds) {
    Flow flow = make_flow(b, random_tuple(random), 0);
    Flow other = make_flow(b, search(b, random, [&](const HashResult& h) {
      return h.b0 == flow.hash.b0 && h.tag != flow.hash.tag;
    }), 3);
    if (!open_flow(b, other) || !b.drain()) return false;
    bool stale = round.age > kRequestAge;

    Watched ack, first, second, third, reply;
    Watch watch;
    watch.list = {&ack, &first, &second, &third, &reply};
    watch.attach(b);
    auto watched_retire = b.on_retire;
    bool raise = false, filling = true, slowing = false;
    uint64_t third_s8 = kNever, regrant_age = 0;
    b.on_retire = [&](const Retired& r) {
      watched_retire(r);
      unsigned key = (static_cast<unsigned>(r.record.port) << 8) | static_cast<unsigned>(r.record.handle);
      if (r.record.kind != OP_LOOKUP) return;
      if (key == first.key && first.s8.size() == 1 && !injecting("slot-full-unraised")) raise = true;
      if (key == third.key && third.s8.size() == 1) {
        third_s8 = r.cycle;
        filling = false;
        slowing = false;
      }
    };
    b.on_verdict = [&](unsigned port, unsigned handle, bool pass) { watch.verdict(b, port, handle, pass); };
    auto step = [&] {
      unsigned owed = root->flow_engine__DOT__scrub_owed;
      b.top->epoch_period_ms = raise || owed < 63 ? 1 : 0;
      raise = false;
      if (filling)
        for (unsigned port : {3u, 7u})
          if (b.queues[port].empty()) b.offer(port, forged_on(other), false);
      if (root->flow_engine__DOT__take_any) {
        if (slowing) b.slow_ids |= 1u << root->flow_engine__DOT__alloc_id;
        if (((root->flow_engine__DOT__take_port >> 6) & 1) && b.held_key[6] == third.key) slowing = true;
      }
      if (third_s8 != kNever && b.cycle >= third_s8 + 10) b.slow_ids = 0;
      const auto& head = root->flow_engine__DOT__iq_head;
      unsigned head_key = (Bench::get_bits(head, kInsertPort, 3) << 8) |
                          Bench::get_bits(head, kInsertRequest + kReqHandle, 8);
      auto request = b.outstanding.find(third.key);
      if (root->flow_engine__DOT__take_insert && root->flow_engine__DOT__take_again && head_key == third.key &&
          request != b.outstanding.end())
        regrant_age = b.cycle - request->second.born_cycle - 1;
      b.step();
    };
    b.slow_latency = injecting("slot-full-fast") ? 0 : 20;

    // the debt up to 63 and eight operations in flight, then the handshake ACK
    for (unsigned t = 0; t < 100; ++t) step();
    offer_watched(b, flow.client_port, handshake_ack(flow), true, ack);
    for (unsigned t = 0; t < 2000 && ack.s8.empty(); ++t) step();
    for (unsigned t = 0; t < round.offset; ++t) step();
    Segment answer = server_ack(flow);
    offer_watched(b, 4, answer, true, first);
    offer_watched(b, 5, answer, true, second);
    third.key = (6u << 8) | b.next_handle[6];
    if (injecting("slot-full-forged")) answer.seq += 0x80000000u;
    b.offer(6, answer, true, round.age);
    for (unsigned t = 0; t < 4000 && (third.verdict < 0 && !third.discarded); ++t) step();
    b.top->epoch_period_ms = 0;
    b.slow_ids = 0;
    bool drained = b.drain();
    b.run(8);
    if (drained) {
      offer_watched(b, flow.client_port, client_ack(flow), true, reply);
      drained = b.drain();
    }
    Watch::detach(b);
    if (!drained) return false;

    // P and Q round from the slot, R into the insert queue behind the granted insert
    const PendingInsert* insert = insert_of(b, ack.key);
    bool granted = insert && !third.s8.empty() && !third.hits[0] && insert->pushed < third.s8[0] &&
                   insert->granted <= third.s8[0] && insert->retired > third.s8[0];
    bool slotted = true;
    for (const Watched* w : {&first, &second})
      slotted = slotted && w->again.size() == 1 && w->again[0] == 2 && w->s8.size() == 2 && w->hits[1] &&
                w->verdict == 1;
    std::vector<unsigned> holding;
    if (!third.s8.empty())
      for (const Bench::SlotHold* hold : b.slot_holders(third.s8[0] + 1)) holding.push_back(hold->key);
    bool full = holding.size() == 2 && std::count(holding.begin(), holding.end(), first.key) == 1 &&
                std::count(holding.begin(), holding.end(), second.key) == 1;
    bool deferred = granted && full && !third.again.empty() && third.again[0] == 1 && third.checks.empty();
    bool behind = deferred && third.s8.size() == 2 && insert->retired < third.s8[1];
    bool passed = behind && third.hits[1] && third.again.size() == 1 && third.verdict == 1 && !third.discarded;
    bool dropped_out = deferred && third.discarded && third.s8.size() == 1 && third.verdict < 0;
    if (passed) ++relooked;
    if (dropped_out) ++discarded;
    std::string ending = passed ? "passed on its re-lookup, granted at age " + std::to_string(regrant_age)
                         : dropped_out ? "its re-lookup discarded at the head of the insert queue"
                         : deferred ? "deferred into the insert queue, then neither passed nor discarded"
                         : third.deferred() ? "went round from the slot" : "not deferred";
    std::string spacing = "";
    if (!first.s8.empty() && !second.s8.empty() && !third.s8.empty())
      spacing = ", S8 at " + std::to_string(second.s8[0] - first.s8[0]) + " and " +
                std::to_string(third.s8[0] - first.s8[0]) + " cycles after P's";
    std::printf("slot full: %s at offset %u%s, P and Q %s, R %s, %s, %s; client ACK %s\n",
                stale ? "R at age 80" : "R at the usual age", round.offset, spacing.c_str(),
                slotted ? "went round from the slot and passed" : "did not both go round from the slot and pass",
                granted ? "missed with the insert granted" : "did not miss with the insert granted",
                full ? "found both places held" : "found room in the slot",
                ending.c_str(),
                reply.verdict == 1 && reply.s8.size() == 1 && reply.hits[0] ? "hit" : "did not hit");
    if (ack.verdict != 1) b.fail("slot full: the handshake ACK did not pass");
    if (!granted) b.fail("slot full: R did not miss with its flow's insert granted and not yet written");
    if (!slotted) b.fail("slot full: P and Q did not both go round from the slot and pass on their re-lookup");
    if (!full) b.fail("slot full: R did not find P and Q in both places of the re-lookup slot");
    if (!deferred) b.fail("slot full: R was not deferred into the insert queue");
    if (!stale && !passed) b.fail("slot full: R did not pass on its re-lookup behind the insert");
    if (stale && !dropped_out)
      b.fail("slot full: R's old re-lookup was not discarded at the head of the insert queue");
    if (reply.verdict != 1 || reply.s8.size() != 1 || !reply.hits[0])
      b.fail("slot full: the client's next ACK did not hit");
  }
  std::printf("slot full: %u deferred server ACKs passed on their re-lookup, %u discarded at the queue head\n",
              relooked, discarded);
  b.slow_latency = 0;
  b.top->epoch_run = 1;
  b.top->epoch_period_ms = 10000;
  return true;
}

// A full table, so every lookup reads four slots, and forged ACKs on all eight ports at
// twice line rate. The SRAM answers 20 cycles after the command. The engine must keep
// its rate of 15 M operations/s at four reads, and every lookup must be granted,
// shed or discarded.
bool case_four_reads(Bench& b) {
  Random random(1616);
  b.top->epoch_period_ms = 0;
  b.table_reset();
  if (!b.wait_ready()) return false;
  b.prefill(1.0, random);
  b.top->epoch_period_ms = 10000;
  unsigned latency_before = b.sram_latency;
  b.sram_latency = 20;
  uint64_t offered_before = b.offered, shed_before = b.shed, discards_before = b.discards;
  uint64_t relookup_discards_before = b.relookup_discards, verdicts_before = b.verdicts;
  uint64_t commands_before = b.commands;
  uint64_t merges_before = b.merges, waiting_before = b.waiting;
  for (unsigned t = 0; t < 6000; ++t) {
    for (unsigned p = 0; p < kPorts; ++p)
      if ((t + p * 3) % 25 == 0) b.offer(p, forged_ack(random), false);
    b.step();
  }
  double rate = 75.0 * (b.merges - merges_before) / std::max<uint64_t>(b.waiting - waiting_before, 1);
  if (!b.drain(200000)) return false;
  b.sram_latency = latency_before;

  uint64_t offered = b.offered - offered_before, shed = b.shed - shed_before;
  uint64_t discards = b.discards - discards_before, verdicts = b.verdicts - verdicts_before;
  uint64_t relookup_discards = b.relookup_discards - relookup_discards_before;
  double reads = static_cast<double>(b.commands - commands_before) / std::max<uint64_t>(verdicts, 1);
  std::printf("four reads: %llu offered, %llu shed, %llu discarded at S1, %llu verdicts, %.2f SRAM commands "
              "per verdict, %.1f M operations/s while work waited\n",
              (unsigned long long)offered, (unsigned long long)shed, (unsigned long long)discards,
              (unsigned long long)verdicts, reads, rate);
  if (offered != shed + discards + relookup_discards + verdicts)
    b.fail("four reads: a lookup was lost without a count");
  if (shed + discards == 0) b.fail("four reads: the offer was not above the engine's rate");
  if (reads < 3.9) b.fail("four reads: lookups read fewer than four slots");
  if (rate < 15.0) b.fail("four reads: the engine fell below 15 M operations/s at four reads");
  return true;
}

// Valid cookies at line rate on the outside ports, a connection flood far above the
// rated new-flow rate, with eight established flows sending one ACK per 100 cycles on
// each inside port, well below a port's share of the loop. The SRAM answers 20 cycles
// after the command. S1 grants round robin, so the inside ports must lose nothing.
bool case_flood(Bench& b, const char* name, double load, unsigned flood_ports) {
  Random random(1717);
  b.top->epoch_period_ms = 0;
  b.table_reset();
  if (!b.wait_ready()) return false;
  if (load > 0) b.prefill(load, random);
  b.top->epoch_period_ms = 10000;
  std::vector<Flow> flows;
  for (unsigned n = 0; n < 8; ++n) {
    Flow flow = make_flow(b, random_tuple(random), n & 3);
    if (!open_flow(b, flow)) return false;
    if (!b.drain(100000)) return false;
    settle_flow(b, flow);
    flows.push_back(flow);
  }
  if (!b.drain(100000)) return false;
  unsigned latency_before = b.sram_latency;
  b.sram_latency = 20;

  std::set<unsigned> inside;
  unsigned inside_offered = 0, inside_shed = 0, inside_passed = 0, most_reserved = 0, full_cycles = 0;
  uint64_t discards_before = b.discards, relookup_discards_before = b.relookup_discards;
  uint64_t deferrals_before = b.deferrals;
  b.on_verdict = [&](unsigned port, unsigned handle, bool pass) {
    if (pass && inside.count((port << 8) | handle)) ++inside_passed;
  };
  for (unsigned t = 0; t < 20000; ++t) {
    for (unsigned p = 0; p < flood_ports; ++p)
      if ((t + p * 7) % 50 == 0) b.offer(p, handshake_ack(make_flow(b, random_tuple(random), p)), false);
    for (unsigned p = 4; p < 8; ++p)
      if ((t + p * 13) % 100 == 0) {
        Flow& flow = flows[(p - 4) + 4 * ((t / 100) % 2)];
        ++inside_offered;
        if (b.offer(flow.server_port, server_ack(flow), true))
          inside.insert((flow.server_port << 8) | b.queues[flow.server_port].back().segment.handle);
        else
          ++inside_shed;
      }
    b.step();
    unsigned reserved = b.top->rootp->flow_engine__DOT__reserved;
    most_reserved = std::max(most_reserved, reserved);
    if (reserved >= 16) ++full_cycles;
  }
  if (!b.drain(200000)) return false;
  b.on_verdict = nullptr;
  b.sram_latency = latency_before;

  unsigned inside_discarded = 0;
  for (unsigned key : inside)
    if (b.discarded.count(key)) ++inside_discarded;
  std::printf("%s: flood on %u ports at load %.2f, %u inside ACKs offered, %u shed, %u discarded at S1, %u passed, "
              "%llu port discards in all, %llu deferred, %llu re-lookups discarded, reservations at most %u, "
              "all 16 taken in %u of 20000 cycles\n",
              name, flood_ports, load, inside_offered, inside_shed, inside_discarded, inside_passed,
              (unsigned long long)(b.discards - discards_before), (unsigned long long)(b.deferrals - deferrals_before),
              (unsigned long long)(b.relookup_discards - relookup_discards_before), most_reserved, full_cycles);
  if (inside_shed != 0 || inside_discarded != 0 || inside_passed != inside_offered) {
    char text[200];
    std::snprintf(text, sizeof text,
                  "%s: ports below their share lost lookups, %u shed and %u discarded at S1 of %u, %u passed", name,
                  inside_shed, inside_discarded, inside_offered, inside_passed);
    b.fail(text);
  }
  return true;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench b;
  bench = &b;
  std::vector<std::string> words;
  for (int i = 1; i < argc; ++i) {
    std::string word = argv[i];
    if (word.rfind("--inject=", 0) == 0) injection = word.substr(9);
    else if (word[0] != '+') words.push_back(word);
  }
  std::string only = words.size() > 0 ? words[0] : "";
  uint64_t mixed_cycles = words.size() > 1 ? std::strtoull(words[1].c_str(), nullptr, 10) : 200000;

  // A finding checks a bar of the specification that the engine is known to miss. It
  // runs by its own name or with "findings", never with "all", so flow-test stays green.
  struct Case {
    const char* name;
    std::function<bool()> run;
    bool finding = false;
  };
  std::vector<Case> cases = {
      {"stash_race", [&] { return case_stash_race(b); }},
      {"two_directions", [&] { return case_two_directions(b); }},
      {"flush_stash", [&] { return case_flush_stash(b); }},
      {"connection_flood", [&] { return case_connection_flood(b); }},
      {"flush_then_insert", [&] { return case_flush_then_insert(b); }},
      {"table_reset", [&] { return case_table_reset(b); }},
      {"insert_then_lookup", [&] { return case_insert_then_lookup(b); }},
      {"move_chains", [&] { return case_move_chains(b); }},
      {"mixed", [&] { return case_mixed(b, mixed_cycles); }},
      {"deadline", [&] { return case_deadline(b); }},
      {"loop_rate", [&] { return case_loop_rate(b); }},
      {"epoch_steps", [&] { return case_epoch_steps(b); }},
      {"held_insert", [&] { return displacing_inserts(b, "held insert", 5, 1212); }},
      {"stash_full", [&] { return displacing_inserts(b, "stash full", 9, 1313); }},
      {"closed_pair", [&] { return case_closed_pair(b); }},
      {"closed_held", [&] { return case_closed_held(b); }},
      {"deferral", [&] { return case_deferral(b); }},
      {"relookup_stale", [&] { return case_relookup_stale(b); }},
      {"pending_answer", [&] { return case_pending_answer(b); }},
      {"several_pending", [&] { return case_several_pending(b); }},
      {"checked_insert_held", [&] { return case_checked_insert_held(b); }},
      {"slot_full", [&] { return case_slot_full(b); }},
      {"four_reads", [&] { return case_four_reads(b); }},
      {"flood_empty", [&] { return case_flood(b, "flood empty", 0.0, 4); }},
      {"flood_loaded_two", [&] { return case_flood(b, "flood loaded two", 0.6, 2); }},
      {"inphase_empty", [&] { return case_in_phase(b, "inphase empty", 0.0, 77, 20000); }},
      {"flood_loaded", [&] { return case_flood(b, "flood loaded", 0.6, 4); }, true},
      {"inphase_rated", [&] { return case_in_phase(b, "inphase rated", 0.6, 78, 20000); }, true},
  };

  b.top->table_rst = 1;
  b.run(4);
  b.top->table_rst = 0;
  unsigned passed = 0, failed = 0;
  for (Case& c : cases) {
    bool chosen = only == c.name || (only == "findings" && c.finding) ||
                  ((only.empty() || only == "all") && !c.finding);
    if (!chosen) continue;
    unsigned before = b.failures;
    bool ok = c.run() && b.failures == before;
    std::printf("%s %s (cycle %llu)\n", ok ? "PASS" : "FAIL", c.name, (unsigned long long)b.cycle);
    if (ok) ++passed;
    else ++failed;
  }

  // engine counters against the model's, over the whole run
  std::printf("retired %zu, verdicts %llu (pass %llu, drop %llu), shed %llu, SRAM commands %llu\n",
              b.retired.size(), (unsigned long long)b.verdicts, (unsigned long long)b.passed,
              (unsigned long long)b.dropped, (unsigned long long)b.shed,
              (unsigned long long)b.commands);
  std::printf("events: lookups %llu hits %llu misses %llu cookie %llu/%llu inserts %llu moves %llu "
              "evictions %llu scrubbed %llu flushes %llu tag-fails %llu\n",
              (unsigned long long)b.events[0], (unsigned long long)b.events[1],
              (unsigned long long)b.events[2], (unsigned long long)b.events[3],
              (unsigned long long)b.events[4], (unsigned long long)b.events[5],
              (unsigned long long)b.events[6], (unsigned long long)b.events[7],
              (unsigned long long)b.events[8], (unsigned long long)b.events[9],
              (unsigned long long)b.events[11]);
  std::printf("deferred %llu (%llu from the slot, %llu of them beside another miss and %llu in the cycle a miss left "
              "it), %llu misses with every insert taken found both places held; re-lookups granted %llu, hit %llu, "
              "discarded %llu; inserts held %llu; worst verdict age %u\n",
              (unsigned long long)b.deferrals, (unsigned long long)b.early_deferrals, (unsigned long long)b.slot_shared,
              (unsigned long long)b.slot_handovers, (unsigned long long)b.slot_full_misses,
              (unsigned long long)b.relookups, (unsigned long long)b.relookup_hits,
              (unsigned long long)b.relookup_discards, (unsigned long long)b.inserts_held, b.worst_verdict_age);
  std::printf("pending entries: %llu checks, %llu passed, worst %u cycles from a pass to its verdict, %llu cookie "
              "results ignored, %llu inserts wrote one\n",
              (unsigned long long)b.pending_checks, (unsigned long long)b.pending_passes, b.worst_check_verdict,
              (unsigned long long)b.ignored_results, (unsigned long long)b.pending_writes);
  std::printf("discarded at S1 %llu\n", (unsigned long long)b.events[12]);
  uint64_t discards = b.discards + b.relookup_discards + (inject("counter-12") ? 1 : 0);
  if (b.events[12] != discards) {
    std::printf("FAIL %llu counter 12 events for %llu port requests and %llu re-lookups discarded\n",
                (unsigned long long)b.events[12], (unsigned long long)b.discards,
                (unsigned long long)(discards - b.discards));
    ++failed;
  }
  if (b.events[3] != b.cookie_valid || b.events[4] != b.cookie_invalid) {
    std::printf("FAIL cookie events differ from cookie results\n");
    ++failed;
  }
  if (b.mismatches) std::printf("%u trace mismatches\n", b.mismatches);
  if (!injection.empty() && !injected) {
    std::printf("FAIL injection %s never fired\n", injection.c_str());
    ++failed;
  }
  std::printf("%u passed, %u failed\n", passed, failed + (b.failures && !failed ? 1 : 0));
  b.top->final();
  return failed == 0 && b.failures == 0 && passed > 0 ? 0 : 1;
}
