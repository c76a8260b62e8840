#!/usr/bin/env python3
# ============================================================================
# gds_read.py
# Reads the hand-off GDS into the layout viewer
# ============================================================================

import argparse
import collections
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--masters', required=True, help='file with one cell name a line')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f'top cells {" ".join(tops)}')
    top = layout.cell(args.top)
    if top is None:
        print(f'no cell {args.top}')
        return 1
    box = top.dbbox()
    print(f'box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}')

    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    names = {layout.cell(index).name for index in range(layout.cells())}
    with open(args.masters) as file:
        masters = sorted({line.strip() for line in file if line.strip()})
    missing = [master for master in masters if master not in names]
    for master in masters:
        print(f'placed {master} {placed[master]}')
    print(f'masters {len(masters)} missing {len(missing)} {" ".join(missing[:5])}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
