# GDS, hand-off views and sign-off

# GDS merge
# The merge runs in the open layout viewer's Python module. The link macro
# has no layout in the kit, so it stays an empty cell of its own name.
PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_BLACK_BOXES = fakeregfile_128x64

# Hand-off views
MODES = func shift capture bist

.PHONY: gds views signoff $(addsuffix -gds,$(LEVELS)) $(addsuffix -views,$(LEVELS))
gds: $(addsuffix -gds,$(LEVELS))
views: $(addsuffix -views,$(LEVELS))

define views_rules
$(1)_BLOCK_GDS = $$(foreach box,$$($(1)_BLACKBOXES),build/$$(box)/final/$$(box).gds)
$(1)_GDS_LEFS = $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) $$(filter %.lef,$$($(1)_VIEWS))

build/$(1)/final/$(1).spef: build/$(1)/final/$(1).odb

# GDS merge
$(1)-gds: build/$(1)/final/$(1).gds
build/$(1)/gds/inputs.sha: build/$(1)/final/$(1).def $$($(1)_BLOCK_GDS) $$(filter %.lef,$$($(1)_VIEWS)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/merge_gds.py,$$(GDS_LAYERS) $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) $$(CELL_GDS) $$(GDS_BLACK_BOXES))
build/$(1)/final/$(1).gds: build/$(1)/gds/inputs.sha
	$$(call banner,$(1),GDS merge)
	@$$(call logged,$$(PYTHON) flow/merge_gds.py --def build/$(1)/final/$(1).def --top $(1) --layer-tech $$(GDS_LAYERS) \
	  $$(addprefix --lef ,$$($(1)_GDS_LEFS)) $$(addprefix --gds ,$$(CELL_GDS)) $$(addprefix --block-gds ,$$($(1)_BLOCK_GDS)) \
	  $$(addprefix --black-box ,$$(GDS_BLACK_BOXES)) --out $$@,build/$(1)/gds/gds.log,$(1))

# constraints of each mode for the final netlist, a session each
build/$(1)/sdc/inputs.sha: build/$(1)/final/$(1).odb build/$(1)/final/$(1).spef FORCE
	$$(call stamp,$$< build/$(1)/final/$(1).spef $$(CONSTRAINTS) flow/handoff_sdc.tcl flow/read_kit.tcl flow/config.mk,$$(MODES))
$$(foreach mode,$$(MODES),build/$(1)/sdc/$(1).$$(mode).sdc) &: build/$(1)/sdc/inputs.sha
	$$(call banner,$(1),hand-off constraints)
	@$$(foreach mode,$$(MODES),$$(call layout,$(1),$$($(1)_ENV) STAGE=handoff_sdc IN_DB=$$(abspath build/$(1)/final/$(1).odb) SPEF=$$(abspath build/$(1)/final/$(1).spef) \
	  MODE_SDC=$$(abspath constraints/$(1).$$(mode).sdc) OUT=$$(abspath build/$(1)/sdc/$(1).$$(mode).sdc),flow/handoff_sdc.tcl,$$(@D)/$$(mode).log);)

# hand-off folder
$(1)_HANDOFF = build/$(1)/final/$(1).gds build/$(1)/final/$(1).v build/$(1)/final/$(1).spef \
  $$(foreach mode,$$(MODES),build/$(1)/sdc/$(1).$$(mode).sdc) $$($(1)_OWN_VIEWS)
$(1)-views: build/$(1)/views/SHA256SUMS
build/$(1)/views/SHA256SUMS: $$($(1)_HANDOFF)
	$$(call banner,$(1),hand-off views)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp $$^ $$(@D)/
	@cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)
	@echo "$(1): $$(words $$^) views in $$(@D)"
endef

# Chain definitions of the final netlists
build/chains/qm_slice.chains: build/qm_slice/final/qm_slice.v build/qm_slice/place/qm_slice.chains
	@$(MAKE) --no-print-directory chains-qm_slice
build/chains/ashland_qm.chains: build/ashland_qm/final/ashland_qm.v build/ashland_qm/place/ashland_qm.chains build/chains/qm_slice.chains
	@$(MAKE) --no-print-directory chains-ashland_qm

# The slice hands its abstract on as well. The top's chain definition is
# the whole block's, as the tester sees it.
qm_slice_OWN_VIEWS = $(SLICE_VIEWS) build/chains/qm_slice.chains
ashland_qm_OWN_VIEWS = build/chains/ashland_qm.chains
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

# Bump feed points of the top
build/ashland_qm/power/bumps.toml: build/ashland_qm/place/ashland_qm.def scripts/bump_sources.tcl
	$(call banner,ashland_qm,bump feed points)
	@mkdir -p $(@D)
	@tclsh scripts/bump_sources.tcl $< $@

# Full sign-off
# Every level is built through its GDS and views, and then each
# configuration signoff/NAME.toml is run in turn, the slice before the top,
# whose levels check reads the slice's run. The project's scripts that read
# a run's power or drop report follow the runs; the others run beside the
# runs, one at a time, and the proofs on surviving mutants run in a lane of
# their own from the start, because the next-cell proof took 28 minutes
# alone and did not end within 45 beside a sign-off run. A failed build
# stops the target, because sign-off would judge old files. After that
# every run and script goes ahead, and the target fails at the end if any of
# them failed. An ECO adds its build target to SIGNOFF_BUILD and its
# configuration's name to SIGNOFF_NAMES, and each of the project's scripts
# adds its target to SIGNOFF_SCRIPTS, to SIGNOFF_LATE_SCRIPTS if it reads a
# run's results, or to SIGNOFF_PROOFS.
SIGNOFF_BUILD += views build/ashland_qm/power/bumps.toml
SIGNOFF_NAMES += $(LEVELS)
SIGNOFF_SCRIPTS ?=
SIGNOFF_LATE_SCRIPTS ?=
SIGNOFF_PROOFS ?=
SIGNOFF_FLAGS_ashland_qm = -D bump_sources=build/ashland_qm/power/bumps.toml
# The runs go one at a time, so each takes more jobs than a flow stage.
SIGNOFF_JOBS = 7
# With RELEASE=1 every run applies the release bars (--release), under which
# nothing may stand open in signoff/pending.
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)),--release)

signoff:
	@$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	@$(MAKE) --no-print-directory -k -j3 signoff-runs signoff-scripts signoff-proofs \
	  || { echo "== sign-off failed $$(date +%T)"; exit 1; }
	@echo "== sign-off passed $$(date +%T)"

.PHONY: signoff-runs signoff-scripts signoff-proofs
signoff-runs:
	@$(MAKE) --no-print-directory -k -j1 $(addprefix signoff-run-,$(SIGNOFF_NAMES)) $(SIGNOFF_LATE_SCRIPTS)
signoff-scripts:
	@$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_SCRIPTS)
signoff-proofs:
	@$(MAKE) --no-print-directory -k -j1 $(SIGNOFF_PROOFS)

# Run one configuration
signoff-run-%:
	$(call banner,$*,sign-off)
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS_$*) $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out build/signoff/$*
