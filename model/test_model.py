import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mdet_model as model
from mdet_model import MAX

CHANNEL = [[(1024, 0), (200, 100)], [(-150, 180), (900, 300)]]
FLAT_TABLE = [4095] * 16


def random_symbol(rng, levels):
    return (2 * rng.randrange(levels) - (levels - 1),
            2 * rng.randrange(levels) - (levels - 1))


def noiseless_pair(symbol1, symbol2, order, block_index=0, last=0, h=CHANNEL):
    y = model.received_pair(h, symbol1, symbol2)
    return model.encode_symbol(y[0], y[1], order, block_index, last)


def standard_block(eshift=8, table1=FLAT_TABLE, table2=FLAT_TABLE, h=CHANNEL):
    return model.encode_block(h, model.zero_forcing_matrix(h), eshift, table1, table2)


# slicing

def test_slicing_hand_cases():
    # 64 points, eight levels from -7 to 7
    assert model.slice_dimension(0, 8) == (2, 0)
    assert model.slice_dimension(15, 8) == (2, 0)
    assert model.slice_dimension(16, 8) == (3, 2)
    assert model.slice_dimension(31, 8) == (3, 2)
    assert model.slice_dimension(32, 8) == (3, 2)
    assert model.slice_dimension(47, 8) == (3, 2)
    assert model.slice_dimension(48, 8) == (4, 4)
    assert model.slice_dimension(-1, 8) == (2, 0)
    assert model.slice_dimension(-16, 8) == (2, 0)
    assert model.slice_dimension(-17, 8) == (1, -2)
    assert model.slice_dimension(-48, 8) == (1, -2)
    assert model.slice_dimension(-49, 8) == (0, -4)

    # 16 points has one grid only
    for value in (-8192, -100, 0, 100, 8191):
        assert model.slice_dimension(value, 4) == (0, 0)


def test_slicing_edges_of_every_order():
    expected_edges = {4: 0, 8: 4, 16: 12, 32: 28, 64: 60}
    for order in range(8):
        bits, levels = model.order_size(order)
        assert levels == 1 << (min(order, 4) + 2)
        edge = expected_edges[levels]
        assert model.slice_dimension(-8192, levels) == (0, -edge)
        assert model.slice_dimension(8191, levels) == (levels - 4, edge)
        outer = 16 * (levels - 1)
        assert model.slice_dimension(-outer, levels) == (0, -edge)
        assert model.slice_dimension(outer, levels) == (levels - 4, edge)


def test_grid_stays_inside_and_holds_nearest_level():
    for levels in (4, 8, 16, 32, 64):
        top = levels - 1
        for value in range(-8192, 8192):
            first, center = model.slice_dimension(value, levels)
            grid = [center + 2 * n - 3 for n in range(4)]
            assert -top <= grid[0] and grid[3] <= top, (levels, value)
            assert grid == [2 * (first + n) - top for n in range(4)]
            assert -60 <= center <= 60 and center % 2 == 0
            nearest = clamp_to_level(value, levels)
            assert nearest in grid, (levels, value, grid)
            if grid[0] > -top and grid[3] < top:
                assert grid[1] * 16 <= value + 16 and value - 16 < grid[2] * 16


def clamp_to_level(value, levels):
    top = levels - 1
    level = 2 * round((value / 16 + top) / 2) - top
    return max(-top, min(top, level))


def test_constellation_corners():
    for order in range(5):
        bits, levels = model.order_size(order)
        top = levels - 1
        block = standard_block()
        for corner in ((top, top), (top, -top), (-top, top), (-top, -top)):
            word = noiseless_pair(corner, (-corner[0], corner[1]), order)
            result = model.detect_pair(word, block, 0, 0)
            for k in range(2):
                for symbol in result["symbols"][k]:
                    assert abs(symbol[0]) <= top and abs(symbol[1]) <= top
                    assert symbol[0] % 2 == 1 and symbol[1] % 2 == 1
            assert corner in result["symbols"][0]
            assert (-corner[0], corner[1]) in result["symbols"][1]


# labels

def test_gray_labels():
    assert [model.gray(k) for k in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    for levels in (4, 8, 16, 32, 64):
        labels = [model.gray(k) for k in range(levels)]
        assert sorted(labels) == list(range(levels))
        for k in range(levels - 1):
            assert bin(labels[k] ^ labels[k + 1]).count("1") == 1

    # I label in bits 5:0, Q label in bits 11:6
    assert model.candidate_label((0, 0), 0) == 0
    assert model.candidate_label((0, 0), 3) == 0b10
    assert model.candidate_label((0, 0), 12) == 0b10 << 6
    assert model.candidate_label((60, 60), 15) == (model.gray(63) << 6) | model.gray(63)
    assert model.candidate_label((4, 2), 5) == (model.gray(3) << 6) | model.gray(5)


def test_candidate_order_in_grid():
    center = (4, -2)
    assert model.candidate_symbol(center, 0) == (1, -5)
    assert model.candidate_symbol(center, 3) == (7, -5)
    assert model.candidate_symbol(center, 4) == (1, -3)
    assert model.candidate_symbol(center, 15) == (7, 1)


# rounding and saturation

def test_rounding_half_away_from_zero():
    cases = [
        (0, 7, 7), (0, -7, -7), (0, 0, 0),
        (1, 1, 1), (1, -1, -1), (1, 2, 1), (1, -2, -1), (1, 3, 2), (1, -3, -2),
        (2, 2, 1), (2, -2, -1), (2, 5, 1), (2, -5, -1), (2, 6, 2), (2, -6, -2),
        (2, 10, 3), (2, -10, -3), (2, 9, 2), (2, -9, -2),
        (3, 3, 0), (3, -3, 0), (3, 4, 1), (3, -4, -1), (3, 12, 2), (3, -12, -2),
        (4, 0, 0), (4, 24, 2), (4, -24, -2), (4, 23, 1), (4, -23, -1),
    ]
    for shift, difference, expected in cases:
        assert model.llr_value(difference, shift) == expected, (shift, difference)


def test_llr_saturation():
    for shift in range(15):
        assert model.llr_value(MAX, shift) == 15
        assert model.llr_value(-MAX, shift) == -15
    assert model.llr_value(MAX, 15) == 8
    assert model.llr_value(-MAX, 15) == -8
    assert model.llr_value(16, 0) == 15
    assert model.llr_value(-16, 0) == -15
    assert model.llr_value(15, 0) == 15
    assert model.llr_value(61, 2) == 15
    assert model.llr_value(-61, 2) == -15
    assert model.llr_value(57, 2) == 14
    assert model.llr_value(-57, 2) == -14


def test_rounding_matches_real_division():
    for shift in range(16):
        for difference in (-37, -6, -2, -1, 1, 2, 6, 37):
            expected = model.llr_value(difference, shift)
            magnitude = abs(difference) / (1 << shift)
            rounded = int(magnitude + 0.5)
            assert expected == max(-15, min(15, rounded if difference > 0 else -rounded))


def test_metric_saturation():
    table = FLAT_TABLE
    y = [(-2048, -2048), (-2048, -2048)]
    p = [(4000, 4000), (4000, 4000)]
    q = [(4000, 4000), (4000, 4000)]
    stages = model.pair_metric(y, p, q, 0, table, table)
    assert stages["e"] == [(-2048, -2048), (-2048, -2048)]
    assert stages["D"] == [MAX, MAX]
    assert stages["a"] == [(2000, 2000), (2000, 2000)]
    assert stages["idx"] == [15, 15]
    assert stages["m"] == [(MAX * 4095) >> 12] * 2
    assert stages["metric"] == MAX

    # positive error saturates to 2047, just under the distance limit
    y = [(2047, 2047), (0, 0)]
    p = [(-4000, -4000), (0, 0)]
    q = [(-4000, -4000), (0, 0)]
    stages = model.pair_metric(y, p, q, 0, table, [0] * 16)
    assert stages["e"][0] == (2047, 2047)
    assert stages["D"][0] == (2 * 2047 ** 2) >> 5 == 261888
    assert stages["a"][0] == (-2000, -2000)
    assert stages["m"] == [(261888 * 4095) >> 12, 0]
    assert stages["metric"] == 261824

    # energy index and truncating shifts on negative values
    y = [(0, 0), (0, 0)]
    p = [(-5, 3), (0, 0)]
    q = [(0, 0), (0, 0)]
    table = list(range(100, 116))
    stages = model.pair_metric(y, p, q, 1, table, table)
    assert stages["e"][0] == (5, -3)
    assert stages["D"][0] == 34 >> 5 == 1
    assert stages["a"][0] == (-2, 0)
    assert stages["E"][0] == 4
    assert stages["idx"] == [2, 0]
    assert stages["weight"] == [102, 100]
    assert stages["m"] == [0, 0]


def test_pair_metric_hand_case():
    y = [(100, -40), (10, 20)]
    p = [(30, -10), (5, 5)]
    q = [(20, -20), (1, 2)]
    table1 = [16 * k + 1 for k in range(16)]
    table2 = [2000] * 16
    stages = model.pair_metric(y, p, q, 4, table1, table2)
    assert stages["z"] == [(50, -30), (6, 7)]
    assert stages["e"] == [(50, -10), (4, 13)]
    assert stages["D"] == [(2500 + 100) >> 5, (16 + 169) >> 5] == [81, 5]
    assert stages["a"] == [(12, -8), (1, 1)]
    assert stages["E"] == [208, 2]
    assert stages["idx"] == [13, 0]
    assert stages["weight"] == [209, 2000]
    assert stages["m"] == [(81 * 209) >> 12, (5 * 2000) >> 12] == [4, 2]
    assert stages["metric"] == 6


def test_zero_forcing_truncation_and_saturation():
    w = [[(1024, 0), (0, 0)], [(0, 0), (0, 1024)]]
    assert model.zero_forcing(w, [(-1, 5), (3, -7)]) == [(-1, 5), (7, 3)]
    w = [[(2047, 2047), (2047, 2047)], [(-2048, -2048), (-2048, -2048)]]
    y = [(2047, -2048), (2047, -2048)]
    x = model.zero_forcing(w, y)
    assert x == [(8191, -4), (-8192, 4)]
    w = [[(1, 0), (0, 0)], [(0, 0), (0, 0)]]
    assert model.zero_forcing(w, [(1023, -1), (0, 0)]) == [(0, -1), (0, 0)]


def test_image_truncation():
    assert model.image((64, 0), (3, -5)) == (3, -5)
    assert model.image((1, 0), (-1, 1)) == (-1, 0)
    assert model.image((-2048, -2048), (63, -63)) == (-4032, 0)
    assert model.image((-2048, -2048), (-63, 63)) == (4032, 0)
    assert model.image((-2048, 2047), (63, 63)) == ((-2048 * 63 - 2047 * 63) >> 6, (-2048 * 63 + 2047 * 63) >> 6)


# whole pairs

def test_noiseless_pair_every_order():
    rng = random.Random(7)
    for order in range(8):
        bits, levels = model.order_size(order)
        block = standard_block()
        for trial in range(12):
            shift = rng.randrange(4)
            symbol1 = random_symbol(rng, levels)
            symbol2 = random_symbol(rng, levels)
            word = noiseless_pair(symbol1, symbol2, order, last=trial % 2)
            result = model.detect_pair(word, block, shift, trial)
            i = result["symbols"][0].index(symbol1)
            j = result["symbols"][1].index(symbol2)
            assert result["metric"][i][j] == 0
            assert min(min(row) for row in result["metric"]) == 0
            sent = [result["label1"][i], result["label2"][j]]
            for n, llr in enumerate(result["llr"]):
                stream, bit = divmod(n, model.LABEL_BITS)
                if bit % 6 >= bits:
                    assert llr == 0
                elif (sent[stream] >> bit) & 1:
                    assert llr < 0, (order, trial, n, llr)
                else:
                    assert llr > 0, (order, trial, n, llr)
            decoded = model.decode_llr_word(result["word"])
            assert decoded["llr"] == result["llr"]
            assert decoded["order"] == order
            assert decoded["tag"] == trial % 16
            assert decoded["last"] == trial % 2


def test_minima_and_trees_against_definition():
    rng = random.Random(11)
    table1 = [rng.randrange(4096) for _ in range(16)]
    table2 = [rng.randrange(4096) for _ in range(16)]
    block = standard_block(eshift=10, table1=table1, table2=table2)
    for trial in range(20):
        order = rng.randrange(8)
        bits, levels = model.order_size(order)
        y = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(2)]
        word = model.encode_symbol(y[0], y[1], order, 3, 0)
        result = model.detect_pair(word, block, rng.randrange(16), trial)
        metric = result["metric"]
        for bit in range(12):
            for value in range(2):
                stream2 = [metric[i][j] for i in range(16) for j in range(16)
                           if (result["label2"][j] >> bit) & 1 == value]
                stream1 = [metric[i][j] for i in range(16) for j in range(16)
                           if (result["label1"][i] >> bit) & 1 == value]
                assert result["M2"][bit][value] == min(stream2, default=MAX)
                assert result["M1"][bit][value] == min(stream1, default=MAX)
                for i in range(16):
                    own = [metric[i][j] for j in range(16)
                           if (result["label2"][j] >> bit) & 1 == value]
                    assert result["minima"][i][2 * bit + value] == min(own, default=MAX)
        for i in range(16):
            assert result["tile_minimum"][i] == min(metric[i])
        for n in range(24):
            stream, bit = divmod(n, 12)
            tree = (result["M1"], result["M2"])[stream]
            if bit % 6 >= bits:
                assert result["llr"][n] == 0
            else:
                assert result["llr"][n] == model.llr_value(tree[bit][1] - tree[bit][0], result["shift"])


def test_missing_label_value_saturates():
    # a 256-point grid at the edge holds only one value of the top label bit
    order = 2
    block = standard_block()
    word = noiseless_pair((-15, -15), (15, 15), order)
    result = model.detect_pair(word, block, 0, 0)
    assert result["grid"][0] == (0, -12)
    for bit in (3, 9):
        assert result["M1"][bit][1] == MAX
        assert result["llr"][bit] == 15
    assert result["grid"][2] == (12, 12)
    for bit in (3, 9):
        assert result["M2"][bit][0] == MAX
        assert result["llr"][12 + bit] == -15


def test_orders_above_four_act_as_four():
    rng = random.Random(3)
    block = standard_block()
    for _ in range(5):
        y = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(2)]
        reference = model.detect_pair(model.encode_symbol(y[0], y[1], 4, 0, 1), block, 2, 9)
        for order in (5, 6, 7):
            result = model.detect_pair(model.encode_symbol(y[0], y[1], order, 0, 1), block, 2, 9)
            assert result["llr"] == reference["llr"]
            assert result["word"] == reference["word"] ^ ((order ^ 4) << 124)


# packing

def test_symbol_word_positions():
    word = model.encode_symbol((-1, 0), (0, 0), 0, 0, 0)
    assert word == 0xFFF
    word = model.encode_symbol((0, 1), (-2048, 2047), 5, 9, 1)
    assert word == (1 << 12) | (0x800 << 24) | (0x7FF << 36) | (5 << 48) | (9 << 51) | (1 << 55)
    assert model.decode_symbol(word) == {"y1": (0, 1), "y2": (-2048, 2047),
                                         "order": 5, "block": 9, "last": 1}
    assert word >> 56 == 0


def test_block_word_positions():
    h = [[(1, 2), (3, 4)], [(5, 6), (7, -1)]]
    w = [[(8, 9), (10, 11)], [(12, 13), (14, -2048)]]
    table1 = list(range(16))
    table2 = [4095 - k for k in range(16)]
    words = model.encode_block(h, w, 21, table1, table2)
    assert len(words) == 4 and words[3] == 0
    for position, value in enumerate([1, 2, 3, 4, 5, 6, 7, 0xFFF, 8, 9, 10, 11, 12, 13, 14, 0x800]):
        assert model.field(words[0], 12 * position, 12) == value
    assert model.field(words[0], 192, 5) == 21
    assert words[0] >> 197 == 0
    assert model.field(words[1], 12 * 5, 12) == 5
    assert model.field(words[2], 12 * 15, 12) == 4080
    assert words[1] >> 192 == 0
    decoded = model.decode_block(words)
    assert decoded == {"h": h, "w": w, "eshift": 21, "table1": table1, "table2": table2}


def test_channel_beat_format():
    words = model.encode_block(CHANNEL, model.zero_forcing_matrix(CHANNEL), 8,
                               list(range(16)), list(range(16, 32)))
    beats = model.channel_beats(13, words)
    assert len(beats) == 8
    for number, beat in enumerate(beats):
        word_index, half = divmod(number, 2)
        assert beat >> 128 == 0
        assert model.field(beat, 120, 1) == 0
        assert model.field(beat, 121, 1) == half
        assert model.field(beat, 122, 2) == word_index
        assert model.field(beat, 124, 4) == 13
        assert model.field(beat, 0, 120) == model.field(words[word_index], 120 * half, 120)

    detector = model.Detector()
    for beat in beats:
        detector.chan_beat(beat)
    assert detector.channel_memory[13] == words


def test_high_half_takes_last_low_half():
    detector = model.Detector()
    detector.chan_beat(model.channel_beat(2, 1, 0, 0xAAA))
    detector.chan_beat(model.channel_beat(5, 3, 0, 0x555))
    detector.chan_beat(model.channel_beat(7, 0, 1, 0x3))
    assert detector.channel_memory[7][0] == (0x3 << 120) | 0x555
    assert detector.channel_memory[2][1] == 0
    detector.chan_beat(model.channel_beat(7, 2, 1, 0x1))
    assert detector.channel_memory[7][2] == (0x1 << 120) | 0x555


def test_llr_word_positions():
    llrs = [0] * 24
    llrs[0] = 1
    llrs[23] = -1
    llrs[12] = -15
    word = model.pack_llr_word(llrs, 17, 6, 1)
    assert model.field(word, 0, 5) == 1
    assert model.field(word, 115, 5) == 0b11111
    assert model.field(word, 60, 5) == 0b10001
    assert model.field(word, 5, 55) == 0
    assert model.field(word, 120, 4) == 1
    assert model.field(word, 124, 3) == 6
    assert model.field(word, 127, 1) == 1
    assert word >> 128 == 0
    assert model.decode_llr_word(word) == {"llr": llrs, "tag": 1, "order": 6, "last": 1}


def test_tile_groups_positions():
    minima = [1000 * n + 1 for n in range(24)]
    groups = model.tile_groups(minima)
    assert len(groups) == 6
    for n, value in enumerate(minima):
        group, slot = divmod(n, 4)
        assert model.field(groups[group], 18 * slot, 18) == value
    assert all(group >> 72 == 0 for group in groups)
    assert model.tile_groups([MAX] * 24) == [(1 << 72) - 1] * 6


def test_broadcast_word_positions():
    rng = random.Random(5)
    block = standard_block(eshift=19, table1=list(range(16)), table2=list(range(100, 116)))
    h = model.decode_block(block)["h"]
    for lanes in (1, 2):
        slot = model.slot_cycles(lanes)
        width = model.broadcast_width(lanes)
        assert width == 148 + 64 * lanes
        word = noiseless_pair((-5, 3), (7, -1), 1)
        result = model.detect_pair(word, block, 0, 0, lanes=lanes)
        writes = [None] * slot
        writes[1] = (1, 9, 1234, 4000)
        words = model.broadcast_words(word, block, 1, lanes=lanes, table_write=writes)
        assert len(words) == slot
        for cycle, data in enumerate(words):
            assert data >> width == 0
            fields = model.decode_broadcast(data, lanes=lanes)
            assert fields["first"] == int(cycle == 0)
            assert fields["last"] == int(cycle == slot - 1)
            assert fields["set"] == 1
            assert fields["eshift"] == 19
            assert fields["y1"] == result["y"][0] and fields["y2"] == result["y"][1]
            assert fields["h11"] == h[0][0] and fields["h21"] == h[1][0]
            assert fields["center"] == result["center"][0]
            for lane in range(lanes):
                j = lanes * cycle + lane
                assert fields["lanes"][lane]["q1"] == result["q"][j][0]
                assert fields["lanes"][lane]["q2"] == result["q"][j][1]
                assert fields["lanes"][lane]["label2"] == result["label2"][j]
            if cycle == 1:
                assert (fields["table_write_valid"], fields["table_write_set"],
                        fields["table_write_index"], fields["table_write_weight1"],
                        fields["table_write_weight2"]) == (1, 1, 9, 1234, 4000)
            else:
                assert data >> (118 + 64 * lanes) == 0

    # raw positions with two lanes
    words = model.broadcast_words(word, block, 0, lanes=2)
    assert model.field(words[0], 0, 3) == 0b001
    assert model.field(words[7], 0, 3) == 0b010
    assert model.field(words[0], 8, 12) == result["y"][0][0] & 0xFFF
    assert model.field(words[0], 104, 7) == result["center"][0][0] & 0x7F
    assert model.field(words[3], 182 + 52, 12) == result["label2"][7]
    assert model.signed_field(words[3], 182 + 26, 13) == result["q"][7][1][0]
    assert model.table_write_field(1, 15, 4095, 0) == 0b1 | 0b10 | (15 << 2) | (4095 << 6)


def test_tile_view_matches_pair():
    rng = random.Random(21)
    table1 = [rng.randrange(4096) for _ in range(16)]
    table2 = [rng.randrange(4096) for _ in range(16)]
    block = standard_block(eshift=9, table1=table1, table2=table2)
    for lanes in (1, 2):
        tables = [[[0] * 16, [0] * 16], [[0] * 16, [0] * 16]]
        writes = model.block_table_writes(block, 1)
        slot = model.slot_cycles(lanes)
        for start in range(0, 16, slot):
            loading = model.broadcast_words(0, block, 0, lanes, table_write=writes[start:start + slot])
            model.apply_table_writes(tables, loading, lanes)
        assert tables[1] == [table1, table2] and tables[0] == [[0] * 16, [0] * 16]

        y = [(rng.randrange(-900, 900), rng.randrange(-900, 900)) for _ in range(2)]
        word = model.encode_symbol(y[0], y[1], 3, 1, 0)
        result = model.detect_pair(word, block, 0, 0, lanes=lanes)
        words = model.broadcast_words(word, block, 1, lanes)
        for i in range(16):
            tile = model.tile_slot(words, i, tables, lanes)
            assert tile["p"] == result["p"][i]
            assert tile["metric"] == result["metric"][i]
            assert tile["minima"] == result["minima"][i]
            assert model.decode_groups(tile["groups"]) == result["minima"][i]


def test_metric_saturation_through_a_pair():
    # a zero matrix puts the grid at the center, far from a received corner
    h = [[(2047, 0), (2047, 0)], [(2047, 0), (2047, 0)]]
    zero = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
    block = model.encode_block(h, zero, 0, FLAT_TABLE, FLAT_TABLE)
    word = model.encode_symbol((-2048, -2048), (-2048, -2048), 0, 0, 0)
    result = model.detect_pair(word, block, 0, 0)
    assert result["x"] == [(0, 0), (0, 0)]
    assert [row.count(MAX) for row in result["metric"]] == [16] * 16
    assert result["minima"][0][0] == MAX and result["minima"][0][1] == MAX
    assert result["llr"] == [0] * 24


def test_range_checks():
    for bad in (lambda: model.encode_symbol((2048, 0), (0, 0), 0, 0, 0),
                lambda: model.encode_symbol((0, 0), (0, 0), 8, 0, 0),
                lambda: model.encode_block(CHANNEL, CHANNEL, 32, FLAT_TABLE, FLAT_TABLE),
                lambda: model.pack_llr_word([16] + [0] * 23, 0, 0, 0),
                lambda: model.detect_pair(0, standard_block(), 16, 0),
                lambda: model.slot_cycles(3)):
        try:
            bad()
        except ValueError:
            continue
        raise AssertionError("out-of-range input accepted")


# stream

def load_block(detector, block_index, words):
    for beat in model.channel_beats(block_index, words):
        detector.chan_beat(beat)


def test_stream_frames_and_shift():
    rng = random.Random(9)
    detector = model.Detector()
    block = standard_block()
    load_block(detector, 0, block)
    pairs = []
    for n in range(6):
        pairs.append(noiseless_pair(random_symbol(rng, 8), random_symbol(rng, 8), 1, 0, last=int(n in (2, 5))))

    detector.set_shift(3)
    detector.pair(pairs[0])
    detector.set_shift(0)
    detector.pair(pairs[1])
    detector.pair(pairs[2])
    detector.pair(pairs[3])
    detector.set_shift(5)
    detector.pair(pairs[4])
    detector.pair(pairs[5])

    shifts = [3, 3, 3, 0, 0, 0]
    expected = [model.detect_pair(pairs[n], block, shifts[n], n)["word"] for n in range(6)]
    assert detector.words() == expected
    assert [model.decode_llr_word(word)["tag"] for word in detector.words()] == list(range(6))


def test_stream_sequence_wraps():
    detector = model.Detector()
    load_block(detector, 0, standard_block())
    word = noiseless_pair((1, 1), (-1, -1), 0)
    for _ in range(1030):
        detector.pair(word)
    tags = [model.decode_llr_word(word)["tag"] for word in detector.words()]
    assert tags[:20] == [n % 16 for n in range(20)]
    assert tags[1024:1030] == [0, 1, 2, 3, 4, 5]
    assert detector.sequence == 1030 % 1024


def test_stream_block_update_seen_at_next_load():
    rng = random.Random(13)
    detector = model.Detector(keep_detail=True)
    old = standard_block(eshift=8)
    new = standard_block(eshift=8, table1=[1000] * 16, table2=[1000] * 16)
    other = standard_block(eshift=3)
    load_block(detector, 4, old)
    load_block(detector, 6, other)
    pair_a = noiseless_pair(random_symbol(rng, 16), random_symbol(rng, 16), 2, 4)
    pair_b = noiseless_pair(random_symbol(rng, 16), random_symbol(rng, 16), 2, 6)
    rng_y = [(rng.randrange(-500, 500), rng.randrange(-500, 500)) for _ in range(2)]
    pair_c = model.encode_symbol(rng_y[0], rng_y[1], 2, 4, 0)

    detector.pair(pair_a)
    load_block(detector, 4, new)
    detector.pair(pair_c)
    detector.pair(pair_b)
    detector.pair(pair_c)

    expected = [
        model.detect_pair(pair_a, old, 0, 0)["word"],
        model.detect_pair(pair_c, old, 0, 1)["word"],
        model.detect_pair(pair_b, other, 0, 2)["word"],
        model.detect_pair(pair_c, new, 0, 3)["word"],
    ]
    assert detector.words() == expected
    assert detector.detail[1]["metric"] != detector.detail[3]["metric"]


def test_stream_resets():
    rng = random.Random(17)
    detector = model.Detector()
    block = standard_block()
    load_block(detector, 2, block)
    pairs = [model.encode_symbol((rng.randrange(-600, 600), rng.randrange(-600, 600)),
                                 (rng.randrange(-600, 600), rng.randrange(-600, 600)), 3, 2, 0)
             for _ in range(4)]

    # a core reset keeps the channel memory and the shift register
    detector.set_shift(4)
    detector.pair(pairs[0])
    detector.pair(pairs[1])
    detector.reset_core()
    assert detector.words() == []
    detector.pair(pairs[2])
    assert detector.words() == [model.detect_pair(pairs[2], block, 4, 0)["word"]]

    # a register reset leaves the open frame on its sampled shift
    detector.reset_cfg()
    detector.pair(pairs[3])
    last_pair = pairs[0] | (1 << 55)
    detector.pair(last_pair)
    detector.pair(pairs[1])
    assert detector.words()[1:] == [
        model.detect_pair(pairs[3], block, 4, 1)["word"],
        model.detect_pair(last_pair, block, 4, 2)["word"],
        model.detect_pair(pairs[1], block, 0, 3)["word"],
    ]


def test_stream_reload_after_core_reset():
    detector = model.Detector()
    first = standard_block(eshift=8)
    second = standard_block(eshift=8, table1=[50] * 16, table2=[60] * 16)
    load_block(detector, 1, first)
    pair = model.encode_symbol((300, -200), (-100, 50), 4, 1, 0)
    detector.pair(pair)
    load_block(detector, 1, second)
    detector.pair(pair)
    before = detector.words()
    detector.reset_core()
    detector.pair(pair)
    assert before == [
        model.detect_pair(pair, first, 0, 0)["word"],
        model.detect_pair(pair, first, 0, 1)["word"],
    ]
    assert detector.words() == [model.detect_pair(pair, second, 0, 0)["word"]]
    assert before[0] != detector.words()[0]


def run_all():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(run_all())
