run,rtl,stage,engines,cells,area_um2,setup_slack_ps,tns_ps,hold_slack_ps,overflow,drc,record
synth-4,8155a21,synthesis,4,53025,10992.9,-62.7,-3779.8,,,,first_synthesis.rst
synth-3,8155a21,synthesis,3,40283,8376.0,-56.1,-555.4,,,,first_synthesis.rst
place-1,8155a21,detailed placement,4,55923,12463,115.5,0.0,0.55,0,,first_placement.rst
place-engine-regions,8155a21,detailed placement,4,,12527,81.1,0.0,-1.59,0,,first_placement.rst
place-engine-csr-regions,8155a21,detailed placement,4,,12543,50.8,0.0,1.73,0,,first_placement.rst
place-2,38c54f2,detailed placement,4,55880,12467,102.1,0.0,1.83,0,,first_placement.rst
place-3,cf0d258,detailed placement,4,55400,12877,,0.0,24.1,0,,scan_chains.rst
route-1,008b5c7,detailed route (context banks abutting),4,,,,,,0,4,first_route.rst
route-2,008b5c7,routed ECO,4,,,126.4,0.0,6.4,0,0,first_route.rst
signoff-1,008b5c7,sign-off FAIL (structure crossings electrical record),4,55388,10228,137.9,0.0,5.0,0,0,first_route.rst
signoff-se-2,cf0d258,sign-off slack electrical structure power ir (ir 4.45%),4,,,119.0,0.0,5.6,0,0,first_route.rst
signoff-se-3,cf0d258,sign-off slack electrical power ir (ir 1.95%),4,,,109.7,0.0,4.4,0,0,power_grid.rst
signoff-2,cf0d258,sign-off FAIL (record only; stale pending row),4,55507,10275,109.7,0.0,4.4,0,0,second_signoff.rst
signoff-3,cf0d258,SIGNOFF PASS,4,55507,10275,109.7,0.0,4.4,0,0,second_signoff.rst
signoff-4,f93ed5a,sign-off FAIL (record only: setup slack moved from +109.7 to +135.9 ps) from a clean checkout by make signoff,4,55259,10181,135.9,0.0,4.8,0,0,final_signoff.rst
signoff-4r,f93ed5a,sign-off --only slack record --record (record renewed from the signoff-4 layout),4,,,135.9,0.0,4.8,0,0,final_signoff.rst
hold-0,f93ed5a,routed ECO (flow of 5795ef2; 6299 hold buffers),4,,,124.7,0.0,5.2,0,0,hold_buffers.rst
hold-1,f93ed5a,routed ECO (chains in clock-tree order; 2699 hold buffers),4,,,129.0,0.0,6.1,0,0,hold_buffers.rst
hold-2,f93ed5a,routed ECO (input-port leaves one stage up; 2194 hold buffers),4,,,125.3,0.0,7.2,0,0,hold_buffers.rst
hold-3,042d41b,routed ECO (macro taps aim 70 ps; decap cells; 2206 hold buffers),4,,,108.5,0.0,7.1,0,0,hold_buffers.rst
signoff-5,984740b,sign-off FAIL (record only: cell area and wire length) from a clean checkout by make signoff,4,55259,9847,116.9,0.0,6.9,0,0,hold_buffers.rst
hold-4,499e519,routed ECO (hold repair on the global routes; taps within 160 um; 1888 hold buffers),4,,,98.2,0.0,5.7,0,0,hold_buffers.rst
signoff-6,499e519,sign-off PASS with --record (work tree of 67c31e9 with the flow of 499e519; lock not applicable there),4,55259,9839,108.0,0.0,5.7,0,0,hold_buffers.rst
signoff-7,5ef461b,sign-off PASS (work tree with the flow of 5ef461b; 40908 decap cells; record unchanged),4,55259,9839,108.0,0.0,5.7,0,0,hold_buffers.rst
release-1,0ec9287,make signoff then signoff run --release from a clean clone: SIGNOFF PASS (29 checks) in both,4,55259,9839,108.0,0.0,5.7,0,0,release.rst
base-1,0ec9287,GDS (rebuild of release-1 from a clean clone; final DEF netlist and GDS checksums equal) and signoff --only power,4,55259,9838.6,108.0,0.0,5.7,0,0,clock_gating.rst
gate-1,e8bae9a,floorplan stopped (the gated netlist asked for less than the frozen outline),4,52248,,,,,,,clock_gating.rst
gate-2,cedb606,routed ECO (outline columns pins frozen; 4399 hold buffers),4,52248,,155.1,0.0,6.0,0,0,clock_gating.rst
gate-3,e8bae9a,routed ECO (copy gates tapped early; 3370 hold buffers),4,52248,,172.4,0.0,7.0,0,0,clock_gating.rst
gate-4,e8bae9a,routed ECO (hold buffers on the input ports' nets; 2799 hold buffers),4,52248,,,,,0,0,clock_gating.rst
gate-5,1174371,routed ECO (gates of the engines' groups; 2670 hold buffers),4,48407,,115.3,0.0,5.4,0,0,clock_gating.rst
gate-6,1174371,routed ECO (leaves of short-led gates lifted; 2407 hold buffers),4,48407,,120.3,0.0,6.5,0,0,clock_gating.rst
gate-6b,1174371,routed ECO (hold on the global routes only where missed; 1603 hold buffers),4,48407,,100.1,0.0,0.7,0,0,clock_gating.rst
gate-7,5701fe8,routed ECO (1572 hold buffers),4,48407,,117.8,0.0,2.3,0,0,clock_gating.rst
signoff-8,5701fe8,sign-off FAIL (rtl slack record) in a work tree with the group table's documents,4,48407,9049.3,131.1,0.0,-0.1,0,0,clock_gating.rst
gate-8,00fb15d,routed ECO (packed queue arrays; ECO hold margin 5 ps; 1105 hold buffers),4,48407,,83.3,0.0,4.9,0,0,clock_gating.rst
signoff-9,00fb15d,SIGNOFF PASS with --record in a work tree (make check-clocks failed: skew 99.2 ps),4,48407,9020.8,108.9,0.0,3.1,0,0,clock_gating.rst
gate-9,03b4680,routed ECO (gates beside their registers; 1397 hold buffers),4,48407,,42.8,0.0,5.0,0,0,clock_gating.rst
signoff-11,(this),SIGNOFF PASS with --record in a work tree (28 checks; record renewed),4,48407,9048.0,63.9,0.0,1.6,0,0,clock_gating.rst
release-2,7bd13a2,make signoff then signoff run --release from a clean clone: SIGNOFF PASS (29 checks) in both,4,48407,9048.0,63.9,0.0,1.6,0,0,release.rst
eco-1,ea09df0,ECO on release 1.1's final database: stopped in the timing step after routing (script bracket),4,48489,,,,,0,0,eco.rst
eco-2,ea09df0,ECO: stopped in the timing step (all_fanout is get_fanout in the router),4,48489,,,,,0,0,eco.rst
eco-3,ea09df0,ECO through to the final database; one hold buffer; frozen placement failed (3 cells moved by one site),4,48489,,44.3,0.0,4.7,0,0,eco.rst
signoff-12,ea09df0,signoff --only frozen on eco-3: FAIL placement (3 changes) and an except entry matching nothing,4,48501,,,,,,,eco.rst
eco-4,ea09df0,ECO with start cells locked throughout: stopped when restoring removed decap cells,4,48489,,,,,0,0,eco.rst
eco-5,ea09df0,ECO: 18 cells; equivalence of both steps passes,4,48489,,44.3,0.0,4.7,0,0,eco.rst
signoff-13,ea09df0,layout checks on eco-5: FAIL parasitics (14 nets) and ERROR power and ir on unescaped register names,4,48501,,64.1,0.0,1.6,0,0,eco.rst
eco-6,ea09df0,ECO with escaped register names: 18 cells added; 21 decap and filler cells removed; no repair,4,48489,9050.5,44.3,0.0,4.7,0,0,eco.rst
signoff-14,ea09df0,layout checks on eco-6: 24 passed; goals waited for the bench figures,4,48489,9050.5,64.1,0.0,1.6,0,0,eco.rst
mut-3,ea09df0,signoff --only mutants on the patched copy (first testbench patch): 29 of 30 and 19 of 20,4,,,,,,,,eco.rst
mut-4,ea09df0,mutants with the height-limit case: 30 of 30 and 19 of 20,4,,,,,,,,eco.rst
mut-5,ea09df0,mutants on the final testbench patch: 30 of 30 and 19 of 20,4,,,,,,,,eco.rst
signoff-15,ea09df0,SIGNOFF PASS aec_eco1 with --record in a work tree (29 checks; record rows aec_eco1 written),4,48489,9050.5,64.1,0.0,1.6,0,0,eco.rst
release-3,c4cddc4,make signoff then signoff run --release of aec and aec_eco1 from a clean clone: SIGNOFF PASS (29 and 30 checks); release 1.1 checksums reproduced; figures of release 1.2,4,48489,9050.5,64.1,0.0,1.6,0,0,release.rst
trace-1,c4cddc4,worst paths and coupling capacitance of both releases' final DEF and SS SPEF views of release-3 (scripts/path_nets.tcl and scripts/coupling_diff.py),4,,,,,,,,eco.rst
g900-synth,0fe176e,synthesis of the 900 MHz grade at 1111 ps (release 1.2's patched RTL),4,48355,10587.3,-68.3,-2042.9,,,,grade900.rst
g900-place,0fe176e,detailed placement of the grade (ideal clocks),4,,,26.9,0.0,14.5,,,grade900.rst
g900-cts,0fe176e,clock trees of the grade with 61 gates moved beside their registers,4,,,63.7,0.0,-47.2,,,grade900.rst
g900-route,0fe176e,routed ECO of the grade (flow extraction; 1409 hold buffers),4,,,61.1,0.0,5.0,0,0,grade900.rst
signoff-g900-1,0fe176e,whole sign-off of aec_900: FAIL record only (no rows yet),4,48343,9165.5,75.3,0.0,3.8,0,0,grade900.rst
signoff-g900-2,be501c8,SIGNOFF PASS aec_900 with --record (28 checks; record rows aec_900 written) on the layout rebuilt by the merged flow with the same checksums,4,48343,9165.5,75.3,0.0,3.8,0,0,grade900.rst
release-4,8b3ecb2,make signoff then signoff run --release of aec_900 and aec_eco1 side by side and aec from a clean clone: SIGNOFF PASS (29; 30; 29 checks); release 1.1 and 1.2 checksums reproduced; figures of release 1.3,4,48343,9165.5,75.3,0.0,3.8,0,0,release.rst
spares-1,007cf51 with the spare stage uncommitted,global placement of the grade with the spares made before scan stitching: layout equivalence proof without an answer (unmatched registers),4,48343,,,,,,,spares.rst
spares-2,007cf51 with the spare stage uncommitted,CI flow of the grade through detailed placement with the spares after stitching: both proofs and the early run pass; floorplan check fails on the 77 spare flops; sign-off equiv rtl and structure pass on the placed DEF,4,48343,,0.0,0.0,14.6,,,spares.rst
r13-1,8b3ecb2,release 1.3 built again in a work tree: release-4 checksums; routed ECO of the flow (1409 hold buffers; clk skew 37.6 ps),4,48343,,61.1,0.0,5.0,0,0,spares.rst
r13-2,8b3ecb2,release 1.3 at placement seed 2 (1928 hold buffers; clk skew 80.0 ps over the 55 ps check),4,48343,,22.8,0.0,5.0,0,0,spares.rst
spares-3,007cf51 with the spare stage uncommitted,whole sign-off of the grade with spares at seed 1: SIGNOFF PASS aec_900 (29 checks); clk skew 62.3 ps fails the project's 55 ps check; 1587 hold buffers,4,48343,9289.4,58.9,0.0,4.1,0,0,spares.rst
spares-4,007cf51 with the spare stage uncommitted,sign-off of the grade with spares at seed 2: slack fails hold at FF by 3.2 ps on 19 syn_data inputs (flow read +5.2 ps); clk skew 44.7 ps,4,48343,,64.4,0.0,-3.2,0,0,spares.rst
spares-5,0eb7801,whole sign-off of the base of release 1.4 (seed 2 and 12 ps ECO hold margin): SIGNOFF FAIL on record only (wire length 378794 um against 367775); all project checks pass; 1942 hold buffers,4,48343,9273.7,80.7,0.0,5.1,0,0,spares.rst
spares-6,0eb7801,Liberty arcs of release 1.4 against release 1.3's views from the work tree: 1014 arcs in both,4,,,,,,,,spares.rst
signoff-g900-3,0eb7801,whole sign-off of the base of release 1.4 with --record: SIGNOFF PASS aec_900 (28 checks; record rows aec_900 written),4,48343,9273.7,80.7,0.0,5.1,0,0,spares.rst
release-5,7ffe538,make signoff then signoff run --release of aec_900 and aec_eco1 side by side and aec from a clean clone: SIGNOFF PASS (29; 30; 29 checks); release 1.1 and 1.2 checksums reproduced; grade base checksums of signoff-g900-3; figures of release 1.4,4,48343,9273.7,80.7,0.0,5.1,0,0,release.rst
t1,b4ee3b9 with the change uncommitted,release 1.5 trial: OR2 alone routed with every other net held; frozen fails only on M1 (2 V1 vias counted); masks V1 to M4 differ,4,,,,,,0,0,eco900.rst
t2a,b4ee3b9 with the change uncommitted,release 1.5 trial: every first choice routed held (13 nets); frozen fails only on M1 (12 V1 vias counted); masks V1 to M4 differ,4,,,,,,0,0,eco900.rst
t2b,b4ee3b9 with the change uncommitted,release 1.5 trial: every second choice routed held (14 nets); frozen fails only on M1 (13 V1 vias counted); masks V1 to M4 differ,4,,,,,,0,0,eco900.rst
g9e-try1,6881693 with the old testbench,sign-off of the change with --only logic timing layout: every check run passes (frozen 18 items; nets_rerouted 13),4,48507,9273.7,80.7,0.0,5.1,0,0,eco900.rst
g9e-faults,2bdce48,faults check of aec_900_eco1: 3 of 3 caught by the bench,4,,,,,,,,eco900.rst
signoff-g9e-1,57d86cf,whole sign-off of release 1.5 with --record: SIGNOFF PASS aec_900_eco1 (30 checks; record rows aec_900_eco1 written); own checks pass,4,48507,9273.7,80.7,0.0,5.1,0,0,eco900.rst
release-6,f5bf5aa,make signoff then signoff run --release of aec_900_eco1 and aec_900 side by side and aec_eco1 and aec side by side from a clean clone: SIGNOFF PASS (31; 29; 30; 29 checks); release 1.1 1.2 and 1.4 checksums reproduced; release 1.5 checksums of signoff-g9e-1 (a first start on d437185 stopped in make signoff on a missing prerequisite),4,48507,9273.7,80.7,0.0,5.1,0,0,release.rst
r16-stock,4d64d94,respin copy with the grade's stages at placement seeds 1 2 3 (4 threads; again on 8 threads as r16-stock8 with the same figures): clk skew at SS 79.9 69.9 48.4 ps; hold buffers after routing 3245 1903 2648,4,48507,,,,,,,respin.rst
r16-t1-t5,4d64d94,balance trials t1 to t5 at seeds 1 2 3: t5 (branches after the gate leads with a fixed aim) routed skew 49.1 34.9 40.8 ps,4,48507,,,,,,,respin.rst
r16-a,4d64d94,t5 with a routed balance and the per-corner routed ECO (3 ps) at seeds 1 2 3: hold buffers 2048 2082 1641; sign-off setup SS 26.2 45.3 95.0 ps; standard cells 11.73 11.57 11.59 mW,4,48507,,45.3,0.0,1.5,0,0,respin.rst
r16-b,4d64d94,as r16-a without hold padding on the global routes: skew 34.1 31.9 38.3 ps; hold buffers 1859 1620 1691; standard cells 11.73 11.55 11.62 mW,4,48507,,37.6,0.0,0.9,0,0,respin.rst
r16-c,4d64d94,as r16-b with leaf clusters of 32 and BUFx2 delay cells: hold buffers 1161 1891 2063; placement skew 116 ps at seed 3; dropped,4,48507,,,,,,,respin.rst
r16-d,4d64d94,as r16-b with a tap buffer for each led gate: copy gates 20 ps late of their lead; hold buffers 3378 2513 1529; dropped,4,48507,,,,,,,respin.rst
r16-e,4d64d94,t5 without the routed balance and with early branches moved to later tree nets: routed skew 69.1 52.5 40.9 ps; dropped,4,48507,,,,,,,respin.rst
r16-f,4d64d94,t5 without the routed balance or hold padding on the global routes; BUFx2 delay cells; early leaves delayed in groups: skew 38.8 44.4 46.8 ps; hold buffers 1734 1541 1476; setup SS 65.9 44.9 62.0 ps; standard cells 11.40 11.27 11.25 mW,4,48507,,44.9,0.0,2.5,0,0,respin.rst
signoff-g9r-1,4d64d94,whole sign-off of release 1.6 with --record: SIGNOFF PASS aec_900_respin (28 checks; record rows aec_900_respin written); own checks pass,4,48507,9210.1,44.9,0.0,2.5,0,0,respin.rst
release-7,16cb0f0,make signoff then signoff run --release of aec aec_eco1 aec_900 aec_900_eco1 and aec_900_respin from a clean clone (each beside make signoff once signed off there): SIGNOFF PASS (29; 30; 29; 31; 29 checks); release 1.1 1.2 1.4 and 1.5 checksums reproduced; release 1.6 checksums of signoff-g9r-1 (a first start on 57da41f ran out of memory with three sign-off runs at once),4,48507,9210.1,44.9,0.0,2.5,0,0,release.rst
views-17-1,39f5845,release 1.6's layout rebuilt from scratch (GDS LEF netlist Liberty SPEF equal to release 1.6's) with an SDC for each mode and corner; view timing check on the committed views: worst hold SS TT FF +6.06 +3.94 +2.61 ps (router) and +2.97 ps at FF in OpenSTA; release 1.6's aec_func.sdc at FF -2.42 ps (router) -1.04 ps (OpenSTA): probe fails it,4,48507,,,,,,,handoff_sdc.rst
views-17-2,39f5845,views of releases 1.1 1.2 1.4 and 1.5 rebuilt from scratch with an SDC for each mode and corner; view timing check passes on each: worst hold at FF +2.45 +1.58 +6.11 +6.11 ps (router),4,,,,,,,,handoff_sdc.rst
release-8,ebc0972,make signoff then signoff run --release of aec aec_eco1 aec_900 aec_900_eco1 and aec_900_respin from a clean clone (each after its verdict in make signoff; one release run at a time): SIGNOFF PASS (29; 30; 29; 31; 29 checks); every release's checksums equal release-7's; view timing check passes on all five builds; respin views equal the committed hand-off,4,48507,9210.1,44.9,0.0,2.5,0,0,release.rst
release-9,00dfdcb,make signoff then signoff run --release of aec aec_eco1 aec_900 aec_900_eco1 and aec_900_respin from a clean clone (each after its verdict in make signoff; one release run at a time): SIGNOFF PASS (29; 30; 29; 31; 29 checks); every release's checksums equal release-8's; view timing check passes on all five builds; respin views equal the committed hand-off,4,48507,9210.1,44.9,0.0,2.5,0,0,release.rst
