#!/usr/bin/env python3
"""Wires of the ECO's routed nets, from the scratch session's DEF, as ops for read_wires in wire_io.tcl.

The scratch session reads the layout from DEF and so loses its hierarchy; the wires it routes are carried into the
patched database as the paths, points, vias and patches of their DEF statements, which is what a DEF reader would
encode.
"""

import re
import sys


def tcl_word(text):
    if text and not re.search(r'[\s{}"\\\[\]$;]', text):
        return text
    return '{' + text + '}'


def net_entries(lines, names):
    entries = {}
    start = next(index for index, line in enumerate(lines) if re.match(r'^NETS \d+ ;', line))
    index = start + 1
    while not lines[index].startswith('END NETS'):
        name = lines[index].split()[1]
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        if name in names:
            entries[name] = ' '.join(line.strip() for line in lines[first:index + 1])
        index += 1
    return entries


def ops_of(name, text):
    rule = None
    match = re.search(r'\+ NONDEFAULTRULE (\S+)', text)
    if match:
        rule = match.group(1)
    if '+ ROUTED' not in text:
        raise SystemExit(f'net {name} has no routed wire')
    tokens = text[text.index('+ ROUTED') + len('+ ROUTED'):].replace('(', ' ( ').replace(')', ' ) ').split()
    ops = []
    x = y = None
    index = 0
    count = 0

    def take_point():
        nonlocal index, x, y, count
        values = []
        index += 1
        while tokens[index] != ')':
            values.append(tokens[index])
            index += 1
        index += 1
        x = x if values[0] == '*' else int(values[0])
        y = y if values[1] == '*' else int(values[1])
        count += 1
        if len(values) == 3:
            return f'{{e {x} {y} {values[2]} {count}}}'
        return f'{{p {x} {y} {count}}}'

    layer = None
    while index < len(tokens):
        token = tokens[index]
        if token in (';', '+'):
            break
        if token == 'NEW' or layer is None:
            if token == 'NEW':
                index += 1
            layer = tokens[index]
            index += 1
            ops.append(f'{{P {layer} ROUTED}}')
            if rule:
                ops.append(f'{{R {rule} {layer}}}')
            continue
        if token == '(':
            ops.append(take_point())
        elif token == 'RECT':
            index += 1
            values = []
            index += 1
            while tokens[index] != ')':
                values.append(tokens[index])
                index += 1
            index += 1
            ops.append('{r ' + ' '.join(values) + '}')
        elif token in ('TAPER', 'TAPERRULE', 'STYLE', 'MASK', 'VIRTUAL', 'SHIELD'):
            raise SystemExit(f'net {name}: {token} in a routed wire is not handled')
        else:
            count += 1
            ops.append(f'{{v {tcl_word(token)} {count}}}')
            index += 1
    return ops


def main():
    def_path, names_path, out_path = sys.argv[1:4]
    names = [line.strip() for line in open(names_path) if line.strip()]
    entries = net_entries(open(def_path).readlines(), set(names))
    with open(out_path, 'w') as out:
        for name in names:
            if name not in entries:
                raise SystemExit(f'routed net {name} is not in {def_path}')
            out.write(tcl_word(name) + ' {' + ' '.join(ops_of(name, entries[name])) + '}\n')
    print(f'eco_wires: {len(names)} nets written')


if __name__ == '__main__':
    main()
