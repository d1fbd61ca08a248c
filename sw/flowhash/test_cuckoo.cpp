#include "cuckoo.h"

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <unordered_map>

using namespace flowhash;

// random IPv4 and IPv6 five-tuples behind random MAC pairs
static Key random_key(std::mt19937_64& random) {
    Key key;
    for (int i = 0; i < 12; i++)
        key.bytes[i] = uint8_t(random());
    bool ipv6 = random() % 4 == 0;
    key.bytes[14] = ipv6 ? 0x86 : 0x08;
    key.bytes[15] = ipv6 ? 0xDD : 0x00;
    key.bytes[16] = uint8_t(random() % 2 ? 6 : 17);
    int address_bytes = ipv6 ? 16 : 4;
    for (int i = 0; i < address_bytes; i++) {
        key.bytes[34 - address_bytes + i] = uint8_t(random());
        key.bytes[50 - address_bytes + i] = uint8_t(random());
    }
    for (int i = 50; i < 54; i++)
        key.bytes[i] = uint8_t(random());
    return key;
}

int main(int argc, char** argv) {
    int flows = argc > 1 ? std::atoi(argv[1]) : buckets;
    std::mt19937_64 random(argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 7);
    auto start = std::chrono::steady_clock::now();

    FlowTable table;
    std::vector<uint64_t> image(FlowTable::slots, 0);
    std::unordered_map<uint64_t, Hash> resident;
    std::vector<std::pair<Hash, int>> installed;
    int failures = 0;
    long writes_total = 0, lost_during_move = 0;

    auto present = [&](const Hash& hash) {
        for (uint32_t bucket : {hash.bucket0, hash.bucket1})
            for (int entry = 0; entry < 2; entry++) {
                uint64_t data = image[table_index(bucket, entry)];
                if (entry_action(data) != action_invalid && entry_fingerprint(data) == hash.fingerprint)
                    return true;
            }
        return false;
    };

    for (int n = 0; n < flows; n++) {
        Hash hash = hash_key(random_key(random));
        int action = 1 + int(random() % 15);
        std::vector<TableWrite> writes;
        if (!table.insert(hash, action, writes)) {
            failures++;
            continue;
        }
        installed.push_back({hash, action});

        // replay the writes one at a time, as the table sees them, and check
        // that no resident flow goes missing in between
        for (const TableWrite& write : writes) {
            uint64_t old = image[write.index];
            image[write.index] = write.data;
            writes_total++;
            if (entry_action(old) != action_invalid && entry_fingerprint(old) != hash.fingerprint) {
                auto it = resident.find(entry_fingerprint(old));
                if (it == resident.end() || !present(it->second))
                    lost_during_move++;
            }
        }
        resident[hash.fingerprint] = hash;
    }

    long wrong = 0;
    for (const auto& [hash, action] : installed)
        if (table.lookup(hash) != action)
            wrong++;
    for (uint32_t index = 0; index < uint32_t(FlowTable::slots); index++)
        if (image[index] != table.data(index))
            wrong++;

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("flows %d, installed %d, install failures %d\n", flows, table.used(), failures);
    std::printf("load %.3f, entries moved %ld, table writes %ld, %.1f s\n", double(table.used()) / FlowTable::slots,
                table.moves(), writes_total, seconds);
    std::printf("lookup or image mismatches %ld, flows missing during a move %ld\n", wrong, lost_during_move);
    bool ok = wrong == 0 && lost_during_move == 0;
    std::printf("%d passed, %d failed\n", ok ? 1 : 0, ok ? 0 : 1);
    return ok ? 0 : 1;
}
