# Clock gate faults in scan capture

# Netlists under test
# ENABLE_FAULTS_NETLISTS names the set and its run folder: final for the
# final netlists that make builds. For any other name, give the netlist and
# chain definition of each level.
ENABLE_FAULTS_DIR ?= build/gatesims/enable-faults
ENABLE_FAULTS_NETLISTS ?= final
ENABLE_FAULTS_FILE_final = build/LEVEL/final/LEVEL.v
ENABLE_FAULTS_CHAINS_final = build/chains/LEVEL.chains
ENABLE_FAULTS_NETLIST_qm_slice ?= $(subst LEVEL,qm_slice,$(ENABLE_FAULTS_FILE_$(ENABLE_FAULTS_NETLISTS)))
ENABLE_FAULTS_NETLIST_ashland_qm ?= $(subst LEVEL,ashland_qm,$(ENABLE_FAULTS_FILE_$(ENABLE_FAULTS_NETLISTS)))
ENABLE_FAULTS_DEFINITION_qm_slice ?= $(subst LEVEL,qm_slice,$(ENABLE_FAULTS_CHAINS_$(ENABLE_FAULTS_NETLISTS)))
ENABLE_FAULTS_DEFINITION_ashland_qm ?= $(subst LEVEL,ashland_qm,$(ENABLE_FAULTS_CHAINS_$(ENABLE_FAULTS_NETLISTS)))
ENABLE_FAULTS_FILES_qm_slice = $(ENABLE_FAULTS_NETLIST_qm_slice)
ENABLE_FAULTS_FILES_ashland_qm = $(ENABLE_FAULTS_NETLIST_qm_slice) $(ENABLE_FAULTS_NETLIST_ashland_qm)
ENABLE_FAULTS_RUN = $(ENABLE_FAULTS_DIR)/$(ENABLE_FAULTS_NETLISTS)

# Sample, patterns and protocol
ENABLE_FAULTS_GATES ?= 100
ENABLE_FAULTS_FLOPS ?= 100
ENABLE_FAULTS_SEED ?= 1
ENABLE_FAULTS_PATTERNS ?= 64
ENABLE_FAULTS_DEAD_CYCLES ?= $(or $(SCAN_EN_DEAD_CYCLES),1)
ENABLE_FAULTS_CAPTURES ?= 1
ENABLE_FAULTS_FLAGS ?=
ENABLE_FAULTS_SETS = final
ENABLE_FAULTS_BAD_LEVELS ?= $(GATE_LEVELS)
ENABLE_FAULTS_BAD_NETLISTS ?= final

# The measurement runs the scan flops and clock gates on models of its own,
# which it loads and faults by name, because forces and deposits on tens of
# thousands of nets of the kit's models slowed the simulator a hundredfold.
# The serial check runs the kit's models.
ENABLE_FAULTS_KIT_SEQUENTIAL = $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS))

# Stop when a set names no netlist or chain definition
# $(1) level
define fault_netlists
[ -n "$(strip $(ENABLE_FAULTS_NETLIST_$(1)))" ] && [ -n "$(strip $(ENABLE_FAULTS_DEFINITION_$(1)))" ] \
  || { echo "== $(1) clock gate faults failed: no netlist or chain definition for the set $(ENABLE_FAULTS_NETLISTS)"; exit 1; }
endef

# Measure which faults the capture patterns detect
ENABLE_FAULTS_TARGETS = $(addprefix enable-faults-,$(GATE_LEVELS))
.PHONY: enable-faults enable-faults-bad $(ENABLE_FAULTS_TARGETS)
$(ENABLE_FAULTS_TARGETS): enable-faults-%:
	$(call banner,$*,clock gate faults on the $(ENABLE_FAULTS_NETLISTS) netlists)
	@$(call fault_netlists,$*)
	@$(call require,$(ENABLE_FAULTS_FILES_$*) $(ENABLE_FAULTS_DEFINITION_$*) $(ENABLE_FAULTS_KIT_SEQUENTIAL),$* clock gate faults)
	@$(call gate_files,$(ENABLE_FAULTS_RUN)/$*,$(ENABLE_FAULTS_FILES_$*),tests/gate/enable_faults_tb.sv)
	@python3 tests/gate/enable_faults.py cell-models --kit $(ENABLE_FAULTS_KIT_SEQUENTIAL) \
	  --kit-out $(ENABLE_FAULTS_RUN)/$*/kit_sequential.v --out $(ENABLE_FAULTS_RUN)/$*/cells.v \
	  --files $(ENABLE_FAULTS_RUN)/$*/files.f $(ENABLE_FAULTS_FILES_$*)
	@python3 tests/gate/chain_include.py --definition $(ENABLE_FAULTS_DEFINITION_$*) --count $(SCAN_CHAINS_$*) \
	  --out $(ENABLE_FAULTS_RUN)/$*/chains.svh
	@python3 tests/gate/enable_faults.py draw --level $* --netlist $(ENABLE_FAULTS_NETLIST_$*) --definition $(ENABLE_FAULTS_DEFINITION_$*) \
	  --gates $(ENABLE_FAULTS_GATES) --flops $(ENABLE_FAULTS_FLOPS) --seed $(ENABLE_FAULTS_SEED) \
	  --list $(ENABLE_FAULTS_RUN)/$*/faults.txt --include $(ENABLE_FAULTS_RUN)/$*/faults.svh
	@printf '%s\n' +patterns=$(ENABLE_FAULTS_PATTERNS) +seed=$(ENABLE_FAULTS_SEED) +dead_cycles=$(ENABLE_FAULTS_DEAD_CYCLES) \
	  +captures=$(ENABLE_FAULTS_CAPTURES) +results=$(abspath $(ENABLE_FAULTS_RUN)/$*/results.txt) \
	  +patterns_out=$(abspath $(ENABLE_FAULTS_RUN)/$*/patterns.txt) $(ENABLE_FAULTS_FLAGS) >> $(ENABLE_FAULTS_RUN)/$*/files.f
	@$(call gate_simulate,$*,$(ENABLE_FAULTS_RUN)/$*/files.f,enable_faults_tb,$(ENABLE_FAULTS_RUN)/$* tests/gate,$(GATE_DEFINES_$*),$(ENABLE_FAULTS_RUN)/$*/simulation.log)
	@$(call passed,$*: fault measurement done,$(ENABLE_FAULTS_RUN)/$*/simulation.log)
	@python3 tests/gate/enable_faults.py report --level $* --name $(ENABLE_FAULTS_NETLISTS) --netlist $(ENABLE_FAULTS_NETLIST_$*) \
	  --patterns $(ENABLE_FAULTS_PATTERNS) --list $(ENABLE_FAULTS_RUN)/$*/faults.txt \
	  --results $(ENABLE_FAULTS_RUN)/$*/results.txt --out $(ENABLE_FAULTS_RUN)/$*/coverage.txt \
	  | tee $(ENABLE_FAULTS_RUN)/$*/summary.txt
	$(call banner,$*,clock gate faults measured)

# Both levels
enable-faults:
	@failed=""; \
	for set in $(ENABLE_FAULTS_SETS); do \
	  for level in $(GATE_LEVELS); do \
	    $(MAKE) --no-print-directory enable-faults-$$level ENABLE_FAULTS_NETLISTS=$$set || failed="$$failed $$set/$$level"; \
	  done; \
	done; \
	for level in $(GATE_LEVELS); do \
	  for set in $(ENABLE_FAULTS_SETS); do \
	    tail -n 1 $(ENABLE_FAULTS_DIR)/$$set/$$level/summary.txt 2>/dev/null || true; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "== clock gate faults failed:$$failed"; exit 1; fi

# Shift a measurement's patterns through the chains of the kit's models
# The unload at scan_out must match the one that the measurement recorded.
# ENABLE_FAULTS_PLANT names a fault of the measurement's draw, which is then
# tied in a copy of the level's netlist.
ENABLE_FAULTS_PLANT ?=
ENABLE_FAULTS_CHECK = $(ENABLE_FAULTS_RUN)/$*/check-$(or $(ENABLE_FAULTS_PLANT),fault-free)
ENABLE_FAULTS_CHECK_FILES = $(if $(ENABLE_FAULTS_PLANT),$(filter-out $(ENABLE_FAULTS_NETLIST_$*),$(ENABLE_FAULTS_FILES_$*)) \
  $(ENABLE_FAULTS_CHECK)/$*.v,$(ENABLE_FAULTS_FILES_$*))
ENABLE_FAULTS_CHECK_TARGETS = $(addprefix enable-faults-check-,$(GATE_LEVELS))
.PHONY: $(ENABLE_FAULTS_CHECK_TARGETS)
$(ENABLE_FAULTS_CHECK_TARGETS): enable-faults-check-%:
	$(call banner,$*,serial capture check$(if $(ENABLE_FAULTS_PLANT), with fault $(ENABLE_FAULTS_PLANT) planted))
	@$(call fault_netlists,$*)
	@$(call require,$(ENABLE_FAULTS_FILES_$*) $(ENABLE_FAULTS_DEFINITION_$*) $(addprefix $(ENABLE_FAULTS_RUN)/$*/,faults.txt patterns.txt),$* serial capture check)
	@for netlist in $(ENABLE_FAULTS_FILES_$*); do \
	  $(call newer,$(ENABLE_FAULTS_RUN)/$*/patterns.txt,$$netlist,$* serial capture check); \
	done
	@rm -rf $(ENABLE_FAULTS_CHECK); mkdir -p $(ENABLE_FAULTS_CHECK)
	$(if $(ENABLE_FAULTS_PLANT),@python3 tests/gate/enable_faults.py plant --list $(ENABLE_FAULTS_RUN)/$*/faults.txt \
	  --fault $(ENABLE_FAULTS_PLANT) $(ENABLE_FAULTS_NETLIST_$*) $(ENABLE_FAULTS_CHECK)/$*.v)
	@$(call gate_files,$(ENABLE_FAULTS_CHECK)/simulation,$(ENABLE_FAULTS_CHECK_FILES),tests/gate/enable_faults_check_tb.sv)
	@python3 tests/gate/chain_include.py --definition $(ENABLE_FAULTS_DEFINITION_$*) --count $(SCAN_CHAINS_$*) \
	  --out $(ENABLE_FAULTS_CHECK)/simulation/chains.svh
	@echo +patterns_in=$(abspath $(ENABLE_FAULTS_RUN)/$*/patterns.txt) >> $(ENABLE_FAULTS_CHECK)/simulation/files.f
	@$(call gate_simulate,$*,$(ENABLE_FAULTS_CHECK)/simulation/files.f,enable_faults_check_tb,$(ENABLE_FAULTS_CHECK)/simulation tests/gate,$(GATE_DEFINES_$*),$(ENABLE_FAULTS_CHECK)/simulation.log)
	@$(call passed,$*: capture comparison passed,$(ENABLE_FAULTS_CHECK)/simulation.log)
	$(call banner,$*,serial capture matches the measurement)

# Planted enable fault on the final netlists
# The bad-input runs keep to their own folder. The serial check of the
# fault-free netlist must pass. With the first enable fault that the
# measurement detected tied in, it must fail, on exactly the unload bits
# that the measurement counted for that fault.
ENABLE_FAULTS_BAD_DIR = $(ENABLE_FAULTS_DIR)/bad
enable-faults-bad:
	$(call banner,clock gate faults,on a bad input)
	@rm -rf $(ENABLE_FAULTS_BAD_DIR)
	@for level in $(ENABLE_FAULTS_BAD_LEVELS); do \
	  run=$(ENABLE_FAULTS_BAD_DIR)/$(ENABLE_FAULTS_BAD_NETLISTS)/$$level; \
	  settings="ENABLE_FAULTS_DIR=$(ENABLE_FAULTS_BAD_DIR) ENABLE_FAULTS_NETLISTS=$(ENABLE_FAULTS_BAD_NETLISTS)"; \
	  mkdir -p $(ENABLE_FAULTS_BAD_DIR); \
	  $(MAKE) --no-print-directory enable-faults-$$level $$settings > $(ENABLE_FAULTS_BAD_DIR)/$$level.log 2>&1 \
	    || { echo "== the measurement of $$level failed, see $(ENABLE_FAULTS_BAD_DIR)/$$level.log"; exit 1; }; \
	  fault=$$(python3 tests/gate/enable_faults.py first-detected --kind enable $$run/coverage.txt); \
	  counted=$$(awk -v fault=$$fault '$$1 == fault && NF == 11 {print $$7 + $$8}' $$run/coverage.txt); \
	  $(MAKE) --no-print-directory enable-faults-check-$$level $$settings > $$run/check_fault_free.log 2>&1 \
	    || { echo "== the serial check of the fault-free $$level failed, see $$run/check_fault_free.log"; exit 1; }; \
	  echo "== $$(grep -h 'capture comparison passed' $$run/check_fault_free.log)"; \
	  if $(MAKE) --no-print-directory enable-faults-check-$$level $$settings ENABLE_FAULTS_PLANT=$$fault \
	    > $$run/check_planted.log 2>&1; then \
	    echo "== passed on a bad input: $$level with fault $$fault planted"; exit 1; \
	  fi; \
	  grep -q "$$level: capture comparison FAILED, $$counted unload bits differ" $$run/check_planted.log \
	    || { echo "== $$level with fault $$fault did not fail on the $$counted bits that the measurement counted," \
	      "see $$run/check_planted.log"; exit 1; }; \
	  echo "== failed as expected: $$level with $$(grep -h -o 'enable fault .*' $$run/check-$$fault/$$level.v | head -n 1)," \
	    "$$counted unload bits differ as the measurement counted"; \
	done
	$(call banner,clock gate faults,failed on every bad input)

SIGNOFF_SCRIPTS += enable-faults enable-faults-bad
