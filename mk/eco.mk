# ECO ROUNDS
# The 1.06 GHz revision is reached by timing ECO rounds on the routed base,
# under eco/fdm_eco.sdc. Each round runs flow/route_repair.tcl with
# eco/eco_round.tcl as its edit, on the database and SPEF of the round before;
# the first starts from base.odb, a copy of the base. The last round is
# finished and streamed by the ORFS final stage in a flow variant of its own.
ECO_ROUNDS  ?= 1
ECO_DIR     := $(WORK)/eco
ECO_OUT     := $(ECO_DIR)/fdm_eco
ECO_RESULTS := $(ECO_DIR)/orfs/results/asap7/fdm/eco
ECO_LOGS    := $(ECO_DIR)/orfs/logs/asap7/fdm/eco
ECO_LAST    := $(if $(filter 0,$(ECO_ROUNDS)),$(ECO_DIR)/base,$(ECO_DIR)/round_$(ECO_ROUNDS))
ECO_FLOW     = $(ORFS) WORK_HOME=$(ECO_DIR)/orfs FLOW_VARIANT=eco FDM_SDC=$(CURDIR)/eco/fdm_eco.sdc \
               RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl

.PHONY: eco-rounds eco-check
eco-rounds:
	mkdir -p $(ECO_OUT) $(ECO_RESULTS)
	cp $(OUT)/final.odb $(ECO_DIR)/base.odb
	cp $(OUT)/routed.sdc $(ECO_DIR)/base.sdc
	previous=$(ECO_DIR)/base; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(ECO_FLOW) run RUN_LOG_NAME_STEM=eco_round_$$round ROUTE_EDIT_TCL=$(CURDIR)/eco/eco_round.tcl \
	    ROUTED_ODB=$$previous.odb REPAIRED_ODB=$(ECO_DIR)/round_$$round.odb \
	    REPAIRED_SDC=$(ECO_DIR)/round_$$round.sdc || exit 1; \
	  previous=$(ECO_DIR)/round_$$round; \
	done
	cp $(ECO_LAST).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_LAST).sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_OUT)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds
	$(MAKE) --no-print-directory eco-check

# Timing of the ECO database in each sign-off mode, with scan_en held, and
# the figures of every round, gathered in $(ECO_DIR)/summary.txt.
eco-check:
	for mode in func shift; do \
	  $(ECO_FLOW) run RUN_LOG_NAME_STEM=eco_check_$$mode ROUTE_CHECK_MODE=$$mode ROUTED_ODB=$(ECO_OUT)/final.odb \
	    ROUTED_SPEF=$(ECO_DIR)/final_$$mode.spef || exit 1; \
	done
	for log in $(sort $(wildcard $(ECO_LOGS)/eco_round_*.log)) $(ECO_LOGS)/eco_check_func.log $(ECO_LOGS)/eco_check_shift.log; do \
	  echo "== $$(basename $$log .log)"; \
	  grep -A4 -e '^Timing' $$log | grep -v -e '^--'; \
	  grep -e '^Changes:' -e '^ECO:' -e '^Routing:' -e '^Slew' $$log || true; \
	done > $(ECO_DIR)/summary.txt
	cat $(ECO_DIR)/summary.txt
