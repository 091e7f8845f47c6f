# ----------------------------------------------------------------------
# Makefile
# Synthesis, physical flow and checks of the MME
# ----------------------------------------------------------------------

include flow/synth.mk

BUILD    := $(BUILD_DIR)
LOGS     := $(BUILD)/logs
OPENROAD := openroad -no_init -exit
SIGNOFF  := signoff

export MME_BUILD   := $(BUILD)
export MME_NETLIST := $(SYNTH_NETLIST)
export MME_SDC     := constraints/func.sdc
export MME_VT      := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(MME_ROOT)/flow/config.mk)
export FLOW_HOME

CONSTRAINTS := $(wildcard $(MME_ROOT)/constraints/*.sdc) /opt/signoff/sdc.tcl

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: floorplan pdn scan gpl place layout model \
        check-floorplan check-floorplan-bad ci-place

# ======================================================================
# Stage digests
# ======================================================================

# A stage reruns when its digest changes. The digest covers the stage's
# own inputs, the digest of the stage before it, the threshold voltages
# and the tool, and is rewritten only when that content changes.
define digest
	@mkdir -p $(@D)
	@cd $(MME_ROOT) && { sha256sum $(1); echo "$(MME_VT)"; openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage writes its log, and prints the end of it when it fails
define stage
	@mkdir -p $(LOGS)
	@echo "openroad flow/$(1).tcl > $(LOGS)/$(2).log"
	@cd $(MME_ROOT) && $(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
	  || { tail -n 40 $(LOGS)/$(2).log; exit 1; }
endef

# ======================================================================
# Physical flow
# ======================================================================

$(BUILD)/2_floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call digest,$(SYNTH_NETLIST) flow/common.tcl flow/floorplan.tcl flow/outline.txt flow/pins.tcl flow/pin_order.txt)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(call stage,floorplan,2_floorplan)

$(BUILD)/3_pdn.sha256: $(BUILD)/2_floorplan.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/pdn.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha256 | $(BUILD)/2_floorplan.odb
	$(call stage,pdn,3_pdn)

$(BUILD)/3_scan.sha256: $(BUILD)/3_pdn.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/scan.tcl)

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.sha256 | $(BUILD)/3_pdn.odb
	$(call stage,scan,3_scan)

$(BUILD)/4_gpl.sha256: $(BUILD)/3_scan.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/global_place.tcl $(CONSTRAINTS))

$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.sha256 | $(BUILD)/3_scan.odb
	$(call stage,global_place,4_gpl)

$(BUILD)/4_place.sha256: $(BUILD)/4_gpl.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/place.tcl $(CONSTRAINTS))

$(BUILD)/4_place.odb: $(BUILD)/4_place.sha256 | $(BUILD)/4_gpl.odb
	$(call stage,place,4_place)

floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/3_scan.odb
gpl:       $(BUILD)/4_gpl.odb
place:     $(BUILD)/4_place.odb

include flow/route.mk
include flow/eco.mk
include flow/views.mk

# ======================================================================
# Checks
# ======================================================================

# Floorplan and scan targets on the globally placed design
check-floorplan: $(BUILD)/4_gpl.odb
	cd $(MME_ROOT) && CHECK_DB=$(BUILD)/4_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one fault of each kind, which must fail
# with every fault named
check-floorplan-bad: $(BUILD)/4_gpl.odb
	@mkdir -p $(LOGS)
	@cd $(MME_ROOT) && CHECK_DB=$(BUILD)/4_gpl.odb \
	  $(OPENROAD) tests/cases/floorplan_faults.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(LOGS)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan passed a faulty design"; exit 1; fi; \
	  for item in outline utilization halo pin-order macro-orientation scan-flops routing-layers; do \
	    grep -q "^FAIL $$item" $(LOGS)/check_floorplan_bad.log \
	      || { echo "check_floorplan missed the $$item fault"; exit 1; }; \
	  done; \
	  grep -q "^  .* is routed on M8" $(LOGS)/check_floorplan_bad.log \
	    || { echo "check_floorplan missed the signal wire on M8"; exit 1; }; \
	  echo "check_floorplan failed on every fault, as it must"

# CI: flow through global placement with its gates, the early sign-off
# and the floorplan check
ci-place: $(BUILD)/4_gpl.odb
	cd $(MME_ROOT) && $(SIGNOFF) run signoff/mme.toml --early $(BUILD)/4_gpl.odb
	$(MAKE) --no-print-directory check-floorplan

# ======================================================================
# Layout picture
# ======================================================================

layout: $(BUILD)/4_place.odb
	cd $(MME_ROOT) && QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(BUILD)/4_place.odb \
	  $(OPENROAD) scripts/layout_image.tcl

# ======================================================================
# Protocol models
# ======================================================================

model:
	$(MAKE) -C model

# ======================================================================
# Function and own checks
# ======================================================================

.PHONY: ci bench signoff xprop xprop-bad scan-check scan-check-bad measure measure-bad \
        reset-starts reset-starts-bad short-queue-bad bank-queue-bad \
        prove-dispatch-kind prove-dispatch-kind-bad pause-bound-bad own-verdict-bad

# The test command of the README
ci:
	cd $(MME_ROOT) && scripts/ci.sh

# Every stage that changed, the small views that the sign-off run
# compares with the committed ones, then the whole sign-off run and the
# own checks on the final layout; a failing own check that a row
# own/mme/STEP of signoff/pending lists is open (scripts/own_verdict.py)
signoff: $(BUILD)/8_swap.odb $(BUILD)/8_swap.gds
	$(MAKE) --no-print-directory views-small
	cd $(MME_ROOT) && scripts/signoff.sh $(BUILD) 8_swap

bench:
	cd $(MME_ROOT) && $(SIGNOFF) run signoff/mme.toml --only lock,design,bench --out build/bench

xprop:
	cd $(MME_ROOT) && scripts/xprop.sh rtl

xprop-bad:
	cd $(MME_ROOT) && tests/cases/xprop_ungated_ready.sh
	cd $(MME_ROOT) && tests/cases/xprop_unreset_front.sh

# Reset test on the RTL of both designs from twelve random starts
reset-starts:
	cd $(MME_ROOT) && scripts/reset_starts.sh design.json build/checks/reset_starts
	cd $(MME_ROOT) && scripts/reset_starts.sh eco/design.json build/checks/reset_starts_eco

# Faults after reset, which the sequencer and merge checks must stop
reset-starts-bad:
	cd $(MME_ROOT) && tests/cases/reset_check_faults.sh

# The short result queue's former stop level, which short_queue must fail
short-queue-bad:
	cd $(MME_ROOT) && tests/cases/short_queue_old_stop.sh design.json
	cd $(MME_ROOT) && tests/cases/short_queue_old_stop.sh eco/design.json

# The bank queue's former depth, at which bank_queue must fail
bank-queue-bad:
	cd $(MME_ROOT) && tests/cases/bank_queue_old_depth.sh design.json
	cd $(MME_ROOT) && tests/cases/bank_queue_old_depth.sh eco/design.json

# No time request reaches the dispatch station, an unbounded proof on
# both designs
prove-dispatch-kind:
	cd $(MME_ROOT) && scripts/prove_dispatch_kind.sh design.json build/checks/dispatch_kind
	cd $(MME_ROOT) && scripts/prove_dispatch_kind.sh eco/design.json build/checks/dispatch_kind_eco

# An ingress that issues time headers, on which the proof must fail
prove-dispatch-kind-bad:
	cd $(MME_ROOT) && tests/cases/dispatch_kind_time_issued.sh design.json
	cd $(MME_ROOT) && tests/cases/dispatch_kind_time_issued.sh eco/design.json

# The bench's ingress stop check with one cycle per held request, which
# migrate_traffic must fail in both designs
pause-bound-bad:
	cd $(MME_ROOT) && tests/cases/pause_bound_small.sh design.json
	cd $(MME_ROOT) && tests/cases/pause_bound_small.sh eco/design.json

# The verdict of make signoff's own checks on planted results and
# pending rows: unlisted failures and wrong rows must fail it
own-verdict-bad:
	cd $(MME_ROOT) && tests/cases/own_verdict_cases.sh

scan-check: $(BUILD)/4_place.odb
	cd $(MME_ROOT) && scripts/scan_shift.sh $(BUILD)/4_place.odb

scan-check-bad: scan-check
	cd $(MME_ROOT) && tests/cases/scan_shift_reordered.sh

measure: $(BUILD)/4_place.odb
	cd $(MME_ROOT) && MEASURE_DB=$(BUILD)/4_place.odb $(OPENROAD) scripts/measure_vt.tcl

measure-bad:
	cd $(MME_ROOT) && ! MEASURE_NETLIST=tests/cases/measure_vt_slvt.v $(OPENROAD) scripts/measure_vt.tcl
	cd $(MME_ROOT) && tests/cases/measure_clock_no_tree.sh
