#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

// instances registered through the TMR_FAULT hooks, with the unit that counts their errors
struct FaultSite {
    void* scope = nullptr;
    std::string name;
    int width = 0;
    int depth = 0;
    int unit = -1;
};

struct FaultSites {
    std::vector<FaultSite> registers;
    std::vector<FaultSite> rams;
};

FaultSites& fault_sites();
int unit_of(const std::string& name);
void flip_register(const FaultSite& site, int copy, int index);
void flip_ram(const FaultSite& site, int address, int index);

}
