#!/usr/bin/env python3
"""Signal and supply pins of two block abstracts: names, direction, use and shapes must match."""

import re
import sys


def pins(path):
    found = {}
    text = open(path).read()
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        body = ' '.join(line.strip() for line in match.group(2).splitlines() if line.strip())
        found[match.group(1)] = body
    if not found:
        sys.exit(f'{path}: no PIN found')
    return found


def main():
    before, after = (pins(path) for path in sys.argv[1:3])
    failed = False
    for name in sorted(set(before) | set(after)):
        if name not in after:
            print(f'MISS: pin {name} is gone')
            failed = True
        elif name not in before:
            print(f'MISS: pin {name} is new')
            failed = True
        elif before[name] != after[name]:
            print(f'MISS: pin {name} differs')
            failed = True
    print(f'lef_pins_compare: {len(after)} pins against {len(before)}')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
