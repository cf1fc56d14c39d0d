import sys

# Gives the flops that register_names.py renamed their names from synthesis again, as the stages know them.
table, netlist = sys.argv[1:]
with open(table) as names:
    rows = [line.rstrip("\n").split("\t") for line in names]
if rows[0] != ["synthesis", "folded"] or any(len(row) != 2 for row in rows[1:]):
    sys.exit(f"synthesis_names: {table} is not a table of synthesis and folded names")
back = {f"\\{folded} ": f"\\{synthesis} " for synthesis, folded in rows[1:]}

with open(netlist) as text:
    lines = text.readlines()
found = 0
for number, line in enumerate(lines):
    start = line.find("\\")
    if start < 0:
        continue
    end = line.find(" ", start)
    name = line[start:end + 1]
    if name in back and line[end:].lstrip().startswith("("):
        lines[number] = line[:start] + back[name] + line[end + 1:]
        found += 1
if found != len(back):
    sys.exit(f"synthesis_names: {found} of the {len(back)} flops of {table} found in {netlist}")
with open(netlist, "w") as text:
    text.writelines(lines)
print(f"synthesis_names: {found} flops named as in synthesis")
