#include "flowhash.h"

namespace flowhash {

namespace {

template <typename T>
struct ReflectedTable {
    T entries[256];
    explicit ReflectedTable(T polynomial) {
        for (int byte = 0; byte < 256; byte++) {
            T value = T(byte);
            for (int bit = 0; bit < 8; bit++)
                value = (value & 1) ? (value >> 1) ^ polynomial : value >> 1;
            entries[byte] = value;
        }
    }
    T run(const uint8_t* data, size_t length) const {
        T value = ~T(0);
        for (size_t i = 0; i < length; i++)
            value = entries[(value ^ data[i]) & 0xFF] ^ (value >> 8);
        return ~value;
    }
};

const ReflectedTable<uint32_t> crc32_table(0xEDB88320u);
const ReflectedTable<uint32_t> crc32c_table(0x82F63B78u);
const ReflectedTable<uint64_t> crc64_table(0xC96C5795D7870F42ull);

int be16(const uint8_t* frame, size_t length, size_t at) {
    int high = at < length ? frame[at] : 0;
    int low = at + 1 < length ? frame[at + 1] : 0;
    return (high << 8) | low;
}

void copy_bytes(Key& key, int to, const uint8_t* frame, size_t length, size_t from, int count) {
    for (int i = 0; i < count; i++)
        key.bytes[to + i] = from + i < length ? frame[from + i] : 0;
}

bool is_tpid(int type) { return type == 0x8100 || type == 0x88A8; }

bool has_ports(int protocol) { return protocol == 6 || protocol == 17 || protocol == 132; }

// Hamming position of data bit i: the i-th position that is not a power of two
int data_position(int index) {
    int count = -1;
    for (int position = 3;; position++) {
        if ((position & (position - 1)) == 0)
            continue;
        if (++count == index)
            return position;
    }
}

uint32_t hamming(uint64_t data, int data_bits) {
    uint32_t value = 0;
    for (int i = 0; i < data_bits; i++)
        if ((data >> i) & 1)
            value ^= uint32_t(data_position(i));
    return value;
}

int parity64(uint64_t value) { return __builtin_parityll(value); }

}

uint32_t crc32(const uint8_t* data, size_t length) { return crc32_table.run(data, length); }
uint32_t crc32c(const uint8_t* data, size_t length) { return crc32c_table.run(data, length); }
uint64_t crc64_xz(const uint8_t* data, size_t length) { return crc64_table.run(data, length); }

Key parse_key(const uint8_t* frame, size_t length) {
    Key key;
    copy_bytes(key, 0, frame, length, 0, 12);

    // up to two tags, the outer one gives the VLAN ID
    size_t at = 12;
    int type = be16(frame, length, at);
    if (is_tpid(type)) {
        int vid = be16(frame, length, at + 2) & 0xFFF;
        key.bytes[12] = uint8_t(vid >> 8);
        key.bytes[13] = uint8_t(vid);
        at += 4;
        type = be16(frame, length, at);
        if (is_tpid(type)) {
            at += 4;
            type = be16(frame, length, at);
        }
    }
    key.bytes[14] = uint8_t(type >> 8);
    key.bytes[15] = uint8_t(type);
    size_t l3 = at + 2;

    if (type == 0x0800) {
        int ihl = (l3 < length ? frame[l3] : 0) & 0xF;
        int protocol = l3 + 9 < length ? frame[l3 + 9] : 0;
        int fragment = be16(frame, length, l3 + 6) & 0x1FFF;
        key.bytes[16] = uint8_t(protocol);
        copy_bytes(key, 30, frame, length, l3 + 12, 4);
        copy_bytes(key, 46, frame, length, l3 + 16, 4);
        // a header shorter than five words gives no ports, as in the image
        if (has_ports(protocol) && fragment == 0 && ihl >= 5)
            copy_bytes(key, 50, frame, length, l3 + 4 * size_t(ihl), 4);
    } else if (type == 0x86DD) {
        int protocol = l3 + 6 < length ? frame[l3 + 6] : 0;
        key.bytes[16] = uint8_t(protocol);
        copy_bytes(key, 18, frame, length, l3 + 8, 16);
        copy_bytes(key, 34, frame, length, l3 + 24, 16);
        if (has_ports(protocol))
            copy_bytes(key, 50, frame, length, l3 + 40, 4);
    }
    return key;
}

Hash hash_key(const Key& key) {
    Hash hash;
    hash.crc32 = crc32(key.bytes.data(), key_bytes);
    hash.crc32c = crc32c(key.bytes.data(), key_bytes);
    hash.crc64 = crc64_xz(key.bytes.data(), key_bytes);
    hash.bucket0 = hash.crc32 & (buckets - 1);
    hash.bucket1 = hash.crc32c & (buckets - 1);
    hash.fingerprint = hash.crc64 & fingerprint_mask;
    return hash;
}

int hamming_bits(int data_bits) {
    int m = 2;
    while ((1 << m) < data_bits + m + 1)
        m++;
    return m;
}

Code secded_encode(uint64_t data, int data_bits) {
    int m = hamming_bits(data_bits);
    Code code;
    code.data = data_bits == 64 ? data : data & ((uint64_t(1) << data_bits) - 1);
    uint32_t check = hamming(code.data, data_bits);
    uint32_t parity = uint32_t(parity64(code.data) ^ __builtin_parity(check));
    code.check = check | (parity << m);
    return code;
}

Decode secded_decode(const Code& code, Code& fixed, int data_bits) {
    int m = hamming_bits(data_bits);
    uint32_t stored = code.check & ((1u << m) - 1);
    uint32_t syndrome = stored ^ hamming(code.data, data_bits);
    int parity = parity64(code.data) ^ __builtin_parity(code.check & ((2u << m) - 1));
    fixed = code;
    if (syndrome == 0 && parity == 0)
        return Decode::clean;
    if (parity == 0)
        return Decode::uncorrectable;
    if (syndrome == 0) {
        fixed.check ^= 1u << m;
        return Decode::corrected;
    }
    if ((syndrome & (syndrome - 1)) == 0) {
        fixed.check ^= syndrome;
        return Decode::corrected;
    }
    for (int i = 0; i < data_bits; i++) {
        if (uint32_t(data_position(i)) == syndrome) {
            fixed.data ^= uint64_t(1) << i;
            return Decode::corrected;
        }
    }
    return Decode::uncorrectable;
}

Code flip_bit(const Code& code, int index, int data_bits) {
    Code flipped = code;
    if (index < data_bits)
        flipped.data ^= uint64_t(1) << index;
    else
        flipped.check ^= 1u << (index - data_bits);
    return flipped;
}

uint64_t entry_data(int action, uint64_t fingerprint) {
    return (uint64_t(action & 0xF) << 60) | (fingerprint & fingerprint_mask);
}

uint64_t sram_word(const Code& code, int half) {
    // codeword bits [71:64] are {parity, hamming[6:0]}
    if (half == 0)
        return code.data & 0xFFFFFFFFFull;
    return (code.data >> 36) | (uint64_t(code.check & 0xFF) << 28);
}

Code sram_code(uint64_t word0, uint64_t word1) {
    Code code;
    code.data = (word0 & 0xFFFFFFFFFull) | ((word1 & 0xFFFFFFFull) << 36);
    code.check = uint32_t((word1 >> 28) & 0xFF);
    return code;
}

}
