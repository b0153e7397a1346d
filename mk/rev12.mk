# Revision 1.2: revision 1.1 with the TAP start crossing mended (srr_tap.sv).
# eco/rev12/*.patch turn a copy of the 1.1 sources under build/rev12/src into 1.2; rtl/, tb/ and eco/
# stay as they are.
REV12 := build/rev12
REV12_SRC := $(REV12)/src
REV12_JSON := eco/rev12/design.json
REV12_PATCHES := eco/rev12/rtl.patch $(wildcard eco/rev12/tb.patch)
REV12_RTL = $(shell jq -r '.files[]' $(REV12_JSON))

.PHONY: rev12-src

# a patch that does not apply cleanly (offset or fuzz included) stops the build
rev12-src: eco11-src
	@rm -rf $(REV12_SRC) && mkdir -p $(REV12) && cp -r $(ECO11_SRC) $(REV12_SRC) && \
	for p in $(REV12_PATCHES); do \
	  out=$$(patch -d $(REV12_SRC) -p1 --no-backup-if-mismatch -F0 < $$p) || { echo "$$out"; echo "$$p does not apply"; exit 1; }; \
	  if echo "$$out" | grep -q -E 'offset|fuzz'; then echo "$$out"; echo "$$p applies only with offset or fuzz"; exit 1; fi; \
	done; \
	echo "$(REV12_SRC): 1.1 sources with $(REV12_PATCHES)"
