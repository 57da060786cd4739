=====================================
Release 1.2 ECO
=====================================

Release 1.2 turns a first beat that finds every engine bound into a dropped,
counted and flagged beat (specification, section Release 1.2), as a
functional ECO on release 1.1's routed database. These runs took the edit from
its first script to a layout that passes every layout check of
``signoff/aec_eco1.toml``. Each ECO run is ``make eco1`` on 8 threads, from
release 1.1's final database as ``make`` builds it (its DEF, netlist and GDS
have the checksums of ``release-2``, ``release.rst``), in a work tree whose
patched RTL is that of the commit named in ``runs.csv``; the script changed
from run to run as told below.

The edit
========

The patched RTL's synthesis (``make eco1-synth``) showed the change: the same
registers as release 1.1 with three more (``monitor.error_q[5]``,
``csr.error_clear_q[5]``, ``csr.error_clear_cfg_q[5]``), and 48,501 cells
against 48,419, because synthesis rebuilt the logic of the intake, the
monitor and the CSR. The ECO takes none of its cells. Its logic was read from
release 1.1's netlist instead: the decision logic drops a first beat whose
head enable is clear and gives its patch a discard slot, and ``head_enable``
feeds nothing else, so the edit gives that logic ``~head_enable |
all_bound`` and splits the disabled event again behind it. The other new
logic follows the next-state gates of each new register's bit 4 neighbour.
``flow/eco1_edit.tcl`` finds every net from the registers that the RTL names
and checks the structure it expects, so a different start database stops the
edit instead of changing it.

Runs
====

``eco-1`` and ``eco-2`` stopped in the timing step after routing, on a
bracket in the script and on ``all_fanout``, which the router names
``get_fanout``. The edit, the placement and the incremental routing ran
through in both, in under 20 seconds.

``eco-3`` ran through. It found one changed endpoint under the hold margin of
5 ps, ``intake.head_data[53]/D`` at +4.9 ps, and put a buffer in front of it.
The sign-off's ``frozen`` check (run ``signoff-12``, ``--only frozen``) then
failed::

    fail placement: 3 changes: engine[0].core.u_front.u_unpack.data[109]$_DFF_P_
      (was 99.414 25.92 R0, is 99.468 25.92 R0), engine[1].core.u_ctx_store.g_bank[1].u_ctx_ram._004_
      (was 102.654 25.92 R0, is 102.708 25.92 R0), rebuffer338 (was 102.978 25.92 R0, is 103.032 25.92 R0)
    fail listed: 1 frozen.except names that match no change: eco_*
    figures: cells_added=19 cells_removed=0 cells_resized=0 cells_moved=3 nets_rerouted=67

The start cells were locked only around our own legalization, and the
router's placement of the changed cells in the repair round moved three
neighbours by one site. The buffer was not needed either: the endpoint's
worst hold path runs from ``syn_data[53]`` and does not pass the edit, and its
slack was +4.9 ps before the edit too, which is H1's case. The fix locked every
start cell from the first step to the final database, repaired hold only
where the worst path through the edit (``report_checks -through``) misses the
margin, and listed only the three new registers under ``except``, since the
check counts new logic cells as added and decap and filler cells not at all.

``eco-4`` stopped at the end when it gave their status back to decap cells
that the placement had removed. ``eco-5`` ran through with 18 cells and no
repair, and ``make eco1-equivalence`` proved both steps (the patched
synthesis against the patched RTL, and the ECO netlist against the patched
synthesis register by register). The layout checks of ``signoff-13`` then
failed on the new registers' names::

    FAIL  parasitics   0 of 3 items passed
        fail SS: 14 of 55113 loaded nets have no or partial parasitics (unrouted or open?): _1223_, _1292_,
        clknet_leaf_10_cfg_clk, clknet_leaf_18_clk_trunk_net_4, clknet_leaf_24_clk_trunk_net_4 and 9 more
    ERROR power        error run: the parasitics do not fit the layout
        (instance monitor.error_q\[5\]$_DFF_P_:SI not found)

The database keeps a register's brackets escaped (``monitor.error_q\[4\]``),
and the new flops had plain ones, which the DEF reads as bus bits. ``eco-6``
names them as the database names the others, and its layout passed every
check that ran in ``signoff-14``. The bench, coverage, mutants and gate-level
checks waited for the testbench patch, and the goals on the bench's figures
could not be judged without them.

Results
=======

``eco-6``, from its log and the sign-off run ``signoff-14``:

======================================= ==================== ====================
Figure                                  Release 1.1          ``eco-6``
======================================= ==================== ====================
cells added (frozen check)                                   18 (goal at most 33)
cells removed, resized, moved                                0, 0, 0
nets rerouted                                                56 (goal at most 105)
decap and filler cells removed (log)                         21
setup slack, func SS / TT / FF (ps)     +63.9 / +247.1 /     +64.1 / +247.2 /
                                        +341.9               +342.0
hold slack, func FF / SS / TT (ps)      +1.6 / +7.9 / +5.9   +1.6 / +7.7 / +5.9
setup slack, shift SS (ns)              +7.13                +7.13
power at TT, workload (mW)              78.39                78.39
standard cells' power (mW)              9.68                 9.68
cell area (um2)                         9,048.0              9,050.5
placed cells                            53,791               53,809
hold buffers (``make hold-report``)     1,387                1,387
static IR drop (VDD)                    1.89%                1.89%
wire length (um)                        361,841              362,122
======================================= ==================== ====================

Release 1.1's figures are those of its release run ``release-2``. Setup is
0.1 to 0.2 ps better at each corner, on the same path from ``syn_patch[3]``
into ``intake.next_q[1]``. Hold at SS is 0.2 ps worse, on the same path from
``scan_in[8]`` to the first flop of chain 8 in engine 0's packer, which the
edit does not touch. Hold at FF and TT is unchanged. Run ``trace-1`` (below,
Changes on untouched paths) traced the hold figure to its cause: the wire of
``net2496``, the input buffer's output on that path, is the same in both
DEFs, but it lost 0.30 fF of coupling to ``csr._0492_``, a net that the edit
reconnected to the new status gate and that was routed again away from it.
The data then arrives earlier against the same clock. An earlier version of
this note named a move of the mean clock arrival as the likely cause; the
mean ``clk`` arrival moved by 0.007 ps at SS, far too little, and that
reading is withdrawn.

The ECO's own timing on its extraction read +44.2 ps of setup and +4.9 ps of
hold before the edit, and +44.3 and +4.7 ps after it. Of the 687 endpoints in
the fan-out of the edit, the worst setup is +44.3 ps and the worst hold
+4.9 ps, on the ``syn_data`` path above. The hold buffer count by class is
that of release 1.1 (port 927, scan 136, between 324), since the ECO added
none.

The other checks of release 1.2 on ``eco-6``:

* ``make eco1-check-scan``: the scan shift simulation passes all sixteen
  chains, 14,342 flops. Chain 2 grows from 947 to 949 flops (the sticky bit
  and the clear stage), and chain 15 from 130 to 131 (the ``cfg_clk``
  strobe).
* ``make eco1-check-floorplan``: chains by clock, ``cfg_clk`` on chain 15
  alone, every scan flop on a chain; ``make eco1-check-clocks``: balanced
  ``clk`` skew 45.3 ps at SS, ``cfg_clk`` 18.5 ps.
* ``make eco1-check-lef-pins``: 564 pins with 620 shapes and the size equal
  to release 1.1's LEF.
* ``make eco1-compare-liberty``: 1,014 arcs at each corner, none new or lost.
  Every difference is within 3.6 ps (integration notes, Release 1.2).
* ``make eco1-xcheck``: no control output, AXI read data or clock gate enable
  unknown after reset; ``ERROR`` reads 0x00000001 (the bench's unbound beat).
  On a copy whose ``monitor.error_q`` reset leaves bit 5 out, the check
  failed as it should::

      cycle 118: rdata 000000X1
      aec_xcheck_tb: ERROR reads 000000X1
      FAIL
      FATAL: build/eco1/src/tb/aec_xcheck_tb.sv:245: unknown control output

Changes on untouched paths
==========================

Run ``trace-1`` compared the paths whose figures moved between release 1.1
and release 1.2 net by net. ``scripts/path_nets.tcl`` printed each worst path
in OpenROAD from the final DEF and the SS SPEF view of each release of the
release run ``release-3``, and ``scripts/coupling_diff.py`` compared the two
SPEF views for the nets on the paths that moved. No cell on these paths was
moved, resized or rewired, and the wires of their nets are the same in both
DEFs; each change comes from a coupling capacitance to a wire that the ECO
laid or routed again nearby:

=========================== ============= =====================================================
Path (figure)               Change at SS  Net on the path and its coupling, release 1.1 to 1.2
=========================== ============= =====================================================
``scan_in[8]`` to chain 8   hold 0.2 ps   ``net2496`` (input buffer): coupling to
(``hold/func/SS``)          worse         ``csr._0492_`` 0.30 fF to 0, total 0.20 fF less
``core_reset_sync`` to      0.3 ps worse  ``clknet_4_0_0_clk_trunk_net_4`` (launch clock
``bs_valid``                              branch): new coupling of 0.14 fF to the ``cfg_clk``
(``output_setup/func/SS``)                leaf 10 that took the new strobe flop, total
                                          0.07 fF more; the launch clock arrives later
``scan_out[11]`` clock to   0.8 ps later  ``net3478`` (output path buffer): new coupling of
output                                    0.61 fF to ``eco_error_clear_cfg_5_d``, the new
                                          clear stage's input
``scan_out[13]`` clock to   0.9 ps        ``net3482`` (output path buffer): coupling to
output                      earlier       ``csr._0492_`` 1.15 fF to 0
``axi_rdata[17]`` clock     0.4 ps later  ``clknet_leaf_4_csr__0101_`` (read data clock leaf)
to output                                 and ``net2754`` (output buffer input): 0.03 fF
                                          more each, with no single coupling above 0.002 fF
                                          in the view's extraction; the sign-off's own
                                          extraction of ``release-3`` lists couplings of
                                          0.003 to 0.013 fF to the ID decode's new nets
                                          ``eco_id_high``, ``eco_id_low``,
                                          ``eco_id_low_and`` and ``eco_id_n``
=========================== ============= =====================================================

The changes in ps are those of the trace's timing on the SPEF views (the
view's hold figure moved by 0.5 ps, the sign-off's by 0.2 ps); the Liberty
views show the same arcs move (integration notes, Release 1.2). The excerpt
is in ``excerpts/trace_1.txt``. Both scripts were seen to stop on a bad
input: the path report with no port or pin named, and the coupling comparison
on a net that is in neither file.

Verification of the patched RTL
================================

The testbench patch (``eco/tb.patch``) adds the cases of release 1.2 inside
the existing runs, since the sign-off takes twelve runs at most. ``make
eco1-bench`` passes all twelve on the patched copy, in 0.74 s of simulation
together (0.75 s on release 1.1), and the ``csr``, ``reset_cfg`` and
``reset_core`` runs print ``NOTE id 0xaec30204 version 2`` at every ``ID``
read, which shows that the patched build ran. The ``errors`` run drops 35
first beats with every engine bound.

The new cases fail on release 1.1's RTL, as they should: ``errors`` with 105
errors (the fifth patch blocks the link: ``source stalled: 3 items unsent
after 2000 cycles``), ``reset_core`` with 6, ``reset_cfg`` with 21 and
``csr`` with 2 (``ID (0x000): expected 0xaec30204, read 0xaec30104``). The
other eight runs pass there. The assertion that a first beat finds every
engine bound only inside the new cases was seen to fire on two planted bench
variants, one that opens a fifth patch in the ``words`` run's normal traffic
and one that hides it from the bench's model::

    %Error: aec_tb.sv:338: Assertion failed in aec_tb.model_accept: first beat of tag 221 accepted with
      every engine bound in traffic that keeps the open-patch rule
    %Error: aec_tb_tasks.svh:286: Assertion failed in aec_tb.check_no_engine_quiet: ERROR.NO_ENGINE set
      after case queue

Three hand-made faults in a scratch copy of the patched RTL were each caught
by the ``errors`` run: the clear of bit 5 winning over its event, the
``syn_room`` lookahead of the dropped beat lost, and engine 2's height bit 3
stuck at 1.

``signoff run signoff/aec_eco1.toml --only mutants`` ran three times on the
patched RTL before the layout was signed off:

====== ========================= ========== ========== ================
Run    Bench                     all        control    Survivors
====== ========================= ========== ========== ================
mut-3  first patch               29 of 30   19 of 20   #6, #108
mut-4  height-limit case added   30 of 30   19 of 20   #108
mut-5  final patch               30 of 30   19 of 20   #108
====== ========================= ========== ========== ================

Both survivors are release 1.1's (``gated_rtl_verification.rst``). #6,
``aec_intake.sv`` line 499, engine 2's height bit 3 stuck at 1, shows at the
ports through ``OUTSIDE``; release 1.1 caught it only in ``make check-ports``,
and the height-limit case now added to the ``errors`` run catches it inside
the twelve runs. #108, ``aec_csr.sv`` line 331, the monitor clear strobe
without its reset, still survives: the strobe is written 0 at every edge
without a write, and the handshakes stop before the reset acts, so no port
shows it in functional operation.

What the new cases leave out: the same-cycle clear of bit 5 is judged only
against bit 0 cleared by the same write, because no port shows in which
``clk`` cycle a clear arrives, so a fault that delayed every clear alike would
pass. A drop in the same cycle as ``MON_CLEAR`` is not judged for the same
reason. ``syn_room`` and ``syn_next`` around a drop are checked only in the
clear sweep (21 drops). No second mutant draw was made, and of the drawn
mutants only ``monitor.dropped_q`` lies on the new logic.

After the release, the CSR unit bench of 1.2 (``eco/unit.patch``, ``make
eco1-check-csr-unit``) judges both same-cycle cases at the CSR and monitor
ports, where the cycle is visible: a ``NO_ENGINE`` event in the cycle of its
clear leaves the bit set, and a drop beside ``MON_CLEAR`` leaves ``DROPPED``
at 1. It passes on the patched RTL, and 18 hand-made faults of the patched
CSR and monitor in a scratch copy each failed it with 1 to 14 errors. Its
probe, a CSR that leaves bit 5 out of the clear, fails it with 6 errors.

Whole sign-off of the ECO
=========================

Run ``signoff-15`` was the whole ``signoff run signoff/aec_eco1.toml
--record`` on ``eco-6`` with the final testbench patch. It printed
``SIGNOFF PASS aec_eco1: 29 passed`` and wrote the configuration's record
rows (``signoff.csv``, name ``aec_eco1``). Its bench, coverage, mutants and
gate-level checks judged the patched copy: twelve runs with 4.00 bins a cycle
and a largest latency of 7 cycles, gate-level runs from three random starts
and from all ones on the patched synthesis and the ECO netlist, and the same
mutant survivor as ``mut-5``. Its goals::

    cell_power_mw 9.6605 (at most 15.9)      cell_area_um2 9050.5 (at most 9838.6)
    cells_added 18 (at most 33)              cells_removed 0 (at most 0)
    cells_moved 0 (at most 0)                nets_rerouted 56 (at most 105)

Power on the workload comes to 78.28 mW, against 78.39 mW in ``signoff-14``,
because the workload run of the patched testbench is not the same run of
cycles. The excerpt is in ``excerpts/signoff_15.txt``.
