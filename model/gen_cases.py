#!/usr/bin/env python3
"""Write the testbench vectors of tests/cases from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tsvad_model as tm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Scale rule. For each step the case is run through the model, and the RMS of
# that step's INT32 accumulators over all frames is mapped to the target below
# (INT8 steps to 40, score to 1.5 powers of two, gate parts to 0.75 or 1.0,
# gains and presence to 1.5). The shift is the largest of 0..31 that keeps
# round(gain * 2^shift) within 16 bits, so the scale keeps most precision.
# Steps are calibrated in data-flow order, because each step's accumulators
# depend on the scales before it, and the state parts twice, because h depends
# on them. Biases are drawn as a fraction of -1..1 of their step's RMS with a
# zero bias, so the whole calibration runs twice.
TARGET_RMS = {0: 40, 1: 40, 2: 40, 3: 96, 4: 40,
              5: 1536, 6: 1536, 7: 1536, 8: 1536, 9: 2048, 10: 2048,
              11: 3072, 12: 3072}
CALIBRATION_GROUPS = [(0, 1, 2), (3,), (4,), (5, 6, 7, 8, 9, 10), (6, 8, 10), (11, 12)]
BIAS_STEPS = {"bz": 5, "br": 7, "bn": 9, "bhn": 10, "bg": 11, "bp": 12}


def pick_scale(rms, target):
    if rms == 0:
        return tm.scale_register(1, 0)
    gain = target / rms
    for shift in range(31, -1, -1):
        scale = round(gain * 2 ** shift)
        if scale <= 65535:
            break
    return tm.scale_register(max(1, min(scale, 65535)), shift)


def rms(values):
    return math.sqrt(sum(float(value) ** 2 for value in values) / len(values)) if values else 0.0


class Case:
    """Weights, enrollment slots, registers and input frames of one case."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.weights = {}
        self.bias_fractions = {}
        self.keys = []
        self.values = []
        self.enroll_valid = 0
        self.frames = []
        self.scales = [0] * tm.STEPS

    def int8(self, low=-128, high=127):
        return self.rng.randint(low, high)

    def matrix(self, rows, columns, low=-128, high=127):
        return [[self.int8(low, high) for _ in range(columns)] for _ in range(rows)]

    def random_weights(self):
        weights = {name: self.matrix(64, 64) for name in ("wq", "wk", "wv")}
        weights.update({name: self.matrix(32, 64) for name in ("wz", "wr", "wn")})
        weights.update({name: self.matrix(32, 32) for name in ("uz", "ur", "un")})
        weights["g"] = self.matrix(64, 32)
        weights["p"] = [self.int8() for _ in range(32)]
        for name in ("bz", "br", "bn", "bhn"):
            self.bias_fractions[name] = [self.rng.uniform(-1, 1) for _ in range(32)]
        self.bias_fractions["bg"] = [self.rng.uniform(-1, 1) for _ in range(64)]
        self.bias_fractions["bp"] = [self.rng.uniform(-1, 1)]
        self.weights = weights
        self.set_biases({step: 0.0 for step in range(tm.STEPS)})

    def set_biases(self, spread):
        for name, step in BIAS_STEPS.items():
            biases = [round(fraction * spread[step]) for fraction in self.bias_fractions[name]]
            self.weights[name] = biases[0] if name == "bp" else biases

    def random_slots(self, count):
        self.keys = self.matrix(count, 64)
        self.values = self.matrix(count, 64)

    def model(self):
        model = tm.TsvadModel()
        model.load_weights(self.weights)
        for slot in range(tm.ENROLL_SLOTS):
            model.write_slot(slot, self.keys[slot], self.values[slot])
        model.enroll_valid = self.enroll_valid
        return model

    def run(self):
        model = self.model()
        model.scales = list(self.scales)
        trace = {}
        outputs = [model.frame(x, trace) for x in self.frames]
        return model, trace, outputs

    def adjust(self, step, trace):
        """Hook for a case that sets one step by its own rule."""

    def calibrate(self):
        spread = {}
        for _ in range(2):
            for group in CALIBRATION_GROUPS:
                _, trace, _ = self.run()
                for step in group:
                    spread[step] = rms(trace["acc"][step])
                    self.scales[step] = pick_scale(spread[step], TARGET_RMS[step])
                    self.adjust(step, trace)
            if not self.bias_fractions:
                break
            self.set_biases(spread)

    def check(self, trace, outputs):
        """Assertions a case makes on its final run."""


def valid_count(frame):
    return sum(frame["valid"])


class Workload(Case):

    def __init__(self):
        super().__init__("workload", 1001)
        self.random_weights()
        self.random_slots(tm.ENROLL_SLOTS)
        valid = self.rng.sample(range(tm.ENROLL_SLOTS), 20)
        self.enroll_valid = sum(1 << slot for slot in valid)
        self.frames = self.matrix(24, 64)

    def calibrate(self):
        super().calibrate()
        # Band 63 gets a bias near the top of INT32 after calibration, so its
        # accumulator wraps on about half the frames. Accumulators wrap by
        # definition, and the gains do not feed back into the state.
        _, trace, _ = self.run()
        products = sorted(value - self.weights["bg"][63] for value in trace["acc"][11][63::64])
        self.weights["bg"][63] = (1 << 31) - 1 - products[len(products) // 2]

    def check(self, trace, outputs):
        if bin(self.enroll_valid).count("1") != 20:
            raise AssertionError("workload needs 20 valid enrollment slots")
        wrapped = [value < 0 for value in trace["acc"][11][63::64]]
        if not any(wrapped) or all(wrapped):
            raise AssertionError("band 63 must wrap on some frames only")


class Ring(Case):

    def __init__(self):
        super().__init__("ring", 1002)
        self.random_weights()
        self.weights["wq"] = [[0] * 64 for _ in range(64)]
        self.random_slots(tm.ENROLL_SLOTS)
        self.enroll_valid = 0xFFFFFFFF
        self.frames = self.matrix(100, 64)

    def check(self, trace, outputs):
        for index, frame in enumerate(trace["frames"]):
            valid = [s for s, flag in zip(frame["scaled"], frame["valid"]) if flag]
            if set(valid) != {0}:
                raise AssertionError("ring scores are not all 0")
            fill = min(index + 1, tm.RING_SLOTS)
            if frame["softmax"]["sum"] != (tm.ENROLL_SLOTS + fill) * 65536:
                raise AssertionError("ring sum is wrong in frame %d" % index)
            if frame["slot"] != tm.ENROLL_SLOTS + index % tm.RING_SLOTS:
                raise AssertionError("ring slot is wrong in frame %d" % index)
            if index >= 95 and (valid_count(frame) != 128 or frame["softmax"]["sum"] != 1 << 23):
                raise AssertionError("frame %d does not have all 128 slots valid" % index)


class OneSlot(Case):

    def __init__(self):
        super().__init__("one_slot", 1003)
        self.random_weights()
        self.random_slots(tm.ENROLL_SLOTS)
        self.enroll_valid = 0
        self.frames = self.matrix(6, 64)

    def check(self, trace, outputs):
        first = trace["frames"][0]
        if valid_count(first) != 1 or first["softmax"]["sum"] != 65536:
            raise AssertionError("frame 0 does not have exactly one valid slot")


class Dominant(Case):
    """Enrollment slot 5 holds a key matched to the sign pattern of every query."""

    DOMINANT_SLOT = 5
    DOMINANT_GAP = 1200

    def __init__(self):
        super().__init__("dominant", 1004)
        self.random_weights()
        # Inputs are positive and every row of Wq has one sign, so the sign of
        # q[o] is fixed across frames and one key can match all queries.
        signs = [1 if self.rng.random() < 0.5 else -1 for _ in range(64)]
        self.weights["wq"] = [[sign * self.int8(1, 127) for _ in range(64)] for sign in signs]
        self.random_slots(tm.ENROLL_SLOTS)
        self.keys = self.matrix(tm.ENROLL_SLOTS, 64, -16, 16)
        self.keys[self.DOMINANT_SLOT] = [127 * sign for sign in signs]
        self.enroll_valid = self.rng.getrandbits(32) | (1 << self.DOMINANT_SLOT)
        self.frames = self.matrix(8, 64, 1, 127)

    def adjust(self, step, trace):
        # The score scale puts the smallest gap between the dominant slot and
        # the next valid slot at 1,200, just above the 17 x 64 = 1,088 cutoff.
        if step != 3:
            return
        gaps = []
        for frame in trace["frames"]:
            scores = frame["scores"]
            others = [score for j, score in enumerate(scores)
                      if frame["valid"][j] and j != self.DOMINANT_SLOT]
            gaps.append(scores[self.DOMINANT_SLOT] - max(others))
        if min(gaps) > 0:
            self.scales[3] = pick_scale(min(gaps), self.DOMINANT_GAP)

    def check(self, trace, outputs):
        for index, frame in enumerate(trace["frames"]):
            scaled = frame["scaled"]
            top = scaled[self.DOMINANT_SLOT]
            for j, flag in enumerate(frame["valid"]):
                if flag and j != self.DOMINANT_SLOT and top - scaled[j] <= 17 * 64:
                    raise AssertionError("slot %d is within 17 powers of two in frame %d"
                                         % (j, index))
            if frame["softmax"]["sum"] != 65536:
                raise AssertionError("dominant frame %d has other exponents" % index)


CASES = [Workload, Ring, OneSlot, Dominant]


def write_lines(path, name, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("// generated by model/gen_cases.py, case %s\n" % name)
        for line in lines:
            handle.write(line + "\n")


def write_case(case, directory):
    case.calibrate()
    model, trace, outputs = case.run()
    case.check(trace, outputs)
    initial = case.model()
    os.makedirs(directory, exist_ok=True)

    mem = []
    for memory in range(10):
        for row in range(tm.ROWS):
            value = initial.read_row(memory, row)
            if memory >= 6 and row >= 2 * tm.ENROLL_SLOTS:
                value = 0
            mem.append("%032x" % value)
    write_lines(os.path.join(directory, "mem.hex"), case.name, mem)

    regs = ["%08x" % value for value in case.scales] + ["%08x" % case.enroll_valid]
    write_lines(os.path.join(directory, "regs.hex"), case.name, regs)

    beats = [beat for x in case.frames for beat in tm.input_beats(x)]
    write_lines(os.path.join(directory, "in.hex"), case.name, ["%016x" % beat for beat in beats])

    expected = [beat for frame in outputs for beat in frame]
    write_lines(os.path.join(directory, "out.hex"), case.name, ["%016x" % beat for beat in expected])

    write_lines(os.path.join(directory, "info.hex"), case.name, ["%08x" % len(case.frames)])
    return trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args()
    for case_class in CASES:
        case = case_class()
        trace = write_case(case, os.path.join(arguments.out, case.name))
        if arguments.summary:
            print_summary(case, trace)


def print_summary(case, trace):
    print("case %s: %d frames" % (case.name, len(case.frames)))
    for step in range(tm.STEPS):
        register = case.scales[step]
        print("  step %2d scale %5d shift %2d acc rms %.1f" % (
            step, register & 0xFFFF, register >> 16, rms(trace["acc"][step])))
    frames = trace["frames"]
    print("  valid slots %s" % [valid_count(frame) for frame in frames])
    print("  max p %s" % [max(frame["p"]) for frame in frames])
    for name, low, high in (("q", -128, 127), ("k", -128, 127), ("v", -128, 127),
                            ("context", -128, 127), ("scaled", -32768, 32767)):
        values = [value for frame in frames for value in frame[name]]
        saturated = sum(1 for value in values if value in (low, high))
        print("  %-8s range %6d .. %6d, %5.1f%% saturated" % (
            name, min(values), max(values), 100.0 * saturated / len(values)))
    for name in ("az", "ar", "an", "z", "r", "n"):
        values = [gate[name] for frame in frames for gate in frame["gates"]]
        print("  %-8s range %6d .. %6d" % (name, min(values), max(values)))
    gains = [gain for frame in frames for gain in frame["gains"]]
    presence = [frame["presence"] for frame in frames]
    state = [value for frame in frames for value in frame["new_state"]]
    print("  h        range %6d .. %6d" % (min(state), max(state)))
    print("  gains    range %6d .. %6d, %5.1f%% at 1 or 32767" % (
        min(gains), max(gains), 100.0 * sum(1 for g in gains if g in (1, 32767)) / len(gains)))
    print("  presence range %6d .. %6d" % (min(presence), max(presence)))


if __name__ == "__main__":
    main()
