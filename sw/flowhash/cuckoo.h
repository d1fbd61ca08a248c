#pragma once

#include "flowhash.h"

#include <cstdint>
#include <vector>

namespace flowhash {

struct TableWrite {
    uint32_t index;  // {bucket, entry}
    uint64_t data;
};

// an insert into two full buckets moves residents to their other bucket along the shortest path found
class FlowTable {
public:
    static constexpr int slots = 2 * buckets;

    explicit FlowTable(int search_limit = 4096);

    // writes are appended in an order that keeps every resident flow in one of
    // its buckets after each single write, so lookups never miss during a move
    bool insert(const Hash& hash, int action, std::vector<TableWrite>& writes);
    bool remove(const Hash& hash, std::vector<TableWrite>& writes);

    // -1 on a miss, else the action of the first matching valid entry
    int lookup(const Hash& hash) const;

    uint64_t data(uint32_t index) const { return entries[index].data; }
    int used() const { return count; }
    long moves() const { return moved; }

private:
    struct Entry {
        uint64_t data = 0;
        uint32_t bucket0 = 0;
        uint32_t bucket1 = 0;
    };

    int find(const Hash& hash) const;
    int free_slot(uint32_t bucket) const;
    bool valid(uint32_t index) const { return entry_action(entries[index].data) != action_invalid; }

    std::vector<Entry> entries;
    int search_limit;
    int count = 0;
    long moved = 0;
};

}
