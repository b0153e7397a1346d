# Release 1.5: revision 1.2 (the TAP start crossing mended) at the 950 MHz grade, implemented by release
# 1.3's flow from synthesis on, unchanged but for its sources and build folder (build/r15) and one
# step of the ECO's threshold swaps. Each other r15-STAGE target runs release 1.3's r13-STAGE with those
# two settings.
R15 := build/r15
R15_PD := $(R15)/pd
R15_AS_R13 = --no-print-directory R13=$(R15) R13_JSON=$(REV12_JSON) R13_SOURCES=rev12-src THREADS=$(THREADS)
R15_STAGES := synth floorplan pins pdn scan place stitch slvt tree restitch cts grt route eco-swap eco-skew \
  eco-repair eco-route eco hold-eco final leakage gds
R15_AFTER_SWAP := eco-skew eco-repair eco-route eco hold-eco final leakage gds

.PHONY: $(addprefix r15-,$(R15_STAGES))

$(addprefix r15-,$(filter-out $(R15_AFTER_SWAP) eco-swap,$(R15_STAGES))): r15-%:
	@$(MAKE) $(R15_AS_R13) r13-$*

# The ECO's threshold swaps, as release 1.3's r13-eco-swap but for one step: on run 15's routed database
# repair_timing -sequence vt_swap also sized one cell up (AO22x1 to AO22x2), which swapMaster cannot
# apply without moving wires, so flow/r15_swap_vt.tcl keeps the threshold swaps of the chosen list and
# drops other changes. Later stages run release 1.3's rules on this stage's database.
R15_OPENROAD = PD=$(R15_PD) FLOW_SDC=$(R13_SDC) openroad -exit -no_splash -threads $(THREADS)

r15-eco-swap: r15-route
	$(call stage_run,$(R15_PD)/5_2_swapped.odb,$(FLOW_SETUP) flow/r12_extract.tcl flow/r12_hold.tcl flow/eco_slack.tcl scripts/swap_first.tcl \
	  flow/r15_swap_vt.tcl $(R15_PD)/5_2_route.odb $(call sdc_inputs,$(R13_SDC)),\
	  EXTRACT_IN=$(R15_PD)/5_2_route.odb EXTRACT_OUT=$(R15_PD)/5_2_route.spef \
	    $(R15_OPENROAD) -log $(R15_PD)/logs/5_2_extract.log flow/r12_extract.tcl && \
	  SWAP_IN=$(R15_PD)/5_2_route.odb SWAP_SPEF=$(R15_PD)/5_2_route.spef SWAP_SETUP_MARGIN=$(R13_ECO_SWAP_SETUP) \
	    SWAP_LIST=$(R15_PD)/5_2_swaps_chosen.txt SWAP_MODE=choose \
	    $(R15_OPENROAD) -log $(R15_PD)/logs/5_2_swap_choose.log scripts/swap_first.tcl && \
	  SWAP_IN=$(R15_PD)/5_2_route.odb SWAP_LIST=$(R15_PD)/5_2_swaps_chosen.txt SWAP_KEPT=$(R15_PD)/5_2_swaps.txt \
	    $(R15_OPENROAD) -log $(R15_PD)/logs/5_2_swap_vt.log flow/r15_swap_vt.tcl && \
	  SWAP_IN=$(R15_PD)/5_2_route.odb SWAP_SPEF=$(R15_PD)/5_2_route.spef SWAP_LIST=$(R15_PD)/5_2_swaps.txt \
	    SWAP_OUT=$(R15_PD)/5_2_swapped.odb SWAP_MODE=apply \
	    $(R15_OPENROAD) -log $(R15_PD)/logs/5_2_swap_apply.log scripts/swap_first.tcl,$(R13_ECO_SWAP_SETUP))

$(addprefix r15-,$(R15_AFTER_SWAP)): r15-%: r15-eco-swap
	@$(MAKE) $(R15_AS_R13) -o r13-eco-swap r13-$*
