# What the chip sees of release 1.1 (LEF outline, pins and keep-out, and each mode's SDC with the
# reference pins of the port delays masked) is kept in INTERFACE_REFERENCE, so that a later release
# is compared with it without 1.1's views being built. Release 1.2's views equal that reference with
# the instances of INTERFACE_RENAMES12 read under 1.1's names, so the two files together stand for
# release 1.2's interface. The grade's views are read through INTERFACE_EXPECTED, the differences
# from release 1.2 that the grade may show, and then through INTERFACE_RENAMES12.
INTERFACE_REFERENCE ?= tests/cases/r11_interface.txt
INTERFACE_VIEWS11 ?= $(VIEWS11_DIR)
INTERFACE_RENAMES12 ?= tests/cases/r12_interface_renames.txt
INTERFACE_VIEWS12 ?= $(VIEWS12_DIR)
INTERFACE_EXPECTED ?= tests/cases/g950_interface_expected.txt
INTERFACE_VIEWS13 ?= $(VIEWS13_DIR)
INTERFACE_VIEWS ?= $(VIEWS_DIR)

# Release 1.3's interface is kept the same way in INTERFACE13_REFERENCE, written from its views by
# interface13-reference. Release 1.5 keeps the grade's SDCs, floorplan and pins, so its views must
# equal that record with no listed difference but one instance that revision 1.2 renames. The reference pins, which its own placement and tree
# pick, are masked in the SDCs and shown but not compared.
INTERFACE13_REFERENCE ?= tests/cases/r13_interface.txt

.PHONY: interface-reference interface13-reference interface-check interface13-check interface12-check

interface-reference:
	$(PYTHON_EXE) scripts/interface_reference.py write $(INTERFACE_VIEWS11) skien_srr $(INTERFACE_REFERENCE)

interface13-reference:
	@$(MAKE) --no-print-directory interface-reference INTERFACE_VIEWS11=$(INTERFACE_VIEWS13) \
	  INTERFACE_REFERENCE=$(INTERFACE13_REFERENCE)

# release 1.5 against release 1.3, with the instance that revision 1.2 renames read under 1.3's name
INTERFACE_RENAMES15 ?= tests/cases/r15_interface_renames.txt

interface-check:
	$(PYTHON_EXE) scripts/interface_reference.py check $(INTERFACE_VIEWS) skien_srr $(INTERFACE13_REFERENCE) \
	  $(INTERFACE_RENAMES15)

# release 1.3 against release 1.2
interface13-check:
	$(PYTHON_EXE) scripts/interface_reference.py check $(INTERFACE_VIEWS13) skien_srr $(INTERFACE_REFERENCE) \
	  $(INTERFACE_RENAMES12) $(INTERFACE_EXPECTED)

# release 1.2 against release 1.1
interface12-check:
	$(PYTHON_EXE) scripts/interface_reference.py check $(INTERFACE_VIEWS12) skien_srr $(INTERFACE_REFERENCE) \
	  $(INTERFACE_RENAMES12)
