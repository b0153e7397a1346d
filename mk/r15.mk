# Release 1.5: revision 1.2 (the TAP start crossing mended) at the 950 MHz grade, implemented by release
# 1.3's flow from synthesis on, unchanged but for its sources and build folder (build/r15) and one
# step of the ECO's threshold swaps. Each other r15-STAGE target runs release 1.3's r13-STAGE with those
# two settings.
R15 := build/r15
R15_PD := $(R15)/pd
# make's -o does not reach a sub-make, so a caller that has written the sources already (CI, whose
# function checks read them meanwhile) gives R15_SOURCES= to keep the synthesis from writing them again
R15_SOURCES ?= rev12-src
R15_AS_R13 = --no-print-directory R13=$(R15) R13_JSON=$(REV12_JSON) R13_SOURCES=$(R15_SOURCES) THREADS=$(THREADS)
R15_STAGES := synth floorplan pins pdn scan place stitch slvt tree restitch cts grt route eco-swap eco-skew \
  eco-repair eco-route eco hold-eco final leakage gds
R15_AFTER_SWAP := eco-skew eco-repair
R15_AFTER_ROUTE := eco hold-eco final leakage gds

.PHONY: $(addprefix r15-,$(R15_STAGES))

$(addprefix r15-,$(filter-out $(R15_AFTER_SWAP) $(R15_AFTER_ROUTE) eco-swap eco-route,$(R15_STAGES))): r15-%:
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

# The route of every net, release 1.3's r13-eco-route with its script, inputs and report, but a result
# that leaves router markers on a routed design is kept for the mend below. On run 15 it left one
# (M5 spacing of net7809 to the keep-out's obstruction at x 230.2, y 135.9 um, the keep-out's south
# edge, where run 14's held-net route left two).
.PHONY: r15-eco-route-all r15-eco-mend
r15-eco-route-all: r15-eco-repair
	$(call stage_run,$(R15_PD)/5_3_eco_route_all.odb,$(FLOW_SETUP) flow/r12_eco_fallback.tcl $(R15_PD)/5_3_eco_repair.odb \
	  $(R15_PD)/5_3_eco_nets.txt $(call sdc_inputs,$(R13_SDC)),\
	  rm -f $(R15_PD)/5_3_eco_route_all_rejected.odb && \
	  { ECO_ROUTE_IN=$(R15_PD)/5_3_eco_repair.odb ECO_ROUTE_NETS=$(R15_PD)/5_3_eco_nets.txt \
	      ECO_ROUTE_OUT=$(R15_PD)/5_3_eco_route_all.odb ECO_ROUTE_REPORT=$(R15_PD)/reports/5_3_eco_route_all.txt \
	      $(R15_OPENROAD) -log $(R15_PD)/logs/5_3_eco_route_all.log flow/r12_eco_fallback.tcl || \
	    { test -f $(R15_PD)/5_3_eco_route_all_rejected.odb && \
	      grep -q '^design routed *yes' $(R15_PD)/reports/5_3_eco_route_all.txt && \
	      mv $(R15_PD)/5_3_eco_route_all_rejected.odb $(R15_PD)/5_3_eco_route_all.odb; }; })

# Markers left by the route of every net: the nets that they name are routed again with every other
# wire held (release 1.2's held-net route, flow/r12_eco_route.tcl), then the nets in and within 3 um of
# what an attempt leaves, at most R15_MEND_ATTEMPTS times (flow/r15_eco_mend.sh, table
# reports/5_3_eco_mend.txt). With no marker the database passes unchanged.
R15_MEND_ATTEMPTS ?= 3

r15-eco-mend: r15-eco-route-all
	$(call stage_run,$(R15_PD)/5_3_eco_routed.odb,$(FLOW_SETUP) flow/r12_eco_route.tcl flow/r15_eco_mend.sh \
	  $(R15_PD)/5_3_eco_route_all.odb $(call sdc_inputs,$(R13_SDC)),\
	  R15_PD=$(R15_PD) THREADS=$(THREADS) FLOW_SDC=$(R13_SDC) ECO_MEND_ATTEMPTS=$(R15_MEND_ATTEMPTS) flow/r15_eco_mend.sh,\
	  $(R15_MEND_ATTEMPTS))

r15-eco-route: r15-eco-mend

$(addprefix r15-,$(R15_AFTER_ROUTE)): r15-%: r15-eco-mend
	@$(MAKE) $(R15_AS_R13) -o r13-eco-swap -o r13-eco-route r13-$*
