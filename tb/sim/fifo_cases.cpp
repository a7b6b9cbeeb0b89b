// Queue cases: request slices across a table reset, and FIFOs filled by traffic
#include <algorithm>
#include <cstdio>

#include "case_util.h"

namespace tb {

namespace {

constexpr Time kOverloadBound = 200 * kUs;

int64_t next_flow_number = 5ll << 29;

// Valid handshake ACKs at line rate on every port from start for the given time, each a
// lookup and an insert, more than the engine can take. With stagger, port p starts p
// eighths of a frame time later.
void queue_handshake_flood(Harness& harness, ackf::Random& random, Time start, Time length, bool stagger = false) {
  const Time frame_time = (64 + 20) * 8 * kNs;
  auto& keys = harness.scoreboard.model().cookies;
  for (Time at = start; at < start + length; at += frame_time)
    for (unsigned port = 0; port < 8; port++) {
      DirectedFlow flow(random_client(random), port & 3, keys, next_flow_number++);
      harness.queue(port, flow.handshake_ack(), -1, 12, at + (stagger ? port * frame_time / 8 : 0));
    }
}

Time worst_latency_since(Harness& harness, Time since) {
  Time worst = 0;
  for (const auto& [id, frame] : harness.scoreboard.frames())
    if (frame.transmitted && frame.start >= since) worst = std::max(worst, frame.left - frame.end);
  return worst;
}

// A table reset while requests wait in the request slices. Lookups in flight are lost at
// a table reset, so once the flood has stopped and the table is ready again, nothing may
// reach the engine. A request kept in a slice across the reset would
// reach S1 with its age taken modulo 1024 cycles. The valid-map clear lasts a little
// more than eight times that, so such a request looks hardly older than at the reset and
// is usually looked up in the new table, where its valid cookie inserts its flow, and
// otherwise discarded.
//
// S1 discards a request once it is older than LOOKUP_DISCARD_AGE, so a port's requests
// no longer pile up, and a request passes the request queue and the lane slice without
// waiting. The flood staggers the ports by an eighth of a frame time, because with all
// eight in step their requests reach the engine together, and for part of every frame
// time no centre slice holds one. A discard shows that a port's holding register kept
// one request for more than a frame time, with the next one waiting in the slice behind
// it. The set-up therefore requires a frame resolved late on every port during the flood
// and lookups discarded in the last 12 us before the reset.
void phase_table_reset_slices(Harness& harness, Phases& phases, ackf::Random& random) {
  phases.begin("table-reset-request-slices");
  auto& bench = harness.bench;
  auto& scoreboard = harness.scoreboard;
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  scoreboard.allow_refusal = true;

  Time start = bench.now() + 1 * kUs;
  queue_handshake_flood(harness, random, start, 40 * kUs, true);
  bench.run_until(start + 18 * kUs);
  harness.spi.write_now(REG_SNAPSHOT, 1);
  bench.run_until(bench.now() + 2 * kUs);
  uint32_t discarded_mark = harness.spi.read_now(REG_ENGINE_COUNTERS + kEngineDiscarded);
  bench.run_until(start + 30 * kUs);
  // every frame from here on may lose its lookup to the reset
  scoreboard.excuse_window(bench.now() - 5 * kUs, bench.now() + 300 * kUs, 0xFF, true, "table-reset-request-slices");
  harness.spi.write_now(REG_RESET, 1u << 0);
  Time reset_at = bench.now();
  harness.scoreboard.table_cleared();

  // The flood ends 5 us after the reset. Its last frames are in 20 us after it, when the
  // valid-map clear still has about 90 us to run, and the counts start there.
  bench.run_until(reset_at + 20 * kUs);
  uint32_t status = harness.spi.read_now(REG_STATUS);
  expect(harness, (status & 2) == 0, "set-up: the table was ready again before the counts were taken");
  uint64_t records_before = scoreboard.trace_records;
  CounterSet quiet = harness.read_counters();
  Time ready_limit = bench.now() + 400 * kUs;
  while (bench.now() < ready_limit && (status & 2) == 0) {
    bench.run_until(bench.now() + 10 * kUs);
    status = harness.spi.read_now(REG_STATUS);
  }
  expect(harness, (status & 2) != 0, "the table was not ready again 400 us after the reset");
  bench.run_until(bench.now() + 20 * kUs);
  uint64_t records_after = scoreboard.trace_records;
  CounterSet ready = harness.read_counters();

  // the engine is in reset from the reset write on, so quiet holds every discard of the flood
  int64_t shed = 0;
  std::string late_text;
  for (unsigned port = 0; port < 8; port++) {
    shed += quiet.port[port][PC_SHED] - baseline.port[port][PC_SHED];
    // frames resolved late for want of their re-lookup show no request waiting at a port
    int64_t late = static_cast<int64_t>(quiet.port[port][PC_LATE] - baseline.port[port][PC_LATE]) -
                   static_cast<int64_t>(scoreboard.expect_relookup_late[port]);
    if (inject_once("slices-late")) late = 0;
    late_text += " " + std::to_string(late);
    expect(harness, late > 0,
           "set-up: no frame of port " + std::to_string(port) +
               " was resolved late without its lookup before the reset, so its requests did not wait at the engine");
  }
  uint32_t discarded = quiet.engine[kEngineDiscarded] - baseline.engine[kEngineDiscarded];
  int64_t discarded_last = static_cast<int64_t>(quiet.engine[kEngineDiscarded] - discarded_mark);
  uint32_t lookups = ready.engine[0] - quiet.engine[0];
  uint32_t inserts = ready.engine[5] - quiet.engine[5];
  uint32_t discarded_after = ready.engine[kEngineDiscarded] - quiet.engine[kEngineDiscarded];
  printf("table-reset-request-slices: before the reset %u lookups discarded, %lld "
         "lookups discarded in its last 12 us, "
         "frames resolved late without their lookup on ports 0 to 7%s, %lld lookups shed, worst latency %.3f us; after it, with no "
         "traffic, %llu S8 records, %u lookups, %u inserts and %u discards\n",
         discarded, static_cast<long long>(discarded_last), late_text.c_str(), static_cast<long long>(shed),
         worst_latency_since(harness, start) / 1e9, static_cast<unsigned long long>(records_after - records_before),
         lookups, inserts, discarded_after);
  expect(harness, discarded_last > 0,
         "set-up: no lookup was discarded at S1 in the 12 us before the reset, so no request waited behind a held one");
  expect(harness, records_after == records_before,
         std::to_string(records_after - records_before) + " operations reached S8 after the table reset with no traffic");
  expect(harness, lookups == 0, std::to_string(lookups) + " lookups counted after the table reset with no traffic");
  expect(harness, inserts == 0, std::to_string(inserts) + " inserts counted after the table reset with no traffic");
  expect(harness, discarded_after == 0,
         std::to_string(discarded_after) + " lookups discarded at S1 after the table reset with no traffic");

  // one handshake per port afterwards must be looked up and inserted as usual
  auto& keys = scoreboard.model().cookies;
  for (unsigned port = 0; port < 8; port++) {
    DirectedFlow flow(random_client(random), port & 3, keys, next_flow_number++);
    harness.queue(port, flow.handshake_ack(), -1, 12, bench.now());
  }
  bool drained = harness.drain(2 * kMs);
  expect(harness, drained, "the card did not drain after the table reset");
  CounterSet after = harness.read_counters();
  expect(harness, after.engine[5] - ready.engine[5] == 8,
         "the handshakes after the reset gave " + std::to_string(after.engine[5] - ready.engine[5]) +
             " inserts, expected 8");
  scoreboard.finish();
  scoreboard.allow_refusal = false;
  phases.end();
}

// Port and engine counters of an overload phase. A good frame that never reached S8
// or the pins was shed, resolved late after its lookup was discarded at S1, refused or
// truncated, which the testbench cannot tell apart, so counters 4, 8, 9 and 15 are
// compared by their sum and every other one exactly. Shed and late frames are dropped
// by policy, so they count in 7 as well. A frame resolved late for want of its
// re-lookup is known, so it is taken out of counter 15 for the sum. A frame dropped by
// its start deadline had its verdict, and it is taken out of counter 15 for the sum and
// for engine counter 12.
void compare_port_counters(Harness& harness, const CounterSet& before, const CounterSet& after) {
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
  }
  scoreboard.compare_counters(before, after, true);

  // Every lookup or re-lookup discarded at S1 leaves its frame to be resolved late, and
  // below four reads per operation every granted lookup makes its deadline, so the two
  // counts agree once the frames dropped by their start deadline are left out.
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

// The heaviest traffic the testbench offers each FIFO between clock domains, with
// the frames on the pins checked by the scoreboard: bytes, order, no frame lost or
// repeated, the 4 us bound and the counters. Each writer paces itself before its FIFO
// is full (the RX MAC takes a frame only with room for the longest, the hold buffer
// starts a frame only while the TX FIFO shows at most TX_AHEAD words, the engine has
// at most 32 reads in flight against 64 response entries, and the SRAM side empties
// the command FIFO faster than one command per core cycle can fill it), so no full
// flag is reached here.
//
// rx: 1518-byte frames back to back on ports 1 and 5, with port 5 200 ppm fast. The
//     parser reads faster than any port receives and never stalls, so this FIFO
//     holds only a few words.
// tx: at the same time, 64-byte frames with a 2-byte gap on port 0, 8 % more than
//     port 4 can send. Port 4's TX FIFO stays at the room test's limit, and the hold
//     buffer drops the excess by the start deadline instead of refusing frames.
// engine: then valid handshake ACKs at line rate on all eight ports for 100 us.
void phase_fifo_fill(Harness& harness, Phases& phases, ackf::Random& random) {
  phases.begin("fifo-fill");
  auto& bench = harness.bench;
  auto& scoreboard = harness.scoreboard;
  auto& keys = scoreboard.model().cookies;
  const BenchConfig& config = bench.config();

  DirectedFlow one(random_client(random), 0, keys, next_flow_number++);
  DirectedFlow two(random_client(random), 1, keys, next_flow_number++);
  open_flow(harness, one);
  open_flow(harness, two);
  harness.drain(200 * kUs);
  CounterSet baseline = harness.read_counters();
  scoreboard.mark_counters();
  scoreboard.allow_refusal = true;
  scoreboard.start_late_ports = 1u << 0;

  // receive: long frames back to back
  bench.phy(5).clock().set_offset(100.0);
  bench.phy(5).clock().set_drift(0.0, 1.0);
  bench.set_pll_offset(-100.0);
  Time start = bench.now();
  const Time long_frame = (1518 + 20) * 8 * kNs;
  for (unsigned i = 0; i < 150; i++) {
    harness.queue(1, two.client_data(1460), -1, 12, start);
    harness.queue(5, two.server_data(1460), -1, 12, start);
  }
  // transmit: port 0 faster than port 4 can send
  const unsigned gap = 2;
  const Time short_frame = (64 + 8 + gap) * 8 * kNs;
  uint64_t count = static_cast<uint64_t>(150 * long_frame / short_frame);
  for (uint64_t i = 0; i < count; i++) harness.queue(0, one.client_data(6), -1, gap, start);

  // Once the backlog has left, a few frames that must pass again let the scoreboard
  // settle the last refusals.
  Time resume = start + 150 * long_frame + 200 * kUs;
  for (unsigned i = 0; i < 4; i++) {
    harness.queue(0, one.client_data(6), -1, 12, resume);
    harness.queue(1, two.client_data(6), -1, 12, resume);
    harness.queue(5, two.server_data(6), -1, 12, resume);
  }
  bool drained = harness.drain(150 * long_frame + 2 * kMs);
  expect(harness, drained, "the card did not drain after the RX and TX FIFO fill");
  bench.phy(5).clock().set_offset(config.phy_ppm[5]);
  bench.phy(5).clock().set_drift(config.drift_ppm, config.drift_period_s);
  bench.set_pll_offset(config.ref_ppm);
  scoreboard.start_late_ports = 0;

  // engine: the flood on its own, so every port takes part
  // The frame deadline holds the 4 us bound under this flood as well.
  scoreboard.latency_bound = 4 * kUs;
  Time flood_start = bench.now();
  queue_handshake_flood(harness, random, flood_start, 100 * kUs);
  queue_handshake_flood(harness, random, bench.now() + 200 * kUs, 1 * kNs);
  drained = harness.drain(2 * kMs);
  expect(harness, drained, "the card did not drain after the engine flood");

  CounterSet after = harness.read_counters();
  scoreboard.finish();
  compare_port_counters(harness, baseline, after);
  scoreboard.allow_refusal = false;

  int64_t refused = after.port[0][PC_HOLD_OVERFLOW] - baseline.port[0][PC_HOLD_OVERFLOW];
  int64_t shed = 0, late = 0;
  for (unsigned port = 0; port < 8; port++) {
    shed += after.port[port][PC_SHED] - baseline.port[port][PC_SHED];
    late += after.port[port][PC_LATE] - baseline.port[port][PC_LATE];
  }
  int64_t discarded = after.engine[kEngineDiscarded] - baseline.engine[kEngineDiscarded];
  uint64_t start_late = scoreboard.expect_start_late[0];
  printf("fifo-fill: port 0 refused %lld frames and dropped %llu by their start deadline; %lld lookups shed, %lld "
         "discarded at S1, %lld frames resolved late, worst latency %.3f us under the engine flood\n",
         static_cast<long long>(refused), static_cast<unsigned long long>(start_late), static_cast<long long>(shed),
         static_cast<long long>(discarded), static_cast<long long>(late),
         worst_latency_since(harness, flood_start) / 1e9);
  expect(harness, start_late > 0,
         "set-up: port 0 dropped no frame by its start deadline, so the TX FIFO of port 4 did not back up");
  expect(harness, refused == 0,
         "port 0 refused " + std::to_string(refused) + " frames, although no frame stays past its start deadline");
  expect(harness, shed + discarded > 0, "set-up: no lookup was shed or discarded, so the engine was not overloaded");
  phases.end();
}

}  // namespace

CaseResult run_queues(const CaseOptions& options) {
  Harness harness(drifting_config(options.seed + 7000));
  Phases phases(harness);
  if (!harness.bring_up()) return phases.abort(2);
  configure(harness, options.seed + 7000);
  ackf::Random random(options.seed * 1013 + 29);
  phase_table_reset_slices(harness, phases, random);
  phase_fifo_fill(harness, phases, random);
  harness.finish("queues", false, nullptr);
  return phases.result();
}

}  // namespace tb
