#!/usr/bin/env python3
# ============================================================================
# listed_misses.py: an own check's failed items against the pending list
# ============================================================================
# A failed item passes only under a pending row CHECK:ITEM, and such a row
# must still fail, as sign-off asks of its own rows.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("log")
args = parser.parse_args()

# Items and summary
items = {}
summary = None
with open(args.log) as log:
    for line in log:
        found = re.match(r"^(PASS|FAIL) (\w+): (.*)$", line.rstrip("\n"))
        if found:
            verdict, item, text = found.groups()
            if item in items and items[item][0] != verdict:
                items[item] = ("FAIL", text)
            elif item not in items or verdict == "FAIL":
                items[item] = (verdict, text)
            continue
        found = re.match(r"^checked (\d+) items, (\d+) failed$", line.strip())
        if found:
            summary = (int(found.group(1)), int(found.group(2)))

errors = []
failed = sorted(item for item, (verdict, _) in items.items() if verdict == "FAIL")
if summary is None:
    errors.append("no summary line, so the check did not finish")
elif summary != (len(items), len(failed)):
    errors.append(f"the summary counts {summary[0]} items and {summary[1]} failed, the log shows {len(items)} and {len(failed)}")
if args.status != 0 and not failed:
    errors.append(f"exit status {args.status} without a failed item")
if args.status == 0 and failed:
    errors.append("exit status 0 with failed items")

# Rows of this check
listed = {}
with open(args.pending) as pending:
    for line in pending:
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if key.startswith(args.check + ":"):
            listed[key.split(":", 1)[1]] = fields[1].strip() if len(fields) > 1 else ""
        elif key == args.check:
            errors.append(f"row {key} names no item; write {key}:ITEM")

for item in failed:
    if item in listed:
        print(f"LISTED MISS {args.check}:{item}: {items[item][1]}")
    else:
        errors.append(f"{item} fails and is not in the pending list: {items[item][1]}")
for item in sorted(listed):
    if item not in items:
        errors.append(f"row {args.check}:{item} names an item that the check did not print")
    elif items[item][0] == "PASS":
        errors.append(f"{item} passes now; remove the row {args.check}:{item}")

for error in errors:
    print(f"FAIL {args.check}: {error}")
if errors:
    sys.exit(1)
print(f"{args.check}: {len(items) - len(failed)} items pass, {len(failed)} listed misses")
