#!/usr/bin/env python3
"""The gates that a functional ECO adds: the new logic of each changed endpoint's cone.

Each changed endpoint's cone is taken from the new synthesis and walked back from the endpoint. A net stops the walk
where it is a register's, macro's or port's output, or where a net of the released synthesis has the same values on
every random vector and reads the same boundary signals, since the released layout then holds that signal already.
Nets that look constant on the vectors (under 64 ones or zeros in 4,096) never stop the walk, because a wide decode
looks constant there, and two different decodes would look alike. The match is not a proof: the sign-off
equivalence check of the final netlist against the new synthesis is.

Writes a Tcl list for eco_patch.tcl: hookups (endpoint instance, pin, added or changed, master, source) and gates (name, master, pins
with their sources). A source is {pin INSTANCE PIN}, {port NAME}, {released NET...} (nets of the released synthesis,
which the layout may hold under any of those names) or {new NET}.
"""

import random
import sys

from cone_compare import MASK, WIDTH, compare, evaluate, read_dump, read_functions

MARGIN = 64


def tcl_word(text):
    if text and all(character not in text for character in ' {}"\\[]$;\t\n'):
        return text
    return '{' + text + '}'


def braced(items):
    return '{' + ' '.join(items) + '}'


def main():
    old_dump, new_dump, library_glob, out_path = sys.argv[1:5]
    random.seed(1)
    functions = read_functions(library_glob)
    old = read_dump(old_dump)
    masters = {}
    new = read_dump(new_dump, masters)
    changes = compare(old, new, functions)
    if any(change == 'removed' for _, change in changes):
        sys.exit('an endpoint of the released synthesis is gone: ' +
                 ', '.join(endpoint for endpoint, change in changes if change == 'removed'))

    random.seed(1)
    words = {}
    index = {}
    old_sources, _, old_gates = old
    new_sources, new_endpoints, new_gates = new
    old_values, old_support, old_driver = evaluate(old_sources, old_gates, functions, words, index)
    new_values, new_support, new_driver = evaluate(new_sources, new_gates, functions, words, index)

    released = {}
    for net in list(old_sources) + list(old_driver):
        ones = bin(old_values[net]).count('1')
        if MARGIN <= ones <= WIDTH - MARGIN:
            released.setdefault((old_values[net], old_support[net]), []).append(net)

    gates = {}
    refs = {}

    def source_ref(source):
        if source.startswith('P:'):
            return braced(['port', tcl_word(source[2:])])
        instance, pin = source[2:].rsplit(':', 1)
        return braced(['pin', tcl_word(instance), pin])

    def ref(net):
        if net in refs:
            return refs[net]
        if net in new_sources:
            refs[net] = source_ref(new_sources[net])
            return refs[net]
        key = (new_values.get(net, 0), new_support.get(net, 0))
        if key in released:
            names = released[key]
            boundary = [name for name in names if name in old_sources]
            if boundary:
                refs[net] = source_ref(old_sources[boundary[0]])
            else:
                refs[net] = braced(['released'] + [tcl_word(name) for name in names])
            return refs[net]
        if net not in new_driver:
            sys.exit(f'net {net} of a changed cone has no driver')
        refs[net] = braced(['new', tcl_word(net)])
        name, _ = new_driver[net]
        master, pins = new_gates[name]
        gates[name] = None
        connections = []
        for pin, pin_net in pins.items():
            if pin in functions[master]:
                connections.append(braced([pin, braced(['new', tcl_word(pin_net)])]))
            else:
                connections.append(braced([pin, ref(pin_net)]))
        gates[name] = braced([tcl_word(name), master, braced(connections)])
        return refs[net]

    hookups = []
    for endpoint, change in changes:
        instance, pin = endpoint.rsplit('/', 1)
        hookups.append(braced([tcl_word(instance), pin, change.split()[0], masters.get(endpoint, 'PORT'),
                               ref(new_endpoints[endpoint])]))

    with open(out_path, 'w') as out:
        out.write('hookups ' + braced(hookups) + '\n')
        out.write('gates ' + braced(list(gates.values())) + '\n')
    print(f'{len(hookups)} endpoints, {len(gates)} gates to add')
    for endpoint, change in changes:
        print(f'  {endpoint} {change}')


if __name__ == '__main__':
    main()
