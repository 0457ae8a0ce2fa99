# Small PNG of a placed or routed layout from its DEF: cells coloured by unit, SRAMs in grey
import os
import re
import struct
import sys
import zlib

def_file, png_file = sys.argv[1], sys.argv[2]
width_px = 700

# Spares in use, from an ECO's list (optional third argument)
in_use = set()
if len(sys.argv) > 3:
    for line in open(sys.argv[3]):
        if line.strip() and not line.startswith("#"):
            in_use.add(line.split()[0])

# Unit colours, by the first level of the instance name
colours = {
    "u_eb": (230, 159, 0), "u_deskew": (240, 228, 66), "u_ffe": (86, 180, 233), "u_mlse": (0, 114, 178),
    "u_tb": (0, 158, 115), "u_lms": (204, 121, 167), "u_coef": (213, 94, 0), "u_ahb": (120, 80, 40),
    "u_dec": (0, 0, 0),
}
other = (170, 170, 170)
sram = (90, 90, 90)

# SRAM sizes from the kit's LEF views
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for name in ("fakeram7_256x32", "fakeram_256x64"):
    text = open(os.path.join(lef_folder, name + ".lef")).read()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    sizes[name] = (float(found[1]), float(found[2]))

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
scale = width_px / (die[2] - die[0])
height_px = int((die[3] - die[1]) * scale)
pixels = [[(255, 255, 255)] * width_px for _ in range(height_px)]

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components)
macros = []
spares = []
for found in placed:
    name, master = found[1].replace("\\", ""), found[2]
    x, y = int(found[3]) / units, int(found[4]) / units
    if master in sizes:
        macro_width, macro_height = sizes[master]
        if found[5] in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        macros.append((x, y, macro_width, macro_height))
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    column = min(width_px - 1, int((x - die[0]) * scale))
    row = min(height_px - 1, int((die[3] - y) * scale))
    if name.startswith("spare_"):
        spares.append((row, column, name in in_use))
        continue
    colour = next((value for prefix, value in colours.items() if name.startswith(prefix)), other)
    pixels[row][column] = colour

for x, y, macro_width, macro_height in macros:
    for row in range(int((die[3] - y - macro_height) * scale), int((die[3] - y) * scale)):
        for column in range(int((x - die[0]) * scale), int((x + macro_width - die[0]) * scale)):
            if 0 <= row < height_px and 0 <= column < width_px:
                pixels[row][column] = sram

# Spare cells in red, each a 3 x 3 pixel mark, and those in use in blue, 5 x 5, on top
for used in (False, True):
    for row, column, in_list in spares:
        if in_list != used:
            continue
        reach = 2 if used else 1
        for mark_row in range(row - reach, row + reach + 1):
            for mark_column in range(column - reach, column + reach + 1):
                if 0 <= mark_row < height_px and 0 <= mark_column < width_px:
                    pixels[mark_row][mark_column] = (0, 60, 220) if used else (220, 0, 0)

# Die outline
for column in range(width_px):
    pixels[0][column] = pixels[height_px - 1][column] = (0, 0, 0)
for row in range(height_px):
    pixels[row][0] = pixels[row][width_px - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"layout picture: {png_file}, {len(macros)} SRAMs, {sum(1 for spare in spares if spare[2])} spares in use")
