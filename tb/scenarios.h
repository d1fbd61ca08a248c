#pragma once

#include "bench.h"

#include <functional>
#include <string>
#include <vector>

namespace tb {

struct Scenario {
    std::string name;
    bool smoke;
    std::function<void(Bench&)> run;
};

std::vector<Scenario> scenarios();

}
