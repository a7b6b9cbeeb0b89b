// Seeded traffic generator: legitimate flows through the SYN-proxy handshake, forged ACKs and noise
#include "ackf_model.h"

#include <deque>
#include <unordered_map>

namespace ackf {

namespace {

constexpr unsigned kClient = 0;
constexpr unsigned kServer = 1;
constexpr unsigned kStallLimit = 6;

// One end of a connection
struct Endpoint {
  uint32_t snd_una = 0;
  uint32_t snd_nxt = 0;
  uint32_t snd_max = 0;
  uint32_t peer_right = 0;   // right edge the peer advertised
  uint32_t rcv_nxt = 0;
  uint32_t advertised_right = 0;
  uint32_t buffer = 65535;   // receive buffer
  uint32_t buffered = 0;     // received, not yet read
  unsigned scale = 0;        // own receive window scale
  unsigned peer_scale = 0;
  unsigned segment_size = 536;
  uint64_t to_send = 0;
  bool fin_sent = false;
  uint32_t fin_seq = 0;
  bool fin_received = false;
  bool ack_pending = false;
  unsigned stall = 0;
  unsigned reading_paused = 0;  // steps left with the application not reading
  bool timestamps = false;
  uint32_t ts_value = 0;
  uint32_t ts_recent = 0;
};

enum Phase { PHASE_SYN, PHASE_SYN_ACK, PHASE_ACK, PHASE_OPEN, PHASE_DONE };

struct FlowState {
  Phase phase = PHASE_SYN;
  Endpoint end[2];
  bool plan_reset = false;
  int64_t last_index[2] = {-1, -1};
};

}  // namespace

struct TrafficGenerator::State {
  GeneratorConfig config;
  CookieKeys cookies;
  Random random{1};
  std::vector<FlowRecord> flows;
  std::vector<FlowState> states;
  std::vector<size_t> active;
  std::deque<GenFrame> pending;
  uint64_t index = 0;

  unsigned pick_link();
  Tuple new_client(unsigned link);
  size_t add_flow(const Tuple& client, unsigned link);
  void step_flow(size_t flow);
  void emit(size_t flow, unsigned side, SegmentKind kind, uint32_t seq, uint32_t length,
            uint8_t flags, bool fcs_error);
  void deliver(size_t flow, unsigned side, uint32_t seq, uint32_t length, uint8_t flags,
               uint32_t ack, uint16_t window, uint32_t ts_value);
  uint16_t window_field(Endpoint& end);
  FrameSpec tcp_spec(size_t flow, unsigned side);
  void push(GenFrame frame);
  void make_noise(FrameOrigin origin);
  void finish(size_t flow);
};

unsigned TrafficGenerator::State::pick_link() {
  unsigned links[4];
  unsigned count = 0;
  for (unsigned link = 0; link < 4; ++link)
    if (config.link_mask & (1u << link)) links[count++] = link;
  if (count == 0) return 0;
  return links[random.below(count)];
}

Tuple TrafficGenerator::State::new_client(unsigned link) {
  static const uint16_t service_ports[] = {80, 443, 443, 25, 8080, 993};
  Tuple client;
  client.src_ip = 0x01000000u + random.below(0xdf000000u - 0x01000000u);
  client.src_port = static_cast<uint16_t>(1024 + random.below(64512));
  client.dst_ip = 0x0a000000u | (link << 16) | (1 + random.below(16));
  client.dst_port = service_ports[random.below(6)];
  return client;
}

size_t TrafficGenerator::State::add_flow(const Tuple& client, unsigned link) {
  static const unsigned client_scales[] = {0, 2, 6, 7, 8, 9, 10, 14};
  static const unsigned client_mss[] = {536, 1200, 1220, 1400, 1440, 1460, 1460, 8960};
  static const uint32_t buffers[] = {8192, 65535, 131072, 262144, 1048576, 4194304, 16777216};

  FlowRecord record;
  record.client = client;
  record.link = link;
  record.client_wscale = random.chance(0.8) ? client_scales[random.below(8)] : kWscaleOff;
  record.mss = config.minimum_size ? 536 : client_mss[random.below(8)];
  uint32_t wrap_span = config.max_flow_bytes < 3000000 ? config.max_flow_bytes + 1 : 3000000;
  record.client_isn = random.chance(config.near_wrap) ? 0u - 1u - random.below(wrap_span)
                                                      : random.next32();
  FlowState state;
  state.plan_reset = random.chance(config.reset);
  bool scaling = record.client_wscale != kWscaleOff && config.server_wscale != kWscaleOff;
  Endpoint& client_end = state.end[kClient];
  Endpoint& server_end = state.end[kServer];
  client_end.scale = scaling ? record.client_wscale : 0;
  server_end.scale = scaling ? (config.server_wscale < 14 ? config.server_wscale : 14) : 0;
  client_end.peer_scale = server_end.scale;
  server_end.peer_scale = client_end.scale;
  for (Endpoint* end : {&client_end, &server_end}) {
    uint32_t buffer = buffers[random.below(7)];
    uint32_t limit = max_window(end->scale);
    end->buffer = buffer < limit ? buffer : limit;
    end->timestamps = !config.minimum_size && random.chance(0.5);
  }
  server_end.timestamps = client_end.timestamps;
  uint64_t limit = config.max_flow_bytes ? config.max_flow_bytes : 1;
  client_end.to_send = random.below(static_cast<uint32_t>(limit / 4 + 1));
  server_end.to_send = random.below(static_cast<uint32_t>(limit + 1));

  unsigned option_bytes = client_end.timestamps ? 12 : 0;
  unsigned frame_limit = 1500 - 40 - option_bytes;
  unsigned server_mss = mss_of_index(mss_index(record.mss));
  client_end.segment_size = 1460 < frame_limit ? 1460 : frame_limit;
  server_end.segment_size = server_mss < frame_limit ? server_mss : frame_limit;
  if (config.minimum_size) {
    client_end.segment_size = 6;
    server_end.segment_size = 6;
  }

  flows.push_back(record);
  states.push_back(state);
  active.push_back(flows.size() - 1);
  return flows.size() - 1;
}

uint16_t TrafficGenerator::State::window_field(Endpoint& end) {
  uint32_t space = end.buffer > end.buffered ? end.buffer - end.buffered : 0;
  uint32_t field = space >> end.scale;
  // never move the advertised right edge to the left
  uint32_t held = end.advertised_right - end.rcv_nxt;
  if (seq_diff(end.advertised_right, end.rcv_nxt) > 0) {
    uint32_t needed = (held + (1u << end.scale) - 1) >> end.scale;
    if (needed > field) field = needed;
  }
  if (field > 65535) field = 65535;
  uint32_t right = end.rcv_nxt + (field << end.scale);
  if (seq_diff(right, end.advertised_right) > 0) end.advertised_right = right;
  return static_cast<uint16_t>(field);
}

FrameSpec TrafficGenerator::State::tcp_spec(size_t flow, unsigned side) {
  const FlowRecord& record = flows[flow];
  FrameSpec spec;
  spec.src_mac = {{0x02, 0x10, 0, 0, static_cast<uint8_t>(record.link), static_cast<uint8_t>(side)}};
  spec.dst_mac = {{0x02, 0x10, 0, 0, static_cast<uint8_t>(record.link), static_cast<uint8_t>(1 - side)}};
  if (side == kClient) {
    spec.src_ip = record.client.src_ip;
    spec.dst_ip = record.client.dst_ip;
    spec.src_port = record.client.src_port;
    spec.dst_port = record.client.dst_port;
  } else {
    spec.src_ip = record.client.dst_ip;
    spec.dst_ip = record.client.src_ip;
    spec.src_port = record.client.dst_port;
    spec.dst_port = record.client.src_port;
  }
  spec.ip_id = static_cast<uint16_t>(random.next32());
  return spec;
}

void TrafficGenerator::State::push(GenFrame frame) {
  frame.index = index++;
  pending.push_back(std::move(frame));
}

// Builds one segment of a legitimate flow, queues it, and hands it to the other end
void TrafficGenerator::State::emit(size_t flow, unsigned side, SegmentKind kind, uint32_t seq,
                                   uint32_t length, uint8_t flags, bool fcs_error) {
  FlowRecord& record = flows[flow];
  FlowState& state = states[flow];
  Endpoint& end = state.end[side];
  FrameSpec spec = tcp_spec(flow, side);
  spec.seq = seq;
  spec.flags = flags;
  if (flags & kAck) spec.ack = end.rcv_nxt;
  if (kind == SEG_SYN || kind == SEG_SYN_ACK) {
    spec.window = static_cast<uint16_t>(end.buffer < 65535 ? end.buffer : 65535);
  } else {
    spec.window = window_field(end);
  }
  if (end.timestamps) {
    spec.options.timestamps = true;
    end.ts_value += 1 + random.below(50);
    spec.options.ts_value = end.ts_value;
    spec.options.ts_echo = end.ts_recent;
  }
  if (kind == SEG_SYN) {
    if (!config.minimum_size) {
      spec.options.mss = static_cast<int>(record.mss);
      spec.options.sack_permitted = true;
    }
    if (record.client_wscale != kWscaleOff) spec.options.wscale = static_cast<int>(record.client_wscale);
  } else if (kind == SEG_SYN_ACK) {
    if (!config.minimum_size) spec.options.mss = 1460;
    if (record.client_wscale != kWscaleOff && config.server_wscale != kWscaleOff)
      spec.options.wscale = static_cast<int>(end.scale);
  }
  spec.payload.resize(length);
  for (uint32_t i = 0; i < length; ++i) spec.payload[i] = static_cast<uint8_t>((seq + i) * 31u);
  spec.fcs_error = fcs_error;

  GenFrame frame;
  frame.port = side == kClient ? record.link : record.link + 4;
  frame.bytes = build_frame(spec);
  frame.legit = !fcs_error;
  frame.origin = fcs_error ? ORIGIN_FCS_ERROR : ORIGIN_LEGIT;
  frame.kind = kind;
  frame.flow = static_cast<int64_t>(flow);
  frame.causal_after = state.last_index[1 - side];
  push(std::move(frame));
  state.last_index[side] = static_cast<int64_t>(pending.back().index);
  ++record.frames;

  if (flags & kAck) end.ack_pending = false;
  if (!fcs_error)
    deliver(flow, 1 - side, seq, length, flags, spec.ack, spec.window, spec.options.ts_value);
}

// The receiving end takes a segment that passed the card
void TrafficGenerator::State::deliver(size_t flow, unsigned side, uint32_t seq, uint32_t length,
                                      uint8_t flags, uint32_t ack, uint16_t window,
                                      uint32_t ts_value) {
  FlowState& state = states[flow];
  Endpoint& end = state.end[side];
  if (flags & (kSyn | kRst)) return;
  if (end.timestamps) end.ts_recent = ts_value;

  // acknowledgement
  if (flags & kAck) {
    if (seq_diff(ack, end.snd_una) > 0 && seq_diff(ack, end.snd_max) <= 0) {
      end.snd_una = ack;
      end.stall = 0;
      if (seq_diff(end.snd_nxt, end.snd_una) < 0) end.snd_nxt = end.snd_una;
    }
    uint32_t right = ack + (static_cast<uint32_t>(window) << end.peer_scale);
    if (seq_diff(right, end.peer_right) > 0) end.peer_right = right;
  }

  // data and FIN
  uint32_t space = end.buffer > end.buffered ? end.buffer - end.buffered : 0;
  uint32_t finish = seq + length;
  if (length > 0 || (flags & kFin)) end.ack_pending = true;
  if (seq_diff(seq, end.rcv_nxt) <= 0 && seq_diff(finish, end.rcv_nxt) > 0) {
    uint32_t fresh = finish - end.rcv_nxt;
    if (fresh > space) fresh = space;
    end.rcv_nxt += fresh;
    end.buffered += fresh;
  }
  if ((flags & kFin) && end.rcv_nxt == finish && !end.fin_received) {
    end.fin_received = true;
    end.rcv_nxt += 1;
  }
  if (end.reading_paused == 0) end.buffered = 0;
}

void TrafficGenerator::State::finish(size_t flow) {
  states[flow].phase = PHASE_DONE;
  flows[flow].done = true;
  for (size_t i = 0; i < active.size(); ++i) {
    if (active[i] == flow) {
      active[i] = active.back();
      active.pop_back();
      break;
    }
  }
}

void TrafficGenerator::State::step_flow(size_t flow) {
  FlowRecord& record = flows[flow];
  FlowState& state = states[flow];
  Endpoint& client = state.end[kClient];
  Endpoint& server = state.end[kServer];
  bool damaged = random.chance(config.mix.fcs_error);

  // handshake through the SYN proxy
  if (state.phase == PHASE_SYN) {
    client.snd_una = record.client_isn;
    client.snd_nxt = record.client_isn + 1;
    client.snd_max = client.snd_nxt;
    emit(flow, kClient, SEG_SYN, record.client_isn, 0, kSyn, false);
    state.phase = PHASE_SYN_ACK;
    return;
  }
  if (state.phase == PHASE_SYN_ACK) {
    unsigned index = mss_index(record.mss);
    record.cookie = cookies.issue(record.client, index, record.client_wscale);
    server.rcv_nxt = record.client_isn + 1;
    server.advertised_right = server.rcv_nxt;
    server.snd_una = record.cookie;
    server.snd_nxt = record.cookie + 1;
    server.snd_max = server.snd_nxt;
    client.rcv_nxt = record.cookie + 1;
    client.advertised_right = client.rcv_nxt;
    client.snd_una = client.snd_nxt;
    uint32_t synack_window = server.buffer < 65535 ? server.buffer : 65535;
    client.peer_right = client.snd_nxt + synack_window;
    emit(flow, kServer, SEG_SYN_ACK, record.cookie, 0, kSyn | kAck, false);
    server.advertised_right = server.rcv_nxt + synack_window;
    state.phase = PHASE_ACK;
    return;
  }
  if (state.phase == PHASE_ACK) {
    server.snd_una = server.snd_nxt;
    server.peer_right = server.snd_nxt;
    emit(flow, kClient, SEG_HANDSHAKE_ACK, client.snd_nxt, 0, kAck, damaged);
    if (damaged) return;
    record.open = true;
    state.phase = PHASE_OPEN;
    return;
  }
  if (state.phase != PHASE_OPEN) return;

  // both ends closed and acknowledged
  bool closed = client.fin_sent && server.fin_sent && client.snd_una == client.snd_max &&
                server.snd_una == server.snd_max && client.fin_received && server.fin_received &&
                !client.ack_pending && !server.ack_pending;
  if (closed) {
    finish(flow);
    return;
  }

  for (Endpoint* end : {&client, &server}) {
    if (end->snd_una != end->snd_max) ++end->stall;
    if (end->reading_paused > 0 && --end->reading_paused == 0) {
      end->buffered = 0;
      end->ack_pending = true;
    }
  }

  unsigned side = random.below(2);
  Endpoint& end = state.end[side];

  // reset
  if (state.plan_reset && random.chance(0.03)) {
    emit(flow, side, SEG_RST, end.snd_nxt, 0, kRst | kAck, false);
    finish(flow);
    return;
  }

  // receiver stops reading for a while
  if (end.reading_paused == 0 && random.chance(config.zero_window)) end.reading_paused = 40;

  // timeout: go back to the oldest unacknowledged byte
  if (end.stall > kStallLimit && end.snd_una != end.snd_max) {
    end.stall = 0;
    end.snd_nxt = end.snd_una;
  }

  uint32_t data_end = end.fin_sent ? end.fin_seq : end.snd_max;
  uint32_t in_flight = end.snd_nxt - end.snd_una;
  uint32_t usable = seq_diff(end.peer_right, end.snd_nxt) > 0 ? end.peer_right - end.snd_nxt : 0;
  bool resending = seq_diff(end.snd_nxt, end.snd_max) < 0;
  uint64_t unsent = end.to_send;

  // spurious retransmission of the oldest segment
  if (in_flight > 0 && random.chance(config.retransmit)) {
    if (end.fin_sent && end.snd_una == end.fin_seq) {
      emit(flow, side, SEG_RETRANSMIT, end.fin_seq, 0, kAck | kFin, damaged);
    } else {
      uint32_t length = data_end - end.snd_una;
      if (length > end.segment_size) length = end.segment_size;
      emit(flow, side, SEG_RETRANSMIT, end.snd_una, length, kAck | kPsh, damaged);
    }
    return;
  }

  // FIN again after a timeout
  if (resending && end.fin_sent && end.snd_nxt == end.fin_seq) {
    end.snd_nxt = end.fin_seq + 1;
    emit(flow, side, SEG_RETRANSMIT, end.fin_seq, 0, kAck | kFin, damaged);
    return;
  }

  // data, resent data after a timeout included
  if ((resending || unsent > 0) && usable > 0) {
    uint32_t available = resending ? data_end - end.snd_nxt
                                   : static_cast<uint32_t>(unsent < (1u << 30) ? unsent : (1u << 30));
    uint32_t length = end.segment_size;
    if (length > available) length = available;
    if (length > usable) length = usable;
    if (config.minimum_size && length > 1) length = 1 + random.below(length);
    if (length > 0) {
      bool reorder = !resending && random.chance(config.reorder) && unsent > 2u * length &&
                     usable >= 2u * length;
      SegmentKind kind = resending ? SEG_RETRANSMIT : SEG_DATA;
      uint32_t first_seq = end.snd_nxt;
      end.snd_nxt += length;
      if (!resending) end.to_send -= length;
      if (seq_diff(end.snd_nxt, end.snd_max) > 0) end.snd_max = end.snd_nxt;
      if (reorder) {
        uint32_t second_seq = end.snd_nxt;
        end.snd_nxt += length;
        end.to_send -= length;
        end.snd_max = end.snd_nxt;
        emit(flow, side, kind, second_seq, length, kAck | kPsh, false);
        emit(flow, side, kind, first_seq, length, kAck | kPsh, damaged);
      } else {
        emit(flow, side, kind, first_seq, length, kAck | kPsh, damaged);
      }
      return;
    }
  }

  // zero window: probe with the next byte at the right edge, or below the window
  if ((unsent > 0 || resending) && usable == 0 && random.chance(0.3)) {
    if (random.chance(0.5)) {
      emit(flow, side, SEG_WINDOW_PROBE, end.snd_una - 1, 0, kAck, damaged);
      return;
    }
    uint32_t seq = end.snd_nxt;
    if (seq_diff(seq + 1, end.snd_max) > 0) {
      end.snd_max = seq + 1;
      if (end.to_send > 0) --end.to_send;
    }
    emit(flow, side, SEG_WINDOW_PROBE, seq, 1, kAck, damaged);
    return;
  }

  // keep-alive: one byte below the next sequence number
  if (in_flight == 0 && !resending && random.chance(config.keepalive)) {
    emit(flow, side, SEG_KEEPALIVE, end.snd_nxt - 1, 0, kAck, damaged);
    return;
  }

  // FIN once everything is sent and the window has room for it
  if (unsent == 0 && !resending && !end.fin_sent && usable > 0 &&
      (state.end[1 - side].fin_sent || random.chance(0.3))) {
    end.fin_sent = true;
    end.fin_seq = end.snd_nxt;
    end.snd_nxt += 1;
    end.snd_max = end.snd_nxt;
    emit(flow, side, SEG_FIN, end.fin_seq, 0, kAck | kFin, damaged);
    return;
  }

  // acknowledgement or window update
  if (end.ack_pending) emit(flow, side, SEG_PURE_ACK, end.snd_nxt, 0, kAck, damaged);
}

void TrafficGenerator::State::make_noise(FrameOrigin origin) {
  unsigned link = pick_link();
  bool inside = random.chance(0.5);
  FrameSpec spec;
  spec.src_ip = random.next32();
  spec.dst_ip = random.next32();
  spec.src_port = static_cast<uint16_t>(random.next32());
  spec.dst_port = static_cast<uint16_t>(random.next32());
  spec.seq = random.next32();
  spec.ack = random.next32();
  spec.window = static_cast<uint16_t>(random.next32());
  spec.flags = kAck;
  spec.ip_id = static_cast<uint16_t>(random.next32());
  GenFrame frame;
  frame.origin = origin;
  unsigned payload = config.minimum_size ? random.below(7) : random.below(400);

  switch (origin) {
    case ORIGIN_FORGED_RANDOM: {
      spec.flags = static_cast<uint8_t>(kAck | (random.next32() & (kPsh | kFin | kRst | kUrg)));
      break;
    }
    case ORIGIN_FORGED_LIVE: {
      size_t candidates = active.size();
      size_t flow = candidates ? active[random.below(static_cast<uint32_t>(candidates))] : 0;
      if (candidates == 0 || !flows[flow].open) {
        spec.flags = kAck;
        frame.origin = ORIGIN_FORGED_RANDOM;
        break;
      }
      unsigned side = random.below(2);
      FrameSpec live = tcp_spec(flow, side);
      spec.src_ip = live.src_ip;
      spec.dst_ip = live.dst_ip;
      spec.src_port = live.src_port;
      spec.dst_port = live.dst_port;
      link = flows[flow].link;
      inside = side == kServer;
      frame.flow = static_cast<int64_t>(flow);
      break;
    }
    case ORIGIN_SYN: {
      Tuple client = new_client(link);
      spec.src_ip = client.src_ip;
      spec.dst_ip = client.dst_ip;
      spec.src_port = client.src_port;
      spec.dst_port = client.dst_port;
      spec.flags = kSyn;
      spec.ack = 0;
      spec.options.wscale = static_cast<int>(random.below(15));
      inside = false;
      payload = 0;
      break;
    }
    case ORIGIN_NON_TCP: {
      static const Layer4 kinds[] = {L4_UDP, L4_UDP, L4_ICMP, L4_OTHER};
      spec.layer4 = kinds[random.below(4)];
      break;
    }
    case ORIGIN_NON_IPV4: {
      switch (random.below(5)) {
        case 0: spec.layer3 = L3_IPV6; break;
        case 1: spec.layer3 = L3_ARP; break;
        case 2: spec.vlan.push_back(VlanTag{0x8100, static_cast<uint16_t>(random.below(4096))}); break;
        case 3:
          spec.vlan.push_back(VlanTag{0x88a8, static_cast<uint16_t>(random.below(4096))});
          spec.vlan.push_back(VlanTag{0x8100, static_cast<uint16_t>(random.below(4096))});
          break;
        default: spec.layer3 = L3_RAW; break;
      }
      break;
    }
    case ORIGIN_FRAGMENT: {
      spec.dont_fragment = false;
      unsigned shape = random.below(3);
      spec.more_fragments = shape != 1;
      spec.fragment_offset = shape == 0 ? 0 : static_cast<uint16_t>(1 + random.below(8000));
      if (random.chance(0.3)) spec.layer4 = L4_UDP;
      break;
    }
    case ORIGIN_MALFORMED: {
      switch (random.below(7)) {
        case 0: spec.bad_ip_checksum = true; break;
        case 1: spec.ip_version = 6; break;
        case 2: spec.ihl = static_cast<int>(random.below(5)); break;
        case 3: spec.total_length = 1400 + static_cast<int>(random.below(100)); break;
        case 4: spec.data_offset = static_cast<int>(random.below(5)); break;
        case 5: spec.data_offset = 15; break;
        default: spec.total_length = 20 + static_cast<int>(random.below(20)); break;
      }
      break;
    }
    default: break;
  }

  spec.payload.resize(payload);
  for (unsigned i = 0; i < payload; ++i) spec.payload[i] = static_cast<uint8_t>(random.next32());
  frame.port = inside ? link + 4 : link;
  frame.bytes = build_frame(spec);
  frame.legit = false;
  push(std::move(frame));
}

TrafficGenerator::TrafficGenerator(const GeneratorConfig& config, const CookieKeys& cookies)
    : state_(new State) {
  state_->config = config;
  state_->cookies = cookies;
  state_->random = Random(config.seed);
}

TrafficGenerator::~TrafficGenerator() { delete state_; }

GenFrame TrafficGenerator::next() {
  State& s = *state_;
  const TrafficMix& mix = s.config.mix;
  unsigned guard = 0;
  while (s.pending.empty()) {
    double total = mix.legit + mix.forged_random + mix.forged_live + mix.syn + mix.non_tcp +
                   mix.non_ipv4 + mix.fragment + mix.malformed;
    double pick = s.random.uniform() * (total > 0 ? total : 1.0);
    if (pick < mix.legit || ++guard > 1000) {
      while (s.active.size() < s.config.concurrent_flows) {
        unsigned link = s.pick_link();
        s.add_flow(s.new_client(link), link);
      }
      if (s.active.empty()) {
        s.make_noise(ORIGIN_NON_IPV4);
        continue;
      }

      // a step may send nothing, so keep the legitimate share of frames
      for (unsigned tries = 0; tries < 64 && s.pending.empty() && !s.active.empty(); ++tries)
        s.step_flow(s.active[s.random.below(static_cast<uint32_t>(s.active.size()))]);
      continue;
    }
    pick -= mix.legit;
    const double weights[] = {mix.forged_random, mix.forged_live, mix.syn, mix.non_tcp,
                              mix.non_ipv4, mix.fragment, mix.malformed};
    const FrameOrigin origins[] = {ORIGIN_FORGED_RANDOM, ORIGIN_FORGED_LIVE, ORIGIN_SYN,
                                   ORIGIN_NON_TCP, ORIGIN_NON_IPV4, ORIGIN_FRAGMENT,
                                   ORIGIN_MALFORMED};
    FrameOrigin origin = ORIGIN_MALFORMED;
    for (unsigned i = 0; i < 7; ++i) {
      if (pick < weights[i]) {
        origin = origins[i];
        break;
      }
      pick -= weights[i];
    }
    s.make_noise(origin);
  }
  GenFrame frame = std::move(s.pending.front());
  s.pending.pop_front();
  return frame;
}

std::vector<GenFrame> TrafficGenerator::generate(size_t count) {
  std::vector<GenFrame> frames;
  frames.reserve(count);
  for (size_t i = 0; i < count; ++i) frames.push_back(next());
  return frames;
}

void TrafficGenerator::set_cookie_keys(const CookieKeys& cookies) { state_->cookies = cookies; }

int64_t TrafficGenerator::open_flow(const Tuple& client, unsigned link) {
  return static_cast<int64_t>(state_->add_flow(client, link & 3u));
}

const std::vector<FlowRecord>& TrafficGenerator::flows() const { return state_->flows; }

bool find_tag_collision(const HashSeed& seed, uint64_t search_seed, Tuple* first, Tuple* second) {
  Random random(search_seed);
  std::unordered_map<uint64_t, Tuple> seen;
  seen.reserve(1u << 21);
  for (unsigned attempt = 0; attempt < (1u << 23); ++attempt) {
    Tuple client;
    client.src_ip = 0x01000000u + random.below(0xdf000000u - 0x01000000u);
    client.src_port = static_cast<uint16_t>(1024 + random.below(64512));
    client.dst_ip = 0x0a000001u;
    client.dst_port = 443;
    HashResult hash = hash_key(canonical_key(client).key, seed);
    uint64_t slot = (static_cast<uint64_t>(hash.b0) << kTagBits) | hash.tag;
    auto found = seen.find(slot);
    if (found != seen.end()) {
      if (!(canonical_key(found->second).key == canonical_key(client).key)) {
        *first = found->second;
        *second = client;
        return true;
      }
      continue;
    }
    seen.emplace(slot, client);
  }
  return false;
}

const char* origin_name(int origin) {
  static const char* names[] = {"legit",   "forged-random", "forged-live", "syn",      "non-tcp",
                                "non-ipv4", "fragment",     "malformed",   "fcs-error"};
  return (origin >= 0 && origin < 9) ? names[origin] : "?";
}

const char* segment_kind_name(int kind) {
  static const char* names[] = {"none", "syn",        "syn-ack",      "handshake-ack",
                                "data", "ack",        "retransmit",   "keepalive",
                                "window-probe", "fin", "rst"};
  return (kind >= 0 && kind < 11) ? names[kind] : "?";
}

}  // namespace ackf
