# Hand-off constraints

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Commands that sign-off writes, none of which carries a capacitance except set_load
KNOWN = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
    "set_timing_derate", "set_max_transition", "set_driving_cell", "set_load", "set_input_delay", "set_output_delay",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
}

print(f"constraints: reading {arguments.signoff}")
with open(arguments.signoff) as sdc_file:
    lines = sdc_file.read().splitlines()

# Convert the loads to the kit's pF
# Sign-off writes its constraints with the capacitance unit of its session (fF) and no set_units line, so any
# reader would take 20 fF as 20 pF.
out = []
loads = 0
continued = False
for number, line in enumerate(lines, 1):
    command = line.split()[0] if line.strip() else ""
    if continued or not command or command.startswith("#") or command.startswith("-") or command.startswith("["):
        out.append(line)
    elif command not in KNOWN:
        sys.exit(f"constraints: FAIL: line {number} of {arguments.signoff}: unknown command {command}")
    elif command == "set_load":
        match = re.fullmatch(r"set_load -pin_load (\S+) (\[get_ports \{[^}]+\}\])", line)
        if not match:
            sys.exit(f"constraints: FAIL: line {number} of {arguments.signoff}: unexpected set_load form")
        out.append(f"set_load -pin_load {float(match.group(1)) / 1000:.6f} {match.group(2)}")
        loads += 1
    else:
        out.append(line)
    continued = line.endswith("\\")

header = [
    f"# Bianca-FBD {arguments.mode} constraints as sign-off read them at the {arguments.corner} corner",
    "# Times are in ns and loads in pF.",
]
with open(arguments.out, "w") as sdc_file:
    sdc_file.write("\n".join(header + out) + "\n")
print(f"constraints: wrote {arguments.out}, {loads} loads converted from fF to pF")
