import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "sim_models"))
import cells

# Icarus 13 takes no variable index into a multi-dimensional packed array
# (gate_distance[h][k], rd_word[h][63:46]). These modules are simulated as
# Yosys elaborates them, without optimization; every other module runs from
# its source.
ELABORATED = ["fb_assoc", "fb_predict"]

RECEIVER_STUB = "views/slink_rx.v"
RECEIVER_MODEL = ["tb/slink_rx_pkg.sv", "views/slink_rx_model.sv"]


class SourceError(Exception):
    pass


def run(command, log, timeout=None):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                              timeout=timeout).returncode


def strip_concurrent_assertions(text):
    # Icarus cannot parse the implication in the MISO assertion; the
    # assertions are left out of the run-time copies, as -gno-assertions
    # would drop them anyway.
    return re.sub(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b.*?;[ \t]*\n", "", text, flags=re.S | re.M)


def read_design():
    return json.loads((ROOT / "design.json").read_text())


def parse_replacements(entries, design, summary):
    replacements = {}
    for entry in entries:
        original, _, copy = entry.partition("=")
        if original not in design["files"] or not (ROOT / copy).is_file():
            raise SourceError(f"bad --replace {entry}")
        replacements[original] = ROOT / copy
        summary.append(f"replaced {original} by {copy}")
    return replacements


# edits maps a design file to a function that rewrites the text of its copy
def write_sources(out, design, num_hyp, replacements, edits=None):
    edits = edits or {}
    rtl = out / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / name for name in RECEIVER_MODEL]
    for name in design["files"]:
        if name == RECEIVER_STUB:
            continue
        source = replacements.get(name, ROOT / name)
        module = Path(name).stem
        target = rtl / (module + (".v" if module in ELABORATED else ".sv"))
        if module in ELABORATED:
            script = (f"read_liberty -lib {cells.stdcell_liberty()}; "
                      f"read_slang -G NUM_HYP={num_hyp} --top {module} "
                      f"{ROOT / 'rtl' / 'fb_clock_gate.sv'} {source}; "
                      f"hierarchy -top {module}; proc; opt_clean; select -module {module}; "
                      f"write_verilog -selected -noattr {target}")
            if run(["yosys", "-q", "-p", script], out / f"elaborate_{module}.log") != 0:
                raise SourceError(f"yosys could not elaborate {module} (see {out / f'elaborate_{module}.log'})")
            text = target.read_text()
            text, count = re.subn(rf"^module {module}\(", f"module {module} #(parameter NUM_HYP = {num_hyp}) (",
                                  text, flags=re.M)
            if count != 1:
                raise SourceError(f"no module header in the elaborated {module}")
        else:
            text = strip_concurrent_assertions(source.read_text())
        if name in edits:
            text = edits[name](text)
        target.write_text(text)
        sources.append(target)

    stdcells = cells.write_stdcell_models(out / "stdcells.v", out / "models.log")
    return [stdcells, cells.KIT_CELLS] + sources


def compile_bench(sources, bench, top, num_hyp, image, log):
    return run(["iverilog", "-g2012", "-gno-assertions", "-o", str(image), "-s", top, f"-P{top}.NUM_HYP={num_hyp}",
                *map(str, sources), str(bench)], log)
