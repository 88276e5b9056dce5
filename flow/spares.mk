# Failing case of the spare-cell array

SPARES_ODB ?= $(RESULTS)/6_final.odb
SPARES_BUILD ?= $(ECO_BUILD)/spares_bad

.PHONY: spares-bad

# The array must fail its distance bound on the coarse grid of the case. Give the routed database as
# SPARES_ODB and a scratch folder as SPARES_BUILD. The session works on a copy and writes nothing.
spares-bad:
	@test -f "$(SPARES_ODB)" || (echo "spares-bad: FAIL: no routed database at '$(SPARES_ODB)'"; false)
	@test -n "$(SPARES_BUILD)" || (echo "spares-bad: FAIL: SPARES_BUILD is not set"; false)
	mkdir -p $(SPARES_BUILD)
	cp $(SPARES_ODB) $(SPARES_BUILD)/spares_bad.odb
	! env $$(grep -v '^#' tests/cases/spares_bad/settings.env) SPARES_ODB=$(SPARES_BUILD)/spares_bad.odb \
	  $(PNR_RUN) scripts/spares_session.tcl > $(SPARES_BUILD)/spares_bad.log 2>&1
	rm -f $(SPARES_BUILD)/spares_bad.odb
	grep '^spares' $(SPARES_BUILD)/spares_bad.log
	grep -q 'spares: FAIL: worst distance' $(SPARES_BUILD)/spares_bad.log
	@echo "spares-bad: the array failed its distance bound on the coarse grid, as it must"
