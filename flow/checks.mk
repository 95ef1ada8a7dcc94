FOURSTATE_BUILD ?= build/fourstate
FOURSTATE_RUN := tools/fourstate.sh

.PHONY: fourstate fourstate-selftest

# no control output unknown after reset
fourstate:
	@$(FOURSTATE_RUN) tests/fourstate/files.f $(FOURSTATE_BUILD)/fourstate.log \
	  && grep -qx 'FOURSTATE PASS' $(FOURSTATE_BUILD)/fourstate.log \
	  || { tail -20 $(FOURSTATE_BUILD)/fourstate.log; exit 1; }
	@tail -3 $(FOURSTATE_BUILD)/fourstate.log

# the bench must fail on a wrapper whose m_axi_bready stays unknown
fourstate-selftest:
	@if $(FOURSTATE_RUN) tests/fourstate/bad_files.f $(FOURSTATE_BUILD)/selftest.log; then \
	  tail -5 $(FOURSTATE_BUILD)/selftest.log; echo "fourstate-selftest: the bench passed a bad design"; exit 1; fi
	@grep -qx 'FOURSTATE FAIL' $(FOURSTATE_BUILD)/selftest.log \
	  && grep -q 'm_axi_bready is x' $(FOURSTATE_BUILD)/selftest.log \
	  || { tail -20 $(FOURSTATE_BUILD)/selftest.log; echo "fourstate-selftest: the bench failed for another reason"; exit 1; }
	@grep -m 3 'm_axi_bready is x' $(FOURSTATE_BUILD)/selftest.log
	@echo "fourstate-selftest: the bad design failed as expected"
