import re
import sys

source, target, *ports = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

# PORT LIST
header_end = text.index(");") + 2
open_paren = text.index("(")
names = [name.strip() for name in text[open_paren + 1:header_end - 2].split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_ports: {', '.join(missing)} not in the port list of {source}")
kept = [name for name in names if name not in ports]
header = text[:open_paren + 1] + ",\n    ".join(kept) + ");"

# DECLARATIONS
# A dropped output keeps its driver and becomes a plain wire, so the cells on it stay connected.
body = text[header_end:]
for port in ports:
    pattern = rf"^(\s*)output(\s*\[[^\]]+\])?\s+{re.escape(port)}\s*;"
    body, count = re.subn(pattern, rf"\1wire\2 {port};", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port} in {source}")

with open(target, "w") as netlist:
    netlist.write(header + body)
