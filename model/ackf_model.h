// Bit-exact reference model of the flow table, window rules, SYN cookie and frame classes
#ifndef ACKF_MODEL_H
#define ACKF_MODEL_H

#include <array>
#include <cstddef>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace ackf {

// table geometry
constexpr unsigned kBucketBits = 17;
constexpr unsigned kBuckets = 1u << kBucketBits;
constexpr unsigned kAddressBits = 19;
constexpr unsigned kSlots = 1u << kAddressBits;
constexpr unsigned kTagBits = 21;
constexpr unsigned kFieldBits = 11;
constexpr unsigned kGranuleShift = 21;
constexpr uint32_t kGranule = 1u << kGranuleShift;
constexpr unsigned kStashDepth = 4;
constexpr unsigned kMaxMoves = 31;
constexpr unsigned kWscaleOff = 15;
constexpr unsigned kLearnScale = 14;  // cws of a learned entry

// TCP flag bits
constexpr uint8_t kFin = 1u << 0;
constexpr uint8_t kSyn = 1u << 1;
constexpr uint8_t kRst = 1u << 2;
constexpr uint8_t kPsh = 1u << 3;
constexpr uint8_t kAck = 1u << 4;
constexpr uint8_t kUrg = 1u << 5;
constexpr uint8_t kEce = 1u << 6;
constexpr uint8_t kCwr = 1u << 7;

// 72-bit SRAM word: bits [63:0] in low, [71:64] in high
struct Word72 {
  uint64_t low = 0;
  uint8_t high = 0;

  bool operator==(const Word72& other) const { return low == other.low && high == other.high; }
  bool operator!=(const Word72& other) const { return !(*this == other); }
  uint32_t field(unsigned lsb, unsigned width) const;
  void set_field(unsigned lsb, unsigned width, uint32_t value);

  // DPI bit-vector layout: words[0] = bits [31:0], words[2][7:0] = bits [71:64]
  void to_words(uint32_t words[3]) const;
  static Word72 from_words(const uint32_t words[3]);
  std::string hex() const;
};

// Canonical flow key: side 0 is the lower endpoint
struct Key {
  uint32_t ip0 = 0;
  uint32_t ip1 = 0;
  uint16_t port0 = 0;
  uint16_t port1 = 0;

  bool operator==(const Key& other) const {
    return ip0 == other.ip0 && ip1 == other.ip1 && port0 == other.port0 && port1 == other.port1;
  }
  // 16-bit hash word j = key[16j+15:16j], j = 0..5
  uint16_t hash_word(unsigned j) const;

  // DPI layout of key[95:0]: words[0] = {port0, port1}, words[1] = ip1, words[2] = ip0
  void to_words(uint32_t words[3]) const;
  static Key from_words(const uint32_t words[3]);
  std::string text() const;
};

// Addresses in the sender's orientation
struct Tuple {
  uint32_t src_ip = 0;
  uint32_t dst_ip = 0;
  uint16_t src_port = 0;
  uint16_t dst_port = 0;
};

struct CanonicalKey {
  Key key;
  unsigned dir = 0;  // 0: the sender is side 0
};

CanonicalKey canonical_key(const Tuple& tuple);
Tuple sender_tuple(const Key& key, unsigned dir);

// hashing
using HashSeed = std::array<uint32_t, 8>;  // HASH_SEED0..7

struct HashResult {
  uint32_t b0 = 0;   // 17 bits
  uint32_t b1 = 0;   // 17 bits
  uint32_t tag = 0;  // 21 bits
};

HashResult hash_key(const Key& key, const HashSeed& seed);
uint32_t tag_fold(uint32_t tag);
uint32_t sram_address(unsigned bank, uint32_t bucket, unsigned slot);

// entry layout
struct Entry {
  uint32_t tag = 0;
  unsigned age = 0;
  unsigned client_side = 0;
  unsigned cws = 0;
  uint32_t hi[2] = {0, 0};
  uint32_t edge[2] = {0, 0};

  bool operator==(const Entry& other) const;
};

Word72 pack(const Entry& entry);
Entry unpack(const Word72& word);

// window arithmetic
uint32_t up(uint32_t value);
uint32_t val(uint32_t field);
uint32_t maxf(uint32_t a, uint32_t b);
int32_t seq_diff(uint32_t a, uint32_t b);
uint32_t max_window(unsigned scale);

struct Scales {
  unsigned side[2] = {0, 0};
};
Scales entry_scales(unsigned client_side, unsigned cws, unsigned server_wscale);

// One non-SYN TCP segment as the parser hands it to the flow engine
struct Segment {
  Key key;
  unsigned dir = 0;
  uint32_t seq = 0;
  uint32_t ack = 0;
  uint16_t len = 0;
  uint16_t win = 0;
  uint8_t flags = 0;
  uint8_t port = 0;
  uint8_t handle = 0;

  uint32_t end() const;  // seq + len + FIN
};

struct WindowChecks {
  bool c1 = false;
  bool c2 = false;
  bool c3 = false;
  bool c4 = false;
  bool pass() const { return c1 && c2 && c3 && c4; }
};

WindowChecks window_checks(const Entry& entry, const Segment& segment, unsigned server_wscale);
bool window_pass(const Entry& entry, const Segment& segment, unsigned server_wscale);
Entry window_update(const Entry& entry, const Segment& segment, unsigned server_wscale,
                    unsigned epoch);
Entry fresh_entry(uint32_t tag, const Segment& segment, unsigned cws, unsigned server_wscale,
                  unsigned epoch);

// SYN cookie
using Secret = std::array<uint32_t, 8>;  // SECRET0..7

unsigned mss_index(unsigned mss);
unsigned mss_of_index(unsigned index);

// Client orientation: the client is the sender of the SYN and of the ACK that carries the cookie
uint32_t cookie_mac(const Tuple& client, uint16_t slot, unsigned mss_index, unsigned cws,
                    const Secret& secret);
uint32_t cookie_make(const Tuple& client, uint16_t slot, unsigned mss_index, unsigned cws,
                     const Secret& secret);

struct CookieResult {
  bool valid = false;
  unsigned cws = 0;
  bool previous = false;  // matched the previous secret and slot
};

// Double-buffered secret and slot as the host bus holds them
struct CookieKeys {
  Secret shadow_secret{};
  uint16_t shadow_slot = 0;
  Secret current{};
  Secret previous{};
  uint16_t slot_current = 0;
  uint16_t slot_previous = 0;
  bool previous_valid = false;
  bool committed = false;  // the reset pair is never checked

  void commit();
  void reset();
  uint32_t issue(const Tuple& client, unsigned mss_index, unsigned cws) const;
  CookieResult verify(const Tuple& sender, uint32_t ack) const;
};

// S8 operation and result codes, as in the trace
enum OpKind { OP_LOOKUP = 0, OP_INSERT = 1, OP_MOVE = 2, OP_SCRUB = 3, OP_FLUSH = 4, OP_LEARN = 5 };
enum OpResult {
  RES_MISS = 0,
  RES_HIT = 1,
  RES_INSERTED = 2,
  RES_MOVED = 3,
  RES_EVICTED = 4,
  RES_NOOP = 5,
  RES_STASHED = 6,
  RES_CLEARED = 7
};
const char* op_kind_name(int kind);
const char* op_result_name(int result);

struct StashEntry {
  bool valid = false;
  unsigned origin_bank = 0;
  uint32_t origin_bucket = 0;
  Word72 data;
  unsigned moves = 0;
};

// What one S8 operation did
struct OpOutcome {
  int result = RES_NOOP;
  int where = -1;                       // -1, 0..3 candidate slot, 4 + i stash i
  Word72 entry;                         // entry written or updated, 0 if none
  int address = -1;                     // SRAM address written, -1 if none
  std::vector<unsigned> queued_moves;   // stash indices of the MOVE ops queued
  bool evicted = false;
  Word72 evicted_entry;
  unsigned tag_hits_failed = 0;         // tag-matching candidates that failed the window
  unsigned cleared = 0;                 // valid bits cleared by SCRUB
  int pend = -1;                        // pending entry an INSERT or LEARN wrote, -1 if none
  std::string pending_error;            // how the record's pending entry disagrees with the model
};

// The entry an insert will write, held by the engine's serial from the cookie result to
// the insert's own S8
struct PendingEntry {
  int serial = -1;
  uint32_t bucket0 = 0;
  uint32_t tag = 0;
  unsigned port = 0;
  unsigned handle = 0;
  bool aged = false;  // the age field is set only by a passing check, which also makes the insert skip its lookup
  Word72 data;
};

// One pending check: a LOOKUP that missed at S8, checked against one pending entry
struct PendingCheck {
  bool pass = false;
  bool aged = false;  // false while the entry's age field is still undefined
  Word72 entry;       // the pending entry after the check
  std::string error;
};

// Model counts; engine counter numbers of the register map in brackets
struct EngineCounters {
  uint64_t lookups = 0;            // [0] LOOKUP ops
  uint64_t hits = 0;               // [1] LOOKUP, INSERT or LEARN_INSERT that ended HIT-PASS
  uint64_t misses = 0;             // [2] LOOKUP ops that missed
  uint64_t cookie_valid = 0;       // [3] counted by ReferenceFilter
  uint64_t cookie_invalid = 0;     // [4] counted by ReferenceFilter
  uint64_t inserts = 0;            // [5] INSERT or LEARN_INSERT that wrote a new entry
  uint64_t moves = 0;              // [6] MOVE ops that placed their entry
  uint64_t evictions = 0;          // [7] entries lost by INSERT, LEARN_INSERT or MOVE
  uint64_t scrubbed = 0;           // [8] valid bits cleared by SCRUB
  uint64_t flushes = 0;            // [9] FLUSH ops
  uint64_t learned = 0;            // [10] LEARN_INSERT ops that wrote a new entry
  uint64_t tag_window_fails = 0;   // [11] LOOKUP ops with a tag hit and no passing candidate
};

// The table replays operations in the order it is given; it never schedules
class FlowTable {
 public:
  explicit FlowTable(const HashSeed& seed = HashSeed{}, unsigned server_wscale = 7);

  void set_seed(const HashSeed& seed) { seed_ = seed; }
  const HashSeed& seed() const { return seed_; }
  void set_server_wscale(unsigned scale) { server_wscale_ = scale & 15; }
  unsigned server_wscale() const { return server_wscale_; }
  void set_epoch(unsigned epoch) { epoch_ = epoch & 3; }
  unsigned epoch() const { return epoch_; }

  // S8 operations
  OpOutcome lookup(const Segment& segment);
  // An insert naming a pending serial writes that entry's data; -1 builds the fresh entry.
  OpOutcome insert(const Segment& segment, unsigned cws, int pend = -1);
  OpOutcome learn_insert(const Segment& segment, int pend = -1);
  OpOutcome move(unsigned stash_index);
  OpOutcome scrub(unsigned bank, uint32_t bucket);
  OpOutcome flush();

  // LOOKUP without any change of state or counters
  OpOutcome probe(const Segment& segment) const;

  // Pending entries, created at a valid cookie result (the cookie's cws) or a learning
  // miss's result (kLearnScale) with the server scale set at that moment. Serials count
  // from 0 after clear(). Both calls return or carry what was wrong, if anything.
  std::string add_pending(int serial, const Segment& segment, unsigned cws);
  PendingCheck pending_check(int serial, const Segment& segment, unsigned epoch);
  const std::map<int, PendingEntry>& pending() const { return pending_; }

  // state
  void clear();
  bool valid(uint32_t address) const;
  const Word72& word(uint32_t address) const;
  const StashEntry& stash(unsigned index) const;
  void poke(uint32_t address, const Word72& word, bool valid);
  void poke_stash(unsigned index, const StashEntry& entry);
  size_t occupancy() const;
  size_t stash_occupancy() const;

  EngineCounters counters;

 private:
  OpOutcome lookup_core(const Segment& segment, bool update);
  OpOutcome insert_core(const Segment& segment, unsigned cws, int pend);

  HashSeed seed_;
  unsigned server_wscale_;
  unsigned epoch_ = 0;
  std::vector<uint8_t> valid_;
  std::vector<Word72> words_;
  std::array<StashEntry, kStashDepth> stash_{};
  // MOVE ops queued per stash entry, and how many of them a flush made stale
  std::array<unsigned, kStashDepth> pending_moves_{};
  std::array<unsigned, kStashDepth> stale_moves_{};
  std::map<int, PendingEntry> pending_;
  int next_pending_ = 0;
};

// One ackf_s8_retire call of the DUT trace
struct TraceRecord {
  int kind = 0;
  int port = 0;
  int handle = 0;
  Key key;
  int dir = 0;
  uint32_t seq = 0;
  uint32_t ack = 0;
  int len = 0;
  int win = 0;
  int flags = 0;
  int cws = 0;
  int stash_index = 0;
  uint32_t scrub_address = 0;  // {bank, bucket}: SRAM address without the slot bit
  int epoch = 0;
  int result = 0;
  int where = -1;
  Word72 entry;
  int pend = -1;  // serial of the pending entry an INSERT or LEARN wrote
};

// Replays one traced operation and returns what the model did
OpOutcome replay(FlowTable& table, const TraceRecord& record);
// The segment a LOOKUP, INSERT or LEARN record carries
Segment record_segment(const TraceRecord& record);
// Empty when the trace matches the model, else a description of every field that differs
std::string compare(const TraceRecord& record, const OpOutcome& outcome);
// The same for one traced pending check; the age is compared only once it is defined
std::string compare_check(const PendingCheck& expected, bool pass, const Word72& entry);

// Frame classes of the parser
enum FrameClass {
  CLASS_LOOKUP = 0,
  CLASS_SYN = 1,
  CLASS_NON_IPV4 = 2,
  CLASS_NON_TCP = 3,
  CLASS_FRAGMENT = 4,
  CLASS_MALFORMED = 5
};
const char* frame_class_name(int frame_class);

// POLICY register bits (1 = pass)
enum PolicyBit {
  POLICY_NON_IPV4 = 0,
  POLICY_NON_TCP = 1,
  POLICY_FRAGMENT = 2,
  POLICY_MALFORMED = 3,
  POLICY_SHED = 4,
  POLICY_TABLE_UNAVAILABLE = 5
};
constexpr unsigned kPolicyReset = 0x23;

struct Classification {
  FrameClass frame_class = CLASS_MALFORMED;
  Segment segment;   // valid for CLASS_LOOKUP (port and handle left 0)
  Tuple tuple;       // valid for every TCP class, sender orientation
  bool tcp = false;  // IPv4 TCP header parsed
  // A segment whose total length overruns the frame is malformed, but the card has
  // looked it up before the frame ended; the segment holds what it looked up.
  bool lookup_anyway = false;
};

struct FrameStatus {
  bool good = false;
  bool fcs_error = false;
  bool runt = false;
  bool oversize = false;
  unsigned length = 0;
};

uint32_t crc32(const uint8_t* data, size_t length);
// The frame holds destination MAC through FCS
FrameStatus frame_status(const std::vector<uint8_t>& frame);
Classification classify(const std::vector<uint8_t>& frame);
// Verdict of a frame that is not looked up; SYN always passes
bool policy_pass(FrameClass frame_class, unsigned policy);

// frame builder
enum Layer3 { L3_IPV4 = 0, L3_IPV6 = 1, L3_ARP = 2, L3_RAW = 3 };
enum Layer4 { L4_TCP = 0, L4_UDP = 1, L4_ICMP = 2, L4_OTHER = 3 };

struct VlanTag {
  uint16_t tpid = 0x8100;
  uint16_t tci = 0;
};

struct TcpOptions {
  int mss = -1;              // -1: absent
  int wscale = -1;           // -1: absent
  bool sack_permitted = false;
  bool timestamps = false;
  uint32_t ts_value = 0;
  uint32_t ts_echo = 0;
  std::vector<uint8_t> raw;  // appended after the others, then padded with NOP to 4 bytes
};

struct FrameSpec {
  std::array<uint8_t, 6> dst_mac{{0x02, 0, 0, 0, 0, 2}};
  std::array<uint8_t, 6> src_mac{{0x02, 0, 0, 0, 0, 1}};
  std::vector<VlanTag> vlan;
  Layer3 layer3 = L3_IPV4;
  Layer4 layer4 = L4_TCP;
  uint16_t raw_ethertype = 0x88B5;  // L3_RAW

  // IPv4
  uint32_t src_ip = 0;
  uint32_t dst_ip = 0;
  uint8_t tos = 0;
  uint16_t ip_id = 0;
  bool dont_fragment = true;
  bool more_fragments = false;
  uint16_t fragment_offset = 0;  // 8-byte units
  uint8_t ttl = 64;
  int protocol = -1;             // -1: from layer4
  std::vector<uint8_t> ip_options;
  int ip_version = 4;
  int ihl = -1;                  // -1: from the options
  int total_length = -1;         // -1: computed
  bool bad_ip_checksum = false;

  // TCP and UDP
  uint16_t src_port = 0;
  uint16_t dst_port = 0;
  uint32_t seq = 0;
  uint32_t ack = 0;
  uint8_t flags = kAck;
  uint16_t window = 0;
  uint16_t urgent = 0;
  TcpOptions options;
  int data_offset = -1;          // -1: from the options
  std::vector<uint8_t> payload;

  // frame
  int truncate_to = -1;          // keep this many bytes before the FCS, -1: all
  bool pad = true;               // pad to 64 bytes with FCS
  bool fcs_error = false;
};

std::vector<uint8_t> build_frame(const FrameSpec& spec);

// Whole filter on segments in arrival order: lookup, on a miss a cookie check and an
// insert, then every queued move. For model-only runs; the testbench replays S8 order.
struct SegmentVerdict {
  bool pass = false;
  OpOutcome lookup;
  bool cookie_checked = false;
  CookieResult cookie;
  bool inserted = false;
  bool learned = false;
  OpOutcome insert;
  unsigned moves_run = 0;
};

struct FrameVerdict {
  bool pass = false;
  FrameClass frame_class = CLASS_MALFORMED;
  FrameStatus status;
  bool looked_up = false;
  SegmentVerdict segment;
};

class ReferenceFilter {
 public:
  explicit ReferenceFilter(const HashSeed& seed = HashSeed{}, unsigned server_wscale = 7);

  SegmentVerdict process_segment(const Segment& segment);
  FrameVerdict process_frame(const std::vector<uint8_t>& frame, unsigned port);
  void run_moves(std::vector<unsigned> pending, unsigned* count);
  void scrub_all();
  void advance_epoch();

  FlowTable table;
  CookieKeys cookies;
  unsigned policy = kPolicyReset;
  bool filter_enabled = true;
  bool learn_active = false;
};

// traffic generator
enum FrameOrigin {
  ORIGIN_LEGIT = 0,
  ORIGIN_FORGED_RANDOM = 1,  // ACK with a random 4-tuple
  ORIGIN_FORGED_LIVE = 2,    // ACK on a live 4-tuple with random seq and ack
  ORIGIN_SYN = 3,            // SYN that opens no flow
  ORIGIN_NON_TCP = 4,
  ORIGIN_NON_IPV4 = 5,
  ORIGIN_FRAGMENT = 6,
  ORIGIN_MALFORMED = 7,
  ORIGIN_FCS_ERROR = 8       // legitimate-looking segment with a bad FCS
};
const char* origin_name(int origin);

enum SegmentKind {
  SEG_NONE = 0,
  SEG_SYN,
  SEG_SYN_ACK,
  SEG_HANDSHAKE_ACK,
  SEG_DATA,
  SEG_PURE_ACK,
  SEG_RETRANSMIT,
  SEG_KEEPALIVE,
  SEG_WINDOW_PROBE,
  SEG_FIN,
  SEG_RST
};
const char* segment_kind_name(int kind);

struct GenFrame {
  uint64_t index = 0;
  unsigned port = 0;          // outside ports 0..3 carry client to server, inside 4..7 the reverse
  std::vector<uint8_t> bytes; // destination MAC through FCS
  bool legit = false;         // a segment of a legitimate flow: must never be dropped
  FrameOrigin origin = ORIGIN_LEGIT;
  SegmentKind kind = SEG_NONE;
  int64_t flow = -1;          // flow number, -1 if none
  // Index of the latest earlier frame this one causally depends on (the last frame of the
  // same flow that went the other way), -1 if none. It must reach S8 first.
  int64_t causal_after = -1;
};

struct TrafficMix {
  double legit = 0.70;
  double forged_random = 0.12;
  double forged_live = 0.06;
  double syn = 0.02;
  double non_tcp = 0.03;
  double non_ipv4 = 0.03;
  double fragment = 0.02;
  double malformed = 0.01;
  double fcs_error = 0.01;      // chance that a legitimate segment is sent with a bad FCS
};

struct GeneratorConfig {
  uint64_t seed = 1;
  unsigned link_mask = 0xF;         // links that carry traffic
  unsigned concurrent_flows = 16;   // live legitimate flows at a time
  unsigned max_flow_bytes = 200000; // bytes each way, drawn up to this
  TrafficMix mix;
  unsigned server_wscale = 7;       // must equal SERVER_WSCALE
  bool minimum_size = false;        // payloads small enough for 64-byte frames
  double reorder = 0.03;
  double retransmit = 0.03;
  double keepalive = 0.05;
  double zero_window = 0.01;
  double reset = 0.05;              // share of flows that end with RST
  double near_wrap = 0.25;          // share of flows whose ISNs sit just below 2^32
};

struct FlowRecord {
  Tuple client;                     // client orientation
  unsigned link = 0;
  unsigned client_wscale = kWscaleOff;
  unsigned mss = 0;
  uint32_t client_isn = 0;
  uint32_t cookie = 0;
  bool open = false;                // handshake ACK sent
  bool done = false;
  uint64_t frames = 0;
};

class TrafficGenerator {
 public:
  TrafficGenerator(const GeneratorConfig& config, const CookieKeys& cookies);
  ~TrafficGenerator();
  TrafficGenerator(const TrafficGenerator&) = delete;
  TrafficGenerator& operator=(const TrafficGenerator&) = delete;

  GenFrame next();
  std::vector<GenFrame> generate(size_t count);

  // Cookie keys used for new handshakes from now on
  void set_cookie_keys(const CookieKeys& cookies);
  // Opens a legitimate flow on a given client 4-tuple (forced tag collisions); returns its number
  int64_t open_flow(const Tuple& client, unsigned link);
  const std::vector<FlowRecord>& flows() const;

 private:
  struct State;
  State* state_;
};

// Two client tuples whose keys share tag and first bucket under the seed; false if none found
bool find_tag_collision(const HashSeed& seed, uint64_t search_seed, Tuple* first, Tuple* second);

// Deterministic generator used by the model and its tests (xoshiro256**)
class Random {
 public:
  explicit Random(uint64_t seed);
  uint64_t next();
  uint32_t next32() { return static_cast<uint32_t>(next() >> 32); }
  uint32_t below(uint32_t bound);
  double uniform();
  bool chance(double probability) { return uniform() < probability; }

 private:
  uint64_t state_[4];
};

}  // namespace ackf

#endif
