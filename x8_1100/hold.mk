# Hold buffers by class and the endpoints of each timing exception on the 1.1 GHz grade's routed layout

X8_1100_HOLD_DB ?= $(X8_1100_RESULTS)/6_final.odb
X8_1100_HOLD_DIR ?= $(X8_1100)/hold
X8_1100_HOLD_RUN = PLATFORM_DIR=$(PLATFORM_DIR) CONSTRAINTS_DIR=constraints/x8_1100 $(LAYOUT_SCRIPT)

.PHONY: x8-1100-hold-report

x8-1100-hold-report:
	test -f $(X8_1100_HOLD_DB)
	mkdir -p $(X8_1100_HOLD_DIR)
	for corner in FF SS; do \
		HOLD_CORNER=$$corner HOLD_DB=$(X8_1100_HOLD_DB) HOLD_REPORT=$(X8_1100_HOLD_DIR)/hold_classes_$$corner.txt \
			$(X8_1100_HOLD_RUN) scripts/hold_classes.tcl > $(X8_1100_HOLD_DIR)/hold_classes_$$corner.log 2>&1 || \
			{ tail -5 $(X8_1100_HOLD_DIR)/hold_classes_$$corner.log; exit 1; }; \
		sed -n '1p' $(X8_1100_HOLD_DIR)/hold_classes_$$corner.txt; \
	done
	EXCEPTION_DB=$(X8_1100_HOLD_DB) EXCEPTION_REPORT=$(X8_1100_HOLD_DIR)/exceptions.txt $(X8_1100_HOLD_RUN) \
		scripts/exception_report.tcl > $(X8_1100_HOLD_DIR)/exceptions.log 2>&1 || (tail -5 $(X8_1100_HOLD_DIR)/exceptions.log; false)
	cat $(X8_1100_HOLD_DIR)/exceptions.txt
