# The bench's clock-ratio correction over a sweep of clk periods: the ahb and commit runs of the main bench
# and of the two extra benches that run them, on release 2.0's RTL and on the grade's, with the bench before
# and after the correction

X8_1100_SWEEP := build/x8_1100-sweep
X8_1100_SWEEP_PERIODS ?= $(shell python3 -c 'print(*(f"{0.880 + 0.002 * step:.3f}" for step in range(111)), "0.909")')
X8_1100_SWEEP_JOBS ?= 8

# each bench: its bound files and the runs swept
X8_1100_SWEEP_BENCHES := main memory_clocks config_copies
X8_1100_SWEEP_FILES_main :=
X8_1100_SWEEP_TESTS_main := ahb commit
X8_1100_SWEEP_FILES_memory_clocks := tb/merlin_nlu_memory_clocks.sv
X8_1100_SWEEP_TESTS_memory_clocks := ahb
X8_1100_SWEEP_FILES_config_copies := tests/x8/config_copies.sv
X8_1100_SWEEP_TESTS_config_copies := commit

# Release 2.0's RTL with the corrected bench, and the grade with the bench it had before. Each copy is made
# the way its own chain makes it, with the correction first in the list or left out.
X8_1100_SWEEP_PATCHES_corrected := tb/clock_ratio.patch $(X8_PATCHES)
X8_1100_SWEEP_PATCHES_uncorrected := $(X8_PATCHES) x8_1100/x8_1100_tb.patch

# sides of each phase: description, its source folder, and the copy that replaces it (none: as built)
X8_1100_SWEEP_before_reference := x8/merlin_nlu_x8.json build/x8/src none
X8_1100_SWEEP_before_grade := x8_1100/merlin_nlu_x8_1100.json build/x8_1100/src uncorrected
X8_1100_SWEEP_after_reference := x8/merlin_nlu_x8.json build/x8/src corrected
X8_1100_SWEEP_after_grade := x8_1100/merlin_nlu_x8_1100.json build/x8_1100/src none

.PHONY: x8-1100-bench-sweep x8-1100-sweep-sources

x8-1100-sweep-sources: x8-sources x8-1100-sources
	for copy in corrected uncorrected; do \
		folder=$(X8_1100_SWEEP)/$$copy/src; \
		case $$copy in \
			corrected) patches="$(X8_1100_SWEEP_PATCHES_corrected)";; \
			uncorrected) patches="$(X8_1100_SWEEP_PATCHES_uncorrected)";; \
		esac; \
		rm -rf $$folder && mkdir -p $$folder/rtl $$folder/tb && \
		cp $(RTL_FILES) $$folder/rtl/ && cp tb/*.sv $$folder/tb/ && \
		for patch in $$patches; do \
			patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder -i $(CURDIR)/$$patch || exit 1; \
		done; \
	done

# One table a phase and bench. Before: release 2.0 with its released bench against the grade with its bench
# before the correction. After: release 2.0's RTL with the corrected bench against the grade. Only a failing
# run after the correction fails the target.
x8-1100-bench-sweep: x8-1100-sweep-sources
	status=0; \
	for phase in before after; do \
		for bench in $(X8_1100_SWEEP_BENCHES); do \
			folder=$(X8_1100_SWEEP)/$$phase/$$bench; \
			rm -rf $$folder && mkdir -p $$folder; \
			for side in reference grade; do \
				case $$phase-$$side in \
					before-reference) set -- $(X8_1100_SWEEP_before_reference);; \
					before-grade) set -- $(X8_1100_SWEEP_before_grade);; \
					after-reference) set -- $(X8_1100_SWEEP_after_reference);; \
					after-grade) set -- $(X8_1100_SWEEP_after_grade);; \
				esac; \
				move=""; \
				[ "$$3" = none ] || move="--move $$2 $(X8_1100_SWEEP)/$$3/src"; \
				case $$bench in \
					main) files="$(X8_1100_SWEEP_FILES_main)"; tests="$(X8_1100_SWEEP_TESTS_main)";; \
					memory_clocks) files="$(X8_1100_SWEEP_FILES_memory_clocks)"; tests="$(X8_1100_SWEEP_TESTS_memory_clocks)";; \
					config_copies) files="$(X8_1100_SWEEP_FILES_config_copies)"; tests="$(X8_1100_SWEEP_TESTS_config_copies)";; \
				esac; \
				python3 scripts/bench_description.py $$1 $$folder/$$side.json $$move \
					$$(for file in $$files; do echo --bench-file $$file; done) \
					$$(for test in $$tests; do echo --test $$test; done) || exit 1; \
			done; \
			numbers=$$(seq -w -s ' ' 1 $$(echo $$tests | wc -w)); \
			settings="X8_1100_COMPARE_DIR=$(CURDIR)/$$folder X8_1100_COMPARE_REFERENCE=$$folder/reference.json \
				X8_1100_COMPARE_GRADE=$$folder/grade.json X8_1100_COMPARE_NUMBERS='$$numbers' \
				X8_1100_COMPARE_PERIODS='$(X8_1100_SWEEP_PERIODS)'"; \
			eval $(MAKE) -s -f $(X8_1100_COMPARE_MK) -j $(X8_1100_SWEEP_JOBS) $$settings x8-1100-port-runs || exit 1; \
			eval $(MAKE) -s -f $(X8_1100_COMPARE_MK) $$settings x8-1100-port-table > $$folder/table.txt; \
			python3 scripts/sweep_table.py "$$phase $$bench" $$folder $$numbers > $$folder/summary.txt || \
				{ [ $$phase = before ] || status=1; }; \
			cat $$folder/summary.txt; \
		done; \
	done; \
	exit $$status
