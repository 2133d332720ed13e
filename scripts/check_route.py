#!/usr/bin/env python3
# Router markers and slack of the last routed layout, held to signoff/pending
import os
import re
import sys

reports = sys.argv[1] if len(sys.argv) > 1 else "build/flow/reports"
pending_file = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

pending = set()
if os.path.exists(pending_file):
    for line in open(pending_file):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            pending.add(fields[0])

failures = []

# Markers of the last detailed route (the ECO's when it ran)
for name in ("eco_drc.rpt", "route_drc.rpt"):
    path = os.path.join(reports, name)
    if os.path.exists(path):
        break
else:
    sys.exit("FAIL no router report in " + reports)
text = open(path).read()
markers = len(re.findall(r"^violation type:", text, re.M))
supply_only = len(re.findall(r"srcs: net:(?:VDD|VSS) net:(?:VDD|VSS)\s*$", text, re.M))
print("router markers %d (%d between supply nets alone) in %s" % (markers, supply_only, path))
if markers and "route-drc" not in pending:
    failures.append("router markers %d" % markers)

# Slack of the final layout on its extracted parasitics
path = os.path.join(reports, "final_slack.rpt")
if not os.path.exists(path):
    sys.exit("FAIL no slack report " + path)
values = {}
for line in open(path):
    found = re.match(r"(worst slack|tns) (max|min) (\S+)", line)
    if found:
        values[found.group(1) + " " + found.group(2)] = float(found.group(3))
for key in ("worst slack max", "worst slack min"):
    if key not in values:
        sys.exit("FAIL no '%s' line in %s" % (key, path))
print("setup %.1f ps, hold %.1f ps" % (values["worst slack max"], values["worst slack min"]))
if values["worst slack max"] < 0 and "route-setup" not in pending:
    failures.append("setup slack %.1f ps" % values["worst slack max"])
if values["worst slack min"] < 0 and "route-hold" not in pending:
    failures.append("hold slack %.1f ps" % values["worst slack min"])

if failures:
    print("FAIL " + ", ".join(failures) + " not listed in " + pending_file)
    sys.exit(1)
print("PASS")
