#!/usr/bin/env python3
"""Share of SLVT standard cells in a rre layout."""

import argparse
from collections import Counter

from common import CannotRun, cell_flavour, is_physical_only, read_components, run_check, verdict

LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/rre/final.def")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    components = read_components(arguments.def_path)
    if not components:
        raise CannotRun(f"{arguments.def_path} has no components")

    # Tap, fill and decap cells hold no logic and would dilute the share, so they are left out of the verdict.
    logic = Counter()
    physical = Counter()
    macros = 0
    for master, _status, _location in components.values():
        flavour = cell_flavour(master)
        if flavour is None:
            macros += 1
        elif is_physical_only(master):
            physical[flavour] += 1
        else:
            logic[flavour] += 1
    total = sum(logic.values())
    if total == 0:
        raise CannotRun(f"{arguments.def_path} has no standard logic cells")

    for flavour in ("L", "R", "SL"):
        print(f"{flavour:3s} {logic[flavour]:8d} {100.0 * logic[flavour] / total:6.1f}%")
    everything = total + sum(physical.values())
    share = 100.0 * logic["SL"] / total
    share_with_physical = 100.0 * logic["SL"] / everything
    figure = (f"{share:.1f}% SLVT ({logic['SL']} of {total} logic cells, tap/fill/decap not counted; "
              f"{share_with_physical:.1f}% of {everything} with them; {macros} macros; "
              f"limit {arguments.limit_pct:g}%)")
    return verdict("slvt_share", share <= arguments.limit_pct, figure)


if __name__ == "__main__":
    run_check("slvt_share", main)
