// Pin models of the top-level bench

#include "pin_model.h"
#include "readout_ahead_model.h"
#include "readout_model.h"
#include "reset_model.h"
#ifndef NETLIST_MODEL
#include "flash_model.h"
#endif

#include "mdio_model.h"
#include "hyperram_model.h"

#include <cstdio>
#include <cstdlib>
#include <sys/stat.h>

namespace {

uint32_t fcs32(const std::vector<uint8_t>& data) {
  uint32_t crc = 0xffffffffu;
  for (uint8_t byte : data) {
    crc ^= byte;
    for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

void put_word(std::vector<uint8_t>& bytes, uint32_t word) {
  for (int shift = 24; shift >= 0; shift -= 8) bytes.push_back(static_cast<uint8_t>(word >> shift));
}

}  // namespace

bool file_exists(const std::string& path) {
  struct stat info;
  return stat(path.c_str(), &info) == 0;
}

uint32_t frame_word(const std::vector<uint8_t>& body, int word) {
  const size_t at = 14 + 4 * static_cast<size_t>(word);
  if (at + 4 > body.size()) return 0;
  return (uint32_t(body[at]) << 24) | (uint32_t(body[at + 1]) << 16) | (uint32_t(body[at + 2]) << 8) | body[at + 3];
}

// Pad to the minimum length, append the FCS and put the preamble in front
std::vector<uint8_t> frame_wire(std::vector<uint8_t> body) {
  while (body.size() < 60) body.push_back(0);
  const uint32_t fcs = fcs32(body);
  for (int shift = 0; shift < 32; shift += 8) body.push_back(static_cast<uint8_t>(fcs >> shift));
  std::vector<uint8_t> wire(7, 0x55);
  wire.push_back(0xd5);
  wire.insert(wire.end(), body.begin(), body.end());
  return wire;
}

// Register request with the receiver's own address and the host's as source
std::vector<uint8_t> register_request_wire(uint32_t sequence, const std::vector<RegisterAccess>& accesses) {
  std::vector<uint8_t> body = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x88, 0xb5};
  put_word(body, (0x0101u << 16) | static_cast<uint32_t>(2 + 2 * accesses.size()));
  put_word(body, sequence);
  for (const RegisterAccess& access : accesses) {
    const bool write = std::get<0>(access);
    put_word(body, (write ? 0x80000000u : 0u) | std::get<1>(access));
    put_word(body, write ? std::get<2>(access) : 0u);
  }
  return frame_wire(body);
}

// Create every model whose configuration file the case folder holds
std::vector<std::unique_ptr<PinModel>> make_models(const BenchLink& link) {
  std::vector<std::unique_ptr<PinModel>> models;
  if (file_exists(link.case_dir + "/readout_ahead.txt")) models.push_back(std::make_unique<ReadoutAheadModel>(link));
  if (file_exists(link.case_dir + "/phy.txt")) models.push_back(std::make_unique<MdioModel>(link.case_dir + "/phy.txt"));
  if (file_exists(link.case_dir + "/hyperram.txt")) models.push_back(std::make_unique<HyperRamModel>(link));
  if (file_exists(link.case_dir + "/readout.txt")) models.push_back(std::make_unique<ReadoutModel>(link));
  if (file_exists(link.case_dir + "/reset_sweep.txt")) models.push_back(std::make_unique<ResetSweep>(link));
#ifndef NETLIST_MODEL
  if (file_exists(link.case_dir + "/flash.txt")) models.push_back(std::make_unique<FlashModel>(link));
#else
  if (file_exists(link.case_dir + "/flash.txt")) {
    std::fprintf(stderr, "FAIL the flash model needs the RTL and cannot run on a netlist\n");
    std::exit(1);
  }
#endif
  return models;
}
