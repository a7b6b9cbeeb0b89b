// Hash, window check and cookie verifier RTL against the model on random vectors
#include "Vrtl_check.h"
#include "verilated.h"
#include "ackf_model.h"

#include <cstdio>
#include <deque>

using namespace ackf;

namespace {

constexpr unsigned kHashLatency = 3;
constexpr unsigned kWindowLatency = 2;
constexpr unsigned kCookieLatency = 12;

struct HashCase {
  Key key;
  HashSeed seed;
};

struct WindowCase {
  Entry entry;
  Segment segment;
  unsigned server_wscale = 0;
  unsigned epoch = 0;
  unsigned tag = 0;
  unsigned cws = 0;
};

struct CookieCase {
  Tuple tuple;
  uint32_t ack = 0;
  uint8_t context = 0;
  CookieKeys keys;
};

HashCase hash_case(Random& random) {
  HashCase item;
  item.key = Key{random.next32(), random.next32(), static_cast<uint16_t>(random.next32()),
                 static_cast<uint16_t>(random.next32())};
  for (auto& word : item.seed) word = random.next32();
  return item;
}

// Random entry with seq and ack often placed on a bound of C1 to C4
WindowCase window_case(Random& random) {
  static const unsigned scales[] = {0, 7, 14, 15};
  static const uint8_t flags[] = {0x10, 0x18, 0x11, 0x14, 0x00, 0x01};
  WindowCase item;
  Word72 raw;
  raw.low = random.next();
  raw.high = static_cast<uint8_t>(random.next());
  item.entry = unpack(raw);
  if (random.chance(0.3)) item.entry.cws = random.chance(0.5) ? 15 : 14;
  item.server_wscale = random.chance(0.5) ? scales[random.below(4)] : random.below(16);
  Segment& segment = item.segment;
  segment.dir = random.below(2);
  unsigned x = segment.dir;
  unsigned y = 1 - x;
  Scales scale = entry_scales(item.entry.client_side, item.entry.cws, item.server_wscale);
  segment.flags = random.chance(0.8) ? flags[random.below(6)] : static_cast<uint8_t>(random.next32() & ~2u);
  segment.len = random.chance(0.5) ? static_cast<uint16_t>(random.below(3)) : static_cast<uint16_t>(random.next32());
  uint32_t nudge = random.below(5) - 2u;
  switch (random.below(4)) {
    case 0: segment.seq = val(item.entry.edge[y]) + nudge; break;
    case 1:
      segment.seq = val(item.entry.hi[x]) - kGranule - max_window(scale.side[y]) + nudge - segment.len -
                    (segment.flags & kFin);
      break;
    case 2: segment.seq = val(item.entry.edge[y]) - random.below(1u << 22); break;
    default: segment.seq = random.next32();
  }
  nudge = random.below(3) - 1u;
  switch (random.below(4)) {
    case 0: segment.ack = val(item.entry.hi[y]) + nudge; break;
    case 1: segment.ack = val(item.entry.hi[y]) - kGranule - max_window(scale.side[x]) + nudge; break;
    case 2: segment.ack = val(item.entry.hi[y]) - random.below(1u << 22); break;
    default: segment.ack = random.next32();
  }
  segment.win = static_cast<uint16_t>(random.next32());
  item.epoch = random.below(4);
  item.tag = random.next32() >> 11;
  item.cws = random.below(16);
  return item;
}

// Cookies issued under the current or previous secret, damaged ones and random ones
CookieCase cookie_case(Random& random) {
  CookieCase item;
  item.tuple = Tuple{random.next32(), random.next32(), static_cast<uint16_t>(random.next32()),
                     static_cast<uint16_t>(random.next32())};
  for (int commit = 0; commit < 2; ++commit) {
    item.keys.shadow_slot = static_cast<uint16_t>(random.next32());
    for (auto& word : item.keys.shadow_secret) word = random.next32();
    item.keys.commit();
  }
  if (random.chance(0.3)) item.keys.previous_valid = false;
  if (random.chance(0.1)) item.keys.committed = item.keys.previous_valid = false;
  uint32_t cookie;
  switch (random.below(4)) {
    case 0:
      cookie = cookie_make(item.tuple, item.keys.slot_current, random.below(4), random.below(16), item.keys.current);
      break;
    case 1:
      cookie = cookie_make(item.tuple, item.keys.slot_previous, random.below(4), random.below(16), item.keys.previous);
      break;
    case 2:
      cookie = cookie_make(item.tuple, item.keys.slot_current, random.below(4), random.below(16), item.keys.current) ^
               (1u << random.below(32));
      break;
    default: cookie = random.next32();
  }
  item.ack = cookie + 1;
  item.context = static_cast<uint8_t>(random.next32());
  return item;
}

void drive(Vrtl_check& top, const HashCase& hash, const WindowCase& window, const CookieCase& cookie) {
  uint32_t words[3];
  hash.key.to_words(words);
  for (int i = 0; i < 3; ++i) top.key[i] = words[i];
  for (int i = 0; i < 8; ++i) top.seed[i] = hash.seed[i];

  pack(window.entry).to_words(words);
  for (int i = 0; i < 3; ++i) top.entry[i] = words[i];
  top.dir = window.segment.dir;
  top.seq = window.segment.seq;
  top.ack = window.segment.ack;
  top.len = window.segment.len;
  top.win = window.segment.win;
  top.flags = window.segment.flags;
  top.server_wscale = window.server_wscale;
  top.epoch = window.epoch;
  top.wtag = window.tag;
  top.cookie_cws = window.cws;

  top.in_valid = 1;
  top.src_ip = cookie.tuple.src_ip;
  top.dst_ip = cookie.tuple.dst_ip;
  top.src_port = cookie.tuple.src_port;
  top.dst_port = cookie.tuple.dst_port;
  top.cack = cookie.ack;
  top.in_ctx = cookie.context;
  for (int i = 0; i < 8; ++i) {
    top.secret_cur[i] = cookie.keys.current[i];
    top.secret_prev[i] = cookie.keys.previous[i];
  }
  top.slot_cur = cookie.keys.slot_current;
  top.slot_prev = cookie.keys.slot_previous;
  top.cur_valid = cookie.keys.committed;
  top.prev_valid = cookie.keys.previous_valid;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Vrtl_check top;
  Random random(99);
  std::deque<HashCase> hashes;
  std::deque<WindowCase> windows;
  std::deque<CookieCase> cookies;
  unsigned long hash_errors = 0, window_errors = 0, cookie_errors = 0;
  unsigned long hash_checks = 0, window_checks_done = 0, window_passes = 0, cookie_checks = 0, cookie_valid = 0;

  top.clk = 0;
  top.rst = 1;
  top.eval();
  top.clk = 1;
  top.eval();
  top.clk = 0;
  top.rst = 0;
  top.eval();

  const unsigned cycles = 300000;
  for (unsigned cycle = 0; cycle < cycles; ++cycle) {
    hashes.push_back(hash_case(random));
    windows.push_back(window_case(random));
    cookies.push_back(cookie_case(random));
    drive(top, hashes.back(), windows.back(), cookies.back());
    top.clk = 1;
    top.eval();
    top.clk = 0;
    top.eval();

    // each output belongs to the input its latency ago
    if (hashes.size() == kHashLatency) {
      const HashCase& item = hashes.front();
      HashResult expected = hash_key(item.key, item.seed);
      ++hash_checks;
      if (top.b0 != expected.b0 || top.b1 != expected.b1 || top.tag != expected.tag) {
        if (++hash_errors <= 3)
          std::printf("hash: key %s rtl b0 %x b1 %x tag %x, model %x %x %x\n", item.key.text().c_str(), top.b0,
                      top.b1, top.tag, expected.b0, expected.b1, expected.tag);
      }
      hashes.pop_front();
    }
    if (windows.size() == kWindowLatency) {
      const WindowCase& item = windows.front();
      bool pass = window_pass(item.entry, item.segment, item.server_wscale);
      Word72 updated = pack(window_update(item.entry, item.segment, item.server_wscale, item.epoch));
      Word72 fresh = pack(fresh_entry(item.tag, item.segment, item.cws, item.server_wscale, item.epoch));
      uint32_t updated_words[3] = {top.updated[0], top.updated[1], top.updated[2]};
      uint32_t fresh_words[3] = {top.fresh[0], top.fresh[1], top.fresh[2]};
      ++window_checks_done;
      window_passes += pass ? 1 : 0;
      if (static_cast<bool>(top.pass) != pass || !(Word72::from_words(updated_words) == updated) ||
          !(Word72::from_words(fresh_words) == fresh)) {
        if (++window_errors <= 3)
          std::printf("window: entry %s seq %u ack %u rtl pass %d updated %s fresh %s, model %d %s %s\n",
                      pack(item.entry).hex().c_str(), item.segment.seq, item.segment.ack, top.pass,
                      Word72::from_words(updated_words).hex().c_str(), Word72::from_words(fresh_words).hex().c_str(),
                      pass, updated.hex().c_str(), fresh.hex().c_str());
      }
      windows.pop_front();
    }
    if (cookies.size() == kCookieLatency) {
      const CookieCase& item = cookies.front();
      CookieResult expected = item.keys.verify(item.tuple, item.ack);
      ++cookie_checks;
      cookie_valid += expected.valid ? 1 : 0;
      if (!top.out_valid || static_cast<bool>(top.out_pass) != expected.valid ||
          (expected.valid && top.out_cws != expected.cws) || top.out_ctx != item.context) {
        if (++cookie_errors <= 3)
          std::printf("cookie: ack %08x rtl valid %d pass %d cws %d, model pass %d cws %d\n", item.ack,
                      top.out_valid, top.out_pass, top.out_cws, expected.valid, expected.cws);
      }
      cookies.pop_front();
    }
  }

  unsigned passed = 0;
  unsigned failed = 0;
  auto report = [&](const char* name, unsigned long checks, unsigned long errors, const char* extra,
                    unsigned latency) {
    bool ok = errors == 0 && checks == cycles - latency + 1;
    std::printf("%s %s: %lu vectors, %lu mismatches%s\n", ok ? "ok  " : "FAIL", name, checks, errors, extra);
    ok ? ++passed : ++failed;
  };
  char window_note[64];
  std::snprintf(window_note, sizeof window_note, ", %lu pass", window_passes);
  char cookie_note[64];
  std::snprintf(cookie_note, sizeof cookie_note, ", %lu valid", cookie_valid);
  report("flow_hash", hash_checks, hash_errors, "", kHashLatency);
  report("window_check", window_checks_done, window_errors, window_note, kWindowLatency);
  report("cookie_verifier", cookie_checks, cookie_errors, cookie_note, kCookieLatency);
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
