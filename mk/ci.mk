CI_CONFIG := signoff/skien_srr_r15.toml
# the function checks judge revision 1.2's patched sources; the flow through placement, stitch and the
# SLVT-first setup repair is release 1.5's
CI_FUNCTION_CONFIG := signoff/skien_srr_r15.toml
CI_PLACED = $(R15_PD)/3_stitch.odb
CI_FUNCTION_THREADS := 6
CI_FLOW_THREADS := 8
CI_LOGS := build/ci

SCAN_UNSTITCHED ?= 0

.PHONY: ci ci-function ci-digests ci-place ci-early ci-floorplan

# The function checks run beside the flow, at thread counts that together fill 14 of the 15 cores.
# Their log is printed once they end, so that the two do not interleave.
ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; \
	$(MAKE) --no-print-directory rev12-src || exit 1; \
	echo "== ci-function (in the background, log $(CI_LOGS)/function.log)"; \
	$(MAKE) --no-print-directory ci-function -o rev12-src -o eco11-src > $(CI_LOGS)/function.log 2>&1 & function_pid=$$!; \
	for step in digests place early floorplan; do \
	  echo "== ci-$$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci-$$step failed"; \
	  fi; \
	done; \
	echo "== ci-function"; \
	if wait $$function_pid; then function_status=0; else function_status=1; fi; \
	cat $(CI_LOGS)/function.log; \
	if [ $$function_status -eq 0 ]; then \
	  passed=$$((passed + 1)); \
	else \
	  failed=$$((failed + 1)); \
	  echo "ci-function failed"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: rev12-src
	signoff run $(CI_FUNCTION_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(CI_FUNCTION_THREADS)

ci-digests: digests-check

# The 1.2 sources are patched once ahead of both, since the function checks read them meanwhile.
ci-place:
	$(MAKE) --no-print-directory r15-slvt R15_SOURCES= THREADS=$(CI_FLOW_THREADS)

ci-early:
	signoff run $(CI_CONFIG) --early $(CI_PLACED) --out build/signoff/ci-early -j 4

ci-floorplan:
	FLOORPLAN_DB=$(CI_PLACED) SCAN_UNSTITCHED=$(SCAN_UNSTITCHED) openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
