#include "cuckoo.h"

#include <unordered_map>

namespace flowhash {

FlowTable::FlowTable(int search_limit) : entries(slots), search_limit(search_limit) {}

int FlowTable::find(const Hash& hash) const {
    const uint32_t candidates[2] = {hash.bucket0, hash.bucket1};
    for (uint32_t bucket : candidates)
        for (int entry = 0; entry < 2; entry++) {
            uint32_t index = table_index(bucket, entry);
            if (valid(index) && entry_fingerprint(entries[index].data) == hash.fingerprint)
                return int(index);
        }
    return -1;
}

int FlowTable::free_slot(uint32_t bucket) const {
    for (int entry = 0; entry < 2; entry++)
        if (!valid(table_index(bucket, entry)))
            return int(table_index(bucket, entry));
    return -1;
}

int FlowTable::lookup(const Hash& hash) const {
    int index = find(hash);
    return index < 0 ? -1 : entry_action(entries[index].data);
}

bool FlowTable::insert(const Hash& hash, int action, std::vector<TableWrite>& writes) {
    uint64_t data = entry_data(action, hash.fingerprint);

    int existing = find(hash);
    if (existing >= 0) {
        entries[existing].data = data;
        writes.push_back({uint32_t(existing), data});
        return true;
    }

    // breadth-first search over buckets for a free slot
    struct Step {
        uint32_t bucket;
        int parent;        // step index, -1 for a candidate bucket
        uint32_t through;  // slot whose entry moves into this bucket
    };
    std::vector<Step> steps;
    std::unordered_map<uint32_t, int> seen;
    for (uint32_t bucket : {hash.bucket0, hash.bucket1})
        if (seen.emplace(bucket, int(steps.size())).second)
            steps.push_back({bucket, -1, 0});

    int found = -1, slot = -1;
    for (size_t head = 0; head < steps.size() && int(steps.size()) <= search_limit; head++) {
        slot = free_slot(steps[head].bucket);
        if (slot >= 0) {
            found = int(head);
            break;
        }
        for (int entry = 0; entry < 2; entry++) {
            uint32_t index = table_index(steps[head].bucket, entry);
            const Entry& resident = entries[index];
            uint32_t other = resident.bucket0 == steps[head].bucket ? resident.bucket1 : resident.bucket0;
            if (seen.emplace(other, int(steps.size())).second)
                steps.push_back({other, int(head), index});
        }
    }
    if (found < 0)
        return false;

    // walk back from the free slot, each resident entry landing before its old slot is reused
    for (int step = found; steps[step].parent >= 0; step = steps[step].parent) {
        uint32_t from = steps[step].through;
        entries[slot] = entries[from];
        writes.push_back({uint32_t(slot), entries[slot].data});
        slot = int(from);
        moved++;
    }
    entries[slot] = {data, hash.bucket0, hash.bucket1};
    writes.push_back({uint32_t(slot), data});
    count++;
    return true;
}

bool FlowTable::remove(const Hash& hash, std::vector<TableWrite>& writes) {
    int index = find(hash);
    if (index < 0)
        return false;
    entries[index] = Entry();
    writes.push_back({uint32_t(index), 0});
    count--;
    return true;
}

}
