#!/usr/bin/env python3
"""Self-check of the reference model and of the committed test cases."""

import argparse
import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import tsvad_model as tm  # noqa: E402

ROOT = os.path.dirname(HERE)
LSB15 = 1.0 / 32768
LSB11 = 1.0 / 2048

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def figure(name, value):
    print("FIGURE %s %s" % (name, value))


# Tables

def test_tables():
    exact_exp = [65536 * 2.0 ** (-f / 64) for f in range(64)]
    check(tm.EXP == [math.floor(value + 0.5) for value in exact_exp], "EXP table")
    check(tm.RCP == [round(4194304 / (64 + i + 0.5)) for i in range(64)], "RCP table")
    check(tm.EXP[0] == 65536 and max(tm.EXP[1:]) < 65536, "EXP[0] is 1.0, the rest below")
    check(len(tm.EXP) == 64 and len(tm.RCP) == 64, "table lengths")

    # Ties would make "round" ambiguous, so every entry must be clear of one.
    margin = min(abs(value % 1 - 0.5) for value in exact_exp)
    check(margin > 1e-6, "EXP entries clear of a rounding tie")
    rcp_margin = min(abs((4194304 / (64.5 + i)) % 1 - 0.5) for i in range(64))
    check(rcp_margin > 1e-6, "RCP entries clear of a rounding tie")
    figure("table_tie_margin", "%.4f" % min(margin, rcp_margin))


# Requantization

def test_requant():
    cases = [
        # accumulator, scale, shift, INT8 result, INT16 result
        (1, 1, 1, 1, 1),                    # 0.5 rounds away from zero
        (-1, 1, 1, -1, -1),
        (3, 1, 1, 2, 2),                    # 1.5
        (-3, 1, 1, -2, -2),
        (5, 1, 1, 3, 3),                    # 2.5
        (-5, 1, 1, -3, -3),
        (5, 1, 2, 1, 1),                    # 1.25
        (-5, 1, 2, -1, -1),
        (7, 1, 2, 2, 2),                    # 1.75
        (-7, 1, 2, -2, -2),
        (-6, 1, 2, -2, -2),                 # -1.5
        (100, 3, 0, 127, 300),              # shift 0, no rounding
        (-43, 3, 0, -128, -129),
        (-42, 3, 0, -126, -126),
        (0, 65535, 31, 0, 0),
        (1000, 0, 0, 0, 0),                 # scale 0 after reset
        (127, 1, 0, 127, 127),
        (128, 1, 0, 127, 128),
        (-128, 1, 0, -128, -128),
        (-129, 1, 0, -128, -129),
        (32767, 1, 0, 127, 32767),
        (32768, 1, 0, 127, 32767),
        (-32769, 1, 0, -128, -32768),
        (2 ** 31 - 1, 65535, 0, 127, 32767),
        (-2 ** 31, 65535, 0, -128, -32768),
        (-2 ** 31, 65535, 31, -128, -32768),    # t = -65535 * 2^31
        (-2 ** 31, 1, 16, -128, -32768),        # -32768 exactly
        (2 ** 31 - 1, 1, 16, 127, 32767),       # 32767.99998 rounds to 32768
        (2 ** 31, 1, 16, -128, -32768),         # wraps to -2^31
        (3 * 2 ** 14, 1, 15, 2, 2),             # 1.5 with a large shift
        (-3 * 2 ** 14, 1, 15, -2, -2),
        (3 * 2 ** 14 - 1, 1, 15, 1, 1),
        (12345, 40000, 20, 127, 471),           # 470.93
        (-12345, 40000, 20, -128, -471),
        (10, 0x8000, 16, 5, 5),                 # 5.0 exactly
        (11, 0x8000, 16, 6, 6),                 # 5.5
        (-11, 0x8000, 16, -6, -6),
    ]
    for accumulator, scale, shift, int8, int16 in cases:
        register = tm.scale_register(scale, shift)
        check(tm.r8(accumulator, register) == int8,
              "R8(%d, %d, %d) = %d, expected %d" % (accumulator, scale, shift,
                                                    tm.r8(accumulator, register), int8))
        check(tm.r16(accumulator, register) == int16,
              "R16(%d, %d, %d) = %d, expected %d" % (accumulator, scale, shift,
                                                     tm.r16(accumulator, register), int16))
    check(tm.rnd(-3, 1) == -2 and tm.rnd(3, 1) == 2 and tm.rnd(-2, 2) == -1, "rnd ties")
    check(tm.rnd(-7, 0) == -7, "rnd with shift 0")
    check(tm.wrap32(2 ** 31) == -2 ** 31 and tm.wrap32(-2 ** 31 - 1) == 2 ** 31 - 1, "wrap32")


# Nonlinearities

def test_nonlinear():
    inputs = range(-32768, 32768)
    sig = [tm.sigmoid(a) for a in inputs]
    tan = [tm.tanh(a) for a in inputs]
    check(min(sig) == 1 and max(sig) == 32767, "sigmoid range 1 .. 32767")
    check(min(tan) == -32766 and max(tan) == 32766, "tanh range -32766 .. 32766")
    check(all(b >= a for a, b in zip(sig, sig[1:])), "sigmoid never falls")
    check(all(b >= a for a, b in zip(tan, tan[1:])), "tanh never falls")
    check(all(tm.sigmoid(a) + tm.sigmoid(-a) == 32768 for a in range(-32767, 32768)),
          "sigmoid(a) + sigmoid(-a) = 1.0")
    check(all(tm.tanh(-a) == -tm.tanh(a) for a in range(-32767, 32768)), "tanh is odd")
    check(tm.sigmoid(-32768) == 1 and tm.tanh(-32768) == -32766, "most negative input")
    hand = {0: 16384, 1: 16388, 2047: 24572, 2048: 24576, 4778: 30036, 4779: 30037,
            10239: 32767, 10240: 32767, -2048: 8192, -32768: 1}
    for a, expected in hand.items():
        check(tm.sigmoid(a) == expected, "sigmoid(%d) = %d, expected %d" % (a, tm.sigmoid(a), expected))
    hand = {0: 0, 1: 16, 1023: 16368, 1024: 16384, 5120: 32766, -1024: -16384}
    for a, expected in hand.items():
        check(tm.tanh(a) == expected, "tanh(%d) = %d, expected %d" % (a, tm.tanh(a), expected))

    sig_error = max(abs(s * LSB15 - 1 / (1 + math.exp(-a * LSB11))) for a, s in zip(inputs, sig))
    tan_error = max(abs(t * LSB15 - math.tanh(a * LSB11)) for a, t in zip(inputs, tan))
    figure("sigmoid_max_error", "%.5f" % sig_error)
    figure("tanh_max_error", "%.5f" % tan_error)
    return sig_error, tan_error


# Softmax

def float_softmax(scaled, valid):
    smax = max(s for s, flag in zip(scaled, valid) if flag)
    weights = [2.0 ** (-(smax - s) / 64) if flag else 0.0 for s, flag in zip(scaled, valid)]
    total = sum(weights)
    return [65536 * weight / total for weight in weights]


def softmax_error(scaled, valid):
    p, _ = tm.softmax(scaled, valid)
    reference = float_softmax(scaled, valid)
    worst_relative = 0.0
    worst_absolute = 0.0
    for fixed, exact, flag in zip(p, reference, valid):
        if not flag:
            check(fixed == 0, "invalid slot has p = 0")
            continue
        error = abs(fixed - min(exact, 65535))
        worst_absolute = max(worst_absolute, error)
        if exact >= 256:
            worst_relative = max(worst_relative, error / exact)
        check(error <= 0.01 * exact + 2, "p %d against float %.2f" % (fixed, exact))
        check(0 <= fixed <= 65535, "p within 16 bits")
    return worst_relative, worst_absolute


def test_softmax():
    rng = random.Random(7)
    worst_relative = 0.0
    worst_absolute = 0.0

    # one slot, all equal, dominant
    for count in (1, 2, 3, 32, 96, 127, 128):
        valid = [j < count for j in range(128)]
        relative, absolute = softmax_error([0] * 128, valid)
        worst_relative, worst_absolute = max(worst_relative, relative), max(worst_absolute, absolute)
    p, detail = tm.softmax([0] * 128, [True] * 128)
    check(detail["sum"] == 1 << 23 and detail["k"] == 23, "128 equal scores sum to 2^23")
    check(set(p) == {512}, "128 equal scores give p = 512")
    p, detail = tm.softmax([rng.randint(-32768, 32767) for _ in range(128)], [j == 40 for j in range(128)])
    figure("single_slot_p", p[40])
    largest = max((r0 * (131072 - ((m * r0) >> 15))) >> 16
                  for m in range(32768, 65536) for r0 in [tm.RCP[(m >> 9) & 63]])
    figure("largest_r1", largest)
    check(largest < 65535, "r1 never reaches its clamp")
    check(detail["sum"] == 65536 and p[40] >= 65530, "one valid slot gives p near 1.0")
    scaled = [0] * 128
    scaled[3] = 17 * 64
    p, detail = tm.softmax(scaled, [True] * 128)
    check(detail["sum"] == 65536 and p[3] == detail["r1"], "gap of 17 powers of two leaves one exponent")
    scaled[3] = 16 * 64
    p, detail = tm.softmax(scaled, [True] * 128)
    check(detail["sum"] == 65536 + 127, "gap of 16 powers of two leaves 1 in every exponent")
    scaled[3] = 16 * 64 + 1
    p, detail = tm.softmax(scaled, [True] * 128)
    check(detail["sum"] == 65536, "EXP[1] >> 16 is 0")

    # random score sets
    for trial in range(400):
        spread = rng.choice([8, 64, 256, 1024, 8192, 32768])
        center = rng.randint(-20000, 20000)
        scaled = [tm.sat16(center + rng.randint(-spread, spread)) for _ in range(128)]
        valid = [rng.random() < rng.choice([0.05, 0.5, 1.0]) for _ in range(128)]
        valid[rng.randrange(128)] = True
        relative, absolute = softmax_error(scaled, valid)
        worst_relative, worst_absolute = max(worst_relative, relative), max(worst_absolute, absolute)

    # every leading-one position and table interval of the sum
    for total_slots in range(1, 129):
        for offset in (0, 1, 31, 63):
            scaled = [-offset if j else 0 for j in range(128)]
            relative, absolute = softmax_error(scaled, [j < total_slots for j in range(128)])
            worst_relative = max(worst_relative, relative)
            worst_absolute = max(worst_absolute, absolute)
    figure("softmax_max_relative_error", "%.6f" % worst_relative)
    figure("softmax_max_absolute_error_lsb", "%.2f" % worst_absolute)


# GRU

def sigmoid_float(x):
    return 1 / (1 + math.exp(-x))


def sigmoid_linear(x):
    magnitude = abs(x)
    if magnitude < 1:
        half = 0.5 + magnitude / 4
    elif magnitude < 4779 / 2048:
        half = 0.625 + magnitude / 8
    elif magnitude < 5:
        half = 0.84375 + magnitude / 32
    else:
        half = 32767 / 32768
    return half if x >= 0 else 1 - half


def tanh_linear(x):
    half = 2 * sigmoid_linear(min(2 * abs(x), 16)) - 1
    return half if x >= 0 else -half


def scale_for(gain):
    shift = 31
    while round(gain * 2 ** shift) > 65535:
        shift -= 1
    return tm.scale_register(round(gain * 2 ** shift), shift)


def random_gru(rng, context_rms=40.0):
    weights = {name: [[rng.randint(-128, 127) for _ in range(64)] for _ in range(32)]
               for name in ("wz", "wr", "wn")}
    weights.update({name: [[rng.randint(-128, 127) for _ in range(32)] for _ in range(32)]
                    for name in ("uz", "ur", "un")})
    for name in ("bz", "br", "bn", "bhn"):
        weights[name] = [rng.randint(-30000, 30000) for _ in range(32)]
    # Scales put an RMS accumulator near 0.75 in Q4.11.
    context_scale = scale_for(1536 / (74 * 8 * context_rms))
    state_scale = scale_for(1536 / (74 * 5.7 * 18000))
    scales = [0] * 13
    scales[5] = scales[7] = scales[9] = context_scale
    scales[6] = scales[8] = scales[10] = state_scale
    return weights, scales


def float_gru(context, state, weights, scales, sigmoid_function, tanh_function):
    def gain(step):
        return (scales[step] & 0xFFFF) / 2.0 ** (scales[step] >> 16) / 2048

    result = []
    for u in range(32):
        az = ((tm.dot(weights["wz"][u], context) + weights["bz"][u]) * gain(5)
              + tm.dot(weights["uz"][u], state) * gain(6))
        ar = ((tm.dot(weights["wr"][u], context) + weights["br"][u]) * gain(7)
              + tm.dot(weights["ur"][u], state) * gain(8))
        nc = (tm.dot(weights["wn"][u], context) + weights["bn"][u]) * gain(9)
        nh = (tm.dot(weights["un"][u], state) + weights["bhn"][u]) * gain(10)
        z = sigmoid_function(az)
        r = sigmoid_function(ar)
        n = tanh_function(nc + r * nh)
        h = state[u] * LSB15
        result.append({"z": z, "r": r, "n": n, "nh": nh, "an": nc + r * nh, "az": az, "ar": ar,
                       "h": (1 - z) * n + z * h})
    return result


def gru_bound(gate, exact, h, sigmoid_error, tanh_error):
    """Largest |h'(model) - h'(float)| that rounding and the curves allow."""
    # Two R16 roundings of half an LSB each feed a gate; the sigmoid slope is at most 1/4.
    z_error = sigmoid_error + 0.25 * LSB11
    r_error = z_error
    # nc and nh round by half an LSB each, and rnd(r * nh) by another half.
    an_error = 0.5 * LSB11 + 0.5 * LSB11 + abs(exact["nh"]) * r_error + 0.5 * LSB11
    # The tanh slope is at most 1.
    n_error = tanh_error + an_error
    z = gate["z"] * LSB15
    return (1 - z) * n_error + abs(h - exact["n"]) * z_error + n_error * z_error + 0.5 * LSB15


def test_gru(sig_error, tan_error):
    rng = random.Random(11)
    worst = {"float": [0.0, 0.0, 0.0], "linear": [0.0, 0.0, 0.0]}
    for trial in range(40):
        weights, scales = random_gru(rng)
        state = [0] * 32
        for frame in range(8):
            context = [max(-128, min(127, round(rng.gauss(0, 40)))) for _ in range(64)]
            new_state, gates = tm.gru_step(context, state, weights, scales)
            for gate in gates:
                for name in ("az", "ar", "an"):
                    check(abs(gate[name]) < 32767, "GRU test pre-activation saturates")
            for name, sigmoid_function, tanh_function, errors in (
                    ("float", sigmoid_float, math.tanh, (sig_error, tan_error)),
                    ("linear", sigmoid_linear, tanh_linear, (LSB15, 2 * LSB15))):
                exact = float_gru(context, state, weights, scales, sigmoid_function, tanh_function)
                for u in range(32):
                    error = abs(new_state[u] * LSB15 - exact[u]["h"])
                    bound = gru_bound(gates[u], exact[u], state[u] * LSB15, *errors)
                    check(error <= bound, "%s GRU unit %d error %.6f over bound %.6f"
                          % (name, u, error, bound))
                    entry = worst[name]
                    entry[0] = max(entry[0], error)
                    entry[1] = max(entry[1], bound)
                    entry[2] = max(entry[2], error / bound)
            state = new_state
    for name, (error, bound, ratio) in worst.items():
        figure("gru_%s_max_error" % name, "%.6f" % error)
        figure("gru_%s_max_bound" % name, "%.6f" % bound)
        figure("gru_%s_max_error_over_bound" % name, "%.3f" % ratio)


# Memory map and stream packing

def test_memory_map():
    rng = random.Random(3)
    weights = {name: [[rng.randint(-128, 127) for _ in range(64)] for _ in range(64)]
               for name in ("wq", "wk", "wv")}
    weights.update({name: [[rng.randint(-128, 127) for _ in range(64)] for _ in range(32)]
                    for name in ("wz", "wr", "wn")})
    weights.update({name: [[rng.randint(-128, 127) for _ in range(32)] for _ in range(32)]
                    for name in ("uz", "ur", "un")})
    weights["g"] = [[rng.randint(-128, 127) for _ in range(32)] for _ in range(64)]
    weights["p"] = [rng.randint(-128, 127) for _ in range(32)]
    for name in ("bz", "br", "bn", "bhn"):
        weights[name] = [rng.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(32)]
    weights["bg"] = [rng.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(64)]
    weights["bp"] = rng.randint(-2 ** 31, 2 ** 31 - 1)
    model = tm.TsvadModel()
    model.load_weights(weights)
    check(model.weights() == weights, "weights survive packing")

    def byte(memory, row, index):
        value = model.read_row(memory, row) >> (8 * index) & 0xFF
        return value - 256 if value > 127 else value

    def int32(memory, row, index):
        data = model.read_row(memory, row).to_bytes(16, "little")[index:index + 4]
        return int.from_bytes(data, "little", signed=True)

    check(byte(0, 5, 3) == weights["wq"][3][5], "Wq row 3, element 5 in MEM 0")
    check(byte(1, 5, 3) == weights["wq"][19][5], "Wq row 19 in MEM 1")
    check(byte(1, 64 + 7, 15) == weights["wq"][63][7], "Wq row 63 in MEM 1, word 71")
    check(byte(0, 128 + 64 + 2, 0) == weights["wk"][32][2], "Wk row 32 in word 194")
    check(byte(2, 64 + 1, 1) == weights["wv"][33][1], "Wv row 33 in MEM 2")
    check(byte(3, 128 + 63, 15) == weights["wz"][31][63], "Wz unit 31 in MEM 3")
    check(byte(2, 192 + 31, 0) == weights["uz"][0][31], "Uz in W1 word 223")
    check(byte(3, 224 + 4, 8) == weights["ur"][24][4], "Ur in W1 word 228")
    check(byte(4, 100, 2) == weights["wn"][2][36], "Wn in W2 word 100")
    check(byte(5, 130, 0) == weights["un"][16][2], "Un in W2 word 130")
    check(byte(5, 192 + 9, 15) == weights["g"][63][9], "G band 63 in W2 word 201")
    check(byte(5, 224, 1) == weights["p"][17], "P[17] in W2 word 224")
    check(int32(4, 225, 4) == weights["bz"][1], "bz lane 1")
    check(int32(5, 226, 12) == weights["bz"][15], "bz lane 15")
    check(int32(4, 240, 0) == weights["bhn"][24], "bhn lane 24")
    check(int32(5, 248, 12) == weights["bg"][63], "bg band 63")
    check(int32(4, 249, 0) == weights["bp"] and model.read_row(4, 249) >> 32 == 0
          and model.read_row(5, 249) == 0, "bp alone in word 249")
    check(all(model.read_row(memory, row) == 0 for memory in (4, 5) for row in range(250, 256)),
          "W2 words 250 to 255 unused")

    key = [rng.randint(-128, 127) for _ in range(64)]
    value = [rng.randint(-128, 127) for _ in range(64)]
    model.write_slot(9, key, value)
    check(byte(6, 18, 0) == key[0] and byte(7, 18, 15) == key[31], "key of slot 9, first word")
    check(byte(6, 19, 0) == key[32] and byte(7, 19, 15) == key[63], "key of slot 9, second word")
    check(byte(8, 19, 5) == value[37], "value of slot 9")
    check(model.read_slot(tm.PAIR_K, 9) == key, "key of slot 9 read back")

    x = list(range(-32, 32))
    beats = tm.input_beats(x)
    check(beats[0] & 0xFF == x[0] & 0xFF and beats[7] >> 56 == x[63] & 0xFF, "input beat packing")


def test_frames():
    rng = random.Random(5)
    weights, scales = random_gru(rng)
    for name in ("wq", "wk", "wv"):
        weights[name] = [[rng.randint(-128, 127) for _ in range(64)] for _ in range(64)]
    weights["g"] = [[rng.randint(-128, 127) for _ in range(32)] for _ in range(64)]
    weights["p"] = [rng.randint(-128, 127) for _ in range(32)]
    weights["bg"] = [rng.randint(-2 ** 20, 2 ** 20) for _ in range(64)]
    weights["bp"] = 12345
    scales[0] = scales[1] = scales[2] = tm.scale_register(60000, 26)
    scales[3] = tm.scale_register(60000, 23)
    scales[4] = tm.scale_register(40000, 31)
    scales[11] = scales[12] = tm.scale_register(50000, 27)
    frames = [[rng.randint(-128, 127) for _ in range(64)] for _ in range(100)]

    model = tm.TsvadModel()
    model.load_weights(weights)
    model.scales = scales
    outputs = [model.frame(x) for x in frames]
    check([beats[16] >> 16 for beats in outputs] == list(range(100)), "sequence numbers")
    check(all(1 <= beat >> (16 * lane) & 0xFFFF <= 32767 for beats in outputs
              for beat in beats[:16] for lane in range(4)), "gains within 1 .. 32767")
    check(model.ring_fill == 96, "ring fill stops at 96")

    # After rst_n only the current frame's ring slot is valid, so the old ring
    # contents must not matter.
    model.reset()
    fresh = tm.TsvadModel()
    fresh.load_weights(weights)
    fresh.scales = scales
    check(model.frame(frames[7]) == fresh.frame(frames[7]), "reset gives the first-frame result")


# Gain floor on the committed vectors

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def case_model(folder):
    model = tm.TsvadModel()
    for index, value in enumerate(read_hex(os.path.join(folder, "mem.hex"))):
        model.write_row(index // tm.ROWS, index % tm.ROWS, value)
    registers = read_hex(os.path.join(folder, "regs.hex"))
    model.scales = registers[:tm.STEPS]
    model.enroll_valid = registers[tm.STEPS]
    return model


def case_frames(folder):
    beats = read_hex(os.path.join(folder, "in.hex"))
    frames = []
    for first in range(0, len(beats), 8):
        data = b"".join(beat.to_bytes(8, "little") for beat in beats[first:first + 8])
        frames.append(tm.signed_bytes(data))
    return frames


def beat_gains(beats):
    return [beat >> (16 * lane) & 0xFFFF for beat in beats[:16] for lane in range(4)]


def run_floors(folder, floors):
    model = case_model(folder)
    outputs = []
    for x, floor in zip(case_frames(folder), floors):
        model.gain_floor = floor
        outputs.append(model.frame(x))
    return outputs


def test_gain_floor(cases):
    folder = os.path.join(cases, "workload")
    if not os.path.isdir(folder):
        check(False, "no workload case in %s" % cases)
        return
    expected = read_hex(os.path.join(folder, "out.hex"))
    released = [expected[first:first + 17] for first in range(0, len(expected), 17)]
    count = len(released)
    unclamped = [gain for beats in released for gain in beat_gains(beats)]
    check(min(unclamped) == 1 and max(unclamped) == 32767,
          "workload gains reach 1 and 32767, so floors 1 and 32767 meet a gain")

    # floors that change nothing: 0, 1, and writes whose FLOOR field is 0 or 1
    for register in (0, 1, 0x8000, 0xFFFF8000, 0xFFFF8001):
        outputs = run_floors(folder, [register] * count)
        check(outputs == released, "floor register 0x%08x gives the release 1.0 output" % register)

    # mid floors clamp exactly the gains below them, the presence beat never
    rng = random.Random(13)
    for floor in (2, 3277, 14464, 0x7FFE, 0x7FFF):
        outputs = run_floors(folder, [floor | rng.getrandbits(17) << 15] * count)
        clamped = 0
        wrong = []
        for frame, (beats, old) in enumerate(zip(outputs, released)):
            check(beats[16] == old[16], "floor %d leaves the presence beat of frame %d" % (floor, frame))
            for band, (gain, raw) in enumerate(zip(beat_gains(beats), beat_gains(old))):
                if gain != max(raw, floor):
                    wrong.append("frame %d band %d gives %d from %d" % (frame, band, gain, raw))
                clamped += raw < floor
        check(not wrong, "floor %d: %d gains wrong, first %s" % (floor, len(wrong), wrong[:1]))
        check(0 < clamped < len(unclamped) or floor == 0x7FFF,
              "floor %d clamps some gains and leaves others" % floor)
        if floor == 0x7FFF:
            check(all(gain == 32767 for beats in outputs for gain in beat_gains(beats)),
                  "floor 0x7FFF sets every gain to 32767")
        if floor == 3277:
            figure("floor_3277_clamped_gains", "%d of %d" % (clamped, len(unclamped)))

    # a new floor for every frame; the GRU state never sees the gains
    floors = [rng.choice([0, 1, 0x7FFF, rng.randrange(1 << 15)]) for _ in range(count)]
    outputs = run_floors(folder, floors)
    check(all(beat_gains(beats) == [max(raw, floor) for raw in beat_gains(old)] and beats[16] == old[16]
              for beats, old, floor in zip(outputs, released, floors)),
          "a floor that changes every frame applies to its own frame only")


def test_regeneration(cases):
    if not os.path.isdir(cases):
        check(False, "no committed cases in %s" % cases)
        return
    with tempfile.TemporaryDirectory() as scratch:
        result = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", scratch],
                                capture_output=True, text=True)
        check(result.returncode == 0, "gen_cases.py failed: %s" % result.stderr.strip())
        if result.returncode != 0:
            return
        total = 0
        for directory, _, names in os.walk(scratch):
            for name in names:
                fresh = os.path.join(directory, name)
                committed = os.path.join(cases, os.path.relpath(fresh, scratch))
                total += os.path.getsize(fresh)
                check(os.path.isfile(committed) and filecmp.cmp(fresh, committed, shallow=False),
                      "%s differs from its generator" % os.path.relpath(committed, cases))
        # Only the case folders that the generator writes; tests/cases also
        # holds the bad inputs of other checks.
        generated = [os.path.join(cases, case) for case in os.listdir(scratch)]
        for directory, _, names in (entry for folder in generated for entry in os.walk(folder)):
            for name in names:
                committed = os.path.join(directory, name)
                check(os.path.isfile(os.path.join(scratch, os.path.relpath(committed, cases))),
                      "%s is not generated" % committed)
        figure("case_bytes", total)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    test_tables()
    test_requant()
    sig_error, tan_error = test_nonlinear()
    test_softmax()
    test_gru(sig_error, tan_error)
    test_memory_map()
    test_frames()
    test_gain_floor(arguments.cases)
    test_regeneration(arguments.cases)

    if failures:
        print("%d checks failed" % len(failures))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
