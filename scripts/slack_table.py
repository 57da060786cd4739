#!/usr/bin/env python3
"""Print a reStructuredText table of every item of the sign-off's slack check in two sign-off reports.

Usage: slack_table.py BEFORE/report.json AFTER/report.json [--labels "1.1,1.2"]

Each row is one item (check, mode and corner) with both slacks in ps, their difference and the path of the
second report. An item that is in one report only, or whose text does not start with a figure in ns, stops the
script with an error, so that no row is left out or read wrong.
"""
import argparse
import json
import re
import sys

FIGURE = re.compile(r"^(-?[0-9.]+) ns \(at least [-0-9.]+\), (.*)$")


def slack_items(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("slack")
    if check is None:
        sys.exit(f"{path}: no slack check in the report")
    items = {}
    for item in check["items"]:
        match = FIGURE.match(item["text"])
        if not match:
            sys.exit(f"{path}: item {item['name']} has text that is not a slack: {item['text']!r}")
        items[item["name"]] = (float(match.group(1)) * 1000.0, match.group(2), item["status"])
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", default="before,after")
    args = parser.parse_args()
    label_a, label_b = args.labels.split(",")
    before = slack_items(args.before)
    after = slack_items(args.after)
    if set(before) != set(after):
        sys.exit(f"items differ: only before {sorted(set(before) - set(after))}, "
                 f"only after {sorted(set(after) - set(before))}")
    rows = [("Item", f"{label_a} (ps)", f"{label_b} (ps)", "change (ps)", f"path ({label_b})")]
    for name in after:
        slack_a, _, _ = before[name]
        slack_b, path, status = after[name]
        if status != "pass" or before[name][2] != "pass":
            path = f"{path} [{before[name][2]} / {status}]"
        rows.append((name, f"{slack_a:+.1f}", f"{slack_b:+.1f}", f"{slack_b - slack_a:+.1f}", path))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
