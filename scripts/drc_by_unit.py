# Detailed-route DRC violations counted by type, layer, unit and place
import os
import re
import sys
from collections import Counter

if len(sys.argv) not in (2, 3):
    sys.exit("usage: drc_by_unit.py DRC_REPORT [DEF_FILE]")
report_file = sys.argv[1]
def_file = sys.argv[2] if len(sys.argv) == 3 else None


def fail(message):
    sys.exit(f"drc_by_unit: {message}")


for path in (report_file, def_file):
    if path and not os.path.isfile(path):
        fail(f"no such file: {path}")

# Violations
box_pattern = r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)"
violations = []
entry = None
with open(report_file) as report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        where = f"{report_file} line {number}"
        if not text:
            continue
        if text.startswith("violation type:"):
            if entry:
                fail(f"{where}: the violation before has no bbox line")
            entry = {"type": text[len("violation type:"):].strip(), "sources": []}
        elif entry is None:
            fail(f"{where}: '{text}' is outside a violation")
        elif text.startswith("srcs:"):
            for token in text[len("srcs:"):].split():
                found = re.fullmatch(r"(\w+):(.*)", token)
                if not found:
                    fail(f"{where}: cannot read source '{token}'")
                entry["sources"].append((found[1], found[2]))
        elif text.startswith("comment:"):
            continue
        else:
            found = re.fullmatch(box_pattern, text)
            if not found:
                fail(f"{where}: cannot read '{text}'")
            entry["box"] = [float(value) for value in found.groups()[:4]]
            entry["layer"] = found[5]
            violations.append(entry)
            entry = None
if entry:
    fail(f"{report_file}: ends inside a violation")


# Units
# A slash after a backslash is part of a top-level name (a clock net named after its unit), not a level.
def first_level(name):
    found = re.match(r"((?:[^/\\]|\\.)*)/", name)
    return found[1].replace("\\", "") if found else "top"


def units_of(sources):
    instances = [name.rsplit("/", 1)[0] if kind == "iterm" else name
                 for kind, name in sources if kind in ("inst", "iterm")]
    if instances:
        return {first_level(name) for name in instances}
    nets = [name for kind, name in sources if kind == "net"]
    signals = [name for name in nets if name not in ("VDD", "VSS")]
    if signals:
        return {first_level(name) for name in signals}
    if nets:
        return {"supply"}
    return {"top"} if sources else {"none"}


for violation in violations:
    violation["units"] = units_of(violation["sources"])


def table(title, counter):
    print(title)
    for key, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {key:32} {count:6d}")
    print()


print(f"report: {report_file}")
print(f"violations: {len(violations)}")
if not violations:
    sys.exit(0)
print()
table("By type", Counter(violation["type"] for violation in violations))
table("By layer", Counter(violation["layer"] for violation in violations))

types = sorted({violation["type"] for violation in violations})
layers = sorted({violation["layer"] for violation in violations})
pairs = Counter((violation["type"], violation["layer"]) for violation in violations)
print("By type and layer")
print(f"  {'':24}" + "".join(f"{layer:>7}" for layer in layers))
for kind in types:
    print(f"  {kind:24}" + "".join(f"{pairs[(kind, layer)]:7d}" for layer in layers))
print()

source_kinds = Counter(kind for violation in violations for kind in {kind for kind, _ in violation["sources"]})
table("Violations citing each source type", source_kinds)
pin_sources = sum(1 for violation in violations if any(kind in ("iterm", "bterm") for kind, _ in violation["sources"]))
print(f"violations with an iterm or bterm source: {pin_sources}")
print()

table("By unit, a violation between units under the joined name",
      Counter("+".join(sorted(violation["units"])) for violation in violations))

# Per unit, with placed cells from the DEF
per_unit = Counter(unit for violation in violations for unit in violation["units"])
cells = Counter()
die = None
if def_file:
    def_text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
    die = [int(value) / units
           for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]
    components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
    for found in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) ", components):
        if not found[2].startswith(("TAPCELL", "FILLER", "DECAP")):
            cells[first_level(found[1])] += 1
    placed = re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components)
print("Per unit, a violation between units counted in each")
if def_file:
    print(f"  placed cells from {def_file}, without tap, filler and decap cells")
    print(f"  {'unit':24} {'count':>6} {'cells':>7} {'per 1000':>9}")
    for unit in sorted(set(per_unit) | set(cells), key=lambda unit: (-per_unit[unit], unit)):
        rate = f"{1000 * per_unit[unit] / cells[unit]:9.2f}" if cells[unit] else f"{'-':>9}"
        print(f"  {unit:24} {per_unit[unit]:6d} {cells[unit]:7d} {rate}")
else:
    for unit, count in sorted(per_unit.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {unit:24} {count:6d}")
print()

# Place, from the bbox centres
if die is None:
    die = [min(violation["box"][0] for violation in violations), min(violation["box"][1] for violation in violations),
           max(violation["box"][2] for violation in violations), max(violation["box"][3] for violation in violations)]
strips, bands = 8, 4
grid = [[0] * strips for _ in range(bands)]
for violation in violations:
    x1, y1, x2, y2 = violation["box"]
    strip = int(((x1 + x2) / 2 - die[0]) / max(die[2] - die[0], 1e-9) * strips)
    band = int(((y1 + y2) / 2 - die[1]) / max(die[3] - die[1], 1e-9) * bands)
    grid[min(max(band, 0), bands - 1)][min(max(strip, 0), strips - 1)] += 1
source = "DEF" if def_file else "violation boxes"
print(f"By place, {strips} strips west to east and {bands} bands, north at the top "
      f"(die from the {source}: x {die[0]:.2f} to {die[2]:.2f} um, y {die[1]:.2f} to {die[3]:.2f} um)")
starts = [die[0] + (die[2] - die[0]) * strip / strips for strip in range(strips)]
print(f"  {'y / x from':12}" + "".join(f"{start:7.1f}" for start in starts) + f"{'total':>8}")
for band in reversed(range(bands)):
    start = die[1] + (die[3] - die[1]) * band / bands
    print(f"  {start:12.1f}" + "".join(f"{count:7d}" for count in grid[band]) + f"{sum(grid[band]):8d}")
print(f"  {'total':12}" + "".join(f"{sum(grid[band][strip] for band in range(bands)):7d}" for strip in range(strips))
      + f"{len(violations):8d}")

print()

# By the cell under each violation's centre, with where in the cell it lies (fifths, west to east)
if def_file:
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = {}
    for name in os.listdir(lef_folder):
        if name.startswith("asap7sc7p5t_") and name.endswith(".lef"):
            text = open(os.path.join(lef_folder, name)).read()
            for found in re.finditer(r"MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
                sizes[found[1]] = (float(found[2]), float(found[3]))
    row = 0.27
    buckets = {}
    population = Counter()
    for master, x, y in placed:
        if master not in sizes:
            continue
        cell_type = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if cell_type.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        population[cell_type] += 1
        x, y = int(x) / units, int(y) / units
        width, height = sizes[master]
        for column in range(int(x // 2), int((x + width) // 2) + 1):
            for band in range(int(y // row) - 1, int((y + height) // row) + 1):
                buckets.setdefault((column, band), []).append((x, y, width, height, cell_type))
    under = Counter()
    fifths = {}
    for violation in violations:
        x1, y1, x2, y2 = violation["box"]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        cell_type = "(no cell)"
        for left, bottom, width, height, name in buckets.get((int(x // 2), int(y // row)), []):
            if left <= x <= left + width and bottom <= y <= bottom + height:
                cell_type = name
                fifths.setdefault(name, [0] * 5)[min(4, int(5 * (x - left) / width))] += 1
                break
        under[cell_type] += 1
    print("By the cell under the violation's centre")
    print(f"  {'cell type':24} {'count':>6} {'cells':>7} {'per 1000':>9}   fifths west to east")
    for cell_type, count in sorted(under.items(), key=lambda item: (-item[1], item[0]))[:25]:
        rate = f"{1000 * count / population[cell_type]:9.1f}" if population[cell_type] else f"{'-':>9}"
        places = " ".join(f"{value:4d}" for value in fifths.get(cell_type, []))
        print(f"  {cell_type:24} {count:6d} {population[cell_type]:7d} {rate}   {places}")
