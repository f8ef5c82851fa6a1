# Tool commands of the eight-lane derivative, included by x8/flow.mk

# synthesis: the same script and settings with the derivative's top
X8_SYNTH_CMD = SYNTH_TOP=merlin_nlu_x8 $(SYNTH_CMD)
