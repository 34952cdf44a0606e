#!/usr/bin/env python3
"""Compare a hand-off manifest with a released one by the hashes without dates."""
import argparse
import fnmatch
import sys

COLUMNS = ["file", "bytes", "sha256", "sha256_without_dates", "configuration"]


def read_manifest(path):
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    sys.exit(f"{path}:{number}: header {fields} is not {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS) or not fields[1].isdigit() or len(fields[3]) != 64:
                sys.exit(f"{path}:{number}: line not understood: {line!r}")
            if fields[0] in rows:
                sys.exit(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = fields[3]
    if header is None or not rows:
        sys.exit(f"{path}: no manifest rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="a file pattern that may differ from the released manifest by design")
    args = parser.parse_args()

    new = read_manifest(args.manifest)
    old = read_manifest(args.released)

    def changed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed)

    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in new):
            sys.exit(f"--changed {pattern} matches no file of {args.manifest}")

    equal = []
    differing = []
    expected = []
    for name in sorted(set(new) | set(old)):
        if name not in new:
            differing.append(f"missing from the hand-off: {name}")
        elif name not in old:
            differing.append(f"not in the released hand-off: {name}")
        elif new[name] == old[name]:
            equal.append(name)
        elif changed(name):
            expected.append(name)
        else:
            differing.append(f"differs: {name}")

    for name in expected:
        print(f"differs by design: {name}")
    for line in differing:
        print(line)
    print(f"{len(equal)} files equal by their hashes without dates, {len(expected)} differ by design, "
          f"{len(differing)} differ otherwise")
    if differing:
        print(f"FAIL: the hand-off differs from {args.released}")
        sys.exit(1)
    print(f"PASS: the hand-off equals {args.released} apart from the files listed")


if __name__ == "__main__":
    main()
