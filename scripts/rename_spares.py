#!/usr/bin/env python3
# Copy of a netlist in which the spare flops that a metal change used carry the names of the registers they
# hold, from the change's mapping (reports/spares_used.txt), so that an equivalence proof pairs them.
# python3 scripts/rename_spares.py MAPPING NETLIST COPY
import re
import sys

mapping_file, netlist, copy = sys.argv[1:]
names = {}
for line in open(mapping_file):
    match = re.match(r"\{(\S+)\} (spare_\S+) ", line)
    if match:
        names[match.group(2)] = match.group(1)
if not names:
    sys.exit(f"rename_spares: no used spare flop in {mapping_file}")

text = open(netlist).read()
for spare, register in names.items():
    text, count = re.subn(rf"(^\s*SDFHx\d_ASAP7_75t_\w+\s+){re.escape(spare)}(\s*\()", rf"\1\\{register} \2", text,
                          flags=re.M)
    if count != 1:
        sys.exit(f"rename_spares: {spare} found {count} times in {netlist}")
open(copy, "w").write(text)
print(f"rename_spares: {len(names)} spare flops renamed: " + ", ".join(f"{s} as {r}" for s, r in names.items()))
