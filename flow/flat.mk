FLAT_TOP_NETLIST ?= build/ddu_top/15_final.v
FLAT_TOP_SPEF ?= build/ddu_top/15_final.spef
FLAT_BANK_NETLIST ?= build/ddu_bank/6_final.v
FLAT_BANK_SPEF ?= build/ddu_bank/6_final.spef
FLAT_OUT ?= build/flat

FLAT_SCRIPT := flow/common/flat_timing.tcl
FLAT_SDC := constraints/ddu_top.sdc
FLAT_BANKS := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_MODES := func mbist shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# kit views of each corner for both levels; the srams of both have a typical view only
FLAT_LIBS_SS = $(BANK_LIBS) $(TOP_MACRO_LIBS)
FLAT_LIBS_FF = $(BANK_LIBS_FAST) $(TOP_MACRO_LIBS)

# all six sessions side by side, one thread each
FLAT_THREADS ?= 1
FLAT_TIMEOUT ?= 1800

# 1 times a top that has no parasitics yet, its wires unannotated: every report line then says that it is
# no sign-off, and the run fails
FLAT_DEV_UNANNOTATED_TOP ?= 0

# each level's own final timing, set beside the flat figures
FLAT_LEVELS ?= ddu_bank=build/ddu_bank/reports/6_final_summary.rpt ddu_top=build/ddu_top/reports/15_final_summary.rpt

FLAT_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
FLAT_SUMMARY = $(FLAT_PYTHON) flow/scripts/flat_summary.py --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)
FLAT_CHECK = $(FLAT_PYTHON) flow/scripts/check_reports.py
FLAT_ENV = FLAT_BANKS="$(FLAT_BANKS)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_TOP_SDC=$(FLAT_SDC) \
  FLAT_DEV_UNANNOTATED_TOP=$(FLAT_DEV_UNANNOTATED_TOP)

# one session: mode, corner
flat_session = env $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_REPORTS=$(FLAT_OUT)/$(1)_$(2) \
  timeout $(FLAT_TIMEOUT) $(PNR_RUN) -log $(FLAT_OUT)/logs/$(1)_$(2).log $(FLAT_SCRIPT) > /dev/null

.PHONY: flat-timing flat-timing-selftest

flat-timing: override NUM_THREADS = $(FLAT_THREADS)
flat-timing:
	@rm -rf $(addprefix $(FLAT_OUT)/,$(FLAT_SESSIONS) logs summary.txt summary.csv)
	@mkdir -p $(FLAT_OUT)/logs
	@jobs=""; \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))) & \
	  jobs="$$jobs $$!:$(session)";) \
	status=0; \
	for job in $$jobs; do \
	  session=$${job#*:}; log=$(FLAT_OUT)/logs/$$session.log; \
	  if wait $${job%%:*}; then \
	    $(FLAT_CHECK) log $$log || status=1; \
	  else \
	    tail -5 $$log; echo "flat-timing: session $$session failed, see $$log"; status=1; \
	  fi; \
	done; \
	$(FLAT_SUMMARY) --reports $(FLAT_OUT) $(addprefix --level ,$(FLAT_LEVELS)) \
	  --text $(FLAT_OUT)/summary.txt --csv $(FLAT_OUT)/summary.csv || status=1; \
	exit $$status

# the summary must refuse a session whose report is missing, cut short or marked as development only, or whose
# slack is negative; the boundary case is negative inside a bank alone, under a session slack that is not
FLAT_CASES := tests/cases/flat
flat-timing-selftest:
	@mkdir -p $(FLAT_OUT)/selftest
	$(FLAT_SUMMARY) --reports $(FLAT_CASES)/good --text $(FLAT_OUT)/selftest/good.txt --csv $(FLAT_OUT)/selftest/good.csv \
	  > /dev/null
	@test -s $(FLAT_OUT)/selftest/good.csv
	@for case in missing:'no report of session shift_FF' truncated:'mbist_SS/summary.rpt is cut short' \
	  unparsed:"'-1x.5' is no number" development:'development sessions are no flat sign-off' \
	  negative:'func_FF: setup_wns_ps -85.0, hold_wns_ps -30.0' boundary:'shift_SS: inside_hold_ps -4.2'; do \
	  name=$${case%%:*}; \
	  if $(FLAT_SUMMARY) --reports $(FLAT_CASES)/$$name --text $(FLAT_OUT)/selftest/$$name.txt \
	    --csv $(FLAT_OUT)/selftest/$$name.csv > /dev/null 2> $(FLAT_OUT)/selftest/$$name.log; then \
	    echo "flat-timing-selftest: the summary passed the $$name case"; exit 1; \
	  fi; \
	  grep -qF -- "$${case#*:}" $(FLAT_OUT)/selftest/$$name.log \
	    || { cat $(FLAT_OUT)/selftest/$$name.log; echo "flat-timing-selftest: the $$name case failed for another reason"; exit 1; }; \
	  head -1 $(FLAT_OUT)/selftest/$$name.log; \
	done
	@echo "flat-timing-selftest: the summary refused every bad case"
