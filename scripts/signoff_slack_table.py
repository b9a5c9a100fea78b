"""Setup and hold slack per mode and corner from a sign-off run's report.json.

Usage: python3 scripts/signoff_slack_table.py build/signoff/LEVEL/report.json

Prints the verdict, then one row a mode with setup / hold in ps at SS, TT and
FF (the least of the register and port items), then each item's worst path.
It reads the report only; an item it can't parse, or a mode and corner
without both items, stops it with an error. Items that name no mode and
corner (the check of the pending rows) are printed as they stand.
"""
import json
import re
import sys

MODES = ["full", "half", "shift"]
CORNERS = ["SS", "TT", "FF"]

report = json.load(open(sys.argv[1]))
print(report["name"], report["verdict"], "release" if report.get("release") else "")
worst = {}
others = []
for item in report["checks"]["slack"]["items"]:
    parts = item["name"].split("/")
    if len(parts) != 3:
        others.append("%s %s: %s" % (item["name"], item.get("status", "?"), item.get("text", "")))
        continue
    kind, mode, corner = parts
    if "setup" in kind:
        group = "setup"
    elif "hold" in kind:
        group = "hold"
    else:
        continue
    match = re.match(r"(-?[\d.]+) ns", item["text"])
    if not match:
        sys.exit("unparsed slack item: %s: %s" % (item["name"], item["text"]))
    slack = float(match.group(1)) * 1000
    key = (mode, corner, group)
    if key not in worst or slack < worst[key][0]:
        worst[key] = (slack, item["text"].split(", ", 1)[-1])
for mode in MODES:
    cells = []
    for corner in CORNERS:
        for group in ("setup", "hold"):
            if (mode, corner, group) not in worst:
                sys.exit("no %s item for %s at %s" % (group, mode, corner))
        cells.append("%+.1f / %+.1f" % (worst[(mode, corner, "setup")][0], worst[(mode, corner, "hold")][0]))
    print("%-6s %s" % (mode, "  ".join(cells)))
for (mode, corner, group), (slack, path) in sorted(worst.items()):
    print("%-6s %-3s %-6s %+9.1f  %s" % (mode, corner, group, slack, path))
for line in others:
    print("other item", line)
