# Unit benches

UNIT_DIR = build/unit
UNIT_BENCHES = qm_secded_tb qm_link_ram_tb
UNIT_FILES_qm_secded_tb = rtl/qm_pkg.sv rtl/qm_secded_cell_enc.sv rtl/qm_secded_cell_dec.sv \
  rtl/qm_secded_pkt_enc.sv rtl/qm_secded_pkt_dec.sv tests/unit/qm_secded_tb.sv
UNIT_FILES_qm_link_ram_tb = rtl/qm_pkg.sv sim/qm_memory_defects_pkg.sv sim/fakeregfile_128x64.sv \
  rtl/qm_clock_inverter.sv rtl/qm_bist_seq.sv rtl/qm_link_ram.sv tests/unit/qm_link_ram_tb.sv

# Each bench ends on a line with its counts, and the target fails unless
# that line shows no failure and no other line starts with FAIL.
.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit:
	@$(call each_target,$(addprefix unit-,$(UNIT_BENCHES)),unit benches)
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	$(call banner,$*,unit bench)
	@rm -rf $(UNIT_DIR)/$*; mkdir -p $(UNIT_DIR)/$*
	@printf '%s\n' $(abspath $(UNIT_FILES_$*)) > $(UNIT_DIR)/$*/files.f
	@$(call simulate,$*,$(UNIT_DIR)/$*/files.f,$*,,,$(UNIT_DIR)/$*/simulation.log)
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(UNIT_DIR)/$*/simulation.log && ! grep -q '^FAIL' $(UNIT_DIR)/$*/simulation.log \
	  || { echo "== $* failed, see $(UNIT_DIR)/$*/simulation.log"; exit 1; }
	@grep -E '^[0-9]+ passed' $(UNIT_DIR)/$*/simulation.log
	$(call banner,$*,unit bench passed)

SIGNOFF_SCRIPTS += unit
