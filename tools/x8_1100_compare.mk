# Simulator command of the port comparison between release 2.0 and the 1.1 GHz grade, included by x8_1100/compare.mk

POPPY ?= poppy

# $(call X8_1100_COMPARE_SIM,BENCH_TOP,DEFINES,INCLUDE_DIRS) SOURCES PLUSARGS
# The defines and folders may be shell variables, so they are prefixed in the shell. One thread a run,
# since the runs go side by side, and the same simulator seed on both sides.
X8_1100_COMPARE_SIM = timeout 900 $(POPPY) sim --seed 1 --threads 1 --top $(1) \
	$$(for name in $(2); do echo +define+$$name; done) $$(for folder in $(3); do echo +incdir+$$folder; done)
