=====================================
First synthesis: three or four engines
=====================================

We synthesized the RTL at 8155a21 at the slow corner for ``NUM_ENGINES`` of 4
and of 3 (``make synth``, ``make synth3``), with LVT cells first, registers
kept as written and flops limited to those with a scan twin. Areas include the
macros (a fakeregfile_64x64 is 229.5 um2 and a fakeram7_256x32 344.1 um2 in
their Liberty views).

======== ====== ========= ========================= ================
Engines  Cells  Area um2  Setup slack (ideal, ps)   TNS (ps)
======== ====== ========= ========================= ================
4        53,025 10,992.9  -62.7                     -3,779.8
3        40,283 8,376.0   -56.1                     -555.4
======== ====== ========= ========================= ================

Four engines land 5,025 cells above the planned 48,000 and three land 7,717
below it, so four is nearer and the design stays at ``NUM_ENGINES`` = 4. The
engines match the plan (10,837 cells against about 10,500). The shared units
do not: 9,677 cells against about 6,000, most of it in the intake.

The slack here is synthesis's own report with ideal clocks and wires by fan-out.
Its estimate of the layout (FLOW-040) put the miss at 46 ps, on the range
loop of the coder (``u_range_coder.range_q`` back to itself).

Unit areas
==========

One engine of the four-engine netlist, and the shared units. The macros sit in
the context store (two banks) and the neighbor unit (line buffer).

=========================== ====== =========
Unit                        Cells  Area um2
=========================== ====== =========
engine top level            1,457  142.4
front end (queue, glue)     1,123  85.9
unpack                      1,453  260.0
binarizer                   1,035  134.6
neighbor and line buffer    1,161  552.8
context store and banks     982    635.5
context update              604    91.2
range coder                 455    60.6
packer and output FIFO      2,563  438.0
engine clock gate           4      0.6
**one engine**              10,837 2,401.7
intake                      5,608  939.7
merge                       1,188  181.2
CSR                         794    115.1
monitor                     272    40.0
reset synchronizers         9      1.9
top level                   1,806  108.3
**shared**                  9,677  1,386.1
=========================== ====== =========

With three engines an engine takes 10,329 to 10,426 cells and the shared units
9,130.

The floorplan takes these areas from the netlist itself, by the instance
names, each flop counted as its scan twin (``flow/floorplan.tcl``).
