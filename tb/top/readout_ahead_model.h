// Read-outs timed ahead of reports

#pragma once

#include "pin_model.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

// Times full-size read-outs so that each data frame starts just before a chosen report reaches
// the transmitter, and checks that the report then waits behind the whole frame. The report's
// unblocked start is taken from the same occasion in a reference slot without read-outs, and the
// request-to-frame time from a probe read-out sent while no report is due, so the timing follows
// any change of the design's latency.
struct ReadoutAheadModel : PinModel {
  struct Read {
    uint32_t address = 0;
    uint32_t bytes = 0;
    int slot = -1;       // stream slot of the report to hold back, -1 for the probe
    int occasion = 0;
    double lead_us = 0.0;
    uint32_t sequence = 0;
    uint64_t sent = 0;
    bool answered = false;
    bool judged = false;
    uint64_t data_start = 0;
    uint64_t data_end = 0;
    double predicted_us = 0.0;
  };

  BenchLink link;
  std::vector<uint8_t> capture;
  int reference_slot = -1;
  double probe_at_us = 0.0;
  std::vector<Read> reads;
  std::map<int, uint64_t> reference_start;
  uint64_t request_to_frame = 0;
  int armed = -1;
  uint64_t last_activity = 0;

  static constexpr uint64_t BYTE_FS = 8000000;
  static constexpr uint64_t SLOT_FS = 500000000000ull;
  static constexpr uint64_t PREAMBLE_BYTES = 8;
  static constexpr uint64_t BOUNDARY_BYTES = 20;
  static constexpr double HOLD_MARGIN_US = 0.75;

  explicit ReadoutAheadModel(const BenchLink& bench) : link(bench) {
    std::ifstream file(link.case_dir + "/readout_ahead.txt");
    std::string line;
    while (std::getline(file, line)) {
      if (line.empty() || line[0] == '#') continue;
      std::istringstream fields(line);
      std::string kind;
      fields >> kind;
      Read read;
      if (kind == "capture") {
        std::string name;
        fields >> name;
        std::ifstream data(link.case_dir + "/" + name, std::ios::binary);
        capture.assign(std::istreambuf_iterator<char>(data), std::istreambuf_iterator<char>());
      } else if (kind == "reference") {
        fields >> reference_slot;
      } else if (kind == "probe" && fields >> probe_at_us >> read.address >> read.bytes) {
        reads.insert(reads.begin(), read);
      } else if (kind == "ahead" && fields >> read.slot >> read.occasion >> read.address >> read.bytes >> read.lead_us) {
        reads.push_back(read);
      } else {
        failures.push_back("readout_ahead.txt: unparsed line '" + line + "'");
      }
    }
    if (reads.empty() || reads.front().slot != -1 || reference_slot < 0 || capture.empty())
      failures.push_back("readout_ahead.txt needs a capture, a reference slot and a probe");
    else
      send(reads.front(), link.stream_origin + static_cast<uint64_t>(probe_at_us * 1.0e9));
    std::printf("readout ahead: %zu read-outs timed ahead of reports of slots after %d\n", reads.size() - 1,
                reference_slot);
  }

  const char* name() const override { return "readout ahead"; }

  double us(uint64_t fs) const { return static_cast<double>(fs) * 1.0e-9 - static_cast<double>(link.stream_origin) * 1.0e-9; }

  void send(Read& read, uint64_t at) {
    static uint32_t next_sequence = MODEL_SEQUENCE_BASE + 0x5000;
    std::vector<uint8_t> body = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x88, 0xb5};
    read.sequence = next_sequence++;
    read.sent = at;
    for (uint32_t word : {0x04010004u, read.sequence, read.address, read.bytes})
      for (int shift = 24; shift >= 0; shift -= 8) body.push_back(static_cast<uint8_t>(word >> shift));
    link.send(at, frame_wire(body));
  }

  // Compare a data frame with the model's capture
  void check_data(const Read& read, const std::vector<uint8_t>& body) {
    const uint32_t status = frame_word(body, 3) >> 24;
    const uint32_t carried = frame_word(body, 3) & 0xffff;
    bool ok = status == 0 && carried == read.bytes && frame_word(body, 2) == read.address &&
              body.size() >= 14 + 16 + read.bytes + 4 && read.address + read.bytes <= capture.size();
    for (uint32_t n = 0; ok && n < read.bytes; n++) ok = body[30 + n] == capture[read.address + n];
    char text[128];
    std::snprintf(text, sizeof text, "data frame from 0x%06x, status %u, %u bytes", read.address, status, carried);
    check(ok, std::string(text) + ", not equal to the capture");
  }

  bool frame(const std::vector<uint8_t>& body, uint64_t end_fs) override {
    const uint32_t type = frame_word(body, 0) >> 16;
    const uint64_t start_fs = end_fs - (PREAMBLE_BYTES + body.size()) * BYTE_FS;

    // Judge the frame after a data frame timed ahead of a report
    if (armed >= 0) {
      Read& read = reads[armed];
      read.judged = true;
      armed = -1;
      const int slot = static_cast<int>(frame_word(body, 1));
      const int occasion = static_cast<int>(frame_word(body, 2) >> 30);
      const double gap_ns = static_cast<double>(start_fs - read.data_end) * 1.0e-6;
      const double held_us = us(start_fs) - read.predicted_us;
      const double frame_us = static_cast<double>(read.data_end - read.data_start) * 1.0e-9;
      char text[320];
      std::snprintf(text, sizeof text,
                    "the frame after the data frame (%.3f to %.3f us) has type 0x%04x, slot %d, occasion %d and starts "
                    "%.0f ns after it and %.3f us after the unblocked start of the report of slot %d occasion %d",
                    us(read.data_start), us(read.data_end), type, slot, occasion, gap_ns, held_us, read.slot,
                    read.occasion);
      const bool ok = type == 0x0201 && slot == read.slot && occasion == read.occasion &&
                      start_fs - read.data_end <= BOUNDARY_BYTES * BYTE_FS && held_us >= frame_us - read.lead_us - HOLD_MARGIN_US;
      std::printf("readout ahead: %s%s\n", text, ok ? ", held back by the whole frame" : "");
      check(ok, std::string(text) + ", so that report was not held back by the whole frame");
    }

    // Note the unblocked report starts of the reference slot
    if (type == 0x0201 && static_cast<int>(frame_word(body, 1)) == reference_slot)
      reference_start[static_cast<int>(frame_word(body, 2) >> 30)] = start_fs;
    if (type != 0x0501) return false;

    // Take the data frames of this model's own requests
    int index = -1;
    for (size_t i = 0; i < reads.size(); i++)
      if (!reads[i].answered && reads[i].sequence == frame_word(body, 1)) index = static_cast<int>(i);
    if (index < 0) return false;
    Read& read = reads[index];
    read.answered = true;
    read.data_start = start_fs;
    read.data_end = end_fs;
    last_activity = end_fs;
    check_data(read, body);

    // Time the other read-outs once the probe has shown how long a request takes to its frame
    if (read.slot < 0) {
      request_to_frame = start_fs - read.sent;
      std::printf("readout ahead: probe data frame starts %.3f us after its request\n", request_to_frame * 1.0e-9);
      for (Read& ahead : reads) {
        if (ahead.slot < 0) continue;
        const auto found = reference_start.find(ahead.occasion);
        if (found == reference_start.end()) {
          check(false, "no report of occasion " + std::to_string(ahead.occasion) + " in the reference slot");
          continue;
        }
        const uint64_t predicted = found->second + static_cast<uint64_t>(ahead.slot - reference_slot) * SLOT_FS;
        const uint64_t at = predicted - static_cast<uint64_t>(ahead.lead_us * 1.0e9) - request_to_frame;
        ahead.predicted_us = us(predicted);
        if (at <= end_fs) {
          check(false, "the read-out for slot " + std::to_string(ahead.slot) + " is due before the probe returned");
          continue;
        }
        send(ahead, at);
        std::printf("readout ahead: read-out for slot %d occasion %d sent at %.3f us, its report due at %.3f us\n",
                    ahead.slot, ahead.occasion, us(at), ahead.predicted_us);
      }
    } else {
      armed = index;
    }
    return true;
  }

  uint64_t run_until() const override {
    for (const Read& read : reads)
      if (!read.answered || (read.slot >= 0 && !read.judged)) return std::max(last_activity, read.sent) + 200000000000ull;
    return 0;
  }

  void finish(Vprach_top&, uint64_t) override {
    for (const Read& read : reads) {
      if (!read.answered) check(false, "the read-out from byte " + std::to_string(read.address) + " was never answered");
      else if (read.slot >= 0 && !read.judged) check(false, "no frame followed the data frame from byte " + std::to_string(read.address));
    }
  }
};
