===================================
Clock gating of release 1.1
===================================

Release 1.1 puts 97 clock gates on the load-enabled register groups
(specification, section Clock gating). These runs took the RTL and the flow
from release 1.0's layout to a layout that passes the whole sign-off with
half of the standard cells' power. Each run is ``make gds`` on 8 threads in a
work tree of the commit named, then ``make hold-report`` and, where named, a
sign-off run.

Release 1.0, the baseline
=========================

Run ``base-1`` rebuilt release 1.0 (0ec9287) in a clean clone with ``make
gds``. Its final DEF, netlist and GDS have the checksums of ``release-1``
(``release.rst``), so every figure here is release 1.0's. ``make cell-kinds``
counts the cells by kind (``scripts/cell_kinds.py``; each cell under the first
kind it fits, in the order of the table):

============================== =========================== ==========================
Figure                         base-1                      signoff-11
============================== =========================== ==========================
setup slack, func SS / TT / FF +108.0 / +283.2 / +368.7 ps +63.9 / +247.1 / +341.9 ps
hold slack, func FF / SS / TT  +5.7 / +16.3 / +9.3 ps      +1.6 / +7.9 / +5.9 ps
power at TT, workload          88.63 mW                    78.39 mW
standard cells' power          19.91 mW                    9.68 mW
flops (sequential)             11.62 mW                    4.19 mW
clock network                  5.66 mW                     3.33 mW
logic (combinational)          2.64 mW                     2.15 mW
macros                         68.72 mW                    68.71 mW
cell area                      9,838.6 um2                 9,048.0 um2
synthesized cells              55,259                      48,407
placed cells                   61,587                      53,791
hold buffers                   1,888                       1,387
static IR drop VDD / VSS       1.94% / 1.77%               1.89% / 1.73%
============================== =========================== ==========================

The setup slack fell by 44 ps. Its worst path runs from ``syn_patch`` into the
intake's ``next_q``, a port register whose leaf stands one stage up, so its
capture clock comes early, and the 500 ps input budget counts from the mean
arrival. The hold slack is the least the layout keeps, on the patch tag into
the skid register and on a scan shift path at the start of chain 8, with the
ECO's own timing at +4.9 ps: sign-off's extraction reads it about 3 ps worse.
