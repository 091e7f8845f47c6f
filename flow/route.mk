# ----------------------------------------------------------------------
# route.mk
# Clock tree, routing and final views of the MME
# ----------------------------------------------------------------------
# Included by the top Makefile after the placement stages.

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT      := klayout
PYTHON       := $(or $(PYTHON_EXE),python3)
VT_TAGS      := $(patsubst %VT,%,$(MME_VT))
SRAM_MASTERS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64

ROUTE_HELPERS := scripts/stage_report.tcl flow/clock_balance.tcl flow/scan_order.tcl

.PHONY: cts grt route final gds eco-timing eco-swap layout-route

# Each stage is timed, and its run time and peak memory go to a file
# beside the log. The third argument sets the stage's environment.
define timed_stage
	@mkdir -p $(LOGS)
	@echo "openroad flow/$(1).tcl > $(LOGS)/$(2).log"
	@cd $(MME_ROOT) && $(3) /usr/bin/time -f "%e s elapsed, %M kB peak" -o $(LOGS)/$(2).time \
	  $(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
	  || { tail -n 40 $(LOGS)/$(2).log; exit 1; }
	@cat $(LOGS)/$(2).time
endef

# ======================================================================
# Clock tree
# ======================================================================

$(BUILD)/5_cts.sha256: $(BUILD)/4_place.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/cts.tcl $(ROUTE_HELPERS) $(CONSTRAINTS))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sha256 | $(BUILD)/4_place.odb
	$(call timed_stage,cts,5_cts)

# ======================================================================
# Global and detailed routing
# ======================================================================

$(BUILD)/5_grt.sha256: $(BUILD)/5_cts.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/global_route.tcl $(ROUTE_HELPERS) $(CONSTRAINTS))

$(BUILD)/5_grt.odb: $(BUILD)/5_grt.sha256 | $(BUILD)/5_cts.odb
	$(call timed_stage,global_route,5_grt)

# The number of router passes is part of the stage's inputs
$(BUILD)/5_route.sha256: $(BUILD)/5_grt.sha256 FORCE
	@mkdir -p $(@D)
	@cd $(MME_ROOT) && { sha256sum $< flow/common.tcl flow/detail_route.tcl; echo "$(MME_VT)"; \
	  echo "router passes $(or $(DROUTE_END_ITER),64)"; openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/5_route.odb: $(BUILD)/5_route.sha256 | $(BUILD)/5_grt.odb
	$(call timed_stage,detail_route,5_route)

# ======================================================================
# Fill and final views
# ======================================================================

$(BUILD)/6_final.sha256: $(BUILD)/5_route.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/final.tcl $(ROUTE_HELPERS) $(CONSTRAINTS))

$(BUILD)/6_final.odb: $(BUILD)/6_final.sha256 | $(BUILD)/5_route.odb
	$(call timed_stage,final,6_final)

# The technology file names its LEFs relative to the DEF's folder, so it
# is written into the build folder beside the DEF. Streamed from
# elsewhere, the GDS would lose its vias with only a warning.
define klayout_tech
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ \
	  --reference-dir $(1) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
endef

$(BUILD)/klayout.lyt: $(BUILD)/6_final.sha256
	$(call klayout_tech,$(BUILD))

# The SRAMs have no layout in the kit and stay empty cells. Any other
# empty cell fails the merge. The stream is written under a name that
# ends in .gds, since KLayout takes the format from it. The arguments
# are the stage and its build folder, which holds the DEF and the
# technology file.
define stream
	@mkdir -p $(2)/logs
	cd $(2) && GDS_ALLOW_EMPTY='^($(subst $(eval) ,|,$(SRAM_MASTERS)))$$' \
	  /usr/bin/time -f "%e s elapsed, %M kB peak" -o $(2)/logs/$(1)_gds.time \
	  $(KLAYOUT) -zz \
	  -rd design_name=mme \
	  -rd in_def=$(2)/$(1).def \
	  -rd in_files="$(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	  -rd seal_file="" \
	  -rd out_file=$(2)/$(1).tmp.gds \
	  -rd tech_file=$(2)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/$(1)_gds.log 2>&1 \
	  || { rm -f $(2)/$(1).tmp.gds; tail -n 40 $(2)/logs/$(1)_gds.log; exit 1; }
	@if grep -q "^\[ERROR\]" $(2)/logs/$(1)_gds.log; then \
	  grep "^\[ERROR\]" $(2)/logs/$(1)_gds.log | head -20; \
	  rm -f $(2)/$(1).tmp.gds; exit 1; fi
	mv $(2)/$(1).tmp.gds $(2)/$(1).gds
	@cat $(2)/logs/$(1)_gds.time
endef

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	$(call stream,6_final,$(BUILD))

# ======================================================================
# Timing ECO on the routed database
# ======================================================================

# Repair on extracted wires, legalization of the changed cells and an
# incremental route. The block is signed off from this database.
$(BUILD)/7_eco_grt.sha256: $(BUILD)/6_final.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/eco_extract.tcl flow/eco_timing.tcl $(ROUTE_HELPERS) $(CONSTRAINTS))

$(BUILD)/7_eco_grt.odb: $(BUILD)/7_eco_grt.sha256 | $(BUILD)/6_final.odb
	$(call timed_stage,eco_extract,7_eco_extract)
	$(call timed_stage,eco_timing,7_eco_repair)

$(BUILD)/7_eco.sha256: $(BUILD)/7_eco_grt.sha256 FORCE
	$(call digest,$< flow/common.tcl flow/eco_route.tcl scripts/stage_report.tcl $(CONSTRAINTS))

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.sha256 $(BUILD)/7_eco_grt.odb
	$(call timed_stage,eco_route,7_eco)

$(BUILD)/7_eco.gds: $(BUILD)/7_eco.odb $(BUILD)/klayout.lyt
	$(call stream,7_eco,$(BUILD))

# ======================================================================
# Threshold-voltage swaps on the routed database
# ======================================================================

# The last hold, setup and slew misses, mended by flavor swaps that keep
# every wire, on the extraction of the input's own session. The input is
# the final stage's database, so that the block is routed once from
# scratch (about 150 minutes); SWAP_INPUT=7_eco takes the timing ECO's
# database instead, which is routed a second time. The block is signed
# off from this database.
SWAP_INPUT ?= 6_final
# Flavor swaps of clock leaf buffers, 0 to leave the tree as routed
SWAP_CLOCK ?= 1

$(BUILD)/8_swap.sha256: $(BUILD)/$(SWAP_INPUT).sha256 FORCE
	@mkdir -p $(@D)
	@cd $(MME_ROOT) && { sha256sum $< flow/common.tcl flow/eco_swap.tcl flow/clock_balance.tcl scripts/stage_report.tcl $(CONSTRAINTS); \
	  echo "$(MME_VT)"; echo "swap input $(SWAP_INPUT)"; echo "clock swaps $(SWAP_CLOCK)"; \
	  openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/8_swap.odb: $(BUILD)/8_swap.sha256 | $(BUILD)/$(SWAP_INPUT).odb
	$(call timed_stage,eco_swap,8_swap,MME_SWAP_INPUT=$(SWAP_INPUT).odb MME_SWAP_CLOCK=$(SWAP_CLOCK))

$(BUILD)/8_swap.gds: $(BUILD)/8_swap.odb $(BUILD)/klayout.lyt
	$(call stream,8_swap,$(BUILD))

cts:   $(BUILD)/5_cts.odb
grt:   $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds:   $(BUILD)/6_final.gds
eco-timing: $(BUILD)/7_eco.gds
eco-swap:   $(BUILD)/8_swap.gds

# ======================================================================
# Layout picture of the routed block
# ======================================================================

layout-route: $(BUILD)/8_swap.odb
	cd $(MME_ROOT) && QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(BUILD)/8_swap.odb \
	  LAYOUT_IMAGE=$(BUILD)/reports/8_swap.png $(OPENROAD) scripts/route_image.tcl
