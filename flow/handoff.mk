# Hand-off views of both levels, from the final databases and sign-off's outputs

HANDOFF_BUILD ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_SLICE_BUILD ?= $(SLICE_BUILD)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_SIGNOFF ?= $(SIGNOFF_BUILD)
HANDOFF_FLAT ?= build/targets
HANDOFF_PYTHON ?= python3
HANDOFF_OPENROAD := $(OPENROAD) -no_init -exit
HANDOFF_ENV := env HANDOFF_THREADS=1 HANDOFF_OUT=$(HANDOFF_BUILD) HANDOFF_WORK=$(HANDOFF_WORK)

HANDOFF_LEVELS := hrw_slice hrw_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_FLAT_CORNERS := SS FF
handoff_corner_slow := SS
handoff_corner_typical := TT
handoff_corner_fast := FF
handoff_view_SS := slow
handoff_view_TT := typical
handoff_view_FF := fast
handoff_db_hrw_slice = $(HANDOFF_SLICE_BUILD)/6_final.odb
handoff_db_hrw_top = $(HANDOFF_TOP_BUILD)/6_final.odb

# IR pictures run from no drop to each level's share of the limit, in percent
handoff_ir_scale_hrw_slice := 0.4
handoff_ir_scale_hrw_top := 2.0
handoff_ir_pixel_hrw_slice := 0.5
handoff_ir_pixel_hrw_top := 1.0

HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/sdc/$(level).$(mode).$(corner).sdc)))
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/lib/hrw_top_$(handoff_view_$(corner)).lib)
HANDOFF_STEPS := $(HANDOFF_WORK)/gds.done $(addprefix $(HANDOFF_WORK)/views_,$(addsuffix .done,$(HANDOFF_LEVELS))) \
	$(addprefix $(HANDOFF_WORK)/ir_,$(addsuffix .done,$(HANDOFF_LEVELS))) $(HANDOFF_WORK)/copies.done \
	$(HANDOFF_TOP_LIBS) $(HANDOFF_SDC)

.PHONY: handoff handoff-inputs handoff-views

# The folder is built afresh each time, so that no view of an earlier run
# can stand in for one that failed.
handoff: $(SLICE_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds $(SLICE_ABSTRACT)
	@rm -rf $(HANDOFF_BUILD) $(HANDOFF_WORK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-inputs && \
	$(MAKE) --no-print-directory -j 2 handoff-views && \
	$(HANDOFF_PYTHON) scripts/handoff/manifest.py $(HANDOFF_BUILD) && \
	echo "handoff: $(HANDOFF_BUILD) built in $$(( $$(date +%s) - start )) s"

handoff-inputs:
	@$(HANDOFF_PYTHON) scripts/handoff/inputs.py --slice-build $(HANDOFF_SLICE_BUILD) --top-build $(HANDOFF_TOP_BUILD) \
	  --signoff $(HANDOFF_SIGNOFF) --flat $(HANDOFF_FLAT)

handoff-views: $(HANDOFF_STEPS)

# GDS of both levels, the slices merged into the top
$(HANDOFF_WORK)/gds.done:
	$(call run_stage,$(HANDOFF_WORK)/logs/gds.log,1800,$(KLAYOUT) -zz -r scripts/handoff/merge_gds.py \
	  -rd top=$(HANDOFF_TOP_BUILD)/6_final.gds -rd block=$(HANDOFF_SLICE_BUILD)/6_final.gds -rd out=$(HANDOFF_BUILD)/gds)
	@grep merge_gds $(HANDOFF_WORK)/logs/gds.log
	@touch $@

# netlists, and the top's LEF
$(HANDOFF_WORK)/views_%.done:
	$(call run_stage,$(HANDOFF_WORK)/logs/views_$*.log,1800,$(HANDOFF_ENV) HANDOFF_LEVEL=$* HANDOFF_DB=$(handoff_db_$*) \
	  $(HANDOFF_OPENROAD) scripts/handoff/views.tcl)
	@touch $@

# The top's Liberty view, one session per corner
$(HANDOFF_BUILD)/lib/hrw_top_%.lib:
	@mkdir -p $(@D)
	$(call run_stage,$(HANDOFF_WORK)/logs/lib_hrw_top_$*.log,1800,$(HANDOFF_ENV) HANDOFF_CORNER=$(handoff_corner_$*) \
	  HANDOFF_DB=$(handoff_db_hrw_top) HANDOFF_SLICE_LIB=$(HANDOFF_SLICE_BUILD)/hrw_slice_$*.lib \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/hrw_top/parasitics/$(handoff_corner_$*).spef \
	  HANDOFF_SDC=$(HANDOFF_SIGNOFF)/hrw_top/timing/func/$(handoff_corner_$*)/effective.sdc HANDOFF_LIB=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/top_model.tcl)

# Constraints of each level, mode and corner; the stem is LEVEL.MODE.CORNER.
handoff_level = $(word 1,$(subst ., ,$*))
handoff_mode = $(word 2,$(subst ., ,$*))
handoff_corner = $(word 3,$(subst ., ,$*))
handoff_block_lib = $(if $(filter hrw_top,$(handoff_level)),$(HANDOFF_SLICE_BUILD)/hrw_slice_$(handoff_view_$(handoff_corner)).lib)

$(HANDOFF_BUILD)/sdc/%.sdc:
	@mkdir -p $(@D)
	$(call run_stage,$(HANDOFF_WORK)/logs/sdc_$*.log,1800,$(HANDOFF_ENV) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
	  HANDOFF_DB=$(handoff_db_$(handoff_level)) HANDOFF_SLICE_LIB=$(handoff_block_lib) \
	  HANDOFF_EFFECTIVE=$(HANDOFF_SIGNOFF)/$(handoff_level)/timing/$(handoff_mode)/$(handoff_corner)/effective.sdc HANDOFF_SDC=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/sdc.tcl)
	@$(HANDOFF_PYTHON) scripts/handoff/check_sdc.py $@

# IR drop tables and pictures
$(HANDOFF_WORK)/ir_%.done:
	$(call run_stage,$(HANDOFF_WORK)/logs/ir_$*.log,900,$(HANDOFF_PYTHON) scripts/handoff/ir_map.py $(HANDOFF_SIGNOFF)/$* \
	  $(HANDOFF_BUILD)/ir --level $* --full-scale $(handoff_ir_scale_$*) --micron-per-pixel $(handoff_ir_pixel_$*))
	@cat $(HANDOFF_WORK)/logs/ir_$*.log
	@touch $@

# Views taken as the flow and sign-off left them: the slice's LEF and
# Liberty, the bump map, the parasitics, the activity, and the timing
# reports with the flat ones.
$(HANDOFF_WORK)/copies.done:
	@mkdir -p $(addprefix $(HANDOFF_BUILD)/,lef lib bumps spef timing/flat)
	cp $(HANDOFF_SLICE_BUILD)/hrw_slice.lef $(HANDOFF_BUILD)/lef/
	cp $(HANDOFF_TOP_BUILD)/3_bumps.csv $(HANDOFF_BUILD)/bumps/hrw_top.bumps.csv
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_BUILD)/hrw_slice_$(handoff_view_$(corner)).lib) $(HANDOFF_BUILD)/lib/
	@for level in $(HANDOFF_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef $(HANDOFF_BUILD)/spef/$$level.$$corner.spef || exit 1; \
	    for mode in $(HANDOFF_MODES); do \
	      mkdir -p $(HANDOFF_BUILD)/timing/$$level/$$mode/$$corner; \
	      cp $(HANDOFF_SIGNOFF)/$$level/timing/$$mode/$$corner/*.rpt $(HANDOFF_BUILD)/timing/$$level/$$mode/$$corner/ || exit 1; \
	    done; \
	  done; \
	done
	cp $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_FLAT)/flat_$(mode)_$(corner).txt)) $(HANDOFF_BUILD)/timing/flat/
	$(HANDOFF_PYTHON) scripts/handoff/activity.py $(HANDOFF_SIGNOFF) $(HANDOFF_BUILD)/activity
	@touch $@
