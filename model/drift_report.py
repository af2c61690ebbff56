import sys

import numpy as np

import humpback_model as hm
import shift_matrices

COLUMNS, ROWS = 10, 8
DCT = shift_matrices.dct_matrix()


def quantize_intra(value, weight, scale):
    return int(np.clip(np.rint(16 * value / (weight * scale)), -2047, 2047))


def quantize_inter(value, weight, scale):
    return int(np.clip(np.trunc(16 * value / (weight * scale)), -2047, 2047))


def spread(rng, peak, decay):
    u = np.arange(8)
    sigma = peak * decay ** (u[:, None] + u[None, :])
    return rng.laplace(0, sigma / np.sqrt(2))


def vector(rng, x, y, reach):
    low_x, high_x = -32 * x, 32 * (COLUMNS - 1 - x)
    low_y, high_y = -32 * y, 32 * (ROWS - 1 - y)
    return (int(np.clip(rng.integers(-reach, reach + 1), low_x, high_x)),
            int(np.clip(rng.integers(-reach, reach + 1), low_y, high_y)))


def synthetic_stream(seed, scale, new_scale, order, interpolated_share=0.6):
    """A one-program stream in coding order, with the second reference of every interpolated macroblock."""
    rng = np.random.default_rng(seed)
    beats, second, kinds = [], {}, []
    forward, backward = 0, 1
    header_number = 0
    for number, picture in enumerate(order):
        if picture == "P" and number > 1:
            forward, backward = backward, forward
        for position, (x, y) in enumerate((x, y) for y in range(ROWS) for x in range(COLUMNS)):
            fields = dict(program=0, picture_start=int(position == 0), scale=scale, new_scale=new_scale,
                          mb_x=x, mb_y=y)
            levels = []
            kind = picture
            if picture == "I":
                fields.update(picture_type=hm.PICTURE_I, intra=1, write_frame=forward)
                for _ in range(6):
                    block = spread(rng, 60, 0.7)
                    levels.append([int(np.clip(np.rint(128 + rng.normal(0, 30)), 0, 255))] +
                                  [quantize_intra(block.reshape(64)[r], hm.DEFAULT_INTRA[r], scale)
                                   for r in hm.ZIGZAG[1:]])
            else:
                if picture == "P":
                    fields.update(picture_type=hm.PICTURE_P, read_frame=forward, write_frame=backward)
                else:
                    choice = rng.random()
                    kind = "interpolated" if choice < interpolated_share else "single"
                    named = forward if rng.random() < 0.5 else backward
                    fields.update(picture_type=hm.PICTURE_B, read_frame=named)
                    if kind == "interpolated":
                        other_vector = vector(rng, x, y, 24)
                        second[header_number] = (forward + backward - named,) + other_vector
                fields["mv_x"], fields["mv_y"] = vector(rng, x, y, 24)
                for _ in range(6):
                    block = spread(rng, 14, 0.75)
                    levels.append([quantize_inter(block.reshape(64)[r], 16, scale) for r in hm.ZIGZAG])
            beats.append(hm.make_header(**fields))
            for block in levels:
                beats.extend(hm.pack_levels(block))
            kinds.append((number, picture, kind))
            header_number += 1
    return beats, second, kinds


def true_drift(engine, second, kinds):
    """Difference between the decoded input and the decoded output, per block, in the DCT domain."""
    coef = shift_matrices.float_coefficients()
    frames = {}
    drift = []
    for header_number, (number, picture, kind) in enumerate(kinds):
        for block in range(6):
            header, _, _, _, result = engine.block_log[6 * header_number + block]
            residual = (np.array(result.dequantized, float) -
                        np.array(result.reconstructed, float)).reshape(8, 8)
            if not header.intra:
                references = [(header.read_frame, header.mv_x, header.mv_y)]
                if header_number in second:
                    references.append(second[header_number])
                total = np.zeros((8, 8))
                for frame, mv_x, mv_y in references:
                    moved = hm.Header(**{**header.__dict__, "read_frame": frame,
                                         "mv_x": mv_x, "mv_y": mv_y})
                    bx, by, dx, dy = hm.window(moved, block)
                    component = hm.component_of(block)
                    blocks = [[frames.get((frame, hm.block_index(component, bx + j, by + i)),
                                          np.zeros((8, 8))) for j in range(2)] for i in range(2)]
                    total += hm.predict_ideal(blocks, coef, dx, dy)
                residual = residual + total / len(references)
            if picture != "B":
                frames[(header.write_frame, hm.coded_block_index(header, block))] = residual
            drift.append((number, picture, kind, residual))
    return drift


def summarize(drift, pictures=None, kinds=None):
    chosen = [d for number, picture, kind, d in drift
              if (pictures is None or number in pictures) and (kinds is None or kind in kinds)]
    if not chosen:
        return float("nan"), float("nan")
    stack = np.array(chosen)
    pixels = DCT.T @ stack @ DCT
    return float(np.sqrt((stack ** 2).mean())), float(np.abs(pixels).max())


def run_variants(seed, scale, new_scale, order):
    beats, second, kinds = synthetic_stream(seed, scale, new_scale, order)
    variants = {
        "open loop": hm.IdealEngine(compensate=False),
        "engine": hm.Engine(),
        "ideal, named": hm.IdealEngine(),
        "ideal, average": hm.IdealEngine(second_references=second),
    }
    results = {}
    for name, engine in variants.items():
        engine.run(beats)
        results[name] = true_drift(engine, second, kinds)
    return results, kinds


def report(seed, scale, new_scale, order):
    results, kinds = run_variants(seed, scale, new_scale, order)
    names = list(results)
    print(f"scale {scale} to {new_scale}, {COLUMNS} x {ROWS} macroblocks, coding order {order}, "
          f"seed {seed}")
    print("RMS drift of the decoded output against the decoded input (peak pixel error)")
    print(f"{'picture':>9s}" + "".join(f"{name:>18s}" for name in names))
    for number, picture in enumerate(order):
        cells = []
        for name in names:
            rms, peak = summarize(results[name], pictures={number})
            cells.append(f"{rms:9.3f} ({peak:5.1f})")
        print(f"{number:>3d} {picture:>5s}" + "".join(f"{cell:>18s}" for cell in cells))

    b_pictures = {n for n, p in enumerate(order) if p == "B"}
    p_pictures = {n for n, p in enumerate(order) if p == "P"}
    last_p = max(p_pictures)
    rows = [("P pictures", p_pictures, None), (f"last P picture ({last_p})", {last_p}, None)]
    if b_pictures:
        rows = [("B, interpolated macroblocks", b_pictures, {"interpolated"}),
                ("B, single-reference macroblocks", b_pictures, {"single"})] + rows
    print(f"{'summary':>32s}" + "".join(f"{name:>16s}" for name in names))
    for label, pictures, chosen in rows:
        print(f"{label:>32s}" + "".join(f"{summarize(results[n], pictures, chosen)[0]:16.3f}"
                                        for n in names))
    if b_pictures:
        engine_b = summarize(results["engine"], b_pictures, {"interpolated"})[0]
        average_b = summarize(results["ideal, average"], b_pictures, {"interpolated"})[0]
        named_b = summarize(results["ideal, named"], b_pictures, {"interpolated"})[0]
        print(f"FIGURE interpolated_rule_rms {engine_b:.3f} (named reference, ideal {named_b:.3f}, "
              f"average of both {average_b:.3f}, ratio {engine_b / average_b:.3f})")
    engine_p = summarize(results["engine"], p_pictures)[0]
    ideal_p = summarize(results["ideal, average"], p_pictures)[0]
    engine_mean = np.mean([d.mean() for n, _, _, d in results["engine"] if n in p_pictures])
    print(f"FIGURE loop_rms_p {engine_p:.3f} (ideal {ideal_p:.3f}, ratio {engine_p / ideal_p:.3f}, "
          f"engine mean drift {engine_mean:+.3f})")
    print()


if __name__ == "__main__":
    gop = "IPBBPBBPBBP"
    settings = [(11, 4, 8, gop), (12, 4, 12, gop), (13, 8, 14, gop), (14, 4, 8, "I" + "P" * 14)]
    if len(sys.argv) == 5:
        settings = [tuple(int(value) for value in sys.argv[1:4]) + (sys.argv[4],)]
    print("synthetic streams: intra AC Laplacian with deviation 60 x 0.7^(u+v), inter residual "
          "14 x 0.75^(u+v), both quantized at the input scale with the default matrices; vectors "
          "up to 24 half-pels; 60% of B macroblocks interpolated, each header naming one of its two "
          "references at random; offsets 8")
    print()
    for seed, scale, new_scale, order in settings:
        report(seed, scale, new_scale, order)
