"""Compares a block's Liberty view with its own clock-to-output arrivals.

Every output's earliest arc in the view must come no later than the block's
own earliest arrival, and its latest arc no earlier than the own latest, at
the load that the own arrivals were taken at.
"""
import argparse
import bisect
import re
import sys

TOLERANCE = 0.05


def groups(text, start):
    """Yields (header, body) of each brace group found at or after start."""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth, index = 1, match.end()
        while depth:
            char = text[index]
            depth += (char == '{') - (char == '}')
            index += 1
        yield match.group(1), match.group(2).strip('"'), text[match.end():index - 1]
        position = index


def table_value(body, load):
    index = re.search(r'index_1\("([^"]*)"\)', body)
    values = [float(value) for value in re.search(r'values\("([^"]*)"\)', body).group(1).split(',')]
    if not index:
        return values[0]
    loads = [float(value) for value in index.group(1).split(',')]
    right = max(1, min(len(loads) - 1, bisect.bisect_left(loads, load)))
    left = right - 1
    return values[left] + (values[right] - values[left]) * (load - loads[left]) / (loads[right] - loads[left])


def view_arcs(path, load):
    text = open(path).read()
    arcs = {}
    cells = [body for _, _, library in groups(text, 0) for kind, _, body in groups(library, 0) if kind == 'cell']
    for body in cells:
        for pin_kind, pin, pin_body in groups(body, 0):
            if pin_kind == 'bus':
                members = [(k, n, b) for k, n, b in groups(pin_body, 0) if k == 'pin']
            elif pin_kind == 'pin':
                members = [(pin_kind, pin, pin_body)]
            else:
                continue
            for _, member, member_body in members:
                if 'direction : output' not in member_body:
                    continue
                for timing_kind, _, timing in groups(member_body, 0):
                    if timing_kind != 'timing' or 'timing_type : rising_edge' not in timing:
                        continue
                    for table_kind, _, table in groups(timing, 0):
                        if table_kind in ('cell_rise', 'cell_fall'):
                            edge = table_kind[5:]
                            arcs.setdefault((member, edge), []).append(table_value(table, load))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', required=True)
    parser.add_argument('--own', required=True)
    parser.add_argument('--load', type=float, required=True)
    args = parser.parse_args()

    arcs = view_arcs(args.view, args.load)
    rows = [line.split() for line in open(args.own).read().splitlines()[1:]]
    if not rows or not arcs:
        print(f'FAIL no arrivals ({len(rows)}) or no clock-to-output arcs ({len(arcs)})')
        return 1
    failures = []
    early_margin = late_margin = None
    for port, edge, earliest, latest in rows:
        delays = arcs.get((port, edge))
        if not delays:
            failures.append(f'{port} {edge}: no clock-to-output arc in the view')
            continue
        early = float(earliest) - min(delays)
        late = max(delays) - float(latest)
        early_margin = early if early_margin is None else min(early_margin, early)
        late_margin = late if late_margin is None else min(late_margin, late)
        if early < -TOLERANCE:
            failures.append(f'{port} {edge}: view earliest {min(delays):.3f} ps after own {float(earliest):.3f} ps')
        if late < -TOLERANCE:
            failures.append(f'{port} {edge}: view latest {max(delays):.3f} ps before own {float(latest):.3f} ps')
    for failure in failures[:20]:
        print('FAIL', failure)
    print(f'views: {len(rows)} edges of {len(rows) // 2} outputs at {args.load} fF; view earliest at least '
          f'{early_margin:.3f} ps before own earliest, view latest at least {late_margin:.3f} ps after own latest')
    print('FAIL' if failures else 'PASS', f'{len(failures)} edges out of bounds')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
