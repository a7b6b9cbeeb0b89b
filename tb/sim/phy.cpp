// RGMII PHY model
#include "phy.h"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {
constexpr Time kTxSampleDelay = 2 * kNs;  // PHY internal delay on TXC
constexpr uint8_t kStatusUp = 0xD;        // full duplex, 1000 Mb/s, link up
constexpr unsigned kMinimumGap = 8;       // shortened gap of the TX MAC
}

Phy::Phy(Bench& bench, unsigned port, double offset_ppm, Time phase)
    : bench_(bench),
      port_(port),
      clock_(125e6, offset_ppm, phase, [this](bool level) {
        auto& top = bench_.top();
        if (level) top.rgmii_rxc |= (1u << port_);
        else top.rgmii_rxc &= ~(1u << port_);
      }) {
  put_pins(kStatusUp, false);
}

void Phy::put_pins(unsigned nibble, bool control) {
  auto& top = bench_.top();
  top.rgmii_rxd = (top.rgmii_rxd & ~(0xFu << (4 * port_))) | ((nibble & 0xF) << (4 * port_));
  if (control) top.rgmii_rx_ctl |= (1u << port_);
  else top.rgmii_rx_ctl &= ~(1u << port_);
}

Time Phy::next_time() const {
  Time next = std::min(clock_.next_time(), data_time_);
  if (!samples_.empty()) next = std::min(next, samples_.front().first);
  return next;
}

bool Phy::fire(Time now) {
  bool evaluate = false;
  if (!samples_.empty() && samples_.front().first == now) {
    bool rising = samples_.front().second;
    samples_.pop_front();
    auto& top = bench_.top();
    bool control = (top.rgmii_tx_ctl >> port_) & 1;
    unsigned nibble = (top.rgmii_txd >> (4 * port_)) & 0xF;
    if (rising) {
      sample_enable_ = control;
      sample_low_ = nibble;
    } else {
      take_byte(now, sample_enable_, control != sample_enable_,
                static_cast<uint8_t>(sample_low_ | (nibble << 4)));
    }
  }
  if (data_time_ == now) {
    put_pins(data_nibble_, data_control_);
    data_time_ = INT64_MAX;
  }
  if (clock_.next_time() == now) {
    clock_.fire(now);
    prepare_next_half(now);
    evaluate = true;
  }
  return evaluate;
}

void Phy::prepare_next_half(Time now) {
  Time next_edge = clock_.next_time();
  if (next_edge == INT64_MAX) return;
  data_time_ = now + (next_edge - now) / 2;
  bool next_rising = !clock_.level();
  if (!next_rising) {
    data_nibble_ = current_byte_ >> 4;
    data_control_ = current_enable_ != current_error_;
    return;
  }

  // choose the byte of the next cycle
  if (state_ == State::Frame && position_ == wire_.size()) {
    frames_sent_++;
    if (on_sent) on_sent(frame_.id, frame_start_, now);
    state_ = State::Gap;
    gap_left_ = frame_.gap_bytes;
  }
  if (state_ == State::Gap && gap_left_ == 0) state_ = State::Idle;
  if (state_ == State::Idle && link_up_ && source && source(frame_)) {
    wire_.assign(7, 0x55);
    wire_.push_back(0xD5);
    wire_.insert(wire_.end(), frame_.bytes.begin(), frame_.bytes.end());
    position_ = 0;
    state_ = State::Frame;
    frame_start_ = next_edge;
    if (on_start) on_start(frame_.id);
  }
  if (state_ == State::Frame) {
    current_byte_ = wire_[position_];
    current_enable_ = true;
    current_error_ = frame_.rx_error_at >= 0 && position_ == 8 + static_cast<size_t>(frame_.rx_error_at);
    position_++;
  } else {
    if (state_ == State::Gap) gap_left_--;
    uint8_t status = link_up_ ? kStatusUp : 0x0;
    current_byte_ = static_cast<uint8_t>(status | (status << 4));
    current_enable_ = false;
    current_error_ = false;
  }
  data_nibble_ = current_byte_ & 0xF;
  data_control_ = current_enable_;
}

void Phy::watch(Time now) {
  bool txc = (bench_.top().rgmii_txc >> port_) & 1;
  if (txc != last_txc_) {
    samples_.emplace_back(now + kTxSampleDelay, txc);
    last_txc_ = txc;
  }
}

void Phy::take_byte(Time now, bool enable, bool error, uint8_t byte) {
  if (!in_frame_) {
    if (!enable) {
      if (error)
        bench_.checks().fail(now, "port " + std::to_string(port_) + ": TX_ER asserted between frames");
      if (idle_bytes_ < 100000) idle_bytes_++;
      return;
    }
    in_frame_ = true;
    receiving_ = TxFrame();
    receiving_.port = port_;
    receiving_.first_time = now;
    if (seen_frame_ && inject_once("gap")) idle_bytes_ = 5;
    receiving_.gap_bytes = idle_bytes_;
    if (seen_frame_) {
      min_gap_ = std::min(min_gap_, idle_bytes_);
      if (idle_bytes_ < kMinimumGap && now >= gap_excused_until)
        bench_.checks().fail(now, "port " + std::to_string(port_) + ": transmit gap of " +
                                      std::to_string(idle_bytes_) + " bytes, under 8");
    }
  }
  if (enable) {
    if (error && !receiving_.tx_error) receiving_.error_at = static_cast<int>(receiving_.bytes.size());
    receiving_.bytes.push_back(byte);
    receiving_.errors.push_back(error);
    receiving_.last_time = now;
    if (error) receiving_.tx_error = true;
    return;
  }

  // end of frame: strip and check the preamble
  in_frame_ = false;
  seen_frame_ = true;
  idle_bytes_ = 1;
  frames_received_++;
  auto& bytes = receiving_.bytes;
  if (!bytes.empty() && inject_once("preamble")) {
    bytes.erase(bytes.begin());
    receiving_.errors.erase(receiving_.errors.begin());
  }
  receiving_.preamble_ok = bytes.size() >= 8 &&
                           std::all_of(bytes.begin(), bytes.begin() + 7, [](uint8_t b) { return b == 0x55; }) &&
                           bytes[7] == 0xD5;
  if (receiving_.preamble_ok) {
    bytes.erase(bytes.begin(), bytes.begin() + 8);
    receiving_.errors.erase(receiving_.errors.begin(), receiving_.errors.begin() + 8);
    if (receiving_.error_at >= 0) receiving_.error_at = std::max(0, receiving_.error_at - 8);
  }
  if (error)
    bench_.checks().fail(now, "port " + std::to_string(port_) + ": TX_ER asserted with TX_EN low at frame end");
  if (on_transmit) on_transmit(receiving_);
}

}  // namespace tb
