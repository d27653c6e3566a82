#!/usr/bin/env python3
"""Board driver figures at the host data pads, read from the kit's I/O Liberty.

Prints, for each corner, the transition and delay of sg13g2_IOPadOut16mA into
the 8 pF board load plus the pin of sg13g2_IOPadInOut16mA, at the smallest
input transition of its tables. With --check SDC..., fails unless every
constraint file carries the printed transitions in its board_transition list.
"""
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_io/lib")
CORNERS = [
    ("slow", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
    ("typ", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ("fast", "sg13g2_io_fast_1p32V_3p6V_m40C.lib"),
]
BOARD_LOAD_PF = 8.0
DRIVER = "sg13g2_IOPadOut16mA"
RECEIVER = "sg13g2_IOPadInOut16mA"


def cell_body(text, name):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        raise SystemExit(f"cell {name} not found")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():position]
    raise SystemExit(f"cell {name} is not closed")


def pad_pin(body):
    match = re.search(r"\bpin\s*\(\s*\"?pad\"?\s*\)\s*\{", body)
    if not match:
        raise SystemExit("pin pad not found")
    return body[match.start():]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(pin, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\((.*?)\);", pin, re.S)
    if not match:
        raise SystemExit(f"table {name} not found")
    slews = numbers(match.group(1))
    loads = numbers(match.group(2))
    values = numbers(match.group(3))
    if len(values) != len(slews) * len(loads):
        raise SystemExit(f"table {name} has {len(values)} values for {len(slews)} x {len(loads)}")
    return loads, values[:len(loads)]


def at_load(loads, row, load):
    if not loads[0] <= load <= loads[-1]:
        raise SystemExit(f"load {load} pF lies outside the table ({loads[0]} to {loads[-1]})")
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1]:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return row[index] + share * (row[index + 1] - row[index])


def corner_figures(path):
    text = open(path).read()
    receiver = pad_pin(cell_body(text, RECEIVER))
    pin_pf = max(numbers(re.search(r"\n\s*capacitance\s*:\s*([0-9.]+)", receiver).group(1)))
    load = BOARD_LOAD_PF + pin_pf
    driver = pad_pin(cell_body(text, DRIVER))
    figures = {"load": load}
    for name in ("rise_transition", "fall_transition", "cell_rise", "cell_fall"):
        figures[name] = at_load(*table(driver, name), load)
    return figures


def main():
    results = {}
    for corner, name in CORNERS:
        results[corner] = corner_figures(os.path.join(LIB_DIR, name))
        figures = results[corner]
        print(f"{corner}: load {figures['load']:.3f} pF, transition rise {figures['rise_transition']:.3f}"
              f" fall {figures['fall_transition']:.3f} ns, delay rise {figures['cell_rise']:.3f}"
              f" fall {figures['cell_fall']:.3f} ns")
    expected = " ".join(f"{corner} {{{results[corner]['rise_transition']:.3f} {results[corner]['fall_transition']:.3f}}}"
                        for corner, _ in CORNERS)
    print(f"set board_transition {{{expected}}}")
    if len(sys.argv) > 1 and sys.argv[1] == "--check":
        failed = False
        for sdc in sys.argv[2:]:
            found = re.findall(r"^set board_transition \{(.*)\}\s*$", open(sdc).read(), re.M)
            if found != [expected]:
                print(f"FAIL {sdc}: board_transition is {found or 'missing'}")
                failed = True
            else:
                print(f"pass {sdc}")
        if failed:
            sys.exit(1)


if __name__ == "__main__":
    main()
