#include "fault.h"

#include "Vtap_top__Dpi.h"
#include "svdpi.h"

#include <regex>

namespace tb {

FaultSites& fault_sites() {
    static FaultSites sites;
    return sites;
}

// unit numbers of the register map, from the instance names in tap_top
int unit_of(const std::string& name) {
    static const std::regex tap(R"(\.tap\[(\d)\]\.)");
    static const std::regex egress(R"(\.egress\[(\d)\]\.)");
    std::smatch match;
    if (std::regex_search(name, match, tap))
        return std::stoi(match[1]);
    if (std::regex_search(name, match, egress))
        return 11 + std::stoi(match[1]);
    const std::pair<const char*, int> units[] = {
        {".lookup.", 8}, {".buffer.", 9}, {".merge.", 10}, {".registers.", 13}, {".timebase.", 14},
    };
    for (const auto& [part, unit] : units)
        if (name.find(part) != std::string::npos)
            return unit;
    return -1;
}

void flip_register(const FaultSite& site, int copy, int index) {
    svSetScope(static_cast<svScope>(site.scope));
    tmr_fault_flip(copy, index);
}

void flip_ram(const FaultSite& site, int address, int index) {
    svSetScope(static_cast<svScope>(site.scope));
    ram_fault_flip(address, index);
}

void flip_code(const FaultSite& site, int address, int index) {
    svSetScope(static_cast<svScope>(site.scope));
    code_fault_flip(site.slot, address, index);
}

}

int tmr_fault_register(int width) {
    tb::FaultSite site;
    site.scope = svGetScope();
    site.name = svGetNameFromScope(svGetScope());
    site.width = width;
    site.unit = tb::unit_of(site.name + ".");
    tb::fault_sites().registers.push_back(site);
    return int(tb::fault_sites().registers.size()) - 1;
}

int ram_fault_register(int depth, int width) {
    tb::FaultSite site;
    site.scope = svGetScope();
    site.name = svGetNameFromScope(svGetScope());
    site.width = width;
    site.depth = depth;
    site.unit = tb::unit_of(site.name + ".");
    tb::fault_sites().rams.push_back(site);
    return int(tb::fault_sites().rams.size()) - 1;
}

int code_fault_register(const char* name, int slot, int depth, int width) {
    tb::FaultSite site;
    site.scope = svGetScope();
    std::string scope = svGetNameFromScope(svGetScope());
    site.name = scope + "." + name;
    site.width = width;
    site.depth = depth;
    site.slot = slot;
    site.unit = tb::unit_of(scope + ".");
    tb::fault_sites().codes.push_back(site);
    return int(tb::fault_sites().codes.size()) - 1;
}
