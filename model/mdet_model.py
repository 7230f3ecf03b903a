LANES = 2
TILES = 16
CANDIDATES = 16
BLOCKS = 16
BLOCK_WORDS = 4
MAX = (1 << 18) - 1
LABEL_BITS = 12
HALF_BITS = 6
MINIMA = 24
GROUPS = 6
METRIC_WIDTH = 18
LLR_WIDTH = 5
LLR_LIMIT = 15
SEQUENCE_MODULUS = 1024
PAYLOAD_WIDTH = 120

BROADCAST_BASE = 118
LANE_WIDTH = 64
TABLE_WRITE_WIDTH = 30


def slot_cycles(lanes=LANES):
    check_lanes(lanes)
    return CANDIDATES // lanes


def broadcast_width(lanes=LANES):
    check_lanes(lanes)
    return BROADCAST_BASE + LANE_WIDTH * lanes + TABLE_WRITE_WIDTH


def check_lanes(lanes):
    if lanes not in (1, 2):
        raise ValueError(f"lanes must be 1 or 2, not {lanes}")


# bit fields

def mask(width):
    return (1 << width) - 1


def field(word, low, width):
    return (word >> low) & mask(width)


def signed_field(word, low, width):
    value = field(word, low, width)
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_signed(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit {width} bits signed")
    return value & mask(width)


def pack_unsigned(value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits unsigned")
    return value


# arithmetic

def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, width):
    return clamp(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def order_size(order):
    """Return (m, L): label bits and PAM levels per dimension."""
    if not 0 <= order <= 7:
        raise ValueError(f"order code {order} is not 3 bits")
    bits = min(order, 4) + 2
    return bits, 1 << bits


def gray(index):
    return index ^ (index >> 1)


# symbol pair word

def encode_symbol(y1, y2, order, block, last):
    word = pack_signed(y1[0], 12)
    word |= pack_signed(y1[1], 12) << 12
    word |= pack_signed(y2[0], 12) << 24
    word |= pack_signed(y2[1], 12) << 36
    word |= pack_unsigned(order, 3) << 48
    word |= pack_unsigned(block, 4) << 51
    word |= pack_unsigned(int(last), 1) << 55
    return word


def decode_symbol(word):
    return {
        "y1": (signed_field(word, 0, 12), signed_field(word, 12, 12)),
        "y2": (signed_field(word, 24, 12), signed_field(word, 36, 12)),
        "order": field(word, 48, 3),
        "block": field(word, 51, 4),
        "last": field(word, 55, 1),
    }


# channel block

def encode_block(h, w, eshift, table1, table2):
    """h[r][k] is h_(r+1)(k+1) and w[k][r] is w_(k+1)(r+1), both (re, im)."""
    word0 = 0
    position = 0
    for matrix in (h, w):
        for row in range(2):
            for column in range(2):
                for part in matrix[row][column]:
                    word0 |= pack_signed(part, 12) << position
                    position += 12
    word0 |= pack_unsigned(eshift, 5) << 192

    tables = []
    for table in (table1, table2):
        if len(table) != 16:
            raise ValueError("a weight table has 16 entries")
        word = 0
        for index, weight in enumerate(table):
            word |= pack_unsigned(weight, 12) << (12 * index)
        tables.append(word)
    return [word0, tables[0], tables[1], 0]


def decode_block(words):
    word0 = words[0]
    matrices = []
    position = 0
    for _ in range(2):
        matrix = [[None, None], [None, None]]
        for row in range(2):
            for column in range(2):
                matrix[row][column] = (signed_field(word0, position, 12),
                                       signed_field(word0, position + 12, 12))
                position += 24
        matrices.append(matrix)
    tables = [[field(words[t], 12 * k, 12) for k in range(16)] for t in (1, 2)]
    return {
        "h": matrices[0],
        "w": matrices[1],
        "eshift": field(word0, 192, 5),
        "table1": tables[0],
        "table2": tables[1],
    }


def channel_beat(block_index, word_index, half, payload):
    beat = pack_unsigned(payload, PAYLOAD_WIDTH)
    beat |= pack_unsigned(half, 1) << 121
    beat |= pack_unsigned(word_index, 2) << 122
    beat |= pack_unsigned(block_index, 4) << 124
    return beat


def channel_beats(block_index, words):
    beats = []
    for word_index, word in enumerate(words):
        if word >> (2 * PAYLOAD_WIDTH):
            raise ValueError(f"word {word_index} has bits above 239")
        beats.append(channel_beat(block_index, word_index, 0,
                                  field(word, 0, PAYLOAD_WIDTH)))
        beats.append(channel_beat(block_index, word_index, 1,
                                  field(word, PAYLOAD_WIDTH, PAYLOAD_WIDTH)))
    return beats


def zero_forcing_matrix(h):
    """Inverse of H scaled to give x in 1/16 PAM units, saturated to 12 bits."""
    a, b, c, d = (complex(h[r][k][0], h[r][k][1]) / 64
                  for r in range(2) for k in range(2))
    determinant = a * d - b * c
    inverse = [[d / determinant, -b / determinant],
               [-c / determinant, a / determinant]]
    return [[(saturate(round(inverse[k][r].real * 16384), 12),
              saturate(round(inverse[k][r].imag * 16384), 12))
             for r in range(2)] for k in range(2)]


def received_pair(h, symbol1, symbol2):
    """Noiseless received pair made of the same images the tiles compute."""
    received = []
    for r in range(2):
        p = image(h[r][0], symbol1)
        q = image(h[r][1], symbol2)
        received.append((p[0] + q[0], p[1] + q[1]))
    return received


# front end

def zero_forcing(w, y):
    x = []
    for k in range(2):
        real = 0
        imaginary = 0
        for r in range(2):
            real += w[k][r][0] * y[r][0] - w[k][r][1] * y[r][1]
            imaginary += w[k][r][0] * y[r][1] + w[k][r][1] * y[r][0]
        x.append((saturate(real >> 10, 14), saturate(imaginary >> 10, 14)))
    return x


def slice_dimension(value, levels):
    """Return (k0, c) of one dimension."""
    offset = value + 16 * (levels - 1)
    index = offset >> 5
    first = clamp(index - 1, 0, levels - 4)
    return first, 2 * first + 4 - levels


def candidate_symbol(center, index):
    return (center[0] + 2 * (index % 4) - 3, center[1] + 2 * (index // 4) - 3)


def candidate_label(first, index):
    return gray(first[0] + index % 4) | (gray(first[1] + index // 4) << HALF_BITS)


def image(h, symbol):
    return ((h[0] * symbol[0] - h[1] * symbol[1]) >> 6,
            (h[0] * symbol[1] + h[1] * symbol[0]) >> 6)


# tile

def pair_metric(y, p, q, eshift, table1, table2):
    """Weighted metric of one candidate pair, with every antenna's steps."""
    stages = {"z": [], "e": [], "D": [], "a": [], "E": [], "idx": [],
              "weight": [], "m": []}
    for r, table in enumerate((table1, table2)):
        z = (p[r][0] + q[r][0], p[r][1] + q[r][1])
        error = (saturate(y[r][0] - z[0], 12), saturate(y[r][1] - z[1], 12))
        distance = min(MAX, (error[0] ** 2 + error[1] ** 2) >> 5)
        amplitude = (z[0] >> 2, z[1] >> 2)
        energy = amplitude[0] ** 2 + amplitude[1] ** 2
        index = min(15, energy >> eshift)
        weight = table[index]
        weighted = (distance * weight) >> 12
        for name, value in (("z", z), ("e", error), ("D", distance),
                            ("a", amplitude), ("E", energy), ("idx", index),
                            ("weight", weight), ("m", weighted)):
            stages[name].append(value)
    stages["metric"] = min(MAX, stages["m"][0] + stages["m"][1])
    return stages


def running_minima(metrics, labels):
    minima = [MAX] * MINIMA
    for metric, label in zip(metrics, labels):
        for bit in range(LABEL_BITS):
            n = 2 * bit + ((label >> bit) & 1)
            minima[n] = min(minima[n], metric)
    return minima


def tile_groups(minima_of_tile):
    groups = []
    for group in range(GROUPS):
        data = 0
        for slot in range(4):
            value = minima_of_tile[4 * group + slot]
            data |= pack_unsigned(value, METRIC_WIDTH) << (METRIC_WIDTH * slot)
        groups.append(data)
    return groups


def decode_groups(groups):
    return [field(groups[n // 4], METRIC_WIDTH * (n % 4), METRIC_WIDTH)
            for n in range(MINIMA)]


def apply_table_writes(tables, words, lanes=LANES):
    """tables[s][r] is the antenna r+1 table of set s, updated in place."""
    position = BROADCAST_BASE + LANE_WIDTH * lanes
    for word in words:
        write = field(word, position, TABLE_WRITE_WIDTH)
        if write & 1:
            set_select = field(write, 1, 1)
            index = field(write, 2, 4)
            tables[set_select][0][index] = field(write, 6, 12)
            tables[set_select][1][index] = field(write, 18, 12)


def tile_slot(words, tile_index, tables, lanes=LANES):
    """What one tile computes from the bc_data words of one pair slot."""
    first = decode_broadcast(words[0], lanes)
    symbol = candidate_symbol(first["center"], tile_index)
    p = [image(first["h11"], symbol), image(first["h21"], symbol)]
    table1, table2 = tables[first["set"]]
    metrics = []
    labels = []
    for word in words:
        fields = decode_broadcast(word, lanes)
        for lane in fields["lanes"]:
            stages = pair_metric([fields["y1"], fields["y2"]], p,
                                 [lane["q1"], lane["q2"]], fields["eshift"],
                                 table1, table2)
            metrics.append(stages["metric"])
            labels.append(lane["label2"])
    minima = running_minima(metrics, labels)
    return {"p": p, "metric": metrics, "minima": minima,
            "groups": tile_groups(minima)}


# llr formation

def round_shift(difference, shift):
    if shift == 0:
        return difference
    magnitude = (abs(difference) + (1 << (shift - 1))) >> shift
    return magnitude if difference >= 0 else -magnitude


def llr_value(difference, shift):
    return clamp(round_shift(difference, shift), -LLR_LIMIT, LLR_LIMIT)


def pack_llr_word(llrs, sequence, order, last):
    word = 0
    for n, llr in enumerate(llrs):
        if not -LLR_LIMIT <= llr <= LLR_LIMIT:
            raise ValueError(f"LLR {n} is {llr}")
        word |= pack_signed(llr, LLR_WIDTH) << (LLR_WIDTH * n)
    word |= (sequence % 16) << 120
    word |= pack_unsigned(order, 3) << 124
    word |= pack_unsigned(int(last), 1) << 127
    return word


def decode_llr_word(word):
    return {
        "llr": [signed_field(word, LLR_WIDTH * n, LLR_WIDTH) for n in range(MINIMA)],
        "tag": field(word, 120, 4),
        "order": field(word, 124, 3),
        "last": field(word, 127, 1),
    }


# one pair

def as_block(block):
    if isinstance(block, dict):
        return block
    return decode_block(block)


def front_end(symbol, block):
    bits, levels = order_size(symbol["order"])
    y = [symbol["y1"], symbol["y2"]]
    x = zero_forcing(block["w"], y)

    grid = [slice_dimension(value, levels)
            for value in (x[0][0], x[0][1], x[1][0], x[1][1])]
    first = [(grid[0][0], grid[1][0]), (grid[2][0], grid[3][0])]
    center = [(grid[0][1], grid[1][1]), (grid[2][1], grid[3][1])]

    symbols = [[candidate_symbol(center[k], i) for i in range(CANDIDATES)]
               for k in range(2)]
    labels = [[candidate_label(first[k], i) for i in range(CANDIDATES)]
              for k in range(2)]
    h = block["h"]
    q = [[image(h[r][1], symbols[1][j]) for r in range(2)]
         for j in range(CANDIDATES)]
    return {
        "bits": bits,
        "levels": levels,
        "y": y,
        "x": x,
        "grid": grid,
        "first": first,
        "center": center,
        "symbols": symbols,
        "label1": labels[0],
        "label2": labels[1],
        "q": q,
    }


def detect_pair(sym_word, block, shift, seq, lanes=LANES):
    """Every stage value of one pair. The block is decode_block's dict or its words."""
    check_lanes(lanes)
    if not 0 <= shift <= 15:
        raise ValueError(f"LLR shift {shift} is not 4 bits")
    symbol = decode_symbol(sym_word)
    block = as_block(block)
    result = front_end(symbol, block)
    y = result["y"]
    h = block["h"]

    # tiles
    p = [[image(h[r][0], result["symbols"][0][i]) for r in range(2)]
         for i in range(TILES)]
    metric = [[pair_metric(y, p[i], result["q"][j], block["eshift"],
                           block["table1"], block["table2"])["metric"]
               for j in range(CANDIDATES)] for i in range(TILES)]
    minima = [running_minima(metric[i], result["label2"]) for i in range(TILES)]
    tile_minimum = [min(minima[i][0], minima[i][1]) for i in range(TILES)]

    # minimum trees
    M1 = [[MAX, MAX] for _ in range(LABEL_BITS)]
    M2 = [[MAX, MAX] for _ in range(LABEL_BITS)]
    for bit in range(LABEL_BITS):
        for value in range(2):
            M2[bit][value] = min(minima[i][2 * bit + value] for i in range(TILES))
        for i in range(TILES):
            value = (result["label1"][i] >> bit) & 1
            M1[bit][value] = min(M1[bit][value], tile_minimum[i])

    # llrs
    llr = []
    for tree in (M1, M2):
        for bit in range(LABEL_BITS):
            if bit % HALF_BITS >= result["bits"]:
                llr.append(0)
            else:
                llr.append(llr_value(tree[bit][1] - tree[bit][0], shift))

    result.update({
        "symbol": symbol,
        "shift": shift,
        "sequence": seq % SEQUENCE_MODULUS,
        "p": p,
        "metric": metric,
        "minima": minima,
        "tile_minimum": tile_minimum,
        "M1": M1,
        "M2": M2,
        "llr": llr,
        "word": pack_llr_word(llr, seq, symbol["order"], symbol["last"]),
    })
    return result


# broadcast word

def table_write_field(set_select, index, weight1, weight2):
    value = 1
    value |= pack_unsigned(set_select, 1) << 1
    value |= pack_unsigned(index, 4) << 2
    value |= pack_unsigned(weight1, 12) << 6
    value |= pack_unsigned(weight2, 12) << 18
    return value


def block_table_writes(block, set_select):
    """The 16 table writes of a block load, one per span cycle."""
    block = as_block(block)
    return [(set_select, index, block["table1"][index], block["table2"][index])
            for index in range(16)]


def broadcast_words(sym_word, block, set_select, lanes=LANES, table_write=None):
    """bc_data of each slot cycle. Each entry of table_write is None or
    (set, index, weight1, weight2)."""
    slot = slot_cycles(lanes)
    symbol = decode_symbol(sym_word)
    block = as_block(block)
    result = front_end(symbol, block)
    if table_write is None:
        table_write = [None] * slot
    if len(table_write) != slot:
        raise ValueError(f"table_write needs {slot} entries")

    common = pack_unsigned(set_select, 1) << 2
    common |= pack_unsigned(block["eshift"], 5) << 3
    position = 8
    for part in (*symbol["y1"], *symbol["y2"]):
        common |= pack_signed(part, 12) << position
        position += 12
    for r in range(2):
        for part in block["h"][r][0]:
            common |= pack_signed(part, 12) << position
            position += 12
    common |= pack_signed(result["center"][0][0], 7) << 104
    common |= pack_signed(result["center"][0][1], 7) << 111

    words = []
    for cycle in range(slot):
        word = common
        word |= int(cycle == 0)
        word |= int(cycle == slot - 1) << 1
        for lane in range(lanes):
            j = lanes * cycle + lane
            base = BROADCAST_BASE + LANE_WIDTH * lane
            q1, q2 = result["q"][j]
            word |= pack_signed(q1[0], 13) << base
            word |= pack_signed(q1[1], 13) << (base + 13)
            word |= pack_signed(q2[0], 13) << (base + 26)
            word |= pack_signed(q2[1], 13) << (base + 39)
            word |= pack_unsigned(result["label2"][j], 12) << (base + 52)
        if table_write[cycle] is not None:
            word |= table_write_field(*table_write[cycle]) << (BROADCAST_BASE + LANE_WIDTH * lanes)
        words.append(word)
    return words


def decode_broadcast(word, lanes=LANES):
    lanes_decoded = []
    for lane in range(lanes):
        base = BROADCAST_BASE + LANE_WIDTH * lane
        lanes_decoded.append({
            "q1": (signed_field(word, base, 13), signed_field(word, base + 13, 13)),
            "q2": (signed_field(word, base + 26, 13), signed_field(word, base + 39, 13)),
            "label2": field(word, base + 52, 12),
        })
    table = BROADCAST_BASE + LANE_WIDTH * lanes
    return {
        "first": field(word, 0, 1),
        "last": field(word, 1, 1),
        "set": field(word, 2, 1),
        "eshift": field(word, 3, 5),
        "y1": (signed_field(word, 8, 12), signed_field(word, 20, 12)),
        "y2": (signed_field(word, 32, 12), signed_field(word, 44, 12)),
        "h11": (signed_field(word, 56, 12), signed_field(word, 68, 12)),
        "h21": (signed_field(word, 80, 12), signed_field(word, 92, 12)),
        "center": (signed_field(word, 104, 7), signed_field(word, 111, 7)),
        "lanes": lanes_decoded,
        "table_write_valid": field(word, table, 1),
        "table_write_set": field(word, table + 1, 1),
        "table_write_index": field(word, table + 2, 4),
        "table_write_weight1": field(word, table + 6, 12),
        "table_write_weight2": field(word, table + 18, 12),
    }


# stream

class Detector:
    """Pair stream at the ports, in transfer order and without timing."""

    def __init__(self, lanes=LANES, keep_detail=False):
        check_lanes(lanes)
        self.lanes = lanes
        self.keep_detail = keep_detail
        self.channel_memory = [[0] * BLOCK_WORDS for _ in range(BLOCKS)]
        self.shift_register = 0
        self.reset_core()

    def reset_core(self):
        self.held_low = 0
        self.previous_block = None
        self.loaded = None
        self.frame_open = False
        self.frame_shift = 0
        self.sequence = 0
        self.output = []
        self.detail = []

    def reset_cfg(self):
        self.shift_register = 0

    def set_shift(self, value):
        self.shift_register = value & 0xF

    def chan_beat(self, beat):
        payload = field(beat, 0, PAYLOAD_WIDTH)
        word_index = field(beat, 122, 2)
        block_index = field(beat, 124, 4)
        if field(beat, 121, 1):
            self.channel_memory[block_index][word_index] = (payload << PAYLOAD_WIDTH) | self.held_low
        else:
            self.held_low = payload

    def pair(self, sym_word):
        block_index = decode_symbol(sym_word)["block"]
        if block_index != self.previous_block:
            self.loaded = decode_block(self.channel_memory[block_index])
        self.previous_block = block_index

        if not self.frame_open:
            self.frame_shift = self.shift_register
            self.frame_open = True

        result = detect_pair(sym_word, self.loaded, self.frame_shift,
                             self.sequence, lanes=self.lanes)
        if result["symbol"]["last"]:
            self.frame_open = False
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        self.output.append(result["word"])
        if self.keep_detail:
            self.detail.append(result)

    def words(self):
        return list(self.output)
