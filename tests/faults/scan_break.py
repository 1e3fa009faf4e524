#!/usr/bin/env python3
"""Deliberately broken copy of a routed netlist, for showing that tb/scan_shift.sh fails.

skip: one flop's SI takes its predecessor's SI net, so the chain passes that flop by.
se:   one flop's SE is tied to 0, so that flop captures D in every shift cycle.
"""

import re
import sys

FLOP = re.compile(r'(SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\()(.*?)(\);)', re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ('skip', 'se'):
        sys.exit('usage: scan_break.py skip|se NETLIST OUTPUT')
    mode, source, target = sys.argv[1:]
    text = open(source).read()

    flops = []
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append((match, pins))
    by_output = {pins['QN'].strip(): (match, pins) for match, pins in flops}

    # the middle flop whose SI comes straight from another flop's QN
    candidates = [(match, pins) for match, pins in flops if pins['SI'].strip() in by_output]
    if not candidates:
        sys.exit('scan_break: no flop fed directly by another flop')
    match, pins = candidates[len(candidates) // 2]
    predecessor = by_output[pins['SI'].strip()][1]

    if mode == 'skip':
        new_pins = match.group(3).replace(f".SI({pins['SI']})", f".SI({predecessor['SI']})", 1)
        note = f"SI of {match.group(2)} now skips the flop driving {pins['SI'].strip()}"
    else:
        new_pins = match.group(3).replace(f".SE({pins['SE']})", ".SE(1'b0)", 1)
        note = f"SE of {match.group(2)} tied to 0"
    text = text[:match.start(3)] + new_pins + text[match.end(3):]
    open(target, 'w').write(text)
    print(f'scan_break: {note}')


if __name__ == '__main__':
    main()
