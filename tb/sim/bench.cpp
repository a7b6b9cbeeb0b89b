// Scheduler and board-level setup of the testbench
#include "bench.h"

#include <cmath>
#include <cstdlib>
#include <string>
#include <unistd.h>
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "phy.h"
#include "scoreboard.h"
#include "spi.h"
#include "sram.h"

namespace tb {

namespace {
Bench* active_bench = nullptr;
constexpr double kPi = 3.14159265358979323846;
}

Bench* current_bench() { return active_bench; }

namespace {
std::string injected_fault, injected_phase, current_phase;
bool injected = false;
}

void select_injected_fault(const std::string& name) {
  size_t at = name.find('@');
  injected_fault = name.substr(0, at);
  injected_phase = at == std::string::npos ? std::string() : name.substr(at + 1);
}

void enter_injection_phase(const std::string& phase) { current_phase = phase; }

bool inject_once(const char* name) {
  if (injected || injected_fault != name) return false;
  if (!injected_phase.empty() && injected_phase != current_phase) return false;
  injected = true;
  printf("note: injecting fault %s\n", name);
  return true;
}

void Checks::fail(Time time, const std::string& what) {
  failed_++;
  if (printed_ < print_limit_) {
    printf("FAIL at %.3f us: %s\n", time / 1e9, what.c_str());
    printed_++;
    if (printed_ == print_limit_) printf("(further failures are counted, not printed)\n");
  }
}

// clock

Clock::Clock(double frequency_hz, double offset_ppm, Time phase, std::function<void(bool)> drive)
    : nominal_half_(0.5e15 / frequency_hz), offset_ppm_(offset_ppm), next_edge_(phase),
      next_cached_(phase), drive_(std::move(drive)) {}

double Clock::ppm_at(Time now) const {
  return offset_ppm_ + drift_amplitude_ * std::sin(2.0 * kPi * (now / 1e15) / drift_period_);
}

bool Clock::fire(Time now) {
  level_ = !level_;
  drive_(level_);
  next_edge_ += nominal_half_ / (1.0 + ppm_at(now) * 1e-6);
  next_cached_ = static_cast<Time>(next_edge_);
  return true;
}

void Clock::start(Time now) {
  if (running_) return;
  running_ = true;
  next_edge_ = now + nominal_half_;
  next_cached_ = static_cast<Time>(next_edge_);
}

// timeline

void Timeline::at(Time time, std::function<void()> action) { items_.push(Item{time, order_++, std::move(action)}); }

Time Timeline::next_time() const { return items_.empty() ? INT64_MAX : items_.top().time; }

bool Timeline::fire(Time now) {
  while (!items_.empty() && items_.top().time == now) {
    auto action = items_.top().action;
    items_.pop();
    action();
  }
  return true;
}

// bench

Bench::Bench(const BenchConfig& config) : config_(config) {
  active_bench = this;
  context_ = std::make_unique<VerilatedContext>();
  top_ = std::make_unique<Vtb_top>(context_.get(), "tb_top");

  auto& top = *top_;
  top.card_reset_n = 0;
  top.phy_int_n = 3;
  top.sram_clk_fb = 0;
  top.sim_pll_clk = 0;
  top.sim_osc_clk = 0;
  top.ref_clk = 0;

  reference_ = std::make_unique<Clock>(25e6, config.ref_ppm, 3 * kNs, [this](bool level) { top_->ref_clk = level; });
  oscillator_ = std::make_unique<Clock>(310e6 / 128, config.osc_ppm, 11 * kNs,
                                        [this](bool level) { top_->sim_osc_clk = level; });
  for (unsigned index = 0; index < 4; index++) {
    pll_clocks_.push_back(std::make_unique<Clock>(125e6, config.ref_ppm, INT64_MAX / 2, [this, index](bool level) {
      if (level) top_->sim_pll_clk |= (1u << index);
      else top_->sim_pll_clk &= ~(1u << index);
    }));
    pll_clocks_.back()->stop();
  }

  for (unsigned port = 0; port < 8; port++) {
    Time phase = static_cast<Time>((port * 1373 + config.seed * 577) % 8000) * 1000;
    phys_.push_back(std::make_unique<Phy>(*this, port, config.phy_ppm[port], phase + kNs));
    phys_.back()->clock().set_drift(config.drift_ppm, config.drift_period_s * (1.0 + 0.13 * port));
  }
  sram_ = std::make_unique<Sram>(*this, config.seed);
  spi_ = std::make_unique<SpiHost>(*this, 12.5e6 * (1.0 - 50e-6));
  scoreboard_ = std::make_unique<Scoreboard>(*this);

  agents_.push_back(&timeline_);
  agents_.push_back(reference_.get());
  agents_.push_back(oscillator_.get());
  for (auto& clock : pll_clocks_) agents_.push_back(clock.get());
  for (auto& phy : phys_) agents_.push_back(phy.get());
  agents_.push_back(sram_.get());
  agents_.push_back(spi_.get());

  // first evaluation runs the initial blocks, which report the PLL settings
  evaluate();
}

Bench::~Bench() {
  top_->final();
#if VM_COVERAGE
  // one coverage file per process, merged by the coverage report
  if (const char* directory = getenv("ACKF_COVERAGE_DIR")) {
    std::string path = std::string(directory) + "/coverage_" + std::to_string(getpid()) + ".dat";
    context_->coveragep()->write(path.c_str());
  }
#endif
  active_bench = nullptr;
}

void Bench::pll_configured(const int settings[12]) {
  for (int i = 0; i < 12; i++) pll_settings_[i] = settings[i];
  int clki_div = settings[0], clkfb_div = settings[1], feedback_div = settings[2];
  double reference_hz = 25e6;
  double vco_hz = reference_hz / clki_div * clkfb_div * feedback_div;
  if (vco_hz < 400e6 || vco_hz > 800e6)
    checks_.fail(now_, "PLL VCO at " + std::to_string(vco_hz / 1e6) + " MHz is outside 400 to 800 MHz");
  double vco_period_fs = 1e15 / vco_hz;
  for (unsigned index = 0; index < 4; index++) {
    int divider = settings[3 + index];
    bool enabled = (settings[7] >> index) & 1;
    pll_hz_[index] = enabled ? vco_hz / divider : 0.0;
    if (!enabled || divider <= 0) continue;
    auto& clock = *pll_clocks_[index];
    clock.set_frequency(vco_hz / divider);
    // every output starts at a common VCO edge 1 us in, shifted by its phase
    long double phase = 1e9 + vco_period_fs * settings[8 + index] / 8.0;
    while (phase < 1e9) phase += vco_period_fs * divider;
    clock.stop();
    clock.start(static_cast<Time>(phase) - static_cast<Time>(0.5e15 / (vco_hz / divider)));
  }
  pll_reported_ = true;
}

void Bench::oscillator_configured(int divider) {
  if (divider <= 0) {
    checks_.fail(now_, "OSCG divider must be positive");
    return;
  }
  oscillator_->set_frequency(310e6 / divider);
}

void Bench::set_card_reset(bool asserted) { top_->card_reset_n = asserted ? 0 : 1; }

void Bench::set_phy_interrupt(unsigned line, bool asserted) {
  if (asserted) top_->phy_int_n &= ~(1u << line);
  else top_->phy_int_n |= (1u << line);
}

void Bench::set_pll_offset(double ppm) {
  reference_->set_offset(ppm);
  for (auto& clock : pll_clocks_) clock->set_offset(ppm);
}

void Bench::stop_reference() { reference_->stop(); }
void Bench::start_reference() { reference_->start(now_); }

void Bench::evaluate() {
  top_->eval();
  evaluations_++;
  for (auto& phy : phys_) phy->watch(now_);
  sram_->watch(now_);
  for (auto& watcher : watchers_) watcher(now_);
}

void Bench::run_until(Time end) { run_until(end, nullptr); }

bool Bench::run_until(Time end, const std::function<bool()>& done) {
  if (done && done()) return true;
  while (true) {
    Time next = INT64_MAX;
    for (auto* agent : agents_) {
      Time time = agent->next_time();
      if (time < next) next = time;
    }
    if (next > end) {
      now_ = end;
      return done ? done() : true;
    }
    now_ = next;
    bool evaluate_needed = false;
    for (auto* agent : agents_)
      if (agent->next_time() == next) evaluate_needed |= agent->fire(next);
    if (evaluate_needed) {
      evaluate();
      if (done && done()) return true;
    }
  }
}

}  // namespace tb

// DPI from the primitive models
extern "C" void ackf_sim_pll_config(int clki_div, int clkfb_div, int feedback_div, int op_div, int os_div,
                                    int os2_div, int os3_div, int enabled, int phase_op, int phase_os,
                                    int phase_os2, int phase_os3) {
  int settings[12] = {clki_div, clkfb_div, feedback_div, op_div, os_div, os2_div, os3_div,
                      enabled, phase_op, phase_os, phase_os2, phase_os3};
  if (tb::current_bench()) tb::current_bench()->pll_configured(settings);
}

extern "C" void ackf_sim_oscg_config(int divider) {
  if (tb::current_bench()) tb::current_bench()->oscillator_configured(divider);
}
