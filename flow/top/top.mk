# hrw_top flow: one script a stage, each redone only when the content of its inputs changes

TOP_BUILD ?= build/hrw_top
TOP_SDC ?= constraints/hrw_top.sdc
TOP_PERIOD_PS ?= 943
TOP_SLICE_BUILD ?= build/hrw_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_BUILD)/hrw_slice.lef
TOP_SLICE_LIB_SS ?= $(TOP_SLICE_BUILD)/hrw_slice_slow.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_BUILD)/hrw_slice_fast.lib
TOP_RTL ?= rtl/hrw_pkg.sv $(filter-out rtl/hrw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export TOP_BUILD TOP_SDC TOP_PERIOD_PS TOP_SLICE_LEF TOP_SLICE_LIB_SS TOP_SLICE_LIB_FF TOP_RTL

# Four threads at this level, fixed so that runs repeat exactly.
TOP_THREADS := 4
TOP_OPENROAD := $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit

TOP_COMMON := flow/common/platform.tcl
TOP_LOAD := flow/top/load.tcl $(TOP_COMMON) $(TOP_SDC) constraints/hrw_top_func.sdc $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)

# Each stage depends on a stamp of its inputs' content and settings.
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_TIME_LIMIT := 3600

$(TOP_STAMPS)/synth: flow/top/synth.tcl $(TOP_COMMON) $(TOP_RTL) FORCE
	$(call content_stamp,$@,flow/top/synth.tcl $(TOP_COMMON) $(TOP_RTL),$(TOP_RTL) $(TOP_PERIOD_PS))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	$(call run_stage,$(TOP_LOGS)/synth.log,$(TOP_TIME_LIMIT),$(YOSYS) -c flow/top/synth.tcl)

$(TOP_STAMPS)/floorplan: flow/top/floorplan.tcl $(TOP_LOAD) $(TOP_BUILD)/1_synth.v FORCE
	$(call content_stamp,$@,flow/top/floorplan.tcl $(TOP_LOAD) $(TOP_BUILD)/1_synth.v,$(TOP_THREADS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call run_stage,$(TOP_LOGS)/floorplan.log,$(TOP_TIME_LIMIT),$(TOP_OPENROAD) flow/top/floorplan.tcl)

$(TOP_STAMPS)/pdn: flow/top/pdn.tcl $(TOP_LOAD) $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$@,flow/top/pdn.tcl $(TOP_LOAD) $(TOP_BUILD)/2_floorplan.odb,$(TOP_THREADS))

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn
	$(call run_stage,$(TOP_LOGS)/pdn.log,$(TOP_TIME_LIMIT),$(TOP_OPENROAD) flow/top/pdn.tcl)

$(TOP_STAMPS)/place: flow/top/place.tcl $(TOP_LOAD) $(TOP_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$@,flow/top/place.tcl $(TOP_LOAD) $(TOP_BUILD)/3_pdn.odb,$(TOP_THREADS))

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place
	$(call run_stage,$(TOP_LOGS)/place.log,$(TOP_TIME_LIMIT),$(TOP_OPENROAD) flow/top/place.tcl)

$(TOP_STAMPS)/groute: flow/top/groute.tcl $(TOP_LOAD) $(TOP_BUILD)/4_place.odb FORCE
	$(call content_stamp,$@,flow/top/groute.tcl $(TOP_LOAD) $(TOP_BUILD)/4_place.odb,$(TOP_THREADS))

$(TOP_BUILD)/5_groute.odb: $(TOP_STAMPS)/groute
	$(call run_stage,$(TOP_LOGS)/groute.log,$(TOP_TIME_LIMIT),$(TOP_OPENROAD) flow/top/groute.tcl)

.PHONY: top-synth top-floorplan top-pdn top-place top-groute
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-groute: $(TOP_BUILD)/5_groute.odb

# Continuous integration takes the top through synthesis only, into a folder
# of its own, since the slice's views do not exist at that point.
TOP_CI_BUILD ?= build/ci/hrw_top

.PHONY: top-ci
top-ci:
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(TOP_CI_BUILD)
