// Pipelined no-bus-latency SRAM model
#include "sram.h"

#include <cstdio>
#include <cstdlib>

namespace tb {

namespace {
Data72 from_words(const uint32_t* words) {
  Data72 data;
  data.low = words[0] | (static_cast<uint64_t>(words[1]) << 32);
  data.high = static_cast<uint8_t>(words[2] & 0xFF);
  return data;
}
std::string nanoseconds(Time time) {
  char text[32];
  snprintf(text, sizeof text, "%.3f ns", time / 1e6);
  return text;
}
}  // namespace

Sram::Sram(Bench& bench, uint64_t seed) : bench_(bench), memory_(1u << 19), random_(seed * 0x9E3779B97F4A7C15ull + 1) {
  // power-up contents are arbitrary
  for (auto& word : memory_) word = garbage();
  sram_value_ = garbage();
  update_pins();

  // Our enable turns off at the SRAM at its latest against the SRAM clock at its
  // earliest, and turns on at our pad at its earliest against the SRAM's release
  // arriving there at its latest, as in the budget's turnaround checks. Both are
  // applied as delays, so that no event is scheduled before the edge that makes it.
  const SramTiming& t = timing_;
  Time on_early = (t.clock_path_max + t.duty_and_tree + 2 * t.board_max) - (t.enable_path_min - t.enable_tree);
  Time off_late = (t.enable_path_max + t.enable_tree + t.board_max) - (t.clock_path_min - t.duty_and_tree + t.board_min);
  sram_window_delay_ = on_early;
  our_release_stretch_ = on_early + off_late;
}

Data72 Sram::garbage() {
  random_ ^= random_ << 13;
  random_ ^= random_ >> 7;
  random_ ^= random_ << 17;
  Data72 data;
  data.low = random_;
  data.high = static_cast<uint8_t>(random_ >> 29);
  return data;
}

Sram::Control Sram::read_control() const {
  auto& top = bench_.top();
  Control control;
  control.address = top.sram_a & 0x7FFFF;
  control.ce_n = top.sram_ce_n;
  control.we_n = top.sram_we_n;
  control.adv_ld = top.sram_adv_ld;
  return control;
}

Data72 Sram::fpga_out() const { return from_words(bench_.top().sram_dq__out.data()); }
Data72 Sram::fpga_enable() const { return from_words(bench_.top().sram_dq__en.data()); }

void Sram::violation(Time now, const std::string& what) {
  violations_++;
  bench_.checks().fail(now, "SRAM interface: " + what);
}

Time Sram::next_time() const {
  Time next = INT64_MAX;
  if (!drives_.empty()) next = drives_.front().time;
  if (!feedback_.empty() && feedback_.front().first < next) next = feedback_.front().first;
  return next;
}

bool Sram::fire(Time now) {
  bool evaluate = false;
  while (!drives_.empty() && drives_.front().time == now) {
    DriveEvent event = drives_.front();
    drives_.pop_front();
    bool output_enabled = !bench_.top().sram_oe_n;
    switch (event.kind) {
      case DriveKind::BusOn:
        sram_driving_ = output_enabled;
        check_conflict(now);
        break;
      case DriveKind::BusOff:
        sram_driving_ = false;
        check_conflict(now);
        break;
      case DriveKind::OurRelease:
        if (our_release_ == now) {
          our_driving_ = false;
          check_conflict(now);
        }
        break;
      case DriveKind::Data:
        sram_value_ = output_enabled ? event.data : garbage();
        update_pins();
        break;
      default:
        sram_value_ = garbage();
        update_pins();
        break;
    }
  }
  while (!feedback_.empty() && feedback_.front().first == now) {
    // sram_clk_fb is a monitor input only, so no evaluation is forced
    bench_.top().sram_clk_fb = feedback_.front().second;
    feedback_.pop_front();
  }
  return evaluate;
}

void Sram::schedule_drive(Time time, DriveKind kind, const Data72& data) {
  // events arrive nearly in order; keep the queue sorted
  auto it = drives_.end();
  while (it != drives_.begin() && (it - 1)->time > time) --it;
  drives_.insert(it, DriveEvent{time, kind, data});
}

void Sram::update_pins() {
  Data72 enable = fpga_enable();
  Data72 out = fpga_out();
  Data72 value;
  value.low = (enable.low & out.low) | (~enable.low & sram_value_.low);
  value.high = static_cast<uint8_t>((enable.high & out.high) | (~enable.high & sram_value_.high));
  auto& pins = bench_.top().sram_dq;
  pins[0] = static_cast<uint32_t>(value.low);
  pins[1] = static_cast<uint32_t>(value.low >> 32);
  pins[2] = value.high;
}

void Sram::check_conflict(Time now) {
  Data72 enable = fpga_enable();
  bool fpga_driving = enable.low != 0 || enable.high != 0;
  if (fpga_driving) {
    our_driving_ = true;
    our_release_ = -1;
  } else if (our_driving_ && our_release_ < 0) {
    our_release_ = now + our_release_stretch_;
    schedule_drive(our_release_, DriveKind::OurRelease, Data72());
  }
  bool conflict = our_driving_ && sram_driving_;
  if (conflict && !in_conflict_) {
    conflicts_++;
    bench_.checks().fail(now, "SRAM interface: DQ driven by the FPGA and the SRAM at once");
  }
  in_conflict_ = conflict;
}

void Sram::watch(Time now) {
  auto& top = bench_.top();

  // address and control history
  Control control = read_control();
  if (control != control_) {
    if (last_edge_ >= 0 && now > last_edge_ && now - last_edge_ < timing_.hold)
      violation(now, "address or control changed " + nanoseconds(now - last_edge_) + " after sram_clk (hold)");
    control_before_ = control_;
    control_ = control;
    control_changed_ = now;
  }

  // FPGA drive history
  Data72 out = fpga_out();
  Data72 enable = fpga_enable();
  if (out != drive_out_ || enable != drive_enable_) {
    if (pending_write_check_ && now - write_edge_ < timing_.hold && now != write_edge_)
      violation(now, "write data changed " + nanoseconds(now - write_edge_) + " after sram_clk (hold)");
    pending_write_check_ = false;
    Data72 old_out = drive_out_, old_enable = drive_enable_;
    drive_out_ = out;
    drive_enable_ = enable;
    drive_changed_ = now;
    update_pins();
    check_conflict(now);
    (void)old_out;
    (void)old_enable;
  }

  // clock edges and the loop-back
  bool clock = top.sram_clk;
  if (clock != last_clock_) {
    last_clock_ = clock;
    feedback_.emplace_back(now + 2 * timing_.board, clock);
    if (clock) sram_edge(now);
  }
}

void Sram::sram_edge(Time now) {
  last_edge_ = now;

  // sample address and control; board delays of clock and signals cancel
  Control sampled = control_;
  if (control_changed_ == now) {
    violation(now, "address or control changed with the sram_clk rising edge (hold)");
    sampled = control_before_;
  } else if (control_changed_ >= 0 && now - control_changed_ < timing_.setup) {
    violation(now, "address or control set up only " + nanoseconds(now - control_changed_) + " before sram_clk");
  }

  Operation operation;
  if (!sampled.adv_ld) {
    if (!sampled.ce_n) {
      operation.active = true;
      operation.write = !sampled.we_n;
      operation.address = sampled.address;
    }
  } else if (last_operation_.active) {
    // burst continue, linear order on the two low address bits
    operation = last_operation_;
    operation.address = (operation.address & ~3u) | ((operation.address + 1) & 3u);
  }
  last_operation_ = operation;

  pipeline_[2] = pipeline_[1];
  pipeline_[1] = pipeline_[0];
  pipeline_[0] = operation;

  // A read sampled at edge k drives its data tCO after edge k + 1, and a write
  // sampled at edge k takes its data at edge k + 2, so both use the same bus slot.
  // Clock, address and write data share the FPGA output path and the board trace,
  // so the SRAM sees them in the same relation as the FPGA pins do. Read data
  // reaches the input register after both traces and both pad delays.
  const Operation& read_due = pipeline_[1];
  const Operation& due = pipeline_[2];
  Time at_fpga = timing_.fpga_out + 2 * timing_.board + timing_.fpga_in;

  static const bool log_operations = getenv("ACKF_SRAM_LOG") != nullptr;
  if (log_operations && read_due.active && !read_due.write && reads_ + writes_ < 60) {
    const Data72& word = memory_[read_due.address];
    printf("SRAM read  at %.3f us address %05x data %02x%016llx\n", now / 1e9, read_due.address, word.high,
           static_cast<unsigned long long>(word.low));
  }

  // The bus is checked for contention against our enable as the RTL changes it, so
  // the SRAM's own drive window is taken relative to the edge as seen at our pins,
  // delayed and set against our stretched drive to cover the worst enable skew.
  if (read_due.active && !read_due.write) {
    reads_++;
    schedule_drive(now + timing_.clock_to_low_z + sram_window_delay_, DriveKind::BusOn, Data72());
    schedule_drive(now + at_fpga + timing_.output_hold, DriveKind::Garbage, Data72());
    schedule_drive(now + at_fpga + timing_.clock_to_out, DriveKind::Data, memory_[read_due.address]);
    read_drive_scheduled_ = true;
  } else if (read_drive_scheduled_) {
    schedule_drive(now + timing_.clock_to_high_z + sram_window_delay_, DriveKind::BusOff, Data72());
    schedule_drive(now + at_fpga + timing_.output_hold, DriveKind::Garbage, Data72());
    schedule_drive(now + at_fpga + timing_.clock_to_high_z, DriveKind::Release, Data72());
    read_drive_scheduled_ = false;
  }
  if (due.active && due.write) {
    writes_++;
    Data72 out = drive_out_;
    Data72 enable = drive_enable_;
    if (drive_changed_ == now) violation(now, "write data changed with the sram_clk rising edge (hold)");
    else if (drive_changed_ >= 0 && now - drive_changed_ < timing_.setup)
      violation(now, "write data set up only " + nanoseconds(now - drive_changed_) + " before sram_clk");
    if (enable.low != ~0ull || enable.high != 0xFF)
      violation(now, "write data not driven on every DQ bit (unknown value written)");
    if (log_operations && reads_ + writes_ < 60)
      printf("SRAM write at %.3f us address %05x data %02x%016llx\n", now / 1e9, due.address, out.high,
             static_cast<unsigned long long>(out.low));
    memory_[due.address] = out;
    if (on_write) on_write(now, due.address, out);
    pending_write_check_ = true;
    write_edge_ = now;
    write_address_ = due.address;
  }
}

}  // namespace tb
