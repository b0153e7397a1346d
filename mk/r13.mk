# Release 1.3: the 950 MHz grade of revision 1.1 (clk period 1.052 ns), pin-compatible with release 1.2.
# Its own synthesis at the grade's period; release 1.0's floorplan, pin, grid, scan, placement and
# stitch scripts in build/r13/place; a setup repair of the stitched placement that swaps the critical
# cones to SLVT before it sizes (flow/g950_slvt.tcl); then release 1.2's scripts from the tree on in
# build/r13/pd, each run unchanged with the grade's SDC, build folder and margins.
R13 := build/r13
R13_PLACE := $(R13)/place
R13_PD := $(R13)/pd
R13_SDC := constraints/g950/flow.sdc
# the sources: revision 1.1 for release 1.3 (release 1.5 gives revision 1.2's, mk/r15.mk)
R13_JSON ?= $(ECO11_JSON)
R13_SOURCES ?= eco11-src
R13_RTL = $(shell jq -r '.files[]' $(R13_JSON))
R13_ORFS := $(CURDIR)/$(R13)/orfs
R13_ORFS_ARGS = -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/g950_config.mk WORK_HOME=$(R13_ORFS) \
  PROJECT_ROOT=$(CURDIR) DESIGN_JSON=$(abspath $(R13_JSON)) SYNTH_SDC=$(abspath $(R13_SDC)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"
R13_PLACE_OPENROAD = PD=$(R13_PLACE) FLOW_SDC=$(R13_SDC) openroad -exit -no_splash -threads $(THREADS)
R13_OPENROAD = PD=$(R13_PD) FLOW_SDC=$(R13_SDC) openroad -exit -no_splash -threads $(THREADS)

.PHONY: r13-synth r13-floorplan r13-pins r13-pdn r13-scan r13-place

r13-synth: $(R13_SOURCES)
	@mkdir -p $(R13_PLACE)/logs $(R13_PLACE)/reports $(R13_PLACE)/images
	$(call stage_run,$(R13_PLACE)/1_synth.v,flow/config.mk flow/g950_config.mk flow/g950_synth_keep.tcl $(R13_JSON) $(R13_RTL) $(call sdc_inputs,$(R13_SDC)),\
	  rm -rf $(R13_ORFS) && \
	  $(MAKE) $(R13_ORFS_ARGS) $(R13_ORFS)/results/asap7/skien_srr/base/1_2_yosys.v > $(R13_PLACE)/logs/1_synth.log 2>&1 && \
	  cp $(R13_ORFS)/results/asap7/skien_srr/base/1_2_yosys.v $(R13_PLACE)/1_synth.v && \
	  cp $(R13_ORFS)/reports/asap7/skien_srr/base/synth_stat.txt $(R13_PLACE)/reports/ && \
	  flow/vt_share.sh $(R13_PLACE)/1_synth.v > $(R13_PLACE)/reports/synth_vt.txt,$(DONT_USE_CELLS))
	@cat $(R13_PLACE)/reports/synth_vt.txt

r13-floorplan: r13-synth
	$(call stage_run,$(R13_PLACE)/2_floorplan.odb,$(FLOW_SETUP) flow/floorplan.tcl $(R13_PLACE)/1_synth.v $(call sdc_inputs,$(R13_SDC)),\
	  $(R13_PLACE_OPENROAD) -log $(R13_PLACE)/logs/2_floorplan.log flow/floorplan.tcl)

r13-pins: r13-floorplan
	$(call stage_run,$(R13_PLACE)/2_pins.odb,$(FLOW_SETUP) flow/pins.tcl $(R13_PLACE)/2_floorplan.odb,\
	  $(R13_PLACE_OPENROAD) -log $(R13_PLACE)/logs/2_pins.log flow/pins.tcl)

r13-pdn: r13-pins
	$(call stage_run,$(R13_PLACE)/2_pdn.odb,$(FLOW_SETUP) flow/pdn.tcl $(R13_PLACE)/2_pins.odb,\
	  $(R13_PLACE_OPENROAD) -log $(R13_PLACE)/logs/2_pdn.log flow/pdn.tcl)

r13-scan: r13-pdn
	$(call stage_run,$(R13_PLACE)/2_scan.odb,$(FLOW_SETUP) flow/scan.tcl $(R13_PLACE)/2_pdn.odb $(call sdc_inputs,$(R13_SDC)),\
	  $(R13_PLACE_OPENROAD) -log $(R13_PLACE)/logs/2_scan.log flow/scan.tcl)

r13-place: r13-scan
	$(call stage_run,$(R13_PLACE)/3_place.odb,$(FLOW_SETUP) flow/place.tcl $(R13_PLACE)/2_scan.odb $(call sdc_inputs,$(R13_SDC)),\
	  $(R13_PLACE_OPENROAD) -log $(R13_PLACE)/logs/3_place.log flow/place.tcl)

# chains stitched by release 1.0's script in the placement folder
r13-stitch: r13-place
	$(call stage_run,$(R13_PLACE)/3_stitch.odb,$(FLOW_SETUP) flow/stitch.tcl $(R13_PLACE)/3_place.odb $(call sdc_inputs,$(R13_SDC)),\
	  $(R13_PLACE_OPENROAD) -log $(R13_PLACE)/logs/3_stitch.log flow/stitch.tcl)

# setup repair of the stitched placement
# Cells on setup paths under the margin go to SLVT first, then the rest is sized and buffered, on
# global-route parasitics. The scan stitch loads the flops' outputs, so the repair follows it. The
# swap margin holds 52 ps for the skew that the tree gives gated branches (first trial, global route)
# and 10 ps for the goal. The result is written as build/r13/pd/3_stitch.odb with the chain file
# beside it, the files that release 1.2's tree and restitch stages read. The trial is judged here at
# +10 ps of setup at SS with SLVT on at most 20% of cells. Hold at FF is read against the tree
# stage's hold margin, since every endpoint under it takes hold buffers later.
R13_SLVT_SETUP ?= 62
R13_SLVT_SIZE ?= 10
R13_SLVT_HOLD ?= 17

.PHONY: r13-stitch r13-slvt r13-tree r13-restitch r13-cts r13-grt r13-route

r13-slvt: r13-stitch
	@mkdir -p $(R13_PD)/logs $(R13_PD)/reports $(R13_PD)/images
	$(call stage_run,$(R13_PD)/3_stitch.odb,$(FLOW_SETUP) flow/eco_slack.tcl flow/g950_slvt.tcl $(R13_PLACE)/3_stitch.odb \
	  $(R13_PLACE)/skien_srr_chains.txt $(call sdc_inputs,$(R13_SDC)),\
	  SLVT_IN=$(R13_PLACE)/3_stitch.odb SLVT_OUT=$(R13_PD)/3_stitch.odb SLVT_SETUP_MARGIN=$(R13_SLVT_SETUP) \
	    SLVT_SIZE_MARGIN=$(R13_SLVT_SIZE) SLVT_HOLD_MARGIN=$(R13_SLVT_HOLD) \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/3_slvt.log flow/g950_slvt.tcl && \
	  cp $(R13_PLACE)/skien_srr_chains.txt $(R13_PD)/skien_srr_chains.txt,$(R13_SLVT_SETUP) $(R13_SLVT_SIZE) $(R13_SLVT_HOLD))

# Release 1.2's stages from the tree to the detailed route, run by their own rules on the grade's
# folder and SDC. The tree keeps release 1.2's latency target, and the tree stage's
# leakage recovery is off (no thresholds), since the grade's recovery runs after the final stage.
R13_TREE_LATENCY ?= 390
R13_AS_R12 = --no-print-directory R12_PD=$(R13_PD) FLOW_SDC=$(R13_SDC) THREADS=$(THREADS) \
  R12_TREE_LATENCY=$(R13_TREE_LATENCY) R12_LEAKAGE_THRESHOLDS= R12_ECO_SETUP=$(R13_FALLBACK_SETUP) \
  R12_LEAKAGE_FLOOR=$(R13_FINAL_SETUP)

r13-tree: r13-slvt
	@$(MAKE) $(R13_AS_R12) -o r12-stitch r12-tree

r13-restitch: r13-tree
	@$(MAKE) $(R13_AS_R12) -o r12-tree r12-restitch

r13-cts: r13-restitch
	@$(MAKE) $(R13_AS_R12) -o r12-restitch r12-cts

r13-grt: r13-cts
	@$(MAKE) $(R13_AS_R12) -o r12-cts r12-grt

r13-route: r13-grt
	@$(MAKE) $(R13_AS_R12) -o r12-grt r12-route

# ECO on the routed database: threshold swaps, capture clocks, then the repair
# The swaps are chosen by the resizer and applied by odb's swapMaster (scripts/swap_first.tcl), so
# that the swapped cells keep their wires and the held-net route is not asked to route them again.
# They take the margin of the measured route loss: the held-net route of release 1.2's study ended
# 37 ps under its repair's estimate (+12 to -25.2 ps), so the swaps aim at that and the 10 ps goal.
# The repair that follows sizes and buffers on estimated wires, and at 47 ps on the grade's first
# routed database it churned 119 endpoints and took its worst from -3.1 to -10.4 ps by its own
# estimate, so it keeps release 1.2's 12 ps. Run 11's route of every net lost 27 ps, which sets the
# fall-back's margin; the final stage's setup swaps keep R13_FINAL_SETUP.
R13_ECO_SWAP_SETUP ?= 47
R13_ECO_SETUP ?= 12
R13_FALLBACK_SETUP ?= 37
R13_FINAL_SETUP ?= 12
R13_ECO_HOLD ?= 14
R13_ECO_HOLD_SCAN ?= 13
R13_ECO_OVERFLOW ?= 10

# Capture registers still under R13_SKEW_SETUP after the swaps whose launched paths and hold keep
# room take one clock buffer ahead of their clock pin (flow/g950_skew.tcl). On the first routed
# database these were the ends of u_resolver.owner_boundary to u_splitter.record_runs and
# r5_remaining, 30 SLVT cells deep, with 191 ps or more on the paths that they launch.
R13_SKEW_SETUP ?= 15
R13_SKEW_LAUNCH ?= 100
R13_SKEW_HOLD ?= 12
R13_SKEW_CELL ?= BUFx4_ASAP7_75t_L

.PHONY: r13-eco-swap r13-eco-skew r13-eco-repair r13-eco-route r13-eco r13-hold-eco r13-final r13-leakage r13-gds

r13-eco-swap: r13-route
	$(call stage_run,$(R13_PD)/5_2_swapped.odb,$(FLOW_SETUP) flow/r12_extract.tcl flow/r12_hold.tcl flow/eco_slack.tcl scripts/swap_first.tcl \
	  $(R13_PD)/5_2_route.odb $(call sdc_inputs,$(R13_SDC)),\
	  EXTRACT_IN=$(R13_PD)/5_2_route.odb EXTRACT_OUT=$(R13_PD)/5_2_route.spef \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/5_2_extract.log flow/r12_extract.tcl && \
	  SWAP_IN=$(R13_PD)/5_2_route.odb SWAP_SPEF=$(R13_PD)/5_2_route.spef SWAP_SETUP_MARGIN=$(R13_ECO_SWAP_SETUP) \
	    SWAP_LIST=$(R13_PD)/5_2_swaps.txt SWAP_MODE=choose \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/5_2_swap_choose.log scripts/swap_first.tcl && \
	  SWAP_IN=$(R13_PD)/5_2_route.odb SWAP_SPEF=$(R13_PD)/5_2_route.spef SWAP_LIST=$(R13_PD)/5_2_swaps.txt \
	    SWAP_OUT=$(R13_PD)/5_2_swapped.odb SWAP_MODE=apply \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/5_2_swap_apply.log scripts/swap_first.tcl,$(R13_ECO_SWAP_SETUP))

r13-eco-skew: r13-eco-swap
	$(call stage_run,$(R13_PD)/5_2_skewed.odb,$(FLOW_SETUP) flow/r12_hold.tcl flow/eco_slack.tcl flow/g950_skew.tcl \
	  $(R13_PD)/5_2_swapped.odb $(R13_PD)/5_2_route.spef $(call sdc_inputs,$(R13_SDC)),\
	  SKEW_IN=$(R13_PD)/5_2_swapped.odb SKEW_SPEF=$(R13_PD)/5_2_route.spef SKEW_OUT=$(R13_PD)/5_2_skewed.odb \
	    SKEW_SETUP=$(R13_SKEW_SETUP) SKEW_LAUNCH=$(R13_SKEW_LAUNCH) SKEW_HOLD=$(R13_SKEW_HOLD) SKEW_CELL=$(R13_SKEW_CELL) \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/5_2_skew.log flow/g950_skew.tcl,\
	  $(R13_SKEW_SETUP) $(R13_SKEW_LAUNCH) $(R13_SKEW_HOLD) $(R13_SKEW_CELL))

r13-eco-repair: r13-eco-skew
	$(call stage_run,$(R13_PD)/5_3_eco_repair.odb,$(FLOW_SETUP) flow/eco_slack.tcl flow/r12_hold.tcl flow/r12_eco.tcl flow/g950_eco.tcl \
	  $(R13_PD)/5_2_skewed.odb $(R13_PD)/5_2_route.spef $(call sdc_inputs,$(R13_SDC)),\
	  ECO_REPAIR_IN=$(R13_PD)/5_2_skewed.odb ECO_REPAIR_SPEF=$(R13_PD)/5_2_route.spef ECO_SETUP_MARGIN=$(R13_ECO_SETUP) \
	    ECO_REPAIR_STEM=5_3_eco ECO_HOLD_MARGIN=$(R13_ECO_HOLD) ECO_HOLD_MARGIN_SCAN=$(R13_ECO_HOLD_SCAN) \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/5_3_eco_repair.log flow/g950_eco.tcl && \
	  overflow=$$(awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ {total = $$NF} END {print total}' $(R13_PD)/logs/5_3_eco_repair.log) && \
	  echo "eco repair: global route overflow $$overflow against a limit of $(R13_ECO_OVERFLOW)" && \
	  test -n "$$overflow" && test "$$overflow" -le $(R13_ECO_OVERFLOW),\
	  $(R13_ECO_SETUP) $(R13_ECO_HOLD) $(R13_ECO_HOLD_SCAN) $(R13_ECO_OVERFLOW))

# The route after the repair: every wire dropped and every net routed from its guides, by release
# 1.2's fall-back script (flow/r12_eco_fallback.tcl) on the grade's own repaired database. Release
# 1.2's held-net route met the multiplexer block of u_splitter on the grade as it did in release 1.2
# (run 13: attempt 1 left 6 markers there, attempt 2 was stopped at 947 violations), and its
# fall-back repairs again from before the threshold swaps and the capture-clock buffers, so the grade
# routes every net at once. On run 13's repaired database: 58,810 nets, 0 markers, 3,809 s at 8
# threads, 27.2 GB.
r13-eco-route: r13-eco-repair
	$(call stage_run,$(R13_PD)/5_3_eco_routed.odb,$(FLOW_SETUP) flow/r12_eco_fallback.tcl $(R13_PD)/5_3_eco_repair.odb \
	  $(R13_PD)/5_3_eco_nets.txt $(call sdc_inputs,$(R13_SDC)),\
	  ECO_ROUTE_IN=$(R13_PD)/5_3_eco_repair.odb ECO_ROUTE_NETS=$(R13_PD)/5_3_eco_nets.txt ECO_ROUTE_OUT=$(R13_PD)/5_3_eco_routed.odb \
	    ECO_ROUTE_REPORT=$(R13_PD)/reports/5_3_eco_route_all.txt \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/5_3_eco_route_all.log flow/r12_eco_fallback.tcl)

# Hold and slew on the route of every net, by threshold swaps that change no wire
# (flow/g950_hold_swap.tcl): each endpoint under R13_HOLD_SWAP ps at FF or SS gets slower cells on its
# path where the setup through them keeps R13_HOLD_SWAP_SETUP ps, and each pin over a slew or
# capacitance limit a faster driver. The margin is release 1.2's last hold repair's; the setup floor
# keeps the swaps clear of the final stage's setup swaps (12 ps) with room for the leakage stage.
R13_HOLD_SWAP ?= 13.5
R13_HOLD_SWAP_SETUP ?= 20

r13-eco: r13-eco-route
	$(call stage_run,$(R13_PD)/5_3_eco.odb,$(FLOW_SETUP) flow/r12_extract.tcl flow/r12_hold.tcl flow/r12_power.tcl flow/eco_slack.tcl \
	  flow/g950_limits.tcl flow/g950_hold_swap.tcl $(R13_PD)/5_3_eco_routed.odb $(call sdc_inputs,$(R13_SDC)),\
	  EXTRACT_IN=$(R13_PD)/5_3_eco_routed.odb EXTRACT_OUT=$(R13_PD)/5_3_eco_routed.spef \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/5_3_routed_extract.log flow/r12_extract.tcl && \
	  HOLD_SWAP_IN=$(R13_PD)/5_3_eco_routed.odb HOLD_SWAP_SPEF=$(R13_PD)/5_3_eco_routed.spef HOLD_SWAP_OUT=$(R13_PD)/5_3_eco.odb \
	    HOLD_SWAP_MARGIN=$(R13_HOLD_SWAP) HOLD_SWAP_SETUP=$(R13_HOLD_SWAP_SETUP) \
	    $(R13_OPENROAD) -log $(R13_PD)/logs/5_3_hold_swap.log flow/g950_hold_swap.tcl,$(R13_HOLD_SWAP) $(R13_HOLD_SWAP_SETUP))

# Release 1.2's last hold repair with its held-net route, for what the swaps leave under
# R13_HOLD_ECO ps: the goal of 12 ps at FF with the 0.5 ps by which sign-off read the grade's route of
# every net better than the flow's extraction (study 13f: +4.6 against +4.1 ps). With nothing under
# it, the database passes unchanged and no route runs.
R13_HOLD_ECO ?= 12.5

r13-hold-eco: r13-eco
	@$(MAKE) $(R13_AS_R12) R12_HOLD_ECO=$(R13_HOLD_ECO) -o r12-eco r12-hold-eco

r13-final: r13-hold-eco
	@$(MAKE) $(R13_AS_R12) -o r12-hold-eco r12-final

# leakage recovery that holds slew and capacitance as well as setup and hold (mk/g950_leakage.mk),
# then extraction, and the layout streamed from its DEF
r13-leakage: r13-final
	$(call g950_leakage_stage,$(R13_PD),$(R13_SDC))

r13-gds: r13-leakage
	$(call stage_run,$(R13_PD)/7_final.gds,$(R13_PD)/7_final.def,\
	  mkdir -p $(R13_PD)/gds && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(R13_PD)/gds/klayout.lyt \
	    --lef-files $(KLAYOUT_LEFS) --reference-dir $(R13_PD) > $(R13_PD)/logs/7_gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=skien_srr -rd in_def=$(R13_PD)/7_final.def \
	    -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=$(R13_PD)/7_final.gds \
	    -rd tech_file=$(R13_PD)/gds/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(R13_PD)/logs/7_gds.log 2>&1)

# Trial 3 of the placement gate, a study: release 1.3's SLVT-first repair (r13-slvt) run again on the
# same stitched placement with constraints/g950/trial3.sdc, which clocks the six capture registers
# that the ECO delays 22 ps late, in build/r13/trial3. Nothing of a release reads its result.
R13_TRIAL3 := $(R13)/trial3
.PHONY: r13-trial3
r13-trial3:
	@$(MAKE) --no-print-directory -o r13-stitch r13-slvt R13_PD=$(R13_TRIAL3) R13_SDC=constraints/g950/trial3.sdc
