#!/usr/bin/env python3
# ============================================================================
# ir_combined.py
# Combined static drop of partition and top at 1.25 times workload power
# ============================================================================
"""Adds the partition's and the top's static drop, as measured by the
sign-off runs of both levels at workload power, and scales the sum by 1.25.
Static drop is linear in current, so the scaled sum is the drop at 1.25
times workload power from a bump to a partition cell. The worst net of each
level is taken, which counts a VDD drop and a VSS drop together where the
levels' worst nets differ.

    scripts/ir_combined.py PARTITION_REPORT TOP_REPORT [--limit 3.0]
                           [--top-figures FILE ...]

With --top-figures, the top's figure is the worst of the given files, each
holding one percentage (the stand-in check ir-spread writes one for each
net), in place of the top report's ir_drop_pct.

Exit 0 when the combined figure is within the limit, 1 when it is over or
cannot be read (a missing file, a run that left the ir check out, a figure
that is not a number).
"""

import argparse
import json
import math
import sys

SCALE = 1.25


def drop_pct(path):
    """The ir_drop_pct figure of one sign-off report, or a reason."""
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path}: cannot be read ({error})"
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        return None, f"{path}: no ir check in the report"
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    value = figure.get("value") if isinstance(figure, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None, f"{path}: ir_drop_pct is not a number ({value!r})"
    if value < 0:
        return None, f"{path}: ir_drop_pct is negative ({value})"
    return float(value), None


def figure_files(paths):
    """The worst of the percentages in the given files, or a reason."""
    values = []
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read().strip()
        except OSError as error:
            return None, f"{path}: cannot be read ({error})"
        try:
            value = float(text)
        except ValueError:
            return None, f"{path}: not a number ({text!r})"
        if not math.isfinite(value) or value < 0:
            return None, f"{path}: not a drop ({value})"
        values.append(value)
    return max(values), None


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("partition")
    parser.add_argument("top")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--top-figures", nargs="+", default=None)
    args = parser.parse_args(argv)

    partition, error_partition = drop_pct(args.partition)
    if args.top_figures:
        top, error_top = figure_files(args.top_figures)
    else:
        top, error_top = drop_pct(args.top)
    errors = [error for error in (error_partition, error_top) if error]
    if errors:
        for error in errors:
            print(f"ir_combined FAIL {error}")
        return 1
    combined = SCALE * (partition + top)
    status = "PASS" if combined <= args.limit else "FAIL"
    print(f"ir_combined {status} {combined:.3f} % (at most {args.limit}): "
          f"{SCALE} x (partition {partition:.3f} % + top {top:.3f} %)")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
