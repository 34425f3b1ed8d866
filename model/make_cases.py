#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the testbench cases under tests/cases
# ============================================================================

import os
import sys
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gpm_model as gm
from gpm_model import Descriptor, Config

CASE_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

PICTURE_WIDTH = 640
PICTURE_HEIGHT = 320
MASK64 = (1 << 64) - 1


# ============================================================================
# Random source
# ============================================================================

class Random:
    # splitmix64, so the cases do not depend on a library generator
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def between(self, low, high):
        return low + self.next() % (high - low + 1)

    def choice(self, items):
        return items[self.next() % len(items)]


# ============================================================================
# Reference picture
# ============================================================================

def lattice_noise(rng, width, height, step, amplitude):
    columns = width // step + 2
    rows = height // step + 2
    grid = [[rng.between(-amplitude, amplitude) for _ in range(columns)] for _ in range(rows)]
    plane = []
    for y in range(height):
        gy = y // step
        fy = y % step
        row = []
        for x in range(width):
            gx = x // step
            fx = x % step
            top = grid[gy][gx] * (step - fx) + grid[gy][gx + 1] * fx
            bottom = grid[gy + 1][gx] * (step - fx) + grid[gy + 1][gx + 1] * fx
            row.append((top * (step - fy) + bottom * fy) // (step * step))
        plane.append(row)
    return plane


def make_plane(rng, width, height, level, slope_x, slope_y):
    # regions by x: smooth with texture, hard edges, flat over y-only, strong texture
    coarse = lattice_noise(rng, width, height, 8, 70)
    fine = [[rng.between(-14, 14) for _ in range(width)] for _ in range(height)]
    band = [rng.between(-150, 150) for _ in range(height // 4 + 2)]
    cells = [[rng.choice([40, 300, 700, 980]) for _ in range(width // 8 + 1)] for _ in range(height // 8 + 1)]
    edge_start = width * 2 // 5
    flat_start = width * 3 // 5
    texture_start = width * 4 // 5
    middle = height // 2
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            cx = x - width // 2
            cy = y - middle
            smooth = level + slope_x * x // width + slope_y * y // height - (cx * cx + 2 * cy * cy) // (width * 3)
            if x < edge_start:
                value = smooth + coarse[y][x] + fine[y][x]
            elif x < flat_start:
                value = cells[y // 16][x // 16]
                if (x + 2 * y) % 96 < 30:
                    value = 1023 - value
                value += fine[y][x] // 4
            elif x < texture_start:
                if y < middle:
                    value = level
                else:
                    k = y // 4
                    value = level + (band[k] * (4 - y % 4) + band[k + 1] * (y % 4)) // 4
            else:
                value = smooth + 3 * coarse[y][x] + 2 * fine[y][x]
            row.append(gm.clip3(0, gm.SAMPLE_MAX, value))
        plane.append(row)
    return plane


@dataclass
class Picture:
    luma: list
    cb: list
    cr: list


def make_picture():
    rng = Random(0x4750_4D01)
    return Picture(
        make_plane(rng, PICTURE_WIDTH, PICTURE_HEIGHT, 480, 360, 240),
        make_plane(rng, PICTURE_WIDTH // 2, PICTURE_HEIGHT // 2, 520, -200, 160),
        make_plane(rng, PICTURE_WIDTH // 2, PICTURE_HEIGHT // 2, 440, 160, -220),
    )


# luma x ranges of the picture regions
REGION_TEXTURE = (16, 232)
REGION_FLAT = (396, 428)
REGION_STRONG = (528, 536)


# ============================================================================
# Unit content
# ============================================================================

@dataclass
class Unit:
    desc: Descriptor
    position: tuple = (64, 64)
    vector: tuple = (0, 0)
    motion: tuple = (0, 0)
    noise: int = 2
    complement: bool = False
    content: object = None
    strays: int = 0
    stray_window: int = 0
    scrambled: bool = False


def picture_content(picture, unit, rng):
    # window at the unrefined position, neighbors from the picture moved by the true motion
    ux, uy = unit.position
    ix, iy = unit.vector
    tx = ix + unit.motion[0]
    ty = iy + unit.motion[1]
    flip = (lambda v: gm.SAMPLE_MAX - v) if unit.complement else (lambda v: v)

    def crop(plane, left, top, size):
        assert left >= 0 and top >= 0, (left, top)
        assert top + size <= len(plane) and left + size <= len(plane[0]), (left, top)
        return [[flip(v) for v in plane[top + r][left:left + size]] for r in range(size)]

    window = gm.Window(
        crop(picture.luma, ux + ix - gm.LUMA_ORIGIN, uy + iy - gm.LUMA_ORIGIN, gm.LUMA_WINDOW),
        crop(picture.cb, ux // 2 + (ix >> 1) - gm.CHROMA_ORIGIN, uy // 2 + (iy >> 1) - gm.CHROMA_ORIGIN, gm.CHROMA_WINDOW),
        crop(picture.cr, ux // 2 + (ix >> 1) - gm.CHROMA_ORIGIN, uy // 2 + (iy >> 1) - gm.CHROMA_ORIGIN, gm.CHROMA_WINDOW),
    )

    cache = {}

    def sample(comp, x, y):
        key = (comp, x, y)
        if key not in cache:
            if comp == 0:
                px = ux + x + tx
                py = uy + y + ty
                plane = picture.luma
            else:
                px = ux // 2 + x + (tx >> 1)
                py = uy // 2 + y + (ty >> 1)
                plane = picture.cb if comp == 1 else picture.cr
            assert 0 <= px < len(plane[0]) and 0 <= py < len(plane), key
            value = plane[py][px] + rng.between(-unit.noise, unit.noise)
            cache[key] = flip(gm.clip3(0, gm.SAMPLE_MAX, value))
        return cache[key]

    return window, sample


def window_content(luma_pattern, chroma_pattern):
    # synthetic window whose neighbors continue the window at zero motion
    window = gm.Window(
        [[luma_pattern(x, y) for x in range(gm.LUMA_WINDOW)] for y in range(gm.LUMA_WINDOW)],
        [[chroma_pattern(x, y) for x in range(gm.CHROMA_WINDOW)] for y in range(gm.CHROMA_WINDOW)],
        [[gm.SAMPLE_MAX - chroma_pattern(x, y) for x in range(gm.CHROMA_WINDOW)] for y in range(gm.CHROMA_WINDOW)],
    )

    def sample(comp, x, y):
        if comp == 0:
            return window.luma[gm.LUMA_ORIGIN + y][gm.LUMA_ORIGIN + x]
        plane = window.cb if comp == 1 else window.cr
        return plane[gm.CHROMA_ORIGIN + y][gm.CHROMA_ORIGIN + x]

    return lambda picture, unit, rng: (window, sample)


def intra_share(desc, intra_part):
    effective = replace(desc, intra_part=intra_part).effective()
    mask = gm.luma_weights(effective)
    return sum(sum(row) for row in gm.intra_weights(effective, mask, 0))


def intra_heavy(desc):
    part = 0 if intra_share(desc, 0) >= intra_share(desc, 1) else 1
    return replace(desc, intra_part=part)


def inter_heavy(desc):
    part = 0 if intra_share(desc, 0) <= intra_share(desc, 1) else 1
    return replace(desc, intra_part=part)


def full_runs(desc):
    return replace(desc, above_right=desc.width // 4, below_left=desc.height // 4)


def projection_heavy(desc, depth):
    # partition and intra side that weigh most on the samples whose taps
    # reach the projected references at least depth samples out
    effective = desc.effective()
    w = effective.width
    h = effective.height
    mode = gm.wide_angle_mode(effective.intra_mode, w, h)
    angle = gm.INTRA_ANGLE[mode]
    deep = []
    for y in range(h):
        for x in range(w):
            along, across = (x, y) if mode >= 34 else (y, x)
            if along + (((across + 1) * angle) >> 5) <= -depth:
                deep.append((x, y))
    best = None
    for partition in range(64):
        for part in (0, 1):
            candidate = replace(desc, partition=partition, intra_part=part)
            shown = candidate.effective()
            weights = gm.intra_weights(shown, gm.luma_weights(shown), 0)
            score = sum(weights[y][x] for x, y in deep)
            if best is None or score > best[0]:
                best = (score, candidate)
    return best[1]


def placed(rng, desc, region=REGION_TEXTURE, motion=None, vector_span=16, rows=(12, 236), parity=None):
    # random position and vector with the window inside a region, parity bits from the vector
    w = desc.width
    h = desc.height
    ix = rng.between(-vector_span, vector_span)
    iy = rng.between(-vector_span, vector_span)
    if parity is not None:
        ix = 2 * (ix >> 1) + parity[0]
        iy = 2 * (iy >> 1) + parity[1]
    columns = [
        ux for ux in range(8, PICTURE_WIDTH, 8)
        if region[0] <= ux + ix <= region[1] and ux + ix + max(84, 2 * w + 8) <= PICTURE_WIDTH
    ]
    lines = [
        uy for uy in range(8, PICTURE_HEIGHT, 8)
        if rows[0] <= uy + iy <= rows[1] and uy + iy + max(84, 2 * h + 8) <= PICTURE_HEIGHT
    ]
    assert columns and lines, (w, h, region, rows)
    if motion is None:
        motion = (rng.between(-8, 8), rng.between(-8, 8))
    desc = replace(desc, parity_x=ix & 1, parity_y=iy & 1)
    return Unit(desc, (rng.choice(columns), rng.choice(lines)), (ix, iy), motion)


# ============================================================================
# Synthetic content
# ============================================================================

def random_window(rng):
    return gm.Window(
        [[rng.between(0, gm.SAMPLE_MAX) for _ in range(gm.LUMA_WINDOW)] for _ in range(gm.LUMA_WINDOW)],
        [[rng.between(0, gm.SAMPLE_MAX) for _ in range(gm.CHROMA_WINDOW)] for _ in range(gm.CHROMA_WINDOW)],
        [[rng.between(0, gm.SAMPLE_MAX) for _ in range(gm.CHROMA_WINDOW)] for _ in range(gm.CHROMA_WINDOW)],
    )


def neighbor_content(window, fixed, rng):
    # given neighbors first, the rest drawn once
    cache = dict(fixed)

    def sample(comp, x, y):
        if (comp, x, y) not in cache:
            cache[(comp, x, y)] = rng.between(0, gm.SAMPLE_MAX)
        return cache[(comp, x, y)]

    return window, sample


def near_tie_template(desc, window, best, second, anchor, rng):
    # Each template sample copies the window at the best or the second
    # candidate, then samples move until the two costs are equal or one apart.
    luma = window.luma

    def at(candidate, position):
        x, y = position
        return luma[gm.LUMA_ORIGIN + candidate[1] + y][gm.LUMA_ORIGIN + candidate[0] + x]

    positions = gm.template_positions(desc.effective())
    template = {}
    choice = {}
    for position in positions:
        choice[position] = position in anchor or rng.next() % 2 == 0
        template[position] = at(best if choice[position] else second, position)

    def costs():
        cost_best = sum(abs(template[p] - at(best, p)) for p in positions)
        cost_second = sum(abs(template[p] - at(second, p)) for p in positions)
        return cost_best, cost_second

    cost_best, cost_second = costs()
    target = (cost_second - cost_best) % 2
    movable = [p for p in positions if p not in anchor]
    while cost_second - cost_best != target:
        gap = cost_second - cost_best - target
        toward_second = gap > 0
        for p in movable:
            goal = at(second if toward_second else best, p)
            room = abs(goal - template[p])
            if room == 0 or choice[p] != toward_second:
                continue
            step = min(room, abs(gap) // 2)
            template[p] += step if goal > template[p] else -step
            break
        else:
            return None
        cost_best, cost_second = costs()
    return {(0,) + p: v for p, v in template.items()}


def near_tie_unit(desc, best, second, seed, search_range=8, anchor=()):
    # template search whose best and second-best costs are at most one apart
    def builder(picture, unit, rng):
        local = Random(seed)
        for _ in range(16):
            window = random_window(local)
            fixed = near_tie_template(unit.desc, window, best, second, set(anchor), local)
            if fixed is None:
                continue
            _, sample = neighbor_content(window, fixed, local)
            neighbors, _ = gm.parse_return(unit.desc.effective(), gm.return_beats(unit.desc.effective(), sample))
            found = gm.template_search(unit.desc.effective(), Config(search_range), window.luma, neighbors)
            costs = sorted(gm.template_cost([(p[1:], v) for p, v in fixed.items()], window.luma, dx, dy)
                           for dx, dy in gm.search_candidates(search_range)[1:])
            if found[:2] == best and costs[1] - costs[0] <= 1:
                return window, sample
        raise AssertionError(("no near tie", best, second, seed))

    return Unit(desc, content=builder)


def substituted(desc, comp):
    # reference positions of one component that the scan fills in
    effective = desc.effective()
    w = effective.width if comp == 0 else effective.width // 2
    h = effective.height if comp == 0 else effective.height // 2
    present = gm.parse_return(effective, [0] * gm.return_beat_count(effective))[0]
    scan = [(-1, y) for y in range(2 * h - 1, -1, -1)] + [(-1, -1)] + [(x, -1) for x in range(2 * w)]
    return [p for p in scan if (comp,) + p not in present], w, h


def flipped_intra(desc, neighbors):
    # intra planes with every substituted reference's bit 7 flipped
    effective = desc.effective()
    planes = []
    for comp in range(3):
        positions, w, h = substituted(desc, comp)
        p = gm.intra_references(neighbors, comp, w, h)
        for position in positions:
            p[position] ^= 0x80
        mode = effective.intra_mode
        if mode == 0:
            planes.append(gm.intra_planar(p, w, h))
        elif mode == 1:
            planes.append(gm.intra_dc(p, w, h))
        else:
            planes.append(gm.intra_angular(p, w, h, gm.wide_angle_mode(mode, w, h)))
    return planes


def fill_unit(w, h, mode, above_right, below_left, seed, window_index, above=1, left=1):
    # Substituted references take the last returned sample, whose bit 7 is
    # set, and the partition is the one that shows them most.
    local = Random(seed)
    window = random_window(local)
    base = Descriptor(w, h, intra_mode=mode, frac_x=local.between(0, 15), frac_y=local.between(0, 15),
                      window=window_index, above_avail=above, left_avail=left, above_right=above_right,
                      below_left=below_left)
    effective = base.effective()
    fixed = {}
    for comp in range(3):
        cw = w if comp == 0 else w // 2
        ch = h if comp == 0 else h // 2
        step = 4 if comp == 0 else 2
        fixed[(comp, cw + step * effective.above_right - 1, -1)] = local.between(0, gm.SAMPLE_MAX) | 0x80
        fixed[(comp, -1, ch + step * effective.below_left - 1)] = local.between(0, gm.SAMPLE_MAX) | 0x80
    _, sample = neighbor_content(window, fixed, local)
    neighbors, _ = gm.parse_return(effective, gm.return_beats(effective, sample))

    plain = gm.predict_unit(base, Config(0, 0), window, neighbors)
    flipped = flipped_intra(base, neighbors)
    best = None
    for partition in range(64):
        for part in (0, 1):
            desc = replace(base, partition=partition, intra_part=part, blend_code=partition % 5)
            mask = gm.luma_weights(desc.effective())
            score = 0
            for comp in range(3):
                weights = gm.intra_weights(desc.effective(), mask, comp)
                for y, row in enumerate(weights):
                    for x, weight in enumerate(row):
                        inter = plain.inter[comp][y][x]
                        if gm.blend_sample(inter, flipped[comp][y][x], weight) != gm.blend_sample(inter, plain.intra[comp][y][x], weight):
                            score += 1
            if best is None or score > best[0]:
                best = (score, desc)
    assert best[0] > 0, (w, h, mode, above_right, below_left)
    return Unit(best[1], content=lambda picture, unit, rng: (window, sample))


# ============================================================================
# Case writer
# ============================================================================

def config_word(search_range, search_enable=1, reserved=0):
    return gm.encode_config(Config(search_range, search_enable, reserved))


def build_case(name, items, seed):
    picture = PICTURE
    rng = Random(seed)
    desc_words = []
    refw_words = []
    recon_words = []
    pred_words = []
    unit_lines = []
    config = Config()
    results = []

    for item in items:
        if isinstance(item, int):
            desc_words.append(item)
            kind, value = gm.decode_packet(item)
            if kind == "config":
                config = value
            continue

        builder = item.content or picture_content
        window, sample = builder(picture, item, rng)
        desc_words.append(gm.encode_descriptor(item.desc))

        # stray beats carry no first flag, and the window bit of later beats is ignored
        for _ in range(item.strays):
            refw_words.append(gm.pack([rng.between(0, gm.SAMPLE_MAX) for _ in range(12)]) | (item.stray_window << 120))
        beats = gm.window_beats(item.desc.window, window)
        if item.scrambled:
            beats = beats[:1] + [beat ^ (1 << 120) for beat in beats[1:]]
        refw_words.extend(beats)
        effective = item.desc.effective()
        beats = gm.return_beats(effective, sample)
        recon_words.extend(beats)
        neighbors, _ = gm.parse_return(effective, beats)
        result = gm.predict_unit(item.desc, config, window, neighbors)
        results.append(result)
        pred_words.extend(result.pred_beats)
        unit_lines.append(
            "unit %d w %d h %d dx %d dy %d recon %d pred %d window %d"
            % (len(unit_lines), effective.width, effective.height, result.dx, result.dy,
               len(beats), len(result.pred_beats), effective.window)
        )

    # whole-stream replay must agree
    replay = gm.run_streams(desc_words, refw_words, recon_words)
    assert [r.pred_beats for r in replay] == [r.pred_beats for r in results], name
    assert [(r.dx, r.dy) for r in replay] == [(r.dx, r.dy) for r in results], name

    folder = os.path.join(CASE_ROOT, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "desc.hex"), desc_words, 16)
    write_hex(os.path.join(folder, "refw.hex"), refw_words, 32)
    write_hex(os.path.join(folder, "recon.hex"), recon_words, 20)
    write_hex(os.path.join(folder, "pred.hex"), pred_words, 20)
    write_lines(os.path.join(folder, "units.txt"), unit_lines)
    write_lines(os.path.join(folder, "meta.txt"), [
        "units %d desc %d refw %d recon %d pred %d"
        % (len(unit_lines), len(desc_words), len(refw_words), len(recon_words), len(pred_words))
    ])
    print("%-9s %s" % (name, " ".join(open(os.path.join(folder, "meta.txt")).read().split())))
    return results


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


# ============================================================================
# Cases
# ============================================================================

def case_smoke():
    rng = Random(101)
    return [
        placed(rng, Descriptor(8, 8, partition=10, blend_code=3, intra_mode=18, frac_x=4, frac_y=12,
                               window=0, above_right=2, below_left=2)),
        placed(rng, Descriptor(16, 8, partition=25, blend_code=2, intra_part=1, intra_mode=50, frac_x=8,
                               window=1, above_right=1)),
        placed(rng, Descriptor(8, 16, partition=45, blend_code=4, intra_mode=0, frac_y=8,
                               window=0, above_right=2, below_left=4)),
    ]


def case_workload():
    rng = Random(202)
    specs = [
        (64, 64, 12, 3, 0, (5, -3), (3, 11)),
        (64, 64, 33, 2, 34, (-7, 6), (8, 4)),
        (64, 64, 58, 4, 23, (2, 8), (13, 7)),
        (32, 32, 41, 1, 1, (-4, -8), (6, 2)),
        (16, 16, 20, 0, 60, (8, -1), (15, 9)),
        (8, 8, 5, 3, 45, (-2, 3), (1, 14)),
    ]
    units = []
    for k, (w, h, partition, blend, mode, motion, fractions) in enumerate(specs):
        desc = Descriptor(w, h, partition=partition, blend_code=blend, intra_part=k % 2, intra_mode=mode,
                          frac_x=fractions[0], frac_y=fractions[1], window=k % 2)
        units.append(placed(rng, full_runs(desc), motion=motion))
    return units


def case_shapes():
    rng = Random(303)
    sizes = (8, 16, 32, 64)
    modes = [0, 1, 2, 7, 14, 18, 22, 30, 34, 38, 46, 50, 54, 62, 66, 27]
    units = []
    k = 0
    for w in sizes:
        for h in sizes:
            desc = Descriptor(
                w, h,
                partition=(37 * k + 11) % 64,
                blend_code=k % 8,
                intra_part=(k // 3) % 2,
                intra_mode=modes[k],
                frac_x=k,
                frac_y=(5 * k + 3) % 16,
                window=k % 2,
                above_right=rng.between(0, w // 4),
                below_left=rng.between(0, h // 4),
                reserved=rng.between(0, (1 << 18) - 1) if k % 4 == 3 else 0,
            )
            units.append(placed(rng, desc, parity=(k & 1, (k >> 1) & 1)))
            k += 1

    # special partition angles on small units
    extra = [0, 63, 18, 19, 36, 37, 50, 51]
    for j, partition in enumerate(extra):
        w, h = [(8, 8), (16, 8), (8, 16), (16, 16)][j % 4]
        desc = Descriptor(w, h, partition=partition, blend_code=(j + 5) % 8, intra_part=j % 2,
                          intra_mode=rng.between(0, 66), frac_x=(3 * j + 1) % 16, frac_y=(7 * j + 2) % 16,
                          window=(k + j) % 2, above_right=rng.between(0, w // 4), below_left=rng.between(0, h // 4))
        units.append(placed(rng, desc))
    return units


def case_modes():
    rng = Random(404)
    specs = []

    # square units
    square_modes = [0, 1, 2, 18, 34, 50, 66, 10, 26, 42, 58, 19, 33, 35, 49, 3]
    for j, mode in enumerate(square_modes):
        size = 8 if j % 2 == 0 else 16
        specs.append((size, size, mode))
    specs.append((32, 32, 45))

    # wide angles, DC and planar on non-square units, reserved modes
    specs += [
        (8, 64, 55), (64, 8, 3), (8, 32, 60), (16, 64, 58), (32, 8, 10), (64, 16, 4),
        (32, 8, 1), (8, 16, 1),
        (16, 16, 67), (8, 8, 127),
        (16, 8, 0), (8, 32, 0),
    ]

    units = []
    for j, (w, h, mode) in enumerate(specs):
        desc = Descriptor(w, h, partition=(13 * j + 6) % 64, blend_code=3, intra_mode=mode,
                          frac_x=(j * 3) % 16, frac_y=(j * 9 + 4) % 16, window=j % 2)
        units.append(placed(rng, intra_heavy(full_runs(desc))))

    # substituted references under deep reads and negative-angle projections
    fills = [
        (32, 32, 66, 0, 8), (32, 32, 66, 3, 8), (32, 32, 66, 6, 2), (32, 32, 2, 8, 0), (32, 32, 2, 2, 5),
        (32, 32, 62, 1, 0), (32, 32, 6, 0, 1), (32, 16, 4, 0, 0), (16, 32, 64, 0, 0), (32, 8, 9, 2, 0),
        (8, 32, 59, 0, 3), (64, 64, 66, 1, 16), (64, 64, 2, 16, 1), (64, 32, 66, 0, 0),
        (16, 16, 49, 4, 0), (8, 8, 48, 2, 0), (16, 8, 47, 3, 1), (32, 32, 49, 8, 0), (16, 16, 19, 0, 4),
        (8, 16, 20, 1, 2), (32, 16, 21, 0, 4), (32, 32, 19, 2, 8), (16, 8, 48, 0, 0), (8, 8, 49, 1, 0), (8, 32, 35, 0, 1),
    ]
    for j, (w, h, mode, above_right, below_left) in enumerate(fills):
        units.append(fill_unit(w, h, mode, above_right, below_left, 4000 + j, (len(specs) + j) % 2))

    # DC and planar with one side missing
    one_sided = [
        (16, 16, 1, 1, 0), (8, 16, 1, 1, 0), (32, 32, 1, 1, 0), (8, 8, 1, 1, 0), (16, 32, 1, 1, 0),
        (16, 16, 1, 0, 1), (32, 16, 1, 0, 1), (16, 8, 0, 1, 0), (8, 16, 0, 0, 1),
    ]
    for j, (w, h, mode, above, left) in enumerate(one_sided):
        units.append(fill_unit(w, h, mode, w // 8, h // 8, 4100 + j, j % 2, above, left))

    # Angle -29 on 64-wide units, so the projection cursor runs past step 40,
    # which no smaller unit reaches. Mode 33 stays as it is on a 64x16 unit.
    deep = [(64, 64, 35), (64, 16, 33)]
    for j, (w, h, mode) in enumerate(deep):
        desc = Descriptor(w, h, blend_code=2, intra_mode=mode, frac_x=(5 * j + 9) % 16, frac_y=(7 * j + 2) % 16,
                          window=(j + 1) % 2)
        units.append(placed(rng, projection_heavy(full_runs(desc), 40)))
    return units


def case_search():
    rng = Random(505)

    def unit(w, h, motion, **fields):
        fields.setdefault("above_right", w // 4)
        fields.setdefault("below_left", h // 4)
        desc = Descriptor(w, h, partition=rng.between(0, 63), blend_code=rng.between(0, 4),
                          intra_part=rng.between(0, 1), intra_mode=rng.between(0, 66),
                          frac_x=rng.between(0, 15), frac_y=rng.between(0, 15), **fields)
        return placed(rng, desc, motion=motion)

    items = [
        # availability with the search on
        unit(16, 16, (3, -5), window=0),
        unit(16, 8, (-6, 2), window=1, left_avail=0),
        gm.encode_ignored(2, 0x1234_5678_9ABC_0),
        unit(8, 16, (5, 7), window=0, above_avail=0),
        unit(8, 8, (2, 2), window=1, above_avail=0, left_avail=0),

        # range changes
        config_word(0),
        unit(16, 16, (4, 4), window=0),
        config_word(1, reserved=0x1F_FFFF_FFFF_FFFF),
        unit(8, 8, (1, -1), window=1, reserved=0x2AAAA),
        gm.encode_ignored(3, 0x5),
        unit(16, 8, (-3, 2), window=0),
        config_word(3),
        unit(32, 32, (-3, 3), window=1, above_right=3, below_left=5),
        unit(16, 16, (6, -2), window=0),
        config_word(12),
        unit(16, 16, (-8, 8), window=1),

        # disable and enable
        config_word(8, search_enable=0),
        unit(16, 16, (5, 3), window=0),
        gm.encode_ignored(2, 0x10),
        config_word(8, search_enable=1),
    ]

    # equal costs: fully flat, then constant along x
    flat = Descriptor(16, 16, partition=22, intra_mode=50, frac_x=6, frac_y=2, window=1,
                      above_right=4, below_left=4)
    items.append(placed(rng, flat, region=REGION_FLAT, motion=(2, -3), vector_span=4, rows=(16, 60)))
    band = Descriptor(16, 16, partition=47, intra_mode=18, frac_x=10, frac_y=14, window=0,
                      above_right=2, below_left=1)
    items.append(placed(rng, band, region=REGION_FLAT, motion=(3, -4), vector_span=4, rows=(180, 200)))

    # partial and reserved runs
    items += [
        gm.encode_ignored(3, (1 << 61) | 0x3F),
        unit(16, 8, (-4, -6), window=1, above_right=31, below_left=20),
        unit(8, 16, (7, 1), window=0, above_avail=0, above_right=5, below_left=3),
        unit(16, 16, (-1, 5), window=1, left_avail=0, above_right=2, below_left=3),
        unit(32, 16, (0, -7), window=0, above_right=1, below_left=2),
    ]

    # near ties over every candidate column, as best and as second
    shapes = [(8, 8, 1, 1), (16, 8, 1, 0), (8, 16, 0, 1), (16, 16, 1, 1)]
    for k in range(34):
        w, h, above, left = shapes[k % 4]
        column = k % 17 - 8
        other = (7 * k + 3 + (1 if k % 17 == 8 else 0)) % 17 - 8
        if k >= 17:
            column, other = other, column
        first_row = rng.between(-8, 6)
        best = (column, first_row)
        second = (other, rng.between(first_row + 1, 8))
        desc = Descriptor(w, h, partition=rng.between(0, 63), blend_code=rng.between(0, 4),
                          intra_part=rng.between(0, 1), intra_mode=rng.between(0, 66), frac_x=rng.between(0, 15),
                          frac_y=rng.between(0, 15), window=k % 2, above_avail=above, left_avail=left)
        items.append(near_tie_unit(desc, best, second, 5000 + k))
    for k in range(12):
        w, h, above, left = shapes[(k + 1) % 4]
        column = (-3, -2, 2, 3)[k % 4]
        other = rng.between(-8, 7)
        other += 1 if other >= column else 0
        if k % 8 >= 4:
            column, other = other, column
        first_row = rng.between(-8, 6)
        best = (column, first_row)
        second = (other, rng.between(first_row + 1, 8))
        desc = Descriptor(w, h, partition=rng.between(0, 63), blend_code=rng.between(0, 4),
                          intra_part=rng.between(0, 1), intra_mode=rng.between(0, 66), frac_x=rng.between(0, 15),
                          frac_y=rng.between(0, 15), window=k % 2, above_avail=above, left_avail=left)
        items.append(near_tie_unit(desc, best, second, 5050 + k))

    # near ties whose best candidate is in the first row, above template only
    anchor = [(x, -1) for x in range(8)]
    for search_range, count in ((8, 3), (3, 3)):
        if search_range != 8:
            items.append(config_word(search_range))
        for k in range(count):
            desc = Descriptor(16, 8, partition=rng.between(0, 63), blend_code=rng.between(0, 4),
                              intra_mode=rng.between(0, 66), frac_x=rng.between(0, 15), frac_y=rng.between(0, 15),
                              window=k % 2, left_avail=0)
            best = (rng.between(-search_range, search_range), -search_range)
            second = (rng.between(-search_range, search_range), rng.between(1 - search_range, search_range))
            items.append(near_tie_unit(desc, best, second, 5100 + 10 * search_range + k, search_range, anchor))

    # large units without the search, so the blend meets a fresh mask
    items.append(config_word(0))
    items.append(unit(64, 64, (3, -2), window=1))
    items.append(config_word(8, search_enable=0))
    items.append(unit(64, 64, (-5, 1), window=0, above_avail=0, left_avail=0))
    items.append(unit(64, 32, (2, 6), window=1))
    items.append(config_word(8))
    return items


def case_edges():
    taps = gm.LUMA_FILTER[8]
    luma_sign = [1 if c > 0 else 0 for c in taps]
    chroma_sign = [1 if c > 0 else 0 for c in gm.CHROMA_FILTER[16]]

    def edge_column(x, y):
        return gm.SAMPLE_MAX if x < gm.LUMA_ORIGIN + 5 else 0

    def edge_row(x, y):
        return gm.SAMPLE_MAX if y < gm.LUMA_ORIGIN + 5 else 0

    def chroma_edge(x, y):
        return gm.SAMPLE_MAX if x < gm.CHROMA_ORIGIN + 3 else 0

    # aligned with the tap signs so that the filter sum is extreme
    def luma_peak(x, y):
        return gm.SAMPLE_MAX if luma_sign[(x - 9) % 8] == luma_sign[(y - 9) % 8] else 0

    def luma_trough(x, y):
        return gm.SAMPLE_MAX - luma_peak(x, y)

    def chroma_peak(x, y):
        return gm.SAMPLE_MAX if chroma_sign[(x - 5) % 4] == chroma_sign[(y - 5) % 4] else 0

    def alternating(x, y):
        return gm.SAMPLE_MAX if (x + y) % 2 else 0

    # edge rows and columns go to partition sides that are inter only
    specs = [
        (16, 16, 8, 0, 0, 0, 18, 0, 0, 3, edge_column, chroma_edge),
        (16, 16, 8, 8, 0, 0, 34, 29, 0, 1, luma_peak, chroma_peak),
        (16, 16, 8, 8, 0, 0, 2, 38, 1, 2, luma_trough, chroma_peak),
        (8, 8, 0, 8, 1, 1, 50, 19, 0, 3, edge_row, chroma_edge),
        (16, 8, 8, 0, 1, 0, 29, 2, 0, 3, edge_column, chroma_peak),
        (8, 16, 8, 8, 0, 1, 3, 11, None, 0, alternating, alternating),
        (16, 16, 8, 8, 0, 0, 19, 56, None, 4, alternating, chroma_peak),
    ]
    units = []
    for j, (w, h, fx, fy, px, py, mode, partition, part, blend, luma, chroma) in enumerate(specs):
        desc = Descriptor(w, h, partition=partition, blend_code=blend, intra_part=part or 0, intra_mode=mode,
                          frac_x=fx, frac_y=fy, parity_x=px, parity_y=py, window=j % 2)
        desc = full_runs(desc)
        if part is None:
            desc = intra_heavy(desc)
        units.append(Unit(desc, content=window_content(luma, chroma)))

    # runs one above the limit act as the limit
    for j in (0, 3, 5):
        desc = units[j].desc
        units[j] = replace(units[j], desc=replace(desc, above_right=desc.width // 4 + 1,
                                                  below_left=desc.height // 4 + 1))
    return units


def case_windows():
    rng = Random(707)
    first = placed(rng, full_runs(Descriptor(16, 16, partition=30, blend_code=3, intra_mode=40,
                                             frac_x=3, frac_y=13, window=0)), motion=(-5, 4))
    # The first descriptor waits for both windows, so the strays and the
    # scrambled bits must pass while window 0 is held.
    second = Unit(replace(first.desc, partition=9, intra_part=1, intra_mode=12, frac_x=11, frac_y=6, window=1),
                  first.position, first.vector, first.motion, complement=True, strays=6, stray_window=0,
                  scrambled=True)
    units = [first, second]
    for j, (w, h) in enumerate([(8, 8), (16, 8), (8, 16), (8, 8)]):
        desc = Descriptor(w, h, partition=rng.between(0, 63), blend_code=rng.between(0, 4),
                          intra_part=j % 2, intra_mode=rng.between(0, 66), frac_x=rng.between(0, 15),
                          frac_y=rng.between(0, 15), window=(j + 1) % 2)
        unit = placed(rng, full_runs(desc))
        units.append(replace(unit, strays=j % 3, stray_window=j % 2, scrambled=j % 2 == 1))
    return units


def case_late():
    rng = Random(808)
    luma_heavy = intra_heavy(full_runs(Descriptor(32, 32, partition=3, blend_code=1, intra_mode=30,
                                                  frac_x=7, frac_y=9, window=0)))
    chroma_refs = intra_heavy(full_runs(Descriptor(16, 16, partition=52, blend_code=2, intra_mode=6,
                                                   frac_x=2, frac_y=5, window=1)))
    planar = intra_heavy(full_runs(Descriptor(16, 16, partition=28, blend_code=3, intra_mode=0,
                                              frac_x=12, frac_y=1, window=0)))
    return [placed(rng, d, region=REGION_STRONG) if k == 0 else placed(rng, d)
            for k, d in enumerate([luma_heavy, chroma_refs, planar])]


def case_reset():
    rng = Random(909)
    units = []
    for j, (w, h) in enumerate([(8, 8), (16, 8), (8, 16), (16, 16), (8, 8), (16, 8)]):
        desc = Descriptor(w, h, partition=rng.between(0, 63), blend_code=rng.between(0, 4),
                          intra_part=j % 2, intra_mode=rng.between(0, 66), frac_x=rng.between(0, 15),
                          frac_y=rng.between(0, 15), window=j % 2,
                          above_right=rng.between(0, w // 4), below_left=rng.between(0, h // 4))
        units.append(placed(rng, desc))
    return units


def case_partitions():
    rng = Random(1010)
    wide = (16, 8)
    tall = [(8, 8), (8, 16), (16, 16)]

    # wide on odd members of each angle group, tall or square on even ones
    shapes = {}
    k = 0
    for angle in sorted(set(gm.PARTITION_ANGLE)):
        group = [p for p in range(64) if gm.PARTITION_ANGLE[p] == angle]
        for j, partition in enumerate(group):
            if j % 2 == 1:
                shapes[partition] = wide
            else:
                shapes[partition] = tall[k % 3]
                k += 1

    units = []
    for partition in range(64):
        w, h = shapes[partition]
        desc = Descriptor(w, h, partition=partition, blend_code=(5 * partition + partition // 8) % 8,
                          intra_part=(partition + partition // 4) % 2, intra_mode=rng.between(0, 66),
                          frac_x=rng.between(0, 15), frac_y=rng.between(0, 15), window=partition % 2,
                          above_right=rng.between(0, w // 4), below_left=rng.between(0, h // 4))
        units.append(placed(rng, desc))
    return units


CASES = [
    ("smoke", case_smoke, 1),
    ("shapes", case_shapes, 2),
    ("workload", case_workload, 3),
    ("modes", case_modes, 4),
    ("search", case_search, 5),
    ("edges", case_edges, 6),
    ("windows", case_windows, 7),
    ("late", case_late, 8),
    ("reset", case_reset, 9),
    ("partitions", case_partitions, 10),
]

PICTURE = None


def main(names):
    global PICTURE
    PICTURE = make_picture()
    for name, builder, seed in CASES:
        if not names or name in names:
            build_case(name, builder(), seed)


if __name__ == "__main__":
    main(sys.argv[1:])
