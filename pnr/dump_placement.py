# nextpnr pre- and post-route script: writes every placed cell with its location and driven nets
import json
import os

cells = []
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    outputs = []
    for port_name, port in cell.ports:
        if port.type == PortType.PORT_OUT and port.net is not None:
            outputs.append(port.net.name)
    cells.append({"name": name, "type": cell.type, "bel": str(cell.bel),
                  "x": loc.x, "y": loc.y, "z": loc.z, "outputs": outputs})
with open(os.environ["PLACEMENT_DUMP"], "w") as f:
    # the I/O cells sit on the device edge, so the placed cells give its size
    width = max(c["x"] for c in cells) + 1
    height = max(c["y"] for c in cells) + 1
    json.dump({"width": width, "height": height, "cells": cells}, f)
