# Masks that release 1.5 renews: its GDS against release 1.4's, layer by layer

MASKS_FIRST := build/aec_900/final/aec_final.gds
MASKS_SECOND := build/aec_900_eco1/final/aec_final.gds
MASKS_REPORT := build/aec_900_eco1/reports/masks.txt

# Every layer under MASKS_BASE_BELOW in the kit's order is base (front end, M1, markers and the die area), and
# MASKS_BASE adds more by name. Held layers count every datatype, except where a name gives one (M4.pin). They
# are the layers that signoff/aec_900_eco1.toml freezes, V4 and up, less Pad, which the kit's layer properties
# do not name and the GDS does not contain. The pins and labels of M2 to M4 are held as well, because the
# block's pins and the cells' labels must not move.
MASKS_BASE_BELOW := V1
MASKS_BASE :=
MASKS_HELD := M2.pin M2.label M3.pin M3.label M4.pin M4.label V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
MASKS_OPTIONS = $(if $(MASKS_BASE_BELOW),--base-below $(MASKS_BASE_BELOW)) $(addprefix --base ,$(MASKS_BASE)) \
	$(addprefix --held ,$(MASKS_HELD))

# The GDS files are not prerequisites, so that make never rebuilds release 1.4's layout from here. A missing
# file fails the comparison.
.PHONY: grade900-eco1-masks compare-masks-probe
grade900-eco1-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	@python3 scripts/compare_masks.py $(MASKS_FIRST) $(MASKS_SECOND) aec $(MASKS_OPTIONS) --out $(MASKS_REPORT)

# The comparison must pass release 1.4's GDS against its copy, and fail a copy with one logic cell moved by one
# site, a copy with one M6 shape added and a truncated copy. Each comparison of the full GDS takes about a minute.
PROBE_MASKS := build/probe/masks
compare-masks-probe:
	@rm -rf $(PROBE_MASKS) && mkdir -p $(PROBE_MASKS)
	@cp $(MASKS_FIRST) $(PROBE_MASKS)/same.gds
	@python3 scripts/probe_masks.py $(MASKS_FIRST) aec --moved $(PROBE_MASKS)/moved.gds --added $(PROBE_MASKS)/added.gds
	@head -c 1000000 $(MASKS_FIRST) > $(PROBE_MASKS)/truncated.gds
	@python3 scripts/compare_masks.py $(MASKS_FIRST) $(PROBE_MASKS)/same.gds aec $(MASKS_OPTIONS) \
		--out $(PROBE_MASKS)/same.txt > /dev/null \
		|| { cat $(PROBE_MASKS)/same.txt; echo "compare-masks-probe: the comparison failed an identical copy"; exit 1; }
	@tail -n 1 $(PROBE_MASKS)/same.txt
	@for copy in moved added truncated; do \
	  if python3 scripts/compare_masks.py $(MASKS_FIRST) $(PROBE_MASKS)/$$copy.gds aec $(MASKS_OPTIONS) \
	    --out $(PROBE_MASKS)/$$copy.txt > /dev/null; then \
	    echo "compare-masks-probe: the comparison passed $(PROBE_MASKS)/$$copy.gds"; exit 1; fi; \
	done
	@grep "^compare masks: FAIL, .*base: .*M1 drawing (19/0)" $(PROBE_MASKS)/moved.txt
	@grep -x "compare masks: FAIL, 1 layer differs, held: M6 drawing (60/0)" $(PROBE_MASKS)/added.txt
	@grep "^compare masks: FAIL, cannot read $(PROBE_MASKS)/truncated.gds" $(PROBE_MASKS)/truncated.txt
	@echo "compare-masks-probe: an identical copy passes, a cell moved by one site, an added M6 shape and a truncated copy fail"
