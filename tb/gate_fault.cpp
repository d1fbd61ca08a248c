#include "fault.h"

#include <cstdio>
#include <cstdlib>

// The netlist has no fault hooks, so no site registers and the fault
// scenarios fail on an empty list rather than pass without a flip.
namespace tb {

FaultSites& fault_sites() {
    static FaultSites sites;
    return sites;
}

int unit_of(const std::string&) { return -1; }

void flip_register(const FaultSite& site, int, int) {
    std::fprintf(stderr, "no fault hooks in the netlist build, cannot flip %s\n", site.name.c_str());
    std::abort();
}

void flip_ram(const FaultSite& site, int, int) {
    std::fprintf(stderr, "no fault hooks in the netlist build, cannot flip %s\n", site.name.c_str());
    std::abort();
}

void flip_code(const FaultSite& site, int, int) {
    std::fprintf(stderr, "no fault hooks in the netlist build, cannot flip %s\n", site.name.c_str());
    std::abort();
}

}
