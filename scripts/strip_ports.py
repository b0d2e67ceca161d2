#!/usr/bin/env python3
"""Copy a flat Verilog netlist with the named output ports turned into inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    text, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s*" + name + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    header = text.index(";")
    module, rest = text[:header], text[header:]
    module, listed = re.subn(r"\s*,\s*" + name + r"(?=\s*[,)])|(?<=\()\s*" + name + r"\s*,", "", module, count=1)
    if not declared or not listed:
        sys.exit(f"strip_ports: {port} is not an output port of {source}")
    text = module + rest
open(target, "w").write(text)
