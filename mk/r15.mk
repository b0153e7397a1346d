# Release 1.5: revision 1.2 (the TAP start crossing mended) at the 950 MHz grade, implemented by release
# 1.3's flow from synthesis on, unchanged but for its sources and build folder (build/r15). Each
# r15-STAGE target runs release 1.3's r13-STAGE with those two settings.
R15 := build/r15
R15_PD := $(R15)/pd
R15_AS_R13 = --no-print-directory R13=$(R15) R13_JSON=$(REV12_JSON) R13_SOURCES=rev12-src THREADS=$(THREADS)
R15_STAGES := synth floorplan pins pdn scan place stitch slvt tree restitch cts grt route eco-swap eco-skew \
  eco-repair eco-route eco hold-eco final leakage gds

.PHONY: $(addprefix r15-,$(R15_STAGES))

$(addprefix r15-,$(R15_STAGES)): r15-%:
	@$(MAKE) $(R15_AS_R13) r13-$*
