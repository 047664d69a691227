#!/usr/bin/env python3
"""Clock-pair timing: a sign-off configuration with one more functional SDC,
and the functional slack of its run (exit 1 on a miss, 2 if it can't judge)."""

import argparse
import json
import re
import sys
from pathlib import Path

REQUIRED = ["setup/func/SS", "hold/func/SS", "hold/func/FF"]


def write_config(args):
    text = Path(args.base).read_text()
    name = re.search(r'^name = "([^"]+)"$', text, re.M)
    if not name:
        sys.exit(f"ERROR {args.base}: no name line")
    sdc = re.findall(r'^(\[\[mode\]\]\nname = "func"\nsdc = \[)([^\]]*)\]$', text, re.M)
    if len(sdc) != 1:
        sys.exit(f"ERROR {args.base}: {len(sdc)} functional modes with an sdc list, not 1")
    text = text.replace(name.group(0), f'name = "{name.group(1)}-{args.suffix}"', 1)
    head, files = sdc[0]
    text = text.replace(f"{head}{files}]", f'{head}{files}, "{args.sdc}"]', 1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


def judge(args):
    report = Path(args.report)
    if not report.is_file():
        print(f"ERROR no report {report}")
        return 2
    checks = json.loads(report.read_text()).get("checks", {})
    slack = checks.get("slack")
    if not slack or not slack.get("items"):
        print(f"ERROR {report}: no slack check")
        return 2
    items = {item["name"]: item for item in slack["items"]}
    missing = [name for name in REQUIRED if name not in items]
    if missing:
        print(f"ERROR {report}: no item {', '.join(missing)}")
        return 2
    failed = []
    for name in REQUIRED:
        item = items[name]
        print(f"{item['status'].upper():5} {name}: {item.get('text', '')}")
        if item["status"] != "pass":
            failed.append(name)
    for name, item in items.items():
        if "/func/" in name and name not in REQUIRED:
            print(f"{item['status'].upper():5} {name}: {item.get('text', '')}")
    if failed:
        print(f"FAIL {args.label}: {', '.join(failed)}")
        return 1
    print(f"PASS {args.label}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    config = sub.add_parser("config")
    config.add_argument("base")
    config.add_argument("sdc")
    config.add_argument("suffix")
    config.add_argument("out")
    result = sub.add_parser("judge")
    result.add_argument("report")
    result.add_argument("label")
    args = parser.parse_args()
    if args.command == "config":
        write_config(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
