#!/usr/bin/env python3
import argparse
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import mdet_model as model  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"

# script operations, shared with the bench
PAIR = 0x01
WORD = 0x02
BEAT = 0x03
KNOBS = 0x04
WAIT_SYM = 0x10
WAIT_CHAN = 0x11
WAIT_WORDS = 0x12
WAIT_DONE = 0x13
IDLE = 0x14
WAIT_BLOCKED = 0x15
CHECK_SENT = 0x16
CHECK_QUEUE = 0x17
AXI_WRITE = 0x20
AXI_READ = 0x21
AXI_RANGE = 0x22
AXI_WRITE_READ = 0x23
AXI_HANG = 0x24
RESET_INIT = 0x30
RESET_CORE = 0x31
RESET_CFG = 0x32
RESET_BOTH = 0x33
MEASURE = 0x40
NOTE = 0x41
END = 0xFF

# registers
ID = 0x000
CONFIG = 0x004
SCRATCH = 0x008
LLR_WORDS = 0x010
EMPTY_SLOTS = 0x014
STALL_CYCLES = 0x018
ID_VALUE = 0x4D444554

OKAY = 0
SLVERR = 2

CORE_RESET_MIN = 8
CFG_RESET_MIN = 4
START_CORE_RESET = 20
START_CFG_RESET = 10

# empty slots before a block change, by slots since the previous change
EMPTY_BOUND = {1: 3, 2: 2, 3: 1}
FIRST_LOAD_BOUND = 4

# words in an LLR buffer that fills from empty with the port held: 255 in the
# fill bank, one in the drain bank and three read ahead of the port
LLR_FILL_FROM_EMPTY = 259

# draws searched for the line-order pairs, at least and at most
LINE_ORDER_DRAWS = (4000, 20000)


def unsigned32(value):
    return value & 0xFFFFFFFF


class Case:
    def __init__(self, name, seed, core_reset=START_CORE_RESET, cfg_reset=START_CFG_RESET):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.detector = model.Detector(keep_detail=True)
        self.config = 0
        self.low_known = False
        self.chan_pending = set()
        self.uncertain = set()
        self.changes = []
        self.words_certain = 0
        self.pairs = 0
        self.previous_block = None
        self.emit(RESET_INIT, core_reset | (cfg_reset << 16))

    def emit(self, op, data=0):
        self.lines.append((op << 128) | data)

    def note(self, text):
        data = int.from_bytes(text.encode("ascii")[:16].ljust(16, b" "), "big")
        self.emit(NOTE, data)

    # channel port

    def beat(self, value):
        block = model.field(value, 124, 4)
        if model.field(value, 121, 1):
            if not self.low_known:
                raise ValueError(f"{self.name}: high half with no known low half held")
        else:
            self.low_known = True
        for number, changed in self.changes:
            if changed == block and number >= self.words_certain:
                raise ValueError(f"{self.name}: beat to block {block} while its load may run")
        self.detector.chan_beat(value)
        self.chan_pending.add(block)
        self.emit(BEAT, value)

    def write_block(self, index, words):
        for value in model.channel_beats(index, words):
            self.beat(value)
        self.uncertain.discard(index)

    def wait_chan(self):
        self.chan_pending.clear()
        self.emit(WAIT_CHAN)

    def block_h(self, index):
        return model.decode_block(self.detector.channel_memory[index])["h"]

    # symbol port

    def pair(self, y1, y2, order, block, last, shifts=None):
        shifts = list(shifts) if shifts else [self.config]
        if len(shifts) > 8:
            raise ValueError("at most eight alternatives")
        if block in self.uncertain:
            raise ValueError(f"{self.name}: block {block} may hold a cut update")
        if block != self.previous_block:
            if block in self.chan_pending:
                raise ValueError(f"{self.name}: block {block} loads while beats to it are queued")
            self.changes.append((self.pairs, block))
        self.previous_block = block

        sym = model.encode_symbol(y1, y2, order, block, last)
        self.detector.set_shift(shifts[0])
        self.detector.pair(sym)
        detail = self.detector.detail.pop()
        words = [detail["word"]]
        for shift in shifts[1:]:
            other = model.detect_pair(sym, self.detector.loaded, shift, detail["sequence"])
            words.append(other["word"])

        data = sym | (len(shifts) << 56)
        for position, shift in enumerate(shifts):
            data |= shift << (64 + 4 * position)
        self.emit(PAIR, data)
        for word in words:
            self.emit(WORD, word)
        self.pairs += 1
        return sym

    def symbols(self, block, order, kind="random", noise=0.0):
        """Received pair for one candidate kind, in the units of the block's H."""
        rng = self.rng
        bits, levels = model.order_size(order)
        top = levels - 1
        h = self.block_h(block)

        if kind == "full":
            return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)]
        if kind == "extreme":
            return [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(2)]

        def level():
            if kind == "random":
                return 2 * rng.randrange(levels) - top
            if kind == "edge":
                if rng.random() < 0.5:
                    return rng.choice((-top, top))
                return 2 * rng.randrange(levels) - top
            if kind == "corner":
                return rng.choice((-top, top))
            if kind == "beyond":
                return rng.choice((-1, 1)) * (top + 2 * rng.randint(1, 6))
            raise ValueError(kind)

        symbol1 = (level(), level())
        symbol2 = (level(), level())
        received = model.received_pair(h, symbol1, symbol2)
        scale = noise * abs(complex(*h[0][0])) / 64
        return [tuple(model.saturate(round(part + rng.gauss(0, scale)), 12) for part in value)
                for value in received]

    def data_pair(self, block, order, last, kind="random", noise=0.0, shifts=None):
        y1, y2 = self.symbols(block, order, kind, noise)
        return self.pair(y1, y2, order, block, last, shifts)

    # waits and timing

    def knobs(self, sym_gap=0, chan_gap=0, llr_ready=100, axi_stall=0,
              burst=0, burst_max=0, background=False, values=()):
        data = sym_gap | (chan_gap << 8) | (llr_ready << 16) | (axi_stall << 24)
        data |= (burst << 32) | (burst_max << 40) | (int(background) << 56)
        data |= len(values) << 60
        for position, value in enumerate(values):
            data |= value << (64 + 4 * position)
        self.emit(KNOBS, data)

    def wait_words(self, count, timeout=0):
        self.words_certain = max(self.words_certain, count)
        self.emit(WAIT_WORDS, count | (timeout << 32))

    def wait_done(self):
        self.words_certain = self.pairs
        self.emit(WAIT_DONE)

    def wait_sym(self):
        self.emit(WAIT_SYM)

    def idle(self, cycles):
        self.emit(IDLE, cycles)

    # registers

    def write(self, address, value, strobe=0xF, response=OKAY, order=0, skew=0, bready_delay=0):
        data = address | (value << 32) | (strobe << 64) | (response << 68)
        data |= (order << 72) | (skew << 80) | (bready_delay << 88)
        self.emit(AXI_WRITE, data)

    def read(self, address, expected, mask=0xFFFFFFFF, response=OKAY, rready_delay=0):
        data = address | (expected << 32) | (mask << 64) | (response << 96)
        data |= rready_delay << 104
        self.emit(AXI_READ, data)

    def read_range(self, address, low, high, relative=False, elapsed=False):
        data = address | (int(relative) << 16) | (int(elapsed) << 17)
        data |= (unsigned32(low) << 32) | (unsigned32(high) << 64)
        self.emit(AXI_RANGE, data)

    def set_shift(self, value):
        self.write(CONFIG, value)
        self.config = value
        self.detector.set_shift(value)

    # resets

    def reset_core(self, length=CORE_RESET_MIN, phase=None):
        data = length
        if phase is not None:
            data |= (1 << 16) | (phase << 17)
        self.emit(RESET_CORE, data)
        self.after_core_reset()

    def after_core_reset(self):
        self.detector.reset_core()
        self.uncertain |= self.chan_pending
        self.chan_pending.clear()
        self.low_known = False
        self.changes = []
        self.words_certain = 0
        self.pairs = 0
        self.previous_block = None

    def reset_cfg(self, length=CFG_RESET_MIN):
        self.emit(RESET_CFG, length)
        self.after_cfg_reset()

    def after_cfg_reset(self):
        self.detector.reset_cfg()
        self.config = 0

    def reset_both(self, core_delay, cfg_delay, core_length=CORE_RESET_MIN, cfg_length=CFG_RESET_MIN):
        data = core_length | (cfg_length << 16) | (core_delay << 32) | (cfg_delay << 40)
        self.emit(RESET_BOTH, data)
        self.after_core_reset()
        self.after_cfg_reset()

    def end(self):
        self.emit(END)

    def text(self):
        out = [f"// made by: {COMMAND} (case {self.name})"]
        out += [f"{line:034x}" for line in self.lines]
        return "\n".join(out) + "\n"


# channel blocks

def random_block(rng, gain=None, ratio=None, eshift=None, flat=None, rough=False):
    gain = gain if gain is not None else rng.uniform(12.5, 14.0)
    ratio = ratio if ratio is not None else rng.uniform(0.2, 0.5)

    def entry(magnitude):
        value = cmath.rect(magnitude * 64, rng.uniform(-cmath.pi, cmath.pi))
        return (model.saturate(round(value.real), 12), model.saturate(round(value.imag), 12))

    h = [[entry(gain), entry(gain * ratio)], [entry(gain * ratio), entry(gain)]]
    w = model.zero_forcing_matrix(h)
    eshift = eshift if eshift is not None else rng.randint(12, 16)
    tables = []
    for _ in range(2):
        if flat is not None:
            tables.append([flat] * 16)
            continue
        if rough:
            tables.append([rng.randint(1, 4095) for _ in range(16)])
            continue
        noise = rng.uniform(0.3, 1.0)
        slope = rng.uniform(0.02, 0.4)
        tables.append([max(1, min(4095, round(4095 * noise / (noise + slope * k)))) for k in range(16)])
    return model.encode_block(h, w, eshift, tables[0], tables[1])


def tuned_eshift(gain, order):
    """Energy shift that spreads the weight index over the table for one order."""
    bits, levels = model.order_size(order)
    amplitude = gain * (levels - 1) * 1.8 / 4
    return max(0, (int(amplitude * amplitude) // 12).bit_length() - 1)


def any_block(rng):
    """Block of uniform 12-bit matrices, shift and tables."""
    h = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)] for _ in range(2)]
    w = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)] for _ in range(2)]
    tables = [[rng.randint(0, 4095) for _ in range(16)] for _ in range(2)]
    return model.encode_block(h, w, rng.randint(8, 20), *tables)


def line_order_cases(detail):
    """Stream-1 LLRs that would change if the runner-up line won.

    Each case is (half, bit, value, winner, runner-up, chosen lines). A line is
    a column (I half) or a row (Q half) of the 4 x 4 grid, and its value is the
    least tile minimum on it. Winner and runner-up are the two least values of
    the chosen lines, each strictly below the next."""
    tile = detail["tile_minimum"]
    lines_of_half = ([min(tile[n], tile[n + 4], tile[n + 8], tile[n + 12]) for n in range(4)],
                     [min(tile[4 * n:4 * n + 4]) for n in range(4)])
    cases = []
    for half, lines in enumerate(lines_of_half):
        first = detail["first"][0][half]
        for bit in range(detail["bits"]):
            for value in range(2):
                chosen = tuple(n for n in range(4) if (model.gray(first + n) >> bit) & 1 == value)
                ranked = sorted(chosen, key=lambda n: (lines[n], n))
                if len(ranked) < 2 or lines[ranked[0]] == lines[ranked[1]]:
                    continue
                if len(ranked) > 2 and lines[ranked[1]] == lines[ranked[2]]:
                    continue
                minima = list(detail["M1"][model.HALF_BITS * half + bit])
                llr = model.llr_value(minima[1] - minima[0], detail["shift"])
                minima[value] = lines[ranked[1]]
                if model.llr_value(minima[1] - minima[0], detail["shift"]) != llr:
                    cases.append((half, bit, value, ranked[0], ranked[1], chosen))
    return cases


def four_line_orders(cases, half):
    """(winner, runner-up) orders seen in one half where all four lines were chosen."""
    return len({(case[3], case[4]) for case in cases if case[0] == half and len(case[5]) == 4})


def write_blocks(case, indices, **options):
    for index in indices:
        case.write_block(index, random_block(case.rng, **options))
    case.wait_chan()


# runs

def workload():
    case = Case("workload", 1)
    write_blocks(case, range(5))
    case.set_shift(1)
    case.knobs()

    pairs = 1200
    frame = 100
    orders = [4, 4, 3, 4, 2, 4, 4, 1, 4, 0, 4, 4]
    for number in range(pairs):
        order = orders[(number // frame) % len(orders)]
        block = (number // 48) % 5
        last = number % frame == frame - 1
        case.data_pair(block, order, last, "random", noise=0.15)
    case.emit(MEASURE, 200 | (1100 << 32) | (8000 << 64))
    case.wait_words(300)
    case.read_range(STALL_CYCLES, 0, 0x7FFFFFFF)
    case.read_range(EMPTY_SLOTS, 0, FIRST_LOAD_BOUND)
    case.wait_words(1000)
    case.read_range(STALL_CYCLES, 0, 0, relative=True)
    case.read_range(EMPTY_SLOTS, 0, 0, relative=True)
    case.wait_done()
    case.read(LLR_WORDS, pairs)
    case.end()
    return case


def random_traffic():
    case = Case("random", 2)
    values = (0, 2, 5, 11)
    rng = case.rng

    def knobs(llr_ready):
        case.knobs(sym_gap=30, chan_gap=40, llr_ready=llr_ready, axi_stall=30,
                   burst=1, burst_max=60, background=True, values=values[1:])

    knobs(60)
    for index in range(12):
        case.write_block(index, random_block(rng, eshift=rng.randint(5, 16), rough=True))
    case.wait_chan()

    def traffic(blocks, count, spare):
        block = rng.choice(blocks)
        run = 0
        written = 0
        for number in range(count):
            if run == 0:
                block = rng.choice(blocks)
                run = rng.choice((1, 1, 2, 3, 5, 8, 13, 20))
            run -= 1
            order = rng.randrange(8)
            last = rng.random() < 0.08 or number == count - 1
            kind = rng.choice(("random", "random", "random", "edge", "full"))
            case.data_pair(block, order, last, kind, noise=rng.choice((0.0, 0.1, 0.3)), shifts=values)
            if spare and number % 6 == 0 and written < 2 * len(spare):
                case.write_block(spare[written % len(spare)],
                                 random_block(rng, eshift=rng.randint(5, 16), rough=True))
                written += 1

    traffic(list(range(8)), 260, [12, 13, 14, 15])
    case.idle(300)
    knobs(0)
    case.idle(700)
    knobs(35)
    case.wait_chan()
    case.wait_done()
    knobs(60)
    traffic(list(range(4, 16)), 260, [0, 1, 2, 3])
    case.idle(200)
    knobs(0)
    case.idle(500)
    knobs(50)
    case.wait_done()
    case.knobs()
    case.wait_done()
    case.read(LLR_WORDS, case.pairs)
    case.end()
    return case


def core_reset():
    case = Case("reset_core", 3)
    write_blocks(case, range(4))
    case.set_shift(3)
    rng = case.rng

    case.note("mid traffic")
    case.knobs(sym_gap=10, chan_gap=10, llr_ready=70)
    for number in range(160):
        case.data_pair((number // 7) % 4, 4 - number % 3, number % 23 == 22, noise=0.2)
        if number % 4 == 0:
            case.write_block(15, random_block(rng))
    case.wait_words(40)
    case.knobs()
    case.reset_core(CORE_RESET_MIN)
    case.write_block(14, random_block(rng))
    for number in range(60):
        case.data_pair((number // 5) % 4, 3, number == 59, noise=0.2)
    case.read(LLR_WORDS, 0)
    case.wait_chan()
    case.wait_done()
    case.read(CONFIG, 3)
    case.read(LLR_WORDS, 60)

    case.note("in underrun")
    case.knobs(llr_ready=80)
    for number in range(40):
        case.data_pair(14 if number < 20 else 1, 2, False, noise=0.2)
    case.wait_sym()
    case.idle(120)
    case.reset_core(CORE_RESET_MIN, phase=1)
    for number in range(50):
        case.data_pair((number // 9) % 4, 4, number == 49, noise=0.3)
    case.wait_done()

    case.note("port held")
    case.knobs(llr_ready=0)
    for number in range(90):
        case.data_pair((number // 11) % 4, 1, number % 30 == 29, noise=0.3)
    case.idle(400)
    case.reset_core(CORE_RESET_MIN, phase=0)
    case.knobs(sym_gap=20, chan_gap=20, llr_ready=70)
    case.write_block(13, random_block(rng))
    case.wait_chan()
    for number in range(60):
        case.data_pair([13, 2, 0][(number // 6) % 3], 4, number % 20 == 19, noise=0.2)
    case.wait_done()
    case.read(LLR_WORDS, 60)
    case.end()
    return case


def cfg_reset():
    case = Case("reset_cfg", 4)
    values = (7, 0, 12)
    write_blocks(case, range(4))
    case.set_shift(7)
    case.knobs(sym_gap=10, llr_ready=80)
    rng = case.rng

    def frames(count):
        for number in range(count):
            case.data_pair((number // 10) % 4, rng.randrange(8), number % 6 == 5, noise=0.2, shifts=values)

    case.note("first reset")
    frames(120)
    case.wait_words(30)
    case.read_range(LLR_WORDS, 30, 120)
    case.emit(AXI_HANG, SCRATCH | (ID << 12) | (0x5A5A5A5A << 32))
    case.reset_cfg(CFG_RESET_MIN)
    case.read(CONFIG, 0)
    case.read(SCRATCH, 0)
    case.write(SCRATCH, 0x600DF00D)
    case.read(SCRATCH, 0x600DF00D)
    case.read_range(LLR_WORDS, 0, 120, relative=True)
    frames(60)
    case.wait_done()

    case.note("second reset")
    case.set_shift(12)
    frames(90)
    case.wait_words(case.pairs - 80)
    case.emit(AXI_HANG, CONFIG | (LLR_WORDS << 12) | (7 << 32))
    case.reset_cfg(CFG_RESET_MIN)
    case.write(SCRATCH, 0x0BADCAFE, order=1, skew=2)
    case.read(CONFIG, 0)
    frames(48)
    case.wait_done()
    case.read(SCRATCH, 0x0BADCAFE)
    case.read(LLR_WORDS, case.pairs)
    case.end()
    return case


def both_resets():
    case = Case("reset_both", 5, core_reset=CORE_RESET_MIN, cfg_reset=CFG_RESET_MIN)
    rng = case.rng
    case.read(ID, ID_VALUE)
    write_blocks(case, range(4))
    for number in range(12):
        case.data_pair(number // 3, 4, number == 11, noise=0.2)
    case.wait_done()

    shifts = [2, 9, 4, 6]
    for step, (core_delay, cfg_delay) in enumerate([(0, 0), (1, 0), (0, 1), (3, 1)]):
        case.note(f"phase {core_delay} {cfg_delay}")
        case.set_shift(shifts[step])
        case.knobs(sym_gap=15, chan_gap=15, llr_ready=75)
        for number in range(70):
            case.data_pair((number // 8 + step) % 4, rng.randrange(5), number % 12 == 11,
                           noise=0.2, shifts=(shifts[step], 0))
            if number % 5 == 0:
                case.write_block(8 + step, random_block(rng))
        case.wait_words(25)
        if step == 2:
            case.emit(AXI_HANG, CONFIG | (SCRATCH << 12) | (shifts[step] << 32))
        case.knobs()
        case.reset_both(core_delay, cfg_delay)
        case.read(CONFIG, 0)
        case.read(SCRATCH, 0)
        case.read(LLR_WORDS, 0)
        case.write_block(12, random_block(rng))
        for number in range(24):
            case.data_pair((number // 6 + step) % 4, 3, number == 23, noise=0.2)
        case.wait_chan()
        case.wait_done()
        case.read(LLR_WORDS, 24)
        case.write(SCRATCH, 0x1000 + step)
    case.end()
    return case


def orders():
    case = Case("orders", 6)
    rng = case.rng
    case.write_block(0, random_block(rng, gain=13.0, ratio=0.3))
    case.write_block(1, random_block(rng, gain=13.5, ratio=0.45, eshift=0))
    case.write_block(2, random_block(rng, gain=12.5, ratio=0.2, eshift=31))
    case.write_block(3, random_block(rng, gain=14.0, ratio=0.5, flat=4095))
    case.write_block(4, random_block(rng, gain=31.0, ratio=0.1))
    case.wait_chan()
    case.knobs(llr_ready=90)

    kinds = [("random", 0.0), ("random", 0.3), ("edge", 0.0), ("edge", 0.4),
             ("corner", 0.0), ("corner", 0.3), ("beyond", 0.0), ("beyond", 0.5),
             ("full", 0.0), ("extreme", 0.0)]
    shift_of_order = [0, 1, 2, 3, 4, 5, 9, 15]
    for order in range(8):
        case.set_shift(shift_of_order[order])
        case.write_block(5, random_block(rng, gain=13.0, eshift=tuned_eshift(13.0, order), rough=True))
        case.wait_chan()
        blocks = [0, 1, 2, 3, 5] + ([4] if order <= 1 else [])
        count = 0
        for kind, noise in kinds:
            for block in blocks:
                for _ in range(2):
                    count += 1
                    case.data_pair(block, order, False, kind, noise)
        case.data_pair(0, order, True, "corner", 0.0)
        case.wait_done()

    # any 12-bit matrices are legal, not only the inverse of the channel
    case.note("any matrices")
    case.set_shift(0)
    limits = (-2048, 2047)
    extreme = [[(limits[(r + k) % 2], limits[(r + k + 1) % 2]) for r in range(2)] for k in range(2)]
    for index in range(6, 10):
        h = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)] for _ in range(2)]
        w = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)] for _ in range(2)]
        tables = [[rng.randint(0, 4095) for _ in range(16)] for _ in range(2)]
        case.write_block(index, model.encode_block(h, extreme if index == 6 else w, rng.randint(8, 18), *tables))
    case.wait_chan()
    for number in range(80):
        case.data_pair(6 + (number // 5) % 4, rng.choice((3, 4)), number == 79,
                       rng.choice(("full", "full", "extreme")))
    case.wait_done()

    # pairs drawn on the model are kept when they add a case in which an LLR
    # tells the stream-1 tree's winning line from the runner-up, and shifts of
    # 13 to 15 keep an LLR off its limit where all four lines share the bit
    case.note("line order")
    blocks = {index: any_block(rng) for index in range(10, 14)}
    for index, words in blocks.items():
        case.write_block(index, words)
    case.wait_chan()
    seen = set()
    kept = {shift: [] for shift in (13, 14, 15)}
    draws = 0
    fewest, most = LINE_ORDER_DRAWS
    while draws < fewest or min(four_line_orders(seen, half) for half in range(2)) < 12:
        if draws == most:
            raise ValueError(f"line order: {[four_line_orders(seen, half) for half in range(2)]} "
                             f"of 12 orders of four lines after {draws} draws")
        draws += 1
        index = rng.choice(sorted(blocks))
        order = rng.randrange(1, 8)
        shift = rng.choice(sorted(kept))
        y1, y2 = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)]
        sym = model.encode_symbol(y1, y2, order, index, 0)
        cases = set(line_order_cases(model.detect_pair(sym, blocks[index], shift, 0))) - seen
        if cases:
            seen |= cases
            kept[shift].append((y1, y2, order, index))
    print(f"orders: {len(seen)} line-order cases from {sum(map(len, kept.values()))} of {draws} draws")
    for shift, pairs in kept.items():
        case.set_shift(shift)
        for number, (y1, y2, order, index) in enumerate(pairs):
            case.pair(y1, y2, order, index, number == len(pairs) - 1)
        case.wait_done()
    case.read(LLR_WORDS, case.pairs)
    case.end()
    return case


def block_changes():
    case = Case("blocks", 7)
    rng = case.rng
    write_blocks(case, range(16))
    case.set_shift(2)
    case.knobs()
    current = [None]

    # a phase opens with six pairs of the block in use, so that only the
    # changes at the given spacing can cost empty slots
    def phase(spacing, changes, after_reset=False):
        case.note(f"spacing {spacing}")
        case.read_range(EMPTY_SLOTS, 0, 0x7FFFFFFF)
        first = rng.randrange(16) if current[0] is None else current[0]
        sequence = [first] * 6
        block = first
        for change in range(changes):
            block = (block + 1 + rng.randrange(3)) % 16 if change % 3 else (block + 5) % 16
            sequence += [block] * spacing
        current[0] = (block + 7) % 16
        sequence += [current[0]] * 16
        start = case.pairs
        for number, index in enumerate(sequence):
            case.data_pair(index, rng.choice((2, 4)), number == len(sequence) - 1, noise=0.2)
        bound = (changes - 1) * EMPTY_BOUND.get(spacing, 0) + EMPTY_BOUND.get(spacing, 0)
        if after_reset:
            bound += FIRST_LOAD_BOUND
        case.wait_words(start + 6 + spacing * changes + 1)
        case.read_range(EMPTY_SLOTS, 0, bound, relative=True)
        case.wait_done()

    phase(8, 4, after_reset=True)
    phase(5, 6)
    phase(4, 8)
    case.reset_core(CORE_RESET_MIN)
    current[0] = None
    phase(2, 10, after_reset=True)
    phase(3, 8)
    phase(1, 12)

    case.note("reloads")
    case.knobs(sym_gap=20, llr_ready=80)
    for number in range(60):
        case.data_pair([5, 6, 5, 7, 5][number % 5], 4, number == 59, noise=0.2)
    case.wait_done()
    case.end()
    return case


def frames():
    case = Case("frames", 8)
    rng = case.rng
    write_blocks(case, range(3))
    case.knobs()

    case.note("long frames")
    values = [2, 9, 0, 15, 5, 12, 1, 7, 3, 10]
    first_pairs = []
    for frame, value in enumerate(values):
        if first_pairs:
            case.wait_words(first_pairs[-1] + 1)
        case.set_shift(value)
        first_pairs.append(case.pairs)
        length = 9 + rng.randrange(4)
        order = (frame * 3) % 8
        for number in range(length):
            case.data_pair(frame % 3, order, number == length - 1, noise=0.25)
    case.wait_done()

    case.note("one-pair frames")
    cycle = [1, 6, 11, 3, 14, 0, 8, 4]
    count = 40
    plan = [cycle[frame % len(cycle)] for frame in range(count + 3)]
    base = case.pairs
    for frame in range(count):
        if frame >= 4:
            case.wait_words(base + frame - 3)
        case.set_shift(plan[frame])
        case.data_pair(frame % 3, frame % 8, True, noise=0.25, shifts=plan[frame:frame + 4])
    case.wait_done()

    case.note("two-pair frames")
    base = case.pairs
    for frame in range(12):
        if frame >= 4:
            case.wait_words(base + 2 * (frame - 3))
        case.set_shift(plan[frame])
        for number in range(2):
            case.data_pair((frame + 1) % 3, (frame + 5) % 8, number == 1, noise=0.25,
                           shifts=plan[frame:frame + 4])
    case.wait_done()
    case.end()
    return case


def underrun():
    case = Case("underrun", 9)
    rng = case.rng
    write_blocks(case, range(3))
    case.set_shift(4)
    case.knobs()

    case.note("no stall")
    for number in range(120):
        case.data_pair(number // 60, 4, False, noise=0.2)
    case.wait_words(10)
    case.read_range(STALL_CYCLES, 0, 0x7FFFFFFF)
    case.idle(200)
    case.read_range(STALL_CYCLES, 0, 0, relative=True)

    case.note("gap in a frame")
    case.wait_words(112)
    case.idle(40)
    case.read_range(STALL_CYCLES, 0, 0x7FFFFFFF)
    case.idle(300)
    case.read_range(STALL_CYCLES, -3, 3, relative=True, elapsed=True)
    for number in range(10):
        case.data_pair(2, 3, number == 9, noise=0.2)
    case.wait_done()

    case.note("drain")
    for _ in range(3):
        case.idle(30)
        case.read_range(EMPTY_SLOTS, 0, 0x7FFFFFFF)
        case.data_pair(2, 4, True, noise=0.2)
        case.wait_done()
        case.idle(20)
        case.read_range(EMPTY_SLOTS, 4, 5, relative=True)

    case.note("last then gap")
    for number in range(12):
        case.data_pair(0, 2, number == 11, noise=0.2)
    case.wait_done()
    case.idle(500)
    case.read(LLR_WORDS, case.pairs)

    case.note("random gaps")
    case.knobs(sym_gap=50, llr_ready=85, burst=2, burst_max=120)
    for number in range(200):
        case.data_pair((number // 13) % 3, rng.randrange(5), rng.random() < 0.1, noise=0.2)
        if number % 37 == 36:
            case.wait_sym()
            case.idle(rng.randint(20, 150))
    case.data_pair(0, 4, True, noise=0.2)
    case.wait_done()
    case.knobs()
    case.read(LLR_WORDS, case.pairs)
    case.end()
    return case


def backpressure():
    case = Case("backpressure", 10)
    rng = case.rng
    write_blocks(case, range(16))
    case.set_shift(2)

    # the fill bank closes the port whenever it is full and the drain bank is
    # not empty, so only a block longer than one bank's 256 slots shows that
    # the detector has stopped, with the LLR buffer full from empty, up to 512
    # pairs in the symbol buffer and up to six between
    case.note("full buffers")
    case.knobs(llr_ready=0)
    for number in range(1100):
        case.data_pair(5, rng.choice((3, 4)), number % 100 == 99, noise=0.2)
    case.emit(WAIT_BLOCKED, 2500 | (30000 << 32))
    case.read_range(LLR_WORDS, LLR_FILL_FROM_EMPTY, LLR_FILL_FROM_EMPTY)
    case.emit(CHECK_SENT, 257 | (518 << 32) | (1 << 64))
    case.read_range(STALL_CYCLES, 0, 0x7FFFFFFF)
    case.idle(100)
    case.read_range(LLR_WORDS, 0, 0, relative=True)
    case.read_range(STALL_CYCLES, -3, 3, relative=True, elapsed=True)
    case.knobs(llr_ready=50)
    case.wait_done()

    # changes every four pairs from pair 230 on keep block loads in flight
    # wherever the buffer fills, and more than seven of them close the port
    case.note("stall, changes")
    case.read_range(LLR_WORDS, case.pairs, case.pairs)
    case.knobs(llr_ready=0)
    for number in range(600):
        if number < 230:
            block = 9
        elif number < 550:
            block = 10 + ((number - 230) // 4) % 4
        else:
            block = 14
        case.data_pair(block, 4, number % 150 == 149, noise=0.2)
    case.emit(WAIT_BLOCKED, 2500 | (30000 << 32))
    case.read_range(LLR_WORDS, LLR_FILL_FROM_EMPTY, LLR_FILL_FROM_EMPTY, relative=True)
    case.idle(100)
    case.read_range(LLR_WORDS, 0, 0, relative=True)
    case.knobs(llr_ready=100)
    case.wait_done()

    case.note("changes held")
    case.knobs(llr_ready=0)
    for number in range(40):
        case.data_pair((number * 7) % 16, 4, number == 39, noise=0.2)
    case.emit(WAIT_BLOCKED, 12 | (5000 << 32))
    case.emit(CHECK_QUEUE, 28)
    case.idle(300)
    case.knobs(llr_ready=50)
    case.wait_done()
    case.read(LLR_WORDS, case.pairs)
    case.end()
    return case


def registers():
    case = Case("registers", 11)
    rng = case.rng
    case.note("identity")
    case.read(ID, ID_VALUE)
    case.write(ID, 0xFFFFFFFF)
    case.read(ID, ID_VALUE)

    case.note("config")
    case.read(CONFIG, 0)
    case.write(CONFIG, 0xFFFFFFFF)
    case.read(CONFIG, 0xF)
    case.write(CONFIG, 0x00000005, strobe=0x1)
    case.read(CONFIG, 0x5)
    case.write(CONFIG, 0xFFFFFFFA, strobe=0xE)
    case.read(CONFIG, 0x5)
    case.write(CONFIG, 0xA5A5A5A3, strobe=0x1)
    case.read(CONFIG, 0x3)
    case.write(CONFIG, 0x0000000C, strobe=0x0)
    case.read(CONFIG, 0x3)

    case.note("scratch")
    case.read(SCRATCH, 0)
    case.write(SCRATCH, 0x12345678)
    case.read(SCRATCH, 0x12345678)
    case.write(SCRATCH, 0xAABBCCDD, strobe=0x5)
    case.read(SCRATCH, 0x12BB56DD)
    case.write(SCRATCH, 0xFFFFFFFF, strobe=0x0)
    case.read(SCRATCH, 0x12BB56DD)
    case.write(SCRATCH, 0x9E000000, strobe=0x8)
    case.read(SCRATCH, 0x9EBB56DD)

    case.note("orders of aw, w")
    case.write(SCRATCH, 0x01010101, order=1, skew=3)
    case.read(SCRATCH, 0x01010101)
    case.write(SCRATCH, 0x02020202, order=2, skew=3)
    case.read(SCRATCH, 0x02020202)
    case.write(SCRATCH, 0x03030303, order=1, skew=1)
    case.write(SCRATCH, 0x04040404, order=2, skew=1, bready_delay=5)
    case.read(SCRATCH, 0x04040404, rready_delay=6)
    case.write(CONFIG, 0x6, order=2, skew=2, bready_delay=3)
    case.read(CONFIG, 0x6, rready_delay=3)

    case.note("read with write")
    case.emit(AXI_WRITE_READ, SCRATCH | (SCRATCH << 12) | (0xCAFEF00D << 32) | (0xF << 64) | (0x04040404 << 96))
    case.read(SCRATCH, 0xCAFEF00D)
    case.emit(AXI_WRITE_READ, CONFIG | (CONFIG << 12) | (0x9 << 32) | (0xF << 64) | (0x6 << 96))
    case.read(CONFIG, 0x9)
    case.emit(AXI_WRITE_READ, SCRATCH | (ID << 12) | (0x11111111 << 32) | (0xF << 64) | (ID_VALUE << 96))
    case.read(SCRATCH, 0x11111111)
    case.emit(AXI_WRITE_READ, CONFIG | (SCRATCH << 12) | (0x2 << 32) | (0x1 << 64) | (0x11111111 << 96))
    case.read(CONFIG, 0x2)

    case.note("unmapped")
    for address in (0x00C, 0x01C, 0x020, 0x100, 0x7FC, 0x800, 0xFFC):
        case.read(address, 0, response=SLVERR)
        case.write(address, 0xFFFFFFFF, response=SLVERR)
    case.read(SCRATCH, 0x11111111)
    case.read(CONFIG, 0x2)

    case.note("counters")
    case.set_shift(2)
    write_blocks(case, range(2))
    for number in range(20):
        case.data_pair(number // 10, 4, number == 19, noise=0.2)
    case.wait_done()
    case.idle(20)
    case.read(LLR_WORDS, 20)
    case.read_range(EMPTY_SLOTS, 4, 40)
    case.read_range(STALL_CYCLES, 1, 0x7FFFFFFF)
    for address in (LLR_WORDS, EMPTY_SLOTS, STALL_CYCLES):
        case.write(address, 0)
    case.read(LLR_WORDS, 20)
    case.read_range(EMPTY_SLOTS, 0, 0, relative=True)
    case.read_range(STALL_CYCLES, 1, 0x7FFFFFFF, relative=True)

    case.note("core in reset")
    case.reset_core(60)
    case.read(LLR_WORDS, 0)
    case.read(EMPTY_SLOTS, 0)
    case.read(STALL_CYCLES, 0)
    case.read(CONFIG, 0x2)
    case.read(SCRATCH, 0x11111111)
    case.idle(80)

    case.note("back to back")
    for number in range(6):
        value = rng.getrandbits(32)
        case.write(SCRATCH, value)
        case.read(SCRATCH, value)
    case.read(ID, ID_VALUE)
    case.end()
    return case


def channel_updates():
    case = Case("channel", 12)
    rng = case.rng
    write_blocks(case, range(6))
    case.set_shift(3)
    case.knobs(llr_ready=90)

    case.note("block in use")
    for number in range(30):
        case.data_pair(2, 4, False, noise=0.2)
    case.wait_words(1)
    case.write_block(2, random_block(rng))
    case.wait_chan()
    for number in range(20):
        case.data_pair(2, 4, False, noise=0.2)
    for number in range(10):
        case.data_pair(4, 4, False, noise=0.2)
    for number in range(10):
        case.data_pair(2, 4, number == 9, noise=0.2)
    case.wait_done()

    case.note("half orders")
    words = random_block(rng)
    other = random_block(rng)
    junk = rng.getrandbits(43) << 197
    case.beat(model.channel_beat(6, 0, 0, model.field(words[0], 0, 120)))
    case.beat(model.channel_beat(6, 0, 1, model.field(words[0] | junk, 120, 120)))
    case.beat(model.channel_beat(6, 1, 1, model.field(other[1], 120, 120)))
    case.beat(model.channel_beat(6, 1, 0, model.field(words[1], 0, 120)))
    case.beat(model.channel_beat(6, 2, 1, model.field(words[2], 120, 120)))
    case.beat(model.channel_beat(7, 3, 0, model.field(other[2], 0, 120)))
    case.beat(model.channel_beat(6, 3, 1, rng.getrandbits(120)))
    case.beat(model.channel_beat(7, 0, 0, model.field(other[0], 0, 120)))
    case.beat(model.channel_beat(7, 0, 1, model.field(other[0], 120, 120)))
    case.beat(model.channel_beat(7, 1, 1, model.field(other[1], 120, 120)))
    case.beat(model.channel_beat(7, 2, 0, model.field(other[2], 0, 120)))
    case.beat(model.channel_beat(7, 2, 1, model.field(other[2], 120, 120)))
    case.wait_chan()
    for number in range(24):
        case.data_pair(6 + (number // 6) % 2, 4, number == 23, noise=0.2)
    case.wait_done()

    case.note("beats with loads")
    case.knobs(llr_ready=90, sym_gap=5)
    for number in range(120):
        case.data_pair([0, 1, 3, 4, 5][(number // 3) % 5], 4, number % 40 == 39, noise=0.2)
        if number % 3 == 0:
            case.write_block(8 + (number // 3) % 8, random_block(rng))
    case.wait_chan()
    for number in range(48):
        case.data_pair(8 + number // 6, 4, number == 47, noise=0.2)
    case.wait_done()

    case.note("reset unloads")
    for number in range(10):
        case.data_pair(3, 4, False, noise=0.2)
    case.wait_words(case.pairs - 9)
    case.write_block(3, random_block(rng))
    case.wait_chan()
    case.reset_core(CORE_RESET_MIN)
    for number in range(10):
        case.data_pair(3, 4, number == 9, noise=0.2)
    case.wait_done()
    case.end()
    return case


RUNS = {
    "workload": workload,
    "random": random_traffic,
    "reset_core": core_reset,
    "reset_cfg": cfg_reset,
    "reset_both": both_resets,
    "orders": orders,
    "blocks": block_changes,
    "frames": frames,
    "underrun": underrun,
    "backpressure": backpressure,
    "registers": registers,
    "channel": channel_updates,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs or RUNS:
        case = RUNS[name]()
        (out / f"{name}.hex").write_text(case.text())
        print(f"{name}: {case.pairs} pairs after the last core reset, {len(case.lines)} lines")


if __name__ == "__main__":
    main()
