#!/usr/bin/env python3
"""Endpoints whose logic function differs between two synthesized netlists.

Reads the dumps that cones.tcl writes, and lists the endpoints that only the new netlist has and those whose cone
reads a different set of boundary signals (registers' outputs, macro outputs and input ports, matched by name) or
gives different values on the same 4,096 random vectors. Random vectors alone miss a change behind a wide decode
(a register address, say), which the support catches where the change reads new registers. Neither proves
equality: the sign-off equivalence check of the final netlist against the new synthesis does.
"""

import glob
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_functions(library_glob):
    functions = {}
    for path in sorted(glob.glob(library_glob)):
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as library:
            for line in library:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def to_python(function):
    text = function.replace('!', ' ~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', '0', text))


def read_dump(path, masters=None):
    """Sources, endpoints and gates of a dump; masters, if given, gets each register endpoint's cell."""
    sources = {}
    endpoints = {}
    gates = {}
    with open(path) as dump:
        for line in dump:
            fields = tcl_list(line.strip())
            if fields[0] == 'S':
                sources[fields[1]] = fields[2]
            elif fields[0] == 'E':
                endpoints[fields[1]] = fields[2]
                if masters is not None and len(fields) > 3:
                    masters[fields[1]] = fields[3]
            elif fields[0] == 'G':
                pins = tcl_list(fields[3])
                gates[fields[1]] = (fields[2], dict(zip(pins[0::2], pins[1::2])))
    return sources, endpoints, gates


def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index] == ' ':
            index += 1
            continue
        if text[index] == '{':
            depth = 1
            end = index + 1
            while depth:
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                end += 1
            items.append(text[index + 1:end - 1])
            index = end
        else:
            end = text.find(' ', index)
            end = len(text) if end < 0 else end
            items.append(text[index:end].replace('\\\\', '\\'))
            index = end
    return items


def evaluate(sources, gates, functions, words, index):
    """Values and supports of every net; words and index are shared between netlists."""
    driver = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if pin in functions.get(master, {}):
                driver[net] = (name, pin)
    values = {}
    support = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in sources:
                source = sources[current]
                if source not in words:
                    words[source] = random.getrandbits(WIDTH)
                values[current] = words[source]
                support[current] = 1 << index.setdefault(source, len(index))
                stack.pop()
                continue
            if current not in driver:
                values[current] = 0
                support[current] = 0
                stack.pop()
                continue
            name, pin = driver[current]
            master, pins = gates[name]
            missing = [net for input_pin, net in pins.items()
                       if input_pin not in functions[master] and net not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: values[net] for input_pin, net in pins.items()
                     if input_pin not in functions[master]}
            scope['MASK'] = MASK
            values[current] = eval(to_python(functions[master][pin]), {}, scope) & MASK
            reads = 0
            for input_pin, net in pins.items():
                if input_pin not in functions[master]:
                    reads |= support[net]
            support[current] = reads
            stack.pop()
        return values[net]

    for net in list(sources) + list(driver):
        value(net)
    return values, support, driver


def compare(old, new, functions):
    """Endpoints added, or whose values or supports differ."""
    words = {}
    index = {}
    old_sources, old_endpoints, old_gates = old
    new_sources, new_endpoints, new_gates = new
    old_values, old_support, _ = evaluate(old_sources, old_gates, functions, words, index)
    new_values, new_support, _ = evaluate(new_sources, new_gates, functions, words, index)
    changes = []
    for endpoint in sorted(new_endpoints):
        net = new_endpoints[endpoint]
        if endpoint not in old_endpoints:
            changes.append((endpoint, 'added'))
            continue
        old_net = old_endpoints[endpoint]
        if new_values.get(net, 0) != old_values.get(old_net, 0):
            changes.append((endpoint, 'changed values'))
        elif new_support.get(net, 0) != old_support.get(old_net, 0):
            changes.append((endpoint, 'changed support'))
    for endpoint in sorted(set(old_endpoints) - set(new_endpoints)):
        changes.append((endpoint, 'removed'))
    return changes


def main():
    old_dump, new_dump, library_glob = sys.argv[1:4]
    random.seed(1)
    functions = read_functions(library_glob)
    for endpoint, change in compare(read_dump(old_dump), read_dump(new_dump), functions):
        print(f'{endpoint} {change}')


if __name__ == '__main__':
    main()
