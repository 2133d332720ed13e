#!/usr/bin/env python3
# Copy of a flat netlist with the scan_out port turned into a wire, for the equivalence check
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
if "scan_out" not in header:
    sys.exit("no scan_out port in " + source)
header, count = re.subn(r"\bscan_out,\s*", "", header, count=1)
if count == 0:
    header, count = re.subn(r",\s*scan_out\s*$", "", header, count=1)
if count != 1:
    sys.exit("scan_out is not in the port list of " + source)

body = text[header_end:]
body, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("no scan_out declaration in " + source)

open(target, "w").write(header + body)
