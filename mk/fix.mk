# FIX REVISIONS
# The next stepping's functional change is eco/fix.patch, applied to a copy of
# the RTL, testbench and model, so that the frozen sources keep building the
# base. Sign-off takes every path in design.json from the project root, so the
# copy's design.json names the patched files by their absolute paths and keeps
# the specification, flow and constraints of the project.
FIX_DIR    := $(WORK)/fix
FIX_SOURCE := $(FIX_DIR)/source
FIX_OLD    := $(FIX_DIR)/old_rtl
FIX_PATCH  ?= eco/fix.patch
FIX_BENCH  ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])' 2>/dev/null)

# An offset or fuzzy hunk fails as well, because the change must be exactly
# the one that the metal-only ECO is mapped on.
# $(1) folder of the copy
define fix_copy
rm -rf $(1) $(1).patch.log
mkdir -p $(1)
cp --parents $(RTL) $(FIX_BENCH) $(1)
cd $(1) && patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
  < $(abspath $(FIX_PATCH)) > $(1).patch.log 2>&1; status=$$?; cat $(1).patch.log; \
if [ $$status -ne 0 ] || grep -q Hunk $(1).patch.log; then \
  echo "FIX PATCH FAILED: $(FIX_PATCH) does not apply cleanly"; exit 1; \
fi
sed -e 's:"\(rtl\|tb\)/:"$(1)/\1/:' design.json > $(1)/design.json
endef

.PHONY: fix-source fix-bench-rejects-old-rtl fix-synth-run
fix-source:
	$(call fix_copy,$(FIX_SOURCE))

# The patched RTL is synthesized as the base is, in a flow variant of its own.
# Its netlist is what equivalence compares both changed layouts with.
FIX_SYNTH_RESULTS := $(FIX_DIR)/orfs/results/asap7/fdm/fix

fix-synth-run: fix-source
	$(ORFS) WORK_HOME=$(FIX_DIR)/orfs FLOW_VARIANT=fix VERILOG_FILES="$(addprefix $(FIX_SOURCE)/,$(RTL))" clean_synth synth
	cp $(FIX_SYNTH_RESULTS)/1_2_yosys.v $(FIX_DIR)/synth.v

# The patched testbench must fail on release 1.2's RTL, on the port of a route
# miss in the routes and flit68 runs and on the ID read in both.
FIX_OLD_OUT  = $(FIX_DIR)/old_rtl_signoff
FIX_OLD_RUNS = $(FIX_OLD_OUT)/bench/run.test=routes.log $(FIX_OLD_OUT)/bench/run.test=flit68.log

fix-bench-rejects-old-rtl:
	$(call fix_copy,$(FIX_OLD))
	cp --parents $(RTL) $(FIX_OLD)
	signoff run signoff/fdm_fix.toml -D fix_source=$(FIX_OLD) --only design,bench -j $(NUM_CORES) \
	  --out $(FIX_OLD_OUT) > $(FIX_OLD_OUT).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|N/A) |^SIGNOFF' $(FIX_OLD_OUT).log; \
	if [ $$status -ne 1 ]; then \
	  echo "FIX BENCH CHECK FAILED: sign-off exited with $$status, not with a bench failure"; exit 1; \
	fi; \
	for log in $(FIX_OLD_RUNS); do \
	  if ! grep -m1 'port [0-9]* on a route miss, expected 0' $$log || ! grep -m1 'ID reads 46444d31, expected 46444d32' $$log; then \
	    echo "FIX BENCH CHECK FAILED: $$log does not report the port of a route miss and the ID"; exit 1; \
	  fi; \
	done
	@echo "fix bench rejects the release RTL on the port of a route miss and on the ID"
