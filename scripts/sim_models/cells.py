import os
import re
import subprocess
from pathlib import Path

KIT_CELLS = Path(__file__).resolve().parent / "kit_cells.v"


def stdcell_liberty():
    return (Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
            / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")


def write_stdcell_models(target, log):
    # The kit's own Verilog models use edge-sensitive ifnone paths, which
    # Icarus rejects, so the cell functions are taken from the Liberty instead.
    # Yosys skips the clock gates, whose latch has no function there; they are
    # modelled in kit_cells.v.
    liberty = stdcell_liberty()
    if not liberty.is_file():
        raise RuntimeError(f"no standard-cell Liberty at {liberty}")
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {target}"
    with open(log, "w") as output:
        subprocess.run(["yosys", "-q", "-p", script], stdout=output, stderr=subprocess.STDOUT, check=True)
    return target


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", Path(path).read_text(), re.M))
    return names
