# The eight-lane derivative's sources: release 1.4's function (the RTL with ECO 1's patch) and the bench with
# ECO 1's patch and the derivative's own, in a copy, plus the derivative's top, which stays where it is

X8 := $(CURDIR)/build/x8
X8_SRC := $(X8)/src
X8_PATCHES := eco/eco1_tb.patch x8/x8_tb.patch
X8_TOP := rtl/x8/merlin_nlu_x8.sv
X8_RTL = $(patsubst rtl/%,$(X8_SRC)/rtl/%,$(RTL_FILES)) $(X8_TOP)

.PHONY: x8-sources

# A hunk that does not apply exactly fails the build.
x8-sources: $(X8)/sources.sum

$(X8)/sources.sum: FORCE
	mkdir -p $(X8)
	cat $(X8_PATCHES) $(RTL_FILES) tb/merlin_nlu_tb.sv | md5sum > $@.new
	if cmp -s $@.new $@ && test -d $(X8_SRC); then rm $@.new; else \
		rm -rf $(X8_SRC) $@ && mkdir -p $(X8_SRC)/rtl $(X8_SRC)/tb && \
		cp $(RTL_FILES) $(X8_SRC)/rtl/ && cp tb/*.sv $(X8_SRC)/tb/ && \
		for patch in $(X8_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(X8_SRC) -i $(CURDIR)/$$patch || exit 1; done && \
		mv $@.new $@; fi
