// Unit tests of the reference model
#include "ackf_model.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <sstream>
#include <string>
#include <vector>

using namespace ackf;

namespace {

struct Runner {
  unsigned passed = 0;
  unsigned failed = 0;
  unsigned errors = 0;
  std::string current;

  void expect(bool condition, const std::string& what) {
    if (condition) return;
    ++errors;
    if (errors <= 20) std::printf("  FAIL %s: %s\n", current.c_str(), what.c_str());
  }

  void run(const std::string& name, const std::function<void()>& body) {
    current = name;
    unsigned before = errors;
    body();
    if (errors == before) {
      ++passed;
      std::printf("ok   %s\n", name.c_str());
    } else {
      ++failed;
      std::printf("FAIL %s (%u errors)\n", name.c_str(), errors - before);
    }
  }
};

Runner runner;

void expect(bool condition, const std::string& what) { runner.expect(condition, what); }

template <typename T, typename U>
void expect_equal(T actual, U expected, const std::string& what) {
  if (actual == static_cast<T>(expected)) return;
  std::ostringstream text;
  text << what << ": got " << actual << ", expected " << expected;
  runner.expect(false, text.str());
}

const HashSeed kSeed = {0x9e3779b9u, 0x7f4a7c15u, 0x85ebca6bu, 0xc2b2ae35u,
                        0x27d4eb2fu, 0x165667b1u, 0xd3a2646cu, 0xfd7046c5u};

Segment segment_for(const Key& key, unsigned dir, uint32_t seq, uint32_t ack) {
  Segment segment;
  segment.key = key;
  segment.dir = dir;
  segment.seq = seq;
  segment.ack = ack;
  segment.len = 100;
  segment.win = 1000;
  segment.flags = kAck;
  return segment;
}

Key random_key(Random& random) {
  Key key;
  key.ip0 = random.next32();
  key.ip1 = random.next32() | 0x80000000u;
  key.ip0 &= 0x7fffffffu;
  key.port0 = static_cast<uint16_t>(random.next32());
  key.port1 = static_cast<uint16_t>(random.next32());
  return key;
}

// Entry that the segment passes, and one that it fails, both with the key's tag
Word72 passing(const Segment& segment, uint32_t tag, unsigned age) {
  return pack(fresh_entry(tag, segment, 15, 7, age));
}

Word72 failing(const Segment& segment, uint32_t tag, unsigned age) {
  Segment far = segment;
  far.seq += 0x80000000u;
  far.ack += 0x80000000u;
  return pack(fresh_entry(tag, far, 15, 7, age));
}

Word72 other_tag(uint32_t tag, unsigned age) {
  Entry entry;
  entry.tag = (tag ^ 0x155555u) & 0x1fffffu;
  entry.age = age;
  return pack(entry);
}

struct Candidates {
  HashResult hash;
  uint32_t address[4];
};

Candidates candidates(const Key& key) {
  Candidates result;
  result.hash = hash_key(key, kSeed);
  result.address[0] = sram_address(0, result.hash.b0, 0);
  result.address[1] = sram_address(0, result.hash.b0, 1);
  result.address[2] = sram_address(1, result.hash.b1, 0);
  result.address[3] = sram_address(1, result.hash.b1, 1);
  return result;
}

// known answers worked out by hand
void test_hand_hash() {
  HashSeed seed{};
  Key key;
  key.port0 = 0x8000;
  key.port1 = 0x8000;
  HashResult hash = hash_key(key, seed);
  expect_equal(hash.b0, 0x8000u, "b0 of port words 0x8000");
  expect_equal(hash.tag, 0x80000u, "tag of port words 0x8000");
  expect_equal(hash.b1, 0u, "b1 of port words 0x8000");

  Key high{0x80000000u, 0, 0, 0};
  seed[2] = 0x0000c000u;
  hash = hash_key(high, seed);
  expect_equal(hash.b0, 0xc000u, "b0 with seed word 2");
  expect_equal(hash.tag, 0u, "tag with seed word 2");
  expect_equal(hash.b1, 0xc000u, "b1 with seed word 2");

  expect_equal(tag_fold(0x1e0001u), 0x1e001u, "fold of tag 0x1e0001");
  expect_equal(sram_address(1, 0x1ffff, 1), 0x7ffffu, "top address");
  expect_equal(sram_address(0, 5, 1), 11u, "bucket 5 slot 1");
}

void test_hand_cookie() {
  Secret zero{};
  Tuple tuple;
  expect_equal(cookie_mac(tuple, 0, 0, 0, zero), 0u, "all-zero MAC");
  expect_equal(cookie_mac(tuple, 0x0100, 0, 1, zero), 0x010000u, "slot 0x100, cws 1, zero secret");
  expect_equal(cookie_make(tuple, 0x0103, 2, 9, zero) >> 24, (3u << 6) | (2u << 4) | 9u,
               "cookie field order");
  expect_equal(mss_index(535), 0u, "MSS 535");
  expect_equal(mss_index(1219), 0u, "MSS 1219");
  expect_equal(mss_index(1220), 1u, "MSS 1220");
  expect_equal(mss_index(1440), 2u, "MSS 1440");
  expect_equal(mss_index(1459), 2u, "MSS 1459");
  expect_equal(mss_index(9000), 3u, "MSS 9000");
}

void test_hand_arithmetic() {
  expect_equal(up(0), 0u, "up(0)");
  expect_equal(up(1), 1u, "up(1)");
  expect_equal(up(kGranule), 1u, "up(G)");
  expect_equal(up(kGranule + 1), 2u, "up(G+1)");
  expect_equal(up(0xffffffffu), 0u, "up wraps to 0 at the top");
  expect_equal(up(0xffe00000u), 0x7ffu, "up of the last granule");
  expect_equal(up(0xffe00001u), 0u, "up just past the last granule");
  expect_equal(val(0x7ff), 0xffe00000u, "val(0x7ff)");
  expect_equal(maxf(5, 6), 6u, "maxf one ahead");
  expect_equal(maxf(5, 5 + 1023), 1028u, "maxf 1023 ahead");
  expect_equal(maxf(5, 5 + 1024), 5u, "maxf 1024 ahead keeps a");
  expect_equal(maxf(5, 4), 5u, "maxf one behind");
  expect_equal(maxf(0x7ff, 0), 0u, "maxf across the 11-bit wrap");
  expect_equal(maxf(0, 0x7ff), 0u, "maxf behind across the wrap");
  expect_equal(seq_diff(0, 0xffffffffu), 1, "diff across the 32-bit wrap");
  expect_equal(max_window(14), 65535u << 14, "MAXWIN at scale 14");

  // outward rounding never moves a bound inward
  Random random(7);
  for (int i = 0; i < 100000; ++i) {
    uint32_t value = random.next32();
    if (i < 64) value = (static_cast<uint32_t>(i) << 21) + static_cast<uint32_t>(i % 3) - 1u;
    int32_t slack = seq_diff(val(up(value)), value);
    if (slack < 0 || slack >= static_cast<int32_t>(kGranule)) {
      expect(false, "val(up(v)) - v out of [0, G) for v = " + std::to_string(value));
      break;
    }
  }
}

void test_hand_window() {
  // no scaling, client is side 0, segment from side 0
  Entry entry;
  entry.cws = 15;
  entry.client_side = 0;
  entry.hi[0] = 100;
  entry.edge[0] = 200;
  entry.hi[1] = 300;
  entry.edge[1] = 400;
  Segment segment;
  segment.dir = 0;
  segment.flags = kAck;
  segment.len = 0;
  segment.ack = val(300);
  segment.seq = val(400);
  expect(window_pass(entry, segment, 7), "seq at the right edge and ack at hi_Y pass");
  segment.seq = val(400) + 1;
  expect(!window_checks(entry, segment, 7).c1, "seq one past the right edge fails C1");
  segment.seq = val(100) - 2 * kGranule - 65535u;
  expect(window_checks(entry, segment, 7).c2, "seg_end on the C2 bound passes");
  segment.seq -= 1;
  expect(!window_checks(entry, segment, 7).c2, "seg_end one below the C2 bound fails");
  segment.len = 1;
  expect(window_checks(entry, segment, 7).c2, "payload length counts in seg_end");
  segment.len = 0;
  segment.flags = kAck | kFin;
  expect(window_checks(entry, segment, 7).c2, "FIN counts in seg_end");
  segment.flags = kAck;
  segment.seq = val(400);
  segment.ack = val(300) + 1;
  expect(!window_checks(entry, segment, 7).c3, "ack past hi_Y fails C3");
  segment.ack = val(300) - 2 * kGranule - 65535u;
  expect(window_checks(entry, segment, 7).c4, "ack on the C4 bound passes");
  segment.ack -= 1;
  expect(!window_checks(entry, segment, 7).c4, "ack below the C4 bound fails");
  segment.flags = 0;
  expect(window_pass(entry, segment, 7), "no ACK flag skips C3 and C4");

  // scaled: the C2 bound uses Y's scale, C4 uses X's
  entry.cws = 3;
  entry.client_side = 1;
  segment.flags = kAck;
  segment.ack = val(300);
  // side 1 is the client (scale 3), side 0 the server (scale 7); the sender is side 0
  segment.seq = val(100) - 2 * kGranule - (65535u << 3);
  expect(window_checks(entry, segment, 7).c2, "C2 bound uses the receiver's scale 3");
  segment.seq -= 1;
  expect(!window_checks(entry, segment, 7).c2, "one below the scaled C2 bound fails");
  segment.seq = val(400);
  segment.ack = val(300) - 2 * kGranule - (65535u << 7);
  expect(window_checks(entry, segment, 7).c4, "C4 bound uses the sender's scale 7");
  segment.ack -= 1;
  expect(!window_checks(entry, segment, 7).c4, "one below the scaled C4 bound fails");
  segment.ack = val(300);
  segment.seq = val(100) - 2 * kGranule - 65536u;
  expect(!window_checks(entry, segment, 15).c2, "SERVER_WSCALE 15 leaves both sides unscaled");
  entry.cws = 15;
  expect(!window_checks(entry, segment, 7).c2, "cws 15 leaves both sides unscaled");

  // wraparound: hi_Y in the last granule, ack just past 2^32
  entry = Entry();
  entry.cws = 15;
  entry.hi[1] = 0;
  entry.edge[1] = 1;
  entry.hi[0] = 0x7ff;
  entry.edge[0] = 0x7ff;
  segment = Segment();
  segment.dir = 0;
  segment.flags = kAck;
  segment.seq = 0xfffffff0u;
  segment.len = 100;
  segment.ack = 0xffffffffu;
  expect(window_pass(entry, segment, 7), "segment across the 32-bit wrap passes");
  Entry next = window_update(entry, segment, 7, 2);
  expect_equal(next.hi[0], 1u, "hi advances across the wrap to up(0x54)");
  expect_equal(next.age, 2u, "age takes the epoch");
  expect_equal(next.hi[1], 0u, "Y side untouched");
  segment.seq = 0x00200001u;
  expect(!window_checks(entry, segment, 7).c1, "seq past the wrapped edge fails");

  // update changes X's fields only, edge only with ACK
  entry = Entry();
  entry.cws = 15;
  entry.hi[0] = 10;
  entry.edge[0] = 10;
  entry.hi[1] = 20;
  entry.edge[1] = 20;
  segment = Segment();
  segment.dir = 1;
  segment.seq = val(20);
  segment.len = 1;
  segment.win = 100;
  segment.ack = val(10);
  next = window_update(entry, segment, 7, 1);
  expect_equal(next.hi[1], 21u, "hi_X rounds up");
  expect_equal(next.edge[1], 20u, "edge unchanged without ACK");
  expect_equal(next.hi[0], 10u, "side 0 hi unchanged");
  segment.flags = kAck;
  next = window_update(entry, segment, 7, 1);
  expect_equal(next.edge[1], 20u, "edge never moves back");
  segment.ack = val(30) + 1;
  next = window_update(entry, segment, 7, 1);
  expect_equal(next.edge[1], 31u, "edge rounds ack + win up");
}

void test_pack() {
  Entry entry;
  entry.tag = 1;
  Word72 word = pack(entry);
  expect(word.low == (1ull << 51) && word.high == 0, "tag bit 0 at bit 51");
  entry.tag = 0x100000;
  word = pack(entry);
  expect(word.high == 0x80 && word.low == 0, "tag bit 20 at bit 71");
  entry = Entry();
  entry.age = 3;
  expect(pack(entry).low == (3ull << 49), "age at bits 50:49");
  entry = Entry();
  entry.client_side = 1;
  entry.cws = 0xa;
  entry.hi[0] = 0x7ff;
  expect(pack(entry).low == ((1ull << 48) | (0xaull << 44) | (0x7ffull << 33)), "side, cws, hi0");
  entry = Entry();
  entry.edge[0] = 1;
  entry.hi[1] = 1;
  entry.edge[1] = 1;
  expect(pack(entry).low == ((1ull << 22) | (1ull << 11) | 1ull), "edge0, hi1, edge1");

  Random random(3);
  for (int i = 0; i < 1000; ++i) {
    Word72 value;
    value.low = random.next();
    value.high = static_cast<uint8_t>(random.next());
    if (!(pack(unpack(value)) == value)) {
      expect(false, "pack(unpack(w)) != w for " + value.hex());
      break;
    }
    uint32_t words[3];
    value.to_words(words);
    if (!(Word72::from_words(words) == value)) expect(false, "DPI word round trip");
  }
  Key key{0x01020304u, 0x05060708u, 0x090a, 0x0b0c};
  uint32_t words[3];
  key.to_words(words);
  expect(words[0] == 0x090a0b0cu && words[1] == 0x05060708u && words[2] == 0x01020304u, "key words");
  expect(Key::from_words(words) == key, "key round trip");
  expect_equal(key.hash_word(0), static_cast<uint16_t>(0x0b0c), "k0 is port1");
  expect_equal(key.hash_word(5), static_cast<uint16_t>(0x0102), "k5 is ip0 high");
}

// vectors from the independent Python statement of the rules
void test_vectors(const char* path) {
  std::ifstream file(path ? path : "");
  if (!file) {
    expect(false, std::string("cannot open vector file ") + (path ? path : "(none)"));
    return;
  }
  std::map<std::string, unsigned> counts;
  std::string line;
  uint64_t pending_high = 0;
  std::string previous;
  Word72 pending_update;
  Entry pending_entry;
  Segment pending_segment;
  unsigned pending_scale = 0;
  unsigned pending_epoch = 0;
  unsigned line_number = 0;
  (void)pending_high;
  (void)pending_update;
  while (std::getline(file, line)) {
    ++line_number;
    std::istringstream in(line);
    std::string kind;
    in >> kind;
    std::vector<unsigned long long> v;
    unsigned long long number;
    while (in >> number) v.push_back(number);
    if (!in.eof()) {
      expect(false, "unparsed vector line " + std::to_string(line_number));
      continue;
    }
    std::string where = kind + " line " + std::to_string(line_number);
    if (kind == "hash" && v.size() == 15) {
      Key key{static_cast<uint32_t>(v[0]), static_cast<uint32_t>(v[1]), static_cast<uint16_t>(v[2]),
              static_cast<uint16_t>(v[3])};
      HashSeed seed;
      for (int j = 0; j < 8; ++j) seed[j] = static_cast<uint32_t>(v[4 + j]);
      HashResult hash = hash_key(key, seed);
      expect(hash.b0 == v[12] && hash.b1 == v[13] && hash.tag == v[14], where);
    } else if (kind == "canon" && v.size() == 9) {
      Tuple tuple{static_cast<uint32_t>(v[0]), static_cast<uint32_t>(v[2]),
                  static_cast<uint16_t>(v[1]), static_cast<uint16_t>(v[3])};
      CanonicalKey canonical = canonical_key(tuple);
      expect(canonical.key.ip0 == v[4] && canonical.key.ip1 == v[5] && canonical.key.port0 == v[6] &&
                 canonical.key.port1 == v[7] && canonical.dir == v[8],
             where);
      Tuple back = sender_tuple(canonical.key, canonical.dir);
      expect(back.src_ip == tuple.src_ip && back.src_port == tuple.src_port &&
                 back.dst_ip == tuple.dst_ip && back.dst_port == tuple.dst_port,
             where + " sender tuple");
    } else if (kind == "mac" && v.size() == 16) {
      Tuple client{static_cast<uint32_t>(v[0]), static_cast<uint32_t>(v[2]),
                   static_cast<uint16_t>(v[1]), static_cast<uint16_t>(v[3])};
      Secret secret;
      for (int j = 0; j < 8; ++j) secret[j] = static_cast<uint32_t>(v[7 + j]);
      uint32_t mac = cookie_mac(client, static_cast<uint16_t>(v[4]), static_cast<unsigned>(v[5]),
                                static_cast<unsigned>(v[6]), secret);
      expect(mac == v[15], where);
    } else if (kind == "window" && v.size() == 14) {
      Word72 word;
      word.high = static_cast<uint8_t>(v[0]);
      word.low = v[1];
      pending_entry = unpack(word);
      Segment segment;
      segment.dir = static_cast<unsigned>(v[2]);
      segment.seq = static_cast<uint32_t>(v[3]);
      segment.ack = static_cast<uint32_t>(v[4]);
      segment.len = static_cast<uint16_t>(v[5]);
      segment.win = static_cast<uint16_t>(v[6]);
      segment.flags = static_cast<uint8_t>(v[7]);
      pending_segment = segment;
      pending_scale = static_cast<unsigned>(v[8]);
      pending_epoch = static_cast<unsigned>(v[9]);
      WindowChecks checks = window_checks(pending_entry, segment, pending_scale);
      expect(checks.c1 == (v[10] != 0) && checks.c2 == (v[11] != 0) && checks.c3 == (v[12] != 0) &&
                 checks.c4 == (v[13] != 0),
             where);
      counts[checks.pass() ? "window-pass" : "window-fail"]++;
    } else if (kind == "update" && v.size() == 2 && previous == "window") {
      Word72 expected;
      expected.high = static_cast<uint8_t>(v[0]);
      expected.low = v[1];
      Word72 actual = pack(window_update(pending_entry, pending_segment, pending_scale, pending_epoch));
      expect(actual == expected, where + " got " + actual.hex() + " expected " + expected.hex());
    } else if (kind == "fresh" && v.size() == 12) {
      Segment segment;
      segment.dir = static_cast<unsigned>(v[1]);
      segment.seq = static_cast<uint32_t>(v[2]);
      segment.ack = static_cast<uint32_t>(v[3]);
      segment.len = static_cast<uint16_t>(v[4]);
      segment.win = static_cast<uint16_t>(v[5]);
      segment.flags = static_cast<uint8_t>(v[6]);
      Word72 expected;
      expected.high = static_cast<uint8_t>(v[10]);
      expected.low = v[11];
      Word72 actual = pack(fresh_entry(static_cast<uint32_t>(v[0]), segment, static_cast<unsigned>(v[7]),
                                       static_cast<unsigned>(v[8]), static_cast<unsigned>(v[9])));
      expect(actual == expected, where + " got " + actual.hex() + " expected " + expected.hex());
      expect(window_pass(unpack(actual), segment, static_cast<unsigned>(v[8])),
             where + ": the inserting segment passes its own fresh entry");
    } else if (kind == "maxf" && v.size() == 3) {
      expect(maxf(static_cast<uint32_t>(v[0]), static_cast<uint32_t>(v[1])) == v[2], where);
    } else if (kind == "up" && v.size() == 2) {
      expect(up(static_cast<uint32_t>(v[0])) == v[1], where);
    } else {
      expect(false, "malformed vector line " + std::to_string(line_number));
      continue;
    }
    previous = kind;
    counts[kind]++;
  }
  // a short or empty file must not pass
  const std::pair<const char*, unsigned> minimum[] = {
      {"hash", 400}, {"canon", 200}, {"mac", 400}, {"window", 3000}, {"update", 3000},
      {"fresh", 500}, {"maxf", 300}, {"up", 300}, {"window-pass", 300}, {"window-fail", 300}};
  for (const auto& item : minimum)
    expect(counts[item.first] >= item.second,
           std::string("vector count of ") + item.first + " is " + std::to_string(counts[item.first]));
}

void test_cookie_keys() {
  CookieKeys keys;
  Tuple client{0x0a000001u, 0xc0a80001u, 40000, 443};
  keys.shadow_secret = {1, 2, 3, 4, 5, 6, 7, 8};
  keys.shadow_slot = 0x1235;
  keys.commit();
  uint32_t cookie = keys.issue(client, 3, 7);
  expect_equal(cookie >> 30, 1u, "slot bits");
  CookieResult result = keys.verify(client, cookie + 1);
  expect(result.valid && result.cws == 7 && !result.previous, "current secret verifies");
  expect(!keys.previous_valid, "the first commit leaves no previous pair");
  uint32_t reset_pair_cookie = cookie_make(client, 0, 0, 0, Secret{});
  expect(!keys.verify(client, reset_pair_cookie + 1).valid, "the reset pair fails after the first commit");
  expect(!keys.verify(client, cookie).valid, "ack without the +1 fails");
  expect(!keys.verify(client, (cookie ^ 1u) + 1).valid, "one MAC bit off fails");
  expect(!keys.verify(client, (cookie ^ (1u << 24)) + 1).valid, "cws changed fails");
  expect(!keys.verify(client, (cookie ^ (1u << 28)) + 1).valid, "MSS index changed fails");
  Tuple server_view{client.dst_ip, client.src_ip, client.dst_port, client.src_port};
  expect(!keys.verify(server_view, cookie + 1).valid, "reverse orientation fails");

  keys.shadow_secret = {9, 9, 9, 9, 9, 9, 9, 9};
  keys.shadow_slot = 0x1236;
  keys.commit();
  result = keys.verify(client, cookie + 1);
  expect(result.valid && result.previous, "previous secret and slot still verify after COMMIT");
  uint32_t fresh = keys.issue(client, 0, 15);
  expect(keys.verify(client, fresh + 1).valid, "new secret verifies");
  keys.shadow_slot = 0x1237;
  keys.commit();
  expect(!keys.verify(client, cookie + 1).valid, "two commits retire the oldest secret");

  // same low slot bits: the current secret is the only one tried
  CookieKeys same;
  same.shadow_secret = {1, 1, 1, 1, 1, 1, 1, 1};
  same.shadow_slot = 4;
  same.commit();
  uint32_t old = same.issue(client, 1, 2);
  same.shadow_secret = {2, 2, 2, 2, 2, 2, 2, 2};
  same.shadow_slot = 8;
  same.commit();
  expect(!same.verify(client, old + 1).valid, "slot bits equal to the current slot use only the current secret");

  CookieKeys reset;
  expect(!reset.previous_valid, "no previous secret after reset");
  uint32_t zero_cookie = cookie_make(client, 0, 0, 0, Secret{});
  expect(!reset.verify(client, zero_cookie + 1).valid, "no cookie is valid before the first commit");
  expect(!reset.verify(client, (zero_cookie ^ 0x40000000u) + 1).valid, "slot bits 1 without a previous slot fail");
}

// section 10 tie-breaks
void test_lookup_order() {
  Random random(11);
  Key key = random_key(random);
  Candidates c = candidates(key);
  Segment segment = segment_for(key, 0, 1000000, 5000000);

  FlowTable table(kSeed, 7);
  table.set_epoch(2);
  table.poke(c.address[0], passing(segment, c.hash.tag, 0), true);
  table.poke(c.address[2], passing(segment, c.hash.tag, 0), true);
  OpOutcome outcome = table.lookup(segment);
  expect(outcome.result == RES_HIT && outcome.where == 0, "first passing candidate wins");
  expect_equal(unpack(table.word(c.address[0])).age, 2u, "hit refreshes age");
  expect_equal(unpack(table.word(c.address[2])).age, 0u, "second candidate untouched");
  expect(outcome.entry == table.word(c.address[0]), "reported entry is the one written");
  expect_equal(outcome.address, static_cast<int>(c.address[0]), "written address");

  table.clear();
  table.poke(c.address[0], failing(segment, c.hash.tag, 0), true);
  table.poke(c.address[1], passing(segment, c.hash.tag, 0), true);
  outcome = table.lookup(segment);
  expect(outcome.result == RES_HIT && outcome.where == 1, "failing tag hit skipped");
  expect_equal(outcome.tag_hits_failed, 1u, "one tag hit failed");

  table.clear();
  table.poke(c.address[0], passing(segment, c.hash.tag, 0), false);
  expect(table.lookup(segment).result == RES_MISS, "valid bit 0 hides the data");

  table.clear();
  Word72 mismatched = passing(segment, c.hash.tag ^ 1u, 0);
  table.poke(c.address[0], mismatched, true);
  outcome = table.lookup(segment);
  expect(outcome.result == RES_MISS && outcome.tag_hits_failed == 0, "tag mismatch is no candidate");
  expect_equal(table.counters.misses, 1ull, "miss counted");

  // stash candidates, in index order, after the slots
  table.clear();
  table.poke(c.address[0], failing(segment, c.hash.tag, 0), true);
  StashEntry stashed;
  stashed.valid = true;
  stashed.origin_bank = 1;
  stashed.origin_bucket = c.hash.b1;
  stashed.data = passing(segment, c.hash.tag, 0);
  table.poke_stash(2, stashed);
  StashEntry wrong_origin = stashed;
  wrong_origin.origin_bank = 0;
  wrong_origin.origin_bucket = c.hash.b0 ^ 1u;
  table.poke_stash(1, wrong_origin);
  outcome = table.lookup(segment);
  expect(outcome.result == RES_HIT && outcome.where == 6, "stash hit reported as 4 + index");
  expect_equal(unpack(table.stash(2).data).age, 2u, "stash entry updated in the stash");
  expect(table.stash(1).data == wrong_origin.data, "entry of another origin not used");
  expect_equal(outcome.address, -1, "no SRAM write for a stash hit");

  StashEntry right_origin = stashed;
  right_origin.origin_bank = 0;
  right_origin.origin_bucket = c.hash.b0;
  table.poke_stash(1, right_origin);
  outcome = table.lookup(segment);
  expect(outcome.where == 5, "lower stash index first");

  table.poke(c.address[3], passing(segment, c.hash.tag, 1), true);
  outcome = table.lookup(segment);
  expect(outcome.where == 3, "a slot goes before the stash");

  // a miss changes nothing
  table.clear();
  table.poke(c.address[1], failing(segment, c.hash.tag, 1), true);
  table.poke_stash(0, wrong_origin);
  Word72 before = table.word(c.address[1]);
  outcome = table.lookup(segment);
  expect(outcome.result == RES_MISS && table.word(c.address[1]) == before &&
             table.stash(0).data == wrong_origin.data && outcome.entry == Word72() && outcome.where == -1,
         "miss leaves every entry unchanged");
  expect_equal(table.counters.tag_window_fails, 1ull, "tag hit that failed the window counted");
}

void test_insert_rules() {
  Random random(12);
  Key key = random_key(random);
  Candidates c = candidates(key);
  Segment segment = segment_for(key, 1, 0xfffff000u, 77);

  FlowTable table(kSeed, 7);
  table.set_epoch(1);
  table.poke(c.address[2], passing(segment, c.hash.tag, 0), true);
  OpOutcome outcome = table.insert(segment, 5);
  expect(outcome.result == RES_HIT && outcome.where == 2, "insert of a present key updates it");
  expect(!table.valid(c.address[0]), "no second entry");
  expect_equal(table.counters.inserts, 0ull, "not counted as insert");

  // first free slot in priority order
  table.clear();
  table.poke(c.address[0], other_tag(c.hash.tag, 0), true);
  table.poke(c.address[2], failing(segment, c.hash.tag, 0), true);
  outcome = table.insert(segment, 5);
  Word72 expected = pack(fresh_entry(c.hash.tag, segment, 5, 7, 1));
  expect(outcome.result == RES_INSERTED && outcome.where == 1, "first free slot is slot 1 of bucket 0");
  expect(outcome.entry == expected && table.word(c.address[1]) == expected, "fresh entry written");
  expect(table.valid(c.address[1]), "valid bit set");
  expect_equal(outcome.tag_hits_failed, 1u, "insert looked the key up first");
  table.poke(c.address[1], other_tag(c.hash.tag, 0), true);
  outcome = table.insert(segment, 5);
  expect(outcome.where == 3, "bucket 0 full and slot 2 taken: slot 3");

  // stalest victim goes to the lowest free stash index
  table.clear();
  table.set_epoch(3);
  unsigned ages[4] = {3, 1, 0, 2};
  for (int i = 0; i < 4; ++i) table.poke(c.address[i], other_tag(c.hash.tag, ages[i]), true);
  StashEntry busy;
  busy.valid = true;
  busy.data = other_tag(c.hash.tag, 3);
  table.poke_stash(0, busy);
  Word72 victim = table.word(c.address[2]);
  outcome = table.insert(segment, 5);
  expect(outcome.result == RES_STASHED && outcome.where == 2, "largest age distance is the victim");
  expect(outcome.queued_moves.size() == 1 && outcome.queued_moves[0] == 1, "MOVE(1) queued");
  const StashEntry& moved = table.stash(1);
  expect(moved.valid && moved.origin_bank == 1 && moved.origin_bucket == c.hash.b1 && moved.moves == 0 &&
             moved.data == victim,
         "victim stashed with its origin and zero moves");
  expect(table.word(c.address[2]) == outcome.entry, "new entry in the victim's slot");

  // full stash: evicted
  for (unsigned i = 0; i < kStashDepth; ++i) table.poke_stash(i, busy);
  Key other = random_key(random);
  Candidates d = candidates(other);
  table.clear();
  for (unsigned i = 0; i < kStashDepth; ++i) table.poke_stash(i, busy);
  for (int i = 0; i < 4; ++i) table.poke(d.address[i], other_tag(d.hash.tag, 3), true);
  table.poke(d.address[(d.hash.tag + 1) & 3], other_tag(d.hash.tag, 1), true);
  victim = table.word(d.address[(d.hash.tag + 1) & 3]);
  outcome = table.insert(segment_for(other, 0, 10, 20), 15);
  expect(outcome.result == RES_EVICTED && outcome.evicted && outcome.evicted_entry == victim &&
             outcome.queued_moves.empty(),
         "stash full: the victim is evicted");
  expect_equal(table.counters.evictions, 1ull, "eviction counted");
}

void test_insert_ties() {
  Random random(13);
  bool seen[4] = {false, false, false, false};
  for (int attempt = 0; attempt < 200 && !(seen[0] && seen[1] && seen[2] && seen[3]); ++attempt) {
    Key key = random_key(random);
    Candidates c = candidates(key);
    unsigned start = c.hash.tag & 3u;
    if (seen[start]) continue;
    seen[start] = true;
    Segment segment = segment_for(key, 0, 5, 6);
    FlowTable table(kSeed, 7);
    table.set_epoch(2);

    // all equal
    for (int i = 0; i < 4; ++i) table.poke(c.address[i], other_tag(c.hash.tag, 0), true);
    OpOutcome outcome = table.insert(segment, 15);
    expect_equal(outcome.where, static_cast<int>(start), "equal ages: start at tag[1:0]");

    // slots 0 and 3 tie for stalest
    table.clear();
    unsigned ages[4] = {3, 1, 0, 3};
    for (int i = 0; i < 4; ++i) table.poke(c.address[i], other_tag(c.hash.tag, ages[i]), true);
    outcome = table.insert(segment, 15);
    int expected = start == 0 ? 0 : 3;
    expect_equal(outcome.where, expected, "tie of slots 0 and 3 from start " + std::to_string(start));
  }
  expect(seen[0] && seen[1] && seen[2] && seen[3], "keys found for every tag[1:0]");
}

void test_move_rules() {
  Random random(14);
  Key key = random_key(random);
  Candidates c = candidates(key);
  FlowTable table(kSeed, 7);
  table.set_epoch(0);

  OpOutcome outcome = table.move(2);
  expect(outcome.result == RES_NOOP && outcome.where == -1, "MOVE of an empty stash entry is a no-op");

  // moving entry from (0, b0): target (1, b0 ^ f(tag))
  Entry moving_entry;
  moving_entry.tag = c.hash.tag;
  moving_entry.age = 3;
  StashEntry moving;
  moving.valid = true;
  moving.origin_bank = 0;
  moving.origin_bucket = c.hash.b0;
  moving.data = pack(moving_entry);
  uint32_t target0 = sram_address(1, c.hash.b1, 0);
  uint32_t target1 = sram_address(1, c.hash.b1, 1);

  table.poke_stash(2, moving);
  outcome = table.move(2);
  expect(outcome.result == RES_MOVED && outcome.where == 2 && table.word(target0) == moving.data &&
             table.valid(target0) && !table.stash(2).valid,
         "free slot 0 of the other bucket");

  table.clear();
  table.poke(target0, other_tag(c.hash.tag, 0), true);
  table.poke_stash(2, moving);
  outcome = table.move(2);
  expect(outcome.result == RES_MOVED && outcome.where == 3 && table.word(target1) == moving.data,
         "slot 0 taken: slot 1");

  // displacement, victim by age
  table.clear();
  table.poke(target0, other_tag(c.hash.tag, 2), true);
  table.poke(target1, other_tag(c.hash.tag, 0), true);
  Word72 victim = table.word(target0);
  table.poke_stash(2, moving);
  outcome = table.move(2);
  expect(outcome.result == RES_MOVED && outcome.where == 2 && table.word(target0) == moving.data,
         "stalest target slot displaced");
  const StashEntry& after = table.stash(2);
  expect(after.valid && after.data == victim && after.origin_bank == 1 && after.origin_bucket == c.hash.b1 &&
             after.moves == 1,
         "victim in the same stash entry with origin and moves + 1");
  expect(outcome.queued_moves.size() == 1 && outcome.queued_moves[0] == 2, "MOVE(2) queued again");

  // ties go to slot tag[0] of the moving entry
  for (unsigned parity = 0; parity < 2; ++parity) {
    table.clear();
    StashEntry tie = moving;
    Entry tie_entry = moving_entry;
    tie_entry.tag = (c.hash.tag & ~1u) | parity;
    tie.data = pack(tie_entry);
    uint32_t bucket = c.hash.b0 ^ tag_fold(tie_entry.tag);
    table.poke(sram_address(1, bucket, 0), other_tag(c.hash.tag, 1), true);
    table.poke(sram_address(1, bucket, 1), other_tag(c.hash.tag, 1), true);
    table.poke_stash(0, tie);
    outcome = table.move(0);
    expect_equal(outcome.where, static_cast<int>(2 + parity), "age tie goes to slot tag[0]");

    // after one move the tie goes to the other slot
    table.clear();
    tie.moves = 1;
    table.poke(sram_address(1, bucket, 0), other_tag(c.hash.tag, 1), true);
    table.poke(sram_address(1, bucket, 1), other_tag(c.hash.tag, 1), true);
    table.poke_stash(0, tie);
    outcome = table.move(0);
    expect_equal(outcome.where, static_cast<int>(3 - parity), "age tie goes to slot tag[0] ^ moves[0]");
  }

  // out of moves: evict the stalest of three, the moving entry on a tie
  table.clear();
  StashEntry tired = moving;
  tired.moves = kMaxMoves;
  table.poke(target0, other_tag(c.hash.tag, 1), true);
  table.poke(target1, other_tag(c.hash.tag, 0), true);
  table.poke_stash(1, tired);
  Word72 slot0 = table.word(target0);
  Word72 slot1 = table.word(target1);
  outcome = table.move(1);
  expect(outcome.result == RES_EVICTED && outcome.where == 2 && outcome.evicted_entry == slot0 &&
             table.word(target0) == tired.data && !table.stash(1).valid,
         "stalest slot evicted and replaced");

  table.clear();
  table.poke(target0, other_tag(c.hash.tag, 1), true);
  table.poke(target1, other_tag(c.hash.tag, 3), true);
  slot0 = table.word(target0);
  slot1 = table.word(target1);
  table.set_epoch(3);
  Entry tired_entry = moving_entry;
  tired_entry.age = 1;
  tired.data = pack(tired_entry);
  table.poke_stash(1, tired);
  outcome = table.move(1);
  expect(outcome.result == RES_EVICTED && outcome.where == -1 && outcome.evicted_entry == tired.data &&
             table.word(target0) == slot0 && table.word(target1) == slot1 && !table.stash(1).valid,
         "moving entry ties with slot 0 and is evicted");
  expect(outcome.queued_moves.empty(), "nothing queued after an eviction");

  // a move queued before a flush does nothing, even once its stash entry is refilled
  Segment newcomer = segment_for(key, 0, 1000, 2000);
  table.clear();
  for (unsigned k = 0; k < 4; ++k) table.poke(c.address[k], other_tag(c.hash.tag, 0), true);
  outcome = table.insert(newcomer, 7);
  expect(outcome.result == RES_STASHED && outcome.queued_moves.size() == 1, "insert displaces into the stash");
  unsigned first = outcome.queued_moves[0];
  table.flush();
  for (unsigned k = 0; k < 4; ++k) table.poke(c.address[k], other_tag(c.hash.tag, 0), true);
  outcome = table.insert(newcomer, 7);
  expect(outcome.result == RES_STASHED && outcome.queued_moves.size() == 1 && outcome.queued_moves[0] == first,
         "refill of the same stash entry after the flush");
  outcome = table.move(first);
  expect(outcome.result == RES_NOOP && table.stash(first).valid, "stale move does nothing");
  outcome = table.move(first);
  expect(outcome.result != RES_NOOP, "the refill's own move acts");
}

void test_scrub_flush_learn() {
  Random random(15);
  Key key = random_key(random);
  Candidates c = candidates(key);
  Segment segment = segment_for(key, 0, 1000, 2000);
  FlowTable table(kSeed, 7);
  table.set_epoch(3);
  table.poke(c.address[0], passing(segment, c.hash.tag, 1), true);
  table.poke(c.address[1], passing(segment, c.hash.tag, 2), true);
  StashEntry old;
  old.valid = true;
  old.data = other_tag(c.hash.tag, 0);
  table.poke_stash(3, old);
  OpOutcome outcome = table.scrub(0, c.hash.b0);
  expect(outcome.result == RES_CLEARED && outcome.cleared == 1 && !table.valid(c.address[0]) &&
             table.valid(c.address[1]) && table.stash(3).valid,
         "scrub clears age distance 2 and more, never the stash");
  outcome = table.scrub(0, c.hash.b0);
  expect(outcome.result == RES_NOOP, "nothing left to scrub");

  StashEntry queued;
  queued.valid = true;
  queued.data = passing(segment, c.hash.tag, 3);
  table.poke_stash(0, queued);
  outcome = table.flush();
  expect(outcome.result == RES_CLEARED && table.occupancy() == 0 && table.stash_occupancy() == 0,
         "flush clears every valid bit and the stash");
  expect(table.move(0).result == RES_NOOP, "queued MOVE after a flush is a no-op");
  expect(table.lookup(segment).result == RES_MISS, "lookup after flush misses");

  outcome = table.learn_insert(segment);
  expect(outcome.result == RES_INSERTED && unpack(outcome.entry).cws == 14, "learned entry has cws 14");
  expect_equal(table.counters.learned, 1ull, "learned counted");
}

void test_replay() {
  Random random(16);
  Key key = random_key(random);
  Segment segment = segment_for(key, 1, 123456, 654321);
  FlowTable model(kSeed, 7);
  FlowTable dut(kSeed, 7);
  TraceRecord record;
  record.kind = OP_INSERT;
  record.key = key;
  record.dir = 1;
  record.seq = segment.seq;
  record.ack = segment.ack;
  record.len = segment.len;
  record.win = segment.win;
  record.flags = segment.flags;
  record.cws = 4;
  record.epoch = 1;
  dut.set_epoch(1);
  OpOutcome truth = dut.insert(segment, 4);
  record.result = truth.result;
  record.where = truth.where;
  record.entry = truth.entry;
  OpOutcome replayed = replay(model, record);
  expect(compare(record, replayed).empty(), "matching trace compares equal");
  record.kind = OP_LOOKUP;
  replayed = replay(model, record);
  record.result = replayed.result;
  record.where = replayed.where;
  record.entry = replayed.entry;
  record.entry.low ^= 1;
  expect(!compare(record, replayed).empty(), "one entry bit off is reported");
  record.kind = 9;
  expect(!compare(record, replay(model, record)).empty(), "unknown kind is reported");
}

// pending entries
TraceRecord record_of(int kind, const Segment& segment, int epoch, int pend) {
  TraceRecord record;
  record.kind = kind;
  record.port = segment.port;
  record.handle = segment.handle;
  record.key = segment.key;
  record.dir = static_cast<int>(segment.dir);
  record.seq = segment.seq;
  record.ack = segment.ack;
  record.len = segment.len;
  record.win = segment.win;
  record.flags = segment.flags;
  record.cws = 7;
  record.epoch = epoch;
  record.pend = pend;
  return record;
}

// a record that agrees with the outcome in everything but its pending entry
std::string replayed_error(FlowTable& table, TraceRecord record) {
  OpOutcome outcome = replay(table, record);
  record.result = outcome.result;
  record.where = outcome.where;
  record.entry = outcome.entry;
  return compare(record, outcome);
}

bool reports(const std::string& text, const std::string& what) { return text.find(what) != std::string::npos; }

Word72 aged(Word72 word, unsigned age) {
  word.set_field(49, 2, age);
  return word;
}

// A client's handshake ACK ends 200 bytes below a granule boundary and its next segment
// crosses it, so a server segment acknowledging that data fails the fresh entry and
// passes only once the first segment's update is in.
struct PendingFlow {
  Key key;
  Candidates c;
  Segment ack, data, answer;
};

PendingFlow pending_flow(Random& random, unsigned port, unsigned handle) {
  PendingFlow flow;
  flow.key = random_key(random);
  flow.c = candidates(flow.key);
  flow.ack = segment_for(flow.key, 0, 5 * kGranule - 300, 5000000);
  flow.ack.port = static_cast<uint8_t>(port);
  flow.ack.handle = static_cast<uint8_t>(handle);
  flow.data = segment_for(flow.key, 0, 5 * kGranule - 200, 5000000);
  flow.data.len = 1000;
  flow.answer = segment_for(flow.key, 1, 5000000, flow.data.end());
  return flow;
}

void test_pending_entries() {
  Random random(17);
  PendingFlow flow = pending_flow(random, 2, 9);
  FlowTable table(kSeed, 7);
  table.set_epoch(1);
  expect(table.add_pending(0, flow.ack, 7).empty(), "first pending entry created");
  Word72 fresh = pack(fresh_entry(flow.c.hash.tag, flow.ack, 7, 7, 1));
  expect(table.pending().size() == 1 && table.pending().at(0).data == fresh, "pending entry holds the fresh entry");
  expect(!window_pass(unpack(fresh), flow.answer, 7), "the answer fails the fresh entry");

  // a passing check updates the pending entry with the lookup's epoch and nothing else
  PendingCheck check = table.pending_check(0, flow.data, 2);
  Word72 first = pack(window_update(unpack(fresh), flow.data, 7, 2));
  expect(check.pass && check.aged && check.entry == first && check.error.empty(), "first check passes");
  expect(table.pending().at(0).data == first && unpack(first).age == 2, "entry updated with the lookup's epoch");
  expect(table.occupancy() == 0 && table.stash_occupancy() == 0, "no slot or stash entry written");
  expect(table.counters.lookups == 0 && table.counters.hits == 0, "no counter moved");
  expect(compare_check(check, true, first).empty(), "matching check compares equal");

  // a second check sees the first one's update
  check = table.pending_check(0, flow.answer, 3);
  Word72 second = pack(window_update(unpack(first), flow.answer, 7, 3));
  expect(check.pass && check.entry == second && table.pending().at(0).data == second,
         "second check passes on the updated entry");

  // a failing check leaves the entry as it was
  Segment forged = flow.answer;
  forged.ack += 0x40000000u;
  check = table.pending_check(0, forged, 0);
  expect(!check.pass && check.aged && check.entry == second && table.pending().at(0).data == second,
         "failing check changes nothing");
  expect(compare_check(check, false, second).empty(), "failing check compares equal");

  // the INSERT writes the updated data with its own epoch as age
  TraceRecord record = record_of(OP_INSERT, flow.ack, 1, 0);
  Word72 written = aged(second, 1);
  record.result = RES_INSERTED;
  record.where = 0;
  record.entry = written;
  OpOutcome outcome = replay(table, record);
  expect(compare(record, outcome).empty(), "insert of the updated entry: " + compare(record, outcome));
  expect(outcome.pend == 0 && table.word(flow.c.address[0]) == written && table.valid(flow.c.address[0]),
         "updated entry in slot 0");
  expect(written != pack(fresh_entry(flow.c.hash.tag, flow.ack, 7, 7, 1)), "not the entry built afresh");
  expect(table.pending().empty(), "pending entry left at its insert");
  expect_equal(table.counters.inserts, 1ull, "insert counted");

  // A second insert of the flow whose entry a check passed on skips its lookup, so the
  // flow is then held twice.
  table.add_pending(1, flow.ack, 7);
  check = table.pending_check(1, flow.data, 1);
  expect(check.pass, "check of a second entry of the flow passes");
  Word72 slot = table.word(flow.c.address[0]);
  outcome = table.insert(flow.ack, 7, 1);
  expect(outcome.result == RES_INSERTED && outcome.where == 1 && outcome.pending_error.empty() &&
             outcome.entry == aged(check.entry, 1) && table.word(flow.c.address[1]) == outcome.entry,
         "checked insert of a held flow writes its entry in the next free slot");
  expect(table.word(flow.c.address[0]) == slot && table.pending().empty() && table.occupancy() == 2 &&
             table.counters.inserts == 2 && table.counters.hits == 0,
         "first entry kept beside the second");

  // the age of an entry that no check has passed is not compared
  FlowTable young(kSeed, 7);
  young.set_epoch(2);
  young.add_pending(0, flow.ack, 7);
  check = young.pending_check(0, forged, 0);
  expect(!check.pass && !check.aged, "a failed first check leaves the age undefined");
  expect(compare_check(check, false, aged(fresh, 3)).empty(), "any age of an unchecked entry compares equal");

  // the server scale counts as it was at the creation
  FlowTable scale(kSeed, 3);
  scale.set_epoch(1);
  scale.add_pending(0, flow.ack, 7);
  scale.set_server_wscale(7);
  outcome = scale.insert(flow.ack, 7, 0);
  expect(outcome.entry == pack(fresh_entry(flow.c.hash.tag, flow.ack, 7, 3, 1)) &&
             outcome.entry != pack(fresh_entry(flow.c.hash.tag, flow.ack, 7, 7, 1)),
         "server scale of the creation");

  // a learning miss's entry has cws 14
  FlowTable learn(kSeed, 7);
  learn.set_epoch(2);
  expect(learn.add_pending(0, flow.ack, kLearnScale).empty(), "learning pending entry created");
  outcome = learn.learn_insert(flow.ack, 0);
  expect(outcome.result == RES_INSERTED && outcome.pend == 0 && outcome.pending_error.empty() &&
             outcome.entry == pack(fresh_entry(flow.c.hash.tag, flow.ack, 14, 7, 2)),
         "learned entry from the pending data");

  // a flush leaves pending entries alone, a table reset empties them
  learn.add_pending(1, flow.ack, 7);
  learn.flush();
  expect(learn.pending().size() == 1, "flush keeps pending entries");
  learn.clear();
  expect(learn.pending().empty() && learn.add_pending(0, flow.ack, 7).empty(), "serials start again after a clear");

  // without pending entries an insert is what it always was
  FlowTable plain(kSeed, 7), named(kSeed, 7);
  plain.set_epoch(1);
  named.set_epoch(1);
  OpOutcome before = plain.insert(flow.ack, 7);
  named.add_pending(0, flow.ack, 7);
  outcome = named.insert(flow.ack, 7, 0);
  expect(before.result == RES_INSERTED && before.pend == -1 && before.pending_error.empty() &&
             before.entry == pack(fresh_entry(flow.c.hash.tag, flow.ack, 7, 7, 1)) && before.entry == outcome.entry,
         "insert with no pending entry builds the fresh entry");
}

// An insert of a flow that is already held, with and without a pass on its pending entry
void test_checked_inserts() {
  Random random(19);
  PendingFlow flow = pending_flow(random, 5, 3);
  const Candidates& c = flow.c;
  Word72 held = pack(fresh_entry(c.hash.tag, flow.ack, 7, 7, 1));
  Word72 first = pack(window_update(unpack(held), flow.data, 7, 1));
  Word72 answered = pack(window_update(unpack(first), flow.answer, 7, 1));
  Segment forged = flow.answer;
  forged.ack += 0x40000000u;

  // passing checks on a held flow
  FlowTable table(kSeed, 7);
  table.set_epoch(1);
  table.poke(c.address[0], held, true);
  expect(table.add_pending(0, flow.ack, 7).empty(), "pending entry of a held flow created");
  PendingCheck check = table.pending_check(0, flow.data, 1);
  expect(check.pass && check.entry == first, "data segment passes the pending entry");
  check = table.pending_check(0, flow.answer, 1);
  expect(check.pass && check.entry == answered, "answer passes the updated pending entry");
  check = table.pending_check(0, forged, 1);
  expect(!check.pass && check.aged && check.entry == answered, "a later failing check leaves the pass in place");
  OpOutcome probe = table.probe(flow.ack);
  expect(probe.result == RES_HIT && probe.where == 0, "the insert's own lookup would hit slot 0");
  expect(table.probe(flow.answer).result == RES_MISS, "the answer fails the held entry");

  table.set_epoch(2);
  OpOutcome outcome = table.insert(flow.ack, 7, 0);
  expect(outcome.result == RES_INSERTED, "checked insert is no hit");
  expect(outcome.where == 1 && outcome.address == static_cast<int>(c.address[1]) && table.valid(c.address[1]),
         "checked insert takes the first free slot");
  expect(outcome.entry == aged(answered, 2) && table.word(c.address[1]) == aged(answered, 2),
         "checked insert writes both updates with its own epoch as age");
  expect(table.valid(c.address[0]) && table.word(c.address[0]) == held, "held entry unchanged");
  expect(table.occupancy() == 2 && unpack(table.word(c.address[1])).tag == c.hash.tag,
         "flow held twice");
  expect(outcome.pend == 0 && outcome.pending_error.empty() && table.pending().empty(),
         "pending entry leaves at the checked insert");
  probe = table.probe(flow.answer);
  expect(probe.result == RES_HIT && probe.where == 1, "the answer's update is in the table");
  expect(table.counters.inserts == 1 && table.counters.hits == 0, "checked insert counted as a new entry");
  expect(table.counters.lookups == 0 && table.counters.misses == 0 && table.counters.learned == 0,
         "checked insert moves no lookup counter");

  // all four slots taken, slot 2 the stalest
  FlowTable full(kSeed, 7);
  full.set_epoch(2);
  unsigned ages[4] = {1, 2, 3, 2};
  full.poke(c.address[0], held, true);
  for (int i = 1; i < 4; ++i) full.poke(c.address[i], other_tag(c.hash.tag, ages[i]), true);
  Word72 victim = full.word(c.address[2]);
  full.add_pending(0, flow.ack, 7);
  check = full.pending_check(0, flow.data, 2);
  expect(check.pass, "check passes in a full set of slots");
  outcome = full.insert(flow.ack, 7, 0);
  expect(outcome.result == RES_STASHED && outcome.where == 2 && full.word(c.address[2]) == aged(check.entry, 2),
         "checked insert displaces the stalest slot");
  const StashEntry& stashed = full.stash(0);
  expect(stashed.valid && stashed.data == victim && stashed.origin_bank == 1 && stashed.origin_bucket == c.hash.b1 &&
             stashed.moves == 0 && outcome.queued_moves == std::vector<unsigned>{0},
         "victim stashed and its move queued");
  expect(full.word(c.address[0]) == held, "held entry kept when another slot is the victim");
  expect(full.counters.inserts == 1 && full.counters.hits == 0 && full.counters.evictions == 0,
         "displacing checked insert counted as a new entry");

  // no pass: no check, then a failing one
  for (int failed = 0; failed < 2; ++failed) {
    std::string label = failed ? "after a failing check: " : "with no check: ";
    FlowTable plain(kSeed, 7);
    plain.set_epoch(1);
    plain.poke(c.address[0], first, true);
    plain.add_pending(0, flow.ack, 7);
    if (failed) {
      check = plain.pending_check(0, forged, 1);
      expect(!check.pass && !check.aged, label + "check fails");
    }
    Word72 pending = plain.pending().at(0).data;
    plain.set_epoch(2);
    outcome = plain.insert(flow.ack, 7, 0);
    Word72 updated = pack(window_update(unpack(first), flow.ack, 7, 2));
    expect(updated != aged(pending, 2), label + "held and pending data differ");
    expect(outcome.result == RES_HIT && outcome.where == 0, label + "insert is a hit on the held entry");
    expect(outcome.entry == updated && plain.word(c.address[0]) == updated, label + "held entry updated");
    expect(!plain.valid(c.address[1]) && plain.occupancy() == 1 && plain.stash_occupancy() == 0,
           label + "no second entry");
    expect(outcome.pend == 0 && outcome.pending_error.empty() && plain.pending().empty(),
           label + "pending data dropped");
    expect(plain.counters.hits == 1 && plain.counters.inserts == 0, label + "counted as a hit");
  }

  // learning inserts count the same way
  for (int passed = 0; passed < 2; ++passed) {
    std::string label = passed ? "learning, checked: " : "learning, unchecked: ";
    FlowTable learn(kSeed, 7);
    learn.set_epoch(1);
    learn.poke(c.address[0], held, true);
    learn.add_pending(0, flow.ack, kLearnScale);
    Word72 expected;
    if (passed) {
      check = learn.pending_check(0, flow.data, 1);
      expect(check.pass, label + "check passes");
      expected = aged(check.entry, 2);
    }
    learn.set_epoch(2);
    outcome = learn.learn_insert(flow.ack, 0);
    if (passed) {
      expect(outcome.result == RES_INSERTED && outcome.where == 1 && outcome.entry == expected,
             label + "entry written in the next free slot");
      expect(learn.counters.learned == 1 && learn.counters.inserts == 1 && learn.counters.hits == 0,
             label + "counted as learned and new");
    } else {
      expect(outcome.result == RES_HIT && outcome.where == 0 && learn.occupancy() == 1,
             label + "hit on the held entry");
      expect(learn.counters.learned == 0 && learn.counters.inserts == 0 && learn.counters.hits == 1,
             label + "counted as a hit");
    }
    expect(learn.pending().empty(), label + "pending entry left");
  }
}

void test_pending_errors() {
  Random random(18);
  PendingFlow flow = pending_flow(random, 1, 4);
  PendingFlow other = pending_flow(random, 3, 6);
  auto fresh_table = [&](FlowTable& table) {
    table.clear();
    table.set_epoch(1);
    table.add_pending(0, flow.ack, 7);
    table.add_pending(1, other.ack, 7);
  };
  FlowTable table(kSeed, 7);
  std::string error;

  // creation out of order
  fresh_table(table);
  error = table.add_pending(3, flow.ack, 7);
  expect(reports(error, "created where serial 2 was next"), "skipped serial reported: " + error);
  error = table.add_pending(3, flow.ack, 7);
  expect(reports(error, "one of that serial is held"), "serial created twice reported: " + error);
  fresh_table(table);
  error = table.add_pending(2, flow.ack, 7);
  expect(error.empty(), "next serial accepted: " + error);

  // checks: the right entry, one the model does not hold, another flow's entry
  fresh_table(table);
  PendingCheck check = table.pending_check(0, flow.data, 1);
  expect(check.error.empty() && check.pass && compare_check(check, true, check.entry).empty(),
         "check of the right entry");
  error = compare_check(table.pending_check(7, flow.data, 1), false, Word72());
  expect(reports(error, "pending check of entry 7, which the model does not hold"), "unknown serial: " + error);
  error = compare_check(table.pending_check(1, flow.data, 1), false, table.pending().at(1).data);
  expect(reports(error, "pending check of entry 1 with b0"), "another flow's entry: " + error);

  // a check traced with the wrong pass or entry
  fresh_table(table);
  check = table.pending_check(0, flow.data, 1);
  error = compare_check(check, false, check.entry);
  expect(reports(error, "pass 0 expected 1"), "pass flipped: " + error);
  Word72 off = check.entry;
  off.low ^= 1u << 11;
  error = compare_check(check, true, off);
  expect(reports(error, "pending entry"), "one entry bit off: " + error);
  error = compare_check(check, true, aged(check.entry, 2));
  expect(reports(error, "pending entry"), "wrong age after a pass: " + error);
  fresh_table(table);
  Segment forged = flow.answer;
  forged.ack += 0x40000000u;
  check = table.pending_check(0, forged, 1);
  off = check.entry;
  off.low ^= 1u;
  error = compare_check(check, false, off);
  expect(reports(error, "pending entry"), "one bit off an unchecked entry: " + error);

  // inserts: the right entry, one the model does not hold, another flow's, the wrong scale
  fresh_table(table);
  error = replayed_error(table, record_of(OP_INSERT, flow.ack, 1, 0));
  expect(error.empty(), "insert of its own entry compares equal: " + error);
  fresh_table(table);
  error = replayed_error(table, record_of(OP_INSERT, flow.ack, 1, 9));
  expect(reports(error, "pending entry 9 written, but the model holds no such entry"),
         "insert of unknown serial: " + error);
  fresh_table(table);
  error = replayed_error(table, record_of(OP_INSERT, flow.ack, 1, 1));
  expect(reports(error, "pending entry 1 written, but its b0 and tag are") &&
             reports(error, "created for port 3 handle 6"),
         "insert of another flow's entry: " + error);
  fresh_table(table);
  TraceRecord scaled = record_of(OP_INSERT, flow.ack, 1, 0);
  scaled.cws = 5;
  error = replayed_error(table, scaled);
  expect(reports(error, "its client scale is 7, the insert's 5"), "insert of another scale: " + error);
  fresh_table(table);
  error = replayed_error(table, record_of(OP_INSERT, flow.ack, 1, -1));
  expect(reports(error, "the insert names no pending entry, but 2 were created"), "insert naming none: " + error);
  fresh_table(table);
  error = replayed_error(table, record_of(OP_LEARN, flow.ack, 1, 0));
  expect(reports(error, "its client scale is 7, the insert's 14"), "learn of a cookie's entry: " + error);
  table.clear();
  table.add_pending(0, flow.ack, kLearnScale);
  error = replayed_error(table, record_of(OP_LEARN, flow.ack, 1, 0));
  expect(error.empty(), "learn of its own entry compares equal: " + error);

  // other kinds name none
  fresh_table(table);
  error = replayed_error(table, record_of(OP_LOOKUP, flow.data, 1, 0));
  expect(reports(error, "a LOOKUP names pending entry 0"), "LOOKUP naming an entry: " + error);
  error = replayed_error(table, record_of(OP_MOVE, flow.ack, 1, 1));
  expect(reports(error, "a MOVE names pending entry 1"), "MOVE naming an entry: " + error);
  expect(table.pending().size() == 2 && table.pending().at(0).data == pack(fresh_entry(flow.c.hash.tag, flow.ack, 7, 7, 1)),
         "LOOKUP and MOVE records left the pending entries alone");
  error = replayed_error(table, record_of(OP_LOOKUP, flow.data, 1, -1));
  expect(error.empty(), "LOOKUP naming none compares equal: " + error);
}

// frames
void test_frames() {
  const char* check = "123456789";
  expect_equal(crc32(reinterpret_cast<const uint8_t*>(check), 9), 0xcbf43926u, "CRC-32 check value");

  FrameSpec spec;
  spec.src_ip = 0xc0000201u;
  spec.dst_ip = 0x0a000001u;
  spec.src_port = 50000;
  spec.dst_port = 80;
  spec.seq = 0x11223344u;
  spec.ack = 0x55667788u;
  spec.window = 1234;
  spec.flags = kAck | kPsh;
  spec.payload = {1, 2, 3};
  std::vector<uint8_t> frame = build_frame(spec);
  FrameStatus status = frame_status(frame);
  Classification result = classify(frame);
  expect(frame.size() == 64 && status.good, "small TCP frame padded to 64 with a good FCS");
  expect(result.frame_class == CLASS_LOOKUP, "plain ACK is looked up");
  CanonicalKey canonical = canonical_key(Tuple{spec.src_ip, spec.dst_ip, spec.src_port, spec.dst_port});
  expect(result.segment.key == canonical.key && result.segment.dir == 1, "key and direction");
  expect(result.segment.seq == spec.seq && result.segment.ack == spec.ack && result.segment.len == 3 &&
             result.segment.win == 1234 && result.segment.flags == (kAck | kPsh),
         "request fields");

  spec.options.timestamps = true;
  spec.options.mss = 1460;
  spec.ip_options = {0x94, 0x04, 0, 0};
  result = classify(build_frame(spec));
  expect(result.frame_class == CLASS_LOOKUP && result.segment.len == 3, "IP and TCP options leave len right");
  spec.options = TcpOptions();
  spec.ip_options.clear();

  auto class_of = [&](const std::function<void(FrameSpec&)>& change) {
    FrameSpec copy = spec;
    change(copy);
    return classify(build_frame(copy)).frame_class;
  };
  expect(class_of([](FrameSpec& s) { s.flags = kSyn; }) == CLASS_SYN, "SYN passes");
  expect(class_of([](FrameSpec& s) { s.flags = kSyn | kAck; }) == CLASS_SYN, "SYN-ACK passes");
  expect(class_of([](FrameSpec& s) { s.flags = kRst; }) == CLASS_LOOKUP, "RST without ACK is looked up");
  expect(class_of([](FrameSpec& s) { s.vlan.push_back(VlanTag{0x8100, 5}); }) == CLASS_NON_IPV4, "VLAN tag");
  expect(class_of([](FrameSpec& s) {
           s.vlan.push_back(VlanTag{0x88a8, 5});
           s.vlan.push_back(VlanTag{0x8100, 6});
         }) == CLASS_NON_IPV4,
         "stacked VLAN tags");
  expect(class_of([](FrameSpec& s) { s.layer3 = L3_IPV6; }) == CLASS_NON_IPV4, "IPv6");
  expect(class_of([](FrameSpec& s) { s.layer3 = L3_ARP; }) == CLASS_NON_IPV4, "ARP");
  expect(class_of([](FrameSpec& s) { s.layer4 = L4_UDP; }) == CLASS_NON_TCP, "UDP");
  expect(class_of([](FrameSpec& s) { s.layer4 = L4_ICMP; }) == CLASS_NON_TCP, "ICMP");
  expect(class_of([](FrameSpec& s) { s.more_fragments = true; }) == CLASS_FRAGMENT, "first fragment");
  expect(class_of([](FrameSpec& s) { s.fragment_offset = 100; }) == CLASS_FRAGMENT, "later fragment");
  expect(class_of([](FrameSpec& s) {
           s.layer4 = L4_UDP;
           s.fragment_offset = 1;
         }) == CLASS_FRAGMENT,
         "UDP fragment is a fragment first");
  expect(class_of([](FrameSpec& s) { s.bad_ip_checksum = true; }) == CLASS_MALFORMED, "bad IP checksum");
  expect(class_of([](FrameSpec& s) { s.ip_version = 6; }) == CLASS_MALFORMED, "version 6 in IPv4 type");
  expect(class_of([](FrameSpec& s) { s.ihl = 4; }) == CLASS_MALFORMED, "IHL 4");
  expect(class_of([](FrameSpec& s) { s.total_length = 47; }) == CLASS_MALFORMED, "total length past the frame");
  expect(class_of([](FrameSpec& s) { s.total_length = 46; }) == CLASS_LOOKUP, "total length at the frame end");
  expect(class_of([](FrameSpec& s) { s.total_length = 39; }) == CLASS_MALFORMED, "TCP header past total length");
  expect(class_of([](FrameSpec& s) { s.data_offset = 4; }) == CLASS_MALFORMED, "data offset 4");
  expect(class_of([](FrameSpec& s) { s.data_offset = 15; }) == CLASS_MALFORMED, "data offset past the packet");
  expect(class_of([](FrameSpec& s) {
           s.truncate_to = 9;
           s.pad = false;
         }) == CLASS_MALFORMED,
         "frame shorter than the type field");

  FrameSpec bad = spec;
  bad.fcs_error = true;
  frame = build_frame(bad);
  expect(frame_status(frame).fcs_error && !frame_status(frame).good, "FCS error flagged");
  expect(classify(frame).frame_class == CLASS_LOOKUP, "FCS error still looked up");
  bad = spec;
  bad.pad = false;
  bad.payload.clear();
  frame = build_frame(bad);
  expect(frame.size() == 58 && frame_status(frame).runt && !frame_status(frame).good, "runt flagged");
  bad = spec;
  bad.payload.assign(1500, 0);
  frame = build_frame(bad);
  expect(frame_status(frame).oversize, "1558-byte frame is oversize");

  expect(policy_pass(CLASS_NON_IPV4, kPolicyReset) && policy_pass(CLASS_NON_TCP, kPolicyReset) &&
             !policy_pass(CLASS_FRAGMENT, kPolicyReset) && !policy_pass(CLASS_MALFORMED, kPolicyReset) &&
             policy_pass(CLASS_SYN, 0),
         "reset policies");
}

// legitimate generated traffic never fails the window check
void run_property(const GeneratorConfig& config, size_t frames, const std::string& label) {
  CookieKeys keys;
  keys.shadow_secret = {0x1111, 0x2222, 0x3333, 0x4444, 0x5555, 0x6666, 0x7777, 0x8888};
  keys.shadow_slot = 0x00a5;
  keys.commit();
  TrafficGenerator generator(config, keys);
  ReferenceFilter filter(kSeed, config.server_wscale);
  filter.cookies = keys;
  size_t legit = 0;
  size_t dropped = 0;
  size_t wraps = 0;
  size_t below_wrap = 0;
  size_t missed = 0;
  size_t lookups = 0;
  std::map<int, size_t> kinds;
  for (size_t i = 0; i < frames; ++i) {
    GenFrame frame = generator.next();
    FrameVerdict verdict = filter.process_frame(frame.bytes, frame.port);
    if (verdict.looked_up) {
      ++lookups;
      Classification parsed = classify(frame.bytes);
      if (parsed.segment.seq >= 0xffd00000u) ++below_wrap;
      if (parsed.segment.seq < 0x00300000u) ++wraps;
    }
    if (!frame.legit) continue;
    ++legit;
    ++kinds[frame.kind];

    // only the handshake ACK may pass through the cookie; every later segment must hit
    if (verdict.looked_up && frame.kind != SEG_HANDSHAKE_ACK && verdict.segment.lookup.result != RES_HIT) {
      ++missed;
      if (missed <= 3)
        std::printf("  %s: legitimate %s of flow %lld missed the table (frame %llu)\n", label.c_str(),
                    segment_kind_name(frame.kind), static_cast<long long>(frame.flow),
                    static_cast<unsigned long long>(frame.index));
    }
    if (!verdict.pass) {
      ++dropped;
      if (dropped <= 3)
        std::printf("  %s: legitimate %s of flow %lld dropped (frame %llu)\n", label.c_str(),
                    segment_kind_name(frame.kind), static_cast<long long>(frame.flow),
                    static_cast<unsigned long long>(frame.index));
    }
  }
  expect_equal(dropped, static_cast<size_t>(0), label + ": legitimate frames dropped");
  expect_equal(missed, static_cast<size_t>(0), label + ": legitimate segments that failed the window check");
  expect(legit > frames / 2, label + ": too few legitimate frames");
  for (int kind : {SEG_HANDSHAKE_ACK, SEG_DATA, SEG_PURE_ACK, SEG_RETRANSMIT, SEG_KEEPALIVE,
                   SEG_WINDOW_PROBE, SEG_FIN})
    expect(kinds[kind] > 0, label + ": no " + segment_kind_name(kind) + " generated");
  if (config.near_wrap > 0.5) expect(wraps > 0 && below_wrap > 0, label + ": no flow crossed 2^32");
  std::printf("     %s: %zu frames, %zu legitimate, %zu lookups, %zu/%zu within 3 MB below/above 2^32, %zu flows\n",
              label.c_str(), frames, legit, lookups, below_wrap, wraps, generator.flows().size());
}

void test_property() {
  GeneratorConfig config;
  config.seed = 101;
  config.mix.forged_live = 0;
  config.max_flow_bytes = 6000000;
  config.concurrent_flows = 24;
  run_property(config, 150000, "long flows, scale 7");

  config.seed = 102;
  config.server_wscale = 14;
  config.near_wrap = 1.0;
  config.max_flow_bytes = 400000;
  run_property(config, 100000, "scale 14, ISNs below 2^32");

  config.seed = 103;
  config.server_wscale = 15;
  config.near_wrap = 0.5;
  run_property(config, 60000, "scaling off");

  config.seed = 104;
  config.server_wscale = 0;
  config.minimum_size = true;
  config.max_flow_bytes = 3000;
  config.zero_window = 0.05;
  run_property(config, 100000, "64-byte frames, scale 0");
}

// DR-3: two live flows with one tag and one bucket
void test_tag_collision() {
  Tuple first;
  Tuple second;
  bool found = find_tag_collision(kSeed, 5, &first, &second);
  expect(found, "collision found");
  if (!found) return;
  HashResult a = hash_key(canonical_key(first).key, kSeed);
  HashResult b = hash_key(canonical_key(second).key, kSeed);
  expect(a.tag == b.tag && a.b0 == b.b0 && a.b1 == b.b1, "same tag and buckets");

  CookieKeys keys;
  keys.shadow_secret = {5, 6, 7, 8, 9, 10, 11, 12};
  keys.commit();
  GeneratorConfig config;
  config.seed = 55;
  config.concurrent_flows = 0;
  config.max_flow_bytes = 4000000;
  config.mix = TrafficMix();
  config.mix.forged_random = 0;
  config.mix.forged_live = 0;
  config.mix.syn = 0;
  config.mix.non_tcp = 0;
  config.mix.non_ipv4 = 0;
  config.mix.fragment = 0;
  config.mix.malformed = 0;
  config.mix.fcs_error = 0;
  config.reset = 0;
  TrafficGenerator generator(config, keys);
  int64_t flow_a = generator.open_flow(first, 0);
  int64_t flow_b = generator.open_flow(second, 1);
  ReferenceFilter filter(kSeed, 7);
  filter.cookies = keys;
  size_t dropped = 0;
  size_t frames = 0;
  size_t shared = 0;
  while (frames < 400000 && !(generator.flows()[flow_a].done && generator.flows()[flow_b].done)) {
    GenFrame frame = generator.next();
    ++frames;
    FrameVerdict verdict = filter.process_frame(frame.bytes, frame.port);
    if (frame.legit && !verdict.pass) ++dropped;
    if (frame.legit && verdict.looked_up && frame.kind != SEG_HANDSHAKE_ACK &&
        verdict.segment.lookup.result != RES_HIT)
      ++dropped;
    if (verdict.looked_up && verdict.segment.lookup.tag_hits_failed > 0) ++shared;
  }
  expect(generator.flows()[flow_a].done && generator.flows()[flow_b].done, "both flows ran to the end");
  expect_equal(dropped, static_cast<size_t>(0), "legitimate segments lost in the collision");
  expect_equal(filter.table.counters.inserts, 2ull, "both flows inserted");
  expect(filter.table.counters.tag_window_fails > 0, "the second handshake met the first flow's tag");
  expect(shared > 100, "segments checked against the other flow's entry first");
  std::printf("     collision: %zu frames, %zu lookups met the other flow's entry\n", frames, shared);
}

}  // namespace

int main(int argc, char** argv) {
  const char* vectors = argc > 1 ? argv[1] : nullptr;
  runner.run("hash by hand", test_hand_hash);
  runner.run("cookie MAC by hand", test_hand_cookie);
  runner.run("window arithmetic by hand", test_hand_arithmetic);
  runner.run("window rules by hand", test_hand_window);
  runner.run("entry layout", test_pack);
  runner.run("python vectors", [&] { test_vectors(vectors); });
  runner.run("cookie keys", test_cookie_keys);
  runner.run("lookup order", test_lookup_order);
  runner.run("insert rules", test_insert_rules);
  runner.run("insert ties", test_insert_ties);
  runner.run("move rules", test_move_rules);
  runner.run("scrub, flush, learn", test_scrub_flush_learn);
  runner.run("trace replay", test_replay);
  runner.run("pending entries", test_pending_entries);
  runner.run("checked inserts of a held flow", test_checked_inserts);
  runner.run("pending entry errors", test_pending_errors);
  runner.run("frames", test_frames);
  runner.run("legitimate traffic passes", test_property);
  runner.run("forced tag collision", test_tag_collision);
  std::printf("%u passed, %u failed\n", runner.passed, runner.failed);
  return runner.failed == 0 ? 0 : 1;
}
