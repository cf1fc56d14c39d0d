import gzip
import re
from dataclasses import dataclass, field

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "parameter", "localparam",
                "defparam", "wand", "wor", "specparam"}
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)
PIN = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(rf"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
SCALAR = re.compile(rf"^{IDENTIFIER}(?:\s*\[\s*\d+\s*\])?$")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict
    line: int


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def net_name(expression):
    """Canonical text of a scalar net, or None for constants, concatenations and ranges."""
    expression = expression.strip()
    if not SCALAR.match(expression):
        return None
    if expression.startswith("\\"):
        return expression[1:]
    return re.sub(r"\s+", "", expression)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def statements(text):
    # Escaped names may hold any character, so they are set aside before comments and semicolons are looked for.
    escaped = []

    def keep(match):
        escaped.append(match.group(0))
        return f"\\@{len(escaped) - 1} "

    text = re.sub(r"\\\S+", keep, text)
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`\w+[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    line = 1
    for raw in text.split(";"):
        body = raw.strip()
        start = line + raw[: len(raw) - len(raw.lstrip())].count("\n")
        line += raw.count("\n")
        if body:
            yield start, re.sub(r"\\@(\d+) ", lambda m: escaped[int(m.group(1))] + " ", body)


def parse(path):
    modules = {}
    current = None
    for line, body in statements(read_text(path)):
        first = body.split(None, 1)[0]
        if first in ("module", "macromodule"):
            header = re.match(rf"\w+\s+({IDENTIFIER})", body)
            if not header:
                raise NetlistError(f"{path}:{line}: unreadable module header")
            current = modules.setdefault(header.group(1), Module(header.group(1)))
            continue
        if first == "endmodule":
            current = None
            continue
        if current is None:
            raise NetlistError(f"{path}:{line}: statement outside a module: {body[:60]}")
        if first in ("input", "output", "inout"):
            declaration = re.match(rf"^\w+\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", body, re.S)
            if not declaration:
                raise NetlistError(f"{path}:{line}: unparsed declaration: {body[:80]}")
            for name in declaration.group(3).split(","):
                name = name.strip().lstrip("\\")
                if declaration.group(1) is None:
                    current.ports.append(name)
                else:
                    msb, lsb = int(declaration.group(1)), int(declaration.group(2))
                    step = -1 if msb >= lsb else 1
                    current.ports.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            continue
        if first in DECLARATIONS:
            continue
        if first == "assign":
            match = ASSIGN.match(body)
            if not match:
                raise NetlistError(f"{path}:{line}: unparsed assignment: {body[:80]}")
            current.assigns.append((match.group(1).strip(), match.group(2).strip(), line))
            continue
        match = INSTANCE.match(body)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed statement: {body[:80]}")
        connections = match.group(3).strip()
        pins = {}
        if connections:
            if not connections.startswith("."):
                raise NetlistError(f"{path}:{line}: connections by order are not read: {body[:80]}")
            position = 0
            for pin in PIN.finditer(connections):
                if connections[position:pin.start()].strip():
                    raise NetlistError(f"{path}:{line}: unparsed connection: {connections[position:pin.end()][:80]}")
                pins[pin.group(1).lstrip("\\")] = pin.group(2)
                position = pin.end()
            if connections[position:].strip():
                raise NetlistError(f"{path}:{line}: unparsed connection: {connections[position:][:80]}")
        name = match.group(2)
        current.instances.append(Instance(match.group(1), name[1:] if name.startswith("\\") else name, pins, line))
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def top_module(modules, top=None):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top}")
        return top
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top among {', '.join(tops) or 'no module'}")
    return tops[0]
