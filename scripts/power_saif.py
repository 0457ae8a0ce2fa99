#!/usr/bin/env python3
# Pin activity of a SAIF file under one scope, as instance, pin, density (per second) and duty
#
# OpenSTA's read_saif rejects the instance names of a flat netlist, which hold the hierarchy divider (u_tb0/u_bank0/
# u_ram), so the breakdown sets each pin's activity itself from this table.

import re
import sys

saif_path, scope, out_path = sys.argv[1:4]
scope_names = scope.split("/")

timescale = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
duration = None
unit = None
stack = []
in_net = False
rows = 0
entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")

with open(saif_path) as saif, open(out_path, "w") as out:
    for number, line in enumerate(saif, 1):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
            continue
        if text.startswith("(TIMESCALE"):
            match = re.match(r"\(TIMESCALE\s*(\d+)\s*([a-z]+)\)", text)
            if not match or match.group(2) not in timescale:
                sys.exit(f"line {number}: unparsed timescale {text}")
            unit = int(match.group(1)) * timescale[match.group(2)]
            continue
        if text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1])
            continue
        if text == "(NET":
            in_net = True
            continue
        if text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
            continue
        if not in_net:
            continue
        match = entry.match(line)
        if not match:
            sys.exit(f"line {number}: unparsed net {text}")
        if duration is None or unit is None or duration == 0:
            sys.exit("no duration or timescale before the first net")
        depth = len(stack) - len(scope_names)
        if stack[:len(scope_names)] != scope_names or depth > 1:
            continue
        instance = stack[-1] if depth == 1 else ""
        name, t1, tc = match.group(1), int(match.group(3)), int(match.group(7))
        # Unknown and floating time counts as neither level
        density = tc / (duration * unit)
        duty = t1 / duration
        out.write(f"{instance}\t{name.replace(chr(92), '')}\t{density:.6e}\t{duty:.6f}\n")
        rows += 1

if stack or in_net:
    sys.exit("the SAIF file ends inside a block")
if rows == 0:
    sys.exit(f"no activity under scope {scope}")
print(f"POWER_SAIF {rows} pins and nets, duration {duration * unit * 1e9:.3f} ns")
