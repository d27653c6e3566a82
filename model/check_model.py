#!/usr/bin/env python3
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fogbank_model as model

failures = []


def expect(label, got, want):
    if got != want:
        failures.append("%s: got %r, expected %r" % (label, got, want))


# reciprocal table
table = model.RECIPROCAL_TABLE
expect("table size", len(table), 64)
expect("table first", table[0], 2032)
expect("table last", table[63], 1028)
expect("table entry 36", table[36], 1304)
expect("table decreasing", all(a > b for a, b in zip(table, table[1:])), True)
expect("reciprocal of 1", model.reciprocal(1), (2032, 0))
expect("reciprocal of 100", model.reciprocal(100), (1304, 6))
expect("reciprocal of 2047", model.reciprocal(2047), (1028, 10))

# state word
rng = random.Random(5)
for _ in range(2000):
    state = {"p": rng.randint(0, model.P_MAX), "v": rng.randint(-2048, 2047),
             "p00": rng.randint(0, 1023), "p01": rng.randint(-256, 255),
             "p11": rng.randint(0, 511), "misses": rng.randint(0, 7), "hits": rng.randint(0, 7)}
    word = model.pack(state)
    if model.unpack(word) != state or not 0 <= word < 1 << 64:
        expect("round trip", model.unpack(word), state)
        break
expect("inactive word", model.pack(model.INACTIVE), 0)
expect("field positions", model.unpack(1 << 63)["p"], 1 << 17)
expect("sign of v", model.unpack(1 << 45)["v"], -2048)
expect("sign of P01", model.unpack(1 << 23)["p01"], -256)

# one update by hand: spawn at 1000, measured 1003 and 997 one profile later
cfg = model.Config([(model.ADDR_CTRL, 0x01)])
spawned = model.spawn(1000, cfg)
prediction = model.predict(spawned, cfg)
expect("prediction", prediction, {"p1": 32000, "p00p": 84, "p01p": 32, "p11p": 65, "zp": 1000})
gating = model.gate(prediction, [(1003, True), (1008, True), (1003, False)], cfg)
expect("gate threshold", (gating["s"], gating["threshold"]), (100, 56))
expect("gated", gating["gated"], [True, False, False])
expect("gains", model.kalman_gain(prediction, cfg), (855, 163))
expect("update up", model.pack(model.kalman_update(spawned, prediction, 1003, cfg)),
       0x1F54003C0D028DC2)
expect("update down", model.unpack(model.pack(model.kalman_update(spawned, prediction, 997, cfg))),
       {"p": 31919, "v": -16, "p00": 13, "p01": 5, "p11": 55, "misses": 0, "hits": 2})

# shared nearest candidate: the secondary takes 1020
review = model.Config([(model.ADDR_GATE, 0xC0), (model.ADDR_CTRL, 0x01)])
tracker = model.Tracker(review)
tracker.words[0][7] = model.pack(model.spawn(1000, review))
tracker.words[1][7] = model.pack(model.spawn(1012, review))
data = model.column_data([(6, 1007), (6, 1020), (0, 0), (0, 0)])
word, results = tracker.column(7, True, data, 0)
expect("direct choice", (results[0]["action"], results[0]["z"]), (model.STATUS_UPDATE, 1007))
expect("secondary choice", (results[1]["action"], results[1]["z"]), (model.STATUS_UPDATE, 1020))
expect("point word", word, (model.STATUS_UPDATE << 13) | 1007)

# framing: spacing rule, short end, lock loss
framer = model.Framer()
ends = []
events = [(0, 1, 1, 1), (1, 1, 1, 0), (18, 0, 0, 0), (33, 1, 1, 1), (34, 1, 1, 0),
          (40, 1, 1, 0), (41, 0, 1, 0), (50, 1, 1, 1)]
lines = dict((cycle, (locked, valid, sop)) for cycle, locked, valid, sop in events)
for cycle in range(60):
    locked, valid, sop = lines.get(cycle, (1, 0, 0))
    _, end = framer.step(cycle, locked, valid, sop, 0)
    if end:
        ends.append((cycle, end["flags"], end["columns"]))
expect("profile ends", ends, [(17, model.FLAG_SHORT, 2), (41, model.FLAG_ABORTED, 3)])
expect("counters", (framer.profiles, framer.dropped_columns, framer.dropped_profiles), (2, 2, 1))

for failure in failures:
    print("FAIL", failure)
print("%s: %d failures" % ("FAIL" if failures else "PASS", len(failures)))
sys.exit(1 if failures else 0)
