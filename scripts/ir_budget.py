#!/usr/bin/env python3
"""Static drop of the partitions and the top added, at 1.25 times the load."""

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at ")


class Failure(Exception):
    pass


# Read each rail's drop from a level's sign-off report
def level_drops(report_path):
    if not report_path.is_file():
        raise Failure(f"no sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_path} holds no ir check ({error.__class__.__name__}: {error})")
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Failure(f"{report_path}: the ir check has no item drop/{rail}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Failure(f"{report_path}: drop/{rail} not read: {item.get('text')!r}")
        drops[rail] = {"pct": float(match.group(1)), "limit": float(match.group(2)),
                       "mv": float(match.group(3)), "status": item.get("status")}
    return report.get("name", report_path.parent.name), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path,
                        help="report.json of each level's sign-off run, partitions first")
    parser.add_argument("--instances", nargs="+", default=None,
                        help="one label for each report (default: the report's design name)")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor of the limit (default 1.25)")
    parser.add_argument("--limit", type=float, default=3.0, help="limit per rail in percent of the supply (default 3)")
    parser.add_argument("--out", type=Path, help="report file")
    args = parser.parse_args()

    lines = []
    try:
        if len(args.reports) < 2:
            raise Failure("give the report of at least one partition and of the top")
        if args.instances and len(args.instances) != len(args.reports):
            raise Failure("give one label for each report")
        if args.scale < 1.0 or args.limit <= 0.0:
            raise Failure(f"scale {args.scale} or limit {args.limit} out of range")
        levels = [level_drops(path) for path in args.reports]
        labels = args.instances or [name for name, _ in levels]

        # Add the levels' drops on each rail and scale the sum
        lines.append(f"Static drop at the heavy run, added over the levels and scaled by {args.scale}")
        lines.append("")
        lines.append(f"{'rail':<5} " + " ".join(f"{label:>15}" for label in labels)
                     + f" {'sum':>8} {'scaled':>8} {'limit':>6} {'margin':>7}  verdict")
        failed = []
        for rail in RAILS:
            total = sum(drops[rail]["pct"] for _, drops in levels)
            scaled = args.scale * total
            margin = args.limit - scaled
            verdict = "met" if margin >= 0.0 else "MISSED"
            if margin < 0.0:
                failed.append(rail)
            lines.append(f"{rail:<5} " + " ".join(f"{drops[rail]['pct']:>14.3f}%" for _, drops in levels)
                         + f" {total:>7.3f}% {scaled:>7.3f}% {args.limit:>5.1f}% {margin:>6.3f}%  {verdict}")
        lines.append("")
        for path, (name, drops) in zip(args.reports, levels):
            lines.append(f"{name}: {path}, " + ", ".join(
                f"{rail} {drops[rail]['mv']} mV against its own {drops[rail]['limit']}% ({drops[rail]['status']})"
                for rail in RAILS))
        if failed:
            raise Failure(f"the scaled sum exceeds {args.limit}% on {', '.join(failed)}")
        lines.append(f"IR BUDGET PASS: every rail within {args.limit}% at {args.scale} times the load")
        status = 0
    except Failure as failure:
        lines.append(f"IR BUDGET FAIL: {failure}")
        status = 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
