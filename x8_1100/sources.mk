# The 1.1 GHz grade's sources: the derivative's RTL and bench in a copy of their own, with the bench's
# clock-ratio correction first, the derivative's patches, the grade's bench patch on top, and the grade's top,
# which stays where it is

X8_1100 := $(CURDIR)/build/x8_1100
X8_1100_SRC := $(X8_1100)/src
X8_1100_PATCHES := tb/clock_ratio.patch $(X8_PATCHES) x8_1100/x8_1100_tb.patch
X8_1100_TOP := rtl/x8_1100/merlin_nlu_x8_1100.sv
X8_1100_RTL = $(patsubst rtl/%,$(X8_1100_SRC)/rtl/%,$(RTL_FILES)) $(X8_1100_TOP)

.PHONY: x8-1100-sources

# A hunk that does not apply exactly fails the build. The derivative's bench of core resets instantiates
# its top by name, so the copy here names the grade's.
x8-1100-sources: $(X8_1100)/sources.sum

$(X8_1100)/sources.sum: FORCE
	mkdir -p $(X8_1100)
	cat $(X8_1100_PATCHES) $(RTL_FILES) tb/merlin_nlu_tb.sv tests/x8/sum_reset_tb.sv | md5sum > $@.new
	if cmp -s $@.new $@ && test -d $(X8_1100_SRC); then rm $@.new; else \
		rm -rf $(X8_1100_SRC) $@ && mkdir -p $(X8_1100_SRC)/rtl $(X8_1100_SRC)/tb $(X8_1100_SRC)/tests && \
		cp $(RTL_FILES) $(X8_1100_SRC)/rtl/ && cp tb/*.sv $(X8_1100_SRC)/tb/ && \
		for patch in $(X8_1100_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(X8_1100_SRC) -i $(CURDIR)/$$patch || exit 1; done && \
		sed -e 's/^  merlin_nlu_x8 dut (/  merlin_nlu_x8_1100 dut (/' -e '1s/merlin_nlu_x8$$/merlin_nlu_x8_1100/' \
			tests/x8/sum_reset_tb.sv > $(X8_1100_SRC)/tests/sum_reset_tb.sv && \
		grep -q "^  merlin_nlu_x8_1100 dut (" $(X8_1100_SRC)/tests/sum_reset_tb.sv && \
		mv $@.new $@; fi
