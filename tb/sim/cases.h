// Named testbench cases
#ifndef ACKF_CASES_H
#define ACKF_CASES_H

#include <cstdint>
#include <functional>
#include <map>
#include <string>

namespace tb {

struct CaseOptions {
  uint64_t seed = 1;
  uint64_t frames = 0;   // 0: the case's own default
  double time_ms = 0.0;  // 0: the case's own default
  uint64_t fill_flows = 0;  // full-loaded: flows to insert first, 0: the rated load
  double fill_rate = 0.0;   // full-loaded: new flows per second, 0: the rated rate
};

struct CaseResult {
  uint64_t passed = 0;
  uint64_t failed = 0;
};

using CaseFunction = std::function<CaseResult(const CaseOptions&)>;
const std::map<std::string, CaseFunction>& all_cases();

// cases kept in their own files
CaseResult run_short_overflow(const CaseOptions& options);
CaseResult run_capture(const CaseOptions& options);
CaseResult run_capture_shed(const CaseOptions& options);
CaseResult run_queues(const CaseOptions& options);
CaseResult run_deadline(const CaseOptions& options);
CaseResult run_in_phase(const CaseOptions& options);
CaseResult run_control(const CaseOptions& options);
CaseResult run_aging_admission(const CaseOptions& options);
CaseResult run_held_late_pass(const CaseOptions& options);
CaseResult run_two_move_chain_answer(const CaseOptions& options);
CaseResult run_three_move_chain_answer(const CaseOptions& options);
CaseResult run_two_insert_answer(const CaseOptions& options);

}  // namespace tb

#endif
