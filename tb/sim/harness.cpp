// Test harness
#include "harness.h"

#include <chrono>
#include <cstdio>

namespace tb {

Harness::Harness(const BenchConfig& config)
    : bench(config), scoreboard(bench.scoreboard()), spi(bench.spi()), random_(config.seed * 7919 + 3) {
  for (unsigned port = 0; port < 8; port++) {
    Phy& phy = bench.phy(port);
    phy.source = [this, port](PhyFrame& out) { return feed(port, out); };
    phy.on_sent = [this](uint64_t id, Time start, Time end) { scoreboard.frame_sent(id, start, end); };
    phy.on_start = [this](uint64_t id) { scoreboard.frame_started(id); };
    phy.on_transmit = [this](const TxFrame& frame) { scoreboard.frame_transmitted(frame); };
  }
}

bool Harness::bring_up() {
  auto& checks = bench.checks();
  bench.set_card_reset(true);
  bench.run_until(bench.now() + 3 * kUs);
  if (!bench.pll_reported()) checks.fail(bench.now(), "the EHXPLLL model never reported its settings");
  bench.set_card_reset(false);
  bench.run_until(bench.now() + 2 * kUs);

  uint32_t id = spi.read_now(REG_ID);
  if (id != 0xACF10001u) {
    char text[64];
    snprintf(text, sizeof text, "ID register reads 0x%08X, expected 0xACF10001", id);
    checks.fail(bench.now(), text);
    return false;
  }
  checks.pass();

  spi.write_now(REG_PHY_RESET, 0);
  spi.write_now(REG_WATCHDOG_PERIOD, 1000);
  spi.write_now(REG_WATCHDOG, 1);
  spi.write_now(REG_RELAY, 0xF);

  // table ready after the valid-map clear
  uint32_t status = 0;
  Time ready_limit = bench.now() + 400 * kUs;
  while (bench.now() < ready_limit) {
    status = spi.read_now(REG_STATUS);
    if ((status & 3) == 3) break;
    bench.run_until(bench.now() + 20 * kUs);
  }
  if ((status & 3) != 3) {
    char text[80];
    snprintf(text, sizeof text, "STATUS 0x%08X: PLL not locked or table not ready 400 us after reset", status);
    checks.fail(bench.now(), text);
  }

  // every port leaves quarantine once its link has been good long enough
  Time limit = bench.now() + 15 * kMs;
  uint32_t quarantine = 0xFF;
  while (bench.now() < limit) {
    bench.run_until(bench.now() + 10 * kUs);
    quarantine = spi.read_now(REG_QUARANTINE);
    if ((quarantine & 0xFF) == 0) break;
  }
  if ((quarantine & 0xFF) != 0) {
    char text[80];
    snprintf(text, sizeof text, "ports still quarantined 15 ms after bring-up: QUARANTINE 0x%08X", quarantine);
    checks.fail(bench.now(), text);
    return false;
  }
  printf("bring-up done at %.1f us, QUARANTINE 0x%08X\n", bench.now() / 1e9, quarantine);
  checks.pass();
  return true;
}

void Harness::write_seed(const ackf::HashSeed& seed) {
  for (unsigned i = 0; i < 8; i++) spi.write_now(REG_HASH_SEED + i, seed[i]);
  scoreboard.model().table.set_seed(seed);
}

void Harness::write_secret(const ackf::Secret& secret, uint16_t slot) {
  for (unsigned i = 0; i < 8; i++) spi.write_now(REG_SECRET + i, secret[i]);
  spi.write_now(REG_SLOT, slot);
  spi.write_now(REG_COMMIT, 1);
  auto& keys = scoreboard.model().cookies;
  keys.shadow_secret = secret;
  keys.shadow_slot = slot;
  keys.commit();
  if (generator_) generator_->set_cookie_keys(keys);
}

void Harness::set_control(bool filter, bool learn) {
  spi.write_now(REG_CONTROL, (filter ? 1u : 0u) | (learn ? 2u : 0u));
  scoreboard.filter_enabled = filter;
}

CounterSet Harness::read_counters() {
  CounterSet set;
  spi.write_now(REG_SNAPSHOT, 1);
  bench.run_until(bench.now() + 2 * kUs);
  for (unsigned port = 0; port < 8; port++)
    for (unsigned n = 0; n < PORT_COUNTERS; n++)
      set.port[port][n] = spi.read_now(REG_PORT_COUNTERS + 16 * port + n);
  for (unsigned n = 0; n < kEngineCounters; n++) set.engine[n] = spi.read_now(REG_ENGINE_COUNTERS + n);
  return set;
}

unsigned Harness::relays() {
  unsigned value = bench.top().relay & 0xF;
  if (inject_once("relay")) value ^= 0xF;
  return value;
}

void Harness::use_generator(const ackf::GeneratorConfig& config, uint64_t frame_budget) {
  generator_ = std::make_unique<ackf::TrafficGenerator>(config, scoreboard.model().cookies);
  frame_budget_ = frame_budget;
  generated_ = 0;
}

void Harness::queue(unsigned port, const ackf::GenFrame& frame, int rx_error_at, unsigned gap_bytes,
                    Time not_before) {
  queues_[port].push_back(PendingFrame{frame, rx_error_at, gap_bytes, not_before});
}

// directed flows

uint64_t DirectedFlow::next_index_ = 1ull << 40;

DirectedFlow::DirectedFlow(const ackf::Tuple& client, unsigned link, const ackf::CookieKeys& keys,
                           int64_t flow_number)
    : client_(client), link_(link & 3), number_(flow_number) {
  client_isn_ = client.src_ip * 2654435761u + client.src_port;
  cookie_ = keys.issue(client, 0, 14);
  client_next_ = client_isn_ + 1;
  server_next_ = cookie_ + 1;
}

ackf::GenFrame DirectedFlow::make(bool from_client, uint8_t flags, uint32_t seq, uint32_t ack, uint16_t window,
                                  unsigned length, ackf::SegmentKind kind, int wscale) {
  ackf::FrameSpec spec;
  spec.src_ip = from_client ? client_.src_ip : client_.dst_ip;
  spec.dst_ip = from_client ? client_.dst_ip : client_.src_ip;
  spec.src_port = from_client ? client_.src_port : client_.dst_port;
  spec.dst_port = from_client ? client_.dst_port : client_.src_port;
  spec.seq = seq;
  spec.ack = ack;
  spec.flags = flags;
  spec.window = window;
  spec.options.wscale = wscale;
  spec.payload.resize(length);
  for (unsigned i = 0; i < length; i++) spec.payload[i] = static_cast<uint8_t>(seq + i * 7);
  ackf::GenFrame frame;
  frame.index = next_index_++;
  frame.port = from_client ? link_ : link_ + 4;
  frame.bytes = ackf::build_frame(spec);
  frame.legit = protected_flow;
  frame.origin = ackf::ORIGIN_LEGIT;
  frame.kind = kind;
  frame.flow = number_;
  frame.causal_after = -1;
  return frame;
}

ackf::GenFrame DirectedFlow::syn() {
  return make(true, ackf::kSyn, client_isn_, 0, 65535, 0, ackf::SEG_SYN, 14);
}
ackf::GenFrame DirectedFlow::syn_ack() {
  return make(false, ackf::kSyn | ackf::kAck, cookie_, client_isn_ + 1, 65535, 0, ackf::SEG_SYN_ACK, 14);
}
ackf::GenFrame DirectedFlow::handshake_ack() {
  return make(true, ackf::kAck, client_isn_ + 1, cookie_ + 1, 4000, 0, ackf::SEG_HANDSHAKE_ACK, -1);
}
// An ACK on the flow's own tuple whose numbers the test chooses
ackf::GenFrame DirectedFlow::forged_ack(bool from_client, uint32_t seq, uint32_t ack) {
  ackf::GenFrame frame = make(from_client, ackf::kAck, seq, ack, 4000, 0, ackf::SEG_DATA, -1);
  frame.legit = false;
  frame.origin = ackf::ORIGIN_FORGED_LIVE;
  frame.flow = -1;
  return frame;
}

ackf::GenFrame DirectedFlow::client_data(unsigned length, uint16_t window) {
  ackf::GenFrame frame = make(true, ackf::kAck | ackf::kPsh, client_next_, cookie_ + 1, window, length,
                              ackf::SEG_DATA, -1);
  client_next_ += length;
  return frame;
}
ackf::GenFrame DirectedFlow::server_data(unsigned length, uint16_t window) {
  ackf::GenFrame frame = make(false, ackf::kAck | ackf::kPsh, server_next_, client_isn_ + 1, window, length,
                              ackf::SEG_DATA, -1);
  server_next_ += length;
  return frame;
}

void Harness::refill() {
  if (!generator_) return;
  unsigned guard = 0;
  while (generated_ < frame_budget_ && guard++ < 32) {
    ackf::GenFrame frame = generator_->next();
    if (substitute) substitute(frame);
    generated_++;
    int rx_error_at = -1;
    if (rx_error_rate > 0 && !frame.legit && random_.chance(rx_error_rate))
      rx_error_at = static_cast<int>(frame.bytes.size()) - 2;
    unsigned gap = 12 + (extra_gap_max ? random_.below(extra_gap_max + 1) : 0);
    unsigned port = frame.port;
    unsent_indices_.insert(frame.index);
    queues_[port].push_back(PendingFrame{std::move(frame), rx_error_at, gap});
    if (queues_[port].size() > 2) break;
  }
}

bool Harness::feed(unsigned port, PhyFrame& out) {
  auto& queue = queues_[port];
  if (queue.size() < 2) refill();
  // the first frame whose causal predecessor is done, keeping each flow in order
  size_t limit = std::min<size_t>(queue.size(), 16);
  for (size_t index = 0; index < limit; index++) {
    PendingFrame& pending = queue[index];
    bool blocked = false;
    for (size_t earlier = 0; earlier < index && !blocked; earlier++)
      blocked = pending.frame.flow >= 0 && queue[earlier].frame.flow == pending.frame.flow;
    if (blocked || pending.not_before > bench.now()) continue;
    // a causal predecessor still waiting in another port's queue holds this frame back
    if (pending.frame.causal_after >= 0 && unsent_indices_.count(static_cast<uint64_t>(pending.frame.causal_after)))
      continue;
    FrameRecord probe;
    probe.generated.causal_after = pending.frame.causal_after;
    if (!scoreboard.frame_ready(probe)) continue;
    out.id = scoreboard.add_frame(port, pending.frame, pending.rx_error_at);
    out.bytes = pending.frame.bytes;
    out.rx_error_at = pending.rx_error_at;
    out.gap_bytes = pending.gap_bytes;
    unsent_indices_.erase(pending.frame.index);
    queue.erase(queue.begin() + index);
    frames_queued_++;
    return true;
  }
  return false;
}

bool Harness::traffic_done() const {
  if (generator_ && generated_ < frame_budget_) return false;
  for (const auto& queue : queues_)
    if (!queue.empty()) return false;
  return true;
}

bool Harness::drain(Time limit) {
  Time end = bench.now() + limit;
  bool done = bench.run_until(end, [&] {
    scoreboard.expire_lookups();
    if (!traffic_done()) return false;
    for (unsigned port = 0; port < 8; port++)
      if (!bench.phy(port).idle()) return false;
    return scoreboard.quiet();
  });
  // let the last frames leave the transmit pins
  bench.run_until(bench.now() + 5 * kUs);
  if (!done) bench.checks().fail(bench.now(), "traffic did not drain in time");
  return done;
}

bool Harness::finish(const std::string& name, bool check_counters, const CounterSet* baseline) {
  scoreboard.finish();
  if (check_counters && baseline) {
    CounterSet after = read_counters();
    scoreboard.compare_counters(*baseline, after, false);
  }
  auto& checks = bench.checks();
  checks.pass(scoreboard.verdicts_checked);
  printf("%s: frames sent %llu, passed %llu, dropped %llu, S8 records %llu, cookie results %llu\n", name.c_str(),
         static_cast<unsigned long long>(scoreboard.frame_count()),
         static_cast<unsigned long long>(scoreboard.frames_passed),
         static_cast<unsigned long long>(scoreboard.frames_dropped),
         static_cast<unsigned long long>(scoreboard.trace_records),
         static_cast<unsigned long long>(scoreboard.cookie_results));
  printf("%s: verdicts checked %llu, mismatches %llu, legitimate dropped %llu, worst latency %.3f us, "
         "SRAM reads %llu writes %llu, min TX gap %u bytes, simulated %.3f ms\n",
         name.c_str(), static_cast<unsigned long long>(scoreboard.verdicts_checked),
         static_cast<unsigned long long>(scoreboard.mismatches),
         static_cast<unsigned long long>(scoreboard.legit_dropped), scoreboard.worst_latency / 1e9,
         static_cast<unsigned long long>(bench.sram().reads()), static_cast<unsigned long long>(bench.sram().writes()),
         [&] {
           unsigned gap = 1000;
           for (unsigned port = 0; port < 8; port++) gap = std::min(gap, bench.phy(port).min_gap());
           return gap;
         }(),
         bench.now() / 1e12);
  printf("%s: lookups shed %llu, resolved late %llu, either of the two %llu (legitimate %llu), shed, late or "
         "refused under overload %llu, longest insert after its frame left %.3f us\n",
         name.c_str(), static_cast<unsigned long long>(scoreboard.sheds),
         static_cast<unsigned long long>(scoreboard.lates), static_cast<unsigned long long>(scoreboard.shed_or_late),
         static_cast<unsigned long long>(scoreboard.legit_sheds), static_cast<unsigned long long>(scoreboard.unseen),
         scoreboard.insert_lag / 1e9);
  printf("%s: valid cookies and learning passes %llu, engine verdicts %llu, worst verdict age %d (passes at their "
         "cookie result %d), %llu past the deadline; misses deferred %llu (%llu from the slot, %llu of them in the cycle "
         "an occupant left, %llu in its second place), %llu misses with every insert taken found both places of the "
         "slot held; re-lookups granted %llu (oldest at age %d), discarded %llu; misses beside an insert whose cookie "
         "result came in their write-back's cycle %llu; oldest insert grant at age %d; pending entries %llu, pending "
         "checks %llu (%llu passed, %llu among several untaken inserts, %llu of them with the ring wrapped), inserts "
         "that wrote a pending entry %llu (%llu changed by a check, %llu of them with their flow already held)\n",
         name.c_str(), static_cast<unsigned long long>(scoreboard.cookie_passes),
         static_cast<unsigned long long>(scoreboard.bus_verdicts), scoreboard.worst_verdict_age,
         scoreboard.worst_pass_age, static_cast<unsigned long long>(scoreboard.verdicts_past_deadline),
         static_cast<unsigned long long>(scoreboard.deferrals), static_cast<unsigned long long>(scoreboard.early_deferrals),
         static_cast<unsigned long long>(scoreboard.slot_handovers),
         static_cast<unsigned long long>(scoreboard.slot_seconds),
         static_cast<unsigned long long>(scoreboard.slot_held_misses), static_cast<unsigned long long>(scoreboard.relookups),
         scoreboard.oldest_relookup, static_cast<unsigned long long>(scoreboard.relookup_discards),
         static_cast<unsigned long long>(scoreboard.boundary_misses), scoreboard.latest_grant_age,
         static_cast<unsigned long long>(scoreboard.pending_created),
         static_cast<unsigned long long>(scoreboard.pending_checks),
         static_cast<unsigned long long>(scoreboard.pending_passes),
         static_cast<unsigned long long>(scoreboard.pending_several),
         static_cast<unsigned long long>(scoreboard.pending_wrapped),
         static_cast<unsigned long long>(scoreboard.pending_writes),
         static_cast<unsigned long long>(scoreboard.pending_changed_writes),
         static_cast<unsigned long long>(scoreboard.pending_changed_held));
  bool ok = checks.failed() == 0;
  printf("%s: %s (%llu checks passed, %llu failed)\n", name.c_str(), ok ? "PASS" : "FAIL",
         static_cast<unsigned long long>(checks.passed()), static_cast<unsigned long long>(checks.failed()));
  return ok;
}

}  // namespace tb
