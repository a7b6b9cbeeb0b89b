// Named testbench cases. Each case is one process with one bring-up; its phases are
// the named tests and the closing count is over phases.
#include "cases.h"

#include <cstdio>

#include "harness.h"

namespace tb {

namespace {

// PHY clock offsets spread over +-90 ppm, each with its own slow drift
BenchConfig drifting_config(uint64_t seed) {
  BenchConfig config;
  config.seed = seed;
  ackf::Random random(seed * 31 + 5);
  for (unsigned port = 0; port < 8; port++) config.phy_ppm[port] = -90.0 + 180.0 * random.uniform();
  config.ref_ppm = -20.0 + 40.0 * random.uniform();
  config.drift_ppm = 10.0;
  config.drift_period_s = 1e-3;
  return config;
}

class Phases {
 public:
  explicit Phases(Harness& harness) : harness_(harness) {}
  void begin(const std::string& name) {
    name_ = name;
    failed_before_ = harness_.bench.checks().failed();
    printf("--- %s at %.1f us\n", name.c_str(), harness_.bench.now() / 1e9);
    fflush(stdout);
  }
  void end() {
    uint64_t failures = harness_.bench.checks().failed() - failed_before_;
    printf("%s %s (%llu failures)\n", failures ? "FAIL" : "PASS", name_.c_str(),
           static_cast<unsigned long long>(failures));
    fflush(stdout);
    (failures ? failed_ : passed_)++;
  }
  CaseResult result() const { return CaseResult{passed_, failed_}; }
  // a case that cannot start fails every phase it would have run
  CaseResult abort(unsigned phases) {
    failed_ += phases;
    return result();
  }

 private:
  Harness& harness_;
  std::string name_;
  uint64_t failed_before_ = 0;
  uint64_t passed_ = 0, failed_ = 0;
};

ackf::HashSeed random_seed(ackf::Random& random) {
  ackf::HashSeed seed;
  for (auto& word : seed) word = random.next32();
  return seed;
}

ackf::Secret random_secret(ackf::Random& random) {
  ackf::Secret secret;
  for (auto& word : secret) word = random.next32();
  return secret;
}

ackf::Tuple random_client(ackf::Random& random) {
  ackf::Tuple tuple;
  tuple.src_ip = 0x0A000000u | (random.next32() & 0xFFFFFF);
  tuple.dst_ip = 0xC0A80000u | (random.next32() & 0xFFFF);
  tuple.src_port = static_cast<uint16_t>(1024 + random.below(60000));
  tuple.dst_port = 443;
  return tuple;
}

// Host configuration every traffic case starts from
void configure(Harness& harness, uint64_t seed, unsigned server_wscale) {
  ackf::Random random(seed * 131 + 17);
  harness.write_seed(random_seed(random));
  harness.write_secret(random_secret(random), static_cast<uint16_t>(random.next32()));
  harness.spi.write_now(REG_POLICY, ackf::kPolicyReset);
  harness.scoreboard.policy = ackf::kPolicyReset;
  harness.spi.write_now(REG_SERVER_WSCALE, server_wscale);
  harness.scoreboard.model().table.set_server_wscale(server_wscale);
  harness.set_control(true, false);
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

// Opens a directed flow through the SYN-proxy handshake and waits for its insert
void open_flow(Harness& harness, DirectedFlow& flow, Time spacing = 2 * kUs) {
  Time now = harness.bench.now();
  harness.queue(flow.client_port(), flow.syn(), -1, 12, now);
  harness.queue(flow.server_port(), flow.syn_ack(), -1, 12, now + spacing);
  harness.queue(flow.client_port(), flow.handshake_ack(), -1, 12, now + 2 * spacing);
}

// phase: mixed traffic with errors on drifting clocks, then the counters
void phase_mixed(Harness& harness, Phases& phases, uint64_t seed, uint64_t frames) {
  phases.begin("mixed");
  CounterSet baseline = harness.read_counters();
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
  configure(harness, options.seed, 14);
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
  harness.spi.write_now(REG_RESET, bits);
  // an access right after the reset: the register bus, and frames already queued back to back
  uint32_t status = harness.spi.read_now(REG_STATUS);
  Time to = harness.bench.now() + (table ? 250 * kUs : 10 * kUs);
  if (table) {
    harness.bench.run_until(harness.bench.now() + 2 * kUs);
    harness.scoreboard.table_cleared();
  }
  harness.scoreboard.excuse_window(from, to, port_mask, table, name);
  if (transmit) harness.scoreboard.tx_window(from, to);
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
  configure(harness, options.seed + 1000, 14);
  phase_reset(harness, phases, "reset-rx-port-2", 1u << (8 + 2), 1u << 2, false, false, options.seed + 1);
  phase_reset(harness, phases, "reset-tx", 1u << 2, 0xFF, false, true, options.seed + 2);
  phase_reset(harness, phases, "reset-table", 1u << 0, 0xFF, true, false, options.seed + 3);

  // core reset: every core register returns to its reset value, so the host sets up again
  phases.begin("reset-core");
  harness.use_generator(mixed_traffic(options.seed + 4), 600);
  harness.bench.run_until(harness.bench.now() + 150 * kUs);
  Time from = harness.bench.now() - 5 * kUs;
  harness.spi.write_now(REG_RESET, 1u << 1);
  uint32_t id = harness.spi.read_now(REG_ID);
  if (id != 0xACF10001u) harness.bench.checks().fail(harness.bench.now(), "ID unreadable right after a core reset");
  harness.stop_generator();
  harness.scoreboard.filter_enabled = false;
  harness.scoreboard.excuse_window(from, harness.bench.now() + 20 * kMs, 0xFF, true, "reset-core");
  harness.scoreboard.table_cleared();
  harness.drain(2 * kMs);
  harness.scoreboard.finish();
  phases.end();

  phase_watchdog(harness, phases);
  harness.finish("short-b", false, nullptr);
  return phases.result();
}

// Line rate on every port, 64-byte frames, 90 percent forged ACKs
CaseResult run_full(const CaseOptions& options) {
  BenchConfig bench_config = drifting_config(options.seed);
  Harness harness(bench_config);
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(1);
  configure(harness, options.seed, 14);
  phases.begin("full-line-rate");
  double milliseconds = options.time_ms > 0 ? options.time_ms : 100.0;
  uint64_t frames = options.frames ? options.frames : static_cast<uint64_t>(milliseconds * 1e-3 * 8 * 1.488e6);
  ackf::GeneratorConfig config;
  config.seed = options.seed;
  config.minimum_size = true;
  config.concurrent_flows = 256;
  config.max_flow_bytes = 2000;
  config.server_wscale = 14;
  config.mix = ackf::TrafficMix{0.10, 0.60, 0.30, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  CounterSet baseline = harness.read_counters();
  harness.use_generator(config, frames);
  harness.drain(static_cast<Time>(milliseconds * 3 * kMs));
  CounterSet after = harness.read_counters();
  harness.scoreboard.finish();
  harness.scoreboard.compare_counters(baseline, after, false);
  phases.end();
  harness.finish("full", false, nullptr);
  return phases.result();
}

}  // namespace

const std::map<std::string, CaseFunction>& all_cases() {
  static const std::map<std::string, CaseFunction> cases = {
      {"short-a", run_short_a},
      {"short-b", run_short_b},
      {"full", run_full},
  };
  return cases;
}

}  // namespace tb
