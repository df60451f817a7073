"""Prints the eqcheck job for TOP, with its inputs in the folder given (one below where eqcheck runs)."""

import pathlib
import sys

top, inputs = sys.argv[1], pathlib.Path(sys.argv[2])
folder = inputs.name
libraries = sorted(f"{folder}/lib/{path.name}" for path in (inputs / "lib").glob("*.lib"))
if not libraries:
    sys.exit(f"no Liberty files in {inputs / 'lib'}")
print(f"input_paths:")
print(f"  - ['{folder}/ref.v', '{folder}/ref.v.boxes']")
print(f"  - ['{folder}/net.v', '{folder}/ref.v.boxes']")
print(f"verilog_design1_top: '{top}'")
print(f"verilog_design2_top: '{top}'")
print(f"liberty_files: [{', '.join(repr(path) for path in libraries)}]")
print("mode: replace")
print("golden_x: free")
print("coarse_cells: true")
print("clock: ['clk']")
print("constants: {scan_en: 0}")
print(f"hints: ['{folder}/stages', '{folder}/hints']")
print("threads: 3")
print("budget_wall_s: 1800")
print("report_json: 'report.json'")
