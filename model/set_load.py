#!/usr/bin/env python3
import argparse
import sys

COLUMNS = 8
ROWS = 8
SETS = COLUMNS * ROWS
FIELD = 8                 # bits per set in a packed count
PERIOD_X = 64             # both mappings repeat every 64 tile columns
PERIOD_Y = 8
BLOCK_STEP = 4            # 32-pixel blocks are 4 tiles apart
OFFSETS = range(-8, 9)    # tile offsets between the two windows
CAMERAS = 4

# Tile columns by x alignment: 16 when the origin sits on a tile edge.
WIDTHS = ((16, 1), (17, 7))
HEIGHTS = ((10, 1), (11, 7))


def chosen(tx, ty, ref):
    column = ((tx & 7) + 2 * (ref & 1)) % 8
    row = ((ty & 7) + 3 * ((tx >> 3) & 7)) % 8
    return column * ROWS + row


def earlier(tx, ty, ref):
    column = ((tx & 7) + 4 * (ref & 1)) % 8
    row = (ty & 7) ^ ((tx >> 3) & 7) ^ (ref & 7)
    return column * ROWS + row


MAPPINGS = (("chosen", chosen), ("earlier", earlier))


def packed_counts(mapping, tx0, ty0, width, height, ref):
    counts = [0] * SETS
    for tx in range(tx0, tx0 + width):
        for ty in range(ty0, ty0 + height):
            counts[mapping(tx % 512, ty % 512, ref)] += 1
    value = 0
    for index, count in enumerate(counts):
        value |= count << (FIELD * index)
    return value, max(counts)


def field_mask(byte):
    return int.from_bytes(bytes([byte]) * SETS, "little")


HIGH = field_mask(0x80)


def largest(value):
    return max(value.to_bytes(SETS, "little"))


class Load:
    def __init__(self, ways):
        self.over_bias = field_mask(0x7F - ways)
        self.most = 0
        self.most_bias = field_mask(0x7F)
        self.weight = 0
        self.over = 0

    def add(self, value, weight):
        self.weight += weight
        if (value + self.over_bias) & HIGH:
            self.over += weight
        if (value + self.most_bias) & HIGH:
            self.most = largest(value)
            self.most_bias = field_mask(0x7F - self.most)


def study(name, mapping, ways):
    table = {}

    def window(tx0, ty0, width, height, ref):
        key = (tx0 % PERIOD_X, ty0 % PERIOD_Y, width, height, ref)
        if key not in table:
            table[key] = packed_counts(mapping, key[0], key[1], width, height, ref)
        return table[key]

    single = 0
    loads = {}
    for kind in ("same block", "next block"):
        for motion in ("equal", "unequal"):
            loads[(kind, motion)] = Load(ways)

    # y offsets only matter modulo 8, so fold them with their counts.
    folded_y = {}
    for dy in OFFSETS:
        folded_y[dy % PERIOD_Y] = folded_y.get(dy % PERIOD_Y, 0) + 1

    for camera in range(CAMERAS):
        ref0 = 2 * camera
        ref1 = ref0 + 1
        for tx0 in range(PERIOD_X):
            for ty0 in range(PERIOD_Y):
                for width, weight_x in WIDTHS:
                    for height, weight_y in HEIGHTS:
                        weight = weight_x * weight_y
                        first0, most0 = window(tx0, ty0, width, height, ref0)
                        first1, most1 = window(tx0, ty0, width, height, ref1)
                        single = max(single, most0, most1)

                        loads[("same block", "equal")].add(first0 + first1, weight)
                        after, _ = window(tx0 + BLOCK_STEP, ty0, width, height, ref0)
                        loads[("next block", "equal")].add(first1 + after, weight)

                        for width2, weight_x2 in WIDTHS:
                            for height2, weight_y2 in HEIGHTS:
                                weight2 = weight * weight_x2 * weight_y2
                                for dx in OFFSETS:
                                    for dy, repeat in folded_y.items():
                                        second, _ = window(tx0 + dx, ty0 + dy, width2, height2, ref1)
                                        loads[("same block", "unequal")].add(first0 + second, weight2 * repeat)
                                        second, _ = window(tx0 + BLOCK_STEP + dx, ty0 + dy, width2, height2, ref0)
                                        loads[("next block", "unequal")].add(first1 + second, weight2 * repeat)
    return single, loads


def main():
    parser = argparse.ArgumentParser(description="Lines per cache set for consecutive search windows.")
    parser.add_argument("--ways", type=int, default=8)
    args = parser.parse_args()

    results = [(name, study(name, mapping, args.ways)) for name, mapping in MAPPINGS]

    print(f"{'mapping':<9} {'one window':>10}  {'pair':<11} {'motion':<8} {'two windows':>11} {'over ' + str(args.ways) + ' ways':>12}")
    for name, (single, loads) in results:
        for (kind, motion), load in loads.items():
            share = 100.0 * load.over / load.weight
            print(f"{name:<9} {single:>10}  {kind:<11} {motion:<8} {load.most:>11} {share:>11.2f}%")

    single = results[0][1][0]
    if single > args.ways:
        print(f"FAIL: the chosen mapping needs {single} lines of one set for one window", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
