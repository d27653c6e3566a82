#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fogbank_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")
TAIL_IDLE = 256


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.values = []

    def cycle(self):
        return len(self.values)

    def idle(self, count, locked=1):
        self.values.extend([model.encode_stim(locked, 0, 0, 0, 0)] * count)

    def column(self, candidates, sop=0, error=0, locked=1):
        """Place up to four (position, strength) candidates in shuffled slots."""
        slots = [(strength, position) for position, strength in candidates]
        slots += [(0, 0)] * (model.SLOTS - len(slots))
        self.rng.shuffle(slots)
        self.values.append(model.encode_stim(locked, 1, sop, error, model.column_data(slots)))

    def fixed_column(self, slots, sop=0, error=0, locked=1):
        self.values.append(model.encode_stim(locked, 1, sop, error, model.column_data(slots)))


def clamp(position):
    return max(0, min(8191, int(round(position))))


class Scene:
    """Smooth direct line with steps, a secondary reflection and spurious peaks."""

    def __init__(self, seed):
        rng = random.Random(seed)
        self.rng = rng
        self.phase = rng.uniform(0, 2 * math.pi)

        # step profile: a few plateaus and one raised block of 3000
        self.level = [0.0] * model.COLUMNS
        height = 0
        steps = sorted(rng.sample(range(100, 1600), 5))
        changes = {column: rng.choice((-1, 1)) * rng.randint(50, 300) for column in steps}
        for column in range(model.COLUMNS):
            height += changes.get(column, 0)
            raised = 1700 <= column < 1790
            self.level[column] = height + (3000 if raised else 0)

        # secondary presence in runs, about 60 % of columns
        self.secondary = []
        present = True
        for column in range(model.COLUMNS):
            if rng.random() < 0.03:
                present = rng.random() < 0.6
            self.secondary.append(present)

    def truth(self, column, profile):
        x = column / model.COLUMNS
        base = 2400 + 500 * math.sin(2 * math.pi * 1.5 * x + self.phase)
        ripple = 60 * math.sin(2 * math.pi * column / 280)
        motion = 3.0 * profile + 1.5 * math.sin(0.7 * profile + 4 * x)
        return base + ripple + motion + self.level[column]

    def reflection_offset(self, column):
        return 400 + 180 * math.sin(2 * math.pi * column / 900 + self.phase)

    def candidates(self, column, profile, noise=1.0, spurious=True):
        rng = self.rng
        true = self.truth(column, profile)
        found = [(clamp(true + rng.gauss(0, noise)), rng.randint(5, 7))]
        present = self.secondary[column] != (rng.random() < 0.05)
        if present:
            position = true + self.reflection_offset(column) + rng.gauss(0, noise)
            found.append((clamp(position), rng.randint(2, 4)))
        if spurious and rng.random() < 0.10:
            found.append((rng.randint(0, 8191), rng.randint(1, 7)))
        return found


# cases

def workload_case():
    rng = random.Random(1)
    scene = Scene(11)
    stream = Stream(rng)
    stream.idle(40)

    for profile in range(5):
        for column in range(model.COLUMNS):
            coast_gap = profile == 3 and 300 <= column < 700
            retire_gap = profile >= 1 and 1250 <= column < 1450
            found = [] if coast_gap or retire_gap else scene.candidates(column, profile)
            error = 1 if rng.random() < 0.005 else 0
            stream.column(found, sop=1 if column == 0 else 0, error=error)
        stream.idle(512)

    return [(model.ADDR_CTRL, 0x01)], stream


def review_case():
    rng = random.Random(2)
    stream = Stream(rng)
    writes = [
        (model.ADDR_GATE, 0xC0),
        (model.ADDR_CONT_LIMIT, 0x64),
        (model.ADDR_MISS_LIMIT, 0x02),
        (model.ADDR_CTRL, 0x01),
    ]

    def baseline(column, drift):
        return (3000 if 500 <= column < 1000 else 1000) + drift

    def single(column, position, strength=6):
        # one peak, the other slots empty, the peak walking over every slot
        slots = [(0, 0)] * model.SLOTS
        slots[column % model.SLOTS] = (strength, position)
        return slots

    def profile(label, count, drift, after_idle):
        for column in range(count):
            sop = 1 if column == 0 else 0
            error = 0
            position = baseline(column, drift)
            slots = single(column, position)
            if 100 <= column < 132:
                # shared nearest candidate: spawn at 1000/1012, then offer 1007/1020
                if label == "A":
                    slots = [(7, 1000), (5, 1012), (0, 0), (0, 0)]
                else:
                    slots = [(6, 1007), (6, 1020), (0, 0), (0, 0)]
            if 200 <= column < 232:
                # reflection tracked by the secondary while the direct line is lost
                if label == "A":
                    slots = [(3, 1500), (7, 1000), (0, 0), (0, 0)]
                elif label in ("B", "C"):
                    slots = [(3, 1500), (0, 0), (0, 0), (0, 0)]
                else:
                    slots = [(7, 1500), (5, 1000), (0, 0), (0, 0)]
            if label == "A" and column == 499:
                slots = [(0, 0)] * model.SLOTS
            if label in ("B", "C") and 1500 <= column < 1540:
                slots = [(0, 0)] * model.SLOTS
            if label == "B" and column in (1600, 1601, 1602):
                error = 1
            stream.fixed_column(slots, sop=sop, error=error)
        stream.idle(after_idle)

    stream.idle(40)
    profile("A", 2048, 0, 512)
    profile("B", 2048, 2, 512)
    profile("C", 2047, 5, 513)
    profile("D", 1001, 7, 40)
    return writes, stream


def framing_case():
    rng = random.Random(3)
    scene = Scene(33)
    stream = Stream(rng)
    sequence = [0]

    def columns(count, first_sop=True, errors=(), locked=1):
        profile = sequence[0]
        for column in range(count):
            index = column % model.COLUMNS
            sop = 1 if first_sop and column == 0 else 0
            error = 1 if column in errors else 0
            stream.column(scene.candidates(index, profile), sop=sop, error=error, locked=locked)
        if first_sop:
            sequence[0] += 1

    stream.idle(40)

    # columns before the first sop
    columns(20, first_sop=False)
    stream.idle(30)

    # full profile with error columns, then a sop 10 cycles after its last column
    columns(2048, errors=(5, 6, 700, 2047))
    stream.idle(9)
    columns(200)
    stream.idle(60)

    # over-long profile
    columns(2100)
    stream.idle(100)

    # truncated profile, a sop one cycle too early, then an odd one at the limit
    columns(600)
    stream.idle(30)
    columns(1)
    columns(301, errors=(300,))
    stream.idle(50)

    # lock loss mid-profile, columns resume without a sop
    columns(700)
    columns(20, first_sop=False, locked=0)
    stream.idle(44, locked=0)
    columns(100, first_sop=False)
    stream.idle(30)

    # next profile after the lock loss, error on its first column
    columns(500, errors=(0, 250))
    stream.idle(40)

    return [(model.ADDR_CTRL, 0x01)], stream


def tracks_case():
    rng = random.Random(4)
    stream = Stream(rng)
    limit = 20
    writes = [
        (model.ADDR_CONT_LIMIT, limit),
        (model.ADDR_MISS_LIMIT, 0x01),
        (model.ADDR_CTRL, 0x01),
    ]

    def slots(*entries):
        # entries are (slot, strength, position)
        row = [(0, 0)] * model.SLOTS
        for slot, strength, position in entries:
            row[slot] = (strength, position)
        return row

    # Each column is given as its rows in three profiles. The first profile spawns, the second
    # keeps the secondary hypothesis and retires the direct one (MISS_LIMIT 1), and the third
    # shows the secondary through the claim order.
    columns = []
    empty = (slots(), slots(), slots())

    # continuity of the secondary at the limit, from a stored point with bit 1 clear
    for group in range(64):
        base = 1000 + 16 * group
        test = base + (-limit, -limit - 1, limit, limit + 1)[group % 4]
        columns.append((slots((0, 7, 4000)), slots(), slots((1, 3, 6000))))
        columns.append((slots((0, 7, 4000), (2, 3, base)), slots((2, 7, base)),
                        slots((2, 7, base), (1, 3, 6000))))
        columns.append((slots((0, 7, 4000), (3, 3, test)), slots((3, 7, test)),
                        slots((3, 7, test), (0, 3, 6000))))

    # candidates just below the prediction of the direct hypothesis, in every slot and
    # against a farther candidate in each other slot
    for slot in range(model.SLOTS):
        for offset in range(1, 8):
            for ranked in (False, True):
                z = 2000 + 40 * (slot * 7 + offset) + (20 if ranked else 0)
                other = (slot + 1 + offset % 3) % model.SLOTS
                test = [(slot, 6, z - offset)]
                if ranked:
                    test.append((other, 6, z + offset + 1))
                columns.append(empty)
                columns.append((slots((slot, 7, z)), slots((slot, 7, z)), slots(*test)))

    # the same below the prediction of the secondary, seen in the spawn of the direct one
    for slot in range(model.SLOTS):
        for offset in range(1, 8):
            for ranked in (False, True):
                y = 5200 + 40 * (slot * 7 + offset) + (20 if ranked else 0)
                other = (slot + 1 + offset % 3) % model.SLOTS
                if ranked:
                    test = [(slot, 7, y - offset), (other, 3, y + offset + 1)]
                else:
                    test = [(slot, 7, y - offset)]
                columns.append(empty)
                columns.append((slots((other, 7, 7800), (slot, 3, y)), slots((slot, 7, y)),
                                slots(*test)))

    stream.idle(40)
    for profile in range(3):
        for index, rows in enumerate(columns):
            stream.fixed_column(rows[profile], sop=1 if index == 0 else 0)
        stream.idle(40)
    return writes, stream


def stress_columns(rng, profiles, count):
    """Per-column tracks that drive the fixed-point fields into saturation."""
    plans = []
    for column in range(count):
        kind = column % 8
        pace = 1 + (column // 8) % 7
        plans.append((kind, pace, rng.randint(0, 6), rng.randint(-3, 3)))

    rows = []
    for n in range(profiles):
        row = []
        for kind, pace, coasts, jitter in plans:
            if kind == 0:
                # accelerating into position 0
                z = 6 * pace - pace * n * (n + 1) // 2
            elif kind == 1:
                # accelerating into position 8191
                z = 8185 - 6 * pace + pace * n * (n + 1) // 2
            elif kind == 2:
                z = 1500 + pace * n * (n + 1) // 2
            elif kind == 3:
                z = 6500 - pace * n * (n + 1) // 2
            elif kind in (4, 5):
                # spawn, a run of coasts, then a point near the prediction
                cycle = n % (coasts + 3)
                z = None if 0 < cycle <= coasts + 1 else 4000 + 3 * jitter * (cycle + 1)
            elif kind == 6:
                z = 2500 + rng.randint(-30, 30) * pace
            else:
                z = 7000 + rng.randint(-2, 2) if n % 3 else None
            if z is None:
                row.append([])
            else:
                row.append([(max(0, min(8191, z)), 7)])
        rows.append(row)
    return rows


def stress_case(writes, seed):
    rng = random.Random(seed)
    stream = Stream(rng)
    rows = stress_columns(rng, 40, 112)
    stream.idle(40)
    for row in rows:
        # an empty column between tracks clears the continuity check
        for index, found in enumerate(row):
            stream.column(found, sop=1 if index == 0 else 0)
            stream.column([])
        stream.idle(40)
    return writes, stream


def stress_high_case():
    return stress_case([
        (model.ADDR_MEAS_NOISE, 0x00),
        (model.ADDR_PROC_NOISE_POS, 0x00),
        (model.ADDR_PROC_NOISE_VEL, 0xFF),
        (model.ADDR_GATE, 0xFF),
        (model.ADDR_CONT_LIMIT, 0xFF),
        (model.ADDR_P00_INIT, 0xFF),
        (model.ADDR_P11_INIT, 0xFF),
        (model.ADDR_MISS_LIMIT, 0x07),
        (model.ADDR_CTRL, 0x01),
    ], 5)


def stress_low_case():
    return stress_case([
        (model.ADDR_MEAS_NOISE, 0xFF),
        (model.ADDR_PROC_NOISE_POS, 0xFF),
        (model.ADDR_PROC_NOISE_VEL, 0x00),
        (model.ADDR_GATE, 0xFF),
        (model.ADDR_CONT_LIMIT, 0x00),
        (model.ADDR_P00_INIT, 0x00),
        (model.ADDR_P11_INIT, 0x01),
        (model.ADDR_MISS_LIMIT, 0x00),
        (model.ADDR_CTRL, 0x01),
    ], 6)


CASES = [
    ("workload", workload_case),
    ("review", review_case),
    ("framing", framing_case),
    ("tracks", tracks_case),
    ("stress_high", stress_high_case),
    ("stress_low", stress_low_case),
]


# writing

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join([model.GENERATED_HEADER] + lines) + "\n")


def write_case(folder, name, builder):
    writes, stream = builder()
    stream.idle(TAIL_IDLE)

    cfg = model.Config(writes)
    run = model.Model(cfg)
    words = run.run(stream.values)

    base = os.path.join(folder, name)
    write_lines(base + ".cfg", ["%02x %02x" % item for item in writes])
    write_lines(base + ".stim", ["%017x" % value for value in stream.values])
    write_lines(base + ".exp", model.exp_lines(words))
    write_lines(base + ".cnt", ["%02x %02x" % item for item in run.framer.counter_registers()])
    return len(stream.values), len(words), run.framer


def generate(folder, verbose=True):
    os.makedirs(folder, exist_ok=True)
    for name, builder in CASES:
        cycles, words, framer = write_case(folder, name, builder)
        if verbose:
            print("%-9s cycles %6d  words %6d  profiles %d  dropped columns %d  dropped profiles %d"
                  % (name, cycles, words, framer.profiles, framer.dropped_columns,
                     framer.dropped_profiles))


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, verbose=False)
        fresh = sorted(os.listdir(scratch))
        present = sorted(name for name in os.listdir(folder)) if os.path.isdir(folder) else []
        for name in sorted(set(fresh) | set(present)):
            if name not in present:
                print("missing from %s: %s" % (os.path.relpath(folder), name))
                return 1
            if name not in fresh:
                print("not written by the generator: %s" % os.path.relpath(os.path.join(folder, name)))
                return 1
            if not filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name),
                               shallow=False):
                print("differs from the generator: %s" % os.path.relpath(os.path.join(folder, name)))
                return 1
    print("%s matches the generator (%d files)" % (os.path.relpath(folder), len(fresh)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the Fogbank-LTP test cases.")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()
    if args.check:
        return check(args.out)
    generate(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
