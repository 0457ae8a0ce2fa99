#!/usr/bin/env python3
"""Put the nets routed in the scratch session into the patched DEF.

The entry of each net that the scratch session routed replaces the one of the same name in the patched DEF, whose
held nets keep their wires as they were. Fails if a routed net is missing from either DEF or has no wire.
"""

import re
import sys


def net_entries(lines):
    """Index of the NETS section's entries: name -> (first line, last line)."""
    entries = {}
    start = next(index for index, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line))
    index = start + 1
    while not lines[index].startswith('END NETS'):
        match = re.match(r'^\s*- (\S+)', lines[index])
        if not match:
            raise SystemExit(f'unparsed NETS line {index + 1}: {lines[index].rstrip()}')
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def main():
    placed_path, routed_path, names_path, out_path = sys.argv[1:5]
    names = [line.strip() for line in open(names_path) if line.strip()]
    placed = open(placed_path).readlines()
    routed = open(routed_path).readlines()
    placed_entries = net_entries(placed)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in names:
        if name not in routed_entries:
            raise SystemExit(f'routed net {name} is not in the routed DEF')
        first, last = routed_entries[name]
        text = routed[first:last + 1]
        if name not in placed_entries:
            raise SystemExit(f'routed net {name} is not in the patched DEF')
        if not any('ROUTED' in line for line in text) and sum(line.count('(') for line in text) > 1:
            raise SystemExit(f'net {name} came out of the route without a wire')
        replacements[placed_entries[name][0]] = (placed_entries[name][1], text)
    out = []
    index = 0
    while index < len(placed):
        if index in replacements:
            last, text = replacements[index]
            out.extend(text)
            index = last + 1
        else:
            out.append(placed[index])
            index += 1
    open(out_path, 'w').writelines(out)
    print(f'eco_splice: {len(replacements)} routed nets spliced into {len(placed_entries)}')


if __name__ == '__main__':
    main()
