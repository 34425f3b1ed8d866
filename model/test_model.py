# ============================================================================
# test_model.py : hand-computed checks of the reference model
# ============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gpm_model as gm
from gpm_model import Config, Descriptor


def flat_window(value):
    return gm.Window(
        [[value] * gm.LUMA_WINDOW for _ in range(gm.LUMA_WINDOW)],
        [[value] * gm.CHROMA_WINDOW for _ in range(gm.CHROMA_WINDOW)],
        [[value] * gm.CHROMA_WINDOW for _ in range(gm.CHROMA_WINDOW)],
    )


def constant_neighbors(desc, value):
    return {position: value for group in gm.return_groups(desc) for position in group}


# ============================================================================
# Half-sample edge
# ============================================================================

def test_half_sample_edge():
    # five samples of 1023 under the taps -1, 4, -11, 40, 40, then zeros
    luma = [[gm.SAMPLE_MAX if x < gm.LUMA_ORIGIN + 5 else 0 for x in range(gm.LUMA_WINDOW)]
            for _ in range(gm.LUMA_WINDOW)]
    assert gm.LUMA_FILTER[8] == [-1, 4, -11, 40, 40, -11, 4, -1]
    assert sum(gm.LUMA_FILTER[8][:5]) * gm.SAMPLE_MAX == 73656

    plane = gm.inter_luma(luma, 8, 8, 0, 0, 8, 0)
    assert plane[0][3] == 18414
    assert gm.stored_inter(plane[0][3]) == 18414 - 8192

    assert gm.blend_sample(plane[0][3], 0, 0) == 1023
    assert gm.blend_sample(plane[0][4], 0, 0) == 512


# ============================================================================
# Planar and DC of constant neighbors
# ============================================================================

@pytest.mark.parametrize("w, h", [(8, 8), (16, 8), (8, 32), (64, 64), (4, 32)])
@pytest.mark.parametrize("mode", [0, 1])
def test_constant_neighbors(w, h, mode):
    neighbors = {}
    for x in range(-1, 2 * w):
        neighbors[(0, x, -1)] = 701
    for y in range(2 * h):
        neighbors[(0, -1, y)] = 701
    plane = gm.intra_predict(neighbors, 0, w, h, mode)
    assert all(v == 701 for row in plane for v in row)


def test_no_neighbors_give_mid_level():
    plane = gm.intra_predict({}, 0, 8, 8, 1)
    assert all(v == 512 for row in plane for v in row)


# ============================================================================
# Search ties
# ============================================================================

def test_search_tie_prefers_zero():
    desc = Descriptor(16, 16)
    neighbors = constant_neighbors(desc, 40)
    dx, dy, cost = gm.template_search(desc, Config(), flat_window(300).luma, neighbors)
    assert (dx, dy) == (0, 0)
    assert cost == 260 * 4 * 32


def test_search_tie_prefers_earlier_candidate():
    # rows vary, columns do not: every dx of the matching dy costs the same
    desc = Descriptor(16, 16)
    luma = [[(37 * y * y) % 1000 for _ in range(gm.LUMA_WINDOW)] for y in range(gm.LUMA_WINDOW)]
    neighbors = {}
    for position in gm.template_positions(desc):
        x, y = position
        neighbors[(0, x, y)] = luma[gm.LUMA_ORIGIN - 3 + y][gm.LUMA_ORIGIN + x]
    dx, dy, cost = gm.template_search(desc, Config(3, 1), luma, neighbors)
    assert (dx, dy, cost) == (-3, -3, 0)


def test_search_off_gives_zero():
    desc = Descriptor(8, 8)
    luma = [[x * 7 % 1024 for x in range(gm.LUMA_WINDOW)] for _ in range(gm.LUMA_WINDOW)]
    neighbors = constant_neighbors(desc, 90)
    assert gm.template_search(desc, Config(8, 0), luma, neighbors)[:2] == (0, 0)
    assert gm.template_search(desc, Config(0, 1), luma, neighbors)[:2] == (0, 0)
    none = Descriptor(8, 8, above_avail=0, left_avail=0)
    assert gm.template_search(none, Config(), luma, {})[:2] == (0, 0)


# ============================================================================
# Weights
# ============================================================================

def standard_ramp(partition, w, h, x, y):
    # ITU-T H.266 Versatile Video Coding, section 8.5.7.2, written out
    angle_idx = gm.PARTITION_ANGLE[partition]
    distance_idx = gm.PARTITION_DISTANCE[partition]
    displacement_x = angle_idx
    displacement_y = (angle_idx + 8) % 32
    part_flip = 0 if 13 <= angle_idx <= 27 else 1
    shift_hor = 0 if angle_idx % 16 == 8 or (angle_idx % 16 != 0 and h >= w) else 1
    step_w = (distance_idx * w) >> 3
    step_h = (distance_idx * h) >> 3
    if shift_hor == 0:
        offset_x = -w >> 1
        offset_y = (-h >> 1) + (step_h if angle_idx < 16 else -step_h)
    else:
        offset_x = (-w >> 1) + (step_w if angle_idx < 16 else -step_w)
        offset_y = -h >> 1
    weight_idx = (((x + offset_x) << 1) + 1) * gm.DIS_LUT[displacement_x] \
        + (((y + offset_y) << 1) + 1) * gm.DIS_LUT[displacement_y]
    weight_idx_l = 32 + weight_idx if part_flip else 32 - weight_idx
    return min(8, max(0, (weight_idx_l + 4) >> 3))


@pytest.mark.parametrize("w, h", [(8, 8), (16, 64), (64, 8), (32, 16)])
def test_weights(w, h):
    for partition in range(64):
        for code in range(8):
            desc = Descriptor(w, h, partition=partition, blend_code=code).effective()
            mask = gm.luma_weights(desc)
            assert all(0 <= v <= 8 for row in mask for v in row)
            if code == 3:
                for y in range(h):
                    for x in range(w):
                        assert mask[y][x] == standard_ramp(partition, w, h, x, y)


def test_reserved_blend_codes():
    for code in (5, 6, 7):
        assert Descriptor(16, 16, partition=21, blend_code=code).effective().blend_code == 3


# ============================================================================
# Beat counts
# ============================================================================

def test_beat_counts():
    assert len(gm.beat_layout(8, 8)) == 12
    assert len(gm.beat_layout(64, 64)) == 768

    full = Descriptor(64, 64, above_right=16, below_left=16)
    assert gm.return_beat_count(full.effective()) == 115
    example = Descriptor(16, 8, left_avail=0, above_right=1, below_left=2)
    assert gm.return_beat_count(example.effective()) == 13

    beats = gm.window_beats(1, flat_window(5))
    assert len(beats) == 1152
    assert [b >> 120 for b in beats[:2]] == [3, 1]


def test_descriptor_codes():
    raw = Descriptor(16, 8, intra_mode=127, above_right=31, below_left=9, left_avail=0, reserved=77)
    word = gm.encode_descriptor(raw)
    assert gm.decode_descriptor(word) == raw
    effective = raw.effective()
    assert (effective.intra_mode, effective.above_right, effective.below_left) == (0, 4, 0)
    assert gm.decode_config(gm.encode_config(Config(12, 1))).effective() == Config(8, 1)
    assert gm.intake([gm.encode_ignored(2, 1), gm.encode_ignored(3, 0), word]) == [(effective, Config(8, 1))]


# ============================================================================
# Partition case coverage
# ============================================================================

CASE_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def test_partition_case_coverage():
    with open(os.path.join(CASE_ROOT, "partitions", "desc.hex")) as handle:
        packets = [gm.decode_packet(int(line, 16)) for line in handle if line.strip()]
    assert all(kind == "unit" for kind, _ in packets)
    units = [desc for _, desc in packets]
    assert len(units) == 64

    assert {d.partition for d in units} == set(range(64))
    assert {d.blend_code for d in units} == set(range(8))
    assert {d.intra_part for d in units} == {0, 1}
    assert {(d.width, d.height) for d in units} == {(8, 8), (16, 8), (8, 16), (16, 16)}

    # both offset directions, and both aspect sides for every angle
    shifts = set()
    sides = {}
    for d in units:
        angle = gm.PARTITION_ANGLE[d.partition]
        shifts.add(0 if angle % 16 == 8 or (angle % 16 != 0 and d.height >= d.width) else 1)
        sides.setdefault(angle, set()).add(d.height >= d.width)
    assert shifts == {0, 1}
    assert set(sides) == set(gm.PARTITION_ANGLE)
    assert all(side == {False, True} for side in sides.values())


# ============================================================================
# Directed case content
# ============================================================================

def test_near_tie_costs():
    import make_cases as mc
    desc = Descriptor(16, 8, left_avail=0)
    unit = mc.near_tie_unit(desc, (-8, -8), (5, 2), 17, anchor=[(x, -1) for x in range(8)])
    window, sample = unit.content(None, unit, mc.Random(1))
    neighbors, _ = gm.parse_return(desc.effective(), gm.return_beats(desc.effective(), sample))
    template = [(p, neighbors[(0,) + p]) for p in gm.template_positions(desc.effective())]
    costs = sorted(gm.template_cost(template, window.luma, dx, dy) for dx, dy in gm.search_candidates(8)[1:])
    assert gm.template_search(desc.effective(), Config(), window.luma, neighbors)[:2] == (-8, -8)
    assert costs[1] - costs[0] <= 1


def test_fill_unit_shows_substitution():
    import make_cases as mc
    unit = mc.fill_unit(16, 16, 1, 0, 0, 3, 0, above=1, left=0)
    window, sample = unit.content(None, unit, mc.Random(1))
    neighbors, _ = gm.parse_return(unit.desc.effective(), gm.return_beats(unit.desc.effective(), sample))
    plain = gm.predict_unit(unit.desc, Config(0, 0), window, neighbors)
    assert any(w for row in plain.weights[0] for w in row)
    assert mc.flipped_intra(unit.desc, neighbors)[0] != plain.intra[0]
