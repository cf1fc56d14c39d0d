#!/usr/bin/env python3
"""Name the flops of multi-dimensional register arrays by their bit in the word that the RTL reader folds.

gatesyn names such a flop by element and bit (u_search.prefix[7][3][10]). The RTL reader of the register check
keeps the first unpacked index and folds the further ones into the word in bit-stream order, the first element in
the top bits (u_search.prefix[7][10] for element [7][3] of four 12-bit words). The declarations come from the
elaborated RTL (write_elaborated_rtl -names), and the flop of each source bit from the register record
(write_register_record -flat).
"""
import argparse
import re
import sys
from collections import defaultdict
from itertools import product
from math import prod

ELEMENT = re.compile(r"^\s*reg\s+(?:\[(\d+):(\d+)\]\s+)?\\(\S+)\s+;")
INSTANCE = re.compile(r"^(\s*)(\S+)\s+\\(\S+)(\s+\()")


class NamingError(Exception):
    pass


def split_indices(name):
    """Variable and unpacked indices of an element name such as u_search.g_history[3].row[1][2]."""
    head, dot, tail = name.rpartition(".")
    match = re.fullmatch(r"([A-Za-z_]\w*)((?:\[\d+\])*)", tail)
    if not match:
        raise NamingError(f"unparsed element name {name}")
    indices = tuple(int(index) for index in re.findall(r"\[(\d+)\]", match.group(2)))
    return head + dot + match.group(1), indices


def read_declarations(path):
    """Each array variable of two or more unpacked dimensions: its sizes and the packed range of its words."""
    elements = defaultdict(dict)
    with open(path) as text:
        for line in text:
            match = ELEMENT.match(line)
            if not match:
                continue
            high, low, name = match.groups()
            if re.search(r"\[\d+:\d+\]$", name):
                continue  # a part of a word written in parts
            variable, indices = split_indices(name)
            if len(indices) < 2:
                continue
            word = (int(high), int(low)) if high is not None else (0, 0)
            elements[variable][indices] = word
    arrays = {}
    for variable, words in elements.items():
        ranks = {len(indices) for indices in words}
        if len(ranks) != 1:
            raise NamingError(f"{variable}: elements of different ranks")
        sizes = tuple(max(indices[d] for indices in words) + 1 for d in range(ranks.pop()))
        missing = [indices for indices in product(*(range(size) for size in sizes)) if indices not in words]
        if missing:
            raise NamingError(f"{variable}: no declaration of element {list(missing[0])} of {list(sizes)}")
        ranges = set(words.values())
        if len(ranges) != 1:
            raise NamingError(f"{variable}: words of different ranges {sorted(ranges)}")
        high, low = ranges.pop()
        if high < low:
            raise NamingError(f"{variable}: ascending packed range [{high}:{low}]")
        arrays[variable] = (sizes, low, high - low + 1)
    if not arrays:
        raise NamingError(f"{path}: no array of two or more unpacked dimensions")
    return arrays


def folded_name(arrays, source):
    """The RTL reader's name of a source bit, or None if the bit lies in no folded array."""
    variable, indices = split_indices(source)
    if variable not in arrays:
        return None
    sizes, low, width = arrays[variable]
    if len(indices) == len(sizes) + 1:
        element, bit = indices[:-1], indices[-1]
    elif len(indices) == len(sizes) and width == 1:
        element, bit = indices, None
    else:
        raise NamingError(f"{source}: not a bit of {variable}{list(sizes)} of {width} bits")
    if len(element) != len(sizes) or any(not 0 <= index < size for index, size in zip(element, sizes)):
        raise NamingError(f"{source}: element outside {variable}{list(sizes)}")
    if width == 1 and bit is not None and bit != low:
        raise NamingError(f"{source}: bit of a one-bit element")
    offset = (bit if bit is not None else low) - low
    if not 0 <= offset < width:
        raise NamingError(f"{source}: bit outside the word of {width}")
    # bit-stream order: the last index runs fastest, and element 0 of each further dimension is on top
    position = 0
    for index, size in zip(element[1:], sizes[1:]):
        position = position * size + index
    count = prod(sizes[1:])
    return f"{variable}[{element[0]}][{(count - 1 - position) * width + offset}]"


def read_record(path, arrays):
    """Instance to new name for every kept flop of a folded array."""
    renames = {}
    with open(path) as text:
        lines = [line.rstrip("\n") for line in text if not line.startswith("#")]
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise NamingError(f"{path}: unparsed record line {number}: {line}")
        source, fate, instance = fields[:3]
        name = folded_name(arrays, source)
        if name is None or instance == "-":
            continue
        if fate not in ("kept", "merged", "copied"):
            raise NamingError(f"{path}: {source} has fate {fate} and the instance {instance}")
        tag = instance[len(source):] if instance.startswith(source) else None
        if tag is None or (tag and not tag.startswith("$")):
            raise NamingError(f"{path}: instance {instance} is not named after its source {source}")
        if instance in renames:
            raise NamingError(f"{path}: instance {instance} holds two source bits")
        renames[instance] = name + tag
    if not renames:
        raise NamingError(f"{path}: no flop of a folded array")
    return renames


def rename(netlist, output, renames):
    with open(netlist) as text:
        lines = text.readlines()
    names = set()
    done = set()
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match:
            continue
        name = match.group(3)
        if name in renames:
            if name in done:
                raise NamingError(f"{netlist}: instance {name} appears twice")
            done.add(name)
            name = renames[name]
            lines[number] = f"{match.group(1)}{match.group(2)} \\{name}{match.group(4)}{line[match.end():]}"
        if name in names:
            raise NamingError(f"{netlist}: two instances named {name}")
        names.add(name)
    missing = sorted(set(renames) - done)
    if missing:
        raise NamingError(f"{netlist}: {len(missing)} flops of the record not found, such as {missing[0]}")
    with open(output, "w") as text:
        text.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--elaborated", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--map", required=True, help="table of old and new names to write")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        arrays = read_declarations(args.elaborated)
        renames = read_record(args.record, arrays)
        rename(args.netlist, args.output, renames)
    except (NamingError, OSError) as error:
        print(f"register_names: {error}", file=sys.stderr)
        return 1
    with open(args.map, "w") as table:
        table.write("synthesis\tfolded\n")
        for old, new in sorted(renames.items()):
            table.write(f"{old}\t{new}\n")
    used = sorted({split_indices(new.split("$")[0].rpartition("[")[0])[0] for new in renames.values()})
    for variable in used:
        sizes, low, width = arrays[variable]
        count = sum(1 for new in renames.values() if new.startswith(variable + "["))
        print(f"{variable}{''.join(f'[{size}]' for size in sizes)} of {width} bits: {count} flops renamed")
    print(f"{len(renames)} flops renamed in {len(used)} arrays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
