# The simulator runs through this wrapper; its options live there.
SIMULATE := tools/simulate.sh
SCAN_LANE_NETLIST ?= $(LANE)/route/rast_lane.v
SCAN_TOP_NETLIST ?= $(TOP_OUT)/fanon_rast.v
SCAN_RUN := build/scan_sim$(if $(GRADE),_$(GRADE))
RESET_RUN := build/reset_sim$(if $(GRADE),_$(GRADE))
# The grade's top is simulated under its define, which its design description gives.
RESET_DESIGN := $(if $(GRADE),--design designs/$(TOP_NAME).json)

.PHONY: scan-check scan-check-fails reset-check reset-check-fails

# SCAN SHIFT
scan-check:
	python3 tests/scan/scan_check.py --simulator $(SIMULATE) --lane $(SCAN_LANE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --work $(SCAN_RUN)

# One lane chain is cut in its middle, so the check must fail.
scan-check-fails:
	python3 tests/scan/cut_chain.py --netlist $(SCAN_LANE_NETLIST) --chain 1 --out $(SCAN_RUN)/cut/rast_lane.v
	python3 tests/scan/scan_check.py --simulator $(SIMULATE) --lane $(SCAN_RUN)/cut/rast_lane.v \
	  --work $(SCAN_RUN)/cut/run > $(SCAN_RUN)/cut/check.txt; status=$$?; cat $(SCAN_RUN)/cut/check.txt; \
	  test $$status -ne 0
	grep -q '^rast_lane chain 1: broken.*no pattern out: FAIL' $(SCAN_RUN)/cut/check.txt

# FOUR-STATE RESET
reset-check:
	python3 tests/reset/reset_check.py --simulator $(SIMULATE) --work $(RESET_RUN) $(RESET_DESIGN)

# The result queue's valid register loses its reset, so res_tvalid must come out unknown; the idle level's second
# register holds its own value, so STATUS bit 3 must read unknown.
reset-check-fails:
	mkdir -p $(RESET_RUN)/damaged
	sed "/entry_valid <= 3'b000;/d" rtl/top/resolve_unit.v > $(RESET_RUN)/damaged/resolve_unit.v
	! cmp -s rtl/top/resolve_unit.v $(RESET_RUN)/damaged/resolve_unit.v
	python3 tests/reset/reset_check.py --simulator $(SIMULATE) --work $(RESET_RUN)/damaged $(RESET_DESIGN) \
	  --replace $(RESET_RUN)/damaged/resolve_unit.v > $(RESET_RUN)/damaged/check.txt; status=$$?; \
	  cat $(RESET_RUN)/damaged/check.txt; test $$status -ne 0
	grep -q '^res_tvalid unknown' $(RESET_RUN)/damaged/check.txt
	mkdir -p $(RESET_RUN)/idle_damaged
	sed "s/slice_busy <= work_seen;/slice_busy <= work_seen | slice_busy;/" rtl/top/clk_status.v \
	  > $(RESET_RUN)/idle_damaged/clk_status.v
	! cmp -s rtl/top/clk_status.v $(RESET_RUN)/idle_damaged/clk_status.v
	python3 tests/reset/reset_check.py --simulator $(SIMULATE) --work $(RESET_RUN)/idle_damaged $(RESET_DESIGN) \
	  --replace $(RESET_RUN)/idle_damaged/clk_status.v > $(RESET_RUN)/idle_damaged/check.txt; status=$$?; \
	  cat $(RESET_RUN)/idle_damaged/check.txt; test $$status -ne 0
	grep -q '^STATUS bit 3 unknown' $(RESET_RUN)/idle_damaged/check.txt
