FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
NUM_CORES ?= 4
RTL       ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)

WORK    := $(abspath $(BUILD))
STAMPS  := $(WORK)/stamps
OUT     := $(WORK)/fdm
RESULTS := $(WORK)/orfs/results/asap7/fdm/base
ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(WORK)/orfs NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(RTL))"

# INPUTS OF EACH STAGE
# Besides these files, a stage depends on the stage before it and on its own
# section of flow/config.mk plus the sections that name no stage.
synth_files     = $(RTL) constraints/fdm.sdc
floorplan_files = flow/floorplan_size.tcl flow/scan_replace.tcl flow/macro_query.tcl flow/macro_place.tcl flow/pdn.tcl
place_files     = flow/scan_stitch.tcl flow/spare_place.tcl flow/pin_place.tcl flow/macro_query.tcl flow/pin_access.tcl flow/supply_connect.tcl
cts_files       = flow/pin_access.tcl flow/cts_prepare.tcl flow/cts_finish.tcl constraints/fdm.sdc
route_files     = flow/pin_access.tcl flow/route_layers.tcl
repair_files    = flow/route_repair.tcl flow/clock_balance.tcl flow/hold_round.tcl flow/pin_access.tcl flow/route_layers.tcl constraints/fdm.sdc
final_files     = flow/layer_rc.tcl

# A stage runs when the hash of its inputs differs from its stamp. The stamp
# is removed first, so a failed run is repeated next time.
# $(1) stage, $(2) stage before, $(3) config section, $(4) ORFS targets, $(5) results to save
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(STAMPS) $(OUT)
	@hash=$$$$(scripts/stage_hash.sh '$(3)' $(if $(2),$(STAMPS)/$(2),/dev/null) $($(1)_files)) || exit 1; \
	if [ "$$$$hash" = "$$$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date ($$$$hash)"; \
	else \
	  echo "$(1): running ($$$$hash)" && rm -f $(STAMPS)/$(1) && \
	  $(ORFS) $(4) && \
	  $(foreach pair,$(5),cp $(RESULTS)/$(subst :, $(OUT)/,$(pair)) &&) \
	  echo $$$$hash > $(STAMPS)/$(1); \
	fi
endef

$(eval $(call stage,synth,,SYNTHESIS,clean_synth synth,1_2_yosys.v:synth.v 1_synth.sdc:synth.sdc))
$(eval $(call stage,floorplan,synth,FLOORPLAN,do-floorplan,2_floorplan.odb:floorplan.odb))
$(eval $(call stage,place,floorplan,PLACEMENT,do-place,3_place.odb:placed.odb 3_place.sdc:placed.sdc))
$(eval $(call stage,cts,place,CLOCK TREE,do-cts,4_cts.odb:cts.odb 4_cts.sdc:cts.sdc))
$(eval $(call stage,route,cts,ROUTING,do-route,5_route.odb:routed.odb 5_route.sdc:routed.sdc))
# Hold and setup are repaired once more on the extracted wires, and the
# changed nets are routed again; a second pass (hold_round.tcl) repairs hold
# once more on the first pass's routed wires. The stage reads the ROUTING
# section through the route stage's stamp and its own REPAIR section. It reads the routed database saved by the
# route stage, so that a rerun starts from the same point.
$(eval $(call stage,repair,route,REPAIR,run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_repair \
  ROUTED_ODB=$(OUT)/routed.odb REPAIRED_ODB=$(RESULTS)/5_route.odb && \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_5_hold_round \
  ROUTE_EDIT_TCL=$(CURDIR)/flow/hold_round.tcl ROUTED_ODB=$(RESULTS)/5_route.odb REPAIRED_ODB=$(RESULTS)/5_route.odb,5_route.odb:repaired.odb))
$(eval $(call stage,final,repair,FINISHING,do-finish do-gds,6_final.odb:final.odb 6_final.v:final.v 6_final.gds:final.gds))

# STAGES BEYOND THE BASE
# The timing ECO, the patched synthesis and the two metal-only changes are
# stamped the same way, so that a release check covers all four databases.
# $(1) stage, $(2) stage before or empty, $(3) config section, $(4) make target
eco_files       = eco/eco_round.tcl eco/fdm_eco.sdc constraints/fdm.sdc flow/route_repair.tcl flow/pin_access.tcl \
                  flow/route_layers.tcl mk/eco.mk
fix_synth_files = $(RTL) eco/fix.patch constraints/fdm.sdc mk/fix.mk
fix_files       = eco/fix_edit.tcl flow/metal_fix.tcl flow/metal_fix_wires.tcl mk/metal_fix.mk
fix_base_files  = $(fix_files) constraints/fdm.sdc
fix_eco_files   = $(fix_files) eco/fdm_eco.sdc

define later_stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(STAMPS)
	@hash=$$$$(scripts/stage_hash.sh '$(3)' $(if $(2),$(STAMPS)/$(2),/dev/null) $($(1)_files)) || exit 1; \
	if [ "$$$$hash" = "$$$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date ($$$$hash)"; \
	else \
	  echo "$(1): running ($$$$hash)" && rm -f $(STAMPS)/$(1) && \
	  $(MAKE) --no-print-directory $(4) && \
	  echo $$$$hash > $(STAMPS)/$(1); \
	fi
endef

$(eval $(call later_stage,eco,final,REPAIR,eco-rounds))
$(eval $(call later_stage,fix_synth,,SYNTHESIS,fix-synth-run))
$(eval $(call later_stage,fix_base,final,ROUTING,metal-fix FIX_REV=base))
$(eval $(call later_stage,fix_eco,eco,ROUTING,metal-fix FIX_REV=eco))

# CI
# The check must also be seen to fail on a bad input:
#   make check-floorplan CONFIG=tests/cases/bad_floorplan.mk
#   make check-floorplan FLOORPLAN_EDIT=tests/cases/spares_removed.tcl
CONFIG ?= flow/config.mk
FLOORPLAN_EDIT ?=
PLACED_ODB ?= $(OUT)/placed.odb

# Checks that run for several databases side by side in make signoff keep
# their folders and logs apart by CHECK_TAG.
CHECK_TAG ?=
TAG_SUFFIX = $(if $(CHECK_TAG),_$(CHECK_TAG))

.PHONY: ci ci-flow check-floorplan
ci:
	scripts/ci.sh

ci-flow: place
	$(MAKE) check-floorplan

check-floorplan:
	$(ORFS) DESIGN_CONFIG=$(abspath $(CONFIG)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan$(TAG_SUFFIX) FLOORPLAN_ODB=$(OUT)/floorplan.odb PLACED_ODB=$(abspath $(PLACED_ODB)) \
	  FLOORPLAN_EDIT=$(if $(FLOORPLAN_EDIT),$(abspath $(FLOORPLAN_EDIT)))

.PHONY: clean
clean:
	rm -rf $(WORK)/orfs $(STAMPS) $(OUT)

# OWN CHECKS
# Both must also be seen to fail:
#   make reset-xcheck RESET_XCHECK_ARGS=+skip_reset=core
#   make check-slvt SLVT_LIMIT=5
RESET_XCHECK_ARGS ?=
RESET_XCHECK_DESIGN ?= design.json
SLVT_ODB ?= $(OUT)/placed.odb

.PHONY: reset-xcheck check-slvt
reset-xcheck:
	RESET_XCHECK_DIR=$(WORK)/reset_xcheck$(TAG_SUFFIX) RESET_XCHECK_DESIGN=$(RESET_XCHECK_DESIGN) \
	  scripts/reset_xcheck.sh $(RESET_XCHECK_ARGS)

check-slvt:
	SLVT_ODB=$(abspath $(SLVT_ODB)) openroad -no_init -no_splash -threads 1 -exit scripts/check_slvt.tcl

# The framer's x8 beat completion never sees a stale lane part (a proof on
# three RTL units); must also be seen to fail:
#   make prove-framer-part FRAMER_PART_EXPECT="proved proved proved"
.PHONY: prove-framer-part
prove-framer-part:
	FRAMER_PART_DIR=$(WORK)/framer_part tests/formal/framer_part.sh

# Scan shift through every chain of a database; must also be seen to fail:
#   make scan-shift SCAN_EDIT=tests/cases/scan_enable_open.tcl
SCAN_ODB ?= $(OUT)/placed.odb
SCAN_EDIT ?=

.PHONY: scan-shift
scan-shift:
	SCAN_SHIFT_DIR=$(WORK)/scan_shift$(TAG_SUFFIX) scripts/scan_shift.sh $(abspath $(SCAN_ODB)) $(SCAN_EDIT)

# SUPPLY FEED POINTS
# The bump array in signoff/fdm.bumps.toml follows the M9 straps of the
# floorplan. 'make bumps' writes it again; check-bumps fails when the committed
# file differs, and must also be seen to fail:
#   make check-bumps BUMPS_FILE=tests/cases/stale_bumps.toml
BUMPS_FILE ?= signoff/fdm.bumps.toml
BUMP_RUN    = openroad -no_init -no_splash -threads 1 -exit scripts/bump_sources.tcl

.PHONY: bumps check-bumps
bumps: floorplan
	BUMP_ODB=$(OUT)/floorplan.odb BUMP_TOML=$(CURDIR)/signoff/fdm.bumps.toml $(BUMP_RUN)

check-bumps: floorplan
	BUMP_ODB=$(OUT)/floorplan.odb BUMP_TOML=$(WORK)/bumps.toml $(BUMP_RUN)
	@if diff -u $(BUMPS_FILE) $(WORK)/bumps.toml; then \
	  echo "bumps: $(BUMPS_FILE) matches the floorplan"; \
	else \
	  echo "BUMPS CHECK FAILED: $(BUMPS_FILE) differs from the floorplan's bump array"; exit 1; \
	fi

# SIGN-OFF
# Rebuilds every stage to GDS, then signs off the four revisions in three
# groups side by side: the base, the timing ECO with its metal-only change,
# and the patched synthesis with the base's metal-only change. Every step
# runs; the target fails if any of them failed, and the summary lists each
# step's result. Each group's tools take GROUP_CORES threads.
SIGNOFF_LOG  = $(WORK)/signoff/steps.txt
GROUP_CORES ?= 5
SIGNOFF_RUN  = signoff run --record -j $(GROUP_CORES)
GROUP_MAKE   = $(MAKE) --no-print-directory NUM_CORES=$(GROUP_CORES)
ECO_ODB_FINAL = $(WORK)/eco/fdm_eco/final.odb

define signoff_step
echo "== $(1)"; if $(2); then echo "$(1): passed" >> $(SIGNOFF_LOG); else echo "$(1): FAILED" >> $(SIGNOFF_LOG); fi;
endef

define fix_checks
$(call signoff_step,clock-compare $(1),$(GROUP_MAKE) clock-compare FIX_REV=$(1) CLOCK_START_ODB=$(2) CLOCK_FIX_ODB=$(WORK)/fix/$(1)/final.odb CLOCK_SDC=$(3)) \
$(call signoff_step,check-floorplan $(1)_fix,$(GROUP_MAKE) check-floorplan CHECK_TAG=$(1)_fix PLACED_ODB=$(WORK)/fix/$(1)/final.odb) \
$(call signoff_step,check-slvt $(1)_fix,$(GROUP_MAKE) check-slvt SLVT_ODB=$(WORK)/fix/$(1)/final.odb) \
$(call signoff_step,scan-shift $(1)_fix,$(GROUP_MAKE) scan-shift CHECK_TAG=$(1)_fix SCAN_ODB=$(WORK)/fix/$(1)/final.odb) \
$(call signoff_step,views $(1)_fix,$(GROUP_MAKE) views REV=$(1)_fix)
endef

.PHONY: signoff
signoff: final
	@mkdir -p $(WORK)/signoff && rm -f $(SIGNOFF_LOG); \
	{ $(call signoff_step,signoff fdm,$(SIGNOFF_RUN) signoff/fdm.toml --out $(WORK)/signoff/fdm) \
	  $(call signoff_step,check-bumps,$(GROUP_MAKE) check-bumps) \
	  $(call signoff_step,check-floorplan,$(GROUP_MAKE) check-floorplan) \
	  $(call signoff_step,check-slvt base,$(GROUP_MAKE) check-slvt SLVT_ODB=$(OUT)/final.odb) \
	  $(call signoff_step,reset-xcheck,$(GROUP_MAKE) reset-xcheck) \
	  $(call signoff_step,scan-shift base,$(GROUP_MAKE) scan-shift SCAN_ODB=$(OUT)/final.odb) \
	  $(call signoff_step,clock-report,$(GROUP_MAKE) clock-report CLOCK_ODB=$(OUT)/final.odb) \
	  $(call signoff_step,views base,$(GROUP_MAKE) views REV=base) \
	} > $(WORK)/signoff/group_base.log 2>&1 & \
	{ $(call signoff_step,eco,$(GROUP_MAKE) eco) \
	  $(call signoff_step,check-eco,$(GROUP_MAKE) check-eco) \
	  $(call signoff_step,check-slvt eco,$(GROUP_MAKE) check-slvt SLVT_ODB=$(ECO_ODB_FINAL)) \
	  $(call signoff_step,scan-shift eco,$(GROUP_MAKE) scan-shift CHECK_TAG=eco SCAN_ODB=$(ECO_ODB_FINAL)) \
	  $(call signoff_step,fix eco,$(GROUP_MAKE) fix_eco) \
	  $(call signoff_step,signoff fdm_eco,$(SIGNOFF_RUN) signoff/fdm_eco.toml --out $(WORK)/signoff/fdm_eco) \
	  $(call signoff_step,views eco,$(GROUP_MAKE) views REV=eco) \
	  $(call signoff_step,signoff fdm_eco_fix,$(SIGNOFF_RUN) signoff/fdm_eco_fix.toml --out $(WORK)/signoff/fdm_eco_fix) \
	  $(call fix_checks,eco,$(ECO_ODB_FINAL),eco/fdm_eco.sdc) \
	} > $(WORK)/signoff/group_eco.log 2>&1 & \
	{ $(call signoff_step,fix synthesis,$(GROUP_MAKE) fix_synth) \
	  $(call signoff_step,fix base,$(GROUP_MAKE) fix_base) \
	  $(call signoff_step,reset-xcheck fix,$(GROUP_MAKE) reset-xcheck CHECK_TAG=fix RESET_XCHECK_DESIGN=$(WORK)/fix/source/design.json) \
	  $(call signoff_step,signoff fdm_fix,$(SIGNOFF_RUN) signoff/fdm_fix.toml --out $(WORK)/signoff/fdm_fix) \
	  $(call fix_checks,base,$(OUT)/final.odb,constraints/fdm.sdc) \
	} > $(WORK)/signoff/group_fix.log 2>&1 & \
	wait; cat $(SIGNOFF_LOG); ! grep -q FAILED $(SIGNOFF_LOG)

include mk/eco.mk mk/views.mk mk/pictures.mk mk/fix.mk mk/metal_fix.mk
