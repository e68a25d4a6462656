#!/usr/bin/env python3
# ======================================================================
# eq_drop_port.py: turns an output port of a netlist into a wire
# ======================================================================

import re
import sys

source, target, port = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# Out of the port list, wherever it stands in it
text, listed = re.subn(
    rf"([(,])\s*{re.escape(port)}\s*([,)])",
    lambda match: match.group(1) if match.group(2) == "," else ")",
    text, count=1)

# Its declaration becomes a wire of the same width
text, declared = re.subn(
    rf"^\s*output\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;",
    lambda match: f" wire {match.group(1) or ''}{port};",
    text, count=1, flags=re.M)

if not (listed and declared):
    sys.exit(f"eq_drop_port.py: no output port {port} in {source}")
with open(target, "w") as handle:
    handle.write(text)
