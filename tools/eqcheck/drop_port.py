"""Copy a netlist with one output port of its top turned into an inner wire."""

import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()

header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\b\s*(?:#\s*\(.*?\)\s*)?\()(.*?)(\)\s*;)", re.S)
found = header.search(text)
if not found:
    sys.exit(f"drop_port: no module {top} in {source}")

names = [name.strip() for name in found.group(2).split(",")]
if port not in names:
    sys.exit(f"drop_port: {top} has no port {port}")
ports = ", ".join(name for name in names if name != port)
start, end = found.span()
body_end = text.find("endmodule", end)
body = text[end:body_end]

declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {top}")

open(target, "w").write(text[:start] + found.group(1) + ports + found.group(3) + body + text[body_end:])
