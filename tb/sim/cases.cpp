// Named testbench cases. Each case is one process with one bring-up; its phases are
// the named tests and the closing count is over phases.
#include "cases.h"

#include <chrono>
#include <cstdio>
#include <unordered_set>

#include "case_util.h"
#include "harness.h"

namespace tb {

namespace {

// These cases draw the secret's slot ahead of the secret, unlike the shared configure().
// Keep the order, because the stimulus of every seed here depends on it.
void configure_slot_first(Harness& harness, uint64_t seed) {
  ackf::Random random(seed * 131 + 17);
  ackf::HashSeed hash_seed = random_seed(random);
  uint16_t slot = static_cast<uint16_t>(random.next32());
  ackf::Secret secret = random_secret(random);
  write_host_config(harness, hash_seed, secret, slot);
}

ackf::GeneratorConfig mixed_traffic(uint64_t seed) {
  ackf::GeneratorConfig config;
  config.seed = seed;
  config.minimum_size = true;
  config.concurrent_flows = 24;
  config.max_flow_bytes = 3000;
  config.server_wscale = 14;
  return config;
}

int64_t next_flow_number = 1 << 30;

// phase: mixed traffic with errors on drifting clocks, then the counters
void phase_mixed(Harness& harness, Phases& phases, uint64_t seed, uint64_t frames) {
  phases.begin("mixed");
  CounterSet baseline = harness.read_counters();
  harness.scoreboard.mark_counters();
  harness.rx_error_rate = 0.02;
  harness.extra_gap_max = 6;
  harness.use_generator(mixed_traffic(seed), frames);
  harness.drain(20 * kMs);
  harness.rx_error_rate = 0.0;
  harness.extra_gap_max = 0;
  CounterSet after = harness.read_counters();
  harness.scoreboard.finish();
  harness.scoreboard.compare_counters(baseline, after, false);
  phases.end();
}

// phase DR-2: server segment then client segment of one flow at every spacing.
// Each server segment raises its window edge by one 2 MB granule, so an update
// lost to the client segment shows in the client segment's traced entry.
void phase_dr2(Harness& harness, Phases& phases, ackf::Random& random) {
  phases.begin("dr2-two-directions");
  DirectedFlow flow(random_client(random), 1, harness.scoreboard.model().cookies, next_flow_number++);
  open_flow(harness, flow);
  harness.drain(200 * kUs);
  uint16_t window = 4000;
  const Time core_cycle = 13333333;
  for (int step = -8; step <= 33; step++) {
    Time start = harness.bench.now() + 1 * kUs;
    window = static_cast<uint16_t>(window + 128);
    harness.queue(flow.server_port(), flow.server_data(6, window), -1, 12, start);
    harness.queue(flow.client_port(), flow.client_data(6), -1, 12, start + step * core_cycle);
    harness.bench.run_until(harness.bench.now() + 3 * kUs);
  }
  harness.drain(200 * kUs);
  harness.scoreboard.finish();
  phases.end();
}

// phase DR-3: two live flows with the same tag and first bucket
void phase_tag_collision(Harness& harness, Phases& phases, uint64_t seed) {
  phases.begin("tag-collision");
  ackf::Tuple first, second;
  if (!ackf::find_tag_collision(harness.scoreboard.model().table.seed(), seed, &first, &second)) {
    harness.bench.checks().fail(harness.bench.now(), "no tag collision found for the seed");
    phases.end();
    return;
  }
  auto& keys = harness.scoreboard.model().cookies;
  DirectedFlow one(first, 2, keys, next_flow_number++);
  DirectedFlow two(second, 3, keys, next_flow_number++);
  open_flow(harness, one);
  open_flow(harness, two);
  harness.drain(200 * kUs);
  Time start = harness.bench.now();
  for (unsigned i = 0; i < 40; i++) {
    Time at = start + i * 700 * kNs;
    harness.queue(one.client_port(), one.client_data(6), -1, 12, at);
    harness.queue(one.server_port(), one.server_data(6), -1, 12, at);
    harness.queue(two.client_port(), two.client_data(6), -1, 12, at);
    harness.queue(two.server_port(), two.server_data(6), -1, 12, at);
  }
  harness.drain(500 * kUs);
  harness.scoreboard.finish();
  phases.end();
}

// Searches a client tuple whose key lands on the wanted first or second bucket
ackf::Tuple search_bucket(const ackf::HashSeed& seed, ackf::Random& random, int want_b0, int want_b1,
                          int want_tag_low) {
  for (;;) {
    ackf::Tuple tuple = random_client(random);
    ackf::CanonicalKey key = ackf::canonical_key(tuple);
    ackf::HashResult hash = ackf::hash_key(key.key, seed);
    if (want_b0 >= 0 && static_cast<int>(hash.b0) != want_b0) continue;
    if (want_b1 >= 0 && static_cast<int>(hash.b1) != want_b1) continue;
    if (want_tag_low >= 0 && static_cast<int>(hash.tag & 3) != want_tag_low) continue;
    return tuple;
  }
}

// phase DR-1: an insert pushes a live flow F into the stash while F's own segments
// stream through the pipeline from both sides.
void phase_dr1(Harness& harness, Phases& phases, ackf::Random& random) {
  phases.begin("dr1-insert-stash-race");
  const auto& seed = harness.scoreboard.model().table.seed();
  auto& keys = harness.scoreboard.model().cookies;
  ackf::Tuple g = search_bucket(seed, random, -1, -1, 1);
  ackf::HashResult hash_g = ackf::hash_key(ackf::canonical_key(g).key, seed);
  ackf::Tuple a = search_bucket(seed, random, hash_g.b0, -1, -1);
  ackf::Tuple f = search_bucket(seed, random, hash_g.b0, -1, -1);
  ackf::Tuple c = search_bucket(seed, random, -1, hash_g.b1, -1);
  ackf::Tuple d = search_bucket(seed, random, -1, hash_g.b1, -1);
  int b0_c = ackf::hash_key(ackf::canonical_key(c).key, seed).b0;
  int b0_d = ackf::hash_key(ackf::canonical_key(d).key, seed).b0;
  ackf::Tuple fill[4] = {search_bucket(seed, random, b0_c, -1, -1), search_bucket(seed, random, b0_c, -1, -1),
                         search_bucket(seed, random, b0_d, -1, -1), search_bucket(seed, random, b0_d, -1, -1)};

  // A then F fill (0, b0) slots 0 and 1, the fillers push C and D to (1, b1)
  std::vector<std::unique_ptr<DirectedFlow>> flows;
  auto open = [&](const ackf::Tuple& tuple, unsigned link) {
    flows.push_back(std::make_unique<DirectedFlow>(tuple, link, keys, next_flow_number++));
    open_flow(harness, *flows.back());
    harness.drain(200 * kUs);
    return flows.back().get();
  };
  open(a, 2);
  DirectedFlow* flow_f = open(f, 1);
  for (auto& tuple : fill) open(tuple, 3);
  open(c, 2);
  open(d, 3);

  uint32_t f_address = ackf::sram_address(0, hash_g.b0, 1);
  uint32_t f_tag = ackf::hash_key(ackf::canonical_key(f).key, seed).tag;
  const auto& table = harness.scoreboard.model().table;
  bool placed = table.valid(f_address) && ackf::unpack(table.word(f_address)).tag == f_tag;
  printf("dr1: F %s at (0, %u, 1); occupancy of G's four slots %d%d%d%d\n", placed ? "placed" : "NOT placed",
         hash_g.b0, table.valid(ackf::sram_address(0, hash_g.b0, 0)), table.valid(ackf::sram_address(0, hash_g.b0, 1)),
         table.valid(ackf::sram_address(1, hash_g.b1, 0)), table.valid(ackf::sram_address(1, hash_g.b1, 1)));
  if (!placed) harness.bench.checks().fail(harness.bench.now(), "DR-1 set-up: F did not land in (0, b0, 1)");

  // G's handshake in the middle of a dense stream of F segments from both sides
  DirectedFlow flow_g(g, 0, keys, next_flow_number++);
  Time start = harness.bench.now() + 1 * kUs;
  harness.queue(flow_g.client_port(), flow_g.syn(), -1, 12, start);
  harness.queue(flow_g.server_port(), flow_g.syn_ack(), -1, 12, start + 1 * kUs);
  harness.queue(flow_g.client_port(), flow_g.handshake_ack(), -1, 12, start + 6 * kUs);
  for (unsigned i = 0; i < 24; i++) {
    harness.queue(flow_f->client_port(), flow_f->client_data(6), -1, 12, start + 2 * kUs);
    harness.queue(flow_f->server_port(), flow_f->server_data(6), -1, 12, start + 2 * kUs);
  }
  harness.drain(500 * kUs);
  harness.scoreboard.finish();
  phases.end();
}

// phase DR-10: a flush in mid-traffic and a new flow inserted right after it
void phase_flush(Harness& harness, Phases& phases, ackf::Random& random, uint64_t seed) {
  phases.begin("flush-then-insert");
  ackf::GeneratorConfig config = mixed_traffic(seed + 77);
  harness.use_generator(config, 1500);
  harness.bench.run_until(harness.bench.now() + 300 * kUs);
  DirectedFlow flow(random_client(random), 2, harness.scoreboard.model().cookies, next_flow_number++);
  harness.queue(flow.client_port(), flow.syn(), -1, 12, harness.bench.now());
  harness.queue(flow.server_port(), flow.syn_ack(), -1, 12, harness.bench.now() + 1 * kUs);
  harness.spi.write_now(REG_FLUSH, 1);
  harness.queue(flow.client_port(), flow.handshake_ack(), -1, 12, harness.bench.now());
  for (unsigned i = 0; i < 10; i++) {
    harness.queue(flow.client_port(), flow.client_data(6), -1, 12, harness.bench.now() + 5 * kUs);
    harness.queue(flow.server_port(), flow.server_data(6), -1, 12, harness.bench.now() + 5 * kUs);
  }
  harness.drain(5 * kMs);
  harness.scoreboard.finish();
  if (harness.scoreboard.orphaned(flow.number()))
    harness.bench.checks().fail(harness.bench.now(), "the flow opened right after the flush was flushed with it");
  phases.end();
}

// phase DR-5: every port receiving 200 ppm faster than clk125, legitimate 64-byte
// and 1518-byte frames back to back, the 4 us bound on every frame
void phase_dr5(Harness& harness, Phases& phases, ackf::Random& random, double milliseconds) {
  phases.begin("dr5-fast-receive");
  for (unsigned port = 0; port < 8; port++) {
    harness.bench.phy(port).clock().set_offset(100.0);
    harness.bench.phy(port).clock().set_drift(0.0, 1.0);
  }
  // the reference, so clk125 and core_clk, runs 100 ppm slow
  harness.bench.set_pll_offset(-100.0);
  std::vector<std::unique_ptr<DirectedFlow>> flows;
  for (unsigned link = 0; link < 4; link++) {
    flows.push_back(std::make_unique<DirectedFlow>(random_client(random), link, harness.scoreboard.model().cookies,
                                                    next_flow_number++));
    open_flow(harness, *flows.back());
  }
  harness.drain(300 * kUs);
  for (unsigned size_index = 0; size_index < 2; size_index++) {
    unsigned payload = size_index == 0 ? 6 : 1460;
    Time frame_time = static_cast<Time>((payload == 6 ? 64 : 1518) + 20) * 8 * kNs;
    uint64_t count = static_cast<uint64_t>(milliseconds / 2 * kMs / frame_time);
    Time start = harness.bench.now();
    for (uint64_t i = 0; i < count; i++) {
      for (auto& flow : flows) {
        harness.queue(flow->client_port(), flow->client_data(payload, 60000), -1, 12, start);
        harness.queue(flow->server_port(), flow->server_data(payload, 60000), -1, 12, start);
      }
    }
    harness.drain(static_cast<Time>(milliseconds * kMs));
  }
  harness.scoreboard.finish();
  printf("dr5: worst latency %.3f us over %llu frames\n", harness.scoreboard.worst_latency / 1e9,
         static_cast<unsigned long long>(harness.scoreboard.latency_samples));
  phases.end();
}

CaseResult run_short_a(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(6);
  configure_slot_first(harness, options.seed);
  ackf::Random random(options.seed * 977 + 1);
  phase_mixed(harness, phases, options.seed, options.frames ? options.frames : 3000);
  phase_dr2(harness, phases, random);
  phase_tag_collision(harness, phases, options.seed);
  phase_dr1(harness, phases, random);
  phase_flush(harness, phases, random, options.seed);
  phase_dr5(harness, phases, random, options.time_ms > 0 ? options.time_ms : 1.0);
  harness.finish("short-a", false, nullptr);
  return phases.result();
}

// Resets one domain alone in mid-traffic; frames inside the window may be lost
void phase_reset(Harness& harness, Phases& phases, const std::string& name, uint32_t bits, unsigned port_mask,
                 bool table, bool transmit, uint64_t seed) {
  phases.begin(name);
  harness.use_generator(mixed_traffic(seed), 1200);
  harness.bench.run_until(harness.bench.now() + 150 * kUs);
  Time from = harness.bench.now() - 5 * kUs;
  // the windows are set before the write, because a frame cut by the reset leaves
  // the pins while the write and the read after it are still running
  Time to = harness.bench.now() + 10 * kUs + (table ? 250 * kUs : 10 * kUs);
  if (transmit) harness.scoreboard.tx_window(from, to);
  harness.spi.write_now(REG_RESET, bits);
  // an access right after the reset: the register bus, and frames already queued back to back
  uint32_t status = harness.spi.read_now(REG_STATUS);
  if (table) {
    harness.bench.run_until(harness.bench.now() + 2 * kUs);
    harness.scoreboard.table_cleared();
  }
  harness.scoreboard.excuse_window(from, to, port_mask, table, name);
  printf("%s: STATUS 0x%08X right after the reset\n", name.c_str(), status);
  harness.drain(10 * kMs);
  harness.scoreboard.finish();
  phases.end();
}

void phase_watchdog(Harness& harness, Phases& phases) {
  phases.begin("watchdog-and-reference-loss");
  auto& checks = harness.bench.checks();
  auto relays = [&] { return static_cast<unsigned>(harness.bench.top().relay); };
  harness.spi.write_now(REG_WATCHDOG_PERIOD, 1);
  harness.spi.write_now(REG_WATCHDOG, 1);
  harness.spi.write_now(REG_RELAY, 0xF);
  harness.bench.run_until(harness.bench.now() + 200 * kUs);
  if (relays() != 0xF) checks.fail(harness.bench.now(), "relays not energized with the watchdog alive");
  else checks.pass();
  Time kicked = harness.bench.now();
  harness.spi.write_now(REG_WATCHDOG, 1);
  bool dropped = harness.bench.run_until(kicked + 1300 * kUs, [&] { return relays() == 0; });
  if (!dropped) checks.fail(harness.bench.now(), "relays still energized 1.3 ms after the last watchdog write (period 1 ms)");
  else {
    printf("watchdog: relays dropped %.1f us after the last write\n", (harness.bench.now() - kicked) / 1e9);
    checks.pass();
  }

  // re-arm, then lose the reference oscillator
  harness.spi.write_now(REG_WATCHDOG_PERIOD, 1000);
  harness.spi.write_now(REG_WATCHDOG, 1);
  harness.spi.write_now(REG_RELAY, 0xF);
  harness.bench.run_until(harness.bench.now() + 200 * kUs);
  if (relays() != 0xF) checks.fail(harness.bench.now(), "relays not energized again after re-arming the watchdog");
  Time stopped = harness.bench.now();
  harness.bench.stop_reference();
  dropped = harness.bench.run_until(stopped + 100 * kUs, [&] { return relays() == 0; });
  if (!dropped) checks.fail(harness.bench.now(), "relays still energized 100 us after the reference clock stopped");
  else {
    printf("reference loss: relays dropped %.2f us after ref_clk stopped\n", (harness.bench.now() - stopped) / 1e9);
    checks.pass();
  }
  phases.end();
}

CaseResult run_short_b(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed + 1000));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(5);
  configure_slot_first(harness, options.seed + 1000);
  phase_reset(harness, phases, "reset-rx-port-2", 1u << (8 + 2), 1u << 2, false, false, options.seed + 1);
  phase_reset(harness, phases, "reset-tx", 1u << 2, 0xFF, false, true, options.seed + 2);
  phase_reset(harness, phases, "reset-table", 1u << 0, 0xFF, true, false, options.seed + 3);

  // core reset: every core register returns to its reset value, so the host sets up again
  phases.begin("reset-core");
  harness.use_generator(mixed_traffic(options.seed + 4), 600);
  harness.bench.run_until(harness.bench.now() + 150 * kUs);
  Time from = harness.bench.now() - 5 * kUs;
  // As in phase_reset, the window is set before the write, because frames cut or
  // discarded by the reset resolve while the write and the read after it are still
  // running. Filtering stays expected until the write has landed, since frames that
  // start before it are still looked up.
  harness.scoreboard.excuse_window(from, harness.bench.now() + 20 * kUs, 0xFF, true, "reset-core");
  harness.spi.write_now(REG_RESET, 1u << 1);
  harness.scoreboard.filter_enabled = false;
  uint32_t id = harness.spi.read_now(REG_ID);
  if (id != 0xACF10001u) harness.bench.checks().fail(harness.bench.now(), "ID unreadable right after a core reset");
  harness.stop_generator();
  harness.scoreboard.table_cleared();
  harness.drain(2 * kMs);
  harness.scoreboard.finish();
  phases.end();

  phase_watchdog(harness, phases);
  harness.finish("short-b", false, nullptr);
  return phases.result();
}

// At the rated rates every lookup reaches S8 in time: none is shed and no frame is
// resolved late. The counter compare checks counters 8, 15 and engine counter 12 as well.
void expect_no_untraced(Harness& harness, const std::string& name) {
  const Scoreboard& scoreboard = harness.scoreboard;
  uint64_t untraced = scoreboard.sheds + scoreboard.lates + scoreboard.shed_or_late;
  expect(harness, untraced == 0,
         name + ": " + std::to_string(untraced) + " lookups shed or resolved late at the rated rates (" +
             std::to_string(scoreboard.sheds) + " shed, " + std::to_string(scoreboard.lates) + " late, " +
             std::to_string(scoreboard.shed_or_late) + " either)");
  expect(harness, scoreboard.legit_dropped == 0,
         name + ": " + std::to_string(scoreboard.legit_dropped) + " legitimate segments dropped");
}

ackf::GeneratorConfig full_mix(uint64_t seed, double forged_live) {
  ackf::GeneratorConfig config;
  config.seed = seed;
  config.minimum_size = true;
  config.concurrent_flows = 256;
  config.max_flow_bytes = 2000;
  config.server_wscale = 14;
  config.mix = ackf::TrafficMix{0.10, 0.90 - forged_live, forged_live, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  return config;
}

uint64_t line_rate_frames(double milliseconds) {
  return static_cast<uint64_t>(milliseconds * 1e-3 * 8 * 1.488e6);
}

// Line rate on every port, 64-byte frames, 90 percent forged ACKs. The release run
// forges random 4-tuples, as the forged-ACK bar does; full-live also forges ACKs on
// live 4-tuples, an attack on known flows that the window rules cannot always stop.
CaseResult run_full_mix(const CaseOptions& options, double forged_live, const char* name) {
  BenchConfig bench_config = drifting_config(options.seed);
  Harness harness(bench_config);
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(1);
  configure_slot_first(harness, options.seed);
  phases.begin("full-line-rate");
  double milliseconds = options.time_ms > 0 ? options.time_ms : 100.0;
  uint64_t frames = options.frames ? options.frames : line_rate_frames(milliseconds);
  CounterSet baseline = harness.read_counters();
  harness.scoreboard.mark_counters();
  harness.use_generator(full_mix(options.seed, forged_live), frames);
  harness.drain(static_cast<Time>(milliseconds * 3 * kMs));
  CounterSet after = harness.read_counters();
  harness.scoreboard.finish();
  harness.scoreboard.compare_counters(baseline, after, false);
  expect_no_untraced(harness, name);
  phases.end();
  harness.finish(name, false, nullptr);
  return phases.result();
}

CaseResult run_full(const CaseOptions& options) { return run_full_mix(options, 0.0, "full"); }
CaseResult run_full_live(const CaseOptions& options) { return run_full_mix(options, 0.30, "full-live"); }

// Rated load of the table (60 % of 524,288 slots) and rated new-flow rate at line rate
constexpr uint64_t kRatedFlows = 314573;
constexpr double kRatedNewFlows = 1.5e6;

// Fill: the line-rate mix of full on every port, in which a random forged ACK on an
// outside port gives its place to a handshake ACK with a valid cookie for a new
// 4-tuple whenever one is due at the rated new-flow rate, until the wanted number of
// flows has been offered. Swapping frames keeps every port at line rate, whereas
// frames queued beside the generator left the ports below it.
void phase_fill(Harness& harness, Phases& phases, uint64_t seed, uint64_t flows, double rate) {
  phases.begin("fill");
  CounterSet baseline = harness.read_counters();
  harness.scoreboard.mark_counters();
  const auto& keys = harness.scoreboard.model().cookies;
  const auto& table = harness.scoreboard.model().table;
  ackf::Random random(seed * 1013 + 11);
  std::unordered_set<uint64_t> tuples;
  tuples.reserve(2 * flows);
  Time start = harness.bench.now();
  double spacing = 1e15 / rate;
  uint64_t offered = 0;
  harness.substitute = [&](ackf::GenFrame& frame) {
    if (offered >= flows || frame.origin != ackf::ORIGIN_FORGED_RANDOM || frame.port >= 4) return;
    if (start + static_cast<Time>(offered * spacing) > harness.bench.now()) return;
    // random_client varies 56 bits, so a packed copy of them identifies the 4-tuple
    ackf::Tuple client;
    uint64_t packed;
    do {
      client = random_client(random);
      packed = static_cast<uint64_t>(client.src_ip & 0xFFFFFF) << 40 |
               static_cast<uint64_t>(client.dst_ip & 0xFFFF) << 24 | client.src_port;
    } while (!tuples.insert(packed).second);
    DirectedFlow flow(client, frame.port, keys, next_flow_number++);
    frame = flow.handshake_ack();
    offered++;
  };
  harness.use_generator(full_mix(seed, 0.0), UINT64_MAX / 2);

  auto wall_start = std::chrono::steady_clock::now();
  unsigned steps = 0;
  harness.scoreboard.stash_report("fill start");
  while (offered < flows) {
    harness.bench.run_until(harness.bench.now() + 10 * kMs, [&] { return offered >= flows; });
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    printf("fill: %.1f ms, %llu handshakes offered, model inserts %llu evictions %llu, %zu slots valid, "
           "shed or late %llu, mismatches %llu, worst latency %.3f us, wall %.0f s\n",
           (harness.bench.now() - start) / 1e12, static_cast<unsigned long long>(offered),
           static_cast<unsigned long long>(table.counters.inserts),
           static_cast<unsigned long long>(table.counters.evictions), table.occupancy(),
           static_cast<unsigned long long>(harness.scoreboard.sheds + harness.scoreboard.lates +
                                           harness.scoreboard.shed_or_late),
           static_cast<unsigned long long>(harness.scoreboard.mismatches), harness.scoreboard.worst_latency / 1e9,
           wall);
    if (++steps % 5 == 0 || offered >= flows) {
      char name[40];
      snprintf(name, sizeof name, "fill to %.0f ms", (harness.bench.now() - start) / 1e12);
      harness.scoreboard.stash_report(name);
    }
    fflush(stdout);
  }
  Time offered_until = harness.bench.now();
  harness.substitute = nullptr;
  harness.stop_generator();
  harness.drain(5 * kMs);
  harness.scoreboard.stash_report("fill drain");
  CounterSet after = harness.read_counters();
  uint64_t received = 0;
  printf("fill: frames received per port over %.3f ms:", (offered_until - start) / 1e12);
  for (unsigned port = 0; port < 8; port++) {
    uint32_t count = after.port[port][PC_RX_FRAMES] - baseline.port[port][PC_RX_FRAMES];
    received += count;
    printf(" %u", count);
  }
  printf(", %.2f M frames/s in all\n", received / ((offered_until - start) / 1e15) / 1e6);
  harness.scoreboard.finish();
  harness.scoreboard.compare_counters(baseline, after, false);
  expect_no_untraced(harness, "fill");
  phases.end();
}

// Measurement: the traffic of full on the filled table, with its figures apart from the fill's
void phase_loaded_line_rate(Harness& harness, Phases& phases, uint64_t seed, uint64_t frames, const char* name) {
  phases.begin("loaded-line-rate");
  auto& scoreboard = harness.scoreboard;
  CounterSet baseline = harness.read_counters();
  const auto& table = scoreboard.model().table;
  uint32_t held = baseline.engine[5] - baseline.engine[7] - baseline.engine[8];
  printf("%s: table at the start: inserts %u, evictions %u, scrubbed %u, so %u flows held, %.1f %% of the rated "
         "%llu and %.1f %% of the slots; the model holds %zu valid slots and %zu stashed entries\n",
         name, baseline.engine[5], baseline.engine[7], baseline.engine[8], held, 100.0 * held / kRatedFlows,
         static_cast<unsigned long long>(kRatedFlows), 100.0 * held / ackf::kSlots, table.occupancy(),
         table.stash_occupancy());
  scoreboard.mark_counters();
  uint64_t reads = harness.bench.sram().reads(), writes = harness.bench.sram().writes();
  uint64_t frames_before = scoreboard.frame_count(), verdicts = scoreboard.verdicts_checked;
  uint64_t mismatches = scoreboard.mismatches, legit_dropped = scoreboard.legit_dropped;
  uint64_t sheds = scoreboard.sheds + scoreboard.lates + scoreboard.shed_or_late;
  Time fill_worst = scoreboard.worst_latency;
  scoreboard.worst_latency = 0;
  Time start = harness.bench.now();

  harness.use_generator(full_mix(seed, 0.0), frames);
  harness.drain(static_cast<Time>(frames / (8 * 1.488e6) * 3e15));
  Time traffic_end = harness.bench.now();
  reads = harness.bench.sram().reads() - reads;
  writes = harness.bench.sram().writes() - writes;
  CounterSet after = harness.read_counters();
  scoreboard.finish();
  auto engine = [&](unsigned n) { return after.engine[n] - baseline.engine[n]; };
  uint32_t lookups = engine(0);
  printf("%s: measured %.3f ms, frames %llu, verdicts checked %llu, mismatches %llu, legitimate dropped %llu, "
         "shed or late %llu, worst latency %.3f us (fill %.3f us)\n",
         name, (traffic_end - start) / 1e12, static_cast<unsigned long long>(scoreboard.frame_count() - frames_before),
         static_cast<unsigned long long>(scoreboard.verdicts_checked - verdicts),
         static_cast<unsigned long long>(scoreboard.mismatches - mismatches),
         static_cast<unsigned long long>(scoreboard.legit_dropped - legit_dropped),
         static_cast<unsigned long long>(scoreboard.sheds + scoreboard.lates + scoreboard.shed_or_late - sheds),
         scoreboard.worst_latency / 1e9, fill_worst / 1e9);
  printf("%s: engine lookups %u, hits %u, misses %u, inserts %u, moves %u, evictions %u; SRAM reads %llu, "
         "writes %llu, %.2f reads and %.3f writes per lookup\n",
         name, lookups, engine(1), engine(2), engine(5), engine(6), engine(7), static_cast<unsigned long long>(reads),
         static_cast<unsigned long long>(writes), lookups ? static_cast<double>(reads) / lookups : 0.0,
         lookups ? static_cast<double>(writes) / lookups : 0.0);
  scoreboard.stash_report(name);
  scoreboard.compare_counters(baseline, after, false);
  expect_no_untraced(harness, name);
  if (fill_worst > scoreboard.worst_latency) scoreboard.worst_latency = fill_worst;
  phases.end();
}

// The traffic of full on a table filled to its rated load through the card's own handshakes
CaseResult run_full_loaded(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed));
  Phases phases(harness, true);
  if (!harness.bring_up()) return phases.abort(2);
  configure_slot_first(harness, options.seed);
  uint64_t flows = options.fill_flows ? options.fill_flows : kRatedFlows;
  double rate = options.fill_rate > 0 ? options.fill_rate : kRatedNewFlows;
  phase_fill(harness, phases, options.seed, flows, rate);
  double milliseconds = options.time_ms > 0 ? options.time_ms : 10.0;
  uint64_t frames = options.frames ? options.frames : line_rate_frames(milliseconds);
  phase_loaded_line_rate(harness, phases, options.seed + 1, frames, "full-loaded");
  harness.finish("full-loaded", false, nullptr);
  return phases.result();
}

// Waits for a register condition, polling every step; false on the limit
bool wait_register(Harness& harness, uint16_t address, uint32_t mask, uint32_t value, Time limit, Time step,
                   uint32_t* last = nullptr) {
  Time end = harness.bench.now() + limit;
  uint32_t read = 0;
  while (true) {
    read = harness.spi.read_now(address);
    if ((read & mask) == value) break;
    if (harness.bench.now() >= end) break;
    harness.bench.run_until(harness.bench.now() + step);
  }
  if (last) *last = read;
  return (read & mask) == value;
}

// Smoke run, also used on the synthesized netlist: bring-up, a few frames per port,
// the ID register, the counters and the relay drive.
CaseResult run_smoke(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(2);
  configure_slot_first(harness, options.seed);
  ackf::Random random(options.seed * 313 + 7);

  phases.begin("smoke-traffic");
  CounterSet baseline = harness.read_counters();
  harness.scoreboard.mark_counters();
  std::vector<std::unique_ptr<DirectedFlow>> flows;
  for (unsigned link = 0; link < 4; link++) {
    flows.push_back(std::make_unique<DirectedFlow>(random_client(random), link, harness.scoreboard.model().cookies,
                                                    next_flow_number++));
    open_flow(harness, *flows.back());
  }
  harness.drain(300 * kUs);
  for (unsigned i = 0; i < 3; i++) {
    for (auto& flow : flows) {
      harness.queue(flow->client_port(), flow->client_data(6 + 40 * i));
      harness.queue(flow->server_port(), flow->server_data(6 + 100 * i));
    }
  }
  for (auto& flow : flows) {
    harness.queue(flow->client_port(), flow->forged_ack(true, random.next32(), random.next32()));
    harness.queue(flow->server_port(), flow->forged_ack(false, random.next32(), random.next32()));
  }
  harness.drain(300 * kUs);
  uint32_t id = harness.spi.read_now(REG_ID);
  expect(harness, id == 0xACF10001u, "ID register does not read 0xACF10001 after traffic");
  CounterSet after = harness.read_counters();
  harness.scoreboard.finish();
  harness.scoreboard.compare_counters(baseline, after, false);
  phases.end();

  phases.begin("smoke-relays");
  expect(harness, harness.relays() == 0xF, "relays not energized with the watchdog alive");
  harness.spi.write_now(REG_WATCHDOG_PERIOD, 1);
  Time kicked = harness.bench.now();
  harness.spi.write_now(REG_WATCHDOG, 1);
  bool dropped = harness.bench.run_until(kicked + 1300 * kUs, [&] { return harness.relays() == 0; });
  expect(harness, dropped, "relays still energized 1.3 ms after the last watchdog write (period 1 ms)");
  phases.end();
  harness.finish("smoke", false, nullptr);
  return phases.result();
}

// A port loses its link (in-band status) and then its receive clock, comes back, and
// must leave quarantine after the link-good time and pass traffic again, while the
// other links keep running.
void phase_quarantine_return(Harness& harness, Phases& phases, ackf::Random& random, uint64_t seed) {
  phases.begin("quarantine-link-return");
  const unsigned link = 1, port = 1;
  DirectedFlow flow(random_client(random), link, harness.scoreboard.model().cookies, next_flow_number++);
  open_flow(harness, flow);
  harness.drain(200 * kUs);
  CounterSet baseline = harness.read_counters();
  harness.scoreboard.mark_counters();

  ackf::GeneratorConfig config = mixed_traffic(seed + 11);
  config.link_mask = 0xF & ~(1u << link);
  harness.use_generator(config, 900);
  harness.bench.run_until(harness.bench.now() + 50 * kUs);

  Phy& phy = harness.bench.phy(port);
  phy.set_link(false);
  harness.bench.run_until(harness.bench.now() + 2 * kUs);
  uint32_t quarantine = 0;
  bool entered = wait_register(harness, REG_QUARANTINE, 1u << port, 1u << port, 20 * kUs, 2 * kUs, &quarantine);
  expect(harness, entered, "port 1 not quarantined after its in-band status reported link down");
  expect(harness, ((quarantine >> (8 + port)) & 1) == 0, "QUARANTINE still shows link up on port 1");
  phy.stop_clock();
  harness.bench.run_until(harness.bench.now() + 10 * kUs);
  quarantine = harness.spi.read_now(REG_QUARANTINE);
  expect(harness, ((quarantine >> (16 + port)) & 1) == 0, "QUARANTINE still shows the receive clock of port 1");
  expect(harness, (quarantine & 0xFF) == (1u << port), "a port other than 1 is quarantined");
  harness.bench.run_until(harness.bench.now() + 100 * kUs);

  Time back = harness.bench.now();
  phy.start_clock(back);
  phy.set_link(true);
  bool left = wait_register(harness, REG_QUARANTINE, 1u << port, 0, 2 * kMs, 4 * kUs, &quarantine);
  Time left_after = harness.bench.now() - back;
  printf("quarantine-link-return: port 1 left quarantine %.1f us after its link and clock returned\n",
         left_after / 1e9);
  expect(harness, left, "port 1 still quarantined 2 ms after its link and clock returned");
  expect(harness, left_after >= 20 * kUs, "port 1 left quarantine before the 20 us link-good time");

  for (unsigned i = 0; i < 6; i++) {
    harness.queue(flow.client_port(), flow.client_data(6 + 20 * i));
    harness.queue(flow.server_port(), flow.server_data(6 + 30 * i));
  }
  harness.drain(2 * kMs);
  CounterSet after = harness.read_counters();
  uint32_t events = after.port[port][PC_QUARANTINE_EVENTS] - baseline.port[port][PC_QUARANTINE_EVENTS];
  expect(harness, events == 1, "port 1 counted " + std::to_string(events) + " quarantine events, expected 1");
  uint64_t passed_after = 0;
  for (const auto& [id, frame] : harness.scoreboard.frames())
    if (frame.generated.flow == flow.number() && frame.start > back && frame.transmitted) passed_after++;
  expect(harness, passed_after == 12, "only " + std::to_string(passed_after) + " of 12 frames of the returned link left");
  harness.scoreboard.finish();
  phases.end();
}

// A lookup of each port is in flight when a core reset starts; frames arriving right
// after it must never be released or dropped by those stale verdicts.
void phase_core_reset_epoch(Harness& harness, Phases& phases, ackf::Random& random, uint64_t seed) {
  phases.begin("core-reset-epoch");
  auto& keys = harness.scoreboard.model().cookies;
  DirectedFlow legit(random_client(random), 0, keys, next_flow_number++);
  DirectedFlow other(random_client(random), 2, keys, next_flow_number++);
  open_flow(harness, legit);
  open_flow(harness, other);
  harness.drain(200 * kUs);

  // the reset starts when CS_N rises after 56 SCK, 117 half periods after the write starts
  Time start = harness.bench.now();
  Time reset_at = start + 117 * 40 * kNs;
  // the request is hashed well before the reset and retires at S8 after it
  Time frame_end = reset_at - 300 * kNs;
  Time frame_time = (64 + 8) * 8 * kNs;
  harness.queue(legit.client_port(), legit.client_data(6), -1, 12, frame_end - frame_time - 8 * kNs);
  harness.queue(other.client_port(), other.forged_ack(true, random.next32(), random.next32()), -1, 12,
                frame_end - frame_time - 8 * kNs);
  for (unsigned i = 0; i < 8; i++) {
    harness.queue(legit.client_port(), legit.forged_ack(true, random.next32(), random.next32()), -1, 12,
                  reset_at + 400 * kNs);
    harness.queue(other.client_port(), other.client_data(6), -1, 12, reset_at + 400 * kNs);
  }
  harness.spi.write(REG_RESET, 1u << 1);
  harness.bench.run_until(reset_at, [&] { return !harness.spi.busy(); });
  harness.bench.run_until(harness.bench.now() + 1);
  Time reset_seen = harness.bench.now();
  harness.scoreboard.filter_enabled = false;
  harness.scoreboard.excuse_window(start, reset_seen + 300 * kNs, 0xFF, false, "core-reset-epoch");
  harness.stop_generator();
  uint32_t quarantine = harness.spi.read_now(REG_QUARANTINE);
  printf("core-reset-epoch: QUARANTINE 0x%08X right after the reset\n", quarantine);
  expect(harness, (quarantine & 0xFF) == 0, "ports quarantined after a core reset, so frames right after it are lost");
  harness.drain(500 * kUs);

  // both lookups must have retired after the reset, or the case tested nothing
  unsigned in_flight = 0;
  for (const auto& [id, frame] : harness.scoreboard.frames())
    if (frame.end >= start && frame.end < reset_seen && frame.traced && frame.traced_at > reset_seen) in_flight++;
  printf("core-reset-epoch: %u lookups retired after the reset at %.3f us\n", in_flight, reset_seen / 1e9);
  expect(harness, in_flight == 2, "set-up: " + std::to_string(in_flight) + " of 2 lookups were in flight at the reset");
  CounterSet counters = harness.read_counters();
  expect(harness, counters.port[0][PC_STALE_VERDICTS] == 1 && counters.port[2][PC_STALE_VERDICTS] == 1,
         "stale verdicts counted on ports 0 and 2: " + std::to_string(counters.port[0][PC_STALE_VERDICTS]) + " and " +
             std::to_string(counters.port[2][PC_STALE_VERDICTS]) + ", expected 1 each");

  // the host sets the card up again, then forged ACKs must be dropped once more
  harness.scoreboard.model().cookies = ackf::CookieKeys();
  configure_slot_first(harness, seed);
  harness.spi.write_now(REG_WATCHDOG_PERIOD, 1000);
  harness.spi.write_now(REG_WATCHDOG, 1);
  harness.spi.write_now(REG_RELAY, 0xF);
  for (unsigned i = 0; i < 4; i++) {
    harness.queue(legit.client_port(), legit.forged_ack(true, random.next32(), random.next32()));
    harness.queue(legit.client_port(), legit.client_data(6));
    harness.queue(legit.server_port(), legit.server_data(6));
  }
  harness.drain(500 * kUs);
  harness.scoreboard.finish();
  phases.end();
}

// Flush, then a table reset 50 us into the background clear. No flow inserted before
// the flush may pass afterwards without a new cookie.
void phase_table_reset_in_clear(Harness& harness, Phases& phases, ackf::Random& random) {
  phases.begin("table-reset-during-flush-clear");
  auto& keys = harness.scoreboard.model().cookies;
  std::vector<std::unique_ptr<DirectedFlow>> flows;
  for (unsigned link = 1; link < 4; link++) {
    flows.push_back(std::make_unique<DirectedFlow>(random_client(random), link, keys, next_flow_number++));
    open_flow(harness, *flows.back());
  }
  harness.drain(200 * kUs);
  for (auto& flow : flows) {
    harness.queue(flow->client_port(), flow->client_data(6));
    harness.queue(flow->server_port(), flow->server_data(6));
  }
  harness.drain(200 * kUs);

  Time flushed = harness.bench.now();
  harness.spi.write_now(REG_FLUSH, 1);
  harness.bench.run_until(flushed + 50 * kUs);
  uint32_t status = harness.spi.read_now(REG_STATUS);
  expect(harness, (status & 4) != 0, "set-up: STATUS shows no flush busy 50 us into the clear");
  Time from = harness.bench.now();
  harness.spi.write_now(REG_RESET, 1u << 0);
  harness.bench.run_until(harness.bench.now() + 2 * kUs);
  harness.scoreboard.table_cleared();
  bool ready = wait_register(harness, REG_STATUS, 2, 2, 1 * kMs, 10 * kUs, &status);
  expect(harness, ready, "table not ready 1 ms after the table reset");
  expect(harness, (status & 4) == 0, "STATUS still shows flush busy after the table reset");
  harness.scoreboard.excuse_window(from - 5 * kUs, harness.bench.now(), 0xFF, true, "table reset in the clear");

  // the old flows' server segments carry no cookie and must be dropped
  for (auto& flow : flows) flow->protected_flow = false;
  Time after_reset = harness.bench.now();
  for (unsigned i = 0; i < 3; i++)
    for (auto& flow : flows) harness.queue(flow->server_port(), flow->server_data(6));
  harness.drain(300 * kUs);
  unsigned passed = 0;
  for (const auto& [id, frame] : harness.scoreboard.frames())
    for (auto& flow : flows)
      if (frame.generated.flow == flow->number() && frame.start > after_reset && frame.transmitted) passed++;
  expect(harness, passed == 0, std::to_string(passed) + " segments of flows inserted before the flush passed without a cookie");

  // a client segment carries the cookie again and reopens its flow
  for (auto& flow : flows) {
    flow->protected_flow = true;
    harness.queue(flow->client_port(), flow->client_data(6));
    harness.queue(flow->server_port(), flow->server_data(6), -1, 12, harness.bench.now() + 20 * kUs);
  }
  harness.drain(300 * kUs);
  harness.scoreboard.finish();
  phases.end();
}

// DR-7: handshake ACKs with valid cookies at line rate on every outside port while
// legitimate server traffic runs inside. No port may stall, every shed is counted and
// every verdict equals the model.
void phase_connection_flood(Harness& harness, Phases& phases, ackf::Random& random, double milliseconds) {
  phases.begin("connection-flood");
  auto& keys = harness.scoreboard.model().cookies;
  std::vector<std::unique_ptr<DirectedFlow>> inside;
  for (unsigned link = 0; link < 4; link++) {
    inside.push_back(std::make_unique<DirectedFlow>(random_client(random), link, keys, next_flow_number++));
    open_flow(harness, *inside.back());
  }
  harness.drain(200 * kUs);
  CounterSet baseline = harness.read_counters();
  harness.scoreboard.mark_counters();
  harness.scoreboard.allow_legit_shed = true;
  Time start = harness.bench.now();
  Time frame_time = (64 + 20) * 8 * kNs;
  uint64_t per_port = static_cast<uint64_t>(milliseconds * kMs / frame_time);
  std::vector<std::unique_ptr<DirectedFlow>> flood;
  for (uint64_t i = 0; i < per_port; i++) {
    for (unsigned link = 0; link < 4; link++) {
      DirectedFlow flow(random_client(random), link, keys, next_flow_number++);
      harness.queue(flow.client_port(), flow.handshake_ack(), -1, 12, start);
    }
  }
  for (uint64_t i = 0; i < per_port / 3; i++)
    for (auto& flow : inside)
      harness.queue(flow->server_port(), flow->server_data(6), -1, 12, start + static_cast<Time>(i) * 3 * frame_time);
  bool drained = harness.drain(static_cast<Time>(milliseconds * 10 * kMs));
  expect(harness, drained, "the card did not drain the connection flood (stall or deadlock)");
  CounterSet after = harness.read_counters();
  harness.scoreboard.finish();
  harness.scoreboard.compare_counters(baseline, after, false);
  harness.scoreboard.allow_legit_shed = false;
  uint32_t inserts = after.engine[5] - baseline.engine[5];
  const Scoreboard& scoreboard = harness.scoreboard;
  printf("connection-flood: %llu handshake ACKs, %u inserts, %llu lookups shed or resolved late (%llu legitimate), "
         "%.1f us\n",
         static_cast<unsigned long long>(per_port * 4), inserts,
         static_cast<unsigned long long>(scoreboard.sheds + scoreboard.lates + scoreboard.shed_or_late),
         static_cast<unsigned long long>(scoreboard.legit_sheds), (harness.bench.now() - start) / 1e9);
  phases.end();
}

// DR-9: the watchdog lapses, the relays drop, and after the return the card meets
// flows it never saw. With learning their segments pass and insert; without it a
// segment without a cookie is dropped and a client segment with one reopens the flow.
void phase_bypass_return(Harness& harness, Phases& phases, ackf::Random& random, bool learn) {
  phases.begin(learn ? "bypass-and-return-learning" : "bypass-and-return-no-learning");
  auto& checks = harness.bench.checks();
  harness.spi.write_now(REG_LEARN_PERIOD, 2);
  harness.set_control(true, learn);
  harness.spi.write_now(REG_WATCHDOG_PERIOD, 1);
  harness.spi.write_now(REG_WATCHDOG, 1);
  harness.spi.write_now(REG_RELAY, 0xF);
  harness.bench.run_until(harness.bench.now() + 50 * kUs);
  expect(harness, harness.relays() == 0xF, "relays not energized before the lapse");
  bool dropped = harness.bench.run_until(harness.bench.now() + 1500 * kUs, [&] { return harness.relays() == 0; });
  expect(harness, dropped, "relays did not drop after the watchdog lapsed");
  uint32_t status = harness.spi.read_now(REG_STATUS);
  expect(harness, (status & 8) != 0, "STATUS does not show bypass with every relay down");
  harness.bench.run_until(harness.bench.now() + 50 * kUs);

  CounterSet baseline = harness.read_counters();
  harness.scoreboard.mark_counters();
  harness.spi.write_now(REG_WATCHDOG_PERIOD, 1000);
  harness.spi.write_now(REG_WATCHDOG, 1);
  harness.spi.write_now(REG_RELAY, 0xF);
  bool inline_again = harness.bench.run_until(harness.bench.now() + 200 * kUs, [&] { return harness.relays() == 0xF; });
  expect(harness, inline_again, "relays not energized again after the watchdog restart");
  status = harness.spi.read_now(REG_STATUS);
  expect(harness, ((status >> 5) & 1) == (learn ? 1u : 0u),
         std::string("STATUS learning bit is ") + std::to_string((status >> 5) & 1) + " after the return");
  harness.scoreboard.learn_active = learn;

  std::vector<std::unique_ptr<DirectedFlow>> unseen;
  for (unsigned link = 0; link < 4; link++) {
    unseen.push_back(std::make_unique<DirectedFlow>(random_client(random), link, harness.scoreboard.model().cookies,
                                                     next_flow_number++));
    unseen.back()->protected_flow = learn;
  }
  Time sent = harness.bench.now();
  for (unsigned i = 0; i < 3; i++)
    for (auto& flow : unseen) harness.queue(flow->server_port(), flow->server_data(6), -1, 12, sent + i * 20 * kUs);
  harness.drain(500 * kUs);
  unsigned server_passed = 0;
  for (const auto& [id, frame] : harness.scoreboard.frames())
    for (auto& flow : unseen)
      if (frame.generated.flow == flow->number() && frame.transmitted) server_passed++;
  if (learn) expect(harness, server_passed == 12, std::to_string(server_passed) + " of 12 unseen-flow segments passed while learning");
  else expect(harness, server_passed == 0, std::to_string(server_passed) + " unseen-flow segments without a cookie passed");

  if (learn) {
    uint32_t remaining = 0;
    bool ended = wait_register(harness, REG_STATUS, 1u << 5, 0, 3 * kMs, 50 * kUs, &remaining);
    expect(harness, ended, "the learning interval did not end");
    harness.scoreboard.learn_active = false;
  }
  // client segments: they hit a learned entry, or their cookie reopens the flow
  for (auto& flow : unseen) {
    flow->protected_flow = true;
    harness.queue(flow->client_port(), flow->client_data(6));
    harness.queue(flow->server_port(), flow->server_data(6), -1, 12, harness.bench.now() + 20 * kUs);
  }
  harness.drain(500 * kUs);
  CounterSet after = harness.read_counters();
  uint32_t learned = after.engine[10] - baseline.engine[10];
  expect(harness, learn ? learned == 4 : learned == 0,
         "engine learned counter moved by " + std::to_string(learned) + ", expected " + (learn ? "4" : "0"));
  harness.scoreboard.finish();
  harness.set_control(true, false);
  (void)checks;
  phases.end();
}

CaseResult run_short_c(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed + 2000));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(4);
  configure_slot_first(harness, options.seed + 2000);
  ackf::Random random(options.seed * 733 + 5);
  phase_quarantine_return(harness, phases, random, options.seed);
  phase_table_reset_in_clear(harness, phases, random);
  phase_connection_flood(harness, phases, random, options.time_ms > 0 ? options.time_ms : 0.3);
  phase_core_reset_epoch(harness, phases, random, options.seed + 2000);
  harness.finish("short-c", false, nullptr);
  return phases.result();
}

CaseResult run_short_d(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed + 3000));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(2);
  configure_slot_first(harness, options.seed + 3000);
  ackf::Random random(options.seed * 811 + 9);
  phase_bypass_return(harness, phases, random, true);
  phase_bypass_return(harness, phases, random, false);
  harness.finish("short-d", false, nullptr);
  return phases.result();
}

// A longer connection flood, outside CI
CaseResult run_long_a(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed + 4000));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(1);
  configure_slot_first(harness, options.seed + 4000);
  ackf::Random random(options.seed * 907 + 3);
  phase_connection_flood(harness, phases, random, options.time_ms > 0 ? options.time_ms : 3.0);
  harness.finish("long-a", false, nullptr);
  return phases.result();
}

}  // namespace

const std::map<std::string, CaseFunction>& all_cases() {
  static const std::map<std::string, CaseFunction> cases = {
      {"short-a", run_short_a},
      {"short-b", run_short_b},
      {"full", run_full},
      {"full-live", run_full_live},
      {"full-loaded", run_full_loaded},
      {"smoke", run_smoke},
      {"short-c", run_short_c},
      {"short-d", run_short_d},
      {"long-a", run_long_a},
      {"short-overflow", run_short_overflow},
      {"capture", run_capture},
      {"capture-shed", run_capture_shed},
      {"queues", run_queues},
      {"deadline", run_deadline},
      {"in-phase", run_in_phase},
      {"control", run_control},
      {"aging-admission", run_aging_admission},
      {"held-late-pass", run_held_late_pass},
      {"two-move-chain-answer", run_two_move_chain_answer},
      {"three-move-chain-answer", run_three_move_chain_answer},
      {"two-insert-answer", run_two_insert_answer},
  };
  return cases;
}

}  // namespace tb
