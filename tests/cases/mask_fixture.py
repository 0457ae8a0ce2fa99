#!/usr/bin/env python3
"""Small GDS pairs of ASAP7 library cells on which scripts/mask_list.py must pass or fail."""

import os
import subprocess
import sys

import klayout.db as db

LIBRARY = 'asap7sc7p5t_28_L_220121a.gds'
CELLS = ['INVx2_ASAP7_75t_L', 'NAND2xp5_ASAP7_75t_L', 'DFFHQNx1_ASAP7_75t_L']
SITE = 216
ROW = 1080


def block(variant):
    layout = db.Layout()
    layout.read(os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'gds', LIBRARY))
    masters = [layout.cell(name) for name in CELLS]
    top = layout.create_cell('mask_fixture')

    # Four rows, every other one flipped, with two free sites between cells
    for row in range(4):
        x = 0
        for column in range(6):
            master = masters[(row + column) % len(masters)]
            if row % 2:
                trans = db.Trans(db.Trans.M0, x, (row + 1) * ROW)
            else:
                trans = db.Trans(x, row * ROW)
            if variant == 'moved' and (row, column) == (1, 2):
                trans = db.Trans(SITE, 0) * trans
            top.insert(db.CellInstArray(master.cell_index(), trans))
            x += master.bbox().width() + 2 * SITE

    # Routing over the rows
    m2 = layout.layer(20, 0)
    v1 = layout.layer(21, 0)
    m3 = layout.layer(30, 0)
    m4_pin = layout.layer(40, 251)
    m4_label = layout.layer(40, 2)
    for track in range(6):
        top.shapes(m2).insert(db.Box(0, 72 + track * 144, 6000, 72 + track * 144 + 72))
    for column in range(4):
        top.shapes(m3).insert(db.Box(400 + column * 1200, 0, 472 + column * 1200, 4 * ROW))
        top.shapes(v1).insert(db.Box(400 + column * 1200, 72, 472 + column * 1200, 144))
    top.shapes(m4_pin).insert(db.Box(0, 2000, 400, 2096))
    top.shapes(m4_label).insert(db.Text('data_out', 200, 2048))

    # A metal-only change: new M2 and V1, one M3 wire gone, a renamed pin and a renamed cell
    if variant == 'metal':
        top.shapes(m2).insert(db.Box(6000, 72, 7000, 144))
        top.shapes(v1).insert(db.Box(6500, 72, 6572, 144))
        top.shapes(m3).erase(next(top.shapes(m3).each()))
        top.shapes(m4_label).clear()
        top.shapes(m4_label).insert(db.Text('data_valid', 200, 2048))
        masters[0].name = 'INVx2_renamed'

    if variant == 'new_layer':
        top.shapes(layout.layer(55, 0)).insert(db.Box(400, 72, 472, 144))

    for index in [cell.cell_index() for cell in layout.top_cells()]:
        if index != top.cell_index():
            layout.prune_cell(index, -1)
    return layout


def run(work, old, new):
    command = [sys.executable, os.path.join(os.path.dirname(__file__), '..', '..', 'scripts', 'mask_list.py'),
               os.path.join(work, old), os.path.join(work, new)]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, [line for line in done.stdout.splitlines() if line.startswith('mask_list: ')]


def main():
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    for variant in ['old', 'metal', 'moved', 'new_layer']:
        block(variant).write(os.path.join(work, f'{variant}.gds'))
    with open(os.path.join(work, 'unreadable.gds'), 'w') as text:
        text.write('not a stream file\n')

    # Case, new file, exit status and the verdict that each must give
    cases = [
        ('metal only', 'metal.gds', 0,
         ['mask_list: PASS, every base layer equal; layers that differ: M2 drawing 20/0, V1 drawing 21/0, '
          'M3 drawing 30/0, M4 label 40/2']),
        ('cell moved by a site', 'moved.gds', 1,
         ['mask_list: FAIL, base layers differ: ', 'fin drawing 2/0', 'Gate drawing 7/0']),
        ('layer in one file', 'new_layer.gds', 1,
         ['mask_list: FAIL, layers in one file only: V5 drawing 55/0 (only in new)']),
        ('unreadable file', 'unreadable.gds', 2, ['mask_list: FAIL, the comparison did not run: ']),
    ]
    failed = 0
    for name, new, status, verdict in cases:
        returncode, lines = run(work, 'old.gds', new)
        found = [line for line in lines if line.startswith(verdict[0]) and all(part in line for part in verdict)]
        if returncode != status or not found:
            failed += 1
            print(f'mask_fixture: {name}: exit {returncode}, expected {status} and {verdict}')
            print('\n'.join(lines))
        else:
            print(f'mask_fixture: {name}: exit {returncode}, {found[0][len("mask_list: "):]}')

    print(f'mask_fixture: {len(cases) - failed} of {len(cases)} cases as expected')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
