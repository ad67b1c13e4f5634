#!/usr/bin/env python3
"""Checks that a hand-off SDC holds the scan enable by the mode's case analysis.

Usage: check_handoff_sdc.py MODE FILE   (MODE func wants 0, shift wants 1)
"""
import re
import sys

VALUES = {'func': '0', 'shift': '1'}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in VALUES:
        sys.exit(__doc__)
    mode, path = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    cases = re.findall(r'^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]', text, re.M)
    delays = re.findall(r'^set_input_delay\b.*\[get_ports\s+\{?scan_en\}?\]', text, re.M)
    if cases != [VALUES[mode]]:
        print(f'FAIL {path}: scan_en case analysis {cases or "missing"}, expected {VALUES[mode]}')
        sys.exit(1)
    if delays:
        print(f'FAIL {path}: scan_en carries an input delay')
        sys.exit(1)
    print(f'PASS {path}: scan_en held at {VALUES[mode]}')


if __name__ == '__main__':
    main()
