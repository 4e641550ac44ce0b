// Top-level testbench

#include <verilated.h>

#include "Vprach_top.h"
#include "pin_model.h"
#include "report_resets.h"

#if VM_TRACE
#include <verilated_fst_c.h>
#endif

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

// Time base in femtoseconds, the precision of the simulation models
constexpr uint64_t FS_PER_NS = 1000000;
constexpr uint64_t FS_PER_US = 1000000000;
constexpr uint64_t NEVER = UINT64_MAX;

constexpr uint64_t SLOT_FS = 500 * FS_PER_US;
constexpr uint64_t FRAME_SYNC_FS = 10000 * FS_PER_US;

// Latency bound of the specification, section Latency
constexpr double LATENCY_BOUND_US = 130.8;

// Zero-delay preamble end, 13,824 input samples after the slot start at the pins
constexpr uint64_t PREAMBLE_END_FS = 450 * FS_PER_US;

// Let both PLLs lock, the resets release and an initial table load before the first frame sync
constexpr uint64_t REF_EDGES_BEFORE_START = 2458;
constexpr uint64_t FRAME_SYNC_DELAY_FS = 1 * FS_PER_NS;
constexpr uint64_t INITIAL_REQUEST_FS = 10 * FS_PER_US;

// Send a commit this long after the start of the slot before the one it is for
constexpr uint64_t COMMIT_OFFSET_FS = 100 * FS_PER_US;

constexpr int ANTENNAS = 8;
constexpr int LANES = 2;
constexpr size_t FRAME_BYTES = 82;
constexpr size_t HEADER_BYTES = 14;
constexpr int REPORT_WORDS = 16;

double wall_seconds() {
  using clock = std::chrono::steady_clock;
  static const auto start = clock::now();
  return std::chrono::duration<double>(clock::now() - start).count();
}

double to_us(uint64_t fs) { return static_cast<double>(fs) / FS_PER_US; }

[[noreturn]] void fatal(const std::string& text) {
  std::printf("FAIL %s\n", text.c_str());
  std::printf("0 passed, 1 failed\n");
  std::fflush(stdout);
  std::exit(1);
}

// Periodic clock with an exact rational period
struct Clock {
  uint64_t origin = 0;
  uint64_t numerator = 0;    // half period = numerator / denominator fs
  uint64_t denominator = 1;
  uint64_t edge = 0;
  uint64_t due = 0;
  uint8_t* pin = nullptr;

  uint64_t edge_time(uint64_t k) const {
    return origin + static_cast<uint64_t>((static_cast<unsigned __int128>(k) * numerator) / denominator);
  }
  uint64_t next() const { return due; }
  void fire() {
    *pin = (edge % 2 == 0) ? 1 : 0;
    edge++;
    due = edge_time(edge);
  }
};

// Frame sync pulses, one per radio frame
struct FrameSync {
  uint64_t origin = 0;
  uint64_t width = 0;
  uint64_t pulse = 0;
  bool high = false;
  uint8_t* pin = nullptr;

  uint64_t next() const { return origin + pulse * FRAME_SYNC_FS + (high ? width : 0); }
  void fire() {
    high = !high;
    *pin = high ? 1 : 0;
    if (!high) pulse++;
  }
};

struct Span {
  double begin;
  double end;
};

bool inside(const std::vector<Span>& spans, double t) {
  for (const Span& s : spans)
    if (t >= s.begin && t < s.end) return true;
  return false;
}

// Forwarded link clock, one edge per bit, silent during stops
struct LinkClock {
  double origin = 0.0;
  double ui = 0.0;
  uint64_t edge = 0;
  uint64_t due = NEVER;
  std::vector<Span> stops;
  uint8_t* pin = nullptr;

  void advance() {
    while (inside(stops, origin + edge * ui)) edge++;
    due = static_cast<uint64_t>(std::llround(origin + edge * ui));
  }
  uint64_t next() const { return due; }
  void fire() {
    *pin = (edge % 2 == 0) ? 1 : 0;
    edge++;
    advance();
  }
};

// Serial data of one lane, only the bit changes are scheduled
struct Lane {
  int antenna = 0;
  int lane = 0;
  std::string side;
  double ppm = 0.0;
  double skew_ui = 0.0;
  double start_ns = 0.0;
  double origin = 0.0;
  double ui = 0.0;
  std::vector<uint16_t> codes;
  std::vector<Span> stops;
  std::vector<std::pair<double, double>> stop_lines;
  uint64_t bit = 0;
  int level = 0;
  int value = 0;
  uint64_t due = NEVER;
  uint8_t* pins = nullptr;
  int pin_bit = 0;

  int bit_value(uint64_t index) const {
    return (codes[index / 10] >> (9 - index % 10)) & 1;
  }
  void advance() {
    const uint64_t total = codes.size() * 10ULL;
    while (bit < total) {
      const double t = origin + (static_cast<double>(bit) + skew_ui) * ui;
      const int v = bit_value(bit);
      bit++;
      if (inside(stops, t) || v == level) continue;
      value = v;
      due = static_cast<uint64_t>(std::llround(t));
      return;
    }
    due = NEVER;
  }
  uint64_t next() const { return due; }
  void fire() {
    level = value;
    if (level) *pins |= static_cast<uint8_t>(1u << pin_bit);
    else       *pins &= static_cast<uint8_t>(~(1u << pin_bit));
    advance();
  }
};

std::vector<std::string> read_lines(const std::string& path) {
  std::ifstream in(path);
  if (!in) fatal("cannot open " + path);
  std::vector<std::string> lines;
  std::string line;
  while (std::getline(in, line)) lines.push_back(line);
  return lines;
}

void read_lane(const std::string& path, Lane& lane) {
  std::ifstream in(path);
  if (!in) fatal("cannot open " + path);
  std::string line;
  long count = -1;
  bool seen_antenna = false, seen_lane = false, seen_ppm = false, seen_skew = false, seen_start = false;

  // Parse the header up to the code count
  while (count < 0 && std::getline(in, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string key;
    fields >> key;
    bool ok = true;
    if (key == "antenna")       { ok = static_cast<bool>(fields >> lane.antenna); seen_antenna = true; }
    else if (key == "lane")     { ok = static_cast<bool>(fields >> lane.lane); seen_lane = true; }
    else if (key == "side")     { ok = static_cast<bool>(fields >> lane.side); }
    else if (key == "ppm")      { ok = static_cast<bool>(fields >> lane.ppm); seen_ppm = true; }
    else if (key == "skew_ui")  { ok = static_cast<bool>(fields >> lane.skew_ui); seen_skew = true; }
    else if (key == "start_ns") { ok = static_cast<bool>(fields >> lane.start_ns); seen_start = true; }
    else if (key == "stop") {
      double begin, length;
      ok = static_cast<bool>(fields >> begin >> length);
      lane.stop_lines.emplace_back(begin, length);
    } else if (key == "codes") {
      ok = static_cast<bool>(fields >> count);
    } else {
      ok = false;
    }
    if (!ok) fatal(path + ": cannot parse '" + line + "'");
  }
  if (count < 0) fatal(path + " has no codes line");
  if (!(seen_antenna && seen_lane && seen_ppm && seen_skew && seen_start))
    fatal(path + " lacks a header field");

  // Read the codes
  lane.codes.reserve(count);
  std::string word;
  while (in >> word) {
    char* end = nullptr;
    const unsigned long code = std::strtoul(word.c_str(), &end, 16);
    if (*end != '\0' || code > 0x3ff) fatal(path + ": bad code '" + word + "'");
    lane.codes.push_back(static_cast<uint16_t>(code));
  }
  if (static_cast<long>(lane.codes.size()) != count)
    fatal(path + ": " + std::to_string(lane.codes.size()) + " codes, header says " + std::to_string(count));
}

struct Expected {
  int slot = 0;
  int occasion = 0;
  int stream_slot = 0;     // slot of the stream, which differs from the slot count after a DSP reset
  bool fields_only = false;
  bool flagged = false;    // stands in for a slot lost to a DSP reset, no latency bound
  std::vector<uint8_t> bytes;
};

// Expected frames of one outcome, and what the frames seen so far left against it
struct Outcome {
  std::string name;
  std::vector<Expected> frames;
  size_t next = 0;
  int passed = 0;
  std::vector<std::string> failures;
  size_t resets_seen = 0;
  uint64_t last_end = 0;
};

// Frames of one or more outcomes, each begun by an outcome comment when there are several
std::vector<Outcome> read_expected(const std::string& path) {
  std::vector<Outcome> outcomes(1);
  bool pending = false, named = false, no_reports = false;
  Expected current;
  const std::vector<std::string> lines = read_lines(path);
  for (size_t n = 0; n < lines.size(); n++) {
    const std::string& line = lines[n];
    const std::string where = path + ":" + std::to_string(n + 1);
    if (line.empty()) continue;
    if (line.rfind("# outcome ", 0) == 0) {
      if (pending) fatal(where + ": frame comment without a frame before it");
      if (!named && !outcomes.back().frames.empty()) fatal(where + ": frames before the first outcome");
      if (named) outcomes.emplace_back();
      outcomes.back().name = line.substr(10);
      named = true;
      continue;
    }
    if (line == "# no reports") {
      no_reports = true;
      continue;
    }
    if (line[0] == '#') {
      int slot, occasion, used = 0;
      if (std::sscanf(line.c_str(), "# slot %d occasion %d%n", &slot, &occasion, &used) == 2) {
        if (pending) fatal(where + ": frame comment without a frame before it");
        current = Expected();
        current.slot = slot;
        current.occasion = occasion;
        current.stream_slot = slot;
        std::istringstream rest(line.substr(used));
        std::string word;
        while (rest >> word) {
          if (word == "fields-only") current.fields_only = true;
          else if (word == "flagged") current.flagged = true;
          else if (word == "stream" && rest >> current.stream_slot) continue;
          else fatal(where + ": cannot parse '" + line + "'");
        }
        pending = true;
      }
      continue;
    }
    if (!pending) fatal(where + ": frame without a slot comment");
    if (line.size() != 2 * FRAME_BYTES) fatal(where + ": frame is not " + std::to_string(FRAME_BYTES) + " bytes");
    for (size_t i = 0; i < FRAME_BYTES; i++) {
      char* end = nullptr;
      const std::string pair = line.substr(2 * i, 2);
      const unsigned long b = std::strtoul(pair.c_str(), &end, 16);
      if (*end != '\0') fatal(where + ": bad hex '" + pair + "'");
      current.bytes.push_back(static_cast<uint8_t>(b));
    }
    outcomes.back().frames.push_back(current);
    pending = false;
  }
  if (pending) fatal(path + ": last frame comment has no frame");
  for (const Outcome& outcome : outcomes)
    if (outcome.frames.empty() && !no_reports) fatal(path + ": outcome '" + outcome.name + "' holds no frame");
  return outcomes;
}

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xffffffffu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

uint32_t payload_word(const std::vector<uint8_t>& frame, int word) {
  const size_t at = HEADER_BYTES + 4 * word;
  return (uint32_t(frame[at]) << 24) | (uint32_t(frame[at + 1]) << 16) | (uint32_t(frame[at + 2]) << 8) | frame[at + 3];
}

// Type, slot count, occasion, generation, link loss flag, antenna and lost masks
constexpr uint32_t FIELDS_ONLY_MASK[REPORT_WORDS] = {0xffffffffu, 0xffffffffu, 0xffffc008u, 0xffff0000u};

const char* word_name(int word) {
  static const char* names[REPORT_WORDS] = {
    "type", "slot count", "occasion, generation, flags", "masks, n_used", "blanked 0-3", "blanked 4-7",
    "root 0 entry", "root 0 power high", "root 0 power low", "root 0 floor high", "root 0 floor low",
    "root 1 entry", "root 1 power high", "root 1 power low", "root 1 floor high", "root 1 floor low"};
  return names[word];
}

// Checks and their tally
struct Tally {
  int passed = 0;
  int failed = 0;
  void check(bool ok, const std::string& text) {
    if (ok) passed++;
    else {
      failed++;
      std::printf("FAIL %s\n", text.c_str());
    }
  }
};

// Frames leaving the RGMII transmit pins
struct RgmiiMonitor {
  uint8_t last_txc = 0;
  int low_nibble = 0;
  bool low_valid = false;
  bool rise_ctl = false;
  bool in_frame = false;
  bool error_seen = false;
  std::vector<uint8_t> bytes;
  uint64_t last_byte_time = 0;

  struct Frame {
    std::vector<uint8_t> bytes;
    bool error;
    uint64_t end_time;
  };
  std::vector<Frame> done;

  void sample(uint8_t txc, uint8_t ctl, uint8_t txd, uint64_t now) {
    if (txc == last_txc) return;
    last_txc = txc;

    // Take the low nibble and TX_EN on the rising edge
    if (txc) {
      rise_ctl = ctl;
      low_nibble = txd & 0xf;
      low_valid = true;
      return;
    }
    if (!low_valid) return;
    low_valid = false;

    // Complete the byte on the falling edge
    const bool enable = rise_ctl;
    const bool error = rise_ctl != static_cast<bool>(ctl);
    if (enable) {
      in_frame = true;
      bytes.push_back(static_cast<uint8_t>(((txd & 0xf) << 4) | low_nibble));
      error_seen |= error;
      last_byte_time = now;
    } else if (in_frame) {
      done.push_back({bytes, error_seen, last_byte_time});
      bytes.clear();
      in_frame = false;
      error_seen = false;
    }
  }
};

// Occasion table of one table file section
struct TableSection {
  bool commit = false;
  int slot = 0;
  int generation = 0;
  int enable[4] = {};
  int kf[4] = {};
  int root0[4] = {};
  int root1[4] = {};
  int mask = -1;
  int bq = 0;
  int th[8] = {};
  bool occasion_seen[4] = {};
};

std::vector<TableSection> read_table(const std::string& path) {
  std::vector<TableSection> sections;
  const std::vector<std::string> lines = read_lines(path);
  for (size_t n = 0; n < lines.size(); n++) {
    const std::string& line = lines[n];
    const std::string where = path + ":" + std::to_string(n + 1);
    if (line.empty() || line[0] == '#') continue;
    TableSection section;
    int o, e, k, r0, r1;
    if (std::sscanf(line.c_str(), "table %d generation %d", &section.slot, &section.generation) == 2) {
      sections.push_back(section);
    } else if (std::sscanf(line.c_str(), "commit %d generation %d", &section.slot, &section.generation) == 2) {
      section.commit = true;
      sections.push_back(section);
    } else if (std::sscanf(line.c_str(), "occasion %d enable %d kf %d root0 %d root1 %d", &o, &e, &k, &r0, &r1) == 5 &&
               !sections.empty() && o >= 0 && o < 4) {
      TableSection& last = sections.back();
      last.enable[o] = e;
      last.kf[o] = k;
      last.root0[o] = r0;
      last.root1[o] = r1;
      last.occasion_seen[o] = true;
    } else if (!sections.empty() &&
               std::sscanf(line.c_str(), "mask %d bq %d th %d %d %d %d %d %d %d %d", &sections.back().mask,
                           &sections.back().bq, &sections.back().th[0], &sections.back().th[1], &sections.back().th[2],
                           &sections.back().th[3], &sections.back().th[4], &sections.back().th[5],
                           &sections.back().th[6], &sections.back().th[7]) == 10) {
    } else {
      fatal(where + ": cannot parse '" + line + "'");
    }
  }
  if (sections.empty() || sections.front().commit) fatal(path + " does not begin with a table line");
  for (const TableSection& section : sections) {
    const bool whole = section.mask >= 0 && section.occasion_seen[0] && section.occasion_seen[1] &&
                       section.occasion_seen[2] && section.occasion_seen[3];
    if (!whole) fatal(path + ": generation " + std::to_string(section.generation) + " is incomplete");
  }
  return sections;
}

// Occasion table registers of the interface document
constexpr uint16_t REG_OCCASION = 0x1000;
constexpr uint16_t REG_GLOBAL = 0x1010;
constexpr uint16_t REG_THRESHOLD = 0x1014;
constexpr uint16_t REG_COMMIT = 0x1034;

// Expected answer of one access, OKAY unless a scripted request says otherwise
enum class Expect { okay, slverr, any };

struct Access {
  bool write;
  uint16_t address;
  uint32_t data;
  Expect expect = Expect::okay;
  uint32_t mask = 0;
  uint32_t value = 0;
};

std::vector<Access> table_accesses(const TableSection& table) {
  std::vector<Access> accesses;
  for (int o = 0; o < 4; o++) {
    const uint32_t value = (uint32_t(table.enable[o] & 1) << 31) | (uint32_t(table.kf[o] & 0x3ff) << 16) |
                           (uint32_t(table.root1[o] & 0x7f) << 8) | uint32_t(table.root0[o] & 0x7f);
    accesses.push_back({true, static_cast<uint16_t>(REG_OCCASION + 4 * o), value});
  }
  accesses.push_back({true, REG_GLOBAL, (uint32_t(table.bq & 0xff) << 8) | uint32_t(table.mask & 0xff)});
  for (int n = 0; n < 8; n++)
    accesses.push_back({true, static_cast<uint16_t>(REG_THRESHOLD + 4 * n), uint32_t(table.th[n] & 0xffff)});
  accesses.push_back({true, REG_COMMIT, 1});
  return accesses;
}

// Register requests of the case script, at stream times
struct ScriptedRequest {
  double at_us = 0.0;
  double deadline_us = -1.0;
  std::string label;
  std::vector<Access> accesses;
};

// One request per block: a request line, its accesses, and an end line
std::vector<ScriptedRequest> read_script(const std::string& path) {
  std::vector<ScriptedRequest> script;
  const std::vector<std::string> lines = read_lines(path);
  bool open = false;
  for (size_t n = 0; n < lines.size(); n++) {
    const std::string where = path + ":" + std::to_string(n + 1) + ": ";
    std::istringstream fields(lines[n]);
    std::string word;
    if (!(fields >> word) || word[0] == '#') continue;
    auto expect_of = [&](const std::string& text) {
      if (text == "OKAY") return Expect::okay;
      if (text == "SLVERR") return Expect::slverr;
      if (text == "ANY") return Expect::any;
      fatal(where + "unknown answer '" + text + "'");
      return Expect::any;
    };
    auto number = [&](const std::string& text) {
      char* end = nullptr;
      const unsigned long value = std::strtoul(text.c_str(), &end, 0);
      if (text.empty() || *end != '\0') fatal(where + "'" + text + "' is not a number");
      return static_cast<uint32_t>(value);
    };
    if (word == "request") {
      if (open) fatal(where + "request inside a request");
      ScriptedRequest request;
      std::string deadline;
      if (!(fields >> request.at_us >> deadline)) fatal(where + "cannot parse the request line");
      request.deadline_us = deadline == "-" ? -1.0 : std::strtod(deadline.c_str(), nullptr);
      std::getline(fields >> std::ws, request.label);
      script.push_back(request);
      open = true;
    } else if (word == "write" || word == "read") {
      if (!open) fatal(where + "access outside a request");
      Access access{word == "write", 0, 0};
      std::string address, data, expect, mask, value;
      if (access.write) {
        if (!(fields >> address >> data >> expect)) fatal(where + "cannot parse the write");
        access.data = number(data);
      } else {
        if (!(fields >> address >> expect >> mask >> value)) fatal(where + "cannot parse the read");
        access.mask = number(mask);
        access.value = number(value);
      }
      access.address = static_cast<uint16_t>(number(address));
      access.expect = expect_of(expect);
      script.back().accesses.push_back(access);
    } else if (word == "end") {
      if (!open || script.back().accesses.empty()) fatal(where + "end without accesses");
      open = false;
    } else {
      fatal(where + "unknown line");
    }
  }
  if (open) fatal(path + ": last request has no end line");
  return script;
}

void put_word(std::vector<uint8_t>& bytes, uint32_t word) {
  for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(word >> shift));
}

// Register request frame from the preamble to the FCS
std::vector<uint8_t> request_frame(uint32_t sequence, const std::vector<Access>& accesses) {
  std::vector<uint8_t> frame = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x88, 0xb5};
  put_word(frame, (0x0101u << 16) | static_cast<uint32_t>(2 + 2 * accesses.size()));
  put_word(frame, sequence);
  for (const Access& access : accesses) {
    put_word(frame, (access.write ? 0x80000000u : 0u) | access.address);
    put_word(frame, access.write ? access.data : 0u);
  }
  while (frame.size() < 60) frame.push_back(0);
  const uint32_t fcs = crc32(frame.data(), frame.size());
  for (int shift = 0; shift < 32; shift += 8) frame.push_back(static_cast<uint8_t>(fcs >> shift));
  std::vector<uint8_t> wire(7, 0x55);
  wire.push_back(0xd5);
  wire.insert(wire.end(), frame.begin(), frame.end());
  return wire;
}

// RGMII receive pins as a PHY with its own clock delay drives them
struct RgmiiDriver {
  struct Pending {
    uint64_t not_before;
    std::vector<uint8_t> bytes;
  };

  uint64_t tick = 0;
  uint8_t* rxc = nullptr;
  uint8_t* ctl = nullptr;
  uint8_t* rxd = nullptr;
  std::vector<Pending> queue;
  std::vector<uint8_t> current;
  size_t position = 0;
  int gap = 0;
  uint8_t byte = 0;
  bool valid = false;

  // Data changes 2 ns ahead of each clock edge, the clock runs at 125 MHz
  uint64_t next() const { return tick * 2 * FS_PER_NS; }
  void fire(uint64_t now) {
    switch (tick % 4) {
      case 0: *rxc = 1; break;
      case 1: *rxd = byte >> 4; *ctl = valid; break;
      case 2: *rxc = 0; break;
      default:
        load(now);
        *rxd = byte & 0xf;
        *ctl = valid;
        break;
    }
    tick++;
  }
  void load(uint64_t now) {
    if (position < current.size()) {
      byte = current[position++];
      valid = true;
      return;
    }
    if (valid) gap = 12;
    byte = 0;
    valid = false;
    if (gap > 0) {
      gap--;
      return;
    }
    if (!queue.empty() && queue.front().not_before <= now) {
      current = queue.front().bytes;
      queue.erase(queue.begin());
      position = 0;
      byte = current[position++];
      valid = true;
    }
  }
};

// Register requests in flight and their answers
struct Request {
  uint32_t sequence;
  std::string label;
  std::vector<Access> accesses;
  uint64_t deadline;
  std::string deadline_text;
  bool settled;
};

// Comparison of the frames with the model's and latency check
struct Checker {
  std::vector<Outcome> outcomes;
  uint64_t stream_origin = 0;
  double bound_us = LATENCY_BOUND_US;
  Tally tally;
  size_t frames_seen = 0;
  double worst_latency_us = -1.0;

  std::vector<Request> requests;
  std::vector<std::unique_ptr<PinModel>>* models = nullptr;

  bool named() const { return !outcomes.front().name.empty(); }

  void answer(const std::vector<uint8_t>& body, const std::string& name) {
    const uint32_t sequence = payload_word(body, 1);
    for (Request& request : requests) {
      if (request.sequence != sequence || request.settled) continue;
      request.settled = true;
      const size_t words = (body.size() - HEADER_BYTES - 4) / 4;
      const size_t needed = 2 + 2 * request.accesses.size();
      if ((payload_word(body, 0) & 0xffff) != needed || words < needed) {
        tally.check(false, name + ": response to " + request.label + " has the wrong length");
        return;
      }
      int refused = 0;
      std::string codes;
      for (size_t i = 0; i < request.accesses.size(); i++) {
        const uint32_t echo = payload_word(body, static_cast<int>(2 + 2 * i));
        const uint32_t data = payload_word(body, static_cast<int>(3 + 2 * i));
        const Access& access = request.accesses[i];
        const bool same = (echo >> 31) == (access.write ? 1u : 0u) && (echo & 0xffff) == access.address;
        const uint32_t code = (echo >> 16) & 3;
        const bool code_ok = access.expect == Expect::any || (access.expect == Expect::okay && code == 0) ||
                             (access.expect == Expect::slverr && code == 2);
        const bool data_ok = access.write || code != 0 || (data & access.mask) == access.value;
        codes += (i ? " " : "") + std::string(code == 0 ? "OKAY" : code == 2 ? "SLVERR" : code == 3 ? "DECERR" : "EXOKAY");
        if (!access.write && code == 0 && access.mask != 0) {
          char read[64];
          std::snprintf(read, sizeof read, "=%08x", data);
          codes += read;
        }
        if (!same || !code_ok || !data_ok) {
          refused++;
          char text[192];
          std::snprintf(text, sizeof text, "%s: access %zu to 0x%04x answered %u%s%s, read 0x%08x (mask 0x%08x, want 0x%08x)",
                        name.c_str(), i, access.address, code, same ? "" : " with a wrong echo",
                        code_ok ? "" : " against the expected code", data, access.mask, access.value);
          tally.check(false, text);
        }
      }
      if (!refused) {
        std::printf("%s: %s answered as expected (%s)\n", name.c_str(), request.label.c_str(), codes.c_str());
        tally.passed++;
      }
      return;
    }
    tally.check(false, name + ": response with sequence number " + std::to_string(sequence) + " answers no request");
  }

  void judge(const RgmiiMonitor::Frame& frame) {
    const size_t index = frames_seen++;
    const std::vector<uint8_t>& raw = frame.bytes;
    char name_text[64];
    const double at_us = to_us(frame.end_time) - to_us(stream_origin);
    std::snprintf(name_text, sizeof name_text, "frame %zu at %.3f us", index, at_us);
    const std::string name = name_text;

    // Check preamble, SFD, length and FCS
    size_t sfd = 0;
    while (sfd < raw.size() && raw[sfd] == 0x55) sfd++;
    const bool preamble_ok = sfd == 7 && sfd < raw.size() && raw[sfd] == 0xd5;
    const std::vector<uint8_t> body(raw.begin() + std::min(raw.size(), sfd + 1), raw.end());
    const bool response = body.size() >= 64 && (payload_word(body, 0) >> 16) == 0x0301;
    const bool fcs_ok = body.size() >= 4 && crc32(body.data(), body.size() - 4) ==
        (uint32_t(body[body.size() - 4]) | (uint32_t(body[body.size() - 3]) << 8) |
         (uint32_t(body[body.size() - 2]) << 16) | (uint32_t(body[body.size() - 1]) << 24));

    // Hand a pin model the frames that are its own, which it checks for their length
    bool taken = false;
    if (fcs_ok && models) {
      for (const auto& model : *models) {
        if (model->frame(body, frame.end_time)) {
          taken = true;
          break;
        }
      }
    }
    const bool length_ok = response || taken || body.size() == FRAME_BYTES;
    const uint64_t first_byte = frame.end_time - (raw.size() - 1) * BYTE_FS;
    if (!taken && !(preamble_ok && fcs_ok && body.size() == FRAME_BYTES) && reset_cutting(first_byte, frame.end_time) >= 0) {
      cut(body, name);
      return;
    }
    tally.check(preamble_ok && length_ok && fcs_ok && !frame.error,
                name + ": " + (preamble_ok ? "" : "bad preamble or SFD, ") +
                (length_ok ? "" : std::to_string(body.size()) + " bytes, ") + (fcs_ok ? "" : "bad FCS, ") +
                (frame.error ? "TX_ER asserted, " : "") + "framing is wrong");
    if (taken) return;

    // Take register responses apart from reports
    if (response) {
      if (fcs_ok) answer(body, name);
      return;
    }
    if (!length_ok) return;

    // Compare with the next frame of the same slot and occasion in every outcome
    const int slot = static_cast<int>(payload_word(body, 1));
    const int occasion = static_cast<int>(payload_word(body, 2) >> 30);
    const std::string label = name + " slot " + std::to_string(slot) + " occasion " + std::to_string(occasion);
    bool placed = false;
    const Expected* matched = nullptr;
    bool matched_equal = false;
    std::string equal_in, differs_in, verdict;
    for (Outcome& outcome : outcomes) {
      const size_t before = outcome.failures.size();
      const Expected* found = nullptr;
      placed |= compare(outcome, body, slot, occasion, label, name, verdict, found, frame.end_time);
      const bool equal = outcome.failures.size() == before;
      if (found && (!matched || (equal && !matched_equal))) {
        matched = found;
        matched_equal = equal;
      }
      std::string& list = outcome.failures.size() == before ? equal_in : differs_in;
      list += (list.empty() ? "[" : " [") + outcome.name + "]";
      if (named()) continue;
      if (outcome.failures.size() == before) {
        std::printf("%s: %s\n", label.c_str(), verdict.c_str());
        tally.passed++;
      }
      for (size_t i = before; i < outcome.failures.size(); i++) tally.check(false, outcome.failures[i]);
    }
    if (named()) {
      if (differs_in.empty()) std::printf("%s: %s\n", label.c_str(), verdict.c_str());
      else if (equal_in.empty()) std::printf("%s: differs in every outcome\n", label.c_str());
      else std::printf("%s: equal for %s, differs for %s\n", label.c_str(), equal_in.c_str(), differs_in.c_str());
    }
    if (!placed) return;

    // Flagged reports stand in for slots that were never processed, so no bound applies
    if (matched->flagged) {
      std::printf("%s: flagged report, no latency bound\n", label.c_str());
      return;
    }

    // Measure from the zero-delay preamble end at the pins
    const uint64_t reference_time = stream_origin + static_cast<uint64_t>(matched->stream_slot) * SLOT_FS +
                                    PREAMBLE_END_FS;
    const double latency_us = frame.end_time >= reference_time ? to_us(frame.end_time - reference_time)
                                                               : -to_us(reference_time - frame.end_time);
    worst_latency_us = std::max(worst_latency_us, latency_us);
    char text[160];
    std::snprintf(text, sizeof text, "%s: latency %.3f us, bound %.3f us", label.c_str(), latency_us, bound_us);
    std::printf("%s\n", text);
    tally.check(latency_us >= 0.0 && latency_us <= bound_us, std::string(text) + ", outside the bound");
  }

  // Take a frame cut by a host reset, which must be the start of the next expected report
  void cut(const std::vector<uint8_t>& body, const std::string& name) {
    std::printf("%s: cut by a host reset after %zu bytes\n", name.c_str(), body.size());
    for (Outcome& outcome : outcomes) {
      const bool start = outcome.next < outcome.frames.size() && body.size() <= FRAME_BYTES &&
                         std::equal(body.begin(), body.end(), outcome.frames[outcome.next].bytes.begin());
      const std::string text = name + ": the frame cut by a host reset is not the start of the next expected report";
      if (named()) {
        if (!start) outcome.failures.push_back(text);
      } else {
        tally.check(start, text);
      }
    }
  }

  // Compare a report with an outcome's next frame of its slot and occasion, which must be found
  static bool compare(Outcome& outcome, const std::vector<uint8_t>& body, int slot, int occasion,
                      const std::string& label, const std::string& name, std::string& verdict,
                      const Expected*& found, uint64_t end_time) {
    size_t match = outcome.next;
    const std::vector<Expected>& expected = outcome.frames;

    // Accept the copy of a report whose acknowledgement a host reset took (HST-FN-03)
    // A flagged report has no acknowledgement, so it is never sent again once it has left.
    if (match > 0 && !expected[match - 1].flagged && expected[match - 1].slot == slot &&
        expected[match - 1].occasion == occasion &&
        std::equal(body.begin(), body.end(), expected[match - 1].bytes.begin()) &&
        acknowledgement_lost(outcome.last_end, end_time)) {
      found = &expected[match - 1];
      outcome.last_end = end_time;
      verdict = "equal, sent again because a host reset took its acknowledgement";
      return true;
    }

    while (match < expected.size() && !(expected[match].slot == slot && expected[match].occasion == occasion)) match++;
    if (match == expected.size()) {
      outcome.failures.push_back(label + " is not expected here (extra, repeated or out of order)");
      return false;
    }

    // Skip exactly the held frames that host resets since the last report lost
    // Only those committed before a DSP reset are the exception of TOP-ER-01. The flagged ones
    // that the store held must be formed again (HST-FN-05), so none of them is skipped.
    int lost = 0, flagged_lost = 0;
    for (; outcome.resets_seen < host_resets().size() && host_resets()[outcome.resets_seen].time < end_time;
         outcome.resets_seen++) {
      lost += host_resets()[outcome.resets_seen].lost;
      flagged_lost += host_resets()[outcome.resets_seen].flagged_lost;
    }
    const size_t skips = match - outcome.next;
    if (flagged_lost > 0)
      std::printf("%s: %d flagged reports held in the store at a host reset, expected again\n", name.c_str(),
                  flagged_lost);
    if (lost > 0 && skips == static_cast<size_t>(lost)) {
      std::printf("%s: %d held reports committed before a DSP reset lost in a host reset\n", name.c_str(), lost);
    } else {
      if (lost > 0)
        outcome.failures.push_back("host resets before " + name + " lose " + std::to_string(lost) +
                                   " held reports, but " + std::to_string(skips) + " are missing");
      for (size_t skipped = outcome.next; skipped < match; skipped++)
        outcome.failures.push_back("slot " + std::to_string(expected[skipped].slot) + " occasion " +
                                   std::to_string(expected[skipped].occasion) + " is missing before " + name);
    }
    const Expected& want = expected[match];
    found = &want;
    outcome.next = match + 1;
    outcome.last_end = end_time;

    // Compare the whole frame or only the fields of a fault slot
    std::vector<std::string> differences;
    for (size_t i = 0; i < HEADER_BYTES; i++)
      if (body[i] != want.bytes[i]) differences.push_back("header byte " + std::to_string(i) + " differs");
    for (int w = 0; w < REPORT_WORDS; w++) {
      const uint32_t mask = want.fields_only ? FIELDS_ONLY_MASK[w] : 0xffffffffu;
      const uint32_t got = payload_word(body, w), wanted = payload_word(want.bytes, w);
      if ((got ^ wanted) & mask) {
        char text[128];
        std::snprintf(text, sizeof text, "word %d (%s) is %08x, expected %08x", w, word_name(w), got, wanted);
        differences.push_back(text);
      }
    }
    if (!want.fields_only && !std::equal(body.end() - 4, body.end(), want.bytes.end() - 4))
      differences.push_back("FCS differs from the expected frame");
    for (const std::string& d : differences) outcome.failures.push_back(label + ": " + d);
    if (differences.empty()) outcome.passed++;
    verdict = want.fields_only ? "fields equal" : "equal";
    return true;
  }

  void finish(bool frame_open) {
    if (frame_open) tally.check(false, "a frame was still on the pins when the run ended");
    for (const Request& request : requests)
      if (!request.settled) tally.check(false, request.label + " was never answered");
    for (Outcome& outcome : outcomes) {
      const size_t before = outcome.failures.size();
      int lost = 0;
      for (; outcome.resets_seen < host_resets().size(); outcome.resets_seen++)
        lost += host_resets()[outcome.resets_seen].lost;
      if (lost > 0 && outcome.next + lost <= outcome.frames.size()) {
        std::printf("the last %d held reports were lost in a host reset after a DSP reset\n", lost);
        outcome.next += lost;
      }
      for (size_t i = outcome.next; i < outcome.frames.size(); i++)
        outcome.failures.push_back("slot " + std::to_string(outcome.frames[i].slot) + " occasion " +
                                   std::to_string(outcome.frames[i].occasion) + " never arrived");
      if (!named())
        for (size_t i = before; i < outcome.failures.size(); i++) tally.check(false, outcome.failures[i]);
    }

    // Take the outcome that every report matched, or show how each one failed
    if (named()) {
      const Outcome* seen = nullptr;
      for (const Outcome& outcome : outcomes)
        if (outcome.failures.empty() && !seen) seen = &outcome;
      if (seen) {
        std::printf("outcome %s matched\n", seen->name.c_str());
        tally.passed += seen->passed + 1;
      } else {
        for (const Outcome& outcome : outcomes)
          for (const std::string& failure : outcome.failures) tally.check(false, "[" + outcome.name + "] " + failure);
        tally.check(false, "the reports match no listed outcome");
      }
    }
    if (worst_latency_us >= 0.0) std::printf("worst latency %.3f us, bound %.3f us\n", worst_latency_us, bound_us);
  }
};

struct Options {
  std::string case_dir;
  std::string expected_path;
  std::string frames_out;
  std::string replay;
  double bound_us = LATENCY_BOUND_US;
  double stop_us = 0.0;
  double progress_us = 100.0;
  std::string trace_path;
  double trace_from_us = 0.0;
  std::string coverage_path;
};

std::string plusarg(const char* name) {
  const std::string prefix = std::string("+") + name;
  const char* match = Verilated::commandArgsPlusMatch(name);
  if (!match || std::strncmp(match, prefix.c_str(), prefix.size()) != 0) return "";
  const char* value = match + prefix.size();
  if (*value == '=') return std::string(value + 1);
  return *value == '\0' ? std::string("1") : std::string();
}

double plusarg_number(const char* name, double fallback) {
  const std::string text = plusarg(name);
  if (text.empty()) return fallback;
  char* end = nullptr;
  const double value = std::strtod(text.c_str(), &end);
  if (*end != '\0') fatal(std::string("+") + name + " is not a number");
  return value;
}

// Recorded frames, one line each: end time in fs, TX_ER seen, bytes from the preamble on
void write_frame(FILE* out, const RgmiiMonitor::Frame& frame) {
  if (!out) return;
  std::fprintf(out, "%" PRIu64 " %d ", frame.end_time, frame.error ? 1 : 0);
  for (uint8_t b : frame.bytes) std::fprintf(out, "%02x", b);
  std::fprintf(out, "\n");
  std::fflush(out);
}

std::vector<RgmiiMonitor::Frame> read_frames(const std::string& path) {
  std::vector<RgmiiMonitor::Frame> frames;
  const std::vector<std::string> lines = read_lines(path);
  for (size_t n = 0; n < lines.size(); n++) {
    std::istringstream fields(lines[n]);
    RgmiiMonitor::Frame frame;
    int error = 0;
    std::string hex;
    if (!(fields >> frame.end_time >> error >> hex) || hex.size() % 2)
      fatal(path + ":" + std::to_string(n + 1) + ": cannot parse the recorded frame");
    frame.error = error != 0;
    for (size_t i = 0; i < hex.size(); i += 2)
      frame.bytes.push_back(static_cast<uint8_t>(std::strtoul(hex.substr(i, 2).c_str(), nullptr, 16)));
    frames.push_back(frame);
  }
  return frames;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->fatalOnError(false);
  setvbuf(stdout, nullptr, _IOLBF, 0);

  // Read the options
  Options options;
  options.case_dir = plusarg("case");
  if (options.case_dir.empty()) fatal("no +case=<stimulus folder>");
  options.expected_path = plusarg("expected");
  if (options.expected_path.empty()) options.expected_path = options.case_dir + "/expected_frames.hex";
  options.frames_out = plusarg("frames_out");
  options.replay = plusarg("replay");
  options.bound_us = plusarg_number("latency_bound_us", LATENCY_BOUND_US);
  options.stop_us = plusarg_number("stop_us", 0.0);
  options.progress_us = plusarg_number("progress_us", options.progress_us);
  options.trace_path = plusarg("trace");
  options.trace_from_us = plusarg_number("trace_from_us", 0.0);
  options.coverage_path = plusarg("coverage");
#if !VM_COVERAGE
  if (!options.coverage_path.empty()) fatal("+coverage needs a model built with coverage");
#endif
  std::printf("case %s\n", options.case_dir.c_str());

  Checker checker;
  checker.bound_us = options.bound_us;

  // Read the expected reports of every outcome
  checker.outcomes = read_expected(options.expected_path);
  int last_slot = 0;
  for (const Outcome& outcome : checker.outcomes) {
    if (outcome.frames.empty()) {
      std::printf("expected no report frames\n");
      continue;
    }
    std::printf("expected %zu report frames of slots %d to %d%s%s\n", outcome.frames.size(), outcome.frames.front().slot,
                outcome.frames.back().slot, outcome.name.empty() ? "" : ", outcome ", outcome.name.c_str());
    for (const Expected& frame : outcome.frames) last_slot = std::max(last_slot, frame.stream_slot);
  }

  // Place time zero of the stream on a reference edge after the lock time
  Clock reference;
  reference.numerator = 1000000000000000ULL;
  reference.denominator = 61440000ULL;
  const uint64_t stream_origin = reference.edge_time(REF_EDGES_BEFORE_START) + FRAME_SYNC_DELAY_FS;
  checker.stream_origin = stream_origin;

  // Plan a request for the initial table and for every commit
  std::vector<uint64_t> request_times;
  for (const TableSection& table : read_table(options.case_dir + "/table.txt")) {
    if (!table.commit && table.generation == 0) continue;
    Request request;
    request.sequence = static_cast<uint32_t>(checker.requests.size() + 1);
    request.accesses = table_accesses(table);
    request.settled = false;
    if (table.commit) {
      if (table.slot < 1) fatal("a commit for slot " + std::to_string(table.slot) + " cannot be sent in time");
      request.label = "commit of generation " + std::to_string(table.generation) + " for slot " + std::to_string(table.slot);
      request_times.push_back(stream_origin + static_cast<uint64_t>(table.slot - 1) * SLOT_FS + COMMIT_OFFSET_FS);
      request.deadline = stream_origin + static_cast<uint64_t>(table.slot) * SLOT_FS;
      request.deadline_text = "before slot " + std::to_string(table.slot) + " started";
    } else {
      request.label = "table of generation " + std::to_string(table.generation);
      request_times.push_back(INITIAL_REQUEST_FS);
      request.deadline = stream_origin;
      request.deadline_text = "before the first frame sync";
    }
    checker.requests.push_back(request);
  }
  const size_t table_requests = checker.requests.size();

  // Add the requests of the case script
  double last_scripted_us = 0.0;
  const std::string script_path = options.case_dir + "/requests.txt";
  if (file_exists(script_path)) {
    for (const ScriptedRequest& scripted : read_script(script_path)) {
      Request request;
      request.sequence = static_cast<uint32_t>(checker.requests.size() + 1);
      request.accesses = scripted.accesses;
      request.settled = false;
      request.label = scripted.label.empty() ? "request " + std::to_string(request.sequence) : scripted.label;
      const double origin_us = to_us(stream_origin);
      if (scripted.at_us + origin_us < 0.0) fatal(request.label + " is placed before power-up");
      request_times.push_back(static_cast<uint64_t>(std::llround((origin_us + scripted.at_us) * FS_PER_US)));
      if (scripted.deadline_us >= 0.0) {
        request.deadline = stream_origin + static_cast<uint64_t>(std::llround(scripted.deadline_us * FS_PER_US));
        char text[64];
        std::snprintf(text, sizeof text, "by %.3f us", scripted.deadline_us);
        request.deadline_text = text;
      } else {
        request.deadline = NEVER;
        request.deadline_text = "before the run ended";
      }
      last_scripted_us = std::max(last_scripted_us, scripted.at_us);
      checker.requests.push_back(request);
    }
  }
  std::printf("%zu register requests, %zu of them from the case script\n", checker.requests.size(),
              checker.requests.size() - table_requests);

  // Run until the last expected report is overdue
  const uint64_t bound_fs = static_cast<uint64_t>(std::llround(options.bound_us * FS_PER_US));
  uint64_t end_time = stream_origin + static_cast<uint64_t>(last_slot) * SLOT_FS +
                      PREAMBLE_END_FS + bound_fs + 20 * FS_PER_US;
  end_time = std::max(end_time, stream_origin + static_cast<uint64_t>((last_scripted_us + 100.0) * FS_PER_US));
  if (options.stop_us > 0) end_time = stream_origin + static_cast<uint64_t>(options.stop_us * FS_PER_US);
  std::printf("latency bound %.3f us\n", options.bound_us);

  // Check recorded frames again without simulating
  if (!options.replay.empty()) {
    const std::vector<RgmiiMonitor::Frame> frames = read_frames(options.replay);
    std::printf("replaying %zu recorded frames from %s\n", frames.size(), options.replay.c_str());
    for (const RgmiiMonitor::Frame& frame : frames) checker.judge(frame);
    checker.finish(false);
    std::printf("%d passed, %d failed\n", checker.tally.passed, checker.tally.failed);
    return checker.tally.failed ? 1 : 0;
  }

  auto top = std::make_unique<Vprach_top>(context.get(), "TOP");
  if (context->timeprecision() != -15) fatal("the model must be built with a time precision of 1 fs");
  reference.pin = &top->ref_clk;

  FrameSync frame_sync;
  frame_sync.origin = stream_origin;
  frame_sync.width = reference.edge_time(2);
  frame_sync.pin = &top->frame_sync;

  Clock crystal;
  crystal.numerator = 20 * FS_PER_NS;
  crystal.pin = &top->clk25;

  RgmiiDriver host;
  host.rxc = &top->rgmii_rxc;
  host.ctl = &top->rgmii_rx_ctl;
  host.rxd = &top->rgmii_rxd;
  for (size_t i = 0; i < checker.requests.size(); i++)
    host.queue.push_back({request_times[i], request_frame(checker.requests[i].sequence, checker.requests[i].accesses)});
  std::stable_sort(host.queue.begin(), host.queue.end(),
                   [](const RgmiiDriver::Pending& a, const RgmiiDriver::Pending& b) { return a.not_before < b.not_before; });

  // Set up the pin models of the case
  BenchLink link;
  link.stream_origin = stream_origin;
  link.case_dir = options.case_dir;
  link.send = [&host](uint64_t not_before, const std::vector<uint8_t>& wire) {
    RgmiiDriver::Pending pending{not_before, wire};
    auto at = std::upper_bound(host.queue.begin(), host.queue.end(), pending,
                               [](const RgmiiDriver::Pending& a, const RgmiiDriver::Pending& b) { return a.not_before < b.not_before; });
    host.queue.insert(at, pending);
  };
  std::vector<std::unique_ptr<PinModel>> models = make_models(link);
  for (const auto& model : models) std::printf("pin model %s\n", model->name());
  checker.models = &models;

  // Read the lanes and set up their sides
  std::vector<Lane> lanes(ANTENNAS * LANES);
  LinkClock link_clocks[2];
  for (int a = 0; a < ANTENNAS; a++) {
    for (int l = 0; l < LANES; l++) {
      Lane& lane = lanes[a * LANES + l];
      const std::string path = options.case_dir + "/lane_a" + std::to_string(a) + "_l" + std::to_string(l) + ".txt";
      read_lane(path, lane);
      if (lane.antenna != a || lane.lane != l) fatal(path + " names another antenna or lane");
      const int side = a < 4 ? 0 : 1;
      if (lane.side != (side ? "right" : "left")) fatal(path + " names the wrong side");
      lane.ui = 1.0e15 / (480.0e6 * (1.0 + lane.ppm * 1.0e-6));
      lane.origin = static_cast<double>(stream_origin) + lane.start_ns * FS_PER_NS;
      const double stream_start = static_cast<double>(stream_origin);
      for (const auto& stop : lane.stop_lines)
        lane.stops.push_back({stream_start + stop.first * FS_PER_NS, stream_start + (stop.first + stop.second) * FS_PER_NS});
      lane.pins = side ? &top->right_lane : &top->left_lane;
      lane.pin_bit = 2 * (a % 4) + l;
      lane.advance();

      // Take the side's clock from its first lane, the others must agree
      LinkClock& clock = link_clocks[side];
      if (a % 4 == 0 && l == 0) {
        clock.origin = lane.origin;
        clock.ui = lane.ui;
        clock.stops = lane.stops;
        clock.pin = side ? &top->right_clk : &top->left_clk;
        clock.advance();
        std::printf("%s side: %+.1f ppm, %zu clock stop(s)\n", lane.side.c_str(), lane.ppm, clock.stops.size());
      } else if (clock.ui != lane.ui || clock.origin != lane.origin || lane.stops.size() != clock.stops.size()) {
        fatal(path + " disagrees with its side's clock");
      }
    }
  }
  std::printf("16 lanes of %zu codes, run ends at %.1f us\n", lanes[0].codes.size(), to_us(end_time - stream_origin));

  // Start every input low
  top->flash_miso = 0;
  top->rgmii_rxc = 0;
  top->rgmii_rx_ctl = 0;
  top->rgmii_rxd = 0;
  top->ref_clk = 0;
  top->frame_sync = 0;
  top->clk25 = 0;
  top->left_clk = 0;
  top->right_clk = 0;
  top->left_lane = 0;
  top->right_lane = 0;

  FILE* frames_out = nullptr;
  if (!options.frames_out.empty()) {
    frames_out = std::fopen(options.frames_out.c_str(), "w");
    if (!frames_out) fatal("cannot write " + options.frames_out);
  }

#if VM_TRACE
  std::unique_ptr<VerilatedFstC> trace;
  bool tracing = false;
  if (!options.trace_path.empty()) {
    context->traceEverOn(true);
    trace = std::make_unique<VerilatedFstC>();
    top->trace(trace.get(), 99);
  }
#else
  if (!options.trace_path.empty()) fatal("+trace needs a model built with TRACE=1");
#endif

  RgmiiMonitor monitor;
  uint64_t steps = 0;
  uint64_t now = 0;
  double next_progress = options.progress_us;
  const double wall_start = wall_seconds();

  // Main loop
  while (true) {
    // Find the next event of the bench or of the model
    uint64_t t = std::min({reference.next(), crystal.next(), frame_sync.next(), host.next(), link_clocks[0].next(),
                           link_clocks[1].next()});
    for (const Lane& lane : lanes) t = std::min(t, lane.next());
    for (const auto& model : models) t = std::min(t, model->next());
    if (top->eventsPending()) t = std::min(t, top->nextTimeSlot());
    if (t > end_time) {
      uint64_t wanted = 0;
      for (const auto& model : models) wanted = std::max(wanted, model->run_until());
      if (options.stop_us > 0 || t > wanted) break;
    }
    if (t < now) fatal("time runs backwards");
    now = t;
    context->time(now);

    // Apply every bench event due now
    if (reference.next() == now) reference.fire();
    if (crystal.next() == now) crystal.fire();
    if (frame_sync.next() == now) frame_sync.fire();
    if (host.next() == now) host.fire(now);
    for (LinkClock& clock : link_clocks)
      if (clock.next() == now) clock.fire();
    for (Lane& lane : lanes)
      if (lane.next() == now) lane.fire();
    for (const auto& model : models)
      if (model->next() == now) model->fire(*top, now);

    top->eval();
    steps++;

#if VM_TRACE
    if (trace) {
      if (!tracing && now >= stream_origin + static_cast<uint64_t>(options.trace_from_us * FS_PER_US)) {
        trace->open(options.trace_path.c_str());
        tracing = true;
      }
      if (tracing) trace->dump(now);
    }
#endif

    // Let the pin models watch their outputs
    for (const auto& model : models) model->sample(*top, now);

    // Watch the RGMII pins
    monitor.sample(top->rgmii_txc, top->rgmii_tx_ctl, top->rgmii_txd, now);
    for (const RgmiiMonitor::Frame& frame : monitor.done) {
      write_frame(frames_out, frame);
      checker.judge(frame);
    }
    monitor.done.clear();

    // End when a register request goes unanswered, because the table would then be wrong
    bool overdue = false;
    for (Request& request : checker.requests) {
      if (request.settled || now <= request.deadline) continue;
      request.settled = true;
      checker.tally.check(false, request.label + " was not answered " + request.deadline_text);
      overdue = true;
    }
    if (overdue) break;

    // End on an assertion, $stop or $finish of the design
    if (context->gotError() || context->gotFinish()) {
      char text[96];
      std::snprintf(text, sizeof text, "the design stopped the run at %.3f us", to_us(now - stream_origin));
      checker.tally.check(false, text);
      break;
    }

    // Report progress
    if (now > stream_origin && to_us(now - stream_origin) >= next_progress) {
      const double simulated = to_us(now - stream_origin);
      std::printf("t = %7.1f us, slot %d, %zu frames, %.1f us/s\n", simulated, static_cast<int>(simulated / 500.0),
                  checker.frames_seen, to_us(now) / (wall_seconds() - wall_start));
      next_progress += options.progress_us;
    }
  }

  checker.finish(monitor.in_frame);
  const int resets_listed = report_resets_listed(options.case_dir);
  if (resets_listed > 0)
    checker.tally.check(report_resets_placed() == resets_listed, std::to_string(report_resets_placed()) + " of " +
                        std::to_string(resets_listed) + " report path resets were placed");
  for (const auto& model : models) {
    model->finish(*top, now);
    checker.tally.passed += model->passed;
    for (const std::string& failure : model->failures)
      checker.tally.check(false, std::string(model->name()) + ": " + failure);
    std::printf("pin model %s: %d checks passed, %zu failed\n", model->name(), model->passed, model->failures.size());
  }
  if (context->errorCount() > 0 && !context->gotError())
    checker.tally.check(false, "the design reported " + std::to_string(context->errorCount()) + " errors");
  if (options.stop_us > 0) checker.tally.check(false, "the run was stopped early at " + std::to_string(options.stop_us) + " us");

  const double wall = wall_seconds() - wall_start;
  std::printf("simulated %.1f us in %.1f s, %.1f us/s, %" PRIu64 " time steps\n", to_us(now), wall, to_us(now) / wall, steps);
  top->final();
#if VM_TRACE
  if (trace) trace->close();
#endif
  if (frames_out) std::fclose(frames_out);
#if VM_COVERAGE
  if (!options.coverage_path.empty()) context->coveragep()->write(options.coverage_path.c_str());
#endif
  std::printf("%d passed, %d failed\n", checker.tally.passed, checker.tally.failed);
  return checker.tally.failed ? 1 : 0;
}
