# Gate-level scan and reset checks

REV ?= a0
OUT ?= build/flow/$(REV)
NETLIST ?= $(OUT)/final/parakeet.v
SYNTH_NETLIST ?= $(OUT)/synth/parakeet.v
SYNCHRONIZER_LIST ?= $(OUT)/synth/synchronizers.txt

# Simulator of the shift, and the netlist of the reset run (synth or final)
SCAN_SIM ?= verilator
RESET_ON ?= synth
RESET_NETLIST = $(if $(filter final,$(RESET_ON)),$(NETLIST),$(SYNTH_NETLIST))

GATE := $(OUT)/checks
GATE_CELLS := $(GATE)/cells/cells.v
GATE_LIBS = $(foreach lib,$(SS_LIBS),$(if $(findstring _SEQ_,$(lib)),,$(lib)))
GATE_SCAN = python3 checks/gate/scan_check.py --synchronizers $(SYNCHRONIZER_LIST) --cells $(GATE_CELLS) \
  --simulator $(SCAN_SIM)
GATE_RESET = python3 checks/gate/reset_check.py --cells $(GATE_CELLS)
GATE_PLANT = python3 checks/gate/plant_fault.py

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad

# Build the combinational cell models from the slow-corner Liberty
# The sequential cells come from checks/gate/seq_cells.v, because yosys can't read the ICG state table.
$(GATE_CELLS): checks/gate/gate.mk
	@mkdir -p $(@D)
	@test -n "$(GATE_LIBS)" || { echo "FAIL cell models: SS_LIBS is empty"; exit 1; }
	yosys -q -l $(@D)/yosys.log -p '$(foreach lib,$(GATE_LIBS),read_liberty $(lib);) check -assert; write_verilog -noattr $@.tmp'
	mv $@.tmp $@

# Trace and shift every chain
check-scan: $(GATE_CELLS)
	@mkdir -p $(GATE)/scan
	set -o pipefail; $(GATE_SCAN) --netlist $(NETLIST) --work $(GATE)/scan 2>&1 | tee $(GATE)/scan/check_scan.log

# Show that a chain tied off and a flop left out of shift are both caught
check-scan-bad: $(GATE_CELLS)
	@mkdir -p $(GATE)/scan_bad
	$(GATE_PLANT) --netlist $(NETLIST) --out $(GATE)/scan_bad/tied.v --fault scan-in-tied --chain 7 --position 600
	@set -o pipefail; if $(GATE_SCAN) --netlist $(GATE)/scan_bad/tied.v --work $(GATE)/scan_bad/tied 2>&1 \
	    | tee $(GATE)/scan_bad/tied.log; then echo "check-scan-bad: the check passed a tied scan input"; exit 1; fi
	@grep -Eq "^FAIL chain +7: stops" $(GATE)/scan_bad/tied.log || { echo "check-scan-bad: chain 7 not named"; exit 1; }
	@grep -Eq "^PASS chain +8:" $(GATE)/scan_bad/tied.log || { echo "check-scan-bad: chain 8 did not pass"; exit 1; }
	$(GATE_PLANT) --netlist $(NETLIST) --out $(GATE)/scan_bad/enable.v --fault scan-enable-low --chain 11 --position 900
	@set -o pipefail; if $(GATE_SCAN) --netlist $(GATE)/scan_bad/enable.v --work $(GATE)/scan_bad/enable 2>&1 \
	    | tee $(GATE)/scan_bad/enable.log; then echo "check-scan-bad: the check passed a flop held out of shift"; exit 1; fi
	@grep -Eq "^FAIL chain +11: [0-9]+ of [0-9]+ bits wrong" $(GATE)/scan_bad/enable.log || { echo "check-scan-bad: chain 11 not named"; exit 1; }
	@grep -Eq "^PASS chain +8:" $(GATE)/scan_bad/enable.log || { echo "check-scan-bad: chain 8 did not pass"; exit 1; }
	@echo "check-scan-bad: the tied scan input and the flop held out of shift were both caught on their chains"

# Simulate reset in four states
check-reset-x: $(GATE_CELLS)
	@mkdir -p $(GATE)/reset_x
	set -o pipefail; $(GATE_RESET) --netlist $(RESET_NETLIST) --work $(GATE)/reset_x 2>&1 | tee $(GATE)/reset_x/check_reset_x.log

# Show that a flop left without a defined input is caught at the output it drives
check-reset-x-bad: $(GATE_CELLS)
	@mkdir -p $(GATE)/reset_x_bad
	$(GATE_PLANT) --netlist $(RESET_NETLIST) --out $(GATE)/reset_x_bad/open.v --fault output-flop-open --port l2_req_ready
	@set -o pipefail; if $(GATE_RESET) --netlist $(GATE)/reset_x_bad/open.v --work $(GATE)/reset_x_bad 2>&1 \
	    | tee $(GATE)/reset_x_bad/check_reset_x_bad.log; then echo "check-reset-x-bad: the check passed an open flop input"; exit 1; fi
	@for order in "rst_n released first" "reg_rst_n released first"; do \
	  grep -q "^FAIL l2_req_ready, $$order: unknown" $(GATE)/reset_x_bad/check_reset_x_bad.log \
	    || { echo "check-reset-x-bad: l2_req_ready not named with $$order"; exit 1; }; done
	@echo "check-reset-x-bad: the open flop input was caught at l2_req_ready in both release orders"
