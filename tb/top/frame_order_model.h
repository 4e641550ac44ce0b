// Frame order on the RGMII transmit pins

#pragma once

#include "pin_model.h"

#include <cstdio>
#include <fstream>
#include <sstream>

// Checks that the data frame of each read-out listed in frame_order.txt is followed at the next
// frame boundary by a report, so that the report has waited behind it. The model only watches
// and takes no frame.
struct FrameOrderModel : PinModel {
  struct Watch {
    uint32_t address;
    bool seen = false;
  };

  BenchLink link;
  std::vector<Watch> watches;
  int armed = -1;
  uint64_t data_start = 0;
  uint64_t data_end = 0;

  // Byte times of the interframe gap, and host cycles that the transmitter may take to decide
  static constexpr uint64_t BYTE_FS = 8000000;
  static constexpr uint64_t GAP_BYTES = 12;
  static constexpr uint64_t SLACK_BYTES = 8;
  static constexpr uint64_t PREAMBLE_BYTES = 8;

  explicit FrameOrderModel(const BenchLink& bench) : link(bench) {
    std::ifstream file(link.case_dir + "/frame_order.txt");
    std::string line;
    while (std::getline(file, line)) {
      if (line.empty() || line[0] == '#') continue;
      std::istringstream fields(line);
      std::string kind;
      uint32_t address = 0;
      if (fields >> kind >> address && kind == "behind") watches.push_back({address});
      else failures.push_back("frame_order.txt: unparsed line '" + line + "'");
    }
    std::printf("frame order: %zu read-out frames must hold back a report\n", watches.size());
  }

  const char* name() const override { return "frame order"; }

  double us(uint64_t fs) const { return static_cast<double>(fs - link.stream_origin) * 1.0e-9; }

  bool frame(const std::vector<uint8_t>& body, uint64_t end_fs) override {
    const uint32_t type = frame_word(body, 0) >> 16;
    const uint64_t start_fs = end_fs - (PREAMBLE_BYTES + body.size()) * BYTE_FS;

    // Judge the frame that follows a watched data frame
    if (armed >= 0) {
      const uint64_t gap = start_fs - data_end;
      char text[256];
      std::snprintf(text, sizeof text,
                    "frame order: the frame after the read-out data from 0x%06x (%.3f to %.3f us) is of type "
                    "0x%04x and starts %.0f ns after it",
                    watches[armed].address, us(data_start), us(data_end), type, static_cast<double>(gap) * 1.0e-6);
      const bool ok = type == 0x0201 && gap <= (GAP_BYTES + SLACK_BYTES) * BYTE_FS;
      std::printf("%s%s\n", text, ok ? ", a report held back" : "");
      check(ok, std::string(text) + ", not a report held back at the next frame boundary");
      armed = -1;
    }

    // Arm on a data frame of a watched read-out
    if (type == 0x0501) {
      for (size_t i = 0; i < watches.size(); i++) {
        if (!watches[i].seen && frame_word(body, 2) == watches[i].address) {
          watches[i].seen = true;
          armed = static_cast<int>(i);
          data_start = start_fs;
          data_end = end_fs;
        }
      }
    }
    return false;
  }

  void finish(Vprach_top&, uint64_t) override {
    for (const Watch& watch : watches)
      check(watch.seen, "frame order: no data frame from 0x" + std::to_string(watch.address) + " was seen");
    if (armed >= 0) check(false, "frame order: no frame followed the last watched data frame");
  }
};
