import pathlib
import re

import numpy as np

BLOCKS = 273
GOLD_NC = 1600
# the slice count is the RTL package's, which the ID register reports
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "catshark_pkg.sv"
SLICES = int(re.search(r"localparam int SLICES = (\d+);", PACKAGE.read_text()).group(1))
REVISION = 1

QM = [2, 4, 6, 8]
LEVELS = [2, 4, 8, 16]
NORM = [2, 10, 42, 170]
SQ = [5793, 12953, 26545, 53405]
IN = [8388608, 1677722, 399458, 98690]
QR = [
    [4096, 1832, 894, 444],
    [9159, 4096, 1999, 993],
    [18770, 8394, 4096, 2036],
    [37763, 16888, 8241, 4096],
]

ADDR_ID = 0x000
ADDR_DROPPED = 0x001
ADDR_CONTROL = 0x100
ADDR_CINIT = 0x110
ADDR_SCALE = 0x120
ADDR_CHAN_DISCARD = 0x130
ADDR_ELEM_ZERO = 0x131


def bitlen(v):
    return int(v).bit_length()


def sat(x, w):
    top = (1 << (w - 1)) - 1
    return max(-top - 1, min(top, x))


def usat(x, w):
    return max(0, min((1 << w) - 1, x))


def clamp(x, low, high):
    return max(low, min(high, x))


def signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


def field(word, low, w):
    return (word >> low) & ((1 << w) - 1)


# number formats

def recip(v):
    v = max(v, 1)
    k = 16 - bitlen(v)
    return ((1 << 31) - 1) // (v << k), k


def unpack_chan(chan_data):
    h = {}
    for r in range(4):
        for layer in (1, 2):
            k = 2 * r + layer - 1
            h[r, layer] = (signed(field(chan_data, 32 * k, 16), 16),
                           signed(field(chan_data, 32 * k + 16, 16), 16))
    return h


def unpack_elem(elem_data):
    return [(signed(field(elem_data, 32 * r, 16), 16),
             signed(field(elem_data, 32 * r + 16, 16), 16)) for r in range(4)]


def pack_chan(h):
    word = 0
    for r in range(4):
        for layer in (1, 2):
            k = 2 * r + layer - 1
            re, im = h[r, layer]
            word |= (re & 0xFFFF) << (32 * k) | (im & 0xFFFF) << (32 * k + 16)
    return word


def pack_elem(y):
    word = 0
    for r, (re, im) in enumerate(y):
        word |= (re & 0xFFFF) << (32 * r) | (im & 0xFFFF) << (32 * r + 16)
    return word


def gram(chan_data, elem_data):
    h = unpack_chan(chan_data)
    y = unpack_elem(elem_data)
    g11 = sum(h[r, 1][0] ** 2 + h[r, 1][1] ** 2 for r in range(4))
    g22 = sum(h[r, 2][0] ** 2 + h[r, 2][1] ** 2 for r in range(4))
    g12 = (sum(h[r, 1][0] * h[r, 2][0] + h[r, 1][1] * h[r, 2][1] for r in range(4)),
           sum(h[r, 1][0] * h[r, 2][1] - h[r, 1][1] * h[r, 2][0] for r in range(4)))
    u = {}
    for layer in (1, 2):
        u[layer] = (sum(h[r, layer][0] * y[r][0] + h[r, layer][1] * y[r][1] for r in range(4)),
                    sum(h[r, layer][0] * y[r][1] - h[r, layer][1] * y[r][0] for r in range(4)))
    return g11, g22, g12, u[1], u[2]


def one_order(gi, gj, p, ui, uj, mi, mj):
    recip_gi, k = recip(gi)
    q0 = [sat((part * recip_gi) >> (20 - k), 24) for part in p]
    c = [sat((part * recip_gi) >> (17 - k), 24) for part in ui]
    s = usat(gj - (((p[0] ** 2 + p[1] ** 2) * recip_gi) >> (31 - k)), 16)
    w_re = sat(uj[0] - ((p[0] * c[0] + p[1] * c[1]) >> 14), 21)
    w_im = sat(uj[1] - ((p[0] * c[1] - p[1] * c[0]) >> 14), 21)
    recip_s, ks = recip(s)
    e = [sat((part * recip_s) >> (17 - ks), 24) for part in (w_re, w_im)]

    q = [sat((part * QR[mi][mj]) >> 12, 16) for part in q0]
    c = [sat((part * SQ[mi]) >> 20, 16) for part in c]
    e = [sat((part * SQ[mj]) >> 20, 16) for part in e]
    return {"Gf": gi * IN[mi], "Sf": s * IN[mj], "Q": q, "C": c, "E": e, "m": mi}


def pack_beat(order, big_g, big_s):
    values = [big_g, big_s] + order["Q"] + order["C"] + order["E"]
    beat = 0
    for index, value in enumerate(values):
        beat |= (value & 0xFFFF) << (16 * index)
    return beat | order["m"] << 128


def unpack_beat(beat):
    return {
        "G": field(beat, 0, 16),
        "S": field(beat, 16, 16),
        "Q": [signed(field(beat, 32, 16), 16), signed(field(beat, 48, 16), 16)],
        "C": [signed(field(beat, 64, 16), 16), signed(field(beat, 80, 16), 16)],
        "E": [signed(field(beat, 96, 16), 16), signed(field(beat, 112, 16), 16)],
        "m": field(beat, 128, 2),
    }


def front_end(chan_data, elem_data, mod):
    m1 = mod & 3
    m2 = (mod >> 2) & 3
    g11, g22, g12, u1, u2 = gram(chan_data, elem_data)

    # normalization
    shift = max(0, bitlen(max(g11, g22)) - 16)
    a = g11 >> shift
    b = g22 >> shift
    p = [part >> shift for part in g12]
    u1 = [sat(part >> shift, 20) for part in u1]
    u2 = [sat(part >> shift, 20) for part in u2]

    order_a = one_order(a, b, p, u1, u2, m1, m2)
    order_b = one_order(b, a, [p[0], -p[1]], u2, u1, m2, m1)

    # shared exponent
    top = max(order_a["Gf"], order_a["Sf"], order_b["Gf"], order_b["Sf"])
    shift2 = max(0, bitlen(top) - 16)
    beat_a = pack_beat(order_a, order_a["Gf"] >> shift2, order_a["Sf"] >> shift2)
    beat_b = pack_beat(order_b, order_b["Gf"] >> shift2, order_b["Sf"] >> shift2)
    return beat_a, beat_b, shift + shift2 - 24


# bit labels

def level_bits(level, m):
    bits = [1 if level < 0 else 0]
    value = level
    for k in range(1, QM[m] // 2):
        value = (LEVELS[m] >> k) - abs(value)
        bits.append(1 if value < 0 else 0)
    return bits


def symbol_bits(x_re, x_im, m):
    bits = []
    for bit_re, bit_im in zip(level_bits(x_re, m), level_bits(x_im, m)):
        bits += [bit_re, bit_im]
    return bits


def level_values(m):
    return np.arange(-(LEVELS[m] - 1), LEVELS[m], 2, dtype=np.int64)


def _label_table(m):
    levels = level_values(m)
    table = np.zeros((QM[m], LEVELS[m]), dtype=np.int64)
    for index, level in enumerate(levels):
        for k, bit in enumerate(level_bits(int(level), m)):
            table[2 * k, index] = bit
            table[2 * k + 1, index] = bit
    return table


def _sat_array(x, w):
    return np.clip(x, -(1 << (w - 1)), (1 << (w - 1)) - 1)


def order_candidates(operands, mi, mj):
    levels_j = level_values(mj)
    x_re = np.repeat(levels_j, LEVELS[mj])
    x_im = np.tile(levels_j, LEVELS[mj])
    q_re, q_im = operands["Q"]
    c_re, c_im = operands["C"]
    e_re, e_im = operands["E"]
    limit = LEVELS[mi] - 1

    t_re = c_re - ((q_re * x_re - q_im * x_im) >> 5)
    t_im = c_im - ((q_re * x_im + q_im * x_re) >> 5)
    xi_re = np.clip(2 * (t_re >> 7) + 1, -limit, limit)
    xi_im = np.clip(2 * (t_im >> 7) + 1, -limit, limit)
    eps_re = _sat_array(t_re - 64 * xi_re, 11)
    eps_im = _sat_array(t_im - 64 * xi_im, 11)
    del_re = _sat_array(64 * x_re - e_re, 11)
    del_im = _sat_array(64 * x_im - e_im, 11)
    total = operands["G"] * (eps_re ** 2 + eps_im ** 2) + operands["S"] * (del_re ** 2 + del_im ** 2)
    distance = np.clip(total >> 12, 0, (1 << 20) - 1)
    return xi_re, xi_im, x_re, x_im, distance


def candidates(beat_a, beat_b):
    # m1, m2, then per candidate the levels of both layers and the distance
    op_a = unpack_beat(beat_a)
    op_b = unpack_beat(beat_b)
    m1 = op_a["m"]
    m2 = op_b["m"]
    a1_re, a1_im, a2_re, a2_im, dist_a = order_candidates(op_a, m1, m2)
    b2_re, b2_im, b1_re, b1_im, dist_b = order_candidates(op_b, m2, m1)
    return (m1, m2,
            np.concatenate([a1_re, b1_re]), np.concatenate([a1_im, b1_im]),
            np.concatenate([a2_re, b2_re]), np.concatenate([a2_im, b2_im]),
            np.concatenate([dist_a, dist_b]))


def position_bits(m1, m2, l1_re, l1_im, l2_re, l2_im):
    rows = []
    for m, lv_re, lv_im in ((m1, l1_re, l1_im), (m2, l2_re, l2_im)):
        table = _label_table(m)
        index_re = (lv_re + LEVELS[m] - 1) // 2
        index_im = (lv_im + LEVELS[m] - 1) // 2
        for bit in range(QM[m]):
            rows.append(table[bit][index_im if bit % 2 else index_re])
    return rows


def tile(beat_a, beat_b):
    m1, m2, l1_re, l1_im, l2_re, l2_im, distance = candidates(beat_a, beat_b)
    start = (1 << 20) - 1
    diffs = [0] * 16
    for n, bits in enumerate(position_bits(m1, m2, l1_re, l1_im, l2_re, l2_im)):
        best0 = min(start, int(distance[bits == 0].min(initial=start)))
        best1 = min(start, int(distance[bits == 1].min(initial=start)))
        diffs[n] = sat(best1 - best0, 20)
    return diffs


# llr

def llr(diffs, exponent, mod, scales, mask, zero):
    if zero:
        return 0
    exponent = signed(exponent, 6)
    m1 = mod & 3
    m2 = (mod >> 2) & 3
    word = 0
    for n in range(QM[m1] + QM[m2]):
        scale = scales[m1 if n < QM[m1] else m2]
        mantissa = scale & 0xFFFF
        shift = (scale >> 16) & 0x3F
        product = signed(diffs[n], 20) * mantissa
        r = shift - exponent
        if r <= 0:
            value = product << -r
        else:
            magnitude = (abs(product) + (1 << (r - 1))) >> r
            value = magnitude if product >= 0 else -magnitude
        value = clamp(value, -31, 31)
        if (mask >> n) & 1:
            value = -value
        word |= (value & 0x3F) << (6 * n)
    return word


def unpack_llr(word):
    return [signed(field(word, 6 * n, 6), 6) for n in range(16)]


# scrambling

def gold(c_init, count):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for step in range(GOLD_NC + count):
        if step >= GOLD_NC:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | (((x1 ^ (x1 >> 3)) & 1) << 30)
        x2 = (x2 >> 1) | (((x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1) << 30)
    return bits


class GoldCache:
    def __init__(self):
        self.sequences = {}

    def bits(self, c_init, start, count):
        sequence = self.sequences.get(c_init, [])
        if len(sequence) < start + count:
            sequence = gold(c_init, max(2 * len(sequence), start + count, 4096))
            self.sequences[c_init] = sequence
        return sequence[start:start + count]


# block model

class Catshark:
    def __init__(self, slices=SLICES):
        self.slices = slices
        self.gold_cache = GoldCache()
        self.dropped = 0
        self.core_reset()

    def core_reset(self):
        self.control = 0
        self.cinit = [0] * 8
        self.scale = [0] * 8
        self.chan_discard = 0
        self.elem_zero = 0
        self.store = {}
        self.sequence = [[0, 0, 0, 0] for _ in range(2)]

    def reg_reset(self):
        self.dropped = 0

    # registers

    def request(self, addr, write, wdata=0):
        if (addr >> 12) & 0xF:
            return None
        addr &= 0xFFF
        if write:
            self.write(addr, wdata)
            return 0
        return self.read(addr)

    def write(self, addr, data):
        if addr == ADDR_CONTROL:
            self.control = data & 0x3
        elif ADDR_CINIT <= addr < ADDR_CINIT + 8:
            self.cinit[addr - ADDR_CINIT] = data & 0x7FFFFFFF
        elif ADDR_SCALE <= addr < ADDR_SCALE + 8:
            self.scale[addr - ADDR_SCALE] = data & 0x3FFFFF

    def read(self, addr):
        if addr == ADDR_ID:
            return 0x43530000 | (self.slices << 8) | REVISION
        if addr == ADDR_DROPPED:
            return self.dropped
        if addr == ADDR_CONTROL:
            return self.control
        if ADDR_CINIT <= addr < ADDR_CINIT + 8:
            return self.cinit[addr - ADDR_CINIT]
        if ADDR_SCALE <= addr < ADDR_SCALE + 8:
            return self.scale[addr - ADDR_SCALE]
        if addr == ADDR_CHAN_DISCARD:
            return self.chan_discard
        if addr == ADDR_ELEM_ZERO:
            return self.elem_zero
        return 0

    # ports

    def channel(self, carrier, slot, block, chan_data):
        if block >= BLOCKS:
            self.chan_discard = min(self.chan_discard + 1, 0xFFFF)
            return
        self.store[carrier, slot & 1, block] = chan_data

    def scramble_mask(self, carrier, parity, mod, first):
        m1 = mod & 3
        m2 = (mod >> 2) & 3
        state = self.sequence[carrier]
        if first:
            state[:] = [self.cinit[4 * carrier + parity], 0, self.cinit[4 * carrier + 2 + parity], 0]
        cinit0, offset0, cinit1, offset1 = state
        if (self.control >> carrier) & 1:
            bits = self.gold_cache.bits(cinit0, offset0, QM[m1]) + self.gold_cache.bits(cinit1, offset1, QM[m2])
            state[1] += QM[m1]
            state[3] += QM[m2]
        else:
            bits = self.gold_cache.bits(cinit0, offset0, QM[m1] + QM[m2])
            state[1] += QM[m1] + QM[m2]
        return sum(bit << n for n, bit in enumerate(bits))

    def element(self, carrier, slot, block, mod, first, elem_data):
        parity = slot & 1

        # zero elements advance the sequences too, so take the mask before the block check
        mask = self.scramble_mask(carrier, parity, mod, first)
        if block >= BLOCKS:
            self.elem_zero = min(self.elem_zero + 1, 0xFFFF)
            return 0
        key = (carrier, parity, block)
        if key not in self.store:
            raise KeyError(f"element reads entry {key}, which holds no estimate since reset")
        beat_a, beat_b, exponent = front_end(self.store[key], elem_data, mod)
        diffs = tile(beat_a, beat_b)
        return llr(diffs, exponent, mod, self.scale[4 * carrier:4 * carrier + 4], mask, False)


# case files

def parse_case(path):
    records = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            if not text or text.startswith("#"):
                continue
            fields = text.split(" ")
            kind = fields[0]
            try:
                if kind in ("W", "Q"):
                    records.append((kind, int(fields[1], 16), int(fields[2], 16)))
                elif kind == "C":
                    records.append((kind, int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
                    if len(fields) != 5 or len(fields[4]) != 64:
                        raise ValueError
                elif kind == "E":
                    records.append((kind, int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16),
                                    int(fields[5]), int(fields[6], 16)))
                    if len(fields) != 7 or len(fields[6]) != 32:
                        raise ValueError
                elif kind == "L":
                    records.append((kind, int(fields[1], 16)))
                    if len(fields) != 2 or len(fields[1]) != 24:
                        raise ValueError
                elif kind in ("B", "S") and len(fields) == 1:
                    records.append((kind,))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise ValueError(f"{path}:{number}: cannot parse '{text}'") from None
    return records


class Row:
    """Instances along one chain; a request with hop count h is claimed by instance h."""

    def __init__(self, instances=4, slices=SLICES):
        self.instances = [Catshark(slices) for _ in range(instances)]

    def request(self, addr, write, wdata=0):
        for instance in self.instances:
            answer = instance.request(addr, write, wdata)
            if answer is not None:
                return answer
            addr = (addr & 0x0FFF) | ((((addr >> 12) - 1) & 0xF) << 12)
        raise ValueError("request beyond the modelled instances")


def expected_stream(records, slices=SLICES):
    """Replay W, Q, C, E, B and S records; return (expected L words, expected Q data) in file order."""
    row = Row(slices=slices)
    block = row.instances[0]
    words = []
    reads = []
    for record in records:
        kind = record[0]
        if kind == "S":
            block.core_reset()
        elif kind == "W":
            row.request(record[1], True, record[2])
        elif kind == "Q":
            reads.append(row.request(record[1], False))
        elif kind == "C":
            block.channel(record[1], record[2], record[3], record[4])
        elif kind == "E":
            words.append(block.element(*record[1:]))
    return words, reads
