"""Bit-exact reference model of the Challis-TSVAD frame computation."""

import math
from fractions import Fraction
from operator import mul

STEPS = 13
SLOTS = 128
ENROLL_SLOTS = 32
RING_SLOTS = 96
UNITS = 32
BANDS = 64
DIM = 64
ROWS = 256
FLOOR_MASK = 0x7FFF

# Memory numbering of the window: pair p uses MEM 2p (bytes 0..15) and 2p+1
PAIR_W0, PAIR_W1, PAIR_W2, PAIR_K, PAIR_V = 0, 1, 2, 3, 4

# Exponent table, Q0.16
EXP = [
    65536, 64830, 64132, 63441, 62757, 62081, 61413, 60751,
    60097, 59449, 58809, 58176, 57549, 56929, 56316, 55709,
    55109, 54515, 53928, 53347, 52773, 52204, 51642, 51085,
    50535, 49991, 49452, 48920, 48393, 47871, 47356, 46846,
    46341, 45842, 45348, 44859, 44376, 43898, 43425, 42958,
    42495, 42037, 41584, 41136, 40693, 40255, 39821, 39392,
    38968, 38548, 38133, 37722, 37316, 36914, 36516, 36123,
    35734, 35349, 34968, 34591, 34219, 33850, 33486, 33125,
]

# Reciprocal table, Q0.16
RCP = [
    65028, 64035, 63072, 62138, 61231, 60350, 59494, 58662,
    57852, 57065, 56299, 55554, 54828, 54120, 53431, 52759,
    52103, 51464, 50840, 50231, 49637, 49056, 48489, 47935,
    47393, 46864, 46346, 45839, 45344, 44859, 44384, 43919,
    43464, 43019, 42582, 42154, 41734, 41323, 40920, 40525,
    40137, 39756, 39383, 39017, 38657, 38304, 37958, 37617,
    37283, 36954, 36631, 36314, 36003, 35696, 35395, 35099,
    34808, 34521, 34239, 33962, 33689, 33421, 33157, 32897,
]


def exp_entry(index):
    return math.floor(65536 * 2.0 ** (-index / 64) + 0.5)


def rcp_entry(index):
    return math.floor(Fraction(4194304) / (Fraction(129, 2) + index) + Fraction(1, 2))


if EXP != [exp_entry(index) for index in range(64)]:
    raise AssertionError("EXP table differs from round(65536 * 2^(-f/64))")
if RCP != [rcp_entry(index) for index in range(64)]:
    raise AssertionError("RCP table differs from round(4194304 / (64 + i + 0.5))")


# Integer arithmetic

def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -32768, 32767)


def rnd(value, shift):
    magnitude = abs(value)
    if shift > 0:
        magnitude = (magnitude + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def scale_register(scale, shift):
    return ((shift & 31) << 16) | (scale & 0xFFFF)


def requant(accumulator, register, low, high):
    scale = register & 0xFFFF
    shift = (register >> 16) & 31
    return clamp(rnd(wrap32(accumulator) * scale, shift), low, high)


def r8(accumulator, register):
    return requant(accumulator, register, -128, 127)


def r16(accumulator, register):
    return requant(accumulator, register, -32768, 32767)


def dot(left, right):
    return sum(map(mul, left, right))


# Piecewise-linear nonlinearities, Q4.11 in, Q1.15 out

def sigmoid_half(magnitude):
    if magnitude < 2048:
        return 16384 + 4 * magnitude
    if magnitude < 4779:
        return 20480 + 2 * magnitude
    if magnitude < 10240:
        return 27648 + (magnitude >> 1)
    return 32767


def sigmoid(value):
    half = sigmoid_half(abs(value))
    return half if value >= 0 else 32768 - half


def tanh(value):
    half = 2 * sigmoid_half(min(2 * abs(value), 32768)) - 32768
    return half if value >= 0 else -half


# Softmax over the valid slots

def softmax(scaled, valid):
    """Return (p, detail) for scaled scores s[j] and a list of valid flags."""
    smax = max(score for score, flag in zip(scaled, valid) if flag)
    exponents = []
    for score, flag in zip(scaled, valid):
        distance = smax - score
        if flag and distance >> 6 < 17:
            exponents.append(EXP[distance & 63] >> (distance >> 6))
        else:
            exponents.append(0)
    total = sum(exponents)
    lead = total.bit_length() - 1
    mantissa = total >> (lead - 15)
    r0 = RCP[(mantissa >> 9) & 63]
    t = (mantissa * r0) >> 15
    r1 = min((r0 * (131072 - t)) >> 16, 65535)
    half = 1 << (lead - 1)
    probabilities = [min((e * r1 + half) >> lead, 65535) for e in exponents]
    detail = {"smax": smax, "e": exponents, "sum": total, "k": lead,
              "m": mantissa, "r0": r0, "t": t, "r1": r1}
    return probabilities, detail


# GRU and output heads

def gru_step(context, state, weights, scales, trace=None):
    """One GRU update. Returns h' and the gate values of every unit."""
    new_state = []
    gates = []
    for u in range(UNITS):
        accumulators = {
            5: dot(weights["wz"][u], context) + weights["bz"][u],
            6: dot(weights["uz"][u], state),
            7: dot(weights["wr"][u], context) + weights["br"][u],
            8: dot(weights["ur"][u], state),
            9: dot(weights["wn"][u], context) + weights["bn"][u],
            10: dot(weights["un"][u], state) + weights["bhn"][u],
        }
        if trace is not None:
            for step, value in accumulators.items():
                trace["acc"][step].append(wrap32(value))
        part = {step: r16(value, scales[step]) for step, value in accumulators.items()}
        az = sat16(part[5] + part[6])
        ar = sat16(part[7] + part[8])
        z = sigmoid(az)
        r = sigmoid(ar)
        an = sat16(part[9] + rnd(r * part[10], 15))
        n = tanh(an)
        h = clamp(n + rnd(z * (state[u] - n), 15), -32767, 32767)
        new_state.append(h)
        gates.append({"az": az, "ar": ar, "nc": part[9], "nh": part[10],
                      "z": z, "r": r, "an": an, "n": n})
    return new_state, gates


def heads(state, weights, scales, trace=None):
    gains = []
    for band in range(BANDS):
        accumulator = dot(weights["g"][band], state) + weights["bg"][band]
        if trace is not None:
            trace["acc"][11].append(wrap32(accumulator))
        gains.append(sigmoid(r16(accumulator, scales[11])))
    accumulator = dot(weights["p"], state) + weights["bp"]
    if trace is not None:
        trace["acc"][12].append(wrap32(accumulator))
    presence = sigmoid(r16(accumulator, scales[12]))
    return gains, presence


# Memory map

def signed_bytes(data):
    return [byte - 256 if byte > 127 else byte for byte in data]


def word_bytes(values):
    return bytes(value & 0xFF for value in values)


def bias_words(biases):
    """INT32 biases of 32 lanes as four 32-byte words, little-endian."""
    words = []
    for first in range(0, 32, 8):
        data = b"".join((bias & 0xFFFFFFFF).to_bytes(4, "little")
                        for bias in biases[first:first + 8])
        words.append(data)
    return words


def lane_major(matrix, row0, count):
    """Words i = 0..count-1 with byte l = matrix[row0 + l][i]."""
    return [word_bytes([matrix[row0 + lane][i] for lane in range(32)])
            for i in range(count)]


def weight_words(weights):
    """Return {pair: {word: 32 bytes}} for the weight pairs W0, W1, W2."""
    layout = {PAIR_W0: [], PAIR_W1: [], PAIR_W2: []}
    layout[PAIR_W0] += lane_major(weights["wq"], 0, 64) + lane_major(weights["wq"], 32, 64)
    layout[PAIR_W0] += lane_major(weights["wk"], 0, 64) + lane_major(weights["wk"], 32, 64)
    layout[PAIR_W1] += lane_major(weights["wv"], 0, 64) + lane_major(weights["wv"], 32, 64)
    layout[PAIR_W1] += lane_major(weights["wz"], 0, 64)
    layout[PAIR_W1] += lane_major(weights["uz"], 0, 32)
    layout[PAIR_W1] += lane_major(weights["ur"], 0, 32)
    layout[PAIR_W2] += lane_major(weights["wr"], 0, 64)
    layout[PAIR_W2] += lane_major(weights["wn"], 0, 64)
    layout[PAIR_W2] += lane_major(weights["un"], 0, 32)
    layout[PAIR_W2] += lane_major(weights["g"], 0, 32) + lane_major(weights["g"], 32, 32)
    layout[PAIR_W2].append(word_bytes(weights["p"]))
    for name in ("bz", "br", "bn", "bhn"):
        layout[PAIR_W2] += bias_words(weights[name])
    layout[PAIR_W2] += bias_words(weights["bg"][:32]) + bias_words(weights["bg"][32:])
    layout[PAIR_W2].append((weights["bp"] & 0xFFFFFFFF).to_bytes(4, "little") + bytes(28))
    if [len(layout[pair]) for pair in (PAIR_W0, PAIR_W1, PAIR_W2)] != [256, 256, 250]:
        raise AssertionError("weight layout does not fill the memory map")
    return {pair: dict(enumerate(words)) for pair, words in layout.items()}


def lane_major_matrix(words, base, count, rows=32):
    return [[words[base + i][lane] for i in range(count)] for lane in range(rows)]


def bias_values(words, base):
    values = []
    for word in range(4):
        data = bytes(value & 0xFF for value in words[base + word])
        for lane in range(8):
            values.append(int.from_bytes(data[4 * lane:4 * lane + 4], "little", signed=True))
    return values


def decode_weights(pair_words):
    """Inverse of weight_words, from three lists of 256 signed 32-byte words."""
    w0, w1, w2 = pair_words
    weights = {
        "wq": lane_major_matrix(w0, 0, 64) + lane_major_matrix(w0, 64, 64),
        "wk": lane_major_matrix(w0, 128, 64) + lane_major_matrix(w0, 192, 64),
        "wv": lane_major_matrix(w1, 0, 64) + lane_major_matrix(w1, 64, 64),
        "wz": lane_major_matrix(w1, 128, 64),
        "uz": lane_major_matrix(w1, 192, 32),
        "ur": lane_major_matrix(w1, 224, 32),
        "wr": lane_major_matrix(w2, 0, 64),
        "wn": lane_major_matrix(w2, 64, 64),
        "un": lane_major_matrix(w2, 128, 32),
        "g": lane_major_matrix(w2, 160, 32) + lane_major_matrix(w2, 192, 32),
        "p": list(w2[224]),
        "bz": bias_values(w2, 225),
        "br": bias_values(w2, 229),
        "bn": bias_values(w2, 233),
        "bhn": bias_values(w2, 237),
        "bg": bias_values(w2, 241) + bias_values(w2, 245),
        "bp": bias_values(w2, 249)[0],
    }
    return weights


class TsvadModel:
    """Engine state kept between frames, the ten SRAMs and the registers."""

    def __init__(self):
        self.mem = [[0] * ROWS for _ in range(10)]
        self.scales = [0] * STEPS
        self.enroll_valid = 0
        self.gain_floor = 0
        self._weights = None
        self.reset()

    def reset(self):
        self.state = [0] * UNITS
        self.frames = 0

    # Memory window

    def write_row(self, memory, row, value):
        self.mem[memory][row] = value & ((1 << 128) - 1)
        if memory < 6:
            self._weights = None

    def read_row(self, memory, row):
        return self.mem[memory][row]

    def write_word(self, pair, word, data):
        self.write_row(2 * pair, word, int.from_bytes(data[:16], "little"))
        self.write_row(2 * pair + 1, word, int.from_bytes(data[16:32], "little"))

    def read_word(self, pair, word):
        return (self.mem[2 * pair][word].to_bytes(16, "little")
                + self.mem[2 * pair + 1][word].to_bytes(16, "little"))

    def load_weights(self, weights):
        for pair, words in weight_words(weights).items():
            for word, data in words.items():
                self.write_word(pair, word, data)

    def write_slot(self, slot, key, value):
        for pair, vector in ((PAIR_K, key), (PAIR_V, value)):
            self.write_word(pair, 2 * slot, word_bytes(vector[:32]))
            self.write_word(pair, 2 * slot + 1, word_bytes(vector[32:]))

    def read_slot(self, pair, slot):
        return signed_bytes(self.read_word(pair, 2 * slot) + self.read_word(pair, 2 * slot + 1))

    def weights(self):
        if self._weights is None:
            words = [[signed_bytes(self.read_word(pair, word)) for word in range(ROWS)]
                     for pair in (PAIR_W0, PAIR_W1, PAIR_W2)]
            self._weights = decode_weights(words)
        return self._weights

    @property
    def ring_fill(self):
        return min(self.frames, RING_SLOTS)

    # Frame

    def frame(self, x, trace=None):
        """Compute one frame of 64 INT8 inputs and return its 17 output beats."""
        if len(x) != DIM or any(not -128 <= value <= 127 for value in x):
            raise ValueError("a frame is 64 INT8 values")
        scales = list(self.scales)
        enroll = self.enroll_valid
        floor = self.gain_floor & FLOOR_MASK
        weights = self.weights()
        if trace is not None:
            trace.setdefault("acc", {step: [] for step in range(STEPS)})

        # projections
        projected = []
        for step, name in ((0, "wq"), (1, "wk"), (2, "wv")):
            accumulators = [dot(row, x) for row in weights[name]]
            if trace is not None:
                trace["acc"][step].extend(accumulators)
            projected.append([r8(value, scales[step]) for value in accumulators])
        q, k, v = projected

        # ring write, then the valid set
        slot = ENROLL_SLOTS + self.frames % RING_SLOTS
        self.write_slot(slot, k, v)
        fill = min(self.frames + 1, RING_SLOTS)
        valid = [bool(enroll >> j & 1) for j in range(ENROLL_SLOTS)]
        valid += [j < fill for j in range(RING_SLOTS)]
        keys = [self.read_slot(PAIR_K, j) for j in range(SLOTS)]
        values = [self.read_slot(PAIR_V, j) for j in range(SLOTS)]

        # scores and softmax
        scores = [dot(q, key) for key in keys]
        if trace is not None:
            trace["acc"][3].extend(scores)
        scaled = [r16(score, scales[3]) for score in scores]
        probabilities, detail = softmax(scaled, valid)

        # context
        context = []
        for i in range(DIM):
            accumulator = sum(p * value[i] for p, value in zip(probabilities, values) if p)
            if trace is not None:
                trace["acc"][4].append(accumulator)
            context.append(r8(accumulator, scales[4]))

        # GRU, gains and presence
        new_state, gates = gru_step(context, self.state, weights, scales, trace)
        sigmoid_gains, presence = heads(new_state, weights, scales, trace)
        gains = [max(gain, floor) for gain in sigmoid_gains]

        sequence = self.frames & 0xFFFF
        if trace is not None:
            trace.setdefault("frames", []).append({
                "q": q, "k": k, "v": v, "slot": slot, "valid": valid,
                "scores": scores, "scaled": scaled, "p": probabilities,
                "softmax": detail, "context": context, "state": list(self.state),
                "new_state": new_state, "gates": gates, "sigmoid_gains": sigmoid_gains,
                "floor": floor, "gains": gains, "presence": presence, "sequence": sequence})
        self.state = new_state
        self.frames += 1

        beats = []
        for beat in range(16):
            word = 0
            for lane in range(4):
                word |= (gains[4 * beat + lane] & 0xFFFF) << (16 * lane)
            beats.append(word)
        beats.append((sequence << 16) | (presence & 0xFFFF))
        return beats


def input_beats(x):
    """The eight input beats of a frame, x[8b] in bits 7:0 of beat b."""
    return [sum((x[8 * beat + i] & 0xFF) << (8 * i) for i in range(8)) for beat in range(8)]
