// Testbench case of the watchdog, the first secret commit, the abort count and frames cut by resets
#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <memory>

#include "case_util.h"
#include "harness.h"

namespace tb {

namespace {

constexpr uint32_t kResetCore = 1u << 1;
constexpr uint32_t kResetTx = 1u << 2;
constexpr uint32_t kStatusLapsed = 1u << 4;
constexpr unsigned kAllRelays = 0xF;
constexpr unsigned kEngineValidCookies = 3;
constexpr unsigned kEngineInvalidCookies = 4;
constexpr unsigned kEngineInserts = 5;
constexpr unsigned kLeavingLength = 1500;

// CS_N of a write rises 117 SPI half periods after the write starts
constexpr Time kWriteTime = 117 * 40 * kNs;

int64_t next_flow_number = 3ll << 30;
uint64_t next_frame_index = 1ull << 48;

std::string format(const char* pattern, ...) {
  char text[256];
  va_list arguments;
  va_start(arguments, pattern);
  vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

// Pins seen after every evaluation of the model, more often than every osc_clk cycle
struct PinWatch {
  bool relays_must_stay_low = false;
  Time relay_rise = -1;
  Time relay_fall = -1;
  unsigned relay_pins = 0;
  Time clk125_rise = -1;
  bool clk125 = false;
  std::vector<TxFrame> sent[8];
};

std::shared_ptr<PinWatch> watch_pins(Harness& harness) {
  auto watch = std::make_shared<PinWatch>();
  Vtb_top& top = harness.bench.top();
  harness.bench.add_watcher([watch, &top](Time now) {
    unsigned relays = top.relay & kAllRelays;
    if (watch->relays_must_stay_low) {
      if (relays && watch->relay_rise < 0) {
        watch->relay_rise = now;
        watch->relay_pins = relays;
      }
      if (!relays && watch->relay_rise >= 0 && watch->relay_fall < 0) watch->relay_fall = now;
    }
    bool clk125 = top.sim_pll_clk & 1;
    if (clk125 && !watch->clk125) watch->clk125_rise = now;
    watch->clk125 = clk125;
  });
  for (unsigned port = 0; port < 8; port++) {
    auto previous = harness.bench.phy(port).on_transmit;
    harness.bench.phy(port).on_transmit = [watch, previous, port](const TxFrame& frame) {
      watch->sent[port].push_back(frame);
      previous(frame);
    };
  }
  return watch;
}

unsigned relay_pins(Harness& harness) { return harness.bench.top().relay & kAllRelays; }

bool wait_relays(Harness& harness, unsigned value, Time limit) {
  return harness.bench.run_until(harness.bench.now() + limit, [&] { return relay_pins(harness) == value; });
}

void forbid_relays(PinWatch& watch) {
  watch.relays_must_stay_low = true;
  watch.relay_rise = watch.relay_fall = -1;
}

void expect_relays_stayed_low(Harness& harness, PinWatch& watch, const std::string& when) {
  watch.relays_must_stay_low = false;
  std::string text = format("%s: relay pins 0x%X went high at %.3f us", when.c_str(), watch.relay_pins,
                            watch.relay_rise / 1e9);
  if (watch.relay_fall >= 0) text += format(" for %.3f us", (watch.relay_fall - watch.relay_rise) / 1e9);
  expect(harness, watch.relay_rise < 0, text);
}

void card_reset_pulse(Harness& harness) {
  harness.bench.set_card_reset(true);
  harness.bench.run_until(harness.bench.now() + 100 * kNs);
  harness.bench.set_card_reset(false);
}

void core_reset(Harness& harness) { harness.spi.write_now(REG_RESET, kResetCore); }

// Returns the time of the last WATCHDOG write
Time arm_watchdog(Harness& harness, unsigned period_ms, unsigned writes) {
  harness.spi.write_now(REG_WATCHDOG_PERIOD, period_ms);
  for (unsigned write = 0; write < writes; write++) harness.spi.write_now(REG_WATCHDOG, 1);
  Time last_write = harness.bench.now();
  harness.spi.write_now(REG_RELAY, kAllRelays);
  return last_write;
}

bool lapse(Harness& harness, Time last_write, const std::string& name) {
  bool energized = wait_relays(harness, kAllRelays, 50 * kUs);
  expect(harness, energized, name + ": relays not energized by a WATCHDOG write and RELAY = 0xF");
  bool dropped = harness.bench.run_until(last_write + 1300 * kUs, [&] { return relay_pins(harness) == 0; });
  expect(harness, dropped, name + ": relays still energized 1.3 ms after the last WATCHDOG write (period 1 ms)");
  uint32_t status = harness.spi.read_now(REG_STATUS);
  expect(harness, status & kStatusLapsed, name + format(": STATUS 0x%08X after the lapse", status));
  return energized && dropped;
}

// A reset has just hit a lapsed watchdog. The lapse must hold through a RELAY write
// until the next WATCHDOG write.
void expect_lapse_kept(Harness& harness, PinWatch& watch, const std::string& name) {
  harness.bench.run_until(harness.bench.now() + 10 * kUs);
  uint32_t status = harness.spi.read_now(REG_STATUS);
  expect(harness, status & kStatusLapsed,
         name + format(": STATUS reads 0x%08X 10 us after the reset, so the lapse has ended without a WATCHDOG write",
                       status));
  harness.spi.write_now(REG_RELAY, kAllRelays);
  harness.bench.run_until(harness.bench.now() + 20 * kUs);
  expect_relays_stayed_low(harness, watch, name + ", lapsed watchdog and RELAY = 0xF");
  harness.spi.write_now(REG_WATCHDOG, 1);
  expect(harness, wait_relays(harness, kAllRelays, 50 * kUs),
         name + ": relays not energized by the first WATCHDOG write after the reset");
}

void restore_watchdog(Harness& harness) {
  arm_watchdog(harness, 1000, 1);
  expect(harness, wait_relays(harness, kAllRelays, 50 * kUs), "relays not energized after WATCHDOG_PERIOD = 1000");
}

// Each round starts from a reset, so the reset under test comes after exactly one and
// then exactly two WATCHDOG writes.
void phase_lapse_core_reset(Harness& harness, Phases& phases, PinWatch& watch) {
  phases.begin("watchdog-lapse-core-reset");
  for (unsigned writes = 1; writes <= 2; writes++) {
    std::string name = std::string("core reset after ") + (writes == 1 ? "one WATCHDOG write" : "two WATCHDOG writes");
    core_reset(harness);
    Time last_write = arm_watchdog(harness, 1, writes);
    if (!lapse(harness, last_write, name)) continue;
    forbid_relays(watch);
    core_reset(harness);
    expect_lapse_kept(harness, watch, name);
  }
  restore_watchdog(harness);
  phases.end();
}

// A core reset 0.3 ms into a 1 ms period must neither end nor restart it
void phase_period_core_reset(Harness& harness, Phases& phases) {
  phases.begin("watchdog-period-core-reset");
  for (unsigned writes = 1; writes <= 2; writes++) {
    std::string name =
        std::string("core reset 0.3 ms after ") + (writes == 1 ? "one WATCHDOG write" : "two WATCHDOG writes");
    core_reset(harness);
    Time last_write = arm_watchdog(harness, 1, writes);
    expect(harness, wait_relays(harness, kAllRelays, 50 * kUs), name + ": relays not energized before the reset");
    harness.bench.run_until(last_write + 300 * kUs);
    core_reset(harness);
    harness.spi.write_now(REG_RELAY, kAllRelays);
    expect(harness, wait_relays(harness, kAllRelays, 50 * kUs),
           name + ": relays not energized by RELAY = 0xF after the reset");
    bool early = harness.bench.run_until(last_write + 900 * kUs, [&] { return relay_pins(harness) != kAllRelays; });
    expect(harness, !early,
           name + format(": relays dropped %.1f us after the last WATCHDOG write, before the period ended",
                         (harness.bench.now() - last_write) / 1e9));
    bool dropped = harness.bench.run_until(last_write + 1300 * kUs, [&] { return relay_pins(harness) == 0; });
    expect(harness, dropped, name + ": relays still energized 1.3 ms after the last WATCHDOG write (period 1 ms)");
    if (dropped)
      printf("%s: relays dropped %.1f us after the write\n", name.c_str(), (harness.bench.now() - last_write) / 1e9);
    uint32_t status = harness.spi.read_now(REG_STATUS);
    expect(harness, status & kStatusLapsed, name + format(": STATUS 0x%08X at the end of the period", status));
    restore_watchdog(harness);
  }
  phases.end();
}

// A period of 0 lapses at once, so a WATCHDOG write must never raise the relays
void phase_period_zero(Harness& harness, Phases& phases, PinWatch& watch) {
  phases.begin("watchdog-period-zero");
  harness.spi.write_now(REG_RELAY, 0);
  expect(harness, wait_relays(harness, 0, 10 * kUs), "relays still energized after RELAY = 0");
  harness.spi.write_now(REG_WATCHDOG_PERIOD, 0);
  harness.spi.write_now(REG_WATCHDOG, 1);
  harness.bench.run_until(harness.bench.now() + 10 * kUs);
  uint32_t status = harness.spi.read_now(REG_STATUS);
  expect(harness, status & kStatusLapsed,
         format("STATUS 0x%08X after a WATCHDOG write with WATCHDOG_PERIOD 0", status));

  forbid_relays(watch);
  harness.spi.write_now(REG_RELAY, kAllRelays);
  harness.bench.run_until(harness.bench.now() + 10 * kUs);
  // three writes meet the oscillator at different phases
  for (unsigned write = 0; write < 3; write++) {
    harness.spi.write_now(REG_WATCHDOG, 1);
    harness.bench.run_until(harness.bench.now() + 7 * kUs + write * 130 * kNs);
  }
  harness.bench.run_until(harness.bench.now() + 20 * kUs);
  expect_relays_stayed_low(harness, watch, "WATCHDOG writes with WATCHDOG_PERIOD 0 and RELAY = 0xF");
  restore_watchdog(harness);
  phases.end();
}

bool left(Harness& harness, const ackf::GenFrame& frame) {
  for (const auto& [id, record] : harness.scoreboard.frames())
    if (record.generated.index == frame.index) return record.transmitted;
  return false;
}

struct CookieCounts {
  uint32_t passed[8] = {}, dropped[8] = {};
  uint32_t valid = 0, invalid = 0, inserts = 0;
};

CookieCounts read_cookie_counts(Harness& harness) {
  CookieCounts counts;
  harness.spi.write_now(REG_SNAPSHOT, 1);
  harness.bench.run_until(harness.bench.now() + 2 * kUs);
  for (unsigned port = 0; port < 4; port++) {
    counts.passed[port] = harness.spi.read_now(REG_PORT_COUNTERS + 16 * port + PC_PASSED);
    counts.dropped[port] = harness.spi.read_now(REG_PORT_COUNTERS + 16 * port + PC_DROPPED_LOOKUP);
  }
  counts.valid = harness.spi.read_now(REG_ENGINE_COUNTERS + kEngineValidCookies);
  counts.invalid = harness.spi.read_now(REG_ENGINE_COUNTERS + kEngineInvalidCookies);
  counts.inserts = harness.spi.read_now(REG_ENGINE_COUNTERS + kEngineInserts);
  return counts;
}

// Handshake ACKs on ports 0 to 2, one each, and the counts they must move
void send_handshakes(Harness& harness, ackf::Random& random, const ackf::CookieKeys& keys, bool pass,
                     const std::string& name) {
  CookieCounts before = read_cookie_counts(harness);
  std::vector<ackf::GenFrame> frames;
  for (unsigned link = 0; link < 3; link++) {
    DirectedFlow flow(random_client(random), link, keys, next_flow_number++);
    flow.protected_flow = pass;
    frames.push_back(flow.handshake_ack());
    harness.queue(link, frames.back());
  }
  harness.drain(300 * kUs);
  CookieCounts after = read_cookie_counts(harness);

  for (unsigned link = 0; link < 3; link++) {
    expect(harness, left(harness, frames[link]) == pass,
           format("%s: the handshake ACK on port %u %s", name.c_str(), link, pass ? "was dropped" : "left the card"));
    uint32_t passed = after.passed[link] - before.passed[link];
    uint32_t dropped = after.dropped[link] - before.dropped[link];
    expect(harness, passed == (pass ? 1u : 0u) && dropped == (pass ? 0u : 1u),
           format("%s: port %u counters 5 and 6 rose by %u and %u, expected %u and %u", name.c_str(), link, passed,
                  dropped, pass ? 1 : 0, pass ? 0 : 1));
  }
  uint32_t valid = after.valid - before.valid, invalid = after.invalid - before.invalid;
  uint32_t inserts = after.inserts - before.inserts;
  expect(harness, valid == (pass ? 3u : 0u) && invalid == (pass ? 0u : 3u) && inserts == (pass ? 3u : 0u),
         format("%s: engine counters 3, 4 and 5 rose by %u, %u and %u, expected %u, %u and %u", name.c_str(), valid,
                invalid, inserts, pass ? 3 : 0, pass ? 0 : 3, pass ? 3 : 0));
}

// After a core reset the zero pair is in force for no cookie, the first commit leaves no previous pair,
// and the second commit makes the first one previous
void phase_first_commit(Harness& harness, Phases& phases, ackf::Random& random) {
  phases.begin("secret-first-commit");
  auto& cookies = harness.scoreboard.model().cookies;
  core_reset(harness);
  harness.scoreboard.filter_enabled = false;
  cookies = ackf::CookieKeys();
  const ackf::CookieKeys zero_pair = cookies;

  // slot bits 00 must not select the current pair, or the previous pair is never asked
  uint16_t first_slot, second_slot;
  do first_slot = static_cast<uint16_t>(random.next32()); while ((first_slot & 3) == 0);
  do second_slot = static_cast<uint16_t>(random.next32()); while ((second_slot & 3) == (first_slot & 3));

  // before the first commit no pair is in force, so the zero secret's cookies fail as well
  harness.write_seed(random_seed(random));
  harness.spi.write_now(REG_POLICY, ackf::kPolicyReset);
  harness.scoreboard.policy = ackf::kPolicyReset;
  harness.set_control(true, false);
  send_handshakes(harness, random, zero_pair, false, "cookies of the zero secret before the first commit");

  write_host_config(harness, random_seed(random), random_secret(random), first_slot);
  // the zero pair of the reset is no pair the host set, so there is no previous pair yet
  cookies.previous_valid = false;
  const ackf::CookieKeys first_pair = cookies;
  printf("secret-first-commit: slots 0x%04X then 0x%04X\n", first_slot, second_slot);
  send_handshakes(harness, random, zero_pair, false, "cookies of the zero secret after the first commit");

  harness.write_secret(random_secret(random), second_slot);
  send_handshakes(harness, random, first_pair, true, "cookies of the first commit after the second");
  harness.scoreboard.finish();
  restore_watchdog(harness);
  phases.end();
}

ackf::GenFrame long_syn(const ackf::Tuple& client, unsigned port, unsigned length, ackf::Random& random) {
  ackf::FrameSpec spec;
  spec.src_ip = port < 4 ? client.src_ip : client.dst_ip;
  spec.dst_ip = port < 4 ? client.dst_ip : client.src_ip;
  spec.src_port = port < 4 ? client.src_port : client.dst_port;
  spec.dst_port = port < 4 ? client.dst_port : client.src_port;
  spec.seq = random.next32();
  spec.flags = ackf::kSyn;
  spec.window = 65535;
  spec.options.mss = 1460;
  spec.options.wscale = 7;
  spec.pad = false;
  size_t header = ackf::build_frame(spec).size();
  spec.payload.resize(length - header);
  for (size_t at = 0; at < spec.payload.size(); at++) spec.payload[at] = static_cast<uint8_t>(random.next32());
  ackf::GenFrame frame;
  frame.index = next_frame_index++;
  frame.port = port;
  frame.bytes = ackf::build_frame(spec);
  frame.legit = length <= 1522;
  frame.kind = ackf::SEG_SYN;
  return frame;
}

// What is wrong with a frame that should end with one byte time of TX_EN and TX_ER
// after the first bytes of the frame sent, or "" if nothing
std::string cut_fault(const TxFrame& tx, const std::vector<uint8_t>& sent) {
  size_t errors = std::count(tx.errors.begin(), tx.errors.end(), true);
  if (!tx.preamble_ok) return "has no 7-byte preamble and SFD";
  if (errors == 0) {
    if (tx.bytes == sent) return "left whole";
    return format("ended after %zu bytes without TX_ER", tx.bytes.size());
  }
  if (errors > 1) return format("carried TX_ER in %zu byte times", errors);
  if (!tx.errors.back())
    return format("carried TX_ER in byte %d of %zu, not in its last byte time", tx.error_at, tx.bytes.size());
  size_t data = tx.bytes.size() - 1;
  if (data > sent.size() || !std::equal(tx.bytes.begin(), tx.bytes.begin() + data, sent.begin()))
    return format("differs in its first %zu bytes from the frame received", data);
  return "";
}

// Port 2's counter 11 counts one for an oversize SYN that cuts through and is ended with TX_ER,
// and counter 10 nothing
void phase_oversize_count(Harness& harness, Phases& phases, PinWatch& watch, ackf::Random& random) {
  phases.begin("oversize-abort-count");
  const unsigned port = 2, out = port ^ 4;
  unsigned lengths[2] = {1591 + random.below(2100 - 1591 + 1), 1523 + random.below(1590 - 1523 + 1)};
  for (unsigned length : lengths) {
    auto read = [&](unsigned n) { return harness.spi.read_now(REG_PORT_COUNTERS + 16 * port + n); };
    harness.spi.write_now(REG_SNAPSHOT, 1);
    harness.bench.run_until(harness.bench.now() + 2 * kUs);
    uint32_t received = read(PC_RX_FRAMES), length_errors = read(PC_LENGTH_ERRORS), aborted = read(PC_TX_ABORTED);
    uint32_t whole = read(PC_TX_FRAMES);
    size_t mark = watch.sent[out].size();

    ackf::GenFrame syn = long_syn(random_client(random), port, length, random);
    expect(harness, syn.bytes.size() == length,
           format("set-up: SYN of %zu bytes built for %u", syn.bytes.size(), length));
    harness.queue(port, syn);
    harness.drain(200 * kUs);

    harness.spi.write_now(REG_SNAPSHOT, 1);
    harness.bench.run_until(harness.bench.now() + 2 * kUs);
    received = read(PC_RX_FRAMES) - received;
    length_errors = read(PC_LENGTH_ERRORS) - length_errors;
    aborted = read(PC_TX_ABORTED) - aborted;
    whole = read(PC_TX_FRAMES) - whole;
    printf("oversize-abort-count: SYN of %u bytes, port %u counters 0, 3, 10 and 11 rose by %u, %u, %u and %u\n", length,
           port, received, length_errors, whole, aborted);
    expect(harness, aborted == 1,
           format("port %u counter 11 rose by %u for one %u-byte SYN ended with TX_ER, expected 1", port, aborted,
                  length));
    expect(harness, whole == 0,
           format("port %u counter 10 rose by %u for one %u-byte SYN ended with TX_ER, expected 0", port, whole,
                  length));
    expect(harness, received == 1 && length_errors == 1,
           format("port %u counters 0 and 3 rose by %u and %u for one %u-byte SYN, expected 1 each", port, received,
                  length_errors, length));
    size_t frames = watch.sent[out].size() - mark;
    expect(harness, frames == 1,
           format("%zu frames left port %u for one %u-byte SYN, expected 1", frames, out, length));
    if (frames >= 1) {
      std::string fault = cut_fault(watch.sent[out][mark], syn.bytes);
      expect(harness, fault.empty(), format("port %u: the frame of the %u-byte SYN %s", out, length, fault.c_str()));
    }
  }
  harness.scoreboard.finish();
  phases.end();
}

// A 1500-byte SYN on every port at once, each passed at once and cut through
void send_leaving_frames(Harness& harness, ackf::Random& random, Time at, std::vector<uint8_t> (&frames)[8]) {
  ackf::Tuple client = random_client(random);
  for (unsigned port = 0; port < 8; port++) {
    client.src_port++;
    ackf::GenFrame syn = long_syn(client, port, kLeavingLength, random);
    frames[port] = syn.bytes;
    harness.queue(port, syn, -1, 12, at);
  }
}

// Each port's first frame after the mark must be its SYN cut with one byte time of TX_ER
void expect_cut_frames(Harness& harness, PinWatch& watch, const size_t (&mark)[8],
                       const std::vector<uint8_t> (&frames)[8], const std::string& name) {
  std::string lengths;
  for (unsigned port = 0; port < 8; port++) {
    unsigned in = port ^ 4;
    if (watch.sent[port].size() <= mark[port]) {
      expect(harness, false, format("%s: no frame left port %u", name.c_str(), port));
      continue;
    }
    const TxFrame& tx = watch.sent[port][mark[port]];
    lengths += format(" %zu", tx.bytes.size());
    std::string fault = cut_fault(tx, frames[in]);
    expect(harness, fault.empty(), format("%s: port %u: the frame leaving at the reset %s", name.c_str(), port,
                                          fault.c_str()));
  }
  printf("%s: bytes on the pins of each cut frame:%s\n", name.c_str(), lengths.c_str());
}

// Transmit resets cut leaving frames at several offsets against clk125. Each write
// starts 5 ns later against a clk125 edge than the one before, so over eight writes the
// reset is asserted on core_clk edges of each of their three phases against clk125.
// Every cut frame counts once in counter 11 of the port it arrived on and never in
// counter 10, although the hold buffer still issues its last word after the reset.
void phase_transmit_reset_cut(Harness& harness, Phases& phases, PinWatch& watch, ackf::Random& random) {
  phases.begin("transmit-reset-cut");
  auto& top = harness.bench.top();
  const unsigned steps = 8;
  CounterSet before = harness.read_counters();
  for (unsigned step = 0; step < steps; step++) {
    std::string name = format("transmit reset %u", step);
    bool aligned = harness.bench.run_until(harness.bench.now() + 1 * kUs,
                                           [&] { return watch.clk125_rise == harness.bench.now(); });
    expect(harness, aligned, name + ": set-up: no clk125 edge in 1 us");
    Time start = harness.bench.now();
    std::vector<uint8_t> frames[8];
    size_t mark[8];
    for (unsigned port = 0; port < 8; port++) mark[port] = watch.sent[port].size();
    Time at = start + 1 * kUs;
    send_leaving_frames(harness, random, at, frames);
    Time reset_at = at + 7 * kUs;
    Time write_at = reset_at - kWriteTime + step * 5 * kNs;
    harness.scoreboard.tx_window(start, start + 30 * kUs);
    harness.scoreboard.excuse_window(start, start + 30 * kUs, 0xFF, false, name);
    unsigned leaving = 0;
    harness.bench.timeline().at(write_at + kWriteTime - 300 * kNs, [&] { leaving = top.rgmii_tx_ctl; });
    harness.bench.run_until(write_at);
    Time raised = -1;
    harness.spi.write(REG_RESET, kResetTx, [&] { raised = harness.bench.now() - watch.clk125_rise; });
    harness.bench.run_until(start + 25 * kUs);
    printf("%s: CS_N rose %.2f ns after a clk125 edge\n", name.c_str(), raised / 1e6);
    expect(harness, leaving == 0xFF, name + format(": set-up: TX_CTL 0x%02X just before the reset", leaving));
    expect_cut_frames(harness, watch, mark, frames, name);
    harness.scoreboard.finish();
  }
  CounterSet after = harness.read_counters();
  std::string counts;
  for (unsigned port = 0; port < 8; port++) {
    uint32_t whole = after.port[port][PC_TX_FRAMES] - before.port[port][PC_TX_FRAMES];
    uint32_t aborted = after.port[port][PC_TX_ABORTED] - before.port[port][PC_TX_ABORTED];
    counts += format(" %u/%u", whole, aborted);
    expect(harness, whole == 0 && aborted == steps,
           format("port %u counters 10 and 11 rose by %u and %u for %u frames cut by transmit resets, expected 0 and %u",
                  port, whole, aborted, steps, steps));
  }
  printf("transmit-reset-cut: counters 10/11 of each port:%s\n", counts.c_str());
  phases.end();
}

// A card reset while every port sends, which is a core reset and a transmit reset at once
void phase_card_reset_cut(Harness& harness, Phases& phases, PinWatch& watch, ackf::Random& random) {
  phases.begin("card-reset-cut");
  auto& top = harness.bench.top();
  std::vector<uint8_t> frames[8];
  size_t mark[8];
  for (unsigned port = 0; port < 8; port++) mark[port] = watch.sent[port].size();
  Time start = harness.bench.now();
  Time at = start + 1 * kUs;
  send_leaving_frames(harness, random, at, frames);
  harness.scoreboard.tx_window(start, start + 40 * kUs);
  harness.scoreboard.excuse_window(start, start + 40 * kUs, 0xFF, true, "card reset");
  harness.bench.run_until(at + 7 * kUs);
  unsigned leaving = top.rgmii_tx_ctl;
  card_reset_pulse(harness);
  harness.scoreboard.filter_enabled = false;
  harness.scoreboard.table_cleared();
  harness.scoreboard.model().cookies = ackf::CookieKeys();
  harness.bench.run_until(start + 25 * kUs);
  expect(harness, leaving == 0xFF, format("set-up: TX_CTL 0x%02X just before the card reset", leaving));
  expect_cut_frames(harness, watch, mark, frames, "card reset");
  harness.scoreboard.finish();
  phases.end();
}

void phase_lapse_card_reset(Harness& harness, Phases& phases, PinWatch& watch) {
  phases.begin("watchdog-lapse-card-reset");
  for (unsigned writes = 1; writes <= 2; writes++) {
    std::string name = std::string("card reset after ") + (writes == 1 ? "one WATCHDOG write" : "two WATCHDOG writes");
    card_reset_pulse(harness);
    harness.bench.run_until(harness.bench.now() + 5 * kUs);
    Time last_write = arm_watchdog(harness, 1, writes);
    if (!lapse(harness, last_write, name)) continue;
    forbid_relays(watch);
    card_reset_pulse(harness);
    expect_lapse_kept(harness, watch, name);
  }
  phases.end();
}

}  // namespace

CaseResult run_control(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed + 6000));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(8);
  auto watch = watch_pins(harness);
  ackf::Random random(options.seed * 4111 + 29);
  phase_lapse_core_reset(harness, phases, *watch);
  phase_period_core_reset(harness, phases);
  phase_period_zero(harness, phases, *watch);
  phase_first_commit(harness, phases, random);
  phase_oversize_count(harness, phases, *watch, random);
  phase_transmit_reset_cut(harness, phases, *watch, random);
  phase_card_reset_cut(harness, phases, *watch, random);
  phase_lapse_card_reset(harness, phases, *watch);
  harness.finish("control", false, nullptr);
  return phases.result();
}

}  // namespace tb
