# Global-route congestion map and summary from the route guides and the global-route log
import argparse
import os
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("guide_file")
parser.add_argument("grt_log")
parser.add_argument("png_file")
parser.add_argument("text_file", nargs="?")
parser.add_argument("--def", dest="def_file", help="placed or routed DEF, for the die, units and SRAM places")
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion_map: {message}")


for path in (args.guide_file, args.grt_log, args.def_file):
    if path and not os.path.isfile(path):
        fail(f"no such file: {path}")

# Log tables
log_text = open(args.grt_log).read()


def log_table(title, row_pattern):
    start = log_text.rfind(title)
    rows = {}
    for line in log_text[start:].splitlines()[1:] if start >= 0 else []:
        found = re.match(row_pattern, line)
        if found:
            rows[found[1]] = found.groups()[1:]
        elif rows:
            break
    if not rows:
        fail(f"{args.grt_log}: no '{title}' table")
    return rows


resources = log_table("Routing resources analysis", r"(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+[\d.]+%")
congestion = log_table("Final congestion report", r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+\s*/")
signal_layers = [layer for layer, row in resources.items() if int(row[2]) > 0]

# Guides
guides = []
net_count = 0
expect = "name"
with open(args.guide_file) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        where = f"{args.guide_file} line {number}"
        if not fields:
            continue
        if expect == "name":
            if len(fields) != 1 or fields[0] in ("(", ")"):
                fail(f"{where}: expected a net name, found '{line.strip()}'")
            net = fields[0]
            net_count += 1
            expect = "open"
        elif expect == "open":
            if fields != ["("]:
                fail(f"{where}: expected '(', found '{line.strip()}'")
            expect = "rectangle"
        elif fields == [")"]:
            expect = "name"
        else:
            try:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
            except ValueError:
                fail(f"{where}: cannot read '{line.strip()}'")
            if len(fields) != 5 or x2 <= x1 or y2 <= y1:
                fail(f"{where}: cannot read '{line.strip()}'")
            guides.append((x1, y1, x2, y2, fields[4], net))
if expect != "name":
    fail(f"{args.guide_file}: ends inside a net")
if not guides:
    fail(f"{args.guide_file}: no guides")

# Grid, die and units
gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _, _ in guides)
die = [min(g[0] for g in guides), min(g[1] for g in guides), max(g[2] for g in guides), max(g[3] for g in guides)]
die_source = "guide extent"
found = re.search(r"^Units:\s+(\d+)", log_text, re.M)
units = int(found[1]) if found else 1000
macros = []
rule_tracks = {}
net_rule = {}
if args.def_file:
    def_text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]
    die_source = "DEF"

    # SRAM places, sizes from the kit's LEF views
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for name in ("fakeram7_256x32", "fakeram_256x64"):
        text = open(os.path.join(lef_folder, name + ".lef")).read()
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        sizes[name] = (round(float(found[1]) * units), round(float(found[2]) * units))
    components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
    placed = r"- (\S+) (fakeram\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
    for found in re.finditer(placed, components):
        width, height = sizes[found[2]]
        if found[5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(found[3]), int(found[4])
        macros.append((found[1], x, y, x + width, y + height))

    # Tracks taken by non-default-rule wires, computed as the global router does
    lef_text = open(os.path.join(lef_folder, "asap7_tech_1x_201209.lef")).read()
    default_width = {}
    for found in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", lef_text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+)", found[2], re.M)
        if width:
            default_width[found[1]] = round(float(width[1]) * units)
    pitch = {found[1]: round(float(found[2]) * units)
             for found in re.finditer(r"Layer (\S+)\s+Track-Pitch = ([\d.]+)", log_text)}
    rules = def_text[def_text.index("\nNONDEFAULTRULES"):def_text.index("END NONDEFAULTRULES")] \
        if "\nNONDEFAULTRULES" in def_text else ""
    for line in rules.splitlines():
        found = re.match(r"\s*- (\S+)", line)
        if found:
            rule = found[1]
        found = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", line)
        if found and found[1] in pitch:
            span = int(found[2]) // 2 + int(found[3]) + default_width[found[1]] // 2
            rule_tracks[(rule, found[1])] = -(-span // pitch[found[1]])
    nets = def_text[def_text.index("\nNETS"):def_text.index("END NETS")]
    for line in nets.splitlines():
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found[1]
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
        if found:
            net_rule[net] = found[1]

columns = (die[2] - die[0]) // gcell
rows = (die[3] - die[1]) // gcell
gcell_count = columns * rows


def column_of(x):
    return min(max((x - die[0]) // gcell, 0), columns - 1)


def row_of(y):
    return min(max((y - die[1]) // gcell, 0), rows - 1)


# Demand per gcell and layer
# A wire counts one track in each gcell it passes and half in its two end gcells, so the sum over gcells is
# the number of gcell edges crossed, which is how the router counts demand.
demand = {layer: [0.0] * gcell_count for layer in signal_layers}
wires = {layer: 0 for layer in resources}
access = {layer: 0 for layer in resources}
wrong_way = {layer: 0 for layer in resources}
ndr_wires = 0
for x1, y1, x2, y2, layer, net in guides:
    first_column, last_column = column_of(x1), column_of(x2 - 1)
    first_row, last_row = row_of(y1), row_of(y2 - 1)
    cells = [(row, column) for row in range(first_row, last_row + 1) for column in range(first_column, last_column + 1)]
    if len(cells) == 1 or layer not in demand:
        access[layer] = access.get(layer, 0) + 1
        continue
    wires[layer] += 1
    tracks = rule_tracks.get((net_rule.get(net), layer), 1)
    ndr_wires += net in net_rule
    horizontal = last_column > first_column
    if horizontal != (resources[layer][0] == "Horizontal"):
        wrong_way[layer] += 1
    for row, column in cells:
        end = column in (first_column, last_column) if horizontal else row in (first_row, last_row)
        demand[layer][row * columns + column] += tracks * (0.5 if end else 1.0)

capacity = {layer: int(resources[layer][2]) / gcell_count for layer in signal_layers}
total_capacity = sum(capacity.values())
total = [sum(demand[layer][index] for layer in signal_layers) for index in range(gcell_count)]
usage = [value / total_capacity for value in total]

# Gcells under SRAMs
under_sram = set()
for _, x1, y1, x2, y2 in macros:
    for row in range(row_of(y1), row_of(y2 - 1) + 1):
        for column in range(column_of(x1), column_of(x2 - 1) + 1):
            centre_x = die[0] + (column + 0.5) * gcell
            centre_y = die[1] + (row + 0.5) * gcell
            if x1 <= centre_x < x2 and y1 <= centre_y < y2:
                under_sram.add(row * columns + column)

# Text summary
report = []


def um(value):
    return value / units


def gcell_box(row, column, height=1, width=1):
    x1, y1 = die[0] + column * gcell, die[1] + row * gcell
    x2 = die[2] if column + width == columns else x1 + width * gcell
    y2 = die[3] if row + height == rows else y1 + height * gcell
    return f"({um(x1):7.2f}, {um(y1):7.2f}) - ({um(x2):7.2f}, {um(y2):7.2f})"


report.append(f"guides: {args.guide_file}, {net_count} nets, {len(guides)} rectangles")
report.append(f"log: {args.grt_log}")
report.append(f"die ({die_source}): {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, {units} dbu per um")
report.append(f"gcell: {um(gcell):.3f} um, {columns} x {rows} = {gcell_count}, the last column and row wider")
report.append("capacity per gcell = derated resources of the layer / gcell count, an even spread that does not see")
report.append("macros and other local blockages, so usage over SRAMs is understated")
report.append(f"layers {', '.join(layer for layer in resources if layer not in signal_layers)} have no resources; "
              "their guides are pin access, counted and left out of demand")
if args.def_file:
    report.append(f"{len(net_rule)} nets have a non-default rule, and their {ndr_wires} wires count")
    report.append("ceil((width / 2 + spacing + default width / 2) / track pitch) tracks, as the router counts them")
else:
    report.append("no DEF given, so wires of non-default-rule nets (the clock nets) count one track each")
report.append("")

report.append("Per layer (demand in tracks, gcell edges crossed)")
report.append(f"{'layer':6} {'dir':4} {'wires':>7} {'access':>7} {'wrong':>6} {'demand':>9} {'capacity':>9}"
              f" {'use %':>6} {'log dem':>9} {'log %':>6} {'ratio':>6}")
for layer in resources:
    direction = resources[layer][0][0]
    if layer not in signal_layers:
        report.append(f"{layer:6} {direction:4} {'':>7} {access[layer]:7d}")
        continue
    layer_demand = sum(demand[layer])
    derated = int(resources[layer][2])
    log_demand = int(congestion[layer][1]) if layer in congestion else 0
    ratio = f"{layer_demand / log_demand:6.3f}" if log_demand else "     -"
    log_usage = float(congestion[layer][2]) if layer in congestion else 0.0
    report.append(f"{layer:6} {direction:4} {wires[layer]:7d} {access[layer]:7d} {wrong_way[layer]:6d}"
                  f" {layer_demand:9.0f} {derated:9d} {100 * layer_demand / derated:6.2f}"
                  f" {log_demand:9d} {log_usage:6.2f} {ratio}")
all_demand = sum(total)
all_capacity = sum(int(resources[layer][2]) for layer in signal_layers)
all_log = sum(int(congestion[layer][1]) for layer in signal_layers if layer in congestion)
report.append(f"{'total':6} {'':4} {'':7} {'':7} {'':6} {all_demand:9.0f} {all_capacity:9d}"
              f" {100 * all_demand / all_capacity:6.2f} {all_log:9d} {100 * all_log / all_capacity:6.2f}"
              f" {all_demand / max(all_log, 1):6.3f}")
report.append("")

report.append(f"Gcell usage, {signal_layers[0]} to {signal_layers[-1]} demand over capacity")
bins = [0] * 11
for value in usage:
    bins[min(int(value * 10), 10)] += 1
for index, count in enumerate(bins):
    label = f"{10 * index:3d} to {10 * index + 10:3d}%" if index < 10 else "100% and over"
    report.append(f"  {label:14} {count:7d}  {100 * count / gcell_count:6.2f}%")
if under_sram:
    sram_usage = sum(usage[index] for index in under_sram) / len(under_sram)
    report.append(f"  {len(under_sram)} gcells under {len(macros)} SRAMs, mean usage {100 * sram_usage:.1f}%")
report.append("")

layer_header = " ".join(f"{layer:>5}" for layer in signal_layers)
report.append("Worst gcells (um, usage %)")
report.append(f"  {'box':42} {'total':>6} {layer_header}")
for index in sorted(range(gcell_count), key=lambda index: -usage[index])[:10]:
    row, column = divmod(index, columns)
    by_layer = " ".join(f"{100 * demand[layer][index] / capacity[layer]:5.0f}" for layer in signal_layers)
    mark = "  SRAM" if index in under_sram else ""
    report.append(f"  {gcell_box(row, column)} {100 * usage[index]:6.1f} {by_layer}{mark}")
report.append("")

# Windows of about 20 um, from prefix sums
window = max(1, min(round(20 * units / gcell), columns, rows))
prefix = {}
for layer in signal_layers:
    sums = [[0.0] * (columns + 1) for _ in range(rows + 1)]
    for row in range(rows):
        running = 0.0
        for column in range(columns):
            running += demand[layer][row * columns + column]
            sums[row + 1][column + 1] = sums[row][column + 1] + running
    prefix[layer] = sums


def window_demand(layer, row, column):
    sums = prefix[layer]
    return (sums[row + window][column + window] - sums[row][column + window]
            - sums[row + window][column] + sums[row][column])


places = []
for row in range(rows - window + 1):
    for column in range(columns - window + 1):
        places.append((sum(window_demand(layer, row, column) for layer in signal_layers), row, column))
places.sort(reverse=True)
chosen = []
for value, row, column in places:
    if all(abs(row - other[1]) >= window or abs(column - other[2]) >= window for other in chosen):
        chosen.append((value, row, column))
    if len(chosen) == 10:
        break
report.append(f"Worst windows of {window} x {window} gcells ({um(window * gcell):.2f} um), apart (um, usage %)")
report.append(f"  {'box':42} {'total':>6} {layer_header}")
for value, row, column in chosen:
    area = window * window
    by_layer = " ".join(f"{100 * window_demand(layer, row, column) / (capacity[layer] * area):5.1f}"
                        for layer in signal_layers)
    report.append(f"  {gcell_box(row, column, window, window)} {100 * value / (total_capacity * area):6.1f} {by_layer}")
report.append("")

# Vertical strips, west to east
strips = 8
strip_demand = {layer: [0.0] * strips for layer in signal_layers}
strip_gcells = [0] * strips
for column in range(columns):
    strip = column * strips // columns
    strip_gcells[strip] += rows
    for layer in signal_layers:
        strip_demand[layer][strip] += sum(demand[layer][row * columns + column] for row in range(rows))
report.append(f"Share of each layer's demand in {strips} strips, west to east (%)")
starts = [um(die[0] + gcell * -(-strip * columns // strips)) for strip in range(strips)]
report.append(f"  {'x from (um)':12}" + "".join(f"{start:7.1f}" for start in starts))
for layer in signal_layers:
    layer_total = sum(strip_demand[layer]) or 1.0
    report.append(f"  {layer:12}" + "".join(f"{100 * value / layer_total:7.1f}" for value in strip_demand[layer]))
strip_usage = [sum(strip_demand[layer][strip] for layer in signal_layers) / (total_capacity * strip_gcells[strip] or 1)
               for strip in range(strips)]
report.append(f"  {'usage %':12}" + "".join(f"{100 * value:7.1f}" for value in strip_usage))

text = "\n".join(report) + "\n"
print(text, end="")
if args.text_file:
    with open(args.text_file, "w") as output:
        output.write(text)

# Heat map, white to blue to yellow to red at 100%
ramp = [(0.0, (255, 255, 255)), (0.35, (40, 90, 220)), (0.7, (250, 220, 30)), (1.0, (220, 20, 20))]


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(ramp, ramp[1:]):
        if value < high:
            part = (value - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return ramp[-1][1]


scale = max(1, 700 // columns)
width_px, height_px = columns * scale, rows * scale
pixels = [[(0, 0, 0)] * width_px for _ in range(height_px)]
for row in range(rows):
    for column in range(columns):
        shade = colour(usage[row * columns + column])
        for y in range(height_px - (row + 1) * scale, height_px - row * scale):
            pixels[y][column * scale:(column + 1) * scale] = [shade] * scale

# SRAM outlines in grey
for _, x1, y1, x2, y2 in macros:
    left, right = column_of(x1) * scale, (column_of(x2 - 1) + 1) * scale - 1
    top, bottom = height_px - (row_of(y2 - 1) + 1) * scale, height_px - row_of(y1) * scale - 1
    for x in range(left, right + 1):
        pixels[top][x] = pixels[bottom][x] = (90, 90, 90)
    for y in range(top, bottom + 1):
        pixels[y][left] = pixels[y][right] = (90, 90, 90)

# Ramp bar below the map, 0 to 120%
for y in range(6):
    pixels.append([(255, 255, 255)] * width_px)
for y in range(12):
    pixels.append([colour(1.2 * x / (width_px - 1)) for x in range(width_px)])

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, len(pixels), 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"congestion map: {args.png_file}, {width_px} x {len(pixels)} px, bar below from 0 to 120%")
