#include "switch_model.h"

namespace switch_model {

const FieldLayout parse_layout[PR_FIELDS] = {
    {"port", 4},           {"status", 2},           {"length", 11},
    {"destination_mac", 48}, {"source_mac", 48},    {"tag_count", 2},
    {"outer_tci", 16},     {"inner_tci", 16},       {"ethertype", 16},
    {"l3", 2},             {"ip_protocol", 8},      {"extension_count", 3},
    {"l4_valid", 1},       {"l4_offset", 8},        {"l4_source", 16},
    {"l4_destination", 16}, {"tunnel", 1},          {"tunnel_type", 16},
    {"flags", 5},
};

const FieldLayout decision_layout[FD_FIELDS] = {
    {"port", 4}, {"vid", 12}, {"destinations", 12}, {"egress_priority", 2}, {"action", 3}, {"learn", 1},
};

const FieldLayout event_layout[FE_FIELDS] = {
    {"port", 4}, {"kind", 3}, {"frame", 10}, {"cell_count", 6}, {"destinations", 12},
    {"status", 2}, {"action", 3}, {"length", 11}, {"limited", 12},
};

int record_width(const FieldLayout* layout, int fields) {
  int width = 0;
  for (int i = 0; i < fields; i++) width += layout[i].width;
  return width;
}

// PACK AND UNPACK
void pack_record(const FieldLayout* layout, int fields, const uint64_t* values, uint32_t* words) {
  int width = record_width(layout, fields);
  for (int i = 0; i < (width + 31) / 32; i++) words[i] = 0;

  int position = width;
  for (int f = 0; f < fields; f++) {
    position -= layout[f].width;
    for (int bit = 0; bit < layout[f].width; bit++) {
      if ((values[f] >> bit) & 1) {
        int target = position + bit;
        words[target / 32] |= 1u << (target % 32);
      }
    }
  }
}

void unpack_record(const FieldLayout* layout, int fields, const uint32_t* words, uint64_t* values) {
  int position = record_width(layout, fields);
  for (int f = 0; f < fields; f++) {
    position -= layout[f].width;
    uint64_t value = 0;
    for (int bit = 0; bit < layout[f].width; bit++) {
      int source = position + bit;
      if ((words[source / 32] >> (source % 32)) & 1) value |= uint64_t(1) << bit;
    }
    values[f] = value;
  }
}

// CRC
namespace {

struct CrcTables {
  uint32_t reflected[256];
  uint32_t forward[256];
  CrcTables() {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t value = i;
      for (int k = 0; k < 8; k++) value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
      reflected[i] = value;

      value = i << 24;
      for (int k = 0; k < 8; k++) value = (value & 0x80000000u) ? (value << 1) ^ 0x04C11DB7u : value << 1;
      forward[i] = value;
    }
  }
};

const CrcTables& tables() {
  static const CrcTables instance;
  return instance;
}

uint32_t forward_bit(uint32_t crc, int bit) {
  uint32_t feedback = (crc >> 31) ^ uint32_t(bit & 1);
  crc <<= 1;
  return feedback ? crc ^ 0x04C11DB7u : crc;
}

}  // namespace

uint32_t fcs_register(const uint8_t* data, size_t length, uint32_t state) {
  const CrcTables& t = tables();
  for (size_t i = 0; i < length; i++) state = (state >> 8) ^ t.reflected[(state ^ data[i]) & 0xFF];
  return state;
}

uint32_t fcs(const uint8_t* data, size_t length) { return ~fcs_register(data, length); }

uint32_t hash_crc_bytes(const uint8_t* data, size_t length) {
  const CrcTables& t = tables();
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) crc = (crc << 8) ^ t.forward[((crc >> 24) ^ data[i]) & 0xFF];
  return crc;
}

// Key bit (bits - 1) goes in first. Leading bits are shifted one at a
// time until the rest is whole bytes.
uint32_t hash_crc_bits(uint64_t high, uint64_t low, int bits) {
  const CrcTables& t = tables();
  uint32_t crc = 0xFFFFFFFFu;
  auto key_bit = [&](int index) -> int {
    return index >= 64 ? int((high >> (index - 64)) & 1) : int((low >> index) & 1);
  };

  int index = bits - 1;
  while ((index + 1) % 8 != 0) crc = forward_bit(crc, key_bit(index--));

  while (index >= 0) {
    int byte = 0;
    for (int k = 0; k < 8; k++) byte = (byte << 1) | key_bit(index - k);
    crc = (crc << 8) ^ t.forward[((crc >> 24) ^ uint32_t(byte)) & 0xFF];
    index -= 8;
  }
  return crc;
}

uint32_t address_crc(uint16_t vid, uint64_t mac) {
  uint64_t key = (uint64_t(vid & 0xFFF) << 48) | (mac & 0xFFFFFFFFFFFFull);
  return hash_crc_bits(0, key, 60);
}

uint32_t address_hash_a(uint32_t crc) { return crc & 0x3FF; }
uint32_t address_hash_b(uint32_t crc) { return (crc >> 16) & 0x3FF; }

}  // namespace switch_model
