# Ashland-QM build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/config.mk
include tools/tools.mk

# The slice is built first, because the top reads its abstract.
LEVELS = qm_slice ashland_qm
STAGES = synth floorplan pdn scan place cts route final
export FLOW_DIR = $(CURDIR)/flow

.PHONY: all ci ci-flow early check-floorplan clean-flow FORCE $(STAGES)
all: $(addsuffix -place,$(LEVELS))

# Rewrite a stamp only when the content of its files or words changes, so
# that a fresh checkout with new file dates reruns nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Report a stage
define banner
	@echo "== $(1) $(2) $$(date +%T)"
endef

# Constraint files, which source each other
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# Synthesis settings that a netlist depends on
SYNTH_WORDS = $(CELL_LIBS) $(MACRO_LIBS) $(DONT_USE) $(TIEHI) $(TIELO) $(THREADS)

# Stages of one level
define level_rules
$(1)_NETLIST = build/$(1)/synth/$(1).v
$(1)_VIEWS = $$(foreach box,$$($(1)_BLACKBOXES),build/$$(box)/abstract/$$(box).lef build/$$(box)/abstract/$$(box)_slow.lib)
$(1)_ENV = LEVEL=$(1) KIND=$$($(1)_KIND) SDC=$$(abspath $$($(1)_SDC)) \
  BLOCK_LEFS="$$(abspath $$(filter %.lef,$$($(1)_VIEWS)))" BLOCK_LIBS="$$(abspath $$(filter %.lib,$$($(1)_VIEWS)))" \
  ROUTING_LAYERS=$$($(1)_ROUTING_LAYERS) PLACE_DENSITY=$$($(1)_PLACE_DENSITY) CORE_MARGIN=$$($(1)_CORE_MARGIN) CELL_PAD=$$($(1)_CELL_PAD) SCAN_CHAINS=$$(SCAN_CHAINS_$(1)) SCAN_EXCLUDE="$$(SCAN_EXCLUDE_$(1))"

.PHONY: $(addprefix $(1)-,$(STAGES))
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: build/$(1)/floorplan/$(1).odb
$(1)-pdn: build/$(1)/pdn/$(1).odb
$(1)-scan: build/$(1)/scan/$(1).odb
$(1)-place: build/$(1)/place/$(1).odb
$(1)-cts: build/$(1)/cts/$(1).odb
$(1)-route: build/$(1)/route/$(1).odb
$(1)-final: build/$(1)/final/$(1).odb

# synthesis
build/$(1)/synth/inputs.sha: $$($(1)_VIEWS) FORCE
	$$(call stamp,$$(RTL_FILES) $$($(1)_SDC) $$(CONSTRAINTS) $$($(1)_VIEWS) tools/synth.tcl,$$(SYNTH_WORDS) $$($(1)_BLACKBOXES))
$$($(1)_NETLIST): build/$(1)/synth/inputs.sha
	$$(call banner,$(1),synthesis)
	@rm -rf $$(@D)/stages
	@$$(call synthesize,$(1),$$($(1)_ENV) OUT_DIR=$$(abspath $$(@D)) TOP=$(1) RTL_FILES="$$(abspath $$(RTL_FILES))" BLACKBOXES="$$($(1)_BLACKBOXES)",$$(@D)/synth.log)

# floorplan
build/$(1)/floorplan/inputs.sha: $$($(1)_NETLIST) FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$(CONSTRAINTS) $$($(1)_VIEWS) flow/floorplan_$$($(1)_KIND).tcl flow/read_kit.tcl flow/config.mk)
build/$(1)/floorplan/$(1).odb: build/$(1)/floorplan/inputs.sha
	$$(call banner,$(1),floorplan)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=floorplan OUT_DIR=$$(abspath $$(@D)) NETLIST=$$(abspath $$($(1)_NETLIST)),flow/floorplan_$$($(1)_KIND).tcl,$$(@D)/floorplan.log)

# power grid
build/$(1)/pdn/inputs.sha: build/$(1)/floorplan/$(1).odb FORCE
	$$(call stamp,$$< flow/pdn_$$($(1)_KIND).tcl flow/read_kit.tcl flow/config.mk)
build/$(1)/pdn/$(1).odb: build/$(1)/pdn/inputs.sha
	$$(call banner,$(1),power grid)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=pdn OUT_DIR=$$(abspath $$(@D)) IN_DB=$$(abspath build/$(1)/floorplan/$(1).odb),flow/pdn_$$($(1)_KIND).tcl,$$(@D)/pdn.log)

# scan flop swap
build/$(1)/scan/inputs.sha: build/$(1)/pdn/$(1).odb FORCE
	$$(call stamp,$$< flow/scan.tcl flow/read_kit.tcl flow/config.mk)
build/$(1)/scan/$(1).odb: build/$(1)/scan/inputs.sha
	$$(call banner,$(1),scan swap)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=scan OUT_DIR=$$(abspath $$(@D)) IN_DB=$$(abspath build/$(1)/pdn/$(1).odb),flow/scan.tcl,$$(@D)/scan.log)

# placement
build/$(1)/place/inputs.sha: build/$(1)/scan/$(1).odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$(CONSTRAINTS) flow/place.tcl flow/dead_logic.tcl flow/scan_links.tcl flow/stitch_$$($(1)_KIND).tcl flow/read_kit.tcl flow/config.mk)
build/$(1)/place/$(1).odb: build/$(1)/place/inputs.sha
	$$(call banner,$(1),placement)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=place OUT_DIR=$$(abspath $$(@D)) IN_DB=$$(abspath build/$(1)/scan/$(1).odb),flow/place.tcl,$$(@D)/place.log)
build/$(1)/place/$(1).def build/$(1)/place/$(1).v build/$(1)/place/$(1).chains: build/$(1)/place/$(1).odb

# clock tree
build/$(1)/cts/inputs.sha: build/$(1)/place/$(1).odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$(CONSTRAINTS) flow/cts.tcl flow/dead_logic.tcl flow/scan_links.tcl flow/read_kit.tcl flow/config.mk)
build/$(1)/cts/$(1).odb: build/$(1)/cts/inputs.sha
	$$(call banner,$(1),clock tree)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=cts OUT_DIR=$$(abspath $$(@D)) IN_DB=$$(abspath build/$(1)/place/$(1).odb),flow/cts.tcl,$$(@D)/cts.log)

# routing
build/$(1)/route/inputs.sha: build/$(1)/cts/$(1).odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$(CONSTRAINTS) flow/route.tcl flow/dead_logic.tcl flow/scan_links.tcl flow/read_kit.tcl flow/config.mk)
build/$(1)/route/$(1).odb: build/$(1)/route/inputs.sha
	$$(call banner,$(1),routing)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=route OUT_DIR=$$(abspath $$(@D)) IN_DB=$$(abspath build/$(1)/cts/$(1).odb),flow/route.tcl,$$(@D)/route.log)
build/$(1)/route/$(1).def build/$(1)/route/$(1).v build/$(1)/route/$(1).spef: build/$(1)/route/$(1).odb

# repair on the routed layout at every corner
build/$(1)/final/inputs.sha: build/$(1)/route/$(1).odb FORCE
	$$(call stamp,$$< build/$(1)/route/$(1).spef $$($(1)_SDC) $$(CONSTRAINTS) flow/eco.tcl flow/read_kit.tcl flow/config.mk)
build/$(1)/final/$(1).odb: build/$(1)/final/inputs.sha
	$$(call banner,$(1),routed repair)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=eco OUT_DIR=$$(abspath $$(@D)) IN_DB=$$(abspath build/$(1)/route/$(1).odb) \
	  IN_SPEF=$$(abspath build/$(1)/route/$(1).spef) BLOCK_LIBS_typical="$$(subst _slow.lib,_typical.lib,$$(filter %.lib,$$($(1)_VIEWS)))" \
	  BLOCK_LIBS_fast="$$(subst _slow.lib,_fast.lib,$$(filter %.lib,$$($(1)_VIEWS)))" CELL_LIBS_typical="$$(CELL_LIBS_typical)" \
	  CELL_LIBS_fast="$$(CELL_LIBS_fast)",flow/eco.tcl,$$(@D)/eco.log)
build/$(1)/final/$(1).def build/$(1)/final/$(1).v: build/$(1)/final/$(1).odb

# constraints and taps before routing
.PHONY: $(1)-early
$(1)-early: $$(EARLY_INPUT_$(1))
	$$(call banner,$(1),early sign-off)
	signoff run signoff/$(1).toml --early $$< -j $$(THREADS) --out build/ci/$(1).early

# floorplan and scan check
.PHONY: $(1)-check
$(1)-check: build/$(1)/place/$(1).def
	$$(call banner,$(1),floorplan check)
	@$$(call layout,$(1),$$($(1)_ENV) STAGE=check PENDING=$$(abspath signoff/pending) DEF=$$(abspath $$(or $$(CHECK_DEF),$$<)) CHAINS=$$(abspath build/$(1)/place/$(1).chains) BLOCK_CHAINS="$$(foreach box,$$($(1)_BLACKBOXES),$$(abspath build/$$(box)/place/$$(box).chains))",scripts/check_floorplan.tcl,build/$(1)/check.log)
endef

# Early sign-off input
# The top is not placed in CI, so its synthesized netlist stands in.
EARLY_INPUT_qm_slice = build/qm_slice/place/qm_slice.def
EARLY_INPUT_ashland_qm = build/ashland_qm/synth/ashland_qm.v

qm_slice_KIND = slice
ashland_qm_KIND = top
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# stages of both levels
$(foreach stage,$(STAGES),$(eval $(stage): $(addsuffix -$(stage),$(LEVELS))))

# Slice abstract for the top
# The views come from the routed slice and its extracted parasitics, timed
# with ports driven ideally. Each corner's timing view is written in a
# session of its own, because with several corners loaded every view would
# take the slow clock-to-output.
SLICE_ABSTRACT_SDC = constraints/qm_slice.abstract.sdc
SLICE_VIEWS = build/qm_slice/abstract/qm_slice.lef $(foreach corner,$(ABSTRACT_CORNERS),build/qm_slice/abstract/qm_slice_$(corner).lib)
build/qm_slice/abstract/inputs.sha: build/qm_slice/final/qm_slice.odb build/qm_slice/final/qm_slice.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_ABSTRACT_SDC) $(CONSTRAINTS) flow/abstract.tcl flow/read_kit.tcl flow/config.mk)
$(SLICE_VIEWS) &: build/qm_slice/abstract/inputs.sha
	$(call banner,qm_slice,abstract)
	@$(foreach corner,$(ABSTRACT_CORNERS),$(call layout,qm_slice,$(qm_slice_ENV) SDC=$(abspath $(SLICE_ABSTRACT_SDC)) STAGE=abstract CORNER=$(corner) \
	  CELL_LIBS="$(CELL_LIBS_$(corner))" OUT_DIR=$(abspath $(@D)) IN_DB=$(abspath build/qm_slice/final/qm_slice.odb) \
	  SPEF=$(abspath build/qm_slice/final/qm_slice.spef),flow/abstract.tcl,$(@D)/abstract_$(corner).log);)

# Flow in CI: the slice through placement, each stage checking its own result
ci-flow: qm_slice-place

# Constraints and taps before routing
early: $(addsuffix -early,$(LEVELS))

check-floorplan: qm_slice-check

# Checks of every landing
# The sign-off groups of each level and the flow run side by side, each
# with its own log, and every log is shown when all have ended. Every
# check runs, and the target fails at the end if any of them failed.
# Coverage joins the checks from RTL freeze on.
CI_CHECKS = lock,design,bench,mutants,coverage
CI_TARGETS = unit ci-flow equivalence early check-floorplan
CI_JOBS = $(addprefix ci-signoff-,$(LEVELS)) ci-targets
.PHONY: ci ci-targets $(addprefix ci-signoff-,$(LEVELS))
ci:
	@mkdir -p build/ci
	@echo "== ci: $(CI_JOBS) side by side $$(date +%T)"
	@jobs=""; \
	for job in $(CI_JOBS); do \
	  $(MAKE) --no-print-directory $$job > build/ci/$$job.log 2>&1 & jobs="$$jobs $$!:$$job"; \
	done; \
	failed=""; \
	for entry in $$jobs; do \
	  wait $${entry%%:*} || failed="$$failed $${entry#*:}"; \
	done; \
	for job in $(CI_JOBS); do echo "== log of $$job"; cat build/ci/$$job.log; done; \
	if [ -n "$$failed" ]; then echo "== ci failed:$$failed $$(date +%T)"; exit 1; fi; \
	echo "== ci passed $$(date +%T)"

$(addprefix ci-signoff-,$(LEVELS)): ci-signoff-%:
	@echo "== $* sign-off $(CI_CHECKS) $$(date +%T)"
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j $(THREADS) --out build/ci/$*

ci-targets:
	@failed=""; \
	for target in $(CI_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "== ci targets failed:$$failed $$(date +%T)"; exit 1; fi; \
	echo "== ci targets passed $$(date +%T)"

clean-flow:
	rm -rf $(addprefix build/,$(LEVELS))

# Layout picture for the README
# The picture is committed. It is drawn by the open layout viewer, because
# the layout tool draws none.
PICTURE_LEVEL = ashland_qm
picture: build/$(PICTURE_LEVEL)/final/$(PICTURE_LEVEL).def
	$(call banner,$(PICTURE_LEVEL),picture)
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(abspath $<) OUT_PNG=$(abspath build/$(PICTURE_LEVEL)/layout.png) RESOLUTION=0.6 \
	  BLOCK_LEFS="$(abspath build/qm_slice/abstract/qm_slice.lef)" \
	  openroad -no_splash -exit flow/picture.tcl > build/$(PICTURE_LEVEL)/picture.log 2>&1
	@cp build/$(PICTURE_LEVEL)/layout.png doc/layout.png
	@ls -l doc/layout.png

include scripts/checks.mk
include flow/views.mk

include tests/gate/gate.mk
include tests/gate/enable_faults.mk
include tests/formal/formal.mk
include tests/unit/unit.mk
include tests/activity/activity.mk
