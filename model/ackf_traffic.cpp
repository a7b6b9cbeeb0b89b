// Seeded traffic generator
#include "ackf_model.h"

namespace ackf {

struct TrafficGenerator::State {
  GeneratorConfig config;
  CookieKeys cookies;
  std::vector<FlowRecord> flows;
  uint64_t index = 0;
};

TrafficGenerator::TrafficGenerator(const GeneratorConfig& config, const CookieKeys& cookies)
    : state_(new State) {
  state_->config = config;
  state_->cookies = cookies;
}

TrafficGenerator::~TrafficGenerator() { delete state_; }

GenFrame TrafficGenerator::next() {
  GenFrame frame;
  frame.index = state_->index++;
  return frame;
}

std::vector<GenFrame> TrafficGenerator::generate(size_t count) {
  std::vector<GenFrame> frames;
  for (size_t i = 0; i < count; ++i) frames.push_back(next());
  return frames;
}

void TrafficGenerator::set_cookie_keys(const CookieKeys& cookies) { state_->cookies = cookies; }

int64_t TrafficGenerator::open_flow(const Tuple&, unsigned) { return -1; }

const std::vector<FlowRecord>& TrafficGenerator::flows() const { return state_->flows; }

bool find_tag_collision(const HashSeed&, uint64_t, Tuple*, Tuple*) { return false; }

}  // namespace ackf
