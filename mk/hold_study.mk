# hold buffers and macro inputs of release 1.1's final database, on its own extraction with the flow's constraints
HOLD_STUDY_DB ?= build/eco11/pd/7_final.odb
HOLD_STUDY_SPEF ?= $(basename $(HOLD_STUDY_DB)).spef
HOLD_STUDY_DIR ?= build/hold_study
HOLD_STUDY_RUN = STUDY_DB=$(HOLD_STUDY_DB) STUDY_SPEF=$(HOLD_STUDY_SPEF) STUDY_DIR=$(HOLD_STUDY_DIR) \
  openroad -exit -no_splash -threads 4

.PHONY: hold-classes macro-inputs

hold-classes:
	@mkdir -p $(HOLD_STUDY_DIR)
	@set -o pipefail; $(HOLD_STUDY_RUN) -log $(HOLD_STUDY_DIR)/hold_buffers.log scripts/hold_buffer_classes.tcl | \
	  grep -v -E '^\[(INFO|WARNING STA-1140)'

macro-inputs:
	@mkdir -p $(HOLD_STUDY_DIR)
	@set -o pipefail; $(HOLD_STUDY_RUN) -log $(HOLD_STUDY_DIR)/macro_inputs.log scripts/macro_input_slack.tcl | \
	  grep -v -E '^\[(INFO|WARNING STA-1140)'
