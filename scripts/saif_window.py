#!/usr/bin/env python3
# ============================================================
# saif_window.py    SAIF of one time window and one scope
# ============================================================

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
COUNTS = ("T0", "T1", "TZ", "TX", "TB", "TC", "IG")


def parse(path):
    with open(path) as handle:
        text = "".join(line for line in handle if not line.lstrip().startswith("//"))
    tokens = TOKEN.findall(text)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise ValueError(f"{path}: not one SAIFILE")
    return stack[0][0]


def field(node, key):
    for item in node[1:]:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def find_scope(root, path):
    level = [item for item in root if isinstance(item, list) and item[:1] == ["INSTANCE"]]
    found = None
    for name in path:
        found = next((item for item in level if item[1] == name), None)
        if found is None:
            raise ValueError(f"scope {'/'.join(path)} not found at {name}")
        level = [item for item in found if isinstance(item, list) and item[:1] == ["INSTANCE"]]
    return found


# Net counts of an instance tree, keyed by the path below the scope
def counts(instance, prefix, table):
    for item in instance[2:]:
        if not isinstance(item, list):
            continue
        if item[0] == "NET" or item[0] == "PORT":
            for net in item[1:]:
                values = {}
                for entry in net[1:]:
                    if entry[0] in COUNTS:
                        values[entry[0]] = int(entry[1])
                table[(prefix, item[0], net[0])] = values
        elif item[0] == "INSTANCE":
            counts(item, prefix + (item[1],), table)
    return table


def subtract(instance, prefix, earlier):
    for item in instance[2:]:
        if not isinstance(item, list):
            continue
        if item[0] == "NET" or item[0] == "PORT":
            for net in item[1:]:
                before = earlier.get((prefix, item[0], net[0]), {})
                for entry in net[1:]:
                    if entry[0] in COUNTS:
                        value = int(entry[1]) - before.get(entry[0], 0)
                        if value < 0:
                            raise ValueError(f"count falls in {'/'.join(prefix + (net[0],))}")
                        entry[1] = str(value)
        elif item[0] == "INSTANCE":
            subtract(item, prefix + (item[1],), earlier)


# OpenSTA reads a slash in a name as the hierarchy divider, escaped or
# not. Cells named so are left out; the nets at their pins are kept in
# the module that holds them.
def drop_slashed(instance):
    dropped = 0
    kept = instance[:2]
    for item in instance[2:]:
        if isinstance(item, list) and item[0] == "INSTANCE":
            if "/" in item[1]:
                dropped += 1
                continue
            dropped += drop_slashed(item)
        kept.append(item)
    instance[:] = kept
    return dropped


def write(node, handle, depth=0):
    if all(not isinstance(item, list) for item in node):
        handle.write(" " * depth + "(" + " ".join(node) + ")\n")
        return
    head = [item for item in node if not isinstance(item, list)]
    handle.write(" " * depth + "(" + " ".join(head) + "\n")
    for item in node:
        if isinstance(item, list):
            write(item, handle, depth + 1)
    handle.write(" " * depth + ")\n")


def main():
    parser = argparse.ArgumentParser(description="Counts of LATER less those of EARLIER, for one scope")
    parser.add_argument("earlier", help="SAIF recorded from time 0 to the start of the window")
    parser.add_argument("later", help="SAIF recorded from time 0 to the end of the window")
    parser.add_argument("scope", help="instance path, with / between names")
    parser.add_argument("output")
    options = parser.parse_args()

    path = options.scope.split("/")
    earlier = parse(options.earlier)
    later = parse(options.later)
    start = int(field(earlier, "DURATION")[1])
    end = int(field(later, "DURATION")[1])
    if end <= start:
        raise ValueError("the window is empty")

    scope = find_scope(later, path)
    subtract(scope, (), counts(find_scope(earlier, path), (), {}))
    scope[1] = path[-1]
    dropped = drop_slashed(scope)

    header = [item for item in later if isinstance(item, list) and item[0] != "INSTANCE"]
    for item in header:
        if item[0] == "DURATION":
            item[1] = str(end - start)
    with open(options.output, "w") as handle:
        handle.write("(SAIFILE\n")
        for item in header:
            write(item, handle, 1)
        write(scope, handle, 1)
        handle.write(")\n")
    print(f"saif_window: {path[-1]}, {end - start} time units, {dropped} cells with a slash left out")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"saif_window: {error}", file=sys.stderr)
        sys.exit(2)
