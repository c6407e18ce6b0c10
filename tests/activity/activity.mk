# Clock gate activity in the workload

ACTIVITY_DIR = build/activity
ACTIVITY_TEST = +test=workload +period_ns=1.176
ACTIVITY_NETLISTS = build/qm_slice/synth/qm_slice.v build/ashland_qm/synth/ashland_qm.v
ACTIVITY_LEVELS = --level 'ashland_qm_tb.dut.u_slice*=build/qm_slice/synth/qm_slice.v' \
  --level 'ashland_qm_tb.dut=build/ashland_qm/synth/ashland_qm.v'

# The workload test of the bench runs on the RTL with a monitor bound
# into every clock gate. Each gate's share of closed cycles is weighted by
# the flops that the synthesized netlist hangs behind it.
.PHONY: gate-activity gate-activity-bad
gate-activity:
	$(call banner,ashland_qm,clock gate activity)
	@$(call require,$(ACTIVITY_NETLISTS),clock gate activity)
	@rm -rf $(ACTIVITY_DIR); mkdir -p $(ACTIVITY_DIR)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | sed 's|^|$(CURDIR)/|' | cat <(printf '%s\n' $(CELL_MODELS)) - <(echo $(abspath tests/activity/qm_gate_monitor.sv)) > $(ACTIVITY_DIR)/files.f
	@$(call run_simulation,ashland_qm,$(ACTIVITY_DIR)/files.f,ashland_qm_tb,tb,,$(ACTIVITY_DIR)/simulation.log,$(SIM_FLAGS) $(ACTIVITY_TEST))
	@$(call passed,BENCH PASS,$(ACTIVITY_DIR)/simulation.log)
	@python3 scripts/gate_activity.py $(ACTIVITY_DIR)/simulation.log $(ACTIVITY_LEVELS) | tee $(ACTIVITY_DIR)/gates.txt
	$(call banner,ashland_qm,clock gate activity written)

# A log that lost one gate's line must fail the join.
gate-activity-bad:
	$(call banner,ashland_qm,clock gate activity on a bad log)
	@$(call require,$(ACTIVITY_DIR)/simulation.log,clock gate activity on a bad log)
	@awk '/^GATE/ && !dropped { dropped = 1; next } { print }' $(ACTIVITY_DIR)/simulation.log > $(ACTIVITY_DIR)/bad.log
	@if python3 scripts/gate_activity.py $(ACTIVITY_DIR)/bad.log $(ACTIVITY_LEVELS) > $(ACTIVITY_DIR)/bad.txt 2>&1; then \
	  echo "== the join passed a log that lost a gate"; exit 1; fi
	@tail -n 1 $(ACTIVITY_DIR)/bad.txt
	$(call banner,ashland_qm,clock gate activity failed on the bad log as it must)
SIGNOFF_SCRIPTS += gate-activity gate-activity-bad
