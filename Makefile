# Rainy-HRW build

SHELL := /bin/bash
.DEFAULT_GOAL := slice

include flow/common/flow.mk

# hrw_slice
SLICE_BUILD ?= build/hrw_slice
SLICE_TOP_ONLY := $(addprefix rtl/,hrw_top.sv hrw_ingress.sv hrw_spine_stage.sv hrw_axil.sv hrw_regs.sv hrw_tod.sv hrw_clock_div.sv hrw_reset_sync.sv)
SLICE_RTL ?= rtl/hrw_pkg.sv $(filter-out rtl/hrw_pkg.sv $(SLICE_TOP_ONLY),$(sort $(wildcard rtl/*.sv)))
SLICE_SDC := constraints/hrw_slice.sdc
SLICE_PERIOD_PS := 943
SLICE_THREADS := 8
SLICE_COMMON := $(FLOW_COMMON) flow/common/checks.tcl
SLICE_ENV := env SLICE_BUILD=$(SLICE_BUILD) SLICE_RTL="$(SLICE_RTL)" SLICE_SDC=$(SLICE_SDC) \
	SLICE_PERIOD_PS=$(SLICE_PERIOD_PS) FLOW_THREADS=$(SLICE_THREADS) FLOW_HOME=$(FLOW_HOME)
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_LOGS := $(SLICE_BUILD)/logs

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-congestion slice-early slice-clean
slice: slice-place slice-congestion
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-place: $(SLICE_BUILD)/4_place.odb
slice-congestion: $(SLICE_BUILD)/reports/congestion.txt

$(SLICE_STAMPS)/synth: FORCE
	$(call content_stamp,$@,$(SLICE_RTL) flow/slice/synth.tcl flow/common/platform.tcl,$(SLICE_RTL) $(SLICE_PERIOD_PS))

$(SLICE_BUILD)/1_synth.v: $(SLICE_STAMPS)/synth
	@rm -f $(SLICE_BUILD)/reports/summary.txt
	$(call run_stage,$(SLICE_LOGS)/1_synth.log,1800,$(SLICE_ENV) $(YOSYS) -c flow/slice/synth.tcl)

$(SLICE_STAMPS)/floorplan: $(SLICE_BUILD)/1_synth.v FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/floorplan.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan
	$(call run_stage,$(SLICE_LOGS)/2_floorplan.log,900,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/floorplan.tcl)

$(SLICE_STAMPS)/pdn: $(SLICE_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/pdn.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_STAMPS)/pdn
	$(call run_stage,$(SLICE_LOGS)/3_pdn.log,900,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/pdn.tcl)

# Placement: each step saves its database, and a step that has not converged
# within its limit is stopped.
$(SLICE_STAMPS)/global_place: $(SLICE_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/global_place.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/4_1_global_place.odb: $(SLICE_STAMPS)/global_place
	$(call run_stage,$(SLICE_LOGS)/4_1_global_place.log,2400,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/global_place.tcl)

$(SLICE_STAMPS)/resize: $(SLICE_BUILD)/4_1_global_place.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/resize.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/4_2_resize.odb: $(SLICE_STAMPS)/resize
	$(call run_stage,$(SLICE_LOGS)/4_2_resize.log,1800,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/resize.tcl)

$(SLICE_STAMPS)/repair_timing: $(SLICE_BUILD)/4_2_resize.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/repair_timing.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/4_place.odb: $(SLICE_STAMPS)/repair_timing
	$(call run_stage,$(SLICE_LOGS)/4_3_repair_timing.log,2400,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/repair_timing.tcl)

$(SLICE_STAMPS)/congestion: $(SLICE_BUILD)/4_place.odb FORCE
	$(call content_stamp,$@,$< flow/slice/congestion.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/reports/congestion.txt: $(SLICE_STAMPS)/congestion
	$(call run_stage,$(SLICE_LOGS)/4_4_congestion.log,1800,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/congestion.tcl)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(SLICE_LOGS)/4_4_congestion.log > $@

# Sign-off's early checks on the placed database, once its configuration exists.
slice-early: $(SLICE_BUILD)/4_place.odb
	@if [ ! -f signoff/hrw_slice.toml ]; then echo "signoff/hrw_slice.toml does not exist"; exit 1; fi
	$(SIGNOFF) run signoff/hrw_slice.toml --early $<

slice-clean:
	rm -rf $(SLICE_BUILD)

-include flow/top/top.mk
