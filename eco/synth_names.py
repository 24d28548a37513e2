#!/usr/bin/env python3
"""Netlist for the equivalence check of an ECO: a flat synthesised netlist
with every name that Yosys generated (_NNNNNN_) given a prefix.

Yosys numbers its private nets and cells afresh in every synthesis, so the
new release's numbers land on other signals than the same numbers in the
start database, which keeps the old release's. The equivalence check reads a
register's output net as one of its names, and a shared number then pairs
the wrong registers. The prefix makes those names distinct; nothing else in
the netlist changes.

Usage: synth_names.py IN.v OUT.v PREFIX
"""
import re
import sys

GENERATED = re.compile(r'_[0-9]+_')
TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|"[^"]*"')


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, prefix = sys.argv[1:]
    if not re.fullmatch(r'[A-Za-z][A-Za-z0-9_]*_', prefix):
        sys.exit(f'synth_names: prefix {prefix!r} must be a plain identifier ending in _')
    text = open(source).read()

    names = set(match.group(0) for match in TOKEN.finditer(text))
    renamed = 0

    def rename(match):
        nonlocal renamed
        token = match.group(0)
        if GENERATED.fullmatch(token):
            renamed += 1
            new = prefix + token
            if new in names:
                sys.exit(f'synth_names: {new} is already a name in {source}')
            return new
        return token

    result = TOKEN.sub(rename, text)

    if renamed == 0:
        sys.exit(f'synth_names: no generated name found in {source}')
    left = [token for token in (m.group(0) for m in TOKEN.finditer(result)) if GENERATED.fullmatch(token)]
    if left:
        sys.exit(f'synth_names: {len(left)} generated names left, first {left[0]}')
    with open(target, 'w') as output:
        output.write(result)
    print(f'synth_names: {renamed} generated names in {source} given the prefix {prefix}, {target} written')


if __name__ == '__main__':
    main()
