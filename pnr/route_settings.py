#!/usr/bin/env python3
"""Sets the router and its timing drive in a placed design, because the routing
stage takes them from the design's settings rather than from its command line."""
import json
import sys

path, router, timing = sys.argv[1], sys.argv[2], sys.argv[3]
if router not in ("router1", "router2") or timing not in ("0", "1"):
    sys.exit("route_settings: usage: route_settings.py PLACED.json router1|router2 0|1")
design = json.load(open(path))
modules = [m for m in design["modules"].values() if "settings" in m]
if len(modules) != 1:
    sys.exit(f"route_settings: expected one module with settings in {path}, found {len(modules)}")
settings = modules[0]["settings"]
for key in ("router", "timing_driven"):
    if key not in settings:
        sys.exit(f"route_settings: no {key} setting in {path}")
# the routing stage takes these from the placed design, and no release run may
# pass a missed clock
passing = [key for key in ("timing/allowFail", "timing/ignoreRelClk") if int(settings.get(key, "0").strip() or "0", 2)]
if passing:
    sys.exit(f"route_settings: {path} was placed with {', '.join(passing)}")
settings["router"] = router
settings["timing_driven"] = format(int(timing), "032b")
json.dump(design, open(path, "w"))
print(f"route_settings: {path}: router {router}, timing-driven {timing}")
