#!/usr/bin/env python3
"""Stimulus and expected store writes for the tile unit testbench."""

import argparse
import math
import random
from pathlib import Path

BLOCKS = 48
STEADY = 16
SATURATING = 13


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def dct():
    c = [[0.0] * 8 for _ in range(8)]
    for u in range(8):
        scale = math.sqrt(1 / 8) if u == 0 else math.sqrt(2 / 8)
        for m in range(8):
            c[u][m] = scale * math.cos(math.pi * (2 * m + 1) * u / 16)
    return c


def shift_transposed(d, part):
    """A(d, part) = (C Shift C^T)^T as Q1.14 integers."""
    n, h = d >> 1, d & 1
    shift = [[0.0] * 8 for _ in range(8)]
    for k in range(8):
        taps = [n + k] if h == 0 else [n + k, n + k + 1]
        for sample in taps:
            if sample // 8 == part:
                shift[k][sample % 8] += 1 / len(taps)
    c = dct()
    s = [[sum(c[u][k] * shift[k][m] * c[v][m] for k in range(8) for m in range(8))
          for v in range(8)] for u in range(8)]
    result = [[0] * 8 for _ in range(8)]
    for k in range(8):
        for col in range(8):
            scaled = s[col][k] * 16384
            result[k][col] = saturate(int(math.copysign(math.floor(abs(scaled) + 0.5), scaled)), 16)
    return result


def matrices(rng):
    """A[d][part][k][c]: identity and zero at d = 0, shift matrices at even d, others random."""
    a = []
    for d in range(16):
        pair = []
        for part in range(2):
            if d == 0:
                m = [[16384 if (k == col and part == 0) else 0 for col in range(8)] for k in range(8)]
            elif d % 2 == 0:
                m = shift_transposed(d, part)
            elif d == 15:
                m = [[rng.choice([-32768, 32767, -16384, 16384]) for _ in range(8)] for _ in range(8)]
            else:
                m = [[rng.randint(-16384, 16384) >> rng.randint(0, 3) for _ in range(8)] for _ in range(8)]
            if d == SATURATING:
                # column 0 takes a row of 1024, 1024 and a small term just past the rounding limit
                for k in range(8):
                    m[k][0] = 32767 if k == 0 else 32 if (k == 1 and part == 0) else 0
            pair.append(m)
        a.append(pair)
    return a


def error_block(rng, style):
    if style == "extreme":
        return [[rng.choice([-512, 511]) for _ in range(8)] for _ in range(8)]
    if style == "wide":
        return [[rng.randint(-2048, 2047) for _ in range(8)] for _ in range(8)]
    return [[rng.randint(-512, 511) for _ in range(8)] for _ in range(8)]


def predict(b, a, dx, dy):
    t = []
    for i in range(2):
        ti = [[0] * 8 for _ in range(8)]
        for r in range(8):
            for col in range(8):
                acc = 0
                for j in range(2):
                    for k in range(8):
                        acc += (b[i][j][r][k] * a[dx][j][k][col]) >> 5
                ti[r][col] = saturate((wrap(acc, 22) + 32) >> 6, 16)
        t.append(ti)
    p = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for col in range(8):
            acc = 0
            for i in range(2):
                for k in range(8):
                    acc += (a[dy][i][k][r] * t[i][k][col]) >> 10
            p[r][col] = saturate((wrap(acc, 22) + 32) >> 6, 16)
    return t, p


def pack(values, bits):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * n)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", help="reference model to compare with (model/humpback_model.py)")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    a = matrices(rng)
    matrix_words = []
    for d in range(16):
        for part in range(2):
            for k in range(8):
                for g in range(2):
                    matrix_words.append(pack(a[d][part][k][4 * g:4 * g + 4], 16))

    blocks, banks, writes, predictions = [], [], [], []
    for n in range(BLOCKS):
        slot = n % 16
        dx, dy = rng.randrange(16), rng.randrange(16)
        if n < 3:
            dx, dy = 0, 0
        parity_x, parity_y = rng.randrange(2), rng.randrange(2)
        style = "extreme" if n % 7 == 3 else "wide" if n % 11 == 5 else "normal"
        b = [[error_block(rng, style) for _ in range(2)] for _ in range(2)]
        if n % 9 == 4:
            dx = SATURATING
            for i in range(2):
                b[i][0][0] = [1024, rng.randint(32, 63)] + [0] * 6
                b[i][1][0] = [1024] + [0] * 7
        t, p = predict(b, a, dx, dy)
        predictions.append((b, dx, dy, p))
        q = n % 2

        blocks.append(slot << 10 | dx << 6 | dy << 2 | parity_x << 1 | parity_y)
        words = [[0] * 16 for _ in range(4)]
        for i in range(2):
            for j in range(2):
                bank = 2 * ((parity_y + i) % 2) + (parity_x + j) % 2
                for k in range(8):
                    for h in range(2):
                        words[bank][2 * k + h] = pack([b[i][j][4 * h + m][k] for m in range(4)], 12)
        banks.extend(w for bank in words for w in bank)

        for i in range(2):
            for r0, c0 in ((0, 0), (0, 4), (4, 0), (4, 4)):
                for row in range(r0, r0 + 4):
                    address = 64 * q + 16 * i + 2 * row + c0 // 4
                    writes.append(address << 64 | pack(t[i][row][c0:c0 + 4], 16))
        for r0, c0 in ((0, 0), (0, 4), (4, 0), (4, 4)):
            for row in range(r0, r0 + 4):
                address = 128 + 16 * q + 2 * row + c0 // 4
                writes.append(address << 64 | pack(p[row][c0:c0 + 4], 16))

    (out / "matrices.hex").write_text("".join(f"{w:016x}\n" for w in matrix_words))
    (out / "blocks.hex").write_text("".join(f"{w:04x}\n" for w in blocks))
    (out / "banks.hex").write_text("".join(f"{w:012x}\n" for w in banks))
    (out / "writes.hex").write_text("".join(f"{w:018x}\n" for w in writes))
    (out / "sizes.hex").write_text(f"{BLOCKS:x}\n{STEADY:x}\n")

    if args.model:
        import importlib.util
        import sys
        import numpy as np
        sys.path.insert(0, str(Path(args.model).resolve().parent))
        spec = importlib.util.spec_from_file_location("humpback_model", args.model)
        model = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(model)
        coef = np.array(a, dtype=np.int64)
        mismatches = 0
        for b, dx, dy, p in predictions:
            refs = [[np.array(b[i][j], dtype=np.int64) for j in range(2)] for i in range(2)]
            if not np.array_equal(model.predict(refs, coef, dx, dy), np.array(p)):
                mismatches += 1
        print(f"model comparison: {len(predictions) - mismatches} of {len(predictions)} blocks agree")
        if mismatches:
            raise SystemExit(1)


if __name__ == "__main__":
    main()
