#!/usr/bin/env python3
"""Merge Liberty files into one library for ABC, which reads only one."""
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text):
    """Split the body of the library group into its top-level statements."""
    start = text.index("{", text.index("library")) + 1
    depth = 0
    item_start = start
    items = []
    position = start
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            if depth == 0:
                break
            depth -= 1
            if depth == 0:
                items.append(text[item_start:position + 1])
                item_start = position + 1
        elif character == ";" and depth == 0:
            items.append(text[item_start:position + 1])
            item_start = position + 1
        position += 1
    return text[:start], items


def key(item):
    match = re.match(r"\s*(?:/\*.*?\*/\s*)*([A-Za-z_]+)\s*(\([^)]*\))?", item, re.S)
    return (match.group(1), (match.group(2) or "").replace(" ", "")) if match else None


def main():
    output, inputs = sys.argv[1], sys.argv[2:]
    header, merged = groups(read(inputs[0]))
    seen = {key(item) for item in merged}
    for path in inputs[1:]:
        for item in groups(read(path))[1]:
            name = key(item)
            if name is None or name in seen:
                continue
            if name[0] != "cell" and not name[1]:
                continue
            seen.add(name)
            merged.append(item)
    with open(output, "w") as handle:
        handle.write(header)
        handle.write("".join(merged))
        handle.write("\n}\n")


if __name__ == "__main__":
    main()
