# Release 1.6 rules that run the router outside the respin's second make: the dont-touch check of the spares on
# the respin's final database. Included after grade900_respin/respin.mk.

ifneq ($(BUILD),$(RSP_DIR))
ifeq ($(RSP_TRIAL),)

# No spare is in use on the respin, so every spare and tie net must be dont-touch.
.PHONY: grade900-respin-dont-touch
grade900-respin-dont-touch: grade900-respin scripts/check_dont_touch.tcl
	@mkdir -p $(RSP_DIR)/reports $(RSP_DIR)/logs
	@$(RSP_ENV) DB=$(RSP_DIR)/final/aec_final.odb $(LAYPNR) scripts/check_dont_touch.tcl \
		> $(RSP_DIR)/logs/dont_touch.log 2>&1; status=$$?; \
		grep -E "^(dont touch|FAIL)" $(RSP_DIR)/logs/dont_touch.log | tee $(RSP_DIR)/reports/dont_touch.txt; \
		grep -q "^dont touch: .*, 0 not dont-touch" $(RSP_DIR)/logs/dont_touch.log || status=1; exit $$status

endif
endif
