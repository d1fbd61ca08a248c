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
    int slot = 0;  // codeword sites: the register within the instance's hook
};

struct FaultSites {
    std::vector<FaultSite> registers;
    std::vector<FaultSite> rams;
    std::vector<FaultSite> codes;  // codewords held in plain registers, corrected where used
};

FaultSites& fault_sites();
int unit_of(const std::string& name);
void flip_register(const FaultSite& site, int copy, int index);
void flip_ram(const FaultSite& site, int address, int index);
void flip_code(const FaultSite& site, int address, int index);

}
