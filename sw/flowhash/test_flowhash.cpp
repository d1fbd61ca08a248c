#include "flowhash.h"

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>

using namespace flowhash;

static int passed = 0, failed = 0;

static void check(bool ok, const char* what) {
    if (ok) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL %s\n", what);
    }
}

static std::multimap<std::string, std::string> read_fields(const char* path) {
    std::multimap<std::string, std::string> fields;
    std::ifstream file(path);
    std::string line;
    while (std::getline(file, line)) {
        line = line.substr(0, line.find('#'));
        size_t colon = line.find(':');
        if (colon == std::string::npos)
            continue;
        std::string name = line.substr(0, colon);
        name.erase(0, name.find_first_not_of(' '));
        name.erase(name.find_last_not_of(' ') + 1);
        fields.emplace(name, line.substr(colon + 1));
    }
    return fields;
}

static std::vector<uint8_t> hex_bytes(const std::multimap<std::string, std::string>& fields, const char* name) {
    std::vector<uint8_t> bytes;
    auto range = fields.equal_range(name);
    for (auto it = range.first; it != range.second; ++it) {
        std::istringstream stream(it->second);
        std::string token;
        while (stream >> token)
            bytes.push_back(uint8_t(std::stoul(token, nullptr, 16)));
    }
    return bytes;
}

static uint64_t number(const std::multimap<std::string, std::string>& fields, const char* name) {
    auto it = fields.find(name);
    if (it == fields.end()) {
        std::printf("FAIL example has no %s line\n", name);
        failed++;
        return 0;
    }
    return std::stoull(it->second, nullptr, 0);
}

static void check_values() {
    const uint8_t* text = reinterpret_cast<const uint8_t*>("123456789");
    check(crc32(text, 9) == 0xCBF43926u, "CRC-32 check value");
    check(crc32c(text, 9) == 0xE3069283u, "CRC-32C check value");
    check(crc64_xz(text, 9) == 0x995DC9BBDF1939FAull, "CRC-64/XZ check value");
    std::printf("check values: CRC-32 %08X CRC-32C %08X CRC-64/XZ %016llX\n", crc32(text, 9), crc32c(text, 9),
                (unsigned long long)crc64_xz(text, 9));
}

static void worked_example(const char* path) {
    auto fields = read_fields(path);
    std::vector<uint8_t> frame = hex_bytes(fields, "frame");
    std::vector<uint8_t> expected_key = hex_bytes(fields, "key");
    check(!frame.empty() && expected_key.size() == key_bytes, "example file read");
    if (frame.empty() || expected_key.size() != key_bytes)
        return;

    uint32_t fcs = crc32(frame.data(), frame.size() - 4);
    uint32_t carried;
    std::memcpy(&carried, &frame[frame.size() - 4], 4);
    check(fcs == carried && fcs == number(fields, "fcs"), "example FCS");

    Key key = parse_key(frame.data(), frame.size());
    std::printf("example frame of %zu bytes, key:", frame.size());
    for (int i = 0; i < key_bytes; i++)
        std::printf("%s%02x", i % 16 ? " " : "\n  ", key.bytes[i]);
    std::printf("\n");
    check(std::equal(expected_key.begin(), expected_key.end(), key.bytes.begin()), "example key bytes");

    Hash hash = hash_key(key);
    std::printf("  CRC-32    %08X  bucket index 0 %05X\n", hash.crc32, hash.bucket0);
    std::printf("  CRC-32C   %08X  bucket index 1 %05X\n", hash.crc32c, hash.bucket1);
    std::printf("  CRC-64/XZ %016llX  fingerprint %015llX\n", (unsigned long long)hash.crc64,
                (unsigned long long)hash.fingerprint);
    check(hash.crc32 == number(fields, "crc32"), "example CRC-32");
    check(hash.crc32c == number(fields, "crc32c"), "example CRC-32C");
    check(hash.crc64 == number(fields, "crc64"), "example CRC-64/XZ");
    check(hash.bucket0 == number(fields, "bucket0"), "example bucket index 0");
    check(hash.bucket1 == number(fields, "bucket1"), "example bucket index 1");
    check(hash.fingerprint == number(fields, "fingerprint"), "example fingerprint");

    Code code = secded_encode(entry_data(int(number(fields, "action")), hash.fingerprint));
    uint64_t word0 = sram_word(code, 0), word1 = sram_word(code, 1);
    std::printf("  entry codeword %02X%016llX, SRAM words %09llX %09llX\n", code.check,
                (unsigned long long)code.data, (unsigned long long)word1, (unsigned long long)word0);
    check(word0 == number(fields, "sram_word0") && word1 == number(fields, "sram_word1"), "example SRAM words");
    Code back = sram_code(word0, word1);
    check(back.data == code.data && back.check == code.check, "SRAM words reassemble");
}

// the example frame with IHL 0 to 4: the key is the example's with no ports
static void short_header(const char* path) {
    auto fields = read_fields(path);
    std::vector<uint8_t> frame = hex_bytes(fields, "frame");
    std::vector<uint8_t> expected_key = hex_bytes(fields, "key");
    if (frame.size() < 23 || expected_key.size() != key_bytes || (frame[18] & 0xF) != 5) {
        check(false, "example frame is a tagged IPv4 frame with IHL 5");
        return;
    }
    std::fill(expected_key.begin() + 50, expected_key.begin() + 54, uint8_t(0));
    for (int ihl = 0; ihl < 5; ihl++) {
        std::vector<uint8_t> short_frame = frame;
        short_frame[18] = uint8_t((frame[18] & 0xF0) | ihl);
        Key key = parse_key(short_frame.data(), short_frame.size());
        char what[80];
        std::snprintf(what, sizeof what, "IHL %d gives no ports (key bytes 50-53 %02x %02x %02x %02x)", ihl,
                      key.bytes[50], key.bytes[51], key.bytes[52], key.bytes[53]);
        check(std::equal(expected_key.begin(), expected_key.end(), key.bytes.begin()), what);
    }
}

static void secded_trials(int data_bits, std::mt19937_64& random) {
    int width = data_bits + hamming_bits(data_bits) + 1;
    bool ok = true;
    for (int trial = 0; trial < 200; trial++) {
        uint64_t data = random();
        Code code = secded_encode(data, data_bits), fixed;
        ok &= secded_decode(code, fixed, data_bits) == Decode::clean;
        for (int a = 0; a < width; a++) {
            Code once = flip_bit(code, a, data_bits);
            ok &= secded_decode(once, fixed, data_bits) == Decode::corrected;
            ok &= fixed.data == code.data && fixed.check == code.check;
            int b = int(random() % (width - 1));
            b += b >= a;
            ok &= secded_decode(flip_bit(once, b, data_bits), fixed, data_bits) == Decode::uncorrectable;
        }
    }
    std::printf("SECDED (%d,%d): single errors corrected, double errors flagged: %s\n", width, data_bits,
                ok ? "yes" : "no");
    check(ok, "SECDED trials");
}

int main(int argc, char** argv) {
    const char* example = argc > 1 ? argv[1] : "tests/cases/flowhash_example.txt";
    std::mt19937_64 random(1);

    check_values();
    worked_example(example);
    short_header(example);

    // data bit 0 sits at position 3, so it feeds hamming bits 0 and 1
    Code unit = secded_encode(1);
    check(unit.check == 0x83, "SECDED layout of data bit 0");
    for (int bits : {64, 29, 12})
        secded_trials(bits, random);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
