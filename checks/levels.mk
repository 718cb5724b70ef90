LANE_DIR ?= build/dve_lane
TOP_DIR ?= build/dve-base
LEVELS_OUT ?= build/levels
LANE_REPORT ?= build/signoff/$(notdir $(LANE_DIR))/report.json
TOP_REPORT ?= build/signoff/$(notdir $(TOP_DIR))/report.json
FLAT_SESSIONS ?= func:SS func:FF shift:SS shift:FF
# The abstract view first: the flat view takes its port budgets' reference
# registers from it (checks/flat_timing.tcl, CONSTRAINTS).
FLAT_VIEWS ?= abstract flat
CLOCK_CORNERS ?= SS TT FF
LEVELS_SDC ?=

# TIMER SESSIONS
# One session runs at a time over every target here, on 4 threads. A flat
# session of both levels holds about 2.5 GB and takes about 2 minutes.
LEVELS_LOCK := build/levels.lock
LEVELS_THREADS := 4
levels_sta = flock $(LEVELS_LOCK) /usr/bin/time -f "%e %M" -o $(1).time sta -no_splash -threads $(LEVELS_THREADS) -exit
LEVELS_INPUTS = LANE_DIR=$(LANE_DIR) TOP_DIR=$(TOP_DIR) OUT_DIR=$(LEVELS_OUT) $(if $(LEVELS_SDC),SDC=$(LEVELS_SDC))

# A session that exits with 1 has timed everything and found a miss. Any
# other failure leaves its results incomplete, so the target stops there.
levels_status = verdict=$$(grep -E '^(PASS|FAIL|ERROR|MEASURED) ' $(1).log | tail -n 1); \
  echo "$(2): $${verdict:-no verdict, exit $$code}"; \
  if [ $$code -gt 1 ]; then tail -n 20 $(1).log; exit 1; fi

# FLAT TIMING, CLOCK TREE AND IR DROP OVER BOTH LEVELS
.PHONY: flat-timing clock-tree ir-total levels-cases
flat-timing:
	@mkdir -p $(LEVELS_OUT)/sessions $(dir $(LEVELS_LOCK))
	@for view in $(FLAT_VIEWS); do \
	  for session in $(FLAT_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; log=$(LEVELS_OUT)/sessions/$${view}_$${mode}_$$corner; \
	    VIEW=$$view MODE=$$mode CORNER=$$corner $(LEVELS_INPUTS) \
	      $(call levels_sta,$$log) checks/flat_timing.tcl > $$log.log 2>&1; \
	    code=$$?; \
	    $(call levels_status,$$log,flat_timing $$view $$mode $$corner); \
	  done; \
	done
	VIEW=summary SESSIONS="$(FLAT_SESSIONS)" OUT_DIR=$(LEVELS_OUT) sta -no_splash -exit checks/flat_timing.tcl

clock-tree:
	@mkdir -p $(LEVELS_OUT)/sessions $(dir $(LEVELS_LOCK))
	@for corner in $(CLOCK_CORNERS); do \
	  log=$(LEVELS_OUT)/sessions/clock_$$corner; \
	  STEP=measure CORNER=$$corner $(LEVELS_INPUTS) $(call levels_sta,$$log) checks/clock_tree.tcl > $$log.log 2>&1; \
	  code=$$?; \
	  $(call levels_status,$$log,clock_tree $$corner); \
	  if [ $$code -ne 0 ]; then exit 1; fi; \
	done
	STEP=summary CORNERS="$(CLOCK_CORNERS)" OUT_DIR=$(LEVELS_OUT) sta -no_splash -exit checks/clock_tree.tcl

ir-total:
	python3 checks/ir_total.py --lane $(LANE_REPORT) --top $(TOP_REPORT) \
	  --lane-dir $(LANE_DIR) --top-dir $(TOP_DIR) --out $(LEVELS_OUT)/ir_total.txt

# CHECKS ON THEIR OWN CASES
# A lane of two registers placed three times in a top of three, with their
# own netlists, parasitics, lane view, constraints and sign-off reports.
LEVELS_CASES := tests/cases/levels
LEVELS_CASES_OUT := build/levels/cases
LEVELS_MAKE := $(MAKE) --no-print-directory -f checks/levels.mk
levels_case = $(LEVELS_MAKE) $(1) LANE_DIR=$(LEVELS_CASES)/$(2) TOP_DIR=$(LEVELS_CASES)/top LEVELS_OUT=$(LEVELS_CASES_OUT)/$(3)
levels_session = VIEW=flat MODE=func CORNER=$(1) LANE_DIR=$(LEVELS_CASES)/lane TOP_DIR=$(LEVELS_CASES)/top \
  OUT_DIR=$(LEVELS_CASES_OUT)/$(2) SDC=$(LEVELS_CASES)/$(3) sta -no_splash -exit checks/flat_timing.tcl
levels_ir_case = python3 checks/ir_total.py --lane $(LEVELS_CASES)/ir/$(1).json --top $(LEVELS_CASES)/ir/$(2).json \
  --lane-dir $(LEVELS_CASES)/lane --top-dir $(LEVELS_CASES)/top

# levels_expect_pass: case, command
# levels_expect_fail: case, command, text that the failure must print
levels_expect_pass = $(2) > $(LEVELS_CASES_OUT)/$(1).log 2>&1 \
  && echo "ok: $(1) passes" \
  || { tail -n 25 $(LEVELS_CASES_OUT)/$(1).log; echo "FAIL: $(1) does not pass"; exit 1; }
levels_expect_fail = if $(2) > $(LEVELS_CASES_OUT)/$(1).log 2>&1; then \
    tail -n 25 $(LEVELS_CASES_OUT)/$(1).log; echo "FAIL: $(1) passes"; exit 1; \
  elif ! grep -q "$(3)" $(LEVELS_CASES_OUT)/$(1).log; then \
    tail -n 25 $(LEVELS_CASES_OUT)/$(1).log; echo "FAIL: $(1) fails without printing: $(3)"; exit 1; \
  else echo "ok: $(1) fails: $(3)"; fi

levels-cases:
	@rm -rf $(LEVELS_CASES_OUT)
	@mkdir -p $(LEVELS_CASES_OUT)
	@$(call levels_expect_pass,flat-good,$(call levels_case,flat-timing,lane,good) FLAT_SESSIONS=func:SS LEVELS_SDC=$(LEVELS_CASES)/dve_func.sdc)
	@$(call levels_expect_fail,flat-truncated-spef,$(call levels_case,flat-timing,lane_truncated,truncated) FLAT_VIEWS=flat FLAT_SESSIONS=func:SS LEVELS_SDC=$(LEVELS_CASES)/dve_func.sdc,loaded nets without full parasitics)
	@$(call levels_expect_fail,flat-no-lane-module,$(call levels_case,flat-timing,lane_unlinked,unlinked) FLAT_VIEWS=flat FLAT_SESSIONS=func:SS LEVELS_SDC=$(LEVELS_CASES)/dve_func.sdc,does not define dve_lane)
	@$(call levels_expect_pass,flat-mean-reference,$(call levels_case,flat-timing,lane,mean) FLAT_SESSIONS=func:SS LEVELS_SDC=$(LEVELS_CASES)/dve_func_mean.sdc)
	@grep -q "port budgets of reg_clk count from reg_reg/CLK" $(LEVELS_CASES_OUT)/mean/sessions/flat_func_SS.txt \
	  && echo "ok: flat-mean-reference counts the flat view's port budgets from the abstract session's register" \
	  || { echo "FAIL: flat-mean-reference names no reference register"; exit 1; }
	@$(call levels_expect_fail,flat-mean-no-reference,VIEW=flat MODE=func CORNER=SS LANE_DIR=$(LEVELS_CASES)/lane TOP_DIR=$(LEVELS_CASES)/top \
	  OUT_DIR=$(LEVELS_CASES_OUT)/mean_alone SDC=$(LEVELS_CASES)/dve_func_mean.sdc sta -no_splash -exit checks/flat_timing.tcl,no abstract session recorded its reference register)
	@$(call levels_expect_fail,flat-mean-lane-pin,$(call levels_case,flat-timing,lane,mean_lane) FLAT_SESSIONS=func:SS LEVELS_SDC=$(LEVELS_CASES)/dve_func_mean_lane.sdc,is a lane's pin)
	@$(call levels_expect_fail,flat-setup,$(call levels_session,SS,tight,dve_func_tight.sdc),FAIL flat_timing flat_func_SS)
	@$(call levels_expect_fail,flat-hold,$(call levels_session,FF,tight,dve_func_tight.sdc),FAIL flat_timing flat_func_FF)
	@$(call levels_expect_fail,flat-missing-session,VIEW=summary SESSIONS=func:FF OUT_DIR=$(LEVELS_CASES_OUT)/good sta -no_splash -exit checks/flat_timing.tcl,no results of the flat session at func FF)
	@$(call levels_expect_pass,clock-good,$(call levels_case,clock-tree,lane,good) LEVELS_SDC=$(LEVELS_CASES)/dve_func.sdc)
	@$(call levels_expect_fail,clock-late,$(call levels_case,clock-tree,lane,late) CLOCK_CORNERS=SS LEVELS_SDC=$(LEVELS_CASES)/clock_late.sdc,FAIL clock_tree: clk insertion at SS)
	@$(call levels_expect_fail,clock-skewed,$(call levels_case,clock-tree,lane,skewed) CLOCK_CORNERS=SS LEVELS_SDC=$(LEVELS_CASES)/clock_skewed.sdc,FAIL clock_tree: clk skew at SS)
	@$(call levels_expect_fail,clock-no-lane-module,$(call levels_case,clock-tree,lane_unlinked,clock_unlinked) CLOCK_CORNERS=SS LEVELS_SDC=$(LEVELS_CASES)/dve_func.sdc,does not define dve_lane)
	@$(call levels_expect_pass,ir-good,$(call levels_ir_case,lane,top))
	@$(call levels_expect_fail,ir-no-vss,$(call levels_ir_case,lane_no_vss,top),no static drop for VSS)
	@$(call levels_expect_fail,ir-unparsable,$(call levels_ir_case,lane_unparsable,top),no drop figure in drop/VDD)
	@$(call levels_expect_fail,ir-partial-run,$(call levels_ir_case,lane_partial,top),not a complete run)
	@$(call levels_expect_fail,ir-stale,$(call levels_ir_case,lane,top_stale),made from another)
	@$(call levels_expect_fail,ir-over,$(call levels_ir_case,lane,top_high),FAIL ir_total: VDD sum)
