#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import bgu_model as model

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
WHITE = (1023, 1023, 1023)


def clamp(value, low=0, high=1023):
    return min(max(value, low), high)


def registers(GX, GY, CW, CH, FW, FH, LAMBDA=4096):
    config = {
        "GX": GX, "GY": GY, "CW": CW, "CH": CH, "FW": FW, "FH": FH,
        "X_RECIP": model.recip_register(FW),
        "Y_RECIP": model.recip_register(FH),
        "LAMBDA": LAMBDA,
    }
    return config, model.register_values(config)


def pair_size(config):
    return config["GX"] * config["CW"], config["GY"] * config["CH"]


def pixel_size(config):
    return config["GX"] * config["FW"], config["GY"] * config["FH"]


def random_rgb(rng):
    return tuple(rng.randrange(1024) for _ in range(3))


def rgb_in_bin(rng, target, spread, bins=model.GUIDE_BINS):
    """Random colour whose guide bin is target, drawn around a gray of that bin."""
    while True:
        gray = ((target * 64 + rng.randrange(64)) * 16 + 8) // (bins - 1)
        rgb = tuple(clamp(gray + rng.randint(-spread, spread)) for _ in range(3))
        if model.guide(model.luma(*rgb), bins)[0] == target:
            return rgb


# SMOOTH IMAGES

def smooth_field(rng, width, height, step, low, high):
    """Random values on a coarse lattice, bilinearly interpolated in integers."""
    columns = width // step + 2
    rows = height // step + 2
    nodes = [[rng.randint(low, high) for _ in range(columns)] for _ in range(rows)]
    area = step * step
    field = []
    for y in range(height):
        node_y, fy = divmod(y, step)
        line = []
        for x in range(width):
            node_x, fx = divmod(x, step)
            value = (nodes[node_y][node_x] * (step - fx) * (step - fy)
                     + nodes[node_y][node_x + 1] * fx * (step - fy)
                     + nodes[node_y + 1][node_x] * (step - fx) * fy
                     + nodes[node_y + 1][node_x + 1] * fx * fy)
            line.append((value + area // 2) // area)
        field.append(line)
    return field


def upsample(image, width, height, scale_x, scale_y):
    """Bilinear upsampling by integer factors, sample centres aligned, edges clamped."""
    source_height = len(image)
    source_width = len(image[0])
    area = 4 * scale_x * scale_y
    result = []
    for y in range(height):
        # Source position (2y + 1 - scale_y) / (2 scale_y) in units of 1 / (2 scale_y).
        position_y = max(2 * y + 1 - scale_y, 0)
        top, fy = divmod(position_y, 2 * scale_y)
        bottom = min(top + 1, source_height - 1)
        line = []
        for x in range(width):
            position_x = max(2 * x + 1 - scale_x, 0)
            left, fx = divmod(position_x, 2 * scale_x)
            right = min(left + 1, source_width - 1)
            channels = []
            for c in range(3):
                value = (image[top][left][c] * (2 * scale_x - fx) * (2 * scale_y - fy)
                         + image[top][right][c] * fx * (2 * scale_y - fy)
                         + image[bottom][left][c] * (2 * scale_x - fx) * fy
                         + image[bottom][right][c] * fx * fy)
                channels.append((value + area // 2) // area)
            line.append(tuple(channels))
        result.append(line)
    return result


# CASES

def gray_on_bin(target):
    """The darkest gray whose guide falls on bin target with weight 0."""
    return next(level for level in range(1024) if model.guide(level) == (target, 0))


FLAT_GRAY = gray_on_bin((model.GUIDE_BINS - 2) // 2)
TOP_GRAY = gray_on_bin(model.GUIDE_BINS - 2)


def flat_case():
    config, words = registers(GX=4, GY=1, CW=60, CH=60, FW=48, FH=16)
    width, height = pair_size(config)
    pairs = [((FLAT_GRAY,) * 3, (500, 480, 520))] * (width * height)

    levels = (FLAT_GRAY, FLAT_GRAY, FLAT_GRAY, 120, 300, 700, 1023)
    width, height = pixel_size(config)
    pixels = []
    for y in range(height):
        for x in range(width):
            gray = levels[(x // 5 + y) % len(levels)]
            pixels.append((gray, gray, gray))
    return words, pairs, pixels


def workload_case():
    rng = random.Random(2001)
    config, words = registers(GX=4, GY=2, CW=16, CH=16, FW=64, FH=32)
    width, height = pair_size(config)

    # low-resolution input
    base = smooth_field(rng, width, height, 8, 30, 990)
    red_shift = smooth_field(rng, width, height, 16, -140, 140)
    blue_shift = smooth_field(rng, width, height, 16, -140, 140)
    image = [[(clamp(base[y][x] + red_shift[y][x]),
               clamp(base[y][x]),
               clamp(base[y][x] + blue_shift[y][x])) for x in range(width)] for y in range(height)]

    # colour transform, gains in 1/256, offsets in codes
    gain_fields = [smooth_field(rng, width, height, 16, 170 if i == c else -50, 330 if i == c else 50)
                   for c in range(3) for i in range(3)]
    offset_fields = [smooth_field(rng, width, height, 16, -60, 60) for _ in range(3)]
    curve = rng.randint(80, 160)

    pairs = []
    for y in range(height):
        for x in range(width):
            rgb = image[y][x]
            y_luma = model.luma(*rgb)
            bend = curve * y_luma * (1023 - y_luma) // (1023 * 256)
            out = []
            for c in range(3):
                mix = sum(gain_fields[3 * c + i][y][x] * rgb[i] for i in range(3))
                value = (mix + 128) // 256 + offset_fields[c][y][x] + bend + rng.randint(-3, 3)
                out.append(clamp(value))
            pairs.append((rgb, tuple(out)))

    # full-resolution input
    full_width, full_height = pixel_size(config)
    full = upsample(image, full_width, full_height, full_width // width, full_height // height)
    pixels = []
    for y in range(full_height):
        for x in range(full_width):
            pixels.append(tuple(clamp(value + rng.randint(-4, 4)) for value in full[y][x]))
    return words, pairs, pixels


def random_a_case():
    rng = random.Random(2002)
    config, words = registers(GX=3, GY=2, CW=8, CH=6, FW=48, FH=12)
    width, height = pair_size(config)
    top_bin = model.GUIDE_BINS - 2

    # Inside each row of a cell the guide walks one bin up or down per pair.
    pairs = []
    for y in range(height):
        for x in range(width):
            if x % config["CW"] == 0:
                walk = rng.randint(0, top_bin)
            elif walk == 0:
                walk = 1
            elif walk == top_bin:
                walk = top_bin - 1
            else:
                walk += rng.choice((-1, 1))
            if walk == top_bin and rng.randrange(2) == 0:
                rgb = WHITE
            else:
                rgb = rgb_in_bin(rng, walk, 40)
            pairs.append((rgb, random_rgb(rng)))

    full_width, full_height = pixel_size(config)
    pixels = []
    for _ in range(full_width * full_height):
        pick = rng.randrange(12)
        if pick == 0:
            pixels.append(WHITE)
        elif pick == 1:
            pixels.append((0, 0, 0))
        else:
            pixels.append(random_rgb(rng))
    return words, pairs, pixels


def random_b_case():
    rng = random.Random(2003)
    config, words = registers(GX=5, GY=3, CW=5, CH=4, FW=50, FH=6, LAMBDA=1)
    width, height = pair_size(config)
    dark_cells = {(0, 0), (0, 3), (1, 1), (2, 4), (2, 0)}

    gains = [[rng.randint(150, 330) if i == c else rng.randint(-60, 60) for i in range(3)] for c in range(3)]
    pairs = []
    for y in range(height):
        for x in range(width):
            if (y // config["CH"], x // config["CW"]) in dark_cells:
                pairs.append(((5, 5, 5), (10, 10, 10)))
                continue
            rgb = random_rgb(rng)
            out = tuple(clamp((sum(gains[c][i] * rgb[i] for i in range(3)) + 128) // 256
                              + rng.randint(-40, 40)) for c in range(3))
            pairs.append((rgb, out))

    full_width, full_height = pixel_size(config)
    pixels = []
    for y in range(full_height):
        for x in range(full_width):
            if (y // config["FH"], x // config["FW"]) in dark_cells and rng.randrange(2) == 0:
                pixels.append((5, 5, 5))
            else:
                pixels.append(random_rgb(rng))
    return words, pairs, pixels


def white_case():
    rng = random.Random(2004)
    config, words = registers(GX=1, GY=1, CW=64, CH=64, FW=48, FH=4)
    width, height = pair_size(config)
    pairs = [((TOP_GRAY,) * 3, WHITE)] * (width * height)

    full_width, full_height = pixel_size(config)
    pixels = []
    for index in range(full_width * full_height):
        pick = index % 4
        if pick == 0:
            pixels.append(WHITE)
        elif pick == 1:
            pixels.append((TOP_GRAY,) * 3)
        else:
            pixels.append(random_rgb(rng))
    return words, pairs, pixels


def shortband_case():
    rng = random.Random(2005)
    config, words = registers(GX=16, GY=3, CW=2, CH=2, FW=48, FH=2)
    width, height = pair_size(config)

    gains = [[rng.randint(180, 300) if i == c else rng.randint(-40, 40) for i in range(3)] for c in range(3)]
    pairs = []
    for _ in range(width * height):
        rgb = rgb_in_bin(rng, rng.randrange(model.GUIDE_BINS - 1), 120)
        out = tuple(clamp((sum(gains[c][i] * rgb[i] for i in range(3)) + 128) // 256
                          + rng.randint(-20, 20)) for c in range(3))
        pairs.append((rgb, out))

    full_width, full_height = pixel_size(config)
    pixels = [random_rgb(rng) for _ in range(full_width * full_height)]
    return words, pairs, pixels


# SOLVER CASES

UNIT = model.rnd(1023 * 1023, 6)  # p(3, 3) of every pair, so M[9] is UNIT times the cell's weight sum


GUIDE_LEVELS = {}
for level in range(1024):
    GUIDE_LEVELS.setdefault(model.guide(level), []).append(level)


def rgb_on_guide(rng, target):
    """Random colour whose guide bin and weight are exactly target."""
    while True:
        level = rng.choice(GUIDE_LEVELS[target])
        low = 256 * level - 128
        high = 256 * level + 127
        red = rng.randint(max(0, -(-(low - 179 * 1023) // 77)), min(1023, high // 77))
        blue = rng.randint(max(0, -(-(low - 77 * red - 150 * 1023) // 29)), min(1023, (high - 77 * red) // 29))
        green = max(0, -(-(low - 77 * red - 29 * blue) // 150))
        if green <= 1023 and model.luma(red, green, blue) == level:
            return red, green, blue


def colour_transform(rng):
    """Per output channel, weights in 1/256 on each input and on its inverse, and an offset.

    The weights sum to at most one, so the outputs stay in range before the noise.
    """
    order = rng.sample(range(3), 3)
    kind = rng.choice(("swap", "invert", "mix"))
    table = []
    for c in range(3):
        direct = [0, 0, 0]
        inverse = [0, 0, 0]
        offset = 0
        if kind == "swap":
            direct[order[c]] = 256
        elif kind == "invert":
            inverse[order[c]] = 256
        else:
            budget = 256
            for i in rng.sample(range(3), 3):
                share = rng.randint(0, budget)
                if rng.randrange(2):
                    direct[i] += share
                else:
                    inverse[i] += share
                budget -= share
            offset = rng.randint(0, budget) * 1023 // 256
        table.append((direct, inverse, offset))
    return table


def apply_transform(rng, table, rgb, noise):
    out = []
    for direct, inverse, offset in table:
        mix = sum(direct[i] * rgb[i] + inverse[i] * (1023 - rgb[i]) for i in range(3))
        out.append(clamp((mix + 128) // 256 + offset + rng.randint(-noise, noise)))
    return tuple(out)


def lambda_crossing(lam, bits):
    """Smallest weight sum whose A[3][3] reaches `bits` bits through LAMBDA."""
    return max(0, -(-((1 << (bits - 1)) - lam) // UNIT))


def weight_groups(bin_index, weight_sum):
    """Guides and pair counts that give bin_index exactly weight_sum.

    Whole pairs sit on the bin with guide weight 0, and the remainder comes from one
    pair on the bin below, whose other share goes to that bin.
    """
    count, remainder = divmod(weight_sum, 64)
    groups = [((bin_index, 0), count)] if count else []
    if remainder:
        groups.append(((bin_index - 1, remainder), 1))
    return groups


def frame_pairs(rng, config, cell_groups, fillers, noise):
    """Pairs of a frame from each cell's guide groups, with the rest of every cell from fillers."""
    width, height = pair_size(config)
    per_cell = config["CW"] * config["CH"]
    pairs = [None] * (width * height)
    for cell, groups in enumerate(cell_groups):
        guides = [guide for guide, count in groups for _ in range(count)]
        if len(guides) > per_cell:
            raise ValueError(f"cell {cell} needs {len(guides)} pairs, it has {per_cell}")
        guides += [rng.choice(fillers) for _ in range(per_cell - len(guides))]
        rng.shuffle(guides)

        # one transform for each guide bin of the cell
        transforms = {}
        row, column = divmod(cell, config["GX"])
        for index, guide in enumerate(guides):
            y = row * config["CH"] + index // config["CW"]
            x = column * config["CW"] + index % config["CW"]
            table = transforms.setdefault(guide[0], colour_transform(rng))
            rgb = rgb_on_guide(rng, guide)
            pairs[y * width + x] = (rgb, apply_transform(rng, table, rgb, noise))
    return pairs


def guide_pixels(rng, config):
    """Pixels that mostly sit exactly on a bin, so that single cells show in the output."""
    width, height = pixel_size(config)
    pixels = []
    top_bin = model.GUIDE_BINS - 2
    for _ in range(width * height):
        pick = rng.randrange(8)
        if pick <= top_bin:
            pixels.append(rgb_on_guide(rng, (pick, 0)))
        elif pick == top_bin + 1:
            pixels.append(rgb_on_guide(rng, (top_bin, 63)))
        elif pick == top_bin + 2:
            pixels.append(rgb_on_guide(rng, (rng.randrange(top_bin + 1), rng.randrange(64))))
        else:
            pixels.append(random_rgb(rng))
    return pixels


def weights_case():
    rng = random.Random(2006)

    # LAMBDA equals the floor of one cell, so neighbouring weight sums fall on either side.
    boundary = 12000
    lam = model.rnd(UNIT * boundary, 12) + 1
    config, words = registers(GX=8, GY=2, CW=16, CH=16, FW=48, FH=8, LAMBDA=lam)

    # Weight sums for bins 1 and 3 of the 16 cells, largest paired with smallest
    crossings = [lambda_crossing(lam, bits) for bits in range(21, 29)]
    edges = [boundary - 1, boundary, boundary + 1, 14000, 16000]
    small = [0, 1, 5, 20, 40, 63]
    spread = [round(2 ** rng.uniform(6, 13.5)) for _ in range(32 - len(crossings) - len(edges) - len(small))]
    sums = sorted(crossings + edges + small + spread)
    cell_groups = []
    for first, second in zip(sums[:16], reversed(sums[16:])):
        if rng.randrange(2):
            first, second = second, first
        cell_groups.append(weight_groups(1, first) + weight_groups(3, second))
    rng.shuffle(cell_groups)

    # fillers add weight to bins 0, 2, 4 and 5 only
    fillers = [(0, 0), (2, 0), (4, 0), (4, 21), (4, 63)]
    pairs = frame_pairs(rng, config, cell_groups, fillers, 6)
    return words, pairs, guide_pixels(rng, config)


def heavy_case():
    rng = random.Random(2007)
    lam = (1 << 24) - 1
    config, words = registers(GX=2, GY=1, CW=64, CH=64, FW=48, FH=32, LAMBDA=lam)

    # Bin 1 of cell 0 takes A[3][3] to 33 bits. Bins 1 to 4 of cell 1 cross 2^31 down to
    # 2^28, and bin 2 of cell 0 is touched with weight 0 only.
    full = -(-lambda_crossing(lam, 33) // 64)
    crossings = ((1, 32), (2, 31), (3, 30), (4, 29))
    cell_groups = [
        [((1, 0), full), ((3, 0), 5), ((4, 63), 1)],
        [((bin_index, 0), -(-lambda_crossing(lam, bits) // 64)) for bin_index, bits in crossings],
    ]
    pairs = frame_pairs(rng, config, cell_groups, [(0, 0), (4, 63)], 6)
    return words, pairs, guide_pixels(rng, config)


def floor_crossings(lam, limit):
    """Weight sums up to limit at which rnd(M[9], 12) + 1 lengthens A[3][3] and LAMBDA does not."""
    sums = []
    for weight_sum in range(1, limit + 1):
        moment = UNIT * weight_sum
        floor = model.rnd(moment, 12) + 1
        if max(lam, floor) == floor and (moment + floor).bit_length() > max(20, (moment + lam).bit_length()):
            sums.append(weight_sum)
    return sums


def oversize_case():
    rng = random.Random(2008)

    # Reciprocals above floor(2^23 / size + 1/2) drive both positions into their clamp at 256
    # and the products into their saturation inside a cell.
    config, words = registers(GX=3, GY=2, CW=8, CH=8, FW=80, FH=4, LAMBDA=1)
    config["X_RECIP"] = (1 << 18) - 1
    config["Y_RECIP"] = 5000000
    words = model.register_values(config)

    # With LAMBDA at 1 the floor alone sets the shift, at the weight sums that cross a power of two.
    crossings = floor_crossings(1, 64 * config["CW"] * config["CH"] // 2)
    sums = crossings + [crossing - 1 for crossing in crossings]
    cell_groups = []
    for cell in range(config["GX"] * config["GY"]):
        first = sums[cell % len(sums)]
        second = sums[(cell + 2) % len(sums)]
        cell_groups.append(weight_groups(1, first) + weight_groups(3, second))

    fillers = [(0, 0), (2, 0), (4, 0), (4, 21), (4, 63)]
    pairs = frame_pairs(rng, config, cell_groups, fillers, 6)
    return words, pairs, guide_pixels(rng, config)


def one_row_case():
    rng = random.Random(2009)

    # One grid row of one pixel row, so the rows start past the last centre.
    config, words = registers(GX=4, GY=1, CW=4, CH=4, FW=48, FH=1)
    fillers = [(bin_index, weight) for bin_index in range(model.GUIDE_BINS - 1) for weight in (0, 32)]
    pairs = frame_pairs(rng, config, [[] for _ in range(config["GX"])], fillers, 6)
    return words, pairs, guide_pixels(rng, config)


CASES = {
    "flat": flat_case,
    "workload": workload_case,
    "random_a": random_a_case,
    "random_b": random_b_case,
    "white": white_case,
    "shortband": shortband_case,
    "weights": weights_case,
    "heavy": heavy_case,
    "oversize": oversize_case,
    "one_row": one_row_case,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="folder that receives one folder per case")
    parser.add_argument("names", nargs="*", help="cases to write, default all")
    arguments = parser.parse_args(argv)

    unknown = sorted(set(arguments.names) - set(CASES))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; known cases are {', '.join(CASES)}")
    for name in arguments.names or CASES:
        words, pairs, pixels = CASES[name]()
        model.write_case(arguments.out / name, words, pairs, pixels)
        print(f"{name}: {len(pairs)} pairs, {len(pixels)} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
