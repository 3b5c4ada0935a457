# ECO ALLOWANCE
# Compares the ECO database with the base it started from. It must also be
# seen to fail:
#   make check-eco ECO_EDIT=tests/cases/eco_moved_11um.tcl
ECO_BASE_ODB ?= $(OUT)/final.odb
ECO_ODB      ?= $(WORK)/eco/fdm_eco/final.odb
ECO_EDIT     ?=

.PHONY: check-eco
check-eco:
	ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_ODB=$(abspath $(ECO_ODB)) \
	ECO_EDIT=$(if $(ECO_EDIT),$(abspath $(ECO_EDIT))) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_eco.tcl

# CLOCK REPORT
# Insertion delay and skew of each clock at SS and at FF, one corner loaded
# in each session. ORFS gives the corner's Liberty and extraction rules. The
# tree's structure does not change with the corner, so the SS run alone
# writes it, below the latency table.
CLOCK_ODB ?= $(OUT)/routed.odb
CLOCK_SDC ?= constraints/fdm.sdc
CLOCK_DIR  = $(WORK)/clock_report$(TAG_SUFFIX)
CLOCK_TEXT = $(WORK)/clock_report$(TAG_SUFFIX).txt
CLOCK_RUN  = CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=$(abspath $(CLOCK_SDC)) \
             CLOCK_DIR=$(CLOCK_DIR) CLOCK_ROOT=$(CURDIR) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl

.PHONY: clock-report
clock-report:
	rm -rf $(CLOCK_DIR) $(CLOCK_TEXT)
	CLOCK_CORNER=SS $(CLOCK_RUN) CORNER=WC RUN_LOG_NAME_STEM=clock_report_ss$(TAG_SUFFIX)
	CLOCK_CORNER=FF $(CLOCK_RUN) CORNER=BC RUN_LOG_NAME_STEM=clock_report_ff$(TAG_SUFFIX)
	@test -s $(CLOCK_DIR)/structure.txt || { echo "CLOCK REPORT FAILED: no tree structure from the SS run"; exit 1; }
	@{ printf '%-9s %-6s %6s %8s %8s %8s %8s\n' clock corner sinks 'min ps' 'mean ps' 'max ps' 'skew ps'; \
	   cat $(CLOCK_DIR)/SS.txt $(CLOCK_DIR)/FF.txt && echo && cat $(CLOCK_DIR)/structure.txt; } > $(CLOCK_TEXT)
	@cat $(CLOCK_TEXT)

# HAND-OFF VIEWS
# make views REV=base, eco, base_fix or eco_fix writes every view of that
# database to $(WORK)/views/REV/.
REV ?= base

VIEWS_ODB_base = $(OUT)/final.odb
VIEWS_GDS_base = $(OUT)/final.gds
VIEWS_SDC_base = constraints/fdm.sdc
VIEWS_ODB_eco  = $(WORK)/eco/fdm_eco/final.odb
VIEWS_GDS_eco  = $(WORK)/eco/fdm_eco/final.gds
VIEWS_SDC_eco  = eco/fdm_eco.sdc
VIEWS_ODB_base_fix = $(WORK)/fix/base/final.odb
VIEWS_GDS_base_fix = $(WORK)/fix/base/final.gds
VIEWS_SDC_base_fix = constraints/fdm.sdc
VIEWS_ODB_eco_fix  = $(WORK)/fix/eco/final.odb
VIEWS_GDS_eco_fix  = $(WORK)/fix/eco/final.gds
VIEWS_SDC_eco_fix  = eco/fdm_eco.sdc

VIEWS_ODB ?= $(VIEWS_ODB_$(REV))
VIEWS_GDS ?= $(VIEWS_GDS_$(REV))
VIEWS_SDC ?= $(VIEWS_SDC_$(REV))
VIEWS_DIR  = $(WORK)/views/$(REV)
VIEWS_RUN  = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ROOT=$(CURDIR) $(ORFS) run

# write_timing_model counts an input's driving cell into every arc of the
# model, which would hide hold at the top. The timing views are therefore
# written from copies of the SDC files without set_driving_cell, laid out as
# in the project, because the ECO SDC sources the base SDC by its relative
# path. The SDC of each mode keeps the driver.
VIEWS_SDC_COPY = $(VIEWS_DIR)/build/sdc

.PHONY: views
views:
	@test -n "$(VIEWS_ODB)" || { echo "VIEWS FAILED: REV is base, eco, base_fix or eco_fix"; exit 1; }
	@test -f $(VIEWS_ODB) || { echo "VIEWS FAILED: no database $(VIEWS_ODB)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "VIEWS FAILED: no GDS $(VIEWS_GDS)"; exit 1; }
	@test -f $(VIEWS_SDC) || { echo "VIEWS FAILED: no SDC $(VIEWS_SDC)"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/build
	$(foreach file,$(sort $(VIEWS_SDC) $(wildcard constraints/*.sdc)), \
	  mkdir -p $(dir $(VIEWS_SDC_COPY)/$(file)) && \
	  sed '/^[[:space:]]*set_driving_cell/d' $(file) > $(VIEWS_SDC_COPY)/$(file) &&) true
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_$(REV)_abstract
	cp $(VIEWS_GDS) $(VIEWS_DIR)/lunenburg_fdm.gds
	$(foreach pair,SS:WC TT:TC FF:BC, \
	  VIEWS_CORNER=$(word 1,$(subst :, ,$(pair))) VIEWS_SDC=$(VIEWS_SDC_COPY)/$(VIEWS_SDC) \
	  $(VIEWS_RUN) CORNER=$(word 2,$(subst :, ,$(pair))) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl \
	  RUN_LOG_NAME_STEM=views_$(REV)_$(word 1,$(subst :, ,$(pair))) &&) true
	$(foreach mode,func shift, \
	  VIEWS_MODE=$(mode) VIEWS_SDC=$(abspath $(VIEWS_SDC)) VIEWS_SPEF=$(VIEWS_DIR)/lunenburg_fdm_SS.spef \
	  $(VIEWS_RUN) CORNER=WC RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$(REV)_$(mode) &&) true
	@ls -l $(VIEWS_DIR)
