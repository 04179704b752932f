# ----------------------------------------------------------------------------
# Makefile
# Correlator unit testbench
# ----------------------------------------------------------------------------

LANES   ?= 64
BUILD   ?= ../../../build/unit/corr
RTL     := $(addprefix ../../../rtl/,correlator.sv corr_lane.sv corr_lane_sum.sv corr_energy.sv corr_power.sv corr_track.sv)
CASES   := burst noise skip floor reset sidelobe fullscale prefix steps
VECTORS := $(BUILD)/cases$(LANES)
SIM     := $(BUILD)/obj$(LANES)/Vtb_correlator

.PHONY: all run clean

all: run

$(VECTORS)/burst.cfg.hex: gen_vectors.py ../../../model/correlator.py
	python3 gen_vectors.py --out $(VECTORS) --lanes $(LANES)

$(SIM): tb_correlator.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary -j 4 --timing -Wno-fatal -Wno-UNUSEDSIGNAL -GLANES=$(LANES) \
	  --top-module tb_correlator -Mdir $(BUILD)/obj$(LANES) tb_correlator.sv $(RTL) > $(BUILD)/verilate$(LANES).log

run: $(SIM) $(VECTORS)/burst.cfg.hex
	@rm -f $(BUILD)/results$(LANES).log
	@for name in $(CASES); do \
	  for latency in 1 4; do \
	    $(SIM) +case=$(VECTORS)/$$name +latency=$$latency | grep -E "^(PASS|FAIL|ERROR)" | tee -a $(BUILD)/results$(LANES).log; \
	  done; \
	done
	@! grep -q -E "^(FAIL|ERROR)" $(BUILD)/results$(LANES).log
	@test $$(grep -c "^PASS" $(BUILD)/results$(LANES).log) -eq 18

clean:
	rm -rf $(BUILD)/obj$(LANES) $(VECTORS) $(BUILD)/results$(LANES).log
