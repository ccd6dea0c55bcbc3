#!/usr/bin/env python3
"""Pin order of the hand-off views"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"Pin order: FAIL, {message}")


def port_order(rtl, top):
    """Ports in the order of the RTL's module header"""
    text = re.sub(r"//[^\n]*", "", open(rtl).read())
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if start is None:
        fail(f"{rtl} has no module {top}")
    header = text[start.end():text.index(");", start.end())]
    ports = re.findall(r"\b(?:input|output|inout)\b(?:\s+(?:wire|reg|logic|signed))*\s*(?:\[[^\]]*\]\s*)?(\w+)", header)
    if not ports:
        fail(f"{rtl}: module {top} declares no ports in its header")
    return ports


def split_groups(body):
    """Top-level statements of a Liberty group body: (kind, name, text)"""
    items = []
    position = 0
    while position < len(body):
        start = position
        while start < len(body) and body[start].isspace():
            start += 1
        if start == len(body):
            items.append(("space", None, body[position:]))
            break
        end = start
        while end < len(body) and body[end] not in ";{":
            end += 1
        if end == len(body):
            fail(f"unfinished statement '{body[start:start + 40]}'")
        if body[end] == ";":
            items.append(("attribute", None, body[position:end + 1]))
            position = end + 1
            continue
        head = body[start:end]
        depth = 0
        while True:
            if end == len(body):
                fail(f"unbalanced braces after '{head.strip()}'")
            if body[end] == "{":
                depth += 1
            elif body[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", head)
        kind, name = (match.group(1), match.group(2)) if match else ("group", None)
        items.append((kind, name, body[position:end + 1]))
        position = end + 1
    return items


def order_key(order, name):
    """Port position in the RTL, then bits from the most significant down"""
    base = name.split("[")[0]
    bit = re.search(r"\[(\d+)\]$", name)
    return (order.index(base) if base in order else len(order), -int(bit.group(1)) if bit else 0)


def reorder_liberty(path, order, top):
    text = open(path).read()
    cell = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(top), text)
    if cell is None:
        fail(f"{path} has no cell {top}")
    # Find the cell's closing brace
    depth = 1
    index = cell.end()
    while depth:
        if index == len(text):
            fail(f"{path}: cell {top} is not closed")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    body = text[cell.end():index - 1]
    items = split_groups(body)
    pins = [item for item in items if item[0] in ("pin", "bus")]
    if not pins:
        fail(f"{path}: cell {top} has no pins")
    missing = sorted(set(order) - {item[1] for item in pins})
    if missing:
        fail(f"{path} lacks the ports {', '.join(missing[:5])}")
    sorted_pins = sorted(pins, key=lambda item: order_key(order, item[1]))
    first = next(index for index, item in enumerate(items) if item[0] in ("pin", "bus"))
    leading = items[:first]
    trailing = [item for item in items[first:] if item[0] not in ("pin", "bus")]
    new_body = "".join(item[2] for item in leading + sorted_pins + trailing)
    if sorted(new_body) != sorted(body):
        fail(f"{path}: the reordered cell differs from the original in its text")
    open(path, "w").write(text[:cell.end()] + new_body + text[index - 1:])
    return len(pins)


def reorder_lef(path, order, top):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+%s\s*$" % re.escape(top), text, re.M)
    end = re.search(r"^END\s+%s\s*$" % re.escape(top), text, re.M)
    if macro is None or end is None:
        fail(f"{path} has no macro {top}")
    body = text[macro.end():end.start()]
    blocks = list(re.finditer(r"^(\s*)PIN\s+(\S+)\s*\n.*?^\1END\s+\2\s*\n", body, re.M | re.S))
    if not blocks:
        fail(f"{path}: macro {top} has no pins")
    names = {block.group(2).split("[")[0] for block in blocks}
    missing = sorted(set(order) - names)
    if missing:
        fail(f"{path} lacks the ports {', '.join(missing[:5])}")
    for previous, block in zip(blocks, blocks[1:]):
        if previous.end() != block.start():
            fail(f"{path}: text between the PIN blocks of {previous.group(2)} and {block.group(2)}")
    sorted_blocks = sorted(blocks, key=lambda block: order_key(order, block.group(2)))
    new_body = body[:blocks[0].start()] + "".join(block.group(0) for block in sorted_blocks) + body[blocks[-1].end():]
    open(path, "w").write(text[:macro.end()] + new_body + text[end.start():])
    return len(blocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    order = port_order(args.rtl, args.top)
    print(f"Pin order: {len(order)} ports in the order of {args.rtl}")
    for path in args.views:
        if path.endswith(".lib"):
            count = reorder_liberty(path, order, args.top)
        elif path.endswith(".lef"):
            count = reorder_lef(path, order, args.top)
        else:
            fail(f"{path} is neither Liberty nor LEF")
        print(f"  {path}: {count} pins in port order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
