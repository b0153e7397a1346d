SIGNOFF_OUT ?= build/signoff/full
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?= --release
ECO11_SIGNOFF_OUT ?= build/signoff/r11
ECO11_SIGNOFF_FLAGS ?= --release

# the own checks of release 1.1 read its ECO database, chain file, netlist and sign-off runs
ECO11_CHECKS = ODB=$(ECO11_PD)/7_final.odb CHAIN_FILE=$(ECO11_PD)/skien_srr_chains.txt \
  NETLIST=$(ECO11_PD)/7_final.v CHAINS=$(ECO11_PD)/skien_srr_chains.txt GATESIM=build/scan_sim11 \
  CHECKS_DIR=build/checks11 IR_DIR=build/ir11 DESIGN_JSON=$(ECO11_JSON) SIGNOFF_OUT=$(ECO11_SIGNOFF_OUT) \
  IR_BIST_OUT=build/signoff/r11_bist_ir IR_BIST_CONFIG=signoff/skien_srr_r11_bist_ir.toml PD=$(ECO11_PD)

R12_SIGNOFF_OUT ?= build/signoff/r12
R12_SIGNOFF_FLAGS ?= --release

# the own checks of release 1.2 read its final database, chain file, netlist and sign-off runs
R12_CHECKS = ODB=$(R12_PD)/6_final.odb CHAIN_FILE=$(R12_PD)/skien_srr_r12_chains.txt \
  NETLIST=$(R12_PD)/6_final.v CHAINS=$(R12_PD)/skien_srr_r12_chains.txt GATESIM=build/scan_sim12 \
  CHECKS_DIR=build/checks12 IR_DIR=build/ir12 DESIGN_JSON=$(ECO11_JSON) SIGNOFF_OUT=$(R12_SIGNOFF_OUT) \
  IR_BIST_OUT=build/signoff/r12_bist_ir IR_BIST_CONFIG=signoff/skien_srr_r12_bist_ir.toml PD=$(R12_PD)

R13_SIGNOFF_OUT ?= build/signoff/r13
R13_SIGNOFF_FLAGS ?= --release

# hold buffers against release 1.1's 4,757, with the estimate that the grade's run record gave before the
# trial (2,800 to 3,300, runs/r13_speed_grade.rst)
R13_HOLD_BUFFER_ESTIMATE ?= 3050

# The own checks of release 1.3 read its final database, chain file, netlist and sign-off runs, the
# grade's SDCs, and count each macro at 950 MHz. Gate-level BIST runs on the final netlist through the
# check of the hand-off views, and check-hold-buffers takes the grade's estimate in place of 1.2's.
R13_CHECKS = ODB=$(R13_PD)/7_final.odb CHAIN_FILE=$(R13_PD)/skien_srr_r12_chains.txt \
  NETLIST=$(R13_PD)/7_final.v CHAINS=$(R13_PD)/skien_srr_r12_chains.txt GATESIM=build/scan_sim13 \
  CHECKS_DIR=build/checks13 IR_DIR=build/ir13 DESIGN_JSON=$(ECO11_JSON) SIGNOFF_OUT=$(R13_SIGNOFF_OUT) \
  IR_BIST_OUT=build/signoff/r13_bist_ir IR_BIST_CONFIG=signoff/skien_srr_950_bist_ir.toml PD=$(R13_PD) \
  CONSTRAINTS_DIR=constraints/g950 IR_CORE_MHZ=950 IR_BIST_PERIOD_NS=1.052 \
  R12_HOLD_BUFFER_ESTIMATE=$(R13_HOLD_BUFFER_ESTIMATE) VIEW=$(R13_PD)/7_final VIEWS_CHECK=build/checks13

R14_SIGNOFF_OUT ?= build/signoff/r14
R14_SIGNOFF_FLAGS ?= --release

# hold buffers against release 1.3's 3,855, beside the estimate that release 1.4's run record gave
# before its tree (3,100 to 3,700, runs/r14_eco_base.rst)
R14_HOLD_BUFFER_LIMIT ?= 3855
R14_HOLD_BUFFER_ESTIMATE ?= 3400

# The own checks of release 1.4 are release 1.3's on its own final database, chain file, netlist and
# sign-off runs, with the spare cells of the committed list, slew at SS held to 300 ps and hold
# buffers to release 1.3's count. Clock slew at TT is held to 55 ps by the [limits] of its configuration.
R14_CHECKS_DIR ?= build/checks14
R14_GATESIM ?= build/scan_sim14
R14_CHECKS = ODB=$(R14_PD)/7_final.odb CHAIN_FILE=$(R14_PD)/skien_srr_r12_chains.txt \
  NETLIST=$(R14_PD)/7_final.v CHAINS=$(R14_PD)/skien_srr_r12_chains.txt GATESIM=$(R14_GATESIM) \
  CHECKS_DIR=$(R14_CHECKS_DIR) IR_DIR=build/ir14 DESIGN_JSON=$(ECO11_JSON) SIGNOFF_OUT=$(R14_SIGNOFF_OUT) \
  IR_BIST_OUT=build/signoff/r14_bist_ir IR_BIST_CONFIG=signoff/skien_srr_r14_bist_ir.toml PD=$(R14_PD) \
  CONSTRAINTS_DIR=constraints/g950 IR_CORE_MHZ=950 IR_BIST_PERIOD_NS=1.052 SLEW_LIMIT_PS=300 \
  R12_HOLD_BUFFER_LIMIT=$(R14_HOLD_BUFFER_LIMIT) R12_HOLD_BUFFER_ESTIMATE=$(R14_HOLD_BUFFER_ESTIMATE) \
  SPARE_LIST=doc/skien_srr_spares.txt VIEW=$(R14_PD)/7_final VIEWS_CHECK=$(R14_CHECKS_DIR)

R15_SIGNOFF_OUT ?= build/signoff/r15
R15_SIGNOFF_FLAGS ?= --release

# The own checks of release 1.5 are release 1.3's, on its own final database, chain file, netlist,
# sign-off runs and revision 1.2's design file, with release 1.3's hold buffer estimate.
R15_CHECKS = ODB=$(R15_PD)/7_final.odb CHAIN_FILE=$(R15_PD)/skien_srr_r12_chains.txt \
  NETLIST=$(R15_PD)/7_final.v CHAINS=$(R15_PD)/skien_srr_r12_chains.txt GATESIM=build/scan_sim15 \
  CHECKS_DIR=build/checks15 IR_DIR=build/ir15 DESIGN_JSON=$(REV12_JSON) SIGNOFF_OUT=$(R15_SIGNOFF_OUT) \
  IR_BIST_OUT=build/signoff/r15_bist_ir IR_BIST_CONFIG=signoff/skien_srr_r15_bist_ir.toml PD=$(R15_PD) \
  CONSTRAINTS_DIR=constraints/g950 IR_CORE_MHZ=950 IR_BIST_PERIOD_NS=1.052 \
  R12_HOLD_BUFFER_ESTIMATE=$(R13_HOLD_BUFFER_ESTIMATE) VIEW=$(R15_PD)/7_final VIEWS_CHECK=build/checks15

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.1-only signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.4-figures signoff-1.5

# signoff-1.1 builds releases 1.0 and 1.1 from a clean checkout: release 1.0 to GDS, the command on it, its BIST power and IR
# run and the project's own checks; then release 1.1's ECO on 1.0's database and the same again.
# Each part runs even when an earlier one fails, and make fails at the end if any did.
# make signoff builds the head's release, 1.5, which gave SIGNOFF PASS with --release on run 15;
# signoff-1.2 builds release 1.2, and signoff-1.1 releases 1.0 and 1.1.
signoff: signoff-1.5

signoff-1.1:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-1.0 || failed="$$failed 1.0"; \
	$(MAKE) --no-print-directory signoff-1.1-only || failed="$$failed 1.1"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "releases 1.0 and 1.1: signoff and own checks passed"

signoff-1.0: gds bumps
	@failed=""; \
	signoff run signoff/skien_srr.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in scan-sim xcheck ir-bist-window ir-bist checks; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.0 failed:$$failed"; exit 1; fi; \
	echo "release 1.0: signoff and own checks passed"

signoff-1.1-only: eco11-gds bumps
	@failed=""; \
	signoff run signoff/skien_srr_r11.toml --out $(ECO11_SIGNOFF_OUT) -j $(THREADS) $(ECO11_SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in scan-sim xcheck ir-bist-window ir-bist checks; do \
	  $(MAKE) --no-print-directory $$check $(ECO11_CHECKS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.1 failed:$$failed"; exit 1; fi; \
	echo "release 1.1: signoff and own checks passed"

# release 1.2 from a clean checkout: the 1.1 synthesis implemented again on release 1.0's floorplan,
# the command on it, its BIST power and IR run, and the own checks of 1.1 with the hold buffer count
# Release 1.2 keeps release 1.0's power grid and bump map, so it reads the committed bump map, whose
# stage is release 1.0's (make bumps, on build/pd): from a clean checkout that stage has no database.
signoff-1.2: r12-gds signoff/skien_srr.bumps.toml
	@failed=""; \
	signoff run signoff/skien_srr_r12.toml --out $(R12_SIGNOFF_OUT) -j $(THREADS) $(R12_SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in scan-sim xcheck ir-bist-window ir-bist checks check-hold-buffers; do \
	  $(MAKE) --no-print-directory $$check $(R12_CHECKS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 failed:$$failed"; exit 1; fi; \
	echo "release 1.2: signoff and own checks passed"

# release 1.3, the 950 MHz grade, from a clean checkout: its stages, the command with the grade's limits,
# its BIST power and IR run at 950 MHz, and the own checks of release 1.2 with gate-level BIST on the
# final netlist and the mean clock latency against release 1.2's. The port registers' spread about
# that mean is judged by sign-off's clocks check, at 5% of the grade's period.
signoff-1.3: r13-gds signoff/skien_srr.bumps.toml
	@failed=""; \
	signoff run signoff/skien_srr_950.toml --out $(R13_SIGNOFF_OUT) -j $(THREADS) $(R13_SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in scan-sim xcheck views-bist ir-bist-window ir-bist checks check-latency check-hold-buffers; do \
	  $(MAKE) --no-print-directory $$check $(R13_CHECKS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.3 failed:$$failed"; exit 1; fi; \
	echo "release 1.3: signoff and own checks passed"

# release 1.4, the ECO-ready base of the grade, from a clean checkout: its stages, the command with the
# grade's limits and its own goals, its BIST power and IR run at 950 MHz, and release 1.3's own checks
# with the slew and spare checks.
signoff-1.4: r14-gds signoff/skien_srr.bumps.toml
	@failed=""; \
	signoff run signoff/skien_srr_r14.toml --out $(R14_SIGNOFF_OUT) -j $(THREADS) $(R14_SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in scan-sim xcheck views-bist ir-bist-window ir-bist checks check-latency check-hold-buffers check-slew \
	  check-spares; do \
	  $(MAKE) --no-print-directory $$check $(R14_CHECKS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.4 failed:$$failed"; exit 1; fi; \
	echo "release 1.4: signoff and own checks passed"

# release 1.5, revision 1.2 at the grade by release 1.3's flow, from a clean checkout: its stages, the
# command with the grade's limits, its BIST power and IR run at 950 MHz, and release 1.3's own checks
signoff-1.5: r15-gds signoff/skien_srr.bumps.toml
	@failed=""; \
	signoff run signoff/skien_srr_r15.toml --out $(R15_SIGNOFF_OUT) -j $(THREADS) $(R15_SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in scan-sim xcheck views-bist ir-bist-window ir-bist checks check-latency check-hold-buffers; do \
	  $(MAKE) --no-print-directory $$check $(R15_CHECKS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.5 failed:$$failed"; exit 1; fi; \
	echo "release 1.5: signoff and own checks passed"

# the figures of release 1.4's row in the README, from its sign-off report and the own checks' verdicts
R14_FIGURES := setup_slack_ns hold_slack_ns power_mw clock_slew_ps clock_latency_ns port_skew_ns ir_drop_pct \
  utilisation_pct placed_cells cell_area_um2 router_violations drc_violations

signoff-1.4-figures:
	@test -s $(R14_SIGNOFF_OUT)/report.json || { echo "signoff-1.4-figures: no $(R14_SIGNOFF_OUT)/report.json"; exit 1; }
	@jq -e -r '"verdict \(.verdict), release \(.release)"' $(R14_SIGNOFF_OUT)/report.json
	@for figure in $(R14_FIGURES); do \
	  jq -e -r --arg figure $$figure '.figures[$$figure] | "\($$figure) \(.)"' $(R14_SIGNOFF_OUT)/report.json || \
	    { echo "signoff-1.4-figures: no $$figure in $(R14_SIGNOFF_OUT)/report.json"; exit 1; }; \
	done
	@grep -h -E '^(PASS|FAIL)  |^[a-z-]+ (PASS|FAIL): ' $(R14_CHECKS_DIR)/*.txt $(R14_GATESIM)/*.txt
