// Register reset sweep of the top-level bench

#pragma once

#include <verilated.h>

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "pin_model.h"

// Accesses that reached a reset port, as reset_checks.sv reports them
struct ResetLanding {
  std::string port;
  int cycle;
  uint64_t time;
};

inline std::vector<ResetLanding>& reset_landings() {
  static std::vector<ResetLanding> landings;
  return landings;
}

inline std::vector<ResetLanding>& reset_releases() {
  static std::vector<ResetLanding> releases;
  return releases;
}

extern "C" void reset_landing(const char* port, int cycle) {
  reset_landings().push_back({port, cycle, Verilated::threadContextp()->time()});
}

extern "C" void reset_release(const char* port) {
  reset_releases().push_back({port, 1, Verilated::threadContextp()->time()});
}

class ResetSweep : public PinModel {
 public:
  explicit ResetSweep(const BenchLink& link) : origin_(link.stream_origin), send_(link.send) {
    read(link.case_dir + "/reset_sweep.txt");
    std::printf("reset sweep: %s domain, port %s, %zu pairs\n", domain_.c_str(), port_.c_str(), pairs_.size());
    for (const Pair& pair : pairs_) last_ = std::max(last_, at(pair.later_us));
    queue(0);
  }

  const char* name() const override { return "reset sweep"; }

  // Queue each later pair shortly before its reset, once the pairs before it have landed
  uint64_t next() const override {
    return queued_ < pairs_.size() ? at(pairs_[queued_].reset_us) - QUEUE_LEAD_FS : UINT64_MAX;
  }

  void fire(Vprach_top&, uint64_t) override { queue(queued_); }

  uint64_t run_until() const override { return last_ + 50 * 1000000000ULL; }

  bool frame(const std::vector<uint8_t>& body, uint64_t) override {
    if (body.size() < 64 || (frame_word(body, 0) >> 16) != 0x0301) return false;
    const uint32_t number = frame_word(body, 1);
    if (number < MODEL_SEQUENCE_BASE || number >= MODEL_SEQUENCE_BASE + 3 * pairs_.size()) return false;
    Answer answer;
    const int accesses = static_cast<int>((frame_word(body, 0) & 0xffff) - 2) / 2;
    for (int i = 0; i < accesses; i++) {
      answer.codes.push_back((frame_word(body, 2 + 2 * i) >> 16) & 3);
      answer.data.push_back(frame_word(body, 3 + 2 * i));
    }
    if (!answers_.emplace(number, answer).second) check(false, "answer " + std::to_string(number) + " arrived twice");
    return true;
  }

  void finish(Vprach_top&, uint64_t) override {
    std::vector<std::vector<int>> landed = landings(UINT64_MAX);

    // Note when the port saw each reset end
    std::vector<std::string> ends(pairs_.size());
    for (const ResetLanding& release : reset_releases()) {
      if (!names_port(release.port)) continue;
      for (size_t k = 0; k < pairs_.size(); k++) {
        const uint64_t next = k + 1 < pairs_.size() ? at(pairs_[k + 1].reset_us) : UINT64_MAX;
        if (release.time >= at(pairs_[k].reset_us) && release.time < next) {
          char text[64];
          std::snprintf(text, sizeof text, "%s%.3f", ends[k].empty() ? "" : " and ",
                        static_cast<double>(release.time - at(pairs_[k].reset_us)) * 1e-9);
          ends[k] += text;
        }
      }
    }

    int first_cycle = 0;
    uint32_t stored = readback_reset_ & readback_mask_;
    for (size_t k = 0; k < pairs_.size(); k++) {
      const std::string pair = "pair " + std::to_string(k);
      const Answer* reset = answer(k, 0);
      const Answer* swept = answer(k, 1);
      const Answer* later = answer(k, 2);

      // Report the landing and the answer of the swept access
      std::string got = swept ? code_name(swept->codes.at(0)) : "no answer";
      const std::string end = ends[k].empty() ? "no release seen" : "released " + ends[k] + " us after the reset request";
      if (landed[k].size() == 1) {
        std::printf("reset sweep %s: %s, access at cycle %d, %s\n", pair.c_str(), end.c_str(), landed[k][0], got.c_str());
      } else {
        std::printf("reset sweep %s: %s, %zu accesses at the port, %s\n", pair.c_str(), end.c_str(), landed[k].size(),
                    got.c_str());
      }
      check(landed[k].size() == 1, pair + ": " + std::to_string(landed[k].size()) + " landings at the port, expected 1");
      check(reset && reset->codes.at(0) == 0, pair + ": reset write not answered OKAY");

      // Judge the swept access by the cycle in which it landed
      if (landed[k].size() == 1) {
        const int cycle = landed[k][0];
        if (cycle == 1) first_cycle++;
        std::string want;
        bool ok;
        if (frames_) {
          ok = cycle <= 0 ? swept == nullptr : swept != nullptr && swept->codes.at(0) == 0;
          want = cycle <= 0 ? "no answer" : "OKAY";
        } else if (cycle <= 0) {
          ok = swept && swept->codes.at(0) == 2;
          want = "SLVERR";
        } else if (cycle == 1) {
          ok = swept && (swept->codes.at(0) == 0 || swept->codes.at(0) == 2);
          want = "OKAY or SLVERR";
        } else {
          ok = swept && swept->codes.at(0) == 0;
          want = "OKAY";
        }
        check(ok, pair + ": access at cycle " + std::to_string(cycle) + " got " + got + ", expected " + want);
        if (swept && swept->codes.at(0) == 0) check(value_ok(access_, swept->data.at(0)), pair + ": swept read " + hex(swept->data.at(0)));
      }

      // Require OKAY and the right values of the later request
      bool later_ok = later != nullptr && later->codes.size() == later_.size() + (readback_ ? 1 : 0);
      for (size_t i = 0; later_ok && i < later_.size(); i++)
        later_ok = later->codes[i] == 0 && value_ok(later_[i], later->data[i]);
      check(later_ok, pair + ": later request not answered OKAY with the expected values");

      // Read back the swept write, which takes effect exactly when it is answered OKAY
      if (readback_ && later_ok) {
        const bool effect = swept && swept->codes.at(0) == 0;
        if (effect) stored = pairs_[k].data & readback_mask_;
        else if (readback_cleared_) stored = readback_reset_ & readback_mask_;
        const uint32_t seen = later->data.back() & readback_mask_;
        std::printf("reset sweep %s: read back %s after the write %s\n", pair.c_str(), hex(seen).c_str(),
                    effect ? "took effect" : "was refused");
        check(seen == stored, pair + ": read back " + hex(seen) + ", expected " + hex(stored));
      }
    }
    std::printf("reset sweep: %d accesses landed in the first cycle after the reset\n", first_cycle);
    check(first_cycle > 0, "no access landed in the first cycle after the reset at port " + port_);
  }

 private:
  struct Pair {
    double reset_us, access_us, later_us;
    int target;
    uint32_t data;
  };
  struct Checked {
    RegisterAccess access;
    uint32_t mask = 0;
    uint32_t value = 0;
  };
  struct Answer {
    std::vector<uint32_t> codes, data;
  };

  // Queue a pair this long before its reset request is due, so that it is sent as if queued at the start
  static constexpr uint64_t QUEUE_LEAD_FS = 100000000ULL;

  uint64_t origin_;
  uint64_t last_ = 0;
  size_t queued_ = 0;
  double step_ns_ = 8.0;
  bool readback_ = false, readback_cleared_ = false;
  uint16_t readback_address_ = 0;
  uint32_t readback_mask_ = 0, readback_reset_ = 0;
  std::string domain_, port_;
  bool frames_ = false;
  RegisterAccess reset_{true, 0, 0};
  Checked access_;
  std::vector<Checked> later_;
  std::vector<Pair> pairs_;
  std::map<uint32_t, Answer> answers_;
  std::function<void(uint64_t, const std::vector<uint8_t>&)> send_;

  // Landings at the port, given to the pair whose access window holds them, up to a time
  std::vector<std::vector<int>> landings(uint64_t until) const {
    std::vector<std::vector<int>> landed(pairs_.size());
    for (const ResetLanding& landing : reset_landings()) {
      if (!names_port(landing.port) || landing.time >= until) continue;
      for (size_t k = 0; k < queued_; k++)
        if (landing.time >= at(pairs_[k].access_us) && landing.time < at(pairs_[k].later_us)) landed[k].push_back(landing.cycle);
    }
    return landed;
  }

  // Place the swept access from the cycles at which the pairs before it landed, counted from the
  // release that the port saw, so the sweep follows the end of the reset wherever it moves. The
  // release moves by a cycle or two from pair to pair with the phase of the domain's clock, and
  // further when a reset waits, so the median of the pairs' offsets for cycle 0 is taken.
  void queue(size_t k) {
    Pair& pair = pairs_[k];
    const uint64_t now = k ? at(pair.reset_us) - QUEUE_LEAD_FS : 0;
    const std::vector<std::vector<int>> landed = landings(now);
    std::vector<double> zero_us;
    for (size_t j = 0; j < k; j++)
      if (landed[j].size() == 1)
        zero_us.push_back(pairs_[j].access_us - pairs_[j].reset_us - landed[j][0] * step_ns_ * 1e-3);
    if (!zero_us.empty()) {
      std::sort(zero_us.begin(), zero_us.end());
      const double zero = zero_us[(zero_us.size() - 1) / 2];
      pair.access_us = pair.reset_us + zero + pair.target * step_ns_ * 1e-3;
      std::printf("reset sweep pair %zu: access placed %.3f us after its reset for cycle %d, from %zu pairs landed\n",
                  k, pair.access_us - pair.reset_us, pair.target, zero_us.size());
    }
    if (pair.access_us <= pair.reset_us || pair.access_us >= pair.later_us)
      check(false, "pair " + std::to_string(k) + ": the swept access falls outside its pair");

    RegisterAccess swept = access_.access;
    if (std::get<0>(swept)) std::get<2>(swept) = pair.data;
    std::vector<RegisterAccess> later;
    for (const Checked& item : later_) later.push_back(item.access);
    if (readback_) later.push_back({false, readback_address_, 0});
    send_(at(pair.reset_us), register_request_wire(sequence(k, 0), {reset_}));
    send_(at(pair.access_us), register_request_wire(sequence(k, 1), {swept}));
    send_(at(pair.later_us), register_request_wire(sequence(k, 2), later));
    queued_ = k + 1;
  }

  uint64_t at(double stream_us) const {
    return origin_ + static_cast<uint64_t>(std::llround(stream_us * 1000000000.0));
  }
  bool names_port(const std::string& path) const {
    std::istringstream parts(path);
    std::string part;
    while (std::getline(parts, part, '.'))
      if (part == port_) return true;
    return false;
  }
  static uint32_t sequence(size_t k, int which) { return MODEL_SEQUENCE_BASE + 3 * static_cast<uint32_t>(k) + which; }
  const Answer* answer(size_t k, int which) const {
    auto found = answers_.find(sequence(k, which));
    return found == answers_.end() ? nullptr : &found->second;
  }
  static bool value_ok(const Checked& item, uint32_t data) {
    return std::get<0>(item.access) || (data & item.mask) == item.value;
  }
  static std::string code_name(uint32_t code) {
    return code == 0 ? "OKAY" : code == 2 ? "SLVERR" : code == 3 ? "DECERR" : "EXOKAY";
  }
  static std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
  }

  // Parse the sweep schedule that the generator wrote
  void read(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
      number++;
      std::istringstream fields(line);
      std::string word;
      if (!(fields >> word) || word[0] == '#') continue;
      const std::string where = path + ":" + std::to_string(number) + ": ";
      if (word == "domain") {
        fields >> domain_;
      } else if (word == "port") {
        fields >> port_;
      } else if (word == "answers") {
        std::string kind;
        fields >> kind;
        if (kind != "frame" && kind != "bridge") throw std::runtime_error(where + "unknown answers '" + kind + "'");
        frames_ = kind == "frame";
      } else if (word == "reset" || word == "access" || word == "later") {
        std::string op, address, first, second;
        fields >> op >> address >> first;
        Checked item;
        if (op == "write") {
          item.access = {true, static_cast<uint16_t>(std::stoul(address, nullptr, 0)), static_cast<uint32_t>(std::stoul(first, nullptr, 0))};
        } else if (op == "read" && (fields >> second)) {
          item.access = {false, static_cast<uint16_t>(std::stoul(address, nullptr, 0)), 0};
          item.mask = static_cast<uint32_t>(std::stoul(first, nullptr, 0));
          item.value = static_cast<uint32_t>(std::stoul(second, nullptr, 0));
        } else {
          throw std::runtime_error(where + "cannot parse '" + line + "'");
        }
        if (word == "reset") reset_ = item.access;
        else if (word == "access") access_ = item;
        else later_.push_back(item);
      } else if (word == "pair") {
        size_t k;
        Pair pair;
        std::string data;
        if (!(fields >> k >> pair.reset_us >> pair.access_us >> pair.later_us >> pair.target >> data) || k != pairs_.size())
          throw std::runtime_error(where + "cannot parse '" + line + "'");
        pair.data = static_cast<uint32_t>(std::stoul(data, nullptr, 0));
        pairs_.push_back(pair);
      } else if (word == "step_ns") {
        if (!(fields >> step_ns_) || step_ns_ <= 0.0) throw std::runtime_error(where + "cannot parse '" + line + "'");
      } else if (word == "readback") {
        std::string address, mask, reset, cleared;
        if (!(fields >> address >> mask >> reset >> cleared) || (cleared != "cleared" && cleared != "kept"))
          throw std::runtime_error(where + "cannot parse '" + line + "'");
        readback_ = true;
        readback_address_ = static_cast<uint16_t>(std::stoul(address, nullptr, 0));
        readback_mask_ = static_cast<uint32_t>(std::stoul(mask, nullptr, 0));
        readback_reset_ = static_cast<uint32_t>(std::stoul(reset, nullptr, 0));
        readback_cleared_ = cleared == "cleared";
      } else {
        throw std::runtime_error(where + "unknown line '" + line + "'");
      }
    }
    if (domain_.empty() || port_.empty() || pairs_.empty() || later_.empty() || !std::get<0>(reset_))
      throw std::runtime_error(path + " lacks its domain, port, reset, later accesses or pairs");
  }
};
