#!/usr/bin/env python3
"""Writes the eqcheck job for the placed netlist against the RTL reference.

eqcheck_job.py IN_DIR LIBERTY...   (the job runs from the parent of IN_DIR)
"""

import os
import sys


def main(inputs, libraries):
    folder = os.path.basename(os.path.normpath(inputs))
    quoted = ", ".join(f"'{path}'" for path in libraries)
    print(f"""input_paths:
  - ['{folder}/ref.v', '{folder}/ref.v.boxes']
  - ['{folder}/net.v', '{folder}/ref.v.boxes']
verilog_design1_top: 'aec'
verilog_design2_top: 'aec'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['{folder}/stages']
budget_wall_s: 1500
report_json: 'report.json'
""")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
