=====================================
The project's own checks
=====================================

These cover the targets that the sign-off command does not measure. Each was
run on the final layout of 5ef461b (run ``signoff-7``) and once on a bad
input, to see it fail. ``make checks`` runs them all, and ``make signoff`` runs them after
the sign-off command.

================ ============================================ ============================================
Target           Final layout                                 Bad input
================ ============================================ ============================================
check-outline    utilization 0.5290, die 318.276 x 79.380 um, the floorplan DEF with the die 20 um taller:
                 pass                                         ``FAIL die aspect 3.203 is not 4.0``
check-vt         SLVT 384 of 61,587 instances (0.6%), no SLVT a probe netlist with 4 of 10 cells SLVT:
                 register or clock gate, pass                 ``FAIL ... 40.0% (limit 28%)``
check-macros     neither 128x64 shape in the synthesized,     a netlist that names fakeregfile_128x64
                 placed and final netlists and the GDS        (``make check-withdrawn``): fails, and both
                                                              tools refuse to link it
check-scan       16 chains, 947 or 948 flops for clk and 130  one SI pin tied low: chain 10 passes no
                 for cfg_clk, 14,339 flops, pass              step, 3 errors (``scan_chains.rst``)
check-clocks     see below, pass                              limits of 20 ps and 300 ps: 2 failures
check-views      the eleven views of the 5ef461b layout       the views folder as it was before the
                 exist, are not empty and name no file        change: ``FAIL aec_func.sdc:2: names a
                 outside their folder, pass                   file``, and stand-ins whose functional SDC
                                                              sources the sign-off helper (``make
                                                              check-views-probe``): ``FAIL
                                                              aec_func.sdc:29: reads a file outside the
                                                              folder``
================ ============================================ ============================================

Clocks
======

``scripts/clock_report.tcl`` reads the final DEF in OpenROAD with extracted
wires and reports every register clock pin of each clock at the slow and the
fast corner, taking each arrival midway between early and late as sign-off
does. Sign-off's own clock figures count the registers at the ports only. The
limits are 60 ps of skew (a twentieth of the period) and 500 ps of insertion.
Given one corner (``CORNER``), the script loads that corner alone, as the
integration figures (``make integration-figures``) do for SS, TT and FF.

=========== ======= ============== ================= ======== ==========
Clock       Corner  Pins           Insertion (ps)    Mean     Skew (ps)
=========== ======= ============== ================= ======== ==========
clk         slow    14,212         287.8 to 334.5    319.0    46.7
cfg_clk     slow    133            314.0 to 333.2    324.8    19.2
clk         fast    14,212         171.2 to 200.0    190.4    28.8
cfg_clk     fast    133            183.1 to 194.5    189.9    11.4
=========== ======= ============== ================= ======== ==========

These are the figures of the layout of 5ef461b (run ``signoff-7``). The skew
of ``clk`` grew from 16.8 ps on f93ed5a because the leaves of the input-port
registers were moved one stage up their tree on purpose
(``runs/hold_buffers.rst``). ``cfg_clk`` arrives 6 ps after ``clk``'s mean at
the slow corner and at the same time at the fast one. The twenty macro clock
pins arrive 245.9 to 275.9 ps at the slow corner, 56.6 ps ahead of the
registers on average (36.5 ps at the fast corner), against the aim of 70 ps
and the 20 ps at the fast corner that their input hold needs.

Hand-off views
==============

``make views`` writes build/aec/views/ and ends with ``make check-views``
(``scripts/check_views.py``). The check fails on a view that is missing or
empty, and on one that names an absolute path, a path through ``$FLOW_HOME``
or another variable, the build folder or a parent folder, that sources or
includes a file not in the folder (SDC ``source``, Liberty ``include_file``,
Verilog include), or whose SDC, Liberty or LEF names a library or script file
that is not a view. ``make check-views-probe``, which continuous integration
runs, writes a clean set of stand-ins, which must pass, and then gives the
functional SDC the model's constraints, which must fail.

Before the change, the check failed the views folder on two counts. The
timing model's constraints, ``views.sdc``, lay in the folder and still sourced
the sign-off helper from ``/opt``, and each mode's SDC listed the kit's
Liberty files that its session had read::

    check views: FAIL aec_func.sdc:2: names a file: # libraries: asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz, ...
    check views: FAIL views.sdc:29: reads a file outside the folder, absolute path, names a file: source /opt/signoff/sdc.tcl

The model's constraints now lie beside the views folder, not in it, and the
library list is dropped from each SDC. The mode SDC files resolve every port
budget to a reference pin, so they need no helper. On the f93ed5a layout the
check passes for all eleven views (GDS 110 MB, SPEF 72 MB each).

Beyond the check, the views were compared with the final DEF and read back:

* LEF: the 564 pins (562 signal pins, ``VDD`` and ``VSS`` with 29 M9 straps
  each) have the same layer, shapes, direction and use as in the DEF, the size
  is the die, and M1 to M9, every layer that the DEF uses, are obstructed over
  the whole outline.
* GDS: the top cell ``aec`` spans the die, holds the same 336,852 instances of
  the same masters as the DEF plus the vias, and labels all 564 pins. The 8
  ``fakeregfile_64x64`` and 4 ``fakeram7_256x32`` instances point to empty
  cells, which are the only empty cells.
* Liberty: each corner's clock-to-output, setup and hold differ as the corners
  do (``bs_valid`` early clock-to-output 423.5 ps at SS, 312.2 at TT, 248.1
  at FF). The area is now the outline, 25,264.7 um2, where the writer gave the
  cells' 13,485.8 um2. Written without the derate, the SS model had the same
  clock-to-output arcs, and ``syn_valid`` lost 22 ps of hold and 38 ps of
  setup, so the derate stands in the checks only. With ``set_driving_cell``
  left in its constraints, the FF model came out byte for byte the same, so
  the drivers' removal changes nothing in this writer and only guards
  against a driver entering the arcs.
* Netlist, SPEF and SDC: read into a new session with only the kit's Liberty
  and LEF files, they linked and timed with no unmatched object, in both modes
  (functional setup +104.2 ps and hold +6.6 ps at SS in OpenROAD's timer).

No chip level has used the views yet.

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

Register load rates
===================

``make load-rates`` lists every load-enabled register group with its flops,
the feedback cells in front of them and the share of cycles in which it loads
on the workload run. The dump comes from ``make activity``, which runs the
testbench's ``+test=workload`` inside a wrapper that only adds a VCD of the
design. We count the whole run after reset, since the power analysis takes the
workload run with no window: 3,450 clk cycles and 1,726 cfg_clk cycles, to
4,321,250 ps. The first table was taken from release 1.0's netlist
(``LOAD_NETLIST`` set to it) and the dump of fab5d0f's RTL, which is release
1.0's. It has 135 groups with 11,029 flops, 10,997 of them with an enable, and
10,687 feedback cells. These are the largest by idle flops:

================================================ ===== ========= ========= ==========
Group                                            Flops Load rate Gate open Idle flops
================================================ ===== ========= ========= ==========
``engine[*].core.u_front.u_neighbor.word_valid`` 1024  0.0927    0.9080    929.1
``engine[*].core.u_front.u_unpack.data[1]``      928   0.0406    0.9080    890.3
``engine[*].core.u_front.u_unpack.data[0]``      928   0.0409    0.9080    890.1
``intake.beat_data_q``                           928   0.0409              890.1
``engine[*].core.u_ctx_store.recent_word[*]``    1024  0.4649    0.9080    548.0
================================================ ===== ========= ========= ==========

A group with a named load condition in the RTL is measured on that condition,
and on an engine only in cycles in which the engine's clock gate is open. The
others are measured by the cycles in which any of their bits changes, which is
a lower bound. For an array the rate is that of the condition shared by its
entries, so a single entry loads less often.

``make check-load-rates`` writes a netlist cut off inside an instance and sees
it refused (``FAIL netlist ends before endmodule (instance)``). Release 1.0's
netlist cut at 7 MB fails with ``netlist line 184701: cannot read '    .'``.
``make check-load-rates-dump`` cuts the dump inside a line (``FAIL dump line
562713: cannot read 'b0110...'``) and at a line half way through the run
(``FAIL dump ends at 2076875 ps, the run at 4321250 ps``). A netlist without
the flops of ``intake.head_tag`` and a dump without ``head_load_skid`` also
fail, each naming what is missing.
