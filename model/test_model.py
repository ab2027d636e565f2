#!/usr/bin/env python3
import contextlib
import inspect
import math
import pathlib
import sys
import textwrap
from fractions import Fraction

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import catshark_model as model  # noqa: E402

REPO = pathlib.Path(__file__).resolve().parents[1]
CASES = REPO / "tests" / "cases"

PAIRS = [(m1, m2) for m1 in range(4) for m2 in range(4)]

# position error of t and e, in grid units (odd levels, spacing 2)
RHO = 2.0 ** -4


# floating-point reference

def level_from_bits(bits, m):
    b = [1 - 2 * bit for bit in bits]
    if m == 0:
        return b[0]
    if m == 1:
        return b[0] * (2 - b[1])
    if m == 2:
        return b[0] * (4 - b[1] * (2 - b[2]))
    return b[0] * (8 - b[1] * (4 - b[2] * (2 - b[3])))


def constellation(m):
    qm = model.QM[m]
    points = []
    labels = []
    for index in range(1 << qm):
        bits = [(index >> k) & 1 for k in range(qm)]
        points.append(complex(level_from_bits(bits[0::2], m), level_from_bits(bits[1::2], m)))
        labels.append(bits)
    return np.array(points), np.array(labels)


def draw_channel(rng):
    while True:
        sigma = 2.0 ** rng.uniform(9, 12)
        h = rng.normal(size=(4, 2)) + 1j * rng.normal(size=(4, 2))
        h *= sigma
        h[:, rng.integers(2)] *= 10 ** (-rng.uniform(0, 6) / 20)
        h = np.round(h.real) + 1j * np.round(h.imag)
        if np.abs(h.real).max() > 32767 or np.abs(h.imag).max() > 32767:
            continue
        gram = h.conj().T @ h
        g11 = gram[0, 0].real
        g22 = gram[1, 1].real
        if max(g11, g22) < 2 ** 16 or abs(gram[0, 1]) ** 2 > 0.8 * g11 * g22:
            continue
        return h


def draw_element(rng, h, m1, m2, snr_db):
    while True:
        bits1 = rng.integers(2, size=model.QM[m1])
        bits2 = rng.integers(2, size=model.QM[m2])
        x1 = complex(level_from_bits(bits1[0::2], m1), level_from_bits(bits1[1::2], m1)) / math.sqrt(model.NORM[m1])
        x2 = complex(level_from_bits(bits2[0::2], m2), level_from_bits(bits2[1::2], m2)) / math.sqrt(model.NORM[m2])
        y = h[:, 0] * x1 + h[:, 1] * x2
        if snr_db is not None:
            power = np.mean(np.abs(h) ** 2) * 2
            sigma = math.sqrt(power / 10 ** (snr_db / 10) / 2)
            y = y + sigma * (rng.normal(size=4) + 1j * rng.normal(size=4))
        y = np.round(y.real) + 1j * np.round(y.imag)
        if np.abs(y.real).max() <= 32767 and np.abs(y.imag).max() <= 32767:
            return y, list(bits1) + list(bits2)


def chan_word(h):
    return model.pack_chan({(r, layer): (int(h[r, layer - 1].real), int(h[r, layer - 1].imag))
                            for r in range(4) for layer in (1, 2)})


def elem_word(y):
    return model.pack_elem([(int(v.real), int(v.imag)) for v in y])


class Reference:
    def __init__(self, h, y, m1, m2):
        self.h, self.y, self.m = h, y, (m1, m2)
        self.gram = h.conj().T @ h
        self.u = h.conj().T @ y
        self.x_zf = np.linalg.solve(self.gram, self.u)

    def quadratic(self, x1, x2):
        d1 = x1 - self.x_zf[0]
        d2 = x2 - self.x_zf[1]
        g = self.gram
        return (g[0, 0].real * np.abs(d1) ** 2 + g[1, 1].real * np.abs(d2) ** 2
                + 2 * np.real(np.conj(d1) * g[0, 1] * d2))

    def brute_force(self):
        m1, m2 = self.m
        points1, labels1 = constellation(m1)
        points2, labels2 = constellation(m2)
        x1 = points1[:, None] / math.sqrt(model.NORM[m1])
        x2 = points2[None, :] / math.sqrt(model.NORM[m2])
        residual = self.y[:, None, None] - self.h[:, 0, None, None] * x1 - self.h[:, 1, None, None] * x2
        metric = np.sum(np.abs(residual) ** 2, axis=0)
        constant = np.sum(np.abs(self.y) ** 2) - np.real(np.conj(self.u) @ self.x_zf)
        quadratic = self.quadratic(x1, x2)
        scale = max(1.0, np.abs(metric).max())
        assert np.abs(metric - constant - quadratic).max() <= 1e-9 * scale, "float reference disagrees with itself"
        minima = []
        for n in range(model.QM[m1]):
            bit = labels1[:, n][:, None] + np.zeros_like(quadratic, dtype=int)
            minima.append((quadratic[bit == 0].min(), quadratic[bit == 1].min()))
        for n in range(model.QM[m2]):
            bit = labels2[:, n][None, :] + np.zeros_like(quadratic, dtype=int)
            minima.append((quadratic[bit == 0].min(), quadratic[bit == 1].min()))
        return minima

    def order(self, sliced):
        # completion of the square for one order, in grid units of both layers
        i, j = sliced, 1 - sliced
        ni, nj = model.NORM[self.m[i]], model.NORM[self.m[j]]
        g = self.gram
        gij = g[i, j]
        s = g[j, j].real - abs(gij) ** 2 / g[i, i].real
        return {
            "q": gij / g[i, i].real * math.sqrt(ni / nj),
            "c": self.u[i] / g[i, i].real * math.sqrt(ni),
            "e": (self.u[j] - np.conj(gij) * self.u[i] / g[i, i].real) / s * math.sqrt(nj),
            "g": g[i, i].real / ni,
            "s": s / nj,
            "gii": g[i, i].real,
            "gij": abs(gij),
            "sn": s,
        }


def weight_error(operands, ideal, shift):
    # one LSB of the smaller weight, and a few LSB of the normalized Schur term
    return 2.0 ** -11 + 1 / max(1, min(operands["G"], operands["S"])) + 8 * 2.0 ** shift / ideal["sn"]


def bound(distance, weights, relative):
    g, s = weights
    return (1 + relative * distance + 2 * math.sqrt(2) * RHO * (math.sqrt(g) + math.sqrt(s)) * np.sqrt(distance)
            + 2 * RHO ** 2 * (g + s))


def normalization(reference):
    return max(0, int(max(reference.gram[0, 0].real, reference.gram[1, 1].real)).bit_length() - 16)


def in_range(h, m1, m2):
    # Q must stay within its 16 bits in both orders
    gram = h.conj().T @ h
    for i, mi, mj in ((0, m1, m2), (1, m2, m1)):
        if abs(gram[0, 1]) / gram[i, i].real * math.sqrt(model.NORM[mi] / model.NORM[mj]) >= 15:
            return False
    return True


def elements(rng, per_pair, snr_range=(0, 30)):
    for m1, m2 in PAIRS:
        for _ in range(per_pair):
            h = draw_channel(rng)
            while not in_range(h, m1, m2):
                h = draw_channel(rng)
            snr = None if snr_range is None else rng.uniform(*snr_range)
            y, bits = draw_element(rng, h, m1, m2, snr)
            yield h, y, m1, m2, bits


# (a0) operands against the float completion of the square

def check_operands(per_pair=12, seed=11):
    rng = np.random.default_rng(seed)
    count = 0
    for h, y, m1, m2, _ in elements(rng, per_pair):
        reference = Reference(h, y, m1, m2)
        beat_a, beat_b, exponent = model.front_end(chan_word(h), elem_word(y), m1 | m2 << 2)
        shift = normalization(reference)
        for sliced, beat in ((0, beat_a), (1, beat_b)):
            operands = model.unpack_beat(beat)
            ideal = reference.order(sliced)
            mi, mj = (m1, m2) if sliced == 0 else (m2, m1)
            unit = 2.0 ** shift / ideal["gii"]
            ratio = model.QR[mi][mj] / 4096
            checks = [
                (operands["C"], ideal["c"] * 64, 1, 2 ** -12 + unit, 64 * math.sqrt(model.NORM[mi]) * unit),
                (operands["Q"], ideal["q"] * 2048, 1 + ratio, 2 ** -12 + unit,
                 2048 * math.sqrt(model.NORM[mi] / model.NORM[mj]) * unit),
                (operands["E"], ideal["e"] * 64, 1, 2 ** -12 + 2.0 ** shift * (4 + 2 * ideal["gij"] / ideal["gii"]) / ideal["sn"],
                 64 * math.sqrt(model.NORM[mj]) * (3 * 2.0 ** shift + ideal["gij"] * 2 ** -13) / ideal["sn"]),
            ]
            for fixed, exact, floor_span, relative, absolute in checks:
                for got, want in zip(fixed, (exact.real, exact.imag)):
                    slack = 0.05 + abs(want) * relative + absolute
                    error = got - want
                    count += 1
                    assert -floor_span - slack <= error <= slack, (
                        f"operand off its quantization interval: mod ({m1},{m2}) order {'AB'[sliced]} "
                        f"got {got} want {want:.3f} interval [{-floor_span - slack:.3f}, {slack:.3f}]")
    return f"{count} operands"


# (a1) every candidate distance against the float quadratic form

def check_distances(per_pair=12, seed=12):
    rng = np.random.default_rng(seed)
    worst = 0.0
    compared = skipped = 0
    for h, y, m1, m2, _ in elements(rng, per_pair):
        reference = Reference(h, y, m1, m2)
        beat_a, beat_b, exponent = model.front_end(chan_word(h), elem_word(y), m1 | m2 << 2)
        _, _, l1_re, l1_im, l2_re, l2_im, distance = model.candidates(beat_a, beat_b)
        x1 = (l1_re + 1j * l1_im) / math.sqrt(model.NORM[m1])
        x2 = (l2_re + 1j * l2_im) / math.sqrt(model.NORM[m2])
        exact = reference.quadratic(x1, x2) / 2.0 ** exponent
        count_a = 1 << model.QM[m2]
        for sliced, beat, rows in ((0, beat_a, slice(0, count_a)), (1, beat_b, slice(count_a, None))):
            operands = model.unpack_beat(beat)
            ideal = reference.order(sliced)
            li = (l1_re + 1j * l1_im, l2_re + 1j * l2_im)[sliced][rows]
            lj = (l1_re + 1j * l1_im, l2_re + 1j * l2_im)[1 - sliced][rows]
            t = ideal["c"] - ideal["q"] * lj
            eps = t - li
            delta = lj - ideal["e"]
            split = (ideal["g"] * np.abs(eps) ** 2 + ideal["s"] * np.abs(delta) ** 2) / 2.0 ** exponent
            assert np.allclose(split, exact[rows], rtol=1e-7, atol=1e-6), "float orders disagree with the form"
            inside = ((np.maximum(np.abs(eps.real), np.abs(eps.imag)) < 15.5)
                      & (np.maximum(np.abs(delta.real), np.abs(delta.imag)) < 15.5)
                      & (exact[rows] < (1 << 20) - 1 - 4096))
            weights = (operands["G"], operands["S"])
            relative = weight_error(operands, ideal, normalization(reference))
            limit = bound(exact[rows], weights, relative)
            error = np.abs(distance[rows] - exact[rows])
            compared += int(inside.sum())
            skipped += int((~inside).sum())
            if inside.any():
                worst = max(worst, float((error[inside] / limit[inside]).max()))
            bad = inside & (error > limit)
            assert not bad.any(), (
                f"distance off by {error[bad].max():.1f} LSB (bound {limit[bad].min():.1f}) at mod ({m1},{m2})")

            # saturated candidates must still lie beyond the reach of the minima
            reach = np.minimum(exact[rows], min((1 << 20) - 1, 200 * min(weights)))
            low = distance[rows] < reach - bound(reach, weights, relative)
            assert not (~inside & low).any(), f"saturated candidate too close at mod ({m1},{m2})"
    return f"{compared} candidates within bound (worst {worst:.2f} of it), {skipped} saturated ones beyond reach"


# (a2) max-log differences against the brute force over all pairs

def check_maxlog(per_pair=10, seed=13):
    rng = np.random.default_rng(seed)
    worst = 0.0
    compared = clipped = 0
    top = (1 << 20) - 1
    for h, y, m1, m2, _ in elements(rng, per_pair):
        reference = Reference(h, y, m1, m2)
        beat_a, beat_b, exponent = model.front_end(chan_word(h), elem_word(y), m1 | m2 << 2)
        diffs = model.tile(beat_a, beat_b)
        operands = [model.unpack_beat(beat) for beat in (beat_a, beat_b)]
        shift = normalization(reference)
        orders = [((op["G"], op["S"]), weight_error(op, reference.order(sliced), shift))
                  for sliced, op in enumerate(operands)]
        reach = min(top, 200 * min(min(weights) for weights, _ in orders))
        scale = 2.0 ** exponent

        def margin(d):
            return max(bound(d, weights, relative) for weights, relative in orders)

        for n, (best0, best1) in enumerate(reference.brute_force()):
            ranges = []
            for best in (best0 / scale, best1 / scale):
                low = min(best, reach) - margin(min(best, reach))
                high = best + margin(best) if best <= reach else top
                ranges.append((low, min(high, top)))
            low = model.sat(math.floor(ranges[1][0] - ranges[0][1]), 20)
            high = model.sat(math.ceil(ranges[1][1] - ranges[0][0]), 20)
            want = model.sat(round((best1 - best0) / scale), 20)
            if max(best0, best1) / scale > reach:
                clipped += 1
            else:
                compared += 1
                worst = max(worst, abs(diffs[n] - want) / (margin(best0 / scale) + margin(best1 / scale)))
            assert low <= diffs[n] <= high, (
                f"D[{n}] = {diffs[n]} outside [{low}, {high}] (float {want:.1f}) at mod ({m1},{m2})")
        assert all(value == 0 for value in diffs[model.QM[m1] + model.QM[m2]:]), "D beyond Qm1 + Qm2 not zero"
    return f"{compared} differences, {clipped} one-sided, worst error {worst:.2f} of bound"


# (b) noise-free elements give the sent bits

def check_noise_free(per_pair=12, seed=14):
    rng = np.random.default_rng(seed)
    scales = [0xFFFF] * 4
    for h, y, m1, m2, bits in elements(rng, per_pair, None):
        mod = m1 | m2 << 2
        beat_a, beat_b, exponent = model.front_end(chan_word(h), elem_word(y), mod)
        values = model.unpack_llr(model.llr(model.tile(beat_a, beat_b), exponent, mod, scales, 0, False))
        for n, bit in enumerate(bits):
            assert values[n] != 0 and (values[n] < 0) == bool(bit), (
                f"LLR {n} = {values[n]} for sent bit {bit} at mod ({m1},{m2})")
    return f"{16 * per_pair} elements"


# (c) scrambling

def direct_gold(c_init, count):
    nc = 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(nc + count):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(count)]


def check_gold(seed=15):
    rng = np.random.default_rng(seed)
    values = [0, 1, 0x12345678, (1 << 31) - 1] + [int(v) for v in rng.integers(0, 1 << 31, size=4)]
    for c_init in values:
        assert model.gold(c_init, 3000) == direct_gold(c_init, 3000), f"Gold sequence differs for c_init {c_init:#x}"
    return f"{len(values)} values of c_init, 3000 bits each"


def noise_free_block(rng, block, carrier, parity, mod):
    h = draw_channel(rng)
    block.channel(carrier, parity, 0, chan_word(h))
    y, bits = draw_element(rng, h, mod & 3, mod >> 2, None)
    return h, y, bits


def check_codewords(seed=16):
    rng = np.random.default_rng(seed)
    block = model.Catshark()
    block.write(model.ADDR_CONTROL, 0b01)
    cinit = [int(v) for v in rng.integers(0, 1 << 31, size=8)]
    for index, value in enumerate(cinit):
        block.write(model.ADDR_CINIT + index, value)
    for index in range(8):
        block.write(model.ADDR_SCALE + index, 0xFFFF)
    channels = {}
    for carrier in range(2):
        for parity in range(2):
            channels[carrier, parity] = draw_channel(rng)
            block.channel(carrier, parity, 0, chan_word(channels[carrier, parity]))
    offsets = {}
    checked = 0
    for step in range(120):
        carrier = int(rng.integers(2))
        first = step < 2 or rng.random() < 0.1
        parity = int(rng.integers(2)) if first else offsets[carrier][0]
        m1, m2 = PAIRS[int(rng.integers(16))]
        if first:
            offsets[carrier] = [parity, 0, 0]
        y, bits = draw_element(rng, channels[carrier, parity], m1, m2, None)
        word = block.element(carrier, parity, 0, m1 | m2 << 2, first, elem_word(y))
        values = model.unpack_llr(word)
        _, offset0, offset1 = offsets[carrier]
        seq0 = direct_gold(cinit[4 * carrier + parity], offset0 + 16)
        if carrier == 0:
            seq1 = direct_gold(cinit[4 * carrier + 2 + parity], offset1 + 16)
            flips = seq0[offset0:offset0 + model.QM[m1]] + seq1[offset1:offset1 + model.QM[m2]]
            offsets[carrier][1:] = [offset0 + model.QM[m1], offset1 + model.QM[m2]]
        else:
            flips = seq0[offset0:offset0 + model.QM[m1] + model.QM[m2]]
            offsets[carrier][1] = offset0 + model.QM[m1] + model.QM[m2]
        for n, bit in enumerate(bits):
            assert values[n] != 0 and (values[n] < 0) == bool(bit ^ flips[n]), (
                f"element {step} carrier {carrier} LLR {n} = {values[n]}, bit {bit}, scrambling {flips[n]}")
            checked += 1
    return f"{checked} LLRs in both codeword modes with restarts"


def check_reset_sequence(seed=17):
    rng = np.random.default_rng(seed)
    block = model.Catshark()
    block.write(model.ADDR_SCALE + 3, 0xFFFF)
    h = draw_channel(rng)
    block.channel(0, 0, 0, chan_word(h))
    sequence = direct_gold(0, 64)
    offset = 0
    for _ in range(4):
        y, bits = draw_element(rng, h, 3, 3, None)
        values = model.unpack_llr(block.element(0, 0, 0, 0xF, False, elem_word(y)))
        for n, bit in enumerate(bits):
            assert (values[n] < 0) == bool(bit ^ sequence[offset + n]), "sequence after reset is not c_init = 0"
        offset += 16
    return "4 elements without elem_first after reset"


# (d) blocks of 273 and more

def check_range(seed=18):
    rng = np.random.default_rng(seed)
    block = model.Catshark()
    for index in range(8):
        block.write(model.ADDR_SCALE + index, 0xFFFF)
    block.write(model.ADDR_CINIT + 0, 0x2345)
    kept = {}
    for carrier in range(2):
        for parity in range(2):
            for number in (0, 80, 127, 191, 272):
                kept[carrier, parity, number] = draw_channel(rng)
                block.channel(carrier, parity, number, chan_word(kept[carrier, parity, number]))
    stored = dict(block.store)
    for number in (273, 320, 400, 511):
        for carrier in range(2):
            for parity in range(2):
                block.channel(carrier, parity, number, chan_word(draw_channel(rng)))
    assert block.store == stored, "an estimate with block >= 273 changed the channel store"
    assert block.read(model.ADDR_CHAN_DISCARD) == 16, "CHAN_DISCARD does not count the discarded estimates"

    sequence = direct_gold(0x2345, 16 * 40)
    offset = 0
    zeros = 0
    for step in range(40):
        number = [0, 80, 127, 191, 272, 273, 320, 400, 511][step % 9]
        if number >= 273:
            word = block.element(0, 0, number, 0xF, step == 0, elem_word(draw_element(rng, kept[0, 0, 0], 3, 3, 20)[0]))
            assert word == 0, f"element with block {number} gave a non-zero word"
            zeros += 1
        else:
            y, bits = draw_element(rng, kept[0, 0, number], 3, 3, None)
            values = model.unpack_llr(block.element(0, 0, number, 0xF, step == 0, elem_word(y)))
            for n, bit in enumerate(bits):
                assert values[n] != 0 and (values[n] < 0) == bool(bit ^ sequence[offset + n]), (
                    f"element in block {number} after zero elements has wrong LLR {n}")
        offset += 16
    assert block.read(model.ADDR_ELEM_ZERO) == zeros, "ELEM_ZERO does not count the zero elements"
    return f"16 estimates discarded, {zeros} zero words"


# (e) scaling, rounding and saturation against exact rationals

def check_llr(count=4000, seed=19):
    rng = np.random.default_rng(seed)
    for _ in range(count):
        m1, m2 = PAIRS[int(rng.integers(16))]
        mod = m1 | m2 << 2
        exponent = int(rng.integers(-24, 18))
        if rng.random() < 0.5:
            diffs = [int(v) for v in rng.integers(-(1 << 19), 1 << 19, size=16)]
            diffs = [d >> int(rng.integers(0, 20)) for d in diffs]
            scales = [int(rng.integers(0, 1 << 16)) | int(rng.integers(0, 64)) << 16 for _ in range(4)]
        else:
            # small products and shifts put many values exactly halfway
            diffs = [int(v) for v in rng.integers(-100, 101, size=16)]
            scales = [int(rng.integers(1, 4)) | (exponent + int(rng.integers(1, 4))) % 64 << 16 for _ in range(4)]
        mask = int(rng.integers(0, 1 << 16))
        values = model.unpack_llr(model.llr(diffs, exponent, mod, scales, mask, False))
        positions = model.QM[m1] + model.QM[m2]
        for n in range(16):
            if n >= positions:
                assert values[n] == 0, "LLR beyond Qm1 + Qm2 not zero"
                continue
            scale = scales[m1 if n < model.QM[m1] else m2]
            exact = Fraction(diffs[n] * (scale & 0xFFFF)) * Fraction(2) ** (exponent - (scale >> 16))
            rounded = math.floor(abs(exact) + Fraction(1, 2)) * (1 if exact >= 0 else -1)
            want = max(-31, min(31, rounded)) * (-1 if (mask >> n) & 1 else 1)
            assert values[n] == want, f"LLR {values[n]} for {float(exact):.3f}, want {want}"
        assert model.llr(diffs, exponent, mod, scales, mask, True) == 0, "zero element gave a non-zero word"
    return f"{count} words"


# (f) committed case files match the model

def check_case_files(names=None):
    paths = sorted(CASES.glob("*.txt"))
    if names is not None:
        paths = [path for path in paths if path.stem in names]
    assert paths, f"no case files in {CASES}"
    words = 0
    for path in paths:
        first = path.read_text().split("\n", 1)[0]
        assert first.startswith("# generated by model/gen_cases.py") and "seed" in first, (
            f"{path.name}: first line does not name the generator and seed")
        records = model.parse_case(path)
        expected = [record[1] for record in records if record[0] == "L"]
        data = [record[2] for record in records if record[0] == "Q"]
        got, reads = model.expected_stream(records)
        assert len(expected) == len(got), f"{path.name}: {len(expected)} L lines for {len(got)} elements"
        for index, (want, word) in enumerate(zip(expected, got)):
            assert want == word, f"{path.name}: word {index} is {word:024x}, file has {want:024x}"
        assert data == reads, f"{path.name}: Q data differs from the model"
        words += len(got)
    return f"{len(paths)} files, {words} words"


# mutants

@contextlib.contextmanager
def patched(**values):
    saved = {name: getattr(model, name) for name in values}
    for name, value in values.items():
        setattr(model, name, value)
    try:
        yield
    finally:
        for name, value in saved.items():
            setattr(model, name, value)


@contextlib.contextmanager
def mutated(target, old, new):
    owner = model
    name = target
    if "." in target:
        class_name, name = target.split(".")
        owner = getattr(model, class_name)
    original = owner.__dict__[name] if owner is not model else getattr(model, name)
    source = textwrap.dedent(inspect.getsource(original))
    assert source.count(old) == 1, f"mutation text not found once in {target}"
    namespace = {}
    exec(compile(source.replace(old, new), f"<mutant of {target}>", "exec"), model.__dict__, namespace)
    setattr(owner, name, namespace[name])
    try:
        yield
    finally:
        setattr(owner, name, original)


def r1_inverse_norm():
    return patched(IN=[round(2 ** 24 / math.sqrt(n)) for n in model.NORM])


def r1_norm_as_n():
    return patched(SQ=[round(4096 * n) for n in model.NORM], IN=[round(2 ** 24 / n ** 2) for n in model.NORM])


MUTANTS = [
    ("g and s times 1/sqrt(N) (R1)", r1_inverse_norm, lambda: check_distances(2)),
    ("g and s times 1/sqrt(N) (R1)", r1_inverse_norm, lambda: check_maxlog(2)),
    ("norm taken as N (R1)", r1_norm_as_n, lambda: check_distances(2)),
    ("norm taken as N (R1)", r1_norm_as_n, lambda: check_noise_free(2)),
    ("QR table transposed", lambda: patched(QR=[list(row) for row in zip(*model.QR)]), lambda: check_distances(2)),
    ("C one LSB high", lambda: mutated("one_order", "(part * SQ[mi]) >> 20, 16)", "((part * SQ[mi]) >> 20) + 1, 16)"),
     lambda: check_operands(4)),
    ("Q one LSB high", lambda: mutated("one_order", "(part * QR[mi][mj]) >> 12, 16)",
                                       "((part * QR[mi][mj]) >> 12) + 1, 16)"), lambda: check_operands(4)),
    ("E one LSB high", lambda: mutated("one_order", "(part * SQ[mj]) >> 20, 16)", "((part * SQ[mj]) >> 20) + 1, 16)"),
     lambda: check_operands(4)),
    ("max-log difference reversed", lambda: mutated("tile", "sat(best1 - best0, 20)", "sat(best0 - best1, 20)"),
     lambda: check_maxlog(2)),
    ("b0 label inverted", lambda: mutated("level_bits", "[1 if level < 0 else 0]", "[1 if level > 0 else 0]"),
     lambda: check_noise_free(2)),
    ("Gold N_C = 1601", lambda: patched(GOLD_NC=1601), check_gold),
    ("Gold x2 without tap 2", lambda: mutated("gold", " ^ (x2 >> 2)", ""), check_gold),
    ("codeword 1 ignores slot parity", lambda: mutated("Catshark.scramble_mask", "4 * carrier + 2 + parity",
                                                        "4 * carrier + 2"), check_codewords),
    ("one codeword advances by Qm1 only", lambda: mutated("Catshark.scramble_mask", "state[1] += QM[m1] + QM[m2]",
                                                          "state[1] += QM[m1]"), check_codewords),
    ("sequences after reset from c_init = 1", lambda: mutated(
        "Catshark.core_reset", "[[0, 0, 0, 0] for _ in range(2)]", "[[1, 0, 1, 0] for _ in range(2)]"),
     check_reset_sequence),
    ("block limit 274", lambda: patched(BLOCKS=274), check_range),
    ("block limit 272", lambda: patched(BLOCKS=272), check_range),
    ("zero element holds its sequence", lambda: mutated(
        "Catshark.element", "self.elem_zero = min(self.elem_zero + 1, 0xFFFF)",
        "self.elem_zero = min(self.elem_zero + 1, 0xFFFF)\n        self.sequence[carrier][1] -= 16"), check_range),
    ("rounding offset one LSB low", lambda: mutated("llr", "(abs(product) + (1 << (r - 1))) >> r",
                                                    "(abs(product) + (1 << (r - 1)) - 1) >> r"),
     lambda: check_llr(400)),
    ("layer 2 takes the scale of layer 1", lambda: mutated("llr", "scales[m1 if n < QM[m1] else m2]", "scales[m1]"),
     lambda: check_llr(400)),
    ("LLR limit 30", lambda: mutated("llr", "clamp(value, -31, 31)", "clamp(value, -30, 30)"),
     lambda: check_case_files(["workload"])),
]


def check_mutants():
    survivors = []
    for name, mutant, check in MUTANTS:
        with mutant():
            try:
                check()
            except (AssertionError, KeyError, ValueError):
                continue
        survivors.append(name)
    assert not survivors, f"mutants not caught: {survivors}"
    return f"{len(MUTANTS)} mutants caught"


def test_operands():
    check_operands()


def test_distances():
    check_distances()


def test_maxlog():
    check_maxlog()


def test_noise_free():
    check_noise_free()


def test_gold():
    check_gold()


def test_codewords():
    check_codewords()


def test_reset_sequence():
    check_reset_sequence()


def test_range():
    check_range()


def test_llr():
    check_llr()


def test_case_files():
    check_case_files()


def test_mutants():
    check_mutants()


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("check_")]
    passed = failed = 0
    for name, function in tests:
        try:
            detail = function()
        except Exception as error:  # report every failure, including crashes
            failed += 1
            print(f"FAIL {name[6:]}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"PASS {name[6:]}: {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
