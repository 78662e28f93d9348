#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py  Failing setup endpoints grouped by class
# ----------------------------------------------------------------------------
"""Groups the failing endpoints of a timing report by class.

Usage: path_classes.py PATHS.json [ROWS]

PATHS.json is report_checks -format json with one path per endpoint, as
flow/estimate_compare.tcl writes it. A class is the startpoint and the
endpoint with bit and entry indices folded to [*] and the cell's pin and
the synthesis suffix taken off, so that the 24 entries' list heads form one
class. Asynchronous checks (resets) are left out. Prints the count and
total negative slack, the classes by worst slack, and the startpoints by
total negative slack. A report with no setup path, or a path without its
fields, is an error: an empty report is never taken as 'nothing fails'.
"""

import collections
import json
import re
import sys


def fold(name):
    """Class of a pin: indices folded, cell pin and synthesis suffix dropped."""
    name = re.sub(r'\$_.*', '', name)
    name = re.sub(r'/[A-Z_0-9\[\]]+$', '', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    rows = int(sys.argv[2]) if len(sys.argv) == 3 else 30
    with open(sys.argv[1]) as report:
        checks = json.load(report).get('checks')
    if not checks:
        sys.exit(f'{sys.argv[1]}: no paths')
    classes = collections.defaultdict(list)
    timed = 0
    for path in checks:
        for field in ('path_group', 'startpoint', 'endpoint', 'slack'):
            if field not in path:
                sys.exit(f'{sys.argv[1]}: a path has no {field}')
        if path['path_group'] == 'asynchronous':
            continue
        timed += 1
        slack = path['slack'] * 1e9
        if slack < 0:
            classes[(fold(path['startpoint']), fold(path['endpoint']))].append(slack)
    if not timed:
        sys.exit(f'{sys.argv[1]}: no setup path')

    count = sum(len(slacks) for slacks in classes.values())
    total = sum(sum(slacks) for slacks in classes.values())
    print(f'{timed} endpoints read, {count} failing, TNS {total:.1f} ns')
    print()
    print(f'{"Worst":>7} {"Count":>5} {"TNS":>8}  Startpoint -> endpoint')
    for (start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1]))[:rows]:
        print(f'{min(slacks):7.3f} {len(slacks):5d} {sum(slacks):8.1f}  {start} -> {end}')
    print()
    starts = collections.defaultdict(list)
    for (start, _), slacks in classes.items():
        starts[start] += slacks
    print(f'{"Worst":>7} {"Count":>5} {"TNS":>8}  Startpoint')
    for start, slacks in sorted(starts.items(), key=lambda item: sum(item[1]))[:rows]:
        print(f'{min(slacks):7.3f} {len(slacks):5d} {sum(slacks):8.1f}  {start}')


if __name__ == '__main__':
    main()
