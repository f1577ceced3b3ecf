"""Write the [power] section of signoff/acu_top.toml: the supply bumps as sign-off's feed points.

The bumps stand at a 50 um pitch along the strip on the M9 straps of flow/top_floorplan.tcl (VDD
straps centred at x = 38.58 + 50k um, VSS at 13.58 + 50k um). Their three rows run over the centre
lines of the two slice rows and of the spine, 62.1 um apart, so that each slice's current comes in
over its middle. A bump's pad is 16 um across and lands on the 4 um strap over that length, so each
bump is given as four points along the strap, 4 um apart. Usage: python3 scripts/bumps.py
"""

# The die is 195.21 um tall: a 1.08 um margin, a 4.05 um edge strip and the 60.75 um slice below
# the south slices' centre line, and the same above the north one.
ROWS = (35.5, 97.6, 159.7)
COLUMNS = 15
PITCH = 50.0
FIRST_X = {"VDD": 38.58, "VSS": 13.58}
PAD_POINTS = (-6.0, -2.0, 2.0, 6.0)


def points(net):
    result = []
    for column in range(COLUMNS):
        x = FIRST_X[net] + PITCH * column
        for y in ROWS:
            result.extend((x, y + offset) for offset in PAD_POINTS)
    return result


def section():
    rows = ", ".join(f"{y:.1f}" for y in ROWS)
    lines = [
        "# Written by scripts/bumps.py. Bumps at a 50 um pitch land on the 4 um M9 straps: VDD at",
        "# x = 38.58 + 50k um, VSS at x = 13.58 + 50k um, in rows at y = " + rows + " um, over the",
        "# centre lines of the slice rows and the spine. Each bump's 16 um pad is four points along",
        "# its strap.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.2f}, {y:.1f}]' for x, y in points(net)]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 6):
            lines.append("    " + ", ".join(entries[start:start + 6]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    print(section(), end="")
