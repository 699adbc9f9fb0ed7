#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SIDES = ("north", "east", "south", "west")
TITLES = {"bert_lane": "Lane partition", "bert_hub": "Hub partition", "bert_top": "Top"}

# DEF orientation of a pin shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def statements(section):
    for text in section.split(";"):
        tokens = text.split()
        if tokens and tokens[0] == "-":
            yield tokens


def points(tokens, start, count):
    values = []
    position = start
    for _ in range(count):
        if tokens[position] != "(" or tokens[position + 3] != ")":
            raise PinError(f"unreadable point near '{' '.join(tokens[position:position + 4])}'")
        values.append((int(tokens[position + 1]), int(tokens[position + 2])))
        position += 4
    return values, position


# shapes and placement of each port of one pin
def pin_ports(tokens):
    ports = [{"shapes": [], "place": None}]
    position = 2
    while position < len(tokens):
        word = tokens[position]
        if word == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            position += 1
        elif word == "LAYER":
            position += 2
            while tokens[position] != "(":
                position += 2
            corners, position = points(tokens, position, 2)
            ports[-1]["shapes"].append(corners)
        elif word in ("FIXED", "PLACED", "COVER"):
            (point,), position = points(tokens, position + 1, 1)
            ports[-1]["place"] = (point, tokens[position])
            position += 1
        else:
            position += 1
    return ports


def read_pins(path):
    if not path.is_file():
        raise PinError(f"no such file: {path}")
    text = path.read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not design or not die:
        raise PinError(f"{path} has no DESIGN or DIEAREA statement")
    if not section:
        raise PinError(f"{path} has no PINS section")
    corners = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    low_x = min(x for x, _ in corners)
    high_x = max(x for x, _ in corners)
    low_y = min(y for _, y in corners)
    high_y = max(y for _, y in corners)

    pins = {side: [] for side in SIDES}
    declared = int(section.group(1))
    found = 0
    for tokens in statements(section.group(2)):
        found += 1
        name = tokens[1].replace("\\", "")
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        try:
            ports = pin_ports(tokens)
        except (IndexError, ValueError):
            raise PinError(f"{path}: pin {name} is unreadable")
        touched = set()
        for port in ports:
            if not port["place"]:
                raise PinError(f"{path}: pin {name} has no placement")
            (origin_x, origin_y), orientation = port["place"]
            if orientation not in ORIENTATIONS:
                raise PinError(f"{path}: pin {name} has the unknown orientation {orientation}")
            for corner_a, corner_b in port["shapes"]:
                xs, ys = zip(*(ORIENTATIONS[orientation](*corner) for corner in (corner_a, corner_b)))
                left, right = origin_x + min(xs), origin_x + max(xs)
                bottom, top = origin_y + min(ys), origin_y + max(ys)
                if top == high_y:
                    touched.add(("north", (left + right) / 2))
                if right == high_x:
                    touched.add(("east", (bottom + top) / 2))
                if bottom == low_y:
                    touched.add(("south", (left + right) / 2))
                if left == low_x:
                    touched.add(("west", (bottom + top) / 2))
        sides = {side for side, _ in touched}
        if len(sides) != 1:
            where = " and ".join(sorted(sides)) if sides else "no side"
            raise PinError(f"{path}: pin {name} lies on {where} of the die")
        side = sides.pop()
        position = min(place for _, place in touched)
        pins[side].append((position, name))
    if found != declared:
        raise PinError(f"{path}: PINS declares {declared} pins and holds {found}")
    if not any(pins.values()):
        raise PinError(f"{path} has no signal pins in its PINS section")
    for side in SIDES:
        pins[side].sort()
    return design.group(1), pins


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_text(base, first, last):
    high, low = max(first, last), min(first, last)
    return f"``{base}[{high}:{low}]``"


# consecutive bits of one bus
def run_of_bits(bits, start):
    base, bit = bits[start]
    if bit is None:
        return 1
    length = 1
    step = 0
    while start + length < len(bits):
        next_base, next_bit = bits[start + length]
        previous_bit = bits[start + length - 1][1]
        if next_base != base or next_bit is None or abs(next_bit - previous_bit) != 1:
            break
        if step and next_bit - previous_bit != step:
            break
        step = next_bit - previous_bit
        length += 1
    return length


# two buses alternating bit by bit
def run_of_pairs(bits, start):
    if start + 3 >= len(bits):
        return 0
    (first_base, bit), (second_base, second_bit) = bits[start], bits[start + 1]
    if bit is None or first_base == second_base or second_bit != bit:
        return 0
    length = 2
    step = 0
    while start + length + 1 < len(bits):
        (base_a, bit_a), (base_b, bit_b) = bits[start + length], bits[start + length + 1]
        previous_bit = bits[start + length - 1][1]
        if base_a != first_base or base_b != second_base or bit_a is None or bit_a != bit_b:
            break
        if abs(bit_a - previous_bit) != 1 or (step and bit_a - previous_bit != step):
            break
        step = bit_a - previous_bit
        length += 2
    return length if length >= 4 else 0


def order_text(names):
    bits = [split_bit(name) for name in names]
    parts = []
    index = 0
    while index < len(bits):
        base, bit = bits[index]
        single = run_of_bits(bits, index)
        pairs = run_of_pairs(bits, index) if single == 1 else 0
        if pairs:
            last = bits[index + pairs - 1][1]
            second = bits[index + 1][0]
            text = f"{bus_text(base, bit, last)} interleaved with {bus_text(second, bit, last)}"
            if last < bit:
                text += " (MSB first)"
            parts.append(text)
            index += pairs
        elif single > 1:
            last = bits[index + single - 1][1]
            text = bus_text(base, bit, last)
            if last < bit:
                text += " (MSB first)"
            parts.append(text)
            index += single
        else:
            parts.append(f"``{names[index]}``")
            index += 1
    return ", ".join(parts)


def level_table(design, pins):
    lines = [
        f".. pins of {design}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - pins in order",
    ]
    for side in SIDES:
        if pins[side]:
            lines.append(f"   * - {side}")
            lines.append(f"     - {order_text([name for _, name in pins[side]])}")
    lines += ["", f".. end of {design}", ""]
    return lines


def main(arguments):
    if len(arguments) < 2:
        print("usage: pin_tables.py OUTPUT.rst FINAL.def...", file=sys.stderr)
        return 2
    output = Path(arguments[0])
    sources = [Path(argument) for argument in arguments[1:]]
    lines = [
        ".. Generated by scripts/pin_tables.py from the final DEF of each level. Do not edit by hand.",
        "",
    ]
    try:
        for source in sources:
            design, pins = read_pins(source)
            lines += level_table(design, pins)
            count = sum(len(entries) for entries in pins.values())
            print(f"pin_tables: {TITLES.get(design, design)}, {count} pins from {source}")
    except PinError as error:
        print(f"pin_tables: FAIL {error}", file=sys.stderr)
        return 1
    temporary = output.with_name(output.name + ".new")
    temporary.write_text("\n".join(lines))
    temporary.replace(output)
    print(f"pin_tables: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
