# Checks of the routed levels

CHECKS_DIR = build/checks

# Routed results of each level
$(foreach level,$(LEVELS),$(eval ROUTED_DIR_$(level) ?= build/$(level)/final))
routed = $(ROUTED_DIR_$(1))/$(1).$(2)
$(foreach level,$(LEVELS),$(eval build/$(level)/final/$(level).spef: build/$(level)/final/$(level).odb))

# Floorplan and scan check of each routed level
.PHONY: check-routed $(addsuffix -check-routed,$(LEVELS))
check-routed: $(addsuffix -check-routed,$(LEVELS))
define routed_check_rule
$(1)-check-routed: $(call routed,$(1),def) build/$(1)/place/$(1).chains
	$$(call banner,$(1),floorplan check of the routed layout)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=check PENDING=$$(abspath signoff/pending) LAYOUT_STATE=routed DEF=$$(abspath $$<) \
	  CHAINS=$$(abspath build/$(1)/place/$(1).chains) BLOCK_CHAINS="$$(foreach box,$$($(1)_BLACKBOXES),$$(abspath build/$$(box)/place/$$(box).chains))",scripts/check_floorplan.tcl,$(CHECKS_DIR)/$(1)/check_routed.log)
endef
$(foreach level,$(LEVELS),$(eval $(call routed_check_rule,$(level))))

SIGNOFF_SCRIPTS += check-routed

# Flat timing of the top with every slice copy
# Each mode and corner is timed in a session of its own, setup at the slow
# corner and hold at the fast one. Every session runs, and the target fails
# at the end if any of them failed.
FLAT_LEVEL = ashland_qm
FLAT_BLOCK = qm_slice
FLAT_INSTANCES = $(foreach slice,0 1 2 3 4 5 6 7,u_slice$(slice))
FLAT_MODES = func shift capture bist
FLAT_CORNERS = slow fast
FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_INPUTS = $(foreach level,$(FLAT_LEVEL) $(FLAT_BLOCK),$(call routed,$(level),v) $(call routed,$(level),spef))
FLAT_ENV = LEVEL=$(FLAT_LEVEL) STAGE=flat_timing OUT_DIR=$(abspath $(FLAT_DIR)) BLOCK_LEFS= BLOCK_LIBS= \
  NETLIST=$(abspath $(call routed,$(FLAT_LEVEL),v)) SPEF=$(abspath $(call routed,$(FLAT_LEVEL),spef)) \
  BLOCK_NETLISTS="$(if $(FLAT_BLOCK),$(abspath $(call routed,$(FLAT_BLOCK),v)))" \
  INSTANCE_SPEFS="$(foreach instance,$(FLAT_INSTANCES),$(instance) $(abspath $(call routed,$(FLAT_BLOCK),spef)))"

.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	$(call banner,$(FLAT_LEVEL),flat timing)
	@rm -f $(FLAT_DIR)/*.log $(FLAT_DIR)/*.rpt
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in slow) libs="$(CELL_LIBS_slow)";; fast) libs="$(CELL_LIBS_fast)";; esac; \
	    ( $(call layout,$(FLAT_LEVEL),$(FLAT_ENV) MODE=$$mode CORNER=$$corner CELL_LIBS="$$libs" \
	      SDC=$(abspath constraints/$(FLAT_LEVEL)).$$mode.sdc,scripts/flat_timing.tcl,$(FLAT_DIR)/$$mode.$$corner.log) ) \
	      || failed="$$failed $$mode.$$corner"; \
	  done; \
	done; \
	grep -h -E '^$(FLAT_LEVEL): \S+ \S+ (setup|hold),' $(FLAT_DIR)/*.log || true; \
	if [ -n "$$failed" ]; then echo "== $(FLAT_LEVEL) flat timing failed:$$failed"; exit 1; fi; \
	echo "== $(FLAT_LEVEL) flat timing passed"

SIGNOFF_SCRIPTS += flat-timing

# Static drop at the BIST load
# The slice runs first, because the top charges each slice with the load
# that the slice's own run found. The slice is fed where the top's M7
# straps cross its M6 pins, and the top at its bump feed points.
IR_DIR = $(CHECKS_DIR)/ir_drop_bist
IR_MACRO_MW = 4.0
IR_ENV = STAGE=ir_drop OUT_DIR=$(abspath $(IR_DIR)) CELL_LIBS="$(CELL_LIBS_typical)" MACRO_MW=$(IR_MACRO_MW) MACRO_COUNT=8
IR_ENV_qm_slice = SOURCES=pins FEED_PITCH=$(M7_STRAP_PITCH) FEED_WIDTH=$(M7_STRAP_WIDTH) BLOCK_POWER=
IR_ENV_ashland_qm = SOURCES=$(abspath $(IR_DIR)/ashland_qm.bumps.toml) FEED_WIDTH=$(MESH_STRAP_WIDTH) \
  BLOCK_POWER=$(abspath $(IR_DIR)/qm_slice.power) BLOCK_LIBS="$(abspath build/qm_slice/abstract/qm_slice_typical.lib)"

.PHONY: ir-drop-bist $(addsuffix -ir-drop-bist,$(LEVELS))
ir-drop-bist: $(addsuffix -ir-drop-bist,$(LEVELS))
ashland_qm-ir-drop-bist: qm_slice-ir-drop-bist
define ir_rule
$(1)-ir-drop-bist: $(call routed,$(1),def) $(call routed,$(1),spef) $$($(1)_VIEWS)
	$$(call banner,$(1),IR drop at the BIST load)
	@mkdir -p $(IR_DIR)
	$(if $(filter ashland_qm,$(1)),@tclsh scripts/bump_sources.tcl $$< $(IR_DIR)/ashland_qm.bumps.toml > $(IR_DIR)/ashland_qm.bumps.log)
	@$$(call layout,$(1),$$($(1)_ENV) $$(IR_ENV) $$(IR_ENV_$(1)) LEVEL=$(1) DEF=$$(abspath $$<) SPEF=$$(abspath $(call routed,$(1),spef)) \
	  SDC=$$(abspath constraints/$(1).bist.sdc) LIMITS=$$(abspath signoff/$(1).limits.toml),scripts/ir_drop_bist.tcl,$(IR_DIR)/$(1).log)
endef
$(foreach level,$(LEVELS),$(eval $(call ir_rule,$(level))))

SIGNOFF_SCRIPTS += ir-drop-bist
