import os
import re
import sys
from pathlib import Path

CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOUR = re.compile(r"^\s*\w+_ASAP7_75t_([A-Z]+)\s", re.M)


# the platform models name the regular flavour only, so every other flavour that a netlist uses gets a renamed copy
def main():
    if len(sys.argv) < 2:
        sys.exit("usage: bist_libraries.py OUT [NETLIST...]")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    missing = [name for name in CELL_FILES if not (CELLS / name).is_file()]
    if missing:
        sys.exit(f"bist_libraries.py: no cell models {', '.join(missing)} in {CELLS}")
    flavours = set()
    for path in sys.argv[2:]:
        if not Path(path).is_file():
            sys.exit(f"bist_libraries.py: no netlist {path}")
        flavours |= set(FLAVOUR.findall(Path(path).read_text()))
    libraries = [str(CELLS / name) for name in CELL_FILES]
    for flavour in sorted(flavours - {"R"}):
        copy = out / f"cells_{flavour}.v"
        copy.write_text("".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", (CELLS / name).read_text())
                                for name in CELL_FILES))
        libraries.append(str(copy))
    (out / "libraries.f").write_text("".join(f"-v {library}\n" for library in libraries))


if __name__ == "__main__":
    main()
