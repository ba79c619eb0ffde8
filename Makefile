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
SLICE_VIEWS := slow fast typical
SLICE_ABSTRACT := $(SLICE_BUILD)/hrw_slice.lef $(foreach view,$(SLICE_VIEWS),$(SLICE_BUILD)/hrw_slice_$(view).lib)

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-congestion slice-clock-tree slice-global-route slice-detail-route slice-eco slice-eco-skew slice-eco-vt slice-final slice-gds slice-abstract slice-ci slice-place-checks slice-place-checks-fault slice-early slice-clean
slice: slice-place slice-congestion
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-place: $(SLICE_BUILD)/4_place.odb
slice-congestion: $(SLICE_BUILD)/reports/congestion.txt
slice-clock-tree: $(SLICE_BUILD)/5_clock_tree.odb
slice-global-route: $(SLICE_BUILD)/6_1_global_route.odb
slice-detail-route: $(SLICE_BUILD)/6_2_detail_route.odb
slice-eco: $(SLICE_BUILD)/6_3_eco.odb
slice-eco-skew: $(SLICE_BUILD)/6_3c_eco.odb
slice-eco-vt: $(SLICE_BUILD)/6_3d_eco.odb
slice-final: $(SLICE_BUILD)/6_final.odb
slice-gds: $(SLICE_BUILD)/6_final.gds
slice-abstract: $(SLICE_ABSTRACT)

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

# Clock tree, with setup and hold repair on the propagated clock
$(SLICE_STAMPS)/clock_tree: $(SLICE_BUILD)/4_place.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/clock_tree.tcl $(SLICE_COMMON) flow/common/clock.tcl flow/common/scan_order.tcl,$(SLICE_THREADS))

$(SLICE_BUILD)/5_clock_tree.odb: $(SLICE_STAMPS)/clock_tree
	$(call run_stage,$(SLICE_LOGS)/5_clock_tree.log,3600,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/clock_tree.tcl)

# Global route on M2 to M6, repaired on its parasitics
$(SLICE_STAMPS)/global_route: $(SLICE_BUILD)/5_clock_tree.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/global_route.tcl $(SLICE_COMMON) flow/common/clock.tcl,$(SLICE_THREADS))

$(SLICE_BUILD)/6_1_global_route.odb: $(SLICE_STAMPS)/global_route
	$(call run_stage,$(SLICE_LOGS)/6_1_global_route.log,3600,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/global_route.tcl)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(SLICE_LOGS)/6_1_global_route.log | tail -n 14 > $(SLICE_BUILD)/reports/global_route_overflow.txt

# Detailed route, fill, final database and GDS
$(SLICE_STAMPS)/detail_route: $(SLICE_BUILD)/6_1_global_route.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/detail_route.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/6_2_detail_route.odb: $(SLICE_STAMPS)/detail_route
	$(call run_stage,$(SLICE_LOGS)/6_2_detail_route.log,7200,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/detail_route.tcl)

# Timing ECO on the routed database, on parasitics extracted beforehand
$(SLICE_BUILD)/6_2_detail_route.spef: $(SLICE_STAMPS)/detail_route $(SLICE_BUILD)/6_2_detail_route.odb
	$(call run_stage,$(SLICE_LOGS)/6_2_extract.log,1800,env EXTRACT_DB=$(SLICE_BUILD)/6_2_detail_route.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit flow/common/extract.tcl)

$(SLICE_STAMPS)/eco: $(SLICE_BUILD)/6_2_detail_route.odb $(SLICE_BUILD)/6_2_detail_route.spef FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/eco.tcl flow/common/eco_checks.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/6_3_eco.odb: $(SLICE_STAMPS)/eco
	$(call run_stage,$(SLICE_LOGS)/6_3_eco.log,5400,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/eco.tcl)

# A second round on the first round's routed and extracted database: the
# first round's repair counted +10 ps on the parasitics that it estimates for
# the nets it changes, and the extracted slice read -18.0 ps (run 19).
$(SLICE_BUILD)/6_3_eco.spef: $(SLICE_STAMPS)/eco $(SLICE_BUILD)/6_3_eco.odb
	$(call run_stage,$(SLICE_LOGS)/6_3_extract.log,1800,env EXTRACT_DB=$(SLICE_BUILD)/6_3_eco.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit flow/common/extract.tcl)

$(SLICE_STAMPS)/eco2: $(SLICE_BUILD)/6_3_eco.odb $(SLICE_BUILD)/6_3_eco.spef FORCE
	$(call content_stamp,$@,$< $(SLICE_BUILD)/6_3_eco.spef $(SLICE_SDC) flow/slice/eco.tcl flow/common/eco_checks.tcl $(SLICE_COMMON),$(SLICE_THREADS))

# The round runs the same script in a folder of its own, where the first
# round's database and SPEF stand in for the detailed route's.
$(SLICE_BUILD)/6_3b_eco.odb: $(SLICE_STAMPS)/eco2
	@mkdir -p $(SLICE_BUILD)/eco2/reports
	@ln -sfn ../6_3_eco.odb $(SLICE_BUILD)/eco2/6_2_detail_route.odb
	@ln -sfn ../6_3_eco.spef $(SLICE_BUILD)/eco2/6_2_detail_route.spef
	$(call run_stage,$(SLICE_LOGS)/6_3b_eco.log,5400,$(SLICE_ENV) SLICE_BUILD=$(SLICE_BUILD)/eco2 $(OPENROAD) -no_init -exit flow/slice/eco.tcl)
	@mv $(SLICE_BUILD)/eco2/6_3_eco.odb $@

# Useful skew on the second round's routed and extracted database: a clock
# buffer ahead of the registers that capture the last late paths (see the
# script).
$(SLICE_BUILD)/6_3b_eco.spef: $(SLICE_STAMPS)/eco2 $(SLICE_BUILD)/6_3b_eco.odb
	$(call run_stage,$(SLICE_LOGS)/6_3b_extract.log,1800,env EXTRACT_DB=$(SLICE_BUILD)/6_3b_eco.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit flow/common/extract.tcl)

$(SLICE_STAMPS)/eco_skew: $(SLICE_BUILD)/6_3b_eco.odb $(SLICE_BUILD)/6_3b_eco.spef FORCE
	$(call content_stamp,$@,$< $(SLICE_BUILD)/6_3b_eco.spef $(SLICE_SDC) flow/slice/eco_skew.tcl flow/common/eco_checks.tcl flow/common/eco_route.tcl flow/common/clock.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/6_3c_eco.odb: $(SLICE_STAMPS)/eco_skew
	$(call run_stage,$(SLICE_LOGS)/6_3c_eco_skew.log,3600,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/eco_skew.tcl)

# Threshold-voltage swaps on the useful-skew stage's routed and extracted
# database, with every wire kept (see the script).
$(SLICE_BUILD)/6_3c_eco.spef: $(SLICE_STAMPS)/eco_skew $(SLICE_BUILD)/6_3c_eco.odb
	$(call run_stage,$(SLICE_LOGS)/6_3c_extract.log,1800,env EXTRACT_DB=$(SLICE_BUILD)/6_3c_eco.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit flow/common/extract.tcl)

$(SLICE_STAMPS)/eco_vt: $(SLICE_BUILD)/6_3c_eco.odb $(SLICE_BUILD)/6_3c_eco.spef FORCE
	$(call content_stamp,$@,$< $(SLICE_BUILD)/6_3c_eco.spef $(SLICE_SDC) flow/slice/eco_vt.tcl flow/common/eco_checks.tcl flow/common/clock.tcl $(SLICE_COMMON),$(SLICE_THREADS))

$(SLICE_BUILD)/6_3d_eco.odb: $(SLICE_STAMPS)/eco_vt
	$(call run_stage,$(SLICE_LOGS)/6_3d_eco_vt_choose.log,3600,$(SLICE_ENV) ECO_VT_STEP=choose $(OPENROAD) -no_init -exit flow/slice/eco_vt.tcl)
	$(call run_stage,$(SLICE_LOGS)/6_3d_eco_vt_def.log,1800,$(SLICE_ENV) ECO_VT_STEP=def $(OPENROAD) -no_init -exit flow/slice/eco_vt.tcl)
	$(call run_stage,$(SLICE_LOGS)/6_3d_eco_vt_load.log,1800,$(SLICE_ENV) ECO_VT_STEP=load $(OPENROAD) -no_init -exit flow/slice/eco_vt.tcl)

$(SLICE_STAMPS)/finish: $(SLICE_BUILD)/6_3d_eco.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/finish.tcl $(SLICE_COMMON) flow/common/clock.tcl,$(SLICE_THREADS))

$(SLICE_BUILD)/6_final.odb: $(SLICE_STAMPS)/finish
	$(call run_stage,$(SLICE_LOGS)/6_4_finish.log,1800,$(SLICE_ENV) $(OPENROAD) -no_init -exit flow/slice/finish.tcl)

$(SLICE_STAMPS)/gds: $(SLICE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,$(SLICE_BUILD)/6_final.def scripts/stream_gds.py,)

$(SLICE_BUILD)/6_final.gds: $(SLICE_STAMPS)/gds
	$(call run_stage,$(SLICE_LOGS)/6_5_gds.log,1800,$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(SLICE_BUILD)/6_final.def -rd gds=$@)

# Abstract for the top: the LEF and a Liberty view for each corner, each
# written in an OpenROAD session of its own, from the routed slice unless an
# earlier stage is named.
SLICE_ABSTRACT_STAGE ?= 6_final

$(SLICE_STAMPS)/abstract: $(SLICE_BUILD)/$(SLICE_ABSTRACT_STAGE).odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/abstract.tcl $(SLICE_COMMON),$(SLICE_THREADS) $(SLICE_ABSTRACT_STAGE))

$(SLICE_BUILD)/hrw_slice.lef: $(SLICE_STAMPS)/abstract
	$(call run_stage,$(SLICE_LOGS)/7_abstract_lef.log,900,$(SLICE_ENV) SLICE_ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) SLICE_VIEW=lef $(OPENROAD) -no_init -exit flow/slice/abstract.tcl)

$(SLICE_BUILD)/hrw_slice_%.lib: $(SLICE_STAMPS)/abstract
	$(call run_stage,$(SLICE_LOGS)/7_abstract_$*.log,900,$(SLICE_ENV) SLICE_ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) SLICE_VIEW=$* $(OPENROAD) -no_init -exit flow/slice/abstract.tcl)

# Early abstract: the same views written from the slice's clock-tree stage
# into a folder of their own, so that the top's layout can start on them
# while the slice is routed (TOP_SLICE_LAYOUT_BUILD=$(SLICE_EARLY)). Its
# clock latency comes from the placement estimate, not the routed slice;
# the top's final stages take the routed slice's views.
SLICE_EARLY_STAGE := 5_clock_tree
SLICE_EARLY := $(SLICE_BUILD)/early
SLICE_EARLY_ABSTRACT := $(SLICE_EARLY)/hrw_slice.lef $(foreach view,$(SLICE_VIEWS),$(SLICE_EARLY)/hrw_slice_$(view).lib)

.PHONY: slice-early-abstract
slice-early-abstract: $(SLICE_EARLY_ABSTRACT)

$(SLICE_STAMPS)/abstract_early: $(SLICE_BUILD)/$(SLICE_EARLY_STAGE).odb FORCE
	$(call content_stamp,$@,$< $(SLICE_SDC) flow/slice/abstract.tcl $(SLICE_COMMON),$(SLICE_THREADS) $(SLICE_EARLY_STAGE))

$(SLICE_EARLY)/hrw_slice.lef: $(SLICE_STAMPS)/abstract_early
	$(call run_stage,$(SLICE_LOGS)/7_early_abstract_lef.log,900,$(SLICE_ENV) SLICE_ABSTRACT_STAGE=$(SLICE_EARLY_STAGE) SLICE_ABSTRACT_OUT=$(SLICE_EARLY) SLICE_VIEW=lef $(OPENROAD) -no_init -exit flow/slice/abstract.tcl)

$(SLICE_EARLY)/hrw_slice_%.lib: $(SLICE_STAMPS)/abstract_early
	$(call run_stage,$(SLICE_LOGS)/7_early_abstract_$*.log,900,$(SLICE_ENV) SLICE_ABSTRACT_STAGE=$(SLICE_EARLY_STAGE) SLICE_ABSTRACT_OUT=$(SLICE_EARLY) SLICE_VIEW=$* $(OPENROAD) -no_init -exit flow/slice/abstract.tcl)

# Continuous integration: the flow through global placement in its own
# folder, which fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, in every mode's
# constraints.
SLICE_CI_BUILD ?= build/ci/hrw_slice
SLICE_CHECK_SDC := $(SLICE_SDC) constraints/hrw_slice_func.sdc constraints/hrw_slice_shift.sdc

slice-ci:
	$(MAKE) SLICE_BUILD=$(SLICE_CI_BUILD) slice-place-checks

# $(call check_place,SDC,LOG) runs the placed database checks on one mode's
# constraints.
check_place = { $(SLICE_ENV) CHECK_SDC=$(1) timeout 900 $(OPENROAD) -no_init -exit flow/slice/check_place.tcl > $(2) 2>&1 \
	&& grep -q "placed database checks: pass" $(2); }

slice-place-checks: $(SLICE_BUILD)/4_1_global_place.odb
	@for sdc in $(SLICE_CHECK_SDC); do \
	  log=$(SLICE_LOGS)/check_place_$$(basename $$sdc .sdc).log; \
	  echo "check_place $$sdc"; \
	  if ! $(call check_place,$$sdc,$$log); then \
	    grep -i "error" $$log | tail -5; echo "failed: $$log"; exit 1; \
	  fi; \
	done

# The checks must fail on shift constraints under which one clock gate
# passes no edge, as the kit's gate does when its own Liberty is read.
slice-place-checks-fault: $(SLICE_BUILD)/4_1_global_place.odb
	@log=$(SLICE_LOGS)/check_place_fault_shift.log; \
	echo "check_place tests/faults/hrw_slice_shift_gate_shut.sdc, which must fail"; \
	if $(call check_place,tests/faults/hrw_slice_shift_gate_shut.sdc,$$log); then \
	  echo "passed on a bad input: $$log"; exit 1; \
	fi; \
	grep -E "^Error|unclocked|unconstrained" $$log | head -3

# Sign-off's early checks on the placed database, once its configuration exists.
slice-early: $(SLICE_BUILD)/4_place.odb $(MACRO_POWER_VIEWS)
	@if [ ! -f signoff/hrw_slice.toml ]; then echo "signoff/hrw_slice.toml does not exist"; exit 1; fi
	$(SIGNOFF) run signoff/hrw_slice.toml --early $<

slice-clean:
	rm -rf $(SLICE_BUILD)

-include flow/top/top.mk
include model/model.mk
include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk
