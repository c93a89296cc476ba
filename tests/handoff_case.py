# Hand-off read-back case

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["lef-pin", "netlist-instance"])
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("name")
arguments = parser.parse_args()

with open(arguments.source) as source_file:
    text = source_file.read()

# Drop one pin from an abstract, or one instance from a netlist
if arguments.kind == "lef-pin":
    pattern = rf"^  PIN {re.escape(arguments.name)}\n.*?^  END {re.escape(arguments.name)}\n"
else:
    pattern = rf"^ \S+ {re.escape(arguments.name)} \(.*?\);\n"
broken, count = re.subn(pattern, "", text, count=1, flags=re.S | re.M)
if count != 1:
    sys.exit(f"FAIL: no {arguments.name} in {arguments.source}")

with open(arguments.out, "w") as out_file:
    out_file.write(broken)
print(f"wrote {arguments.out} without {arguments.name}")
