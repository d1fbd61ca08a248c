# nextpnr post-route script: writes every placed cell with its location and driven nets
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
    cells.append({"name": name, "type": cell.type, "bel": ctx.getBelName(cell.bel),
                  "x": loc.x, "y": loc.y, "z": loc.z, "outputs": outputs})
with open(os.environ["PLACEMENT_DUMP"], "w") as f:
    width = max(ctx.getBelLocation(b).x for b in ctx.getBels()) + 1
    height = max(ctx.getBelLocation(b).y for b in ctx.getBels()) + 1
    json.dump({"width": width, "height": height, "cells": cells}, f)
