#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_tapers.py : tapered stretches of wide-rule nets in a routed DEF
# -----------------------------------------------------------------------------
# Prints one line per wire segment that the router wrote as TAPER (default
# width) on a net with a non-default rule, on the given layers and longer
# than the given length: net, layer, length in um and the end points.
import argparse
import re
import sys

SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(\S+)\s+TAPER\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)'
                     r'\s*\(\s*(\S+)\s+(\S+)\s*(?:-?\d+\s*)?\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--layers', default='Metal4,Metal5')
    parser.add_argument('--min-um', type=float, default=3.0)
    args = parser.parse_args()
    layers = set(args.layers.split(','))
    dbu = None
    in_nets = False
    net = None
    wide = False
    found = 0
    with open(args.def_file) as stream:
        for line in stream:
            if dbu is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    dbu = int(match.group(1))
                continue
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            match = re.match(r'\s*- (\S+)', line)
            if match:
                net = match.group(1)
                wide = False
            if 'NONDEFAULTRULE' in line:
                wide = True
            match = SEGMENT.search(line)
            if not (match and wide and match.group(1) in layers):
                continue
            x, y = int(match.group(2)), int(match.group(3))
            x2 = x if match.group(4) == '*' else int(match.group(4))
            y2 = y if match.group(5) == '*' else int(match.group(5))
            length = (abs(x2 - x) + abs(y2 - y)) / dbu
            if length > args.min_um:
                found += 1
                print(f'{net} {match.group(1)} {length:.2f} {x / dbu:.2f} {y / dbu:.2f} {x2 / dbu:.2f} {y2 / dbu:.2f}')
    if dbu is None:
        sys.exit(f'def_tapers.py: no UNITS line in {args.def_file}')
    if not in_nets:
        sys.exit(f'def_tapers.py: no NETS section in {args.def_file}')


if __name__ == '__main__':
    main()
