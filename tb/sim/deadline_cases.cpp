// Frame deadline cases: late frames and their policy, the engine above its rate, the DR-17 load
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <memory>
#include <unordered_map>
#include <vector>

#include "case_util.h"

namespace tb {

namespace {

enum DeadlineRegister : uint16_t {
  REG_CAPTURE_RATE = 0x0025
};

constexpr Time kFrameTime = (64 + 20) * 8 * kNs;

int64_t next_flow_number = 5ll << 30;

void set_policy(Harness& harness, uint32_t policy) {
  harness.spi.write_now(REG_POLICY, policy);
  harness.scoreboard.policy = policy;
}

// The reset policy with the shed and late bits given. Where the two differ, a lookup
// that never reached S8 is told shed or late by whether its frame leaves.
uint32_t policy_with(bool shed_pass, bool late_pass) {
  uint32_t policy = ackf::kPolicyReset & ~(1u << ackf::POLICY_SHED) & ~(1u << kPolicyLate);
  if (shed_pass) policy |= 1u << ackf::POLICY_SHED;
  if (late_pass) policy |= 1u << kPolicyLate;
  return policy;
}

double core_clock_hz(Harness& harness) {
  for (unsigned index = 0; index < 4; index++) {
    double hz = harness.bench.pll_output_hz(index);
    if (hz > 70e6 && hz < 80e6) return hz;
  }
  return 75e6;
}

ackf::GenFrame stranger_ack(Harness& harness, ackf::Random& random, unsigned link) {
  DirectedFlow stranger(random_client(random), link, harness.scoreboard.model().cookies, next_flow_number++);
  return stranger.forged_ack(true, random.next32(), random.next32());
}

// A late burst: data segments of established flows back to back on port 0, one frame
// each, and handshake ACKs with valid cookies back to back on ports 1 to 7. That asks
// the engine for 15 operations per 50.4 core cycles against the 12.6 its four-cycle loop
// gives, so every port's requests wait longer from round to round until S1 discards
// them and their frames are resolved late.
struct LateBurst {
  std::vector<std::unique_ptr<DirectedFlow>> flows;   // one per frame of port 0
  uint64_t first_frame = 0;
  std::vector<uint64_t> burst_frames[8];
};

void open_flows(Harness& harness, ackf::Random& random, LateBurst& burst, unsigned count) {
  auto& keys = harness.scoreboard.model().cookies;
  for (unsigned index = 0; index < count; index++) {
    burst.flows.push_back(std::make_unique<DirectedFlow>(random_client(random), 0, keys, next_flow_number++));
    open_flow(harness, *burst.flows.back());
  }
  harness.drain(500 * kUs);
}

void send_burst(Harness& harness, ackf::Random& random, LateBurst& burst) {
  auto& keys = harness.scoreboard.model().cookies;
  burst.first_frame = harness.scoreboard.frame_count();
  Time start = harness.bench.now() + 2 * kUs;
  for (auto& flow : burst.flows) {
    harness.queue(0, flow->client_data(6), -1, 12, start);
    for (unsigned port = 1; port < 8; port++) {
      DirectedFlow fresh(random_client(random), port & 3, keys, next_flow_number++);
      harness.queue(port, fresh.handshake_ack(), -1, 12, start);
    }
  }
  harness.drain(2 * kMs);
  for (const auto& [id, frame] : harness.scoreboard.frames())
    if (id >= burst.first_frame) burst.burst_frames[frame.port].push_back(id);
}

// The next segment of every flow of port 0 after the burst, in each direction; each
// gets the model's verdict and passes, whether or not the flow lost a frame
void follow_up(Harness& harness, LateBurst& burst) {
  uint64_t first = harness.scoreboard.frame_count();
  Time at = harness.bench.now();
  for (auto& flow : burst.flows) {
    at += 2 * kUs;
    harness.queue(flow->client_port(), flow->client_data(6), -1, 12, at);
    harness.queue(flow->server_port(), flow->server_data(6), -1, 12, at + 1 * kUs);
  }
  harness.drain(1 * kMs);
  unsigned passed = 0, sent = 0;
  for (const auto& [id, frame] : harness.scoreboard.frames()) {
    if (id < first) continue;
    sent++;
    if (frame.transmitted && frame.traced) passed++;
  }
  expect(harness, sent == 2 * burst.flows.size() && passed == sent,
         std::to_string(passed) + " of " + std::to_string(sent) +
             " segments after the burst passed on their lookup, expected every one");
}

struct LateCount {
  unsigned late[8] = {}, late_left[8] = {}, shed[8] = {}, late_relookup[8] = {};
};

// A frame resolved late: its lookup or its re-lookup discarded at S1
bool resolved_late(const FrameRecord& frame) { return frame.untraced == Untraced::Late; }

LateCount count_untraced(Harness& harness, const LateBurst& burst) {
  LateCount count;
  for (unsigned port = 0; port < 8; port++)
    for (uint64_t id : burst.burst_frames[port]) {
      const FrameRecord& frame = harness.scoreboard.frames().at(id);
      if (frame.relookup != Relookup::None && resolved_late(frame)) count.late_relookup[port]++;
      if (resolved_late(frame)) {
        count.late[port]++;
        if (frame.transmitted) count.late_left[port]++;
      } else if (frame.untraced == Untraced::Shed) {
        count.shed[port]++;
      }
    }
  return count;
}

std::string per_port(const unsigned values[8]) {
  std::string text;
  for (unsigned port = 0; port < 8; port++) text += (port ? " " : "") + std::to_string(values[port]);
  return text;
}

// phase: one burst makes frames late while the late policy drops them. Shed lookups
// pass, so each untraced frame is known. Every late frame counts in 15 and 7 and is
// captured with reason 9, and every flow that lost a frame still gets the model's
// verdict on its next segment.
void phase_late_drop(Harness& harness, Phases& phases, ackf::Random& random, unsigned rounds) {
  phases.begin("late-drop");
  auto& scoreboard = harness.scoreboard;
  set_policy(harness, policy_with(true, false));
  harness.spi.write_now(REG_CAPTURE_RATE, 1u << (2 * kReasonLate));
  LateBurst burst;
  open_flows(harness, random, burst, rounds);
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  scoreboard.allow_legit_shed = true;
  scoreboard.allow_legit_late = true;
  send_burst(harness, random, burst);
  scoreboard.finish();
  scoreboard.allow_legit_late = false;
  scoreboard.allow_legit_shed = false;

  LateCount count = count_untraced(harness, burst);
  printf("late-drop: %u rounds; late per port %s, of them after a deferral %s, shed per port %s, worst latency "
         "%.3f us\n", rounds, per_port(count.late).c_str(), per_port(count.late_relookup).c_str(),
         per_port(count.shed).c_str(), scoreboard.worst_latency / 1e9);
  expect(harness, count.late[0] > 0, "set-up: no frame of port 0 was resolved late");
  for (unsigned port = 0; port < 8; port++) {
    std::vector<const FrameRecord*> drops;
    for (uint64_t id : burst.burst_frames[port]) {
      const FrameRecord& frame = scoreboard.frames().at(id);
      if (resolved_late(frame) && !frame.transmitted) drops.push_back(&frame);
    }
    scoreboard.expect_capture_lost[port] = check_late_records(harness, port, drops, port == 0);
  }
  harness.spi.write_now(REG_CAPTURE_RATE, 0);

  follow_up(harness, burst);
  scoreboard.finish();
  CounterSet after = harness.read_counters();
  scoreboard.compare_counters(baseline, after, false);
  set_policy(harness, ackf::kPolicyReset);
  phases.end();
}

// phase: the same burst with the late policy set to pass and the shed policy to drop.
// Every late frame leaves within 4 us of its last byte and counts in 5 and 15.
void phase_late_pass(Harness& harness, Phases& phases, ackf::Random& random, unsigned rounds) {
  phases.begin("late-pass");
  auto& scoreboard = harness.scoreboard;
  set_policy(harness, policy_with(false, true));
  LateBurst burst;
  open_flows(harness, random, burst, rounds);
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  scoreboard.allow_legit_shed = true;
  send_burst(harness, random, burst);
  scoreboard.finish();
  scoreboard.allow_legit_shed = false;

  // A 64-byte frame is allocated at most 630 ns before its last byte arrives, is resolved
  // late 193 cycles after that, and its last byte leaves at least 576 ns after it starts
  // to leave, so no late frame can leave within 2.4 us of its last byte.
  LateCount count = count_untraced(harness, burst);
  Time earliest_late = INT64_MAX, worst_late = 0;
  for (unsigned port = 0; port < 8; port++)
    for (uint64_t id : burst.burst_frames[port]) {
      const FrameRecord& frame = scoreboard.frames().at(id);
      if (!resolved_late(frame) || !frame.transmitted) continue;
      Time latency = frame.left - frame.end;
      earliest_late = std::min(earliest_late, latency);
      worst_late = std::max(worst_late, latency);
      char text[160];
      snprintf(text, sizeof text, "late-pass: frame %llu of port %u, resolved late, left %.3f us after its last byte, "
               "before its deadline", static_cast<unsigned long long>(id), port, latency / 1e9);
      expect(harness, latency >= 2400 * kNs, text);
    }
  printf("late-pass: %u rounds; late and passed per port %s, of them after a deferral %s, shed per port %s, "
         "late frames left %.3f to %.3f us after their last byte\n",
         rounds, per_port(count.late_left).c_str(), per_port(count.late_relookup).c_str(), per_port(count.shed).c_str(),
         earliest_late == INT64_MAX ? 0.0 : earliest_late / 1e9, worst_late / 1e9);
  expect(harness, count.late_left[0] > 0, "set-up: no frame of port 0 was resolved late");
  for (unsigned port = 0; port < 8; port++)
    expect(harness, count.late_left[port] == count.late[port],
           "port " + std::to_string(port) + ": " + std::to_string(count.late[port] - count.late_left[port]) +
               " late frames did not leave under the pass policy");
  CounterSet after = harness.read_counters();
  scoreboard.compare_counters(baseline, after, false);

  follow_up(harness, burst);
  scoreboard.finish();
  set_policy(harness, ackf::kPolicyReset);
  phases.end();
}

// phase: every port at line rate with a share of valid handshake ACKs (a lookup and an
// insert each) among forged ACKs (a lookup each) that asks the engine for `load` times
// the rate of its four-cycle loop. What is lost must be the excess: every operation
// the engine serves is one whose frame can still use it.
void phase_overload(Harness& harness, Phases& phases, ackf::Random& random, double milliseconds, double load) {
  phases.begin("overload-105");
  auto& scoreboard = harness.scoreboard;
  auto& keys = scoreboard.model().cookies;
  double core_hz = core_clock_hz(harness);
  double frames_per_s = 8e15 / kFrameTime;
  double valid_share = load * core_hz / 4 / frames_per_s - 1.0;
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  scoreboard.allow_legit_shed = true;

  uint64_t first_frame = scoreboard.frame_count();
  uint64_t per_port = static_cast<uint64_t>(milliseconds * kMs / kFrameTime);
  Time start = harness.bench.now() + 2 * kUs;
  std::vector<Time> retired;
  scoreboard.s8_times = &retired;
  double share[8];
  for (unsigned port = 0; port < 8; port++) share[port] = port / 8.0;
  for (uint64_t index = 0; index < per_port; index++) {
    for (unsigned port = 0; port < 8; port++) {
      share[port] += valid_share;
      if (share[port] >= 1.0) {
        share[port] -= 1.0;
        DirectedFlow fresh(random_client(random), port & 3, keys, next_flow_number++);
        harness.queue(port, fresh.handshake_ack(), -1, 12, start);
      } else {
        harness.queue(port, stranger_ack(harness, random, port & 3), -1, 12, start);
      }
    }
  }
  harness.drain(static_cast<Time>(milliseconds * 3 * kMs) + 1 * kMs);
  scoreboard.s8_times = nullptr;
  scoreboard.finish();
  scoreboard.allow_legit_shed = false;
  CounterSet after = harness.read_counters();
  scoreboard.compare_counters(baseline, after, false);

  // A handshake ACK with a valid cookie costs two operations and any other lookup one,
  // and a deferred lookup one more for its re-lookup.
  Time first_start = INT64_MAX, last_end = 0;
  uint64_t offered = 0, lost = 0, frames = 0, lost_frames = 0, valid = 0, wasted = 0, deferred = 0;
  uint64_t port_offered[8] = {}, port_lost[8] = {};
  for (const auto& [id, frame] : scoreboard.frames()) {
    if (id < first_frame) continue;
    unsigned cost = (frame.generated.kind == ackf::SEG_HANDSHAKE_ACK ? 2 : 1) + frame.deferrals;
    frames++;
    offered += cost;
    port_offered[frame.port] += cost;
    valid += cost == 2;
    deferred += frame.deferrals;
    first_start = std::min(first_start, frame.start);
    last_end = std::max(last_end, frame.end);
    // A frame resolved without its verdict is lost, also when its lookup reached S8 too
    // late and so took a grant for nothing.
    if (frame.untraced != Untraced::No) {
      lost += cost;
      port_lost[frame.port] += cost;
      lost_frames++;
      wasted += frame.traced;
    }
  }
  // The loop serves four-cycle operations from the first request to the last frame's
  // end, and afterwards up to 124 cycles of requests still waiting on each port, about
  // 31 operations, which the tolerance takes with a rounding margin.
  double seconds = (last_end - first_start) / 1e15;
  double capacity = seconds * core_hz / 4;
  double excess = offered - capacity;
  double tolerance = 0.005 * offered + 40;
  // S8 retirements in the middle of the burst, where every port has requests waiting,
  // against one per four cycles
  Time from = first_start + 20 * kUs, to = last_end - 5 * kUs;
  uint64_t inside = 0;
  for (Time at : retired) inside += at >= from && at < to;
  double loop_use = to > from ? inside / ((to - from) / 1e15 * core_hz / 4) : 0.0;
  printf("overload-105: the loop retired %.3f operations per four cycles from 20 us after the first frame to 5 us "
         "before the last one ended\n", loop_use);
  printf("overload-105: %llu frames in %.1f us, %llu with valid cookies; %llu operations offered, %.0f the loop "
         "takes (%.3f times), excess %.0f; lost %llu frames, %llu operations (%.2f %% of the offer), %llu of the "
         "frames after their lookup was granted\n",
         static_cast<unsigned long long>(frames), seconds * 1e6, static_cast<unsigned long long>(valid),
         static_cast<unsigned long long>(offered), capacity, offered / capacity, excess,
         static_cast<unsigned long long>(lost_frames), static_cast<unsigned long long>(lost),
         100.0 * lost / std::max<uint64_t>(offered, 1), static_cast<unsigned long long>(wasted));
  expect(harness, excess > 0.03 * offered, "set-up: the offer is not above the engine's rate");
  expect(harness, lost <= excess + tolerance,
         "overload-105: " + std::to_string(lost) + " operations lost against an excess of " +
             std::to_string(static_cast<long long>(excess)) + ", more than the excess");
  expect(harness, lost + tolerance >= excess,
         "overload-105: " + std::to_string(lost) + " operations lost against an excess of " +
             std::to_string(static_cast<long long>(excess)) + ", so the loop ran below its rate");
  // Every port offers the same and gets the same share of grants, so each loses about
  // an eighth of what is lost.
  std::string losses;
  for (unsigned port = 0; port < 8; port++) {
    losses += (port ? " " : "") + std::to_string(port_lost[port]);
    double share = lost / 8.0;
    expect(harness, std::abs(static_cast<double>(port_lost[port]) - share) <= share / 2 + 10,
           "overload-105: port " + std::to_string(port) + " lost " + std::to_string(port_lost[port]) + " of its " +
               std::to_string(port_offered[port]) + " operations, against an eighth of the loss, " +
               std::to_string(static_cast<long long>(share)));
  }
  printf("overload-105: operations lost per port %s; %llu lookups deferred\n", losses.c_str(),
         static_cast<unsigned long long>(deferred));
  phases.end();
}

// The review's case against an admission of one waiting lookup per port: every port
// in phase at line rate, each lookup reading four slots, and new flows at the rated
// rate. Live flows are opened first, then fillers chosen with the model so that every
// candidate slot of every live flow is taken. Fillers go one at a time, so the card
// places them exactly as the planning copy of the model did.
struct InPhasePlan {
  std::vector<std::unique_ptr<DirectedFlow>> live;
  std::vector<ackf::Tuple> live_clients;
  std::vector<std::unique_ptr<DirectedFlow>> fillers;
  size_t slots_taken = 0;
};

std::array<uint32_t, 4> candidate_slots(const ackf::Tuple& client, const ackf::HashSeed& seed) {
  ackf::HashResult hash = ackf::hash_key(ackf::canonical_key(client).key, seed);
  return {ackf::sram_address(0, hash.b0, 0), ackf::sram_address(0, hash.b0, 1), ackf::sram_address(1, hash.b1, 0),
          ackf::sram_address(1, hash.b1, 1)};
}

void segment_into(ackf::ReferenceFilter& filter, const ackf::GenFrame& frame) {
  ackf::Classification classification = ackf::classify(frame.bytes);
  filter.process_segment(classification.segment);
}

// A random client whose key hashes to the wanted bucket of the wanted bank
bool find_client(ackf::Random& random, const ackf::HashSeed& seed, unsigned bank, uint32_t bucket,
                 ackf::Tuple* client) {
  for (uint64_t tries = 0; tries < 20000000; tries++) {
    ackf::Tuple candidate = random_client(random);
    ackf::HashResult hash = ackf::hash_key(ackf::canonical_key(candidate).key, seed);
    if ((bank == 0 ? hash.b0 : hash.b1) == bucket) {
      *client = candidate;
      return true;
    }
  }
  return false;
}

// An insert takes the first free slot of its four, bank 0 first. A filler for a live
// flow's bank-0 bucket therefore needs only the same bucket, while one for its bank-1
// bucket needs its own bank-0 bucket filled first, by two more fillers.
bool plan_in_phase(Harness& harness, ackf::Random& random, unsigned flows_per_link, InPhasePlan& plan) {
  auto& keys = harness.scoreboard.model().cookies;
  ackf::ReferenceFilter scratch = harness.scoreboard.model();
  const ackf::HashSeed seed = scratch.table.seed();
  std::vector<std::array<uint32_t, 4>> slots;
  for (unsigned index = 0; index < 4 * flows_per_link; index++) {
    ackf::Tuple client = random_client(random);
    plan.live.push_back(std::make_unique<DirectedFlow>(client, index % 4, keys, next_flow_number++));
    plan.live_clients.push_back(client);
    segment_into(scratch, plan.live.back()->handshake_ack());
    slots.push_back(candidate_slots(client, seed));
  }
  auto add_filler = [&](const ackf::Tuple& client) {
    plan.fillers.push_back(std::make_unique<DirectedFlow>(client, random.below(4), keys, next_flow_number++));
    segment_into(scratch, plan.fillers.back()->handshake_ack());
  };
  for (size_t flow = 0; flow < plan.live.size(); flow++) {
    for (unsigned slot = 0; slot < 4; slot++) {
      if (scratch.table.valid(slots[flow][slot])) continue;
      unsigned bank = slot >> 1;
      uint32_t bucket = (slots[flow][slot] >> 1) & (ackf::kBuckets - 1);
      ackf::Tuple client;
      if (!find_client(random, seed, bank, bucket, &client)) return false;
      if (bank == 1) {
        std::array<uint32_t, 4> own = candidate_slots(client, seed);
        uint32_t own_bucket = (own[0] >> 1) & (ackf::kBuckets - 1);
        for (unsigned own_slot = 0; own_slot < 2; own_slot++) {
          if (scratch.table.valid(own[own_slot])) continue;
          ackf::Tuple below;
          if (!find_client(random, seed, 0, own_bucket, &below)) return false;
          add_filler(below);
        }
      }
      add_filler(client);
    }
  }
  for (size_t flow = 0; flow < plan.live.size(); flow++)
    for (uint32_t address : slots[flow]) plan.slots_taken += scratch.table.valid(address);
  return plan.slots_taken == 4 * plan.live.size() && scratch.table.counters.evictions == 0 &&
         scratch.table.stash_occupancy() == 0;
}

void phase_in_phase_fill(Harness& harness, Phases& phases, ackf::Random& random, InPhasePlan& plan) {
  phases.begin("in-phase-fill");
  CounterSet baseline = harness.read_counters();
  harness.scoreboard.mark_counters();
  bool planned = plan_in_phase(harness, random, 8, plan);
  printf("in-phase-fill: %zu live flows, %zu fillers, %zu of %zu candidate slots taken in the plan\n",
         plan.live.size(), plan.fillers.size(), plan.slots_taken, 4 * plan.live.size());
  expect(harness, planned, "set-up: no filler set takes every candidate slot of the live flows without an eviction");
  Time at = harness.bench.now() + 2 * kUs;
  for (auto& flow : plan.live) {
    harness.queue(flow->client_port(), flow->syn(), -1, 12, at);
    harness.queue(flow->server_port(), flow->syn_ack(), -1, 12, at + 500 * kNs);
    harness.queue(flow->client_port(), flow->handshake_ack(), -1, 12, at + 1 * kUs);
    at += 3 * kUs;
  }
  for (auto& flow : plan.fillers) {
    harness.queue(flow->client_port(), flow->handshake_ack(), -1, 12, at);
    at += 3 * kUs;
  }
  harness.drain(at - harness.bench.now() + 1 * kMs);
  harness.scoreboard.finish();
  CounterSet after = harness.read_counters();
  harness.scoreboard.compare_counters(baseline, after, false);
  const auto& table = harness.scoreboard.model().table;
  size_t taken = 0;
  for (const ackf::Tuple& client : plan.live_clients)
    for (uint32_t address : candidate_slots(client, table.seed())) taken += table.valid(address);
  printf("in-phase-fill: %zu of %zu candidate slots of the live flows taken on the card\n", taken,
         4 * plan.live.size());
  expect(harness, taken == 4 * plan.live.size(), "set-up: the fill left candidate slots of the live flows free");
  phases.end();
}

// Line rate on every port from the same instant, data of the live flows both ways, with
// a handshake ACK of a new flow in place of a data frame on an outside port whenever one
// is due at the rated new-flow rate
void phase_in_phase_traffic(Harness& harness, Phases& phases, ackf::Random& random, InPhasePlan& plan,
                            double milliseconds) {
  phases.begin("in-phase-line-rate");
  auto& scoreboard = harness.scoreboard;
  auto& keys = scoreboard.model().cookies;
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  uint64_t reads = harness.bench.sram().reads();
  uint64_t first_frame = scoreboard.frame_count();
  Time start = harness.bench.now() + 2 * kUs;
  uint64_t per_port = static_cast<uint64_t>(milliseconds * kMs / kFrameTime);
  const double new_flow_spacing = 1e15 / 1.5e6;
  double next_new_flow = 0;
  uint64_t new_flows = 0;
  size_t per_link = plan.live.size() / 4;
  for (uint64_t index = 0; index < per_port; index++) {
    for (unsigned link = 0; link < 4; link++) {
      DirectedFlow& flow = *plan.live[link + 4 * (index % per_link)];
      Time offset = static_cast<Time>(index) * kFrameTime;
      if (offset >= next_new_flow) {
        next_new_flow += new_flow_spacing;
        DirectedFlow fresh(random_client(random), link, keys, next_flow_number++);
        harness.queue(link, fresh.handshake_ack(), -1, 12, start);
        new_flows++;
      } else {
        harness.queue(link, flow.client_data(6), -1, 12, start);
      }
      harness.queue(link + 4, flow.server_data(6), -1, 12, start);
    }
  }
  harness.drain(static_cast<Time>(milliseconds * 3 * kMs) + 1 * kMs);
  scoreboard.finish();
  reads = harness.bench.sram().reads() - reads;
  CounterSet after = harness.read_counters();
  scoreboard.compare_counters(baseline, after, false);
  uint32_t lookups = after.engine[0] - baseline.engine[0];
  Time worst = 0;
  uint64_t frames = 0;
  for (const auto& [id, frame] : scoreboard.frames())
    if (id >= first_frame) {
      frames++;
      if (frame.transmitted) worst = std::max(worst, frame.left - frame.end);
    }
  printf("in-phase-line-rate: %llu frames, %llu new flows, %u lookups, %.2f SRAM reads per lookup of a live flow, "
         "shed %llu, late %llu, either %llu, legitimate dropped %llu, worst latency %.3f us\n",
         static_cast<unsigned long long>(frames), static_cast<unsigned long long>(new_flows), lookups,
         lookups > new_flows ? static_cast<double>(reads) / (lookups - new_flows) : 0.0,
         static_cast<unsigned long long>(scoreboard.sheds),
         static_cast<unsigned long long>(scoreboard.lates), static_cast<unsigned long long>(scoreboard.shed_or_late),
         static_cast<unsigned long long>(scoreboard.legit_dropped), worst / 1e9);
  expect(harness, scoreboard.sheds + scoreboard.lates + scoreboard.shed_or_late == 0,
         "lookups shed or resolved late at the rated rates");
  expect(harness, scoreboard.legit_dropped == 0, "legitimate segments dropped at the rated rates");
  // the new flows' lookups and inserts find empty buckets and read nothing
  uint64_t live_lookups = lookups - new_flows;
  expect(harness, live_lookups > 0 && reads >= 3.9 * live_lookups,
         "set-up: lookups of the live flows read fewer than 3.9 slots on average");
  phases.end();
}

}  // namespace

CaseResult run_in_phase(const CaseOptions& options) {
  uint64_t seed = options.seed + 8000;
  BenchConfig config = drifting_config(seed);
  for (unsigned port = 0; port < 8; port++) config.phy_ppm[port] = 0.0;
  config.ref_ppm = 0.0;
  config.drift_ppm = 0.0;
  Harness harness(config);
  Phases phases(harness, true);
  if (!harness.bring_up()) return phases.abort(2);
  configure(harness, seed);
  ackf::Random random(options.seed * 631 + 19);
  InPhasePlan plan;
  phase_in_phase_fill(harness, phases, random, plan);
  phase_in_phase_traffic(harness, phases, random, plan, options.time_ms > 0 ? options.time_ms : 0.5);
  harness.finish("in-phase", false, nullptr);
  return phases.result();
}

CaseResult run_deadline(const CaseOptions& options) {
  uint64_t seed = options.seed + 7000;
  Harness harness(drifting_config(seed));
  Phases phases(harness, true);
  if (!harness.bring_up()) return phases.abort(3);
  configure(harness, seed);
  ackf::Random random(options.seed * 619 + 17);
  phase_late_drop(harness, phases, random, 40);
  phase_late_pass(harness, phases, random, 40);
  phase_overload(harness, phases, random, options.time_ms > 0 ? options.time_ms : 0.3, 1.05);
  harness.finish("deadline", false, nullptr);
  return phases.result();
}

}  // namespace tb
