#!/usr/bin/env python3
"""Moves the corridor's routing obstructions out of the top's copy of the
partition abstract.

The routed partition crosses its own feed-over corridor on M3 and M5 to reach
its north pins, and its abstract obstructs those wires. Global routing of the
top took such macro obstructions off the corridor's M4 and M6 capacity too
(M4 capacity fell by 16%, and top run 012 did not converge); as obstructions
of the top's own block, the same shapes took capacity off M3 and M5 only.

This script writes the abstract without the obstructions that lie in the
corridor (a shape that crosses the corridor's floor is cut there) and lists
the removed shapes, in the partition's coordinates, for the power grid stage
to place as block obstructions over each partition. Detailed routing sees the
same shapes either way.

usage: corridor_obstructions.py ABSTRACT_IN ABSTRACT_OUT LIST_OUT CORRIDOR_UM
"""
import re
import sys

RECT = re.compile(r'^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$')
LAYER = re.compile(r'^\s*LAYER\s+(\S+)\s*;\s*$')
SIZE = re.compile(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;\s*$')
ROUTING = re.compile(r'^M\d+$')


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, listing, corridor = sys.argv[1:4] + [float(sys.argv[4])]
    lines = open(source).read().split('\n')
    height = None
    for line in lines:
        match = SIZE.match(line)
        if match:
            height = float(match.group(2))
            break
    if height is None:
        sys.exit(f'{source}: no SIZE statement')
    floor = height - corridor

    kept, moved = [], []
    in_obs = False
    layer = None
    obs_seen = False
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped == 'OBS':
            in_obs, obs_seen = True, True
        elif in_obs and stripped == 'END':
            in_obs = False
        elif in_obs:
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
            else:
                match = RECT.match(line)
                if not match:
                    sys.exit(f'{source}:{number}: unparsed obstruction line: {stripped}')
                x1, y1, x2, y2 = (float(v) for v in match.groups()[1:])
                if ROUTING.match(layer or '') and y2 > floor:
                    moved.append((layer, x1, max(y1, floor), x2, y2))
                    if y1 < floor:
                        kept.append(f'{match.group(1)}RECT {x1:g} {y1:g} {x2:g} {floor:g} ;')
                    continue
        kept.append(line)
    if not obs_seen:
        sys.exit(f'{source}: no OBS section')

    with open(target, 'w') as out:
        out.write('\n'.join(kept))
    with open(listing, 'w') as out:
        out.write('# Corridor obstructions moved out of the partition abstract by '
                  'corridor_obstructions.py (generated; layer x1 y1 x2 y2 in um, '
                  'partition coordinates)\n')
        for shape in moved:
            out.write('%s %g %g %g %g\n' % shape)
    print(f'{len(moved)} corridor obstructions moved, floor at {floor:g} um')


if __name__ == '__main__':
    main()
