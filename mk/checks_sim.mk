# SCAN SHIFT AND RESET SIMULATION
# Both checks fail on a broken chain, an X output or a tool that cannot run.

CHECKS_SIM := build/checks
CHECKS_SIM_JOBS ?= 3

SCAN_SLICE_RESULTS := build/flow/tcu_slice/results
SCAN_TOP_RESULTS := build/flow_top/results/asap7/tcu/base

# The final netlists are used once they exist, until then netlists written
# from the placed databases.
SCAN_SLICE_NETLIST ?= $(or $(wildcard $(SCAN_SLICE_RESULTS)/6_final.v),$(CHECKS_SIM)/netlists/tcu_slice_3_place.v)
SCAN_TOP_NETLIST ?= $(or $(wildcard $(SCAN_TOP_RESULTS)/6_final.v),$(CHECKS_SIM)/netlists/tcu_3_place.v)

SCAN_SHIFT_FILES := scripts/scan_shift_sim.py tests/sim/scan_shift_slice_tb.sv tests/sim/scan_shift_top_tb.sv \
	tests/models/fakeram_256x128.v tests/models/fakeram7_256x32.v

RESET_SIM_RTL ?= rtl

.PHONY: check-scan-shift check-scan-shift-slice check-scan-shift-top check-reset-sim

$(CHECKS_SIM)/netlists/tcu_slice_3_place.v: $(SCAN_SLICE_RESULTS)/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	env NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -threads 1 -exit scripts/write_netlist.tcl > $@.log 2>&1 \
		|| { tail -5 $@.log; rm -f $@; exit 1; }

$(CHECKS_SIM)/netlists/tcu_3_place.v: $(SCAN_TOP_RESULTS)/3_place.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	env NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -threads 1 -exit scripts/write_netlist.tcl > $@.log 2>&1 \
		|| { tail -5 $@.log; rm -f $@; exit 1; }

check-scan-shift-slice: $(SCAN_SLICE_NETLIST) $(SCAN_SHIFT_FILES)
	python3 scripts/scan_shift_sim.py --level slice --slice-netlist $(SCAN_SLICE_NETLIST) \
		--jobs $(CHECKS_SIM_JOBS) --out $(CHECKS_SIM)/scan_shift/slice

check-scan-shift-top: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_SHIFT_FILES)
	python3 scripts/scan_shift_sim.py --level top --slice-netlist $(SCAN_SLICE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
		--jobs $(CHECKS_SIM_JOBS) --out $(CHECKS_SIM)/scan_shift/top

# Both levels run even when the slice fails.
check-scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory check-scan-shift-slice || status=1; \
	$(MAKE) --no-print-directory check-scan-shift-top || status=1; \
	if [ $$status -eq 0 ]; then echo "CHECK SCAN SHIFT PASS"; else echo "CHECK SCAN SHIFT FAIL"; fi; \
	exit $$status

check-reset-sim:
	scripts/reset_sim.sh $(RESET_SIM_RTL) $(CHECKS_SIM)/reset_sim
