#!/usr/bin/env python3
# Writes the bench vectors in tests/cases/ from a fixed seed. The files are
# committed together with this script, so rerun it after any change here or
# in dtc_model.py and commit both.
#
# tiles.memh holds one 2048-bit word per line as 512 hex digits. Bits 1535:0
# are the tile word (pixel p in bits 24p+23:24p, so beat b is bits
# 384b+383:384b). Bits 2047:1536 are the expected compressed sector, which is
# zero for raw and clear tiles.
#
# codes.memh holds one 32-bit word per line for the tile on the same line.
# Bits 3:0 are the expected metadata code, bits 27:4 the clear value and bit 28
# the compression enable that the case assumes. Bits 31:29 are zero.
#
# Both files begin with one // comment line. The clear value and enable change
# only between groups of cases, and the bench sends a configuration packet when
# they change.

import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dtc_model as model
from dtc_model import DEPTH_MAX, PIXELS

SEED = 0x6D42
CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
HEADER = "// Written by model/make_cases.py (seed 0x6D42) and committed with it. Regenerate, do not edit."
GRADIENT_LIMITS = [3, 64, 1024, 1 << 14, 1 << 18, 1 << 21]


# PLANS

def normalized(plan):
    plan = list(plan)
    k = 0
    while True:
        rest = [p for p in range(PIXELS) if plan[p] >= k]
        if not rest:
            return plan
        anchor = rest[0]
        plan[anchor] = k
        for span in model.span_pixels(anchor):
            if plan[span] > k:
                plan[span] = k
        k += 1


def region_plan(rng, count):
    plan = [count - 1] * PIXELS
    free = list(range(PIXELS))
    for k in range(count - 1):
        a, b = 0, 0
        while a == 0 and b == 0:
            a = rng.randint(-4, 4)
            b = rng.randint(-4, 4)
        ordered = sorted(free, key=lambda p: a * (p % 8) + b * (p // 8))
        cut = rng.randint(max(1, len(free) // 5), max(1, 4 * len(free) // 5))
        for p in ordered[:cut]:
            plan[p] = k
        free = ordered[cut:]
        if not free:
            break
    return normalized(plan)


def scatter_plan(rng, count):
    return normalized([rng.randrange(count) for _ in range(PIXELS)])


# TILE FROM PLANES

def offset(gx, gy, anchor, p):
    return ((p % 8 - anchor % 8) * gx + (p // 8 - anchor // 8) * gy + 2) >> 2


def planned_tile(rng, plan, limit, fixed=None):
    """Fill each plan region from its own plane, or return None."""
    fixed = fixed or {}
    depths = [None] * PIXELS
    for k in range(max(plan) + 1):
        anchor = depths.index(None)
        if plan[anchor] != k:
            return None
        region = [p for p in range(PIXELS) if plan[p] == k]
        want = fixed.get(k, {})
        x0 = anchor % 8
        y0 = anchor // 8
        span_x, span_y = model.span_pixels(anchor)
        known = [depths[s] for s in (span_x, span_y) if depths[s] is not None]

        for attempt in range(200):
            if "d0" in want or known:
                if "d0" in want:
                    d0 = want["d0"]
                else:
                    d0 = min(DEPTH_MAX, max(0, rng.choice(known) + rng.randint(-limit, limit)))
                if depths[span_x] is not None:
                    gx = depths[span_x] - d0 if x0 < 4 else d0 - depths[span_x]
                else:
                    gx = want.get("gx", rng.randint(-limit, limit))
                if depths[span_y] is not None:
                    gy = depths[span_y] - d0 if y0 < 4 else d0 - depths[span_y]
                else:
                    gy = want.get("gy", rng.randint(-limit, limit))
            else:
                gx = want.get("gx", rng.randint(-limit, limit))
                gy = want.get("gy", rng.randint(-limit, limit))
                offsets = [offset(gx, gy, anchor, p) for p in region]
                low = -min(offsets)
                high = DEPTH_MAX - max(offsets)
                if low > high:
                    continue
                d0 = rng.randint(low, high)

            predictions = [d0 + offset(gx, gy, anchor, p) for p in region]
            if all(0 <= depth <= DEPTH_MAX for depth in predictions):
                for p, depth in zip(region, predictions):
                    depths[p] = depth
                break
        else:
            return None
    return depths


def plane_count(depths):
    fit = model.fit_planes(depths)
    return 0 if fit is None else len(fit[0])


def anchors(depths):
    fit = model.fit_planes(depths)
    if fit is None:
        return None
    selectors = fit[1]
    return [selectors.index(k) for k in range(len(fit[0]))]


def smooth_tile(rng, count):
    while True:
        plan = region_plan(rng, count) if rng.random() < 0.7 else scatter_plan(rng, count)
        depths = planned_tile(rng, plan, rng.choice(GRADIENT_LIMITS))
        if depths is not None and plane_count(depths) == count:
            return depths


# SPECIAL TILES

def second_anchor_tile(rng, anchor):
    while True:
        plan = [0] * anchor + [1] + [rng.randrange(2) for _ in range(anchor + 1, PIXELS)]
        depths = planned_tile(rng, normalized(plan), rng.choice(GRADIENT_LIMITS))
        if depths is not None and anchors(depths) == [0, anchor]:
            return depths


def third_anchor_tile(rng, anchor, exact):
    candidates = [a for a in range(1, anchor) if a not in (4, 32)]
    if exact:
        candidates = [a for a in candidates if max(model.span_pixels(a)) < anchor] or candidates
    while True:
        second = rng.choice(candidates)
        plan = [0] * second + [1] + [rng.randrange(2) for _ in range(second + 1, anchor)]
        if exact:
            plan += [2] * (PIXELS - anchor)
        else:
            plan += [2] + [rng.choice((0, 1, 2, 2)) for _ in range(anchor + 1, PIXELS)]
        depths = planned_tile(rng, normalized(plan), rng.choice(GRADIENT_LIMITS))
        if depths is not None and anchors(depths) == [0, second, anchor]:
            return depths


def third_plane_last_pixels(depths, anchor):
    selectors = model.fit_planes(depths)[1]
    return all((selectors[p] == 2) == (p >= anchor) for p in range(PIXELS))


def almost_fit_tile(rng):
    while True:
        depths = smooth_tile(rng, rng.randint(1, 3))
        for attempt in range(20):
            bent = list(depths)
            p = rng.randrange(1, PIXELS)
            bent[p] = min(DEPTH_MAX, max(0, bent[p] + rng.choice((-1, 1))))
            if plane_count(bent) == 0:
                return bent


def four_plane_tile(rng):
    while True:
        depths = planned_tile(rng, region_plan(rng, 4), rng.choice(GRADIENT_LIMITS[:4]))
        if depths is not None and plane_count(depths) == 0:
            return depths


def noise_tile(rng, spread):
    centre = rng.randint(0, DEPTH_MAX)
    return [min(DEPTH_MAX, max(0, centre + rng.randint(-spread, spread))) for _ in range(PIXELS)]


def steep_tile(rng, fixed, plan_of):
    """Build a tile around a plane with a forced d0 or gradient, keeping any code."""
    best = None
    for attempt in range(50):
        depths = planned_tile(rng, normalized(plan_of(rng)), rng.choice(GRADIENT_LIMITS[:3]), fixed)
        if depths is None:
            continue
        best = depths
        if plane_count(depths):
            return depths
    assert best is not None
    return best


def wrapped_tile(plane_parameters, modulus):
    """Plane 0 where it is in range, and the wrapped prediction where it is not."""
    d0, gx, gy = plane_parameters
    plane = (4 * d0 + 2, gx, gy)
    depths = []
    for p in range(PIXELS):
        prediction = model.plane_prediction(plane, p)
        if 0 <= prediction <= DEPTH_MAX:
            depths.append(prediction)
        elif prediction % modulus <= DEPTH_MAX:
            depths.append(prediction % modulus)
        else:
            depths.append(prediction % (1 << 24))
    assert all(0 <= depth <= DEPTH_MAX for depth in depths)
    assert model.anchor_plane(depths, 0) == plane
    return depths


def overflow_tiles(rng):
    tiles = []

    # just above the range at the far corner
    for limit in (64, 4096, 1 << 18, 1 << 22):
        gx = rng.randint(0, limit)
        gy = rng.randint(1, limit)
        corner = (7 * gx + 7 * gy + 2) >> 2
        d0 = DEPTH_MAX - corner + rng.randint(1, max(1, min(gy // 2, 8)))
        tiles.append(("overflow high", wrapped_tile((d0, gx, gy), 1 << 24)))

    # just below zero at the far corner
    for limit in (64, 4096, 1 << 18, 1 << 22):
        gx = -rng.randint(0, limit)
        gy = -rng.randint(1, limit)
        corner = (7 * gx + 7 * gy + 2) >> 2
        d0 = max(-gx, -gy, -corner - rng.randint(1, max(1, min(-gy // 2, 8))))
        tiles.append(("overflow low", wrapped_tile((d0, gx, gy), 1 << 24)))

    # far out of range, wrapping by 2^24 and by 2^25
    tiles.append(("overflow high", wrapped_tile((0, DEPTH_MAX, DEPTH_MAX), 1 << 24)))
    tiles.append(("overflow high", wrapped_tile((0, DEPTH_MAX, DEPTH_MAX), 1 << 25)))
    tiles.append(("overflow low", wrapped_tile((DEPTH_MAX, -DEPTH_MAX, -DEPTH_MAX), 1 << 24)))
    tiles.append(("overflow high", wrapped_tile((0, DEPTH_MAX, 0), 1 << 24)))
    return tiles


def rounding_tiles(rng):
    tiles = []

    # quarter-unit slopes, so S takes every low-bit pattern
    for gx, gy in ((1, 0), (0, 1), (1, 2), (3, 1), (2, 3), (-1, 0), (-3, -2), (5, -7)):
        tiles.append(("rounding", planned_tile(rng, [0] * PIXELS, 0, {0: {"gx": gx, "gy": gy}})))

    # S of -1 to -3 against depth 0, which truncation toward zero would match
    for d0 in (1, 2, 3, 4, 5):
        plane = (4 * d0 + 2, -d0, 0)
        row = [max(0, model.plane_prediction(plane, x)) for x in range(8)]
        tiles.append(("negative sum", row * 8))
    for d0 in (1, 3, 5):
        plane = (4 * d0 + 2, 0, -d0)
        tiles.append(("negative sum", [max(0, model.plane_prediction(plane, 8 * (p // 8))) for p in range(PIXELS)]))
    return tiles


def steep_plans():
    def columns_then_rest(rng):
        return [0 if p % 8 <= 4 else 1 + rng.randrange(2) for p in range(PIXELS)]

    def rows_then_rest(rng):
        return [0 if p // 8 <= 4 else 1 + rng.randrange(2) for p in range(PIXELS)]

    def near_corner(rng):
        return [0 if p % 8 + p // 8 <= 4 else 1 + rng.randrange(2) for p in range(PIXELS)]

    def left_block(rng):
        return [0 if p % 8 <= 4 else 1 if p % 8 == 5 else 2 for p in range(PIXELS)]

    return [
        ({0: {"d0": 0, "gx": DEPTH_MAX, "gy": 0}}, columns_then_rest),
        ({0: {"d0": DEPTH_MAX, "gx": -DEPTH_MAX, "gy": 0}}, columns_then_rest),
        ({0: {"d0": 0, "gx": 0, "gy": DEPTH_MAX}}, rows_then_rest),
        ({0: {"d0": DEPTH_MAX, "gx": 0, "gy": -DEPTH_MAX}}, rows_then_rest),
        ({0: {"d0": 0, "gx": DEPTH_MAX, "gy": DEPTH_MAX}}, near_corner),
        ({0: {"d0": DEPTH_MAX, "gx": -DEPTH_MAX, "gy": -DEPTH_MAX}}, near_corner),
        ({0: {"d0": 0, "gx": 0, "gy": 0}, 1: {"d0": DEPTH_MAX, "gy": 0}}, left_block),
        ({0: {"d0": DEPTH_MAX, "gx": 0, "gy": 0}, 1: {"d0": 0, "gy": 0}}, left_block),
    ]


# CASE LIST

def generate_cases():
    rng = random.Random(SEED)
    cases = []

    def add(kind, depths, clear_value, enable=True):
        assert len(depths) == PIXELS
        cases.append({"kind": kind, "depths": depths, "clear_value": clear_value, "enable": enable})

    def constant(value):
        return [value] * PIXELS

    def lone_corner(value, corner):
        return [value] * (PIXELS - 1) + [corner]

    # RESET CONFIGURATION
    for count in (1, 2, 3):
        for _ in range(45):
            add(f"smooth {count}", smooth_tile(rng, count), 0)

    for anchor in range(1, PIXELS):
        if anchor not in (4, 32):
            add("second anchor", second_anchor_tile(rng, anchor), 0)
    for anchor in range(2, PIXELS):
        if anchor not in (4, 32):
            depths = third_anchor_tile(rng, anchor, exact=anchor % 2 == 1)
            add("third last pixels" if third_plane_last_pixels(depths, anchor) else "third anchor", depths, 0)

    for _ in range(10):
        add("noise", noise_tile(rng, DEPTH_MAX), 0)
    for spread in (1, 2, 4, 16, 256, 4096, 1 << 16, 1 << 20):
        add("noise", noise_tile(rng, spread), 0)
    for _ in range(16):
        add("almost fit", almost_fit_tile(rng), 0)
    for _ in range(6):
        add("four planes", four_plane_tile(rng), 0)

    add("clear", constant(0), 0)
    add("clear", constant(0), 0)
    add("constant", constant(DEPTH_MAX), 0)
    add("constant", constant(1), 0)
    add("constant", constant(rng.randint(2, DEPTH_MAX - 1)), 0)
    add("clear first plane", lone_corner(0, 1), 0)
    add("clear first plane", lone_corner(0, DEPTH_MAX), 0)

    for fixed, plan_of in steep_plans():
        add("steepest", steep_tile(rng, fixed, plan_of), 0)
    for kind, depths in overflow_tiles(rng):
        add(kind, depths, 0)
    for kind, depths in rounding_tiles(rng):
        add(kind, depths, 0)

    # CLEAR VALUE AT THE TOP
    top = DEPTH_MAX
    add("clear", constant(top), top)
    add("clear", constant(top), top)
    add("constant", constant(0), top)
    add("constant", constant(top - 1), top)
    add("clear first plane", lone_corner(top, top - 1), top)
    for count in (1, 2, 3, 1):
        add(f"smooth {count}", smooth_tile(rng, count), top)

    # RANDOM CLEAR VALUE
    middle = rng.randint(1, DEPTH_MAX - 1)
    for _ in range(3):
        add("clear", constant(middle), middle)
    add("constant", constant(middle + 1), middle)
    add("constant", constant(middle - 1), middle)
    add("constant", constant(0), middle)
    add("clear first plane", lone_corner(middle, 0), middle)
    add("clear first plane", lone_corner(middle, middle + 7), middle)
    for count in (1, 2, 3, 1, 2, 3):
        add(f"smooth {count}", smooth_tile(rng, count), middle)

    # COMPRESSION DISABLED
    add("disabled", constant(middle), middle, False)
    add("disabled", constant(middle), middle, False)
    add("disabled", constant(0), middle, False)
    for count in (1, 1, 2, 3, 3):
        add("disabled", smooth_tile(rng, count), middle, False)
    add("disabled", noise_tile(rng, DEPTH_MAX), middle, False)
    add("disabled", lone_corner(middle, 0), middle, False)

    # ENABLED AGAIN
    add("clear", constant(middle), middle)
    for count in (1, 2, 3, 1, 2, 3):
        add(f"smooth {count}", smooth_tile(rng, count), middle)
    add("noise", noise_tile(rng, DEPTH_MAX), middle)
    return cases


# OUTPUT

def case_lines(cases):
    tiles = [HEADER]
    codes = [HEADER]
    for case in cases:
        code, sectors = model.encode_tile(case["depths"], case["clear_value"], case["enable"])
        sector = sectors[0] if len(sectors) == 1 else 0
        word = sector << model.TILE_BITS | model.tile_word(case["depths"])
        tiles.append(f"{word:0512x}")
        codes.append(f"{case['enable'] << 28 | case['clear_value'] << 4 | code:08x}")
    return tiles, codes


def main():
    cases = generate_cases()
    tiles, codes = case_lines(cases)
    CASE_DIRECTORY.mkdir(parents=True, exist_ok=True)
    (CASE_DIRECTORY / "tiles.memh").write_text("\n".join(tiles) + "\n")
    (CASE_DIRECTORY / "codes.memh").write_text("\n".join(codes) + "\n")

    kinds = Counter(case["kind"] for case in cases)
    outcomes = Counter(model.encode_tile(c["depths"], c["clear_value"], c["enable"])[0] for c in cases)
    for kind, number in kinds.items():
        print(f"{kind:20s} {number}")
    print("codes", " ".join(f"{code:x}:{number}" for code, number in sorted(outcomes.items())))
    print("total", len(cases))


if __name__ == "__main__":
    main()
