# ============================================================================
# gpm_model.py : bit-exact reference model of the prediction blender
# ============================================================================

from dataclasses import dataclass, field, replace

SAMPLE_MAX = 1023
LUMA_WINDOW = 96
CHROMA_WINDOW = 48
LUMA_ORIGIN = 12
CHROMA_ORIGIN = 6
WINDOW_BEATS = 1152
INTER_OFFSET = 8192


# ============================================================================
# Standard tables
# ============================================================================

# luma filter, ITU-T H.266 Versatile Video Coding, Table 27
_LUMA_PHASES = [
    [0, 0, 0, 64, 0, 0, 0, 0],
    [0, 1, -3, 63, 4, -2, 1, 0],
    [-1, 2, -5, 62, 8, -3, 1, 0],
    [-1, 3, -8, 60, 13, -4, 1, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 52, 26, -8, 3, -1],
    [-1, 3, -9, 47, 31, -10, 4, -1],
    [-1, 4, -11, 45, 34, -10, 4, -1],
    [-1, 4, -11, 40, 40, -11, 4, -1],
]
LUMA_FILTER = _LUMA_PHASES + [row[::-1] for row in _LUMA_PHASES[7:0:-1]]

# chroma filter, Table 33, also the intra filter fC of section 8.4.5.2.13
_CHROMA_PHASES = [
    [0, 64, 0, 0],
    [-1, 63, 2, 0],
    [-2, 62, 4, 0],
    [-2, 60, 7, -1],
    [-2, 58, 10, -2],
    [-3, 57, 12, -2],
    [-4, 56, 14, -2],
    [-4, 55, 15, -2],
    [-4, 54, 16, -2],
    [-5, 53, 18, -2],
    [-6, 52, 20, -2],
    [-6, 49, 24, -3],
    [-6, 46, 28, -4],
    [-5, 44, 29, -4],
    [-4, 42, 30, -4],
    [-4, 39, 33, -4],
    [-4, 36, 36, -4],
]
CHROMA_FILTER = _CHROMA_PHASES + [row[::-1] for row in _CHROMA_PHASES[15:0:-1]]
INTRA_FILTER = CHROMA_FILTER

# intra angles, Table 24, modes -14 to 80
_ANGLES = (
    [512, 341, 256, 171, 128, 102, 86, 73, 64, 57, 51, 45, 39, 35]
    + [0, 0]
    + [32, 29, 26, 23, 20, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0]
    + [-1, -2, -3, -4, -6, -8, -10, -12, -14, -16, -18, -20, -23, -26, -29, -32]
    + [-29, -26, -23, -20, -18, -16, -14, -12, -10, -8, -6, -4, -3, -2, -1, 0]
    + [1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32]
    + [35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512]
)
INTRA_ANGLE = {mode: _ANGLES[mode + 14] for mode in range(-14, 81) if mode not in (0, 1)}

# inverse angles, round(16384 / |angle|)
INVERSE_ANGLE = {
    1: 16384, 2: 8192, 3: 5461, 4: 4096, 6: 2731, 8: 2048, 10: 1638, 12: 1365,
    14: 1170, 16: 1024, 18: 910, 20: 819, 23: 712, 26: 630, 29: 565, 32: 512,
}

# partition table, Table 36
PARTITION_ANGLE = [
    0, 0, 2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5,
    5, 5, 8, 8, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13,
    14, 14, 14, 14, 16, 16, 18, 18, 18, 19, 19, 19, 20, 20, 20, 21,
    21, 21, 24, 24, 27, 27, 27, 28, 28, 28, 29, 29, 29, 30, 30, 30,
]
PARTITION_DISTANCE = [
    1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1,
    2, 3, 1, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3,
    0, 1, 2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1,
    2, 3, 1, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3,
]

# displacement table disLut, section 8.5.7.2
DIS_LUT = [
    8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8,
    -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8,
]


def clip3(low, high, value):
    if value < low:
        return low
    if value > high:
        return high
    return value


def log2(value):
    return value.bit_length() - 1


# ============================================================================
# Descriptor port
# ============================================================================

PACKET_UNIT = 0
PACKET_CONFIG = 1

# name, low bit, width
_UNIT_FIELDS = [
    ("width_code", 2, 2),
    ("height_code", 4, 2),
    ("partition", 6, 6),
    ("blend_code", 12, 3),
    ("intra_part", 15, 1),
    ("intra_mode", 16, 7),
    ("frac_x", 23, 4),
    ("frac_y", 27, 4),
    ("parity_x", 31, 1),
    ("parity_y", 32, 1),
    ("window", 33, 1),
    ("above_avail", 34, 1),
    ("left_avail", 35, 1),
    ("above_right", 36, 5),
    ("below_left", 41, 5),
]
_UNIT_RESERVED_LOW = 46
_CONFIG_RESERVED_LOW = 7


@dataclass(frozen=True)
class Descriptor:
    width: int = 8
    height: int = 8
    partition: int = 0
    blend_code: int = 3
    intra_part: int = 0
    intra_mode: int = 0
    frac_x: int = 0
    frac_y: int = 0
    parity_x: int = 0
    parity_y: int = 0
    window: int = 0
    above_avail: int = 1
    left_avail: int = 1
    above_right: int = 0
    below_left: int = 0
    reserved: int = 0

    def effective(self):
        above_right = min(self.above_right, self.width // 4) if self.above_avail else 0
        below_left = min(self.below_left, self.height // 4) if self.left_avail else 0
        return replace(
            self,
            blend_code=3 if self.blend_code > 4 else self.blend_code,
            intra_mode=0 if self.intra_mode > 66 else self.intra_mode,
            above_right=above_right,
            below_left=below_left,
            reserved=0,
        )


def encode_descriptor(desc):
    values = {
        "width_code": log2(desc.width) - 3,
        "height_code": log2(desc.height) - 3,
    }
    word = PACKET_UNIT
    for name, low, width in _UNIT_FIELDS:
        value = values.get(name, getattr(desc, name, None))
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    assert 0 <= desc.reserved < (1 << (64 - _UNIT_RESERVED_LOW))
    return word | (desc.reserved << _UNIT_RESERVED_LOW)


def decode_descriptor(word):
    values = {}
    for name, low, width in _UNIT_FIELDS:
        values[name] = (word >> low) & ((1 << width) - 1)
    width = 8 << values.pop("width_code")
    height = 8 << values.pop("height_code")
    return Descriptor(width=width, height=height, reserved=word >> _UNIT_RESERVED_LOW, **values)


@dataclass(frozen=True)
class Config:
    search_range: int = 8
    search_enable: int = 1
    reserved: int = 0

    def effective(self):
        return Config(min(self.search_range, 8), self.search_enable, 0)


def encode_config(config):
    assert 0 <= config.search_range < 16
    word = PACKET_CONFIG | (config.search_range << 2) | (config.search_enable << 6)
    return word | (config.reserved << _CONFIG_RESERVED_LOW)


def decode_config(word):
    return Config((word >> 2) & 15, (word >> 6) & 1, word >> _CONFIG_RESERVED_LOW)


def encode_ignored(packet_type, payload):
    assert packet_type in (2, 3)
    return packet_type | (payload << 2)


def decode_packet(word):
    kind = word & 3
    if kind == PACKET_UNIT:
        return "unit", decode_descriptor(word)
    if kind == PACKET_CONFIG:
        return "config", decode_config(word)
    return "ignored", None


# ============================================================================
# Beat packing
# ============================================================================

def pack(samples, bits=10):
    word = 0
    for k, value in enumerate(samples):
        assert 0 <= value < (1 << bits), value
        word |= value << (bits * k)
    return word


def unpack(word, count, bits=10):
    mask = (1 << bits) - 1
    return [(word >> (bits * k)) & mask for k in range(count)]


# ============================================================================
# Reference window port
# ============================================================================

@dataclass
class Window:
    luma: list
    cb: list
    cr: list


def window_beats(index, window):
    beats = []
    rows = [(window.luma, LUMA_WINDOW)] + [(plane, CHROMA_WINDOW) for plane in (window.cb, window.cr)]
    for plane, size in rows:
        assert len(plane) == size
        for row in plane:
            assert len(row) == size
            for c in range(0, size, 12):
                beats.append(pack(row[c:c + 12]) | (index << 120))
    beats[0] |= 1 << 121
    assert len(beats) == WINDOW_BEATS
    return beats


def _window_from_beats(beats):
    samples = []
    for beat in beats:
        samples.extend(unpack(beat, 12))
    luma_size = LUMA_WINDOW * LUMA_WINDOW
    chroma_size = CHROMA_WINDOW * CHROMA_WINDOW
    luma = samples[:luma_size]
    cb = samples[luma_size:luma_size + chroma_size]
    cr = samples[luma_size + chroma_size:]
    return Window(
        [luma[r * LUMA_WINDOW:(r + 1) * LUMA_WINDOW] for r in range(LUMA_WINDOW)],
        [cb[r * CHROMA_WINDOW:(r + 1) * CHROMA_WINDOW] for r in range(CHROMA_WINDOW)],
        [cr[r * CHROMA_WINDOW:(r + 1) * CHROMA_WINDOW] for r in range(CHROMA_WINDOW)],
    )


def parse_window_stream(beats):
    # complete writes in the order they finish, as (window index, Window)
    complete = []
    current = None
    index = 0
    for beat in beats:
        if (beat >> 121) & 1:
            current = [beat]
            index = (beat >> 120) & 1
        elif current is not None:
            current.append(beat)
        if current is not None and len(current) == WINDOW_BEATS:
            complete.append((index, _window_from_beats(current)))
            current = None
    return complete


# ============================================================================
# Return port
# ============================================================================

def return_groups(desc):
    # groups of (component, x, y) for an effective descriptor, zero-length groups left out
    w = desc.width
    h = desc.height
    above = desc.above_avail
    left = desc.left_avail
    groups = []

    # luma template and intra references
    if above:
        for line in range(1, 5):
            groups.append([(0, x, -line) for x in range(w)])
    if left:
        for line in range(1, 5):
            groups.append([(0, -line, y) for y in range(h)])
    if above and left:
        groups.append([(0, -1, -1)])
    if above and desc.above_right:
        groups.append([(0, x, -1) for x in range(w, w + 4 * desc.above_right)])
    if left and desc.below_left:
        groups.append([(0, -1, y) for y in range(h, h + 4 * desc.below_left)])

    # chroma intra references
    for comp in (1, 2):
        cw = w // 2
        ch = h // 2
        if above:
            groups.append([(comp, x, -1) for x in range(cw)])
        if left:
            groups.append([(comp, -1, y) for y in range(ch)])
        if above and left:
            groups.append([(comp, -1, -1)])
        if above and desc.above_right:
            groups.append([(comp, x, -1) for x in range(cw, cw + 2 * desc.above_right)])
        if left and desc.below_left:
            groups.append([(comp, -1, y) for y in range(ch, ch + 2 * desc.below_left)])
    return groups


def return_beat_count(desc):
    return sum((len(group) + 7) // 8 for group in return_groups(desc))


def return_beats(desc, sample):
    # sample(comp, x, y) gives the reconstructed neighbor
    beats = []
    for group in return_groups(desc):
        values = [sample(comp, x, y) for comp, x, y in group]
        for start in range(0, len(values), 8):
            beats.append(pack(values[start:start + 8]))
    return beats


def parse_return(desc, beats):
    # neighbors as {(comp, x, y): value}, and the number of beats used
    neighbors = {}
    used = 0
    for group in return_groups(desc):
        for start in range(0, len(group), 8):
            values = unpack(beats[used], 8)
            used += 1
            for k, position in enumerate(group[start:start + 8]):
                neighbors[position] = values[k]
    return neighbors, used


# ============================================================================
# Template search
# ============================================================================

def search_candidates(search_range):
    candidates = [(0, 0)]
    for dy in range(-search_range, search_range + 1):
        for dx in range(-search_range, search_range + 1):
            candidates.append((dx, dy))
    return candidates


def template_positions(desc):
    positions = []
    if desc.above_avail:
        for line in range(1, 5):
            positions.extend((x, -line) for x in range(desc.width))
    if desc.left_avail:
        for line in range(1, 5):
            positions.extend((-line, y) for y in range(desc.height))
    return positions


def template_cost(template, luma, dx, dy):
    cost = 0
    for (x, y), value in template:
        cost += abs(value - luma[LUMA_ORIGIN + dy + y][LUMA_ORIGIN + dx + x])
    return cost


def template_search(desc, config, luma, neighbors):
    # returns (dx, dy, cost), cost None when no search runs
    template = [(p, neighbors[(0,) + p]) for p in template_positions(desc)]
    if not config.search_enable or config.search_range == 0 or not template:
        return 0, 0, None
    best = None
    for dx, dy in search_candidates(config.search_range):
        cost = template_cost(template, luma, dx, dy)
        if best is None or cost < best[2]:
            best = (dx, dy, cost)
    return best


# ============================================================================
# Inter prediction
# ============================================================================

def inter_luma(luma, w, h, dx, dy, frac_x, frac_y):
    fx = LUMA_FILTER[frac_x]
    fy = LUMA_FILTER[frac_y]
    plane = []
    for y in range(h):
        row = []
        for x in range(w):
            column = LUMA_ORIGIN + dx + x - 3
            total = 0
            for n in range(8):
                line = luma[LUMA_ORIGIN + dy + y + n - 3]
                t = sum(fx[i] * line[column + i] for i in range(8)) >> 2
                total += fy[n] * t
            row.append(total >> 6)
        plane.append(row)
    return plane


def inter_chroma(chroma, w, h, dx, dy, parity_x, parity_y, frac_x, frac_y):
    cx = CHROMA_ORIGIN + ((parity_x + dx) >> 1)
    cy = CHROMA_ORIGIN + ((parity_y + dy) >> 1)
    fx = CHROMA_FILTER[16 * ((parity_x + dx) & 1) + frac_x]
    fy = CHROMA_FILTER[16 * ((parity_y + dy) & 1) + frac_y]
    plane = []
    for y in range(h):
        row = []
        for x in range(w):
            total = 0
            for n in range(4):
                line = chroma[cy + y + n - 1]
                t = sum(fx[i] * line[cx + x + i - 1] for i in range(4)) >> 2
                total += fy[n] * t
            row.append(total >> 6)
        plane.append(row)
    return plane


def stored_inter(value):
    # inter-buffer code, 16-bit two's complement of P - 8192
    stored = value - INTER_OFFSET
    assert -32768 <= stored < 32768
    return stored & 0xFFFF


# ============================================================================
# Intra prediction
# ============================================================================

def intra_references(neighbors, comp, w, h):
    # substituted p(x, y) of one component as {(x, y): value}
    scan = [(-1, y) for y in range(2 * h - 1, -1, -1)] + [(-1, -1)] + [(x, -1) for x in range(2 * w)]
    present = [neighbors.get((comp,) + p) for p in scan]
    available = [v for v in present if v is not None]
    if not available:
        return {p: 512 for p in scan}
    refs = {}
    previous = available[0]
    for p, value in zip(scan, present):
        if value is None:
            value = previous
        refs[p] = value
        previous = value
    return refs


def wide_angle_mode(mode, w, h):
    if mode < 2 or w == h:
        return mode
    ratio = abs(log2(w) - log2(h))
    if w > h and mode < (8 + 2 * ratio if ratio > 1 else 8):
        return mode + 65
    if h > w and mode > (60 - 2 * ratio if ratio > 1 else 60):
        return mode - 67
    return mode


def intra_planar(p, w, h):
    lw = log2(w)
    lh = log2(h)
    plane = []
    for y in range(h):
        row = []
        for x in range(w):
            v = ((h - 1 - y) * p[(x, -1)] + (y + 1) * p[(-1, h)]) << lw
            u = ((w - 1 - x) * p[(-1, y)] + (x + 1) * p[(w, -1)]) << lh
            row.append((v + u + w * h) >> (lw + lh + 1))
        plane.append(row)
    return plane


def intra_dc(p, w, h):
    lw = log2(w)
    lh = log2(h)
    top = sum(p[(x, -1)] for x in range(w))
    side = sum(p[(-1, y)] for y in range(h))
    if w == h:
        value = (top + side + w) >> (lw + 1)
    elif w > h:
        value = (top + (w >> 1)) >> lw
    else:
        value = (side + (h >> 1)) >> lh
    return [[value] * w for _ in range(h)]


def intra_angular(p, w, h, mode):
    angle = INTRA_ANGLE[mode]
    inverse = -INVERSE_ANGLE[-angle] if angle < 0 else 0
    vertical = mode >= 34

    # main and side reference lengths, along x for vertical modes
    main = w if vertical else h
    side = h if vertical else w

    def point(along, across):
        return p[(along, across)] if vertical else p[(across, along)]

    def ref(k):
        if 0 <= k <= 2 * main:
            return point(k - 1, -1)
        if k > 2 * main:
            return point(2 * main - 1, -1)
        if angle >= 0:
            return point(-1, -1)
        index = clip3(-1, 2 * side - 1, -1 + ((k * inverse + 256) >> 9))
        return point(-1, index)

    plane = [[0] * w for _ in range(h)]
    for b in range(side):
        step = (b + 1) * angle
        offset = step >> 5
        taps = INTRA_FILTER[step & 31]
        for a in range(main):
            total = sum(taps[j] * ref(a + offset + j) for j in range(4))
            value = clip3(0, SAMPLE_MAX, (total + 32) >> 6)
            if vertical:
                plane[b][a] = value
            else:
                plane[a][b] = value
    return plane


def intra_predict(neighbors, comp, w, h, mode):
    p = intra_references(neighbors, comp, w, h)
    if mode == 0:
        return intra_planar(p, w, h)
    if mode == 1:
        return intra_dc(p, w, h)
    return intra_angular(p, w, h, wide_angle_mode(mode, w, h))


# ============================================================================
# Weights and blend
# ============================================================================

def partition_weight(partition, w, h, x, y, blend_code):
    angle = PARTITION_ANGLE[partition]
    distance = PARTITION_DISTANCE[partition]
    dxl = DIS_LUT[angle]
    dyl = DIS_LUT[(angle + 8) % 32]
    flip = 0 if 13 <= angle <= 27 else 1
    shift_h = 0 if (angle % 16 == 8) or (angle % 16 != 0 and h >= w) else 1
    if shift_h == 0:
        ox = -w >> 1
        oy = (-h >> 1) + ((distance * h >> 3) if angle < 16 else -(distance * h >> 3))
    else:
        ox = (-w >> 1) + ((distance * w >> 3) if angle < 16 else -(distance * w >> 3))
        oy = -h >> 1
    d = (((x + ox) << 1) + 1) * dxl + (((y + oy) << 1) + 1) * dyl
    e = d if flip else -d
    return clip3(0, 8, (32 + ((e << 3) >> blend_code) + 4) >> 3)


def luma_weights(desc):
    return [
        [partition_weight(desc.partition, desc.width, desc.height, x, y, desc.blend_code) for x in range(desc.width)]
        for y in range(desc.height)
    ]


def intra_weights(desc, luma_mask, comp):
    # intra-side weight per sample of a component
    step = 1 if comp == 0 else 2
    rows = desc.height // step
    columns = desc.width // step
    plane = []
    for y in range(rows):
        row = []
        for x in range(columns):
            w0 = luma_mask[step * y][step * x]
            row.append(w0 if desc.intra_part == 0 else 8 - w0)
        plane.append(row)
    return plane


def blend_sample(inter, intra, weight):
    return clip3(0, SAMPLE_MAX, (inter * (8 - weight) + (intra << 4) * weight + 64) >> 7)


# ============================================================================
# Prediction port
# ============================================================================

def beat_layout(w, h):
    # per beat, the eight (component, x, y) it carries
    beats = []
    for s in range(w // 8):
        for y in range(h):
            beats.append([(0, 8 * s + k, y) for k in range(8)])
    cw = w // 2
    ch = h // 2
    for comp in (1, 2):
        if cw == 4:
            for row in range(0, ch, 2):
                beats.append([(comp, k % 4, row + k // 4) for k in range(8)])
        else:
            for s in range(cw // 8):
                for y in range(ch):
                    beats.append([(comp, 8 * s + k, y) for k in range(8)])
    assert len(beats) == 3 * w * h // 16
    return beats


# ============================================================================
# Unit prediction
# ============================================================================

@dataclass
class UnitResult:
    desc: Descriptor
    config: Config
    dx: int
    dy: int
    cost: object
    inter: list
    intra: list
    weights: list
    pred: list
    pred_beats: list = field(default_factory=list)
    inter_words: list = field(default_factory=list)
    recon_beats: int = 0


def predict_unit(desc, config, window, neighbors):
    desc = desc.effective()
    config = config.effective()
    w = desc.width
    h = desc.height
    dx, dy, cost = template_search(desc, config, window.luma, neighbors)

    # inter side
    inter = [
        inter_luma(window.luma, w, h, dx, dy, desc.frac_x, desc.frac_y),
        inter_chroma(window.cb, w // 2, h // 2, dx, dy, desc.parity_x, desc.parity_y, desc.frac_x, desc.frac_y),
        inter_chroma(window.cr, w // 2, h // 2, dx, dy, desc.parity_x, desc.parity_y, desc.frac_x, desc.frac_y),
    ]

    # intra side
    intra = [
        intra_predict(neighbors, 0, w, h, desc.intra_mode),
        intra_predict(neighbors, 1, w // 2, h // 2, desc.intra_mode),
        intra_predict(neighbors, 2, w // 2, h // 2, desc.intra_mode),
    ]

    # blend
    mask = luma_weights(desc)
    weights = [intra_weights(desc, mask, comp) for comp in range(3)]
    pred = []
    for comp in range(3):
        pred.append([
            [blend_sample(pe, pi, wi) for pe, pi, wi in zip(row_e, row_i, row_w)]
            for row_e, row_i, row_w in zip(inter[comp], intra[comp], weights[comp])
        ])

    # output beats and inter-buffer words
    pred_beats = []
    inter_words = []
    for beat in beat_layout(w, h):
        pred_beats.append(pack([pred[c][y][x] for c, x, y in beat]))
        inter_words.append(pack([stored_inter(inter[c][y][x]) for c, x, y in beat], 16))

    return UnitResult(
        desc, config, dx, dy, cost, inter, intra, weights, pred,
        pred_beats, inter_words, return_beat_count(desc),
    )


# ============================================================================
# Port streams
# ============================================================================

def intake(desc_words):
    # units with the configuration in force when each was accepted
    config = Config()
    units = []
    for word in desc_words:
        kind, value = decode_packet(word)
        if kind == "config":
            config = value.effective()
        elif kind == "unit":
            units.append((value.effective(), config))
    return units


def run_streams(desc_words, refw_words, recon_words):
    # whole-port model: returns the unit results in order
    queues = {0: [], 1: []}
    for index, window in parse_window_stream(refw_words):
        queues[index].append(window)
    results = []
    position = 0
    for desc, config in intake(desc_words):
        count = return_beat_count(desc)
        neighbors, used = parse_return(desc, recon_words[position:position + count])
        assert used == count
        position += count
        window = queues[desc.window].pop(0)
        results.append(predict_unit(desc, config, window, neighbors))
    assert position == len(recon_words)
    return results
