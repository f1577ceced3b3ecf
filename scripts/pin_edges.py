import argparse
import re
import sys
from collections import defaultdict


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    block = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and block):
        sys.exit(f"pin_edges ERROR {path}: no units, die area or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in block.group(2).split("\n    - ")[1:]:
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and placed):
            sys.exit(f"pin_edges ERROR {path}: pin {name} has no layer or place")
        x, y = (int(value) / scale for value in placed.groups())
        pins.append((name, layer.group(1), x, y))
    if len(pins) + 2 != int(block.group(1)):
        sys.exit(f"pin_edges ERROR {path}: {len(pins)} signal pins read of {block.group(1)}")
    return die, pins


def edge(die, x, y):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    die, pins = read_pins(arguments.def_file)

    # GROUPS
    # A group is a bus or a single port; the SM and bank buses of the top keep their number.
    groups = defaultdict(list)
    for name, layer, x, y in pins:
        match = re.fullmatch(r"(.+?)\[(\d+)\]", name.replace("\\", ""))
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        groups[base].append((bit, layer, x, y))

    for base in sorted(groups):
        members = sorted(groups[base])
        sides = sorted({edge(die, x, y) for _, _, x, y in members})
        layers = sorted({layer for _, layer, _, _ in members})
        along = [y if sides[0] in ("west", "east") else x for _, _, x, y in members]
        if len(members) == 1:
            order = "single"
        elif along == sorted(along):
            order = "rising"
        elif along == sorted(along, reverse=True):
            order = "falling"
        else:
            order = "mixed"
        print(f"{base:24s} {len(members):4d}  {'/'.join(sides):11s} {'/'.join(layers):6s} "
              f"{min(along):8.3f} to {max(along):8.3f} um  {order}")


if __name__ == "__main__":
    main()
