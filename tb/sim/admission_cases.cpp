// Aging epoch under a busy loop, and a server's answer behind an insert into a full pair of buckets
#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <vector>

#include "case_util.h"

namespace tb {

namespace {

int64_t next_flow_number = 9ll << 30;

// 720720 has 240 divisors, so every set finds enough port pairs whose product it is
constexpr uint32_t kPortProduct = 720720;

// A step of the epoch shows at the first hit or insert after it, and the steady flow
// writes every 50 us, so a step interval can be seen up to 50 us off. Another 10 us
// covers the clock of the millisecond tick.
constexpr Time kEpochTolerance = 60 * kUs;
constexpr Time kWriteSpacing = 50 * kUs;

// A scrub this long after an entry's last write finds it at least two epochs behind
constexpr Time kStaleAfter = 2 * kMs + kEpochTolerance;

unsigned stored_age(const Data72& word) { return static_cast<unsigned>(word.low >> 49) & 3; }

ackf::Segment segment_of(const ackf::GenFrame& frame) { return ackf::classify(frame.bytes).segment; }

const FrameRecord* find_frame(Harness& harness, uint64_t index) {
  for (const auto& [id, frame] : harness.scoreboard.frames())
    if (frame.generated.index == index) return &frame;
  return nullptr;
}

void expect_counter(Harness& harness, const std::string& name, uint32_t got, uint32_t expected) {
  expect(harness, got == expected,
         name + " rose by " + std::to_string(got) + ", expected " + std::to_string(expected));
}

// A flow of a colliding set. Its numbers are chosen so that no segment of it passes
// the window check of another entry of the set (see build_set).
struct SetFlow {
  ackf::Tuple client;
  uint32_t isn = 0, cookie = 0;
  unsigned client_port = 0, server_port = 4;
  int64_t number = 0;

  ackf::GenFrame make(bool from_client, uint8_t flags, uint32_t seq, uint32_t ack, uint16_t window,
                      unsigned length, ackf::SegmentKind kind, int wscale) const {
    ackf::FrameSpec spec;
    spec.src_ip = from_client ? client.src_ip : client.dst_ip;
    spec.dst_ip = from_client ? client.dst_ip : client.src_ip;
    spec.src_port = from_client ? client.src_port : client.dst_port;
    spec.dst_port = from_client ? client.dst_port : client.src_port;
    spec.seq = seq;
    spec.ack = ack;
    spec.flags = flags;
    spec.window = window;
    spec.options.wscale = wscale;
    spec.payload.assign(length, 0x5A);
    ackf::GenFrame frame;
    frame.index = next_index++;
    frame.port = from_client ? client_port : server_port;
    frame.bytes = ackf::build_frame(spec);
    frame.legit = true;
    frame.origin = ackf::ORIGIN_LEGIT;
    frame.kind = kind;
    frame.flow = number;
    return frame;
  }
  ackf::GenFrame syn() const { return make(true, ackf::kSyn, isn, 0, 65535, 0, ackf::SEG_SYN, 14); }
  ackf::GenFrame syn_ack() const {
    return make(false, ackf::kSyn | ackf::kAck, cookie, isn + 1, 65535, 0, ackf::SEG_SYN_ACK, 14);
  }
  ackf::GenFrame handshake_ack() const {
    return make(true, ackf::kAck, isn + 1, cookie + 1, 4000, 0, ackf::SEG_HANDSHAKE_ACK, -1);
  }
  // the server's first answer: data acknowledging the client's sequence number
  ackf::GenFrame answer(unsigned length = 4) const {
    return make(false, ackf::kAck | ackf::kPsh, cookie + 1, isn + 1, 4000, length, ackf::SEG_DATA, -1);
  }
  // the client's next segment, 4 bytes of data acknowledging an answer of that length
  ackf::GenFrame reply(unsigned answered) const {
    return make(true, ackf::kAck | ackf::kPsh, isn + 1, cookie + 1 + answered, 4000, 4, ackf::SEG_DATA, -1);
  }

  // above the generator's indices and those of DirectedFlow
  static uint64_t next_index;
};
uint64_t SetFlow::next_index = 3ull << 40;

struct CollidingSet {
  std::vector<SetFlow> opens;  // opened in this order before the burst
  SetFlow fresh;               // its handshake ACK comes in the burst
  ackf::HashResult hash;
};

SetFlow set_flow(Harness& harness, const ackf::Tuple& client, uint32_t isn, unsigned index) {
  SetFlow flow;
  flow.client = client;
  flow.isn = isn;
  flow.cookie = harness.scoreboard.model().cookies.issue(client, 0, 14);
  flow.client_port = index % 8;
  flow.server_port = flow.client_port ^ 4;
  flow.number = next_flow_number++;
  return flow;
}

// The four candidate slots of a key: how many are taken, and whether every occupant
// folds its tag to the key's own f, so that all of them belong to its pair of buckets
struct PairState {
  unsigned taken = 0;
  bool closed = true;
};

PairState pair_state(const ackf::FlowTable& table, const ackf::HashResult& hash) {
  PairState state;
  for (unsigned slot = 0; slot < 4; slot++) {
    uint32_t address = ackf::sram_address(slot >> 1, slot < 2 ? hash.b0 : hash.b1, slot & 1);
    if (!table.valid(address)) {
      state.closed = false;
      continue;
    }
    state.taken++;
    if (ackf::tag_fold(table.word(address).field(51, 21) ^ hash.tag) != 0) state.closed = false;
  }
  return state;
}

ackf::Tuple tuple_where(const ackf::HashSeed& seed, ackf::Random& random,
                        const std::function<bool(const ackf::HashResult&)>& wanted) {
  for (;;) {
    ackf::Tuple tuple = random_client(random);
    if (wanted(ackf::hash_key(ackf::canonical_key(tuple).key, seed))) return tuple;
  }
}

// With HASH_SEED4 equal to HASH_SEED0, s8 = s0 and s9 = s1, so x and y both take the
// product (k0 ^ s0)(k1 ^ s1) of the port words. Port pairs (a, 720720 / a), each XORed
// with its seed word, give the same product, and with the addresses fixed the same
// b0, b1 and tag. Set i has its client on port i modulo 8 and its server on the paired
// port. All members but the last are opened, and the last is the burst's flow.
//
// The tags are equal, so every segment is window-checked against the whole set. The
// flows are taken in rising order of the cookie's bits 23:21, one granule apart, so a
// handshake ACK acknowledges more than any earlier entry's server has sent (C3 fails),
// and the last flow's client ISN lies 16 MB above the others', so its server's answer
// acknowledges more than any other entry's client has sent. A copy of the model table
// confirms both before any frame is sent.
bool build_set(Harness& harness, ackf::Random& random, unsigned index, unsigned members,
               ackf::FlowTable& scratch, CollidingSet& set) {
  const ackf::HashSeed& seed = harness.scoreboard.model().table.seed();
  const auto& keys = harness.scoreboard.model().cookies;
  uint16_t s0 = static_cast<uint16_t>(seed[0]), s1 = static_cast<uint16_t>(seed[0] >> 16);
  std::string name = "set " + std::to_string(index);

  // one candidate port pair for each value of the cookie's bits 23:21
  ackf::Tuple base = random_client(random);
  std::vector<ackf::Tuple> by_granule(8);
  std::vector<bool> found(8, false);
  for (uint32_t a = kPortProduct / 65535 + 1; a <= 65535; a++) {
    if (kPortProduct % a != 0) continue;
    ackf::Tuple client = base;
    client.dst_port = static_cast<uint16_t>(a ^ s0);
    client.src_port = static_cast<uint16_t>((kPortProduct / a) ^ s1);
    unsigned granule = (keys.issue(client, 0, 14) >> 21) & 7;
    if (!found[granule] || random.below(4) == 0) by_granule[granule] = client;
    found[granule] = true;
  }
  std::vector<unsigned> granules;
  for (unsigned granule = 0; granule < 8; granule++)
    if (found[granule]) granules.push_back(granule);
  while (granules.size() > members) granules.erase(granules.begin() + random.below(granules.size()));
  if (inject_once("admission-order")) std::reverse(granules.begin(), granules.end());
  if (granules.size() < members) {
    harness.bench.checks().fail(harness.bench.now(), name + ": too few cookie granules among its port pairs");
    return false;
  }

  uint32_t isn = random.next32();
  for (unsigned member = 0; member < members; member++) {
    ackf::Tuple client = by_granule[granules[member]];
    if (member > 0 && inject_once("admission-collision")) client.src_port ^= 1;
    SetFlow flow = set_flow(harness, client, isn + member * (8u << 21) + random.below(1u << 20), index);
    ackf::HashResult hash = ackf::hash_key(ackf::canonical_key(flow.client).key, seed);
    if (member == 0) set.hash = hash;
    char text[200];
    snprintf(text, sizeof text, "%s: ports %u and %u give b0 %05x b1 %05x tag %06x, the set has %05x %05x %06x",
             name.c_str(), flow.client.src_port, flow.client.dst_port, hash.b0, hash.b1, hash.tag, set.hash.b0,
             set.hash.b1, set.hash.tag);
    if (hash.b0 != set.hash.b0 || hash.b1 != set.hash.b1 || hash.tag != set.hash.tag) {
      harness.bench.checks().fail(harness.bench.now(), text);
      return false;
    }
    bool last = member + 1 == members;
    ackf::Segment handshake = segment_of(flow.handshake_ack());
    bool misses = scratch.probe(handshake).result == ackf::RES_MISS;
    if (last) misses = misses && scratch.probe(segment_of(flow.answer())).result == ackf::RES_MISS;
    else misses = misses && scratch.insert(handshake, 14).result == ackf::RES_INSERTED;
    if (!misses) {
      harness.bench.checks().fail(harness.bench.now(),
                                  name + ": flow " + std::to_string(member) + " would pass on another entry of its set");
      return false;
    }
    if (last) set.fresh = flow;
    else set.opens.push_back(flow);
  }
  return true;
}

// Flows opened into the model copy, each of which must take a free slot of its bank
bool place_flows(Harness& harness, ackf::FlowTable& scratch, const std::string& name, const char* label,
                 unsigned bank, const std::vector<SetFlow>& flows, CollidingSet& set) {
  if (!flows.empty() && inject_once("admission-fill")) scratch.insert(segment_of(flows.front().handshake_ack()), 14);
  for (const SetFlow& flow : flows) {
    ackf::OpOutcome outcome = scratch.insert(segment_of(flow.handshake_ack()), 14);
    if (outcome.result != ackf::RES_INSERTED || outcome.where / 2 != static_cast<int>(bank)) {
      harness.bench.checks().fail(harness.bench.now(), name + ": " + label +
                                                           " flow would not take a free slot of bank " +
                                                           std::to_string(bank));
      return false;
    }
    set.opens.push_back(flow);
  }
  return true;
}

// Two flows Y of other pairs into bucket b1 of bank 1. A Y goes to bank 1 only when
// its own bank-0 bucket is full, so two flows W fill that bucket first.
bool fill_bank_one(Harness& harness, ackf::Random& random, unsigned index, ackf::FlowTable& scratch,
                   CollidingSet& set) {
  const ackf::HashSeed& seed = harness.scoreboard.model().table.seed();
  std::string name = "set " + std::to_string(index);

  // Y on the set's b1 and W on each Y's b0
  std::vector<SetFlow> fillers, others;
  uint32_t first_b0 = set.hash.b0;
  for (unsigned pair = 0; pair < 2; pair++) {
    ackf::Tuple other = tuple_where(seed, random, [&](const ackf::HashResult& hash) {
      return hash.b1 == set.hash.b1 && hash.b0 != set.hash.b0 && hash.b0 != first_b0;
    });
    uint32_t own = ackf::hash_key(ackf::canonical_key(other).key, seed).b0;
    first_b0 = own;
    for (unsigned filler = 0; filler < 2; filler++)
      fillers.push_back(set_flow(harness, tuple_where(seed, random, [&](const ackf::HashResult& hash) {
        return hash.b0 == own;
      }), random.next32(), index));
    others.push_back(set_flow(harness, other, random.next32(), index));
  }

  // W to bank 0, then Y to bank 1, checked on the model copy
  if (inject_once("admission-place")) fillers.clear();
  return place_flows(harness, scratch, name, "a W", 0, fillers, set) &&
         place_flows(harness, scratch, name, "a Y", 1, others, set);
}

// An open pair: two flows of the set take bucket b0 of bank 0, and the Y flows of
// fill_bank_one take bucket b1. The burst's insert then displaces into the stash, and
// its chain ends within three moves in a free slot of a W's other bucket.
bool build_open_set(Harness& harness, ackf::Random& random, unsigned index, ackf::FlowTable& scratch,
                    CollidingSet& set) {
  return build_set(harness, random, index, 3, scratch, set) && fill_bank_one(harness, random, index, scratch, set);
}

// One insert on a table with the moves it queues run to the end
struct Chain {
  ackf::OpOutcome outcome;
  unsigned moves = 0, evictions = 0;
};

Chain play_insert(ackf::FlowTable& table, const SetFlow& flow) {
  Chain chain;
  chain.outcome = table.insert(segment_of(flow.handshake_ack()), 14);
  chain.evictions = chain.outcome.evicted;
  std::deque<unsigned> queued(chain.outcome.queued_moves.begin(), chain.outcome.queued_moves.end());
  while (!queued.empty()) {
    ackf::OpOutcome moved = table.move(queued.front());
    queued.pop_front();
    chain.moves += moved.result == ackf::RES_MOVED;
    chain.evictions += moved.evicted;
    queued.insert(queued.end(), moved.queued_moves.begin(), moved.queued_moves.end());
  }
  return chain;
}

constexpr unsigned kOneMoveDraws = 16;

// A set whose insert ends its chain after one move: a random burst flow, two flows X
// of other pairs in its bucket b0 and the Y flows of fill_bank_one in its b1. With
// equal ages the victim is the first slot from the new tag's bits 1:0, and only an X
// moves once into its own free bank-1 bucket, because a Y meets its full b0 and moves a
// W on. The burst is played on a copy of the model table, and a draw whose chain is
// not a single move is drawn again.
bool build_one_move_set(Harness& harness, ackf::Random& random, unsigned index, ackf::FlowTable& scratch,
                        CollidingSet& set) {
  const ackf::HashSeed& seed = harness.scoreboard.model().table.seed();
  std::string name = "set " + std::to_string(index);
  bool reject = inject_once("admission-one-move");
  for (unsigned draw = 0; draw < kOneMoveDraws; draw++) {
    ackf::FlowTable trial = scratch;
    CollidingSet candidate;
    candidate.fresh = set_flow(harness, random_client(random), random.next32(), index);
    candidate.hash = ackf::hash_key(ackf::canonical_key(candidate.fresh.client).key, seed);
    std::vector<SetFlow> lodgers;
    for (unsigned lodger = 0; lodger < 2; lodger++)
      lodgers.push_back(set_flow(harness, tuple_where(seed, random, [&](const ackf::HashResult& hash) {
        return hash.b0 == candidate.hash.b0 && hash.b1 != candidate.hash.b1;
      }), random.next32(), index));
    if (!place_flows(harness, trial, name, "an X", 0, lodgers, candidate) ||
        !fill_bank_one(harness, random, index, trial, candidate))
      return false;

    ackf::FlowTable played = trial;
    Chain chain = play_insert(played, candidate.fresh);
    if (reject || chain.outcome.result != ackf::RES_STASHED || chain.moves != 1 || chain.evictions != 0) continue;
    scratch = std::move(trial);
    set = std::move(candidate);
    return true;
  }
  harness.bench.checks().fail(harness.bench.now(), name + ": none of " + std::to_string(kOneMoveDraws) +
                                                       " draws gave an insert whose chain is one move");
  return false;
}

void queue_handshake(Harness& harness, const SetFlow& flow, Time at, bool with_ack) {
  harness.queue(flow.client_port, flow.syn(), -1, 12, at);
  harness.queue(flow.server_port, flow.syn_ack(), -1, 12, at + 2 * kUs);
  if (with_ack) harness.queue(flow.client_port, flow.handshake_ack(), -1, 12, at + 4 * kUs);
}

// Sets of colliding flows, their slots filled first, then every set's burst handshake
// ACK at one instant, one set per port and the ninth behind the first on port 0. Each
// server answers as soon as its ACK has left the card, and every answer must find its
// flow.
//
// In a closed pair every occupant of the four slots belongs to the new entry's own pair
// of buckets, so the insert evicts one of them at once and leaves the stash alone. In an
// open pair the insert displaces into the stash, and every set beyond the stash's
// entries holds its insert at S1 until a chain ends. However long it is held, its ACK
// must pass within 4 us of its last byte and not by the late policy, and its answer
// must find the flow. The open layout judges this at the pins and the counters only,
// while the other layouts also require each ACK's pass at its insert's grant in time.
enum class Layout { Closed, Open, OneMove };

void phase_colliding_inserts(Harness& harness, Phases& phases, ackf::Random& random, const std::string& name,
                             unsigned set_count, Layout layout) {
  phases.begin(name);
  bool open = layout != Layout::Closed;
  bool in_time = layout == Layout::OneMove;
  Scoreboard& scoreboard = harness.scoreboard;
  const ackf::HashSeed& seed = scoreboard.model().table.seed();
  ackf::FlowTable scratch = scoreboard.model().table;
  std::vector<CollidingSet> sets(set_count);
  for (unsigned index = 0; index < sets.size(); index++) {
    bool built = layout == Layout::Closed ? build_set(harness, random, index, 5, scratch, sets[index])
                 : in_time               ? build_one_move_set(harness, random, index, scratch, sets[index])
                                         : build_open_set(harness, random, index, scratch, sets[index]);
    if (!built) {
      phases.end();
      return;
    }
  }

  // The burst on the model copy, one set at a time with its chain run to the end. A
  // closed pair evicts at once, and an open pair's chain ends in a free slot.
  uint32_t moves_expected = 0, evictions_expected = 0;
  for (unsigned index = 0; index < sets.size(); index++) {
    PairState state = pair_state(scratch, sets[index].hash);
    Chain chain = play_insert(scratch, sets[index].fresh);
    moves_expected += chain.moves;
    evictions_expected += chain.evictions;
    int wanted = open ? ackf::RES_STASHED : ackf::RES_EVICTED;
    if (inject_once("admission-predict")) wanted = ackf::RES_INSERTED;
    if (in_time && inject_once("admission-chain")) chain.moves++;
    char text[240];
    snprintf(text, sizeof text,
             "set %u: with %u slots taken and %s pair its insert would end %s after %u moves and %u evictions in "
             "the model, expected %s%s and %u evictions", index, state.taken, state.closed ? "a closed" : "an open",
             ackf::op_result_name(chain.outcome.result), chain.moves, chain.evictions, ackf::op_result_name(wanted),
             in_time ? " after one move" : "", open ? 0 : 1);
    if (state.taken != 4 || state.closed == open) {
      harness.bench.checks().fail(harness.bench.now(), text);
      phases.end();
      return;
    }
    expect(harness, chain.outcome.result == wanted && chain.evictions == (open ? 0u : 1u) &&
                        (!in_time || chain.moves == 1), text);
  }

  // open every set's flows in turn
  size_t rounds = sets.front().opens.size();
  for (size_t round = 0; round < rounds; round++) {
    for (auto& set : sets)
      queue_handshake(harness, set.opens[round], harness.bench.now(),
                      !(round + 1 == rounds && inject_once("admission-open")));
    harness.drain(300 * kUs);
  }
  for (unsigned index = 0; index < sets.size(); index++) {
    PairState state = pair_state(scoreboard.model().table, sets[index].hash);
    if (inject_once("admission-pair")) state.closed = !state.closed;
    std::string set_name = "set " + std::to_string(index);
    expect(harness, state.taken == 4,
           set_name + " holds " + std::to_string(state.taken) + " of its four slots after its opens");
    expect(harness, state.closed != open,
           set_name + ": its four occupants are " + (state.closed ? "a closed" : "an open") + " pair, expected " +
               (open ? "an open" : "a closed") + " one");
  }
  for (auto& set : sets) queue_handshake(harness, set.fresh, harness.bench.now(), false);
  harness.drain(100 * kUs);

  // S8 times of the burst's inserts and the answers' lookups, and when the stash first
  // filled and first gave an entry back after that
  std::map<uint32_t, Time> insert_at, answer_at;
  std::map<uint32_t, int> answer_result;
  size_t most_stashed = 0;
  Time stash_full = -1, stash_freed = -1;
  scoreboard.on_retire = [&](const ackf::TraceRecord& record, const ackf::OpOutcome& outcome) {
    uint32_t b0 = ackf::hash_key(record.key, seed).b0;
    if (record.kind == ackf::OP_INSERT) insert_at[b0] = harness.bench.now();
    if (record.kind == ackf::OP_LOOKUP && record.dir == 1 && answer_at.count(b0) == 0) {
      answer_at[b0] = harness.bench.now();
      answer_result[b0] = outcome.result;
    }
    size_t stashed = scoreboard.model().table.stash_occupancy();
    if (stashed == ackf::kStashDepth && stash_full < 0) stash_full = harness.bench.now();
    if (stashed < ackf::kStashDepth && stash_full >= 0 && stash_freed < 0) stash_freed = harness.bench.now();
    most_stashed = std::max(most_stashed, stashed);
  };
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  uint64_t deferrals_mark = scoreboard.deferrals, relookups_mark = scoreboard.relookups;
  uint64_t checks_mark = scoreboard.pending_checks;

  // every burst handshake ACK at one instant, then each answer right behind its ACK
  Time burst = harness.bench.now() + 2 * kUs;
  std::vector<ackf::GenFrame> acks, answers;
  for (auto& set : sets) {
    acks.push_back(set.fresh.handshake_ack());
    answers.push_back(set.fresh.answer());
    harness.queue(set.fresh.client_port, acks.back(), -1, 12, burst);
  }
  std::vector<bool> answered(sets.size(), false);
  std::vector<const FrameRecord*> sent(sets.size(), nullptr);
  auto answer_left_acks = [&] {
    for (unsigned index = 0; index < sets.size(); index++) {
      if (answered[index]) continue;
      if (!sent[index] && scoreboard.frame_count() > 0) sent[index] = find_frame(harness, acks[index].index);
      if (!sent[index] || !sent[index]->transmitted) continue;
      answered[index] = true;
      harness.queue(sets[index].fresh.server_port, answers[index]);
    }
    return std::find(answered.begin(), answered.end(), false) == answered.end();
  };
  harness.bench.run_until(burst + 100 * kUs, answer_left_acks);
  harness.drain(500 * kUs);

  // The held insert and the displacement chains run on after the last frame has left,
  // so the counters are read only once every insert is in and the stash is empty.
  bool settled = harness.bench.run_until(harness.bench.now() + 200 * kUs, [&] {
    return insert_at.size() == sets.size() && scoreboard.model().table.stash_occupancy() == 0;
  });
  if (inject_once("admission-settle")) settled = false;
  expect(harness, settled, "an insert was still held or the stash still held entries 200 us after the burst");
  harness.bench.run_until(harness.bench.now() + 5 * kUs);
  CounterSet after = harness.read_counters();
  scoreboard.on_retire = nullptr;
  scoreboard.finish();
  scoreboard.compare_counters(baseline, after, false);

  // the inserts granted once the stash was full were held for a stash entry
  std::vector<unsigned> held;
  Time longest_wait = 0;
  for (unsigned index = 0; index < sets.size(); index++) {
    const FrameRecord* ack = find_frame(harness, acks[index].index);
    if (ack && stash_full >= 0 && ack->granted_at > stash_full) held.push_back(index);
    if (ack && ack->granted_at >= 0) longest_wait = std::max(longest_wait, ack->granted_at - ack->cookie_at);
  }
  if (inject_once("admission-held")) held.push_back(0);
  size_t held_expected = open && set_count > ackf::kStashDepth ? set_count - ackf::kStashDepth : 0;
  expect(harness, held.size() == held_expected,
         std::to_string(held.size()) + " inserts were granted after the stash had filled, expected " +
             std::to_string(held_expected));

  // Every ACK passes at its cookie result within its deadline and leaves within 4 us of
  // its last byte, its answer is sent as it leaves and passes, and every flow is in the
  // table. A held insert's hold time and grant age are printed, and so is how each
  // answer was looked up, directly or deferred behind its flow's insert.
  unsigned answers_sent = 0;
  uint32_t passed[8] = {};
  int least_verdict = INT32_MAX, most_verdict = -1;
  std::string relookup_ages;
  for (unsigned index = 0; index < sets.size(); index++) {
    const FrameRecord* ack = find_frame(harness, acks[index].index);
    const FrameRecord* answer = find_frame(harness, answers[index].index);
    const SetFlow& flow = sets[index].fresh;
    std::string set_name = "set " + std::to_string(index);
    bool is_held = std::find(held.begin(), held.end(), index) != held.end();
    uint32_t b0 = sets[index].hash.b0;
    Time insert = insert_at.count(b0) ? insert_at[b0] : -1;
    if (is_held && inject_once("admission-inserted")) insert = -1;
    if (!ack) {
      harness.bench.checks().fail(harness.bench.now(), set_name + ": the handshake ACK was never sent");
      continue;
    }
    int verdict_age = ack->verdict_age;
    Time after_cookie = ack->verdict_at - ack->cookie_at;
    if ((is_held || held.empty()) && inject_once("admission-in-time")) verdict_age = kVerdictDeadline - kVerdictPath + 1;
    if (ack->verdict_at >= 0) {
      least_verdict = std::min(least_verdict, verdict_age);
      most_verdict = std::max(most_verdict, verdict_age);
    }
    bool at_cookie = ack->cookie_at >= 0 && ack->verdict_at >= 0 && ack->verdict_pass &&
                     std::abs(after_cookie - kCoreCycle) < kCoreCycle / 2;
    expect(harness, at_cookie && verdict_age <= kVerdictDeadline - kVerdictPath,
           set_name + ": the handshake ACK did not pass at its cookie result within its deadline (" +
               (ack->verdict_at < 0 ? std::string("no verdict")
                                    : std::string(ack->verdict_pass ? "pass" : "drop") + " at age " +
                                          std::to_string(verdict_age) + ", " +
                                          std::to_string(std::llround(static_cast<double>(after_cookie) / kCoreCycle)) +
                                          " cycles after the cookie result") +
               ")");
    if (is_held) {
      printf("%s: set %u held its insert for %.3f us, from its cookie result to its grant at age %d; its ACK passed "
             "at its cookie result at age %d, and its insert reached S8 %.3f us after the stash gave an entry back\n",
             name.c_str(), index, (ack->granted_at - ack->cookie_at) / 1e9, ack->grant_age, ack->verdict_age,
             insert < 0 ? -1.0 : (insert - stash_freed) / 1e9);
      expect(harness, stash_freed >= 0 && ack->granted_at >= stash_freed,
             set_name + ": its insert was granted before any stash entry was given back");
    }
    expect(harness, insert >= 0 && scoreboard.model().table.probe(segment_of(flow.answer())).result == ackf::RES_HIT,
           set_name + ": its insert never reached S8 or its flow is not in the table");
    if (!ack->transmitted) {
      harness.bench.checks().fail(harness.bench.now(),
                                  set_name + ": the handshake ACK on port " + std::to_string(flow.client_port) +
                                      " was dropped (" + ack->reason + "), so its answer was never sent");
      continue;
    }
    passed[flow.client_port]++;
    Time latency = ack->left - ack->end;
    if (inject_once("admission-ack-latency")) latency += 4 * kUs;
    char text[160];
    snprintf(text, sizeof text, "%s: the handshake ACK left %.3f us after its last byte, more than 4 us",
             set_name.c_str(), latency / 1e9);
    expect(harness, latency <= 4 * kUs, text);
    if (!answer) {
      harness.bench.checks().fail(harness.bench.now(), set_name + ": no answer was sent after its ACK left");
      continue;
    }
    answers_sent++;
    passed[flow.server_port] += answer->transmitted;
    Time lookup = answer_at.count(b0) ? answer_at[b0] : -1;
    std::string relookup = "not deferred";
    if (answer->pend_checked)
      relookup = answer->pend_passed ? "passed on its flow's pending entry" : "failed on its flow's pending entry";
    if (answer->deferrals) {
      relookup = answer->relookup == Relookup::Retired
                     ? "deferred, its re-lookup granted at age " + std::to_string(answer->relookup_age)
                     : std::string("deferred, its re-lookup discarded");
      if (answer->relookup == Relookup::Retired)
        relookup_ages += (relookup_ages.empty() ? "" : " ") + std::to_string(answer->relookup_age);
    }
    printf("%s: ACK on port %u passed at age %d and left at %.3f us, insert granted at age %d and at S8 %.3f us "
           "after the ACK left, answer on port %u started %.3f us after it, its first lookup at S8 %.3f us after it "
           "(%s), %s, answer %s\n",
           set_name.c_str(), flow.client_port, ack->verdict_age, ack->left / 1e9, ack->grant_age,
           insert < 0 ? -1.0 : (insert - ack->left) / 1e9, flow.server_port, (answer->start - ack->left) / 1e9,
           lookup < 0 ? -1.0 : (lookup - ack->left) / 1e9,
           lookup < 0 ? "none" : ackf::op_result_name(answer_result[b0]), relookup.c_str(),
           answer->transmitted ? "passed" : "dropped");
    Time started = answer->start;
    if (inject_once("admission-answer")) started += kUs;
    expect(harness, started - ack->left < 500 * kNs,
           set_name + ": the answer started " + std::to_string((started - ack->left) / kNs) +
               " ns after its handshake ACK left, not right behind it");
    expect(harness, answer->transmitted, set_name + ": the server's answer was dropped (" + answer->reason + ")");
  }
  size_t stash_expected = open ? std::min<size_t>(set_count, ackf::kStashDepth) : 0;
  if (inject_once("admission-stash")) most_stashed++;
  expect(harness, most_stashed == stash_expected,
         "the burst's inserts filled " + std::to_string(most_stashed) + " stash entries, expected " +
             std::to_string(stash_expected));

  // The counters the burst must move. A closed pair evicts once per set and queues no
  // move, and no ACK or answer of any layout is resolved late. A deferred answer counts
  // as a miss and an invalid cookie, and its re-lookup as a lookup again. An answer
  // checked against its flow's pending entry counts as a miss and an invalid cookie
  // and never hits.
  if (in_time && !held.empty() && inject_once("admission-late-count")) {
    unsigned port = sets[held.front()].fresh.client_port;
    after.engine[kEngineDiscarded]++;
    after.port[port][PC_DROPPED_POLICY]++;
    after.port[port][PC_LATE]++;
  }
  auto engine = [&](unsigned n) { return after.engine[n] - baseline.engine[n]; };
  uint32_t deferred = static_cast<uint32_t>(scoreboard.deferrals - deferrals_mark);
  uint32_t relookups = static_cast<uint32_t>(scoreboard.relookups - relookups_mark);
  uint32_t checked = static_cast<uint32_t>(scoreboard.pending_checks - checks_mark);
  if (inject_once("admission-deferrals")) {
    deferred++;
    relookups++;
  }
  expect_counter(harness, "engine counter 0 (lookups)", engine(0), set_count + answers_sent + relookups);
  expect_counter(harness, "engine counter 1 (hits)", engine(1), answers_sent - checked);
  expect_counter(harness, "engine counter 2 (misses)", engine(2), set_count + deferred + checked);
  expect_counter(harness, "engine counter 3 (valid cookies)", engine(3), set_count);
  expect_counter(harness, "engine counter 4 (invalid cookies)", engine(4), deferred + checked);
  expect_counter(harness, "engine counter 5 (inserts)", engine(5), set_count);
  expect_counter(harness, "engine counter 6 (moves)", engine(6), open ? moves_expected : 0);
  expect_counter(harness, "engine counter 7 (evictions)", engine(7), open ? evictions_expected : set_count);
  expect_counter(harness, "engine counter 12 (discarded)", engine(kEngineDiscarded), 0);
  for (unsigned port = 0; port < 8; port++) {
    auto delta = [&](unsigned n) { return after.port[port][n] - baseline.port[port][n]; };
    std::string counter = "port " + std::to_string(port) + " counter ";
    expect_counter(harness, counter + "5 (passed)", delta(PC_PASSED), passed[port]);
    expect_counter(harness, counter + "6 (dropped by the lookup or the cookie check)", delta(PC_DROPPED_LOOKUP), 0);
    expect_counter(harness, counter + "7 (dropped by a policy)", delta(PC_DROPPED_POLICY), 0);
    expect_counter(harness, counter + "15 (resolved late)", delta(PC_LATE), 0);
  }
  printf("%s: most stash entries in use %zu, inserts held %zu, ACK verdict ages %d to %d, answers checked against "
         "a pending entry %u, answers deferred %u, re-lookups granted %u (ages %s), moves %u, evictions %u, longest "
         "wait from a cookie result to its grant %.3f us, longest insert after its frame left %.3f us\n",
         name.c_str(), most_stashed, held.size(), most_verdict < 0 ? -1 : least_verdict, most_verdict, checked,
         deferred, relookups, relookup_ages.empty() ? "none" : relookup_ages.c_str(), engine(6), engine(7), longest_wait / 1e9,
         scoreboard.insert_lag / 1e9);
  phases.end();
}

void write_policy(Harness& harness, uint32_t policy) {
  harness.spi.write_now(REG_POLICY, policy);
  harness.scoreboard.policy = policy;
}

// A client tuple whose first bucket lies in [from, from + span) modulo the bank
ackf::Tuple tuple_in_buckets(const ackf::HashSeed& seed, ackf::Random& random, uint32_t from, uint32_t span) {
  return tuple_where(seed, random, [&](const ackf::HashResult& hash) {
    return ((hash.b0 - from) & (ackf::kBuckets - 1)) < span;
  });
}

// phase: EPOCH_PERIOD 1 with the loop kept full by the scrubber. One steady flow
// writes every 50 us, from each side in turn, and a new flow is opened every
// millisecond, placed just ahead of where the scrubber will be 2.4 ms later. The age
// written must step by one every millisecond, and a scrub that finds an idle flow two
// epochs behind must clear it.
void phase_aging_epoch(Harness& harness, Phases& phases, ackf::Random& random) {
  phases.begin("aging-epoch");
  Scoreboard& scoreboard = harness.scoreboard;
  const ackf::HashSeed& seed = scoreboard.model().table.seed();
  auto& keys = scoreboard.model().cookies;
  DirectedFlow steady(random_client(random), 0, keys, next_flow_number++);
  open_flow(harness, steady);
  harness.drain(200 * kUs);

  struct Write {
    Time time;
    uint32_t address;
    unsigned age;
  };
  std::vector<Write> writes;
  std::vector<std::pair<Time, uint32_t>> scrubs;
  struct Idle {
    std::unique_ptr<DirectedFlow> flow;
    ackf::Key key;
    int address = -1;
    Time inserted = -1;
    Time visited = -1;
  };
  std::vector<Idle> idle;
  unsigned stale_visits = 0;
  harness.bench.sram().on_write = [&](Time time, uint32_t address, const Data72& word) {
    writes.push_back({time, address, stored_age(word)});
  };
  scoreboard.on_retire = [&](const ackf::TraceRecord& record, const ackf::OpOutcome& outcome) {
    Time now = harness.bench.now();
    if (record.kind == ackf::OP_INSERT) {
      for (auto& entry : idle)
        if (entry.inserted < 0 && record.key == entry.key) {
          entry.address = outcome.address;
          entry.inserted = now;
        }
    }
    if (record.kind != ackf::OP_SCRUB) return;
    scrubs.push_back({now, record.scrub_address});
    for (auto& entry : idle) {
      if (entry.address < 0 || record.scrub_address != static_cast<uint32_t>(entry.address) >> 1) continue;
      entry.visited = now;
      if (now - entry.inserted < kStaleAfter) continue;
      stale_visits++;
      bool cleared = !scoreboard.model().table.valid(static_cast<uint32_t>(entry.address));
      char text[200];
      snprintf(text, sizeof text,
               "idle flow %lld at address %05x, written %.3f ms before, was not cleared by its scrub (epoch %d)",
               static_cast<long long>(entry.flow->number()), entry.address, (now - entry.inserted) / 1e12,
               record.epoch);
      expect(harness, cleared, text);
    }
  };
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  uint64_t moves_before = scoreboard.model().table.counters.moves;

  harness.spi.write_now(REG_EPOCH_PERIOD, 1);
  Time start = harness.bench.now();
  writes.clear();
  const Time length = 6500 * kUs;
  for (unsigned step = 0; step * kWriteSpacing < length; step++) {
    Time at = start + step * kWriteSpacing;
    if (step % 2 == 0) harness.queue(steady.client_port(), steady.client_data(4), -1, 12, at);
    else harness.queue(steady.server_port(), steady.server_data(4), -1, 12, at);
  }

  // new flows at 0.9 to 3.9 ms, each where the scrubber's measured pace puts it 2.4 ms on
  const Time ahead = inject_once("aging-aim") ? 1200 * kUs : 2400 * kUs;
  for (unsigned count = 0; count < 4; count++) {
    harness.bench.run_until(start + 900 * kUs + count * kMs);
    Time now = harness.bench.now();
    double pointer = 0, rate = 75e6 / 4 / 1e15;
    if (scrubs.size() >= 100) {
      auto first = std::lower_bound(scrubs.begin(), scrubs.end(), std::make_pair(scrubs.back().first - 200 * kUs, 0u));
      if (first == scrubs.end() || first->first == scrubs.back().first) first = scrubs.begin();
      rate = static_cast<double>((scrubs.back().second - first->second) & 0x3FFFF) /
             static_cast<double>(scrubs.back().first - first->first);
      pointer = scrubs.back().second + rate * static_cast<double>(now - scrubs.back().first);
    }
    uint32_t target = static_cast<uint32_t>(pointer + rate * static_cast<double>(ahead)) & (ackf::kBuckets - 1);
    Idle entry;
    ackf::Tuple client = tuple_in_buckets(seed, random, target, 64);
    entry.key = ackf::canonical_key(client).key;
    entry.flow = std::make_unique<DirectedFlow>(client, 1 + count % 3, keys, next_flow_number++);
    printf("aging-epoch: idle flow %lld opened at %.3f ms aimed at bucket %05x, scrubber at %05x, %.2f buckets/us\n",
           static_cast<long long>(entry.flow->number()), (now - start) / 1e12, target,
           static_cast<uint32_t>(pointer), rate * 1e9);
    open_flow(harness, *entry.flow);
    idle.push_back(std::move(entry));
  }
  harness.bench.run_until(start + length);
  harness.drain(200 * kUs);
  harness.bench.sram().on_write = nullptr;
  harness.spi.write_now(REG_EPOCH_PERIOD, 10000);

  // The scrubs owed at EPOCH_PERIOD 1 are still paid at the loop's rate after the
  // period is restored. One that clears a slot after the counter snapshot would count
  // in the model alone, so the counters are read once that run of scrubs has ended.
  bool paid = harness.bench.run_until(harness.bench.now() + 2 * kMs, [&] {
    return !scrubs.empty() && harness.bench.now() - scrubs.back().first > 5 * kUs;
  });
  if (inject_once("aging-debt")) paid = false;
  expect(harness, paid, "the scrubber still ran at the loop's rate 2 ms after EPOCH_PERIOD was restored");

  // At a period of 10000 the scrubber still pays about 26 scrubs at each millisecond
  // tick, and every flow of the earlier phases is now stale. A scrub that clears one
  // during a counter read (0.8 ms) counts on one side of the compare only, so the
  // scrubber is stopped for the rest of the case.
  harness.spi.write_now(REG_EPOCH_PERIOD, 0);
  harness.bench.run_until(harness.bench.now() + 5 * kUs);
  scoreboard.on_retire = nullptr;
  CounterSet after = harness.read_counters();
  scoreboard.finish();
  scoreboard.compare_counters(baseline, after, false);

  // the age written steps by one every millisecond
  if (!writes.empty() && inject_once("aging-age")) writes[writes.size() / 2].age ^= 2;
  if (inject_once("aging-writes")) writes.resize(std::min<size_t>(writes.size(), 10));
  std::vector<Time> steps;
  unsigned printed = 0;
  for (size_t at = 1; at < writes.size(); at++) {
    if (writes[at].age == writes[at - 1].age) continue;
    steps.push_back(writes[at].time);
    bool next = writes[at].age == ((writes[at - 1].age + 1) & 3);
    if (!next && printed++ < 4) {
      char text[120];
      snprintf(text, sizeof text, "the age written stepped from %u to %u at %.3f ms", writes[at - 1].age,
               writes[at].age, (writes[at].time - start) / 1e12);
      expect(harness, false, text);
    }
  }
  std::string ages;
  for (size_t at = 0; at < writes.size(); at++)
    if (at == 0 || writes[at].age != writes[at - 1].age) ages += " " + std::to_string(writes[at].age);
  printf("aging-epoch: %zu SRAM writes, ages in order%s, steps at", writes.size(), ages.c_str());
  for (Time step : steps) printf(" %.3f", (step - start) / 1e12);
  printf(" ms\n");
  expect(harness, static_cast<Time>(writes.size()) >= length / kWriteSpacing, "only " + std::to_string(writes.size()) + " SRAM writes");
  expect(harness, steps.size() >= 5, "the age written stepped " + std::to_string(steps.size()) +
                                           " times in " + std::to_string(length / kUs) + " us, expected 5 or more");
  if (!writes.empty()) {
    // each stretch of one age, from its first write to the next step or the last write
    std::vector<std::pair<Time, unsigned>> marks{{writes.front().time, writes.front().age}};
    for (size_t at = 1; at < writes.size(); at++)
      if (writes[at].age != writes[at - 1].age) marks.push_back({writes[at].time, writes[at].age});
    marks.push_back({writes.back().time, writes.back().age});
    for (size_t at = 1; at < marks.size(); at++) {
      Time gap = marks[at].first - marks[at - 1].first;
      bool edge = at == 1 || at + 1 == marks.size();
      bool good = gap <= kMs + kEpochTolerance && (edge || gap >= kMs - kEpochTolerance);
      char text[160];
      snprintf(text, sizeof text, "the age written stayed at %u for %.3f ms (%.3f to %.3f ms), expected a step every "
               "1 ms +- %.0f us", marks[at - 1].second, gap / 1e12, (marks[at - 1].first - start) / 1e12,
               (marks[at].first - start) / 1e12, kEpochTolerance / 1e9);
      expect(harness, good, text);
    }
  }
  uint64_t moves = scoreboard.model().table.counters.moves - moves_before;
  if (inject_once("aging-moves")) moves++;
  expect(harness, moves == 0,
         "moves wrote entries with their own ages during the phase");

  // stale idle flows cleared
  uint32_t scrubbed = after.engine[8] - baseline.engine[8];
  printf("aging-epoch: %zu scrubs, %u of them on an idle flow two epochs behind, engine counter 8 rose by %u\n",
         scrubs.size(), stale_visits, scrubbed);
  expect(harness, stale_visits >= 3,
         "the scrubber reached only " + std::to_string(stale_visits) + " idle flows two epochs behind, expected 3 or more");
  expect(harness, scrubbed >= stale_visits,
         "engine counter 8 rose by " + std::to_string(scrubbed) + " after " + std::to_string(stale_visits) +
             " scrubs of idle flows two epochs behind");
  phases.end();
}

// A burst flow whose insert starts a chain of moves, with the flows that fill its four
// slots and the buckets behind them. The walls are opened first, so that every lodger
// finds its own bank-0 bucket full and goes to bank 1 where it must.
struct ChainSet {
  SetFlow fresh;
  ackf::HashResult hash;
  ackf::Key key;
  std::vector<SetFlow> walls;     // bank 0
  std::vector<SetFlow> lodgers;   // bank 1, then bank 0
  unsigned lodgers_in_bank_one = 0;
  unsigned answer_length = 0;
};

constexpr unsigned kChainDraws = 16;

// The server's sequence number lies at most this many bytes below a granule edge, so
// that the client's reply to an answer of that length passes C3 only on the entry that
// the answer updated, and the answer still fits a 64-byte frame.
constexpr unsigned kAnswerMost = 6;
constexpr Time kFillSpacing = 1200 * kNs;

// Two flows Y of other pairs for bucket b1 of bank 1, each behind two flows W on its
// own b0, which must differ from every bucket in avoid
void lodge_in_bank_one(Harness& harness, ackf::Random& random, unsigned index, uint32_t bucket,
                       std::vector<uint32_t> avoid, ChainSet& chain_set) {
  const ackf::HashSeed& seed = harness.scoreboard.model().table.seed();
  for (unsigned pair = 0; pair < 2; pair++) {
    ackf::Tuple other = tuple_where(seed, random, [&](const ackf::HashResult& hash) {
      return hash.b1 == bucket && std::find(avoid.begin(), avoid.end(), hash.b0) == avoid.end();
    });
    uint32_t own = ackf::hash_key(ackf::canonical_key(other).key, seed).b0;
    avoid.push_back(own);
    for (unsigned wall = 0; wall < 2; wall++)
      chain_set.walls.push_back(set_flow(harness, tuple_where(seed, random, [&](const ackf::HashResult& hash) {
        return hash.b0 == own;
      }), random.next32(), index));
    chain_set.lodgers.push_back(set_flow(harness, other, random.next32(), index));
    chain_set.lodgers_in_bank_one++;
  }
}

// With equal ages the victim is the first slot in circular order from the new tag's
// bits 1:0. For a chain of two moves the tag has bit 1 set and the victim is a Y in
// bank 1, which moves to its own full bank-0 bucket and displaces a W, which moves on
// into its free bank-1 bucket. For three the tag has bit 1 clear and the victim is an X
// of other pairs in bucket b0, whose own bank-1 bucket holds two more Y, so the X
// displaces a Y and the chain goes on as before. A draw whose play on the model copy
// is not such a chain, or whose reply would pass without its answer, is drawn again.
bool build_chain_set(Harness& harness, ackf::Random& random, unsigned index, unsigned moves_wanted,
                     ackf::FlowTable& scratch, ChainSet& chain_set) {
  const ackf::HashSeed& seed = harness.scoreboard.model().table.seed();
  const auto& keys = harness.scoreboard.model().cookies;
  std::string name = "set " + std::to_string(index);
  bool reject = inject_once("chain-reply");
  for (unsigned draw = 0; draw < kChainDraws; draw++) {
    ackf::FlowTable trial = scratch;
    ChainSet candidate;
    ackf::Tuple client;
    for (;;) {
      client = random_client(random);
      candidate.hash = ackf::hash_key(ackf::canonical_key(client).key, seed);
      if (((candidate.hash.tag >> 1) & 1) != (moves_wanted == 2 ? 1u : 0u)) continue;
      uint32_t below_edge = (ackf::kGranule - ((keys.issue(client, 0, 14) + 1) & (ackf::kGranule - 1))) &
                            (ackf::kGranule - 1);
      candidate.answer_length = below_edge + 1;
      if (candidate.answer_length <= kAnswerMost) break;
    }
    candidate.fresh = set_flow(harness, client, random.next32(), index);
    candidate.key = ackf::canonical_key(client).key;

    // Y in b1, X in b0, and for three moves two more Y in the victim X's b1
    const ackf::HashResult& own = candidate.hash;
    lodge_in_bank_one(harness, random, index, own.b1, {own.b0}, candidate);
    std::vector<SetFlow> lodgers;
    for (unsigned lodger = 0; lodger < 2; lodger++)
      lodgers.push_back(set_flow(harness, tuple_where(seed, random, [&](const ackf::HashResult& hash) {
        return hash.b0 == own.b0 && hash.b1 != own.b1;
      }), random.next32(), index));
    if (moves_wanted == 3) {
      uint32_t victim_b1 = ackf::hash_key(ackf::canonical_key(lodgers[own.tag & 1].client).key, seed).b1;
      std::vector<uint32_t> avoid{own.b0};
      for (const SetFlow& flow : candidate.walls) avoid.push_back(ackf::hash_key(ackf::canonical_key(flow.client).key, seed).b0);
      lodge_in_bank_one(harness, random, index, victim_b1, avoid, candidate);
    }
    candidate.lodgers.insert(candidate.lodgers.end(), lodgers.begin(), lodgers.end());

    // each must take a free slot of its bank on the model copy
    bool placed = true;
    for (const SetFlow& flow : candidate.walls) {
      ackf::OpOutcome outcome = trial.insert(segment_of(flow.handshake_ack()), 14);
      placed = placed && outcome.result == ackf::RES_INSERTED && outcome.where / 2 == 0;
    }
    for (unsigned at = 0; at < candidate.lodgers.size(); at++) {
      ackf::OpOutcome outcome = trial.insert(segment_of(candidate.lodgers[at].handshake_ack()), 14);
      placed = placed && outcome.result == ackf::RES_INSERTED &&
               outcome.where / 2 == (at < candidate.lodgers_in_bank_one ? 1 : 0);
    }
    if (!placed) continue;

    // the chain, and the reply that passes only once the answer has updated the entry
    ackf::FlowTable played = trial;
    const SetFlow& fresh = candidate.fresh;
    bool new_flow = played.probe(segment_of(fresh.handshake_ack())).result == ackf::RES_MISS &&
                    played.probe(segment_of(fresh.answer(candidate.answer_length))).result == ackf::RES_MISS;
    Chain chain = play_insert(played, fresh);
    ackf::Segment reply = segment_of(fresh.reply(candidate.answer_length));
    bool needs_answer = played.probe(reply).result == ackf::RES_MISS;
    if (reject) needs_answer = false;
    bool answered = played.lookup(segment_of(fresh.answer(candidate.answer_length))).result == ackf::RES_HIT &&
                    played.probe(reply).result == ackf::RES_HIT;
    if (!new_flow || chain.outcome.result != ackf::RES_STASHED || chain.moves != moves_wanted ||
        chain.evictions != 0 || !needs_answer || !answered)
      continue;
    scratch = std::move(trial);
    chain_set = std::move(candidate);
    return true;
  }
  harness.bench.checks().fail(harness.bench.now(), name + ": none of " + std::to_string(kChainDraws) +
                                                       " draws gave a chain of " + std::to_string(moves_wanted) +
                                                       " moves and a reply that needs its answer");
  return false;
}

// phase: nine new flows, each of whose inserts starts a chain of moves, so that five
// of them wait at S1 for a stash entry. Their handshake ACKs come at one instant, each
// server answers as soon as its ACK has left, and each client replies as soon as the
// answer has left. Every segment must pass in time, and the reply must find the
// answer's update in the table. With hold_needed an answer must also be past its age
// limit when its insert is taken, which chains of three moves give.
void phase_chain_answers(Harness& harness, Phases& phases, ackf::Random& random, const std::string& name,
                         unsigned moves_wanted, bool hold_needed) {
  phases.begin(name);
  Scoreboard& scoreboard = harness.scoreboard;
  constexpr unsigned kSets = 9;
  ackf::FlowTable scratch = scoreboard.model().table;
  std::vector<ChainSet> sets(kSets);
  for (unsigned index = 0; index < kSets; index++) {
    if (!build_chain_set(harness, random, index, moves_wanted, scratch, sets[index])) {
      phases.end();
      return;
    }
  }

  // every wall first, then the lodgers, one handshake ACK every 1.2 us
  std::vector<SetFlow> fills;
  for (const auto& chain_set : sets) fills.insert(fills.end(), chain_set.walls.begin(), chain_set.walls.end());
  for (const auto& chain_set : sets) fills.insert(fills.end(), chain_set.lodgers.begin(), chain_set.lodgers.end());
  Time start = harness.bench.now() + 2 * kUs;
  for (size_t at = 0; at < fills.size(); at++) {
    SetFlow flow = fills[at];
    flow.client_port = at % 8;
    flow.server_port = flow.client_port ^ 4;
    harness.queue(flow.client_port, flow.handshake_ack(), -1, 12, start + static_cast<Time>(at) * kFillSpacing);
  }
  harness.drain(300 * kUs);
  printf("%s: %zu flows opened from %.3f us, one every %.1f us\n", name.c_str(), fills.size(), start / 1e9,
         kFillSpacing / 1e9);

  // the live table: every burst flow's four slots taken by an open pair, all of one age,
  // and each insert, played in burst order on a copy, a chain of the wanted length
  ackf::FlowTable copy = scoreboard.model().table;
  uint32_t moves_expected = 0;
  for (unsigned index = 0; index < kSets; index++) {
    const ChainSet& chain_set = sets[index];
    PairState state = pair_state(scoreboard.model().table, chain_set.hash);
    std::set<unsigned> ages;
    for (unsigned slot = 0; slot < 4; slot++) {
      uint32_t bucket = slot < 2 ? chain_set.hash.b0 : chain_set.hash.b1;
      uint32_t address = ackf::sram_address(slot >> 1, bucket, slot & 1);
      if (copy.valid(address)) ages.insert(copy.word(address).field(49, 2));
    }
    Chain chain = play_insert(copy, chain_set.fresh);
    if (inject_once("chain-predict")) chain.moves++;
    moves_expected += chain.moves;
    char text[240];
    snprintf(text, sizeof text,
             "set %u: %u slots taken by %s pair with %zu ages after the opens, and its insert would end %s after %u "
             "moves and %u evictions in the model, expected an open pair of one age, %s after %u moves and none",
             index, state.taken, state.closed ? "a closed" : "an open", ages.size(),
             ackf::op_result_name(chain.outcome.result), chain.moves, chain.evictions,
             ackf::op_result_name(ackf::RES_STASHED), moves_wanted);
    expect(harness, state.taken == 4 && !state.closed && ages.size() == 1 &&
                        chain.outcome.result == ackf::RES_STASHED && chain.moves == moves_wanted &&
                        chain.evictions == 0,
           text);
  }

  // S8 of each insert, the chain its displacement starts, and the first lookups of the
  // answer and the reply
  std::map<unsigned, Time> insert_at;
  std::map<unsigned, unsigned> chain_of_stash, chain_moves, chain_evictions;
  std::map<unsigned, int> answer_result, reply_result;
  std::map<unsigned, Time> answer_at;
  auto set_of = [&](const ackf::Key& key) {
    for (unsigned index = 0; index < kSets; index++)
      if (sets[index].key == key) return static_cast<int>(index);
    return -1;
  };
  scoreboard.on_retire = [&](const ackf::TraceRecord& record, const ackf::OpOutcome& outcome) {
    if (record.kind == ackf::OP_MOVE) {
      auto found = chain_of_stash.find(static_cast<unsigned>(record.stash_index));
      if (found == chain_of_stash.end()) return;
      unsigned index = found->second;
      chain_moves[index] += outcome.result == ackf::RES_MOVED;
      chain_evictions[index] += outcome.evicted;
      if (outcome.queued_moves.empty()) chain_of_stash.erase(found);
      return;
    }
    int index = set_of(record.key);
    if (index < 0) return;
    const SetFlow& flow = sets[index].fresh;
    if (record.kind == ackf::OP_INSERT) {
      insert_at[index] = harness.bench.now();
      if (outcome.result == ackf::RES_STASHED) chain_of_stash[outcome.queued_moves.front()] = index;
    }
    if (record.kind != ackf::OP_LOOKUP) return;
    if (record.seq == flow.cookie + 1 && !answer_result.count(index)) {
      answer_result[index] = outcome.result;
      answer_at[index] = harness.bench.now();
    }
    if (record.seq == flow.isn + 1 && record.ack == flow.cookie + 1 + sets[index].answer_length &&
        !reply_result.count(index))
      reply_result[index] = outcome.result;
  };
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();

  // the nine ACKs at one instant, the ninth behind the first on port 0; each answer as
  // its ACK leaves and each reply as its answer leaves
  Time burst = harness.bench.now() + 2 * kUs;
  std::vector<ackf::GenFrame> acks, answers, replies;
  for (unsigned index = 0; index < kSets; index++) {
    const ChainSet& chain_set = sets[index];
    acks.push_back(chain_set.fresh.handshake_ack());
    answers.push_back(chain_set.fresh.answer(chain_set.answer_length));
    replies.push_back(chain_set.fresh.reply(chain_set.answer_length));
    harness.queue(chain_set.fresh.client_port, acks.back(), -1, 12, burst);
  }
  std::vector<const FrameRecord*> ack_frames(kSets, nullptr), answer_frames(kSets, nullptr);
  std::vector<bool> answered(kSets, false), replied(kSets, false);
  auto follow = [&] {
    bool done = true;
    for (unsigned index = 0; index < kSets; index++) {
      const SetFlow& flow = sets[index].fresh;
      if (!ack_frames[index]) ack_frames[index] = find_frame(harness, acks[index].index);
      if (!answered[index] && ack_frames[index] && ack_frames[index]->transmitted) {
        answered[index] = true;
        harness.queue(flow.server_port, answers[index]);
      }
      if (answered[index] && !answer_frames[index]) answer_frames[index] = find_frame(harness, answers[index].index);
      if (!replied[index] && answer_frames[index] && answer_frames[index]->transmitted) {
        replied[index] = true;
        harness.queue(flow.client_port, replies[index]);
      }
      done = done && replied[index];
    }
    return done;
  };
  harness.bench.run_until(burst + 100 * kUs, follow);
  harness.drain(500 * kUs);
  bool settled = harness.bench.run_until(harness.bench.now() + 200 * kUs, [&] {
    return insert_at.size() == kSets && scoreboard.model().table.stash_occupancy() == 0;
  });
  expect(harness, settled, "an insert was still held or the stash still held entries 200 us after the burst");
  harness.bench.run_until(harness.bench.now() + 5 * kUs);
  CounterSet after = harness.read_counters();
  scoreboard.on_retire = nullptr;
  scoreboard.finish();
  scoreboard.compare_counters(baseline, after, false);

  // each set's ACK, answer and reply, its insert's hold and chain, and the answer's age
  // when the insert was taken at S1
  unsigned held_past = 0;
  long ninth_answer_age = -1;
  std::string hold_ages, chain_lengths;
  bool unheld = inject_once("chain-unheld");
  for (unsigned index = 0; index < kSets; index++) {
    const SetFlow& flow = sets[index].fresh;
    std::string set_name = "set " + std::to_string(index);
    const FrameRecord* ack = find_frame(harness, acks[index].index);
    const FrameRecord* answer = find_frame(harness, answers[index].index);
    const FrameRecord* reply = find_frame(harness, replies[index].index);
    unsigned moves = chain_moves.count(index) ? chain_moves[index] : 0;
    if (index == 0 && inject_once("chain-moves")) moves++;
    chain_lengths += (chain_lengths.empty() ? "" : " ") + std::to_string(moves);
    expect(harness, insert_at.count(index) && moves == moves_wanted && chain_evictions[index] == 0,
           set_name + ": its insert " + (insert_at.count(index) ? "started a chain of " + std::to_string(moves) +
                                                                      " moves and " +
                                                                      std::to_string(chain_evictions[index]) +
                                                                      " evictions, expected " +
                                                                      std::to_string(moves_wanted) + " and none"
                                                                : std::string("never reached S8")));
    if (!ack) {
      harness.bench.checks().fail(harness.bench.now(), set_name + ": the handshake ACK was never sent");
      continue;
    }
    long hold = ack->granted_at < 0 || ack->cookie_at < 0
                    ? -1
                    : std::lround(static_cast<double>(ack->granted_at - ack->cookie_at) / kCoreCycle);
    hold_ages += (hold_ages.empty() ? "" : ", ") + std::to_string(ack->grant_age) + " (" + std::to_string(hold) + ")";
    expect(harness, ack->transmitted && ack->left - ack->end <= 4 * kUs,
           set_name + ": the handshake ACK on port " + std::to_string(flow.client_port) +
               (ack->transmitted ? " left " + std::to_string((ack->left - ack->end) / kNs) + " ns after its last byte"
                                 : " was dropped (" + ack->reason + ")"));
    if (!answer) {
      harness.bench.checks().fail(harness.bench.now(), set_name + ": no answer was sent, as its ACK never left");
      continue;
    }

    // the answer's age when its flow's insert was taken at S1, which a re-lookup behind
    // that insert would need to keep within LOOKUP_DISCARD_AGE
    long answer_age = -1;
    if (answer->allocated >= 0 && ack->granted_at >= 0)
      answer_age = std::lround(static_cast<double>(ack->granted_at - answer->allocated) / kCoreCycle);
    bool missed_first = answer_at.count(index) && answer_result[index] == ackf::RES_MISS &&
                        ack->granted_at >= 0 && answer_at[index] < ack->granted_at;
    if (unheld) answer_age = kDiscardAge;
    if (missed_first && answer_age > kDiscardAge) held_past++;
    if (index == kSets - 1) ninth_answer_age = answer_age;
    printf("%s: %s: ACK on port %u passed at age %d, insert taken at S1 at age %d, %ld cycles after its cookie result, "
           "chain of %u moves; answer of %u bytes on port %u %s at S8 (%s), age %ld at the insert's take, "
           "verdict age %d, %s %.3f us after its last byte; reply %s (%s)\n",
           name.c_str(), set_name.c_str(), flow.client_port, ack->verdict_age, ack->grant_age, hold, moves,
           sets[index].answer_length, flow.server_port, missed_first ? "missed before the take" : "looked up",
           answer_result.count(index) ? ackf::op_result_name(answer_result[index]) : "never",
           answer_age, answer->verdict_age, answer->transmitted ? "left" : "dropped",
           answer->transmitted ? (answer->left - answer->end) / 1e9 : -1.0,
           reply ? (reply->transmitted ? "passed" : "dropped") : "never sent",
           reply_result.count(index) ? ackf::op_result_name(reply_result[index]) : "no lookup");
    expect(harness, answer->transmitted && answer->left - answer->end <= 4 * kUs,
           set_name + ": the answer on port " + std::to_string(flow.server_port) +
               (answer->transmitted ? " left " + std::to_string((answer->left - answer->end) / kNs) +
                                          " ns after its last byte"
                                    : " was dropped (" + answer->reason + ")"));
    if (!reply) {
      harness.bench.checks().fail(harness.bench.now(), set_name + ": no reply was sent, as its answer never left");
      continue;
    }
    expect(harness, reply->transmitted && reply_result.count(index) && reply_result[index] == ackf::RES_HIT,
           set_name + ": the client's reply to the answer did not find the flow (" + reply->reason + ")");
  }
  printf("%s: insert grant ages at S1 (cycles after the cookie result): %s; chains of %s moves; the ninth answer "
         "%ld cycles old at its insert's take; %u inserts taken after their answer's age passed %d\n",
         name.c_str(), hold_ages.c_str(), chain_lengths.c_str(), ninth_answer_age, held_past, kDiscardAge);
  if (hold_needed)
    expect(harness, held_past > 0,
           "no answer missed at S8 and was older than " + std::to_string(kDiscardAge) +
               " cycles when its flow's insert was taken at S1, so the burst did not hold an insert long enough");

  auto engine = [&](unsigned n) { return after.engine[n] - baseline.engine[n]; };
  expect_counter(harness, "engine counter 6 (moves)", engine(6), moves_expected);
  expect_counter(harness, "engine counter 7 (evictions)", engine(7), 0);
  expect_counter(harness, "engine counter 12 (discarded)", engine(kEngineDiscarded), 0);
  for (unsigned port = 0; port < 8; port++)
    expect_counter(harness, "port " + std::to_string(port) + " counter 15 (resolved late)",
                   after.port[port][PC_LATE] - baseline.port[port][PC_LATE], 0);
  phases.end();
}


// A new flow whose handshake ACK comes twice, once on its own link and once on another,
// with the server's answer, the client's reply, which acknowledges the answer's data,
// and the server's next segment, which acknowledges the reply's. The server's sequence
// number lies just below a granule edge and the client's on one, so the reply passes
// C3 only on an entry that the answer updated and the next segment only on one that the
// reply updated.
struct TwinFlow {
  SetFlow flow;
  ackf::Key key;
  unsigned copy_port = 0;
  unsigned answer_length = 0;
  ackf::GenFrame next() const {
    return flow.make(false, ackf::kAck | ackf::kPsh, flow.cookie + 1 + answer_length, flow.isn + 5, 4000, 4,
                     ackf::SEG_DATA, -1);
  }
};

bool build_twin(Harness& harness, ackf::Random& random, unsigned index, unsigned port, const ackf::FlowTable& table,
                TwinFlow& twin) {
  const auto& keys = harness.scoreboard.model().cookies;
  bool reject = inject_once("twin-reply");
  for (unsigned draw = 0; draw < kChainDraws; draw++) {
    ackf::Tuple client;
    for (;;) {
      client = random_client(random);
      uint32_t below_edge = (ackf::kGranule - ((keys.issue(client, 0, 14) + 1) & (ackf::kGranule - 1))) &
                            (ackf::kGranule - 1);
      twin.answer_length = below_edge + 1;
      if (twin.answer_length <= kAnswerMost) break;
    }
    uint32_t isn = (random.next32() & ~(ackf::kGranule - 1)) - 1;
    twin.flow = set_flow(harness, client, isn, index);
    twin.flow.client_port = port;
    twin.flow.server_port = port ^ 4;
    twin.copy_port = port ^ 1;
    twin.key = ackf::canonical_key(client).key;

    // on a copy of the table: a new flow whose reply needs the answer and whose next
    // segment needs the reply
    ackf::FlowTable played = table;
    const TwinFlow& candidate = twin;
    ackf::Segment reply = segment_of(candidate.flow.reply(candidate.answer_length));
    ackf::Segment next = segment_of(candidate.next());
    bool fresh = played.probe(segment_of(candidate.flow.handshake_ack())).result == ackf::RES_MISS;
    bool inserted = played.insert(segment_of(candidate.flow.handshake_ack()), 14).result == ackf::RES_INSERTED;
    bool reply_waits = played.probe(reply).result == ackf::RES_MISS;
    bool answered = played.lookup(segment_of(candidate.flow.answer(candidate.answer_length))).result == ackf::RES_HIT;
    bool next_waits = played.probe(next).result == ackf::RES_MISS;
    bool replied = played.lookup(reply).result == ackf::RES_HIT;
    bool next_passes = played.probe(next).result == ackf::RES_HIT;
    if (reject) next_waits = false;
    if (fresh && inserted && reply_waits && answered && next_waits && replied && next_passes) return true;
  }
  harness.bench.checks().fail(harness.bench.now(), "twin " + std::to_string(index) + ": none of " +
                                                       std::to_string(kChainDraws) +
                                                       " draws gave a flow whose reply needs its answer and whose "
                                                       "next segment needs the reply");
  return false;
}

constexpr unsigned kBlockers = 8;
constexpr unsigned kTwins = 4;
constexpr Time kTwinSpacing = 400 * kNs;
constexpr Time kCopyDelay = 80 * kNs;
// ring place of the first twin's first insert, so that the second twin's two inserts
// take places 19 and 0 and the newer one has the lower place
constexpr int kTwinPlace = kPendingRing - 3;

// phase: eight flows whose inserts start chains of three moves hold S1's inserts behind
// the stash, and four new flows each send their handshake ACK twice, on two links 80 ns
// apart, so that both copies miss at S8 before the first one's cookie result and two
// inserts of the flow wait at S1. Each server answers as soon as the first copy has
// left, while both inserts wait, and the answer must pass on the pending entry of the
// newer insert. The client's reply and the server's next segment must find the answer's
// update, however the two inserts are then written.
void phase_two_insert_answers(Harness& harness, Phases& phases, ackf::Random& random, const std::string& name) {
  phases.begin(name);
  Scoreboard& scoreboard = harness.scoreboard;
  ackf::FlowTable scratch = scoreboard.model().table;
  std::vector<ChainSet> blockers(kBlockers);
  for (unsigned index = 0; index < kBlockers; index++) {
    if (!build_chain_set(harness, random, index, 3, scratch, blockers[index])) {
      phases.end();
      return;
    }
  }
  std::vector<TwinFlow> twins(kTwins);
  for (unsigned index = 0; index < kTwins; index++) {
    if (!build_twin(harness, random, index, 2 * index, scratch, twins[index])) {
      phases.end();
      return;
    }
  }

  // the blockers' walls and lodgers, one handshake ACK every 1.2 us
  std::vector<SetFlow> fills;
  for (const auto& blocker : blockers) fills.insert(fills.end(), blocker.walls.begin(), blocker.walls.end());
  for (const auto& blocker : blockers) fills.insert(fills.end(), blocker.lodgers.begin(), blocker.lodgers.end());
  Time start = harness.bench.now() + 2 * kUs;
  for (size_t at = 0; at < fills.size(); at++) {
    SetFlow flow = fills[at];
    flow.client_port = at % 8;
    flow.server_port = flow.client_port ^ 4;
    harness.queue(flow.client_port, flow.handshake_ack(), -1, 12, start + static_cast<Time>(at) * kFillSpacing);
  }
  harness.drain(300 * kUs);

  // New flows of their own, so that the burst's serials put the second twin's inserts
  // on either side of the ring's end
  int next_serial = scoreboard.next_pending_serial();
  int padding = ((kTwinPlace - static_cast<int>(kBlockers) - next_serial) % kPendingRing + kPendingRing) % kPendingRing;
  const ackf::HashSeed& seed = scoreboard.model().table.seed();
  for (int pad = 0; pad < padding; pad++) {
    SetFlow flow = set_flow(harness, tuple_where(seed, random, [&](const ackf::HashResult& hash) {
      return scoreboard.model().table.valid(ackf::sram_address(0, hash.b0, 0)) == false;
    }), random.next32(), static_cast<unsigned>(pad));
    harness.queue(flow.client_port, flow.handshake_ack(), -1, 12,
                  harness.bench.now() + 2 * kUs + static_cast<Time>(pad) * kFillSpacing);
  }
  harness.drain(100 * kUs);
  printf("%s: %zu flows opened, %d more to bring the burst's first serial to %d modulo %d\n", name.c_str(),
         fills.size(), padding, (kTwinPlace - static_cast<int>(kBlockers) + kPendingRing) % kPendingRing, kPendingRing);

  // every blocker's four slots taken by an open pair and its insert a chain of three
  // moves on the live table
  ackf::FlowTable copy = scoreboard.model().table;
  for (unsigned index = 0; index < kBlockers; index++) {
    PairState state = pair_state(copy, blockers[index].hash);
    Chain chain = play_insert(copy, blockers[index].fresh);
    expect(harness, state.taken == 4 && !state.closed && chain.outcome.result == ackf::RES_STASHED &&
                        chain.moves == 3 && chain.evictions == 0,
           "blocker " + std::to_string(index) + ": " + std::to_string(state.taken) +
               " slots taken and its insert would end " + ackf::op_result_name(chain.outcome.result) + " after " +
               std::to_string(chain.moves) + " moves, expected an open pair and a chain of three");
  }

  // the inserts and first lookups of each twin's segments
  std::map<unsigned, std::vector<Time>> insert_at;
  std::map<unsigned, std::vector<int>> insert_result;
  std::map<unsigned, int> reply_result, next_result;
  auto twin_of = [&](const ackf::Key& key) {
    for (unsigned index = 0; index < kTwins; index++)
      if (twins[index].key == key) return static_cast<int>(index);
    return -1;
  };
  scoreboard.on_retire = [&](const ackf::TraceRecord& record, const ackf::OpOutcome& outcome) {
    int index = twin_of(record.key);
    if (index < 0) return;
    const TwinFlow& twin = twins[index];
    if (record.kind == ackf::OP_INSERT) {
      insert_at[index].push_back(harness.bench.now());
      insert_result[index].push_back(outcome.result);
    }
    if (record.kind != ackf::OP_LOOKUP) return;
    if (record.seq == twin.flow.isn + 1 && record.ack == twin.flow.cookie + 1 + twin.answer_length &&
        !reply_result.count(index))
      reply_result[index] = outcome.result;
    if (record.seq == twin.flow.cookie + 1 + twin.answer_length && !next_result.count(index))
      next_result[index] = outcome.result;
  };
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  uint64_t several_mark = scoreboard.pending_several, wrapped_mark = scoreboard.pending_wrapped;
  uint64_t held_mark = scoreboard.pending_changed_held, changed_mark = scoreboard.pending_changed_writes;

  // the blockers' ACKs at one instant, then each twin's two copies
  Time burst = harness.bench.now() + 2 * kUs;
  for (const auto& blocker : blockers) harness.queue(blocker.fresh.client_port, blocker.fresh.handshake_ack(), -1, 12, burst);
  std::vector<ackf::GenFrame> acks, copies, answers, replies, nexts;
  for (unsigned index = 0; index < kTwins; index++) {
    const TwinFlow& twin = twins[index];
    Time at = burst + kUs + static_cast<Time>(index) * kTwinSpacing;
    acks.push_back(twin.flow.handshake_ack());
    copies.push_back(twin.flow.handshake_ack());
    copies.back().port = twin.copy_port;
    answers.push_back(twin.flow.answer(twin.answer_length));
    replies.push_back(twin.flow.reply(twin.answer_length));
    nexts.push_back(twin.next());
    harness.queue(twin.flow.client_port, acks.back(), -1, 12, at);
    harness.queue(twin.copy_port, copies.back(), -1, 12, at + kCopyDelay);
  }

  // each answer as the first copy leaves, each reply as the answer leaves, and so on
  std::vector<unsigned> stage(kTwins, 0);
  auto follow = [&] {
    bool done = true;
    for (unsigned index = 0; index < kTwins; index++) {
      const TwinFlow& twin = twins[index];
      const ackf::GenFrame* before[3] = {&acks[index], &answers[index], &replies[index]};
      const ackf::GenFrame* after[3] = {&answers[index], &replies[index], &nexts[index]};
      unsigned ports[3] = {twin.flow.server_port, twin.flow.client_port, twin.flow.server_port};
      while (stage[index] < 3) {
        const FrameRecord* sent = find_frame(harness, before[stage[index]]->index);
        if (!sent || !sent->transmitted) break;
        harness.queue(ports[stage[index]], *after[stage[index]]);
        stage[index]++;
      }
      done = done && stage[index] == 3;
    }
    return done;
  };
  harness.bench.run_until(burst + 100 * kUs, follow);
  harness.drain(500 * kUs);
  bool settled = harness.bench.run_until(harness.bench.now() + 200 * kUs, [&] {
    return scoreboard.model().table.stash_occupancy() == 0 && scoreboard.model().table.pending().empty();
  });
  expect(harness, settled, "an insert was still pending or the stash still held entries 200 us after the burst");
  harness.bench.run_until(harness.bench.now() + 5 * kUs);
  CounterSet after = harness.read_counters();
  scoreboard.on_retire = nullptr;
  scoreboard.finish();
  scoreboard.compare_counters(baseline, after, false);

  // each twin: both copies pass in time, its answer passes on a pending entry, and the
  // reply and the next segment pass on the answer's update
  unsigned two_pending = 0, two_wrapped = 0;
  auto in_time = [](const FrameRecord* frame) { return frame && frame->transmitted && frame->left - frame->end <= 4 * kUs; };
  auto how = [](const FrameRecord* frame, const std::map<unsigned, int>& results, unsigned index) {
    if (!frame) return std::string("never sent");
    std::string first = results.count(index) ? ackf::op_result_name(results.at(index)) : "no lookup";
    if (frame->pend_checked) first += frame->pend_passed ? ", passed on a pending entry" : ", failed on a pending entry";
    if (frame->deferrals) first += ", deferred";
    return first + (frame->transmitted ? ", left" : ", dropped");
  };
  for (unsigned index = 0; index < kTwins; index++) {
    const TwinFlow& twin = twins[index];
    std::string twin_name = "twin " + std::to_string(index);
    const FrameRecord* ack = find_frame(harness, acks[index].index);
    const FrameRecord* copied = find_frame(harness, copies[index].index);
    const FrameRecord* answer = find_frame(harness, answers[index].index);
    const FrameRecord* reply = find_frame(harness, replies[index].index);
    const FrameRecord* next = find_frame(harness, nexts[index].index);
    unsigned inserts = static_cast<unsigned>(insert_at[index].size());
    std::string results;
    for (int result : insert_result[index]) results += std::string(results.empty() ? "" : " ") + ackf::op_result_name(result);
    bool two = answer && answer->pend_checked && answer->pend_untaken >= 2;
    if (two) two_pending++;
    if (two && answer->pend_wrapped) two_wrapped++;
    printf("%s: %s: ACK on port %u %s at age %d, its copy on port %u %s%s; %u inserts at S8 (%s), granted at ages %d "
           "and %d; answer met %u pending inserts, %u untaken, checked ring place %d%s; reply %s; next segment %s\n",
           name.c_str(), twin_name.c_str(), twin.flow.client_port, in_time(ack) ? "passed" : "failed",
           ack ? ack->verdict_age : -1, twin.copy_port, in_time(copied) ? "passed" : "failed",
           copied && copied->pend_checked ? " on the first copy's pending entry" : "", inserts, results.c_str(),
           ack ? ack->grant_age : -1, copied ? copied->grant_age : -1, answer ? answer->pend_met : 0,
           answer ? answer->pend_untaken : 0, answer ? answer->pend_place : -1,
           answer && answer->pend_wrapped ? ", below the older insert's" : "", how(reply, reply_result, index).c_str(),
           how(next, next_result, index).c_str());
    expect(harness, in_time(ack) && in_time(copied),
           twin_name + ": a copy of the handshake ACK was dropped or left more than 4 us after its last byte");
    expect(harness, answer && in_time(answer) && answer->pend_checked && answer->pend_passed,
           twin_name + ": the answer did not pass on a pending entry within 4 us of its last byte (" +
               (answer ? answer->reason : std::string("never sent")) + ")");
    expect(harness, reply && in_time(reply) && next && in_time(next),
           twin_name + ": the reply or the server's next segment did not pass within 4 us (reply " +
               how(reply, reply_result, index) + ", next segment " + how(next, next_result, index) + ")");
  }
  uint32_t several = static_cast<uint32_t>(scoreboard.pending_several - several_mark);
  uint32_t wrapped = static_cast<uint32_t>(scoreboard.pending_wrapped - wrapped_mark);
  uint32_t changed = static_cast<uint32_t>(scoreboard.pending_changed_writes - changed_mark);
  uint32_t held = static_cast<uint32_t>(scoreboard.pending_changed_held - held_mark);
  printf("%s: answers that found two untaken inserts of their flow %u of %u, %u of them with the ring wrapped "
         "between the two; checks among several untaken inserts %u, %u of them with the ring wrapped; inserts that "
         "wrote a changed entry %u, %u of them with their flow already held\n",
         name.c_str(), two_pending, kTwins, two_wrapped, several, wrapped, changed, held);
  if (inject_once("twin-unheld")) two_pending = 0;
  expect(harness, two_pending > 0, "no answer found two untaken inserts of its flow, so the phase did not check the "
                                   "choice among several pending entries");
  if (inject_once("twin-unwrapped")) two_wrapped = 0;
  expect(harness, two_wrapped > 0, "no answer found its flow's newer insert at a lower ring place than the older "
                                   "one, so the phase did not check the choice across the ring's end");

  auto engine = [&](unsigned n) { return after.engine[n] - baseline.engine[n]; };
  expect_counter(harness, "engine counter 12 (discarded)", engine(kEngineDiscarded), 0);
  for (unsigned port = 0; port < 8; port++)
    expect_counter(harness, "port " + std::to_string(port) + " counter 15 (resolved late)",
                   after.port[port][PC_LATE] - baseline.port[port][PC_LATE], 0);
  phases.end();
}

}  // namespace

// The phases up to the burst under the late-pass policy. aging-admission stops before
// that phase, which runs in the case held-late-pass.
static bool aging_admission_bursts(Harness& harness, Phases& phases, ackf::Random& random, uint64_t seed, bool late_pass) {
  ackf::HashSeed hash_seed = random_seed(random);
  hash_seed[4] = hash_seed[0];
  write_host_config(harness, hash_seed, random_secret(random), static_cast<uint16_t>(random.next32()));
  phase_colliding_inserts(harness, phases, random, "five-inserts-answer", 5, Layout::Closed);
  phase_colliding_inserts(harness, phases, random, "held-insert-answer", 9, Layout::Open);
  if (!late_pass) return true;

  // The same burst under the late-pass policy, its layout drawn from its own generator.
  ackf::Random late_pass_random(seed * 131 + 29);
  write_policy(harness, ackf::kPolicyReset | 1u << kPolicyLate);
  phase_colliding_inserts(harness, phases, late_pass_random, "held-insert-late-pass", 9, Layout::Open);
  write_policy(harness, ackf::kPolicyReset);
  return true;
}

CaseResult run_aging_admission(const CaseOptions& options) {
  uint64_t seed = options.seed + 9000;
  Harness harness(drifting_config(seed));
  Phases phases(harness, true);
  if (!harness.bring_up()) return phases.abort(5);
  ackf::Random random(seed * 131 + 17);
  aging_admission_bursts(harness, phases, random, seed, false);
  phase_colliding_inserts(harness, phases, random, "closed-nine", 9, Layout::Closed);
  phase_aging_epoch(harness, phases, random);
  phase_colliding_inserts(harness, phases, random, "held-in-time", 6, Layout::OneMove);
  harness.finish("aging-admission", false, nullptr);
  return phases.result();
}

CaseResult run_held_late_pass(const CaseOptions& options) {
  uint64_t seed = options.seed + 9000;
  Harness harness(drifting_config(seed));
  Phases phases(harness, true);
  if (!harness.bring_up()) return phases.abort(3);
  ackf::Random random(seed * 131 + 17);
  aging_admission_bursts(harness, phases, random, seed, true);
  harness.finish("held-late-pass", false, nullptr);
  return phases.result();
}

// Nine new flows at one instant after a random HASH_SEED and secret, with the epoch
// stopped so that every occupant has the same age. The case takes its own seeds apart
// from aging-admission's.
static CaseResult run_chain_answer(const CaseOptions& options, const std::string& name, unsigned moves,
                                   bool hold_needed) {
  uint64_t seed = options.seed + 9100;
  Harness harness(drifting_config(seed));
  Phases phases(harness, true);
  if (!harness.bring_up()) return phases.abort(1);
  ackf::Random random(seed * 131 + 23);
  harness.write_seed(random_seed(random));
  harness.write_secret(random_secret(random), static_cast<uint16_t>(random.next32()));
  harness.set_control(true, false);
  harness.spi.write_now(REG_EPOCH_PERIOD, 0);
  phase_chain_answers(harness, phases, random, name, moves, hold_needed);
  harness.finish(name, false, nullptr);
  return phases.result();
}

// Chains of two moves hold no insert past its answer's age limit, so the hold is
// printed and not required.
CaseResult run_two_move_chain_answer(const CaseOptions& options) {
  return run_chain_answer(options, "two-move-chain-answer", 2, false);
}

CaseResult run_three_move_chain_answer(const CaseOptions& options) {
  return run_chain_answer(options, "three-move-chain-answer", 3, true);
}

// The two-insert burst under each late policy, each on a layout of its own, after the
// set-up of the chain cases
CaseResult run_two_insert_answer(const CaseOptions& options) {
  uint64_t seed = options.seed + 9200;
  Harness harness(drifting_config(seed));
  Phases phases(harness, true);
  if (!harness.bring_up()) return phases.abort(2);
  ackf::Random random(seed * 131 + 31);
  harness.write_seed(random_seed(random));
  harness.write_secret(random_secret(random), static_cast<uint16_t>(random.next32()));
  harness.set_control(true, false);
  harness.spi.write_now(REG_EPOCH_PERIOD, 0);
  phase_two_insert_answers(harness, phases, random, "two-insert-answer");
  ackf::Random late_pass_random(seed * 131 + 37);
  write_policy(harness, ackf::kPolicyReset | 1u << kPolicyLate);
  phase_two_insert_answers(harness, phases, late_pass_random, "two-insert-answer-late-pass");
  write_policy(harness, ackf::kPolicyReset);
  harness.finish("two-insert-answer", false, nullptr);
  return phases.result();
}

}  // namespace tb
