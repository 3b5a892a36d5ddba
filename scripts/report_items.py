#!/usr/bin/env python3
"""Print a sign-off report's verdict, figures and the items of chosen checks.

The run records under runs/ quote sign-off runs through this script, so that an
excerpt is the report's own text. It reads report.json from a sign-off output
folder and fails on a missing file, a missing check or a check without items.

    python3 scripts/report_items.py build/signoff/cmp_lane [CHECK ...]

With no CHECK it prints every check's status line and the figures only.
"""
import json
import sys
from pathlib import Path


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    report = Path(argv[1]) / "report.json"
    if not report.is_file():
        sys.exit(f"report_items: no {report}")
    data = json.loads(report.read_text())
    for key in ("verdict", "checks", "figures"):
        if key not in data:
            sys.exit(f"report_items: {report} has no '{key}'")
    print(f"# {report}: {data.get('name')} {data['verdict']}, release={data.get('release')}, "
          f"signoff {data.get('version')}")
    checks = data["checks"]
    wanted = argv[2:]
    if not wanted:
        for name, check in checks.items():
            items = check.get("items", [])
            failed = sum(1 for item in items if item.get("status") not in ("pass", "n/a"))
            print(f"{check['status']:5} {name:12} {len(items) - failed} of {len(items)} items passed, "
                  f"{check.get('seconds', 0):.0f} s")
        for name, value in sorted(data["figures"].items()):
            print(f"figure {name} = {value}")
        return
    for name in wanted:
        if name not in checks:
            sys.exit(f"report_items: {report} has no check '{name}'")
        check = checks[name]
        items = check.get("items", [])
        if not items and check["status"] != "n/a":
            sys.exit(f"report_items: check '{name}' in {report} has no items")
        print(f"## {name}: {check['status']}")
        for item in items:
            print(f"{item.get('status', '?'):5} {item.get('name', '?')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"note: {note}")
        for fig, value in check.get("figures", {}).items():
            print(f"figure {fig} = {value.get('value') if isinstance(value, dict) else value}")


if __name__ == "__main__":
    main(sys.argv)
