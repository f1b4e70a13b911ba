PIXELS = 64
DEPTH_BITS = 24
DEPTH_MAX = (1 << DEPTH_BITS) - 1
GRADIENT_BITS = 25
SUM_BITS = 30
BEAT_BITS = 384
SECTOR_BITS = 512
SECTOR_BEAT_BITS = 256
TILE_BITS = PIXELS * DEPTH_BITS
ADDRESS_MASK = (1 << 32) - 1

CODE_CLEAR = 0x0
CODE_RAW = 0xF
CODE_PLANES = {1: 0x1, 2: 0x2, 3: 0x3}

CONFIG_SURFACE_BASE = 0
CONFIG_CLEAR_VALUE = 1
CONFIG_ENABLE = 2
CONFIG_NONE = 3


# FIELD HELPERS

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def to_unsigned(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), f"{value} does not fit {width} signed bits"
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# TILE WORD AND BEATS

def tile_word(depths):
    assert len(depths) == PIXELS
    word = 0
    for p, depth in enumerate(depths):
        assert 0 <= depth <= DEPTH_MAX
        word |= depth << (DEPTH_BITS * p)
    return word


def tile_depths(word):
    return [field(word, DEPTH_BITS * p, DEPTH_BITS) for p in range(PIXELS)]


def tile_beats(word):
    return [field(word, BEAT_BITS * b, BEAT_BITS) for b in range(4)]


def beats_tile(beats):
    assert len(beats) == 4
    return sum(beat << (BEAT_BITS * b) for b, beat in enumerate(beats))


def sector_beats(sector):
    return [field(sector, 0, SECTOR_BEAT_BITS), field(sector, SECTOR_BEAT_BITS, SECTOR_BEAT_BITS)]


def raw_sectors(word):
    return [field(word, SECTOR_BITS * s, SECTOR_BITS) for s in range(3)]


# PLANES

def span_pixels(anchor):
    x0 = anchor % 8
    y0 = anchor // 8
    span_x = anchor + 4 if x0 < 4 else anchor - 4
    span_y = anchor + 32 if y0 < 4 else anchor - 32
    return span_x, span_y


def anchor_plane(depths, anchor):
    x0 = anchor % 8
    y0 = anchor // 8
    span_x, span_y = span_pixels(anchor)
    d0 = depths[anchor]
    gx = depths[span_x] - d0 if x0 < 4 else d0 - depths[span_x]
    gy = depths[span_y] - d0 if y0 < 4 else d0 - depths[span_y]
    base0 = 4 * d0 + 2 - x0 * gx - y0 * gy
    to_unsigned(gx, GRADIENT_BITS)
    to_unsigned(gy, GRADIENT_BITS)
    to_unsigned(base0, SUM_BITS)
    return base0, gx, gy


def plane_sum(plane, p):
    base0, gx, gy = plane
    total = base0 + (p % 8) * gx + (p // 8) * gy
    to_unsigned(total, SUM_BITS)
    return total


def plane_prediction(plane, p):
    return plane_sum(plane, p) >> 2


def plane_covers(plane, p, depth):
    return plane_prediction(plane, p) == depth


# PLANE FIT

def fit_planes(depths):
    """Return (planes, selectors) for a tile up to three planes cover, else None."""
    covered = [False] * PIXELS
    selectors = [0] * PIXELS
    planes = []
    for k in range(3):
        anchor = covered.index(False)
        plane = anchor_plane(depths, anchor)
        planes.append(plane)
        for p in range(PIXELS):
            if not covered[p] and plane_covers(plane, p, depths[p]):
                covered[p] = True
                selectors[p] = k
        assert covered[anchor]
        if all(covered):
            return planes, selectors
    return None


def encode_tile(depths, clear_value=0, enable=True):
    """Return (code, sectors) as the eviction path writes them."""
    if not enable:
        return CODE_RAW, raw_sectors(tile_word(depths))
    fit = fit_planes(depths)
    if fit is None:
        return CODE_RAW, raw_sectors(tile_word(depths))
    planes, selectors = fit
    base0, gx, gy = planes[0]
    if len(planes) == 1 and gx == 0 and gy == 0 and depths[0] == clear_value:
        return CODE_CLEAR, []
    return CODE_PLANES[len(planes)], [pack_sector(planes, selectors)]


# COMPRESSED SECTOR

def pack_sector(planes, selectors):
    assert 1 <= len(planes) <= 3
    sector = 0
    for p, selector in enumerate(selectors):
        assert 0 <= selector < len(planes)
        sector |= selector << (2 * p)
    for k, (base0, gx, gy) in enumerate(planes):
        low = 128 + 80 * k
        sector |= to_unsigned(base0, SUM_BITS) << low
        sector |= to_unsigned(gx, GRADIENT_BITS) << (low + 30)
        sector |= to_unsigned(gy, GRADIENT_BITS) << (low + 55)
    return sector


def unpack_sector(sector):
    selectors = [field(sector, 2 * p, 2) for p in range(PIXELS)]
    planes = []
    for k in range(3):
        low = 128 + 80 * k
        base0 = to_signed(field(sector, low, SUM_BITS), SUM_BITS)
        gx = to_signed(field(sector, low + 30, GRADIENT_BITS), GRADIENT_BITS)
        gy = to_signed(field(sector, low + 55, GRADIENT_BITS), GRADIENT_BITS)
        planes.append((base0, gx, gy))
    return planes, selectors


# FILL DECODER

def decode_tile(code, sectors, clear_value=0):
    """Return the 64 depths a fill delivers for a metadata code and the sectors read."""
    if code == CODE_CLEAR:
        return [clear_value] * PIXELS
    if code in CODE_PLANES.values():
        planes, selectors = unpack_sector(sectors[0])
        depths = []
        for p in range(PIXELS):
            if selectors[p] == 3:
                raise ValueError(f"selector 3 at pixel {p}")
            depths.append(field(plane_sum(planes[selectors[p]], p), 2, DEPTH_BITS))
        return depths
    assert len(sectors) == 3
    return tile_depths(sum(sector << (SECTOR_BITS * s) for s, sector in enumerate(sectors)))


def sectors_read(code):
    if code == CODE_CLEAR:
        return 0
    if code in CODE_PLANES.values():
        return 1
    return 3


# ADDRESSES

def sector_address(data_base, tile, sector):
    return (data_base + 192 * tile + 64 * sector) & ADDRESS_MASK


def meta_line_address(meta_base, tile):
    return (meta_base + 8 * (tile >> 4)) & ADDRESS_MASK


def meta_shift(tile):
    return 4 * (tile % 16)


def meta_index(tile):
    return field(tile, 4, 8)


def meta_tag(tile):
    return field(tile, 12, 8)


def meta_code(line, tile):
    return field(line, meta_shift(tile), 4)


def meta_update(line, tile, code):
    shift = meta_shift(tile)
    return (line & ~(0xF << shift) & ((1 << 64) - 1)) | (code << shift)


def write_beats(data_base, tile, sectors):
    """Return the mx_write beats of a tile as (address, last, data)."""
    beats = []
    for s, sector in enumerate(sectors):
        address = sector_address(data_base, tile, s)
        low, high = sector_beats(sector)
        beats.append((address, 0, low))
        beats.append((address, 1, high))
    return beats


# CONFIGURATION PACKETS

def reset_config():
    return {"data_base": 0, "meta_base": 0, "clear_value": 0, "enable": True}


def surface_base_packet(data_base, meta_base):
    return CONFIG_SURFACE_BASE | (data_base & ADDRESS_MASK) << 32 | (meta_base & ADDRESS_MASK) << 64


def clear_value_packet(clear_value):
    assert 0 <= clear_value <= DEPTH_MAX
    return CONFIG_CLEAR_VALUE | clear_value << 32


def enable_packet(enable):
    return CONFIG_ENABLE | int(bool(enable)) << 32


def none_packet():
    return CONFIG_NONE


def apply_packet(config, data):
    """Return (new config, flush) for one configuration packet."""
    config = dict(config)
    kind = field(data, 0, 2)
    if kind == CONFIG_SURFACE_BASE:
        config["data_base"] = field(data, 32, 32) & ~0x3F
        config["meta_base"] = field(data, 64, 32) & ~0x7
        return config, True
    if kind == CONFIG_CLEAR_VALUE:
        config["clear_value"] = field(data, 32, DEPTH_BITS)
        return config, True
    if kind == CONFIG_ENABLE:
        config["enable"] = bool(field(data, 32, 1))
    return config, False
