import argparse
from math import comb

MASK = (1 << 64) - 1
OPCODES = ["ADD", "SMIN", "SMAX", "UMIN", "UMAX", "AND", "OR", "XOR", "XCHG", "CAS"]
REQUESTS = 64  # a lane's requests of its word's opcode in one round: 8 SMs, 8 steps
START = {"ADD": 0x1000, "SMIN": 300, "SMAX": 0xFFFFFED4, "UMIN": 0xF0000000, "UMAX": 0x100, "AND": 0xFFFFFFFF,
         "OR": 0, "XOR": 0, "XCHG": 0, "CAS": 0x70000000}


def initial_word(word):
    """The bank's word before its first write, as initial_word in the bench package."""
    x = (word * 0x9E3779B97F4A7C15) & MASK
    x = ((x ^ (x >> 29)) * 0xBF58476D1CE4E5B9) & MASK
    x ^= x >> 32
    bits = lambda low, width: (x >> low) & ((1 << width) - 1)
    if word & 3 == 0:
        return x
    if word & 3 == 1:
        high = bits(56, 8)
        return ((high or 0xFFFFFFFF) << 32) | bits(0, 4)
    if word & 3 == 2:
        return ((0xFFFF if bits(40, 1) else 0) << 48) | (bits(32, 16) << 32) | (0x8000 << 16) | bits(0, 16)
    return (bits(32, 32) << 32) | 0xFFFFFFF0 | bits(0, 4)


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def distinct_at_least(count):
    """Chance that REQUESTS random bit positions of 32 cover at least count of them."""
    total = 0.0
    for covered in range(count, 33):
        total += comb(32, covered) * sum((-1) ** j * comb(covered, j) * ((covered - j) / 32) ** REQUESTS
                                         for j in range(covered + 1))
    return total


def reach(opcode, value):
    """Whether the shared run can bring a lane with this opcode onto value, and how likely."""
    if value == START[opcode]:
        return ("start", "-")
    if opcode == "ADD":
        return ("yes", "-") if 0x1000 < value <= 0x1000 + REQUESTS * 255 else ("no", "0")
    if opcode == "SMIN":
        return ("yes", "-") if -275 <= signed(value) < 300 else ("no", "0")
    if opcode == "SMAX":
        return ("yes", "-") if -300 < signed(value) <= 275 else ("no", "0")
    if opcode == "UMIN":
        return ("yes", "-") if 0xF0000000 - 575 <= value < 0xF0000000 else ("no", "0")
    if opcode == "UMAX":
        return ("yes", "-") if 0x100 < value <= 0x100 + 575 else ("no", "0")
    if opcode in ("AND", "OR"):
        moved = 32 - bin(value).count("1") if opcode == "AND" else bin(value).count("1")
        chance = distinct_at_least(moved) / comb(32, moved)
        return ("rarely", f"{chance:.1e}") if chance > 0 else ("no", "0")
    if opcode == "XOR":
        return ("rarely", "-") if value < (1 << 24) else ("no", "0")
    return ("no", "0")


def main():
    parser = argparse.ArgumentParser(description="initial lane values of the shared run's words")
    parser.parse_args()
    rows = []
    for round_number in range(3):
        for code, opcode in enumerate(OPCODES):
            word = (1 << 24) | (200 + 16 * round_number + code)
            value = initial_word(word)
            for lane in (0, 1):
                lane_value = (value >> (32 * lane)) & 0xFFFFFFFF
                reachable, chance = reach(opcode, lane_value)
                rows.append([str(round_number), opcode, f"{word:07x}", f"{word & 3:02b}", str(lane),
                             f"{lane_value:08x}", str(signed(lane_value)), reachable, chance])
    header = ["round", "opcode", "word", "bits 1:0", "lane", "initial", "signed", "reached", "chance a run"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
