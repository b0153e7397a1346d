SIGNOFF_OUT ?= build/signoff/full
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: signoff

# the whole level from a clean checkout to GDS, then the command, its BIST power and IR run and the
# project's own checks; each part runs even when an earlier one fails, and make fails at the end if any did
signoff: gds bumps
	@failed=""; \
	signoff run signoff/skien_srr.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in scan-sim xcheck ir-bist-window ir-bist checks; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "signoff and own checks passed"
