# Register read-back of the partition
# The unit testbench drives cavity_registers at its ports: every register
# written and read back, each answer at the edge after the one that loads
# the partition's input registers, writes answered with 0, the datapath
# fields read at the answer edge, and the table answers. The self-test gives it a copy whose read selects ignore
# the write flag, which must fail.

READBACK := $(BUILD)/checks/readback
READBACK_SELFTEST := $(BUILD)/checks/selftest/readback
READBACK_SOURCES := rtl/anhinga_pkg.sv rtl/cavity_registers.sv tests/readback_tb.sv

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
	@printf '%s\n' rtl/anhinga_pkg.sv $(READBACK_SELFTEST)/cavity_registers.sv tests/readback_tb.sv > $(READBACK_SELFTEST)/files.f
	@set +e; timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(READBACK_SELFTEST)/files.f,readback_tb) > $(READBACK_SELFTEST)/sim.log 2>&1; \
	 set -e; grep -m5 -E '^readback:' $(READBACK_SELFTEST)/sim.log || true; \
	 grep -q 'READBACK FAIL' $(READBACK_SELFTEST)/sim.log || { echo "the read-back bench passed a copy that answers writes with data"; exit 1; }
	@echo "read-back bench refuses the copy that answers writes with data, as expected"
