=====================================
Scan chains balanced by location
=====================================

The first placement stitched one chain for the shared clk units and gave the
engines the other fourteen by their share of flops. Chain 14 came out at 2,401
flops against 703 to 938 for the engine chains, so the shift time followed
that one chain. ``flow/scan_stitch.tcl`` now sorts every clk flop, shared
units included, from west to east by its placed position and cuts the list
into fifteen slices of equal count. Each slice is walked in a serpentine from
north to south, so a chain takes the flops of its own stretch of the strip and
the shared units' flops join the chains that pass over them. Chain 15 keeps
the cfg_clk flops of the CSR.

========================== ============== ====================
Chains                     Before (flops) After (flops)
========================== ============== ====================
clk, engines               703 to 938     947 or 948 (15 chains)
clk, shared units          2,401          in the chains above
cfg_clk (chain 15)         134            130
========================== ============== ====================

The figures after are those of the final netlist at cf0d258 (14,339 scan
flops). No chain crosses clocks, and none reaches a synchronizer flop, which
keep their plain flops. ``make check-floorplan`` now also fails when the clk
chains differ by more than four flops or a chain reaches a synchronizer's D
pin.

Shift test
==========

``make check-scan`` runs ``tb/scan/aec_scan_tb.sv`` on the final netlist with
the kit's cell models (renamed from RVT to the LVT and SLVT cells that the
netlist uses), both clocks at 10 ns from one time base, ``scan_en`` and
``test_mode`` at 1. It flushes every chain with zeros, measures each chain's
length from the edge at which a step reaches ``scan_out``, then shifts 1,500
random bits through all chains at once and compares each output with its input
delayed by the chain's length and inverted for an odd length (SDFH has only
QN). The lengths must add up to the netlist's scan flops, and the clk chains
must lie within four flops of each other::

    scan: chain 0 length 947
    ...
    scan: chain 14 length 948
    scan: chain 15 length 130
    scan: PASS, 14339 flops in 16 chains

On a scratch copy of the final netlist with the SI pin of one flop of chain 10
tied low, the test fails::

    ERROR: tb/scan/aec_scan_tb.sv:113: scan: chain 10 passes no step from scan_in to scan_out
    ERROR: tb/scan/aec_scan_tb.sv:123: scan: the chains hold 13391 flops, the netlist 14339
    ERROR: tb/scan/aec_scan_tb.sv:127: scan: clk chains from -1 to 948 flops, more than 4 apart
    scan: FAIL, 3 errors

The test is functional only: it runs without cell delays, so shift timing is
left to sign-off's shift mode.
