// Host resets of the report path

#pragma once

#include <verilated.h>

#include <cstdint>
#include <fstream>
#include <string>
#include <vector>

// Host resets as report_reset_checks.sv sees them begin, with the held frames that they lose:
// those committed before a DSP reset (the exception of TOP-ER-01) and flagged ones
struct HostReset {
  uint64_t time;
  int lost;
  int flagged_lost;
};

inline std::vector<HostReset>& host_resets() {
  static std::vector<HostReset> resets;
  return resets;
}

extern "C" void host_reset_began(int lost, int flagged_lost) {
  host_resets().push_back({static_cast<uint64_t>(Verilated::threadContextp()->time()), lost, flagged_lost});
}

// A frame and its gap leave in 90 + 12 byte times, and the acknowledgement follows the gap
constexpr uint64_t BYTE_FS = 8000000;
constexpr uint64_t GAP_FS = 12 * BYTE_FS;

// First host reset that began while a frame was on the pins, from its first byte to one byte
// time after its last, or -1
inline int reset_cutting(uint64_t first_byte, uint64_t last_byte) {
  for (size_t i = 0; i < host_resets().size(); i++) {
    const uint64_t t = host_resets()[i].time;
    if (t + BYTE_FS >= first_byte && t <= last_byte + 2 * BYTE_FS) return static_cast<int>(i);
  }
  return -1;
}

// Whether a host reset began after a frame's last byte and before its gap had left, so that
// its acknowledgement was lost and the report may be sent again (HST-FN-03)
inline bool acknowledgement_lost(uint64_t last_byte, uint64_t before) {
  for (const HostReset& reset : host_resets())
    if (reset.time > last_byte && reset.time <= last_byte + GAP_FS + BYTE_FS && reset.time < before) return true;
  return false;
}

// Resets that report_reset_checks.sv placed, against the lines of the case's report_resets.txt
inline int& report_resets_placed() {
  static int placed = 0;
  return placed;
}

extern "C" void report_reset_placed() { report_resets_placed()++; }

inline int report_resets_listed(const std::string& case_dir) {
  std::ifstream in(case_dir + "/report_resets.txt");
  std::string line;
  int listed = 0;
  while (std::getline(in, line))
    if (line.size() > 1 && line[0] != '#') listed++;
  return listed;
}
