===========================================
Hilltop-AEC design review
===========================================

The plan was reviewed before design work by working concrete cases through
it: the memories against the new macro release, the binding and flow control
of the syntax link, the context hazards, the resets, the floorplan and the
monitors. Each row below is a fault that a case showed, with its severity, the
fix that went into the specification or the reason for none, and the test or
run that covers it. Rows R1 to R8 come from a first review of the plan, rows
R9 to R13 from a second one.

The bench runs named here are runs of the top-level testbench, the checks are
the sign-off command's checks or make targets, and unless a cell says CI, all
of them are those of run ``release-1`` on the signed-off commit, which is
``make signoff`` from a clean checkout followed by ``signoff run
signoff/aec.toml --release`` (recorded in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - The withdrawn 128x64 1R1W shape is ``fakeregfile_128x64``. Only the
       single-port ``fakeram7_128x64`` was removed from the library list and
       checked, so a netlist that instantiates ``fakeregfile_128x64`` would
       link and pass the check.
     - The set-up builds the macro library list without the views of both
       128x64 macros, and the macro check rejects both names.
     - ``make check-macros``, which ``make checks`` runs in ``release-1`` on
       the synthesized, placed and final netlists and the GDS.
       ``make check-withdrawn`` (CI only) sees the macro check fail on a
       netlist that names ``fakeregfile_128x64``, and sees synthesis and the
       layout flow both refuse to link it with the set-up's library list.
   * - R2
     - serious
     - Three faults of binding. With a new patch bound to the lowest-numbered
       free engine, patches sent one after another all went to engine 0 and
       the block coded 1 bin per cycle instead of 4. With five patches open
       on four engines, the fifth first beat waited in the skid register
       with the last beats of the other four behind it, and the link
       deadlocked. After ``rst_n`` alone, the next beat of a patch opened
       before the reset found no binding and blocked the link.
     - A first beat binds to the next free engine in round-robin order. At
       most ``NUM_ENGINES`` patches are open on the link, the neighbor
       interleaves them, and ``NUM_ENGINES`` is readable in ``ID``. A beat
       that is not a first beat and has no bound tag is dropped, counted and
       flagged (``UNBOUND``).
     - Bench runs ``single`` (one-beat patches back to back, bound to
       engines 0 to 3 in turn), ``boundary`` (one-beat patches back to back
       while three long patches hold engines 0 to 2), ``workload`` (four
       interleaved patches), ``errors`` (a beat of an unbound patch),
       ``reset_core`` (the rest of patches cut by ``rst_n`` alone) and
       ``csr`` (``NUM_ENGINES`` in ``ID``), in the ``bench`` and ``gatesim``
       checks of ``release-1``. Every run checks ``syn_next`` against
       round-robin binding at each first beat, and fails if the testbench
       sends a first beat with no engine free.
   * - R3
     - serious
     - Contexts 10 and 11 share word 5 of bank 0. Bin A codes context 10 and
       bin B, two bins later, reads context 11. B's read address enters the
       macro on the edge at which A's update is written to the same word.
       With hazards matched by context id, nothing catches this, and the
       macro returns unknown data.
     - Hazards are matched by word (bank and word address). The last four
       written words are held whole with their word address and patch, a
       read that matches is not issued to the macro, and writes are whole
       words.
     - Bench run ``words`` (sequences c, x, c^1 and c, x, y, c^1 in both
       banks), in the ``bench`` and ``gatesim`` checks of ``release-1``.
       The macro model returns unknown data for a read and a write of one
       word in one cycle, so a missed hazard fails the bit-exact compare, and
       on the RTL the context store also asserts that no word is read and
       written in one cycle.
   * - R4
     - serious
     - At a patch boundary, forwarding from S6 and from the recent words,
       matched by context alone, gave the first bin of the new patch the old
       patch's adapted estimates instead of the initial value. With the
       valid bit given priority instead, the second bin of a new patch on
       the same context took the initial value rather than the first bin's
       update.
     - Every bin and every recent word carries its patch. A context's value
       is the newest match of the same patch, else the initial value if its
       valid bit is clear, else the macro data. Writes of an earlier patch
       set no valid bit of the new one.
     - Bench runs ``boundary`` (one-beat patches back to back in engine 3
       whose last and first bins share a context word at 2 to 8 bins in
       bank 0 and 4 to 8 bins in bank 1, patches of a single bin, and a
       context reused four patches later under the same engine-local patch
       number) and ``single`` (24 one-beat patches of one to eight
       elements), bit-exact against the model, in the ``bench`` and
       ``gatesim`` checks of ``release-1``.
   * - R5
     - serious
     - With the reset port driven straight into synchronously reset flops,
       ``syn_ready`` stayed 1 through the edge at which the intake was reset,
       so a beat was accepted on that edge and lost. With ``cfg_rst_n``
       alone, an AXI write completed on the reset edge and its response
       never came.
     - Each reset is synchronized in its own domain, with a warning one
       cycle ahead that holds the domain's handshake outputs at 0 until the
       internal reset ends (interface, section Resets).
     - Bench runs ``reset_core`` and ``reset_cfg`` (each reset alone in
       mid-traffic with a handshake offered in every phase, an access in the
       first cycle after the reset ends, and a check that no transfer
       completes while its domain is in reset) and ``latency`` (a beat in the
       first cycle after each reset), in the ``bench`` and ``gatesim`` checks
       of ``release-1``. The ``crossings`` check of ``release-1`` finds the
       two-flop synchronizer of each reset port in the netlist.
   * - R6
     - serious
     - The 12 um channel between facing context macros broke the 14 um
       minimum row width, held 224 um2 of rows against 152 um2 of valid-bit
       and recent-word flops alone, and faced the line buffer's pins to the
       back of a macro. Keeping the 14 um rule made the strip about 284 um
       long against a 269 um core.
     - A new arrangement per engine: the line buffer and the two stacked
       context macros each turn their pin edge toward their own logic rows,
       rows are at least 14 um wide, and only the S5 multiplexers and the S6
       update sit at the context pins. The arrangement is derived again from
       the unit areas of the first synthesis before RTL freeze.
     - In ``release-1``, the ``placement`` and ``macros`` checks (legal
       placement, macros inside the die, overlapping nothing and reaching
       the grid) and ``make check-outline`` in ``make checks``.
       ``make check-floorplan`` (CI only, on CI's placed design) holds the
       macros to R0 or MY, the line buffers to the north edge and the banks
       stacked from the south edge, the halos, rows of at least 14 um and
       the port pins to their edges. No check holds which way each macro's
       pin edge faces. The arrangement was derived in run ``place-1`` on
       8155a21, before RTL freeze, with its congestion map.
   * - R7
     - moderate
     - Counters and sticky bits held in the ``cfg_clk`` CSR sampled
       one-cycle ``clk`` events at every other edge: 1,000 bins coded back to
       back counted as 500, half of the one-cycle error events were lost, and
       latency was resolved to two cycles.
     - Counters, latency monitors and error bits are kept in the ``clk``
       domain in the unit that sees the event, and the CSR reads them
       through one register stage.
     - Bench runs ``workload`` (each engine's bin count checked exactly
       against the model, as after every case) and ``errors`` (every
       single-cycle error event seen in ``ERROR``), in the ``bench`` and
       ``gatesim`` checks of ``release-1``.
   * - R8
     - moderate
     - The latency bound was read as holding for every element of a beat.
       An idle engine given a beat of eight one-bin elements reaches the
       eighth element's range update in cycle 14 (7 plus 7 bins ahead), over
       the bound of 10.
     - No change of the bound. Read that way, a beat could carry at most
       three bins ahead of any element, and four engines could not be fed at
       3.2 Gbin/s. The specification states the reading: the pipeline's
       latency, for an element whose engine holds no earlier bin and whose
       output is not stalled, less one cycle for each bin ahead of it in its
       beat. The monitors measure every element that meets the condition.
     - Bench run ``latency`` (single-element and full beats into idle
       engines, every element kind, every engine, at patch start and after
       each reset), whose ``latency_max_cycles`` the ``goals`` check holds to
       10, and runs ``uneven`` and ``stalls``, which check the bound too, in
       the ``bench``, ``gatesim`` and ``goals`` checks of ``release-1``.
       ``aec_unpack`` asserts in every bench run that no measured beat enters
       the second queue entry, where its measurement would be lost, and
       ``make check-unpack-assertion`` (CI only) sees that assertion fire.
   * - R9
     - serious
     - One full engine queue blocks the shared link. Patch A's beats hold 64
       bins each and those of B, C and D 8 bins. A's engine needs 64 cycles a
       beat, so once its queue is full A's next beat waits in the skid
       register and every beat for B, C and D waits behind it. Per 64 cycles
       the block codes 64 + 3 x 8 = 88 bins, about 1.4 bins per cycle instead
       of 4, and a beat for idle engine B waits about 60 cycles.
     - Outputs ``syn_room`` and ``syn_next``, and the neighbor rule that a
       beat is offered only when its engine has room. With the rule the link
       never blocks, and the latency bound and the throughput hold. A
       neighbor that ignores the rule only delays its own beats.
     - Bench run ``uneven`` (beats of 64 bins for one patch and of 8 bins
       for three, offered by room, failing below 3.9 bins per cycle or at a
       latency other than 7 cycles), in the ``bench`` and ``gatesim`` checks
       of ``release-1``. Runs ``words``, ``random`` and ``stalls`` offer
       beats without regard to room.
   * - R10
     - serious
     - Patch 5 has sent its last beat from engine 0 but still has words to
       output. The neighbor opens a new patch with tag 5, which binds to
       engine 1. The merge then sends words of both patches with tag 5, and
       the DMA cannot separate the two bitstreams.
     - A tag is busy from its first beat until its ``bs_last`` word is
       transferred. The neighbor must not reuse a busy tag, and a first beat
       with a busy tag is dropped and flagged (``TAG_REUSE``).
     - Bench run ``errors`` (a first beat on the tag of an open patch, and
       on that of a closed patch whose ``bs_last`` word still waits), in the
       ``bench`` and ``gatesim`` checks of ``release-1``.
   * - R11
     - serious
     - Software moves from 2048 x 1024 units to a patch of 480 x 270 units
       by writing the width, then the height. A patch whose first beat
       arrives between the two writes is coded with width 480 and height
       1024, a geometry that no one set.
     - ``WIDTH``, ``HEIGHT`` and ``CTU`` are staged, and a write to
       ``COMMIT`` makes them active together. A patch takes the active
       geometry at binding.
     - Bench run ``csr`` (staged geometry has no effect until ``COMMIT``,
       which makes it active at once), in the ``bench`` and ``gatesim``
       checks of ``release-1``.
   * - R12
     - moderate
     - After ``cfg_rst_n`` alone, engines copied the reset geometry at patch
       start, so a stream of 64-pixel CTUs was coded with 128-pixel CTUs
       (left neighbors taken modulo 32 rows instead of 16) and elements
       beyond a 480-unit width were no longer flagged. What the enable did
       to patches in flight was not defined.
     - The enable and the geometry are sampled when a first beat is bound
       and travel with the patch. Bound patches finish, and other open
       patches go on. The enable resets to 0, so every new patch is dropped
       whole and flagged (``DISABLED``) until software enables the block.
     - Bench runs ``reset_cfg`` (``cfg_rst_n`` alone with patches in
       flight, and a new patch dropped until the enable is written again)
       and ``errors`` (a bound patch finishes and a new one is dropped whole
       with the enable at 0), in the ``bench`` and ``gatesim`` checks of
       ``release-1``.
   * - R13
     - serious
     - A recent word matched in S4 can leave the last four before S5 uses
       it. With one bin per word on words A, B, C, D, E, F, A, the second A
       is in S4 while E is written. A matches the fourth-newest written word,
       so S4 suppressed the macro read. One cycle later E's write pushes A
       out of the last four, and S5 finds neither a match nor macro data.
     - S4 suppresses the macro read only when the same word is written in
       that cycle. S5 compares afresh against the S6 word and the last four
       written words, and otherwise uses the macro data, which then holds A.
     - Bench run ``words`` (a bank 0 word used again after 0 to 7 other
       words, at 1 to 8 bins, and bank 1 words used again at 1 to 8 bins),
       in the ``bench`` and ``gatesim`` checks of ``release-1``.

Release 1.1
===========

Release 1.1 puts clock gates on the register groups that have a load enable,
to save power. Every register bit is a DFFHQN flop with an inverter on its
output, and with a load enable a feedback cell in front of D recirculates the
old value, so a gate takes that feedback cell away. The plan for the gates was
reviewed in the same way, and rows G1 to G5 are its result. The cells under
Covered by name the checks, make targets and runs of release 1.1 that cover
each row (``runs/clock_gating.rst``, ``runs/gated_rtl_verification.rst`` and
the release record ``runs/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - serious
     - On the plain copy registers (the skid register loaded from
       ``syn_data``, the intake head copied into the engines' input
       registers, and the input register copied into the second beat queue
       entry) the feedback cell is the only cell on D, with 7 to 19 ps at
       FF. In 1.0 those paths had 0 to 20 ps of hold slack at FF. Gating them brings
       back about 2,470 endpoints as hold buffers, more than the 1,888 of
       1.0. The port clock step also skips a leaf whose parent is a clock
       gate, so the input-port leaves would no longer move one stage up, and
       the port class of hold buffers would grow back.
     - Hold at FF without the feedback cell is a criterion in the
       specification's table of gated groups. A group left ungated, or gated
       with a hold budget, has its reason in the table. The copy registers
       were gated with a hold budget: their gates are tapped early on their
       own tree and the input ports take their hold buffers on their own
       nets. Where a port register's leaf hangs straight on a gate, the port
       clock step moves the gate one stage up. The area goal is
       ``cell_area_um2``, which counts hold buffers.
     - The table of gated groups in the specification (``make gate-hold``
       on release 1.0's layout, run ``base-1``), ``make hold-report`` on the
       final layout (1,387 hold buffers against 1.0's 1,888, runs ``base-1``
       to ``gate-10``), and the ``goals`` check on ``cell_area_um2`` in the
       release run.
   * - G2
     - serious
     - A goal of 48,000 synthesized cells needs 7,259 of the 10,822 feedback
       cells gone. One-bit enables, four-bit entries, groups that load in
       almost every cycle and the copy registers of G1 prevent that, and
       gating falls short of the goal by about 2,500 cells.
     - No goal on the cell count. The goals are the standard cells' power at
       TT on the workload (``power_mw`` less ``macro_power_mw``, at most
       15.9 mW) and ``cell_area_um2`` at most 9,838.6 um2, the figure of 1.0.
       Cell counts are reported, and the section Size of the specification
       takes the table of gated groups as its plan.
     - The goals in ``signoff/aec.toml``, held by the ``goals`` check of the
       release run, and the cell counts of ``make cell-kinds`` in
       ``runs/clock_gating.rst``.
   * - G3
     - moderate
     - At a release only the runs of the locked testbench count for mutants,
       and an extra testbench does not. A new enable stuck at 1 that no
       output shows is set aside only if its proof ends.
     - The mutant check runs with the release bars on the gated RTL before
       the layout. A survivor that a port can show is listed with the run
       that would catch it, and that run is added as a unit bench. A survivor
       that no port can show is listed with the reasoning.
     - The ``mutants`` check on the gated RTL before the layout (the
       sign-off refuses ``--release`` with ``--only``, and the configuration
       names no extra bench, so the same twelve runs count as at a release):
       two draws on 1174371 and run ``mut-2`` on 00fb15d, with ``make
       check-ports`` for the survivors that a port shows
       (``runs/gated_rtl_verification.rst``), and the ``mutants`` check of
       the release run.
   * - G4
     - minor
     - The sign-off record holds the figures of 1.0, and its check fails at
       2% once the cell count and power move.
     - The record is renewed from the layout of 1.1, with the reason, before
       the release run. The figures of 1.0 stay in the record of its
       release run.
     - The record renewed by run ``signoff-11`` with ``--record``, and the
       ``record`` check of the release run.
   * - G5
     - no fault
     - Checked and found sound: synchronous resets behind a closed gate, a reset of one
       domain alone, scan shift with gated clocks, and a four-state start.
     - None needed. Each enable has the reset term in it and each gate takes
       ``scan_en`` on its test pin. A missing reset term shows in the
       gate-level runs from all ones.
     - The ``gatesim`` check (gate-level runs from all ones), which failed
       all twelve runs once on a netlist whose busy-table gate lacked its
       reset term, and ``make sim-xcheck`` (no control output and no clock
       gate enable unknown after reset), which failed once on a gate enable
       that took an unreset register (``runs/gated_rtl_verification.rst``).

Release 1.2
===========

Release 1.2 drops and flags a first beat that finds every engine bound,
instead of letting it block the syntax link, and ships the change as a
functional ECO on release 1.1's routed database (specification, section
Release 1.2). The job was reviewed in the same way before work started, and
rows H1 to H5 are its result. The cells under Covered by name the checks, make
targets and runs of release 1.2 (``runs/eco.rst`` and the release record
``runs/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - H1
     - serious
     - Release 1.1's repair stage (``flow/eco.tcl``) starts a hold round
       whenever hold lies under its 5 ps margin, and 1.1's own extraction
       reads +4.9 ps. Rerun on the edited database, it would repair endpoints
       all over the block, legalize with no cell locked and move start cells,
       and a hold buffer on a ``syn_patch`` net would change a port's arcs.
       The start database also has no free site, since decap and filler cells
       fill every gap.
     - The ECO has its own stages (``flow/eco1.tcl``). Each new cell takes the
       sites of the decap and filler cells that it replaces, and every start
       cell stays locked until the final database is written. Timing is
       repaired only at endpoints whose fan-in the edit changed, and only on
       paths through the edit. Release 1.1's repair stage is not rerun.
     - The ``frozen`` check of ``signoff/aec_eco1.toml`` (placement and clock
       tree kept, ``cells_moved`` 0) and its goals. The ECO log shows the one
       changed endpoint under the margin (``intake.head_data[53]``, +4.9 ps,
       on a path from ``syn_data`` that the edit does not touch) left alone.
       ``make eco1-compare-liberty`` compares every port arc with release
       1.1's.
   * - H2
     - serious
     - The sign-off resolves every path from the project root, and
       ``design.json`` and the testbench's include lines name root files. A
       patched copy under ``build/`` would still be simulated, proved and
       mutated as release 1.1's RTL with the locked runs, which expect ``ID``
       version 1.
     - The copy's ``design.json`` names the copy's files (``eco/design.patch``),
       and the copy's testbench includes the copy's run files
       (``eco/tb.patch``). The bench prints the ``ID`` that it reads back.
     - The ``design``, ``bench``, ``rtl``, ``coverage`` and ``mutants``
       checks of ``signoff/aec_eco1.toml``, with ``NOTE id 0xaec30204 version
       2`` in the bench logs of the ``csr``, ``reset_cfg`` and ``reset_core``
       runs. The same runs fail on release 1.1's RTL.
   * - H3
     - moderate
     - The new flops (the sticky bit in ``clk``, the clear strobe in
       ``cfg_clk`` and its ``clk`` stage) change the length of their scan
       chains, and so the inversion of a chain with an odd count. Stitched by
       distance alone, the ``cfg_clk`` flop could join a ``clk`` chain.
     - Each new flop joins the chain of its bit 4 neighbour, right after it:
       the ``cfg_clk`` flop goes on chain 15. The integration notes give
       every changed chain's length and inversion.
     - ``make eco1-check-scan`` (the scan shift simulation through all
       sixteen chains) and ``make eco1-check-floorplan`` (chains by clock,
       ``cfg_clk`` on chain 15 alone).
   * - H4
     - moderate
     - The sign-off takes twelve bench runs at most, and ``design.json``
       already names twelve, so a testbench patch that adds a run fails the
       ``bench`` check of the ECO configuration.
     - The new cases ride inside existing runs of the patched testbench.
     - The ``bench`` check of ``signoff/aec_eco1.toml`` with ``--release``.
   * - H5
     - no fault
     - Checked and found sound: a neighbor that keeps the open-patch rule sees
       no change, because beats are decided in order and a last beat unbinds
       its engine when it is decided, so a first beat finds no engine free
       only when more than ``NUM_ENGINES`` patches are open. ``syn_next`` and
       ``syn_room`` can stay, and a full table of discard slots falls back to
       ``UNBOUND``.
     - None needed. The reasoning stands in the interface document, section
       Patches with no engine.
     - The testbench's assertion that a first beat is accepted with every
       engine bound only inside the new cases, with ``ERROR`` bit 5 read as
       0 after the existing traffic of every run. It holds in all twelve runs
       of the ``bench`` check and fired on two planted bench variants that
       open a fifth patch in normal traffic (``runs/eco.rst``).

Release 1.3
===========

Release 1.3 adds a speed grade of release 1.2's function at 900 MHz, built
from synthesis to GDS in release 1.2's outline with its pins and macros
(specification, section Speed grade 900 MHz). The job was reviewed in the
same way before work started, and rows J1 to J5 are its result. The cells
under Covered by name the checks, make targets and runs of release 1.3
(``runs/grade900.rst`` and the release record ``runs/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - J1
     - serious
     - With the grade's RTL change applied after release 1.2's patches in
       ``eco/``, the copy's make rule stops on a patch outside its order, and a
       patch inside the order changes ``build/eco1/src``, which the sign-off
       of release 1.2 judges. That copy's ``design.json`` also states 1.25 and
       2.5 ns, so a grade configuration pointed at it would run the bench and
       the power workload 12.5% slow against constraints at 1,111 ps: the
       power check's period test and the IR check fail, and the sdc check's
       target is too loose.
     - The grade has its own copy under ``build/aec_900/src``, made from
       ``rtl/``, ``tb/`` and release 1.2's patches in their order, then the
       grade's own patches in ``grade900/`` (its ``design.json`` at 1.111 and
       2.222 ns, and the testbench's include lines). ``eco/`` and
       ``build/eco1/src`` are unchanged, and release 1.2's patches are locked.
     - The ``lock``, ``design`` and ``bench`` checks of
       ``signoff/aec_900.toml`` (in CI and in the release run), its
       ``power`` and ``sdc`` checks at 1.111 ns, and release 1.2's checksums
       in the release run.
   * - J2
     - serious
     - A grade RTL change judged only against the latency bound of 10 could
       add a stage. The locked testbench fails any latency other than 7, the
       rebanked store keeps its latency and both per-bin loops stay one
       cycle, so an extra stage fails the bench. A change that keeps latency 7
       but moves ``bs_valid`` by a cycle passes the bit comparison and
       changes the port's behaviour.
     - Only a change that keeps every register and every cycle is allowed,
       proved register by register against release 1.2's patched RTL, and the
       locked testbench runs unchanged. The grade closed with no RTL change at
       all, so ``grade900/`` holds no RTL patch.
     - ``make grade900-equivalence`` (the grade's synthesized, placed and
       final netlists against release 1.2's patched RTL) and the twelve
       locked runs of the ``bench`` check of ``signoff/aec_900.toml``.
   * - J3
     - moderate
     - Judged at placement within 5% of the period, a trial can pass at
       -50 ps and end near -95 ps, because placement times ideal clocks and
       moving the gates beside their registers cost 45 ps of setup in release
       1.1 (runs ``signoff-9`` to ``signoff-11``).
     - The trial is judged after the clock trees, with the gates beside their
       registers, and detailed routing starts only with no overflow and
       timing within about 2% of the period.
     - The grade's trial and route figures in ``runs/grade900.rst``.
   * - J4
     - moderate
     - CI ran the grade's flow through global placement but not its
       configuration's lock, design and bench checks, so a grade
       ``design.json`` left at 1.25 ns would pass CI.
     - CI runs ``signoff run signoff/aec_900.toml --only
       lock,design,bench`` (``make grade900-front``) beside the grade's flow
       checks (``make grade900-ci``).
     - CI.
   * - J5
     - moderate
     - A release judged by the three ``--release`` runs alone can print
       SIGNOFF PASS while ``make signoff`` fails in the project's own checks,
       for example the grade's scan shift simulation.
     - ``make signoff`` must exit 0 in the release run as well, and it runs
       the grade's own checks after the grade's sign-off.
     - The release run's record in ``runs/release.rst``.

Release 1.4
===========

Release 1.4 builds the 900 MHz grade's base again with spare cells
(specification, section Spare cells). The job was reviewed in the same way
before work started, and rows K1 to K5 are its result. The cells under
Covered by name the checks, make targets and runs of release 1.4
(``runs/spares.rst`` and the release record ``runs/release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - K1
     - serious
     - Spare flops "with and without reset" cannot be had: the kit's only
       flop with a reset pin (``DFFASRHQNx1``) is asynchronous, has no scan
       twin and is kept out of synthesis. A spare flop off the chains fails
       the floorplan and scan check ("scan flop X is on no chain") and the
       scan shift test, whose flop count takes every ``SDFH`` cell. A spare
       made before the floorplan stage is swapped by ``flow/scan_swap.tcl``,
       and one made before stitching is taken into a chain by
       ``flow/scan_stitch.tcl``.
     - Spare flops are ``SDFHx1``, and a fix that needs a reset takes a
       spare gate on D. They stay off the chains: the spare stage runs after
       stitching, so neither the swap nor the stitch sees them, and the
       floorplan check and the scan shift test skip the prefix ``spare_``
       and nothing else.
     - The floorplan and scan check, the scan shift test through all sixteen
       chains, and ``make scan-skip-probe``, which fails both on a
       functional flop taken off its chain and the floorplan check on a
       spare flop put on one.
   * - K2
     - serious
     - A spare flop with a tied clock is an unclocked register for the
       timer, which fails the sign-off's ``constrained`` check in both modes,
       ``--early`` in CI, ``flow/ci_checks.tcl`` and ``scripts/cell_kinds.py``.
       A dont-touch spare flop on ``clk`` stops the tree builder
       (ODB-0370).
     - Spare flops are clocked from ``clk`` when they are made, the tree
       builder takes them as sinks, and ``flow/cts.tcl`` makes them
       dont-touch after the trees. The equivalence job and the sign-off's
       ``equiv`` and ``rtl`` checks were run on a netlist with spare flops
       before the full flow. With the flops on the chains the job's proof,
       which pairs registers, ended without an answer, so they stay off.
     - The sign-off's ``constrained`` check, ``--early`` in CI, the spare
       check (``make grade900-spares``) and the equivalence runs in
       ``runs/spares.rst``.
   * - K3
     - serious
     - At the head, ``build/aec_900`` holds release 1.4, and release 1.3
       exists only at its commit. A comparison with release 1.3's Liberty
       views inside ``make signoff`` has no reference from a clean checkout,
       and slack lost against release 1.3 has no layout of release 1.3 to
       be traced on.
     - ``make signoff`` goes on comparing the grade's arcs with release
       1.2's, built in the same run. Release 1.3 was built once from its
       commit in a work tree under ``build/``, gave release 1.3's
       checksums, and served for the recorded comparison with its arcs and
       for the path classes.
     - The release run (``make signoff`` exit 0) and the comparison runs
       in ``runs/spares.rst``.
   * - K4
     - moderate
     - A fix through a spare costed from wire delay alone looks nearly
       free. In this kit the wire's load shows in the driver's cell delay:
       30 um of M2 is about 5.5 fF and 3.8 ps of wire delay, but a NAND2x1
       at SS slows by about 5.1 ps per fF, so about 28 ps a leg, and a fix
       30 um out and back costs about 80 ps, more than the range loop's
       slack.
     - Each leg is costed as the driver's delay slope times the wire's
       capacitance plus the wire delay, plus the spare's own delay at its
       load, and set against each register group's worst slack at SS on
       the sign-off's parasitics.
     - ``make grade900-spare-reach`` and its table in the specification,
       section Spare cells.
   * - K5
     - moderate
     - A metal-only change that keeps "the layers under the first routing
       layer" keeps V1, but every pin is on M1 and signals are routed on M2
       to M7, so every use of a spare needs a new V1 via on its pins, and
       a frozen V1 fails every fix.
     - The base that a metal-only change keeps is the cells, fill and decap
       in their places and M1, while V1 and M2 to M7 may change.
     - The spare check, which requires an access point from M2 on every
       spare pin. The ``frozen`` check of release 1.5's change (row L3)
       showed that it counts a V1 via as a change of M1, so a change holds
       the base layers and not M1 in its ``[frozen]`` table.

Release 1.5
===========

Release 1.5 is the 900 MHz grade's first metal-only change, made from spare
cells on release 1.4's routed base (specification, section Release 1.5, a
metal-only change). The job was reviewed in the same way before work
started, and rows L1 to L5 are its result. The runs named below are in
``runs/eco900.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - L1
     - serious
     - No spare output had carried a net, and the spare check judged pin
       access with every other cell removed. With every other net held as
       special wiring the router cannot move a held wire off a chosen
       output or off the M2 exit of a freed input, and the CSR's west
       column is crowded, so the route could end with markers or an open.
     - Each connection was routed in the held scratch session before the
       specification named its spares, with the first choices and with the
       second choices. Only spares that routed clean are named, each with a
       second choice. Had a held wire blocked every choice, the nets to
       release on V1 to M4 would have been named and counted.
     - Trials ``t2a`` and ``t2b`` (no violation, no wiring fault), the
       change's own route in ``make grade900-eco1``, and the sign-off's
       routing check on release 1.5.
   * - L2
     - serious
     - The change's terms come from existing multi-pin nets, and routing
       "the nets whose pins changed" destroys each such net whole, tie nets
       included. A tapped net with wiring on M5 to M7 would lose or move it,
       and the frozen layers and mask plan would fail.
     - The layers and pins of every net whose pins change were queried on
       release 1.4's DEF: all 13 lie on M2 to M4. A tapped net keeps its
       wiring and the router adds a branch, and the nets that lose a pin are
       routed anew. Whole tie and tapped nets count in the estimate of 13
       nets rerouted, against a goal of 19.
     - The frozen check with V4 to Pad held, the mask comparison (M5 and
       above unchanged) and the ``nets_rerouted`` goal.
   * - L3
     - serious
     - M1 was to be held, but a V1 via lands on M1 with its own enclosure,
       and a new via, or a tie via that the change removes, can change M1.
       Whether the frozen check counts a V1 via as lying on M1 had never
       been judged.
     - Trial ``t1`` connected one spare, routed it with V1 landings inside
       the pins, and ran the frozen check with M1 held and the mask
       comparison. The check counts every new or removed V1 via as an M1
       change, while the M1 mask is unchanged. The specification lists M1
       among the masks a change may renew, the change's ``[frozen]`` table
       holds the base layers and V4 to Pad, and the mask comparison holds
       M1 with the base.
     - Trials ``t1``, ``t2a`` and ``t2b`` (frozen check and mask
       comparison), the change's frozen check and ``make
       grade900-eco1-masks``.
   * - L4
     - serious
     - The draft wrote DEF, netlist and GDS only. The views and the hold
       report read the final odb, the scratch session cannot start from an
       odb, and an odb from the edit session holds the changed nets
       unrouted. DEF carries no dont-touch, so a database rebuilt from it
       leaves the unused spares open to repair.
     - The spliced DEF is read into a fresh session, which sets dont-touch
       again from release 1.4's own database (every unused spare, tie cell
       and tie net, the clock trunk and the macros' clock buffers) and the
       routing layers, which DEF does not carry either, and writes the
       final odb, DEF and netlist. Without the routing layers the hold
       report's placement estimate took other layers and classed 41 port
       buffers differently.
     - ``make grade900-eco1-dont-touch`` and its probe (a database written
       from the DEF alone fails), ``make grade900-eco1-hold-report`` (equal
       to release 1.4's), the views built from the final odb, and the SS
       SPEF view with parasitics on each new net.
   * - L5
     - moderate
     - The mutant draw follows each expression's text, so the patched copy
       draws nearly what release 1.4 drew, and the new lines may go
       unjudged.
     - Three ``[[fault]]`` entries in the change's configuration, each of
       which must fail the bench: a read-only address (``DROPPED``)
       answered OKAY, engine 2's ``STATE`` taken as writable, and ``ID``
       bit 8 left at 0.
     - The sign-off's faults check on ``aec_900_eco1``.

Release 1.6
===========

Release 1.6 is a full-mask respin of the 900 MHz grade that mends the clock
tree's skew and the port hold reference at their cause (specification,
section Release 1.6, a respin of the 900 MHz grade). The job was reviewed in
the same way before work started, by reading only, and rows M1 to M7 are its
result. The first draft had framed the respin as power and area recovery by
RVT cells and smaller flops; rows M1 and M2 show that neither pays in this
block. The runs named below are in ``runs/respin.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 7 34 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - M1
     - serious
     - A goal of 10.8 mW for the standard cells' power cannot be met: the
       twelve macros take 1.547 of the 1.632 mW of leakage at TT, so RVT
       cells save under 0.08 mW; every flop and clock gate size has the same
       clock pin load, so smaller flops save nothing on the clock network;
       and 403 hold buffers are worth about 0.04 mW.
     - RVT and flop sizing are not part of the respin. The goal holds the
       standard cells' power at release 1.5's 11.38 mW, and the breakdown by
       kind (flops, clock network, logic, hold buffers, spares and tie
       cells, leakage) is reported for both releases; the specification says
       what it shows.
     - The ``goals`` check of ``aec_900_respin`` (11.27 mW) and ``make
       grade900-respin-power`` on the sign-off's own instance table.
   * - M2
     - serious
     - Cell area at most 9,150 um2 and hold buffers at most 1,540 do not
       follow from the records: 403 BUFx2 are 29.4 um2, RVT cells share the
       footprints, and seed 2 with a 5 ps ECO margin already had 1,562 hold
       buffers.
     - Cell area at most release 1.5's 9,273.7 um2 (a goal) and hold
       buffers at most 1,600 (the project's count).
     - The ``goals`` check and ``make grade900-respin-hold-report`` (1,541
       hold buffers).
   * - M3
     - serious
     - A trunk that roots the tree at several points, with the tap nets
       listed to the tree builder, leaves the gated branches unbalanced
       (14,059 of 14,345 flops sit behind 124 gates, some nested), and the
       macro taps, gate leads and ``cfg_clk``'s match rely on one tree below
       the trunk. A construction fixed before it is tried, with seed 2
       taken, could block the release.
     - The respin keeps one tree below the trunk. Trials at seeds 1, 2 and 3
       came first: the grade's stages gave 79.9, 69.9 and 48.4 ps, and a
       whole engine branch came 40 ps late where the gate leads loaded its
       gate's output. A balance of the project's own then delays the early
       branches (a gate with all below it, or a leaf of ungated registers)
       to the latest one after the gate leads, before the macro taps and
       the match of ``cfg_clk``. Five balances and six flow variants were
       tried, the failed ones recorded. The measure is the balanced
       registers of ``scripts/clock_report.tcl``.
     - ``make grade900-respin-trial-clock`` (38.8, 44.4 and 46.8 ps), the
       clock report of the release build on the sign-off's parasitics, and
       the sign-off's clocks check.
   * - M4
     - moderate
     - ``at_mean_arrival`` gives one reference register for all the corners
       of a session, so reading the constraints again in the flow's
       two-corner session only moves it for both; the flow has no TT
       corner; and a 1 ps agreement can fail on parasitics alone.
     - The routed ECO runs once per corner, FF, SS and TT, each in a session
       with that corner alone. The 20 worst port hold ends at FF are
       compared on the sign-off's SPEF, within 0.5 ps.
     - ``make grade900-respin-port-hold`` (0.00 ps in one-corner sessions;
       a two-corner session picks another register, 0.11 ps away on the
       respin and 0.87 ps on release 1.5, which fails), its probe
       (``respin-scripts-probe``), and the sign-off's hold at three corners.
   * - M5
     - moderate
     - RVT cells would break shared scripts (``scripts/scan_models.py`` has
       no ``_R`` model), and RVT views added to ``flow/setup.tcl`` for every
       build would change the synthesis and checksums of releases 1.1 to
       1.4.
     - Moot once RVT left the job (M1). The respin's settings and stages
       still take effect in its own build folder only: the stage scripts are
       make variables whose defaults leave every earlier build's stamps as
       they were.
     - The release run's checksums of releases 1.1, 1.2, 1.4 and 1.5.
   * - M6
     - moderate
     - CI with only the respin's front checks leaves its new flow untested
       before the release run; adding its placement flow takes CI from 14
       to 15 minutes to about 21 to 23.
     - CI runs the respin's front checks and its flow through global
       placement with equivalence, the early run, the floorplan check and
       the spare check. The README's CI section says which steps run.
     - CI.
   * - M7
     - moderate
     - ``grade900_eco1/design.patch`` points the design file at
       ``build/aec_900_eco1/src``, so a copy made from release 1.5's patches
       alone has the respin's configuration judging release 1.5's folder.
     - ``grade900_respin/design.patch`` names ``build/aec_900_respin/src``,
       and the respin's front checks compare its RTL and testbench with
       release 1.5's copy byte for byte.
     - The sign-off's design and bench checks on ``aec_900_respin``, and
       ``make grade900-respin-front``.

The review also found ``scripts/check_dont_touch.tcl`` naming the router by
its product name outside ``tools/``; its first line now names it by its role.
