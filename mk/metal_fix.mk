# METAL-ONLY ECO
# make metal-fix FIX_REV=base or FIX_REV=eco rewires spare and existing
# cells of that revision's final database by eco/fix_edit.tcl and routes only
# the nets whose pins changed (flow/metal_fix.tcl). The result is finished
# and streamed by the ORFS final stage in a flow variant of its own, and the
# finished database is checked against the start once more.
FIX_REV  ?= base
FIX_EDIT ?= eco/fix_edit.tcl

FIX_START_ODB_base = $(OUT)/final.odb
FIX_START_SDC_base = constraints/fdm.sdc
FIX_START_ODB_eco  = $(WORK)/eco/fdm_eco/final.odb
FIX_START_SDC_eco  = eco/fdm_eco.sdc
FIX_START_ODB ?= $(FIX_START_ODB_$(FIX_REV))
FIX_START_SDC ?= $(FIX_START_SDC_$(FIX_REV))

FIX_OUT     = $(WORK)/fix/$(FIX_REV)
FIX_STAGE   = $(FIX_OUT)/stage
FIX_RESULTS = $(FIX_OUT)/orfs/results/asap7/fdm/fix_$(FIX_REV)
FIX_FLOW    = $(ORFS) WORK_HOME=$(FIX_OUT)/orfs FLOW_VARIANT=fix_$(FIX_REV)
FIX_RUN     = $(FIX_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_fix.tcl FIX_DIR=$(FIX_STAGE)

.PHONY: metal-fix
metal-fix:
	@test -n "$(FIX_START_ODB)" || { echo "METAL FIX FAILED: no start database for FIX_REV=$(FIX_REV)"; exit 1; }
	rm -rf $(FIX_STAGE) && mkdir -p $(FIX_STAGE) $(FIX_RESULTS)
	$(FIX_RUN) RUN_LOG_NAME_STEM=metal_fix FIX_START_ODB=$(abspath $(FIX_START_ODB)) \
	  FIX_START_SDC=$(abspath $(FIX_START_SDC)) FIX_EDIT_TCL=$(abspath $(FIX_EDIT))
	cp $(FIX_STAGE)/fixed.odb $(FIX_RESULTS)/6_1_fill.odb
	cp $(FIX_STAGE)/fixed.sdc $(FIX_RESULTS)/6_1_fill.sdc
	$(FIX_FLOW) do-6_report do-gds
	$(FIX_RUN) RUN_LOG_NAME_STEM=metal_fix_check FIX_STEP=check \
	  FIX_CHECK_ODB=$(FIX_RESULTS)/6_final.odb FIX_SUMMARY=$(FIX_OUT)/summary.txt
	cp $(FIX_RESULTS)/6_final.odb $(FIX_OUT)/final.odb
	cp $(FIX_RESULTS)/6_final.v $(FIX_OUT)/final.v
	cp $(FIX_RESULTS)/6_final.gds $(FIX_OUT)/final.gds

# CLOCK COMPARISON
# Every clock net's pins and wires, and the SS arrival at every register and
# macro clock pin, of the fixed database against its start, one database a
# session. CLOCK_SDC is shared with the clock report, so give it for the ECO
# revision (eco/fdm_eco.sdc). Must also be seen to fail, on a database in
# which a register's clock pin moved to a neighbouring leaf net:
#   make metal-fix FIX_REV=base FIX_EDIT=tests/cases/move_clock_sink.tcl
#   make clock-compare FIX_REV=base
CLOCK_START_ODB  ?= $(FIX_START_ODB)
CLOCK_FIX_ODB    ?= $(FIX_OUT)/final.odb
CLOCK_SDC        ?= $(FIX_START_SDC)
CLOCK_COMPARE_DIR = $(FIX_OUT)/clock_compare
CLOCK_COMPARE_RUN = CLOCK_SDC=$(abspath $(CLOCK_SDC)) CLOCK_ROOT=$(CURDIR) CLOCK_COMPARE_DIR=$(CLOCK_COMPARE_DIR) \
                    $(FIX_FLOW) CORNER=WC run RUN_SCRIPT=$(CURDIR)/scripts/clock_compare.tcl

.PHONY: clock-compare
clock-compare:
	rm -rf $(CLOCK_COMPARE_DIR)
	CLOCK_COMPARE_SIDE=start CLOCK_COMPARE_ODB=$(abspath $(CLOCK_START_ODB)) $(CLOCK_COMPARE_RUN) RUN_LOG_NAME_STEM=clock_compare_start
	CLOCK_COMPARE_SIDE=fix CLOCK_COMPARE_ODB=$(abspath $(CLOCK_FIX_ODB)) $(CLOCK_COMPARE_RUN) RUN_LOG_NAME_STEM=clock_compare_fix
