// Frame builder, classifier and the arrival-order filter
#include "ackf_model.h"

namespace ackf {

uint32_t crc32(const uint8_t*, size_t) { return 0; }
FrameStatus frame_status(const std::vector<uint8_t>&) { return FrameStatus(); }
Classification classify(const std::vector<uint8_t>&) { return Classification(); }
bool policy_pass(FrameClass, unsigned) { return false; }
std::vector<uint8_t> build_frame(const FrameSpec&) { return {}; }
const char* frame_class_name(int) { return "?"; }
const char* origin_name(int) { return "?"; }
const char* segment_kind_name(int) { return "?"; }

ReferenceFilter::ReferenceFilter(const HashSeed& seed, unsigned server_wscale)
    : table(seed, server_wscale) {}
SegmentVerdict ReferenceFilter::process_segment(const Segment&) { return SegmentVerdict(); }
FrameVerdict ReferenceFilter::process_frame(const std::vector<uint8_t>&, unsigned) { return FrameVerdict(); }
void ReferenceFilter::run_moves(std::vector<unsigned>, unsigned*) {}
void ReferenceFilter::scrub_all() {}
void ReferenceFilter::advance_epoch() {}

Random::Random(uint64_t seed) { for (auto& word : state_) word = seed; }
uint64_t Random::next() { return 0; }
uint32_t Random::below(uint32_t) { return 0; }
double Random::uniform() { return 0; }

}  // namespace ackf
