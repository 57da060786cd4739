=====================================
Second whole sign-off run
=====================================

This run is on the layout of the RTL at cf0d258 with the fixes of
``first_route.rst`` and the power grid of ``power_grid.rst``, made with
``signoff run signoff/aec.toml --record`` (29 minutes). Every check passed but
the record::

    PASS  crossings    4 of 4 items passed, 223 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  clocks       16 of 16 items passed, 1712 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row aec:record: remove the row
    SIGNOFF FAIL aec (not signed off): 28 passed; failed: record

The record failed only because ``signoff/pending`` still listed it while this
run wrote ``runs/signoff.csv``. The crossings row went stale too: the
configuration now declares the reset synchronizers as two stages (6826e3b),
the second being the warning tap, with the internal reset one flop later, and
the rule passes on that reading. Both rows are gone, and ``runs/signoff.csv``
holds this run's figures.

Figures
=======

============================ =============== ===============
Figure                       First run       This run
============================ =============== ===============
setup slack, func SS         +137.9 ps       +109.7 ps
setup slack, func TT / FF    +303.7 / +387.1 +279.0 / +368.9
hold slack, func FF          +5.0 ps         +4.4 ps
hold slack, func SS / TT     +17.3 / +10.4   +8.8 / +6.7
port register skew, clk SS   9.3 ps          7.4 ps
clock slew at registers, TT  26.0 ps         22.3 ps
IR drop VDD / VSS            1.33 / 1.30%    1.95 / 1.78%
                             (fed over M9)   (fed at bumps)
power, workload at TT        88.9 mW         89.2 mW
router violations, opens     0, 0            0, 0
cell area                    10,228 um2      10,275 um2
============================ =============== ===============

Shift mode passes at every corner with over 7 ns of setup slack, and its hold
is that of the functional mode. The closest hold paths are short register
paths inside the CSR at SS and TT, and a scan path in engine 3 at FF.

The full lists of both runs are in ``runs/excerpts/``.

Third run
=========

The same layout, with the pending list empty and ``runs/signoff.csv``
committed, ``signoff run signoff/aec.toml`` (33 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the second run's. The project's checks pass on this
layout too (``project_checks.rst``). A fresh build of every stage into another
folder, with the flow as committed after this run, gave a DEF and a netlist
identical byte for byte.

Left unchecked: the DRC deck ran on 52 of the die's 256 windows, as sign-off
samples a die of this size, and the macros' timing, power and IR figures rest
on their typical-only views and the specification's power figures, so they
are estimates.
