# ===========================================================================
# signoff.mk : full rebuild, sign-off of both levels, own checks
# ===========================================================================

# Flow targets that take one level to its GDS and to its hand-off views
FINAL_TARGET ?= gds
VIEWS_TARGET ?= views

SIGNOFF_LEVELS := nhe_slice nhe_top
OWN_OUT        ?= build/own

# Own checks kept as make targets elsewhere, each as TARGET or TARGET/LEVEL
OWN_TARGETS ?= xcheck scan-flush/nhe_slice scan-flush/nhe_top

own_target = $(MAKE) --no-print-directory $(word 1,$(subst /, ,$(1))) $(addprefix LEVEL=,$(word 2,$(subst /, ,$(1))))

.PHONY: signoff handoff flat-estimate

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEW_CORNERS := SS TT FF

level_views = build/$(1)/6_final.gds build/$(1)/$(1).lef build/$(1)/6_final.v \
              build/$(1)/$(1)_func.sdc build/$(1)/$(1)_shift.sdc \
              $(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1)_$(corner).lib build/$(1)/6_final_$(corner).spef)

HANDOFF_FILES := $(foreach level,$(SIGNOFF_LEVELS),$(call level_views,$(level)))

handoff:
	@set -e; for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory $(VIEWS_TARGET) LEVEL=$$level; done
	@missing=0; for file in $(HANDOFF_FILES); do \
	    if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; done; exit $$missing

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every step runs even after a failure, so that one pass lists every miss.
# A step's output goes to its own log, and its tail is shown when it fails.
run_step = { ( $(2) ) > $(OWN_OUT)/$(1).log 2>&1 && echo "PASS $(1)"; } || \
           { echo "FAIL $(1) (log $(OWN_OUT)/$(1).log)"; tail -15 $(OWN_OUT)/$(1).log; echo $(1) >> $(OWN_OUT)/failed; }

# A level's run may be limited to some checks, as a space-separated list.
# Every check runs at both levels.
SIGNOFF_ONLY_nhe_top ?=

comma := ,
space := $(subst x, ,x)
only_checks = $(if $(strip $(SIGNOFF_ONLY_$(1))),--only $(subst $(space),$(comma),$(strip $(SIGNOFF_ONLY_$(1)))))

# SIGNOFF OPEN also exits 0, so only a last line of SIGNOFF PASS counts.
signoff_level = $(SIGNOFF) run signoff/$(1).toml $(call only_checks,$(1)) --record \
                && tail -1 $(OWN_OUT)/signoff_$(1).log | grep -q "SIGNOFF PASS"

signoff:
	@rm -rf $(OWN_OUT) && mkdir -p $(OWN_OUT)

	@# Slice, then the top that reads its views
	@$(call run_step,build_nhe_slice,$(MAKE) --no-print-directory $(FINAL_TARGET) LEVEL=nhe_slice)
	@$(call run_step,views_nhe_slice,$(MAKE) --no-print-directory $(VIEWS_TARGET) LEVEL=nhe_slice)
	@$(call run_step,signoff_nhe_slice,$(call signoff_level,nhe_slice))
	@$(call run_step,build_nhe_top,$(MAKE) --no-print-directory $(FINAL_TARGET) LEVEL=nhe_top)
	@$(call run_step,views_nhe_top,$(MAKE) --no-print-directory $(VIEWS_TARGET) LEVEL=nhe_top)
	@$(call run_step,signoff_nhe_top,$(call signoff_level,nhe_top))

	@# Targets that signoff does not measure
	@$(foreach level,$(SIGNOFF_LEVELS),\
	    $(call run_step,floorplan_$(level),$(PYTHON) scripts/check_floorplan.py --level $(level) build/$(level)/6_final.odb); \
	    $(call run_step,cells_$(level),$(PYTHON) scripts/check_cells.py --level $(level));)
	@$(call run_step,flat_timing,$(PYTHON) scripts/flat_timing.py --out $(OWN_OUT)/flat_timing)
	@$(foreach target,$(OWN_TARGETS),$(call run_step,$(subst /,_,$(target)),$(call own_target,$(target)));)

	@if [ -s $(OWN_OUT)/failed ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(OWN_OUT)/failed)"; exit 1; fi
	@echo "make signoff: every level and every own check passed"

# ---------------------------------------------------------------------------
# Flat timing before routing
# ---------------------------------------------------------------------------

# Placed netlists with parasitics estimated from placement and ideal clocks,
# marked as an estimate
flat-estimate: $(SS_LIBS)
	$(MAKE) --no-print-directory place LEVEL=nhe_slice
	$(MAKE) --no-print-directory place LEVEL=nhe_top
	mkdir -p $(OWN_OUT)/placed
	for level in $(SIGNOFF_LEVELS); do \
	    LEVEL=$$level BUILD_DIR=build/$$level PLACED_VIEWS=$(OWN_OUT)/placed \
	        $(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/placed_views.tcl \
	        > $(OWN_OUT)/placed_$$level.log 2>&1 || { tail -20 $(OWN_OUT)/placed_$$level.log; exit 1; }; \
	done
	$(PYTHON) scripts/flat_timing.py --estimate --out $(OWN_OUT)/flat_estimate \
	    --top-netlist $(OWN_OUT)/placed/nhe_top.v --top-spef $(OWN_OUT)/placed/nhe_top.spef \
	    --slice-netlist $(OWN_OUT)/placed/nhe_slice.v --slice-spef $(OWN_OUT)/placed/nhe_slice.spef
