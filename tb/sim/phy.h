// RGMII PHY model: receive clock, DDR data with the PHY's clock delay, transmit checker
#ifndef ACKF_PHY_H
#define ACKF_PHY_H

#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "bench.h"

namespace tb {

// One frame for the PHY to put on the receive pins
struct PhyFrame {
  uint64_t id = 0;
  std::vector<uint8_t> bytes;  // destination MAC through FCS
  int rx_error_at = -1;        // byte index of the frame that carries RX_ER, -1: none
  unsigned gap_bytes = 12;     // idle bytes after the frame
};

// One frame taken from the transmit pins
struct TxFrame {
  unsigned port = 0;
  std::vector<uint8_t> bytes;  // after the SFD
  std::vector<bool> errors;    // TX_ER in each byte time, beside bytes
  Time first_time = 0;         // first nibble of the preamble
  Time last_time = 0;          // last nibble
  bool tx_error = false;
  int error_at = -1;           // first byte sent with TX_ER, which carries no frame data
  bool preamble_ok = false;
  unsigned gap_bytes = 0;      // idle bytes before it
};

class Phy : public Agent {
 public:
  Phy(Bench& bench, unsigned port, double offset_ppm, Time phase);

  // Frames are pulled from this source whenever the receive line is free
  std::function<bool(PhyFrame&)> source;
  // Reports the time the last nibble of a frame was presented
  std::function<void(uint64_t id, Time start, Time end)> on_sent;
  // Reports the first preamble nibble; a long frame's lookup can retire before it ends
  std::function<void(uint64_t id)> on_start;
  std::function<void(const TxFrame&)> on_transmit;

  Clock& clock() { return clock_; }
  void set_link(bool up) { link_up_ = up; }
  void stop_clock() { clock_.stop(); }
  void start_clock(Time now) { clock_.start(now); }
  bool idle() const { return state_ == State::Idle; }
  Time gap_excused_until = 0;  // a transmit reset may cut a frame and its gap
  unsigned port() const { return port_; }

  Time next_time() const override;
  bool fire(Time now) override;

  // called after each DUT evaluation
  void watch(Time now);

  uint64_t frames_sent() const { return frames_sent_; }
  uint64_t frames_received() const { return frames_received_; }
  unsigned min_gap() const { return min_gap_; }

 private:
  enum class State { Idle, Frame, Gap };
  void prepare_next_half(Time now);
  void put_pins(unsigned nibble, bool control);
  void take_byte(Time now, bool enable, bool error, uint8_t byte);

  Bench& bench_;
  unsigned port_;
  Clock clock_;
  bool link_up_ = true;

  // receive stream
  State state_ = State::Idle;
  PhyFrame frame_;
  std::vector<uint8_t> wire_;  // preamble, SFD, frame
  size_t position_ = 0;
  unsigned gap_left_ = 0;
  Time frame_start_ = 0;
  Time data_time_ = INT64_MAX;
  unsigned data_nibble_ = 0;
  bool data_control_ = false;
  uint8_t current_byte_ = 0;
  bool current_enable_ = false;
  bool current_error_ = false;
  uint64_t frames_sent_ = 0;

  // transmit checker
  std::deque<std::pair<Time, bool>> samples_;  // time and edge (true = rising)
  bool last_txc_ = false;
  bool sample_enable_ = false;
  unsigned sample_low_ = 0;
  bool in_frame_ = false;
  TxFrame receiving_;
  unsigned idle_bytes_ = 1000;
  unsigned min_gap_ = 1000;
  uint64_t frames_received_ = 0;
  bool seen_frame_ = false;
};

}  // namespace tb

#endif
