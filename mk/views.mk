# The hand-off views are those of the current release, 1.5: its final database, layout, chain file,
# sign-off report and design, with the grade's SDCs of constraints/g950. VIEWS14 gives those of release
# 1.4's flow, VIEWS13 release 1.3's, VIEWS12 release 1.2's, VIEWS11 release 1.1's from its ECO database
# and VIEWS10 release 1.0's from run 08's; 1.2 and earlier take the SDCs of constraints/. R15_PD,
# R14_PD, R13_PD, R12_PD, ECO11_PD and the sign-off folders come from mk/r15.mk, mk/r14.mk, mk/r13.mk,
# mk/r12.mk, mk/eco.mk and mk/signoff.mk, read before this file.
VIEWS_DIR ?= build/views
VIEWS_LOGS ?= build/views_logs
VIEWS_LIBERTY ?= build/views_liberty
VIEWS_SDC_DIR ?= constraints/g950
VIEWS_DB ?= $(R15_PD)/7_final.odb
VIEWS_GDS ?= $(R15_PD)/7_final.gds
VIEWS_CHAINS ?= $(R15_PD)/skien_srr_r12_chains.txt
VIEWS_DESIGN_JSON ?= $(REV12_JSON)
VIEWS_PARASITICS ?= extract
VIEWS_THREADS ?= 2
VIEWS_CHECK ?= build/views_check
VIEWS_SIGNOFF_REPORT ?= $(R15_SIGNOFF_OUT)/report.json
ifeq ($(VIEWS_DB),/7_final.odb)
$(error mk/views.mk: R15_PD is not set; mk/r15.mk must be read first)
endif
ifeq ($(R14_PD),)
$(error mk/views.mk: R14_PD is not set; mk/r14.mk must be read first)
endif
ifeq ($(R13_PD),)
$(error mk/views.mk: R13_PD is not set; mk/r13.mk must be read first)
endif
ifeq ($(R12_PD),)
$(error mk/views.mk: R12_PD is not set; mk/r12.mk must be read first)
endif

VIEWS_OPENROAD = VIEWS_LIBERTY=$(VIEWS_LIBERTY) VIEWS_SDC_DIR=$(VIEWS_SDC_DIR) FLOW_HOME=$(FLOW_HOME) PD=$(PD) \
  openroad -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_STA = VIEWS_LIBERTY=$(VIEWS_LIBERTY) FLOW_HOME=$(FLOW_HOME) sta -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_TCLSH = VIEWS_LIBERTY=$(VIEWS_LIBERTY) FLOW_HOME=$(FLOW_HOME) tclsh
VIEW := $(VIEWS_DIR)/skien_srr
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture bist
VIEW_CONSTRAINTS := $(wildcard constraints/*.tcl)
VIEWS_SETUP := flow/views_setup.tcl flow/libraries.tcl

VIEW_FILES := $(VIEW).gds $(VIEW).lef $(VIEW_CORNERS:%=$(VIEW)_%.lib) $(VIEW).v $(VIEW)_lvs.v $(VIEW).spef \
  $(VIEW_MODES:%=$(VIEW)_%.sdc) $(VIEW)_chains.txt $(VIEW)_test.txt

# The platform's SEQ sets, with the clock gate's arc conditions removed (see flow/views_setup.tcl).
VIEWS_SEQUENTIAL := $(foreach flavour,L R SL,$(foreach corner,SS TT FF,\
  $(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)VT_$(corner)_nldm_220123.lib))
VIEWS_GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

.PHONY: views views-only views-check views-timing views-model views-scan views-bist views10 views10-only views10-check \
  views11 views11-only views11-check views12 views12-only views12-check views13 views13-only views13-check \
  views14 views14-only views14-check

# release 1.5: r15-gds runs its stages; views-only takes the final database and layout as they stand
views: r15-gds
	@$(MAKE) --no-print-directory views-only

views-only: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# release 1.4's flow
# The same rules run in a make of their own, on the final database of release 1.4's flow, into
# build/views14.
VIEWS14_DIR ?= build/views14
VIEWS14 = VIEWS_DIR=$(VIEWS14_DIR) VIEWS_LOGS=$(VIEWS14_DIR)_logs VIEWS_CHECK=$(VIEWS14_DIR)_check VIEWS_SDC_DIR=constraints/g950 \
  VIEWS_DB=$(R14_PD)/7_final.odb VIEWS_GDS=$(R14_PD)/7_final.gds VIEWS_CHAINS=$(R14_PD)/skien_srr_r12_chains.txt \
  VIEWS_SIGNOFF_REPORT=$(R14_SIGNOFF_OUT)/report.json VIEWS_DESIGN_JSON=$(ECO11_JSON)

views14: r14-gds
	@$(MAKE) --no-print-directory views14-only

views14-only:
	@$(MAKE) --no-print-directory views-only $(VIEWS14)

views14-check:
	@$(MAKE) --no-print-directory views-check $(VIEWS14)

# release 1.3
# The same rules run in a make of their own, on release 1.3's final database with the grade's SDCs,
# into build/views13.
VIEWS13_DIR ?= build/views13
VIEWS13 = VIEWS_DIR=$(VIEWS13_DIR) VIEWS_LOGS=$(VIEWS13_DIR)_logs VIEWS_CHECK=$(VIEWS13_DIR)_check VIEWS_SDC_DIR=constraints/g950 \
  VIEWS_DB=$(R13_PD)/7_final.odb VIEWS_GDS=$(R13_PD)/7_final.gds VIEWS_CHAINS=$(R13_PD)/skien_srr_r12_chains.txt \
  VIEWS_SIGNOFF_REPORT=$(R13_SIGNOFF_OUT)/report.json VIEWS_DESIGN_JSON=$(ECO11_JSON)

views13: r13-gds
	@$(MAKE) --no-print-directory views13-only

views13-only:
	@$(MAKE) --no-print-directory views-only $(VIEWS13)

views13-check:
	@$(MAKE) --no-print-directory views-check $(VIEWS13)

# release 1.2
# The same rules run in a make of their own, on release 1.2's final database, into build/views12.
VIEWS12_DIR ?= build/views12
VIEWS12 = VIEWS_DIR=$(VIEWS12_DIR) VIEWS_LOGS=$(VIEWS12_DIR)_logs VIEWS_CHECK=$(VIEWS12_DIR)_check VIEWS_SDC_DIR=constraints \
  VIEWS_DB=$(R12_PD)/6_final.odb VIEWS_GDS=$(R12_PD)/6_final.gds VIEWS_CHAINS=$(R12_PD)/skien_srr_r12_chains.txt \
  VIEWS_SIGNOFF_REPORT=$(R12_SIGNOFF_OUT)/report.json VIEWS_DESIGN_JSON=$(ECO11_JSON)

views12: r12-gds
	@$(MAKE) --no-print-directory views12-only

views12-only:
	@$(MAKE) --no-print-directory views-only $(VIEWS12)

views12-check:
	@$(MAKE) --no-print-directory views-check $(VIEWS12)

# release 1.1
# The same rules run in a make of their own, on the ECO database of 1.1, into build/views11.
VIEWS11_DIR ?= build/views11
VIEWS11 = VIEWS_DIR=$(VIEWS11_DIR) VIEWS_LOGS=$(VIEWS11_DIR)_logs VIEWS_CHECK=$(VIEWS11_DIR)_check VIEWS_SDC_DIR=constraints \
  VIEWS_DB=$(ECO11_PD)/7_final.odb VIEWS_GDS=$(ECO11_PD)/7_final.gds VIEWS_CHAINS=$(ECO11_PD)/skien_srr_chains.txt \
  VIEWS_SIGNOFF_REPORT=$(ECO11_SIGNOFF_OUT)/report.json VIEWS_DESIGN_JSON=$(ECO11_JSON)

views11: eco11-gds
	@$(MAKE) --no-print-directory views11-only

views11-only:
	@$(MAKE) --no-print-directory views-only $(VIEWS11)

views11-check:
	@$(MAKE) --no-print-directory views-check $(VIEWS11)

# release 1.0
# The same rules run in a make of their own, on run 08's database, layout, chain file, sign-off report
# and design, into build/views10.
VIEWS10_DIR ?= build/views10
VIEWS10 = VIEWS_DIR=$(VIEWS10_DIR) VIEWS_LOGS=$(VIEWS10_DIR)_logs VIEWS_CHECK=$(VIEWS10_DIR)_check VIEWS_SDC_DIR=constraints \
  VIEWS_DB=$(PD)/6_final.odb VIEWS_GDS=$(PD)/6_final.gds VIEWS_CHAINS=$(PD)/skien_srr_chains.txt \
  VIEWS_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json VIEWS_DESIGN_JSON=$(DESIGN_JSON)

views10: gds
	@$(MAKE) --no-print-directory views10-only

views10-only:
	@$(MAKE) --no-print-directory views-only $(VIEWS10)

views10-check:
	@$(MAKE) --no-print-directory views-check $(VIEWS10)

$(VIEWS_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	grep -q '$(VIEWS_GATE_CONDITION)' $<
	sed '/$(VIEWS_GATE_CONDITION)/d' $< > $@.part && mv $@.part $@

# KLayout stamps the library and every cell with the time of streaming, so two builds of one DEF differ
# in those dates alone. The copy sets them to zero, which makes it the same bytes on every build.
$(VIEW).gds: $(VIEWS_GDS) scripts/gds_timestamps.py
	@mkdir -p $(@D)
	test -s $<
	$(PYTHON_EXE) scripts/gds_timestamps.py $< $@.part && mv $@.part $@

$(VIEW).lef: $(VIEWS_DB) flow/views_lef.tcl $(VIEWS_SETUP) flow/setup.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/lef.log flow/views_lef.tcl

$(VIEW).v $(VIEW)_lvs.v &: $(VIEWS_DB) flow/views_netlist.tcl $(VIEWS_SETUP)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$(VIEW).v VIEWS_LVS_OUTPUT=$(VIEW)_lvs.v \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/netlist.log flow/views_netlist.tcl

# VIEWS_PARASITICS=estimate lets a placed database stand in while the routed one is built
# write_spef stamps the header with the time of writing; the view carries a fixed *DATE, so that two
# builds of one database give the same bytes. A header without exactly one *DATE line stops the rule.
SPEF_DATE := *DATE "00:00:00 Thursday January 1, 1970"
$(VIEW).spef: $(VIEWS_DB) flow/views_spef.tcl $(VIEWS_SETUP) $(VIEWS_SEQUENTIAL)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@.raw VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/spef.log flow/views_spef.tcl
	@test "$$(head -n 10 $@.raw | grep -c '^\*DATE "')" = 1 || \
	  { echo "$@.raw: not one *DATE line in the first 10 lines"; exit 1; }
	sed '1,10s/^\*DATE ".*"$$/$(SPEF_DATE)/' $@.raw > $@.part
	rm $@.raw
	mv $@.part $@

$(VIEWS_DIR)/skien_srr_%.lib: $(VIEWS_DB) $(VIEW).spef flow/views_model.tcl $(VIEWS_SETUP) $(VIEWS_SEQUENTIAL) \
  $(VIEWS_SDC_DIR)/views.sdc $(VIEWS_SDC_DIR)/func.sdc constraints/views.sdc $(VIEW_CONSTRAINTS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEW).spef VIEWS_CORNER=$* VIEWS_OUTPUT=$@ \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/lib_$*.log flow/views_model.tcl

# Each mode is flattened by write_sdc, then read alone in sta with the netlist and parasitics of the
# views; it must read without a message and give the slacks and check_setup of the session that wrote it.
$(VIEWS_DIR)/skien_srr_%.sdc: $(VIEWS_DB) $(VIEW).spef $(VIEW).v flow/views_sdc.tcl flow/views_sdc_check.tcl \
  $(VIEWS_SETUP) $(VIEWS_SEQUENTIAL) $(VIEWS_SDC_DIR)/%.sdc $(VIEW_CONSTRAINTS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEW).spef VIEWS_MODE=$* VIEWS_OUTPUT=$@.part VIEWS_REFERENCE=$(VIEWS_LOGS)/sdc_$* \
	  $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/sdc_$*.log flow/views_sdc.tcl
	VIEWS_NETLIST=$(VIEW).v VIEWS_SPEF=$(VIEW).spef VIEWS_OUTPUT=$@.part VIEWS_REFERENCE=$(VIEWS_LOGS)/sdc_$* \
	  $(VIEWS_STA) flow/views_sdc_check.tcl > $(VIEWS_LOGS)/sdc_$*_check.log 2>&1 || \
	  { tail -n 20 $(VIEWS_LOGS)/sdc_$*_check.log; exit 1; }
	@if sed -n '/^views: reading the netlist$$/,/^views: constraints read$$/p' $(VIEWS_LOGS)/sdc_$*_check.log \
	  | grep -E 'Warning|Error|WARNING|ERROR'; then \
	  echo "$@: messages while reading standalone, see $(VIEWS_LOGS)/sdc_$*_check.log"; exit 1; \
	fi
	@tail -n 1 $(VIEWS_LOGS)/sdc_$*_check.log
	mv $@.part $@

$(VIEW)_chains.txt: $(VIEWS_CHAINS)
	@mkdir -p $(@D)
	test -s $<
	cp $< $@.part && mv $@.part $@

$(VIEW)_test.txt: doc/test_program.rst doc/interface.rst flow/views_test.tcl
	@mkdir -p $(@D)
	VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) flow/views_test.tcl

# checks of the views as the chip top reads them
# They take the files in VIEWS_DIR as they stand and build none of them. Each runs even when an
# earlier one fails, and make fails at the end if any did.
views-check:
	@failed=""; \
	for check in timing model scan bist; do \
	  $(MAKE) --no-print-directory views-$$check || failed="$$failed views-$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "views-check: all four checks passed"

# every mode at every corner against sign-off's slacks of the same database
# Sign-off refers each port budget to the register nearest the mean clock arrival at its own corner,
# while the delivered SDC names one register for all three, which moves port slacks by a picosecond
# or so at TT.
VIEWS_TIMING_TOLERANCE_PS ?= 2
views-timing: $(VIEWS_SEQUENTIAL)
	$(VIEWS_TCLSH) tests/views/timing.tcl $(VIEWS_DIR) $(VIEWS_SIGNOFF_REPORT) $(VIEWS_DB) \
	  $(VIEWS_CHECK)/timing $(VIEWS_CHECK)/timing.txt "$(VIEW_MODES)" "$(VIEW_CORNERS)" $(VIEWS_TIMING_TOLERANCE_PS)

# each corner's model and abstract in a top of their own against the flat netlist
# An output's delay table interpolates its driver over the load and leaves out the output wire's slew,
# which moves output slacks by up to a few picoseconds.
VIEWS_MODEL_TOLERANCE_PS ?= 3
views-model: $(VIEWS_SEQUENTIAL)
	$(VIEWS_TCLSH) tests/views/model.tcl $(VIEWS_DIR) $(VIEWS_CHECK)/model $(VIEWS_CHECK)/model.txt "$(VIEW_CORNERS)" \
	  $(VIEWS_MODEL_TOLERANCE_PS)

views-scan:
	@$(MAKE) --no-print-directory scan-sim NETLIST=$(VIEW).v CHAINS=$(VIEW)_chains.txt GATESIM=$(VIEWS_CHECK)

views-bist:
	tclsh tests/views/bist_sim.tcl $(VIEW).v $(VIEWS_DESIGN_JSON) $(VIEWS_CHECK)/bist $(VIEWS_CHECK)/bist.txt
