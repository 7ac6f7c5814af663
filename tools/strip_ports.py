#!/usr/bin/env python3
# ============================================================================
# strip_ports.py    Turn output ports of a netlist into wires
# ============================================================================

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# Header of the first module
head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
kept = [port for port in ports if re.sub(r"^\\|\s.*$", "", port) not in names]
if len(kept) == len(ports):
    sys.exit("strip_ports: none of %s is a port" % " ".join(sorted(names)))
text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]

# Declarations
for name in names:
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"wire\1" + name + ";", text, count=1)
    if not count:
        sys.exit("strip_ports: no output declaration of %s" % name)

sys.stdout.write(text)
