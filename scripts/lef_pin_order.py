#!/usr/bin/env python3
"""Signal pins of a derivative's abstract against the released one: names, direction, use, layer, edge and order.

Usage: lef_pin_order.py RELEASED_LEF NEW_LEF
"""

import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")
ALONG = {"west": ("y", "south"), "east": ("y", "south"), "north": ("x", "west"), "south": ("x", "west")}


class AbstractError(Exception):
    pass


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, word


def statement(stream):
    words = []
    for number, word in stream:
        if word == ";":
            return words
        words.append(word)
    raise AbstractError("file ends inside a statement")


def coordinates(words, number):
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        raise AbstractError(f"line {number}: unreadable coordinates {' '.join(words)}")


def shape(kind, words, number):
    if words[:1] == ["MASK"]:
        words = words[2:]
    values = coordinates(words, number)
    if kind == "RECT" and len(values) == 4:
        xs, ys = values[0::2], values[1::2]
    elif kind == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        xs, ys = values[0::2], values[1::2]
    else:
        raise AbstractError(f"line {number}: unreadable {kind} {' '.join(words)}")
    return min(xs), min(ys), max(xs), max(ys)


def port(stream, name):
    shapes = []
    layer = None
    for number, word in stream:
        if word == "END":
            return shapes
        words = statement(stream)
        if word == "LAYER" and words:
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise AbstractError(f"line {number}: pin {name} has a shape before its LAYER")
            shapes.append((layer, shape(word, words, number)))
        elif word != "CLASS":
            raise AbstractError(f"line {number}: pin {name} has a {word} shape, which this check cannot read")
    raise AbstractError(f"file ends inside a port of pin {name}")


def pin(stream, name):
    found = {"direction": None, "use": "SIGNAL", "shapes": []}
    for number, word in stream:
        if word == "END":
            end = next(stream, (number, None))[1]
            if end != name:
                raise AbstractError(f"line {number}: pin {name} ends as {end}")
            return found
        if word == "PORT":
            found["shapes"] += port(stream, name)
            continue
        words = statement(stream)
        if word == "DIRECTION" and words:
            found["direction"] = words[0]
        elif word == "USE" and words:
            found["use"] = words[0]
    raise AbstractError(f"file ends inside pin {name}")


def skip_block(stream):
    for number, word in stream:
        if word == "END":
            return
        statement(stream)


def macro(stream, name):
    size = None
    pins = {}
    for number, word in stream:
        if word == "END":
            end = next(stream, (number, None))[1]
            if end != name:
                raise AbstractError(f"line {number}: macro {name} ends as {end}")
            return size, pins
        if word == "PIN":
            pin_name = next(stream)[1]
            pins[pin_name] = pin(stream, pin_name)
        elif word == "OBS":
            skip_block(stream)
        elif word == "SIZE":
            words = statement(stream)
            if len(words) != 3 or words[1] != "BY":
                raise AbstractError(f"line {number}: unreadable SIZE {' '.join(words)}")
            size = tuple(coordinates([words[0], words[2]], number))
        else:
            statement(stream)
    raise AbstractError(f"file ends inside macro {name}")


def read_abstract(path):
    stream = tokens(path)
    macros = []
    for number, word in stream:
        if word == "MACRO":
            name = next(stream)[1]
            macros.append((name,) + macro(stream, name))
        elif word == "PROPERTYDEFINITIONS":
            for number, word in stream:
                if word == "END":
                    break
    if len(macros) != 1:
        raise AbstractError(f"{len(macros)} macros, not 1")
    name, size, pins = macros[0]
    if size is None:
        raise AbstractError(f"macro {name} has no SIZE")
    if not pins:
        raise AbstractError(f"macro {name} has no PIN")
    for pin_name, found in pins.items():
        if not found["shapes"]:
            raise AbstractError(f"pin {pin_name} has no shape")
    return size, pins


def edges(shapes, size):
    width, height = size
    touched = {}
    for layer, (x_low, y_low, x_high, y_high) in shapes:
        for edge, touches in (("west", x_low <= 0), ("east", x_high >= width),
                              ("south", y_low <= 0), ("north", y_high >= height)):
            if touches:
                touched.setdefault(edge, []).append((x_low, y_low, x_high, y_high))
    return touched


def place(found, size):
    touched = edges(found["shapes"], size)
    if len(touched) != 1:
        return None, None
    edge, boxes = next(iter(touched.items()))
    if ALONG[edge][0] == "y":
        centre = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    else:
        centre = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    return edge, centre


def describe_edges(found, size):
    touched = sorted(edges(found["shapes"], size))
    return " and ".join(touched) + " edges" if touched else "no edge"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    released_path, new_path = sys.argv[1:]
    abstracts = []
    for path in (released_path, new_path):
        try:
            abstracts.append(read_abstract(path))
        except (AbstractError, OSError) as error:
            sys.exit(f"lef_pin_order: {path}: {error}")
    (released_size, released_pins), (new_size, new_pins) = abstracts

    released_signals = {name: pin for name, pin in released_pins.items() if pin["use"] not in SUPPLY_USES}
    new_signals = {name: pin for name, pin in new_pins.items() if pin["use"] not in SUPPLY_USES}
    misses = []

    for name in sorted(set(released_signals) - set(new_signals)):
        misses.append(f"pin {name} is missing from the new abstract")
    for name in sorted(set(new_signals) - set(released_signals)):
        misses.append(f"pin {name} is not in the released abstract")

    # Edge and centre of every signal pin in each abstract
    released_places = {name: place(pin, released_size) for name, pin in released_signals.items()}
    new_places = {name: place(pin, new_size) for name, pin in new_signals.items()}
    for name, (edge, centre) in released_places.items():
        if edge is None:
            misses.append(f"pin {name} is on {describe_edges(released_signals[name], released_size)} "
                          f"of the released abstract")
    for name, (edge, centre) in new_places.items():
        if edge is None:
            misses.append(f"pin {name} is on {describe_edges(new_signals[name], new_size)} of the new abstract")

    common = sorted(set(released_signals) & set(new_signals))
    for name in common:
        released, new = released_signals[name], new_signals[name]
        if new["direction"] != released["direction"]:
            misses.append(f"pin {name} direction {new['direction']}, released {released['direction']}")
        if new["use"] != released["use"]:
            misses.append(f"pin {name} use {new['use']}, released {released['use']}")
        released_layers = " ".join(sorted({layer for layer, box in released["shapes"]}))
        new_layers = " ".join(sorted({layer for layer, box in new["shapes"]}))
        if new_layers != released_layers:
            misses.append(f"pin {name} on {new_layers}, released {released_layers}")
        released_edge, new_edge = released_places[name][0], new_places[name][0]
        if released_edge and new_edge and new_edge != released_edge:
            misses.append(f"pin {name} on the {new_edge} edge, released {released_edge}")

    # Order along each edge, over the pins that both abstracts put on it, so that a moved pin is reported once
    for edge in EDGES:
        on_both = [name for name in common
                   if released_places[name][0] == edge and new_places[name][0] == edge]
        released_order = sorted(on_both, key=lambda name: (released_places[name][1], name))
        new_order = sorted(on_both, key=lambda name: (new_places[name][1], name))
        for position, (released_name, new_name) in enumerate(zip(released_order, new_order), 1):
            if released_name != new_name:
                misses.append(f"{edge} order parts at pin {position} from the {ALONG[edge][1]} end: "
                              f"{new_name}, released {released_name}")
                break

    # Supply straps, for information only
    for name in sorted({name for name, pin in {**released_pins, **new_pins}.items() if pin["use"] in SUPPLY_USES}):
        counts = []
        for label, pins in (("released", released_pins), ("new", new_pins)):
            if name in pins:
                shapes = pins[name]["shapes"]
                layers = " ".join(sorted({layer for layer, box in shapes}))
                counts.append(f"{label} {len(shapes)} shapes on {layers}")
            else:
                counts.append(f"{label} none")
        print(f"supply {name}: {', '.join(counts)}")

    for miss in misses:
        print(f"MISS: {miss}")

    def counts(places):
        return " ".join(f"{edge} {sum(1 for place_edge, centre in places.values() if place_edge == edge)}"
                        for edge in EDGES)

    print(f"lef_pin_order: {len(new_signals)} signal pins ({counts(new_places)}) against {len(released_signals)} "
          f"released ({counts(released_places)}), {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
