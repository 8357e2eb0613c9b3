# Register read-back of the partition
# The unit testbench drives cavity_registers at its ports: every register
# written and read back, each answer at the edge after the one that loads
# the partition's input registers, writes answered with 0, the datapath
# fields read at the answer edge, and the table answers. The self-test gives it a copy whose read selects ignore
# the write flag, and the RTL built with a metal revision of 1, and both must fail.

READBACK := $(BUILD)/checks/readback
READBACK_SELFTEST := $(BUILD)/checks/selftest/readback
READBACK_SOURCES := $(CELL_MODELS) rtl/anhinga_pkg.sv rtl/revision_cell.sv rtl/cavity_registers.sv tests/readback_tb.sv

.PHONY: check-readback check-readback-selftest

check-readback: $(READBACK_SOURCES)
	@mkdir -p $(READBACK)
	@printf '%s\n' $(READBACK_SOURCES) > $(READBACK)/files.f
	@set +e; timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(READBACK)/files.f,readback_tb) > $(READBACK)/sim.log 2>&1; \
	 status=$$?; set -e; grep -E '^readback:|^READBACK' $(READBACK)/sim.log || true; \
	 test $$status -eq 0 || { tail -5 $(READBACK)/sim.log; echo "the simulation ended with $$status"; exit 1; }; \
	 test "$$(grep -cx 'READBACK PASS' $(READBACK)/sim.log)" -eq 1 || { echo "no 'READBACK PASS' in $(READBACK)/sim.log"; exit 1; }

check-readback-selftest: $(READBACK_SOURCES)
	@mkdir -p $(READBACK_SELFTEST)
	sed 's/pin_req \&\& !pin_we \&\& pin_addr == /pin_req \&\& pin_addr == /' rtl/cavity_registers.sv > $(READBACK_SELFTEST)/cavity_registers.sv
	@! cmp -s rtl/cavity_registers.sv $(READBACK_SELFTEST)/cavity_registers.sv || { echo "the self-test's edit matched nothing"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) rtl/anhinga_pkg.sv rtl/revision_cell.sv $(READBACK_SELFTEST)/cavity_registers.sv \
	    tests/readback_tb.sv > $(READBACK_SELFTEST)/files.f
	@set +e; timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(READBACK_SELFTEST)/files.f,readback_tb) > $(READBACK_SELFTEST)/sim.log 2>&1; \
	 set -e; grep -m5 -E '^readback:' $(READBACK_SELFTEST)/sim.log || true; \
	 grep -q 'READBACK FAIL' $(READBACK_SELFTEST)/sim.log || { echo "the read-back bench passed a copy that answers writes with data"; exit 1; }
	@echo "read-back bench refuses the copy that answers writes with data, as expected"
	@mkdir -p $(READBACK_SELFTEST)_metal
	@printf '%s\n' $(READBACK_SOURCES) > $(READBACK_SELFTEST)_metal/files.f
	@set +e; timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(READBACK_SELFTEST)_metal/files.f,readback_tb) +define+CAVITY_METAL_REVISION=1 \
	    > $(READBACK_SELFTEST)_metal/sim.log 2>&1; \
	 set -e; grep -m5 -E '^readback:' $(READBACK_SELFTEST)_metal/sim.log || true; \
	 grep -q 'READBACK FAIL' $(READBACK_SELFTEST)_metal/sim.log || { echo "the read-back bench passed a REVISION of metal revision 1"; exit 1; }; \
	 grep -q 'read of 00d gave 00010301, expected 00010300' $(READBACK_SELFTEST)_metal/sim.log \
	 || { echo "the read-back bench failed the metal revision 1 for another reason"; exit 1; }
	@echo "read-back bench refuses a REVISION of metal revision 1, as expected"
