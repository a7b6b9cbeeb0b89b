// Frame builder, classifier and the arrival-order filter
#include "ackf_model.h"

namespace ackf {

namespace {

void put16(std::vector<uint8_t>& bytes, uint16_t value) {
  bytes.push_back(static_cast<uint8_t>(value >> 8));
  bytes.push_back(static_cast<uint8_t>(value));
}

void put32(std::vector<uint8_t>& bytes, uint32_t value) {
  put16(bytes, static_cast<uint16_t>(value >> 16));
  put16(bytes, static_cast<uint16_t>(value));
}

void set16(std::vector<uint8_t>& bytes, size_t offset, uint16_t value) {
  bytes[offset] = static_cast<uint8_t>(value >> 8);
  bytes[offset + 1] = static_cast<uint8_t>(value);
}

uint16_t get16(const std::vector<uint8_t>& bytes, size_t offset) {
  return static_cast<uint16_t>((bytes[offset] << 8) | bytes[offset + 1]);
}

uint32_t get32(const std::vector<uint8_t>& bytes, size_t offset) {
  return (static_cast<uint32_t>(get16(bytes, offset)) << 16) | get16(bytes, offset + 2);
}

uint32_t ones_sum(const uint8_t* data, size_t length, uint32_t sum) {
  for (size_t i = 0; i + 1 < length; i += 2) sum += (static_cast<uint32_t>(data[i]) << 8) | data[i + 1];
  if (length & 1) sum += static_cast<uint32_t>(data[length - 1]) << 8;
  return sum;
}

uint16_t fold(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
  return static_cast<uint16_t>(sum);
}

std::vector<uint8_t> tcp_options(const TcpOptions& options) {
  std::vector<uint8_t> bytes;
  if (options.mss >= 0) {
    bytes.insert(bytes.end(), {2, 4});
    put16(bytes, static_cast<uint16_t>(options.mss));
  }
  if (options.sack_permitted) bytes.insert(bytes.end(), {1, 1, 4, 2});
  if (options.timestamps) {
    bytes.insert(bytes.end(), {1, 1, 8, 10});
    put32(bytes, options.ts_value);
    put32(bytes, options.ts_echo);
  }
  if (options.wscale >= 0) bytes.insert(bytes.end(), {1, 3, 3, static_cast<uint8_t>(options.wscale)});
  bytes.insert(bytes.end(), options.raw.begin(), options.raw.end());
  while (bytes.size() % 4) bytes.push_back(1);
  return bytes;
}

std::vector<uint8_t> transport(const FrameSpec& spec) {
  std::vector<uint8_t> bytes;
  if (spec.layer4 == L4_TCP) {
    std::vector<uint8_t> options = tcp_options(spec.options);
    unsigned offset = spec.data_offset >= 0 ? static_cast<unsigned>(spec.data_offset) & 15u
                                            : static_cast<unsigned>(5 + options.size() / 4);
    put16(bytes, spec.src_port);
    put16(bytes, spec.dst_port);
    put32(bytes, spec.seq);
    put32(bytes, spec.ack);
    bytes.push_back(static_cast<uint8_t>(offset << 4));
    bytes.push_back(spec.flags);
    put16(bytes, spec.window);
    put16(bytes, 0);
    put16(bytes, spec.urgent);
    bytes.insert(bytes.end(), options.begin(), options.end());
  } else if (spec.layer4 == L4_UDP) {
    put16(bytes, spec.src_port);
    put16(bytes, spec.dst_port);
    put16(bytes, static_cast<uint16_t>(8 + spec.payload.size()));
    put16(bytes, 0);
  } else if (spec.layer4 == L4_ICMP) {
    bytes.insert(bytes.end(), {8, 0, 0, 0});
    put16(bytes, spec.src_port);
    put16(bytes, spec.dst_port);
  }
  bytes.insert(bytes.end(), spec.payload.begin(), spec.payload.end());
  if (spec.layer4 == L4_ICMP) set16(bytes, 2, static_cast<uint16_t>(~fold(ones_sum(bytes.data(), bytes.size(), 0))));
  return bytes;
}

uint8_t protocol_of(const FrameSpec& spec) {
  if (spec.protocol >= 0) return static_cast<uint8_t>(spec.protocol);
  switch (spec.layer4) {
    case L4_TCP: return 6;
    case L4_UDP: return 17;
    case L4_ICMP: return 1;
    default: return 253;
  }
}

// TCP or UDP checksum over the pseudo header
void transport_checksum(const FrameSpec& spec, std::vector<uint8_t>& segment) {
  if (spec.layer4 != L4_TCP && spec.layer4 != L4_UDP) return;
  size_t position = spec.layer4 == L4_TCP ? 16 : 6;
  if (segment.size() < position + 2) return;
  uint32_t sum = 0;
  sum += spec.src_ip >> 16;
  sum += spec.src_ip & 0xffff;
  sum += spec.dst_ip >> 16;
  sum += spec.dst_ip & 0xffff;
  sum += protocol_of(spec);
  sum += static_cast<uint32_t>(segment.size());
  uint16_t checksum = static_cast<uint16_t>(~fold(ones_sum(segment.data(), segment.size(), sum)));
  if (spec.layer4 == L4_UDP && checksum == 0) checksum = 0xffff;
  set16(segment, position, checksum);
}

}  // namespace

// CRC-32 of IEEE 802.3, reflected
uint32_t crc32(const uint8_t* data, size_t length) {
  static const std::array<uint32_t, 256> table = [] {
    std::array<uint32_t, 256> entries{};
    for (uint32_t byte = 0; byte < 256; ++byte) {
      uint32_t crc = byte;
      for (unsigned bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1u)));
      entries[byte] = crc;
    }
    return entries;
  }();
  uint32_t crc = 0xffffffffu;
  for (size_t i = 0; i < length; ++i) crc = (crc >> 8) ^ table[(crc ^ data[i]) & 0xffu];
  return ~crc;
}

std::vector<uint8_t> build_frame(const FrameSpec& spec) {
  std::vector<uint8_t> frame(spec.dst_mac.begin(), spec.dst_mac.end());
  frame.insert(frame.end(), spec.src_mac.begin(), spec.src_mac.end());
  for (const VlanTag& tag : spec.vlan) {
    put16(frame, tag.tpid);
    put16(frame, tag.tci);
  }

  if (spec.layer3 == L3_IPV4) {
    put16(frame, 0x0800);
    size_t header = frame.size();
    std::vector<uint8_t> options = spec.ip_options;
    while (options.size() % 4) options.push_back(0);
    std::vector<uint8_t> segment = transport(spec);
    transport_checksum(spec, segment);
    unsigned ihl = spec.ihl >= 0 ? static_cast<unsigned>(spec.ihl) & 15u
                                 : static_cast<unsigned>(5 + options.size() / 4);
    size_t emitted = 20 + options.size();
    uint16_t total = spec.total_length >= 0 ? static_cast<uint16_t>(spec.total_length)
                                            : static_cast<uint16_t>(emitted + segment.size());
    frame.push_back(static_cast<uint8_t>(((spec.ip_version & 15) << 4) | ihl));
    frame.push_back(spec.tos);
    put16(frame, total);
    put16(frame, spec.ip_id);
    uint16_t fragment = static_cast<uint16_t>((spec.dont_fragment ? 0x4000 : 0) |
                                              (spec.more_fragments ? 0x2000 : 0) |
                                              (spec.fragment_offset & 0x1fff));
    put16(frame, fragment);
    frame.push_back(spec.ttl);
    frame.push_back(protocol_of(spec));
    put16(frame, 0);
    put32(frame, spec.src_ip);
    put32(frame, spec.dst_ip);
    frame.insert(frame.end(), options.begin(), options.end());
    frame.insert(frame.end(), segment.begin(), segment.end());

    // header checksum over the bytes the IHL covers
    size_t covered = (ihl >= 5 ? ihl : 5) * 4;
    if (header + covered > frame.size()) covered = frame.size() - header;
    uint16_t checksum = static_cast<uint16_t>(~fold(ones_sum(&frame[header], covered, 0)));
    if (spec.bad_ip_checksum) checksum ^= 0x5a5a;
    set16(frame, header + 10, checksum);
  } else if (spec.layer3 == L3_IPV6) {
    put16(frame, 0x86dd);
    std::vector<uint8_t> segment = transport(spec);
    put32(frame, 0x60000000u);
    put16(frame, static_cast<uint16_t>(segment.size()));
    frame.push_back(protocol_of(spec));
    frame.push_back(spec.ttl);
    for (int i = 0; i < 3; ++i) put32(frame, 0x20010db8u);
    put32(frame, spec.src_ip);
    for (int i = 0; i < 3; ++i) put32(frame, 0x20010db8u);
    put32(frame, spec.dst_ip);
    frame.insert(frame.end(), segment.begin(), segment.end());
  } else if (spec.layer3 == L3_ARP) {
    put16(frame, 0x0806);
    put16(frame, 1);
    put16(frame, 0x0800);
    frame.push_back(6);
    frame.push_back(4);
    put16(frame, 1);
    frame.insert(frame.end(), spec.src_mac.begin(), spec.src_mac.end());
    put32(frame, spec.src_ip);
    for (int i = 0; i < 6; ++i) frame.push_back(0);
    put32(frame, spec.dst_ip);
  } else {
    put16(frame, spec.raw_ethertype);
    frame.insert(frame.end(), spec.payload.begin(), spec.payload.end());
  }

  if (spec.truncate_to >= 0 && static_cast<size_t>(spec.truncate_to) < frame.size())
    frame.resize(static_cast<size_t>(spec.truncate_to));
  if (spec.pad && frame.size() < 60) frame.resize(60, 0);

  uint32_t fcs = crc32(frame.data(), frame.size());
  if (spec.fcs_error) fcs ^= 0x00010000u;
  for (int i = 0; i < 4; ++i) frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  return frame;
}

FrameStatus frame_status(const std::vector<uint8_t>& frame) {
  FrameStatus status;
  status.length = static_cast<unsigned>(frame.size());
  status.runt = frame.size() < 64;
  status.oversize = frame.size() > 1522;
  if (frame.size() >= 4) {
    size_t body = frame.size() - 4;
    uint32_t fcs = 0;
    for (int i = 0; i < 4; ++i) fcs |= static_cast<uint32_t>(frame[body + i]) << (8 * i);
    status.fcs_error = fcs != crc32(frame.data(), body);
  } else {
    status.fcs_error = true;
  }
  status.good = !status.runt && !status.oversize && !status.fcs_error;
  return status;
}

Classification classify(const std::vector<uint8_t>& frame) {
  Classification result;
  size_t length = frame.size();
  result.frame_class = CLASS_MALFORMED;
  if (length < 14) return result;
  if (get16(frame, 12) != 0x0800) {
    result.frame_class = CLASS_NON_IPV4;
    return result;
  }

  // IPv4 header
  const size_t ip = 14;
  if (length < ip + 20) return result;
  unsigned version = frame[ip] >> 4;
  unsigned ihl = frame[ip] & 15u;
  if (version != 4 || ihl < 5) return result;
  if (ip + ihl * 4 > length) return result;
  if (fold(ones_sum(&frame[ip], ihl * 4, 0)) != 0xffff) return result;
  unsigned total = get16(frame, ip + 2);
  if (total < ihl * 4) return result;

  // the overrun is only known at the end of the frame, after the lookup
  bool overrun = total + 14 + 4 > length;

  uint16_t fragment = get16(frame, ip + 6);
  if ((fragment & 0x2000) || (fragment & 0x1fff)) {
    if (!overrun) result.frame_class = CLASS_FRAGMENT;
    return result;
  }
  if (frame[ip + 9] != 6) {
    if (!overrun) result.frame_class = CLASS_NON_TCP;
    return result;
  }

  // TCP header
  if (ihl * 4 + 20 > total) return result;
  const size_t tcp = ip + ihl * 4;
  if (tcp + 20 > length) return result;
  unsigned offset = frame[tcp + 12] >> 4;
  if (offset < 5 || ihl * 4 + offset * 4 > total) return result;

  result.tcp = true;
  result.tuple.src_ip = get32(frame, ip + 12);
  result.tuple.dst_ip = get32(frame, ip + 16);
  result.tuple.src_port = get16(frame, tcp);
  result.tuple.dst_port = get16(frame, tcp + 2);
  uint8_t flags = frame[tcp + 13];
  if (flags & kSyn) {
    if (!overrun) result.frame_class = CLASS_SYN;
    return result;
  }
  if (overrun && tcp + offset * 4 > length) return result;

  CanonicalKey canonical = canonical_key(result.tuple);
  result.frame_class = overrun ? CLASS_MALFORMED : CLASS_LOOKUP;
  result.lookup_anyway = overrun;
  result.segment.key = canonical.key;
  result.segment.dir = canonical.dir;
  result.segment.seq = get32(frame, tcp + 4);
  result.segment.ack = get32(frame, tcp + 8);
  result.segment.len = static_cast<uint16_t>(total - ihl * 4 - offset * 4);
  result.segment.win = get16(frame, tcp + 14);
  result.segment.flags = flags;
  return result;
}

bool policy_pass(FrameClass frame_class, unsigned policy) {
  switch (frame_class) {
    case CLASS_SYN: return true;
    case CLASS_NON_IPV4: return (policy >> POLICY_NON_IPV4) & 1u;
    case CLASS_NON_TCP: return (policy >> POLICY_NON_TCP) & 1u;
    case CLASS_FRAGMENT: return (policy >> POLICY_FRAGMENT) & 1u;
    case CLASS_MALFORMED: return (policy >> POLICY_MALFORMED) & 1u;
    default: return false;
  }
}

const char* frame_class_name(int frame_class) {
  static const char* names[] = {"lookup", "syn", "non-ipv4", "non-tcp", "fragment", "malformed"};
  return (frame_class >= 0 && frame_class < 6) ? names[frame_class] : "?";
}

// arrival-order filter
ReferenceFilter::ReferenceFilter(const HashSeed& seed, unsigned server_wscale)
    : table(seed, server_wscale) {}

void ReferenceFilter::run_moves(std::vector<unsigned> pending, unsigned* count) {
  for (size_t i = 0; i < pending.size(); ++i) {
    OpOutcome outcome = table.move(pending[i]);
    if (count) ++*count;
    pending.insert(pending.end(), outcome.queued_moves.begin(), outcome.queued_moves.end());
  }
}

SegmentVerdict ReferenceFilter::process_segment(const Segment& segment) {
  SegmentVerdict verdict;
  verdict.lookup = table.lookup(segment);
  if (verdict.lookup.result == RES_HIT) {
    verdict.pass = true;
    return verdict;
  }

  verdict.cookie_checked = true;
  verdict.cookie = cookies.verify(sender_tuple(segment.key, segment.dir), segment.ack);
  if (verdict.cookie.valid) {
    ++table.counters.cookie_valid;
    verdict.insert = table.insert(segment, verdict.cookie.cws);
    verdict.inserted = verdict.insert.result != RES_HIT;
  } else {
    ++table.counters.cookie_invalid;
    if (!learn_active) return verdict;
    verdict.insert = table.learn_insert(segment);
    verdict.learned = verdict.insert.result != RES_HIT;
  }
  verdict.pass = true;
  run_moves(verdict.insert.queued_moves, &verdict.moves_run);
  return verdict;
}

FrameVerdict ReferenceFilter::process_frame(const std::vector<uint8_t>& frame, unsigned port) {
  FrameVerdict verdict;
  verdict.status = frame_status(frame);
  Classification classification = classify(frame);
  verdict.frame_class = classification.frame_class;
  if (!filter_enabled) {
    verdict.pass = verdict.status.good;
    return verdict;
  }
  if (classification.frame_class == CLASS_LOOKUP) {
    Segment segment = classification.segment;
    segment.port = static_cast<uint8_t>(port);
    verdict.looked_up = true;
    verdict.segment = process_segment(segment);
    verdict.pass = verdict.segment.pass && verdict.status.good;
  } else {
    verdict.pass = policy_pass(classification.frame_class, policy) && verdict.status.good;
  }
  return verdict;
}

void ReferenceFilter::scrub_all() {
  for (unsigned bank = 0; bank < 2; ++bank)
    for (uint32_t bucket = 0; bucket < kBuckets; ++bucket) table.scrub(bank, bucket);
}

void ReferenceFilter::advance_epoch() { table.set_epoch(table.epoch() + 1); }

// xoshiro256**, seeded through splitmix64
Random::Random(uint64_t seed) {
  for (auto& word : state_) {
    seed += 0x9e3779b97f4a7c15ull;
    uint64_t z = seed;
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    word = z ^ (z >> 31);
  }
}

uint64_t Random::next() {
  uint64_t result = ((state_[1] * 5) << 7 | (state_[1] * 5) >> 57) * 9;
  uint64_t shifted = state_[1] << 17;
  state_[2] ^= state_[0];
  state_[3] ^= state_[1];
  state_[1] ^= state_[2];
  state_[0] ^= state_[3];
  state_[2] ^= shifted;
  state_[3] = (state_[3] << 45) | (state_[3] >> 19);
  return result;
}

uint32_t Random::below(uint32_t bound) {
  if (bound == 0) return 0;
  return static_cast<uint32_t>((static_cast<uint64_t>(next32()) * bound) >> 32);
}

double Random::uniform() { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0); }

}  // namespace ackf
