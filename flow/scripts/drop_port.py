#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_port.py : copy of a netlist without one output port
# -----------------------------------------------------------------------------
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

# Port list and declaration
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + ",".join(
    part for part in m.group(2).split(",") if part.strip() != port) + ");", text, count=1, flags=re.S)
text = re.sub(r"^\s*output\s+(\[[^\]]+\]\s*)?%s\s*;\n" % re.escape(port), "", text, flags=re.M)

# Connections to it become plain wires
text = re.sub(r"\b%s\[" % re.escape(port), "%s_dropped[" % port, text)
text = re.sub(r"(\(\s*)%s(\s*\))" % re.escape(port), r"\1%s_dropped\2" % port, text)
text = re.sub(r"(module\s+\w+\s*\([^;]*?\);)", r"\1\n  wire [255:0] %s_dropped;" % port, text, count=1, flags=re.S)
open(target, "w").write(text)
