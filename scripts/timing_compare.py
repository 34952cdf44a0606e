#!/usr/bin/env python3
import ast
import sys
from pathlib import Path


def read(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        mode, corner, clock, setup, setup_failing, hold, hold_failing = line.replace("{}", "None").split()
        rows[(mode, corner, clock)] = (ast.literal_eval(setup), int(setup_failing), ast.literal_eval(hold), int(hold_failing))
    return rows


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    # the arguments are pairs of result files, flat then the top's own, one pair for each mode
    pairs = list(zip(sys.argv[1::2], sys.argv[2::2]))
    failures = 0
    print(f"{'mode':<6} {'corner':<6} {'clock':<8} {'setup flat':>10} {'setup top':>10} "
          f"{'hold flat':>10} {'hold top':>10}  failing setup/hold  result")
    for flat_path, top_path in pairs:
        flat = read(flat_path)
        top = read(top_path)
        for key in sorted(flat):
            setup, setup_failing, hold, hold_failing = flat[key]
            top_setup, _, top_hold, _ = top.get(key, (None, 0, None, 0))
            passed = (setup is None or setup >= 0) and (hold is None or hold >= 0)
            failures += not passed
            print(f"{key[0]:<6} {key[1]:<6} {key[2]:<8} {figure(setup):>10} {figure(top_setup):>10} "
                  f"{figure(hold):>10} {figure(top_hold):>10}  {setup_failing:>7}/{hold_failing:<7}  "
                  f"{'pass' if passed else 'FAIL'}")
        if not flat:
            print(f"FAIL  no paths in {flat_path}")
            failures += 1
    print(f"flat timing, slack in ps (limit 0): {failures} clock and corner pairs negative: "
          f"{'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
