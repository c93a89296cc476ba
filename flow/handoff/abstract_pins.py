# Abstract pin figures

import os
import re
import sys

from openroad import Design, Tech

odb_path = os.environ["ODB"]
lef_in = os.environ["LEF_IN"]
lef_out = os.environ["LEF_OUT"]
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
supply_layer = os.environ.get("SUPPLY_LAYER", "")

PIN_PATTERN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)


def fail(message):
    print(f"abstract pins: {message}")
    sys.exit(1)


def read_figures(path):
    """Antenna figures of each pin of a block abstract, by macro and pin."""
    with open(path) as lef_file:
        text = lef_file.read()
    figures = {}
    for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M):
        for pin, pin_body in PIN_PATTERN.findall(body):
            gate = re.search(r"ANTENNAGATEAREA (\S+)", pin_body)
            diffusion = re.search(r"ANTENNADIFFAREA (\S+)", pin_body)
            figures[(macro, pin)] = (
                float(gate.group(1)) if gate else 0.0,
                float(diffusion.group(1)) if diffusion else 0.0,
            )
    return figures


def cell_figures(mterm):
    """Gate and diffusion area of a kit cell pin, the largest over the layers that the LEF names."""
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = max([area for area, layer in mterm.getDefaultAntennaModel().getGateArea()], default=0.0)
    diffusion = max([area for area, layer in mterm.getDiffArea()], default=0.0)
    return gate, diffusion


# Read the routed level
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
print(f"abstract pins: {block.getName()} from {odb_path}")

block_figures = {}
for path in block_lefs:
    block_figures.update(read_figures(path))
block_masters = {macro for macro, pin in block_figures}

# Sum the gates and diffusion that each signal port's net reaches inside the level
port_figures = {}
missing = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        fail(f"port {bterm.getName()} has no net")
    gate_total = 0.0
    diffusion_total = 0.0
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        mterm = iterm.getMTerm()
        if master.getName() in block_masters:
            key = (master.getName(), mterm.getName())
            if key not in block_figures:
                fail(f"{master.getName()} has no pin {mterm.getName()} in its abstract")
            gate, diffusion = block_figures[key]
        else:
            gate, diffusion = cell_figures(mterm)
            if mterm.getIoType() == "INPUT" and gate == 0.0 and diffusion == 0.0:
                missing.add(f"{master.getName()}/{mterm.getName()}")
        if mterm.getIoType() == "INPUT":
            gate_total += gate
        diffusion_total += diffusion
    port_figures[bterm.getName()] = (bterm.getIoType(), gate_total, diffusion_total)

# A reached input with neither figure would make its port's sum too small without notice.
if missing:
    fail("cell inputs without antenna figures in the kit's LEF: " + ", ".join(sorted(missing)))

with open(lef_in) as lef_file:
    text = lef_file.read()

# Complete the supply pins from the special wiring
# Every strap of a rail on the supply layer must lie in that rail's pin, so that the chip grid can land on it.
if supply_layer:
    for net in block.getNets():
        use = net.getSigType()
        if use not in ("POWER", "GROUND"):
            continue
        straps = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == supply_layer:
                    straps.append(tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        if not straps:
            fail(f"{net.getName()} has no wiring on {supply_layer}")
        pin = re.search(rf"^  PIN {re.escape(net.getName())}\n(.*?)^  END {re.escape(net.getName())}\n", text, re.S | re.M)
        rects = []
        if pin:
            if f"USE {use} ;" not in pin.group(1):
                fail(f"pin {net.getName()} of the abstract is not USE {use}")
            layer = None
            for line in pin.group(1).splitlines():
                if m := re.match(r"\s+LAYER (\S+) ;", line):
                    layer = m.group(1)
                elif (m := re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)) and layer == supply_layer:
                    rects.append(tuple(float(value) for value in m.groups()))
        uncovered = [
            strap for strap in straps
            if not any(r[0] <= strap[0] + 1e-6 and r[1] <= strap[1] + 1e-6
                       and r[2] >= strap[2] - 1e-6 and r[3] >= strap[3] - 1e-6 for r in rects)
        ]
        print(f"abstract pins: {net.getName()} has {len(straps)} {supply_layer} shapes, "
              f"{len(straps) - len(uncovered)} of them in the written pin")
        if not uncovered:
            continue
        added = "".join(f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n" for x0, y0, x1, y1 in uncovered)
        port = f"    PORT\n      LAYER {supply_layer} ;\n{added}    END\n"
        if pin:
            body = pin.group(1).replace("    PORT\n", port + "    PORT\n", 1)
            text = text[:pin.start(1)] + body + text[pin.end(1):]
        else:
            new_pin = (f"  PIN {net.getName()}\n    DIRECTION INOUT ;\n    USE {use} ;\n"
                       f"{port}  END {net.getName()}\n")
            text = text.replace("  OBS\n", new_pin + "  OBS\n", 1)
        print(f"abstract pins: added {len(uncovered)} {supply_layer} shapes to pin {net.getName()}")


# Add the antenna figures below each signal pin's use
def add_figures(match):
    name, body = match.group(1), match.group(2)
    if "USE SIGNAL ;" not in body:
        return match.group(0)
    if name not in port_figures:
        fail(f"pin {name} of the abstract is no port of {block.getName()}")
    if "ANTENNA" in body:
        fail(f"pin {name} already carries antenna figures")
    direction, gate, diffusion = port_figures.pop(name)
    layer = re.search(r"LAYER (\S+) ;", body).group(1)
    lines = ""
    if diffusion > 0.0:
        lines += f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;\n"
    if direction == "INPUT" or direction == "INOUT":
        lines += f"    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;\n"
    body = body.replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n" + lines, 1)
    return f"  PIN {name}\n{body}  END {name}\n"


summary = dict(port_figures)
text = PIN_PATTERN.sub(add_figures, text)
if port_figures:
    fail("ports without a pin in the abstract: " + ", ".join(sorted(port_figures)))

with open(lef_out, "w") as lef_file:
    lef_file.write(text)
gates = [gate for direction, gate, diffusion in summary.values() if direction == "INPUT"]
drives = [diffusion for direction, gate, diffusion in summary.values() if direction == "OUTPUT"]
print(f"abstract pins: {len(gates)} inputs, gate area {min(gates):.4f} to {max(gates):.4f} um2")
print(f"abstract pins: {len(drives)} outputs, diffusion area {min(drives):.4f} to {max(drives):.4f} um2")
print(f"abstract pins: wrote {lef_out}")
