#!/usr/bin/env python3
"""Masks that differ between two GDS files of the block, which must agree on every layer below M1."""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Levels of the ASAP7 layer map. V0 joins M1 to LIG and LISD and is drawn only inside the cell masters, so it is a
# base layer: no change of metal alone can alter it. V9 sits above M9 and counts with the metal.
METAL = re.compile(r'^[MV][1-9]\b')
OUTLINE = {'BOUNDARY', 'DIEAREA', 'Die', 'TEXT'}


def layer_names(platform):
    names = {}

    # Names of the layer map
    tree = ElementTree.parse(os.path.join(platform, 'KLayout', 'asap7.lyp'))
    for entry in tree.getroot().iter('properties'):
        source = re.match(r'(\d+)/(\d+)', entry.findtext('source') or '')
        words = (entry.findtext('name') or '').split()
        if source and len(words) > 3:
            names[(int(source.group(1)), int(source.group(2)))] = ' '.join(words[3:])

    # The flow's own names, for entries that the layer map leaves unnamed (235/0 is the die area)
    text = open(os.path.join(platform, 'KLayout', 'asap7.lyt')).read()
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)

    if not names:
        raise RuntimeError(f'no layer names in {platform}/KLayout')
    return names


def level(name):
    word = name.split()[0] if name else ''
    if METAL.match(word):
        return 'metal'
    if word in OUTLINE:
        return 'outline'
    return 'base'


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f'{path}: {len(tops)} top cells, expected one')
    top = tops[0]

    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    if not layers:
        raise RuntimeError(f'{path}: no shapes under top cell {top.name}')
    return layout, top, layers


def texts(layout, top, index):
    found = collections.Counter()
    if not any(next(cell.shapes(index).each(db.Shapes.STexts), None) for cell in layout.each_cell()):
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# Both files, read once before the workers fork, and each worker's own store
files = {}
stores = []


def compare(key):
    old_layout, old_top, old_layers = files['old']
    new_layout, new_top, new_layers = files['new']
    if key not in new_layers:
        return 'only in old', None, None, None
    if key not in old_layers:
        return 'only in new', None, None, None

    # Deep mode keeps the cell hierarchy, so each cell is compared once and not once per placement
    if not stores:
        stores.append(db.DeepShapeStore())
    old_region = db.Region(old_top.begin_shapes_rec(old_layers[key]), stores[0])
    new_region = db.Region(new_top.begin_shapes_rec(new_layers[key]), stores[0])
    xor = old_region ^ new_region

    old_texts = texts(old_layout, old_top, old_layers[key])
    new_texts = texts(new_layout, new_top, new_layers[key])
    changed_texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())

    if xor.is_empty() and changed_texts == 0:
        return 'equal', None, None, None
    return 'differs', xor.area() * old_layout.dbu ** 2, xor.count(), changed_texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7'))
    parser.add_argument('--jobs', type=int, default=len(os.sched_getaffinity(0)))
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.platform)
    files['old'] = read(args.old)
    files['new'] = read(args.new)
    if files['old'][0].dbu != files['new'][0].dbu:
        raise RuntimeError(f'database units differ: {files["old"][0].dbu} and {files["new"][0].dbu} um')
    keys = sorted(set(files['old'][2]) | set(files['new'][2]))

    with multiprocessing.get_context('fork').Pool(args.jobs) as pool:
        results = pool.map(compare, keys, chunksize=1)

    print(f'old: {args.old} (top cell {files["old"][1].name})')
    print(f'new: {args.new} (top cell {files["new"][1].name})')
    print()
    print(f'{"Layer":<18} {"GDS":<8} {"Level":<8} {"Result":<12} {"XOR um2":>12} {"Polygons":>9} {"Texts":>6}')

    differ = []
    base_differ = []
    missing = []
    for key, (result, area, polygons, changed_texts) in zip(keys, results):
        name = names.get(key, 'unnamed')
        layer_level = level(names.get(key, ''))
        gds = f'{key[0]}/{key[1]}'
        figures = f'{area:>12.6f} {polygons:>9} {changed_texts:>6}' if result == 'differs' else ''
        print(f'{name:<18} {gds:<8} {layer_level:<8} {result:<12} {figures}'.rstrip())

        if result.startswith('only'):
            missing.append(f'{name} {gds} ({result})')
        elif result == 'differs':
            differ.append(f'{name} {gds}')
            if layer_level == 'base':
                base_differ.append(f'{name} {gds}')

    print()
    print(f'mask_list: {len(keys)} layers compared in {time.time() - start:.0f} s with {args.jobs} jobs')
    if base_differ:
        print(f'mask_list: FAIL, base layers differ: {", ".join(base_differ)}')
    if missing:
        print(f'mask_list: FAIL, layers in one file only: {", ".join(missing)}')
    if base_differ or missing:
        return 1
    if differ:
        print(f'mask_list: PASS, every base layer equal; layers that differ: {", ".join(differ)}')
    else:
        print('mask_list: PASS, every layer equal')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print(f'mask_list: FAIL, the comparison did not run: {error}')
        sys.exit(2)
