import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dtc_model as model
import make_cases
from dtc_model import DEPTH_MAX, PIXELS


def round_trip(depths, clear_value=0, enable=True):
    code, sectors = model.encode_tile(depths, clear_value, enable)
    assert len(sectors) == model.sectors_read(code)
    decoded = model.decode_tile(code, sectors, clear_value)
    assert decoded == depths, f"code {code:x} decodes to a different tile"
    return code, sectors


def row_tile(row):
    return list(row) * 8


# HAND EXAMPLES

def test_constant_tile():
    code, sectors = round_trip([1234] * PIXELS)
    assert code == 0x1
    assert sectors == [(4 * 1234 + 2) << 128]


def test_ramp_of_quarter_slope():
    depths = [1000 + (p % 8 + 2) // 4 for p in range(PIXELS)]
    assert depths[:8] == [1000, 1000, 1001, 1001, 1001, 1001, 1002, 1002]
    code, sectors = round_trip(depths)
    assert code == 0x1
    assert sectors == [4002 << 128 | 1 << 158]


def test_lone_corner_needs_second_plane():
    depths = [100] * (PIXELS - 1) + [7]
    planes, selectors = model.fit_planes(depths)
    assert planes == [(402, 0, 0), (1332, -93, -93)]
    assert selectors == [0] * (PIXELS - 1) + [1]
    code, sectors = round_trip(depths)
    assert code == 0x2
    expected = 1 << 126 | 402 << 128 | 1332 << 208 | ((1 << 25) - 93) << 238 | ((1 << 25) - 93) << 263
    assert sectors == [expected]


def test_step_is_raw():
    depths = row_tile([100] * 4 + [200] * 4)
    assert model.fit_planes(depths) is None
    code, sectors = round_trip(depths)
    assert code == 0xF
    assert sectors == model.raw_sectors(model.tile_word(depths))


def test_rounding_half_up():
    plane = (4 * 3 + 2, -3, 0)
    sums = [model.plane_sum(plane, x) for x in range(8)]
    assert sums == [14, 11, 8, 5, 2, -1, -4, -7]
    assert [model.plane_prediction(plane, x) for x in range(8)] == [3, 2, 2, 1, 0, -1, -1, -2]
    assert not model.plane_covers(plane, 5, 0)


def test_overflow_never_matches():
    depths = row_tile([DEPTH_MAX - 1] * 2 + [DEPTH_MAX] * 4 + [0, 0])
    plane = model.anchor_plane(depths, 0)
    assert plane == (4 * (DEPTH_MAX - 1) + 2, 1, 0)
    assert model.plane_prediction(plane, 6) == DEPTH_MAX + 1
    assert not model.plane_covers(plane, 6, 0)
    code, sectors = round_trip(depths)
    assert code == 0x3
    assert model.fit_planes(depths)[1][:8] == [0, 0, 0, 0, 0, 0, 1, 2]


def test_clear_detection():
    value = 0x123456
    assert model.encode_tile([value] * PIXELS, value) == (0x0, [])
    assert model.decode_tile(0x0, [], value) == [value] * PIXELS
    assert model.encode_tile([value] * PIXELS, value + 1)[0] == 0x1
    assert round_trip([value] * PIXELS, value, enable=False)[0] == 0xF
    assert round_trip([value] * (PIXELS - 1) + [0], value)[0] == 0x2


def test_field_widths():
    model.to_unsigned(DEPTH_MAX, 25)
    model.to_unsigned(-DEPTH_MAX, 25)
    try:
        model.to_unsigned(1 << 24, 25)
    except AssertionError:
        pass
    else:
        raise AssertionError("2^24 accepted as a 25-bit field")
    steep = row_tile([0, 0, 0, 0, DEPTH_MAX, 0, 0, 0])
    assert model.anchor_plane(steep, 0) == (2, DEPTH_MAX, 0)


# BEATS AND SECTORS

def test_beat_layout():
    depths = list(range(1, PIXELS + 1))
    word = model.tile_word(depths)
    beats = model.tile_beats(word)
    assert model.field(beats[2], 24 * 5, 24) == depths[37]
    assert model.beats_tile(beats) == word
    assert model.tile_depths(word) == depths
    sectors = model.raw_sectors(word)
    assert sum(sector << (512 * s) for s, sector in enumerate(sectors)) == word
    low, high = model.sector_beats(sectors[1])
    assert low == model.field(word, 512, 256)
    assert high == model.field(word, 768, 256)


def test_write_beats():
    beats = model.write_beats(0x1000, 3, [1, 2 << 256, 3])
    addresses = [address for address, last, data in beats]
    assert addresses == [0x1240, 0x1240, 0x1280, 0x1280, 0x12C0, 0x12C0]
    assert [last for address, last, data in beats] == [0, 1, 0, 1, 0, 1]
    assert [data for address, last, data in beats] == [1, 0, 0, 2, 3, 0]


# ADDRESSES AND PACKETS

def test_addresses():
    assert model.sector_address(0xFFFFFFC0, 1, 2) == 0x100
    assert model.meta_line_address(0x8000, 0x12345) == 0x8000 + 8 * 0x1234
    assert model.meta_shift(0x12345) == 20
    assert model.meta_index(0x12345) == 0x34
    assert model.meta_tag(0x12345) == 0x12
    line = model.meta_update(0xFFFFFFFFFFFFFFFF, 0x12345, 0x2)
    assert line == 0xFFFFFFFFFF2FFFFF
    assert model.meta_code(line, 0x12345) == 0x2


def test_config_packets():
    config = model.reset_config()
    config, flush = model.apply_packet(config, model.surface_base_packet(0x1000007F, 0x20000007))
    assert flush
    assert (config["data_base"], config["meta_base"]) == (0x10000040, 0x20000000)
    config, flush = model.apply_packet(config, model.clear_value_packet(DEPTH_MAX))
    assert flush and config["clear_value"] == DEPTH_MAX
    config, flush = model.apply_packet(config, model.enable_packet(False))
    assert not flush and not config["enable"]
    assert model.apply_packet(config, model.none_packet()) == (config, False)


# ROUND TRIPS

def test_random_round_trip():
    rng = random.Random(7)
    for _ in range(300):
        if rng.random() < 0.2:
            depths = make_cases.noise_tile(rng, rng.choice((3, 1 << 10, DEPTH_MAX)))
        else:
            depths = make_cases.smooth_tile(rng, rng.randint(1, 3))
        round_trip(depths, rng.choice((0, depths[0])), rng.random() < 0.9)


def test_case_files():
    tiles_path = make_cases.CASE_DIRECTORY / "tiles.memh"
    codes_path = make_cases.CASE_DIRECTORY / "codes.memh"
    tiles = tiles_path.read_text().splitlines()
    codes = codes_path.read_text().splitlines()
    assert (tiles, codes) == make_cases.case_lines(make_cases.generate_cases()), "case files are stale"
    assert len(tiles) == len(codes)

    for line, (tile_line, code_line) in enumerate(zip(tiles[1:], codes[1:]), start=2):
        word = int(tile_line, 16)
        flags = int(code_line, 16)
        depths = model.tile_depths(model.field(word, 0, model.TILE_BITS))
        sector = word >> model.TILE_BITS
        code = model.field(flags, 0, 4)
        clear_value = model.field(flags, 4, 24)
        enable = bool(model.field(flags, 28, 1))
        assert flags >> 29 == 0

        expected, sectors = round_trip(depths, clear_value, enable)
        assert code == expected, f"line {line}: code {code:x}, model {expected:x}"
        assert sector == (sectors[0] if len(sectors) == 1 else 0), f"line {line}: sector differs"
        stored = [sector] if len(sectors) == 1 else model.raw_sectors(model.tile_word(depths))
        if code != 0x0:
            assert model.decode_tile(code, stored, clear_value) == depths, f"line {line}: decode differs"


def main():
    failures = 0
    passes = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passes += 1
                print(f"pass {name}")
            except Exception:
                failures += 1
                print(f"FAIL {name}")
                traceback.print_exc()
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
