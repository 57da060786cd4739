#!/usr/bin/env python3
"""Writes the two eqcheck jobs that prove the placed netlist equal to the RTL.

eqcheck_job.py rtl|layout LIBERTY...   (run from the job's folder, inputs in in/)

rtl: the synthesized netlist against gatesyn's reference of the RTL, guided by
the stages of the same synthesis. layout: the placed netlist against the
synthesized one, register by register, with scan_en held at 0. final: the
same for a final netlist, whose decap and filler cells are left out too.
"""

import sys


def main(kind, libraries):
    quoted = ", ".join(f"'{path}'" for path in libraries)
    common = f"""verilog_design1_top: 'aec'
verilog_design2_top: 'aec'
liberty_files: [{quoted}]
clock: ['clk', 'cfg_clk']
control_rule: off
budget_wall_s: 1200
report_json: 'report.json'
"""
    if kind == "rtl":
        print("""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
""" + common, end="")
    elif kind in ("layout", "final"):
        ignored = ["TAPCELL_ASAP7_75t_L"]
        if kind == "final":
            ignored += [f"DECAPx{size}_ASAP7_75t_L" for size in (1, 2, 4, 6, 10)]
            ignored += [f"{name}_ASAP7_75t_{vt}" for name in ("FILLER", "FILLERxp5") for vt in ("L", "SL")]
        cells = ", ".join(f"'{name}'" for name in ignored)
        print(f"""input_paths: ['in/synth.v', 'in/placed.v']
registers: paired
constants: {{scan_en: 0}}
ignored_cells: [{cells}]
""" + common, end="")
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
