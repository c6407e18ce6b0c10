# Checks of the routed levels

CHECKS_DIR ?= build/checks

# Routed results of each level
$(foreach level,$(LEVELS),$(eval ROUTED_DIR_$(level) ?= build/$(level)/final))
routed = $(ROUTED_DIR_$(1))/$(1).$(2)

# Sign-off report and hardened-block views that the checks of each level read
$(foreach level,$(LEVELS),$(eval SIGNOFF_REPORT_DIR_$(level) ?= build/signoff/$(level)))
$(foreach level,$(LEVELS),$(eval CHECK_VIEWS_$(level) ?= $($(level)_VIEWS)))
$(foreach level,$(LEVELS),$(eval CHECK_ENV_$(level) ?=))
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

# Static drop at the larger of the BIST and workload loads
# Both levels take the activity of the netlist BIST simulation, the top from
# the whole design and the slice from one copy, and the workload's load from
# the level's sign-off report. The top charges each slice with the BIST load
# that a run of the slice's load alone found, so that it runs even while the
# slice's own check fails. The slice is fed where the top's M7 straps cross
# its M6 pins, and the top at its bump feed points.
IR_DIR = $(CHECKS_DIR)/ir_drop_bist
IR_LOAD_DIR = $(IR_DIR)/load
IR_MACRO_MW = 4.0
# feed points of 2 um under each bump, as sign-off takes them
IR_BUMP_FEED = 2.0
IR_ENV = STAGE=ir_drop CELL_LIBS="$(CELL_LIBS_typical)" MACRO_MW=$(IR_MACRO_MW) MACRO_COUNT=8 \
  ACTIVITY=$(abspath $(BIST_ACTIVITY)) UNANNOTATED_MAX=0 LOAD_FACTOR=1
IR_ENV_qm_slice = ACTIVITY_SCOPE=bist_tb/dut/u_slice0 BLOCK_POWER= BLOCK_COUNT=0 MAP_BIN=0.54 \
  SOURCES=pins FEED_PITCH=$(M7_SLICE_STRAP_PITCH) FEED_WIDTH=$(M7_STRAP_WIDTH)
IR_ENV_ashland_qm = ACTIVITY_SCOPE=bist_tb/dut BLOCK_POWER=$(abspath $(IR_LOAD_DIR)/qm_slice.power) BLOCK_COUNT=8 MAP_BIN= \
  SOURCES=$(abspath $(IR_DIR)/ashland_qm.bumps.toml) FEED_WIDTH=$(IR_BUMP_FEED) \
  BLOCK_LIBS="$(abspath $(subst _slow.lib,_typical.lib,$(filter %.lib,$(CHECK_VIEWS_ashland_qm))))"
# $(1) level, $(2) output folder
ir_settings = $($(1)_ENV) $(IR_ENV) $(IR_ENV_$(1)) LEVEL=$(1) OUT_DIR=$(abspath $(2)) \
  DEF=$(abspath $(call routed,$(1),def)) SPEF=$(abspath $(call routed,$(1),spef)) SDC=$(abspath constraints/$(1).bist.sdc) \
  LIMITS=$(abspath signoff/$(1).limits.toml) WORKLOAD_REPORT=$(abspath $(SIGNOFF_REPORT_DIR_$(1))/report.json)

.PHONY: qm_slice-ir-load ir-drop-bist $(addsuffix -ir-drop-bist,$(LEVELS))
qm_slice-ir-load: $(call routed,qm_slice,def) $(call routed,qm_slice,spef) bist-netlist
	$(call banner,qm_slice,load for the top's drop checks)
	@$(call layout,qm_slice,$(call ir_settings,qm_slice,$(IR_LOAD_DIR)),scripts/ir_drop_load.tcl,$(IR_LOAD_DIR)/qm_slice.log)
ir-drop-bist: $(addsuffix -ir-drop-bist,$(LEVELS))
ashland_qm-ir-drop-bist: qm_slice-ir-load
define ir_rule
$(1)-ir-drop-bist: $(call routed,$(1),def) $(call routed,$(1),spef) $$(CHECK_VIEWS_$(1)) bist-netlist
	$$(call banner,$(1),IR drop at the larger load)
	@mkdir -p $(IR_DIR)
	$(if $(filter ashland_qm,$(1)),@tclsh scripts/bump_sources.tcl $$< $(IR_DIR)/ashland_qm.bumps.toml > $(IR_DIR)/ashland_qm.bumps.log)
	@$$(call layout,$(1),$$(call ir_settings,$(1),$(IR_DIR)),scripts/ir_drop_bist.tcl,$(IR_DIR)/$(1).log)
endef
$(foreach level,$(LEVELS),$(eval $(call ir_rule,$(level))))

SIGNOFF_LATE_SCRIPTS += ir-drop-bist

# Static drop of the top with each slice's current at its feed points
# Each slice is replaced, for the analysis only, by small stand-ins at the
# points where the top's M7 straps land on its M6 pins, which share the
# slice's current by the slice's own power map. The run also reports the
# drop with each slice's whole current charged at one node, as sign-off
# does. The bad input is the same run at three times the load, which must
# end on the drop verdict.
SPREAD_DIR = $(CHECKS_DIR)/ir_drop_spread
SPREAD_ENV = STANDIN_LAYER=M6 VIA_LAYERS="M6 M7" BLOCK_MAP=$(abspath $(IR_LOAD_DIR)/qm_slice.power_map)
SPREAD_LOAD_FACTOR = 1
SPREAD_BAD_FACTOR = 3

.PHONY: ir-drop-spread ir-drop-spread-bad
ir-drop-spread: $(call routed,ashland_qm,def) $(call routed,ashland_qm,spef) $(CHECK_VIEWS_ashland_qm) qm_slice-ir-load
	$(call banner,ashland_qm,IR drop with the slices fed at their pins)
	@mkdir -p $(SPREAD_DIR)
	@tclsh scripts/bump_sources.tcl $< $(SPREAD_DIR)/ashland_qm.bumps.toml > $(SPREAD_DIR)/ashland_qm.bumps.log
	@$(call layout,ashland_qm,$(call ir_settings,ashland_qm,$(SPREAD_DIR)) $(SPREAD_ENV) \
	  SOURCES=$(abspath $(SPREAD_DIR)/ashland_qm.bumps.toml) LOAD_FACTOR=$(SPREAD_LOAD_FACTOR),scripts/ir_drop_spread.tcl,$(SPREAD_DIR)/ashland_qm.log)
ir-drop-spread-bad: qm_slice-ir-load
	$(call banner,ashland_qm,IR drop with the slices fed at their pins on a bad input)
	@mkdir -p $(SPREAD_DIR)
	@if $(MAKE) --no-print-directory -o qm_slice-ir-load -o bist-netlist ir-drop-spread SPREAD_DIR=$(SPREAD_DIR)/bad SPREAD_LOAD_FACTOR=$(SPREAD_BAD_FACTOR) \
	  > $(SPREAD_DIR)/bad.log 2>&1; then echo "== passed on a load of $(SPREAD_BAD_FACTOR) times"; exit 1; fi
	@grep -q '^ashland_qm: load multiplied by $(SPREAD_BAD_FACTOR) as a bad input' $(SPREAD_DIR)/bad/ashland_qm.log || \
	  { echo "== failed without running at $(SPREAD_BAD_FACTOR) times the load, see $(SPREAD_DIR)/bad.log"; exit 1; }
	@grep -q '^ashland_qm: static drop with the slices fed at their pins failed' $(SPREAD_DIR)/bad/ashland_qm.log || \
	  { echo "== failed without a drop verdict, see $(SPREAD_DIR)/bad.log"; exit 1; }
	@echo "== failed as expected at $(SPREAD_BAD_FACTOR) times the load"

SIGNOFF_LATE_SCRIPTS += ir-drop-spread

# Clock arrival of the register groups of each routed level, gated and
# ungated, at SS in func
.PHONY: clock-groups $(addsuffix -clock-groups,$(LEVELS))
clock-groups: $(addsuffix -clock-groups,$(LEVELS))
define clock_groups_rule
$(1)-clock-groups: $(call routed,$(1),odb) $(call routed,$(1),spef)
	$$(call banner,$(1),clock arrival of the register groups)
	@$$(call layout,$(1),$$($(1)_ENV) $$(CHECK_ENV_$(1)) STAGE=clock_groups DB=$$(abspath $(call routed,$(1),odb)) SPEF=$$(abspath $(call routed,$(1),spef)) \
	  MODE_SDC=$$(abspath constraints/$(1).func.sdc),scripts/clock_groups.tcl,$(CHECKS_DIR)/$(1)/clock_groups.log)
	@grep -E '^(u_|g_|all|\(level\)|group)' $(CHECKS_DIR)/$(1)/clock_groups.log > $(CHECKS_DIR)/$(1)/clock_groups.txt
	@tail -n 3 $(CHECKS_DIR)/$(1)/clock_groups.txt
endef
$(foreach level,$(LEVELS),$(eval $(call clock_groups_rule,$(level))))

SIGNOFF_SCRIPTS += clock-groups

# Power of each level at the workload, split by kind of instance, from the
# sign-off command's power report of that level
.PHONY: power-split power-split-bad
power-split:
	$(call banner,block,power split)
	@for entry in $(foreach level,$(LEVELS),$(level):$(SIGNOFF_REPORT_DIR_$(level))); do \
	  level=$${entry%%:*}; report=$${entry#*:}; \
	  mkdir -p $(CHECKS_DIR)/$$level; \
	  python3 scripts/power_split.py $$report/power > $(CHECKS_DIR)/$$level/power_split.txt \
	    || { echo "== $$level power split failed"; exit 1; }; \
	  echo "$$level:"; cat $(CHECKS_DIR)/$$level/power_split.txt; \
	done

# A power report that lost its end must fail the split.
power-split-bad:
	$(call banner,block,power split on a bad report)
	@rm -rf $(CHECKS_DIR)/power_split_bad; mkdir -p $(CHECKS_DIR)/power_split_bad
	@cp $(SIGNOFF_REPORT_DIR_qm_slice)/power/instances.tsv $(CHECKS_DIR)/power_split_bad/
	@grep -v '^SCRIPT FINISHED' $(SIGNOFF_REPORT_DIR_qm_slice)/power/clocks.log > $(CHECKS_DIR)/power_split_bad/clocks.log
	@if python3 scripts/power_split.py $(CHECKS_DIR)/power_split_bad > $(CHECKS_DIR)/power_split_bad/split.txt 2>&1; then \
	  echo "== the power split passed a report that did not finish"; exit 1; fi
	@cat $(CHECKS_DIR)/power_split_bad/split.txt
	$(call banner,block,power split failed on the bad report as it must)

SIGNOFF_LATE_SCRIPTS += power-split power-split-bad

# Settling of scan_en at the clock gates of each routed level, at SS in
# shift. The bad input is the routed slice with one gate's test enable moved
# to scan_mode, and the check must fail there.
.PHONY: scan-enable-settling scan-enable-settling-bad $(addsuffix -scan-enable-settling,$(LEVELS))
scan-enable-settling: $(addsuffix -scan-enable-settling,$(LEVELS))
define settling_rule
$(1)-scan-enable-settling: $(call routed,$(1),odb) $(call routed,$(1),spef)
	$$(call banner,$(1),settling of scan_en at the clock gates)
	@$$(call layout,$(1),$$($(1)_ENV) $$(CHECK_ENV_$(1)) STAGE=scan_enable_settling DB=$$(abspath $$<) SPEF=$$(abspath $(call routed,$(1),spef)) \
	  MODE_SDC=$$(abspath constraints/$(1).shift.sdc) PLANT_SCAN_MODE=$$(PLANT_SCAN_MODE),scripts/scan_enable_settling.tcl,$(CHECKS_DIR)/$(1)/scan_enable_settling.log)
endef
$(foreach level,$(LEVELS),$(eval $(call settling_rule,$(level))))
scan-enable-settling-bad: $(call routed,qm_slice,odb) $(call routed,qm_slice,spef)
	$(call banner,qm_slice,settling of scan_en with a gate on scan_mode)
	@mkdir -p $(CHECKS_DIR)/qm_slice
	@if $(MAKE) --no-print-directory qm_slice-scan-enable-settling PLANT_SCAN_MODE=1 CHECKS_DIR=$(CHECKS_DIR)/bad \
	  > $(CHECKS_DIR)/qm_slice/scan_enable_settling_bad.log 2>&1; then echo "== passed with a gate on scan_mode"; exit 1; fi
	@grep -q '1 gate test enables are not reached from scan_en' $(CHECKS_DIR)/bad/qm_slice/scan_enable_settling.log || \
	  { echo "== failed without naming the gate, see $(CHECKS_DIR)/qm_slice/scan_enable_settling_bad.log"; exit 1; }
	$(call banner,qm_slice,settling check failed with a gate on scan_mode as it must)

SIGNOFF_SCRIPTS += scan-enable-settling scan-enable-settling-bad

# Test enables against the gates' enables in capture
# Both levels are read whole from the RTL, the slices inside the top
# included, so that every slice gate is also judged where the top drives it.
ENABLES_DIR = $(CHECKS_DIR)/capture_enables
ENABLES_DESIGN_qm_slice = designs/qm_slice.json
ENABLES_DESIGN_ashland_qm = design.json
capture_enables = python3 scripts/capture_enables.py $(1) --out $(2) --exclude "$(3)" --threads $(THREADS)

.PHONY: capture-enables capture-enables-bad
capture-enables:
	$(call banner,block,capture enables)
	@failed=""; \
	for level in $(LEVELS); do \
	  case $$level in qm_slice) design=$(ENABLES_DESIGN_qm_slice); exclude="$(SCAN_EXCLUDE_qm_slice)";; \
	    ashland_qm) design=$(ENABLES_DESIGN_ashland_qm); exclude="$(SCAN_EXCLUDE_ashland_qm)";; esac; \
	  mkdir -p $(ENABLES_DIR)/$$level; \
	  $(call capture_enables,$$design,$(ENABLES_DIR)/$$level,$$exclude) --check 2>&1 \
	    | tee $(ENABLES_DIR)/$$level.log || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "== capture enables failed:$$failed"; exit 1; fi; \
	echo "== capture enables passed"

# A slice copy with one gate's enable closed by scan_mode must fail.
ENABLES_BAD_DIR = $(ENABLES_DIR)/bad
capture-enables-bad:
	$(call banner,qm_slice,capture enables on a bad copy)
	@rm -rf $(ENABLES_BAD_DIR)
	@mkdir -p $(ENABLES_BAD_DIR)/rtl
	@cp $(RTL_FILES) $(ENABLES_BAD_DIR)/rtl/
	@sed -i 's/\.enable (step_load)/.enable (step_load \&\& !scan_mode)/' $(ENABLES_BAD_DIR)/rtl/qm_bist_seq.sv
	@grep -q 'step_load && !scan_mode' $(ENABLES_BAD_DIR)/rtl/qm_bist_seq.sv || { echo "== the bad copy was not made"; exit 1; }
	@sed 's|"rtl/|"$(ENABLES_BAD_DIR)/rtl/|' $(ENABLES_DESIGN_qm_slice) > $(ENABLES_BAD_DIR)/qm_slice.json
	@if $(call capture_enables,$(ENABLES_BAD_DIR)/qm_slice.json,$(ENABLES_BAD_DIR)/qm_slice,) --check > $(ENABLES_BAD_DIR)/qm_slice.log 2>&1; then \
	  cat $(ENABLES_BAD_DIR)/qm_slice.log; echo "== capture enables passed a gate that never opens in capture"; exit 1; fi
	@grep 'u_bist_seq.u_step_gate has scan_en' $(ENABLES_BAD_DIR)/qm_slice.log \
	  || { cat $(ENABLES_BAD_DIR)/qm_slice.log; echo "== capture enables failed, but not on the step gate"; exit 1; }
	@tail -n 1 $(ENABLES_BAD_DIR)/qm_slice.log
	@echo "== capture enables failed as expected on the bad copy"

SIGNOFF_SCRIPTS += capture-enables capture-enables-bad

# Clock gate copies and their gated trees in each routed level, with the
# power of the trees at the workload from the sign-off command's report
GATE_COPIES_DIR = $(CHECKS_DIR)/gate_copies
.PHONY: gate-copies $(addsuffix -gate-copies,$(LEVELS))
gate-copies: $(addsuffix -gate-copies,$(LEVELS))
define gate_copies_rule
$(1)-gate-copies: $(call routed,$(1),odb)
	$$(call banner,$(1),clock gate copies)
	@mkdir -p $(GATE_COPIES_DIR)
	@$$(call layout,$(1),$$($(1)_ENV) $$(CHECK_ENV_$(1)) STAGE=gate_copies DB=$$(abspath $$<) OUT=$$(abspath $(GATE_COPIES_DIR)/$(1).tsv) \
	  INSTANCES=$$(abspath $(GATE_COPIES_DIR)/$(1).instances),scripts/gate_copies.tcl,$(GATE_COPIES_DIR)/$(1).log)
	@python3 scripts/power_split.py $(SIGNOFF_REPORT_DIR_$(1))/power --only $(GATE_COPIES_DIR)/$(1).instances \
	  | tee $(GATE_COPIES_DIR)/$(1).power.txt
endef
$(foreach level,$(LEVELS),$(eval $(call gate_copies_rule,$(level))))

SIGNOFF_LATE_SCRIPTS += gate-copies
