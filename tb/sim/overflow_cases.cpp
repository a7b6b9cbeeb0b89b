// Overflow cases: full hold buffers, engine overload and a core reset under arriving frames
#include <algorithm>
#include <cstdio>
#include <functional>
#include <vector>

#include "case_util.h"

namespace tb {

namespace {

int64_t next_flow_number = 3ll << 29;

constexpr uint16_t REG_CAPTURE_RATE = 0x0025;

// A forged ACK on a 4-tuple the card has never seen: a miss and a failed cookie
ackf::GenFrame stranger_ack(Harness& harness, ackf::Random& random, unsigned link) {
  DirectedFlow stranger(random_client(random), link, harness.scoreboard.model().cookies, next_flow_number++);
  return stranger.forged_ack(true, random.next32(), random.next32());
}

Time worst_latency(Harness& harness, unsigned port_mask, Time since) {
  Time worst = 0;
  for (const auto& [id, frame] : harness.scoreboard.frames())
    if (((port_mask >> frame.port) & 1) && frame.transmitted && frame.start >= since)
      worst = std::max(worst, frame.left - frame.end);
  return worst;
}

// Port counters of an overload phase against the scoreboard. A good frame that never
// reached S8 or the pins was shed (8), resolved late and dropped (15), refused for
// hold-buffer room (9) or truncated by an RX FIFO overflow (4). The card tells these
// apart and the testbench cannot, so their sum is compared, and the rule that every
// good frame counts once in 5, 6, 7 or 9 is checked on the card's own figures.
// A frame resolved late for want of its re-lookup reached S8, so the testbench knows it,
// and it is taken out of counter 15 for the sum. A frame dropped by its start deadline
// had its verdict and counts in 15 and 7 without engine counter 12, so it is taken out
// of both compares.
// The phases keep the shed and late policies at drop.
void compare_overload_counters(Harness& harness, const CounterSet& before, const CounterSet& after) {
  auto& scoreboard = harness.scoreboard;
  for (unsigned port = 0; port < 8; port++) {
    auto delta = [&](unsigned n) { return static_cast<int64_t>(after.port[port][n] - before.port[port][n]); };
    auto check = [&](const char* what, int64_t got, uint64_t wanted) {
      expect(harness, got == static_cast<int64_t>(wanted),
             "port " + std::to_string(port) + " " + what + " is " + std::to_string(got) + ", expected " +
                 std::to_string(wanted));
    };
    check("rx frames", delta(PC_RX_FRAMES), scoreboard.expect_rx_frames[port]);
    check("FCS errors", delta(PC_FCS_ERRORS), scoreboard.expect_fcs[port]);
    check("length errors", delta(PC_LENGTH_ERRORS), 0);
    check("passed", delta(PC_PASSED), scoreboard.expect_passed[port]);
    check("dropped by lookup", delta(PC_DROPPED_LOOKUP), scoreboard.expect_drop_lookup[port]);
    check("dropped by policy, shed and late excluded", delta(PC_DROPPED_POLICY) - delta(PC_SHED) - delta(PC_LATE),
          scoreboard.expect_drop_policy[port]);
    int64_t start_late = static_cast<int64_t>(scoreboard.expect_start_late[port]);
    int64_t relookup_late = static_cast<int64_t>(scoreboard.expect_relookup_late[port]);
    if (inject_once("late-sum")) relookup_late++;
    check("shed, late less the start deadline's and the re-lookups', refused and truncated",
          delta(PC_SHED) + delta(PC_LATE) - start_late - relookup_late + delta(PC_HOLD_OVERFLOW) +
              delta(PC_FIFO_OVERFLOWS),
          scoreboard.expect_unseen[port]);
    check("tx frames", delta(PC_TX_FRAMES), scoreboard.expect_tx[port]);
    check("frames ended with TX_ER", delta(PC_TX_ABORTED), 0);
    check("stale verdicts", delta(PC_STALE_VERDICTS), 0);
    int64_t good = delta(PC_RX_FRAMES) - delta(PC_FCS_ERRORS) - delta(PC_LENGTH_ERRORS) - delta(PC_FIFO_OVERFLOWS);
    check("good frames outside 5, 6, 7 and 9",
          good - delta(PC_PASSED) - delta(PC_DROPPED_LOOKUP) - delta(PC_DROPPED_POLICY) - delta(PC_HOLD_OVERFLOW), 0);
  }
  scoreboard.compare_counters(before, after, true);
  int64_t late = 0, start_late = 0;
  for (unsigned port = 0; port < 8; port++) {
    late += after.port[port][PC_LATE] - before.port[port][PC_LATE];
    start_late += scoreboard.expect_start_late[port];
  }
  int64_t discarded = after.engine[kEngineDiscarded] - before.engine[kEngineDiscarded];
  if (inject_once("late-total")) late++;
  expect(harness, discarded == late - start_late,
         "engine counter 12 moved by " + std::to_string(discarded) + " and counter 15 of the ports by " +
             std::to_string(late) + ", of which " + std::to_string(start_late) +
             " by the start deadline, expected the rest equal");
}

struct OverloadTotals {
  int64_t shed = 0, late = 0, refused = 0, truncated = 0, passed = 0, dropped = 0, received = 0;
};

OverloadTotals totals(const CounterSet& before, const CounterSet& after, unsigned port_mask) {
  OverloadTotals sum;
  for (unsigned port = 0; port < 8; port++) {
    if (!((port_mask >> port) & 1)) continue;
    auto delta = [&](unsigned n) { return static_cast<int64_t>(after.port[port][n] - before.port[port][n]); };
    sum.shed += delta(PC_SHED);
    sum.late += delta(PC_LATE);
    sum.refused += delta(PC_HOLD_OVERFLOW);
    sum.truncated += delta(PC_FIFO_OVERFLOWS);
    sum.passed += delta(PC_PASSED);
    sum.dropped += delta(PC_DROPPED_LOOKUP) + delta(PC_DROPPED_POLICY);
    sum.received += delta(PC_RX_FRAMES);
  }
  return sum;
}

// Port 0 receives 200 ppm fast with a 2-byte gap, 74 byte times per 64-byte frame,
// while port 4 needs 80 to send one. Port 0's frames wait for room in port 4's TX FIFO
// until one can no longer start by its start deadline, and the hold buffer drops it
// late. Those drops must be what port 0 sends beyond port 4's rate, each must be seen
// to come after its deadline, and the first 16 are captured with reason 9. The store
// never holds a frame past its deadline, so nothing is refused. Port 4 sends at a
// quarter of the line rate the other way, every fourth frame a forged ACK that the
// lookup drops. Every frame of both ports must keep the 4 us bound.
void phase_hold_buffer_full(Harness& harness, Phases& phases, ackf::Random& random, double milliseconds) {
  phases.begin("hold-buffer-full");
  auto& bench = harness.bench;
  auto& scoreboard = harness.scoreboard;
  auto& keys = scoreboard.model().cookies;
  bench.phy(0).clock().set_offset(100.0);
  bench.phy(0).clock().set_drift(0.0, 1.0);
  bench.set_pll_offset(-100.0);
  DirectedFlow one(random_client(random), 0, keys, next_flow_number++);
  DirectedFlow two(random_client(random), 0, keys, next_flow_number++);
  open_flow(harness, one);
  open_flow(harness, two);
  harness.drain(200 * kUs);
  harness.spi.write_now(REG_CAPTURE_RATE, 1u << (2 * kReasonLate));
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  scoreboard.allow_refusal = true;
  scoreboard.start_late_ports = 1u << 0;

  const unsigned gap = 2;
  Time frame_time = (64 + 8 + gap) * 8 * kNs;
  uint64_t count = static_cast<uint64_t>(milliseconds * kMs / frame_time);
  Time start = bench.now();
  for (uint64_t i = 0; i < count; i++)
    harness.queue(0, i % 2 ? one.client_data(6) : two.client_data(6), -1, gap, start);
  for (uint64_t i = 0; i < count / 4; i++) {
    ackf::GenFrame frame = i % 4 == 3 ? stranger_ack(harness, random, 0)
                                      : (i % 2 ? one.server_data(6) : two.server_data(6));
    harness.queue(4, frame, -1, 12, start + static_cast<Time>(i) * 4 * frame_time);
  }

  // once the backlog has left, frames that must pass again and resolve the last refusals
  Time resume = start + static_cast<Time>(count) * frame_time + 200 * kUs;
  for (unsigned i = 0; i < 4; i++) {
    harness.queue(0, one.client_data(6), -1, 12, resume);
    harness.queue(4, two.server_data(6), -1, 12, resume);
  }
  bool drained = harness.drain(static_cast<Time>(count) * frame_time + 2 * kMs);
  expect(harness, drained, "the card did not drain after the hold buffer overflow");
  CounterSet after = harness.read_counters();
  scoreboard.finish();
  compare_overload_counters(harness, baseline, after);
  scoreboard.allow_refusal = false;
  scoreboard.start_late_ports = 0;

  std::vector<const FrameRecord*> late_drops;
  for (const auto& [id, frame] : scoreboard.frames())
    if (frame.port == 0 && frame.start_late) late_drops.push_back(&frame);
  unsigned lost = check_late_records(harness, 0, late_drops, true);
  uint32_t lost_counted = after.port[0][PC_CAPTURE_LOST] - baseline.port[0][PC_CAPTURE_LOST];
  expect(harness, lost_counted == lost,
         "port 0 counter 14 is " + std::to_string(lost_counted) + ", expected " + std::to_string(lost) +
             " late drops beyond the 16 records");
  harness.spi.write_now(REG_CAPTURE_RATE, 0);

  // Port 4 sends a frame every 80 byte times, 64 bytes with preamble and the shortened
  // gap, on clk125 100 ppm slow, while port 0 receives one every 74 byte times 100 ppm
  // fast. Up to 8 frames of the excess fit between the hold buffer and the pins before
  // the first drop.
  double excess = count * (1.0 - (74.0 / 80.0) * (1.0 - 100e-6) / (1.0 + 100e-6));
  double start_lates = static_cast<double>(late_drops.size());

  OverloadTotals port0 = totals(baseline, after, 1u << 0);
  OverloadTotals port4 = totals(baseline, after, 1u << 4);
  Time reverse = worst_latency(harness, 1u << 4, start);
  printf("hold-buffer-full: port 0 received %lld, passed %lld, dropped %lld, refused %lld, truncated %lld, shed %lld, "
         "late %lld (%zu by the start deadline against an excess of %.1f, the next frame at least %.3f us after "
         "their deadline, %u capture records lost); port 4 received %lld, passed %lld, dropped %lld; worst latency "
         "%.3f us on port 0, %.3f us on port 4\n",
         static_cast<long long>(port0.received), static_cast<long long>(port0.passed),
         static_cast<long long>(port0.dropped), static_cast<long long>(port0.refused),
         static_cast<long long>(port0.truncated), static_cast<long long>(port0.shed),
         static_cast<long long>(port0.late), late_drops.size(), excess,
         late_drops.empty() ? 0.0 : scoreboard.start_late_margin / 1e9, lost,
         static_cast<long long>(port4.received), static_cast<long long>(port4.passed),
         static_cast<long long>(port4.dropped), worst_latency(harness, 1u << 0, start) / 1e9, reverse / 1e9);
  expect(harness, start_lates > 0,
         "set-up: no frame of port 0 was dropped by its start deadline, so port 4's transmit side did not back up");
  char text[160];
  snprintf(text, sizeof text, "%zu frames of port 0 dropped by their start deadline against an excess of %.1f over "
           "port 4's rate", late_drops.size(), excess);
  expect(harness, start_lates <= excess + 1 && start_lates >= excess - 8, text);
  expect(harness, port0.refused + port0.truncated == 0,
         "port 0 refused " + std::to_string(port0.refused) + " and truncated " + std::to_string(port0.truncated) +
             " frames, although no frame stays past its start deadline");
  OverloadTotals all = totals(baseline, after, 0xFF);
  expect(harness, all.shed == 0,
         std::to_string(all.shed) + " lookups shed with one port loaded, far below the rated rate");
  expect(harness, reverse <= 4 * kUs, "port 4 frames missed the 4 us bound while port 0 was overloaded");
  const BenchConfig& config = bench.config();
  bench.phy(0).clock().set_offset(config.phy_ppm[0]);
  bench.phy(0).clock().set_drift(config.drift_ppm, config.drift_period_s);
  bench.set_pll_offset(config.ref_ppm);
  phases.end();
}

// Valid handshake ACKs at line rate on all eight ports. Each costs a lookup and an
// insert, 23.8 M operations/s against the 18.75 M/s of the S7/S8 loop, so the request
// queues fill and the parsers shed lookups under the drop policy.
void phase_engine_overload(Harness& harness, Phases& phases, ackf::Random& random, double milliseconds) {
  phases.begin("engine-overload");
  auto& bench = harness.bench;
  auto& scoreboard = harness.scoreboard;
  auto& keys = scoreboard.model().cookies;
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  scoreboard.allow_refusal = true;

  Time frame_time = (64 + 20) * 8 * kNs;
  uint64_t per_port = static_cast<uint64_t>(milliseconds * kMs / frame_time);
  Time start = bench.now();
  for (uint64_t i = 0; i < per_port; i++) {
    for (unsigned port = 0; port < 8; port++) {
      DirectedFlow flow(random_client(random), port & 3, keys, next_flow_number++);
      harness.queue(port, flow.handshake_ack(), -1, 12, start);
    }
  }
  // one more handshake per port once the load is gone, which must be looked up
  Time resume = start + static_cast<Time>(per_port) * frame_time + 100 * kUs;
  for (unsigned port = 0; port < 8; port++) {
    DirectedFlow flow(random_client(random), port & 3, keys, next_flow_number++);
    harness.queue(port, flow.handshake_ack(), -1, 12, resume);
  }
  bool drained = harness.drain(static_cast<Time>(per_port) * frame_time + 2 * kMs);
  expect(harness, drained, "the card did not drain after the engine overload");
  CounterSet after = harness.read_counters();
  scoreboard.finish();
  compare_overload_counters(harness, baseline, after);
  scoreboard.allow_refusal = false;

  OverloadTotals all = totals(baseline, after, 0xFF);
  uint32_t inserts = after.engine[5] - baseline.engine[5];
  uint32_t discarded = after.engine[kEngineDiscarded] - baseline.engine[kEngineDiscarded];
  printf("engine-overload: %lld handshake ACKs, %u inserts, shed %lld, late %lld (engine counter 12 %u), "
         "refused %lld, truncated %lld, worst latency %.3f us\n",
         static_cast<long long>(all.received), inserts, static_cast<long long>(all.shed),
         static_cast<long long>(all.late), discarded,
         static_cast<long long>(all.refused),
         static_cast<long long>(all.truncated), worst_latency(harness, 0xFF, start) / 1e9);
  expect(harness, all.shed + all.late > 0, "set-up: no lookup was shed or discarded, so the engine was not overloaded");
  phases.end();
}

// A core reset while frames arrive on every port. The RX FIFO shows full to its writer
// while its reader is in reset, so a long frame arriving across the reset (ports 0 to 3)
// loses its head, and no part of it after the reset may leave. A frame whose start of
// frame arrives during the reset (ports 4 to 7) is truncated, so it counts in counter 4
// and never leaves. The next frame of every port leaves whole. Filtering is off before
// the reset and the reset turns it off, so every good frame passes.
void phase_core_reset_under_reception(Harness& harness, Phases& phases, ackf::Random& random) {
  phases.begin("core-reset-under-reception");
  auto& bench = harness.bench;
  auto& scoreboard = harness.scoreboard;
  harness.set_control(false, false);
  harness.drain(50 * kUs);

  std::vector<TxFrame> sent[8];
  std::function<void(const TxFrame&)> previous[8];
  for (unsigned port = 0; port < 8; port++) {
    previous[port] = bench.phy(port).on_transmit;
    bench.phy(port).on_transmit = [&sent, &previous, port](const TxFrame& frame) {
      sent[port].push_back(frame);
      previous[port](frame);
    };
  }

  std::vector<std::unique_ptr<DirectedFlow>> flows;
  for (unsigned port = 0; port < 8; port++)
    flows.push_back(std::make_unique<DirectedFlow>(random_client(random), port & 3,
                                                    scoreboard.model().cookies, next_flow_number++));

  // CS_N rises 117 SPI half periods after the write starts. A start of frame from
  // 0.12 us before to 0.19 us after that met the RX FIFO in reset (found by moving it in
  // 50 ns steps), so the short frames aim at the middle.
  Time start = bench.now() + 1 * kUs;
  Time reset_at = start + 117 * 40 * kNs;
  const Time preamble = 56 * kNs;
  const Time start_of_frame_in_reset = 30 * kNs;
  std::vector<uint8_t> caught_frames[8];
  for (unsigned port = 0; port < 8; port++) {
    DirectedFlow& flow = *flows[port];
    bool long_frame = port < 4;
    ackf::GenFrame first = long_frame ? flow.client_data(1460) : flow.client_data(6);
    caught_frames[port] = first.bytes;
    Time at = long_frame ? reset_at - 3 * kUs - preamble : reset_at + start_of_frame_in_reset - preamble;
    harness.queue(port, first, -1, 12, at);
    harness.queue(port, flow.client_data(6), -1, 12, reset_at + 1 * kUs);
  }
  // the frames caught by the reset are judged below, not by the scoreboard
  auto excuse_caught = [&] {
    for (const auto& [id, frame] : scoreboard.frames())
      if (frame.generated.bytes == caught_frames[frame.port]) scoreboard.frame(id).excused = true;
  };
  bench.run_until(start);
  harness.spi.write(REG_RESET, 1u << 1);
  bench.run_until(reset_at - 1 * kUs);
  excuse_caught();
  bench.run_until(reset_at + 1 * kUs);
  excuse_caught();
  harness.drain(100 * kUs);

  CounterSet counters = harness.read_counters();
  for (unsigned port = 0; port < 8; port++) {
    std::vector<const FrameRecord*> own;
    for (const auto& [id, frame] : scoreboard.frames())
      if (frame.port == port && frame.generated.flow == flows[port]->number()) own.push_back(&frame);
    std::string name = "port " + std::to_string(port);
    if (own.size() != 2) {
      expect(harness, false, name + ": " + std::to_string(own.size()) + " frames sent, expected 2");
      continue;
    }
    const FrameRecord& caught = *own[0];
    const FrameRecord& next = *own[1];
    unsigned out = port ^ 4;
    unsigned caught_whole = 0, next_whole = 0, unknown = 0;
    const auto& caught_bytes = caught.generated.bytes;
    for (const TxFrame& tx : sent[out]) {
      if (tx.last_time < reset_at) continue;
      // the frame leaving at the reset may end early with TX_ER
      size_t data_bytes = tx.error_at >= 0 ? static_cast<size_t>(tx.error_at) : tx.bytes.size();
      bool cut = tx.tx_error && data_bytes <= caught_bytes.size() &&
                 std::equal(tx.bytes.begin(), tx.bytes.begin() + data_bytes, caught_bytes.begin());
      if (!tx.tx_error && tx.bytes == caught_bytes) caught_whole++;
      else if (!tx.tx_error && tx.bytes == next.generated.bytes) next_whole++;
      else if (!cut) unknown++;
    }
    printf("core-reset-under-reception: %s %s frame start of frame at %+.3f us, counters 0 %u, 4 %u, 5 %u, 10 %u\n",
           name.c_str(), port < 4 ? "long" : "short", (caught.start + preamble - reset_at) / 1e9,
           counters.port[port][PC_RX_FRAMES], counters.port[port][PC_FIFO_OVERFLOWS], counters.port[port][PC_PASSED],
           counters.port[port][PC_TX_FRAMES]);
    expect(harness, caught_whole == 0, name + ": the frame caught by the core reset left whole");
    expect(harness, unknown == 0, name + ": " + std::to_string(unknown) + " frames left port " + std::to_string(out) +
                                      " after the reset that match no received frame");
    expect(harness, next_whole == 1, name + ": the first frame after the reset left " + std::to_string(next_whole) +
                                         " times whole, expected once");
    uint32_t truncated = port < 4 ? 0 : 1;
    expect(harness, counters.port[port][PC_FIFO_OVERFLOWS] == truncated,
           name + ": counter 4 is " + std::to_string(counters.port[port][PC_FIFO_OVERFLOWS]) + ", expected " +
               std::to_string(truncated));
    expect(harness, counters.port[port][PC_PASSED] == 1 && counters.port[port][PC_TX_FRAMES] == 1,
           name + ": counters 5 and 10 are " + std::to_string(counters.port[port][PC_PASSED]) + " and " +
               std::to_string(counters.port[port][PC_TX_FRAMES]) + ", expected 1 each");
    uint32_t received = counters.port[port][PC_RX_FRAMES];
    // the documents do not say whether the frame cut by the reset counts as received
    expect(harness, received >= truncated + 1 && received <= truncated + 2,
           name + ": counter 0 is " + std::to_string(received) + ", expected " + std::to_string(truncated + 1) +
               " or one more");
    for (unsigned n : {PC_FCS_ERRORS, PC_LENGTH_ERRORS, PC_DROPPED_LOOKUP, PC_DROPPED_POLICY, PC_SHED,
                       PC_HOLD_OVERFLOW})
      expect(harness, counters.port[port][n] == 0,
             name + ": counter " + std::to_string(n) + " is " + std::to_string(counters.port[port][n]) +
                 ", expected 0");
  }
  harness.scoreboard.finish();
  for (unsigned port = 0; port < 8; port++) bench.phy(port).on_transmit = previous[port];
  phases.end();
}

}  // namespace

CaseResult run_short_overflow(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed + 5000));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(3);
  configure(harness, options.seed + 5000);
  ackf::Random random(options.seed * 1009 + 13);
  phase_hold_buffer_full(harness, phases, random, options.time_ms > 0 ? options.time_ms : 1.5);
  phase_engine_overload(harness, phases, random, 0.3);
  phase_core_reset_under_reception(harness, phases, random);
  harness.finish("short-overflow", false, nullptr);
  return phases.result();
}

}  // namespace tb
