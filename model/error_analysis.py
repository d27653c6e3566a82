#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fogbank_model as model
from gen_cases import Scene

# name, format, scale of one LSB, largest magnitude the format holds
FIELDS = [
    ("p", "unsigned Q13.5", 1 / 32, model.P_MAX / 32),
    ("v", "signed Q7.5", 1 / 32, 64.0),
    ("P00", "unsigned Q6.4", 1 / 16, model.P00_MAX / 16),
    ("P01", "signed Q4.5", 1 / 32, 8.0),
    ("P11", "unsigned Q3.6", 1 / 64, model.P11_MAX / 64),
    ("K0", "unsigned Q0.10", 1 / 1024, model.K0_MAX / 1024),
    ("K1", "signed Q1.10", 1 / 1024, 2.0),
]


class FloatTrack:
    def __init__(self, z, cfg):
        self.p = float(z)
        self.v = 0.0
        self.p00 = cfg.p00_init / 16
        self.p01 = 0.0
        self.p11 = cfg.p11_init / 64

    def predict(self, cfg):
        self.p += self.v
        self.p00 += 2 * self.p01 + self.p11 + cfg.q0 / 16
        self.p01 += self.p11
        self.p11 += cfg.q1 / 64

    def update(self, z, cfg):
        s = self.p00 + cfg.r / 16
        k0 = self.p00 / s
        k1 = self.p01 / s
        y = z - self.p
        p01 = self.p01
        self.p += k0 * y
        self.v += k1 * y
        self.p11 -= k1 * p01
        self.p00 *= 1 - k0
        self.p01 *= 1 - k0
        return k0, k1


class Statistic:
    def __init__(self):
        self.count = 0
        self.largest = 0.0
        self.sum = 0.0
        self.square_sum = 0.0
        self.peak_value = 0.0

    def add(self, fixed, reference):
        difference = fixed - reference
        self.count += 1
        self.largest = max(self.largest, abs(difference))
        self.sum += difference
        self.square_sum += difference * difference

    def seen(self, value):
        self.peak_value = max(self.peak_value, abs(value))

    def mean(self):
        return self.sum / self.count if self.count else 0.0

    def rms(self):
        return math.sqrt(self.square_sum / self.count) if self.count else 0.0


def record_peaks(statistics, result):
    # every value the fixed-point path holds, not only those after an update
    prediction = result["prediction"]
    if prediction is not None:
        statistics["p"].seen(prediction["p1"] / 32)
        statistics["P00"].seen(prediction["p00p"] / 16)
        statistics["P01"].seen(prediction["p01p"] / 32)
        statistics["P11"].seen(prediction["p11p"] / 64)
    new = result["new"]
    statistics["p"].seen(new["p"] / 32)
    statistics["v"].seen(new["v"] / 32)
    statistics["P00"].seen(new["p00"] / 16)
    statistics["P01"].seen(new["p01"] / 32)
    statistics["P11"].seen(new["p11"] / 64)


def reciprocal_error(largest_s):
    worst = 0.0
    worst_s = 0
    for s in range(1, largest_s + 1):
        rt, e = model.reciprocal(s)
        error = abs(rt * s / 2 ** (11 + e) - 1)
        if error > worst:
            worst, worst_s = error, s
    return worst, worst_s


def run(profiles, seed):
    cfg = model.Config([(model.ADDR_CTRL, 0x01)])
    tracker = model.Tracker(cfg)
    scene = Scene(seed)
    rng = random.Random(seed + 1)
    tracks = [[None] * model.COLUMNS for _ in range(tracker.num_hyp)]
    statistics = {name: Statistic() for name, _, _, _ in FIELDS}
    saturations = {}
    truth_fixed = Statistic()
    truth_float = Statistic()
    updates = 0

    for profile in range(profiles):
        for column in range(model.COLUMNS):
            found = scene.candidates(column, profile, spurious=False)
            slots = [(strength, position) for position, strength in found]
            slots += [(0, 0)] * (model.SLOTS - len(slots))
            rng.shuffle(slots)
            _, results = tracker.column(column, column == 0, model.column_data(slots), 0,
                                        saturations)

            for h, result in enumerate(results):
                record_peaks(statistics, result)
                action = result["action"]
                track = tracks[h][column]
                if action == model.STATUS_SPAWN:
                    tracks[h][column] = FloatTrack(result["z"], cfg)
                elif action in (model.STATUS_COAST, model.STATUS_COAST_CONTINUITY):
                    track.predict(cfg)
                elif action == model.STATUS_UPDATE:
                    track.predict(cfg)
                    k0_fixed, k1_fixed = model.kalman_gain(result["prediction"], cfg)
                    k0, k1 = track.update(result["z"], cfg)
                    new = result["new"]
                    fixed = {"p": new["p"] / 32, "v": new["v"] / 32, "P00": new["p00"] / 16,
                             "P01": new["p01"] / 32, "P11": new["p11"] / 64,
                             "K0": k0_fixed / 1024, "K1": k1_fixed / 1024}
                    reference = {"p": track.p, "v": track.v, "P00": track.p00,
                                 "P01": track.p01, "P11": track.p11, "K0": k0, "K1": k1}
                    for name in fixed:
                        statistics[name].add(fixed[name], reference[name])
                    statistics["K0"].seen(fixed["K0"])
                    statistics["K1"].seen(fixed["K1"])
                    updates += 1
                    true = scene.truth(column, profile)
                    if h == 0 and abs(result["z"] - true) < 5:
                        truth_fixed.add(fixed["p"], true)
                        truth_float.add(track.p, true)
                else:
                    tracks[h][column] = None

    return statistics, saturations, updates, truth_fixed, truth_float


def main():
    parser = argparse.ArgumentParser(description="Fixed-point tracker against a float Kalman filter.")
    parser.add_argument("--profiles", type=int, default=32)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    statistics, saturations, updates, truth_fixed, truth_float = run(args.profiles, args.seed)

    print("Fixed point against double precision, default registers, noise sigma 1 subpixel")
    print("%d profiles of %d columns, seed %d, %d updates compared (both hypotheses)"
          % (args.profiles, model.COLUMNS, args.seed, updates))
    print()
    print("%-5s %-15s %9s %10s %10s %10s %9s %9s %6s"
          % ("field", "format", "LSB", "max |diff|", "RMS diff", "mean diff", "peak",
             "peak/range", "sat"))
    for name, fmt, lsb, largest in FIELDS:
        stat = statistics[name]
        print("%-5s %-15s %9.6f %10.5f %10.5f %10.5f %9.4f %9.3f %6d"
              % (name, fmt, lsb, stat.largest, stat.rms(), stat.mean(), stat.peak_value,
                 stat.peak_value / largest, saturations.get(name, 0)))
    print("%-5s %-15s %9.6f %10s %10s %10s %9s %9s %6d"
          % ("y", "signed Q6.5", 1 / 32, "", "", "", "", "", saturations.get("y", 0)))
    print()

    worst, worst_s = reciprocal_error(2047)
    reach, reach_s = reciprocal_error(model.P00_MAX + 255)
    print("reciprocal table: worst relative error %.5f (S_raw = %d) over 1..2047, "
          "%.5f (S_raw = %d) over 1..1278" % (worst, worst_s, reach, reach_s))
    print("position against the true line (direct hypothesis, update within 5 subpixels):")
    print("  fixed RMS %.4f, float RMS %.4f subpixels over %d updates"
          % (truth_fixed.rms(), truth_float.rms(), truth_fixed.count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
