// Top-level testbench: scheduler, board models and the device under test
#ifndef ACKF_BENCH_H
#define ACKF_BENCH_H

#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <queue>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

namespace tb {

using Time = int64_t;  // femtoseconds
constexpr Time kNs = 1000000;
constexpr Time kUs = 1000 * kNs;
constexpr Time kMs = 1000 * kUs;

class Bench;

// Failure and check bookkeeping shared by every model
class Checks {
 public:
  void pass(uint64_t count = 1) { passed_ += count; }
  void fail(Time time, const std::string& what);
  uint64_t passed() const { return passed_; }
  uint64_t failed() const { return failed_; }
  void set_limit(unsigned limit) { print_limit_ = limit; }

 private:
  uint64_t passed_ = 0;
  uint64_t failed_ = 0;
  unsigned printed_ = 0;
  unsigned print_limit_ = 40;
};

// Anything with its own timeline
class Agent {
 public:
  virtual ~Agent() = default;
  virtual Time next_time() const = 0;
  // Acts at next_time(); returns true if the DUT must be evaluated afterwards
  virtual bool fire(Time now) = 0;
};

// A free-running clock with an offset in ppm and a slow sinusoidal drift
class Clock : public Agent {
 public:
  Clock(double frequency_hz, double offset_ppm, Time phase, std::function<void(bool)> drive);
  void set_drift(double amplitude_ppm, double period_s) {
    drift_amplitude_ = amplitude_ppm;
    drift_period_ = period_s;
  }
  void set_offset(double ppm) { offset_ppm_ = ppm; }
  void set_frequency(double frequency_hz) { nominal_half_ = 0.5e15 / frequency_hz; }
  void stop() { running_ = false; }
  void start(Time now);
  bool running() const { return running_; }
  bool level() const { return level_; }
  double ppm_at(Time now) const;
  Time next_time() const override { return running_ ? next_cached_ : INT64_MAX; }
  bool fire(Time now) override;

 private:
  double nominal_half_;
  double offset_ppm_;
  double drift_amplitude_ = 0.0;
  double drift_period_ = 1e-3;
  long double next_edge_;
  Time next_cached_ = 0;
  bool level_ = false;
  bool running_ = true;
  std::function<void(bool)> drive_;
};

// Test-case actions at given times
class Timeline : public Agent {
 public:
  void at(Time time, std::function<void()> action);
  Time next_time() const override;
  bool fire(Time now) override;

 private:
  struct Item {
    Time time;
    uint64_t order;
    std::function<void()> action;
    bool operator>(const Item& other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };
  std::priority_queue<Item, std::vector<Item>, std::greater<Item>> items_;
  uint64_t order_ = 0;
};

class Phy;
class Sram;
class SpiHost;
class Scoreboard;

struct BenchConfig {
  uint64_t seed = 1;
  double ref_ppm = 0.0;            // reference oscillator offset, moves clk125 and core_clk
  double osc_ppm = 0.0;            // on-chip oscillator offset
  double phy_ppm[8] = {0};
  double drift_ppm = 20.0;         // amplitude of the slow drift of every PHY clock
  double drift_period_s = 2e-3;
  bool trace_vcd = false;
};

class Bench {
 public:
  explicit Bench(const BenchConfig& config);
  ~Bench();

  Vtb_top& top() { return *top_; }
  Time now() const { return now_; }
  Checks& checks() { return checks_; }
  Timeline& timeline() { return timeline_; }
  Phy& phy(unsigned port) { return *phys_[port]; }
  Sram& sram() { return *sram_; }
  SpiHost& spi() { return *spi_; }
  Scoreboard& scoreboard() { return *scoreboard_; }
  const BenchConfig& config() const { return config_; }

  // Runs until the time is reached, or until the predicate holds (checked after evals)
  void run_until(Time end);
  bool run_until(Time end, const std::function<bool()>& done);

  // board inputs
  void set_card_reset(bool asserted);
  void set_phy_interrupt(unsigned line, bool asserted);   // phy_int_n[line], active low
  void set_pll_offset(double ppm);
  void stop_reference();
  void start_reference();
  Clock& reference() { return *reference_; }

  // PLL and oscillator settings reported by the primitive models
  void pll_configured(const int settings[12]);
  void oscillator_configured(int divider);
  bool pll_reported() const { return pll_reported_; }
  double pll_output_hz(unsigned index) const { return pll_hz_[index]; }

  void add_agent(Agent* agent) { agents_.push_back(agent); }
  void add_watcher(std::function<void(Time)> watcher) { watchers_.push_back(std::move(watcher)); }

  // wall-clock and evaluation counters
  uint64_t evaluations() const { return evaluations_; }

 private:
  void evaluate();

  BenchConfig config_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  Time now_ = 0;
  Checks checks_;
  Timeline timeline_;
  std::vector<Agent*> agents_;
  std::vector<std::function<void(Time)>> watchers_;
  std::unique_ptr<Clock> reference_;
  std::vector<std::unique_ptr<Clock>> pll_clocks_;
  std::unique_ptr<Clock> oscillator_;
  std::vector<std::unique_ptr<Phy>> phys_;
  std::unique_ptr<Sram> sram_;
  std::unique_ptr<SpiHost> spi_;
  std::unique_ptr<Scoreboard> scoreboard_;
  bool pll_reported_ = false;
  int pll_settings_[12] = {0};
  double pll_hz_[4] = {0, 0, 0, 0};
  bool reference_running_ = true;
  uint64_t evaluations_ = 0;
};

// The bench that the DPI callbacks report to
Bench* current_bench();

// Test-only fault injection between the DUT and a check (--inject=name), used to
// see each check fail once. True exactly once when the named fault is selected. With
// --inject=name@phase it fires only inside the named phase.
void select_injected_fault(const std::string& name);
void enter_injection_phase(const std::string& phase);
bool inject_once(const char* name);

}  // namespace tb

#endif
