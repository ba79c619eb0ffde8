# Every level from the sources to GDS, the sign-off command at each level,
# then the project's own checks. Each step runs, and the target fails if any
# of them failed.

SIGNOFF_JOBS ?= 8
SIGNOFF_BUILD ?= build/signoff

.PHONY: signoff signoff-slice signoff-top own-checks
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-slice: $(SLICE_BUILD)/6_final.gds $(SLICE_ABSTRACT)
	$(SIGNOFF) run signoff/hrw_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/hrw_slice

# The bump sources that sign-off reads are a committed copy of the power-grid
# stage's, which must match the floorplan that was built.
signoff-top: $(TOP_BUILD)/6_final.gds
	@cmp $(TOP_BUILD)/3_bumps.toml signoff/hrw_top.bumps.toml || \
	  { echo "signoff/hrw_top.bumps.toml differs from $(TOP_BUILD)/3_bumps.toml: copy the new bump map"; exit 1; }
	$(SIGNOFF) run signoff/hrw_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/hrw_top

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory -f tests/sim.mk sim-xcheck || status=1; \
	$(MAKE) --no-print-directory -f tests/sim.mk sim-scan || status=1; \
	$(MAKE) --no-print-directory -f tests/sim.mk sim-scan-top || status=1; \
	$(MAKE) --no-print-directory -f tests/sim.mk sim-bist-gates || status=1; \
	$(MAKE) --no-print-directory -f tests/sim.mk sim-bist-top || status=1; \
	$(MAKE) --no-print-directory -f scripts/targets/targets.mk targets-slice targets-top || status=1; \
	$(MAKE) --no-print-directory -j 2 -f scripts/targets/targets.mk flat-timing || status=1; \
	exit $$status
