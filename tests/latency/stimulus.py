#!/usr/bin/env python3
import argparse
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mdet_model as model  # noqa: E402

# each frame is a list of runs (block, order, pairs), and a run may change the block
FRAMES = [
    [(3, 4, 14), (7, 4, 10)],
    [(7, 2, 12)],
    [(11, 0, 9), (3, 3, 7)],
    [(3, 1, 1)],
    [(7, 4, 16)],
]
BLOCKS = (3, 7, 11)
SHIFT = 3
NOISE = 0.2


def channel_block(rng):
    def entry(magnitude):
        value = cmath.rect(magnitude * 64, rng.uniform(-cmath.pi, cmath.pi))
        return (model.saturate(round(value.real), 12), model.saturate(round(value.imag), 12))

    gain = rng.uniform(12.5, 14.0)
    ratio = rng.uniform(0.2, 0.5)
    h = [[entry(gain), entry(gain * ratio)], [entry(gain * ratio), entry(gain)]]
    tables = []
    for _ in range(2):
        noise = rng.uniform(0.3, 1.0)
        slope = rng.uniform(0.02, 0.4)
        tables.append([max(1, min(4095, round(4095 * noise / (noise + slope * k)))) for k in range(16)])
    words = model.encode_block(h, model.zero_forcing_matrix(h), rng.randint(12, 16), *tables)
    return h, words


def received(rng, h, order):
    _, levels = model.order_size(order)

    def level():
        return 2 * rng.randrange(levels) - (levels - 1)

    y = model.received_pair(h, (level(), level()), (level(), level()))
    scale = NOISE * abs(complex(*h[0][0])) / 64
    return [tuple(model.saturate(round(part + rng.gauss(0, scale)), 12) for part in value) for value in y]


def write_hex(path, width, values):
    digits = (width + 3) // 4
    lines = [f"{len(values):0{digits}x}"] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    detector = model.Detector()
    channels = {}
    beats = []
    for index in BLOCKS:
        channels[index], words = channel_block(rng)
        for beat in model.channel_beats(index, words):
            detector.chan_beat(beat)
            beats.append(beat)

    detector.set_shift(SHIFT)
    symbols = []
    for frame in FRAMES:
        total = sum(count for _, _, count in frame)
        for block, order, count in frame:
            for _ in range(count):
                total -= 1
                y1, y2 = received(rng, channels[block], order)
                word = model.encode_symbol(y1, y2, order, block, total == 0)
                detector.pair(word)
                symbols.append(word)

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "chan.hex", 128, beats)
    write_hex(args.out / "sym.hex", 56, symbols)
    write_hex(args.out / "llr.hex", 128, detector.words())
    (args.out / "shift.hex").write_text(f"{SHIFT:x}\n")
    print(f"stimulus: {len(beats)} beats, {len(symbols)} pairs in {len(FRAMES)} frames, shift {SHIFT}")


if __name__ == "__main__":
    main()
