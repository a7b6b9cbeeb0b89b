// Hashing, entry format, window rules, SYN cookie and the table operations
#include "ackf_model.h"

#include <algorithm>
#include <cstdio>
#include <sstream>

namespace ackf {

namespace {

uint32_t rotl(uint32_t value, unsigned amount) {
  return (value << amount) | (value >> (32 - amount));
}

uint32_t product(uint16_t a, uint16_t b) {
  return static_cast<uint32_t>(a) * static_cast<uint32_t>(b);
}

unsigned age_distance(unsigned epoch, unsigned age) { return (epoch - age) & 3u; }

uint32_t word_tag(const Word72& word) { return word.field(51, kTagBits); }
unsigned word_age(const Word72& word) { return word.field(49, 2); }

Word72 with_age(Word72 word, unsigned age) {
  word.set_field(49, 2, age & 3u);
  return word;
}

}  // namespace

// 72-bit word
uint32_t Word72::field(unsigned lsb, unsigned width) const {
  uint64_t value;
  if (lsb >= 64) {
    value = static_cast<uint64_t>(high) >> (lsb - 64);
  } else {
    value = low >> lsb;
    if (lsb > 0 && lsb + width > 64) value |= static_cast<uint64_t>(high) << (64 - lsb);
  }
  return static_cast<uint32_t>(value & ((1ull << width) - 1));
}

void Word72::set_field(unsigned lsb, unsigned width, uint32_t value) {
  for (unsigned bit = 0; bit < width; ++bit) {
    unsigned position = lsb + bit;
    bool one = (value >> bit) & 1u;
    if (position < 64) {
      uint64_t mask = 1ull << position;
      low = one ? (low | mask) : (low & ~mask);
    } else {
      uint8_t mask = static_cast<uint8_t>(1u << (position - 64));
      high = one ? static_cast<uint8_t>(high | mask) : static_cast<uint8_t>(high & ~mask);
    }
  }
}

void Word72::to_words(uint32_t words[3]) const {
  words[0] = static_cast<uint32_t>(low);
  words[1] = static_cast<uint32_t>(low >> 32);
  words[2] = high;
}

Word72 Word72::from_words(const uint32_t words[3]) {
  Word72 word;
  word.low = (static_cast<uint64_t>(words[1]) << 32) | words[0];
  word.high = static_cast<uint8_t>(words[2] & 0xff);
  return word;
}

std::string Word72::hex() const {
  char text[24];
  std::snprintf(text, sizeof text, "%02x%016llx", high, static_cast<unsigned long long>(low));
  return text;
}

// keys
uint16_t Key::hash_word(unsigned j) const {
  switch (j) {
    case 0: return port1;
    case 1: return port0;
    case 2: return static_cast<uint16_t>(ip1);
    case 3: return static_cast<uint16_t>(ip1 >> 16);
    case 4: return static_cast<uint16_t>(ip0);
    case 5: return static_cast<uint16_t>(ip0 >> 16);
    default: return 0;
  }
}

void Key::to_words(uint32_t words[3]) const {
  words[0] = (static_cast<uint32_t>(port0) << 16) | port1;
  words[1] = ip1;
  words[2] = ip0;
}

Key Key::from_words(const uint32_t words[3]) {
  Key key;
  key.port0 = static_cast<uint16_t>(words[0] >> 16);
  key.port1 = static_cast<uint16_t>(words[0]);
  key.ip1 = words[1];
  key.ip0 = words[2];
  return key;
}

std::string Key::text() const {
  char text[80];
  std::snprintf(text, sizeof text, "%u.%u.%u.%u:%u-%u.%u.%u.%u:%u", ip0 >> 24, (ip0 >> 16) & 255,
                (ip0 >> 8) & 255, ip0 & 255, port0, ip1 >> 24, (ip1 >> 16) & 255, (ip1 >> 8) & 255,
                ip1 & 255, port1);
  return text;
}

CanonicalKey canonical_key(const Tuple& tuple) {
  uint64_t source = (static_cast<uint64_t>(tuple.src_ip) << 16) | tuple.src_port;
  uint64_t destination = (static_cast<uint64_t>(tuple.dst_ip) << 16) | tuple.dst_port;
  CanonicalKey result;
  if (source <= destination) {
    result.key = Key{tuple.src_ip, tuple.dst_ip, tuple.src_port, tuple.dst_port};
    result.dir = 0;
  } else {
    result.key = Key{tuple.dst_ip, tuple.src_ip, tuple.dst_port, tuple.src_port};
    result.dir = 1;
  }
  return result;
}

Tuple sender_tuple(const Key& key, unsigned dir) {
  if (dir == 0) return Tuple{key.ip0, key.ip1, key.port0, key.port1};
  return Tuple{key.ip1, key.ip0, key.port1, key.port0};
}

// hash
uint32_t tag_fold(uint32_t tag) {
  return (tag & 0x1ffffu) ^ (((tag >> 17) & 0xfu) << 13);
}

HashResult hash_key(const Key& key, const HashSeed& seed) {
  uint16_t words[8];
  for (unsigned j = 0; j < 6; ++j) words[j] = key.hash_word(j);
  words[6] = 0;
  words[7] = 0;

  uint16_t seeds[16];
  for (unsigned j = 0; j < 8; ++j) {
    seeds[2 * j] = static_cast<uint16_t>(seed[j]);
    seeds[2 * j + 1] = static_cast<uint16_t>(seed[j] >> 16);
  }

  uint32_t x = 0;
  uint32_t y = 0;
  for (unsigned i = 0; i < 4; ++i) {
    x += product(words[2 * i] ^ seeds[2 * i], words[2 * i + 1] ^ seeds[2 * i + 1]);
    y += product(words[2 * i] ^ seeds[8 + 2 * i], words[2 * i + 1] ^ seeds[9 + 2 * i]);
  }

  HashResult result;
  result.b0 = ((x >> 15) ^ x) & 0x1ffffu;
  result.tag = ((y >> 11) ^ y) & 0x1fffffu;
  result.b1 = result.b0 ^ tag_fold(result.tag);
  return result;
}

uint32_t sram_address(unsigned bank, uint32_t bucket, unsigned slot) {
  return ((bank & 1u) << 18) | ((bucket & 0x1ffffu) << 1) | (slot & 1u);
}

// entry
bool Entry::operator==(const Entry& other) const {
  return tag == other.tag && age == other.age && client_side == other.client_side &&
         cws == other.cws && hi[0] == other.hi[0] && hi[1] == other.hi[1] &&
         edge[0] == other.edge[0] && edge[1] == other.edge[1];
}

Word72 pack(const Entry& entry) {
  Word72 word;
  word.set_field(0, 11, entry.edge[1]);
  word.set_field(11, 11, entry.hi[1]);
  word.set_field(22, 11, entry.edge[0]);
  word.set_field(33, 11, entry.hi[0]);
  word.set_field(44, 4, entry.cws);
  word.set_field(48, 1, entry.client_side);
  word.set_field(49, 2, entry.age);
  word.set_field(51, 21, entry.tag);
  return word;
}

Entry unpack(const Word72& word) {
  Entry entry;
  entry.edge[1] = word.field(0, 11);
  entry.hi[1] = word.field(11, 11);
  entry.edge[0] = word.field(22, 11);
  entry.hi[0] = word.field(33, 11);
  entry.cws = word.field(44, 4);
  entry.client_side = word.field(48, 1);
  entry.age = word.field(49, 2);
  entry.tag = word.field(51, 21);
  return entry;
}

// window arithmetic
uint32_t up(uint32_t value) { return (value + kGranule - 1u) >> kGranuleShift; }
uint32_t val(uint32_t field) { return (field & 0x7ffu) << kGranuleShift; }

uint32_t maxf(uint32_t a, uint32_t b) {
  uint32_t difference = (b - a) & 0x7ffu;
  return (difference >= 1 && difference <= 1023) ? (b & 0x7ffu) : (a & 0x7ffu);
}

int32_t seq_diff(uint32_t a, uint32_t b) { return static_cast<int32_t>(a - b); }
uint32_t max_window(unsigned scale) { return 65535u << scale; }

Scales entry_scales(unsigned client_side, unsigned cws, unsigned server_wscale) {
  Scales scales;
  if (cws == kWscaleOff || server_wscale == kWscaleOff) return scales;
  unsigned client = client_side & 1u;
  scales.side[client] = cws < 14 ? cws : 14;
  scales.side[1 - client] = server_wscale < 14 ? server_wscale : 14;
  return scales;
}

uint32_t Segment::end() const {
  return seq + len + ((flags & kFin) ? 1u : 0u);
}

WindowChecks window_checks(const Entry& entry, const Segment& segment, unsigned server_wscale) {
  unsigned x = segment.dir & 1u;
  unsigned y = 1 - x;
  Scales scales = entry_scales(entry.client_side, entry.cws, server_wscale);
  WindowChecks checks;
  checks.c1 = seq_diff(segment.seq, val(entry.edge[y])) <= 0;
  checks.c2 = seq_diff(segment.end(), val(entry.hi[x]) - 2 * kGranule - max_window(scales.side[y])) >= 0;
  if (segment.flags & kAck) {
    checks.c3 = seq_diff(segment.ack, val(entry.hi[y])) <= 0;
    checks.c4 = seq_diff(segment.ack, val(entry.hi[y]) - 2 * kGranule - max_window(scales.side[x])) >= 0;
  } else {
    checks.c3 = true;
    checks.c4 = true;
  }
  return checks;
}

bool window_pass(const Entry& entry, const Segment& segment, unsigned server_wscale) {
  return window_checks(entry, segment, server_wscale).pass();
}

Entry window_update(const Entry& entry, const Segment& segment, unsigned server_wscale,
                    unsigned epoch) {
  unsigned x = segment.dir & 1u;
  Scales scales = entry_scales(entry.client_side, entry.cws, server_wscale);
  Entry updated = entry;
  updated.hi[x] = maxf(entry.hi[x], up(segment.end()));
  if (segment.flags & kAck) {
    uint32_t right = segment.ack + (static_cast<uint32_t>(segment.win) << scales.side[x]);
    updated.edge[x] = maxf(entry.edge[x], up(right));
  }
  updated.age = epoch & 3u;
  return updated;
}

Entry fresh_entry(uint32_t tag, const Segment& segment, unsigned cws, unsigned server_wscale,
                  unsigned epoch) {
  unsigned x = segment.dir & 1u;
  unsigned y = 1 - x;
  Entry entry;
  entry.tag = tag & 0x1fffffu;
  entry.age = epoch & 3u;
  entry.client_side = x;
  entry.cws = cws & 15u;
  Scales scales = entry_scales(x, entry.cws, server_wscale);
  entry.hi[x] = up(segment.end());
  entry.edge[x] = up(segment.ack + (static_cast<uint32_t>(segment.win) << scales.side[x]));
  entry.hi[y] = up(segment.ack);
  entry.edge[y] = up(segment.seq + max_window(scales.side[y]));
  return entry;
}

// cookie
unsigned mss_index(unsigned mss) {
  if (mss >= 1460) return 3;
  if (mss >= 1440) return 2;
  if (mss >= 1220) return 1;
  return 0;
}

unsigned mss_of_index(unsigned index) {
  static const unsigned table[4] = {536, 1220, 1440, 1460};
  return table[index & 3u];
}

uint32_t cookie_mac(const Tuple& client, uint16_t slot, unsigned mss_index, unsigned cws,
                    const Secret& secret) {
  uint16_t m[8];
  m[0] = client.src_port;
  m[1] = client.dst_port;
  m[2] = static_cast<uint16_t>(client.src_ip);
  m[3] = static_cast<uint16_t>(client.src_ip >> 16);
  m[4] = static_cast<uint16_t>(client.dst_ip);
  m[5] = static_cast<uint16_t>(client.dst_ip >> 16);
  m[6] = slot;
  m[7] = static_cast<uint16_t>(((mss_index & 3u) << 4) | (cws & 15u));

  uint16_t c[16];
  for (unsigned j = 0; j < 8; ++j) {
    c[2 * j] = static_cast<uint16_t>(secret[j]);
    c[2 * j + 1] = static_cast<uint16_t>(secret[j] >> 16);
  }

  // first layer
  uint32_t a = 0;
  uint32_t b = 0;
  for (unsigned i = 0; i < 4; ++i) {
    a += product(m[2 * i] ^ c[2 * i], m[2 * i + 1] ^ c[2 * i + 1]);
    b += product(m[2 * i] ^ c[8 + 2 * i], m[2 * i + 1] ^ c[9 + 2 * i]);
  }
  uint16_t u0 = static_cast<uint16_t>(a);
  uint16_t u1 = static_cast<uint16_t>(a >> 16);
  uint16_t u2 = static_cast<uint16_t>(b);
  uint16_t u3 = static_cast<uint16_t>(b >> 16);

  // second layer
  uint32_t e = product(u0 ^ c[15], u1 ^ c[14]) + product(u2 ^ c[13], u3 ^ c[12]);
  uint32_t f = product(u0 ^ c[11], u2 ^ c[10]) + product(u1 ^ c[9], u3 ^ c[8]);
  uint32_t g = product(u0 ^ c[7], u3 ^ c[6]) + product(u1 ^ c[5], u2 ^ c[4]);
  uint32_t h = product(u1 ^ c[3], u0 ^ c[2]) + product(u3 ^ c[1], u2 ^ c[0]);
  return (e ^ rotl(f, 8) ^ rotl(g, 16) ^ rotl(h, 24)) >> 8;
}

uint32_t cookie_make(const Tuple& client, uint16_t slot, unsigned mss_index, unsigned cws,
                     const Secret& secret) {
  return (static_cast<uint32_t>(slot & 3u) << 30) | ((mss_index & 3u) << 28) | ((cws & 15u) << 24) |
         cookie_mac(client, slot, mss_index, cws, secret);
}

void CookieKeys::commit() {
  previous = current;
  slot_previous = slot_current;
  previous_valid = committed;
  committed = true;
  current = shadow_secret;
  slot_current = shadow_slot;
}

void CookieKeys::reset() { *this = CookieKeys(); }

uint32_t CookieKeys::issue(const Tuple& client, unsigned mss_index, unsigned cws) const {
  return cookie_make(client, slot_current, mss_index, cws, current);
}

CookieResult CookieKeys::verify(const Tuple& sender, uint32_t ack) const {
  uint32_t cookie = ack - 1u;
  unsigned slot_bits = cookie >> 30;
  CookieResult result;
  result.cws = (cookie >> 24) & 15u;
  const Secret* secret = nullptr;
  uint16_t slot = 0;
  if (committed && slot_bits == (slot_current & 3u)) {
    secret = &current;
    slot = slot_current;
  } else if (previous_valid && slot_bits == (slot_previous & 3u)) {
    secret = &previous;
    slot = slot_previous;
    result.previous = true;
  } else {
    return result;
  }
  unsigned mss = (cookie >> 28) & 3u;
  result.valid = (cookie & 0xffffffu) == cookie_mac(sender, slot, mss, result.cws, *secret);
  return result;
}

// names
const char* op_kind_name(int kind) {
  static const char* names[] = {"LOOKUP", "INSERT", "MOVE", "SCRUB", "FLUSH", "LEARN_INSERT"};
  return (kind >= 0 && kind < 6) ? names[kind] : "?";
}

const char* op_result_name(int result) {
  static const char* names[] = {"MISS",  "HIT-PASS", "INSERTED", "MOVED",
                                "EVICTED", "NOOP",   "STASHED",  "CLEARED"};
  return (result >= 0 && result < 8) ? names[result] : "?";
}

// table
FlowTable::FlowTable(const HashSeed& seed, unsigned server_wscale)
    : seed_(seed), server_wscale_(server_wscale & 15u), valid_(kSlots, 0), words_(kSlots) {}

void FlowTable::clear() {
  std::fill(valid_.begin(), valid_.end(), 0);
  std::fill(words_.begin(), words_.end(), Word72());
  stash_ = {};
  pending_moves_ = {};
  stale_moves_ = {};
  counters = EngineCounters();
  pending_.clear();
  next_pending_ = 0;
}

bool FlowTable::valid(uint32_t address) const { return valid_[address & (kSlots - 1)] != 0; }
const Word72& FlowTable::word(uint32_t address) const { return words_[address & (kSlots - 1)]; }
const StashEntry& FlowTable::stash(unsigned index) const { return stash_[index % kStashDepth]; }

void FlowTable::poke(uint32_t address, const Word72& word, bool valid) {
  words_[address & (kSlots - 1)] = word;
  valid_[address & (kSlots - 1)] = valid ? 1 : 0;
}

void FlowTable::poke_stash(unsigned index, const StashEntry& entry) {
  stash_[index % kStashDepth] = entry;
}

size_t FlowTable::occupancy() const {
  size_t count = 0;
  for (uint8_t bit : valid_) count += bit;
  return count;
}

size_t FlowTable::stash_occupancy() const {
  size_t count = 0;
  for (const StashEntry& entry : stash_) count += entry.valid ? 1 : 0;
  return count;
}

OpOutcome FlowTable::probe(const Segment& segment) const {
  return const_cast<FlowTable*>(this)->lookup_core(segment, false);
}

OpOutcome FlowTable::lookup_core(const Segment& segment, bool update) {
  OpOutcome outcome;
  outcome.result = RES_MISS;
  HashResult hash = hash_key(segment.key, seed_);
  uint32_t addresses[4] = {sram_address(0, hash.b0, 0), sram_address(0, hash.b0, 1),
                           sram_address(1, hash.b1, 0), sram_address(1, hash.b1, 1)};
  int winner = -1;
  Entry winner_entry;

  // slots in priority order
  for (unsigned i = 0; i < 4; ++i) {
    if (!valid_[addresses[i]] || word_tag(words_[addresses[i]]) != hash.tag) continue;
    Entry entry = unpack(words_[addresses[i]]);
    if (winner < 0 && window_pass(entry, segment, server_wscale_)) {
      winner = static_cast<int>(i);
      winner_entry = entry;
    } else if (winner < 0) {
      ++outcome.tag_hits_failed;
    }
  }

  // stash entries whose origin is one of the key's buckets
  for (unsigned i = 0; i < kStashDepth && winner < 0; ++i) {
    const StashEntry& stashed = stash_[i];
    if (!stashed.valid || word_tag(stashed.data) != hash.tag) continue;
    bool origin = (stashed.origin_bank == 0 && stashed.origin_bucket == hash.b0) ||
                  (stashed.origin_bank == 1 && stashed.origin_bucket == hash.b1);
    if (!origin) continue;
    Entry entry = unpack(stashed.data);
    if (window_pass(entry, segment, server_wscale_)) {
      winner = static_cast<int>(4 + i);
      winner_entry = entry;
    } else {
      ++outcome.tag_hits_failed;
    }
  }

  if (winner < 0) return outcome;

  Word72 updated = pack(window_update(winner_entry, segment, server_wscale_, epoch_));
  outcome.result = RES_HIT;
  outcome.where = winner;
  outcome.entry = updated;
  if (winner < 4) {
    outcome.address = static_cast<int>(addresses[winner]);
    if (update) words_[addresses[winner]] = updated;
  } else if (update) {
    stash_[winner - 4].data = updated;
  }
  return outcome;
}

OpOutcome FlowTable::lookup(const Segment& segment) {
  OpOutcome outcome = lookup_core(segment, true);
  ++counters.lookups;
  if (outcome.result == RES_HIT) {
    ++counters.hits;
  } else {
    ++counters.misses;
    if (outcome.tag_hits_failed > 0) ++counters.tag_window_fails;
  }
  return outcome;
}

// pending entries
std::string FlowTable::add_pending(int serial, const Segment& segment, unsigned cws) {
  std::ostringstream error;
  if (serial != next_pending_)
    error << "pending entry " << serial << " created where serial " << next_pending_ << " was next; ";
  if (serial < 0) return error.str();
  if (pending_.count(serial)) {
    error << "pending entry " << serial << " created while one of that serial is held; ";
    return error.str();
  }
  HashResult hash = hash_key(segment.key, seed_);
  PendingEntry& entry = pending_[serial];
  entry.serial = serial;
  entry.bucket0 = hash.b0;
  entry.tag = hash.tag;
  entry.port = segment.port;
  entry.handle = segment.handle;
  entry.data = pack(fresh_entry(hash.tag, segment, cws, server_wscale_, epoch_));
  next_pending_ = serial + 1;
  return error.str();
}

PendingCheck FlowTable::pending_check(int serial, const Segment& segment, unsigned epoch) {
  PendingCheck check;
  std::ostringstream error;
  auto named = pending_.find(serial);
  if (named == pending_.end()) {
    error << "pending check of entry " << serial << ", which the model does not hold; ";
    check.error = error.str();
    return check;
  }
  PendingEntry& held = named->second;
  HashResult hash = hash_key(segment.key, seed_);
  if (held.bucket0 != hash.b0 || held.tag != hash.tag) {
    error << "pending check of entry " << serial << " with b0 " << held.bucket0 << " and tag " << held.tag
          << " for a lookup of b0 " << hash.b0 << " and tag " << hash.tag << "; ";
    check.error = error.str();
  }
  Entry entry = unpack(held.data);
  if (window_pass(entry, segment, server_wscale_)) {
    held.data = pack(window_update(entry, segment, server_wscale_, epoch));
    held.aged = true;
    check.pass = true;
  }
  check.aged = held.aged;
  check.entry = held.data;
  return check;
}

// An insert naming its pending entry writes that entry's data, with every update of its
// pending checks, and its own epoch as age. The entry leaves here in every case. Its data
// is dropped when the insert finds its key and becomes an update, except that an entry a
// pending check passed on skips that lookup and is always written.
OpOutcome FlowTable::insert_core(const Segment& segment, unsigned cws, int pend) {
  HashResult hash = hash_key(segment.key, seed_);
  Word72 fresh = pack(fresh_entry(hash.tag, segment, cws, server_wscale_, epoch_));
  std::ostringstream error;
  bool own = false;
  bool checked = false;
  if (pend != -1) {
    auto named = pending_.find(pend);
    if (named == pending_.end()) {
      error << "pending entry " << pend << " written, but the model holds no such entry; ";
    } else {
      const PendingEntry& entry = named->second;
      if (entry.bucket0 != hash.b0 || entry.tag != hash.tag)
        error << "pending entry " << pend << " written, but its b0 and tag are " << entry.bucket0 << " and "
              << entry.tag << ", the insert's " << hash.b0 << " and " << hash.tag << "; ";
      if (entry.port != segment.port || entry.handle != segment.handle)
        error << "pending entry " << pend << " written, but it was created for port " << entry.port << " handle "
              << entry.handle << "; ";
      if (entry.data.field(44, 4) != (cws & 15u))
        error << "pending entry " << pend << " written, but its client scale is " << entry.data.field(44, 4)
              << ", the insert's " << (cws & 15u) << "; ";
      fresh = with_age(entry.data, epoch_);
      own = true;
      checked = entry.aged;
      pending_.erase(named);
    }
  } else if (next_pending_ > 0) {
    error << "the insert names no pending entry, but " << next_pending_ << " were created since the reset; ";
  }

  OpOutcome outcome;
  outcome.result = RES_MISS;
  if (!checked) outcome = lookup_core(segment, true);
  outcome.pending_error = error.str();
  if (own) outcome.pend = pend;
  if (outcome.result == RES_HIT) {
    ++counters.hits;
    return outcome;
  }

  uint32_t addresses[4] = {sram_address(0, hash.b0, 0), sram_address(0, hash.b0, 1),
                           sram_address(1, hash.b1, 0), sram_address(1, hash.b1, 1)};
  outcome.entry = fresh;
  ++counters.inserts;

  // first free slot
  for (unsigned i = 0; i < 4; ++i) {
    if (valid_[addresses[i]]) continue;
    words_[addresses[i]] = fresh;
    valid_[addresses[i]] = 1;
    outcome.result = RES_INSERTED;
    outcome.where = static_cast<int>(i);
    outcome.address = static_cast<int>(addresses[i]);
    return outcome;
  }

  // stalest slot, ties to the first in circular order from tag[1:0]
  unsigned start = hash.tag & 3u;
  unsigned victim = start;
  unsigned victim_distance = 0;
  for (unsigned step = 0; step < 4; ++step) {
    unsigned index = (start + step) & 3u;
    unsigned distance = age_distance(epoch_, word_age(words_[addresses[index]]));
    if (step == 0 || distance > victim_distance) {
      victim = index;
      victim_distance = distance;
    }
  }

  // A closed pair: every occupant has the new entry's two buckets, so no chain can
  // make room and the victim goes at once.
  bool closed = true;
  for (unsigned i = 0; i < 4; ++i)
    if (tag_fold(word_tag(words_[addresses[i]]) ^ hash.tag) != 0) closed = false;

  Word72 displaced = words_[addresses[victim]];
  words_[addresses[victim]] = fresh;
  outcome.where = static_cast<int>(victim);
  outcome.address = static_cast<int>(addresses[victim]);

  for (unsigned i = 0; i < kStashDepth && !closed; ++i) {
    if (stash_[i].valid) continue;
    stash_[i].valid = true;
    stash_[i].origin_bank = victim >> 1;
    stash_[i].origin_bucket = victim < 2 ? hash.b0 : hash.b1;
    stash_[i].data = displaced;
    stash_[i].moves = 0;
    outcome.result = RES_STASHED;
    outcome.queued_moves.push_back(i);
    ++pending_moves_[i];
    return outcome;
  }

  outcome.result = RES_EVICTED;
  outcome.evicted = true;
  outcome.evicted_entry = displaced;
  ++counters.evictions;
  return outcome;
}

OpOutcome FlowTable::insert(const Segment& segment, unsigned cws, int pend) {
  return insert_core(segment, cws, pend);
}

OpOutcome FlowTable::learn_insert(const Segment& segment, int pend) {
  OpOutcome outcome = insert_core(segment, kLearnScale, pend);
  if (outcome.result != RES_HIT) ++counters.learned;
  return outcome;
}

OpOutcome FlowTable::move(unsigned stash_index) {
  OpOutcome outcome;
  unsigned index = stash_index % kStashDepth;
  StashEntry& moving = stash_[index];
  if (pending_moves_[index] > 0) --pending_moves_[index];

  // a move queued before a flush never acts, even on a refilled entry
  if (stale_moves_[index] > 0) {
    --stale_moves_[index];
    outcome.result = RES_NOOP;
    return outcome;
  }
  if (!moving.valid) {
    outcome.result = RES_NOOP;
    return outcome;
  }

  uint32_t tag = word_tag(moving.data);
  unsigned bank = 1 - moving.origin_bank;
  uint32_t bucket = moving.origin_bucket ^ tag_fold(tag);
  uint32_t slots[2] = {sram_address(bank, bucket, 0), sram_address(bank, bucket, 1)};

  // free slot of the other bucket
  for (unsigned s = 0; s < 2; ++s) {
    if (valid_[slots[s]]) continue;
    words_[slots[s]] = moving.data;
    valid_[slots[s]] = 1;
    outcome.result = RES_MOVED;
    outcome.where = static_cast<int>(2 * bank + s);
    outcome.entry = moving.data;
    outcome.address = static_cast<int>(slots[s]);
    moving = StashEntry();
    ++counters.moves;
    return outcome;
  }

  unsigned distance[2] = {age_distance(epoch_, word_age(words_[slots[0]])),
                          age_distance(epoch_, word_age(words_[slots[1]]))};
  // the tie alternates with the move count, so a chain does not bounce between two slots
  unsigned preferred = (tag ^ moving.moves) & 1u;
  unsigned victim = distance[1 - preferred] > distance[preferred] ? 1 - preferred : preferred;

  // displace into the same stash entry
  if (moving.moves < kMaxMoves) {
    Word72 displaced = words_[slots[victim]];
    words_[slots[victim]] = moving.data;
    outcome.result = RES_MOVED;
    outcome.where = static_cast<int>(2 * bank + victim);
    outcome.entry = moving.data;
    outcome.address = static_cast<int>(slots[victim]);
    unsigned moves = moving.moves + 1;
    moving.valid = true;
    moving.origin_bank = bank;
    moving.origin_bucket = bucket;
    moving.data = displaced;
    moving.moves = moves;
    outcome.queued_moves.push_back(index);
    ++pending_moves_[index];
    ++counters.moves;
    return outcome;
  }

  // out of moves: drop the stalest of the three
  unsigned moving_distance = age_distance(epoch_, word_age(moving.data));
  outcome.result = RES_EVICTED;
  outcome.evicted = true;
  ++counters.evictions;
  if (moving_distance >= distance[victim]) {
    outcome.evicted_entry = moving.data;
  } else {
    outcome.evicted_entry = words_[slots[victim]];
    words_[slots[victim]] = moving.data;
    outcome.where = static_cast<int>(2 * bank + victim);
    outcome.entry = moving.data;
    outcome.address = static_cast<int>(slots[victim]);
  }
  moving = StashEntry();
  return outcome;
}

OpOutcome FlowTable::scrub(unsigned bank, uint32_t bucket) {
  OpOutcome outcome;
  for (unsigned s = 0; s < 2; ++s) {
    uint32_t address = sram_address(bank, bucket, s);
    if (valid_[address] && age_distance(epoch_, word_age(words_[address])) >= 2) {
      valid_[address] = 0;
      ++outcome.cleared;
    }
  }
  counters.scrubbed += outcome.cleared;
  outcome.result = outcome.cleared > 0 ? RES_CLEARED : RES_NOOP;
  return outcome;
}

OpOutcome FlowTable::flush() {
  std::fill(valid_.begin(), valid_.end(), 0);
  stash_ = {};
  stale_moves_ = pending_moves_;
  ++counters.flushes;
  OpOutcome outcome;
  outcome.result = RES_CLEARED;
  return outcome;
}

// trace replay
Segment record_segment(const TraceRecord& record) {
  Segment segment;
  segment.key = record.key;
  segment.dir = static_cast<unsigned>(record.dir) & 1u;
  segment.seq = record.seq;
  segment.ack = record.ack;
  segment.len = static_cast<uint16_t>(record.len);
  segment.win = static_cast<uint16_t>(record.win);
  segment.flags = static_cast<uint8_t>(record.flags);
  segment.port = static_cast<uint8_t>(record.port);
  segment.handle = static_cast<uint8_t>(record.handle);
  return segment;
}

OpOutcome replay(FlowTable& table, const TraceRecord& record) {
  table.set_epoch(static_cast<unsigned>(record.epoch));
  Segment segment = record_segment(record);
  OpOutcome outcome;
  switch (record.kind) {
    case OP_INSERT: return table.insert(segment, static_cast<unsigned>(record.cws) & 15u, record.pend);
    case OP_LEARN: return table.learn_insert(segment, record.pend);
    case OP_LOOKUP: outcome = table.lookup(segment); break;
    case OP_MOVE: outcome = table.move(static_cast<unsigned>(record.stash_index)); break;
    case OP_SCRUB: outcome = table.scrub((record.scrub_address >> 17) & 1u, record.scrub_address & 0x1ffffu); break;
    case OP_FLUSH: outcome = table.flush(); break;
    default: outcome.result = -1; break;
  }
  if (record.pend != -1)
    outcome.pending_error = std::string("a ") + op_kind_name(record.kind) + " names pending entry " +
                            std::to_string(record.pend) + "; ";
  return outcome;
}

std::string compare(const TraceRecord& record, const OpOutcome& outcome) {
  std::ostringstream text;
  if (record.kind < 0 || record.kind > 5) text << "unknown op kind " << record.kind << "; ";
  if (record.result != outcome.result)
    text << "result " << op_result_name(record.result) << " expected "
         << op_result_name(outcome.result) << "; ";
  if (record.where != outcome.where)
    text << "where " << record.where << " expected " << outcome.where << "; ";
  if (record.entry != outcome.entry)
    text << "entry " << record.entry.hex() << " expected " << outcome.entry.hex() << "; ";
  text << outcome.pending_error;
  return text.str();
}

std::string compare_check(const PendingCheck& expected, bool pass, const Word72& entry) {
  std::ostringstream text;
  text << expected.error;
  if (pass != expected.pass) text << "pass " << pass << " expected " << expected.pass << "; ";
  // the age of an entry that no check has passed is whatever the engine built
  Word72 traced = expected.aged ? entry : with_age(entry, 0);
  Word72 model = expected.aged ? expected.entry : with_age(expected.entry, 0);
  if (traced != model) text << "pending entry " << entry.hex() << " expected " << expected.entry.hex() << "; ";
  return text.str();
}

}  // namespace ackf
