=====================================
The project's own checks
=====================================

These cover the targets that the sign-off command does not measure. Each was
run on the final layout of the RTL at cf0d258 and once on a bad input, to see
it fail. ``make checks`` runs them all, and ``make signoff`` runs them after
the sign-off command.

================ ============================================ ============================================
Target           Final layout                                 Bad input
================ ============================================ ============================================
check-outline    utilization 0.5300, die 318.276 x 79.380 um, the floorplan DEF with the die 20 um taller:
                 pass                                         ``FAIL die aspect 3.203 is not 4.0``
check-vt         SLVT 299 of 66,499 instances (0.4%), no SLVT a probe netlist with 4 of 10 cells SLVT:
                 register or clock gate, pass                 ``FAIL ... 40.0% (limit 28%)``
check-macros     neither 128x64 shape in the synthesized,     a netlist that names fakeregfile_128x64
                 placed and final netlists and the GDS        (``make check-withdrawn``): fails, and both
                                                              tools refuse to link it
check-scan       16 chains, 947 or 948 flops for clk and 130  one SI pin tied low: chain 10 passes no
                 for cfg_clk, 14,339 flops, pass              step, 3 errors (``scan_chains.rst``)
check-clocks     see below, pass                              limits of 20 ps and 300 ps: 2 failures
================ ============================================ ============================================

Clocks
======

``scripts/clock_report.tcl`` reads the final DEF in OpenROAD with extracted
wires and reports every register clock pin of each clock at the slow and the
fast corner, taking each arrival midway between early and late as sign-off
does. Sign-off's own clock figures count the registers at the ports only. The
limits are 60 ps of skew (a twentieth of the period) and 500 ps of insertion.

=========== ======= ============== ================= ======== ==========
Clock       Corner  Pins           Insertion (ps)    Mean     Skew (ps)
=========== ======= ============== ================= ======== ==========
clk         slow    14,212         333.3 to 350.1    342.9    16.8
cfg_clk     slow    133            348.1 to 351.1    349.9    3.0
clk         fast    14,212         197.0 to 213.7    206.0    16.7
cfg_clk     fast    133            203.0 to 205.9    204.8    2.9
=========== ======= ============== ================= ======== ==========

``cfg_clk`` arrives 7 ps after ``clk``'s mean at the slow corner and 1 ps
before it at the fast one. The twenty macro clock pins arrive 291.6 to
329.4 ps at the slow corner, 37.6 ps ahead of the registers on average (25.6 ps
at the fast corner), against the planned 50 ps.

Hand-off views
==============

``make views`` writes build/aec/views/: the GDS and the final netlist, the LEF
abstract (318.276 x 79.38 um, 564 pins), Liberty and SPEF at SS, TT and FF,
each corner in a session of its own from the functional constraints without
``set_driving_cell``, and one SDC a mode with the port budgets resolved against
the trees. ``bs_valid`` leaves 424 ps after the clock edge in the SS view and
248 ps in the FF view. The views were built and read back by their tools only;
no top level has used them yet.

Cells per unit
==============

``make unit-cells`` counts the synthesized netlist by unit for the
specification's section Size. It was run with ``BUILD`` set to a folder
of its own, so that synthesis of f93ed5a ran there: 55,271 instances, 55,259
standard cells and 12 macros, the same total as synthesis reports, and every
row accounted for. The netlist then in ``build/aec/synth`` gave 55,519
instances. It is byte for byte the netlist of cf0d258, so the table was not
taken from it.

``make check-unit-cells`` writes a netlist cut off inside an instance and
sees the count refuse it::

    FAIL $(BUILD)/probe/truncated.v: line 4: the netlist ends inside '('
    check-unit-cells: the truncated netlist is refused

The f93ed5a netlist cut at 3 MB fails the same way (``the netlist ends inside
module aec``), and ``--cells 55259``, the standard cells without the macros,
fails with ``the netlist holds 55,271 instances, 55,259 were expected``. The
rows-against-netlist test itself cannot be reached from an input, because
every instance falls into a row, so it guards the script's grouping only.
