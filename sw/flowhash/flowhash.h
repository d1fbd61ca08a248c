#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace flowhash {

constexpr int key_bytes = 54;
constexpr int bucket_bits = 18;
constexpr int buckets = 1 << bucket_bits;
constexpr int fingerprint_bits = 60;
constexpr uint64_t fingerprint_mask = (uint64_t(1) << fingerprint_bits) - 1;

struct Key {
    std::array<uint8_t, key_bytes> bytes{};
};

struct Hash {
    uint32_t crc32 = 0;
    uint32_t crc32c = 0;
    uint64_t crc64 = 0;
    uint32_t bucket0 = 0;
    uint32_t bucket1 = 0;
    uint64_t fingerprint = 0;
};

uint32_t crc32(const uint8_t* data, size_t length);
uint32_t crc32c(const uint8_t* data, size_t length);
uint64_t crc64_xz(const uint8_t* data, size_t length);

// frame runs from the first destination MAC byte through the FCS
Key parse_key(const uint8_t* frame, size_t length);
Hash hash_key(const Key& key);

// SECDED code of K data bits, laid out as {parity, hamming[M-1:0], data[K-1:0]}
struct Code {
    uint64_t data = 0;
    uint32_t check = 0;  // hamming in [M-1:0], parity in [M]
};

enum class Decode { clean, corrected, uncorrectable };

int hamming_bits(int data_bits);
Code secded_encode(uint64_t data, int data_bits = 64);
Decode secded_decode(const Code& code, Code& fixed, int data_bits = 64);
Code flip_bit(const Code& code, int index, int data_bits = 64);

// flow entry: action in [63:60], fingerprint in [59:0]
constexpr int action_invalid = 0;
constexpr int action_drop = 1;
constexpr int action_mirror = 2;
constexpr int action_quarantine = 3;
constexpr int action_truncate0 = 4;

uint64_t entry_data(int action, uint64_t fingerprint);
inline int entry_action(uint64_t data) { return int(data >> 60); }
inline uint64_t entry_fingerprint(uint64_t data) { return data & fingerprint_mask; }

// SRAM word {bucket, entry, half} holds codeword bits [36*half+35:36*half]
inline uint32_t table_index(uint32_t bucket, int entry) { return (bucket << 1) | uint32_t(entry); }
inline uint32_t sram_address(uint32_t index, int half) { return (index << 1) | uint32_t(half); }
uint64_t sram_word(const Code& code, int half);
Code sram_code(uint64_t word0, uint64_t word1);

}
