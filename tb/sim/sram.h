// Pipelined no-bus-latency 512K x 72 SRAM with board delays and interface checks
#ifndef ACKF_SRAM_H
#define ACKF_SRAM_H

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "bench.h"

namespace tb {

// Assumed part, board and FPGA pad figures, the same as the SRAM timing budget
struct SramTiming {
  Time fpga_out = 4000000;    // output register to pad
  Time fpga_in = 500000;      // pad to input register
  Time board = 700000;        // trace delay each way
  Time clock_to_out = 3000000;
  Time output_hold = 1300000;
  Time setup = 1400000;
  Time hold = 400000;
  Time clock_to_low_z = 1300000;   // assumed equal to the output hold
  Time clock_to_high_z = 3000000;  // assumed equal to the clock-to-out

  // Contention corners: the clk125 edge to the pad of the forwarded clock and of the
  // drive enable, the trace range and the clock's duty and tree spread together
  Time clock_path_min = 2480000, clock_path_max = 2760000;
  Time enable_path_min = 2000000, enable_path_max = 4300000;
  Time board_min = 600000, board_max = 800000;
  Time duty_and_tree = 350000;
  Time enable_tree = 150000;
};

struct Data72 {
  uint64_t low = 0;
  uint8_t high = 0;
  bool operator==(const Data72& other) const { return low == other.low && high == other.high; }
  bool operator!=(const Data72& other) const { return !(*this == other); }
};

class Sram : public Agent {
 public:
  Sram(Bench& bench, uint64_t seed);

  Time next_time() const override;
  bool fire(Time now) override;
  void watch(Time now);

  const Data72& word(uint32_t address) const { return memory_[address]; }
  uint64_t reads() const { return reads_; }
  uint64_t writes() const { return writes_; }
  uint64_t violations() const { return violations_; }
  uint64_t conflicts() const { return conflicts_; }

  // every word written, with the time of the SRAM clock edge that took it
  std::function<void(Time, uint32_t, const Data72&)> on_write;

 private:
  struct Control {
    uint32_t address = 0;
    bool ce_n = true, we_n = true, adv_ld = false;
    bool operator!=(const Control& other) const {
      return address != other.address || ce_n != other.ce_n || we_n != other.we_n || adv_ld != other.adv_ld;
    }
  };
  struct Operation {
    bool active = false;
    bool write = false;
    uint32_t address = 0;
  };
  enum class DriveKind { Garbage, Data, Release, BusOn, BusOff, OurRelease };
  struct DriveEvent {
    Time time;
    DriveKind kind;
    Data72 data;
  };

  Control read_control() const;
  Data72 fpga_out() const;
  Data72 fpga_enable() const;
  void sram_edge(Time now);
  void schedule_drive(Time time, DriveKind kind, const Data72& data);
  void update_pins();
  void check_conflict(Time now);
  void violation(Time now, const std::string& what);
  Data72 garbage();

  Bench& bench_;
  SramTiming timing_;
  std::vector<Data72> memory_;
  uint64_t random_;

  // pin history
  Control control_;
  Control control_before_;
  Time control_changed_ = -1;
  Data72 drive_out_, drive_enable_;
  Time drive_changed_ = -1;
  bool last_clock_ = false;
  Time last_edge_ = -1;
  bool hold_check_pending_ = false;

  // SRAM pipeline, one entry per SRAM clock edge
  std::deque<Time> edges_;          // internal edge times still to act on
  Operation pipeline_[3];           // [0] newest
  Operation last_operation_;

  // output drive
  std::deque<DriveEvent> drives_;
  bool sram_driving_ = false;
  bool read_drive_scheduled_ = false;
  Data72 sram_value_;
  bool in_conflict_ = false;
  bool pending_write_check_ = false;
  Time write_edge_ = 0;
  uint32_t write_address_ = 0;

  // sram_clk_fb loop-back
  std::deque<std::pair<Time, bool>> feedback_;

  // worst enable skew, as a delay of the SRAM's drive window and a stretch of ours
  Time sram_window_delay_ = 0, our_release_stretch_ = 0;
  bool our_driving_ = false;
  Time our_release_ = -1;

  uint64_t reads_ = 0, writes_ = 0, violations_ = 0, conflicts_ = 0;
};

}  // namespace tb

#endif
