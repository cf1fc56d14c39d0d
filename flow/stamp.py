#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs has changed.

make compares the stamp's date with the stage's result, so a stage reruns when an input's content
changes and not when a file is merely touched or rebuilt alike. An input written FILE:SECTION,...
counts only those sections of a settings file, each starting at a comment line in capitals.
"""
import hashlib
import os
import re
import sys

HEADING = re.compile(r"^# ([A-Z][A-Z ]+)$")


def sections(path, names):
    chosen = []
    found = set()
    current = None
    with open(path) as text:
        for line in text:
            match = HEADING.match(line.rstrip("\n"))
            if match:
                current = match.group(1)
                found.add(current)
            if current in names:
                chosen.append(line)
    missing = set(names) - found
    if missing:
        sys.exit(f"stamp.py: {path} has no section {', '.join(sorted(missing))}")
    return hashlib.sha256("".join(chosen).encode()).hexdigest()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT... [NAME=VALUE...]")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    lines = []
    for item in inputs:
        path, _, names = item.partition(":")
        if names and os.path.isfile(path):
            lines.append(f"{sections(path, re.split(r'[,+]', names))}  {item}")
        elif os.path.isfile(item):
            lines.append(f"{digest(item)}  {item}")
        elif "=" in item and not os.path.exists(item):
            lines.append(f"value  {item}")
        else:
            sys.exit(f"stamp.py: {item} is not a file")
    text = "\n".join(lines) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as old:
            if old.read() == text:
                return
    with open(stamp + ".tmp", "w") as new:
        new.write(text)
    os.replace(stamp + ".tmp", stamp)
    print(f"stamp: {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
