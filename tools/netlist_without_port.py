#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port made an inner wire, for a proof that leaves it out."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");") + 2
header = re.sub(r",\s*\b%s\b" % re.escape(port), "", text[:header_end], count=1)
header = re.sub(r"\(\s*\b%s\b\s*,\s*" % re.escape(port), "(", header, count=1)
body = re.sub(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit(f"{source}: no output port {port}")
open(target, "w").write(header + body)
