#!/usr/bin/env python3
"""Name the net of an instance pin in a DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_def import DefError, read_sections, split_entry  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='DEF with the nets')
    parser.add_argument('pin', help='instance and pin, as INSTANCE/PIN')
    args = parser.parse_args()

    instance, _, pin = args.pin.rpartition('/')
    wanted = '( %s %s )' % (instance, pin)
    try:
        nets = read_sections(args.def_file, ['NETS'])['NETS']
    except (DefError, OSError) as error:
        print('pin_net: FAIL: %s' % error, file=sys.stderr)
        return 1
    found = [name for name, lines in nets.items() if wanted in split_entry(lines)[0]]
    if len(found) != 1:
        print('pin_net: FAIL: %s is on %d nets' % (args.pin, len(found)), file=sys.stderr)
        return 1
    print(found[0])
    return 0


if __name__ == '__main__':
    sys.exit(main())
