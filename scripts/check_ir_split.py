#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

LIMITS = {"ocm_slice": 0.6, "ocm_top": 2.4}
TOTAL_LIMIT = 3.0


def read_drop(folder, level):
    path = folder / level / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"{path}: {error}"
    drop = figures.get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        return None, f"{path} has no ir_drop_pct"
    return float(drop), str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="?", default="build/signoff",
                        help="folder with LEVEL/report.json of each level")
    folder = pathlib.Path(parser.parse_args().reports)

    failed = False
    drops = {}
    for level, limit in LIMITS.items():
        drop, source = read_drop(folder, level)
        if drop is None:
            print(f"FAIL ir_split      {level}: {source}")
            failed = True
            continue
        drops[level] = drop
        passed = drop <= limit
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} ir_split      {level} {drop:.3f}% (at most {limit}%) from {source}")

    # the drops of the two levels add along the rail
    if len(drops) == len(LIMITS):
        total = sum(drops.values())
        passed = total <= TOTAL_LIMIT
        failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} ir_split      sum {total:.3f}% (at most {TOTAL_LIMIT}%)")
    else:
        print(f"FAIL ir_split      sum not formed, {len(LIMITS) - len(drops)} level(s) without a figure")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
