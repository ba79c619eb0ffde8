# hrw_top flow: one script a stage, each redone only when the content of its inputs changes

TOP_BUILD ?= build/hrw_top
TOP_SDC ?= constraints/hrw_top.sdc
TOP_PERIOD_PS ?= 943
TOP_SLICE_BUILD ?= build/hrw_slice
# The slice views that the top is laid out on, from its floorplan to its
# detailed route: those written from the slice's clock-tree stage (make
# slice-early-abstract), so that the top's layout runs while the slice is
# routed. Every stage from the first ECO round on takes the routed slice's
# views in TOP_SLICE_BUILD, whose LEF must fit the layout's (see
# same_slice_lef), so that the rounds repair the timing of the slice that is
# handed over. TOP_SLICE_LAYOUT_BUILD=$(TOP_SLICE_BUILD) lays the top out on
# the routed slice's views from its floorplan.
TOP_SLICE_LAYOUT_BUILD ?= $(TOP_SLICE_BUILD)/early
TOP_SLICE_LEF ?= $(TOP_SLICE_LAYOUT_BUILD)/hrw_slice.lef
TOP_SLICE_LIB_SS ?= $(TOP_SLICE_LAYOUT_BUILD)/hrw_slice_slow.lib
TOP_SLICE_LIB_FF ?= $(TOP_SLICE_LAYOUT_BUILD)/hrw_slice_fast.lib
TOP_SLICE_LIB_TT ?= $(TOP_SLICE_LAYOUT_BUILD)/hrw_slice_typical.lib
TOP_FINAL_SLICE_LEF := $(TOP_SLICE_BUILD)/hrw_slice.lef
TOP_FINAL_SLICE_LIB_SS := $(TOP_SLICE_BUILD)/hrw_slice_slow.lib
TOP_FINAL_SLICE_LIB_FF := $(TOP_SLICE_BUILD)/hrw_slice_fast.lib
TOP_FINAL_SLICE_LIB_TT := $(TOP_SLICE_BUILD)/hrw_slice_typical.lib
TOP_SLICE_GDS ?= $(TOP_SLICE_BUILD)/6_final.gds
TOP_RTL ?= rtl/hrw_pkg.sv $(filter-out rtl/hrw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export TOP_BUILD TOP_SDC TOP_PERIOD_PS TOP_SLICE_LEF TOP_SLICE_LIB_SS TOP_SLICE_LIB_FF TOP_SLICE_LIB_TT TOP_RTL

# Eight threads at this level, fixed so that runs repeat exactly.
TOP_THREADS := 8
TOP_OPENROAD := $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit

TOP_COMMON := flow/common/platform.tcl flow/common/scan.tcl
TOP_LOAD := flow/top/load.tcl $(TOP_COMMON) $(TOP_SDC) constraints/hrw_top_func.sdc $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_FF)
TOP_LOAD_FINAL := flow/top/load.tcl $(TOP_COMMON) $(TOP_SDC) constraints/hrw_top_func.sdc $(TOP_FINAL_SLICE_LEF) $(TOP_FINAL_SLICE_LIB_SS) $(TOP_FINAL_SLICE_LIB_FF)
TOP_FINAL_ENV := env TOP_SLICE_LEF=$(TOP_FINAL_SLICE_LEF) TOP_SLICE_LIB_SS=$(TOP_FINAL_SLICE_LIB_SS) TOP_SLICE_LIB_FF=$(TOP_FINAL_SLICE_LIB_FF) TOP_SLICE_LIB_TT=$(TOP_FINAL_SLICE_LIB_TT)
# The final stages stop unless the final slice LEF has the pins of the one
# laid out on, and obstructions within its own (scripts/lef_within.py).
define same_slice_lef
@python3 scripts/lef_within.py $(TOP_FINAL_SLICE_LEF) $(TOP_SLICE_LEF)
endef

# Each stage depends on a stamp of its inputs' content and settings.
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_TIME_LIMIT := 3600
# Stages that run the detailed router over the whole top: the detailed route
# and each ECO round, which routes every signal net of a slice again once
# any of them changes (flow/top/eco.tcl). At eight threads each took about
# two hours on this machine (run 32), past the two hours first allowed.
TOP_ROUTE_TIME_LIMIT := 14400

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

$(TOP_STAMPS)/place: flow/top/place.tcl flow/top/scan_path.tcl $(TOP_LOAD) $(TOP_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$@,flow/top/place.tcl flow/top/scan_path.tcl $(TOP_LOAD) $(TOP_BUILD)/3_pdn.odb,$(TOP_THREADS))

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place
	$(call run_stage,$(TOP_LOGS)/place.log,$(TOP_TIME_LIMIT),$(TOP_OPENROAD) flow/top/place.tcl)

# Trial global route of the placed design, to judge the floorplan
$(TOP_STAMPS)/groute: flow/top/groute.tcl flow/top/channel.tcl $(TOP_LOAD) $(TOP_BUILD)/4_place.odb FORCE
	$(call content_stamp,$@,flow/top/groute.tcl flow/top/channel.tcl $(TOP_LOAD) $(TOP_BUILD)/4_place.odb,$(TOP_THREADS))

$(TOP_BUILD)/5_groute.odb: $(TOP_STAMPS)/groute
	$(call run_stage,$(TOP_LOGS)/groute.log,$(TOP_TIME_LIMIT),$(TOP_OPENROAD) flow/top/groute.tcl)

# Clock tree, global and detailed route, fill and GDS
$(TOP_STAMPS)/clock_tree: flow/top/clock_tree.tcl flow/top/delay_chain.tcl flow/common/clock.tcl $(TOP_LOAD) $(TOP_BUILD)/4_place.odb FORCE
	$(call content_stamp,$@,flow/top/clock_tree.tcl flow/top/delay_chain.tcl flow/common/clock.tcl $(TOP_LOAD) $(TOP_BUILD)/4_place.odb,$(TOP_THREADS))

$(TOP_BUILD)/5_clock_tree.odb: $(TOP_STAMPS)/clock_tree
	$(call run_stage,$(TOP_LOGS)/clock_tree.log,$(TOP_TIME_LIMIT),$(TOP_OPENROAD) flow/top/clock_tree.tcl)

$(TOP_STAMPS)/global_route: flow/top/global_route.tcl flow/top/channel.tcl flow/top/clock_balance.tcl flow/top/delay_chain.tcl flow/common/clock.tcl $(TOP_LOAD) $(TOP_BUILD)/5_clock_tree.odb FORCE
	$(call content_stamp,$@,flow/top/global_route.tcl flow/top/channel.tcl flow/top/clock_balance.tcl flow/top/delay_chain.tcl flow/common/clock.tcl $(TOP_LOAD) $(TOP_BUILD)/5_clock_tree.odb,$(TOP_THREADS))

$(TOP_BUILD)/6_1_global_route.odb: $(TOP_STAMPS)/global_route
	$(call run_stage,$(TOP_LOGS)/global_route.log,$(TOP_TIME_LIMIT),$(TOP_OPENROAD) flow/top/global_route.tcl)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_LOGS)/global_route.log | tail -n 14 > $(TOP_BUILD)/reports/global_route_overflow.txt

$(TOP_STAMPS)/detail_route: flow/top/detail_route.tcl $(TOP_LOAD) $(TOP_BUILD)/6_1_global_route.odb FORCE
	$(call content_stamp,$@,flow/top/detail_route.tcl $(TOP_LOAD) $(TOP_BUILD)/6_1_global_route.odb,$(TOP_THREADS))

$(TOP_BUILD)/6_2_detail_route.odb: $(TOP_STAMPS)/detail_route
	$(call run_stage,$(TOP_LOGS)/detail_route.log,$(TOP_ROUTE_TIME_LIMIT),$(TOP_OPENROAD) flow/top/detail_route.tcl)

$(TOP_BUILD)/6_2_detail_route.spef: $(TOP_STAMPS)/detail_route $(TOP_BUILD)/6_2_detail_route.odb
	$(call run_stage,$(TOP_LOGS)/extract.log,$(TOP_TIME_LIMIT),env EXTRACT_DB=$(TOP_BUILD)/6_2_detail_route.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit flow/common/extract.tcl)

# One-corner timing, as sign-off times it (flow/top/hold_corner.tcl): each
# mode at each corner in a session of its own lists every register data pin
# and slice input with its hold and setup slack, on the routed database for
# the ECO round and on the ECO round's database for the threshold-voltage
# stage. With SS and FF in one session the flow's port budgets count from
# one arrival for both corners, and the ECO round read the egress-ready
# inputs' hold as met where sign-off read -27.8 ps at FF.
TOP_CORNER_VIEWS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
TOP_CORNER_INPUTS := flow/top/hold_corner.tcl flow/common/open_gates.tcl $(TOP_LOAD_FINAL) $(TOP_FINAL_SLICE_LIB_TT) constraints/hrw_top_shift.sdc
TOP_ROUTE_CORNER_REPORTS := $(foreach view,$(TOP_CORNER_VIEWS),$(TOP_BUILD)/reports/route_$(view).txt)
TOP_ECO_CORNER_REPORTS := $(foreach view,$(TOP_CORNER_VIEWS),$(TOP_BUILD)/reports/eco_$(view).txt)
# a session's mode and corner from its view's name
corner_session = env TOP_SDC=constraints/hrw_top_$(word 1,$(subst _, ,$(1))).sdc HOLD_CORNER=$(word 2,$(subst _, ,$(1)))

$(TOP_STAMPS)/route_%: $(TOP_CORNER_INPUTS) $(TOP_BUILD)/6_2_detail_route.odb $(TOP_BUILD)/6_2_detail_route.spef FORCE
	$(same_slice_lef)
	$(call content_stamp,$@,$(TOP_CORNER_INPUTS) $(TOP_BUILD)/6_2_detail_route.odb $(TOP_BUILD)/6_2_detail_route.spef,$*)

$(TOP_BUILD)/reports/route_%.txt: $(TOP_STAMPS)/route_%
	$(call run_stage,$(TOP_LOGS)/route_$*.log,$(TOP_TIME_LIMIT),$(call corner_session,$*) HOLD_DB=$(TOP_BUILD)/6_2_detail_route.odb HOLD_SPEF=$(TOP_BUILD)/6_2_detail_route.spef HOLD_OUT=$@ $(TOP_FINAL_ENV) $(OPENROAD) -threads 2 -no_init -exit flow/top/hold_corner.tcl)

$(TOP_STAMPS)/eco_%: $(TOP_CORNER_INPUTS) $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/6_3_eco.spef FORCE
	$(same_slice_lef)
	$(call content_stamp,$@,$(TOP_CORNER_INPUTS) $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/6_3_eco.spef,$*)

$(TOP_BUILD)/reports/eco_%.txt: $(TOP_STAMPS)/eco_%
	$(call run_stage,$(TOP_LOGS)/eco_$*.log,$(TOP_TIME_LIMIT),$(call corner_session,$*) HOLD_DB=$(TOP_BUILD)/6_3_eco.odb HOLD_SPEF=$(TOP_BUILD)/6_3_eco.spef HOLD_OUT=$@ $(TOP_FINAL_ENV) $(OPENROAD) -threads 2 -no_init -exit flow/top/hold_corner.tcl)

# Make keeps the one-corner stamps, which it would take for intermediates
# and delete, so that a later make ran the sessions again.
.SECONDARY: $(foreach view,$(TOP_CORNER_VIEWS),$(TOP_STAMPS)/route_$(view) $(TOP_STAMPS)/eco_$(view))

$(TOP_STAMPS)/eco: flow/top/eco.tcl flow/top/corner_slacks.tcl flow/top/walls.tcl flow/common/eco_checks.tcl flow/top/clock_balance.tcl flow/top/delay_chain.tcl flow/common/clock.tcl $(TOP_LOAD_FINAL) $(TOP_BUILD)/6_2_detail_route.odb $(TOP_BUILD)/6_2_detail_route.spef $(TOP_ROUTE_CORNER_REPORTS) FORCE
	$(same_slice_lef)
	$(call content_stamp,$@,flow/top/eco.tcl flow/top/corner_slacks.tcl flow/top/walls.tcl flow/common/eco_checks.tcl flow/top/clock_balance.tcl flow/top/delay_chain.tcl flow/common/clock.tcl $(TOP_LOAD_FINAL) $(TOP_BUILD)/6_2_detail_route.odb $(TOP_BUILD)/6_2_detail_route.spef $(TOP_ROUTE_CORNER_REPORTS),$(TOP_THREADS))

$(TOP_BUILD)/6_3_eco.odb: $(TOP_STAMPS)/eco
	$(call run_stage,$(TOP_LOGS)/eco.log,$(TOP_ROUTE_TIME_LIMIT),$(TOP_FINAL_ENV) TOP_CORNER_REPORTS="$(TOP_ROUTE_CORNER_REPORTS)" $(TOP_OPENROAD) flow/top/eco.tcl)

# A second round on the first round's routed and extracted database, as at
# the slice: the first round repaired setup to +3.2 ps on its own timing, and
# the reroute of its 3,224 changed nets took the extracted top to -22.4 ps and
# left one pin over the slew limit that its repair had not seen (run 21).
$(TOP_BUILD)/6_3_eco.spef: $(TOP_STAMPS)/eco $(TOP_BUILD)/6_3_eco.odb
	$(call run_stage,$(TOP_LOGS)/extract_eco.log,$(TOP_TIME_LIMIT),env EXTRACT_DB=$(TOP_BUILD)/6_3_eco.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit flow/common/extract.tcl)

$(TOP_STAMPS)/eco2: flow/top/eco2.tcl flow/top/eco.tcl flow/top/corner_slacks.tcl flow/top/walls.tcl flow/common/eco_checks.tcl flow/top/clock_balance.tcl flow/top/delay_chain.tcl flow/common/clock.tcl $(TOP_LOAD_FINAL) $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/6_3_eco.spef $(TOP_ECO_CORNER_REPORTS) FORCE
	$(same_slice_lef)
	$(call content_stamp,$@,flow/top/eco2.tcl flow/top/eco.tcl flow/top/corner_slacks.tcl flow/top/walls.tcl flow/common/eco_checks.tcl flow/top/clock_balance.tcl flow/top/delay_chain.tcl flow/common/clock.tcl $(TOP_LOAD_FINAL) $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/6_3_eco.spef $(TOP_ECO_CORNER_REPORTS),$(TOP_THREADS))

# The round runs the same script (through flow/top/eco2.tcl, which leaves the
# resizer's buffer removal out) in a folder of its own, where the first
# round's database and SPEF stand in for the detailed route's.
$(TOP_BUILD)/6_3b_eco.odb: $(TOP_STAMPS)/eco2
	@mkdir -p $(TOP_BUILD)/eco2/reports
	@ln -sfn ../6_3_eco.odb $(TOP_BUILD)/eco2/6_2_detail_route.odb
	@ln -sfn ../6_3_eco.spef $(TOP_BUILD)/eco2/6_2_detail_route.spef
	$(call run_stage,$(TOP_LOGS)/eco2.log,$(TOP_ROUTE_TIME_LIMIT),$(TOP_FINAL_ENV) TOP_CORNER_REPORTS="$(TOP_ECO_CORNER_REPORTS)" TOP_BUILD=$(TOP_BUILD)/eco2 $(TOP_OPENROAD) flow/top/eco2.tcl)
	@mv $(TOP_BUILD)/eco2/6_3_eco.odb $@

$(TOP_BUILD)/6_3b_eco.spef: $(TOP_STAMPS)/eco2 $(TOP_BUILD)/6_3b_eco.odb
	$(call run_stage,$(TOP_LOGS)/extract_eco2.log,$(TOP_TIME_LIMIT),env EXTRACT_DB=$(TOP_BUILD)/6_3b_eco.odb EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit flow/common/extract.tcl)

# A threshold-voltage stage on the ECO round's routed and extracted
# database chooses cells to change flavour (flow/top/eco_vt.tcl): SLVT on
# the last late paths, RVT on the last short ones of the one-corner
# sessions. The finish stage's DEF takes the swaps, so no wire moves.
$(TOP_STAMPS)/eco_vt: flow/top/eco_vt.tcl flow/top/corner_slacks.tcl flow/common/vt_swaps.tcl $(TOP_LOAD_FINAL) $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/6_3_eco.spef $(TOP_ECO_CORNER_REPORTS) FORCE
	$(same_slice_lef)
	$(call content_stamp,$@,flow/top/eco_vt.tcl flow/top/corner_slacks.tcl flow/common/vt_swaps.tcl $(TOP_LOAD_FINAL) $(TOP_BUILD)/6_3_eco.odb $(TOP_BUILD)/6_3_eco.spef $(TOP_ECO_CORNER_REPORTS),$(TOP_THREADS))

$(TOP_BUILD)/6_3v_swaps.txt: $(TOP_STAMPS)/eco_vt
	$(call run_stage,$(TOP_LOGS)/eco_vt.log,$(TOP_TIME_LIMIT),$(TOP_FINAL_ENV) TOP_CORNER_REPORTS="$(TOP_ECO_CORNER_REPORTS)" $(TOP_OPENROAD) flow/top/eco_vt.tcl)

# The finish stage takes the ECO round's database with the stage's swaps
# (TOP_FINISH_FROM=6_3b_eco takes a second round's, 6_2_detail_route the
# routed database without an ECO, both without swaps). The ECO reads the
# routed database with its guides; read from the DEF, it had no global
# route for the nets that it left alone, and its detailed route dropped
# their wires, so it fails on any net that loses its wires.
# The final ECO passes of earlier tops (flow/top/eco_fix.tcl, eco_fix2.tcl
# and eco_fix3.tcl) are not part of this build; the Makefile of commit
# 78d064c runs them.
TOP_FINISH_FROM ?= 6_3_eco
export TOP_FINISH_FROM
TOP_VT_SWAPS := $(if $(filter 6_3_eco,$(TOP_FINISH_FROM)),$(TOP_BUILD)/6_3v_swaps.txt)
$(TOP_STAMPS)/finish: flow/top/finish.tcl flow/top/to_def.tcl flow/common/vt_swaps.tcl $(TOP_LOAD_FINAL) $(TOP_BUILD)/$(TOP_FINISH_FROM).odb $(TOP_VT_SWAPS) FORCE
	$(same_slice_lef)
	$(call content_stamp,$@,flow/top/finish.tcl flow/top/to_def.tcl flow/common/vt_swaps.tcl $(TOP_LOAD_FINAL) $(TOP_BUILD)/$(TOP_FINISH_FROM).odb $(TOP_VT_SWAPS),$(TOP_THREADS) $(TOP_FINISH_FROM))

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/finish
	$(call run_stage,$(TOP_LOGS)/finish.log,$(TOP_TIME_LIMIT),$(TOP_FINAL_ENV) sh -c 'TOP_VT_SWAPS=$(TOP_VT_SWAPS) TOP_DEF_FROM=$(TOP_BUILD)/$(TOP_FINISH_FROM).odb TOP_DEF_TO=$(TOP_BUILD)/6_finish_input.def $(TOP_OPENROAD) flow/top/to_def.tcl && $(TOP_OPENROAD) flow/top/finish.tcl')

$(TOP_STAMPS)/gds: $(TOP_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,$(TOP_BUILD)/6_final.def scripts/stream_gds.py $(TOP_FINAL_SLICE_LEF) $(TOP_SLICE_GDS),)

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds
	$(call run_stage,$(TOP_LOGS)/gds.log,$(TOP_TIME_LIMIT),$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(TOP_BUILD)/6_final.def -rd gds=$@ -rd lefs=$(TOP_FINAL_SLICE_LEF) -rd layouts=$(TOP_SLICE_GDS))

.PHONY: top-synth top-floorplan top-pdn top-place top-groute top-clock-tree top-global-route top-detail-route top-eco top-eco2 top-eco-vt top-final top-gds
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-groute: $(TOP_BUILD)/5_groute.odb
top-clock-tree: $(TOP_BUILD)/5_clock_tree.odb
top-global-route: $(TOP_BUILD)/6_1_global_route.odb
top-detail-route: $(TOP_BUILD)/6_2_detail_route.odb
top-eco: $(TOP_BUILD)/6_3_eco.odb
top-eco2: $(TOP_BUILD)/6_3b_eco.odb
top-eco-vt: $(TOP_BUILD)/6_3v_swaps.txt
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# Continuous integration takes the top through synthesis only, into a folder
# of its own, since the slice's views do not exist at that point.
TOP_CI_BUILD ?= build/ci/hrw_top

.PHONY: top-ci
top-ci:
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(TOP_CI_BUILD)
