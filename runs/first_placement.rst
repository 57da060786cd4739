==========================================
First placement: floorplan, scan and timing
==========================================

This is the first run of the flow from the RTL at 8155a21 to detailed
placement (``make place``), with four engines. Timing is at the slow corner
with ideal clocks, 5% derates (10% on the macros), the locked uncertainties and
the scan flops in place.

Floorplan
=========

``flow/floorplan.tcl`` takes the area from the synthesized netlist, counting
each flop as its SDFH twin, and sizes a 4:1 die at 53%::

    floorplan: standard cells after scan 8787.5 um2, macros 3277.1 um2
    floorplan: core 308.826 x 73.710 um (22763.6 um2, target 22763.4 at 0.53)
    floorplan: die 313.146 x 78.030 um, aspect 4.013, utilization 0.5300

The regions along the strip follow each unit's area, with the macros' own
area added to the engines. The CSR region came out at 0.1 um and was widened
to the 14 um minimum.

========= ============== ===============================================
Region    x (um)         Contents
========= ============== ===============================================
config    2.16 - 16.16   CSR, clock and reset entry
engine 0  16.16 - 80.96  line buffer at 18.144, context banks at 47.682
engine 1  80.96 - 145.76 line buffer at 82.944, context banks at 112.482
spine     145.76 - 181.39 intake, merge, monitor
engine 2  181.39 - 246.19 context banks at 206.280, line buffer at 235.818
engine 3  246.19 - 310.99 context banks at 271.080, line buffer at 300.618
========= ============== ===============================================

Engines 0 and 1 are MY (pins east), engines 2 and 3 R0 (pins west). Each line
buffer's top edge lies within one M4 pitch of the north core edge (y 33.840),
and the banks stack from the south edge (bank 0 at 2.160, bank 1 at 30.192).
The front-end rows between the line buffer and the banks are 17.19 um wide.

Scan
====

13,787 flops became SDFH and the six synchronizer flops stayed plain. The
chains after global placement:

============= ============== ======
Chains        Units          Flops
============= ============== ======
0 to 3        engine 0       703-704
4 to 7        engine 1       703-704
8 to 10       engine 2       937-938
11 to 13      engine 3       937-938
14            shared, clk    2,401
15            CSR, cfg_clk   134
============= ============== ======

Chain 14 is two and a half times the length of the engine chains, because the
intake alone holds most of the shared flops. One chain for the shared units is
the plan, so the shift time follows chain 14.

Timing
======

After detailed placement the worst setup slack is +115.5 ps with no failing
endpoint, against a target of -62 ps. The worst hold slack with ideal clocks is
+0.55 ps. The worst paths:

======= ===================================================== ================
Slack   Path                                                  Units
======= ===================================================== ================
+115.5  ``u_packer.ff_count[0]`` to ``ff_count[20]``          engine 0 packer
+118.3  ``u_range_coder.range_q[0]`` to ``range_q[1]``         engine 3 range loop
+125.6  ``intake.head_tag[6]`` to ``intake.next_q[1]``        intake binding
+129.4  ``syn_patch[4]`` to ``intake.next_q[0]``              syntax port, intake
+131.7  ``u_ctx_update.slow[0]`` to ``u_range_coder.offset[0]`` engine 1, S6 to S7
+143.6  ``intake.head_tag[6]`` to ``monitor.dropped_q[30]``   intake to monitor
======= ===================================================== ================

Synthesis had estimated -62.7 ps on the range loop. The placer's timing-driven
repair recovered it. No path needs the RTL changed at this stage.

Congestion
==========

A trial global route after detailed placement ends without overflow, at 14%
of the routing resources. The tightest spot is over engine 1's context bank 0
at its pin edge (117.4, 20.5 to 119.7, 22.8 um), at 121% of what detailed
routing can fill, and 2.3% of the die is above 100%.

Engine regions, tried and dropped
=================================

We also tried to keep each engine's cells in its own columns with inclusive
regions, as the plan draws them. Left free, the placer moves each engine's
packer toward the merge and its front end toward the intake, so the wide
buses stay short and the narrow links between units grow instead. Fencing the
engines undoes that:

========================= ========== =========== ========== =================
Logic placement           HPWL (um)  Route (um)  Die >100%  Worst setup (ps)
========================= ========== =========== ========== =================
free (kept)               301,147    485,985     2.3%       +115.5
engines in regions        423,190    697,896     5.3%       +81.1
engines and CSR           456,314    773,592     6.7%       +50.8
========================= ========== =========== ========== =================

The macros stay where the plan puts them, and the logic is left to the
placer. Note that each engine's gated clock then reaches over most of the
strip, which the clock tree stage must be checked for.

Checks
======

``make flow-ci``, ``make check-floorplan``, ``make check-macros`` and
``make check-withdrawn`` pass. ``make early`` (``signoff run --early`` on the
placed DEF) first failed its sdc check: every scan port had a delay in the
functional mode, and every functional port one in shift, with no port budget
in the configuration for either. The configuration now states both, as the
constraints set them, and the early run passes all five of its checks.

Equivalence first ran as one proof, from the RTL straight to the globally
placed netlist. It ended without an answer (exit 2) twice: at once without the
resets named, and after 1,357 s with them, having found no relation between
the registers. ``make equivalence`` now proves it in two steps, which both
pass: the synthesized netlist against the RTL, guided by the synthesis stages,
in 26 s, and the placed netlist against the synthesized one, register by
register with ``scan_en`` at 0, in 9 s.

Not run yet: clock tree, routing, the fast corner, hold repair and the rest of
sign-off. Hold here is with ideal clocks only.
