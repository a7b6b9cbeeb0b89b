// Helpers shared by the testbench case files
#include "case_util.h"

#include <algorithm>
#include <array>
#include <cstdio>

namespace tb {

namespace {

enum CaptureRegister : uint16_t {
  REG_CAPTURE_POP = 0x0027,
  REG_CAPTURE_HELD = 0x0028,
  REG_CAPTURE_RECORD = 0x0400
};

constexpr unsigned kRecordWords = 18;
constexpr unsigned kStoreDepth = 16;

}  // namespace

void Phases::begin(const std::string& name) {
  name_ = name;
  begun_ = harness_.bench.now();
  started_ = std::chrono::steady_clock::now();
  failed_before_ = harness_.bench.checks().failed();
  enter_injection_phase(name);
  printf("--- %s at %.1f us\n", name.c_str(), harness_.bench.now() / 1e9);
  fflush(stdout);
}

void Phases::end() {
  uint64_t failures = harness_.bench.checks().failed() - failed_before_;
  if (timed_) {
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
    printf("%s: simulated %.3f ms in %.1f s\n", name_.c_str(), (harness_.bench.now() - begun_) / 1e12, wall);
  }
  printf("%s %s (%llu failures)\n", failures ? "FAIL" : "PASS", name_.c_str(),
         static_cast<unsigned long long>(failures));
  fflush(stdout);
  (failures ? failed_ : passed_)++;
}

void expect(Harness& harness, bool condition, const std::string& what) {
  if (condition) harness.bench.checks().pass();
  else harness.bench.checks().fail(harness.bench.now(), what);
}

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

void write_host_config(Harness& harness, const ackf::HashSeed& hash_seed, const ackf::Secret& secret,
                       uint16_t slot) {
  harness.write_seed(hash_seed);
  harness.write_secret(secret, slot);
  harness.spi.write_now(REG_POLICY, ackf::kPolicyReset);
  harness.scoreboard.policy = ackf::kPolicyReset;
  harness.spi.write_now(REG_SERVER_WSCALE, 14);
  harness.scoreboard.model().table.set_server_wscale(14);
  harness.set_control(true, false);
}

void configure(Harness& harness, uint64_t seed) {
  ackf::Random random(seed * 131 + 17);
  ackf::HashSeed hash_seed = random_seed(random);
  ackf::Secret secret = random_secret(random);
  uint16_t slot = static_cast<uint16_t>(random.next32());
  write_host_config(harness, hash_seed, secret, slot);
}

void open_flow(Harness& harness, DirectedFlow& flow, Time spacing) {
  Time now = harness.bench.now();
  harness.queue(flow.client_port(), flow.syn(), -1, 12, now);
  harness.queue(flow.server_port(), flow.syn_ack(), -1, 12, now + spacing);
  harness.queue(flow.client_port(), flow.handshake_ack(), -1, 12, now + 2 * spacing);
}

unsigned check_late_records(Harness& harness, unsigned port, const std::vector<const FrameRecord*>& drops,
                            bool whole) {
  auto& spi = harness.spi;
  uint32_t held = spi.read_now(REG_CAPTURE_HELD + port);
  unsigned stored = static_cast<unsigned>(std::min<size_t>(drops.size(), kStoreDepth));
  std::string name = "port " + std::to_string(port);
  expect(harness, held == stored,
         name + " holds " + std::to_string(held) + " capture records after " + std::to_string(drops.size()) +
             " late drops, expected " + std::to_string(stored));
  for (unsigned index = 0; index < std::min<uint32_t>(held, kStoreDepth); index++) {
    std::array<uint32_t, kRecordWords> words{};
    for (unsigned word = whole ? 0 : 1; word < (whole ? kRecordWords : 2); word++)
      words[word] = spi.read_now(REG_CAPTURE_RECORD + 32 * port + word);
    spi.write_now(REG_CAPTURE_POP, 1u << port);
    if (index >= drops.size()) continue;
    const FrameRecord& frame = *drops[index];
    unsigned length = static_cast<unsigned>(std::min<size_t>(frame.generated.bytes.size(), 2047));
    uint32_t word1 = static_cast<uint32_t>(kReasonLate) << 28 | port << 24 | capture_status(frame) << 16 | length;
    if (inject_once("late-record")) word1 ^= 1u << 28;
    bool bytes = true;
    for (unsigned at = 0; whole && at < std::min<size_t>(frame.generated.bytes.size(), 64); at++)
      bytes = bytes && static_cast<uint8_t>(words[2 + at / 4] >> (8 * (3 - at % 4))) == frame.generated.bytes[at];
    char text[160];
    snprintf(text, sizeof text, "%s record %u: word 1 0x%08X, expected 0x%08X for frame %llu%s", name.c_str(), index,
             words[1], word1, static_cast<unsigned long long>(frame.id), bytes ? "" : ", and its bytes differ");
    expect(harness, words[1] == word1 && bytes, text);
  }
  return static_cast<unsigned>(drops.size()) - stored;
}

}  // namespace tb
