#!/usr/bin/env python3
import argparse
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mdet_model as model  # noqa: E402

COMMAND = "python3 tests/reset/gen_pool.py"
PAIRS = 48
SHIFTS = 16
BEATS = 8

# contents by number, as block index and kind
# the cleared kind is block 15 as written after a core reset by a high half alone, which pairs with the cleared
# low half, and the stale kind is that low half's beat before the reset, which a design that keeps it would use
CONTENTS = [
    (0, "normal"),
    (1, "normal"),
    (2, "normal"),
    (3, "normal"),
    (4, "normal"),
    (5, "normal"),
    (15, "cleared"),
    (14, "normal"),
    (2, "normal"),
    (15, "stale"),
]
ORDERS = (4, 4, 4, 3, 2)


def random_block(rng):
    gain = rng.uniform(12.5, 14.0)
    ratio = rng.uniform(0.2, 0.5)

    def entry(magnitude):
        value = cmath.rect(magnitude * 64, rng.uniform(-cmath.pi, cmath.pi))
        return (model.saturate(round(value.real), 12), model.saturate(round(value.imag), 12))

    h = [[entry(gain), entry(gain * ratio)], [entry(gain * ratio), entry(gain)]]
    w = model.zero_forcing_matrix(h)
    tables = []
    for _ in range(2):
        noise = rng.uniform(0.3, 1.0)
        slope = rng.uniform(0.02, 0.4)
        tables.append([max(1, min(4095, round(4095 * noise / (noise + slope * k)))) for k in range(16)])
    return model.encode_block(h, w, rng.randint(12, 16), tables[0], tables[1])


def received(rng, words, order):
    bits, levels = model.order_size(order)
    h = model.decode_block(words)["h"]

    def level():
        return 2 * rng.randrange(levels) - (levels - 1)

    pair = model.received_pair(h, (level(), level()), (level(), level()))
    scale = 0.25 * max(abs(complex(*h[0][0])), 64) / 64
    return [tuple(model.saturate(round(part + rng.gauss(0, scale)), 12) for part in value) for value in pair]


def llr_payloads(result):
    """LLRs 0 to 23 of one pair for every shift, from its minima."""
    payloads = []
    for shift in range(SHIFTS):
        word = 0
        n = 0
        for tree in (result["M1"], result["M2"]):
            for bit in range(model.LABEL_BITS):
                value = 0
                if bit % model.HALF_BITS < result["bits"]:
                    value = model.llr_value(tree[bit][1] - tree[bit][0], shift)
                word |= model.pack_signed(value, model.LLR_WIDTH) << (model.LLR_WIDTH * n)
                n += 1
        payloads.append(word)
    return payloads


def main():
    parser = argparse.ArgumentParser(description="Write the reset bench's block contents, pairs and LLRs.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "reset"))
    parser.add_argument("--seed", type=int, default=31)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    beats = []
    pairs = []
    llrs = []
    stale_low = rng.getrandbits(model.PAYLOAD_WIDTH)
    cleared_words = None
    for number, (block, kind) in enumerate(CONTENTS):
        if kind == "normal":
            words = random_block(rng)
            content_beats = model.channel_beats(block, words)
        elif kind == "cleared":
            words = random_block(rng)
            words[0] &= ~model.mask(model.PAYLOAD_WIDTH)
            cleared_words = words
            content_beats = model.channel_beats(block, words)[1:]
            content_beats.append(content_beats[-1])
        else:
            words = list(cleared_words)
            words[0] |= stale_low
            content_beats = [model.channel_beat(block, 0, 0, stale_low)] * BEATS
        beats += content_beats

        same = 0
        for index in range(PAIRS):
            order = ORDERS[index % len(ORDERS)]
            if kind == "stale":
                sym, _ = pairs[6 * PAIRS + index]
                sym = sym & model.mask(56)
            else:
                y1, y2 = received(rng, words, order)
                sym = model.encode_symbol(y1, y2, order, block, 0)
            result = model.detect_pair(sym, words, 0, 0)
            payloads = llr_payloads(result)
            if result["word"] & model.mask(120) != payloads[0]:
                raise SystemExit(f"content {number} pair {index}: payload differs from the model's word")
            if kind == "stale":
                same += payloads == llrs[6 * PAIRS + index]
            pairs.append((sym | (number << 56), payloads))
            llrs.append(payloads)
        if kind == "stale" and same > PAIRS // 2:
            raise SystemExit(f"the stale low half changes only {PAIRS - same} of {PAIRS} pairs")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"// made by: {COMMAND} --seed {arguments.seed}\n"
    (out / "beats.hex").write_text(header + "".join(f"{beat:032x}\n" for beat in beats))
    (out / "pairs.hex").write_text(header + "".join(f"{sym:016x}\n" for sym, _ in pairs))
    (out / "llrs.hex").write_text(header + "".join(f"{word:030x}\n" for _, payloads in pairs for word in payloads))
    print(f"{len(CONTENTS)} contents, {len(beats)} beats, {len(pairs)} pairs, {len(pairs) * SHIFTS} LLR payloads")


if __name__ == "__main__":
    main()
